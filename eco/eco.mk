ECO_PATCH = eco/delete_buffer.patch
ECO_SOURCE = $(BUILD)/eco/src
ECO_BUILD = $(BUILD)/fte_shard_eco
FROZEN_BUILD = $(BUILD)/fte_shard
ECO_THREADS ?= 4

# the sources that the patch may touch, copied whole
ECO_TREES = rtl tb model tests/cases
ECO_FILES = $(addprefix $(ECO_SOURCE)/,$(call design_files,fte_shard))

.PHONY: eco eco-count eco-rtl eco-synth eco-shard eco-equiv eco-views eco-bench eco-signoff

eco: eco-shard eco-equiv eco-views eco-count

# patched copy
$(BUILD)/eco/src.sha: STAMP_FILES = $(ECO_PATCH) $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
$(BUILD)/eco/src.sha: FORCE
	$(write_stamp)
$(ECO_SOURCE)/patched: $(BUILD)/eco/src.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -cf - --exclude=__pycache__ $(ECO_TREES) | tar -xf - -C $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(BUILD)/eco/patch.log \
	  || { cat $(BUILD)/eco/patch.log; rm -rf $(ECO_SOURCE); exit 1; }
	touch $@
eco-rtl: $(ECO_SOURCE)/patched

# the patched shard, synthesized as the frozen one
$(ECO_BUILD)/1_synth.sha: STAMP_FILES = $(ECO_FILES) $(SYNTH_SCRIPT) constraints/fte_shard.func.sdc tools/tools.mk
$(ECO_BUILD)/1_synth.sha: STAMP_WORDS = $(fte_shard_RESETS)
$(ECO_BUILD)/1_synth.sha: FORCE | $(ECO_SOURCE)/patched
	$(write_stamp)
$(ECO_BUILD)/1_synth.v: private SYNTH_THREADS = $(ECO_THREADS)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sha
	mkdir -p $(ECO_BUILD)
	SYNTH_TOP=fte_shard SYNTH_SDC=constraints/fte_shard.func.sdc SYNTH_OUT=$(ECO_BUILD) \
	SYNTH_FILES="$(ECO_FILES)" SYNTH_RESETS="$(fte_shard_RESETS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
eco-synth: $(ECO_BUILD)/1_synth.v

# the change as cells: cones of the registers whose next state differs from the layout's
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef)
ECO_LIBERTY = $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))
$(ECO_BUILD)/eco_changes.tcl: $(ECO_BUILD)/1_synth.v $(FROZEN_BUILD)/6_final.v eco/compare_netlists.py
	$(PYTHON) eco/compare_netlists.py --layout $(FROZEN_BUILD)/6_final.v --new $(ECO_BUILD)/1_synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --constant scan_en=0 --ignore 'scan_out*' \
	  --output $@ > $(ECO_BUILD)/compare.log || { cat $(ECO_BUILD)/compare.log; rm -f $@; exit 1; }

# the change on the routed frozen database
$(ECO_BUILD)/6_final.odb: private PNR_THREADS = $(ECO_THREADS)
$(ECO_BUILD)/6_final.odb: $(FROZEN_BUILD)/6_final.odb $(ECO_BUILD)/eco_changes.tcl flow/fte_shard/eco.tcl \
  flow/fte_shard/setup.tcl constraints/fte_shard.func.sdc $(FLOW_LIBRARY)
	ECO_FROZEN=$(FROZEN_BUILD) BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) -log $(ECO_BUILD)/6_final.log flow/fte_shard/eco.tcl > /dev/null \
	  || { rm -f $@; tail -30 $(ECO_BUILD)/6_final.log; exit 1; }
eco-shard: $(ECO_BUILD)/6_final.odb

# the late change's bound, 3% of the frozen shard's instances with taps and
# fill aside, derived from its routed DEF; the ECO configuration's goal must
# hold that figure
eco-count: $(FROZEN_BUILD)/6_final.def eco/instance_count.py signoff/fte_shard_eco.toml
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/instance_count.py $(FROZEN_BUILD)/6_final.def --goal signoff/fte_shard_eco.toml \
	  > $(ECO_BUILD)/instance_count.txt 2>&1 || { cat $(ECO_BUILD)/instance_count.txt; exit 1; }
	@cat $(ECO_BUILD)/instance_count.txt

# the ECO netlist against the patched RTL
eco-equiv: private EQUIV_THREADS = $(ECO_THREADS)
eco-equiv: $(ECO_BUILD)/6_final.odb
	$(EQUIV_RUN) --top fte_shard --netlist $(ECO_BUILD)/6_final.v --work $(ECO_BUILD)/equiv \
	  --hints $(ECO_BUILD)/stages $(fte_shard_EQUIV_ARGS) --threads $(EQUIV_THREADS) $(ECO_FILES)

