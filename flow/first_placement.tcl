# After the first placement

# Channel cells under their memory pins
source [file join [file dirname [info script]] channel_cells.tcl]

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
