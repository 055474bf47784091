# four-state simulation for the project's own checks, cell models without timing
CHECK_SIM_RUN = $(SIM) sim -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# check_sim TOP, CELL LIBRARIES, SOURCES, DEFINES, PLUSARGS
check_sim = $(CHECK_SIM_RUN) --top $(1) $(addprefix -v ,$(2)) $(addprefix +define+,$(4)) $(5) $(3)

# place and route sessions of the project's own checks
CHECK_PNR_RUN = $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit
