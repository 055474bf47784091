HANDOFF ?= build/handoff
SPARE_VIEW_CORNERS = slow typical fast
HANDOFF_SPARE_FILES =

# spare_shard_handoff CONFIGURATION, SETUP
# The shards are built under the spare setup (or the low-power grade's or the
# two-slot derivative's, which add to it) with release 1.0's constraints, so their SDC are written under
# the same, each with its own clock tree.
define spare_shard_handoff
HANDOFF_SPARE_FILES += $(addprefix $(HANDOFF)/$(1)/,6_final.v 6_final.spef 6_final.gds pin_order.txt fte_shard.lef \
  $(foreach corner,$(SPARE_VIEW_CORNERS),fte_shard_$(corner).lib) \
  $(foreach variant,$(HANDOFF_MODE_CORNERS),$(1).$(variant).sdc $(1)_budget.$(variant).sdc))

$(addprefix $(HANDOFF)/$(1)/,6_final.v 6_final.spef 6_final.gds): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$$* $$@

$(addprefix $(HANDOFF)/$(1)/,fte_shard.lef $(foreach corner,$(SPARE_VIEW_CORNERS),fte_shard_$(corner).lib)): \
  $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/pin_order.txt: $(BUILD)/$(1)/6_final.odb flow/pin_order.py
	mkdir -p $$(@D)
	$$(PYTHON) flow/pin_order.py --def $(BUILD)/$(1)/6_final.def --output $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/6_final.odb constraints/fte_shard.func.sdc constraints/fte_shard.shift.sdc \
  flow/handoff/write_sdc.tcl $(2) flow/fte_shard_spare/setup.tcl flow/fte_shard/setup.tcl $$(FLOW_LIBRARY)
	$$(call write_handoff_sdc,$(1),$$*,HANDOFF_SETUP=$(2) HANDOFF_CONSTRAINTS=constraints/fte_shard)

$(HANDOFF)/$(1)/$(1)_budget.%.sdc: $(HANDOFF)/$(1)/$(1).%.sdc flow/handoff/budget.py
	$$(call budget_sdc,$(1),constraints/fte_shard.*.sdc)
endef

# spare_top_handoff TOP, SHARD
# The top is release 1.0's layout as built, so the abstract and the SDC read
# release 1.0's database and SPEF in build/fte_top under release 1.0's setup,
# with the spare shard's Liberty in place of release 1.0's. The BUILD_DIR
# given to write_handoff_sdc comes after its own and so replaces it.
define spare_top_handoff
HANDOFF_SPARE_TOP_VIEWS_$(1) = $(addprefix $(HANDOFF)/$(1)/,fte_top.lef \
  $(foreach corner,$(SPARE_VIEW_CORNERS),fte_top_$(corner).lib))
HANDOFF_SPARE_FILES += $$(HANDOFF_SPARE_TOP_VIEWS_$(1)) $(addprefix $(HANDOFF)/$(1)/,6_final.v 6_final.spef 6_final.gds \
  pin_order.txt $(foreach variant,$(HANDOFF_MODE_CORNERS),$(1).$(variant).sdc))

$(addprefix $(HANDOFF)/$(1)/,6_final.v 6_final.spef 6_final.gds): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/pin_order.txt: $(BUILD)/$(1)/6_final.def flow/pin_order.py
	mkdir -p $$(@D)
	$$(PYTHON) flow/pin_order.py --def $$< --output $$@

$$(HANDOFF_SPARE_TOP_VIEWS_$(1)) &: $(BUILD)/fte_top/6_final.odb \
  $(foreach corner,$(SPARE_VIEW_CORNERS),$(BUILD)/$(2)/fte_shard_$(corner).lib) constraints/fte_top.func.sdc \
  flow/fte_top/abstract.tcl flow/fte_top/setup.tcl $$(FLOW_LIBRARY)
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(SPARE_VIEW_CORNERS); do \
	  BUILD_DIR=$(BUILD)/fte_top SHARD_VIEWS=$(BUILD)/$(2) ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(HANDOFF)/$(1) \
	  $$(PNR_RUN) -log $(HANDOFF)/$(1)/abstract_$$$$corner.log flow/fte_top/abstract.tcl > /dev/null \
	  || { rm -f $$(HANDOFF_SPARE_TOP_VIEWS_$(1)); tail -20 $(HANDOFF)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/fte_top/6_final.odb constraints/fte_top.func.sdc constraints/fte_top.shift.sdc \
  $(BUILD)/$(2)/fte_shard_slow.lib $(BUILD)/$(2)/fte_shard_fast.lib flow/handoff/write_sdc.tcl flow/fte_top/setup.tcl \
  $$(FLOW_LIBRARY)
	$$(call write_handoff_sdc,$(1),$$*,BUILD_DIR=$(BUILD)/fte_top SHARD_VIEWS=$(BUILD)/$(2) \
	  HANDOFF_SETUP=flow/fte_top/setup.tcl HANDOFF_CONSTRAINTS=constraints/fte_top)
endef

$(eval $(call spare_shard_handoff,fte_shard_spare,flow/fte_shard_spare/setup.tcl))
$(eval $(call spare_shard_handoff,fte_shard_spare_eco,flow/fte_shard_spare/setup.tcl))
$(eval $(call spare_top_handoff,fte_top_spare,fte_shard_spare))
$(eval $(call spare_top_handoff,fte_top_spare_eco,fte_shard_spare_eco))
$(eval $(call spare_shard_handoff,fte_shard_lp,flow/fte_shard_lp/setup.tcl))
$(eval $(call spare_top_handoff,fte_top_lp,fte_shard_lp))
$(eval $(call spare_shard_handoff,fte_shard_pair,flow/fte_shard_pair/setup.tcl))
$(eval $(call spare_top_handoff,fte_top_pair,fte_shard_pair))

# load check of every new SDC and budget file, with the views that it belongs to
HANDOFF_SPARE_CHECKS = $(call shard_checks,fte_shard_spare,LVT.RVT) $(call shard_checks,fte_shard_spare_eco,LVT.RVT) \
  $(call top_checks,fte_top_spare,fte_shard_spare,LVT.RVT) $(call top_checks,fte_top_spare_eco,fte_shard_spare_eco,LVT.RVT) \
  $(call shard_checks,fte_shard_lp,LVT.RVT) $(call top_checks,fte_top_lp,fte_shard_lp,LVT.RVT) \
  $(call shard_checks,fte_shard_pair,LVT.RVT) $(call top_checks,fte_top_pair,fte_shard_pair,LVT.RVT)
HANDOFF_CHECKS += $(HANDOFF_SPARE_CHECKS)

.PHONY: handoff-spare check-handoff-spare
handoff-spare: $(HANDOFF_SPARE_FILES)

check-handoff-spare:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECKS='$(HANDOFF_SPARE_CHECKS)'
