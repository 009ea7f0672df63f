# Repeaters out of the channels

# Move each buffer, inverter and delay cell that stands in a channel without a load in it to the
# channel's mouth at the same height. The repairs put the first repeater of a long run where its
# shortest tree branches, which for the raster runs lies in the channel of the near pair, so the
# run to the far pair entered that channel's exit and left it again.
# Channel that holds a point, or -1
proc channel_of {channels x y {margin 0}} {
  set index 0
  foreach {bottom top right} $channels {
    if {$x < $right && $y >= $bottom - $margin && $y <= $top + $margin} {
      return $index
    }
    incr index
  }
  return -1
}

# Clear the channels
proc hsu_clear_channels {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set pairs [hsu_memory_pairs $block]
  set channels {}
  dict for {pair entries} $pairs {
    lassign [hsu_channel $block $pairs $pair] bottom top
    set right [expr {[[[lindex [lindex $entries 0] 1] getBBox] xMax] / $dbu}]
    lappend channels [expr {round($bottom * $dbu)}] [expr {round($top * $dbu)}] [expr {round($right * $dbu)}]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match clk* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set channel [channel_of $channels $x $y]
    if {$channel < 0} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [string match clknet* [$net getName]]} {
      continue
    }
    set inside 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found load_x load_y
        if {$found && [channel_of $channels $load_x $load_y [expr {round(5.0 * $dbu)}]] == $channel} {
          set inside 1
          break
        }
      } else {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {[channel_of $channels $load_x $load_y] == $channel} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      $inst setLocation [expr {[lindex $channels [expr {3 * $channel + 2}]] + round(3.0 * $dbu)}] $y
      incr moved
    }
  }
  puts "channels: moved $moved repeaters without a load in their channel to its mouth"
}
