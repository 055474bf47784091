PAIR_PATCH = eco/pair.patch
PAIR_SOURCE = $(BUILD)/pair/src
PAIR_SHARD = fte_shard_pair
PAIR_BUILD = $(BUILD)/$(PAIR_SHARD)
PAIR_TOP_BUILD = $(BUILD)/fte_top_pair
PAIR_THREADS ?= 8
PAIR_SETUP ?= flow/fte_shard_pair/setup.tcl
PAIR_DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fte_shard_pair.json"))["files"]))')
fte_shard_pair_FILES = $(PAIR_DESIGN_FILES)
fte_shard_pair_STAGES = flow/fte_shard
fte_shard_pair_SDC = constraints/fte_shard.func.sdc
fte_shard_pair_SETTINGS = $(fte_shard_SETTINGS)
PAIR_SCRIPTS = $(wildcard flow/fte_shard/*.tcl) flow/fte_shard_spare/setup.tcl flow/fte_shard_lp/setup.tcl \
  $(wildcard flow/fte_shard_pair/*.tcl) flow/lib/spares.tcl

# patched copy: the late change, the low-power patch, then the derivative's
$(BUILD)/pair/src.sha: STAMP_FILES = $(ECO_PATCH) $(LP_PATCH) $(PAIR_PATCH) \
  $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
$(BUILD)/pair/src.sha: FORCE
	$(write_stamp)
$(PAIR_SOURCE)/patched: $(BUILD)/pair/src.sha
	rm -rf $(PAIR_SOURCE)
	mkdir -p $(PAIR_SOURCE)
	tar -cf - --exclude=__pycache__ $(ECO_TREES) | tar -xf - -C $(PAIR_SOURCE)
	{ patch -p1 -d $(PAIR_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) \
	  && patch -p1 -d $(PAIR_SOURCE) --no-backup-if-mismatch < $(LP_PATCH) \
	  && patch -p1 -d $(PAIR_SOURCE) --no-backup-if-mismatch < $(PAIR_PATCH); } > $(BUILD)/pair/patch.log \
	  || { cat $(BUILD)/pair/patch.log; rm -rf $(PAIR_SOURCE); exit 1; }
	touch $@
pair-rtl: $(PAIR_SOURCE)/patched

# synthesis against release 1.0's constraints
$(PAIR_BUILD)/1_synth.sha: STAMP_FILES = $(PAIR_DESIGN_FILES) $(SYNTH_SCRIPT) $(fte_shard_pair_SDC) tools/tools.mk
$(PAIR_BUILD)/1_synth.sha: STAMP_WORDS = $(fte_shard_RESETS)
$(PAIR_BUILD)/1_synth.sha: FORCE | $(PAIR_SOURCE)/patched
	$(write_stamp)
$(PAIR_BUILD)/1_synth.v: $(PAIR_BUILD)/1_synth.sha
	mkdir -p $(PAIR_BUILD)
	SYNTH_TOP=fte_shard SYNTH_SDC=$(fte_shard_pair_SDC) SYNTH_OUT=$(PAIR_BUILD) \
	SYNTH_FILES="$(PAIR_DESIGN_FILES)" SYNTH_RESETS="$(fte_shard_RESETS)" SYNTH_THREADS=$(PAIR_THREADS) \
	SYNTH_MACROS=fakeram7_256x256 \
	$(SYNTH_RUN) > $(PAIR_BUILD)/1_synth.log 2>&1 || { tail -20 $(PAIR_BUILD)/1_synth.log; exit 1; }

# The floorplan and the spare clusters are the derivative's own scripts; the
# other stages are release 1.0's.
# pair_stage NAME SCRIPT INPUT OUTPUT
define pair_stage
$(PAIR_BUILD)/$(4).sha: STAMP_FILES = $(PAIR_BUILD)/$(3) $(2) $(PAIR_SETUP) $(PAIR_SCRIPTS) $(fte_shard_pair_SDC) \
  $(FLOW_LIBRARY)
$(PAIR_BUILD)/$(4).sha: STAMP_WORDS = $(fte_shard_pair_SETTINGS)
$(PAIR_BUILD)/$(4).sha: FORCE | $(PAIR_BUILD)/$(3)
	$$(write_stamp)
$(PAIR_BUILD)/$(4).odb: private PNR_THREADS = $(PAIR_THREADS)
$(PAIR_BUILD)/$(4).odb: $(PAIR_BUILD)/$(4).sha
	FLOW_SETUP=$(PAIR_SETUP) BUILD_DIR=$(PAIR_BUILD) \
	  $$(PNR_RUN) -log $(PAIR_BUILD)/$(4).log $(2) > /dev/null \
	  || { rm -f $$@; tail -30 $(PAIR_BUILD)/$(4).log; exit 1; }
endef

$(eval $(call pair_stage,floorplan,flow/fte_shard_pair/floorplan.tcl,1_synth.v,2_1_floorplan))
$(eval $(call pair_stage,pdn,flow/fte_shard/pdn.tcl,2_1_floorplan.odb,2_2_pdn))
$(eval $(call pair_stage,scan,flow/fte_shard_pair/scan.tcl,2_2_pdn.odb,2_3_scan))
$(eval $(call pair_stage,place,flow/fte_shard/place.tcl,2_3_scan.odb,3_place))
$(eval $(call pair_stage,clock,flow/fte_shard/clock.tcl,3_place.odb,4_cts))
$(eval $(call pair_stage,route,flow/fte_shard/route.tcl,4_cts.odb,5_route))
$(eval $(call pair_stage,final,flow/fte_shard/final.tcl,5_route.odb,6_final))

# views for the top, one corner a session
PAIR_VIEWS = $(PAIR_BUILD)/fte_shard.lef $(foreach corner,slow typical fast,$(PAIR_BUILD)/fte_shard_$(corner).lib)
$(PAIR_BUILD)/views.sha: STAMP_FILES = $(PAIR_BUILD)/6_final.def $(PAIR_SETUP) $(PAIR_SCRIPTS) $(fte_shard_pair_SDC) $(FLOW_LIBRARY)
$(PAIR_BUILD)/views.sha: STAMP_WORDS =
$(PAIR_BUILD)/views.sha: FORCE | $(PAIR_BUILD)/6_final.odb
	$(write_stamp)
$(PAIR_VIEWS) &: private PNR_THREADS = $(PAIR_THREADS)
$(PAIR_VIEWS) &: $(PAIR_BUILD)/views.sha
	for corner in slow typical fast; do \
	  FLOW_SETUP=$(PAIR_SETUP) BUILD_DIR=$(PAIR_BUILD) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(PAIR_BUILD) \
	  $(PNR_RUN) -log $(PAIR_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(PAIR_VIEWS); tail -30 $(PAIR_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

# the top: release 1.0's layout, merged again around the derivative's shard
$(eval $(call spare_top,$(PAIR_TOP_BUILD),$(PAIR_BUILD)))

.PHONY: pair-rtl fte_shard_pair-synth fte_shard_pair-floorplan fte_shard_pair-place fte_shard_pair-cts \
  fte_shard_pair-route fte_shard_pair-final fte_shard_pair-abstract fte_top_pair pair-flows
fte_shard_pair-synth: $(PAIR_BUILD)/1_synth.v
fte_shard_pair-floorplan: $(PAIR_BUILD)/2_3_scan.odb
fte_shard_pair-place: $(PAIR_BUILD)/3_place.odb
fte_shard_pair-cts: $(PAIR_BUILD)/4_cts.odb
fte_shard_pair-route: $(PAIR_BUILD)/5_route.odb
fte_shard_pair-final: $(PAIR_BUILD)/6_final.odb
fte_shard_pair-abstract: $(PAIR_VIEWS)
fte_top_pair: $(addprefix $(PAIR_TOP_BUILD)/,$(SPARE_TOP_KEPT) 6_final.gds) $(call spare_top_views,$(PAIR_BUILD))
pair-flows: fte_shard_pair-final fte_shard_pair-abstract fte_top_pair pair-picture

# the routed derivative with its pair macros (green), macro clock gates (red)
# and spare clusters (blue) marked
PAIR_PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram7_256x256.lef fakeram7_256x32.lef)
$(PAIR_BUILD)/6_final_marked.png: $(PAIR_BUILD)/6_final.odb flow/marked_picture.py
	$(PYTHON_EXE) flow/marked_picture.py --gds $(PAIR_BUILD)/6_final.gds --def $(PAIR_BUILD)/6_final.def \
	  $(addprefix --lef ,$(PAIR_PICTURE_LEFS)) --mark '*g_pair*u_macro' '#00a000' --mark '*u_clock_gate.u_icg' '#ff0000' \
	  --mark 'spare_*' '#0000ff' --output $@
.PHONY: pair-picture
pair-picture: $(PAIR_BUILD)/6_final_marked.png
