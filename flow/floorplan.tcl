# Memory column, keep-outs and lane fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Memory pairs
source [file join [file dirname [info script]] memories.tcl]
set pairs [hsu_memory_pairs $block]
set memory_master [[lindex [lindex [dict get $pairs 0] 0] 1] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
if {[dict size $pairs] != 10} {
  utl::error FLW 3 "found [dict size $pairs] memory pairs, expected 10"
}

# Channel height
# Give the channels all the height that the column leaves, at least 60 um, so that no cells are
# stranded north of the column. Every signal of a pair runs east along its channel on Metal3 and
# Metal5 alone. When the column does not fit, the tile pairs go to the crossbar strip.
# Pairs stand 4 um apart, just the two memories' keep-outs, since the channel mouths bind global
# routing. With 8 um gaps it overflowed by 1 to 5 tracks where a channel's wires leave it at the
# column's east edge, and 4 um gaps give each channel 3.6 um more.
set gap 4.0
set core_height [expr {$core_top - $core_bottom}]
set column_order {T0 T1 0 1 2 3 4 5 6 7}
set tile_column {}
set channel [expr {($core_height - 20 * $memory_height - 9 * $gap) / 10}]
if {$channel < 60.0} {
  set column_order {0 1 2 3 4 5 6 7}
  set tile_column {T0 T1}
  set channel [expr {($core_height - 16 * $memory_height - 7 * $gap) / 8}]
}
if {$channel < 60.0} {
  utl::error FLW 5 [format "a core %.1f um tall leaves channels of %.1f um" $core_height $channel]
}
set channel [expr {floor($channel * 100) / 100}]
set pair_height [expr {2 * $memory_height + $channel}]
puts [format "floorplan: memory column %.1f um tall in a core %.1f um tall, channels %.2f um" \
  [expr {[llength $column_order] * ($pair_height + $gap) - $gap}] $core_height $channel]

# Place a pair, the lower memory flipped so that both face the channel
proc place_pair {pairs pair x y memory_height channel} {
  foreach entry [lsort -index 0 [dict get $pairs $pair]] {
    lassign $entry side inst
    if {$side == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $memory_height + $channel}]] \
        -orientation R0 -exact
    }
  }
}

# Column flush with the west core edge, south to north
set y $core_bottom
foreach pair $column_order {
  place_pair $pairs $pair $core_left $y $memory_height $channel
  set channel_bottom($pair) [expr {$y + $memory_height}]
  set y [expr {$y + $pair_height + $gap}]
}

# N-well clearance at the channel edges
# The rows alternate R0 (n-well at the top) and MX (n-well at the bottom) from the core's bottom,
# and the row cut leaves the first row of a channel 2 to 5.8 um from the memory edge. Where that
# row's n-well faces the memory at under 2.5 um, the kit's NW.b1 rule (1.8 um of p-well between
# n-wells on different nets) failed at sign-off (one marker at 2.00 um; none at 2.64 and 2.72).
# Move such a lower memory down into the gap below its pair by what it lacks, and its upper memory
# with it, so that every channel keeps the same height. An upper memory that lacks clearance moves
# up alone.
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set clearance 2.5
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {expr {[[$row getBBox] yMin] / double($dbu)}}]]
set row_orient [dict create]
foreach row [$block getRows] {
  set index [expr {round(([[$row getBBox] yMin] / double($dbu) - $row_origin) / $row_height)}]
  dict set row_orient $index [$row getOrient]
}
proc row_orientation {row_orient index} {
  if {![dict exists $row_orient $index]} {
    utl::error FLW 9 "no row $index beside the memory column"
  }
  return [dict get $row_orient $index]
}
foreach pair $column_order {
  set entries [lsort -index 0 [dict get $pairs $pair]]
  foreach entry $entries {
    lassign $entry side inst
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    if {$side == 0} {
      # Lower memory: the first row above its top edge faces it with its n-well when in MX
      set edge [expr {[$box yMax] / double($dbu)}]
      set index [expr {int(ceil(($edge + $halo - $row_origin) / $row_height - 1e-6))}]
      set distance [expr {$row_origin + $index * $row_height - $edge}]
      set facing [expr {[row_orientation $row_orient $index] eq "MX"}]
      set shift [expr {-($clearance - $distance)}]
    } else {
      # Upper memory: the first row below its bottom edge faces it with its n-well when in R0
      set edge [expr {[$box yMin] / double($dbu)}]
      set index [expr {int(floor(($edge - $halo - $row_origin) / $row_height + 1e-6)) - 1}]
      set distance [expr {$edge - ($row_origin + ($index + 1) * $row_height)}]
      set facing [expr {[row_orientation $row_orient $index] eq "R0"}]
      set shift [expr {$clearance - $distance}]
    }
    if {!$facing || $distance >= $clearance} {
      continue
    }
    set shift [expr {($shift < 0 ? floor($shift * 100) : ceil($shift * 100)) / 100.0}]
    set y [expr {[$box yMin] / double($dbu) + $shift}]
    if {$y < $core_bottom || $y + $memory_height > $core_top} {
      utl::error FLW 8 [format "memory [$inst getName] needs %.2f um of n-well clearance but meets the core edge" \
        $shift]
    }
    set moved [list $inst]
    if {$side == 0} {
      lappend moved [lindex [lindex $entries 1] 1]
    }
    foreach memory $moved {
      set y [expr {[[$memory getBBox] yMin] / double($dbu) + $shift}]
      $memory setPlacementStatus PLACED
      place_macro -macro_name [$memory getName] -location [list $x $y] -orientation [$memory getOrient] -exact
    }
    puts [format "floorplan: [$inst getName] moved %+.2f um with [llength $moved] memories, its channel's first row was %.2f um away with its n-well facing" \
      $shift $distance]
  }
}

