# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock port behind buffers, inverters and clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set input A
    } else {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
  switch -- $root {
    core_clk {lappend core_flops $entry}
    reg_clk {lappend reg_flops $entry}
    default {utl::error FLW 20 "[$inst getName] is clocked from '$root', not core_clk or reg_clk"}
  }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $reg_flops] on reg_clk"

# Serpentine order
# Run north through the west half of a set and back south through its east half, so that the chain
# starts and ends at the south edge beside its ports.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Fifteen core_clk chains in columns, one reg_clk chain
set chains {}
set by_x [lsort -real -index 1 $core_flops]
set core_chains 15
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $reg_flops]

# Chain ends off synchronizer first stages
# A first stage must drive nothing but its second stage, or the crossing checks fail.
proc first_stage {entry} {
  return [regexp {stage1} [[lindex $entry 0] getName]]
}
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {[first_stage [lindex $chain $end]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      if {![first_stage [lindex $chain $i]]} {
        set swap [lindex $chain $i]
        lset chain $i [lindex $chain $end]
        lset chain $end $swap
        break
      }
    }
  }
  lappend ordered $chain
}

# Net on a flop's Q, made if Q is open
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan output freed from the RTL's constant
proc free_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      odb::dbNet_destroy $net
      set net NULL
      if {$driver ne "NULL" && [regexp {^sg13g2_(buf_|tielo|tiehi)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
          set net [$input getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  return $bterm
}

# Stitch from scan_in to scan_out
set chain 0
foreach flops $ordered {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }
  [free_output $block "scan_out\[$chain\]"] connect $net
  set domain [expr {$chain < $core_chains ? "core_clk" : "reg_clk"}]
  puts "scan: chain $chain on $domain, [llength $flops] flops"
  incr chain
}
