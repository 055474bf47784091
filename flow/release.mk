# release 1.0's levels against a reference build of the release
RELEASE_OUT = $(BUILD)/release

.PHONY: compare-release

compare-release:
	@[ -n "$(RELEASE_REFERENCE)" ] || { echo "compare-release: FAIL give the reference build folder as RELEASE_REFERENCE"; exit 1; }
	@mkdir -p $(RELEASE_OUT)
	@set -o pipefail; $(PYTHON) flow/compare_release.py --reference $(RELEASE_REFERENCE) --build $(BUILD) \
	  | tee $(RELEASE_OUT)/compare.txt
