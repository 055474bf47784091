# the locked testbench on the paired-macro shard, one run a case file: the
# shard's bench runs and the pair run
PAIR_SOURCE ?= $(BUILD)/pair/src
PAIR_BENCH_OUT ?= $(BUILD)/pair/bench
PAIR_BENCH_TESTS = $(ECO_BENCH_TESTS) pair

# The derivative's RTL list names the pair macro wrapper in place of the slot
# wrapper, so it is read from its design file, relative to the patched copy.
PAIR_BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/fte_shard_pair.json")); \
  print(" ".join(f.split("src/", 1)[1] for f in d["files"] + d["bench"]["files"] if "/rtl/" in f))')
PAIR_BENCH_SOURCES = $(PAIR_SOURCE)/tb/fte_tb_pkg.sv $(sort $(wildcard $(PAIR_SOURCE)/tb/models/*.sv)) \
  $(addprefix $(PAIR_SOURCE)/,$(PAIR_BENCH_RTL)) $(PAIR_SOURCE)/tb/fte_tb.sv

.PHONY: pair-bench
pair-bench: $(PAIR_SOURCE)/patched
	@mkdir -p $(PAIR_BENCH_OUT)
	@status=0; for test in $(PAIR_BENCH_TESTS); do \
	  log=$(PAIR_BENCH_OUT)/$$test.log; \
	  $(call check_sim,fte_tb,$(CELL_MODELS),$(PAIR_BENCH_SOURCES),,+test=$$test +cases=$(PAIR_SOURCE)/tests/cases +period_ns=0.909) \
	    > $$log 2>&1 || status=1; \
	  grep -q "BENCH PASS" $$log || status=1; \
	  echo "$$test: $$(grep -o "BENCH [A-Z]*" $$log | tail -1)"; \
	done; exit $$status
