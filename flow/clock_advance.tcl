# Memory clock advance

# Mean rising arrival of core_clk at some clock pins in one corner, midway between early and late
proc hsu_mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 30 "no core_clk arrival found at [llength $pins] pins in corner $corner"
  }
  return [expr {$sum / $count}]
}

# Print, for each corner, the mean arrival at the memory clock pins and at the register leaves of
# core_clk, and how much earlier the first arrives.
proc hsu_report_clock_advance {} {
  set memory_pins {}
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memory_pins $pin
    } else {
      lappend leaves $pin
    }
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    set memories [hsu_mean_arrival $memory_pins $name]
    set registers [hsu_mean_arrival $leaves $name]
    puts [format "clock advance: %s corner, memories %.3f ns, register leaves %.3f ns, lead %.3f ns" \
      $name $memories $registers [expr {$registers - $memories}]]
  }
}
