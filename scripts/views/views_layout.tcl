# Layout views of the routed block

set database $::env(HSU_VIEWS_DB)
set views $::env(HSU_VIEWS_DIR)

# Read the routed database
puts "views: reading $database"
read_db $database

# Write the abstract
# Block every layer that the block uses over its whole outline, since the top may route nothing across it.
puts "views: writing $views/hsu.lef"
write_abstract_lef -bloat_occupied_layers $views/hsu.lef

# Find the physical-only cells
# Fill, spacers and taps, and any other cell without a signal pin, stay out of the netlist. The antenna
# diodes stay in, since the parasitics connect them and sign-off times their pin load.
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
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

puts "views: layout views written"
