# the tool layer, where this file runs on its own
ifndef PNR
-include tools/tools.mk
endif
-include tools/checks.mk

BUILD ?= build
CHECKS_OUT = $(BUILD)/checks
CHECK_THREADS ?= 4

CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
PLATFORM_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the last netlist of a level with scan stitched: routed, else placed
last_netlist = $(firstword $(wildcard $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/3_place.v) $(BUILD)/$(1)/6_final.v)

# require FILES, CHECK: a missing input fails with its name
define require
@[ -n "$(CELL_MODELS)" ] || { echo "$(2): FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
@for file in $(1); do [ -f $$file ] || { echo "$(2): FAIL no $$file"; exit 1; }; done
endef

.PHONY: check-flat-timing check-scan-shift check-scan-shift-fte_shard check-scan-shift-fte_top \
  check-xprop check-xprop-rtl check-xprop-synth check-xprop-final check-targets test-own-checks own-checks \
  check-floorplan-routed

own-checks: check-flat-timing check-scan-shift check-xprop check-targets check-floorplan-routed

# floorplan and scan targets on the routed shard
check-floorplan-routed:
	$(call require,$(BUILD)/fte_shard/6_final.odb,check_floorplan)
	$(MAKE) fte_shard-check-floorplan CHECK_STAGE=6_final

# flat timing
# Each mode and corner runs in a session of its own. Every session runs, and
# the target fails after them if any failed.
FLAT_OUT ?= $(CHECKS_OUT)/flat_timing
FLAT_SESSIONS = func:slow func:fast shift:slow shift:fast

check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session#*:}; log=$(FLAT_OUT)/$$mode.$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_BUILD=$(BUILD) \
	    $(CHECK_PNR_RUN) -log $$log flow/checks/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep -E "^flat_timing:|^Error" $$log || { echo "flat_timing: FAIL $$mode $$corner left no log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL, reports in $(FLAT_OUT)"; exit 1; fi; \
	echo "check-flat-timing: PASS"

# scan shift
SCAN_OUT ?= $(CHECKS_OUT)/scan_shift
SCAN_SHARD_NETLIST ?= $(call last_netlist,fte_shard)
SCAN_TOP_NETLIST ?= $(call last_netlist,fte_top)

# scan_shift LEVEL, NETLISTS, DEFINES
define scan_shift
@mkdir -p $(SCAN_OUT)/$(1)
$(call require,$(2),scan_shift $(1))
$(PYTHON) flow/checks/scan_shift.py prepare --top $(1) $(addprefix --netlist ,$(2)) --out $(SCAN_OUT)/$(1)
$(PYTHON) flow/checks/lvt_models.py --models $(CELL_MODELS) --netlist $(2) --output $(SCAN_OUT)/$(1)/lvt_cells.v
@$(call check_sim,scan_shift_tb,$(CELL_MODELS) $(SCAN_OUT)/$(1)/lvt_cells.v,$(MACRO_MODELS) $(2) tests/scan_shift_tb.sv,$(3),+stimulus=$(SCAN_OUT)/$(1)/stimulus.mem) \
  > $(SCAN_OUT)/$(1)/simulation.log 2>&1 || { tail -5 $(SCAN_OUT)/$(1)/simulation.log; echo "scan_shift: FAIL the simulation of $(1) stopped"; exit 1; }
$(PYTHON) flow/checks/scan_shift.py judge --out $(SCAN_OUT)/$(1) --log $(SCAN_OUT)/$(1)/simulation.log
endef

check-scan-shift: check-scan-shift-fte_shard check-scan-shift-fte_top

check-scan-shift-fte_shard:
	$(call scan_shift,fte_shard,$(SCAN_SHARD_NETLIST),)

# the top's chains 0 to 15 run through the four shard netlists
check-scan-shift-fte_top:
	$(call scan_shift,fte_top,$(SCAN_TOP_NETLIST) $(SCAN_SHARD_NETLIST),SCAN_SHIFT_TOP)

# unknown control outputs after reset
XPROP_OUT ?= $(CHECKS_OUT)/xprop
XPROP_RTL ?= $(DESIGN_FILES)
XPROP_SYNTH ?= $(BUILD)/fte_shard/1_synth.v $(BUILD)/fte_top/1_synth.v
XPROP_FINAL ?= $(call last_netlist,fte_shard) $(call last_netlist,fte_top)

# xprop RUN, SOURCES
define xprop
@mkdir -p $(XPROP_OUT)/$(1)
$(call require,$(2),xcheck $(1))
@$(PYTHON) flow/checks/lvt_models.py --models $(CELL_MODELS) --netlist $(2) --output $(XPROP_OUT)/$(1)/lvt_cells.v
@$(call check_sim,xcheck_tb,$(CELL_MODELS) $(XPROP_OUT)/$(1)/lvt_cells.v,$(MACRO_MODELS) $(2) tests/xcheck_tb.sv,$(XPROP_DEFINES)) \
  > $(XPROP_OUT)/$(1)/simulation.log 2>&1; status=$$?; \
  grep "xcheck: " $(XPROP_OUT)/$(1)/simulation.log | sed 's/^/$(1): /' || tail -3 $(XPROP_OUT)/$(1)/simulation.log; \
  if [ $$status -ne 0 ] || ! grep -q "^xcheck: PASS" $(XPROP_OUT)/$(1)/simulation.log; then echo "xcheck $(1): FAIL"; exit 1; fi
endef

check-xprop: check-xprop-rtl check-xprop-synth check-xprop-final

check-xprop-rtl:
	$(call xprop,rtl,$(XPROP_RTL))

check-xprop-synth:
	$(call xprop,synth,$(XPROP_SYNTH))

check-xprop-final:
	$(call xprop,final,$(XPROP_FINAL))

# targets that the sign-off command does not judge
TARGETS_SHARD_DEF ?= $(BUILD)/fte_shard/6_final.def
TARGETS_TOP_DEF ?= $(BUILD)/fte_top/6_final.def
TARGETS_SHARD_LEF ?= $(or $(SHARD_VIEWS),$(BUILD)/fte_top/shard)/fte_shard.lef
TARGETS_SHARD_REPORT ?= $(BUILD)/signoff/fte_shard/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/fte_top/report.json

check-targets:
	$(PYTHON) flow/checks/targets.py --shard-def $(TARGETS_SHARD_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --shard-report $(TARGETS_SHARD_REPORT) --top-report $(TARGETS_TOP_REPORT) --interface doc/interface.rst \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(TARGETS_SHARD_LEF)) $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY))

