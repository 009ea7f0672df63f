# After detailed routing

# Repair on extracted wires
# Repair setup and hold once more on the extracted routes, with the margins of the earlier repairs,
# and route the changed nets again. Global route with the extraction rules still read some lane
# word-select paths 0.54 ns better than extraction, where small gates drive 400 um of wire, and
# setup then ended anywhere from 0 to 0.64 ns over runs that differ only in placement.
set block [ord::get_db_block]
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Record cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair and legalize
# Keep buffers and pin order, since only the nets of changed cells are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(HSU_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -setup_margin $::env(HSU_SETUP_MARGIN) -hold_margin $::env(HSU_HOLD_MARGIN)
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
