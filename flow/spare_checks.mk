# CHECKS_OUT may come from the command line, so another of its names tells
# whether the release checks are read
ifndef FLAT_SESSIONS
-include flow/checks.mk
endif

SPARE_CHECK_SHARD ?= $(BUILD)/fte_shard_spare
SPARE_CHECK_ECO_SHARD ?= $(BUILD)/fte_shard_spare_eco
SPARE_CHECK_TOP ?= $(BUILD)/fte_top_spare
SPARE_CHECK_ECO_TOP ?= $(BUILD)/fte_top_spare_eco

SPARE_CHECKS = spare-check-flat-timing spare-check-flat-timing-eco spare-check-scan-shift spare-check-scan-shift-eco \
  spare-check-xprop-final spare-check-xprop-final-eco spare-check-floorplan spare-check-floorplan-eco \
  spare-check-targets

.PHONY: spare-own-checks $(SPARE_CHECKS)

# every check runs, and the target fails after them if any failed
spare-own-checks:
	@failed=""; for check in $(SPARE_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/spare_checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "spare-own-checks: PASS"

# flat timing
# The four sessions of check-flat-timing read the kept top and the spare
# shard in all four placements, before and after the change, with release
# 1.0's top constraints.
spare-check-flat-timing:
	@FLAT_TOP_BLOCK=fte_top_spare FLAT_SHARD_BLOCK=fte_shard_spare \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_OUT=$(CHECKS_OUT)/flat_timing_spare

spare-check-flat-timing-eco:
	@FLAT_TOP_BLOCK=fte_top_spare_eco FLAT_SHARD_BLOCK=fte_shard_spare_eco \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_OUT=$(CHECKS_OUT)/flat_timing_spare_eco

# scan shift
# The spare flip-flops sit in the shard's four chains, and the top's chains 0
# to 15 run through the four shard netlists.
spare-check-scan-shift: SCAN_OUT = $(CHECKS_OUT)/scan_shift_spare
spare-check-scan-shift-eco: SCAN_OUT = $(CHECKS_OUT)/scan_shift_spare_eco

spare-check-scan-shift:
	$(call scan_shift,fte_shard,$(SPARE_CHECK_SHARD)/6_final.v,)
	$(call scan_shift,fte_top,$(SPARE_CHECK_TOP)/6_final.v $(SPARE_CHECK_SHARD)/6_final.v,SCAN_SHIFT_TOP)

spare-check-scan-shift-eco:
	$(call scan_shift,fte_shard,$(SPARE_CHECK_ECO_SHARD)/6_final.v,)
	$(call scan_shift,fte_top,$(SPARE_CHECK_ECO_TOP)/6_final.v $(SPARE_CHECK_ECO_SHARD)/6_final.v,SCAN_SHIFT_TOP)

# unknown control outputs after reset, on the routed netlists
spare-check-xprop-final: XPROP_OUT = $(CHECKS_OUT)/xprop_spare
spare-check-xprop-final-eco: XPROP_OUT = $(CHECKS_OUT)/xprop_spare_eco

spare-check-xprop-final:
	$(call xprop,final,$(SPARE_CHECK_SHARD)/6_final.v $(SPARE_CHECK_TOP)/6_final.v)

spare-check-xprop-final-eco:
	$(call xprop,final,$(SPARE_CHECK_ECO_SHARD)/6_final.v $(SPARE_CHECK_ECO_TOP)/6_final.v)

# floorplan and scan targets on the routed shard
# The spare setup adds only the clusters to release 1.0's, so the check reads
# release 1.0's floorplan and scan values as it does for the frozen shard.
# spare_floorplan BUILD, LOG
define spare_floorplan
$(call require,$(1)/6_final.odb,check_floorplan)
@mkdir -p $(dir $(2))
@status=0; BUILD_DIR=$(1) CHECK_STAGE=6_final \
  $(CHECK_PNR_RUN) -log $(2) flow/checks/check_floorplan.tcl > /dev/null 2>&1 || status=1; \
grep "check_floorplan:" $(2) || echo "check_floorplan: FAIL the session left no verdict"; \
if [ $$status -ne 0 ] || ! grep -q "^check_floorplan: all checks pass on 6_final" $(2); then \
  echo "check_floorplan: FAIL on $(1), log in $(2)"; exit 1; fi
endef

spare-check-floorplan:
	$(call spare_floorplan,$(SPARE_CHECK_SHARD),$(CHECKS_OUT)/floorplan_spare/check_floorplan.log)

spare-check-floorplan-eco:
	$(call spare_floorplan,$(SPARE_CHECK_ECO_SHARD),$(CHECKS_OUT)/floorplan_spare_eco/check_floorplan.log)

# targets that the sign-off command does not judge
# The spare base holds its utilization to 53.5 to 54.5% with the clusters
# counted (design review E4). The band is given here, so that a change to
# release 1.0's band leaves it as it is.
SPARE_UTILIZATION_BAND = 53.5 54.5
SPARE_CHECK_SHARD_REPORT ?= $(BUILD)/signoff/fte_shard_spare/report.json
SPARE_CHECK_TOP_REPORT ?= $(BUILD)/signoff/fte_top_spare/report.json

spare-check-targets:
	$(PYTHON) flow/checks/targets.py --shard-def $(SPARE_CHECK_SHARD)/6_final.def --top-def $(SPARE_CHECK_TOP)/6_final.def \
	  --shard-report $(SPARE_CHECK_SHARD_REPORT) --top-report $(SPARE_CHECK_TOP_REPORT) \
	  --interface doc/interface.rst $(addprefix --lef ,$(PLATFORM_LEFS) $(SPARE_CHECK_SHARD)/fte_shard.lef) \
	  --utilization-band $(SPARE_UTILIZATION_BAND) $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY))
