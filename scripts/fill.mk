# Density fill of the final layout

# Settings
# The fill is drawn into a copy of a GDS, in its top cell, from the kit's rule values at their
# installed place. Metal5 is also filled over the memories, which draw nothing above Metal4: kept
# clear, the 800 um windows over the memory column held 15% Metal5, against 25% (M5Fil.h).
FILL_THREADS ?= 4
FILL_SCRIPT := scripts/fill/fill.py
FILL_RULE_VALUES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
FILL_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist
FILL_OVER_MEMORIES := Metal5
FILL_INPUTS = $(FILL_SCRIPT) $(FILL_RULE_VALUES)
FILL_SETTINGS = FILL_MEMORIES=$(FILL_MEMORIES) FILL_OVER_MEMORIES=$(FILL_OVER_MEMORIES)

# Filled copy of one GDS
# Use it in a recipe: $(call fill_gds,UNFILLED_GDS,FILLED_GDS). The progress goes to the terminal and
# to a log next to the filled copy.
# $(1) unfilled GDS, $(2) filled GDS
define fill_gds
	@echo "fill: $(1) into $(2)"
	@mkdir -p $(dir $(2))
	python3 $(FILL_SCRIPT) $(1) $(2) --rules $(FILL_RULE_VALUES) --jobs $(FILL_THREADS) \
		$(addprefix --memory ,$(FILL_MEMORIES)) $(addprefix --over-memories ,$(FILL_OVER_MEMORIES)) \
		--log $(basename $(2)).log
endef

# Filled copy beside the GDS
# make build/hsu/final/hsu.filled.gds fills build/hsu/final/hsu.gds. The stamp holds the hashes of
# the GDS, the script and the rule values, so the copy is redone when one of them changes.
.PRECIOUS: %.filled.sha256
%.filled.sha256: %.gds FORCE
	$(call write_stamp,$< $(FILL_INPUTS),$(FILL_SETTINGS))

%.filled.gds: %.filled.sha256
	$(call fill_gds,$*.gds,$@)

# Filled copy under another name
# $(eval $(call fill_rules,UNFILLED_GDS,FILLED_GDS))
# $(1) unfilled GDS, $(2) filled GDS
define fill_rules
$(basename $(2)).sha256: $(1) FORCE
	$$(call write_stamp,$(1) $$(FILL_INPUTS),$$(FILL_SETTINGS))

$(2): $(basename $(2)).sha256
	$$(call fill_gds,$(1),$(2))
endef