# hand-off views
# Each hand-off SDC is read once with the netlist and Liberty views that it
# belongs to, in a session that takes nothing from the project but the paths
# below (flow/checks/handoff_views.tcl): the kit's Liberty at the SDC's corner
# with the SRAMs', and at the top the shard's hand-off view of that corner. A warning or error while reading,
# a file or variable from outside, an unconstrained endpoint or a session that
# ends without its verdict fails the view; every view runs, and the target
# fails after them if any failed.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_OUT ?= $(HANDOFF_DIR)/checks
# kit_liberty CORNER, THRESHOLD VOLTAGES
kit_liberty = $(foreach vt,$(2),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram7_256x32.lib fakeram7_256x256.lib)
KIT_SS_LIBERTY = $(call kit_liberty,SS,LVT RVT)
KIT_FF_LIBERTY = $(call kit_liberty,FF,LVT RVT)
# the 1.2 GHz grade's shard holds SLVT cells too
KIT_SS_SLVT_LIBERTY = $(call kit_liberty,SS,LVT RVT SLVT)
KIT_FF_SLVT_LIBERTY = $(call kit_liberty,FF,LVT RVT SLVT)

# NAME:TOP:NETLIST:SDC:CORNER:CELLS:LIBERTY (in the hand-off folder; CELLS is
# LVT.RVT or LVT.RVT.SLVT; LIBERTY may be -)
# shard_checks LEVEL, CELLS and top_checks LEVEL, SHARD LEVEL, CELLS
shard_checks = $(foreach mode,func shift,$(foreach corner,slow fast, \
  $(1).$(mode).$(corner):fte_shard:$(1)/6_final.v:$(1)/$(1).$(mode).$(corner).sdc:$(corner):$(2):- \
  $(1)_budget.$(mode).$(corner):fte_shard:$(1)/6_final.v:$(1)/$(1)_budget.$(mode).$(corner).sdc:$(corner):$(2):-))
top_checks = $(foreach mode,func shift,$(foreach corner,slow fast, \
  $(1).$(mode).$(corner):fte_top:$(1)/6_final.v:$(1)/$(1).$(mode).$(corner).sdc:$(corner):$(3):$(2)/fte_shard_$(corner).lib))
HANDOFF_CHECKS = $(call shard_checks,fte_shard,LVT.RVT) $(call top_checks,fte_top,fte_shard,LVT.RVT) \
  $(call shard_checks,fte_shard_eco,LVT.RVT) \
  $(call shard_checks,fte_shard_1g2,LVT.RVT.SLVT) $(call top_checks,fte_top_1g2,fte_shard_1g2,LVT.RVT.SLVT)

.PHONY: check-handoff check-handoff-view

