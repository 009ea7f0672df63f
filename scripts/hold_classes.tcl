# Hold buffers by endpoint class

# Settings, files and libraries of the own checks' sessions
source [file join [file dirname [info script]] layout_session.tcl]

# List the hold buffers, which the repairs name holdN
proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Write the hold buffer names of an earlier stage, when called for that alone
# A session reads one database only, so each earlier stage is read by a session of its own.
if {[info exists ::env(HOLD_NAMES_OF)]} {
  read_db [check_file $::env(HOLD_NAMES_OF)]
  set channel [open [check_setting HOLD_NAMES_TO] w]
  puts $channel [join [hold_buffer_names [ord::get_db_block]] \n]
  close $channel
  exit 0
}

# Name the inputs and the output folder
set routed_db [check_file [check_setting HOLD_DB]]
set folder [file normalize [check_setting HOLD_DIR]]
set platform [check_setting PLATFORM_DIR]
set views [check_setting HSU_SRAM_VIEWS]
set sdc_dir [check_setting HSU_SDC_DIR]
set earlier [check_setting HOLD_EARLIER none]
set last_stage [check_setting HOLD_LAST_STAGE routed]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
file mkdir $folder
puts "hold classes: $routed_db"

# Find the stage that added each hold buffer
set stages {}
set stage_of [dict create]
if {$earlier ne "none"} {
  foreach entry $earlier {
    lassign [split $entry =] stage database
    set list_file [file join $folder names_$stage.txt]
    file delete $list_file
    set ::env(HOLD_NAMES_OF) [check_file $database]
    set ::env(HOLD_NAMES_TO) $list_file
    exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
    set channel [open [check_file $list_file]]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set count 0
    foreach name $names {
      if {$name ne "" && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
        incr count
      }
    }
    lappend stages $stage
    puts "hold classes: $count hold buffers first found in $database ($stage)"
  }
  unset ::env(HOLD_NAMES_OF) ::env(HOLD_NAMES_TO)
}
lappend stages $last_stage

