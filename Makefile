SHELL := /bin/bash
PYTHON ?= python3

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include eco/eco.mk
-include flow/grade.mk
-include flow/grade_checks.mk
-include flow/grade_reports.mk
-include flow/spare.mk
-include flow/spare_top.mk
-include flow/spare_checks.mk
-include flow/handoff_spare.mk
-include flow/low_power.mk
-include flow/lp_checks.mk
-include flow/pair.mk
-include flow/pair_bench.mk
-include flow/pair_checks.mk
-include flow/release.mk

.PHONY: help cases model-selftest model lock ci signoff handoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every configuration from a clean checkout to GDS, then sign-off and the own checks"
	@echo "make signoff-spare  the spare-cell base, its metal-only change and the tops around them"
	@echo "make signoff-lp the low-power grade's shard and the top around it"
	@echo "make signoff-pair  the two-slot derivative's shard and the top around it"
	@echo "make model      Murphi models of the shard pipeline and mover"
	@echo "make cases      regenerate tests/cases from the reference model"

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) model/fte_model.py --selftest

# model checking, outside CI
model:
	bash model/murphi/run_models.sh

lock:
	signoff lock

# checks of every landing
CI_OUT = build/ci
CI_JOBS ?= 8

ci: model-selftest
	mkdir -p $(CI_OUT)
	! $(PYTHON) model/fte_model.py --selftest-bad > $(CI_OUT)/model-bad.log 2>&1
	signoff run signoff/fte_shard.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fte_shard -j $(CI_JOBS)
	signoff run signoff/fte_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fte_top -j $(CI_JOBS)
	$(MAKE) fte_shard-ci fte_shard-test-checks test-own-checks
	signoff run signoff/fte_shard.toml --early build/fte_shard/3_place.def --out $(CI_OUT)/fte_shard.early -j $(CI_JOBS)
	$(MAKE) fte_top-synth
	signoff run signoff/fte_top.toml --early build/fte_top/1_synth.v --out $(CI_OUT)/fte_top.early -j $(CI_JOBS)
	$(MAKE) eco-rtl fte_shard_1g2-place
	signoff run signoff/fte_shard_1g2.toml --only lock,bench --out $(CI_OUT)/fte_shard_1g2 -j $(CI_JOBS)
	signoff run signoff/fte_shard_1g2.toml --early build/fte_shard_1g2/3_place.def --out $(CI_OUT)/fte_shard_1g2.early -j $(CI_JOBS)
	$(MAKE) fte_shard_spare-place
	signoff run signoff/fte_shard_spare.toml --early build/fte_shard_spare/3_place.def --out $(CI_OUT)/fte_shard_spare.early -j $(CI_JOBS)
	$(MAKE) lp-rtl fte_shard_lp-place
	signoff run signoff/fte_shard_lp.toml --only lock,bench --out $(CI_OUT)/fte_shard_lp -j $(CI_JOBS)
	signoff run signoff/fte_top_lp.toml --only lock,design --out $(CI_OUT)/fte_top_lp -j $(CI_JOBS)
	$(MAKE) lp-bench
	signoff run signoff/fte_shard_lp.toml --early build/fte_shard_lp/3_place.def --out $(CI_OUT)/fte_shard_lp.early -j $(CI_JOBS)
	$(MAKE) pair-rtl fte_shard_pair-place
	$(MAKE) pair-check-floorplan pair-test-checks PAIR_CHECK_STAGE=3_place
	signoff run signoff/fte_shard_pair.toml --only lock,bench --out $(CI_OUT)/fte_shard_pair -j $(CI_JOBS)
	signoff run signoff/fte_top_pair.toml --only lock,design --out $(CI_OUT)/fte_top_pair -j $(CI_JOBS)
	$(MAKE) pair-bench
	signoff run signoff/fte_shard_pair.toml --early build/fte_shard_pair/3_place.def --out $(CI_OUT)/fte_shard_pair.early -j $(CI_JOBS)

# every level from a clean checkout to GDS, then sign-off and the own checks;
# a failing step is reported and the rest still runs. The flows run one after
# another at their own thread counts; the seven shards' sign-off runs then go
# side by side at 2 threads each, and the tops', which read the shards'
# verdicts, after them in groups of four and three at 4 threads, which keeps
# seven tops' memory off the machine at once.
SIGNOFF_JOBS ?= 8
SIGNOFF_GROUP_JOBS ?= 3
SIGNOFF_SHARD_JOBS ?= 2
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_FLAGS ?= --release
SIGNOFF_SHARDS = fte_shard fte_shard_eco fte_shard_1g2 fte_shard_spare fte_shard_spare_eco fte_shard_lp fte_shard_pair
SIGNOFF_TOPS = fte_top fte_top_eco fte_top_1g2 fte_top_spare fte_top_spare_eco fte_top_lp fte_top_pair

