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

# Spacing and keep-outs
# Each metal keeps the fill as far from drawn metal as its density allows with a margin of
# FILL_MARGIN points inside every global and window limit. Clock nets keep it further away, on their
# own layer and on the layers next to it, and so do the nets of the paths near the setup limit that
# eco/fill_guard_REVISION.nets lists (scripts/fill/guard_nets.py). The widths are derived in run F03.
# FILL_RELEASE=1.1 draws the fill of release 1.1 instead: the rule's least spacing everywhere.
FILL_RELEASE ?=
FILL_SPACING := Metal1=1.0 Metal5=0.6 TopMetal2=6
FILL_CLOCK_KEEPOUT := Metal2=1.0,1.0,0.3 Metal3=1.0,0.3,0.5 Metal4=2.0,0.5,1.0 Metal5=3.0,1.0,2.0
FILL_GUARD_KEEPOUT := 1.0,0.5
FILL_MARGIN := 1.0
FILL_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
fill_guard_list = $(wildcard eco/fill_guard_$(word 2,$(subst /, ,$(1))).nets)
ifeq ($(FILL_RELEASE),1.1)
fill_options =
else ifeq ($(FILL_RELEASE),)
fill_options = --def $(1).def --map $(FILL_MAP) $(addprefix --lef ,$(LAYOUT_LEFS)) --margin $(FILL_MARGIN) \
	$(addprefix --spacing ,$(FILL_SPACING)) $(addprefix --clock-keepout ,$(FILL_CLOCK_KEEPOUT)) \
	$(if $(call fill_guard_list,$(1)),--guard-nets $(call fill_guard_list,$(1)) $(addprefix --guard-keepout ,$(FILL_GUARD_KEEPOUT)))
else
$(error FILL_RELEASE is empty or 1.1, not $(FILL_RELEASE))
endif
fill_stamp_inputs = $(FILL_INPUTS) $(if $(FILL_RELEASE),,$(1).def $(FILL_MAP) $(LAYOUT_LEFS) $(call fill_guard_list,$(1)))

# Filled copy of one GDS
# Use it in a recipe: $(call fill_gds,UNFILLED_GDS,FILLED_GDS). The progress goes to the terminal and
# to a log next to the filled copy.
# $(1) unfilled GDS, $(2) filled GDS
define fill_gds
	@echo "fill: $(1) into $(2)"
	@mkdir -p $(dir $(2))
	python3 $(FILL_SCRIPT) $(1) $(2) --rules $(FILL_RULE_VALUES) --jobs $(FILL_THREADS) \
		$(addprefix --memory ,$(FILL_MEMORIES)) $(addprefix --over-memories ,$(FILL_OVER_MEMORIES)) \
		$(call fill_options,$(basename $(1))) --log $(basename $(2)).log
endef

# Filled copy beside the GDS
# make build/hsu_150/round1/hsu.filled.gds fills build/hsu_150/round1/hsu.gds, with the keep-outs
# drawn from hsu.def beside it. The stamp holds the hashes of the GDS, the DEF, the scripts, the rule
# values and the net list, and the settings, so the copy is redone when one of them changes.
# The filled copy and the DEF with the fill are kept when only a later round asks for them.
.PRECIOUS: %.filled.sha256 %.filled.gds %.fillnet.def
%.filled.sha256: %.gds FORCE
	$(call write_stamp,$< $(call fill_stamp_inputs,$*),$(FILL_SETTINGS) $(call fill_options,$*))

%.filled.gds: %.filled.sha256
	$(call fill_gds,$*.gds,$@)

# Layout with the fill as a grounded net
# make build/hsu_150/round1/hsu.fillnet.def adds the metal fill of hsu.filled.gds to hsu.def as the
# special net FILL_METAL, so that an extraction of it holds the fill. Sign-off's fill-aware timing
# judgement reads it (-D fill=.fillnet), and so do the own clock and power checks and the hand-off
# parasitics. The routed DEF names the platform's generated vias, so it is read with the platform's LEFs.
FILL_DEF_SCRIPTS := scripts/fill/fill_def.py scripts/fill/fill_parasitics.py scripts/fill/fill.py scripts/path_table.py
FILL_DEF_LEFS = $(LAYOUT_LEFS)

.PRECIOUS: %.fillnet.sha256
%.fillnet.sha256: %.filled.gds FORCE
	$(call write_stamp,$*.def $*.filled.gds $(FILL_DEF_SCRIPTS) $(FILL_DEF_LEFS),)

%.fillnet.def: %.fillnet.sha256
	@echo "fill: $*.def with the fill of $*.filled.gds into $@"
	python3 scripts/fill/fill_def.py $*.def $*.filled.gds $@ $(addprefix --lef ,$(FILL_DEF_LEFS)) --shapes $*.fill.txt

# Density of a filled GDS by the kit's density deck
# make build/hsu_150/round1/hsu.density runs the deck on hsu.filled.gds and fails on any marker.
FILL_DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

.PHONY: %.density
%.density: %.filled.gds
	@echo "density: $< by $(FILL_DENSITY_DECK)"
	klayout -b -r $(FILL_DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=hsu -rd report=$(abspath $*.density.lyrdb) \
		-rd threads=$(FILL_THREADS) > $*.density.log 2>&1 || { tail -n 20 $*.density.log; exit 1; }
	python3 scripts/fill/density_report.py $*.density.log $*.density.lyrdb
