RELEASE_OUT = $(BUILD)/release
GRADE_LEVELS = fte_shard_1g2 fte_top_1g2
SPARE_LEVELS = fte_shard_spare fte_shard_spare_eco fte_top_spare fte_top_spare_eco
LP_LEVELS = fte_shard_lp fte_top_lp

.PHONY: compare-release

# the references need only the flows, built at commits 6029097
# (RELEASE_REFERENCE), bf4449e (GRADE_REFERENCE), 4567bdd (SPARE_REFERENCE)
# and f724647 (LP_REFERENCE)
compare-release:
	@[ -n "$(RELEASE_REFERENCE)" ] || { echo "compare-release: FAIL give the reference build folder as RELEASE_REFERENCE"; exit 1; }
	@[ -n "$(GRADE_REFERENCE)" ] || { echo "compare-release: FAIL give the grade's reference build folder as GRADE_REFERENCE"; exit 1; }
	@[ -n "$(SPARE_REFERENCE)" ] || { echo "compare-release: FAIL give the spare configurations' reference build folder as SPARE_REFERENCE"; exit 1; }
	@[ -n "$(LP_REFERENCE)" ] || { echo "compare-release: FAIL give the low-power grade's reference build folder as LP_REFERENCE"; exit 1; }
	@mkdir -p $(RELEASE_OUT)
	@set -o pipefail; status=0; \
	$(PYTHON) flow/compare_release.py --reference $(RELEASE_REFERENCE) --build $(BUILD) \
	  | tee $(RELEASE_OUT)/compare.txt || status=1; \
	$(PYTHON) flow/compare_release.py --reference $(GRADE_REFERENCE) --build $(BUILD) --levels $(GRADE_LEVELS) \
	  | tee -a $(RELEASE_OUT)/compare.txt || status=1; \
	$(PYTHON) flow/compare_release.py --reference $(SPARE_REFERENCE) --build $(BUILD) --levels $(SPARE_LEVELS) \
	  | tee -a $(RELEASE_OUT)/compare.txt || status=1; \
	$(PYTHON) flow/compare_release.py --reference $(LP_REFERENCE) --build $(BUILD) --levels $(LP_LEVELS) \
	  | tee -a $(RELEASE_OUT)/compare.txt || status=1; \
	exit $$status
