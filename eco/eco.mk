# Release 1.3 patch of both revisions

# Settings
# Each revision's patch works on a copy of its release 1.2 database, in a folder of its own. The
# patch alone gets the revision's period: CORE_PERIOD on make's command line would resynthesize.
ECO_150 := build/hsu_150
ECO_150_PERIOD := 6.6667
ECO_150_LAST := $(ECO_150)/patch
ECO_156 := build/hsu_156
ECO_156_PERIOD := 6.4103
ECO_156_LAST := $(ECO_156)/patch

# Release 1.2, rebuilt from its commit
# The layouts of release 1.2 are rebuilt from the sources of the commit that closed it, taken from the
# repository's history, with that commit's own Makefile, in a folder of their own: the release 1.0
# base, round 1 of the base revision and rounds 1 to 3 of the raised revision, with their fill. Its
# make runs in FROZEN_SOURCE, whose build folder links to FROZEN_BUILD.
RELEASE_1_2_COMMIT := b3de620b7057ac38e2267eb3ab5b18775c1979de
FROZEN := build/release-1.2
FROZEN_SOURCE := $(FROZEN)/source
FROZEN_BUILD := $(FROZEN)/build
FROZEN_BASE_DEF := $(FROZEN_BUILD)/hsu/final/hsu.final.def
FROZEN_150 := $(FROZEN_BUILD)/hsu_150/round1
FROZEN_156 := $(FROZEN_BUILD)/hsu_156/round3
FROZEN_MAKE = $(MAKE) --no-print-directory -C $(FROZEN_SOURCE) BUILD=build/hsu LANE_NOZZLES=32 \
	THREADS=$(THREADS) SYNTH_THREADS=$(SYNTH_THREADS)

$(FROZEN)/commit: FORCE
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2> /dev/null || { echo "make: release 1.2's commit\
		$(RELEASE_1_2_COMMIT) is not in this checkout's history; clone the repository with its history"; exit 1; }
	@if [ "$$(cat $@ 2> /dev/null)" != $(RELEASE_1_2_COMMIT) ]; then \
		echo "frozen: release 1.2 sources of $(RELEASE_1_2_COMMIT) into $(FROZEN_SOURCE)"; \
		rm -rf $(FROZEN_SOURCE) && mkdir -p $(FROZEN_SOURCE) $(FROZEN_BUILD) && \
		git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(FROZEN_SOURCE) && \
		ln -sfn ../build $(FROZEN_SOURCE)/build && echo $(RELEASE_1_2_COMMIT) > $@; \
	fi

.PHONY: frozen
frozen: $(FROZEN)/commit
	@echo "frozen: release 1.2 layouts in $(FROZEN_BUILD)"
	@$(FROZEN_MAKE) eco fill

# Second cell library
# Rounds from release 1.1 on are repaired against the flow platform's cell Liberty (revision 0.1.3)
# and the kit's own (revision 0.1.4) in one session.
ECO_SECOND_CELLS := $(KIT_CELLS)/lib

# Flow of the patch
# The patch is a variant of the layout flow under the revision's work folder, with the flow's settings.
# $(1) revision folder, $(2) variant after 'round'
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(1)/flow) FLOW_VARIANT=round$(2) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_TOOL_SETTINGS)
eco_results = $(abspath $(1)/flow)/results/ihp-sg13g2/hsu/round$(2)
eco_log = $(abspath $(1)/flow)/logs/ihp-sg13g2/hsu/round$(2)/eco_round$(2).log

# Released layouts judged with their own configurations
# Release 1.2's commit judges its layouts, and the release 1.0 base, in its own folder, with its RTL
# and netlists: RELEASE_CONFIG is hsu (release 1.0 base), hsu_150 or hsu_156 (release 1.2), and
# RELEASE_FLAGS passes further options, such as -D cells=0.1.4 or --only timing. There the locked
# limits are not compared, since that folder has none beside it.
RELEASE_CONFIG ?= hsu_156
RELEASE_FLAGS ?=

.PHONY: release-signoff
release-signoff: frozen
	cd $(FROZEN_SOURCE) && signoff run signoff/$(RELEASE_CONFIG).toml $(RELEASE_FLAGS)

