# After the first placement

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
