# Timing ECO round

set eco_round $::env(ECO_ROUND)
set eco_dir $::env(ECO_DIR)
set eco_flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(ECO_REPAIR)
file mkdir $eco_dir

# List the cells that count against the change budget, all but fill and tap cells
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Sort the differences of two cell lists into added, removed, resized and moved cells
# A cell that was resized and moved counts as both, as the frozen check of sign-off counts it.
proc eco_compare {before after} {
  set touched [dict create added {} removed {} resized {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend touched added [list $name - $cell]
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict lappend touched resized [list $name $old $cell]
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      dict lappend touched moved [list $name $old $cell]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend touched removed [list $name $cell -]
    }
  }
  return $touched
}

proc eco_write_touched {touched path} {
  set channel [open $path w]
  puts $channel "kind\tinstance\tbefore\tafter"
  foreach kind {added removed resized moved} {
    foreach entry [dict get $touched $kind] {
      puts $channel [join [list $kind {*}$entry] \t]
    }
  }
  close $channel
}

proc eco_count {touched} {
  set total 0
  foreach kind {added removed resized moved} {
    incr total [llength [dict get $touched $kind]]
  }
  return $total
}

# Find the worst pin of one electrical limit at a corner, as {slack limit}
proc eco_limit {kind corner} {
  with_output_to_variable text [list report_check_types -$kind -scenes $corner -digits 4]
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> limit value slack]} {
      return [list $slack $limit]
    }
  }
  error "eco: no $kind check reported at the $corner corner"
}

# Report slacks and limits at each corner, one row each into the round's table
proc eco_timing {stage} {
  global eco_dir
  set figures [dict create]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    dict set figures $corner setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    dict set figures $corner setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    dict set figures $corner hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    dict set figures $corner hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    dict set figures $corner slew_misses [sta::max_slew_violation_count $scene]
    dict set figures $corner cap_misses [sta::max_capacitance_violation_count $scene]
    dict set figures $corner fanout_misses [sta::max_fanout_violation_count $scene]
    foreach kind {max_slew max_capacitance} {
      lassign [eco_limit $kind $corner] slack limit
      dict set figures $corner ${kind}_slack $slack
      dict set figures $corner ${kind}_limit $limit
    }
  }
  set path [file join $eco_dir timing.tsv]
  set fields {setup_wns setup_tns hold_wns hold_tns slew_misses cap_misses fanout_misses
    max_slew_slack max_slew_limit max_capacitance_slack max_capacitance_limit}
  if {![file exists $path]} {
    set channel [open $path w]
    puts $channel [join [list stage corner {*}$fields] \t]
  } else {
    set channel [open $path a]
  }
  dict for {corner values} $figures {
    set row [list $stage $corner]
    foreach field $fields {
      set value [dict get $values $field]
      if {![string match *_misses $field]} {
        set value [format %.4f $value]
      }
      lappend row $value
    }
    puts $channel [join $row \t]
    puts [format "eco: %-6s %-4s setup WNS %+.4f TNS %.4f, hold WNS %+.4f TNS %.4f, slew/cap/fanout misses %d/%d/%d" \
      $stage $corner [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] \
      [dict get $values hold_tns] [dict get $values slew_misses] [dict get $values cap_misses] [dict get $values fanout_misses]]
  }
  close $channel
  return $figures
}

# List the endpoints near failing at each scene, setup within 0.3 ns and hold within 0.1 ns
# The lists give the flow's side of the comparison with sign-off's slacks, from which the guard
# bands are set.
proc eco_endpoints {stage} {
  global eco_dir
  set path [file join $eco_dir endpoints.tsv]
  if {![file exists $path]} {
    set channel [open $path w]
    puts $channel [join {stage scene check endpoint slack} \t]
  } else {
    set channel [open $path a]
  }
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {side check window} {max setup 0.3 min hold 0.1} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $window -format end -digits 4]
      foreach line [split $text \n] {
        if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
          puts $channel [join [list $stage $scene $check $endpoint $slack] \t]
          incr count
        }
      }
    }
  }
  close $channel
  puts "eco: $count endpoints near failing listed for $stage"
}

proc eco_time {} {
  global eco_clock
  return [expr {[clock seconds] - $eco_clock}]
}

