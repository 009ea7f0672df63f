# Own checks of the layout

# Settings
# CHECK_STAGE names the layout that the checks read: place, cts, route or final (after make final).
# The clock and power checks need a clock tree, so cts or later. The TopMetal2 check reads the final
# GDS unless TM2_LAYOUT names another layout, such as a DEF.
OWN_CHECKS = $(BUILD)/checks
CHECK_STAGE ?= route
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_NETLIST = $(OWN_CHECKS)/$(CHECK_STAGE)/hsu.v
CHECK_DEF = $(OWN_CHECKS)/$(CHECK_STAGE)/hsu.def
TM2_LAYOUT ?= $(FINAL_GDS)
CHECK_DESIGN ?= design.json
# A revision at another core period names it in CHECK_ENV for the constraints, and in CHECK_BENCH_ARGS
# for the testbench runs that give the activity.
CHECK_ENV ?=
CHECK_BENCH_ARGS ?=
BENCH_TOP = $(shell python3 -c 'import json; print((json.load(open("$(CHECK_DESIGN)"))["bench"] or {}).get("top", ""))' 2> /dev/null)

include tools/checks.mk

# Models
KIT_REFERENCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REFERENCE)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_MODELS := $(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS := $(KIT_REFERENCE)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REFERENCE)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_MODELS = $(OWN_CHECKS)/cells.v

$(CELL_MODELS): scripts/liberty_models.py
	mkdir -p $(@D)
	python3 scripts/liberty_models.py $(CELL_LIBERTY) $@

LAYOUT_SESSION = PLATFORM_DIR=$(CHECK_PLATFORM) openroad -no_init -exit

.PHONY: check-own check-scan check-xstate check-idle-power check-tm2 check-clocks
check-own:
	@status=0; \
	for check in check-scan check-xstate check-idle-power check-tm2 check-clocks; do \
		echo "check-own: $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "check-own: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Scan shift through every chain
check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 scripts/check_scan.py $(CHECK_NETLIST) --models $(CELL_MODELS) $(MEMORY_MODELS) \
		--work $(OWN_CHECKS)/scan --threads $(CHECK_THREADS)

# Control outputs known after reset, in four states
check-xstate: $(CHECK_NETLIST)
	python3 scripts/check_xstate.py $(CHECK_NETLIST) --models $(KIT_CELL_MODELS) $(MEMORY_MODELS) \
		--simulator "$(FOUR_STATE_SIMULATOR)" --work $(OWN_CHECKS)/xstate

# Idle power against full load
check-idle-power: $(CHECK_NETLIST) $(CHECK_DEF) $(CELL_MODELS)
	$(CHECK_ENV) PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/check_idle_power.py $(CHECK_NETLIST) --def $(CHECK_DEF) \
		--sdc sdc/func.sdc --models $(CELL_MODELS) $(MEMORY_MODELS) --design $(CHECK_DESIGN) \
		--idle "+test=idle +seed=2 $(CHECK_BENCH_ARGS)" --workload "+test=workload +seed=1 $(CHECK_BENCH_ARGS)" \
		--simulator "$(ACTIVITY_SIMULATOR)" --threads $(CHECK_THREADS) --work $(OWN_CHECKS)/power

# TopMetal2 wide-line spacing
check-tm2: $(TM2_LAYOUT)
	python3 scripts/check_tm2.py $(TM2_LAYOUT) --map $(CHECK_PLATFORM)/sg13g2.map \
		$(foreach lef,sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist,--lef $(CHECK_PLATFORM)/lef/$(lef).lef)

# Utilization at the floorplan, then the clock tree at the slow and fast corners
check-clocks: $(OWN_CHECKS)/floorplan/hsu.def $(CHECK_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(OWN_CHECKS)/clocks
	@status=0; \
	echo "check-clocks: utilization of $(OWN_CHECKS)/floorplan/hsu.def"; \
	CHECK_FLOORPLAN_DEF=$(OWN_CHECKS)/floorplan/hsu.def CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
		$(LAYOUT_SESSION) scripts/utilization.tcl > $(OWN_CHECKS)/clocks/utilization.log 2>&1 || status=1; \
	grep -E '^(count|synthesized|floorplan|utilization)' $(OWN_CHECKS)/clocks/utilization.log; \
	for corner in slow fast; do \
		echo "check-clocks: clock tree of $(CHECK_DEF) at the $$corner corner"; \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SDC=sdc/func.sdc CHECK_LIMIT_FILES="$(wildcard sdc/*.sdc)" \
			CHECK_REPORT=$(OWN_CHECKS)/clocks/regions_$$corner.txt \
			$(LAYOUT_SESSION) scripts/clock_tree.tcl > $(OWN_CHECKS)/clocks/$$corner.log 2>&1 || status=1; \
		grep -E '^(clocks|check|corner|slow|fast|  )' $(OWN_CHECKS)/clocks/$$corner.log; \
	done; \
	test $$status -eq 0 || echo "check-clocks: FAIL, logs in $(OWN_CHECKS)/clocks"; \
	exit $$status

# Hold buffers by endpoint class
HOLD_CLASSES := $(BUILD)/hold_classes

.PHONY: hold-classes
hold-classes:
	@test -s $(FINAL_DB) || { echo "hold-classes: no routed layout in $(BUILD), run make final first"; exit 1; }
	@echo "hold-classes: $(FINAL_DB)"
	@mkdir -p $(HOLD_CLASSES)
	@rm -f $(HOLD_CLASSES)/classes.tsv
	@HOLD_DB=$(FINAL_DB) HOLD_DIR=$(abspath $(HOLD_CLASSES)) \
		HOLD_EARLIER="tree=$(FLOW_RESULTS)/4_1_cts.odb global-route=$(FLOW_RESULTS)/5_1_grt.odb" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HSU_SRAM_VIEWS=$(abspath $(BUILD)/flow)/sram_views \
		TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(call layout_session,scripts/hold_classes.tcl,$(HOLD_CLASSES)/hold_classes.log)
	@grep '^hold classes:' $(HOLD_CLASSES)/hold_classes.log
	@grep -q '^hold classes: tables in ' $(HOLD_CLASSES)/hold_classes.log \
		|| { echo "hold-classes: failed, see $(HOLD_CLASSES)/hold_classes.log"; exit 1; }
