# Layout session for the own checks

# Settings from the environment
proc check_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "check: $name is not set"
  exit 1
}

proc optional_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc check_file {path} {
  if {![file isfile $path]} {
    puts "check: $path is missing"
    exit 1
  }
  return $path
}

# Libraries of a corner
set platform [check_setting PLATFORM_DIR]
set memory RM_IHPSG13_1P_256x64_c2_bm_bist
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

proc read_views {corner} {
  global platform memory corner_views
  if {![dict exists $corner_views $corner]} {
    puts "check: no corner named $corner"
    exit 1
  }
  lassign [dict get $corner_views $corner] cells memory_corner
  read_liberty [check_file $platform/lib/$cells.lib]
  read_liberty [check_file $platform/lib/${memory}_$memory_corner.lib]
}

# Layout from DEF
proc read_layout {def} {
  global platform memory
  read_lef [check_file $platform/lef/sg13g2_tech.lef]
  read_lef [check_file $platform/lef/sg13g2_stdcell.lef]
  read_lef [check_file $platform/lef/$memory.lef]
  read_def [check_file $def]
}

# Parasitics from the routing, or estimated from the placement before it
proc layout_parasitics {} {
  global platform
  source [check_file $platform/setRC.tcl]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef [file rootname [check_setting CHECK_DEF]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [check_file $platform/rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    puts "check: parasitics extracted from the routing into $spef"
    return extracted
  }
  estimate_parasitics -placement
  puts "check: parasitics estimated from the placement"
  return estimated
}

# Metal fill held as a special net
# An extraction counts the fill only if the DEF carries it as wires, so a layout that is read for its
# fill must hold the net with shapes.
proc fill_shapes {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "check: the layout has no fill net $name"
    exit 1
  }
  set shapes 0
  foreach wire [$net getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  if {![$net isSpecial] || [$net getSigType] ne "GROUND" || $shapes == 0} {
    puts "check: the fill net $name has $shapes shapes and signal type [$net getSigType], expected a grounded special net with shapes"
    exit 1
  }
  return $shapes
}
