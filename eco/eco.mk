# Timing ECOs of both revisions

# Settings
# Each revision's rounds repair copies of the routed base database in a folder of its own. Round 1
# reads the database of the base's final stage, every later round that of the round before it. The
# rounds alone get the revision's period: CORE_PERIOD on make's command line would rebuild the base.
ECO_150 := build/hsu_150
ECO_150_PERIOD := 6.6667
ECO_150_ROUNDS := 1
ECO_156 := build/hsu_156
ECO_156_PERIOD := 6.4103
ECO_156_ROUNDS := 1 2 3

# Second cell library
# Rounds from release 1.1 on are repaired against the flow platform's cell Liberty (revision 0.1.3)
# and the kit's own (revision 0.1.4) in one session.
ECO_SECOND_CELLS := $(KIT_CELLS)/lib

# Flow of a round
# A round is a variant of the layout flow under the revision's work folder, with the flow's settings.
# $(1) revision folder, $(2) round
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(1)/flow) FLOW_VARIANT=round$(2) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_TOOL_SETTINGS)
eco_results = $(abspath $(1)/flow)/results/ihp-sg13g2/hsu/round$(2)
eco_log = $(abspath $(1)/flow)/logs/ihp-sg13g2/hsu/round$(2)/eco_round$(2).log

# One round
# The round's script repairs a copy of the previous database and writes the database, netlist,
# constraints and change lists into the round's folder. The flow's final report and GDS merge then
# run on that database as the fill stage of the round's variant.
# $(1) revision folder, $(2) round, $(3) round script, $(4) period, $(5) previous database,
# $(6) targets that make it and the further inputs, $(7) further settings of the round, $(8) further
# input files
define eco_round
$(1)/stamps/round$(2).sha256: $(6) FORCE
	$$(call write_stamp,$(5) eco/round.tcl $(3) $$(ECO_REPAIR) $$(SDC_FILES) $$(FLOW_FILES) $(8),CORE_PERIOD=$(4) $(7))

$(1)/round$(2)/hsu.gds: $(1)/stamps/round$(2).sha256
	@echo "eco: $(1) round $(2) from $(5)"
	rm -rf $(1)/round$(2) $(call eco_results,$(1),$(2))
	mkdir -p $(1)/round$(2) $(call eco_results,$(1),$(2))
	cp $(5) $(1)/round$(2)/start.odb

	@echo "eco: $(1) round $(2) repair and route"
	CORE_PERIOD=$(4) ECO_ROUND=$(2) ECO_DIR=$(abspath $(1)/round$(2)) ECO_REPAIR=$$(abspath $$(ECO_REPAIR)) $(7) \
		ECO_START_DB=$(abspath $(1)/round$(2)/start.odb) ECO_FROZEN_CELLS=$(abspath $(1)/round1/start_cells.tsv) \
		$$(call eco_flow,$(1),$(2)) run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=eco_round$(2) > /dev/null \
		|| { tail -n 30 $(call eco_log,$(1),$(2)); echo "eco: $(1) round $(2) failed, see $(call eco_log,$(1),$(2))"; exit 1; }
	grep -q '^eco: round $(2) written' $(call eco_log,$(1),$(2)) \
		|| { tail -n 30 $(call eco_log,$(1),$(2)); echo "eco: $(1) round $(2) ended early, see $(call eco_log,$(1),$(2))"; exit 1; }
	cp $(call eco_log,$(1),$(2)) $(1)/round$(2)/round.log
	rm $(1)/round$(2)/start.odb

	@echo "eco: $(1) round $(2) report and GDS"
	cp $(1)/round$(2)/hsu.odb $(call eco_results,$(1),$(2))/6_1_fill.odb
	cp $(1)/round$(2)/hsu.sdc $(call eco_results,$(1),$(2))/6_1_fill.sdc
	CORE_PERIOD=$(4) $$(call eco_flow,$(1),$(2)) do-6_report do-gds
	cp $(call eco_results,$(1),$(2))/6_final.def $(1)/round$(2)/hsu.def
	cp $(call eco_results,$(1),$(2))/6_final.gds $(1)/round$(2)/hsu.gds
	cat $(1)/round$(2)/summary.txt

$(1)/round$(2)/classes.txt: $(1)/round$(2)/hsu.gds scripts/eco_classes.tcl
	@echo "eco: $(1) round $(2) cells by path class"
	ECO_CLASSES_DIR=$(abspath $(1)/round$(2)) $$(call layout_session,scripts/eco_classes.tcl,$(1)/round$(2)/classes.log)
	grep -q '^eco classes: done' $(1)/round$(2)/classes.log \
		|| { echo "eco: no class table for $(1) round $(2), see $(1)/round$(2)/classes.log"; exit 1; }
	sed -n 's/^eco classes: count //p' $(1)/round$(2)/classes.log > $$@
	cat $$@
endef

