# CHECKS_OUT may come from the command line, so another of its names tells
# whether the release checks are read
ifndef FLAT_SESSIONS
-include flow/checks.mk
endif

PAIR_CHECK_SHARD ?= $(BUILD)/fte_shard_pair
PAIR_CHECK_TOP ?= $(BUILD)/fte_top_pair
PAIR_CHECK_SOURCE ?= $(BUILD)/pair/src
PAIR_MACRO_MODELS = $(MACRO_MODELS) tb/models/fakeram7_256x256.sv
PAIR_LEFS = $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
PAIR_RTL_FILES = $(patsubst %/fte_sram_slot.sv,%/fte_sram_pair.sv,$(DESIGN_FILES))

PAIR_CHECKS = pair-check-flat-timing pair-check-scan-shift pair-check-xprop-rtl pair-check-xprop-synth \
  pair-check-xprop-final pair-check-floorplan pair-check-targets pair-check-spare-reach

.PHONY: pair-own-checks pair-area-groups pair-test-checks pair-paths $(PAIR_CHECKS)

# every check runs, and the target fails after them if any failed
pair-own-checks:
	@failed=""; for check in $(PAIR_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/pair_checks.mk $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory -f flow/pair_checks.mk pair-area-groups || failed="$$failed pair-area-groups"; \
	if [ -n "$$failed" ]; then echo "pair-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "pair-own-checks: PASS"

# flat timing: the kept top and the derivative's shard in all four placements
pair-check-flat-timing:
	@FLAT_TOP_BLOCK=fte_top_pair FLAT_SHARD_BLOCK=fte_shard_pair \
	  FLAT_MACROS="fakeram_256x128 fakeram7_256x32 fakeram7_256x256" \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_OUT=$(CHECKS_OUT)/flat_timing_pair

# scan shift; the top's chains 0 to 15 run through the four shard netlists
pair-check-scan-shift: SCAN_OUT = $(CHECKS_OUT)/scan_shift_pair
pair-check-scan-shift: MACRO_MODELS := $(PAIR_MACRO_MODELS)
pair-check-scan-shift:
	$(call scan_shift,fte_shard,$(PAIR_CHECK_SHARD)/6_final.v,)
	$(call scan_shift,fte_top,$(PAIR_CHECK_TOP)/6_final.v $(PAIR_CHECK_SHARD)/6_final.v,SCAN_SHIFT_TOP)

# unknown control outputs after reset, the 12 macro clock pins behind their
# gates counted with them
PAIR_XPROP = pair-check-xprop-rtl pair-check-xprop-synth pair-check-xprop-final
$(PAIR_XPROP): XPROP_DEFINES = XCHECK_MACRO_CLOCKS XCHECK_PAIR_MACROS XCHECK_MACRO_CLOCK_COUNT=12
$(PAIR_XPROP): XPROP_OUT = $(CHECKS_OUT)/xprop_pair
$(PAIR_XPROP): MACRO_MODELS := $(PAIR_MACRO_MODELS)

pair-check-xprop-rtl:
	$(call xprop,rtl,$(addprefix $(PAIR_CHECK_SOURCE)/,$(PAIR_RTL_FILES)))

pair-check-xprop-synth:
	$(call xprop,synth,$(PAIR_CHECK_SHARD)/1_synth.v $(BUILD)/fte_top/1_synth.v)

pair-check-xprop-final:
	$(call xprop,final,$(PAIR_CHECK_SHARD)/6_final.v $(PAIR_CHECK_TOP)/6_final.v)

# floorplan and scan targets on the routed shard, read with the derivative's
# own setup: the pair column, the datapath region and the meta macro
PAIR_CHECK_STAGE ?= 6_final
pair-check-floorplan:
	$(call require,$(PAIR_CHECK_SHARD)/$(PAIR_CHECK_STAGE).odb,check_floorplan)
	@mkdir -p $(CHECKS_OUT)/floorplan_pair
	@log=$(CHECKS_OUT)/floorplan_pair/check_floorplan.$(PAIR_CHECK_STAGE).log; status=0; \
	FLOW_SETUP=flow/fte_shard_pair/setup.tcl BUILD_DIR=$(PAIR_CHECK_SHARD) CHECK_STAGE=$(PAIR_CHECK_STAGE) \
	  $(CHECK_PNR_RUN) -log $$log flow/checks/check_floorplan.tcl > /dev/null 2>&1 || status=1; \
	grep "check_floorplan:" $$log || echo "check_floorplan: FAIL the session left no verdict"; \
	if [ $$status -ne 0 ] || ! grep -q "^check_floorplan: all checks pass on $(PAIR_CHECK_STAGE)" $$log; then \
	  echo "check_floorplan: FAIL on $(PAIR_CHECK_SHARD)"; exit 1; fi

# targets that the sign-off command does not judge, with the spare base's
# utilization band, since the derivative keeps its clusters
PAIR_UTILIZATION_BAND = 53.5 54.5
PAIR_CHECK_SHARD_REPORT ?= $(BUILD)/signoff/fte_shard_pair/report.json
PAIR_CHECK_TOP_REPORT ?= $(BUILD)/signoff/fte_top_pair/report.json

pair-check-targets:
	$(PYTHON) flow/checks/targets.py --shard-def $(PAIR_CHECK_SHARD)/6_final.def --top-def $(PAIR_CHECK_TOP)/6_final.def \
	  --shard-report $(PAIR_CHECK_SHARD_REPORT) --top-report $(PAIR_CHECK_TOP_REPORT) \
	  --interface doc/interface.rst $(addprefix --lef ,$(PAIR_LEFS) $(PAIR_CHECK_SHARD)/fte_shard.lef) \
	  --utilization-band $(PAIR_UTILIZATION_BAND) $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY))

