# Parasitics with the previous round's metal fill

# Read the parasitics with the fill, and time the layout with them
# The fill rectangles join the database as a grounded special net for the extraction alone, so that
# every wire's coupling to the fill counts as capacitance to ground, as in the fill-aware sign-off
# timing. The net leaves the database before any wire is routed. The round's before and after
# figures stay those without the fill.
proc eco_fill_parasitics {shapes} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block FILL_METAL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set layers {}
  set count 0
  set channel [open $shapes]
  while {[gets $channel line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL" || $layer eq ""} {
        error "eco: no layer $name in the technology"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
    incr count
  }
  close $channel
  if {$count == 0} {
    error "eco: $shapes holds no fill"
  }
  puts "eco: $count fill rectangles of $shapes added for the extraction"
  eco_parasitics
  odb::dbNet_destroy $net
  if {[$block findNet FILL_METAL] ne "NULL"} {
    error "eco: the fill net is still in the database"
  }

  # Time the layout with the fill
  # The figures join timing.tsv and endpoints.tsv as the stage "filled".
  eco_timing filled
  eco_endpoints filled
  puts "eco: parasitics with the fill read after [eco_time] s"
}

# Strengthen the weakest drivers on the paths under the aim
# The few-cell repair leaves chains of sg13g2_buf_1 that drive long wires, such as the crossbar's
# strings from the line buffer, and gates of the smallest size that drive a long net alone, such as
# the mask unit's a22oi_1 on 450 um, since there each step costs more area than its price allows.
# On the worst path into each end under the aim, every such buffer gets sg13g2_buf_2, and every such
# gate gets an sg13g2_buf_4 after it for its net. Clock tree cells stay as they are.
proc eco_strengthen_paths {aim long_um} {
  set upsized {}
  set buffered {}
  set ends 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $aim] {
    incr ends
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $upsized $name] || [dict exists $buffered $name]} {
        continue
      }
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        continue
      }
      if {$master eq "sg13g2_buf_1"} {
        if {![replace_cell $name sg13g2_buf_2]} {
          error "eco: $name could not take sg13g2_buf_2"
        }
        dict set upsized $name 1
        continue
      }
      if {![regexp {^sg13g2_[a-z0-9]+_1$} $master] || [regexp {^sg13g2_(buf|inv|dly)} $master]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set wire [$net getWire]
      if {$wire eq "NULL" || [$wire getLength] < $long_um * $units} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name eco_drive -net_name eco_drive_net
      dict set buffered $name 1
    }
  }
  puts "eco: on the worst paths into $ends ends under $aim ns, [dict size $upsized] buffers upsized and\
    [dict size $buffered] drivers of nets over $long_um um buffered"
}
