# Hand-off constraints of one mode and corner

namespace eval ::handoff {
    variable mode $::env(HSU_VIEWS_MODE)
    variable corner $::env(HSU_VIEWS_CORNER)
    variable constraints [file normalize $::env(HSU_VIEWS_SDC)]
    variable target $::env(HSU_VIEWS_HANDOFF)
    variable slack_file $::env(HSU_VIEWS_SLACKS)
    variable database $::env(HSU_VIEWS_DB)
    variable layout_def $::env(HSU_VIEWS_DEF)
    variable insertion_file ""
    if {[info exists ::env(HSU_VIEWS_INSERTION)]} {
        variable insertion_file $::env(HSU_VIEWS_INSERTION)
    }
    variable generator [file normalize [info script]]
    variable sdc_folder [file dirname $constraints]
    variable records {}
    variable lines {}
}

source [file join [file dirname [info script]] load_views.tcl]

# Path relative to the project
proc ::handoff::relative {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

# Find the SDC line that a command came from
# Frames of this script are skipped. A constraint that another file applies, such as a procedure of
# a file that the SDC sources, can't be carried over by name and stops the session.
proc ::handoff::origin {} {
    variable generator
    variable sdc_folder
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
        set file [file normalize [dict get $frame file]]
        if {$file eq $generator} continue
        if {[file dirname $file] ne $sdc_folder} {
            error "handoff: a constraint is applied in $file, line [dict get $frame line], outside $sdc_folder"
        }
        return [list $file [dict get $frame line]]
    }
    error "handoff: a constraint was applied outside any SDC file"
}

# Turn one argument into text or named objects
# Objects come as {TYPE NAMES}, text as {text VALUE}.
proc ::handoff::argument {value where} {
    if {$value eq ""} {
        error "handoff: empty argument at $where, a query that matched nothing"
    }
    if {[catch {llength $value}]} {
        return [list text $value]
    }
    if {[string is double -strict $value] && [string length $value] > 10} {
        return [list text [regsub {\.?0+$} [format %.6f $value] ""]]
    }
    set type ""
    set names {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> item_type]} {
            if {$type ne ""} {
                error "handoff: objects mixed with text at $where"
            }
            return [list text $value]
        }
        if {$type ne "" && $item_type ne $type} {
            error "handoff: objects of types $type and $item_type in one argument at $where"
        }
        set type $item_type
        switch -- $type {
            Clock {
                lappend names [get_name $item]
            }
            Port - Pin - Instance - Net {
                lappend names [get_full_name $item]
            }
            default {
                error "handoff: objects of type $type at $where are not handled"
            }
        }
    }
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            error "handoff: the name '$name' at $where can't be written in braces"
        }
    }
    return [list $type $names]
}

# Record a constraint with its objects by name
proc ::handoff::record {command arguments} {
    variable records
    lassign [origin] file line
    set where "[relative $file], line $line"
    set items [lmap value $arguments {argument $value $where}]
    lappend records [dict create command $command items $items file $file line $line]
}

# Wrap the constraint commands
# Each command still takes effect, so the session times the block as its own SDC does. The call
# is written without {*}, since OpenSTA reads the calling line as a list.
set handoff_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_case_analysis
    set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group unset_case_analysis unset_clock_latency unset_clock_uncertainty
    unset_input_delay unset_output_delay unset_path_exceptions unset_propagated_clock
    unset_timing_derate unset_disable_timing
}
namespace eval ::handoff::original {}
set handoff_wrapped {}
foreach command $handoff_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::original::$command
    proc ::$command {args} [string map [list @ $command] {
        ::handoff::record @ $args
        uplevel 1 [linsert $args 0 ::handoff::original::@]
    }]
    lappend handoff_wrapped $command
}

# Read the block's constraints behind the tree
set ::clock_tree_built 1
puts "handoff: reading $::handoff::constraints"
source $::handoff::constraints

