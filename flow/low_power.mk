LP_PATCH = eco/low_power.patch
LP_SOURCE = $(BUILD)/lp/src
LP_SHARD = fte_shard_lp
LP_BUILD = $(BUILD)/$(LP_SHARD)
LP_TOP_BUILD = $(BUILD)/fte_top_lp
LP_THREADS ?= 8
LP_FILES = $(addprefix $(LP_SOURCE)/,$(call design_files,fte_shard))
fte_shard_lp_FILES = $(LP_FILES)
fte_shard_lp_STAGES = flow/fte_shard
fte_shard_lp_SDC = constraints/fte_shard.func.sdc
fte_shard_lp_SETTINGS = $(fte_shard_SETTINGS)
LP_SCRIPTS = $(wildcard flow/fte_shard/*.tcl) flow/fte_shard_spare/setup.tcl flow/fte_shard_lp/setup.tcl flow/lib/spares.tcl

# patched copy: the late change, then the grade's patch
$(BUILD)/lp/src.sha: STAMP_FILES = $(ECO_PATCH) $(LP_PATCH) $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
$(BUILD)/lp/src.sha: FORCE
	$(write_stamp)
$(LP_SOURCE)/patched: $(BUILD)/lp/src.sha
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	tar -cf - --exclude=__pycache__ $(ECO_TREES) | tar -xf - -C $(LP_SOURCE)
	{ patch -p1 -d $(LP_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) \
	  && patch -p1 -d $(LP_SOURCE) --no-backup-if-mismatch < $(LP_PATCH); } > $(BUILD)/lp/patch.log \
	  || { cat $(BUILD)/lp/patch.log; rm -rf $(LP_SOURCE); exit 1; }
	touch $@
lp-rtl: $(LP_SOURCE)/patched

# synthesis against release 1.0's constraints
$(LP_BUILD)/1_synth.sha: STAMP_FILES = $(LP_FILES) $(SYNTH_SCRIPT) $(fte_shard_lp_SDC) tools/tools.mk
$(LP_BUILD)/1_synth.sha: STAMP_WORDS = $(fte_shard_RESETS)
$(LP_BUILD)/1_synth.sha: FORCE | $(LP_SOURCE)/patched
	$(write_stamp)
$(LP_BUILD)/1_synth.v: $(LP_BUILD)/1_synth.sha
	mkdir -p $(LP_BUILD)
	SYNTH_TOP=fte_shard SYNTH_SDC=$(fte_shard_lp_SDC) SYNTH_OUT=$(LP_BUILD) \
	SYNTH_FILES="$(LP_FILES)" SYNTH_RESETS="$(fte_shard_RESETS)" SYNTH_THREADS=$(LP_THREADS) \
	$(SYNTH_RUN) > $(LP_BUILD)/1_synth.log 2>&1 || { tail -20 $(LP_BUILD)/1_synth.log; exit 1; }

$(eval $(call block_stage,fte_shard_lp,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call block_stage,fte_shard_lp,pdn,2_1_floorplan.odb,2_2_pdn))
$(eval $(call block_stage,fte_shard_lp,scan,2_2_pdn.odb,2_3_scan))
$(eval $(call block_stage,fte_shard_lp,place,2_3_scan.odb,3_place))
$(eval $(call block_stage,fte_shard_lp,clock,3_place.odb,4_cts))
$(eval $(call block_stage,fte_shard_lp,route,4_cts.odb,5_route))
$(eval $(call block_stage,fte_shard_lp,final,5_route.odb,6_final))
LP_STAGES = 2_1_floorplan 2_2_pdn 2_3_scan 3_place 4_cts 5_route 6_final
$(foreach stage,$(LP_STAGES),$(eval $(LP_BUILD)/$(stage).sha: STAMP_FILES += $(LP_SCRIPTS)))
$(LP_STAGES:%=$(LP_BUILD)/%.odb): private PNR_THREADS = $(LP_THREADS)

# views for the top, one corner a session
LP_VIEWS = $(LP_BUILD)/fte_shard.lef $(foreach corner,slow typical fast,$(LP_BUILD)/fte_shard_$(corner).lib)
$(LP_BUILD)/views.sha: STAMP_FILES = $(LP_BUILD)/6_final.def $(LP_SCRIPTS) $(fte_shard_lp_SDC) $(FLOW_LIBRARY)
$(LP_BUILD)/views.sha: STAMP_WORDS =
$(LP_BUILD)/views.sha: FORCE | $(LP_BUILD)/6_final.odb
	$(write_stamp)
$(LP_VIEWS) &: private PNR_THREADS = $(LP_THREADS)
$(LP_VIEWS) &: $(LP_BUILD)/views.sha
	for corner in slow typical fast; do \
	  FLOW_SETUP=flow/fte_shard_lp/setup.tcl BUILD_DIR=$(LP_BUILD) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LP_BUILD) \
	  $(PNR_RUN) -log $(LP_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(LP_VIEWS); tail -30 $(LP_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

# the top: release 1.0's layout, merged again around the grade's shard
$(eval $(call spare_top,$(LP_TOP_BUILD),$(LP_BUILD)))

.PHONY: lp-rtl fte_shard_lp-synth fte_shard_lp-floorplan fte_shard_lp-place fte_shard_lp-cts fte_shard_lp-route \
  fte_shard_lp-final fte_shard_lp-abstract fte_top_lp lp-flows
fte_shard_lp-synth: $(LP_BUILD)/1_synth.v
fte_shard_lp-floorplan: $(LP_BUILD)/2_3_scan.odb
fte_shard_lp-place: $(LP_BUILD)/3_place.odb
fte_shard_lp-cts: $(LP_BUILD)/4_cts.odb
fte_shard_lp-route: $(LP_BUILD)/5_route.odb
fte_shard_lp-final: $(LP_BUILD)/6_final.odb
fte_shard_lp-abstract: $(LP_VIEWS)
fte_top_lp: $(addprefix $(LP_TOP_BUILD)/,$(SPARE_TOP_KEPT) 6_final.gds) $(call spare_top_views,$(LP_BUILD))
lp-flows: fte_shard_lp-final fte_shard_lp-abstract fte_top_lp lp-picture

# the locked testbench on the grade's RTL, one run a case file, with the
# macro gates' assertions in
LP_BENCH_SOURCES = $(LP_SOURCE)/tb/fte_tb_pkg.sv $(sort $(wildcard $(LP_SOURCE)/tb/models/*.sv)) \
  $(addprefix $(LP_SOURCE)/,$(DESIGN_FILES)) $(LP_SOURCE)/tb/fte_tb.sv
LP_BENCH_OUT = $(BUILD)/lp/bench

.PHONY: lp-bench
lp-bench: $(LP_SOURCE)/patched
	@mkdir -p $(LP_BENCH_OUT)
	@status=0; for test in $(ECO_BENCH_TESTS); do \
	  log=$(LP_BENCH_OUT)/$$test.log; \
	  $(call check_sim,fte_tb,$(CELL_MODELS),$(LP_BENCH_SOURCES),,+test=$$test +cases=$(LP_SOURCE)/tests/cases +period_ns=0.909) \
	    > $$log 2>&1 || status=1; \
	  grep -q "BENCH PASS" $$log || status=1; \
	  echo "$$test: $$(grep -o "BENCH [A-Z]*" $$log | tail -1)"; \
	done; exit $$status

# instance power by group from the sign-off runs' power reports: release 1.0's
# shard, the spare base (the grade's setup without the gates) and the grade
LP_POWER_REPORTS = release_1.0:$(BUILD)/signoff/fte_shard fte_shard_spare:$(BUILD)/signoff/fte_shard_spare \
  fte_shard_lp:$(BUILD)/signoff/fte_shard_lp

.PHONY: lp-power-groups
lp-power-groups:
	@mkdir -p $(BUILD)/lp
	$(PYTHON) flow/power_groups.py $(foreach report,$(LP_POWER_REPORTS),--report $(word 1,$(subst :, ,$(report))) \
	  $(word 2,$(subst :, ,$(report)))/power/instances.tsv) | tee $(BUILD)/lp/power_groups.txt

# the routed grade with its macro clock gates (red) and spare clusters (blue) marked
LP_PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef)
$(LP_BUILD)/6_final_marked.png: $(LP_BUILD)/6_final.odb flow/marked_picture.py
	$(PYTHON_EXE) flow/marked_picture.py --gds $(LP_BUILD)/6_final.gds --def $(LP_BUILD)/6_final.def \
	  $(addprefix --lef ,$(LP_PICTURE_LEFS)) --mark '*u_clock_gate.u_icg' '#ff0000' --mark 'spare_*' '#0000ff' --output $@
.PHONY: lp-picture
lp-picture: $(LP_BUILD)/6_final_marked.png