# Round timed with the previous round's fill
# The round repairs a copy of the previous round's database with the fill of that round's filled GDS
# in its extraction (eco/fill_timing.tcl), on both cell libraries.
# $(1) revision folder, $(2) round, $(3) round script, $(4) period
eco_previous = $(1)/round$(shell expr $(2) - 1)
define eco_fill_round
$(call eco_round,$(1),$(2),$(3),$(4),$(call eco_previous,$(1),$(2))/hsu.odb,$(call eco_previous,$(1),$(2))/hsu.fillnet.def,\
ECO_SECOND_CELLS=$$(ECO_SECOND_CELLS) ECO_FILL_SHAPES=$(abspath $(call eco_previous,$(1),$(2))/hsu.fill.txt),\
eco/fill_timing.tcl $(call eco_previous,$(1),$(2))/hsu.fill.txt)
endef

# Checks of a revision's last round
# Its netlist is proved against the RTL, its memories stand where the base's stand, and the own checks
# run on it at the revision's period. Its GDS gets the density fill (make fill-150, fill-156).
# $(1) target suffix, $(2) revision folder, $(3) rounds, $(4) period
define eco_checks
$$(eval $$(call equivalence_rules,eco-equiv-$(1),$(2)/round$(lastword $(3))/hsu.v,$(2)/equiv,$(2)/stamps/equiv.sha256,$$(SYNTH_NETLIST),$(2)/round$(lastword $(3))/hsu.gds))

.PHONY: eco-$(1) eco-equiv-$(1) eco-floorplan-$(1) fill-$(1) check-own-$(1)
eco-$(1): $(foreach round,$(3),$(2)/round$(round)/classes.txt)
	@echo "eco: round $(lastword $(3)) is the last, in $(2)/round$(lastword $(3))"

eco-equiv-$(1): $(2)/equiv/passed

eco-floorplan-$(1): $(2)/round$(lastword $(3))/hsu.gds $$(FINAL_DEF)
	@echo "eco-floorplan: $(2)/round$(lastword $(3))/hsu.def against $$(FINAL_DEF)"
	@mkdir -p $(2)/check
	@HSU_DEF=$$(abspath $(2)/round$(lastword $(3))/hsu.def) HSU_BASE_DEF=$$(abspath $$(FINAL_DEF)) \
		HSU_NETLIST=$$(abspath $$(SYNTH_NETLIST)) FLOW_HOME=$$(FLOW_HOME) \
		openroad -no_init -exit flow/check_floorplan.tcl > $(2)/check/floorplan.log 2>&1; status=$$$$?; \
		grep '^check:' $(2)/check/floorplan.log; \
		grep -q '^check: pass memories_as_base' $(2)/check/floorplan.log || status=1; \
		if [ $$$$status -ne 0 ]; then echo "eco-floorplan: failed, see $(2)/check/floorplan.log"; exit 1; fi

$$(eval $$(call stage_views,eco$(1),$(2)/round$(lastword $(3))/hsu.odb))

fill-$(1): $(2)/round$(lastword $(3))/hsu.filled.gds $(2)/round$(lastword $(3))/hsu.fillnet.def

check-own-$(1): eco-$(1)
	$$(MAKE) --no-print-directory check-own OWN_CHECKS=$(2)/checks CHECK_STAGE=eco$(1) \
		TM2_LAYOUT=$(2)/round$(lastword $(3))/hsu.gds FILL_LAYOUT=$(2)/round$(lastword $(3))/hsu.fillnet.def \
		CHECK_ENV=CORE_PERIOD=$(4) CHECK_BENCH_ARGS=+period_ns=$(4)
endef

# Base revision
$(eval $(call eco_round,$(ECO_150),1,eco/base_round1.tcl,$(ECO_150_PERIOD),$(FINAL_DB),$(FINAL_DEF),ECO_SECOND_CELLS=$(ECO_SECOND_CELLS)))
$(eval $(call eco_checks,150,$(ECO_150),$(ECO_150_ROUNDS),$(ECO_150_PERIOD)))

# Raised-clock revision
# Round 1 is that of release 1.0, repaired against the platform's cell Liberty alone.
$(eval $(call eco_round,$(ECO_156),1,eco/round1.tcl,$(ECO_156_PERIOD),$(FINAL_DB),$(FINAL_DEF)))
$(eval $(call eco_round,$(ECO_156),2,eco/round2.tcl,$(ECO_156_PERIOD),$(ECO_156)/round1/hsu.odb,$(ECO_156)/round1/hsu.gds,ECO_SECOND_CELLS=$(ECO_SECOND_CELLS)))
$(eval $(call eco_fill_round,$(ECO_156),3,eco/round3.tcl,$(ECO_156_PERIOD)))
$(eval $(call eco_checks,156,$(ECO_156),$(ECO_156_ROUNDS),$(ECO_156_PERIOD)))

# Both revisions
.PHONY: eco eco-equiv eco-floorplan fill
eco: eco-150 eco-156
eco-equiv: eco-equiv-150 eco-equiv-156
eco-floorplan: eco-floorplan-150 eco-floorplan-156
fill: fill-150 fill-156