# Extract the layout and read its parasitics at each scene
# A second-library scene reads the SPEF of its corner, with the same capacitance factor as
# flow/corner_parasitics.tcl gives that corner.
proc eco_parasitics {} {
  global eco_dir
  set folder [file join $eco_dir parasitics]
  hsu_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $folder
  set seconds [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *_second]
  if {![llength $seconds]} {
    return
  }
  set factors {slow 1.12 fast 0.88}
  set nominal [file join $folder nominal.spef]
  write_spef $nominal
  foreach scene $seconds {
    set factor [dict get $factors [string range $scene 0 end-7]]
    set scaled [file join $folder $scene.spef]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $nominal > $scaled
    if {[exec grep -m1 {^\*C_UNIT} $scaled] ne "*C_UNIT $factor PF"} {
      error "eco: $scaled did not take the factor $factor"
    }
    read_spef -corner $scene $scaled
    puts "eco: scene $scene read $scaled, capacitance times $factor"
    file delete $scaled
  }
  file delete $nominal
}

# Read the previous database with the raised clock and the corners' parasitics, and open the edits
proc eco_start {} {
  global eco_round eco_dir eco_flow_dir eco_before eco_start_cells eco_frozen_cells eco_fillers eco_clock
  set eco_clock [clock seconds]
  puts "eco: round $eco_round from $::env(ECO_START_DB)"

  # Read the libraries of both corners
  # With ECO_SECOND_CELLS, each corner is timed a second time with that folder's standard-cell
  # Liberty, as the scene CORNER_second, so that no repair for one revision breaks the other.
  set libraries [dict create]
  foreach corner $::env(CORNERS) {
    dict set libraries $corner $::env([string toupper $corner]_LIB_FILES)
  }
  if {[info exists ::env(ECO_SECOND_CELLS)]} {
    foreach corner $::env(CORNERS) {
      set files {}
      foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[string match sg13g2_stdcell_* [file tail $library]]} {
          set library [file join $::env(ECO_SECOND_CELLS) [file tail $library]]
          puts "eco: scene ${corner}_second reads $library"
        }
        lappend files $library
      }
      dict set libraries ${corner}_second $files
    }
  }
  define_corners {*}[dict keys $libraries]
  dict for {corner files} $libraries {
    foreach library $files {
      read_liberty -corner $corner $library
    }
  }

  read_db $::env(ECO_START_DB)
  set block [ord::get_db_block]

  # Set wire values with the kit's cut resistances
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join $eco_flow_dir via_resistance.tcl]
  source [file join $eco_flow_dir route_layers.tcl]
  set_dont_use $::env(DONT_USE_CELLS)

  # Read the raised clock's constraints, behind the tree
  set ::clock_tree_built 1
  source $::env(HSU_SDC_DIR)/layout.sdc
  set_propagated_clock [all_clocks]
  puts "eco: core_clk period [get_property [get_clocks core_clk] period] ns"

  # Keep the clock tree
  # The frozen clock tree allows no change to its cells, so every driver of a clock net is kept.
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "eco: $kept clock tree cells kept"

  source [file join $eco_flow_dir corner_parasitics.tcl]
  eco_parasitics
  set eco_before [eco_timing before]
  eco_endpoints before

  # Record the cells of the start, and read those of the frozen database
  # Round 1 starts from the frozen database, so its list of start cells serves every later round.
  set eco_start_cells [eco_cells]
  set channel [open [file join $eco_dir start_cells.tsv] w]
  dict for {name cell} $eco_start_cells {
    puts $channel [join [list $name {*}$cell] \t]
  }
  close $channel
  set eco_frozen_cells [dict create]
  set channel [open $::env(ECO_FROZEN_CELLS)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set eco_frozen_cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $eco_frozen_cells]} {
    error "eco: $::env(ECO_FROZEN_CELLS) lists no cells"
  }
  puts "eco: [dict size $eco_start_cells] cells at the start, [dict size $eco_frozen_cells] in the frozen database"

  # Take out the fill, and note its masters for the refill
  set eco_fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $eco_fillers} {
      lappend eco_fillers [$master getName]
    }
  }
  remove_fillers
  global_route -start_incremental
  puts "eco: edits open after [eco_time] s"
}

