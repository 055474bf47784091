# CHECKS_OUT may come from the command line, so another of its names tells
# whether the release checks are read
ifndef FLAT_SESSIONS
-include flow/checks.mk
endif
ifndef SPARE_UTILIZATION_BAND
-include flow/spare_checks.mk
endif

LP_CHECK_SHARD ?= $(BUILD)/fte_shard_lp
LP_CHECK_TOP ?= $(BUILD)/fte_top_lp
LP_CHECK_SOURCE ?= $(BUILD)/lp/src

LP_CHECKS = lp-check-flat-timing lp-check-scan-shift lp-check-xprop-rtl lp-check-xprop-synth lp-check-xprop-final \
  lp-check-floorplan lp-check-targets

.PHONY: lp-own-checks $(LP_CHECKS)

# every check runs, and the target fails after them if any failed
lp-own-checks:
	@failed=""; for check in $(LP_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/lp_checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "lp-own-checks: PASS"

# flat timing: the kept top and the grade's shard in all four placements,
# with release 1.0's top constraints
lp-check-flat-timing:
	@FLAT_TOP_BLOCK=fte_top_lp FLAT_SHARD_BLOCK=fte_shard_lp \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_OUT=$(CHECKS_OUT)/flat_timing_lp

# scan shift; the top's chains 0 to 15 run through the four shard netlists
lp-check-scan-shift: SCAN_OUT = $(CHECKS_OUT)/scan_shift_lp
lp-check-scan-shift:
	$(call scan_shift,fte_shard,$(LP_CHECK_SHARD)/6_final.v,)
	$(call scan_shift,fte_top,$(LP_CHECK_TOP)/6_final.v $(LP_CHECK_SHARD)/6_final.v,SCAN_SHIFT_TOP)

# unknown control outputs after reset, the 20 macro clock pins behind their
# gates counted with them
lp-check-xprop-rtl lp-check-xprop-synth lp-check-xprop-final: XPROP_DEFINES = XCHECK_MACRO_CLOCKS XCHECK_MACRO_CLOCK_COUNT=20
lp-check-xprop-rtl: XPROP_OUT = $(CHECKS_OUT)/xprop_lp
lp-check-xprop-synth: XPROP_OUT = $(CHECKS_OUT)/xprop_lp
lp-check-xprop-final: XPROP_OUT = $(CHECKS_OUT)/xprop_lp

lp-check-xprop-rtl:
	$(call xprop,rtl,$(addprefix $(LP_CHECK_SOURCE)/,$(DESIGN_FILES)))

lp-check-xprop-synth:
	$(call xprop,synth,$(LP_CHECK_SHARD)/1_synth.v $(BUILD)/fte_top/1_synth.v)

lp-check-xprop-final:
	$(call xprop,final,$(LP_CHECK_SHARD)/6_final.v $(LP_CHECK_TOP)/6_final.v)

# floorplan and scan targets on the routed shard, read with release 1.0's
# floorplan and scan values, which the grade's setup keeps
lp-check-floorplan:
	$(call spare_floorplan,$(LP_CHECK_SHARD),$(CHECKS_OUT)/floorplan_lp/check_floorplan.log)

# targets that the sign-off command does not judge, with the spare base's
# utilization band, whose clusters the grade keeps
LP_UTILIZATION_BAND = 53.5 54.5
LP_CHECK_SHARD_REPORT ?= $(BUILD)/signoff/fte_shard_lp/report.json
LP_CHECK_TOP_REPORT ?= $(BUILD)/signoff/fte_top_lp/report.json

lp-check-targets:
	$(PYTHON) flow/checks/targets.py --shard-def $(LP_CHECK_SHARD)/6_final.def --top-def $(LP_CHECK_TOP)/6_final.def \
	  --shard-report $(LP_CHECK_SHARD_REPORT) --top-report $(LP_CHECK_TOP_REPORT) \
	  --interface doc/interface.rst $(addprefix --lef ,$(PLATFORM_LEFS) $(LP_CHECK_SHARD)/fte_shard.lef) \
	  --utilization-band $(LP_UTILIZATION_BAND) $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY))
