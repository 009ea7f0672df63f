# Lourmarin-HSU build

# Settings
BUILD ?= build/hsu
LANE_NOZZLES ?= 32
SYNTH_THREADS ?= 8
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/hsu.toml
export PDK_ROOT FLOW_HOME

# Core period of the raised-clock revision, read by the SDC
ifdef CORE_PERIOD
export CORE_PERIOD
endif

.DEFAULT_GOAL := help

include tools/tools.mk

# Sources, as the design description lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2> /dev/null)
SDC_FILES := $(wildcard sdc/*.sdc) /opt/signoff/sdc.tcl
# The layout's own checks and picture are not inputs of its stages.
FLOW_CHECK_FILES := flow/check_floorplan.tcl flow/check_flow.py flow/flow_checks.tcl flow/picture.tcl
FLOW_FILES := $(filter-out $(FLOW_CHECK_FILES),$(wildcard flow/*))

comma := ,
space := $(subst x, ,x)

# Stage stamps
# A stamp holds the hashes of a stage's input files and its settings, and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes and not when their dates do.
# $(1) input files, $(2) settings
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' '$(2)' '$(TOOL_VERSIONS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

STAMPS := $(BUILD)/stamps

.PHONY: help
help:
	@echo "Targets, with results in $(BUILD):"
	@echo "  synth       netlist and cell, flop and area counts"
	@echo "  floorplan, place, cts, route, final   the layout stages of the current RTL from scratch"
	@echo "  views       GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode"
	@echo "  equiv       the routed netlist proved equal to the RTL (equiv-synth: the synthesized one)"
	@echo "  early       sign-off's constraint checks on the placed design"
	@echo "  check-floorplan, check-flow   the placed and the routed layout against the plan"
	@echo "  picture     a picture of the raised clock's patched layout (doc-picture: its copy in doc/)"
	@echo "  bench       sign-off's design, testbench, coverage and mutant checks"
	@echo "  check-own   the project's own checks: scan, four-state, idle power, TopMetal2, clocks"
	@echo "  frozen      release 1.2's layouts, rebuilt from its commit in build/release-1.2"
	@echo "  eco         the release 1.3 patch of both revisions (eco-equiv, eco-floorplan: their checks)"
	@echo "  check-memory-resets   no asynchronous clear can move a tile memory's pins (NETLIST=...)"
	@echo "  fill        the density fill of both patched GDS, and each layout with its fill as a net"
	@echo "  signoff     both revisions on both cell libraries, with and without the fill in the timing, and"
	@echo "              their own checks (SIGNOFF_FLAGS=--record or --release)"
	@echo "  release-check   the DEF files of releases 1.0 to 1.3 rebuilt byte for byte"
	@echo "  ci          what continuous integration runs"
	@echo "Settings: LANE_NOZZLES=$(LANE_NOZZLES) BUILD=$(BUILD) SYNTH_THREADS=$(SYNTH_THREADS) THREADS=$(THREADS)"

.PHONY: FORCE
FORCE:

# Design description
.PHONY: rtl-files
rtl-files:
	@test -n "$(RTL_FILES)" || { echo "make: design.json lists no RTL files"; exit 1; }

# Synthesis
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/hsu.synth.v
SYNTH_INPUTS = $(wildcard design.json) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIBRARIES)

$(STAMPS)/synth.sha256: FORCE | rtl-files
	$(call write_stamp,$(SYNTH_INPUTS),LANE_NOZZLES=$(LANE_NOZZLES) CORE_PERIOD=$(CORE_PERIOD))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@echo "synth: LANE_NOZZLES=$(LANE_NOZZLES) into $(SYNTH)"
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH))
	cat $(SYNTH)/counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout stages
# Each stage runs its step of the flow without the flow's own checks of dates. The flow's input files,
# such as the memory views that flow/config.mk writes, are made first by the flow's own rules.
FLOW_SDC := sdc/layout.sdc
FLOW_RESULTS := $(abspath $(BUILD)/flow)/results/ihp-sg13g2/hsu/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/flow) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_TOOL_SETTINGS)

# Flow constraints
# The flow times the functional mode with the test controls free. It reads a copy of the SDC, which
# finds the common constraints through HSU_SDC_DIR.
export HSU_SDC_DIR := $(abspath sdc)

FLOOR_DB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_DB := $(FLOW_RESULTS)/3_place.odb
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
ROUTE_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(BUILD)/final/hsu.final.def
FINAL_GDS := $(BUILD)/final/hsu.gds
FLOW_SETTINGS = LANE_NOZZLES=$(LANE_NOZZLES) CORE_PERIOD=$(CORE_PERIOD)

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_FILES),$(FLOW_SETTINGS))

$(FLOOR_DB): $(STAMPS)/floorplan.sha256
	@echo "floorplan: from $(SYNTH_NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) yosys-dependencies
	$(FLOW) do-1_synth
	$(FLOW) do-floorplan

$(STAMPS)/place.sha256: $(FLOOR_DB) FORCE
	$(call write_stamp,$(FLOOR_DB) $(SDC_FILES) $(FLOW_FILES),$(FLOW_SETTINGS))

$(PLACE_DB): $(STAMPS)/place.sha256
	@echo "place: from $(FLOOR_DB)"
	$(FLOW) do-place
	$(FLOW) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(PLACE_DB)

$(STAMPS)/cts.sha256: $(PLACE_DB) FORCE
	$(call write_stamp,$(PLACE_DB) $(SDC_FILES) $(FLOW_FILES),$(FLOW_SETTINGS))

$(CTS_DB): $(STAMPS)/cts.sha256
	@echo "cts: from $(PLACE_DB)"
	$(FLOW) do-cts

$(STAMPS)/route.sha256: $(CTS_DB) FORCE
	$(call write_stamp,$(CTS_DB) $(SDC_FILES) $(FLOW_FILES),$(FLOW_SETTINGS))

$(ROUTE_DB): $(STAMPS)/route.sha256
	@echo "route: from $(CTS_DB)"
	$(FLOW) do-route

$(STAMPS)/final.sha256: $(ROUTE_DB) FORCE
	$(call write_stamp,$(ROUTE_DB) $(SDC_FILES) $(FLOW_FILES),$(FLOW_SETTINGS))

$(FINAL_DEF): $(STAMPS)/final.sha256
	@echo "final: from $(ROUTE_DB)"
	$(FLOW) do-finish
	$(FLOW) do-gds
	mkdir -p $(dir $(FINAL_DEF))
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

.PHONY: floorplan place cts route final
floorplan: $(FLOOR_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DEF)

# Hand-off views
# make views writes the base revision's views into $(BUILD)/views, and make views-156 those of the
# raised-clock revision into build/hsu_156/views.
include scripts/views.mk

# Equivalence
EQUIV := $(BUILD)/equiv
ROUTE_NETLIST := $(BUILD)/route/hsu.route.v

$(STAMPS)/route_netlist.sha256: $(ROUTE_DB) FORCE
	$(call write_stamp,$(ROUTE_DB),)

$(ROUTE_NETLIST): $(STAMPS)/route_netlist.sha256
	$(call write_layout_netlist,$(ROUTE_DB),$@)

# Proof of a netlist against the RTL
# $(1) target name, $(2) netlist, $(3) proof folder, $(4) stamp, $(5) other inputs of the stamp,
# $(6) the file whose rule writes the netlist
define equivalence_rules
$(4): $(6) FORCE
	$$(call write_stamp,$(2) $(5) $$(RTL_FILES) tools/equiv.yaml tools/remove_port.py,LANE_NOZZLES=$$(LANE_NOZZLES))

$(3)/passed: $(4)
	@echo "$(1): $(2) against the RTL"
	rm -f $$@
	$$(call prove_equivalence,$(2),$(3),$$(SYNTH)/stages)
	touch $$@
endef

$(eval $(call equivalence_rules,equiv,$(ROUTE_NETLIST),$(EQUIV)/route,$(STAMPS)/equiv.sha256,$(SYNTH_NETLIST),$(ROUTE_NETLIST)))
$(eval $(call equivalence_rules,equiv,$(SYNTH_NETLIST),$(EQUIV)/synth,$(STAMPS)/equiv_synth.sha256,,$(SYNTH_NETLIST)))

.PHONY: equiv equiv-synth
equiv: $(EQUIV)/route/passed
equiv-synth: $(EQUIV)/synth/passed

# Sign-off
PLACE_DEF := $(BUILD)/place/hsu.place.def

$(STAMPS)/place_def.sha256: $(PLACE_DB) FORCE
	$(call write_stamp,$(PLACE_DB),)

$(PLACE_DEF): $(STAMPS)/place_def.sha256
	$(call write_def,$(PLACE_DB),$@)

.PHONY: early bench signoff
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Release sign-off: each revision's patched layout, with its fill, judged on both cell libraries,
# with and without the fill in its timing, and the own checks of both layouts. The whole runs go one
# at a time: one peaks at 38.8 GB of the machine's 47 (run S08), and two side by side ran it out of
# memory. Each writes to build/signoff/CONFIG-CELLS, and SIGNOFF_FLAGS passes --record or --release
# to it. The four fill-aware timing judgements (the timing of each layout with its metal fill in the
# extraction, into build/signoff/CONFIG-CELLS.fillnet) need about 25 GB together (run S10), so they
# run side by side, ahead of the whole runs, while the own checks run.
SIGNOFF_CONFIGS := signoff/hsu_150.toml signoff/hsu_156.toml
SIGNOFF_CELLS := 0.1.3 0.1.4
SIGNOFF_THREADS ?= 12
SIGNOFF_FILL_THREADS ?= 3
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco eco-floorplan eco-equiv check-memory-resets-release-1.2 check-memory-resets-patch fill || status=1; \
	mkdir -p build/signoff; \
	echo "signoff: fill-aware timing of both revisions on both cell libraries, side by side"; \
	runs=""; \
	for config in $(SIGNOFF_CONFIGS); do \
		for cells in $(SIGNOFF_CELLS); do \
			log=build/signoff/$$(basename $$config .toml)-$$cells.fillnet.log; \
			signoff run $$config -D cells=$$cells -D fill=.fillnet --only timing -j $(SIGNOFF_FILL_THREADS) > $$log 2>&1 & \
			runs="$$runs $$!:$$log"; \
		done; \
	done; \
	$(MAKE) --no-print-directory check-own-150 || status=1; \
	$(MAKE) --no-print-directory check-own-156 || status=1; \
	for run in $$runs; do \
		wait $${run%%:*} || status=1; \
		echo "signoff: $${run#*:}"; \
		grep -E '^(FAIL|SIGNOFF)|^ +fail ' $${run#*:}; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
		for cells in $(SIGNOFF_CELLS); do \
			echo "signoff: $$config on cell library $$cells"; \
			signoff run $$config -D cells=$$cells -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed"; fi; \
	exit $$status

# Layout checks
CHECKS := $(BUILD)/check
FLOW_LOGS := $(abspath $(BUILD)/flow)/logs/ihp-sg13g2/hsu/base
FLOW_REPORTS := $(abspath $(BUILD)/flow)/reports/ihp-sg13g2/hsu/base

.PHONY: check-floorplan check-flow
check-floorplan: $(PLACE_DEF)
	@echo "check-floorplan: $(PLACE_DEF)"
	@mkdir -p $(CHECKS)
	@HSU_DEF=$(abspath $(PLACE_DEF)) HSU_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1; status=$$?; \
		grep '^check:' $(CHECKS)/floorplan.log; \
		if [ $$status -ne 0 ]; then echo "check-floorplan: failed, see $(CHECKS)/floorplan.log"; exit 1; fi

check-flow: $(ROUTE_DB)
	@echo "check-flow: $(ROUTE_DB)"
	@mkdir -p $(CHECKS)
	HSU_ROUTED_DB=$(ROUTE_DB) HSU_SRAM_VIEWS=$(abspath $(BUILD)/flow)/sram_views FLOW_HOME=$(FLOW_HOME) \
		HSU_CHECK_DIR=$(abspath $(CHECKS)) TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(call layout_session,flow/flow_checks.tcl,$(CHECKS)/flow.log)
	python3 flow/check_flow.py --session-log $(CHECKS)/flow.log --route-log $(FLOW_LOGS)/5_2_route.log \
		--drc-report $(FLOW_REPORTS)/5_route_drc.rpt --pending signoff/pending

# Continuous integration
# CI builds the release path: the RTL's checks, release 1.2's layouts from their commit, the patch of
# both revisions, its proofs, and the early sign-off and routed-layout checks of the patched layouts.
# The layout flow of the current RTL from scratch, the fill and every whole sign-off judgement of a
# layout are left to make signoff.
.PHONY: ci
ci:
	@echo "ci: 1 of 9, design and bench checks"
	@$(MAKE) --no-print-directory bench
	@echo "ci: 2 of 9, synthesis of the RTL and its proof"
	@$(MAKE) --no-print-directory equiv-synth
	@echo "ci: 3 of 9, the tile memory reset check on its cases and on the synthesized netlist"
	@$(MAKE) --no-print-directory check-memory-resets-cases check-memory-resets
	@echo "ci: 4 of 9, release 1.2's layouts from its commit"
	@$(MAKE) --no-print-directory frozen
	@echo "ci: 5 of 9, the release 1.0, 1.1 and 1.2 layouts rebuilt byte for byte"
	@$(MAKE) --no-print-directory release-1.0-check release-1.1-check release-1.2-check
	@echo "ci: 6 of 9, the tile memory reset check failing on release 1.2's netlists"
	@$(MAKE) --no-print-directory check-memory-resets-release-1.2
	@echo "ci: 7 of 9, the patch of both revisions, their floorplan checks and their DEF files against release 1.3's"
	@$(MAKE) --no-print-directory eco eco-floorplan release-1.3-check
	@echo "ci: 8 of 9, each patched netlist proved against the RTL and checked for tile memory resets"
	@$(MAKE) --no-print-directory eco-equiv check-memory-resets-patch
	@echo "ci: 9 of 9, the early sign-off and the routed-layout checks of both patched layouts"
	@$(MAKE) --no-print-directory eco-early eco-check-flow
	@echo "ci: all passed"

# Own checks of the layout
include scripts/checks.mk

# Release 1.2's layouts and the patch of both revisions
include eco/eco.mk

# Density fill of the final layouts
include scripts/fill.mk

# Picture of the routed layout
# It shows the raised clock's patched layout, the layout of the latest release; PICTURE_DEF names
# another DEF, such as $(FROZEN_BASE_DEF) for the release 1.0 base.
LAYOUT_PICTURE := $(BUILD)/layout.png
PICTURE_ROUND := $(ECO_156_LAST)
PICTURE_DEF ?= $(PICTURE_ROUND)/hsu.def

.PHONY: picture
picture: $(if $(filter $(PICTURE_ROUND)/hsu.def,$(PICTURE_DEF)),$(PICTURE_ROUND)/hsu.gds,$(PICTURE_DEF))
	@echo "picture: $(LAYOUT_PICTURE) from $(PICTURE_DEF)"
	@QT_QPA_PLATFORM=offscreen HSU_DEF=$(abspath $(PICTURE_DEF)) HSU_PICTURE=$(abspath $(LAYOUT_PICTURE)) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/picture.log; exit 1; }

# Small copy of the picture for the README, in 64 colours
.PHONY: doc-picture
doc-picture: picture
	convert $(LAYOUT_PICTURE) -resize 520x -strip -colors 64 doc/layout.png

# Picture of the fill beside a memory, from the raised revision's filled GDS
# doc/fill.png is a copy in 64 colours; the script fails on a window without fill.
FILL_PICTURE_ROUND := $(ECO_156_LAST)
FILL_PICTURE := $(FILL_PICTURE_ROUND)/fill.png

.PHONY: fill-picture doc-fill-picture
fill-picture: $(FILL_PICTURE_ROUND)/hsu.filled.gds
	@echo "fill-picture: $(FILL_PICTURE)"
	QT_QPA_PLATFORM=offscreen python3 scripts/fill/fill_picture.py $< $(FILL_PICTURE) \
		--memory $(firstword $(FILL_MEMORIES))

doc-fill-picture: fill-picture
	convert $(FILL_PICTURE) -resize 600x -strip -colors 64 doc/fill.png

# Releases rebuilt
# Release 1.2's own Makefile, in the folder of its commit, rebuilds the DEF files of releases 1.0, 1.1
# and 1.2 and checks them byte for byte against the hashes that each release recorded. The patch of
# release 1.3 must give the DEF files whose hashes tests/cases/release-1.3.sha256 holds, with ECO_150/
# and ECO_156/ standing for the revisions' folders.
RELEASE_1_3_HASHES := tests/cases/release-1.3.sha256

.PHONY: release-check release-1.0-check release-1.1-check release-1.2-check release-1.3-check
release-check: release-1.0-check release-1.1-check release-1.2-check release-1.3-check

release-1.0-check release-1.1-check release-1.2-check: $(FROZEN)/commit
	@$(FROZEN_MAKE) $@

release-1.3-check: eco
	@echo "release-1.3-check: the DEF files of release 1.3 against $(RELEASE_1_3_HASHES)"
	@sed -e 's|  ECO_150/|  $(ECO_150)/|' -e 's|  ECO_156/|  $(ECO_156)/|' $(RELEASE_1_3_HASHES) \
		| sha256sum --check --strict
