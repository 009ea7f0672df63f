# Floorplan and scan check

# Inputs named in the environment
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(HSU_DEF)
set netlist_file $::env(HSU_NETLIST)
set config_file [expr {[info exists ::env(HSU_FLOW_CONFIG)] ? $::env(HSU_FLOW_CONFIG) : "$flow_dir/config.mk"}]
puts "check: $def_file"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# One line for each check
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "check: pass $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

# Database units to microns
proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Outline
set ratio [expr {$die_height / $die_width}]
verdict outline [expr {abs($ratio - 1.5) < 0.001 && $die_width * $die_height < 7e6}] \
  [format "die %.2f x %.2f um, %.4f mm2, height/width %.4f" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] $ratio]

# Utilization
# Count the synthesized cells, each flop as its scan flop, and the memories over the core.
set cell_area 0.0
set source [open $netlist_file]
while {[gets $source line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  set scan [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    set master [$db findMaster $name]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $source
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - 56.0) <= 0.5}] \
  [format "%.2f%% of a %.0f um2 core (target 56%%)" $utilization $core_area]

# Memory pairs
# Each pair has its lower memory in MX and its upper one in R0, across a channel of 60 um or more.
source $flow_dir/memories.tcl
set pairs [hsu_memory_pairs $block]
set order {}
dict for {pair entries} $pairs {
  lappend order [list $pair [microns [[[lindex [lindex $entries 0] 1] getBBox] yMin]]]
}
set column {}
set tiles_moved 0
foreach entry [lsort -real -index 1 $order] {
  set pair [lindex $entry 0]
  set boxes [dict create]
  foreach member [dict get $pairs $pair] {
    lassign $member side inst
    dict set boxes $side $inst
  }
  set lower [dict get $boxes 0]
  set upper [dict get $boxes 1]
  set x [microns [[$lower getBBox] xMin]]
  if {[string match T* $pair] && abs($x - $core_left) > 0.01} {
    set tiles_moved 1
  } else {
    lappend column $pair
  }
  set channel [expr {[microns [[$upper getBBox] yMin]] - [microns [[$lower getBBox] yMax]]}]
  lappend pair_channels [format %.2f $channel]
  set fixed [expr {[$lower getPlacementStatus] in {FIRM LOCKED COVER} && [$upper getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict memory_pair_$pair [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $channel >= 60.0 \
    && abs([microns [[$upper getBBox] xMin]] - $x) < 0.01 && $fixed}] \
    [format "x %.2f, lower %s, upper %s, channel %.2f um, %s" $x [$lower getOrient] [$upper getOrient] $channel \
    [$lower getPlacementStatus]]
}
# Memories where the base layout has them
# A timing ECO must leave every memory at its place and orientation in the base layout's DEF.
if {[info exists ::env(HSU_BASE_DEF)]} {
  set memory_masters [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memory_masters [[$inst getMaster] getName] 1
    }
  }
  set base_places [dict create]
  set channel [open $::env(HSU_BASE_DEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient] \
        && [dict exists $memory_masters $master]} {
      dict set base_places $name [list $x $y $orient]
    }
  }
  close $channel
  set moved {}
  set memories 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr memories
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [string map {R180 S R0 N MX FS MY FN} [$inst getOrient]]]
    if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} {
      lappend moved $name
    }
  }
  verdict memories_as_base [expr {[llength $moved] == 0 && $memories == [dict size $base_places] && $memories > 0}] \
    "$memories memories, [dict size $base_places] in the base layout, [llength $moved] moved or turned[expr {[llength $moved] ? ": [lindex $moved 0]" : ""}]"
}

