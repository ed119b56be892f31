# cdm_engine release 1.3: the repair of the FIFO pointer clears at racing
# resets, as a functional ECO on the routed layout of release 1.2
include = "signoff/cdm_engine_fix.limits.toml"
design = "build/fix/src/design.json"

# The repaired RTL synthesized again, and the ECO's routed layout
[files]
synth = "build/fix/synth/1_synth.v"
def = "build/fix/8_route.def"
gds = "build/fix/8_route.gds"

# The routed layout of release 1.2 is the start
[frozen]
start = "build/spares/8_route.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.3 is a functional ECO on the routed layout of release 1.2: the old cones of the changed registers lose their loads and are removed, and the 22 new flip-flops hang on existing leaf nets of their trees"

# Cells of the old cones that the repair leaves driving nothing, removed by
# the ECO, and the new flip-flops and clock leaves
# except list, written by scripts/eco_frozen_except.py
except = [
  "_13757_", "_14238_", "_14239_", "_14245_", "_14246_", "_14247_", "_14248_", "_14249_",
  "_14250_", "_14251_", "_14252_", "_14253_", "_14936_", "_14937_", "_14938_", "_14939_",
  "_14940_", "_14943_", "_14944_", "_14945_", "_14954_", "_14955_", "_14957_", "_14958_",
  "_14959_", "_14960_", "_14965_", "_14980_", "_15127_", "_15128_", "_15129_", "_15130_",
  "_15131_", "_15132_", "_17959_", "_17970_", "_17971_", "_17972_", "_17982_", "_17992_",
  "_18002_", "_18012_", "_18022_", "_18032_", "_18042_", "_18052_", "_18062_", "_18072_",
  "_18082_", "_18092_", "_18102_", "_18112_", "_18122_", "_18132_", "_18142_", "_18152_",
  "_18162_", "_18172_", "_18182_", "_18255_", "_18256_", "_18257_", "_18258_", "_18260_",
  "_18261_", "_18263_", "_18268_", "_18270_", "_18326_", "_18327_", "_18328_", "_18329_",
  "_18330_", "_18332_", "_18333_", "_18334_", "_18337_", "_18338_", "_18339_", "_18340_",
  "_18341_", "_18342_", "_18343_", "_18344_", "_18345_", "_18346_", "_18347_", "_18413_",
  "_18423_", "_18433_", "_18443_", "_18453_", "_18463_", "_18464_", "_18465_", "_18475_",
  "_18485_", "_18525_", "_18526_", "_18527_", "_18528_", "_18529_", "_18530_", "_18531_",
  "_18532_", "_18533_", "_18534_", "_18535_", "_18536_", "_18537_", "_18538_", "_18539_",
  "_18540_", "_18541_", "_18698_", "_18699_", "_18700_", "_18701_", "_18702_", "_18703_",
  "_18704_", "_18705_", "_18755_", "_18766_", "hold7030", "hold7036", "hold7037", "hold7039",
  "hold7067", "hold7114", "hold7135", "hold7144", "hold7148", "hold7149", "hold7151", "hold7152",
  "hold7166", "hold7167", "hold8149", "hold8150", "hold8151", "hold8154", "hold8198",
  "load_slew6224", "load_slew6225", "load_slew6438", "load_slew7294", "load_slew7295",
  "rebuffer1410", "rebuffer1431", "rebuffer1436", "rebuffer1704", "rebuffer1789", "rebuffer1980",
  "rebuffer2062", "rebuffer2124", "rebuffer2242", "rebuffer2243", "rebuffer2244", "rebuffer2245",
  "rebuffer2407", "rebuffer2408", "rebuffer2409", "rebuffer2410", "rebuffer2443", "rebuffer2444",
  "rebuffer2445", "rebuffer2446", "rebuffer2447", "rebuffer2448", "rebuffer2450", "rebuffer2583",
  "rebuffer4136", "rebuffer513", "rebuffer514", "rebuffer545", "rebuffer546",
  "u_config.u_core_reset.result_clear$_DFF_P_", "u_intake.u_stamp_fifo.answer_hold$_DFF_P_",
  "u_intake.u_stamp_fifo.clear_answer$_DFF_P_", "u_intake.u_stamp_fifo.clear_request$_DFF_P_",
  "u_intake.u_stamp_fifo.reset_age[0]$_DFF_P_", "u_intake.u_stamp_fifo.reset_age[1]$_DFF_P_",
  "u_intake.u_stamp_fifo.reset_age[2]$_DFF_P_", "u_intake.u_stamp_fifo.reset_age[3]$_DFF_P_",
  "u_intake.u_stamp_fifo.reset_age[4]$_DFF_P_", "u_intake.u_stamp_fifo.reset_age[5]$_DFF_P_",
  "u_intake.u_stamp_fifo.reset_age[6]$_DFF_P_", "u_intake.u_stamp_fifo.reset_age[7]$_DFF_P_",
  "u_intake.u_stamp_fifo.u_core_status_sync.meta[6]$_DFF_P_",
  "u_intake.u_stamp_fifo.u_core_status_sync.q[6]$_DFF_P_",
  "u_intake.u_stamp_fifo.u_read_pointer_sync.meta[5]$_DFF_P_",
  "u_intake.u_stamp_fifo.u_read_pointer_sync.q[5]$_DFF_P_", "u_result_fifo.answer_hold$_DFF_P_",
  "u_result_fifo.clear_answer$_DFF_P_", "u_result_fifo.u_answer_sync.meta$_DFF_P_",
  "u_result_fifo.u_answer_sync.q$_DFF_P_", "u_result_fifo.u_clear_sync.meta$_DFF_P_",
  "u_result_fifo.u_clear_sync.q$_DFF_P_"
]
# end of the except list

