# Utilization of the core

source [file join [file dirname [info script]] layout_session.tcl]
set floorplan_def [check_setting CHECK_FLOORPLAN_DEF]
set netlist [check_setting CHECK_SYNTH_NETLIST]
set target [check_setting CHECK_UTILIZATION_PCT 56.0]
set tolerance [check_setting CHECK_UTILIZATION_TOLERANCE 1.0]

# Cell and memory area over the core
# Count the standard cells that carry signals, scan flops included, and the memories. Fill,
# decap, tap and antenna cells do not count.
proc core_area {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
}

proc utilization {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core_area [core_area $block]
  set cell_area 0.0
  set memory_area 0.0
  set cells 0
  set memories 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set memory_area [expr {$memory_area + $area}]
      incr memories
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    if {!$signals || [string match sg13g2_antenna* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  return [list $core_area $cell_area $memory_area $cells $memories \
    [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]
}

read_layout $floorplan_def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_area [core_area $block]

# Synthesized cells as scan flops
# Count each cell of the synthesized netlist at its own area, and each flop at the area of the
# scan flop that replaces it in the floorplan.
set cell_area 0.0
set memory_area 0.0
set cells 0
set memories 0
set source [open [check_file $netlist]]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  set master [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
  if {$master eq "NULL"} {
    puts "utilization: $name has no layout view"
    exit 1
  }
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set memory_area [expr {$memory_area + $area}]
    incr memories
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
close $source
set percent [expr {100.0 * ($cell_area + $memory_area) / $core_area}]

set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set format "%-30s %10s %12s %12s %12s %9s %10s"
puts [format $format count cells cell_um2 memory_um2 core_um2 util_pct limit_pct]
puts [format "%-30s %10d %12.0f %12.0f %12.0f %9.2f %10s" "synthesized, as scan flops" $cells $cell_area $memory_area \
  $core_area $percent [format "%.0f to %.0f" $low $high]]

# Floorplan database, for reference
# The database also holds the flow's tie cells, one for each tied pin, and its first repairs.
lassign [utilization $block] core_area placed_area placed_memory placed_cells placed_memories placed_percent
puts [format "%-30s %10d %12.0f %12.0f %12.0f %9.2f %10s" "floorplan database" $placed_cells $placed_area \
  $placed_memory $core_area $placed_percent reported]

if {$memories == 0 || $cells == 0} {
  puts "utilization: FAIL: the netlist holds $cells cells and $memories memories"
  exit 1
}
if {$percent < $low || $percent > $high} {
  puts [format "utilization: FAIL: %.2f%% at the floorplan, outside %.0f to %.0f%%" $percent $low $high]
  exit 1
}
puts [format "utilization: PASS, %.2f%% at the floorplan" $percent]