check-handoff:
	@status=0; for item in $(HANDOFF_CHECKS); do \
	  set -- $$(echo $$item | tr : ' '); \
	  extra=$$([ "$$7" = - ] || echo $(HANDOFF_DIR)/$$7); \
	  case $$5:$$6 in \
	    slow:LVT.RVT) kit="$(KIT_SS_LIBERTY)";; fast:LVT.RVT) kit="$(KIT_FF_LIBERTY)";; \
	    slow:LVT.RVT.SLVT) kit="$(KIT_SS_SLVT_LIBERTY)";; fast:LVT.RVT.SLVT) kit="$(KIT_FF_SLVT_LIBERTY)";; \
	    *) echo "handoff_views: FAIL $$1: no kit Liberty for corner $$5 and cells $$6"; status=1; continue;; \
	  esac; \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-handoff-view VIEW_NAME=$$1 VIEW_TOP=$$2 \
	    VIEW_NETLIST=$(HANDOFF_DIR)/$$3 VIEW_SDC=$(HANDOFF_DIR)/$$4 VIEW_LIBERTY="$$kit $$extra" \
	    HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL, logs in $(HANDOFF_CHECK_OUT)"; exit 1; fi; \
	echo "check-handoff: PASS"

# one view: VIEW_NAME, VIEW_TOP, VIEW_NETLIST, VIEW_SDC, VIEW_LIBERTY
check-handoff-view:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@log=$(HANDOFF_CHECK_OUT)/$(VIEW_NAME).log; rm -f $$log; status=0; \
	VIEW_NAME=$(VIEW_NAME) VIEW_TOP=$(VIEW_TOP) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SDC=$(VIEW_SDC) \
	  VIEW_LIBERTY="$(VIEW_LIBERTY)" VIEW_OUT=$(HANDOFF_CHECK_OUT) \
	  $(CHECK_PNR_RUN) -log $$log flow/checks/handoff_views.tcl > /dev/null 2>&1 || status=$$?; \
	[ -f $$log ] && grep -E "^handoff_views: |^Error" $$log; \
	if [ ! -f $$log ] || ! grep -q "^handoff_views: \(PASS\|FAIL\) $(VIEW_NAME)" $$log; then \
	  echo "handoff_views: FAIL $(VIEW_NAME): the session ended without a verdict (exit $$status)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "^handoff_views: PASS $(VIEW_NAME)$$" $$log; then \
	  echo "handoff_views: FAIL $(VIEW_NAME) (exit $$status), log in $$log"; exit 1; fi

# bad inputs under tests/cases/checks, each with the words that its failure must print
CASES = tests/cases/checks
CASES_OUT = $(CHECKS_OUT)/cases

# expect_check_failure LOG, WORDS: the command before it failed and printed every one of the words
define expect_check_failure
if [ $$status -eq 0 ]; then echo "expected a failure: $(1)"; exit 1; fi; \
for words in $(2); do \
  if ! grep -q "$$(echo $$words | tr . ' ')" $(1); then echo "failed without \"$$words\": $(1)"; tail -5 $(1); exit 1; fi; \
done; \
echo "failed as expected: $(1)"
endef