# Unwrap the commands
foreach command $handoff_wrapped {
    rename ::$command {}
    rename ::handoff::original::$command ::$command
}
set_propagated_clock [all_clocks]
puts "handoff: [llength $::handoff::records] constraints recorded"

# Arrival of a clock's rising edge at a register clock pin
# Returns the early and the late arrival in ns.
proc ::handoff::arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "handoff: no arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Fold the reference pins into the delays
# A delay with -reference_pin counts from the clock's arrival at that register. OpenSTA takes the late
# arrival for -max and the early one for -min, for inputs and outputs alike. An input's arrival
# moves later by it and an output's required time too, so an input delay adds the arrival and an
# output delay subtracts it. A delay that names neither -max nor -min is split into both.
set handoff_references {}
set handoff_examples {}
set handoff_folded {}
foreach record $::handoff::records {
    set command [dict get $record command]
    set items [dict get $record items]
    set where "[::handoff::relative [dict get $record file]], line [dict get $record line]"
    set reference_at [lsearch -exact $items {text -reference_pin}]
    if {$command ni {set_input_delay set_output_delay} || $reference_at < 0} {
        lappend handoff_folded $record
        continue
    }
    lassign [lindex $items $reference_at+1] type pins
    if {$type ne "Pin" || [llength $pins] != 1} {
        error "handoff: -reference_pin at $where does not name one pin"
    }
    set pin [lindex $pins 0]
    set items [lreplace $items $reference_at $reference_at+1]
    set clock ""
    set sides {}
    set positions {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] type value
        if {$type eq "text" && $value eq "-clock"} {
            incr index
            set clock [lindex [lindex $items $index] 1]
        } elseif {$type eq "text" && $value in {-max -min}} {
            lappend sides [string range $value 1 end]
        } elseif {$type eq "text" && $value in {-clock_fall -network_latency_included -source_latency_included -level_sensitive}} {
            error "handoff: $value with -reference_pin at $where is not handled"
        } elseif {$type ne "text" || ![string match -* $value] || [string is double -strict $value]} {
            lappend positions $index
        }
    }
    if {[llength $clock] != 1 || [llength $positions] != 2} {
        error "handoff: $command at $where needs one clock, a delay and its ports"
    }
    set delay_at [lindex $positions 0]
    set delay [lindex [lindex $items $delay_at] 1]
    if {![string is double -strict $delay]} {
        error "handoff: delay '$delay' at $where is not a number"
    }
    if {![dict exists $handoff_references $clock]} {
        dict set handoff_references $clock [list $pin {*}[::handoff::arrival $pin $clock]]
    }
    lassign [dict get $handoff_references $clock] reference_pin early late
    if {$reference_pin ne $pin} {
        error "handoff: $clock has two reference pins, $reference_pin and $pin"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {$sides eq ""} {
        set split {max min}
    } else {
        set split [list {}]
    }
    foreach side $split {
        set side_items $items
        set used [expr {$side eq "" ? [lindex $sides 0] : $side}]
        if {[llength $sides] > 1} {
            error "handoff: $command at $where names both -max and -min"
        }
        set arrival [expr {$used eq "max" ? $late : $early}]
        set value [format %.4f [expr {$delay + $sign * $arrival}]]
        set side_items [lreplace $side_items $delay_at $delay_at [list text $value]]
        if {$side ne ""} {
            set side_items [linsert $side_items $delay_at [list text -$side]]
        }
        set key "$command -$used"
        if {![dict exists $handoff_examples $key]} {
            set operator [expr {$sign > 0 ? "+" : "-"}]
            dict set handoff_examples $key [format "%s %s %s %.6f = %s ns" $delay $operator \
                [expr {$used eq "max" ? "late" : "early"}] $arrival $value]
        }
        lappend handoff_folded [dict replace $record items $side_items]
    }
}

