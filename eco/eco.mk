# Timing ECO of the raised clock

# Settings
# Each round reads the database of the round before it, round 1 that of the base's final stage. The
# rounds alone get the raised period: CORE_PERIOD on make's command line would rebuild the base with it.
ECO := build/hsu_156
ECO_CORE_PERIOD := 6.4103
ECO_ROUNDS := 1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_STAMPS := $(ECO)/stamps
ECO_FROZEN_CELLS := $(ECO)/round1/start_cells.tsv

# Flow of a round
# A round is a variant of the layout flow under the ECO's work folder, with the flow's settings.
# $(1) round
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO)/flow) FLOW_VARIANT=round$(1) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_TOOL_SETTINGS)
eco_results = $(abspath $(ECO)/flow)/results/ihp-sg13g2/hsu/round$(1)
eco_log = $(abspath $(ECO)/flow)/logs/ihp-sg13g2/hsu/round$(1)/eco_round$(1).log

# One round
# The round's script repairs a copy of the previous database and writes the database, netlist,
# constraints and change lists into the round's folder. The flow's final report and GDS merge then
# run on that database as the fill stage of the round's variant.
# $(1) round, $(2) previous database, $(3) target that makes it
define eco_round
$(ECO_STAMPS)/round$(1).sha256: $(3) FORCE
	$$(call write_stamp,$(2) eco/round.tcl eco/round$(1).tcl $$(SDC_FILES) $$(FLOW_FILES),CORE_PERIOD=$(ECO_CORE_PERIOD))

$(ECO)/round$(1)/hsu.gds: $(ECO_STAMPS)/round$(1).sha256
	@echo "eco: round $(1) from $(2)"
	rm -rf $(ECO)/round$(1) $(call eco_results,$(1))
	mkdir -p $(ECO)/round$(1) $(call eco_results,$(1))
	cp $(2) $(ECO)/round$(1)/start.odb

	@echo "eco: round $(1) repair and route"
	CORE_PERIOD=$(ECO_CORE_PERIOD) ECO_ROUND=$(1) ECO_DIR=$(abspath $(ECO)/round$(1)) \
		ECO_START_DB=$(abspath $(ECO)/round$(1)/start.odb) ECO_FROZEN_CELLS=$(abspath $(ECO_FROZEN_CELLS)) \
		$$(call eco_flow,$(1)) run RUN_SCRIPT=$(abspath eco/round$(1).tcl) RUN_LOG_NAME_STEM=eco_round$(1) > /dev/null \
		|| { tail -n 30 $(call eco_log,$(1)); echo "eco: round $(1) failed, see $(call eco_log,$(1))"; exit 1; }
	grep -q '^eco: round $(1) written' $(call eco_log,$(1)) \
		|| { tail -n 30 $(call eco_log,$(1)); echo "eco: round $(1) ended early, see $(call eco_log,$(1))"; exit 1; }
	cp $(call eco_log,$(1)) $(ECO)/round$(1)/round.log
	rm $(ECO)/round$(1)/start.odb

	@echo "eco: round $(1) report and GDS"
	cp $(ECO)/round$(1)/hsu.odb $(call eco_results,$(1))/6_1_fill.odb
	cp $(ECO)/round$(1)/hsu.sdc $(call eco_results,$(1))/6_1_fill.sdc
	CORE_PERIOD=$(ECO_CORE_PERIOD) $$(call eco_flow,$(1)) do-6_report do-gds
	cp $(call eco_results,$(1))/6_final.def $(ECO)/round$(1)/hsu.def
	cp $(call eco_results,$(1))/6_final.gds $(ECO)/round$(1)/hsu.gds
	cat $(ECO)/round$(1)/summary.txt

.PHONY: eco-round$(1)
eco-round$(1): $(ECO)/round$(1)/hsu.gds
endef

# Rounds
# A later round needs its script eco/roundN.tcl, its number in ECO_ROUNDS and a line like this one
# that names the round before it, such as round1/hsu.odb and round1/hsu.gds.
$(eval $(call eco_round,1,$(FINAL_DB),$(FINAL_DEF)))

.PHONY: eco
eco: $(ECO)/round$(ECO_LAST)/hsu.gds
	@echo "eco: round $(ECO_LAST) is the last, in $(ECO)/round$(ECO_LAST)"

# Equivalence of the last round
ECO_NETLIST := $(ECO)/round$(ECO_LAST)/hsu.v

$(eval $(call equivalence_rules,eco-equiv,$(ECO_NETLIST),$(ECO)/equiv,$(ECO_STAMPS)/equiv.sha256,$(SYNTH_NETLIST),$(ECO)/round$(ECO_LAST)/hsu.gds))

.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/passed

# Memories of the last round against the base
.PHONY: eco-floorplan
eco-floorplan: $(ECO)/round$(ECO_LAST)/hsu.gds $(FINAL_DEF)
	@echo "eco-floorplan: $(ECO)/round$(ECO_LAST)/hsu.def against $(FINAL_DEF)"
	@mkdir -p $(ECO)/check
	@HSU_DEF=$(abspath $(ECO)/round$(ECO_LAST)/hsu.def) HSU_BASE_DEF=$(abspath $(FINAL_DEF)) \
		HSU_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/check_floorplan.tcl > $(ECO)/check/floorplan.log 2>&1; status=$$?; \
		grep '^check:' $(ECO)/check/floorplan.log; \
		grep -q '^check: pass memories_as_base' $(ECO)/check/floorplan.log || status=1; \
		if [ $$status -ne 0 ]; then echo "eco-floorplan: failed, see $(ECO)/check/floorplan.log"; exit 1; fi

# Own checks of the last round, at the raised period
$(eval $(call stage_views,eco,$(ECO)/round$(ECO_LAST)/hsu.odb))

.PHONY: check-own-156
check-own-156: eco
	$(MAKE) --no-print-directory check-own OWN_CHECKS=$(ECO)/checks CHECK_STAGE=eco \
		TM2_LAYOUT=$(ECO)/round$(ECO_LAST)/hsu.gds CHECK_ENV=CORE_PERIOD=$(ECO_CORE_PERIOD) \
		CHECK_BENCH_ARGS=+period_ns=$(ECO_CORE_PERIOD)
