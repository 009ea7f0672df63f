# Clock tree figures

source [file join [file dirname [info script]] layout_session.tcl]
set corner [check_setting CHECK_CORNER]
set def [check_setting CHECK_DEF]
set sdc_files [check_setting CHECK_SDC]
set report [check_setting CHECK_REPORT]
set largest_fanout [check_setting CHECK_TREE_FANOUT 64]
set limit_files [check_setting CHECK_LIMIT_FILES $sdc_files]
set summary_file [optional_setting CHECK_SUMMARY]
set fill_net [optional_setting CHECK_FILL_NET]
set baseline_file [optional_setting CHECK_BASELINE]
set change_file [optional_setting CHECK_FILL_TABLE]

read_views $corner
read_layout $def
if {$fill_net ne ""} {
  puts "clocks: fill net $fill_net with [fill_shapes $fill_net] shapes in $def"
}
foreach sdc $sdc_files {
  read_sdc [check_file $sdc]
}

# Tree without derates
# Take the SDC's derates off, so that the figures describe the tree and not the margin on it.
unset_timing_derate
set_propagated_clock [all_clocks]
set parasitics [layout_parasitics]

# Walk each clock from its port
# Every pin met on the way is a pin of the tree. A clock gate starts a region of its own, and a
# pin that is neither a buffer, an inverter nor a gate input is a sink. Memories are counted apart
# from the registers of their region, since their branch is built early on purpose.
set sinks {}
set tree_pins {}
set tree_nets {}
set gates 0
set unbuffered {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set queue [list [list [get_nets [get_full_name $source]] "$clock_name trunk"]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net region
    lappend tree_nets $net
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > $largest_fanout} {
      lappend unbuffered "[get_full_name $net] ([llength $loads] loads)"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[regexp {^sg13g2_s?lgcp_} $master] && $port eq "CLK"} {
        incr gates
        set output [get_pins -of_objects $cell -filter "direction==output"]
        lappend tree_pins $output
        lappend queue [list [get_nets -of_objects $output] [get_full_name $cell]]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] && $port eq "A"} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        lappend tree_pins $output
        lappend queue [list [get_nets -of_objects $output] $region]
      } elseif {[regexp {^RM_} $master]} {
        lappend sinks [list $pin $clock_name "$region memories"]
      } else {
        lappend sinks [list $pin $clock_name $region]
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
puts "clocks: $corner corner, [llength $sinks] sinks, $gates clock gates, [llength $tree_pins] tree pins, $parasitics parasitics"

# Wire capacitance of the tree
set scene [sta::cmd_scene]
set tree_nets [lsort -unique $tree_nets]
set wire_capacitance 0.0
foreach net $tree_nets {
  set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $scene max]}]
}
set wire_capacitance [expr {$wire_capacitance * 1e12}]
puts [format "clocks: %d tree nets, wire capacitance %.3f pF" [llength $tree_nets] $wire_capacitance]

