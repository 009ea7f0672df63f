# Nominal parasitics of the routed block

set layout $::env(HSU_VIEWS_DEF)
set rules $::env(HSU_VIEWS_RULES)
set target $::env(HSU_VIEWS_SPEF)

# Read the routed layout
# The DEF names the platform's generated vias, so it is read with the LEF files the layout was built with.
foreach lef $::env(HSU_VIEWS_LAYOUT_LEFS) {
    read_lef $lef
}
puts "views: reading $layout"
read_def $layout

# Set the cut resistances of the kit
set ::env(TECH_LEF) $::env(HSU_VIEWS_TECH_LEF)
source $::env(HSU_VIEWS_VIA_RESISTANCE)

# Extract the nominal parasitics
puts "views: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
puts "views: writing $target"
write_spef $target
puts "views: parasitics written"
