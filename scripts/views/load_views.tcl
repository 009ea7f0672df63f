# Block netlist of the views at one corner

# Read the kit's abstracts
# The session links the block's own netlist, so it needs the cells' LEF, not the block's abstract.
foreach lef $::env(HSU_VIEWS_LEFS) {
    read_lef $lef
}

# Read the corner's cell and memory libraries
foreach library $::env(HSU_VIEWS_LIBRARIES) {
    puts "views: reading $library"
    read_liberty $library
}

# Link the netlist and read its parasitics
puts "views: reading $::env(HSU_VIEWS_NETLIST)"
read_verilog $::env(HSU_VIEWS_NETLIST)
link_design hsu
puts "views: reading $::env(HSU_VIEWS_SPEF)"
read_spef $::env(HSU_VIEWS_SPEF)

# Slack of a pin or port, in ns
proc views_slack {object side} {
    set value [get_property $object slack_$side]
    if {[string is double -strict $value]} {
        return [format %.6f $value]
    }
    return $value
}