# Read the libraries of both corners and the routed design
set memory RM_IHPSG13_1P_256x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow [check_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner slow [check_file $views/${memory}_slow_1p08V_125C.lib]
read_liberty -corner fast [check_file $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
read_liberty -corner fast [check_file $views/${memory}_fast_1p32V_m55C.lib]
read_db $routed_db
set block [ord::get_db_block]

# Give the remaining buffers to the last stage
set buffers [hold_buffer_names $block]
if {[llength $buffers] == 0} {
  puts "hold classes: no hold buffers in $routed_db"
  exit 1
}
foreach name $buffers {
  if {![dict exists $stage_of $name]} {
    dict set stage_of $name $last_stage
  }
}
puts "hold classes: [llength $buffers] hold buffers"

# Read the extracted parasitics of each corner, as the routed repair reads them
# The via resistances come from the technology LEF named in TECH_LEF.
check_file [check_setting TECH_LEF]
source $platform/setRC.tcl
source [file join $flow_dir via_resistance.tcl]
source [file join $flow_dir corner_parasitics.tcl]
hsu_corner_parasitics $platform/rcx_patterns.rules [file join $folder parasitics]

# Read the flow constraints behind the tree
set ::clock_tree_built 1
source [file join $sdc_dir layout.sdc]

# Find the endpoints behind each hold buffer
set buffer_ends [dict create]
set buffer_cell [dict create]
set buffered_ends [dict create]
foreach name $buffers {
  dict set buffer_cell $name [[[$block findInst $name] getMaster] getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set ends {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    set end [string map {\\ {}} [get_full_name $pin]]
    lappend ends $end
    dict incr buffered_ends $end
  }
  if {[llength $ends] == 0} {
    puts "hold classes: $name reaches no endpoint"
    exit 1
  }
  dict set buffer_ends $name $ends
}
puts "hold classes: [dict size $buffered_ends] endpoints behind them"

# Keep the worst hold slack and its startpoint at every endpoint of both corners
proc hold_slacks {state} {
  global slack start end_master
  foreach corner {fast slow} {
    set ends [find_timing_paths -path_delay min -scenes $corner -slack_max 1000.0 \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set object [get_property $end endpoint]
      set pin [string map {\\ {}} [get_full_name $object]]
      if {![info exists end_master($pin)] && [string first / $pin] >= 0} {
        set end_master($pin) [get_property [get_cells -of_objects $object] ref_name]
      }
      set value [get_property $end slack]
      set key $state,$corner,$pin
      if {![info exists slack($key)] || $value < $slack($key)} {
        set slack($key) $value
        set start($key) [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
      }
    }
    puts "hold classes: $state, $corner corner, [llength $ends] hold ends timed"
  }
}

# Take the worst hold slack of all path groups
proc worst_hold {corner} {
  with_output_to_variable text {report_checks -path_delay min -scenes $corner -format slack_only -digits 4}
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    puts "hold classes: no hold slack at the $corner corner"
    exit 1
  }
  return [tcl::mathfunc::min {*}$values]
}

# Time the routed design on its extraction
hold_slacks extracted
foreach corner {fast slow} {
  puts [format "hold classes: worst hold slack on the extraction, %s corner, %.4f ns" $corner [worst_hold $corner]]
}

# Time it again on placement estimates, the way the repair behind the tree does
source [file join $flow_dir extraction_rules.tcl]
estimate_parasitics -placement
hold_slacks estimated

# Bypass a buffer in the database
# Keep the net that meets a port or a dont_touch cell, so that port buffers and port nets stay.
proc net_is_fixed {net} {
  if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

proc bypass_buffer {block name} {
  set inst [$block findInst $name]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    puts "hold classes: $name is not a connected buffer"
    exit 1
  }
  set input_net [$input getNet]
  set output_net [$output getNet]

  # Free a hold buffer that the port step kept as a port buffer
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    incr ::freed
  }
  $input disconnect
  $output disconnect
  if {![net_is_fixed $output_net]} {
    set kept $input_net
    set dropped $output_net
  } elseif {![net_is_fixed $input_net]} {
    set kept $output_net
    set dropped $input_net
  } else {
    puts "hold classes: $name sits between two fixed nets"
    exit 1
  }
  foreach iterm [$dropped getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $dropped
}

# Take out the hold buffers stage by stage, the last stage first, and time each state
# The design is never written, so a hold buffer that the port step kept is freed here too.
set states {}
set freed 0
foreach stage [lreverse $stages] {
  set names [lmap name $buffers {expr {[dict get $stage_of $name] eq $stage ? $name : [continue]}}]
  foreach name $names {
    bypass_buffer $block $name
  }
  set left [llength [lmap name $names {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]]
  if {$left > 0} {
    puts "hold classes: $left hold buffers of $stage are still in the design"
    exit 1
  }
  estimate_parasitics -placement
  set state before_$stage
  lappend states $state
  puts "hold classes: [llength $names] hold buffers of $stage taken out, $freed of them kept as port buffers"
  set freed 0
  hold_slacks $state
}
set first_state [lindex $states end]

# Classify an endpoint
# Memory pins go by name. Other ends count as port paths when the worst path at the fast corner
# on the extraction starts or ends at a port, and otherwise by the pin of the register.
proc endpoint_class {pin} {
  global start memory end_master
  set key extracted,fast,$pin
  set from [expr {[info exists start($key)] ? $start($key) : ""}]
  if {[string first / $pin] < 0 || ($from ne "" && [string first / $from] < 0)} {
    return port
  }
  set terminal [regsub {\[\d+\]$} [string range $pin [expr {[string last / $pin] + 1}] end] {}]
  if {$end_master($pin) eq $memory} {
    switch -- $terminal {
      A_DIN - A_BM - A_BIST_DIN - A_BIST_BM {
        return memory_data
      }
      A_ADDR - A_BIST_ADDR {
        return memory_address
      }
      default {
        return memory_control
      }
    }
  }
  switch -- $terminal {
    SCD - SCE {
      return scan_shift
    }
    D {
      return register
    }
    GATE {
      return clock_gate
    }
    default {
      return other
    }
  }
}

# Write the endpoint table
set classes {memory_data memory_address memory_control scan_shift port register clock_gate other}
set margin [check_setting HOLD_MARGIN 0.1]
set all_states [linsert $states 0 extracted estimated]
set columns [list endpoint class buffers start]
foreach state $all_states {
  lappend columns ${state}_fast ${state}_slow
}
set end_class [dict create]
set channel [open [file join $folder endpoints.tsv] w]
puts $channel [join $columns \t]
foreach key [lsort [array names slack extracted,fast,*]] {
  set pin [string range $key [string length extracted,fast,] end]
  set class [endpoint_class $pin]
  dict set end_class $pin $class
  set count [expr {[dict exists $buffered_ends $pin] ? [dict get $buffered_ends $pin] : 0}]
  set row [list $pin $class $count $start($key)]
  foreach state $all_states {
    foreach corner {fast slow} {
      set key $state,$corner,$pin
      lappend row [expr {[info exists slack($key)] ? [format %.4f $slack($key)] : "-"}]
    }
  }
  puts $channel [join $row \t]
}
close $channel
dict for {pin count} $buffered_ends {
  if {![dict exists $end_class $pin]} {
    puts "hold classes: $pin has a hold buffer but no hold check"
    exit 1
  }
}

# Classify each buffer and write the buffer table
# A buffer in front of ends of several classes counts for the class of its worst end before
# any hold repair at the fast corner.
set channel [open [file join $folder buffers.tsv] w]
puts $channel [join {buffer stage cell class endpoints} \t]
set mixed 0
set tally [dict create]
foreach name $buffers {
  set worst ""
  set ends [dict get $buffer_ends $name]
  foreach pin $ends {
    set key $first_state,fast,$pin
    set value [expr {[info exists slack($key)] ? $slack($key) : 1000.0}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
      set class [dict get $end_class $pin]
    }
  }
  if {[llength [lsort -unique [lmap pin $ends {dict get $end_class $pin}]]] > 1} {
    incr mixed
  }
  set stage [dict get $stage_of $name]
  dict incr tally $class,$stage
  dict incr tally $class,buffers
  puts $channel [join [list $name $stage [dict get $buffer_cell $name] $class [llength $ends]] \t]
}
close $channel
puts "hold classes: $mixed hold buffers stand before ends of more than one class"

# Count ends and keep the worst slacks of each class
# The slack before repair is that of the buffered ends with every hold buffer taken out, and the
# slack after repair that of all ends of the class on the extraction.
proc keep_least {name value} {
  upvar tally tally
  if {![dict exists $tally $name] || $value < [dict get $tally $name]} {
    dict set tally $name $value
  }
}
dict for {pin class} $end_class {
  dict incr tally $class,ends
  foreach corner {fast slow} {
    if {[info exists slack(extracted,$corner,$pin)]} {
      keep_least $class,after_$corner $slack(extracted,$corner,$pin)
    }
    if {[info exists slack($first_state,$corner,$pin)] && $slack($first_state,$corner,$pin) < $margin} {
      dict incr tally $class,under_$corner
    }
  }
  if {![dict exists $buffered_ends $pin]} {
    continue
  }
  dict incr tally $class,buffered
  foreach corner {fast slow} {
    if {[info exists slack($first_state,$corner,$pin)]} {
      keep_least $class,before_$corner $slack($first_state,$corner,$pin)
    }
  }
}

# Write the summary by class
set header [list class buffers {*}$stages ends buffered under_fast under_slow \
  before_fast before_slow after_fast after_slow]
set lines [list [join $header \t]]
foreach class $classes {
  if {![dict exists $tally $class,ends]} {
    continue
  }
  set row [list $class]
  foreach field [list buffers {*}$stages ends buffered under_fast under_slow] {
    lappend row [expr {[dict exists $tally $class,$field] ? [dict get $tally $class,$field] : 0}]
  }
  foreach field {before_fast before_slow after_fast after_slow} {
    lappend row [expr {[dict exists $tally $class,$field] ? [format %.3f [dict get $tally $class,$field]] : "-"}]
  }
  lappend lines [join $row \t]
}
set channel [open [file join $folder classes.tsv] w]
puts $channel [join $lines \n]
close $channel
puts "hold classes: under_* counts ends under $margin ns with every hold buffer taken out"
foreach line $lines {
  puts "hold classes: $line"
}
puts "hold classes: tables in $folder"
