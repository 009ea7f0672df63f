# Raster input registers by hand

# Place each raster input register near the mouth of the channel where its pin enters, in the
# corridor between two lane fences, and fix it for the timing-driven placement like the channel
# cells. Every bit feeds bank pairs k and k + 4, so one wire a bit must run 1,270 um up the
# column's east edge. Left free, a fifth of the registers sat far from their pins, which added a
# second such run, and most sat against the column, where every run then had to squeeze between
# the register and the memories. From a register out in the corridor, the run can go up anywhere
# between the column and the register. Kept locked to the end, the registers crowded the
# corridors and the channel exits, and global route overflowed three times as much.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] memories.tcl]
set pairs [hsu_memory_pairs $block]

# Corridors between the lane fences
set fences {}
foreach region [$block getRegions] {
  if {[string match lane_* [$region getName]]} {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}]]
  }
}
if {[llength $fences] < 2} {
  utl::error FLW 40 "found [llength $fences] lane fences, too few for corridors"
}
set fences [lsort -real -index 0 $fences]
set corridors {}
foreach lower [lrange $fences 0 end-1] upper [lrange $fences 1 end] {
  lappend corridors [list [lindex $lower 1] [lindex $upper 0]]
}
set corridor_left [lindex [lindex $fences 0] 2]

# Registers by the channel of their pin, as the pin constraints place them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ras\.write_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
    set slice [expr {$bit / 64}]
    set bank [expr {$bit % 64 < 32 ? $slice : $slice + 4}]
    dict lappend registers $bank [list $bit $inst]
  }
}

# Legal place in the row that holds a point
proc row_place {block x y} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set column [expr {round(($x * $dbu - [$box xMin]) / $site)}]
      return [list [expr {[$box xMin] + $column * $site}] [$box yMin] [$row getOrient]]
    }
  }
  utl::error FLW 41 [format "no row at %.2f %.2f for a raster register" $x $y]
}

# Two rows in the corridor nearest each channel's middle, in bit order
set pitch 18.0
set placed 0
dict for {bank entries} $registers {
  lassign [hsu_channel $block $pairs $bank] bottom top
  set middle [expr {($bottom + $top) / 2}]
  set nearest [lindex [lsort -real -index 1 [lmap corridor $corridors {
    list $corridor [expr {abs(([lindex $corridor 0] + [lindex $corridor 1]) / 2 - $middle)}]
  }]] 0 0]
  set entries [lsort -integer -index 0 $entries]
  set per_row [expr {([llength $entries] + 1) / 2}]
  set index 0
  foreach entry $entries {
    set inst [lindex $entry 1]
    set x [expr {$corridor_left + 4.0 + $pitch * ($index % $per_row)}]
    set y [expr {[lindex $nearest 0] + 2.0 + 4.0 * ($index / $per_row)}]
    lassign [row_place $block $x $y] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    incr placed
  }
}
puts "raster: placed $placed input registers in the corridors beside their channel mouths"