# Comment lines above an SDC line
# Returns the file, the first line of the comment nearest above the line and that comment's text.
proc ::handoff::block {record} {
    variable lines
    set file [dict get $record file]
    if {![dict exists $lines $file]} {
        set channel [open $file]
        dict set lines $file [split [read $channel] \n]
        close $channel
    }
    set text [dict get $lines $file]
    set index [expr {[dict get $record line] - 2}]
    while {$index >= 0 && ![string match "#*" [string trim [lindex $text $index]]]} {
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match "#*" [string trim [lindex $text $index]]]} {
        incr index -1
    }
    return [list $file [expr {$index + 2}] [lrange $text $index+1 $last]]
}

# Merge delays that differ only in their ports
# Scan chains and the like come one port at a time. A later delay joins an earlier one of the same
# comment group with the same clock and value, unless a constraint in between names one of its ports.
proc ::handoff::shared {names others} {
    set count 0
    foreach name $names {
        if {$name in $others} {
            incr count
        }
    }
    return $count
}

proc ::handoff::words {record} {
    lrange [dict get $record items] 0 end-1
}

proc ::handoff::port_names {record} {
    set names {}
    foreach item [dict get $record items] {
        if {[lindex $item 0] eq "Port"} {
            lappend names {*}[lindex $item 1]
        }
    }
    return $names
}
set handoff_merged {}
foreach record $handoff_folded {
    set command [dict get $record command]
    set last [lindex [dict get $record items] end]
    set joined 0
    if {$command in {set_input_delay set_output_delay} && [lindex $last 0] eq "Port"} {
        for {set index [expr {[llength $handoff_merged] - 1}]} {$index >= 0} {incr index -1} {
            set earlier [lindex $handoff_merged $index]
            set earlier_last [lindex [dict get $earlier items] end]
            if {[dict get $earlier command] eq $command && [lindex $earlier_last 0] eq "Port"
                && [::handoff::words $earlier] eq [::handoff::words $record]
                && [::handoff::block $earlier] eq [::handoff::block $record]} {
                set names [concat [lindex $earlier_last 1] [lindex $last 1]]
                set items [lreplace [dict get $earlier items] end end [list Port $names]]
                lset handoff_merged $index [dict replace $earlier items $items]
                set joined 1
                break
            }
            if {[::handoff::shared [lindex $last 1] [::handoff::port_names $earlier]]} {
                break
            }
        }
    }
    if {!$joined} {
        lappend handoff_merged $record
    }
}

# Write objects by name
# Long lists go over several lines, each ended by a backslash, which braces turn into a space.
proc ::handoff::names {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length "$line $name"] > 96} {
            lappend lines $line
            set line $name
        } else {
            set line [string trimleft "$line $name"]
        }
    }
    lappend lines $line
    return "{[join $lines " \\\n    "]}"
}

set handoff_all_inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
set handoff_all_outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set handoff_buses {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
        dict lappend handoff_buses $base [get_full_name $port]
    }
}

# Ports as the whole set of inputs or outputs, with every complete bus as NAME[*]
proc ::handoff::ports {names} {
    set sorted [lsort -unique $names]
    if {$sorted eq $::handoff_all_inputs} {
        return {[all_inputs]}
    }
    if {$sorted eq $::handoff_all_outputs} {
        return {[all_outputs]}
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict exists $::handoff_buses $base]} {
            set bits [dict get $::handoff_buses $base]
            if {[shared $bits $names] == [llength $bits]} {
                if {"$base\[*\]" ni $written} {
                    lappend written "$base\[*\]"
                }
                continue
            }
        }
        lappend written $name
    }
    return "\[get_ports [names $written]\]"
}

proc ::handoff::render {item} {
    lassign $item type value
    switch -- $type {
        text {
            if {[regexp {^[-+A-Za-z0-9_.]+$} $value]} {
                return $value
            }
            return [list $value]
        }
        Port {
            return [ports $value]
        }
        Pin {
            return "\[get_pins [names $value]\]"
        }
        Instance {
            return "\[get_cells [names $value]\]"
        }
        Net {
            return "\[get_nets [names $value]\]"
        }
        Clock {
            return "\[get_clocks [names $value]\]"
        }
    }
}