# a spare gate of every kind within the plan's reach of every register
PAIR_SPARE_REACH = 35.0
pair-check-spare-reach:
	$(call require,$(PAIR_CHECK_SHARD)/6_final.def,spare_reach)
	$(PYTHON) flow/checks/spare_reach.py --def $(PAIR_CHECK_SHARD)/6_final.def $(addprefix --lef ,$(PAIR_LEFS)) \
	  --reach $(PAIR_SPARE_REACH)

# cell area by group, beside the low-power grade's
pair-area-groups:
	$(PYTHON) flow/area_groups.py --def $(BUILD)/fte_shard_lp/6_final.def $(addprefix --lef ,$(PAIR_LEFS)) --label fte_shard_lp
	$(PYTHON) flow/area_groups.py --def $(PAIR_CHECK_SHARD)/6_final.def $(addprefix --lef ,$(PAIR_LEFS)) --label fte_shard_pair

# bad inputs of the derivative's own checks; the floorplan cases need the
# placed derivative
PAIR_FLOORPLAN_CASES = datapath:FAIL.macros orientation:FAIL.macros
pair-test-checks:
	@mkdir -p $(CASES_OUT)
	@status=0; $(PYTHON) flow/checks/spare_reach.py --def $(CASES)/spare_reach_far.def $(addprefix --lef ,$(PAIR_LEFS)) \
	  --reach $(PAIR_SPARE_REACH) > $(CASES_OUT)/spare_reach.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/spare_reach.log,spare_reach:.FAIL u_stash)
	@status=0; $(PYTHON) flow/area_groups.py --def $(CASES)/spare_reach_far.def --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	  > $(CASES_OUT)/area_groups.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/area_groups.log,FAIL.no.LEF.size)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-xprop-rtl XPROP_RTL="rtl/fte_clock_gate.sv $(CASES)/xcheck_macro_clock.sv" \
	  XPROP_DEFINES="XCHECK_MACRO_CLOCKS XCHECK_MACRO_CLOCK_COUNT=12" XPROP_OUT=$(CASES_OUT)/xprop_macro_count \
	  > $(CASES_OUT)/xprop_macro_count.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/xprop_macro_count.log,macro.clock.pins.watched)
	@set -e; for item in $(PAIR_FLOORPLAN_CASES); do \
	  case=$${item%%:*}; words=$$(echo $${item#*:} | tr . ' '); log=$(CASES_OUT)/pair_floorplan_$$case.log; \
	  status=0; FLOW_SETUP=flow/fte_shard_pair/setup.tcl BUILD_DIR=$(PAIR_CHECK_SHARD) CHECK_STAGE=3_place \
	    CHECK_CASE=tests/cases/flow/fte_shard_pair_floorplan_$$case.tcl \
	    $(CHECK_PNR_RUN) -log $$log flow/checks/check_floorplan.tcl > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "expected a failure: $$log"; exit 1; fi; \
	  grep -q "$$words" $$log || { echo "failed without \"$$words\": $$log"; exit 1; }; \
	  echo "failed as expected: $$log"; \
	done

# worst paths of the pair write, a report, beside the low-power grade's
# classes that it has
# pair_paths LABEL, BUILD, SETUP, LINES
define pair_paths
@mkdir -p $(CHECKS_OUT)/pair_paths
$(call require,$(2)/6_final.odb $(2)/6_final.spef,pair_paths)
@log=$(CHECKS_OUT)/pair_paths/$(1).log; status=0; FLOW_SETUP=$(3) BUILD_DIR=$(2) \
  $(CHECK_PNR_RUN) -log $$log flow/pair_paths.tcl > /dev/null 2>&1 || status=1; \
grep -E "^pair_paths: |^Error" $$log | sed 's/^pair_paths:/pair_paths $(1):/'; \
if [ $$status -ne 0 ] || [ "$$(grep -c "^pair_paths: .* ps" $$log)" != $(4) ]; then \
  echo "pair_paths: FAIL on $(1), log in $$log"; exit 1; fi
endef

pair-paths:
	$(call pair_paths,fte_shard_lp,$(BUILD)/fte_shard_lp,flow/fte_shard_lp/setup.tcl,7)
	$(call pair_paths,fte_shard_pair,$(PAIR_CHECK_SHARD),flow/fte_shard_pair/setup.tcl,13)

# instance power by group from the sign-off runs' power reports, beside the
# low-power grade's
.PHONY: pair-power-groups
pair-power-groups:
	@mkdir -p $(BUILD)/pair
	$(PYTHON) flow/power_groups.py --report fte_shard_lp $(BUILD)/signoff/fte_shard_lp/power/instances.tsv \
	  --report fte_shard_pair $(BUILD)/signoff/fte_shard_pair/power/instances.tsv | tee $(BUILD)/pair/power_groups.txt
