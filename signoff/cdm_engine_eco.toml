# cdm_engine release 1.1: the PEAK_MIN ECO on the routed layout of release 1.0
include = "signoff/cdm_engine_eco.limits.toml"
design = "build/eco/src/design.json"

# The patched RTL synthesized again, and the ECO's routed layout
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/eco/8_route.def"
gds = "build/eco/8_route.gds"

# The routed layout of release 1.0 is the start
[frozen]
start = "build/flow/8_route.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0: the old cones of the 25 changed result-word bits lose their loads and are removed, and the 115 new flip-flops hang on leaf nets of their regions' trees"

# Cells of the old result-word cones that the patch leaves driving nothing,
# removed by the ECO, and the new flip-flops that join the clock trees.
# except list, written by scripts/eco_frozen_except.py
except = [
  "_14264_", "_14265_", "_14268_", "_14269_", "_14290_", "_14291_", "_14292_", "_14296_",
  "_14297_", "_14298_", "_14299_", "_14300_", "_14302_", "_14304_", "_14305_", "_14306_",
  "_14307_", "_14308_", "_14309_", "_14310_", "_14311_", "_14312_", "_14313_", "_14314_",
  "_14315_", "_14316_", "_14317_", "_14318_", "_14319_", "_14320_", "_14321_", "_14322_",
  "_14323_", "_14324_", "_14325_", "_14326_", "_14327_", "_14328_", "_14329_", "_14330_",
  "_14331_", "_14332_", "_14333_", "_14334_", "_14335_", "_14336_", "_14337_", "_14338_",
  "_14339_", "_14340_", "_14341_", "_14342_", "_14343_", "_14344_", "_14345_", "_14346_",
  "_14347_", "_14348_", "_14349_", "_14350_", "_14351_", "_14352_", "_14353_", "_14354_",
  "_14355_", "_14356_", "_14357_", "_14358_", "_14359_", "_14361_", "_14362_", "_14363_",
  "_14364_", "_14365_", "_14366_", "_14368_", "_14369_", "_14370_", "_14371_", "_14372_",
  "_14373_", "_14374_", "_14375_", "_14376_", "_14377_", "_14378_", "_14379_", "_14380_",
  "_14382_", "_14383_", "_14384_", "_14385_", "_14386_", "_14387_", "_14389_", "_14390_",
  "_14391_", "_14392_", "_14393_", "_14394_", "_14396_", "_14397_", "_14398_", "_14399_",
  "_14400_", "_14401_", "_14402_", "_14403_", "_14404_", "_14405_", "_14406_", "_14407_",
  "_14408_", "_14409_", "_14410_", "_14414_", "_14417_", "_14418_", "_14419_", "_14420_",
  "_14422_", "_14423_", "_14424_", "_14426_", "_14427_", "_14428_", "_14430_", "_14431_",
  "_14432_", "_14434_", "_14435_", "_14436_", "_14438_", "_14439_", "_14440_", "_14442_",
  "_14443_", "_14444_", "_14446_", "_14447_", "_14448_", "_14450_", "_14451_", "hold8176",
  "hold8178", "hold8184", "hold8185", "hold8187", "hold8190", "hold8191", "hold8192",
  "load_slew5657", "load_slew6192", "load_slew6193", "load_slew6194", "load_slew6195",
  "load_slew6196", "load_slew6197", "load_slew6198", "load_slew6199", "load_slew6200",
  "load_slew6201", "load_slew6202", "load_slew6203", "load_slew6204", "load_slew6205",
  "load_slew6206", "load_slew6207", "load_slew6208", "load_slew6209", "load_slew6210",
  "load_slew6211", "load_slew6212", "load_slew6213", "load_slew6214", "load_slew6436",
  "rebuffer1205", "rebuffer1211", "rebuffer1212", "rebuffer1221", "rebuffer1222", "rebuffer1223",
  "rebuffer1224", "rebuffer1225", "rebuffer1226", "rebuffer1228", "rebuffer1229", "rebuffer1230",
  "rebuffer1231", "rebuffer1232", "rebuffer1233", "rebuffer1234", "rebuffer1235", "rebuffer1236",
  "rebuffer1237", "rebuffer1238", "rebuffer1239", "rebuffer1241", "rebuffer1242", "rebuffer1243",
  "rebuffer1249", "rebuffer1250", "rebuffer1251", "rebuffer1252", "rebuffer1255", "rebuffer1258",
  "rebuffer1259", "rebuffer1260", "rebuffer1262", "rebuffer1408", "rebuffer1692", "rebuffer1693",
  "rebuffer1694", "rebuffer1957", "rebuffer1958", "rebuffer1959", "rebuffer1960", "rebuffer1961",
  "rebuffer1962", "rebuffer1963", "rebuffer1964", "rebuffer1965", "rebuffer1966", "rebuffer1967",
  "rebuffer1968", "rebuffer1969", "rebuffer1970", "rebuffer1971", "rebuffer1972", "rebuffer1973",
  "rebuffer1974", "rebuffer1975", "rebuffer1977", "rebuffer1978", "rebuffer1979", "rebuffer2125",
  "rebuffer2127", "rebuffer2128", "rebuffer2129", "rebuffer2130", "rebuffer2133", "rebuffer2134",
  "rebuffer2135", "rebuffer2136", "rebuffer2137", "rebuffer2138", "rebuffer2139", "rebuffer2140",
  "rebuffer2141", "rebuffer2142", "rebuffer2143", "rebuffer2144", "rebuffer2145", "rebuffer2146",
  "rebuffer2147", "rebuffer2215", "rebuffer2216", "rebuffer2219", "rebuffer2220", "rebuffer2221",
  "rebuffer2222", "rebuffer2224", "rebuffer2225", "rebuffer2226", "rebuffer2227", "rebuffer2230",
  "rebuffer2434", "rebuffer2435", "rebuffer2436", "rebuffer2437", "rebuffer2438", "rebuffer3744",
  "rebuffer3745", "rebuffer4131", "rebuffer4132", "rebuffer4220", "rebuffer4221", "rebuffer4222",
  "rebuffer4223", "rebuffer4246", "eco1_clock_leaf_0", "eco1_clock_leaf_1", "eco1_clock_leaf_10",
  "eco1_clock_leaf_11", "eco1_clock_leaf_12", "eco1_clock_leaf_2", "eco1_clock_leaf_3",
  "eco1_clock_leaf_4", "eco1_clock_leaf_5", "eco1_clock_leaf_6", "eco1_clock_leaf_7",
  "eco1_clock_leaf_8", "eco1_clock_leaf_9", "u_config.active[53]$_DFFE_PP0P_",
  "u_config.active[54]$_DFFE_PP0P_", "u_config.active[55]$_DFFE_PP0P_",
  "u_config.active[56]$_DFFE_PP0P_", "u_config.active[57]$_DFFE_PP0P_",
  "u_config.active[58]$_DFFE_PP0P_", "u_config.active[59]$_DFFE_PP0P_",
  "u_config.active[60]$_DFFE_PP0P_", "u_config.active[61]$_DFFE_PP0P_",
  "u_config.active[62]$_DFFE_PP0P_", "u_config.active[63]$_DFFE_PP0P_",
  "u_config.active[64]$_DFFE_PP0P_", "u_config.active[65]$_DFFE_PP0P_",
  "u_config.active[66]$_DFFE_PP0P_", "u_config.active[67]$_DFFE_PP0P_",
  "u_config.active[68]$_DFFE_PP0P_", "u_config.half_record[0][53]$_DFFE_PP_",
  "u_config.half_record[0][54]$_DFFE_PP_", "u_config.half_record[0][55]$_DFFE_PP_",
  "u_config.half_record[0][56]$_DFFE_PP_", "u_config.half_record[0][57]$_DFFE_PP_",
  "u_config.half_record[0][58]$_DFFE_PP_", "u_config.half_record[0][59]$_DFFE_PP_",
  "u_config.half_record[0][60]$_DFFE_PP_", "u_config.half_record[0][61]$_DFFE_PP_",
  "u_config.half_record[0][62]$_DFFE_PP_", "u_config.half_record[0][63]$_DFFE_PP_",
  "u_config.half_record[0][64]$_DFFE_PP_", "u_config.half_record[0][65]$_DFFE_PP_",
  "u_config.half_record[0][66]$_DFFE_PP_", "u_config.half_record[0][67]$_DFFE_PP_",
  "u_config.half_record[0][68]$_DFFE_PP_", "u_config.half_record[1][53]$_DFFE_PP_",
  "u_config.half_record[1][54]$_DFFE_PP_", "u_config.half_record[1][55]$_DFFE_PP_",
  "u_config.half_record[1][56]$_DFFE_PP_", "u_config.half_record[1][57]$_DFFE_PP_",
  "u_config.half_record[1][58]$_DFFE_PP_", "u_config.half_record[1][59]$_DFFE_PP_",
  "u_config.half_record[1][60]$_DFFE_PP_", "u_config.half_record[1][61]$_DFFE_PP_",
  "u_config.half_record[1][62]$_DFFE_PP_", "u_config.half_record[1][63]$_DFFE_PP_",
  "u_config.half_record[1][64]$_DFFE_PP_", "u_config.half_record[1][65]$_DFFE_PP_",
  "u_config.half_record[1][66]$_DFFE_PP_", "u_config.half_record[1][67]$_DFFE_PP_",
  "u_config.half_record[1][68]$_DFFE_PP_", "u_config.min_weight[0]$_DFFE_PP0P_",
  "u_config.min_weight[10]$_DFFE_PP0P_", "u_config.min_weight[11]$_DFFE_PP0P_",
  "u_config.min_weight[12]$_DFFE_PP0P_", "u_config.min_weight[13]$_DFFE_PP0P_",
  "u_config.min_weight[14]$_DFFE_PP0P_", "u_config.min_weight[15]$_DFFE_PP0P_",
  "u_config.min_weight[1]$_DFFE_PP0P_", "u_config.min_weight[2]$_DFFE_PP0P_",
  "u_config.min_weight[3]$_DFFE_PP0P_", "u_config.min_weight[4]$_DFFE_PP0P_",
  "u_config.min_weight[5]$_DFFE_PP0P_", "u_config.min_weight[6]$_DFFE_PP0P_",
  "u_config.min_weight[7]$_DFFE_PP0P_", "u_config.min_weight[8]$_DFFE_PP0P_",
  "u_config.min_weight[9]$_DFFE_PP0P_", "u_config.peak_min[0]$_DFFE_PP0P_",
  "u_config.peak_min[10]$_DFFE_PP0P_", "u_config.peak_min[11]$_DFFE_PP0P_",
  "u_config.peak_min[12]$_DFFE_PP0P_", "u_config.peak_min[13]$_DFFE_PP0P_",
  "u_config.peak_min[14]$_DFFE_PP0P_", "u_config.peak_min[15]$_DFFE_PP0P_",
  "u_config.peak_min[1]$_DFFE_PP0P_", "u_config.peak_min[2]$_DFFE_PP0P_",
  "u_config.peak_min[3]$_DFFE_PP0P_", "u_config.peak_min[4]$_DFFE_PP0P_",
  "u_config.peak_min[5]$_DFFE_PP0P_", "u_config.peak_min[6]$_DFFE_PP0P_",
  "u_config.peak_min[7]$_DFFE_PP0P_", "u_config.peak_min[8]$_DFFE_PP0P_",
  "u_config.peak_min[9]$_DFFE_PP0P_", "u_intake.u_parser.register_data[10]$_DFFE_PP_",
  "u_intake.u_parser.register_data[11]$_DFFE_PP_", "u_intake.u_parser.register_data[12]$_DFFE_PP_",
  "u_intake.u_parser.register_data[13]$_DFFE_PP_", "u_intake.u_parser.register_data[14]$_DFFE_PP_",
  "u_intake.u_parser.register_data[15]$_DFFE_PP_", "u_intake.u_parser.register_data[9]$_DFFE_PP_",
  "u_readout.high_above[0]$_DFF_PP0_", "u_readout.high_above[1]$_DFF_PP0_",
  "u_readout.high_above[2]$_DFF_PP0_", "u_readout.high_above[3]$_DFF_PP0_",
  "u_readout.high_equal[0]$_DFF_PP1_", "u_readout.high_equal[1]$_DFF_PP1_",
  "u_readout.high_equal[2]$_DFF_PP1_", "u_readout.high_equal[3]$_DFF_PP1_",
  "u_readout.low_reached[0]$_DFF_PP1_", "u_readout.low_reached[1]$_DFF_PP1_",
  "u_readout.low_reached[2]$_DFF_PP1_", "u_readout.low_reached[3]$_DFF_PP1_",
  "u_readout.window_min[0]$_DFFE_PP0P_", "u_readout.window_min[10]$_DFFE_PP0P_",
  "u_readout.window_min[11]$_DFFE_PP0P_", "u_readout.window_min[12]$_DFFE_PP0P_",
  "u_readout.window_min[13]$_DFFE_PP0P_", "u_readout.window_min[14]$_DFFE_PP0P_",
  "u_readout.window_min[15]$_DFFE_PP0P_", "u_readout.window_min[1]$_DFFE_PP0P_",
  "u_readout.window_min[2]$_DFFE_PP0P_", "u_readout.window_min[3]$_DFFE_PP0P_",
  "u_readout.window_min[4]$_DFFE_PP0P_", "u_readout.window_min[5]$_DFFE_PP0P_",
  "u_readout.window_min[6]$_DFFE_PP0P_", "u_readout.window_min[7]$_DFFE_PP0P_",
  "u_readout.window_min[8]$_DFFE_PP0P_", "u_readout.window_min[9]$_DFFE_PP0P_"
]
# end of the except list

# ECO size: no cell of 1.0 moves, and the patch stays small
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 115 registers, about 390 gates, 13 clock leaf buffers and the repair
# buffers of the new and moved nets
[[goal]]
figure = "cells_added"
max = 900

# the changed nets and the frozen ones that the router moves aside
[[goal]]
figure = "nets_rerouted"
max = 4000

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
