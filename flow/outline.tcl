# Die and core outline

# Sum cell and memory area
# Each flop counts as its scan version, which replaces it after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set memories 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr memories
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
  if {[string match sg13g2_dfrbp* [$master getName]] && $scan_master ne "NULL"} {
    set master $scan_master
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core for 56 percent utilization
# The outline was frozen with the RTL at the figures below, which the first
# netlist after the freeze filled to 55.98%. Set HSU_OUTLINE=fit to size the
# outline from the netlist again.
set utilization 0.56
set core_target [expr {($cell_area + $memory_area) / $utilization}]
set frozen_outline [expr {![info exists ::env(HSU_OUTLINE)] || $::env(HSU_OUTLINE) ne "fit"}]

# Margins of about 5 um
# The rows must start a whole number of rows above the die edge.
set margin 5.0
set site_width 0.48
set row_height 3.78
set margin_y [expr {ceil($margin / $row_height) * $row_height}]

# Die width from (w - 2 mx)(1.5 w - 2 my) = core area
set aspect 1.5
set linear [expr {2 * $margin_y + 2 * $aspect * $margin}]
set die_width [expr {($linear + sqrt($linear * $linear \
  - 4 * $aspect * (4 * $margin * $margin_y - $core_target))) / (2 * $aspect)}]

# Snap to whole rows and sites
set core_height [expr {round(($aspect * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width_target [expr {$die_height / $aspect}]
set core_width [expr {round(($die_width_target - 2 * $margin) / $site_width) * $site_width}]
set margin_x [expr {round(($die_width_target - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# Take the frozen outline
if {$frozen_outline} {
  set die_width 2116.32
  set die_height 3175.20
  set core_width 2106.72
  set core_height 3160.08
  set margin_x 4.80
  set margin_y 7.56
}
set die_area [expr {$die_width * $die_height / 1e6}]
set core_area [expr {$core_width * $core_height}]

# Report the figures
puts [format "outline: standard cells with scan flops %.0f um2 (%d flops counted as scan flops)" \
  $cell_area $flops]
puts [format "outline: memories %d, %.0f um2" $memories $memory_area]
puts [format "outline: core %.2f x %.2f um, %.0f um2, utilization %.2f%%" \
  $core_width $core_height $core_area [expr {100 * ($cell_area + $memory_area) / $core_area}]]
puts [format "outline: die %.2f x %.2f um, %.4f mm2, height/width %.4f" \
  $die_width $die_height $die_area [expr {$die_height / $die_width}]]

# Hold the 7 mm2 limit
if {$die_area >= 7.0} {
  utl::error FLW 1 [format "die of %.3f mm2 is over the 7 mm2 outline" $die_area]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
