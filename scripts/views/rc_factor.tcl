# Capacitance factor of a corner

# Read the factor from the procedure that scales the flow's corner parasitics, so that the views
# scale their extraction as the layout flow and sign-off do.
lassign $argv file corner
source $file
if {![regexp {set factors \{([^\}]*)\}} [info body hsu_corner_parasitics] -> factors]
        || ![dict exists $factors $corner] || ![string is double -strict [dict get $factors $corner]]} {
    puts stderr "rc_factor: no capacitance factor of the $corner corner in $file"
    exit 1
}
puts [dict get $factors $corner]
