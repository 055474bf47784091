GRADE_SHARD = fte_shard_1g2
GRADE_SHARD_BUILD = $(BUILD)/$(GRADE_SHARD)
GRADE_SHARD_SDC = constraints/fte_shard_1g2.func.sdc
fte_shard_1g2_FILES = $(ECO_FILES)
fte_shard_1g2_SETTINGS = $(fte_shard_SETTINGS)
fte_shard_1g2_STAGES = flow/fte_shard
# the release scripts that the grade's stages run
GRADE_SHARD_SCRIPTS = $(wildcard flow/fte_shard/*.tcl) flow/fte_shard_1g2/setup.tcl $(GRADE_SHARD_SDC)

# synthesis of the patched shard against the grade's clock
$(GRADE_SHARD_BUILD)/1_synth.sha: STAMP_FILES = $(ECO_FILES) $(SYNTH_SCRIPT) $(GRADE_SHARD_SDC) tools/tools.mk
$(GRADE_SHARD_BUILD)/1_synth.sha: STAMP_WORDS = $(fte_shard_RESETS)
$(GRADE_SHARD_BUILD)/1_synth.sha: FORCE | $(ECO_SOURCE)/patched
	$(write_stamp)
$(GRADE_SHARD_BUILD)/1_synth.v: $(GRADE_SHARD_BUILD)/1_synth.sha
	mkdir -p $(GRADE_SHARD_BUILD)
	SYNTH_TOP=fte_shard SYNTH_SDC=$(GRADE_SHARD_SDC) SYNTH_OUT=$(GRADE_SHARD_BUILD) \
	SYNTH_FILES="$(ECO_FILES)" SYNTH_RESETS="$(fte_shard_RESETS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(GRADE_SHARD_BUILD)/1_synth.log 2>&1 || { tail -20 $(GRADE_SHARD_BUILD)/1_synth.log; exit 1; }

$(eval $(call block_stage,fte_shard_1g2,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call block_stage,fte_shard_1g2,pdn,2_1_floorplan.odb,2_2_pdn))
$(eval $(call block_stage,fte_shard_1g2,scan,2_2_pdn.odb,2_3_scan))
$(eval $(call block_stage,fte_shard_1g2,place,2_3_scan.odb,3_place))
$(eval $(call block_stage,fte_shard_1g2,clock,3_place.odb,4_cts))
$(eval $(call block_stage,fte_shard_1g2,route,4_cts.odb,5_route))
$(eval $(call block_stage,fte_shard_1g2,final,5_route.odb,6_final))
GRADE_SHARD_STAGES = 2_1_floorplan 2_2_pdn 2_3_scan 3_place 4_cts 5_route 6_final
$(foreach stage,$(GRADE_SHARD_STAGES),$(eval $(GRADE_SHARD_BUILD)/$(stage).sha: STAMP_FILES += $(GRADE_SHARD_SCRIPTS)))

# views for the grade's top, one corner a session
GRADE_SHARD_VIEWS = $(GRADE_SHARD_BUILD)/fte_shard.lef $(foreach corner,slow typical fast,$(GRADE_SHARD_BUILD)/fte_shard_$(corner).lib)
$(GRADE_SHARD_BUILD)/views.sha: STAMP_FILES = $(GRADE_SHARD_BUILD)/6_final.def $(GRADE_SHARD_SCRIPTS) $(FLOW_LIBRARY)
$(GRADE_SHARD_BUILD)/views.sha: STAMP_WORDS =
$(GRADE_SHARD_BUILD)/views.sha: FORCE | $(GRADE_SHARD_BUILD)/6_final.odb
	$(write_stamp)
$(GRADE_SHARD_VIEWS) &: $(GRADE_SHARD_BUILD)/views.sha
	for corner in slow typical fast; do \
	  FLOW_SETUP=flow/fte_shard_1g2/setup.tcl BUILD_DIR=$(GRADE_SHARD_BUILD) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(GRADE_SHARD_BUILD) \
	  $(PNR_RUN) -log $(GRADE_SHARD_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(GRADE_SHARD_VIEWS); tail -30 $(GRADE_SHARD_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: fte_shard_1g2-synth fte_shard_1g2-floorplan fte_shard_1g2-place fte_shard_1g2-cts fte_shard_1g2-route \
  fte_shard_1g2-final fte_shard_1g2-abstract
fte_shard_1g2-synth: $(GRADE_SHARD_BUILD)/1_synth.v
fte_shard_1g2-floorplan: $(GRADE_SHARD_BUILD)/2_3_scan.odb
fte_shard_1g2-place: $(GRADE_SHARD_BUILD)/3_place.odb
fte_shard_1g2-cts: $(GRADE_SHARD_BUILD)/4_cts.odb
fte_shard_1g2-route: $(GRADE_SHARD_BUILD)/5_route.odb
fte_shard_1g2-final: $(GRADE_SHARD_BUILD)/6_final.odb
fte_shard_1g2-abstract: $(GRADE_SHARD_VIEWS)

# the grade's top: the frozen top RTL around the grade's shard views
GRADE_TOP_BUILD = $(BUILD)/fte_top_1g2
GRADE_TOP_SDC = constraints/fte_top_1g2.func.sdc
fte_top_1g2_SETTINGS =
fte_top_1g2_STAGES = flow/fte_top
GRADE_TOP_SCRIPTS = $(wildcard flow/fte_top/*.tcl) flow/fte_top_1g2/setup.tcl $(GRADE_TOP_SDC)

$(GRADE_TOP_BUILD)/1_synth.sha: STAMP_FILES = $(TOP_FILES) $(SYNTH_SCRIPT) $(GRADE_TOP_SDC) tools/tools.mk \
  $(GRADE_SHARD_BUILD)/fte_shard_slow.lib
$(GRADE_TOP_BUILD)/1_synth.sha: STAMP_WORDS = $(TOP_RESETS) fte_shard
$(GRADE_TOP_BUILD)/1_synth.sha: FORCE | $(GRADE_SHARD_BUILD)/fte_shard_slow.lib
	$(write_stamp)
$(GRADE_TOP_BUILD)/1_synth.v: $(GRADE_TOP_BUILD)/1_synth.sha
	mkdir -p $(GRADE_TOP_BUILD)
	SYNTH_TOP=fte_top SYNTH_SDC=$(GRADE_TOP_SDC) SYNTH_OUT=$(GRADE_TOP_BUILD) \
	SYNTH_FILES="$(TOP_FILES)" SYNTH_RESETS="$(TOP_RESETS)" SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_BLACKBOXES=fte_shard SYNTH_BLOCK_LIBS=$(GRADE_SHARD_BUILD)/fte_shard_slow.lib \
	$(SYNTH_RUN) > $(GRADE_TOP_BUILD)/1_synth.log 2>&1 || { tail -20 $(GRADE_TOP_BUILD)/1_synth.log; exit 1; }

$(eval $(call block_stage,fte_top_1g2,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call block_stage,fte_top_1g2,pdn,2_1_floorplan.odb,2_2_pdn))
$(eval $(call block_stage,fte_top_1g2,scan,2_2_pdn.odb,2_3_scan))
$(eval $(call block_stage,fte_top_1g2,place,2_3_scan.odb,3_place))
$(eval $(call block_stage,fte_top_1g2,clock,3_place.odb,4_cts))
$(eval $(call block_stage,fte_top_1g2,route,4_cts.odb,5_route))
$(eval $(call block_stage,fte_top_1g2,final,5_route.odb,6_final))
$(foreach stage,$(TOP_STAGES),$(eval $(GRADE_TOP_BUILD)/$(stage).sha: STAMP_FILES += $(GRADE_TOP_SCRIPTS) $(GRADE_SHARD_VIEWS)))
$(GRADE_TOP_BUILD)/6_final.sha: STAMP_FILES += $(GRADE_SHARD_BUILD)/fte_shard_power_slow.txt
$(GRADE_TOP_BUILD)/2_1_floorplan.sha: | $(GRADE_SHARD_VIEWS)
$(TOP_STAGES:%=$(GRADE_TOP_BUILD)/%.odb): private PNR_THREADS = $(TOP_THREADS)
$(TOP_STAGES:%=$(GRADE_TOP_BUILD)/%.odb): SHARD_VIEWS = $(GRADE_SHARD_BUILD)

# the grade keeps release 1.0's power grid, so its bump list must equal the committed one
.PHONY: fte_top_1g2-grid
fte_top_1g2-grid: $(GRADE_TOP_BUILD)/2_2_pdn.odb
	cmp $(GRADE_TOP_BUILD)/fte_top.power.toml signoff/fte_top.power.toml

# merged GDS, the SLVT cells' layout too
GRADE_TOP_LEFS = $(filter-out $(SHARD_VIEWS)/fte_shard.lef,$(TOP_LEFS)) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(GRADE_SHARD_BUILD)/fte_shard.lef
GRADE_TOP_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(GRADE_SHARD_BUILD)/6_final.gds
$(GRADE_TOP_BUILD)/6_final.gds: $(GRADE_TOP_BUILD)/6_final.odb $(GRADE_SHARD_BUILD)/6_final.gds flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(GRADE_TOP_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(GRADE_TOP_LEFS:%=--lef %) $(GRADE_TOP_GDS_FILES:%=--gds %) --top fte_top --allow-empty 'fakeram*' \
	  --output $@ > $(GRADE_TOP_BUILD)/gds_merge.log 2>&1 || { rm -f $@; tail -20 $(GRADE_TOP_BUILD)/gds_merge.log; exit 1; }

$(GRADE_TOP_BUILD)/%.png: $(GRADE_TOP_BUILD)/%.odb flow/fte_top/picture.tcl flow/fte_top_1g2/setup.tcl
	FLOW_SETUP=flow/fte_top_1g2/setup.tcl BUILD_DIR=$(GRADE_TOP_BUILD) PICTURE_DEF=$(GRADE_TOP_BUILD)/$*.def \
	PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen SHARD_VIEWS=$(GRADE_SHARD_BUILD) \
	$(OPENROAD_RUN) -log $(GRADE_TOP_BUILD)/$*.picture.log flow/fte_top/picture.tcl > /dev/null

.PHONY: fte_top_1g2-synth fte_top_1g2-floorplan fte_top_1g2-place fte_top_1g2-cts fte_top_1g2-route \
  fte_top_1g2-final fte_top_1g2-gds
fte_top_1g2-synth: $(GRADE_TOP_BUILD)/1_synth.v
fte_top_1g2-floorplan: $(GRADE_TOP_BUILD)/2_3_scan.odb fte_top_1g2-grid
fte_top_1g2-place: $(GRADE_TOP_BUILD)/3_place.odb $(GRADE_TOP_BUILD)/3_place.png
fte_top_1g2-cts: $(GRADE_TOP_BUILD)/4_cts.odb
fte_top_1g2-route: $(GRADE_TOP_BUILD)/5_route.odb
fte_top_1g2-final: $(GRADE_TOP_BUILD)/6_final.odb $(GRADE_TOP_BUILD)/6_final.png
fte_top_1g2-gds: $(GRADE_TOP_BUILD)/6_final.gds
