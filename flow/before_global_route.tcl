# Before global route

# Wire estimates from the extraction rules
source [file join [file dirname [info script]] extraction_rules.tcl]

# Repeaters out of the channels
source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] channel_exits.tcl]
hsu_clear_channels

# Raster runs spread east
source [file join [file dirname [info script]] raster_runs.tcl]
hsu_spread_raster_runs

# Port buffers kept from here on
source [file join [file dirname [info script]] port_buffers.tcl]

# Legal places
detailed_placement
