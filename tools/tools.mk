# Tool commands of the Makefile

# Programs
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
TOOL_PROGRAMS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# Versions, which count as inputs of every stage
TOOL_VERSIONS := $(shell for program in $(TOOL_PROGRAMS); do $$program --version 2>&1 | head -n 1; done)

# The flow runs the router in place of OpenROAD
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(shell command -v $(LAYPNR))

# Libraries of the slow corner
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBRARIES := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Libraries of the other corners
# The kit has the memory's fast view only at -55 C, so the fast corner pairs it with the cells at -40 C.
TYP_LIBRARIES := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
FAST_LIBRARIES := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Repair steps of the timing-ECO rounds, in the router's own options
ECO_REPAIR := tools/eco_repair.tcl

# Synthesis
# $(1) output folder
define synthesize
	SYNTH_OUT=$(1) LANE_NOZZLES=$(LANE_NOZZLES) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
		$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
		|| { tail -n 30 $(1)/synth.log; echo "synth: failed, see $(1)/synth.log"; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(1)/synth.log
endef

# Layout database to DEF
# $(1) database, $(2) DEF
define write_def
	$(shell mkdir -p $(dir $(2)))
	$(file >$(2).tcl,read_db $(abspath $(1)))
	$(file >>$(2).tcl,write_def $(abspath $(2)))
	$(LAYPNR) -no_init -exit $(2).tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Layout database to a netlist, without the cells that have no signal pins
# $(1) database, $(2) netlist
define layout_netlist_script
read_db $(abspath $(1))
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$$library getMasters] {
        set signals [lmap terminal [$$master getMTerms] {expr {[$$terminal getSigType] ni {POWER GROUND}}}]
        if {1 ni $$signals} {
            lappend physical [$$master getName]
        }
    }
}
write_verilog -remove_cells $$physical $(abspath $(2))
endef

define write_layout_netlist
	$(shell mkdir -p $(dir $(2)))
	$(file >$(2).tcl,$(call layout_netlist_script,$(1),$(2)))
	$(LAYPNR) -no_init -exit $(2).tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Check session on a layout database
# A session that stops early leaves its log without the last line, which the check then fails on.
# $(1) script, $(2) log
define layout_session
	$(LAYPNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "check session stopped, see $(2)"; }
endef

# View session on a layout database
# A session passes only if it exits cleanly and its log holds the script's last message.
# $(1) script, $(2) log, $(3) last message, $(4) settings in the environment
define view_session
	$(4) $(LAYPNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 \
		|| { tail -n 20 $(2); echo "views: session stopped, see $(2)"; exit 1; }
	grep -q '^$(3)$$' $(2) || { tail -n 20 $(2); echo "views: session ended early, see $(2)"; exit 1; }
endef

# Equivalence of a netlist with the RTL
# The scan outputs leave both designs, scan_en is held low, and control_rule is off because the two
# clocks are asynchronous: glitches and crossings are left to the crossings check of sign-off.
# $(1) netlist, $(2) folder of the proof, $(3) hints of synthesis
define prove_equivalence
	rm -rf $(2)/in $(2)/report.json
	mkdir -p $(2)/in
	$(GATESYN) ref --top hsu $(foreach library,$(SLOW_LIBRARIES),--lib $(library)) \
		-G LANE_NOZZLES=$(LANE_NOZZLES) --remove-port scan_out \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
		|| { tail -n 20 $(2)/ref.log; exit 1; }
	python3 tools/remove_port.py $(1) $(2)/in/hsu.v scan_out
	cp -r $(3) $(2)/in/stages
	sed -e 's|@SLOW_LIBRARIES@|$(subst $(space),$(comma) ,$(foreach library,$(SLOW_LIBRARIES),'$(library)'))|' \
		-e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		tail -n 15 eqcheck.out; \
		if [ $$status -ne 0 ]; then echo "equiv: not proved (exit $$status), see $(2)/eqcheck.out"; exit 1; fi
endef

# Installed programs and their versions
.PHONY: tools-check
tools-check:
	@for program in $(TOOL_PROGRAMS); do \
		command -v $$program > /dev/null || { echo "tools-check: $$program is not installed"; exit 1; }; \
		echo "tools-check: $$($$program --version 2>&1 | head -n 1)"; \
	done