# Legalize, route the changed nets, fill, and write the round's results
# The round fails where setup ends under the guard band that its repair aimed at.
proc eco_finish {setup_guard} {
  global eco_round eco_dir eco_before eco_start_cells eco_frozen_cells eco_fillers
  set block [ord::get_db_block]

  # Legalize only new and resized cells
  # Every other cell is LOCKED, so that the legalizer cannot shift it, and PLACED again after.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_start_cells $name]} {
      continue
    }
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $eco_start_cells $name] eq $cell} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $locked] cells held during legalization"

  # Drop the wires of every net on a new, resized or moved cell
  # A functional patch drops the wires of a removed cell's nets itself, and sets eco_allow_removed.
  set touched [eco_compare $eco_start_cells [eco_cells]]
  if {[llength [dict get $touched removed]] && ![info exists ::eco_allow_removed]} {
    error "eco: the repairs removed [llength [dict get $touched removed]] cells, whose nets this round cannot find"
  }
  set dropped 0
  foreach kind {added resized moved} {
    foreach entry [dict get $touched $kind] {
      foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr dropped
        }
      }
    }
  }
  puts "eco: wires of $dropped nets dropped for [eco_count $touched] cell changes"

  # Route them again, then repair the antennas that the new wires break
  global_route -end_incremental
  set route_options [list -output_drc [file join $eco_dir route_drc.rpt] -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_options
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_options
    incr rounds
  }
  set antenna_misses [check_antennas]
  puts "eco: routed after [eco_time] s, $rounds antenna repairs"

  # Put back the fill and connect supplies
  filler_placement $eco_fillers
  global_connect
  check_placement

  # Time the new extraction
  eco_parasitics
  file delete -force [file join $eco_dir parasitics]
  set after [eco_timing after]
  eco_endpoints after

  # List the cells touched by this round, and by all rounds against the frozen database
  set now [eco_cells]
  set touched [eco_compare $eco_start_cells $now]
  set cumulative [eco_compare $eco_frozen_cells $now]
  eco_write_touched $touched [file join $eco_dir touched.tsv]
  eco_write_touched $cumulative [file join $eco_dir touched_frozen.tsv]

  # Write the database, the netlist without physical-only cells, and the constraints
  write_db [file join $eco_dir hsu.odb]
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap terminal [$master getMTerms] {expr {[$terminal getSigType] ni {POWER GROUND}}}]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $eco_dir hsu.v]
  write_sdc [file join $eco_dir hsu.sdc]

  # Write the summary
  set frozen [dict size $eco_frozen_cells]
  set channel [open [file join $eco_dir summary.txt] w]
  puts $channel "round $eco_round from $::env(ECO_START_DB)"
  puts $channel "frozen database: $frozen cells without fill and tap cells"
  foreach {label changes} [list "this round" $touched "all rounds against the frozen database" $cumulative] {
    set counts [lmap kind {added removed resized moved} {format "%s %d" $kind [llength [dict get $changes $kind]]}]
    set total [eco_count $changes]
    puts $channel [format "%s: %s, total %d, %.3f%% of the frozen cells" $label [join $counts ", "] $total \
      [expr {100.0 * $total / $frozen}]]
  }
  puts $channel "antenna misses after routing: $antenna_misses"
  puts $channel "route violations report: [file size [file join $eco_dir route_drc.rpt]] bytes"
  puts $channel "runtime: [eco_time] s"
  puts $channel ""
  puts $channel "stage\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
  foreach {stage figures} [list before $eco_before after $after] {
    dict for {corner values} $figures {
      puts $channel [format "%s\t%s\t%+.4f\t%.4f\t%+.4f\t%.4f" $stage $corner [dict get $values setup_wns] \
        [dict get $values setup_tns] [dict get $values hold_wns] [dict get $values hold_tns]]
    }
  }
  close $channel
  puts [exec cat [file join $eco_dir summary.txt]]

  # Fail on what the round lost
  # The results stay written, so that a failed round can be looked at.
  set lost {}
  if {[file size [file join $eco_dir route_drc.rpt]] > 0} {
    lappend lost "routing violations left"
  }
  if {$antenna_misses > 0} {
    lappend lost "$antenna_misses antenna violations left"
  }
  dict for {corner values} $after {
    set base [dict get $eco_before $corner]
    if {[dict get $values setup_wns] < $setup_guard} {
      lappend lost [format "setup at %s %.4f ns, under the guard band of %s ns" $corner [dict get $values setup_wns] $setup_guard]
    }
    # Allow hold half a picosecond, which rerouted neighbours can move it by through coupling, and
    # any drop that keeps 50 ps, such as a new short path at the slow corner.
    if {[dict get $values hold_wns] < [dict get $base hold_wns] - 0.0005 && [dict get $values hold_wns] < 0.05} {
      lappend lost [format "hold at %s from %.4f to %.4f ns" $corner [dict get $base hold_wns] [dict get $values hold_wns]]
    }
    foreach kind {slew cap fanout} {
      if {[dict get $values ${kind}_misses] > [dict get $base ${kind}_misses]} {
        lappend lost "$kind misses at $corner"
      }
    }
    # Allow the worst slew slack half a picosecond too, for the same coupling.
    foreach {kind allowance} {max_slew 0.0005 max_capacitance 0.0} {
      if {[dict get $values ${kind}_slack] < [dict get $base ${kind}_slack] - $allowance} {
        lappend lost "$kind slack at $corner from [dict get $base ${kind}_slack] to [dict get $values ${kind}_slack]"
      }
    }
  }
  if {[llength $lost]} {
    error "eco: round $eco_round lost: [join $lost {; }]"
  }
  puts "eco: round $eco_round written to $eco_dir"
}
