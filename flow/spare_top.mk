SPARE_TOP_BUILD = $(BUILD)/fte_top_spare
SPARE_ECO_TOP_BUILD = $(BUILD)/fte_top_spare_eco
SPARE_TOP_RELEASE = $(BUILD)/fte_top
SPARE_TOP_RELEASE_LEF = $(BUILD)/fte_shard/fte_shard.lef
SPARE_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SPARE_TOP_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# the top's routed DEF, its netlist and its extraction, byte copies
SPARE_TOP_KEPT = 6_final.def 6_final.v 6_final.spef

# spare_top TOP BUILD, SHARD BUILD
# The kept top was routed against release 1.0's shard abstract, so the spare
# shard's LEF must be that file byte for byte.
define spare_top
$(addprefix $(1)/,$(SPARE_TOP_KEPT)): $(1)/%: $(SPARE_TOP_RELEASE)/%
	mkdir -p $(1)
	cp $$< $$@
	cmp $$< $$@

$(1)/6_final.gds: $(1)/6_final.def $(2)/6_final.odb $(2)/fte_shard.lef flow/gds_merge.py
	cmp $(SPARE_TOP_RELEASE_LEF) $(2)/fte_shard.lef \
	  || { echo "$(2)/fte_shard.lef differs from the abstract that the kept top was routed against"; exit 1; }
	$(PYTHON_EXE) flow/gds_merge.py --def $(1)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(SPARE_TOP_LEFS:%=--lef %) --lef $(2)/fte_shard.lef $(SPARE_TOP_GDS_FILES:%=--gds %) --gds $(2)/6_final.gds \
	  --top fte_top --allow-empty 'fakeram*' --output $$@ > $(1)/gds_merge.log 2>&1 \
	  || { rm -f $$@; tail -20 $(1)/gds_merge.log; exit 1; }
endef

$(eval $(call spare_top,$(SPARE_TOP_BUILD),$(BUILD)/fte_shard_spare))
$(eval $(call spare_top,$(SPARE_ECO_TOP_BUILD),$(BUILD)/fte_shard_spare_eco))

# the shard's views that sign-off reads come with each top
spare_top_views = $(1)/fte_shard.lef $(foreach corner,slow typical fast,$(1)/fte_shard_$(corner).lib)

.PHONY: fte_top_spare fte_top_spare_eco
fte_top_spare: $(addprefix $(SPARE_TOP_BUILD)/,$(SPARE_TOP_KEPT) 6_final.gds) $(call spare_top_views,$(BUILD)/fte_shard_spare)
fte_top_spare_eco: $(addprefix $(SPARE_ECO_TOP_BUILD)/,$(SPARE_TOP_KEPT) 6_final.gds) \
  $(call spare_top_views,$(BUILD)/fte_shard_spare_eco)
