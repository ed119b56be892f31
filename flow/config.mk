# Design
DESIGN = cdm_engine
THREADS = 8

# Platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
SITE = unithd
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
ENDCAP_CELL = sky130_fd_sc_hd__decap_3

# SRAMs, with a typical view only
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)

# Cells that the platform keeps out of the netlist
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_*

# Synthesis
FLOW_SDC = constraints/cdm_engine_flow.sdc

# Floorplan
CORE_UTILIZATION = 0.46
CORE_ASPECT = 1.5
CORE_MARGIN = 15
MACRO_CHANNEL = 60
MACRO_HALO = 10
OUTER_STRIP = 120
SRAM_TOP_PITCH = 6.9
SRAM_TOP_OFFSET = 0.8 1.5
PIN_LAYER_HORIZONTAL = met3
PIN_LAYER_VERTICAL = met2
CONTROL_PIN_SPAN = 100

# Routing
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4

# Power grid
GRID_PITCH_MET4 = 27.14
GRID_PITCH_MET5 = 27.6
GRID_WIDTH = 1.6

# Placement
PLACE_DENSITY = 0.62
SLEW_MARGIN = 30

# Clock trees
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_MAX_SKEW = 0.15
CTS_MAX_SINK_SLEW = 0.3
CTS_BALANCE_BUFFER = sky130_fd_sc_hd__clkbuf_8
CLOCK_CLUSTER_SINKS = 200
CLOCK_CLUSTER_SPAN = 1000
CLOCK_FAR_CLUSTER = 1000
CLOCK_FAR_SHARE = 0.35
CLOCK_FAR_SINKS = 24
CTS_BALANCE_ROUNDS = 8
HOLD_MARGIN = 0.1
SETUP_MARGIN = 0.1

# Clock targets of the specification, judged on the routed layout
CORE_INSERTION_LIMIT = 3.5
CORE_SKEW_LIMIT = 0.6
PORT_CLOCK_INSERTION_LIMIT = 3.0
PORT_CLOCK_SKEW_LIMIT = 0.5

# Global and detailed routing
ROUTING_ADJUSTMENTS = met1 0.45 met2 0.3 met3 0.1 met4 0.1
DIODE_CELL = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Extraction, by the kit's rules at each corner
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_SLOW = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_RULES_FAST = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
RCX_RULES_TYPICAL = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