test-own-checks:
	@mkdir -p $(CASES_OUT)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-targets TARGETS_SHARD_DEF=$(CASES)/targets_fte_shard.def \
	  TARGETS_TOP_DEF=$(CASES)/targets_fte_top.def TARGETS_SHARD_LEF=$(CASES)/targets_fte_shard.lef \
	  TARGETS_SHARD_REPORT=$(CASES)/ir_fte_shard.json TARGETS_TOP_REPORT=$(CASES)/ir_fte_top.json \
	  > $(CASES_OUT)/targets.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/targets.log,FAIL.utilization FAIL.channels FAIL.slvt FAIL.ir FAIL.pins)
	@status=0; $(PYTHON) eco/instance_count.py $(CASES)/eco_count.def --goal $(CASES)/eco_goal_bad.toml \
	  > $(CASES_OUT)/eco_count.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/eco_count.log,bounds.cells_changed.at.460)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-scan-shift-fte_shard SCAN_SHARD_NETLIST=$(CASES)/scan_shift_fte_shard.v \
	  SCAN_OUT=$(CASES_OUT)/scan_shift > $(CASES_OUT)/scan_shift.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/scan_shift.log,FAIL.chain.1)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-xprop-rtl XPROP_RTL=$(CASES)/xcheck_fte_top.sv \
	  XPROP_OUT=$(CASES_OUT)/xprop > $(CASES_OUT)/xprop.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/xprop.log,FAIL.req0_ready)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-xprop-rtl XPROP_RTL="rtl/fte_clock_gate.sv $(CASES)/xcheck_macro_clock.sv" \
	  XPROP_DEFINES=XCHECK_MACRO_CLOCKS XPROP_OUT=$(CASES_OUT)/xprop_macro_clock > $(CASES_OUT)/xprop_macro_clock.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/xprop_macro_clock.log,xcheck:.FAIL.4.control.outputs.unknown)
	@status=0; FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(CASES_OUT)/flat_timing FLAT_BUILD=$(BUILD) \
	  FLAT_TOP_NETLIST=$(CASES)/flat_top.v FLAT_TOP_SPEF=$(CASES)/flat_top.spef \
	  FLAT_SHARD_NETLIST=$(CASES)/flat_shard.v FLAT_SHARD_SPEF=$(CASES)/flat_shard.spef FLAT_SDC=$(CASES)/flat_tight.sdc \
	  $(CHECK_PNR_RUN) -log $(CASES_OUT)/flat_timing.log flow/checks/flat_timing.tcl > /dev/null 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/flat_timing.log,FAIL.func.slow.setup.slack)
	@status=0; $(MAKE) --no-print-directory -f flow/checks.mk check-handoff-view VIEW_NAME=handoff_bad VIEW_TOP=handoff_bad \
	  VIEW_NETLIST=$(CASES)/handoff_bad.v VIEW_SDC=$(CASES)/handoff_bad.sdc VIEW_LIBERTY="$(KIT_SS_LIBERTY)" \
	  HANDOFF_CHECK_OUT=$(CASES_OUT)/handoff > $(CASES_OUT)/handoff.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/handoff.log,FAIL.handoff_bad not.found the.SDC.defines.no.clock)
	@status=0; $(PYTHON) $(CASES)/release_gds.py --output $(CASES_OUT)/release > /dev/null && \
	  $(PYTHON) flow/compare_release.py --reference $(CASES_OUT)/release/reference --build $(CASES_OUT)/release/build \
	  --levels fte_shard > $(CASES_OUT)/release.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/release.log,differs.at.record.14 XY.of.44.bytes compare_release:.FAIL)
	@status=0; $(PYTHON) flow/grade/macro_derate.py --platform $(PLATFORM_DIR) --check $(CASES)/macro_derate_release.sdc \
	  > $(CASES_OUT)/macro_derate.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/macro_derate.log,not.derived.from.the.kit derived.derate.missing)
	@rm -f $(CASES_OUT)/connection_count*.log; $(PYTHON) $(CASES)/connection_count_defs.py --output $(CASES_OUT)/connection_count > /dev/null && \
	  $(PYTHON) eco/connection_count.py $(CASES_OUT)/connection_count/base.def $(CASES_OUT)/connection_count/good.def \
	  > $(CASES_OUT)/connection_count_good.log 2>&1 && \
	  grep -q "^connection_count: PASS 2 of 80 instances" $(CASES_OUT)/connection_count_good.log && \
	  echo "passed as expected: $(CASES_OUT)/connection_count_good.log" || \
	  { tail -5 $(CASES_OUT)/connection_count_good.log; echo "expected a pass: $(CASES_OUT)/connection_count_good.log"; exit 1; }
	@status=0; $(PYTHON) eco/connection_count.py $(CASES_OUT)/connection_count/base.def $(CASES_OUT)/connection_count/bad.def \
	  > $(CASES_OUT)/connection_count.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/connection_count.log,connection_count:.FAIL.6.of.80 above.3%.=.2)
	@status=0; $(PYTHON) eco/connection_count.py $(CASES_OUT)/connection_count/base.def $(CASES_OUT)/connection_count/added.def \
	  > $(CASES_OUT)/connection_count_added.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/connection_count_added.log,connection_count:.FAIL.2.of.80 1.in.the.change.only)
	@status=0; $(PYTHON) flow/checks/targets.py --shard-def $(CASES)/targets_spare_band.def --top-def $(CASES)/targets_fte_top.def \
	  --shard-report $(CASES)/ir_fte_shard.json --top-report $(CASES)/ir_fte_top.json --interface doc/interface.rst \
	  $(addprefix --lef ,$(PLATFORM_LEFS)) --only utilization --utilization-band 53.5 54.5 \
	  > $(CASES_OUT)/targets_spare_band.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/targets_spare_band.log,FAIL.utilization lies.outside)
	@status=0; $(MAKE) --no-print-directory grade-sram-inputs GRADE_REPORTS=$(CASES_OUT)/sram_inputs \
	  GRADE_SRAM_SHARDS=missing:$(CASES_OUT)/sram_inputs/none:constraints/fte_shard.func.sdc \
	  > $(CASES_OUT)/sram_inputs.log 2>&1 || status=$$?; \
	  $(call expect_check_failure,$(CASES_OUT)/sram_inputs.log,grade-sram-inputs:.FAIL 0.of.2.rows)
