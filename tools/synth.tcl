# Synthesis of hsu

# Settings from make
set out $::env(SYNTH_OUT)
set lane_nozzles $::env(LANE_NOZZLES)
set rtl_files $::env(RTL_FILES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory RM_IHPSG13_1P_256x64_c2_bm_bist
puts "synth: hsu with LANE_NOZZLES=$lane_nozzles on $::env(SYNTH_THREADS) threads into $out"

# Slow corner libraries, cells before the memory
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$memory.lef
set_thread_count $::env(SYNTH_THREADS)

# Cells that the layout keeps out
# The clock gate cell is barred from inference only, since the RTL places every gate itself.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
read_rtl -top hsu -parameter LANE_NOZZLES=$lane_nozzles {*}$rtl_files

# Flatten with dots between levels
# The SDC and the layout scripts find registers by these names, which the layout and sign-off keep.
set_flatten_separator .

# Keep every register of the text, by name and polarity
# The layout, the equivalence proof and sign-off's RTL check pair registers by name, and joined or
# dropped registers would break that pairing.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Functional constraints
read_sdc -read_dir /opt/signoff sdc/func.sdc

# Keep the clock gates
# A gate whose enable is proved constant would otherwise become a wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/hsu.synth.v
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt

# Count cells, flops and area
set cells 0
set macros 0
set buffers 0
set gates 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set report [open $out/counts.txt w]
puts $report [format "%-34s %12s" "LANE_NOZZLES" $lane_nozzles]
puts $report [format "%-34s %12d" "standard cells" $cells]
puts $report [format "%-34s %12d" "flops" $flops]
puts $report [format "%-34s %12d" "buffers and inverters" $buffers]
puts $report [format "%-34s %12d" "clock gates" $gates]
puts $report [format "%-34s %12d" "memories" $macros]
puts $report [format "%-34s %12.0f" "standard-cell area (um2)" $cell_area]
puts $report [format "%-34s %12.0f" "memory area (um2)" $macro_area]
puts $report [format "%-34s %12.3f" "worst setup slack (ns)" [worst_slack -max]]
puts $report [format "%-34s %12.3f" "total negative slack (ns)" [total_negative_slack -max]]
close $report
report_results
puts "synth: [string trim [read [set counts [open $out/counts.txt]]]]"
close $counts
