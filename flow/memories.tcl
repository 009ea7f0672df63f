# Memory pairs by hierarchy

# Pairs by name
# Return a dict from pair name (0 to 7, T0, T1) to a list of {side instance}. Line-buffer pair b
# holds bank b of halves 0 and 1 (side = half), tile pair T0 holds tiles 0 and 1 and T1 tiles 2
# and 3 (side = tile mod 2).
proc hsu_memory_pairs {block} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} [regsub -all {RM_IHPSG13\S*} $name {}]]
    if {[string match *u_mask* $name]} {
      set tile [lindex $numbers end]
      dict lappend pairs T[expr {$tile / 2}] [list [expr {$tile % 2}] $inst]
    } elseif {[string match *u_lbuf* $name]} {
      dict lappend pairs [lindex $numbers 0] [list [lindex $numbers end] $inst]
    } else {
      utl::error FLW 2 "memory $name belongs to no known pair"
    }
  }
  return $pairs
}

# Channel of a placed pair
# Return {bottom top} in microns.
proc hsu_channel {block pairs pair} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set edges {}
  foreach entry [dict get $pairs $pair] {
    set box [[lindex $entry 1] getBBox]
    if {[lindex $entry 0] == 0} {
      lappend edges [expr {[$box yMax] / $dbu}]
    } else {
      lappend edges [expr {[$box yMin] / $dbu}]
    }
  }
  return [lsort -real $edges]
}