# Column order, west edge and gaps
set expected [expr {$tiles_moved ? {0 1 2 3 4 5 6 7} : {T0 T1 0 1 2 3 4 5 6 7}}]
set flush 1
set gaps {}
foreach pair $column {
  set lower [lindex [lindex [lsort -index 0 [dict get $pairs $pair]] 0] 1]
  if {abs([microns [[$lower getBBox] xMin]] - $core_left) > 0.01} {
    set flush 0
  }
}
for {set i 1} {$i < [llength $column]} {incr i} {
  set below [lindex [lindex [lsort -index 0 [dict get $pairs [lindex $column [expr {$i - 1}]]]] 1] 1]
  set above [lindex [lindex [lsort -index 0 [dict get $pairs [lindex $column $i]]] 0] 1]
  lappend gaps [format %.2f [expr {[microns [[$above getBBox] yMin]] - [microns [[$below getBBox] yMax]]}]]
}
set gaps_ok [expr {[llength $gaps] == 0 || ([tcl::mathfunc::min {*}$gaps] >= 3.5 && [tcl::mathfunc::max {*}$gaps] <= 4.5)}]
verdict memory_column [expr {$column eq $expected && $flush && $gaps_ok}] \
  "south to north $column, flush with the west core edge: $flush, gaps $gaps um"

# Channels of equal height
verdict channel_heights [expr {[tcl::mathfunc::max {*}$pair_channels] - [tcl::mathfunc::min {*}$pair_channels] < 0.01}] \
  "channels [lsort -unique $pair_channels] um"

# Keep-outs
# No cell lies within 2 um of a memory, and none in the column outside a channel.
set keepout [expr {round(2.0 * $dbu) - 1}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getBBox]
  }
}
set column_right [tcl::mathfunc::max {*}[lmap memory $memories {expr {[$memory xMin] == [$core xMin] ? [$memory xMax] : 0}}]]
set open_bands {}
foreach pair $column {
  lassign [hsu_channel $block $pairs $pair] bottom top
  lappend open_bands [expr {round($bottom * $dbu) + $keepout}] [expr {round($top * $dbu) - $keepout}]
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach memory $memories {
    if {[$box xMax] > [$memory xMin] - $keepout && [$box xMin] < [$memory xMax] + $keepout \
      && [$box yMax] > [$memory yMin] - $keepout && [$box yMin] < [$memory yMax] + $keepout} {
      set inside 1
    }
  }
  if {[$box xMin] < $column_right && [$box xMax] > [$core xMin]} {
    set in_band 0
    foreach {bottom top} $open_bands {
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        set in_band 1
      }
    }
    if {!$in_band} {
      set inside 1
    }
  }
  if {$inside} {
    lappend intruders [$inst getName]
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within 2 um of a memory or between pairs[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# N-well clearance at memory edges
# A row whose n-well faces a memory edge (MX above it, R0 below it) stands 2.5 um or more from it,
# as the floorplan leaves it; at 2.00 um the kit's NW.b1 rule failed at sign-off.
set close_rows {}
foreach memory $memories {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$memory xMin] || [$box xMin] >= [$memory xMax]} {
      continue
    }
    set above [microns [expr {[$box yMin] - [$memory yMax]}]]
    set below [microns [expr {[$memory yMin] - [$box yMax]}]]
    if {($above >= 0 && $above < 2.5 - 1e-6 && [$row getOrient] eq "MX") \
      || ($below >= 0 && $below < 2.5 - 1e-6 && [$row getOrient] eq "R0")} {
      lappend close_rows [format "%s %s at %.2f um" [$row getName] [$row getOrient] [expr {max($above, $below)}]]
    }
  }
}
verdict nwell_clearance [expr {[llength $close_rows] == 0}] \
  "[llength $close_rows] rows with their n-well under 2.5 um from a memory edge[expr {[llength $close_rows] ? ", such as [lindex $close_rows 0]" : ""}]"