# signoff_group CONFIGURATIONS, THREADS: their sign-off runs side by side,
# each logged beside its report folder, then the verdict line of each
define signoff_group
mkdir -p build/signoff; pids=""; \
	for configuration in $(1); do \
	  signoff run signoff/$$configuration.toml $(SIGNOFF_FLAGS) -j $(or $(2),$(SIGNOFF_GROUP_JOBS)) \
	    > build/signoff/$$configuration.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for configuration in $(1); do \
	  grep -h "^SIGNOFF " build/signoff/$$configuration.log || { echo "SIGNOFF no verdict for $$configuration"; status=1; }; \
	done;
endef

signoff:
	status=0; \
	$(MAKE) fte_shard-final fte_shard-abstract || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) fte_top-final fte_top-gds || status=1; \
	$(MAKE) eco-top || status=1; \
	$(MAKE) fte_shard_1g2-final fte_shard_1g2-abstract || status=1; \
	$(MAKE) fte_top_1g2-final fte_top_1g2-gds fte_top_1g2-grid || status=1; \
	$(MAKE) spare-flows || status=1; \
	$(MAKE) lp-flows || status=1; \
	$(MAKE) pair-rtl pair-flows || status=1; \
	$(call signoff_group,$(SIGNOFF_SHARDS),$(SIGNOFF_SHARD_JOBS)) \
	$(call signoff_group,$(wordlist 1,4,$(SIGNOFF_TOPS)),$(SIGNOFF_TOP_JOBS)) \
	$(call signoff_group,$(wordlist 5,7,$(SIGNOFF_TOPS)),$(SIGNOFF_TOP_JOBS)) \
	$(MAKE) own-checks || status=1; \
	FLAT_TOP_BLOCK=fte_top_eco FLAT_SHARD_BLOCK=fte_shard_eco \
	  $(MAKE) check-flat-timing FLAT_OUT=build/checks/flat_timing_eco || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	$(MAKE) lp-own-checks lp-bench lp-power-groups || status=1; \
	$(MAKE) pair-own-checks pair-bench pair-power-groups pair-paths || status=1; \
	$(MAKE) grade-macro-estimate grade-path-classes || status=1; \
	$(MAKE) grade-path-classes GRADE_PATH_LEVEL=fte_top || status=1; \
	exit $$status

# the spare-cell base, its metal-only late change and the top around each
# (the Jerboa-FTE plan, Spare cells and a metal-only late change)

.PHONY: spare-flows signoff-spare
spare-flows:
	$(MAKE) fte_shard_spare-final fte_shard_spare-abstract spare-eco fte_top_spare fte_top_spare_eco

signoff-spare:
	status=0; \
	$(MAKE) spare-flows || status=1; \
	$(call signoff_group,fte_shard_spare fte_shard_spare_eco) \
	$(call signoff_group,fte_top_spare fte_top_spare_eco) \
	$(MAKE) spare-own-checks || status=1; \
	exit $$status

# the two-slot derivative (the Jerboa-FTE plan, Two-slot derivative)
.PHONY: signoff-pair
signoff-pair:
	status=0; \
	$(MAKE) pair-rtl pair-flows || status=1; \
	$(call signoff_group,fte_shard_pair,$(SIGNOFF_JOBS)) \
	$(call signoff_group,fte_top_pair,$(SIGNOFF_JOBS)) \
	$(MAKE) pair-own-checks pair-bench pair-power-groups pair-paths || status=1; \
	exit $$status

# the low-power grade (the Jerboa-FTE plan, Low-power grade: gated macro clocks)
.PHONY: signoff-lp
signoff-lp:
	status=0; \
	$(MAKE) lp-flows || status=1; \
	$(call signoff_group,fte_shard_lp,$(SIGNOFF_JOBS)) \
	$(call signoff_group,fte_top_lp,$(SIGNOFF_JOBS)) \
	$(MAKE) lp-own-checks lp-bench lp-power-groups || status=1; \
	exit $$status

# hand-off views of both levels, frozen and after the ECO
HANDOFF = build/handoff
TOP_VIEW_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_VARIANTS = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))
HANDOFF_SDC = $(foreach level,fte_shard fte_top,$(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF)/$(level)/$(level).$(variant).sdc))
HANDOFF_BUDGETS = $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF)/fte_shard/fte_shard_budget.$(variant).sdc)

$(HANDOFF)/fte_top/fte_top.lef: build/fte_top/6_final.odb flow/fte_top/abstract.tcl
	mkdir -p $(HANDOFF)/fte_top
	for corner in $(TOP_VIEW_CORNERS); do \
	  BUILD_DIR=build/fte_top SHARD_VIEWS=build/fte_shard ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF)/fte_top \
	  $(PNR_RUN) -log $(HANDOFF)/fte_top/abstract_$$corner.log flow/fte_top/abstract.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(HANDOFF)/fte_top/abstract_$$corner.log; exit 1; }; \
	done

