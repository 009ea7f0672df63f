# Buffer trees by location

# Groups by location
# Split points {item x y} into groups of at most size, cutting the longer side at a whole group.
proc hsu_split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {(([llength $sorted] / $size + 1) / 2) * $size}]
  return [concat [hsu_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [hsu_split_groups [lrange $sorted $cut end] $size]]
}

# Place of a net's driver or port
proc root_place {net} {
  set dbu [expr {double([[$net getBlock] getDbUnitsPerMicron])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  return {0 0}
}

# Buffer tree
# Drive the sinks from the root net through buffers of eight loads each, placed at the middle of
# their loads and larger at each level, up to one buffer that the root drives alone. Keep buffers
# and tree nets from removal and repair, which strings chains of small buffers on such nets.
proc hsu_buffer_tree {block root sinks prefix} {
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set level 0
  set buffers {}
  while {[llength $points] > 1} {
    set groups [hsu_split_groups $points 8]
    set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
    set master [$db findMaster $cell]
    set next {}
    set index 0
    foreach group $groups {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend buffers $buffer $net
      lappend next [list $input $x $y]
      incr index
    }
    set points $next
    incr level
  }

  # Trunk buffer beside the root
  # A far top buffer is driven through one more beside the root, so the root's own wire stays short.
  lassign [lindex $points 0] top x y
  lassign [root_place $root] root_x root_y
  if {abs($x - $root_x) + abs($y - $root_y) > 200.0} {
    set name "${prefix}_trunk"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $top disconnect
    $top connect $net
    $buffer setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    lappend buffers $buffer $net
  }
  foreach {buffer net} $buffers {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "tree: $prefix has [expr {[llength $buffers] / 2}] buffers on $level levels for [llength $sinks] loads"
}
