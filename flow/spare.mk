SPARE_SHARD = fte_shard_spare
SPARE_BUILD = $(BUILD)/$(SPARE_SHARD)
fte_shard_spare_STAGES = flow/fte_shard
fte_shard_spare_SDC = constraints/fte_shard.func.sdc
fte_shard_spare_SETTINGS = $(fte_shard_SETTINGS)
SPARE_SCRIPTS = $(wildcard flow/fte_shard/*.tcl) flow/fte_shard_spare/setup.tcl flow/lib/spares.tcl

# release 1.0's synthesis of the shard, the same netlist
$(SPARE_BUILD)/1_synth.v: $(BUILD)/fte_shard/1_synth.v
	mkdir -p $(SPARE_BUILD)
	cp $< $@

$(eval $(call block_stage,fte_shard_spare,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call block_stage,fte_shard_spare,pdn,2_1_floorplan.odb,2_2_pdn))
$(eval $(call block_stage,fte_shard_spare,scan,2_2_pdn.odb,2_3_scan))
$(eval $(call block_stage,fte_shard_spare,place,2_3_scan.odb,3_place))
$(eval $(call block_stage,fte_shard_spare,clock,3_place.odb,4_cts))
$(eval $(call block_stage,fte_shard_spare,route,4_cts.odb,5_route))
$(eval $(call block_stage,fte_shard_spare,final,5_route.odb,6_final))
SPARE_STAGES = 2_1_floorplan 2_2_pdn 2_3_scan 3_place 4_cts 5_route 6_final
$(foreach stage,$(SPARE_STAGES),$(eval $(SPARE_BUILD)/$(stage).sha: STAMP_FILES += $(SPARE_SCRIPTS)))

# views for the top, one corner a session
SPARE_VIEWS = $(SPARE_BUILD)/fte_shard.lef $(foreach corner,slow typical fast,$(SPARE_BUILD)/fte_shard_$(corner).lib)
$(SPARE_BUILD)/views.sha: STAMP_FILES = $(SPARE_BUILD)/6_final.def $(SPARE_SCRIPTS) $(fte_shard_spare_SDC) $(FLOW_LIBRARY)
$(SPARE_BUILD)/views.sha: STAMP_WORDS =
$(SPARE_BUILD)/views.sha: FORCE | $(SPARE_BUILD)/6_final.odb
	$(write_stamp)
$(SPARE_VIEWS) &: $(SPARE_BUILD)/views.sha
	for corner in slow typical fast; do \
	  FLOW_SETUP=flow/fte_shard_spare/setup.tcl BUILD_DIR=$(SPARE_BUILD) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SPARE_BUILD) \
	  $(PNR_RUN) -log $(SPARE_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(SPARE_VIEWS); tail -30 $(SPARE_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: fte_shard_spare-floorplan fte_shard_spare-place fte_shard_spare-cts fte_shard_spare-route \
  fte_shard_spare-final fte_shard_spare-abstract
fte_shard_spare-floorplan: $(SPARE_BUILD)/2_3_scan.odb
fte_shard_spare-place: $(SPARE_BUILD)/3_place.odb
fte_shard_spare-cts: $(SPARE_BUILD)/4_cts.odb
fte_shard_spare-route: $(SPARE_BUILD)/5_route.odb
fte_shard_spare-final: $(SPARE_BUILD)/6_final.odb
fte_shard_spare-abstract: $(SPARE_VIEWS)

# The late change as a metal-only ECO on the routed spare base: the cones of
# the registers whose next state differs between the base's routed netlist and
# the patched synthesis (eco/), rebuilt from spares by flow/fte_shard/metal_eco.tcl
SPARE_ECO_BUILD = $(BUILD)/fte_shard_spare_eco
$(SPARE_ECO_BUILD)/eco_changes.tcl: $(ECO_BUILD)/1_synth.v $(SPARE_BUILD)/6_final.odb eco/compare_netlists.py
	mkdir -p $(SPARE_ECO_BUILD)
	$(PYTHON) eco/compare_netlists.py --layout $(SPARE_BUILD)/6_final.v --new $(ECO_BUILD)/1_synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --constant scan_en=0 --ignore 'scan_out*' \
	  --output $@ > $(SPARE_ECO_BUILD)/compare.log || { cat $(SPARE_ECO_BUILD)/compare.log; rm -f $@; exit 1; }

$(SPARE_ECO_BUILD)/6_final.odb: private PNR_THREADS = $(ECO_THREADS)
$(SPARE_ECO_BUILD)/6_final.odb: $(SPARE_BUILD)/6_final.odb $(SPARE_ECO_BUILD)/eco_changes.tcl flow/fte_shard/metal_eco.tcl \
  $(SPARE_SCRIPTS) $(fte_shard_spare_SDC) $(FLOW_LIBRARY)
	FLOW_SETUP=flow/fte_shard_spare/setup.tcl ECO_BASE=$(SPARE_BUILD) BUILD_DIR=$(SPARE_ECO_BUILD) \
	  $(PNR_RUN) -log $(SPARE_ECO_BUILD)/6_final.log flow/fte_shard/metal_eco.tcl > /dev/null \
	  || { rm -f $@; tail -30 $(SPARE_ECO_BUILD)/6_final.log; exit 1; }

# the metal-only build against the patched RTL
.PHONY: spare-eco spare-eco-shard spare-eco-equiv spare-eco-views
spare-eco-shard: $(SPARE_ECO_BUILD)/6_final.odb
spare-eco-equiv: private EQUIV_THREADS = $(ECO_THREADS)
spare-eco-equiv: $(SPARE_ECO_BUILD)/6_final.odb
	$(EQUIV_RUN) --top fte_shard --netlist $(SPARE_ECO_BUILD)/6_final.v --work $(SPARE_ECO_BUILD)/equiv \
	  --hints $(ECO_BUILD)/stages $(fte_shard_EQUIV_ARGS) --threads $(EQUIV_THREADS) $(ECO_FILES)

# views for the top, one corner a session
SPARE_ECO_VIEWS = $(SPARE_ECO_BUILD)/fte_shard.lef $(foreach corner,slow typical fast,$(SPARE_ECO_BUILD)/fte_shard_$(corner).lib)
$(SPARE_ECO_VIEWS) &: private PNR_THREADS = $(ECO_THREADS)
$(SPARE_ECO_VIEWS) &: $(SPARE_ECO_BUILD)/6_final.odb flow/fte_shard/abstract.tcl $(SPARE_SCRIPTS)
	for corner in slow typical fast; do \
	  FLOW_SETUP=flow/fte_shard_spare/setup.tcl BUILD_DIR=$(SPARE_ECO_BUILD) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SPARE_ECO_BUILD) \
	  $(PNR_RUN) -log $(SPARE_ECO_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(SPARE_ECO_VIEWS); tail -30 $(SPARE_ECO_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
spare-eco-views: $(SPARE_ECO_VIEWS)
spare-eco: spare-eco-shard spare-eco-equiv spare-eco-views eco-spare-count
