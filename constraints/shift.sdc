# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]

# MODE
# Shift mode: every flop takes SI, clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# scan chains: chains 0 to 6 on clk_core, chain 7 on clk_ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# functional ports
set core_inputs [get_ports {ba_valid ba_last ba_data[*] agg_credit agg_sent_valid agg_sent_data[*] enq_valid enq_data[*] rel_ready
    time_base[*]}]
set core_outputs [get_ports {ba_ready agg_valid agg_data[*] agg_flush enq_ready rel_valid rel_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock clk_core 0 $core_inputs
set_output_delay -clock clk_core 0 $core_outputs
set_input_delay -clock clk_ring 0 $ring_inputs
set_output_delay -clock clk_ring 0 $ring_outputs

# While scan_en is high every flop takes SI, so no functional input is captured, and the receivers of the
# functional outputs ignore the shifting contents of the port flops.
set_false_path -from [concat $core_inputs $ring_inputs]
set_false_path -to [concat $core_outputs $ring_outputs]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# The resets are asynchronous to the clocks and reach the logic directly through the scan_mode bypass, so a
# reset path is bounded to one core period of func mode and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# No chain changes clock, and the functional crossings go through handshake synchronizers as in func mode, so
# every path between the clocks is bounded to one core period of func mode and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
