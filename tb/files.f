tb/models/sram_1rw1r_model.v
tb/models/cdm_schedule_checks.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/cdm_engine_tb.sv
