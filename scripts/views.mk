# Hand-off views

# Settings
# The views are written from a routed database, its DEF and its GDS, and never run the layout
# again. Each corner's timing view is written in a session of its own, since a session with several
# corners loaded gives the fast view the slow corner's clock-to-output times.
VIEW_CORNERS := slow typ fast

# Libraries of each corner
# The cells' Liberty is the kit's own copy (revision 0.1.4), which a chip team times the block with.
# VIEW_CELLS=0.1.3 takes the flow platform's copy instead, the revision that release 1.0 was closed
# on. The memory's Liberty is the kit's, the same file as the copy that sign-off reads.
VIEW_CELLS ?= 0.1.4
VIEW_CELL_LIBERTY_0.1.3 := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_CELL_LIBERTY_0.1.4 := $(KIT_CELLS)/lib
VIEW_CELL_LIBERTY = $(or $(VIEW_CELL_LIBERTY_$(VIEW_CELLS)),$(error VIEW_CELLS is 0.1.3 or 0.1.4, not $(VIEW_CELLS)))
VIEW_LIBRARIES_slow = $(VIEW_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBRARIES_typ = $(VIEW_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBRARIES_fast = $(VIEW_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_MEMORIES)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Metal fill in the parasitics
# The parasitics are extracted from the round's DEF with its metal fill as the grounded special net
# FILL_METAL (hsu.fillnet.def, made by make fill), so each coupling to the fill counts as capacitance
# to ground, the most that floating fill adds. VIEW_FILL=0 extracts the routed DEF without the fill.
VIEW_FILL ?= 1
VIEW_DEF_NAME_0 := hsu.def
VIEW_DEF_NAME_1 := hsu.fillnet.def
VIEW_DEF_NAME = $(or $(VIEW_DEF_NAME_$(VIEW_FILL)),$(error VIEW_FILL is 0 or 1, not $(VIEW_FILL)))

# Extraction and abstracts
# The routed DEF names the platform's generated vias, so the extraction reads it with the platform's
# LEF files, as the layout flow and sign-off do. The sessions that link the netlist read the kit's.
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
TECHNOLOGY_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEW_LEFS := $(TECHNOLOGY_LEF) $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(KIT_MEMORIES)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
VIA_RESISTANCE := flow/via_resistance.tcl
CORNER_PARASITICS := flow/corner_parasitics.tcl
VIEW_INPUTS = $(SDC_FILES) $(wildcard scripts/views/*.tcl scripts/views/*.py) $(VIA_RESISTANCE) $(CORNER_PARASITICS) \
	$(EXTRACTION_RULES) $(LAYOUT_LEFS) $(VIEW_LEFS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBRARIES_$(corner)))
VIEW_FILES := hsu.gds hsu.lef hsu.v $(foreach corner,$(VIEW_CORNERS),hsu_$(corner).lib hsu_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),hsu_func_$(corner).sdc hsu_scan_shift_$(corner).sdc) clock_insertion.txt

# OpenROAD session on the views
# A session passes only if it exits cleanly and its log holds the script's last message.
# $(1) script, $(2) log, $(3) last message, $(4) settings in the environment
define views_openroad_session
	$(4) openroad -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 \
		|| { tail -n 20 $(2); echo "views: session stopped, see $(2)"; exit 1; }
	grep -q '^$(3)$$' $(2) || { tail -n 20 $(2); echo "views: session ended early, see $(2)"; exit 1; }
endef

# Block netlist of the views at one corner
# $(1) folder, $(2) corner
views_netlist = HSU_VIEWS_LEFS="$(VIEW_LEFS)" HSU_VIEWS_LIBRARIES="$(VIEW_LIBRARIES_$(2))" \
	HSU_VIEWS_NETLIST=$(1)/hsu.v HSU_VIEWS_SPEF=$(1)/hsu_$(2).spef

# Layout of the views
# Every session reads a copy of the routed database or DEF, so that a layout run that rewrites them
# in the meantime can't mix two layouts in one set of views.
views_database = $(1)/logs/layout.odb
views_def = $(1)/logs/layout.def

# Abstract, netlist and parasitics
# OpenROAD extracts the nominal parasitics from the routed DEF, as sign-off extracts its own, and
# gives the same file as sign-off. The layout tool's own extraction of the same layout moved slacks
# at the slow corner by up to 0.15 ns. The kit's extraction rules are nominal only, so the slow and
# fast parasitics are the nominal ones with every capacitance times the factor of that corner in
# the flow's corner parasitics, as sign-off scales its own. Resistances stay nominal.
# $(1) target, $(2) database, $(3) GDS, $(4) folder, $(5) DEF
define write_layout_views
	@echo "$(1): from $(2) and $(5)"
	rm -f $(4)/views.txt $(4)/*.sdc $(addprefix $(4)/,$(VIEW_FILES))
	rm -f $(4)/logs/*.log $(4)/logs/*.slacks $(4)/logs/*.read_back $(4)/logs/insertion_*.txt
	rm -rf $(4)/logs/sdc
	cp $(2) $(call views_database,$(4))
	cp $(5) $(call views_def,$(4))
	cp $(3) $(4)/hsu.gds

	@echo "$(1): abstract and netlist"
	$(call view_session,scripts/views/views_layout.tcl,$(4)/logs/layout.log,views: layout views written,\
		HSU_VIEWS_DB=$(call views_database,$(4)) HSU_VIEWS_DIR=$(abspath $(4)))

	@echo "$(1): nominal parasitics"
	$(call views_openroad_session,scripts/views/views_parasitics.tcl,$(4)/logs/parasitics.log,views: parasitics written,\
		HSU_VIEWS_DEF=$(call views_def,$(4)) HSU_VIEWS_LAYOUT_LEFS="$(LAYOUT_LEFS)" HSU_VIEWS_RULES=$(EXTRACTION_RULES) \
		HSU_VIEWS_TECH_LEF=$(TECHNOLOGY_LEF) HSU_VIEWS_VIA_RESISTANCE=$(abspath $(VIA_RESISTANCE)) \
		HSU_VIEWS_SPEF=$(4)/hsu_typ.spef)

	@echo "$(1): capacitances scaled for the slow and fast corners"
	for corner in slow fast; do \
		factor=$$(tclsh scripts/views/rc_factor.tcl $(CORNER_PARASITICS) $$corner) \
			&& python3 scripts/views/scale_spef.py --factor $$factor $(4)/hsu_typ.spef $(4)/hsu_$$corner.spef \
			|| exit 1; \
	done

	@echo "$(1): constraints of the timing views, without the input drivers"
	mkdir -p $(4)/logs/sdc
	grep -v '^set_driving_cell' sdc/hsu.sdc > $(4)/logs/sdc/hsu.sdc
	! grep -q 'set_driving_cell' $(4)/logs/sdc/hsu.sdc
	! cmp -s sdc/hsu.sdc $(4)/logs/sdc/hsu.sdc
endef

# Timing view of one corner, from the functional mode
# $(1) target, $(2) folder, $(3) corner, $(4) core period
define write_timing_view
	@echo "$(1): timing view of the $(3) corner"
	$(call view_session,scripts/views/views_timing.tcl,$(2)/logs/$(3).log,views: timing view of $(3) written,\
		CORE_PERIOD=$(4) HSU_SDC_DIR=$(abspath $(2)/logs/sdc) HSU_VIEWS_DB=$(call views_database,$(2)) HSU_VIEWS_CORNER=$(3) \
		HSU_VIEWS_LIBRARIES="$(VIEW_LIBRARIES_$(3))" HSU_VIEWS_SPEF=$(abspath $(2)/hsu_$(3).spef) \
		HSU_VIEWS_SDC=$(abspath sdc/func.sdc) HSU_VIEWS_MODEL=$(abspath $(2)/hsu_$(3).lib))
endef

# Hand-off constraints of one mode and corner
# The session reads the block's own SDC on the netlist and parasitics of the views and writes it
# again with every object by name and every port budget counted from the clock port. It records the
# slacks that the read-back has to find, and in the functional mode the clock insertion delay.
# $(1) target, $(2) database, $(3) folder, $(4) mode, $(5) corner, $(6) core period, $(7) DEF
define write_handoff_sdc
	@echo "$(1): hand-off constraints of $(4) at the $(5) corner"
	$(call views_openroad_session,scripts/views/handoff_sdc.tcl,$(3)/logs/$(4)_$(5).log,handoff: hand-off constraints written,\
		CORE_PERIOD=$(6) HSU_SDC_DIR=$(abspath sdc) HSU_VIEWS_DB=$(2) HSU_VIEWS_DEF=$(7) HSU_VIEWS_MODE=$(4) HSU_VIEWS_CORNER=$(5) \
		HSU_VIEWS_SDC=sdc/$(4).sdc HSU_VIEWS_HANDOFF=$(3)/hsu_$(4)_$(5).sdc HSU_VIEWS_SLACKS=$(3)/logs/$(4)_$(5).slacks \
		$(if $(filter func,$(4)),HSU_VIEWS_INSERTION=$(3)/logs/insertion_$(5).txt) $(call views_netlist,$(3),$(5)))
endef

# Read-back of a hand-off SDC
# A session with only the views loaded reads the SDC, as a team that integrates the block would: the
# kit's cell and memory LEF and Liberty, the block's netlist and its parasitics. The check fails on
# any message while the SDC is read, and on any slack that differs from the writing session's.
# $(1) target, $(2) folder, $(3) mode, $(4) corner
define read_back_sdc
	@echo "$(1): reading back hsu_$(3)_$(4).sdc"
	rm -f $(2)/logs/$(3)_$(4).read_back
	$(call views_openroad_session,scripts/views/read_back.tcl,$(2)/logs/$(3)_$(4)_read_back.log,read-back: slacks written,\
		HSU_VIEWS_HANDOFF=$(2)/hsu_$(3)_$(4).sdc HSU_VIEWS_SLACKS=$(2)/logs/$(3)_$(4).slacks \
		HSU_VIEWS_READ_SLACKS=$(2)/logs/$(3)_$(4)_read_back.slacks $(call views_netlist,$(2),$(4)))
	python3 scripts/views/check_read_back.py --log $(2)/logs/$(3)_$(4)_read_back.log \
		--reference $(2)/logs/$(3)_$(4).slacks --result $(2)/logs/$(3)_$(4)_read_back.slacks
	touch $(2)/logs/$(3)_$(4).read_back
endef

# Clock insertion delay at each corner
# $(1) database, $(2) folder
define write_insertion_table
	{ echo "# Clock insertion delay of hsu, read from $(patsubst $(CURDIR)/%,%,$(1))"; \
	  echo "# Generated by scripts/views/handoff_sdc.tcl in the functional mode, do not edit."; \
	  echo "# Times in ns from the clock edge at the clock port, through the driving cell of the SDC, to the"; \
	  echo "# clock pins of the rising-edge registers, with the derates of the SDC. Memories and clock gates"; \
	  echo "# are left out. min is the earliest early arrival, max the latest late arrival, and mean the mean"; \
	  echo "# of each register's midpoint between its early and late arrival."; \
	  echo "corner  clock     registers    min   mean    max"; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(2)/logs/insertion_$(corner).txt); } > $(2)/clock_insertion.txt
endef

# Check every view on each call
# Look at the files each time rather than trust the list, so that a view removed since the last run
# fails the target and the next call writes them all again.
# $(1) target, $(2) folder
define check_views
	@missing=0; \
	for file in $(VIEW_FILES); do \
		if [ ! -s $(2)/$$file ]; then echo "$(1): $(2)/$$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then rm -f $(2)/views.txt $(2)/logs/layout.done; exit 1; fi
	@echo "$(1): written into $(2)"
	@cd $(2) && for file in $(VIEW_FILES); do printf '  %-24s %12s bytes\n' $$file $$(stat -c %s $$file); done
endef

# Rules of one revision's views
# $(1) target, $(2) routed database, $(3) GDS, $(4) folder of the views, $(5) core period, $(6) hint
# when the layout is missing, $(7) routed DEF
define views_rules
$(4)/logs/views.sha256: FORCE
	@test -s $(2) && test -s $(3) && test -s $(7) \
		|| { echo "$(1): no routed layout at $(2), $(3) and $(7), $(strip $(6))"; exit 1; }
	@$$(if $$(filter %.fillnet.def,$(7)),for source in $$(patsubst %.fillnet.def,%.def,$(7)) $(3); do \
		if [ $$$$source -nt $(7) ]; then echo "$(1): $(7) is older than $$$$source and must be made again by make fill"; exit 1; fi; \
	done,true)
	$$(call write_stamp,$(2) $(3) $(7) $$(VIEW_INPUTS),CORE_PERIOD=$(5))

$(4)/logs/layout.done: $(4)/logs/views.sha256
	rm -f $$@
	$$(call write_layout_views,$(1),$(2),$(3),$(4),$(7))
	touch $$@

$(4)/hsu_%.lib: $(4)/logs/layout.done
	$$(call write_timing_view,$(1),$(4),$$*,$(5))

$(4)/hsu_func_%.sdc: $(4)/logs/layout.done
	$$(call write_handoff_sdc,$(1),$(2),$(4),func,$$*,$(5),$(7))

$(4)/hsu_scan_shift_%.sdc: $(4)/logs/layout.done
	$$(call write_handoff_sdc,$(1),$(2),$(4),scan_shift,$$*,$(5),$(7))

$(4)/logs/func_%.read_back: $(4)/hsu_func_%.sdc
	$$(call read_back_sdc,$(1),$(4),func,$$*)

$(4)/logs/scan_shift_%.read_back: $(4)/hsu_scan_shift_%.sdc
	$$(call read_back_sdc,$(1),$(4),scan_shift,$$*)

$(4)/views.txt: $(foreach corner,$(VIEW_CORNERS),$(4)/hsu_$(corner).lib $(4)/hsu_func_$(corner).sdc \
		$(4)/hsu_scan_shift_$(corner).sdc $(4)/logs/func_$(corner).read_back $(4)/logs/scan_shift_$(corner).read_back)
	$$(call write_insertion_table,$(2),$(4))
	cd $(4) && ls -l $(VIEW_FILES) > views.txt

.PHONY: $(1)
$(1): $(4)/views.txt
	$$(call check_views,$(1),$(4))
endef

# Views of both revisions
# Each revision's views come from the routed database, the DEF that VIEW_FILL names and the filled GDS
# of its patch.
# The names are expanded when the rules run, after the ECO's settings are read.
$(eval $(call views_rules,views,$$(ECO_150_LAST)/hsu.odb,$$(ECO_150_LAST)/hsu.filled.gds,build/hsu_150/views,$$(ECO_150_PERIOD),\
	run make eco-150 and make fill first,$$(ECO_150_LAST)/$$(VIEW_DEF_NAME)))
$(eval $(call views_rules,views-156,$$(ECO_156_LAST)/hsu.odb,$$(ECO_156_LAST)/hsu.filled.gds,build/hsu_156/views,$$(ECO_156_PERIOD),\
	run make eco-156 and make fill first,$$(ECO_156_LAST)/$$(VIEW_DEF_NAME)))
