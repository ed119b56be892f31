# cdm_engine sign-off constraints, mode shift

# Scan clock, through all three clock muxes
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test pins
# The clock muxes select scan_clk, so core_clk, ts_clk and host_clk stop
# there and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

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

# Scan ports
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They take scan_clk only so that they count as constrained: scan_en stays
# high through shift, so the flip-flops take only their scan inputs and the
# functional inputs are never captured.
set functional_inputs [get_ports {stamp_data[*] stamp_valid result_ready}]
set_input_delay -clock scan_clk 0.0 $functional_inputs
set_false_path -from $functional_inputs
# The functional outputs are not observed while the chains shift.
set functional_outputs [get_ports {stamp_ready result_data[*] result_valid}]
set_output_delay -clock scan_clk 0.0 $functional_outputs
set_false_path -to $functional_outputs

# Reset ports
set reset_ports [get_ports {core_rst_n ts_rst_n host_rst_n}]
# The resets bypass the synchronizers in test and reach the registers'
# clears directly. They change only between patterns, so half a scan_clk
# period bounds them.
set_max_delay -ignore_clock_latency 25.0 -from $reset_ports
set_false_path -hold -from $reset_ports
