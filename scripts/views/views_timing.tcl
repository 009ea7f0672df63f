# Timing view of one corner

set database $::env(HSU_VIEWS_DB)
set corner $::env(HSU_VIEWS_CORNER)
set libraries $::env(HSU_VIEWS_LIBRARIES)
set parasitics $::env(HSU_VIEWS_SPEF)
set constraints $::env(HSU_VIEWS_SDC)
set model $::env(HSU_VIEWS_MODEL)

# Read the corner's libraries and the routed database
foreach library $libraries {
    puts "views: reading $library"
    read_liberty $library
}
puts "views: reading $database"
read_db $database

# Read the corner's parasitics
puts "views: reading $parasitics"
read_spef $parasitics

# Check that every driver has its wires
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count] || $count != 0} {
        error "views: $parasitics leaves drivers $kind"
    }
}

# Read the constraints behind the tree
# The port budgets then count from the registers' mean clock arrival, as at sign-off.
set ::clock_tree_built 1
puts "views: reading $constraints"
read_sdc $constraints
set_propagated_clock [all_clocks]

# Write the model
# Zero the source latency, which the model would otherwise count into every arc.
set_clock_latency -source 0 [all_clocks]
puts "views: writing $model for $corner"
write_timing_model -library_name hsu_$corner -cell_name hsu $model
puts "views: timing view of $corner written"