# Functional patch of a released layout
# The patch stage copies a released round's database, adds the cells and connections that
# eco/patch_netlist.py finds between its netlist and the synthesis of the current RTL, routes the
# changed nets and writes the result as the folder patch of the revision. It times the layout with the
# released round's fill, on both cell libraries.
# $(1) revision folder, $(2) released round folder, $(3) period, $(4) cell list of the frozen base,
# $(5) targets that make the released round
PATCH_ANCHOR := u_reset.u_core_sync.stage2$$_DFF_PN0_
PATCH_LIBERTY := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
define eco_patch
$(1)/stamps/patch.sha256: $(5) $$(SYNTH_NETLIST) FORCE
	$$(call write_stamp,$(2)/hsu.odb $(2)/hsu.v $(2)/hsu.def $(2)/hsu.fill.txt $(4) $$(SYNTH_NETLIST) eco/patch.tcl eco/patch_netlist.py \
		eco/round.tcl eco/fill_timing.tcl $$(ECO_REPAIR) $$(SDC_FILES) $$(FLOW_FILES),CORE_PERIOD=$(3))

$(1)/patch/hsu.gds: $(1)/stamps/patch.sha256
	@echo "patch: $(1) from $(2)"
	rm -rf $(1)/patch $(call eco_results,$(1),patch)
	mkdir -p $(1)/patch $(call eco_results,$(1),patch)
	python3 eco/patch_netlist.py --routed $(2)/hsu.v --routed-def $(2)/hsu.def --synth $$(SYNTH_NETLIST) \
		$$(foreach library,$$(PATCH_LIBERTY),--liberty $$(library)) --constant scan_en=0 \
		--output $(1)/patch/patch.tsv | tee $(1)/patch/patch_netlist.log
	cp $(2)/hsu.odb $(1)/patch/start.odb

	@echo "patch: $(1) cells, routing and fill"
	CORE_PERIOD=$(3) ECO_ROUND=patch ECO_DIR=$(abspath $(1)/patch) ECO_REPAIR=$$(abspath $$(ECO_REPAIR)) \
		ECO_SECOND_CELLS=$$(ECO_SECOND_CELLS) ECO_FILL_SHAPES=$(abspath $(2)/hsu.fill.txt) \
		ECO_START_DB=$(abspath $(1)/patch/start.odb) ECO_FROZEN_CELLS=$(abspath $(4)) \
		PATCH_LIST=$(abspath $(1)/patch/patch.tsv) PATCH_ANCHOR='$$(PATCH_ANCHOR)' PATCH_SETUP_GUARD=0.0 \
		$$(call eco_flow,$(1),patch) run RUN_SCRIPT=$(abspath eco/patch.tcl) RUN_LOG_NAME_STEM=eco_patch > /dev/null \
		|| { tail -n 30 $(call eco_patch_log,$(1)); echo "patch: $(1) failed, see $(call eco_patch_log,$(1))"; exit 1; }
	grep -q '^eco: round patch written' $(call eco_patch_log,$(1)) \
		|| { tail -n 30 $(call eco_patch_log,$(1)); echo "patch: $(1) ended early, see $(call eco_patch_log,$(1))"; exit 1; }
	cp $(call eco_patch_log,$(1)) $(1)/patch/patch.log
	rm $(1)/patch/start.odb

	@echo "patch: $(1) report and GDS"
	cp $(1)/patch/hsu.odb $(call eco_results,$(1),patch)/6_1_fill.odb
	cp $(1)/patch/hsu.sdc $(call eco_results,$(1),patch)/6_1_fill.sdc
	CORE_PERIOD=$(3) $$(call eco_flow,$(1),patch) do-6_report
	CORE_PERIOD=$(3) $$(call eco_flow,$(1),patch) do-gds
	cp $(call eco_results,$(1),patch)/6_final.def $(1)/patch/hsu.def
	cp $(call eco_results,$(1),patch)/6_final.gds $(1)/patch/hsu.gds
	cat $(1)/patch/summary.txt
endef
eco_patch_log = $(abspath $(1)/flow)/logs/ihp-sg13g2/hsu/roundpatch/eco_patch.log

# Checks of a revision's patch
# Its netlist is proved against the RTL, its memories stand where the base's stand, and the own checks
# run on it at the revision's period. Its GDS gets the density fill (make fill-150, fill-156).
# $(1) target suffix, $(2) revision folder, $(3) released round folder, $(4) period
define eco_checks
$$(eval $$(call equivalence_rules,eco-equiv-$(1),$(2)/patch/hsu.v,$(2)/equiv,$(2)/stamps/equiv.sha256,$$(SYNTH_NETLIST),$(2)/patch/hsu.gds))

.PHONY: eco-$(1) eco-equiv-$(1) eco-floorplan-$(1) fill-$(1) check-own-$(1)
eco-$(1): $(2)/patch/units.tsv
	@echo "eco: the patch of $(2) is in $(2)/patch"

