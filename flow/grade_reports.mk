ifndef PNR
-include tools/tools.mk
endif
ifndef CHECK_PNR_RUN
-include tools/checks.mk
endif

BUILD ?= build
# a build that must stay as it is needs GRADE_REPORTS outside it
GRADE_REPORTS ?= $(BUILD)/grade_reports
GRADE_REPORT_THREADS = 4

# crossings: a build folder holding fte_top, fte_shard and their sign-off runs
GRADE_CROSSINGS_BUILD ?= $(BUILD)
GRADE_CROSSINGS_SDC ?= constraints/fte_top.func.sdc
GRADE_CROSSINGS_RUN ?= flat session of $(GRADE_CROSSINGS_BUILD)
GRADE_PERIOD ?= 833

# macro paths: a routed shard with its SDC; an empty derate keeps the SDC's own
GRADE_MACRO_BUILD ?= $(BUILD)/fte_shard_1g2
GRADE_MACRO_SDC ?= constraints/fte_shard_1g2.func.sdc
GRADE_MACRO_LATE ?=
GRADE_MACRO_EARLY ?=
GRADE_MACRO_LABEL ?= $(notdir $(GRADE_MACRO_BUILD))

.PHONY: grade-crossings grade-macro-paths

grade-crossings grade-macro-paths: private CHECK_THREADS = $(GRADE_REPORT_THREADS)

grade-crossings:
	@mkdir -p $(GRADE_REPORTS)
	@for frame in edge mean; do \
	  log=$(GRADE_REPORTS)/crossings.$$frame.log; \
	  CROSSING_BUILD=$(GRADE_CROSSINGS_BUILD) CROSSING_FRAME=$$frame CROSSING_OUT=$(GRADE_REPORTS) \
	  CROSSING_SDC=$(GRADE_CROSSINGS_SDC) $(CHECK_PNR_RUN) -log $$log flow/grade/crossings.tcl > /dev/null 2>&1 \
	    || { grep -E "^crossings:|^Error" $$log; echo "grade-crossings: FAIL $$frame, log $$log"; exit 1; }; \
	  grep "^crossings:" $$log; \
	done
	$(PYTHON) flow/grade/crossing_split.py --edge $(GRADE_REPORTS)/crossings.edge.tsv \
	  --mean $(GRADE_REPORTS)/crossings.mean.tsv --period $(GRADE_PERIOD) --run "$(GRADE_CROSSINGS_RUN)" \
	  --output $(GRADE_REPORTS)/grade_crossings.txt

grade-macro-paths:
	@mkdir -p $(GRADE_REPORTS)
	@for corner in slow fast; do \
	  log=$(GRADE_REPORTS)/macro_paths.$(GRADE_MACRO_LABEL).$$corner.log; \
	  MACRO_BUILD=$(GRADE_MACRO_BUILD) MACRO_SDC=$(GRADE_MACRO_SDC) MACRO_CORNER=$$corner \
	  MACRO_LATE=$(GRADE_MACRO_LATE) MACRO_EARLY=$(GRADE_MACRO_EARLY) MACRO_LABEL=$(GRADE_MACRO_LABEL) \
	  MACRO_OUT=$(GRADE_REPORTS) $(CHECK_PNR_RUN) -log $$log flow/grade/macro_paths.tcl > /dev/null 2>&1 \
	    || { grep -E "^macro_paths:|^Error" $$log; echo "grade-macro-paths: FAIL $$corner, log $$log"; exit 1; }; \
	  grep -E "^macro_paths:|^  " $$log; \
	done

# path classes of a top stage: release 1.0's top under the grade's constraints
# (GRADE_PATH_LEVEL=fte_top), or the grade's own top
GRADE_PATH_LEVEL ?= fte_top_1g2
GRADE_PATH_STAGES ?= 3_place 6_final
grade_path_setup = $(if $(filter fte_top_1g2,$(1)),flow/fte_top_1g2/setup.tcl,flow/fte_top/setup.tcl)
grade_path_views = $(if $(filter fte_top_1g2,$(1)),$(BUILD)/fte_shard_1g2,$(BUILD)/fte_shard)

.PHONY: grade-path-classes
grade-path-classes: private CHECK_THREADS = $(GRADE_REPORT_THREADS)
grade-path-classes:
	@mkdir -p $(GRADE_REPORTS)
	@for stage in $(GRADE_PATH_STAGES); do \
	  log=$(GRADE_REPORTS)/path_classes.$(GRADE_PATH_LEVEL).$$stage.log; \
	  PATH_SETUP=$(call grade_path_setup,$(GRADE_PATH_LEVEL)) PATH_SDC=constraints/fte_top_1g2.func.sdc \
	  BUILD_DIR=$(BUILD)/$(GRADE_PATH_LEVEL) PATH_STAGE=$$stage SHARD_VIEWS=$(call grade_path_views,$(GRADE_PATH_LEVEL)) \
	  $(CHECK_PNR_RUN) -log $$log flow/grade/path_classes.tcl > /dev/null 2>&1 \
	    || { grep -E "^path_classes:|^Error" $$log; echo "grade-path-classes: FAIL $$stage, log $$log"; exit 1; }; \
	  echo "$(GRADE_PATH_LEVEL) $$stage at 833 ps:"; grep "^path_classes:" $$log; \
	done

