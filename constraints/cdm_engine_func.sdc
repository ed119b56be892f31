# cdm_engine sign-off constraints, mode func

# Functional clocks
create_clock -name core_clk -period 11.9 [get_ports core_clk]
create_clock -name ts_clk -period 11.9 [get_ports ts_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.357 [get_clocks {core_clk ts_clk}]
set_clock_uncertainty -setup 0.600 [get_clocks host_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# The functional clocks are unrelated. Their paths stay in the timer so that
# the crossing bounds below hold.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ts_clk -group host_clk

# Test pins
# The clock muxes select the functional clocks, so scan_clk stops there.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in function, which opens the scan flip-flops' data
# inputs and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views allow 0.04 ns on address and mask pins, which no cell
# meets. Those pins are held to this limit instead.
set_max_transition 0.75 [current_design]

# Timestamp port, source-synchronous with ts_clk
set stamp_inputs [get_ports {stamp_data[*] stamp_valid}]
set_input_delay -clock ts_clk -max 5.4 $stamp_inputs
set_input_delay -clock ts_clk -min 0.6 $stamp_inputs
set_output_delay -clock ts_clk -max 5.4 [get_ports stamp_ready]
set_output_delay -clock ts_clk -min 0.0 [get_ports stamp_ready]

# Result port on host_clk
set result_outputs [get_ports {result_data[*] result_valid}]
set_output_delay -clock host_clk -max 8.0 $result_outputs
set_output_delay -clock host_clk -min 0.0 $result_outputs
set_input_delay -clock host_clk -max 8.0 [get_ports result_ready]
set_input_delay -clock host_clk -min 0.0 [get_ports result_ready]

# Scan ports
# A chain ends on a core_clk or a ts_clk flip-flop, whose output also
# toggles in function, so scan_out is timed on both clocks here; the
# crossing bound below holds the pair that does not launch it. scan_in
# reaches only scan data pins, which scan_en = 0 deselects. Chains 0 and 1
# start on ts_clk flip-flops, because the stitching takes the ts_clk tree
# first, so their inputs are timed on ts_clk and the others on core_clk.
# The shift mode's hold buffers sit on these inputs, so their func budget is
# kept small.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]
set ts_chain_inputs [get_ports {scan_in[0] scan_in[1]}]
set core_chain_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ts_outside -max 0.5 $ts_chain_inputs
set_input_delay {*}$ts_outside -min 0.0 $ts_chain_inputs
set_input_delay {*}$core_outside -max 0.5 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$ts_outside -max 2.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$ts_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]

# Crossings between functional clocks
# Every crossing goes through a synchronizer or waits for one, as FIFO
# words do. Half a core_clk period keeps the bits of a Gray pointer and a
# FIFO word well inside one period of each other; hold is left to the
# synchronizers.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Reset ports
set reset_ports [get_ports {core_rst_n ts_rst_n host_rst_n}]
set reset_first_stages [get_pins -filter "name == D" -of_objects \
  [get_fanout -from $reset_ports -flat -only_cells -endpoints_only -trace_arcs enabled]]
# The resets are asynchronous and, with test_mode = 0, reach only the first
# stages of their synchronizers, which the fan-out above finds. Half a
# core_clk period bounds their skew between domains.
set_max_delay -ignore_clock_latency 6.0 -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports
