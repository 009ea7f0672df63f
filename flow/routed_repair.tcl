# After detailed routing

# Repair on extracted wires
# Repair setup and hold once more on the extracted routes, with the margins of the earlier repairs,
# and route the changed nets again. Global route with the extraction rules still read some lane
# word-select paths 0.54 ns better than extraction, where small gates drive 400 um of wire, and
# setup then ended anywhere from 0 to 0.64 ns over runs that differ only in placement. The corners
# read the extracted capacitance scaled as sign-off scales it, 1.12 times at the slow corner.
set block [ord::get_db_block]
source [file join [file dirname [info script]] via_resistance.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
hsu_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(RESULTS_DIR)/routed_repair

# Record cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair and legalize
# Keep buffers and pin order, since only the nets of changed cells are routed again.
global_route -start_incremental
# The loads are repaired on the corners' capacitances too: the earlier repairs, on estimated wires,
# left two repeaters 2 and 10% over their 300 fF limit at sign-off (294 and 272 fF nominal). Repair
# them again after the timing repairs, which may resize their drivers.
repair_design
repair_timing -setup -setup_margin $::env(HSU_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap
# Hold into the memories is repaired to its own margin, as behind the tree.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(HSU_MEMORY_HOLD_MARGIN) - $::env(HSU_HOLD_MARGIN)}] $memory_clock_pins
repair_timing -hold -setup_margin $::env(HSU_SETUP_MARGIN) -hold_margin $::env(HSU_HOLD_MARGIN)
unset_clock_uncertainty -hold $memory_clock_pins
repair_design
detailed_placement
check_placement

# Drop the wires of every net on a new, resized or moved cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "routed repair: $changed cells new, resized or moved"

# Route them again, then repair the antennas that the new wires break
global_route -end_incremental
set route_options [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
