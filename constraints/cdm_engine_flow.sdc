# cdm_engine constraints for synthesis and layout, func and shift at once

# Functional clocks
create_clock -name core_clk -period 11.9 [get_ports core_clk]
create_clock -name ts_clk -period 11.9 [get_ports ts_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.357 [get_clocks {core_clk ts_clk}]
set_clock_uncertainty -setup 0.600 [get_clocks host_clk]

# Scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]

set_clock_uncertainty -hold 0.050 [all_clocks]

# Each clock mux passes either scan_clk or its functional clock, never both
# at once, so paths between the two are false.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk ts_clk host_clk}

# The functional clocks are unrelated. Their paths stay in the timer so that
# the crossing bounds below hold.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ts_clk -group host_clk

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
# meets. The flow reads copies without that limit, and those pins are held
# to this one instead.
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

# Scan ports on scan_clk
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# test_mode is static and changes only while every clock is stopped.
set_false_path -from [get_ports test_mode]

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
# The flow times each reset port from its own domain's clock, so that the
# timer has the paths and the bounds below act on them.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ts_clk 0.0 [get_ports ts_rst_n]
set_input_delay -clock host_clk 0.0 [get_ports host_rst_n]
# The resets are asynchronous. In test they bypass the synchronizers and
# reach the registers' clears, changing only between patterns.
set_max_delay -ignore_clock_latency 25.0 -from $reset_ports
# In function they reach only the first stages of their synchronizers,
# with the bound that sign-off holds them to.
set_max_delay -ignore_clock_latency 6.0 -from $reset_ports -to [all_registers -data_pins]
set_false_path -hold -from $reset_ports
