# Scan flop replacement

# Swap every flop for its scan version here, before the power grid, since the kit's own
# scan_replace crashes once the grid exists. SCD stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_dfrbp* [$master getName]]} {
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "[$master getName] has no scan version"
  }

  # Note the nets on each pin
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Rebuild the flop under its own name
  set name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan: replaced $swapped flops by scan flops"

# Read the constraints again, since an exception that named a replaced flop lost it
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
