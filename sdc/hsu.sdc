# Constraints common to every mode

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Clock uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival core_clk]
set reg_timing [at_mean_arrival reg_clk]

# Raster input from the adjacent DMA
set raster_inputs [get_ports -filter "direction == input" ras_*]
set_input_delay {*}$core_timing -max [expr {0.40 * $core_period}] $raster_inputs
set_input_delay {*}$core_timing -min 0.0 $raster_inputs
set_output_delay {*}$core_timing -max [expr {0.40 * $core_period}] [get_ports ras_tready]
set_output_delay {*}$core_timing -min 0.0 [get_ports ras_tready]

# Head ports and fire triggers
set head_inputs [get_ports {hd_ready[*] hd_fire[*]}]
set head_outputs [get_ports {hd_valid[*] hd_data[*] hd_bar[*]}]
set_input_delay {*}$core_timing -max [expr {0.50 * $core_period}] $head_inputs
set_input_delay {*}$core_timing -min 0.0 $head_inputs
set_output_delay {*}$core_timing -max [expr {0.50 * $core_period}] $head_outputs
set_output_delay {*}$core_timing -min 0.0 $head_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_timing -max [expr {0.45 * $reg_period}] $register_inputs
set_input_delay {*}$reg_timing -min 0.0 $register_inputs
set_output_delay {*}$reg_timing -max [expr {0.45 * $reg_period}] $register_outputs
set_output_delay {*}$reg_timing -min 0.0 $register_outputs

# Test controls and scan chains
# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_timing -max [expr {0.45 * $core_period}] $test_inputs
set_input_delay {*}$core_timing -min 0.0 $test_inputs
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 15} {
        set timing $reg_timing
        set budget [expr {0.45 * $reg_period}]
    } else {
        set timing $core_timing
        set budget [expr {0.45 * $core_period}]
    }
    set_input_delay {*}$timing -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$timing -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$timing -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$timing -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Clock domain crossings
# core_clk and reg_clk are asynchronous. Each crossing below gets a 6.4 ns bound, which is less than the
# raised core period, and no hold check. Any other path between the two clocks stays timed as if they
# were related, so a crossing that is missing here shows as a violation.
set crossing_delay 6.4

# Both reset pins assert asynchronously, and their release passes through two-stage synchronizers.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The first stage of each synchronizer samples a signal of the other clock or a reset pin.
set first_stages [get_pins -hierarchical *_sync.stage1*/D]
set_max_delay $crossing_delay -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The register port holds reg_we, reg_addr and reg_wdata in reg_clk registers for the whole access, and
# the core reads them only after the synchronized request arrives.
set held_request [get_fanout -from [get_ports {reg_we reg_addr[*] reg_wdata[*]}] -endpoints_only -only_cells]
set_max_delay $crossing_delay -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# The reg_clk registers that drive reg_rdata load the core's read data only after the synchronized
# acknowledge arrives, and the core holds that data until the request is lowered.
set read_capture [get_pins -of_objects [get_fanin -to [get_ports reg_rdata[*]] -startpoints_only -only_cells] -filter "name == D"]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to $read_capture
set_false_path -hold -from [get_clocks core_clk] -to $read_capture
