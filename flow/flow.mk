BUILD ?= build
FLOW_BLOCKS ?= fte_shard

# the sources of a block, from its design description
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes, so a stage reruns when the content of its inputs changes, not their dates.
define write_stamp
	@mkdir -p $(dir $@)
	@sum=$$( (echo '$(STAMP_WORDS)'; cat $(STAMP_FILES)) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

FLOW_LIBRARY = $(wildcard flow/lib/*.tcl) tools/tools.mk

fte_shard_RESETS = rst_n
fte_shard_SETTINGS = SHARD_WIDTH=$(SHARD_WIDTH) SHARD_HEIGHT=$(SHARD_HEIGHT)
SHARD_WIDTH ?= 91.1
SHARD_HEIGHT ?= 182.2
export SHARD_WIDTH SHARD_HEIGHT

# A configuration runs the stage scripts of its level (its STAGES, release
# 1.0's flow/LEVEL) under its own setup, flow/CONFIGURATION/setup.tcl, which the
# scripts read through FLOW_SETUP; its constraints are its SDC.
stage_dir = $(or $($(1)_STAGES),flow/$(1))
stage_sdc = $(or $($(1)_SDC),constraints/$(1).func.sdc)

# stage NAME SCRIPT INPUT OUTPUT for configuration $(1)
define block_stage
$(BUILD)/$(1)/$(4).sha: STAMP_FILES = $(BUILD)/$(1)/$(3) $$(call stage_dir,$(1))/$(2).tcl flow/$(1)/setup.tcl \
  $$(wildcard $$(call stage_dir,$(1))/setup.tcl) $$(call stage_sdc,$(1)) $(FLOW_LIBRARY)
$(BUILD)/$(1)/$(4).sha: STAMP_WORDS = $$($(1)_SETTINGS)
$(BUILD)/$(1)/$(4).sha: FORCE | $(BUILD)/$(1)/$(3)
	$$(write_stamp)
$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/$(4).sha
	FLOW_SETUP=flow/$(1)/setup.tcl BUILD_DIR=$(BUILD)/$(1) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/$(4).log $$(call stage_dir,$(1))/$(2).tcl > /dev/null \
	  || { rm -f $$@; tail -30 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

define block_flow
$(1)_FILES ?= $$(call design_files,$(1))

$(BUILD)/$(1)/1_synth.sha: STAMP_FILES = $$($(1)_FILES) $$(SYNTH_SCRIPT) constraints/$(1).func.sdc tools/tools.mk
$(BUILD)/$(1)/1_synth.sha: STAMP_WORDS = $$($(1)_RESETS)
$(BUILD)/$(1)/1_synth.sha: FORCE
	$$(write_stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	mkdir -p $(BUILD)/$(1)
	SYNTH_TOP=$(1) SYNTH_SDC=constraints/$(1).func.sdc SYNTH_OUT=$(BUILD)/$(1) \
	SYNTH_FILES="$$($(1)_FILES)" SYNTH_RESETS="$$($(1)_RESETS)" SYNTH_THREADS=$$(SYNTH_THREADS) \
	$$(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }

$(call block_stage,$(1),floorplan,1_synth.v,2_1_floorplan)
$(call block_stage,$(1),pdn,2_1_floorplan.odb,2_2_pdn)
$(call block_stage,$(1),scan,2_2_pdn.odb,2_3_scan)
$(call block_stage,$(1),place,2_3_scan.odb,3_place)
$(call block_stage,$(1),clock,3_place.odb,4_cts)
$(call block_stage,$(1),route,4_cts.odb,5_route)
$(call block_stage,$(1),final,5_route.odb,6_final)

# views for the top: the LEF and one Liberty view a corner, each corner in a
# session of its own, from the routed layout
$(1)_VIEW_CORNERS = slow typical fast
$(1)_VIEWS = $(BUILD)/$(1)/$(1).lef $$(foreach corner,$$($(1)_VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$$(corner).lib)
$(BUILD)/$(1)/views.sha: STAMP_FILES = $(BUILD)/$(1)/6_final.def flow/$(1)/abstract.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc $(FLOW_LIBRARY)
$(BUILD)/$(1)/views.sha: FORCE | $(BUILD)/$(1)/6_final.odb
	$$(write_stamp)
$$($(1)_VIEWS) &: $(BUILD)/$(1)/views.sha
	for corner in $$($(1)_VIEW_CORNERS); do \
	  BUILD_DIR=$(BUILD)/$(1) ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(BUILD)/$(1) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/abstract_$$$$corner.log flow/$(1)/abstract.tcl > /dev/null \
	  || { rm -f $$($(1)_VIEWS); tail -30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-abstract
$(1)-abstract: $$($(1)_VIEWS)
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_3_scan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_flow,$(block))))

# bad inputs under tests/cases/flow, each with the words that its failure must print
fte_shard_PLACE_CASES = unconstrained:check_setup.found.faults unmatched:constraint.matches.nothing \
  macro_overlap:illegal.placements supply_open:supply.pins.unconnected
fte_shard_FLOORPLAN_CASES = floorplan_utilization:FAIL.utilization floorplan_orientation:FAIL.macros \
  floorplan_keepout:FAIL.keepouts floorplan_pin_order:FAIL.pins floorplan_chains:FAIL.chains \
  floorplan_synchronizer:FAIL.chains floorplan_layers:FAIL.layers floorplan_wire_layer:is.routed.on.M7

# expect_failure LOG WORDS: the run before it must have failed and printed the words
define expect_failure
if [ $$status -eq 0 ]; then echo "expected a failure: $(1)"; exit 1; fi; \
if ! grep -q "$(2)" $(1); then echo "failed without \"$(2)\": $(1)"; tail -5 $(1); exit 1; fi; \
echo "failed as expected: $(1)"
endef

define block_checks
.PHONY: $(1)-check-place $(1)-check-floorplan $(1)-equiv $(1)-picture $(1)-test-checks $(1)-ci

$(1)-check-place: $(BUILD)/$(1)/3_place.odb
	FLOW_BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $$(PNR_RUN) -log $(BUILD)/$(1)/check_place.log flow/checks/check_place.tcl > /dev/null

$(1)-check-floorplan: $(BUILD)/$(1)/3_place.odb
	BUILD_DIR=$(BUILD)/$(1) CHECK_STAGE=$$(or $$(CHECK_STAGE),3_place) $$(PNR_RUN) -log $(BUILD)/$(1)/check_floorplan.log flow/checks/check_floorplan.tcl > /dev/null \
	  || { grep check_floorplan $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@grep "check_floorplan:" $(BUILD)/$(1)/check_floorplan.log

# the last netlist of the placement, scan stitched and scan_en held low, against the RTL
$(1)-equiv: $(BUILD)/$(1)/3_place.odb
	$$(EQUIV_RUN) --top $(1) --netlist $(BUILD)/$(1)/3_place.v --work $(BUILD)/$(1)/equiv \
	  --hints $(BUILD)/$(1)/stages $$($(1)_EQUIV_ARGS) --threads $$(EQUIV_THREADS) $$($(1)_FILES)

$(1)-picture: $(BUILD)/$(1)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$$(or $$(PICTURE_STAGE),3_place).def \
	  PICTURE_PNG=$(BUILD)/$(1)/$$(or $$(PICTURE_STAGE),3_place).png \
	  $$(OPENROAD_RUN) -log $(BUILD)/$(1)/picture.log flow/picture.tcl > /dev/null
	@echo $(BUILD)/$(1)/$$(or $$(PICTURE_STAGE),3_place).png

$(1)-test-checks: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/1_synth.v
	@mkdir -p $(BUILD)/$(1)/cases
	@set -e; for item in $$($(1)_PLACE_CASES); do \
	  case=$$$${item%%:*}; words=$$$$(echo $$$${item#*:} | tr . ' '); log=$(BUILD)/$(1)/cases/$$$$case.log; \
	  status=0; FLOW_BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_CASE=tests/cases/flow/$(1)_$$$$case.tcl \
	    $$(PNR_RUN) -log $$$$log flow/checks/check_place.tcl > /dev/null 2>&1 || status=$$$$?; \
	  $$(call expect_failure,$$$$log,$$$$words); \
	done
	@set -e; for item in $$($(1)_FLOORPLAN_CASES); do \
	  case=$$$${item%%:*}; words=$$$$(echo $$$${item#*:} | tr . ' '); log=$(BUILD)/$(1)/cases/$$$$case.log; \
	  status=0; BUILD_DIR=$(BUILD)/$(1) CHECK_STAGE=3_place CHECK_CASE=tests/cases/flow/$(1)_$$$$case.tcl \
	    $$(PNR_RUN) -log $$$$log flow/checks/check_floorplan.tcl > /dev/null 2>&1 || status=$$$$?; \
	  $$(call expect_failure,$$$$log,$$$$words); \
	done
	@FLOW_BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_CASE=tests/cases/flow/$(1)_equiv_inverted.tcl \
	  MUTATED_NETLIST=$(BUILD)/$(1)/cases/inverted.v $$(PNR_RUN) -log $(BUILD)/$(1)/cases/inverted.log flow/checks/mutate_netlist.tcl > /dev/null
	@status=0; $$(EQUIV_RUN) --top $(1) --netlist $(BUILD)/$(1)/cases/inverted.v --work $(BUILD)/$(1)/cases/equiv \
	  --hints $(BUILD)/$(1)/stages $$($(1)_EQUIV_ARGS) --threads $$(EQUIV_THREADS) --wall 600 $$($(1)_FILES) \
	  > $(BUILD)/$(1)/cases/equiv.log 2>&1 || status=$$$$?; \
	  $$(call expect_failure,$(BUILD)/$(1)/cases/equiv.log,$$(EQUIV_FAILED))

$(1)-ci: $(1)-place $(1)-check-floorplan $(1)-equiv
endef

fte_shard_EQUIV_ARGS = --clock core_clk --reset rst_n=0 --constant scan_en=0 --remove-port scan_out

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_checks,$(block))))

.PHONY: FORCE
FORCE:

# hand-off views of the ECO shard and of the 1.2 GHz grade
# These join the hand-off through the handoff and handoff-sdc targets, and the
# paths are spelled out because the rules of those builds are read later.
HANDOFF ?= build/handoff
HANDOFF_MODE_CORNERS = $(foreach mode,func shift,$(addprefix $(mode).,slow fast))

# budget_sdc LEVEL, CONSTRAINTS
define budget_sdc
$(PYTHON) flow/handoff/budget.py --sdc $< --mode $(word 1,$(subst ., ,$*)) --level $(1) --constraints '$(2)' \
  --output $@ || { rm -f $@; exit 1; }
endef

# the shard after the late change, under the frozen shard's setup and constraints
HANDOFF_ECO_SDC = $(foreach variant,$(HANDOFF_MODE_CORNERS),$(HANDOFF)/fte_shard_eco/fte_shard_eco.$(variant).sdc \
  $(HANDOFF)/fte_shard_eco/fte_shard_eco_budget.$(variant).sdc)

$(HANDOFF)/fte_shard_eco/fte_shard_eco.%.sdc: build/fte_shard_eco/6_final.odb constraints/fte_shard.func.sdc \
  constraints/fte_shard.shift.sdc flow/handoff/write_sdc.tcl flow/fte_shard/setup.tcl $(FLOW_LIBRARY)
	$(call write_handoff_sdc,fte_shard_eco,$*,HANDOFF_SETUP=flow/fte_shard/setup.tcl HANDOFF_CONSTRAINTS=constraints/fte_shard)

$(HANDOFF)/fte_shard_eco/fte_shard_eco_budget.%.sdc: $(HANDOFF)/fte_shard_eco/fte_shard_eco.%.sdc flow/handoff/budget.py
	$(call budget_sdc,fte_shard_eco,constraints/fte_shard.*.sdc)

handoff-sdc: $(HANDOFF_ECO_SDC)

# the grade's shard
HANDOFF_GRADE_SHARD = $(HANDOFF)/fte_shard_1g2
HANDOFF_GRADE_SHARD_FILES = $(addprefix $(HANDOFF_GRADE_SHARD)/,6_final.v 6_final.spef 6_final.gds pin_order.txt \
  fte_shard.lef $(foreach corner,slow typical fast,fte_shard_$(corner).lib) \
  $(foreach variant,$(HANDOFF_MODE_CORNERS),fte_shard_1g2.$(variant).sdc fte_shard_1g2_budget.$(variant).sdc))

$(addprefix $(HANDOFF_GRADE_SHARD)/,6_final.v 6_final.spef 6_final.gds): $(HANDOFF_GRADE_SHARD)/%: build/fte_shard_1g2/6_final.odb
	mkdir -p $(@D)
	cp build/fte_shard_1g2/$* $@

$(addprefix $(HANDOFF_GRADE_SHARD)/,fte_shard.lef fte_shard_slow.lib fte_shard_typical.lib fte_shard_fast.lib): \
  $(HANDOFF_GRADE_SHARD)/%: build/fte_shard_1g2/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADE_SHARD)/pin_order.txt: build/fte_shard_1g2/6_final.odb flow/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py --def build/fte_shard_1g2/6_final.def --output $@

$(HANDOFF_GRADE_SHARD)/fte_shard_1g2.%.sdc: build/fte_shard_1g2/6_final.odb constraints/fte_shard_1g2.func.sdc \
  constraints/fte_shard_1g2.shift.sdc flow/handoff/write_sdc.tcl flow/fte_shard_1g2/setup.tcl flow/fte_shard/setup.tcl \
  $(FLOW_LIBRARY)
	$(call write_handoff_sdc,fte_shard_1g2,$*)

$(HANDOFF_GRADE_SHARD)/fte_shard_1g2_budget.%.sdc: $(HANDOFF_GRADE_SHARD)/fte_shard_1g2.%.sdc flow/handoff/budget.py
	$(call budget_sdc,fte_shard_1g2,constraints/fte_shard_1g2.*.sdc)

# the grade's top, around the grade's shard views
HANDOFF_GRADE_TOP = $(HANDOFF)/fte_top_1g2
HANDOFF_GRADE_TOP_VIEWS = $(addprefix $(HANDOFF_GRADE_TOP)/,fte_top.lef $(foreach corner,slow typical fast,fte_top_$(corner).lib))
HANDOFF_GRADE_TOP_FILES = $(addprefix $(HANDOFF_GRADE_TOP)/,6_final.v 6_final.spef 6_final.gds pin_order.txt \
  $(foreach variant,$(HANDOFF_MODE_CORNERS),fte_top_1g2.$(variant).sdc)) $(HANDOFF_GRADE_TOP_VIEWS)
HANDOFF_GRADE_LIBERTY = $(foreach corner,slow typical fast,build/fte_shard_1g2/fte_shard_$(corner).lib)

$(addprefix $(HANDOFF_GRADE_TOP)/,6_final.v 6_final.spef): $(HANDOFF_GRADE_TOP)/%: build/fte_top_1g2/6_final.odb
	mkdir -p $(@D)
	cp build/fte_top_1g2/$* $@

$(HANDOFF_GRADE_TOP)/6_final.gds: build/fte_top_1g2/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADE_TOP)/pin_order.txt: build/fte_top_1g2/6_final.odb flow/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py --def build/fte_top_1g2/6_final.def --output $@

# release 1.0's abstract of the top under the grade's setup
HANDOFF_GRADE_SETUP = flow/fte_top_1g2/setup.tcl flow/fte_top/setup.tcl
$(HANDOFF_GRADE_TOP_VIEWS) &: build/fte_top_1g2/6_final.odb $(HANDOFF_GRADE_LIBERTY) constraints/fte_top_1g2.func.sdc \
  flow/fte_top/abstract.tcl $(HANDOFF_GRADE_SETUP)
	mkdir -p $(HANDOFF_GRADE_TOP)
	for corner in slow typical fast; do \
	  FLOW_SETUP=flow/fte_top_1g2/setup.tcl BUILD_DIR=build/fte_top_1g2 SHARD_VIEWS=build/fte_shard_1g2 \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF_GRADE_TOP) \
	  $(PNR_RUN) -log $(HANDOFF_GRADE_TOP)/abstract_$$corner.log flow/fte_top/abstract.tcl > /dev/null \
	  || { rm -f $(HANDOFF_GRADE_TOP_VIEWS); tail -20 $(HANDOFF_GRADE_TOP)/abstract_$$corner.log; exit 1; }; \
	done

$(HANDOFF_GRADE_TOP)/fte_top_1g2.%.sdc: build/fte_top_1g2/6_final.odb constraints/fte_top_1g2.func.sdc \
  constraints/fte_top_1g2.shift.sdc $(HANDOFF_GRADE_LIBERTY) flow/handoff/write_sdc.tcl $(HANDOFF_GRADE_SETUP) \
  $(FLOW_LIBRARY)
	$(call write_handoff_sdc,fte_top_1g2,$*,SHARD_VIEWS=build/fte_shard_1g2)

# The grade's top is taken before its shard's views, so that the shard's view
# stamp is taken as the top's build takes it, as for release 1.0.
.PHONY: handoff-grade handoff-grade-shard handoff-grade-top
handoff-grade-shard: $(HANDOFF_GRADE_SHARD_FILES)
handoff-grade-top: $(HANDOFF_GRADE_TOP_FILES)
handoff-grade: handoff-grade-top handoff-grade-shard
handoff: handoff-grade
