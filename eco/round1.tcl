# Timing ECO, round 1

source [file join [file dirname [info script]] round.tcl]
eco_start

# Repair setup at the slow corner to the guard band
# The misses at 6.4103 ns are few and near (20 ends under the band, worst +0.024 ns in the flow's
# view): the head-data registers of the lanes and the mask unit's address registers. Change only a
# few cells at a time, each step timed. Without that the repair's buffering step added 892 buffers
# for two ends.
# On the base layout of run R16 timed at 6.4103 ns, sign-off read setup at the slow corner up to
# 0.031 ns below the flow at one endpoint (u_mask.address[1][1], flow +0.077, sign-off +0.046) and up
# to 0.059 ns above it at others. Aim the flow at 0.13 ns, so that every path keeps 0.1 ns at sign-off.
set setup_guard 0.13
eco_repair_setup $setup_guard

# Repair hold back to the base's own worst slack
# Faster setup paths can lose hold at their ends. Aim at the worst hold slack that the round started
# with, and only at ends below it, so that no other end gets padding.
set hold_keep [expr {floor(1000 * [dict get $eco_before fast hold_wns]) / 1000}]
puts "eco: hold repaired to $hold_keep ns"
eco_repair_hold $hold_keep

# Repair slew and load limits
repair_design

eco_finish $setup_guard
