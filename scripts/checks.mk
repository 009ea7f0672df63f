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
# FILL_LAYOUT names the same layout with its metal fill as the grounded special net FILL_METAL, such as
# a round's hsu.fillnet.def. The clock and power checks then run a second time on its extraction,
# which counts every coupling to the fill as capacitance to ground, the most that floating fill adds.
FILL_LAYOUT ?=
CHECK_FILL_NET := FILL_METAL
CHECK_FILL_DEF = $(OWN_CHECKS)/$(CHECK_STAGE)/hsu.fillnet.def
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

OWN_CHECK_NAMES = check-scan check-xstate check-idle-power $(if $(FILL_LAYOUT),check-idle-power-fill) check-tm2 \
	check-clocks $(if $(FILL_LAYOUT),check-clocks-fill)

.PHONY: check-own check-scan check-xstate check-idle-power check-idle-power-fill check-tm2 check-clocks check-clocks-fill
check-own:
	@status=0; results=""; \
	for check in $(OWN_CHECK_NAMES); do \
		echo "check-own: $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			results="$$results $$check=passed"; \
		else \
			echo "check-own: $$check failed"; results="$$results $$check=FAILED"; status=1; \
		fi; \
	done; \
	echo "check-own: results in $(OWN_CHECKS)"; \
	for result in $$results; do printf '  %-24s %s\n' $${result%=*} $${result#*=}; done; \
	exit $$status

# Copy of the layout with the fill
# The copy is taken again whenever it differs, and refused when the fill is older than the layout
# or the filled GDS that it was made from.
$(CHECK_FILL_DEF): FORCE
	@test -n "$(FILL_LAYOUT)" || { echo "checks: FILL_LAYOUT names no layout with the fill"; exit 1; }
	@test -s $(FILL_LAYOUT) || { echo "checks: $(FILL_LAYOUT) is missing, make it with make fill first"; exit 1; }
	@for source in $(patsubst %.fillnet.def,%.def,$(FILL_LAYOUT)) $(patsubst %.fillnet.def,%.filled.gds,$(FILL_LAYOUT)); do \
		if [ $$source -nt $(FILL_LAYOUT) ]; then echo "checks: $(FILL_LAYOUT) is older than $$source, make it again with make fill"; exit 1; fi; \
	done
	@mkdir -p $(@D)
	@cmp -s $(FILL_LAYOUT) $@ || { echo "checks: copying $(FILL_LAYOUT) to $@"; cp $(FILL_LAYOUT) $@; }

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

# Idle power with the fill, beside the figures of check-idle-power
# The runs and their windows are those of check-idle-power, so only the parasitics differ.
check-idle-power-fill: $(CHECK_NETLIST) $(CHECK_FILL_DEF) $(CELL_MODELS)
	@test $(OWN_CHECKS)/power/results.json -nt $(CHECK_DEF) \
		|| { echo "check-idle-power-fill: no power figures of $(CHECK_DEF), run make check-idle-power first"; exit 1; }
	$(CHECK_ENV) PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/check_idle_power.py $(CHECK_NETLIST) --def $(CHECK_FILL_DEF) \
		--fill-net $(CHECK_FILL_NET) --baseline $(OWN_CHECKS)/power \
		--sdc sdc/func.sdc --models $(CELL_MODELS) $(MEMORY_MODELS) --design $(CHECK_DESIGN) \
		--idle "+test=idle +seed=2 $(CHECK_BENCH_ARGS)" --workload "+test=workload +seed=1 $(CHECK_BENCH_ARGS)" \
		--simulator "$(ACTIVITY_SIMULATOR)" --threads $(CHECK_THREADS) --work $(OWN_CHECKS)/power_fill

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
		rm -f $(OWN_CHECKS)/clocks/summary_$$corner.txt; \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SDC=sdc/func.sdc CHECK_LIMIT_FILES="$(wildcard sdc/*.sdc)" \
			CHECK_REPORT=$(OWN_CHECKS)/clocks/regions_$$corner.txt CHECK_SUMMARY=$(OWN_CHECKS)/clocks/summary_$$corner.txt \
			$(LAYOUT_SESSION) scripts/clock_tree.tcl > $(OWN_CHECKS)/clocks/$$corner.log 2>&1 || status=1; \
		grep -E '^(clocks|check|corner|slow|fast|  )' $(OWN_CHECKS)/clocks/$$corner.log; \
	done; \
	test $$status -eq 0 || echo "check-clocks: FAIL, logs in $(OWN_CHECKS)/clocks"; \
	exit $$status

