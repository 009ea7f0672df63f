# Raster runs spread east

# Move the repeaters of each raster run out of the 100 um strip along the column to an x of their
# own between 110 and 485 um east of it, by bit. The repairs put them against the column, where
# the 256 runs then filled the vertical tracks at every channel corner while the lanes had room.

# Raster bit whose register drives a net through repeaters, or -1
proc hsu_raster_root {net} {
  for {set hops 0} {$hops < 40} {incr hops} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      return -1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      if {[regexp {^u_ras\.write_data\\?\[(\d+)\\?\]} [$driver getName] -> bit] && [[$driver getMaster] isSequential]} {
        return $bit
      }
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

# Spread the repeaters
proc hsu_spread_raster_runs {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set pairs [hsu_memory_pairs $block]
  set column_right [expr {[[[lindex [lindex [dict get $pairs 0] 0] 1] getBBox] xMax] / $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $column_right * $dbu || $x > ($column_right + 100.0) * $dbu} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set bit [hsu_raster_root [$input getNet]]
    if {$bit < 0} {
      continue
    }
    $inst setLocation [expr {round(($column_right + 110.0 + 25.0 * ($bit % 16)) * $dbu)}] $y
    incr moved
  }
  puts "raster: moved $moved repeaters of the raster runs east"
}
