# After the timing-driven placement

# Scan enable and reset trees on the final places of their loads
source [file join [file dirname [info script]] trees.tcl]

# New buffers on the supplies
global_connect
