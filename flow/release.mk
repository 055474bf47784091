# released configurations against reference builds of their releases:
# release 1.0's four against RELEASE_REFERENCE (a build of tag v1.0) and
# release 1.1's grade against GRADE_REFERENCE (a build of tag v1.1); the
# reference builds need the flows only
RELEASE_OUT = $(BUILD)/release
GRADE_LEVELS = fte_shard_1g2 fte_top_1g2

.PHONY: compare-release

compare-release:
	@[ -n "$(RELEASE_REFERENCE)" ] || { echo "compare-release: FAIL give the reference build folder as RELEASE_REFERENCE"; exit 1; }
	@[ -n "$(GRADE_REFERENCE)" ] || { echo "compare-release: FAIL give the grade's reference build folder as GRADE_REFERENCE"; exit 1; }
	@mkdir -p $(RELEASE_OUT)
	@set -o pipefail; status=0; \
	$(PYTHON) flow/compare_release.py --reference $(RELEASE_REFERENCE) --build $(BUILD) \
	  | tee $(RELEASE_OUT)/compare.txt || status=1; \
	$(PYTHON) flow/compare_release.py --reference $(GRADE_REFERENCE) --build $(BUILD) --levels $(GRADE_LEVELS) \
	  | tee -a $(RELEASE_OUT)/compare.txt || status=1; \
	exit $$status
