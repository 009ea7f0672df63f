# Channel cells by hand

# Place each pair's own cells in its channel, under the memory pins that they serve, and fix them
# for the timing-driven placement, which keeps every other cell out of the channels. A pair's own
# cells are those on a net to the memory pins of that pair alone (address and write-data
# registers, the half select, ties), and the cells behind the half select up to the capture
# register. The launch registers stay at the channel mouth.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] memories.tcl]
set pairs [hsu_memory_pairs $block]

# Pair of each memory
set memory_pair [dict create]
dict for {pair entries} $pairs {
  foreach entry $entries {
    dict set memory_pair [[lindex $entry 1] getName] $pair
  }
}

# Cells on nets to one pair's memory pins, with the mean x of those pins
set owner [dict create]
set pin_x [dict create]
dict for {pair entries} $pairs {
  foreach entry $entries {
    set memory [lindex $entry 1]
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set cells {}
      set net_pairs {}
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend net_pairs [dict get $memory_pair [$inst getName]]
        } else {
          lappend cells $inst
        }
      }
      if {[llength [lsort -unique $net_pairs]] != 1 || [llength $cells] > 16} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach inst $cells {
        dict lappend owner $inst $pair
        dict lappend pin_x $inst [expr {$x / $dbu}]
      }
    }
  }
}

# Cells behind the half select, up to the capture register
set followers {}
dict for {inst owning} $owner {
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  set queue [list $inst 0]
  while {[llength $queue] > 0} {
    lassign [lrange $queue 0 1] driver depth
    set queue [lrange $queue 2 end]
    set output [$driver getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getITermCount] > 3} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [dict exists $owner $cell] || [[$cell getMaster] isBlock]
          || [string match *launch* [$cell getName]]} {
        continue
      }
      lappend followers $cell [lindex $owning 0] [lindex [dict get $pin_x $inst] 0]
      if {![[$cell getMaster] isSequential] && $depth < 3} {
        lappend queue $cell [expr {$depth + 1}]
      }
    }
  }
}
foreach {cell pair x} $followers {
  if {![dict exists $owner $cell]} {
    dict set owner $cell $pair
    dict set pin_x $cell $x
  }
}

# Place and fix them in the middle of their channel
set placed 0
set shared 0
dict for {inst owning} $owner {
  if {[llength [lsort -unique $owning]] != 1 || [string match *launch* [$inst getName]]} {
    incr shared
    continue
  }
  lassign [hsu_channel $block $pairs [lindex $owning 0]] bottom top
  set xs [dict get $pin_x $inst]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set master [$inst getMaster]
  set y [expr {($bottom + $top) / 2}]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "channels: placed $placed cells of the pairs in their channels, $shared shared cells left free"

# Ties of the channel cells
# Place each tie cell whose loads all stand in the channels beside its loads and fix it too. Left
# free, the ties stood at the mouths, and once the repair let one tie serve its neighbours' loads,
# each drove up to eight flops across a channel's exit.
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[$load getPlacementStatus] ne "FIRM" || [[$load getMaster] isBlock]} {
      set xs {}
      break
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [lindex $ys 0]
  $inst setPlacementStatus FIRM
  incr ties
}
puts "channels: placed $ties ties beside their channel loads"

