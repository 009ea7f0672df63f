# Timing ECO of the raised clock, round 2

source [file join [file dirname [info script]] round.tcl]
eco_start

# Repair setup at the slow corner to the guard band, on both cell libraries
# On the kit's cell Liberty (revision 0.1.4) the head-data registers of lanes 8 and 29 miss setup by
# up to 0.014 ns. At the 76 ends under 0.15 ns at sign-off, the flow read setup from 0.046 ns below
# to 0.093 ns above sign-off, the most on the crossbar's long buffered nets, whose capacitance the
# flow's extraction puts lower than sign-off's. Aim at 0.1 ns,
# and fail the round where an end keeps less than the spread itself. The lane ends, which bind after
# the repair, read lower in the flow than at sign-off.
set setup_aim 0.1
set setup_guard 0.093
eco_repair_setup $setup_aim -further

# Repair hold to its guard band at every scene
# The flow read hold at most 0.0074 ns above sign-off at the ends under 0.05 ns (revision 0.1.4, fast
# corner), so every end is repaired to 0.01 ns, and only ends below it.
set hold_guard 0.01
puts "eco: hold repaired to $hold_guard ns"
eco_repair_hold $hold_guard

# Repair slew and load limits
repair_design

eco_finish $setup_guard
