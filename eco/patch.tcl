# Functional ECO of release 1.3

source [file join [file dirname [info script]] round.tcl]
source [file join [file dirname [info script]] fill_timing.tcl]
set ::eco_allow_removed 1
eco_start

# Time the start with its own fill
if {[info exists ::env(ECO_FILL_SHAPES)]} {
  eco_fill_parasitics $::env(ECO_FILL_SHAPES)
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Find a net by the name that the netlist gives it
proc patch_net {name {create 0}} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {!$create} {
    error "patch: no net $name in the database"
  }
  return [odb::dbNet_create $block [patch_escape $name]]
}

# New names take the database's escaped brackets, as the netlist's names do there
proc patch_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: no cell $name in the database"
}

# Drop a net's routing, so that the router draws it again
set patch_dropped {}
proc patch_drop {net} {
  global patch_dropped
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set patch_dropped [$net getName] 1
}

# Connect a pin, past the clock tree's do-not-touch mark where the pin is a clock sink
proc patch_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    patch_drop $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  patch_drop $net
}

proc patch_by_name {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc patch_synchronizer {inst} {
  return [regexp {^u_reset\.|_sync\.} [$inst getName]]
}

# Pick the scan neighbours of the new registers
# New registers join a chain of the ungated core clock between two neighbouring registers of it, the
# nearest pair to the anchor register, and take the first register's leaf clock and scan enable.
# Synchronizer registers are passed over, since a first stage must drive its second stage alone.
# The leaf clock and the scan enable each take two more loads within the Liberty's fanout of 8.
set patch_room 7
set anchor [patch_inst $::env(PATCH_ANCHOR)]
lassign [$anchor getLocation] anchor_x anchor_y
set best {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  set output [$inst findITerm Q]
  if {$clock eq "NULL" || $output eq "NULL" || [$inst findITerm SCD] eq "NULL" || [patch_synchronizer $inst]} {
    continue
  }
  if {[$clock getNet] eq "NULL" || ![string match *_core_clk [[$clock getNet] getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      continue
    }
    set next [$load getInst]
    if {[patch_synchronizer $next]} {
      continue
    }
    set next_clock [[$next findITerm CLK] getNet]
    if {$next_clock eq "NULL" || ![string match *_core_clk [$next_clock getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $load]
    }
  }
}
if {$best eq ""} {
  error "patch: no chain of the core clock found"
}
lassign $best distance chain_before chain_after
set chain_net [[$chain_before findITerm Q] getNet]

# Pick the nearest leaf clock and scan enable net with room for two more loads
proc patch_nearest_net {inst pin pattern room} {
  lassign [$inst getLocation] x0 y0
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]] || [llength [$net getITerms]] > $room} {
      continue
    }
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        incr loads
      }
    }
    if {$driver eq "" || !$loads} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "patch: no net $pattern with room for two more $pin pins"
  }
  return [lindex $best 1]
}
set chain_clock [patch_nearest_net $chain_before CLK *_core_clk $patch_room]
set chain_enable [patch_nearest_net $chain_before SCE scan_en* $patch_room]
puts "patch: new registers join the chain after [$chain_before getName], before [[$chain_after getInst] getName],\
  [expr {$distance / $units}] um from the anchor, on [$chain_clock getName] and [$chain_enable getName]"

# Apply the patch
set added {}
set registers {}
set reconnected {}
set channel [open $::env(PATCH_LIST)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name master pin net_name
  switch $kind {
    cell - register {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "patch: no master $master"
      }
      set inst [odb::dbInst_create $block $cell [patch_escape $name]]
      if {$inst eq "NULL"} {
        error "patch: cell $name could not be made"
      }
      lappend added $inst
      if {$kind eq "register"} {
        lappend registers $inst
      }
    }
    pin {
      patch_connect [[patch_inst $name] findITerm $pin] [patch_net $net_name 1]
    }
    clock {
      patch_connect [[patch_inst $name] findITerm $pin] $chain_clock
    }
    connect {
      set inst [patch_inst $name]
      set iterm [$inst findITerm $pin]
      lappend reconnected [list $name $pin [[$iterm getNet] getName] $net_name]
      patch_connect $iterm [patch_net $net_name]
    }
    default {
      error "patch: unknown line $line"
    }
  }
}
close $channel

