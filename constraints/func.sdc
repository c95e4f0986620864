# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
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
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# MAC engine: block-ack ingest and credit link
set mac_inputs [get_ports {ba_valid ba_last ba_data[*] agg_credit agg_sent_valid agg_sent_data[*]}]
set mac_outputs [get_ports {ba_ready agg_valid agg_data[*] agg_flush}]
set_input_delay {*}$core_outside -max 450 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 450 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# buffer manager: enqueue and release
set buffer_inputs [get_ports {enq_valid enq_data[*] rel_ready}]
set buffer_outputs [get_ports {enq_ready rel_valid rel_data[*]}]
set_input_delay {*}$core_outside -max 650 $buffer_inputs
set_input_delay {*}$core_outside -min 0 $buffer_inputs
set_output_delay {*}$core_outside -max 650 $buffer_outputs
set_output_delay {*}$core_outside -min 0 $buffer_outputs

# time base
set_input_delay {*}$core_outside -max 600 [get_ports {time_base[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {time_base[*]}]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# Each reset pin is asynchronous to its clock and is sampled only by the first stage of its synchronizer, so the
# path is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# SCAN PORTS
set_input_delay -clock clk_core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_ring 0 [get_ports {scan_in[7]}]

# With scan_en low the flops take D, so nothing that scan_in reaches through an SI pin is captured.
set_false_path -from [get_ports {scan_in[*]}]

# CLOCK CROSSINGS
# Ring commands cross in a four-phase handshake through two-flop synchronizers, with the data held stable until
# acknowledge, so every path between the clocks is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
