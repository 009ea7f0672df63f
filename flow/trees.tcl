# Scan enable and reset trees

# Rebuild the buffering of scan_en and of each large reset net as a tree by location. The repair
# steps string long chains of small buffers on these nets, which then miss recovery by a nanosecond.
set block [ord::get_db_block]
source [file join [file dirname [info script]] buffer_tree.tcl]

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Root of a buffered net
# Follow a net back through buffers and inverters to a port or another driver, and return that
# net and whether an odd number of inverters lies between.
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [list $net $inverted]
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# New tree from the root, old buffers dropped
proc rebuild_tree {block root pins prefix} {
  set old {}
  foreach pin $pins {
    set net [$pin getNet]
    while {$net ne $root} {
      set buffer [net_driver $net]
      lappend old $buffer
      set net [[$buffer findITerm A] getNet]
    }
  }
  hsu_buffer_tree $block $root $pins $prefix
  set old [lsort -unique $old]
  set dropped 0
  set removed 1
  while {$removed > 0} {
    set removed 0
    set left {}
    foreach buffer $old {
      set output [[$buffer getFirstOutput] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      } else {
        lappend left $buffer
      }
    }
    set old $left
    incr dropped $removed
  }
  puts "tree: [$root getName] drives [llength $pins] pins through $prefix, $dropped old buffers removed"
}

# Enable and reset pins by root
set enables {}
set resets [dict create]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lassign [tree_root [$enable getNet]] root inverted
    if {$root eq $scan_enable && !$inverted} {
      lappend enables $enable
    }
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    lassign [tree_root [$reset getNet]] root inverted
    if {!$inverted} {
      dict lappend resets $root $reset
    }
  }
}

# Scan enable tree, then one for each reset of 64 loads or more
rebuild_tree $block $scan_enable $enables scan_en_tree
set tree 0
dict for {root pins} $resets {
  set driver [net_driver $root]
  if {[llength $pins] >= 64 && $driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    rebuild_tree $block $root $pins reset_tree_$tree
    incr tree
  }
}
