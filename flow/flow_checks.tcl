# Routed layout checks

# Inputs named in the environment
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(HSU_SRAM_VIEWS)
set memory RM_IHPSG13_1P_256x64_c2_bm_bist
puts "flow check: $::env(HSU_ROUTED_DB)"

# Libraries of both corners, the routed design and its parasitics
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${memory}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${memory}_fast_1p32V_m55C.lib
read_db $::env(HSU_ROUTED_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
hsu_corner_parasitics $platform/rcx_patterns.rules $::env(HSU_CHECK_DIR)/parasitics

# Constraints as committed
# The sign-off SDC procedures measure the tree, so the file is read behind it. Every name that it
# finds nothing for is told between the two marks.
puts "flow check: constraints begin"
set ::clock_tree_built 1
source $::env(HSU_SDC_DIR)/layout.sdc
puts "flow check: constraints end"

# Endpoints and inputs without timing
# check_setup also names those that a set_max_delay alone times, which count as constrained.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_input_delay}
set untimed {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (unconstrained endpoint|input port)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq "" || [string match Warning:* $line]} {
    continue
  }
  if {$section eq "unconstrained endpoint"} {
    with_output_to_variable paths {report_checks -to [get_pins $name] -format end}
  } else {
    with_output_to_variable paths {report_checks -from [get_ports $name] -format end}
  }
  if {![regexp {\((MET|VIOLATED)\)} $paths]} {
    lappend untimed $name
  }
}
puts "flow check: untimed [llength $untimed] [lrange $untimed 0 9]"

# Slack at each corner
# The worst slack of each path group, the least of them counting.
proc worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 4}
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return unknown
  }
  return [tcl::mathfunc::min {*}$values]
}
foreach corner {slow fast} {
  puts "flow check: setup_slack $corner [worst_slack max $corner]"
  puts "flow check: hold_slack $corner [worst_slack min $corner]"
}

# Macros inside the core, on the grid, fixed, upright or mirrored, and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$inst getOrient] ni {R0 MX}} {
    lappend bad_macros [$inst getName]
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend bad_macros [$inst getName]
    }
  }
  lappend boxes $box
}
puts "flow check: illegal_macros [llength $bad_macros] [lrange $bad_macros 0 4]"

# Supply pins on their nets
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "flow check: open_supplies [llength $open_supplies] [lrange $open_supplies 0 4]"

# Signal nets without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "flow check: unrouted [llength $unrouted] [lrange $unrouted 0 4]"

# Ports behind buffers
# Every port's net joins buffers and antenna diodes alone. The clock ports are left out, since
# the root cell of their tree, buffer or inverter, drives them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {[string match sg13g2_antenna* [$master getName]] || ($cell ne "" && [get_property $cell is_buffer])} {
      continue
    }
    lappend others [$master getName]
  }
  if {[llength $others] > 0} {
    lappend unbuffered "[$bterm getName]:[join [lsort -unique $others] ,]"
  }
}
puts "flow check: unbuffered_ports [llength $unbuffered] [lrange $unbuffered 0 9]"
puts "flow check: done"
