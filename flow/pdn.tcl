# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Keep every TopMetal2 strap at most 5 um wide, which leaves the kit's wide-line spacing rule
# (TM2.bR) out of play.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2} -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Rail vias
# Give each stack from a rail up to a TopMetal1 strap one cut across instead of seven. The full
# stacks took six of the fifteen Metal2 and Metal4 tracks of every gcell under a strap, and that
# overflowed global routing along the column's east edge. A rail crossing carries some ten
# microamperes, and the drop stayed under 1.5% on each rail.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# Memory grids
# Cross each memory's Metal4 supply pins with six Metal5 bars, joined to TopMetal1 above. A bar
# takes vias only where it meets a pin of its own net, so each pin is reached at a few points and
# Metal5 between the bars stays free for signals. The VDD! pins end 38.8 um from the pin edge and
# VDDARRAY! starts at 45.5 um, so each band gets its own VDD bar, mirrored for the MX memories.
set memory [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set memory_height [expr {[$memory getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bar_width 1.6

# Bar centers from the pin edge, one bar per call
set bars {VDD 14.0 VSS 28.0 VSS 62.0 VDD 78.0 VSS 94.0 VDD 110.0}
foreach orient {R0 MX} {
  set grid sram_[string tolower $orient]
  define_pdn_grid -macro -name $grid -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient $orient \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  foreach {net center} $bars {
    if {$orient eq "MX"} {
      set center [expr {$memory_height - $center}]
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $bar_width -pitch 1000.0 \
      -offset [expr {$center - $bar_width / 2}] -nets $net
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
