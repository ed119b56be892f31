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
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
