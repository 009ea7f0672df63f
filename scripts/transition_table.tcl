# Slow data transitions by unit, and clock insertion

# Settings from the environment
foreach name {TRANSITION_NETLIST TRANSITION_SPEF TRANSITION_LIBERTY TRANSITION_SDC TRANSITION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "transitions: $name is not set"
    exit 1
  }
}

# Read the netlist, the libraries, the constraints and sign-off's parasitics
foreach library $::env(TRANSITION_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(TRANSITION_NETLIST)
link_design hsu
set ::clock_tree_built 1
foreach sdc $::env(TRANSITION_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TRANSITION_SPEF)

# List the data pins over each bound
# A design-wide transition bound of 1.0 ns makes the timer report every pin over it. Pins of the
# clock network are left out, since the bound is asked of data nets.
set_max_transition 1.0 [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
proc clock_net {net} {
  if {[string match clknet* [get_full_name $net]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $net] {
    if {[regexp {/(CLK|GCLK|A_CLK)$} [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}
proc pin_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}
set rows {}
set skipped 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
    continue
  }
  if {[clock_net [get_nets -of_objects [pin_object $pin]]]} {
    incr skipped
    continue
  }
  lappend rows [list $pin $slew]
}
puts "transitions: [llength $rows] data pins over 1.0 ns, $skipped clock pins left out"

# Name each pin's unit from its net, its cell or the registers that it reaches
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}
set worst_by_net [dict create]
foreach row $rows {
  lassign $row pin slew
  set net [get_full_name [get_nets -of_objects [pin_object $pin]]]
  if {![dict exists $worst_by_net $net] || $slew > [lindex [dict get $worst_by_net $net] 1]} {
    dict set worst_by_net $net [list $pin $slew]
  }
}
set channel [open $::env(TRANSITION_REPORT) w]
puts $channel "net\tpin\tslew_ns\tunit"
set counts [dict create]
dict for {net entry} $worst_by_net {
  lassign $entry pin slew
  set unit [unit_of $net]
  if {$unit eq ""} {
    set unit [unit_of $pin]
  }
  if {$unit eq ""} {
    set units {}
    foreach end [get_fanout -from [pin_object $pin] -endpoints_only -flat] {
      set found [unit_of [get_full_name $end]]
      if {$found ne "" && $found ni $units} {
        lappend units $found
      }
    }
    set unit [expr {[llength $units] ? [join [lsort $units] +] : "ports"}]
  }
  puts $channel [join [list $net $pin $slew $unit] \t]
  foreach bound {1.0 1.5} {
    if {$slew > $bound} {
      dict incr counts "$bound $unit"
      if {![dict exists $counts "worst $bound"] || $slew > [dict get $counts "worst $bound"]} {
        dict set counts "worst $bound" $slew
      }
    }
  }
}
close $channel

# Print the table
foreach bound {1.0 1.5} {
  set total 0
  dict for {key count} $counts {
    if {[lindex $key 0] eq $bound} {
      incr total $count
      puts [format "transitions: over %s ns: %4d nets in %s" $bound $count [lindex $key 1]]
    }
  }
  set worst [expr {[dict exists $counts "worst $bound"] ? [dict get $counts "worst $bound"] : "none"}]
  puts "transitions: over $bound ns: $total nets, worst $worst ns"
}

# Clock insertion at the registers
# The arrival of the rising clock edge at each register's clock pin, from the clock port, is its
# insertion delay at this corner with these parasitics.
set insertion [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend insertion [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
dict for {clock arrivals} $insertion {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "transitions: clock %s insertion at %d registers: mean %.4f ns, largest %.4f ns, smallest %.4f ns" \
    $clock [llength $arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}
puts "transitions: done, [dict size $worst_by_net] nets listed in $::env(TRANSITION_REPORT)"
