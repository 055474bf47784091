ifndef CHECKS_OUT
-include flow/checks.mk
endif

GRADE_CHECK_SHARD ?= $(BUILD)/fte_shard_1g2
GRADE_CHECK_TOP ?= $(BUILD)/fte_top_1g2
GRADE_CORE_PERIOD_NS = 0.833

GRADE_CHECKS = grade-check-flat-timing grade-check-scan-shift-fte_shard grade-check-scan-shift-fte_top \
  grade-check-xprop-rtl grade-check-xprop-synth grade-check-xprop-final grade-check-targets \
  grade-check-floorplan grade-derate

.PHONY: grade-own-checks grade-check-scan-shift grade-check-xprop $(GRADE_CHECKS)

# every check runs, and the target fails after them if any failed
grade-own-checks:
	@failed=""; for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/grade_checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "grade-own-checks: PASS"

# flat timing
# The four sessions of check-flat-timing read both grade levels and the
# grade's top constraints, whose 833 ps clock sets every slack.
grade-check-flat-timing:
	@FLAT_TOP_BLOCK=fte_top_1g2 FLAT_SHARD_BLOCK=fte_shard_1g2 FLAT_SDC_LEVEL=fte_top_1g2 \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_OUT=$(CHECKS_OUT)/flat_timing_1g2

# scan shift
# Shift runs at the 10 ns of both grades, so the bench keeps its period.
grade-check-scan-shift: grade-check-scan-shift-fte_shard grade-check-scan-shift-fte_top

grade-check-scan-shift-fte_shard grade-check-scan-shift-fte_top: SCAN_OUT = $(CHECKS_OUT)/scan_shift_1g2

grade-check-scan-shift-fte_shard:
	$(call scan_shift,fte_shard,$(GRADE_CHECK_SHARD)/6_final.v,)

# the top's chains 0 to 15 run through the four shard netlists
grade-check-scan-shift-fte_top:
	$(call scan_shift,fte_top,$(GRADE_CHECK_TOP)/6_final.v $(GRADE_CHECK_SHARD)/6_final.v,SCAN_SHIFT_TOP)

# unknown control outputs after reset
GRADE_XPROP_OUT = $(CHECKS_OUT)/xprop_1g2
GRADE_XPROP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fte_top_1g2.json"))["files"]))')
GRADE_XPROP_SYNTH = $(GRADE_CHECK_SHARD)/1_synth.v $(GRADE_CHECK_TOP)/1_synth.v
GRADE_XPROP_FINAL = $(GRADE_CHECK_SHARD)/6_final.v $(GRADE_CHECK_TOP)/6_final.v

# grade_xprop RUN, SOURCES
define grade_xprop
@mkdir -p $(GRADE_XPROP_OUT)/$(1)
$(call require,$(2),xcheck $(1))
@$(PYTHON) flow/checks/lvt_models.py --models $(CELL_MODELS) --netlist $(2) --output $(GRADE_XPROP_OUT)/$(1)/lvt_cells.v
@$(call check_sim,xcheck_tb,$(CELL_MODELS) $(GRADE_XPROP_OUT)/$(1)/lvt_cells.v,$(MACRO_MODELS) $(2) tests/xcheck_tb.sv,CORE_PERIOD_NS=$(GRADE_CORE_PERIOD_NS)) \
  > $(GRADE_XPROP_OUT)/$(1)/simulation.log 2>&1; status=$$?; \
  grep "xcheck: " $(GRADE_XPROP_OUT)/$(1)/simulation.log | sed 's/^/$(1): /' || tail -3 $(GRADE_XPROP_OUT)/$(1)/simulation.log; \
  if [ $$status -ne 0 ] || ! grep -q "^xcheck: PASS" $(GRADE_XPROP_OUT)/$(1)/simulation.log; then echo "xcheck $(1): FAIL"; exit 1; fi
endef

grade-check-xprop: grade-check-xprop-rtl grade-check-xprop-synth grade-check-xprop-final

grade-check-xprop-rtl:
	$(call grade_xprop,rtl,$(GRADE_XPROP_RTL))

grade-check-xprop-synth:
	$(call grade_xprop,synth,$(GRADE_XPROP_SYNTH))

grade-check-xprop-final:
	$(call grade_xprop,final,$(GRADE_XPROP_FINAL))

# targets that the sign-off command does not judge
# The reports' static IR figures were computed with the grade's SRAM power.
grade-check-targets:
	@$(MAKE) --no-print-directory -f flow/checks.mk check-targets TARGETS_SHARD_DEF=$(GRADE_CHECK_SHARD)/6_final.def \
	  TARGETS_TOP_DEF=$(GRADE_CHECK_TOP)/6_final.def TARGETS_SHARD_LEF=$(GRADE_CHECK_SHARD)/fte_shard.lef \
	  TARGETS_SHARD_REPORT=$(BUILD)/signoff/fte_shard_1g2/report.json \
	  TARGETS_TOP_REPORT=$(BUILD)/signoff/fte_top_1g2/report.json

# floorplan and scan targets on the routed shard
# The grade's setup takes release 1.0's floorplan and scan values unchanged,
# and the routed database carries the SLVT masters, so the release check runs
# as it is.
GRADE_FLOORPLAN_LOG = $(CHECKS_OUT)/floorplan_1g2/check_floorplan.log

grade-check-floorplan:
	$(call require,$(GRADE_CHECK_SHARD)/6_final.odb,check_floorplan)
	@mkdir -p $(dir $(GRADE_FLOORPLAN_LOG))
	@status=0; BUILD_DIR=$(GRADE_CHECK_SHARD) CHECK_STAGE=6_final \
	  $(CHECK_PNR_RUN) -log $(GRADE_FLOORPLAN_LOG) flow/checks/check_floorplan.tcl > /dev/null 2>&1 || status=1; \
	grep "check_floorplan:" $(GRADE_FLOORPLAN_LOG) || echo "check_floorplan: FAIL the session left no verdict"; \
	if [ $$status -ne 0 ] || ! grep -q "^check_floorplan: all checks pass on 6_final" $(GRADE_FLOORPLAN_LOG); then \
	  echo "check_floorplan: FAIL on $(GRADE_CHECK_SHARD), log in $(GRADE_FLOORPLAN_LOG)"; exit 1; fi

# the macro derate of every grade SDC, against the kit's ratios
GRADE_SDC_FILES = $(foreach level,fte_shard_1g2 fte_top_1g2,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

grade-derate:
	@$(PYTHON) flow/grade/macro_derate.py --platform $(PLATFORM_DIR) --check $(GRADE_SDC_FILES)
