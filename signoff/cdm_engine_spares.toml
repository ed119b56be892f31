# cdm_engine release 1.2: spare cells for metal-only changes, added to the
# routed layout of release 1.1
include = "signoff/cdm_engine_spares.limits.toml"
design = "build/eco/src/design.json"

# The netlist of release 1.1, and the layout with the spares
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/spares/8_route.def"
gds = "build/spares/8_route.gds"

# The routed layout of release 1.1 is the start
[frozen]
start = "build/eco/8_route.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree", "logic"]
reason = "release 1.2 adds spare gate clusters and spare flip-flops to the routed layout of release 1.1 and changes nothing else"
except = [
  # the spares: gate clusters and flip-flop sites, named spare_<region>_<n>_<role>
  "spare_*",
  # new leaf buffers for spare flip-flops where no leaf can take a site
  # within its load budget, each fed from the net of an existing leaf beside it
  "eco2_clock_leaf_*",
  # the lockup latch behind the host_clk spares, which enter a core_clk chain
  "scan_lockup_spare_*",
  # registers of 1.1 whose scan input now comes from a spare, written by scripts/spare_frozen_except.py
  "g_code[0].u_hist_bank.bin5[3]",
  "g_code[0].u_hist_bank.history_word[0][16]",
  "g_code[0].u_hist_bank.history_word[3][24]",
  "g_code[1].u_hist_bank.hits[0]",
  "g_code[1].u_hist_bank.read_data[9]",
  "g_code[1].u_hist_bank.select6[3]",
  "g_code[1].u_hist_bank.write_mask[0]",
  "g_code[1].u_hist_bank.write_mask[1]",
  "g_code[2].u_hist_bank.history_word[0][25]",
  "g_code[2].u_hist_bank.history_word[1][7]",
  "g_code[2].u_hist_bank.word6[22]",
  "g_code[2].u_hist_bank.word6[26]",
  "g_code[2].u_hist_bank.word6[28]",
  "g_code[3].u_hist_bank.history_address[1][2]",
  "g_code[3].u_hist_bank.history_address[2][0]",
  "g_code[3].u_hist_bank.history_address[2][3]",
  "g_code[3].u_hist_bank.history_word[0][9]",
  "g_code[3].u_hist_bank.word5[8]",
  "g_code[3].u_hist_bank.write_mask[1]",
  "u_code_table.front_offsets[11]",
  "u_code_table.front_offsets[14]",
  "u_code_table.front_offsets[9]",
  "u_config.half_record[0][17]",
  "u_config.half_record[0][21]",
  "u_config.half_record[1][16]",
  "u_config.half_record[1][17]",
  "u_config.half_record[1][28]",
  "u_config.half_record[1][29]",
  "u_config.last_bin[1]",
  "u_intake.u_parser.register_data[13]",
  "u_intake.u_stamp_fifo.memory[13][10]",
  "u_intake.u_stamp_fifo.memory[8][24]",
  "u_readout.best_raw[1][14]",
  "u_readout.best_weight[2][7]",
  "u_readout.best_weight[3][0]",
  "u_readout.read_bin[2]",
  "u_reassign.digit6[2][0][3]",
  "u_reassign.digit6[3][2][1]",
  "u_reassign.tripled6[1][2]",
  "u_reassign.tripled6[3][0]",
  "u_reassign.valid5[1]",
  "u_result_fifo.memory[12][30]",
  "u_result_fifo.memory[14][14]",
  "u_result_fifo.memory[14][30]",
  "u_result_fifo.memory[8][18]",
  "u_result_fifo.memory[8][29]",
  "u_result_fifo.memory[9][18]",
  # end of the registers
]

# No cell of 1.1 moves or changes size; the cells added are the spares,
# their leaf buffers, scan-hop buffers, delay cells and lockup latch (the
# plan's 1,178 cells with the clusters' diodes)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1201

# only the nets that gain or lose a pin: ties, scan hops, the two ts_clk
# storage outputs that a spare's scan input cuts, and clock nets (586, of
# which the 44 leaf nets keep their wiring and gain a stub, and two parent
# nets keep their wiring and gain a branch to a sibling leaf)
[[goal]]
figure = "nets_rerouted"
max = 586

[[mode]]
name = "func"
sdc = ["constraints/cdm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_engine_shift.sdc"]

# The layout reads run-time copies of the SRAM LEFs with antenna gate areas
# on their inputs, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_1rw1r_model.v", "tb/models/cdm_schedule_checks.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_1rw1r_model.v", "tb/models/cdm_schedule_checks.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no cell of the kit meets; the SDC holds them to its own limit"

# Scan is stitched after placement; functional mode is compared with
# scan_en at 0, and the scan ports are rewired by the stitching.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees in the scan chains, open while the launching clock is low"

# The stitched chains toggle in func too; their ports are timed there on the
# clocks of the chain ends, counted from the mean clock arrival.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Bits 23:22 of a stream word carry no field in any word type.
[[allow]]
what = "unread_input"
names = ["stamp_data[22]", "stamp_data[23]"]
reason = "reserved bits of every stream word type, ignored by the parser"

# The spare flip-flops have scan enable tied high and capture their scan
# input in every mode. Those of host_clk enter a core_clk chain, so the
# register ahead of them crosses into host_clk in functional mode too; the
# spares' outputs reach only scan inputs, which functional mode ignores.
[[crossing]]
scheme = "other"
from = [
  # registers of 1.1 ahead of a run of host_clk spares, written by scripts/spare_frozen_except.py
  "g_code[2].u_hist_bank.history_word[3][23]",
  # end of the crossing registers
]
to = ["spare_host_*"]
reason = "spare flip-flops of host_clk sample their scan input, a core_clk register, with scan enable tied high; their outputs feed only the next scan input and the lockup latch, which functional mode does not read"

# Crossings in func
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by two plain flip-flops of every domain that needs it, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_stamp_fifo.write_gray", "u_intake.u_stamp_fifo.read_gray", "u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per write or read, and several at once in the flushes and clears at resets, where the receiving side follows or ignores the pointer except when the resets of the two sides race, which release 1.3 repairs"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_sequencer.core_busy", "u_intake.u_stamp_fifo.ts_block", "u_result_fifo.host_side_active"]
reason = "single-bit status flags of one domain's reset state, held for many cycles of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_intake.u_stamp_fifo.memory", "u_result_fifo.memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Crossings in shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ts_rst_n", "host_rst_n", "stamp_data", "stamp_valid", "result_ready"]
modes = ["shift"]
reason = "in scan shift only the chains move on scan_clk; the functional ports are held still and their paths are false paths in the shift constraints"
