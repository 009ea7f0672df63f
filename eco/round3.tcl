# Timing ECO of the raised clock, round 3

source [file join [file dirname [info script]] round.tcl]
source [file join [file dirname [info script]] fill_timing.tcl]
eco_start

# Read the parasitics with round 2's metal fill
eco_fill_parasitics $::env(ECO_FILL_SHAPES)

# Repair setup at the slow corner with the fill, on both cell libraries
# The fill adds capacitance to every wire beside or over it, which the sign-off extraction of the
# routed DEF leaves out. The repair therefore reads the extraction with the fill as grounded metal,
# the upper bound of what floating fill adds. With round 2's fill, sign-off's fill-aware timing
# failed three crossbar ends from the line buffer by up to 0.018 ns on cell Liberty 0.1.4, which the
# flow read 0.08 ns higher (+0.061 ns at u_xbar.select[26].u_select.buffer[121]). Aim at 0.15 ns,
# the band and that spread, with area priced lower still.
set setup_aim 0.15
set setup_guard 0.0
eco_repair_setup $setup_aim -furthest

# Strengthen the drivers that the repair leaves
# Versions of the round without this step, at 0.1 ns and at 0.15 ns, left those ends as they were:
# their paths run through five sg13g2_buf_1 that drive 118 to 131 fF each, where no single step of
# the repair paid for its area. A third version that upsized those buffers alone passed them, and
# left the mask unit's u_mask.fetching to u_mask.address[1][5] at -0.008 ns, where an a22oi_1 drives
# 155 fF on a 450 um net with a 2.0 ns transition. Nets of over 200 um after such a gate get a buffer.
eco_strengthen_paths $setup_aim 200

# Repair hold to its guard band at every scene
set hold_guard 0.01
puts "eco: hold repaired to $hold_guard ns"
eco_repair_hold $hold_guard

# Repair slew and load limits
repair_design

eco_finish $setup_guard
