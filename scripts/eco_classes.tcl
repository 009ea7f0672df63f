# Cells of an ECO round by path class

# Each cell that the round added, resized or moved is put in the class of the paths through it. A
# buffer or delay cell whose fan-in cone reaches a port, before any register, takes the class of that
# port, since the short path from the port is the one that hold repair pads. Other cells take the
# class of their ends, found by walking forward through buffers and delay cells to register or port
# pins.
set round_dir $::env(ECO_CLASSES_DIR)
read_db [file join $round_dir hsu.odb]
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# Collect the ports in the fan-in cone of an input pin, up to registers and memories
proc source_of {iterm} {
  set ports {}
  set frontier [list $iterm]
  set visited [dict create]
  for {set step 0} {$step < 12 && [llength $frontier]} {incr step} {
    set next {}
    foreach input $frontier {
      set net [$input getNet]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach port [$net getBTerms] {
        lappend ports [$port getName]
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend next $pin
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $ports]} {
    return "port [lindex [lsort -unique $ports] 0]"
  }
  return "registers"
}

# Walk forward from an output pin to the pins of non-repeater cells and ports
proc ends_of {iterm} {
  set ends {}
  set frontier [list $iterm]
  for {set step 0} {$step < 50 && [llength $frontier]} {incr step} {
    set next {}
    foreach output $frontier {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach port [$net getBTerms] {
        lappend ends "port [$port getName]"
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next $other
            }
          }
        } else {
          lappend ends "pin [[$load getMTerm] getName] of [[$inst getMaster] getName]"
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $ends]
}

# Name the class from the source and the ends
proc class_of {source ends} {
  if {[regexp {^port (\S+)} $source -> port]} {
    foreach {pattern class} {hd_* "head inputs" ras_* "raster inputs" reg_* "register port inputs"
      scan_in* "scan inputs" scan_en "test controls" test_mode "test controls"} {
      if {[string match $pattern $port]} {
        return $class
      }
    }
    return "other inputs"
  }
  if {[lsearch -glob $ends "pin SCD of *"] >= 0 && [llength $ends] == 1} {
    return "scan data"
  }
  if {[lsearch -glob $ends "port *"] >= 0} {
    return "outputs"
  }
  return "register to register"
}

# Classify each touched cell
set counts [dict create]
set channel [open [file join $round_dir touched.tsv]]
gets $channel
set seen {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco classes: $name is not in the round's database"
  }
  set source unconnected
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set source [source_of $iterm]
    }
    if {[$iterm isOutputSignal]} {
      set ends [ends_of $iterm]
    }
  }
  if {![is_repeater $inst]} {
    set source registers
  }
  set class [class_of $source $ends]
  dict incr counts [list $class $kind]
  puts "eco classes: $kind $name [[$inst getMaster] getName], $class, from $source to [llength $ends] pins"
}
close $channel

# Print the table
foreach key [lsort [dict keys $counts]] {
  lassign $key class kind
  puts [format "eco classes: count %-24s %-8s %d" $class $kind [dict get $counts $key]]
}
puts "eco classes: done"