# The SDC of each level, mode and corner, standalone: the timer writes it after
# the project's constraints are read on the routed layout with the clock tree,
# the clocks propagated and the delays against the mean clock arrival resolved
# to numbers at that corner.
# write_handoff_sdc LEVEL, MODE.CORNER, SETTINGS
define write_handoff_sdc
mkdir -p $(HANDOFF)/$(1)
HANDOFF_BLOCK=$(1) HANDOFF_MODE=$(word 1,$(subst ., ,$(2))) HANDOFF_CORNER=$(word 2,$(subst ., ,$(2))) \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc BUILD_DIR=build/$(1) $(3) \
  $(CHECK_PNR_RUN) -log $(HANDOFF)/$(1)/write_sdc.$(2).log flow/handoff/write_sdc.tcl > /dev/null \
  || { rm -f $(HANDOFF)/$(1)/$(1).$(2).sdc; grep -E "^write_sdc|^Error" $(HANDOFF)/$(1)/write_sdc.$(2).log; exit 1; }
@grep "^write_sdc: " $(HANDOFF)/$(1)/write_sdc.$(2).log
endef

$(HANDOFF)/fte_shard/fte_shard.%.sdc: build/fte_shard/6_final.odb build/fte_shard/6_final.spef \
  $(addprefix constraints/fte_shard.,$(addsuffix .sdc,$(HANDOFF_MODES))) flow/handoff/write_sdc.tcl flow/fte_shard/setup.tcl \
  $(FLOW_LIBRARY)
	$(call write_handoff_sdc,fte_shard,$*)

$(HANDOFF)/fte_top/fte_top.%.sdc: build/fte_top/6_final.odb build/fte_top/6_final.spef \
  $(addprefix constraints/fte_top.,$(addsuffix .sdc,$(HANDOFF_MODES))) build/fte_shard/fte_shard_slow.lib \
  build/fte_shard/fte_shard_fast.lib flow/handoff/write_sdc.tcl flow/fte_top/setup.tcl $(FLOW_LIBRARY)
	$(call write_handoff_sdc,fte_top,$*,SHARD_VIEWS=build/fte_shard)

# the shard's boundary budget of each mode and corner, from its hand-off SDC
$(HANDOFF)/fte_shard/fte_shard_budget.%.sdc: $(HANDOFF)/fte_shard/fte_shard.%.sdc flow/handoff/budget.py
	$(PYTHON) flow/handoff/budget.py --sdc $< --mode $(word 1,$(subst ., ,$*)) --output $@ || { rm -f $@; exit 1; }

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_BUDGETS)

# The top is built before the shard's views, so that the shard's view stamp
# is taken as the top's build takes it.
handoff: $(HANDOFF)/fte_top/fte_top.lef
	$(MAKE) fte_top-gds fte_shard-abstract eco eco-top
	mkdir -p $(HANDOFF)/fte_shard $(HANDOFF)/fte_shard_eco $(HANDOFF)/fte_top_eco
	cp build/fte_shard/6_final.gds build/fte_shard/6_final.v build/fte_shard/6_final.spef build/fte_shard/fte_shard*.lib \
	  build/fte_shard/fte_shard.lef $(HANDOFF)/fte_shard
	cp build/fte_shard_eco/6_final.gds build/fte_shard_eco/6_final.v build/fte_shard_eco/6_final.spef build/fte_shard_eco/fte_shard*.lib \
	  build/fte_shard_eco/fte_shard.lef $(HANDOFF)/fte_shard_eco
	cp build/fte_top/6_final.gds build/fte_top/6_final.v build/fte_top/6_final.spef $(HANDOFF)/fte_top
	cp build/fte_top_eco/6_final.gds $(HANDOFF)/fte_top_eco
	$(PYTHON) flow/pin_order.py --def build/fte_shard/6_final.def --output $(HANDOFF)/fte_shard/pin_order.txt
	$(PYTHON) flow/pin_order.py --def build/fte_top/6_final.def --output $(HANDOFF)/fte_top/pin_order.txt
	$(MAKE) handoff-sdc
	$(MAKE) handoff-spare
	$(MAKE) check-handoff HANDOFF_DIR=$(HANDOFF)
	$(PYTHON_EXE) flow/handoff/manifest.py --handoff $(HANDOFF) --output $(HANDOFF)/MANIFEST.txt \
	  --report fte_shard=build/signoff/fte_shard/report.json --report fte_top=build/signoff/fte_top/report.json \
	  --report fte_shard_1g2=build/signoff/fte_shard_1g2/report.json --report fte_top_1g2=build/signoff/fte_top_1g2/report.json \
  $(foreach level,fte_shard_spare fte_shard_spare_eco fte_top_spare fte_top_spare_eco fte_shard_lp fte_top_lp \
    fte_shard_pair fte_top_pair,--report $(level)=build/signoff/$(level)/report.json)
	@ls -R $(HANDOFF)
