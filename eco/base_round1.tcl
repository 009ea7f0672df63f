# Timing ECO of the base revision, round 1

source [file join [file dirname [info script]] round.tcl]
eco_start

# Repair hold to the guard band at every scene
# On the kit's cell Liberty (revision 0.1.4) the head-ready inputs of lanes 8 to 10 and one scan input
# miss hold at the fast corner by up to 0.029 ns. At the 118 ends under 0.05 ns at sign-off, the
# flow read hold from 0.022 ns below to 0.0074 ns above sign-off, so every end is repaired to 0.01 ns,
# and only ends below it. Setup keeps 0.11 ns at sign-off on both libraries and is not repaired.
set hold_guard 0.01
puts "eco: hold repaired to $hold_guard ns"
eco_repair_hold $hold_guard

# Repair slew and load limits
repair_design

eco_finish 0.0
