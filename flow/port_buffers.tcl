# Port buffers

# Put a buffer between each port and its logic where the earlier steps left none, and keep every
# port buffer and port net as they are from here on. The timing-driven placement and the repairs
# remove and rebuild port buffers like any other cell. Kept from the start instead, the small
# buffers on the reset and scan-enable ports misled the timing-driven placement by 2 ns. The clock
# ports are left to the root cell of their tree.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Tell buffers and antenna diodes from other cells
proc port_cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_antenna* $name]} {
    return diode
  }
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if {$cell ne "" && [get_property $cell is_buffer]} {
    return buffer
  }
  return other
}

# Buffer the ports that touch other cells
set inserted 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[port_cell_kind [$iterm getInst]] eq "other"} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    set name "port_buffer_$inserted"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {[port_cell_kind [$iterm getInst]] ne "diode"} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ports: [$bterm getName] gets $name"
    incr inserted
  }

  # Keep the buffers and the port's net
  foreach iterm [$net getITerms] {
    if {[port_cell_kind [$iterm getInst]] eq "buffer"} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
  $net setDoNotTouch 1
}
if {$inserted > 0} {
  global_connect
}
puts "ports: $inserted buffers put in, $kept port buffers kept to the end of the flow"