# release 1.0's shard under the grade's macro derate, an estimate, beside the grade's own
GRADE_DERATE_SDC = constraints/fte_shard_1g2.func.sdc
grade_derate = $(shell sed -n 's/^set_timing_derate -$(1) \([0-9.]*\) -cell_delay \[get_lib_cells \*\/fakeram\*\]$$/\1/p' $(GRADE_DERATE_SDC))

.PHONY: grade-macro-estimate
grade-macro-estimate:
	$(MAKE) --no-print-directory grade-macro-paths GRADE_MACRO_BUILD=$(BUILD)/fte_shard GRADE_MACRO_SDC=constraints/fte_shard.func.sdc \
	  GRADE_MACRO_LATE=$(call grade_derate,late) GRADE_MACRO_EARLY=$(call grade_derate,early) GRADE_MACRO_LABEL=release_1.0
	$(MAKE) --no-print-directory grade-macro-paths
	$(MAKE) --no-print-directory grade-sram-inputs

# SRAM inputs: label, routed shard, constraints and, where not five, the macro count of each row
GRADE_SRAM_SHARDS ?= release_1.0:$(BUILD)/fte_shard:constraints/fte_shard.func.sdc \
  fte_shard_1g2:$(BUILD)/fte_shard_1g2:constraints/fte_shard_1g2.func.sdc \
  fte_shard_spare:$(BUILD)/fte_shard_spare:constraints/fte_shard.func.sdc \
  fte_shard_lp:$(BUILD)/fte_shard_lp:constraints/fte_shard.func.sdc \
  fte_shard_pair:$(BUILD)/fte_shard_pair:constraints/fte_shard.func.sdc:3
GRADE_SRAM_REPORT = $(GRADE_REPORTS)/sram_inputs.txt

# A shard whose files are missing, or whose session stops or leaves out its
# lines, gets a FAIL line in the report and fails the target after the other
# shards are reported.
.PHONY: grade-sram-inputs
grade-sram-inputs: private CHECK_THREADS = $(GRADE_REPORT_THREADS)
grade-sram-inputs:
	@mkdir -p $(GRADE_REPORTS)
	@ratio='$(call grade_derate,late)'; report=$(GRADE_SRAM_REPORT); status=0; rows=0; \
	if [ -z "$$ratio" ]; then \
	  echo "grade-sram-inputs: FAIL, no late macro derate in $(GRADE_DERATE_SDC)" | tee $$report; exit 1; \
	fi; \
	echo "sram_inputs: ESTIMATES, no constraints changed: the SRAM macros' setup time scaled by $$ratio, the late macro derate read from $(GRADE_DERATE_SDC) (set_timing_derate -late $$ratio -cell_delay [get_lib_cells */fakeram*]), setup at SS; hold at FF with the macros' Liberty hold time, unscaled; each row names its build folder and constraints" \
	  | tee $$report; \
	for shard in $(GRADE_SRAM_SHARDS); do \
	  label=$${shard%%:*}; rest=$${shard#*:}; dir=$${rest%%:*}; rest=$${rest#*:}; sdc=$${rest%%:*}; \
	  count=$$(case $$rest in *:*) echo $${rest#*:};; *) echo 5;; esac); \
	  for corner in slow fast; do \
	    row=$$(case $$corner in slow) echo "SS setup";; fast) echo "FF hold";; esac); \
	    log=$(GRADE_REPORTS)/sram_inputs.$$label.$$corner.log; \
	    rm -f $$log $(GRADE_REPORTS)/sram_inputs.$$label.$$corner.tsv; \
	    SRAM_BUILD=$$dir SRAM_SDC=$$sdc SRAM_CORNER=$$corner SRAM_RATIO=$$ratio SRAM_LABEL=$$label SRAM_MACRO_COUNT=$$count \
	    SRAM_OUT=$(GRADE_REPORTS) $(CHECK_PNR_RUN) -log $$log flow/grade/sram_inputs.tcl > /dev/null 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(grep -s -c "^sram_inputs: $$label $$row: " $$log)" = 1 ] \
	       && [ "$$(grep -s -c "^sram_inputs: $$label .* check at " $$log)" = 1 ]; then \
	      grep "^sram_inputs: " $$log | tee -a $$report; rows=$$((rows + 1)); \
	    else \
	      echo "sram_inputs: $$label $$row: FAIL ($$(grep -s -m 1 "^Error" $$log || echo "exit $$code, no row")), $$dir, log $$log" | tee -a $$report; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ] || [ $$rows -ne $$((2 * $(words $(GRADE_SRAM_SHARDS)))) ]; then \
	  echo "grade-sram-inputs: FAIL, $$rows of $$((2 * $(words $(GRADE_SRAM_SHARDS)))) rows, report $$report"; exit 1; \
	fi
