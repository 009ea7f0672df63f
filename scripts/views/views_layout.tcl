# Layout views of the routed block

set database $::env(HSU_VIEWS_DB)
set views $::env(HSU_VIEWS_DIR)
set rules $::env(HSU_VIEWS_RULES)
set technology $::env(HSU_VIEWS_TECH_LEF)

# Read the routed database
puts "views: reading $database"
read_db $database

# Write the abstract
# Block every layer that the block uses over its whole outline, since the top may route nothing across it.
puts "views: writing $views/hsu.lef"
write_abstract_lef -bloat_occupied_layers $views/hsu.lef

# Find the physical-only cells
# Fill, spacers, taps and antenna cells, and any other cell without a signal pin, stay out of the netlist.
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set class [$master getType]
        set signals [lmap terminal [$master getMTerms] {expr {[$terminal getSigType] ni {POWER GROUND}}}]
        set listed [lmap pattern $physical_classes {string match $pattern $class}]
        if {1 in $listed || 1 ni $signals} {
            lappend physical [$master getName]
        }
    }
}
puts "views: [llength $physical] physical-only cell types left out of the netlist"

# Write the netlist
puts "views: writing $views/hsu.v"
write_verilog -remove_cells $physical $views/hsu.v

# Restore the cut resistances
# The layout flow gives each via a tenth of the kit's resistance for its estimates, and the database
# keeps that value, which the extraction would read.
set ::env(TECH_LEF) $technology
source $::env(HSU_VIEWS_VIA_RESISTANCE)

# Extract the nominal parasitics
puts "views: extracting with $rules"
extract_parasitics -ext_model_file $rules
puts "views: writing $views/hsu_typ.spef"
write_spef $views/hsu_typ.spef
puts "views: layout views written"
