TOP_BUILD = $(BUILD)/fte_top
TOP_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Named as a reset input, core_rst_n led synthesis to fold the scan bypass of
# its synchronizer into the reset logic of about 500 registers, where it
# reached their data pins with scan_mode held low. Left out, it reaches only
# the synchronizer, and the registers take the synchronized reset.
TOP_RESETS = hresetn

# runs of the top share the machine, so they take four threads
TOP_THREADS ?= 4

# shard views
# The top takes the views that the shard's own flow writes from its routed
# layout. While the shard is being routed, SHARD_ABSTRACT_SOURCE=3_place places
# the top from an early abstract of the placed shard instead, written into the
# top's build; the top is then rebuilt on the final views.
SHARD_BUILD = $(BUILD)/fte_shard
ifeq ($(SHARD_ABSTRACT_SOURCE),)
SHARD_VIEWS = $(SHARD_BUILD)
SHARD_VIEW_FILES = $(SHARD_VIEWS)/fte_shard.lef $(SHARD_VIEWS)/fte_shard_slow.lib $(SHARD_VIEWS)/fte_shard_typical.lib \
  $(SHARD_VIEWS)/fte_shard_fast.lib
else
SHARD_VIEWS = $(TOP_BUILD)/shard
SHARD_VIEW_FILES = $(SHARD_VIEWS)/fte_shard.lef $(SHARD_VIEWS)/fte_shard_slow.lib $(SHARD_VIEWS)/fte_shard_fast.lib \
  $(SHARD_VIEWS)/fte_shard_power_slow.txt

$(SHARD_VIEWS)/abstract.sha: STAMP_FILES = $(SHARD_BUILD)/$(SHARD_ABSTRACT_SOURCE).odb flow/fte_shard/abstract.tcl \
  flow/fte_shard/setup.tcl constraints/fte_shard.func.sdc $(FLOW_LIBRARY)
$(SHARD_VIEWS)/abstract.sha: STAMP_WORDS = $(SHARD_ABSTRACT_SOURCE)
$(SHARD_VIEWS)/abstract.sha: FORCE | $(SHARD_BUILD)/$(SHARD_ABSTRACT_SOURCE).odb
	$(write_stamp)
$(SHARD_VIEW_FILES) &: $(SHARD_VIEWS)/abstract.sha
	for corner in slow fast; do \
	  BUILD_DIR=$(SHARD_BUILD) ABSTRACT_SOURCE=$(SHARD_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SHARD_VIEWS) \
	  $(PNR_RUN) -log $(SHARD_VIEWS)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(SHARD_VIEW_FILES); tail -30 $(SHARD_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
endif
export SHARD_VIEWS

# synthesis, the shard a black box timed by its slow view
$(TOP_BUILD)/1_synth.sha: STAMP_FILES = $(TOP_FILES) $(SYNTH_SCRIPT) constraints/fte_top.func.sdc tools/tools.mk \
  $(SHARD_VIEWS)/fte_shard_slow.lib
$(TOP_BUILD)/1_synth.sha: STAMP_WORDS = $(TOP_RESETS) fte_shard
$(TOP_BUILD)/1_synth.sha: FORCE | $(SHARD_VIEWS)/fte_shard_slow.lib
	$(write_stamp)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha
	mkdir -p $(TOP_BUILD)
	SYNTH_TOP=fte_top SYNTH_SDC=constraints/fte_top.func.sdc SYNTH_OUT=$(TOP_BUILD) \
	SYNTH_FILES="$(TOP_FILES)" SYNTH_RESETS="$(TOP_RESETS)" SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_BLACKBOXES=fte_shard SYNTH_BLOCK_LIBS=$(SHARD_VIEWS)/fte_shard_slow.lib \
	$(SYNTH_RUN) > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -20 $(TOP_BUILD)/1_synth.log; exit 1; }

# layout stages, each also stamped with the shard's views
$(eval $(call block_stage,fte_top,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call block_stage,fte_top,pdn,2_1_floorplan.odb,2_2_pdn))
$(eval $(call block_stage,fte_top,scan,2_2_pdn.odb,2_3_scan))
$(eval $(call block_stage,fte_top,place,2_3_scan.odb,3_place))
$(eval $(call block_stage,fte_top,clock,3_place.odb,4_cts))
$(eval $(call block_stage,fte_top,route,4_cts.odb,5_route))
$(eval $(call block_stage,fte_top,final,5_route.odb,6_final))

TOP_STAGES = 2_1_floorplan 2_2_pdn 2_3_scan 3_place 4_cts 5_route 6_final
$(foreach stage,$(TOP_STAGES),$(eval $(TOP_BUILD)/$(stage).sha: STAMP_FILES += $(SHARD_VIEW_FILES)))
$(TOP_BUILD)/6_final.sha: STAMP_FILES += $(SHARD_VIEWS)/fte_shard_power_slow.txt
$(TOP_BUILD)/2_1_floorplan.sha: | $(SHARD_VIEW_FILES)
# private, so that a shard stage that a top target pulls in keeps the shard's
# own thread count and repeats exactly
$(TOP_STAGES:%=$(TOP_BUILD)/%.odb) $(TOP_BUILD)/%.png: private PNR_THREADS = $(TOP_THREADS)
ifneq ($(SHARD_ABSTRACT_SOURCE),)
$(SHARD_VIEW_FILES): private PNR_THREADS = $(TOP_THREADS)
endif

# layout picture
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/fte_top/picture.tcl
	BUILD_DIR=$(TOP_BUILD) PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_RUN) -log $(TOP_BUILD)/$*.picture.log flow/fte_top/picture.tcl > /dev/null

# merged GDS
# The platform ships no layout for its SRAM models, so those cells stay empty.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SHARD_VIEWS)/fte_shard.lef
TOP_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(BUILD)/fte_shard/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(BUILD)/fte_shard/6_final.gds flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TOP_LEFS:%=--lef %) $(TOP_GDS_FILES:%=--gds %) --top fte_top --allow-empty 'fakeram*' \
	  --output $@ > $(TOP_BUILD)/gds_merge.log 2>&1 || { rm -f $@; tail -20 $(TOP_BUILD)/gds_merge.log; exit 1; }

.PHONY: fte_top-abstract fte_top-synth fte_top-floorplan fte_top-place fte_top-cts fte_top-route fte_top-final fte_top-gds
fte_top-abstract: $(SHARD_VIEW_FILES)
fte_top-synth: $(TOP_BUILD)/1_synth.v
fte_top-floorplan: $(TOP_BUILD)/2_3_scan.odb
fte_top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png
fte_top-cts: $(TOP_BUILD)/4_cts.odb
fte_top-route: $(TOP_BUILD)/5_route.odb
fte_top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.png
fte_top-gds: $(TOP_BUILD)/6_final.gds
