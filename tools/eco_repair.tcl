# Repair steps of the timing-ECO rounds

# Repair setup to a margin by changing a few cells at a time, each step timed
# The round keeps the logic as it is, and every cell where it stands. With -further, the repair takes
# more area for each step of slack, for a round that must reach its margin on a near miss, and with
# -furthest more still, for a round whose few misses lie on long chains of small buffers.
proc eco_repair_setup {margin args} {
  if {"-further" in $args} {
    set_opt_config -area_per_period 20
  }
  if {"-furthest" in $args} {
    set_opt_config -area_per_period 100
  }
  repair_timing -setup -setup_margin $margin -few_cells -skip_pin_swap -skip_remap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again -skip_last_gasp
}

# Repair hold to a margin, only at the ends below it
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_pin_swap -skip_remap \
    -skip_gate_cloning -skip_cell_moves -skip_placing_again
}
