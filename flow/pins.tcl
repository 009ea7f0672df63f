# Pin constraints

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]

# Bit names of a bus
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Raster pins at the bank channels
# Only the channels are open below Metal5 in the memory column. Beat slice k is written to banks
# k and k + 4, so its lower half enters channel k and its upper half channel k + 4.
source [file join [file dirname [info script]] memories.tcl]
set pairs [hsu_memory_pairs $block]
set clearance 3.0
for {set bank 0} {$bank < 8} {incr bank} {
  set slice [expr {$bank % 4}]
  set first [expr {64 * $slice + ($bank < 4 ? 0 : 32)}]
  set names [bits ras_tdata $first [expr {$first + 31}]]
  if {$bank == 3} {
    lappend names ras_tvalid ras_tready
  } elseif {$bank == 4} {
    lappend names ras_tuser ras_tlast
  }
  lassign [hsu_channel $block $pairs $bank] bottom top
  set_io_pin_constraint -pin_names $names -region \
    [format "left:%.2f-%.2f" [expr {$bottom + $clearance}] [expr {$top - $clearance}]]
}

# Head ports in lane order
# Each lane's port is one group within its lane's band, found from the fences of the floorplan.
set lanes 32
for {set lane 0} {$lane < $lanes} {incr lane} {
  set box [lindex [[$block findRegion lane_$lane] getBoundaries] 0]
  set lane_bottom($lane) [expr {[$box yMin] / $dbu}]
  set lane_top($lane) [expr {[$box yMax] / $dbu}]
  set names [list "hd_valid\[$lane\]" "hd_ready\[$lane\]" "hd_bar\[$lane\]"]
  set names [concat $names [bits hd_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
  set_io_pin_constraint -pin_names $names -group -order -region \
    [format "right:%.2f-%.2f" $lane_bottom($lane) $lane_top($lane)]
}

# Fire triggers between lanes 15 and 16
set middle [expr {($lane_top(15) + $lane_bottom(16)) / 2}]
set_io_pin_constraint -pin_names {hd_fire[0] hd_fire[1]} -region \
  [format "right:%.2f-%.2f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# Register port below the crossbar strip
set memory_width [expr {[[[lindex [lindex [dict get $pairs 0] 0] 1] getMaster] getWidth] / $dbu}]
set strip_left [expr {[$core xMin] / $dbu + $memory_width}]
set names [concat reg_req reg_we reg_ack [bits reg_addr 0 9] [bits reg_wdata 0 31] [bits reg_rdata 0 31]]
set_io_pin_constraint -pin_names $names -region \
  [format "bottom:%.2f-%.2f" [expr {$strip_left + 20.0}] [expr {$strip_left + 520.0}]]

# Clocks, resets and test controls
set center [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n reg_clk reg_rst_n scan_en test_mode} -region \
  [format "bottom:%.2f-%.2f" [expr {$center - 40.0}] [expr {$center + 40.0}]]

# Scan ports near their chains
set_io_pin_constraint -pin_names [concat [bits scan_in 0 15] [bits scan_out 0 15]] -region bottom:*