# Clock tree with the fill, against the figures of check-clocks
# Each corner's session fails as check-clocks does, and also when its tree differs from the one
# without the fill or gains no wire capacitance. The two are set side by side in CLOCK_FILL_TABLE.
CLOCKS_FILL = $(OWN_CHECKS)/clocks_fill
CLOCK_FILL_TABLE = $(CLOCKS_FILL)/tree_with_fill.txt
CLOCK_FILL_COLUMNS := '%-6s  %-20s  %-14s  %-4s  %9s  %9s  %8s\n' corner clock figure unit without with change

check-clocks-fill: $(CHECK_FILL_DEF)
	@mkdir -p $(CLOCKS_FILL)
	@rm -f $(CLOCK_FILL_TABLE) $(CLOCKS_FILL)/change_*.txt
	@status=0; \
	for corner in slow fast; do \
		baseline=$(OWN_CHECKS)/clocks/summary_$$corner.txt; \
		if [ ! $$baseline -nt $(CHECK_DEF) ]; then \
			echo "check-clocks-fill: no figures of $(CHECK_DEF) at the $$corner corner, run make check-clocks first"; \
			status=1; continue; \
		fi; \
		echo "check-clocks-fill: clock tree of $(CHECK_FILL_DEF) at the $$corner corner"; \
		rm -f $(CLOCKS_FILL)/summary_$$corner.txt; \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_FILL_DEF) CHECK_SDC=sdc/func.sdc CHECK_LIMIT_FILES="$(wildcard sdc/*.sdc)" \
			CHECK_REPORT=$(CLOCKS_FILL)/regions_$$corner.txt CHECK_SUMMARY=$(CLOCKS_FILL)/summary_$$corner.txt \
			CHECK_FILL_NET=$(CHECK_FILL_NET) CHECK_BASELINE=$$baseline CHECK_FILL_TABLE=$(CLOCKS_FILL)/change_$$corner.txt \
			$(LAYOUT_SESSION) scripts/clock_tree.tcl > $(CLOCKS_FILL)/$$corner.log 2>&1 || status=1; \
		grep -E '^(clocks|check|corner|slow|fast|  )' $(CLOCKS_FILL)/$$corner.log; \
	done; \
	if [ -s $(CLOCKS_FILL)/change_slow.txt ] && [ -s $(CLOCKS_FILL)/change_fast.txt ]; then \
		{ echo "# Clock tree of $(CHECK_DEF) without the fill and of $(FILL_LAYOUT) with it,"; \
		  echo "# from make check-clocks and check-clocks-fill, without the SDC's derates."; \
		  printf $(CLOCK_FILL_COLUMNS); \
		  cat $(CLOCKS_FILL)/change_slow.txt $(CLOCKS_FILL)/change_fast.txt; } > $(CLOCK_FILL_TABLE); \
		echo "check-clocks-fill: both sides in $(CLOCK_FILL_TABLE)"; \
	else \
		status=1; \
	fi; \
	test $$status -eq 0 || echo "check-clocks-fill: FAIL, logs in $(CLOCKS_FILL)"; \
	exit $$status

# Tile memory pins that no asynchronous clear can move
# NETLIST names another netlist than the synthesized one, such as a round's routed hsu.v. The report
# takes the netlist's file name, so two netlists of the same name share it. The test mux and the clock
# gates' test enables are held in functional mode.
MEMORY_RESETS = $(OWN_CHECKS)/memory_resets
MEMORY_RESET_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
MEMORY_LIBERTY := $(KIT_REFERENCE)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
MEMORY_RESET_ARGS := --liberty $(CELL_LIBERTY) --liberty $(MEMORY_LIBERTY) --memory 'u_mask.g_tile[*].u_memory*' \
	--constant test_mode=0 --constant scan_en=0

.PHONY: check-memory-resets check-memory-resets-cases
check-memory-resets: $(MEMORY_RESET_NETLIST)
	@mkdir -p $(MEMORY_RESETS)
	python3 scripts/check_memory_resets.py $(MEMORY_RESET_NETLIST) $(MEMORY_RESET_ARGS) \
		--report $(MEMORY_RESETS)/$(notdir $(basename $(MEMORY_RESET_NETLIST))).txt

