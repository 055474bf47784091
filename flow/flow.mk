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

# stage NAME SCRIPT INPUT OUTPUT for block $(1)
define block_stage
$(BUILD)/$(1)/$(4).sha: STAMP_FILES = $(BUILD)/$(1)/$(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc $(FLOW_LIBRARY)
$(BUILD)/$(1)/$(4).sha: STAMP_WORDS = $$($(1)_SETTINGS)
$(BUILD)/$(1)/$(4).sha: FORCE | $(BUILD)/$(1)/$(3)
	$$(write_stamp)
$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/$(4).sha
	BUILD_DIR=$(BUILD)/$(1) $$(PNR_RUN) -log $(BUILD)/$(1)/$(4).log flow/$(1)/$(2).tcl > /dev/null \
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
