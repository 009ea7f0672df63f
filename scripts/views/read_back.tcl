# Read-back of a hand-off SDC

set constraints $::env(HSU_VIEWS_HANDOFF)
set reference $::env(HSU_VIEWS_SLACKS)
set result $::env(HSU_VIEWS_READ_SLACKS)

source [file join [file dirname [info script]] load_views.tcl]

# Read the hand-off SDC alone
# The check of the log fails on anything printed between these two lines, such as a name that
# matches nothing. A command that OpenROAD does not know stops the read.
puts "read-back: reading $constraints"
if {[catch {read_sdc $constraints} message]} {
    puts "read-back: reading $constraints stopped: $message"
    exit 1
}
puts "read-back: $constraints read"

# Time the names of the writing session
puts "read-back: writing $result"
set input [open $reference]
set output [open $result w]
while {[gets $input line] >= 0} {
    lassign [split $line \t] kind name
    switch -- $kind {
        port {
            set object [get_ports $name]
            puts $output "port\t$name\t[views_slack $object max]\t[views_slack $object min]"
        }
        pin {
            set object [get_pins $name]
            puts $output "pin\t$name\t[views_slack $object max]\t[views_slack $object min]"
        }
        worst {
            puts $output "worst\t$name\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $name]]]"
        }
        tns {
            puts $output "tns\t$name\t[format %.6f [sta::time_sta_ui [sta::total_negative_slack_cmd $name]]]"
        }
        default {
            puts "read-back: unknown line in $reference: $line"
            exit 1
        }
    }
}
close $input
close $output
puts "read-back: slacks written"