# Tile pairs in the crossbar strip
set keepout 2.0
set strip_left [expr {$core_left + $memory_width + $keepout}]
set y $core_bottom
foreach pair $tile_column {
  place_pair $pairs $pair [expr {$strip_left + $keepout}] $y $memory_height $channel
  set channel_bottom($pair) [expr {$y + $memory_height}]
  set y [expr {$y + $pair_height + $gap}]
}

# Keep-outs round the memories
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin] / double($dbu) - $keepout, $core_left)}]
  set bottom [expr {max([$box yMin] / double($dbu) - $keepout, $core_bottom)}]
  set right [expr {min([$box xMax] / double($dbu) + $keepout, $core_right)}]
  set top [expr {min([$box yMax] / double($dbu) + $keepout, $core_top)}]
  create_blockage -region [list $left $bottom $right $top]
}

# Gaps between pairs closed
foreach pair [concat $column_order $tile_column] {
  set top [expr {$channel_bottom($pair) + $channel + $memory_height}]
  if {$top + $gap < $core_top - 1.0} {
    set x [expr {$pair in $tile_column ? $strip_left + $keepout : $core_left}]
    create_blockage -region [list $x $top [expr {$x + $memory_width}] [expr {$top + $gap}]]
  }
}

# West margin closed to vertical routes
# Block Metal2 and Metal4 between the die edge and each memory, or raster wires run up the 5-um
# margin from channel to channel and overflow it. They then leave their channels eastward.
foreach pair $column_order {
  foreach entry [dict get $pairs $pair] {
    set box [[lindex $entry 1] getBBox]
    foreach layer {Metal2 Metal4} {
      odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
        0 [$box yMin] [$box xMin] [$box yMax]
    }
  }
}

# Logic feeding a set of cells, back to registers, clock gates, memories and ports
proc feeding_logic {cells} {
  set seen [dict create]
  foreach inst $cells {
    dict set seen $inst 1
  }
  set logic {}
  set queue $cells
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $seen $source]} {
          continue
        }
        dict set seen $source 1
        if {[is_logic $source]} {
          lappend logic $source
          lappend queue $source
        }
      }
    }
  }
  return $logic
}

# Tell logic from registers, clock gates and memories
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]}]
}

# Lane fences
# Fence each lane with its bank select into a band east of the column, lane 0 at the south, so that
# the select sits in the crossbar strip at its lane's height. A fence holds the registers and clock
# gates of both and the logic that feeds them alone. The placer keeps all other cells out of a region
# and legalizes repair buffers outside it, so the bands leave corridors of 12 um between them and
# 100 um along the column for the channel mouths and the bank-bus repeaters. The register file, the
# mask unit and line setup keep the south end.
set lanes 32
set corridor 12.0
set east_left [expr {$strip_left + 100.0}]
set east_width [expr {$core_right - $east_left}]
set lane_cells [dict create]
set south_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set kept [expr {![$master isBlock] && ([$master isSequential] || [string match sg13g2_*lgcp* [$master getName]])}]
  if {[regexp {^u_readout\.(lanes|u_xbar\.[a-z_]*select)\\?\[(\d+)\\?\]\.} $name -> kind lane]} {
    if {$kept} {
      dict lappend lane_cells $lane $inst
    }
  } elseif {$kept && [regexp {^u_(regs|mask|readout\.u_(setup|control|fire))\.} $name]} {
    set south_area [expr {$south_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[dict size $lane_cells] != $lanes} {
  utl::error FLW 4 "found [dict size $lane_cells] lanes, expected $lanes"
}

# Logic that two lanes share stays free
set owners [dict create]
dict for {lane cells} $lane_cells {
  foreach inst [feeding_logic $cells] {
    dict lappend owners $inst $lane
  }
}
dict for {inst owning} $owners {
  if {[llength $owning] == 1} {
    dict lappend lane_cells [lindex $owning 0] $inst
  }
}

# South end and lane bands
# Reserve twice the south units' register area at half density, and the tile pairs when they
# stand in the strip.
set south_top [expr {$core_bottom + ceil(2 * $south_area / ($east_width * 0.5))}]
foreach pair $tile_column {
  set south_top [expr {max($south_top, $channel_bottom($pair) + $channel + $memory_height + $gap)}]
}
set band [expr {($core_top - $south_top) / $lanes}]

# Regions and groups
set largest 0.0
dict for {lane cells} $lane_cells {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set largest [expr {max($largest, $area)}]
  set bottom [expr {$south_top + $lane * $band + $corridor / 2}]
  set top [expr {$bottom + $band - $corridor}]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr {round($east_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $cells {
    $group addInst $inst
  }
}
puts [format "floorplan: south units below %.1f um, lane bands %.1f um, lanes of up to %.0f um2 at %.0f%% of their band" \
  $south_top $band $largest [expr {100 * $largest / ($east_width * ($band - $corridor))}]]