# No cell of 1.2 moves or changes size. The cells added are the 22 new
# flip-flops, the 168 gates of the changed cones, their repair buffers from
# placement and antenna diodes (289 as the frozen check counts them, run
# r35).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 289

# The changed nets, the unchanged signal nets within 2 um of a new cell and
# those that the repair pass took, which are routed again from their old
# wiring: 1,321 whose wiring changed (run r35)
[[goal]]
figure = "nets_rerouted"
max = 1321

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
  # registers of 1.1 ahead of a run of host_clk spares
  "g_code[2].u_hist_bank.history_word[3][23]",
]
to = ["spare_host_*"]
reason = "spare flip-flops of host_clk sample their scan input, a core_clk register, with scan enable tied high; their outputs feed only the next scan input and the lockup latch, which functional mode does not read"

# Crossings in func
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by two plain flip-flops of every domain that needs it, for assertion and release"

# Each pointer changes one bit per write or read. A flush or a clear makes
# it jump, and the receiving side then follows it or ignores it until the
# settled value has passed the synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_stamp_fifo.write_gray", "u_result_fifo.write_gray"]
reason = "Gray-coded write pointers, one bit changing per write; a write pointer is cleared only after the read side has answered the clear request, and the read side follows it (core: internal reset held, host: result_valid low) until a cycle after the request has gone"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_stamp_fifo.read_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded read pointers, one bit changing per read; a read pointer jumps only in a flush, while the write side ignores it (ts: stamp_ready held low through the core reset and the clearing sweep, core: no packet write while the host side is inactive, which it stays until after the flush)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_sequencer.core_busy", "u_intake.u_stamp_fifo.ts_block", "u_result_fifo.host_side_active"]
reason = "single-bit status flags of one domain's reset state, held for many cycles of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core_reset.result_clear", "u_result_fifo.answer_hold", "u_intake.u_stamp_fifo.clear_request", "u_intake.u_stamp_fifo.answer_hold"]
reason = "single-bit request and answer of the pointer clear handshakes, each held until the other side has answered or the request has gone"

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