# The check on its own cases, which must fail on the clear and data hazards and pass on the safe netlist
check-memory-resets-cases:
	@mkdir -p $(MEMORY_RESETS)/cases
	@status=0; \
	for expected in hazard:1 data_hazard:1 safe:0; do \
		case=$${expected%:*}; \
		echo "check-memory-resets-cases: tests/cases/memory_reset_$$case.v"; \
		python3 scripts/check_memory_resets.py tests/cases/memory_reset_$$case.v $(MEMORY_RESET_ARGS) \
			--report $(MEMORY_RESETS)/cases/$$case.txt > $(MEMORY_RESETS)/cases/$$case.log 2>&1; \
		result=$$?; \
		grep -E '(reaches|chain:|example:|check-memory-resets: (PASS|FAIL|ERROR))' $(MEMORY_RESETS)/cases/$$case.log; \
		if [ $$result -ne $${expected#*:} ]; then \
			echo "check-memory-resets-cases: the $$case case ended with $$result, not $${expected#*:}"; status=1; \
		fi; \
	done; \
	test $$status -eq 0 && echo "check-memory-resets-cases: the hazard cases fail and the safe case passes"; \
	exit $$status

# The check on release 1.2's netlists, which must fail, and on the patched ones, which must pass
RELEASE_1_2_NETLISTS = $(FROZEN_BUILD)/hsu/synth/hsu.synth.v $(FROZEN_150)/hsu.v $(FROZEN_156)/hsu.v

.PHONY: check-memory-resets-release-1.2 check-memory-resets-patch
check-memory-resets-release-1.2: frozen
	@mkdir -p $(MEMORY_RESETS)/release-1.2
	@status=0; \
	for netlist in $(RELEASE_1_2_NETLISTS); do \
		report=$(MEMORY_RESETS)/release-1.2/$$(echo $$netlist | tr / _).txt; \
		python3 scripts/check_memory_resets.py $$netlist $(MEMORY_RESET_ARGS) --report $$report > $$report.log 2>&1; \
		result=$$?; \
		echo "check-memory-resets-release-1.2: $$netlist: $$(grep -E '^check-memory-resets: (PASS|FAIL|ERROR)' $$report.log)"; \
		if [ $$result -ne 1 ]; then echo "check-memory-resets-release-1.2: $$netlist ended with $$result, not 1"; status=1; fi; \
	done; \
	exit $$status

check-memory-resets-patch: eco
	@mkdir -p $(MEMORY_RESETS)/patch
	@status=0; \
	for netlist in $(ECO_150_LAST)/hsu.v $(ECO_156_LAST)/hsu.v; do \
		report=$(MEMORY_RESETS)/patch/$$(echo $$netlist | tr / _).txt; \
		python3 scripts/check_memory_resets.py $$netlist $(MEMORY_RESET_ARGS) --report $$report > $$report.log 2>&1 || status=1; \
		echo "check-memory-resets-patch: $$netlist: $$(grep -E '^check-memory-resets: (PASS|FAIL|ERROR)' $$report.log)"; \
	done; \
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

# Data transitions over 1.0 and 1.5 ns by unit
# The constraints set no design-rule transition below the Liberty's 2.5 ns, so these are figures and
# not checks. Each revision's patched netlist is timed at the slow corner on the kit's cell Liberty
# (0.1.4) with the parasitics of its fill-aware sign-off run, which make signoff writes first.
# $(1) revision, $(2) revision folder, $(3) period
define transition_rules
.PHONY: transitions-$(1)
transitions-$(1):
	@mkdir -p $(2)/checks/transitions
	@test -f build/signoff/hsu_$(1)-0.1.4.fillnet/parasitics/slow_1p08V_125C.spef \
		|| { echo "transitions-$(1): no fill-aware parasitics of hsu_$(1) on 0.1.4, run make signoff first"; exit 1; }
	CORE_PERIOD=$(3) TRANSITION_NETLIST=$(2)/patch/hsu.v \
		TRANSITION_SPEF=build/signoff/hsu_$(1)-0.1.4.fillnet/parasitics/slow_1p08V_125C.spef \
		TRANSITION_LIBERTY="$(KIT_REFERENCE)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MEMORY_LIBERTY:typ_1p20V_25C.lib=slow_1p08V_125C.lib)" \
		TRANSITION_SDC=sdc/func.sdc TRANSITION_REPORT=$(2)/checks/transitions/slow_0.1.4.tsv \
		$(call layout_session,scripts/transition_table.tcl,$(2)/checks/transitions/slow_0.1.4.log)
	@grep '^transitions: ' $(2)/checks/transitions/slow_0.1.4.log
	@grep -q '^transitions: done' $(2)/checks/transitions/slow_0.1.4.log
endef
$(eval $(call transition_rules,150,build/hsu_150,6.6667))
$(eval $(call transition_rules,156,build/hsu_156,6.4103))
