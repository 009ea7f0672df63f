# After the timing-driven placement

# Channel cells free again for sizing and legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "channels: released $released channel cells"

# Scan enable and reset trees on the final places of their loads
source [file join [file dirname [info script]] trees.tcl]

# New buffers on the supplies
global_connect
