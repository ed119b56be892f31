include = "signoff/cdm_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/1_synth.v"
def = "build/flow/8_route.def"
gds = "build/flow/8_route.gds"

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