# Stitch the new registers into the chain
set previous $chain_net
foreach inst [lsort -command patch_by_name $registers] {
  patch_connect [$inst findITerm SCD] $previous
  patch_connect [$inst findITerm SCE] $chain_enable
  set previous [[$inst findITerm Q] getNet]
}
if {[llength $registers]} {
  lappend reconnected [list [[$chain_after getInst] getName] SCD [$chain_net getName] [$previous getName]]
  patch_connect $chain_after $previous
}

# Sweep the cells that drive nothing now
# Registers, memories and clock gates stay. A buffer of a reset or enable tree, which the flow marks
# dont-touch, goes too once every register it fed has lost that clear.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} {
      continue
    }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set marked {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        patch_drop $net
        if {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend marked $net
        }
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $marked {
      $net setDoNotTouch 1
    }
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $added] cells added, [llength $reconnected] pins reconnected, [llength $removed] cells swept"
foreach entry $removed {
  puts "patch: swept [join $entry { }]"
}

# Place each new cell beside the drivers of its inputs
# A new gate on an existing net then adds only a short stub to it, since such nets may lie on the
# unit's worst paths, and the gate's own net carries the distance. A cell whose inputs are all new
# stands at the middle of its loads, placed from the registers back. New registers and tie cells
# stand beside the register that they follow or feed.
lassign [$chain_before getLocation] chain_x chain_y
set placed [dict create]
proc patch_middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    if {[dict exists $placed $inst]} {
      continue
    }
    if {$inst in $registers} {
      dict set placed $inst [list $chain_x $chain_y]
      continue
    }
    set sources {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ni $added} {
          lappend sources [[$other getInst] getLocation]
        }
      }
    }
    if {[llength $sources]} {
      dict set placed $inst [patch_middle $sources]
      continue
    }
    set loads {}
    set waiting 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$other isInputSignal]} {
          continue
        }
        if {$neighbour ni $added} {
          lappend loads [$neighbour getLocation]
        } elseif {[dict exists $placed $neighbour]} {
          lappend loads [dict get $placed $neighbour]
        } else {
          set waiting 1
        }
      }
    }
    if {$waiting && $pass < 5} {
      continue
    }
    if {![llength $loads]} {
      error "patch: [$inst getName] has no placed neighbour"
    }
    dict set placed $inst [patch_middle $loads]
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# Buffer the long nets of new gates
# A new gate stands beside the drivers of its inputs, so its own net may cross the unit to the
# register that it feeds. A net of over 150 um gets an sg13g2_buf_4 after its gate.
set buffered 0
foreach inst $added {
  if {$inst in $registers} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$length > 150 && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name eco_h1_drive -net_name eco_h1_drive_net
      puts "patch: [$net getName] of [$inst getName] spans [format %.0f $length] um, buffered"
      incr buffered
    }
  }
}
puts "patch: $buffered long nets of new gates buffered"

# Size and buffer the new nets alone
# Every cell and net that the patch did not make is marked do-not-touch for the repair, and gets its
# mark back after it, so that the repair can only size the new cells and buffer their nets.
set marked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
repair_design
foreach inst $marked {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}

# Write the patch's own lists
set channel [open [file join $eco_dir patch_changes.tsv] w]
puts $channel "kind\tinstance\tdetail"
foreach inst $added {
  puts $channel "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $channel "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach entry $reconnected {
  lassign $entry name pin old new
  puts $channel "reconnected\t$name\t$pin: $old -> $new"
}
close $channel
puts "patch: wires of [dict size $patch_dropped] nets dropped"

# Put back any start cell that the repair shifted
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_start_cells $name]} {
    continue
  }
  set start [lrange [dict get $eco_start_cells $name] 1 2]
  if {[$inst getLocation] ne $start} {
    puts "patch: [$inst getName] put back from [$inst getLocation] to $start"
    $inst setLocation {*}$start
    incr restored
  }
}
puts "patch: $restored start cells put back"

eco_finish $::env(PATCH_SETUP_GUARD)