# Pin sides and lane order
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return [lindex $boxes 0]
}
set channels {}
foreach pair {0 1 2 3 4 5 6 7} {
  lappend channels [hsu_channel $block $pairs $pair]
}
set misplaced {}
set top_layer_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    set top_layer_ok 0
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$x < 1.0 ? "west" : ($x > $die_width - 1.0 ? "east" : ($y < 1.0 ? "south" : ($y > $die_height - 1.0 ? "north" : "inside")))}]
  if {[string match ras_* $name]} {
    set in_channel 0
    foreach channel $channels {
      if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
        set in_channel 1
      }
    }
    if {$side ne "west" || !$in_channel} {
      lappend misplaced "$name ($side, y $y)"
    }
  } elseif {[regexp {^hd_(valid|ready|bar)\[(\d+)\]$} $name -> kind lane] || [regexp {^hd_data\[(\d+)\]$} $name -> bit]} {
    if {[info exists bit]} {
      set lane [expr {$bit / 16}]
      unset bit
    }
    dict lappend lane_heights $lane $y
    if {$side ne "east"} {
      lappend misplaced "$name ($side)"
    }
  } elseif {[string match hd_fire* $name]} {
    dict set fire_heights $name $y
    if {$side ne "east"} {
      lappend misplaced "$name ($side)"
    }
  } elseif {$side ne "south"} {
    lappend misplaced "$name ($side)"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or place[expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 3]" : ""}]"
set lane_order 1
for {set lane 1} {$lane < 32} {incr lane} {
  if {[tcl::mathfunc::min {*}[dict get $lane_heights $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_heights [expr {$lane - 1}]]]} {
    set lane_order 0
  }
}
set fire_low [tcl::mathfunc::min {*}[dict get $lane_heights 15]]
set fire_high [tcl::mathfunc::max {*}[dict get $lane_heights 16]]
dict for {name y} $fire_heights {
  if {$y < $fire_low || $y > $fire_high} {
    set lane_order 0
  }
}
verdict lane_order $lane_order \
  "each lane's 19 head port pins together, lane 0 south to lane 31 north, hd_fire between lanes 15 and 16"

# Routing layers
set settings [read [open $config_file]]
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> lowest
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> highest
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict routing_layers [expr {$top_layer_ok && $lowest in $layers && $highest in $layers}] \
  "signals on $lowest to $highest, every pin on Metal1 to Metal5"

# Scan chains
# Follow each chain from scan_in[i] through SCD and Q to scan_out[i], across buffers, hold delay
# cells and inverter pairs.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc scan_successors {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    lassign [lrange $queue end-1 end] net inverted
    set queue [lrange $queue 0 end-2]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend found [$bterm getName]
      }
    }
    foreach load [driven_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "SCD" && !$inverted} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      }
    }
  }
  return $found
}
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_report {}
set chains_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set successors [scan_successors $net]
    if {[llength $successors] != 1} {
      set end $successors
      break
    }
    set next [lindex $successors 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    lappend domains [clock_root [[$next findITerm CLK] getNet]]
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  set domain [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
  if {$end ne "scan_out\[$chain\]" || $length == 0 || $domains ne $domain || [string match *stage1* $last]} {
    set chains_ok 0
    lappend chain_report "chain $chain: $length flops, domains $domains, ends at '$end' after $last"
  }
  incr chained $length
}
verdict scan_chains [expr {$chains_ok && $chained == $scan_flops}] \
  "16 chains hold $chained of $scan_flops scan flops, 0 to 14 on core_clk, 15 on reg_clk[expr {[llength $chain_report] ? "; [lindex $chain_report 0]" : ""}]"

# Scan enable tree
# Every SCE pin of a flop or clock gate hangs on scan_en through buffers and inverter pairs, with
# no more than eight loads on any net of the tree.
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set queue [list [[$block findBTerm scan_en] getNet] 0]
set enables 0
set widest 0
while {[llength $queue] > 0} {
  lassign [lrange $queue end-1 end] net inverted
  set queue [lrange $queue 0 end-2]
  set loads [driven_loads $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach load $loads {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend queue [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    } elseif {[[$load getMTerm] getName] eq "SCE" && !$inverted} {
      incr enables
    }
  }
}
verdict scan_enable [expr {$enables == $scan_flops + $gates && $widest <= 8}] \
  "$enables of [expr {$scan_flops + $gates}] enable pins of flops and clock gates, widest net of the tree $widest loads"

# Result
if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