# Insertion delay by clock and region
set by_region [dict create]
set by_clock [dict create]
foreach sink $sinks {
  lassign $sink pin clock_name region
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    continue
  }
  dict lappend by_region "$clock_name\t$region" $arrival
  dict lappend by_clock $clock_name $arrival
  if {![string match "* memories" $region]} {
    dict lappend by_clock "$clock_name registers" $arrival
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set format "%-8s %-60s %6s %9s %9s %9s %9s"
set table [open $report w]
puts $table [format $format corner region sinks min_ns mean_ns max_ns skew_ns]
dict for {key values} $by_region {
  lassign [split $key \t] clock_name region
  lassign [spread $values] count low mean high skew
  puts $table [format "%-8s %-60s %6d %9.3f %9.3f %9.3f %9.3f" $corner $region $count $low $mean $high $skew]
}
close $table

set figures [dict create]
puts [format "%-8s %-20s %6s %7s %9s %9s %9s %9s" corner clock sinks regions min_ns mean_ns max_ns skew_ns]
dict for {clock_name values} $by_clock {
  lassign [spread $values] count low mean high skew
  dict set figures $clock_name [list $count $low $mean $high $skew]
  set regions [llength [lsearch -all -glob [dict keys $by_region] "[lindex $clock_name 0]\t*"]]
  puts [format "%-8s %-20s %6d %7d %9.3f %9.3f %9.3f %9.3f" $corner $clock_name $count $regions $low $mean $high $skew]
}

# Regions of largest skew
set ranked {}
dict for {key values} $by_region {
  lappend ranked [list $key {*}[spread $values]]
}
puts "clocks: regions of largest skew at the $corner corner, all in $report"
foreach entry [lrange [lsort -real -decreasing -index 5 $ranked] 0 4] {
  lassign $entry key count low mean high skew
  lassign [split $key \t] clock_name region
  puts [format "  %-60s %6d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $region $count $low $high $skew]
}

# Clock slew at every tree pin
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clocks: largest clock slew at the %s corner %.3f ns, at %s" $corner $worst_slew $worst_pin]

# Figures for a later comparison
if {$summary_file ne ""} {
  set channel [open $summary_file w]
  puts $channel "def\t$def"
  puts $channel [join [list tree [llength $sinks] [llength $tree_pins] [llength $tree_nets] \
    [format %.6f $wire_capacitance] [format %.6f $worst_slew]] \t]
  dict for {clock_name values} $figures {
    lassign $values count low mean high skew
    puts $channel [join [list clock $clock_name $count {*}[lmap value [list $low $mean $high $skew] {format %.6f $value}]] \t]
  }
  close $channel
  puts "clocks: figures written to $summary_file"
}

# Slew limit on clock paths
# Read the limit from the text of every constraint file of the mode, since the timer keeps no
# record of which command set it.
set limit ""
foreach sdc $limit_files {
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
        puts "clocks: cannot read the limit in '$line' ($sdc)"
        exit 1
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $handle
}

# Verdict
set failed 0

# Tree with the fill against the tree without it
# The layouts must share the tree, and the fill must add wire capacitance to it. Equal capacitance,
# to the femtofarad, means that the extraction never saw the fill, and the figures would only repeat
# the ones without it.
if {$baseline_file ne ""} {
  set baseline_figures [dict create]
  set baseline_tree ""
  set baseline_def ""
  set channel [open [check_file $baseline_file]]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      def {set baseline_def [lindex $fields 1]}
      tree {set baseline_tree [lrange $fields 1 end]}
      clock {dict set baseline_figures [lindex $fields 1] [lrange $fields 2 end]}
      "" {}
      default {
        puts "clocks: cannot read '$line' in $baseline_file"
        exit 1
      }
    }
  }
  close $channel
  if {$baseline_def eq "" || [llength $baseline_tree] != 5 || [dict size $baseline_figures] == 0} {
    puts "clocks: FAIL: $baseline_file holds no tree figures"
    exit 1
  }
  lassign $baseline_tree baseline_sinks baseline_pins baseline_nets baseline_capacitance baseline_slew
  puts "clocks: compared with $baseline_def, figures in $baseline_file"
  if {$baseline_sinks != [llength $sinks] || $baseline_pins != [llength $tree_pins] || $baseline_nets != [llength $tree_nets]} {
    puts "clocks: FAIL: the tree has [llength $sinks] sinks, [llength $tree_pins] pins and [llength $tree_nets] nets,\
      against $baseline_sinks, $baseline_pins and $baseline_nets in $baseline_def"
    set failed 1
  }
  if {[format %.3f $wire_capacitance] <= [format %.3f $baseline_capacitance]} {
    puts [format "clocks: FAIL: the tree's wire capacitance of %.3f pF is no higher than the %.3f pF without the fill,\
      so the extraction holds no fill" $wire_capacitance $baseline_capacitance]
    set failed 1
  }

  # Side by side, times in ps
  set rows {}
  dict for {clock_name values} $figures {
    if {![dict exists $baseline_figures $clock_name]} {
      puts "clocks: FAIL: $clock_name is missing from $baseline_file"
      set failed 1
      continue
    }
    lassign $values count low mean high skew
    lassign [dict get $baseline_figures $clock_name] - base_low base_mean base_high base_skew
    foreach figure {insertion_min insertion_mean insertion_max skew} before [list $base_low $base_mean $base_high $base_skew] \
        after [list $low $mean $high $skew] {
      lappend rows [format "%-6s  %-20s  %-14s  %-4s  %9.1f  %9.1f  %+8.1f" $corner $clock_name $figure ps \
        [expr {$before * 1e3}] [expr {$after * 1e3}] [expr {($after - $before) * 1e3}]]
    }
  }
  lappend rows [format "%-6s  %-20s  %-14s  %-4s  %9.1f  %9.1f  %+8.1f" $corner tree slew_worst ps \
    [expr {$baseline_slew * 1e3}] [expr {$worst_slew * 1e3}] [expr {($worst_slew - $baseline_slew) * 1e3}]]
  lappend rows [format "%-6s  %-20s  %-14s  %-4s  %9.3f  %9.3f  %+8.3f" $corner tree wire_cap pF \
    $baseline_capacitance $wire_capacitance [expr {$wire_capacitance - $baseline_capacitance}]]
  puts "clocks: without the fill and with it at the $corner corner"
  foreach row $rows {
    puts "  $row"
  }
  if {$change_file ne "" && !$failed} {
    set channel [open $change_file w]
    puts $channel [join $rows \n]
    close $channel
  }
}

if {[llength $sinks] == 0} {
  puts "clocks: FAIL: no clock sinks found"
  set failed 1
}
if {[llength $unbuffered] > 0} {
  puts "clocks: FAIL: no clock tree, [llength $unbuffered] clock nets have over $largest_fanout loads, such as [lindex $unbuffered 0]"
  set failed 1
}
if {$limit eq ""} {
  puts "clocks: the SDC sets no slew limit on clock paths, so slew is reported only"
} else {
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      if {$over < 10} {
        puts [format "clocks: %s has a slew of %.3f ns, over the limit of %.3f ns" [get_full_name $pin] $slew $limit]
      }
      incr over
    }
  }
  puts "clocks: $over of [llength $tree_pins] tree pins over the clock slew limit of $limit ns at the $corner corner"
  if {$over > 0} {
    set failed 1
  }
}
if {$failed} {
  puts "clocks: FAIL at the $corner corner"
  exit 1
}
puts "clocks: PASS at the $corner corner"
