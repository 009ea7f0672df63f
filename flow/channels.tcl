# Channel keep-outs

# Cover each channel with one soft blockage, so that global placement keeps all logic out of it.
# Only the pair's own cells belong there, and they are placed by hand after the first placement.
# Logic that global placement drew into the channels, toward the middle of its memory pins, had to
# route east round the memories, since only Metal5 crosses them, and overflowed the column. The
# macro step's own soft blockages in the channels are replaced, and the hard keep-outs round the
# memories stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] memories.tcl]
set pairs [hsu_memory_pairs $block]
set core [$block getCoreArea]

# Remove the soft blockages inside the channels
set bands {}
dict for {pair entries} $pairs {
  lassign [hsu_channel $block $pairs $pair] bottom top
  set right [expr {[[[lindex [lindex $entries 0] 1] getBBox] xMax] / double($dbu)}]
  lappend bands $pair $bottom $top $right
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach {pair bottom top right} $bands {
    if {[$box yMin] >= round($bottom * $dbu) && [$box yMax] <= round($top * $dbu)} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# One soft blockage for each channel, up to the memories' east edge
foreach {pair bottom top right} $bands {
  set left [expr {max([$core xMin] / double($dbu), [[[lindex [lindex [dict get $pairs $pair] 0] 1] getBBox] xMin] / double($dbu))}]
  create_blockage -soft -region [list $left $bottom $right $top]
}
puts "channels: soft blockages over [expr {[llength $bands] / 4}] channels"

# Room along the column's east edge
# Hold the first 50 um east of the column to 40% density. Every channel's wires turn north or south
# there, and the registers that crowded against the column took the vertical tracks that they need.
set column_right [tcl::mathfunc::max {*}[lmap {pair bottom top right} $bands {set right}]]
create_blockage -max_density 40 -region [list [expr {$column_right + 2.0}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$column_right + 52.0}] [expr {[$core yMax] / double($dbu)}]]