# views for the top, one corner a session
ECO_VIEWS = $(ECO_BUILD)/fte_shard.lef $(foreach corner,$(fte_shard_VIEW_CORNERS),$(ECO_BUILD)/fte_shard_$(corner).lib)
$(ECO_VIEWS) &: private PNR_THREADS = $(ECO_THREADS)
$(ECO_VIEWS) &: $(ECO_BUILD)/6_final.odb flow/fte_shard/abstract.tcl
	for corner in $(fte_shard_VIEW_CORNERS); do \
	  BUILD_DIR=$(ECO_BUILD) ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ECO_BUILD) \
	  $(PNR_RUN) -log $(ECO_BUILD)/abstract_$$corner.log flow/fte_shard/abstract.tcl > /dev/null \
	  || { rm -f $(ECO_VIEWS); tail -30 $(ECO_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
eco-views: $(ECO_VIEWS)

# the testbench on the patched RTL, one run a case file
ECO_BENCH_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(item.split("=")[1] for item in json.load(open("designs/fte_shard.json"))["bench"]["plusargs"]))')
ECO_BENCH_SOURCES = $(ECO_SOURCE)/tb/fte_tb_pkg.sv $(sort $(wildcard $(ECO_SOURCE)/tb/models/*.sv)) \
  $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES)) $(ECO_SOURCE)/tb/fte_tb.sv
ECO_BENCH_OUT = $(BUILD)/eco/bench

eco-bench: private CHECK_THREADS = $(ECO_THREADS)
eco-bench: $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_BENCH_OUT)
	@status=0; for test in $(ECO_BENCH_TESTS); do \
	  log=$(ECO_BENCH_OUT)/$$test.log; \
	  $(call check_sim,fte_tb,$(CELL_MODELS),$(ECO_BENCH_SOURCES),,+test=$$test +cases=$(ECO_SOURCE)/tests/cases +period_ns=0.909) \
	    > $$log 2>&1 || status=1; \
	  grep -q "BENCH PASS" $$log || status=1; \
	  echo "$$test: $$(grep -o "BENCH [A-Z]*" $$log | tail -1)"; \
	done; exit $$status

# sign-off of the ECO build
eco-signoff: eco
	signoff run signoff/fte_shard_eco.toml --out $(BUILD)/eco/signoff -j $(ECO_THREADS)

# the top with the ECO shard: its own layout is kept as it is, and the GDS is
# merged again around the ECO shard's
ECO_TOP_BUILD = $(BUILD)/fte_top_eco
ECO_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_BUILD)/fte_shard.lef
ECO_TOP_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(ECO_BUILD)/6_final.gds

.PHONY: eco-top
$(ECO_TOP_BUILD)/6_final.def: $(TOP_BUILD)/6_final.def
	mkdir -p $(ECO_TOP_BUILD)
	cp $< $@
	cmp $< $@
$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final.def $(ECO_BUILD)/6_final.odb $(ECO_VIEWS) flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_TOP_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(ECO_TOP_LEFS:%=--lef %) $(ECO_TOP_GDS_FILES:%=--gds %) --top fte_top --allow-empty 'fakeram*' \
	  --output $@ > $(ECO_TOP_BUILD)/gds_merge.log 2>&1 || { rm -f $@; tail -20 $(ECO_TOP_BUILD)/gds_merge.log; exit 1; }
eco-top: $(ECO_TOP_BUILD)/6_final.gds

# the metal-only late change's own count (design review E3): the instances
# with any changed pin connection between the spare base's routed DEF and the
# change's, taps and fill aside, at most 3% of the base's instances; an
# instance added, removed or resized fails it too
SPARE_COUNT_BASE = $(BUILD)/fte_shard_spare
SPARE_COUNT_CHANGE = $(BUILD)/fte_shard_spare_eco

.PHONY: eco-spare-count
eco-spare-count: $(SPARE_COUNT_BASE)/6_final.def $(SPARE_COUNT_CHANGE)/6_final.def eco/connection_count.py
	@mkdir -p $(SPARE_COUNT_CHANGE)
	$(PYTHON) eco/connection_count.py $(SPARE_COUNT_BASE)/6_final.def $(SPARE_COUNT_CHANGE)/6_final.def \
	  > $(SPARE_COUNT_CHANGE)/connection_count.txt 2>&1 || { cat $(SPARE_COUNT_CHANGE)/connection_count.txt; exit 1; }
	@cat $(SPARE_COUNT_CHANGE)/connection_count.txt