$(2)/patch/units.tsv: $(2)/patch/hsu.gds eco/patch_units.py
	python3 eco/patch_units.py --patch $(2)/patch/patch.tsv --changes $(2)/patch/touched.tsv \
		--start $(3)/hsu.v --output $$@

eco-equiv-$(1): $(2)/equiv/passed

eco-floorplan-$(1): $(2)/patch/hsu.gds $$(FROZEN_BASE_DEF)
	@echo "eco-floorplan: $(2)/patch/hsu.def against $$(FROZEN_BASE_DEF)"
	@mkdir -p $(2)/check
	@HSU_DEF=$$(abspath $(2)/patch/hsu.def) HSU_BASE_DEF=$$(abspath $$(FROZEN_BASE_DEF)) \
		HSU_NETLIST=$$(abspath $$(SYNTH_NETLIST)) FLOW_HOME=$$(FLOW_HOME) \
		openroad -no_init -exit flow/check_floorplan.tcl > $(2)/check/floorplan.log 2>&1; status=$$$$?; \
		grep '^check:' $(2)/check/floorplan.log; \
		grep -q '^check: pass memories_as_base' $(2)/check/floorplan.log || status=1; \
		if [ $$$$status -ne 0 ]; then echo "eco-floorplan: failed, see $(2)/check/floorplan.log"; exit 1; fi

# Constraints, endpoints, macros, supplies, wires and the router's violations of the patched layout,
# as the layout flow's own check holds them
.PHONY: eco-check-flow-$(1) eco-early-$(1)
eco-check-flow-$(1): $(2)/patch/units.tsv
	@echo "eco-check-flow: $(2)/patch/hsu.odb"
	@mkdir -p $(2)/check
	HSU_ROUTED_DB=$$(abspath $(2)/patch/hsu.odb) HSU_SRAM_VIEWS=$$(abspath $$(FROZEN_BUILD)/hsu/flow)/sram_views \
		FLOW_HOME=$$(FLOW_HOME) HSU_CHECK_DIR=$$(abspath $(2)/check) CORE_PERIOD=$(4) \
		TECH_LEF=$$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$$(call layout_session,flow/flow_checks.tcl,$(2)/check/flow.log)
	python3 flow/check_flow.py --session-log $(2)/check/flow.log --route-log $(2)/patch/patch.log \
		--drc-report $(2)/patch/route_drc.rpt --pending signoff/pending

# Early sign-off of the patched layout: its constraints in every mode and corner, and the taps
eco-early-$(1): $(2)/patch/units.tsv
	signoff run signoff/hsu_$(1).toml --early $(2)/patch/hsu.def --out $(2)/check/early

$$(eval $$(call stage_views,eco$(1),$(2)/patch/hsu.odb))

fill-$(1): $(2)/patch/hsu.filled.gds $(2)/patch/hsu.fillnet.def

check-own-$(1): eco-$(1)
	$$(MAKE) --no-print-directory check-own OWN_CHECKS=$(2)/checks CHECK_STAGE=eco$(1) \
		TM2_LAYOUT=$(2)/patch/hsu.gds FILL_LAYOUT=$(2)/patch/hsu.fillnet.def \
		CHECK_ENV=CORE_PERIOD=$(4) CHECK_BENCH_ARGS=+period_ns=$(4)
endef

# Base revision
$(eval $(call eco_patch,$(ECO_150),$(FROZEN_150),$(ECO_150_PERIOD),$(FROZEN_BUILD)/hsu_150/round1/start_cells.tsv,frozen))
$(eval $(call eco_checks,150,$(ECO_150),$(FROZEN_150),$(ECO_150_PERIOD)))

# Raised-clock revision
# The patch is not a timing round. The cells that it touches count alone, and with those of the three
# rounds against the release 1.0 base.
$(eval $(call eco_patch,$(ECO_156),$(FROZEN_156),$(ECO_156_PERIOD),$(FROZEN_BUILD)/hsu_156/round1/start_cells.tsv,frozen))
$(eval $(call eco_checks,156,$(ECO_156),$(FROZEN_156),$(ECO_156_PERIOD)))

# Both revisions
.PHONY: eco eco-equiv eco-floorplan eco-check-flow eco-early fill
eco: eco-150 eco-156
eco-equiv: eco-equiv-150 eco-equiv-156
eco-floorplan: eco-floorplan-150 eco-floorplan-156
eco-check-flow: eco-check-flow-150 eco-check-flow-156
eco-early: eco-early-150 eco-early-156
fill: fill-150 fill-156
