# After the first placement

# Channel cells under their memory pins
source [file join [file dirname [info script]] channel_cells.tcl]

# Raster input registers beside their channel mouths
source [file join [file dirname [info script]] raster_cells.tcl]

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