# Write the hand-off SDC
set target $::handoff::target
puts "handoff: writing $target"
set channel [open $target.new w]
puts $channel "# Hand-off constraints of hsu, mode $::handoff::mode at the $::handoff::corner corner"
puts $channel "# Generated by [::handoff::relative $::handoff::generator] from\
    [::handoff::relative $::handoff::constraints], do not edit."
puts $channel "# Objects and times are those of [file tail $::env(HSU_VIEWS_NETLIST)] and\
    [file tail $::env(HSU_VIEWS_SPEF)], written from [::handoff::relative $::handoff::database] and\
    [::handoff::relative $::handoff::layout_def]."
if {[dict size $handoff_references]} {
    puts $channel ""
    puts $channel "# Port budgets at the clock port"
    puts $channel "# The block's own SDC gives every port delay against the clock's mean arrival at the block's"
    puts $channel "# registers, as a -reference_pin on the register nearest that mean. Here the arrival of that"
    puts $channel "# register at this corner is added in, so every delay counts from the clock edge at the block's"
    puts $channel "# clock port. As OpenSTA times a reference pin, a -max delay takes the register's late arrival"
    puts $channel "# and a -min delay its early one. An input delay adds the arrival, an output delay subtracts it."
    puts $channel "# The arrivals include the derates and the driving cell of the clock port set below."
    dict for {clock reference} $handoff_references {
        lassign $reference pin early late
        puts $channel [format "#   %-9s early %.6f ns, late %.6f ns, at %s" $clock $early $late $pin]
    }
    foreach key [lsort [dict keys $handoff_examples]] {
        puts $channel "#   $key: [dict get $handoff_examples $key]"
    }
}
set previous ""
foreach record $handoff_merged {
    lassign [::handoff::block $record] file first comment
    if {"$file $first" ne $previous} {
        puts $channel ""
        foreach line $comment {
            puts $channel [string trim $line]
        }
        set previous "$file $first"
    }
    puts $channel [join [concat [dict get $record command] [lmap item [dict get $record items] {::handoff::render $item}]]]
}
puts $channel ""
puts $channel "# Clocks through the block's own tree"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
file rename -force $target.new $target

# Record the slacks of this session
# The read-back session times the hand-off SDC and must find the same slack at every port, at every
# pin that the SDC names and at the outputs of every cell that it names.
puts "handoff: writing $::handoff::slack_file"
set channel [open $::handoff::slack_file w]
foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    puts $channel "port\t$name\t[views_slack $port max]\t[views_slack $port min]"
}
set handoff_pins {}
foreach record $handoff_merged {
    foreach item [dict get $record items] {
        lassign $item type names
        if {$type eq "Pin"} {
            lappend handoff_pins {*}$names
        } elseif {$type eq "Instance"} {
            foreach name $names {
                foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                    lappend handoff_pins [get_full_name $pin]
                }
            }
        }
    }
}
foreach name [lsort -unique $handoff_pins] {
    set pin [get_pins $name]
    puts $channel "pin\t$name\t[views_slack $pin max]\t[views_slack $pin min]"
}
foreach side {max min} {
    puts $channel "worst\t$side\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    puts $channel "tns\t$side\t[format %.6f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
close $channel

# Record the insertion delay at the registers
# Times run from the clock edge at the clock port to the clock pins of the rising-edge registers,
# with the SDC's derates and the delay of its driving cell. Memories are left out, and so are the
# clock gates, whose latches are not edge-triggered.
if {$::handoff::insertion_file ne ""} {
    puts "handoff: writing $::handoff::insertion_file"
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    set channel [open $::handoff::insertion_file w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set earliest ""
        set latest ""
        set middles {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
            lappend middles [expr {($early + $late) / 2}]
        }
        if {![llength $middles]} {
            error "handoff: $clock reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        puts $channel [format "%-6s  %-8s  %9d  %5.3f  %5.3f  %5.3f" $::handoff::corner $clock \
            [llength $middles] $earliest $mean $latest]
    }
    close $channel
}
puts "handoff: hand-off constraints written"
