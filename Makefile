# cdm_engine implementation: synthesis to routing

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include flow/eco.mk
include flow/spares.mk
include flow/fix.mk
include tools/tools.mk

# ECO=1 selects release 1.1: the patched copy of the sources, and the ECO's
# layout in place of the flow's stages. ECO=2 selects release 1.2, the same
# sources with spare cells added to the layout of 1.1. ECO=3 selects release
# 1.3, the repair of the FIFO pointer clears as an ECO on the layout of 1.2.
ECO ?= 0
FLOW_DIR = build/flow
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
SPARE_DIR = build/spares
FIX_DIR = build/fix
FIX_SRC = $(FIX_DIR)/src
ifeq ($(ECO),3)
RTL_FILES = $(sort $(wildcard $(FIX_SRC)/rtl/*.sv))
DESIGN_JSON = $(FIX_SRC)/design.json
BUILD_DIR = $(FIX_DIR)
SIGNOFF_CONFIG = signoff/cdm_engine_fix.toml
SIGNOFF_RUN = fix
else ifneq ($(filter 1 2,$(ECO)),)
RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
DESIGN_JSON = $(ECO_SRC)/design.json
ifeq ($(ECO),1)
BUILD_DIR = $(ECO_DIR)
SIGNOFF_CONFIG = signoff/cdm_engine_eco.toml
SIGNOFF_RUN = eco
else
BUILD_DIR = $(SPARE_DIR)
SIGNOFF_CONFIG = signoff/cdm_engine_spares.toml
SIGNOFF_RUN = spares
endif
else
BUILD_DIR ?= $(FLOW_DIR)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/cdm_engine.toml
SIGNOFF_RUN = full
endif

LIB_DIR = $(FLOW_DIR)/lib
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAMP_DIR = $(BUILD_DIR)/inputs
# Release 1.2 has no synthesis of its own: its netlist is that of 1.1
SYNTH_DIR = $(if $(filter 2,$(ECO)),$(ECO_DIR),$(BUILD_DIR))/synth
SRAM_FLOW_LIBS = $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lib)
SRAM_FLOW_LEFS = $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lef)

export DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB FAST_LIB TYPICAL_LIB RC_TCL TRACKS_TCL SITE TAP_CELL TAP_DISTANCE
export SRAMS SRAM_FLOW_LEFS SRAM_FLOW_LIBS DONT_USE_CELLS FLOW_SDC RTL_FILES BUILD_DIR SYNTH_DIR REPORT_DIR
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO OUTER_STRIP SRAM_TOP_PITCH SRAM_TOP_OFFSET
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL CONTROL_PIN_SPAN SIGNAL_LAYERS CLOCK_LAYERS
export GRID_PITCH_MET4 GRID_PITCH_MET5 GRID_WIDTH PLACE_DENSITY SLEW_MARGIN ENDCAP_CELL
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_BALANCE_BUFFER CTS_BALANCE_ROUNDS
export CTS_TOOL_ARGS ROUTED_REPAIR_HOOK HOLD_MARGIN SETUP_MARGIN CLOCK_CLUSTER_SINKS CLOCK_CLUSTER_SPAN CLOCK_FAR_CLUSTER CLOCK_FAR_SHARE CLOCK_FAR_SINKS
export CORE_INSERTION_LIMIT CORE_SKEW_LIMIT PORT_CLOCK_INSERTION_LIMIT PORT_CLOCK_SKEW_LIMIT
export ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_LEAF_GROUP ECO_LEAF_SHARE
export SPARE_CLUSTER SPARE_FLOP_SITE SPARE_FLOP_TIE SPARE_TREES SPARE_REACH SPARE_LEAF_DISTANCE
export ROUTING_ADJUSTMENTS DIODE_CELL ANTENNA_MARGIN FILL_CELLS RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYPICAL

.PHONY: synth floorplan scan pdn place cts global-route route gds check-floorplan test-check-floorplan FORCE

synth: $(SYNTH_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.png $(REPORT_DIR)/place_timing_func.rpt $(REPORT_DIR)/place_timing_shift.rpt
cts: $(BUILD_DIR)/6_cts.odb $(REPORT_DIR)/6_cts_clocks.rpt
global-route: $(BUILD_DIR)/7_global_route.odb $(BUILD_DIR)/7_global_route.png $(REPORT_DIR)/7_global_route_clocks.rpt
route: $(BUILD_DIR)/8_route.odb $(REPORT_DIR)/8_route_clocks.rpt
gds: $(BUILD_DIR)/8_route.gds

# Each stage hangs on a list of its inputs' checksums, which is rewritten
# only when the content changes, so a touched file alone rebuilds nothing
define record_inputs
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ifeq ($(ECO),0)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/1_synth.v flow/floorplan.tcl flow/config.mk $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
SCAN_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl
PDN_INPUTS = $(BUILD_DIR)/3_scan.odb flow/pdn.tcl flow/config.mk
PLACE_INPUTS = $(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/stitch.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
CTS_INPUTS = $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/clock_balance.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
GLOBAL_ROUTE_INPUTS = $(BUILD_DIR)/6_cts.odb flow/global_route.tcl flow/clock_balance.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
ROUTE_INPUTS = $(BUILD_DIR)/7_global_route.odb flow/route.tcl $(ROUTED_REPAIR_HOOK) flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)

endif
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SRAM_FLOW_LIBS) flow/config.mk tools/tools.mk

$(STAMP_DIR)/synth: $(SYNTH_INPUTS) FORCE
	$(call record_inputs,$(SYNTH_INPUTS))
ifeq ($(ECO),0)
$(STAMP_DIR)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call record_inputs,$(FLOORPLAN_INPUTS))
$(STAMP_DIR)/scan: $(SCAN_INPUTS) FORCE
	$(call record_inputs,$(SCAN_INPUTS))
$(STAMP_DIR)/pdn: $(PDN_INPUTS) FORCE
	$(call record_inputs,$(PDN_INPUTS))
$(STAMP_DIR)/place: $(PLACE_INPUTS) FORCE
	$(call record_inputs,$(PLACE_INPUTS))
$(STAMP_DIR)/cts: $(CTS_INPUTS) FORCE
	$(call record_inputs,$(CTS_INPUTS))
$(STAMP_DIR)/global_route: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call record_inputs,$(GLOBAL_ROUTE_INPUTS))
$(STAMP_DIR)/route: $(ROUTE_INPUTS) FORCE
	$(call record_inputs,$(ROUTE_INPUTS))

endif

# SRAM views without the 0.04 ns slew limit on address and mask pins, which
# no cell meets at the slow corner; the constraints set a limit there instead
$(LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts with a gate area on every input pin, which the kit's LEFs
# lack, so that antenna repair protects the nets into the macros
$(LIB_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SYNTH_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOG_DIR)/1_synth.log

ifeq ($(ECO),0)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/scan
	$(PNR) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(PNR) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log

$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log

$(BUILD_DIR)/7_global_route.odb: $(STAMP_DIR)/global_route
	$(PNR) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/7_global_route.log

$(BUILD_DIR)/8_route.odb: $(STAMP_DIR)/route
	$(PNR) flow/route.tcl 2>&1 | tee $(LOG_DIR)/8_route.log

$(BUILD_DIR)/8_route.def: $(BUILD_DIR)/8_route.odb
endif

# Clock latency by region and func timing at both corners, on the wires
# that each stage has
$(REPORT_DIR)/6_cts_clocks.rpt: PARASITICS = placement
$(REPORT_DIR)/7_global_route_clocks.rpt: PARASITICS = global_routing
$(REPORT_DIR)/8_route_clocks.rpt: PARASITICS = extraction
$(REPORT_DIR)/%_clocks.rpt: $(BUILD_DIR)/%.odb flow/report_clocks.tcl constraints/cdm_engine_func.sdc flow/config.mk
	STAGE=$* MODE=func MODE_SDC=constraints/cdm_engine_func.sdc PARASITICS=$(PARASITICS) \
	  CLOCK_SINKS_CSV=$(CLOCK_SINKS_CSV) PORT_TIMING_CSV=$(PORT_TIMING_CSV) \
	  REPORT_DIR=$(REPORT_DIR) $(PNR) flow/report_clocks.tcl 2>&1 | tee $(LOG_DIR)/$*_clocks.log

# GDS: the routed DEF merged with the cells' and SRAMs' layouts by KLayout,
# as the platform does it. The technology file names its LEFs relative to
# the DEF's folder; with other paths the vias are lost with a warning only.
GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
# The DEF is written by the route stage, which make does not see, so the
# GDS hangs on the database and reads the DEF beside it.
$(BUILD_DIR)/8_route.gds: $(BUILD_DIR)/8_route.odb $(SRAM_FLOW_LEFS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_FLOW_LEFS),<lef-files>$(shell realpath --relative-to=$(BUILD_DIR) $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/sky130hd.lyt > $(BUILD_DIR)/sky130hd.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(BUILD_DIR)/8_route.def) -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/sky130hd.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/8_route_gds.log

# Placed timing under each sign-off mode's own constraints
$(REPORT_DIR)/place_timing_%.rpt: $(BUILD_DIR)/5_place.odb flow/report_timing.tcl constraints/cdm_engine_%.sdc
	MODE=$* MODE_SDC=constraints/cdm_engine_$*.sdc $(PNR) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/5_place_timing_$*.log

# Picture of the placed block, drawn offscreen from the DEF
$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb flow/picture.tcl
	STAGE=5_place QT_QPA_PLATFORM=offscreen timeout 300 openroad -threads $(THREADS) -no_splash -gui flow/picture.tcl < /dev/null \
	  2>&1 | tee $(LOG_DIR)/5_place_picture.log

# The routed layout with its wires, for the README; for releases 1.2 and 1.3
# the cells, with the spares highlighted, and the new cells of 1.3
$(BUILD_DIR)/8_route.png: $(BUILD_DIR)/8_route.odb flow/picture.tcl
	STAGE=8_route $(if $(filter 2 3,$(ECO)),SPARES=1,WIRES=1) $(if $(filter 3,$(ECO)),FIX_CELLS=$(FIX_DIR)/eco_added.txt) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(THREADS) -no_splash -gui flow/picture.tcl < /dev/null \
	  2>&1 | tee $(LOG_DIR)/8_route_picture.log

# The same with the places where global routing is over capacity
$(BUILD_DIR)/7_global_route.png: $(BUILD_DIR)/7_global_route.odb flow/picture.tcl
	STAGE=7_global_route MARKERS=$(REPORT_DIR)/7_congestion.rpt QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -threads $(THREADS) -no_splash -gui flow/picture.tcl < /dev/null \
	  2>&1 | tee $(LOG_DIR)/7_global_route_picture.log

# Floorplan and scan targets of the placed layout
# The ECOs keep 1.0's floorplan, and their placement is the routed layout's
ifneq ($(ECO),0)
FLOORPLAN_DEF = $(FLOW_DIR)/2_floorplan.def
PLACED_DEF = $(BUILD_DIR)/8_route.def
else
FLOORPLAN_DEF = $(BUILD_DIR)/2_floorplan.def
PLACED_DEF = $(BUILD_DIR)/5_place.def
endif
CHECK_ARGUMENTS = --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
  --config flow/config.mk $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef))

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(CHECK_ARGUMENTS)

test-check-floorplan: $(PLACED_DEF)
	python3 scripts/test_check_floorplan.py $(CHECK_ARGUMENTS)

# Equivalence of the placed netlist with the RTL, in functional mode
equiv: $(BUILD_DIR)/5_place.odb
	$(EQUIV) $(BUILD_DIR)/5_place.v $(SYNTH_DIR)/stages $(BUILD_DIR)/equiv $(SLOW_LIB) $(SRAM_FLOW_LIBS)

# Landing checks
SIGNOFF_DIR = build/signoff

.PHONY: ci ci-function ci-flow ci-early ci-eco ci-spares ci-fix equiv test-model test-reassign2

test-model:
	python3 -m unittest discover -s model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/ci-function

ci-flow: place $(REPORT_DIR)/place_timing_func.rpt $(REPORT_DIR)/place_timing_shift.rpt
	$(LOG_CHECK) $(LOG_DIR)/5_place.log $(LOG_DIR)/5_place_timing_func.log $(LOG_DIR)/5_place_timing_shift.log
	$(MAKE) check-floorplan test-check-floorplan

ci-early: $(BUILD_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.def --out $(SIGNOFF_DIR)/ci-early

# Release 1.1: the patched copy's lock, bench, coverage and mutants
ci-eco: eco-src
	signoff run signoff/cdm_engine_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/ci-eco

# Release 1.2: the lock of its configuration; its design and bench are those
# of release 1.1
ci-spares:
	signoff run signoff/cdm_engine_spares.toml --only lock --out $(SIGNOFF_DIR)/ci-spares

# Release 1.3: the patched copy's lock, bench, coverage and mutants
ci-fix: fix-src
	signoff run signoff/cdm_engine_fix.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/ci-fix

ci: test-model ci-function test-reassign2 gate-windows test-gate-windows ci-flow equiv ci-early ci-eco ci-spares ci-fix

# Sign-off
# The flow to GDS, the sign-off command in both modes, and the project's own
# checks of what it does not measure. SIGNOFF_ARGS=--record writes the
# command's figures into runs/signoff.csv. Every check runs, and the target fails
# at the end if any of them failed.
OWN_CHECKS = check-clocks test-check-clocks scan-shift test-scan-shift reset-x test-reset-x \
  idle-power test-idle-power check-floorplan test-check-floorplan handoff-set test-handoff \
  gate-windows test-gate-windows $(if $(filter 2,$(ECO)),check-clock-moves test-clock-moves check-spares test-check-spares)

.PHONY: signoff signoff-level own-checks check-clocks test-check-clocks scan-shift test-scan-shift reset-x \
  test-reset-x idle-power test-idle-power handoff handoff-set

# make signoff runs release 1.0, then the ECO of release 1.1, then the
# spare cells of release 1.2, then the repair of release 1.3
ifeq ($(ECO),0)
signoff: signoff-level
	$(MAKE) eco-signoff
	$(MAKE) spares-signoff
	$(MAKE) fix-signoff
else
signoff: signoff-level
endif

signoff-level: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(SIGNOFF_RUN) 2>&1 | tee $(LOG_DIR)/signoff.log
	python3 scripts/path_excerpt.py $(SIGNOFF_DIR)/$(SIGNOFF_RUN) | tee $(REPORT_DIR)/signoff_excerpt.txt
	$(MAKE) own-checks

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Insertion delay and skew by region at ss and ff on the extracted layout,
# against the specification's targets, and the same check seen to fail
# with a limit that no tree meets
check-clocks: $(REPORT_DIR)/8_route_clocks.rpt
	@sed -n '/^PASS$$/,$$p;/^FAIL$$/,$$p' $<
	@tail -n +1 $< | grep -qx PASS

test-check-clocks: $(BUILD_DIR)/8_route.odb
	@mkdir -p $(BUILD_DIR)/test-clocks
	STAGE=8_route MODE=func MODE_SDC=constraints/cdm_engine_func.sdc PARASITICS=extraction \
	  CORE_INSERTION_LIMIT=1.0 REPORT_DIR=$(BUILD_DIR)/test-clocks \
	  $(PNR) flow/report_clocks.tcl > $(BUILD_DIR)/test-clocks/run.log 2>&1
	grep -qx FAIL $(BUILD_DIR)/test-clocks/8_route_clocks.rpt
	grep -q "core_clk insertion .* over 1.00 ns" $(BUILD_DIR)/test-clocks/8_route_clocks.rpt
	@echo "the clock check fails on a 1.0 ns insertion limit, as it must"

# Scan shift through every chain and the four-state power-up reset, on the
# routed netlist, each also run on broken copies that must fail
GATESIM_DIR = $(if $(filter 0,$(ECO)),build,$(BUILD_DIR))/gatesim
ROUTED_NETLIST = $(BUILD_DIR)/8_route.v
CHAIN_REPORT = $(REPORT_DIR)/scan_chains.rpt

$(ROUTED_NETLIST): $(BUILD_DIR)/8_route.odb

scan-shift: $(ROUTED_NETLIST)
	@mkdir -p $(GATESIM_DIR)
	python3 scripts/gate_netlist.py plusargs $(CHAIN_REPORT) > $(GATESIM_DIR)/scan_chains.args
	$(GATE_SIM) $(ROUTED_NETLIST) tb/gate/scan_shift_tb.sv scan_shift_tb $$(< $(GATESIM_DIR)/scan_chains.args) \
	  2>&1 | tee $(GATESIM_DIR)/scan_shift.log

test-scan-shift: $(ROUTED_NETLIST)
	python3 scripts/test_gate_sim.py scan --sim $(GATE_SIM) --netlist $(ROUTED_NETLIST) --report $(CHAIN_REPORT) \
	  --work $(GATESIM_DIR)

# Release 1.3 clears the FIFO pointers after power-up by a handshake, which
# needs 500 ns of reset: held with the same 10% margin
RESET_X_ARGS = $(if $(filter 3,$(ECO)),+reset_ns=550)

reset-x: $(ROUTED_NETLIST)
	@mkdir -p $(GATESIM_DIR)
	$(GATE_SIM) $(ROUTED_NETLIST) tb/gate/reset_x_tb.sv reset_x_tb $(RESET_X_ARGS) 2>&1 | tee $(GATESIM_DIR)/reset_x.log

test-reset-x: $(ROUTED_NETLIST)
	python3 scripts/test_gate_sim.py reset --sim $(GATE_SIM) --netlist $(ROUTED_NETLIST) --work $(GATESIM_DIR) \
	  $(if $(filter 3,$(ECO)),--reset-ns 550)

# Idle standard-cell power against full load, from the workload run on the
# routed netlist at both sign-off corners
POWER_DIR = $(if $(filter 0,$(ECO)),build,$(BUILD_DIR))/power
POWER_NETLIST = $(BUILD_DIR)/8_route.v
POWER_ODB = $(BUILD_DIR)/8_route.odb
POWER_SPEF_SS = $(BUILD_DIR)/8_route_ss.spef
POWER_SPEF_FF = $(BUILD_DIR)/8_route_ff.spef
POWER_ARGUMENTS = --windows $(POWER_DIR)/sim/windows.txt --load-saif $(POWER_DIR)/sim/load.saif \
  --idle-saif $(POWER_DIR)/sim/idle.saif --reports $(POWER_DIR)/reports

$(POWER_DIR)/sim/load.saif $(POWER_DIR)/sim/idle.saif $(POWER_DIR)/sim/windows.txt &: $(POWER_ODB) \
    tb/cdm_engine_tb.sv tb/files.f tb/gate/power_harness.sv tools/power_sim.sh scripts/idle_power_saif.py
	@mkdir -p $(POWER_DIR)/sim
	$(POWER_SIM) $(POWER_NETLIST) $(POWER_DIR)/sim 2>&1 | tee $(POWER_DIR)/power_sim.log

$(POWER_DIR)/reports/power_%.rpt: $(POWER_DIR)/sim/%.saif $(POWER_ODB) $(POWER_SPEF_SS) $(POWER_SPEF_FF) \
    flow/report_power.tcl constraints/cdm_engine_func.sdc $(SRAM_FLOW_LIBS)
	@mkdir -p $(POWER_DIR)/reports
	POWER_WINDOW=$* POWER_SAIF=$< POWER_ODB=$(POWER_ODB) POWER_SPEF_SS=$(POWER_SPEF_SS) POWER_SPEF_FF=$(POWER_SPEF_FF) \
	  MODE_SDC=constraints/cdm_engine_func.sdc POWER_REPORT_DIR=$(POWER_DIR)/reports \
	  $(PNR) flow/report_power.tcl 2>&1 | tee $(POWER_DIR)/report_power_$*.log

idle-power: $(POWER_DIR)/reports/power_load.rpt $(POWER_DIR)/reports/power_idle.rpt
	python3 scripts/idle_power.py $(POWER_ARGUMENTS) 2>&1 | tee $(POWER_DIR)/idle_power.rpt

test-idle-power: $(POWER_DIR)/reports/power_load.rpt $(POWER_DIR)/reports/power_idle.rpt
	python3 scripts/idle_power_test.py $(POWER_ARGUMENTS)

# REASSIGN_CYCLES = 2, which the sign-off bench cannot set: every run of the
# bench against a copy of the RTL with that default
test-reassign2:
	BENCH_SIM=$(BENCH_SIM) DESIGN_JSON=$(DESIGN_JSON) scripts/bench_reassign2.sh $(if $(filter 0,$(ECO)),build,$(BUILD_DIR))/reassign2

# Clock windows of gates 3 and 4, checked at their clock-gate cells by a
# bound checker that the sign-off bench does not take: every run of the bench
# on the RTL, and mutants of the gate enables that the check must catch
GATE_WINDOWS_DIR ?= $(if $(filter 0,$(ECO)),build,$(BUILD_DIR))/gate-windows

.PHONY: gate-windows test-gate-windows

gate-windows:
	BENCH_SIM=$(BENCH_SIM) DESIGN_JSON=$(DESIGN_JSON) scripts/gate_windows.sh $(GATE_WINDOWS_DIR)

test-gate-windows:
	BENCH_SIM=$(BENCH_SIM) DESIGN_JSON=$(DESIGN_JSON) scripts/gate_windows.sh --test $(GATE_WINDOWS_DIR)/mutants

# Hand-off set of the routed block for the chip: abstract, GDS, netlist,
# parasitics, timing models and constraints by mode and corner, pin order and
# clock table. Every timing run loads one corner only.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)-work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_STAGE = $(BUILD_DIR)/8_route
HANDOFF_ROUTED = $(HANDOFF_STAGE).odb $(HANDOFF_STAGE).v $(HANDOFF_STAGE)_ss.spef $(HANDOFF_STAGE)_ff.spef
HANDOFF_MODE_SDCS = constraints/cdm_engine_func.sdc constraints/cdm_engine_shift.sdc
HANDOFF_VIEWS = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
HANDOFF_ENV = STAGE=8_route HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  FUNC_SDC=constraints/cdm_engine_func.sdc SHIFT_SDC=constraints/cdm_engine_shift.sdc \
  SRAM_VIEW_LEFS="$(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)" SRAM_VIEW_LIBS="$(SRAM_LIBS)"
HANDOFF_SET = $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ff.lib \
  $(HANDOFF_DIR)/$(DESIGN)_clocks.csv $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(DESIGN)_$(view).sdc)
HANDOFF_REPORTS = $(HANDOFF_WORK)/arcs_ss.csv $(HANDOFF_WORK)/arcs_ff.csv \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/ports_$(view)_handoff.csv)
HANDOFF_CHECK = python3 scripts/check_handoff.py $(HANDOFF_DIR) --work $(HANDOFF_WORK) --design $(DESIGN)

.PHONY: test-handoff

# make handoff gives the set of the current release, 1.3, from its layout;
# ECO=0, ECO=1 and ECO=2 handoff-set give those of 1.0, 1.1 and 1.2
ifeq ($(ECO),0)
handoff:
	$(MAKE) fix
	$(MAKE) ECO=3 handoff-set
else
handoff: handoff-set
endif

# Releases 1.2 and 1.3 hand off the list of their spare cells too, held to
# the layout
ifneq ($(filter 2 3,$(ECO)),)
HANDOFF_SET += $(HANDOFF_DIR)/$(DESIGN)_spares.csv
endif

handoff-set: $(HANDOFF_SET) $(HANDOFF_REPORTS)
	VIEW=readback $(HANDOFF_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/readback.log
	$(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_LOGS)/check.log
ifneq ($(filter 2 3,$(ECO)),)
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGUMENTS) --list $(HANDOFF_DIR)/$(DESIGN)_spares.csv \
	  2>&1 | tee $(HANDOFF_LOGS)/spares.log
endif

$(HANDOFF_DIR)/$(DESIGN)_spares.csv: $(BUILD_DIR)/8_route.def scripts/spare_list.py scripts/layout_def.py flow/spares.mk
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --settings flow/spares.mk \
	  $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef)) -o $@

# The check against damaged copies of the set, and a constraint run that
# must report an object it does not find
test-handoff: $(HANDOFF_SET) $(HANDOFF_REPORTS)
	python3 scripts/test_check_handoff.py $(HANDOFF_DIR) --work $(HANDOFF_WORK) --design $(DESIGN) \
	  --timing-run 'VIEW=sdc MODE=func CORNER=ss $(HANDOFF_ENV) $(PNR) flow/handoff.tcl' --log-check $(LOG_CHECK) \
	  2>&1 | tee $(HANDOFF_LOGS)/test.log

# The abstract run also writes the pin order and the clock gates' levels, and
# copies the netlist, the parasitics and the GDS, whose pins then get their
# drawing shapes
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(HANDOFF_DIR)/$(DESIGN).gds \
    $(HANDOFF_WORK)/clock_gates.csv &: $(HANDOFF_ROUTED) $(HANDOFF_STAGE).gds flow/handoff.tcl
	@mkdir -p $(HANDOFF_LOGS)
	VIEW=abstract $(HANDOFF_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log
	python3 scripts/gds_pin_drawing.py $(HANDOFF_DIR)/$(DESIGN).gds --top $(DESIGN)

# Constraints by mode and corner, resolved on the routed block, with its
# port slack under the sign-off constraints
$(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_WORK)/ports_%_block.csv: $(HANDOFF_ROUTED) flow/handoff.tcl $(HANDOFF_MODE_SDCS) \
    $(SRAM_FLOW_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	VIEW=constraints MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
	  $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/constraints_$*.log

# The same ports under the hand-off constraints, in a run of the set alone
$(HANDOFF_WORK)/ports_%_handoff.csv: $(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_DIR)/$(DESIGN).lef flow/handoff.tcl
	VIEW=sdc MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
	  $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log
	$(LOG_CHECK) $(HANDOFF_LOGS)/sdc_$*.log

# The block's own port timing, which the models must give
$(HANDOFF_WORK)/arcs_%.csv: $(HANDOFF_ROUTED) flow/handoff.tcl constraints/cdm_engine_func.sdc $(SRAM_FLOW_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	VIEW=arcs CORNER=$* $(HANDOFF_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/arcs_$*.log

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_func_%.sdc $(HANDOFF_ROUTED) flow/handoff.tcl $(SRAM_FLOW_LIBS)
	VIEW=timing CORNER=$* $(HANDOFF_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/timing_$*.log
	$(LOG_CHECK) $(HANDOFF_LOGS)/timing_$*.log

# Clock insertion by region, measured again on the routed block
$(HANDOFF_WORK)/8_route_clocks.rpt: $(HANDOFF_ROUTED) $(HANDOFF_STAGE)_tt.spef flow/report_clocks.tcl \
    constraints/cdm_engine_func.sdc flow/config.mk
	@mkdir -p $(HANDOFF_LOGS)
	STAGE=8_route MODE=func MODE_SDC=constraints/cdm_engine_func.sdc PARASITICS=extraction REPORT_DIR=$(HANDOFF_WORK) \
	  $(PNR) flow/report_clocks.tcl 2>&1 | tee $(HANDOFF_LOGS)/clocks.log

$(HANDOFF_DIR)/$(DESIGN)_clocks.csv: $(HANDOFF_WORK)/8_route_clocks.rpt $(HANDOFF_WORK)/clock_gates.csv scripts/handoff_clocks.py
	python3 scripts/handoff_clocks.py $(HANDOFF_WORK)/8_route_clocks.rpt --gates $(HANDOFF_WORK)/clock_gates.csv -o $@

# Release 1.1: the PEAK_MIN register as an ECO on the routed database of 1.0
# The patches under eco/ apply to a copy of the RTL, the testbench and the
# design description, and rtl/ and tb/ stay those of release 1.0. The ECO's
# stages run with ECO=1, which takes every check above to build/eco.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_START = $(FLOW_DIR)/8_route.odb

.PHONY: eco-src eco eco-signoff

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(shell find rtl tb -type f) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)

# The routed layout of 1.0 first, then the patched copy, then the ECO
eco:
	$(MAKE) ECO=0 gds
	$(MAKE) eco-src
	$(MAKE) ECO=1 gds

# The ECO's sign-off and own checks
eco-signoff: eco
	$(MAKE) ECO=1 signoff

ifeq ($(ECO),1)
ECO_EDIT_INPUTS = $(SYNTH_DIR)/1_synth.v $(FLOW_DIR)/synth/1_synth.v $(FLOW_DIR)/8_route.v scripts/eco_cones.py
ECO_PLACE_INPUTS = $(ECO_DIR)/eco_edits.tcl flow/eco.mk $(ECO_START) flow/eco_place.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
ECO_ROUTE_INPUTS = $(ECO_DIR)/1_eco_place.odb flow/eco_route.tcl $(ROUTED_REPAIR_HOOK) flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_REPORTS=$(FLOW_DIR)/reports \
  ECO_EDITS=$(ECO_DIR)/eco_edits.tcl ECO_REPORT_DIR=$(REPORT_DIR)

$(STAMP_DIR)/eco_edits: $(ECO_EDIT_INPUTS) FORCE
	$(call record_inputs,$(ECO_EDIT_INPUTS))
$(STAMP_DIR)/eco_place: $(ECO_PLACE_INPUTS) FORCE
	$(call record_inputs,$(ECO_PLACE_INPUTS))
$(STAMP_DIR)/eco_route: $(ECO_ROUTE_INPUTS) FORCE
	$(call record_inputs,$(ECO_ROUTE_INPUTS))

# The cones that the patch changes, by comparison of the two syntheses
$(ECO_DIR)/eco_edits.tcl: $(STAMP_DIR)/eco_edits
	@mkdir -p $(REPORT_DIR)
	python3 scripts/eco_cones.py $(FLOW_DIR)/synth/1_synth.v $(SYNTH_DIR)/1_synth.v \
	  --layout-netlist $(FLOW_DIR)/8_route.v $(foreach lib,$(SLOW_LIB) $(SRAM_FLOW_LIBS),--liberty $(lib)) \
	  --tcl $@ --report $(REPORT_DIR)/eco_cones.rpt

$(ECO_DIR)/1_eco_place.odb: $(STAMP_DIR)/eco_place
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(ECO_ENV) $(PNR) flow/eco_place.tcl 2>&1 | tee $(LOG_DIR)/1_eco_place.log

$(ECO_DIR)/8_route.odb: $(STAMP_DIR)/eco_route
	$(ECO_ENV) $(PNR) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/8_eco_route.log

$(ECO_DIR)/8_route.def $(ECO_DIR)/8_route.v $(ECO_DIR)/8_route_ss.spef $(ECO_DIR)/8_route_ff.spef \
  $(ECO_DIR)/8_route_tt.spef: $(ECO_DIR)/8_route.odb
endif

# Release 1.2: spare cells on the routed layout of release 1.1
# Gate clusters and flip-flop sites go into free sites, every cell of 1.1
# stays, and only the nets that gain or lose a pin are routed, with the
# wiring of every other net held. ECO=2 takes every check above to
# build/spares.
SPARE_START = $(ECO_DIR)/8_route

.PHONY: spares spares-signoff

spares:
	$(MAKE) eco
	$(MAKE) ECO=2 gds

spares-signoff: spares
	$(MAKE) ECO=2 signoff

ifeq ($(ECO),2)
CLOCK_MOVES_DIR = $(SPARE_DIR)/clock-moves
SPARE_PLAN_INPUTS = $(SPARE_START).def $(ECO_DIR)/reports/scan_chains.rpt scripts/spare_plan.py scripts/layout_def.py \
  flow/spares.mk flow/config.mk $(CELL_LEF) $(SRAM_FLOW_LEFS) $(SLOW_LIB) $(CLOCK_MOVES_DIR)/eco/sinks.csv
SPARE_PLACE_INPUTS = $(SPARE_DIR)/spare_edits.tcl $(SPARE_START).odb flow/spare_place.tcl flow/spare_session.tcl \
  flow/spares.mk flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
SPARE_ENV = SPARE_DIR=$(SPARE_DIR) SPARE_START=$(SPARE_START).odb SPARE_EDITS=$(SPARE_DIR)/spare_edits.tcl \
  SPARE_REPORT_DIR=$(REPORT_DIR)

$(STAMP_DIR)/spare_plan: $(SPARE_PLAN_INPUTS) FORCE
	$(call record_inputs,$(SPARE_PLAN_INPUTS))
$(STAMP_DIR)/spare_place: $(SPARE_PLACE_INPUTS) FORCE
	$(call record_inputs,$(SPARE_PLACE_INPUTS))

# Places of the clusters and sites, and the flip-flop each site goes ahead of
$(SPARE_DIR)/spare_edits.tcl: $(STAMP_DIR)/spare_plan
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	python3 scripts/spare_plan.py --def $(SPARE_START).def --settings flow/spares.mk --config flow/config.mk \
	  --liberty $(SLOW_LIB) \
	  $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef)) --tcl $@ --report $(REPORT_DIR)/spare_plan.rpt \
	  --chains $(ECO_DIR)/reports/scan_chains.rpt --chain-report $(REPORT_DIR)/scan_chains.rpt \
	  --arrivals $(CLOCK_MOVES_DIR)/eco/sinks.csv

$(SPARE_DIR)/1_spare_place.odb: $(STAMP_DIR)/spare_place
	$(SPARE_ENV) $(PNR) flow/spare_place.tcl 2>&1 | tee $(LOG_DIR)/1_spare_place.log

$(SPARE_DIR)/1_spare_place.def $(SPARE_DIR)/spare_nets.txt $(SPARE_DIR)/spare_kept_nets.txt \
  $(SPARE_DIR)/spare_clock_nets.txt $(SPARE_DIR)/spare_rest_nets.txt $(SPARE_DIR)/spare_tap_nets.txt: \
  $(SPARE_DIR)/1_spare_place.odb

HELD_DIR = $(SPARE_DIR)
HELD_PLACED = $(SPARE_DIR)/1_spare_place.def
HELD_FINAL = 8_route
endif

# Release 1.3 routes its changed nets the same way, with the wiring of every
# other net of 1.2 held
ifeq ($(ECO),3)
HELD_DIR = $(FIX_DIR)
HELD_PLACED = $(FIX_DIR)/1_fix_sites.def
HELD_CALLS = ROUTE_CALLS=$(FIX_ROUTE_CALLS) HELD_WIDEN=0 REPAIR_NEIGHBOURS=1 REPAIR_REACH=$(FIX_REPAIR_REACH) \
  REPAIR_ROUNDS=$(FIX_REPAIR_ROUNDS)
HELD_SETTINGS = flow/fix.mk
HELD_REPAIR_ROUNDS = $(FIX_REPAIR_ROUNDS)
# the held routing's layout, which a last repair stage turns into 8_route
HELD_FINAL = 7_held
endif

ifneq ($(filter 2 3,$(ECO)),)
HELD_REPAIR_ROUNDS ?= 1
SPARE_KEPT_INPUTS = $(HELD_PLACED) $(HELD_DIR)/spare_nets.txt $(HELD_DIR)/spare_kept_nets.txt \
  $(HELD_DIR)/spare_clock_nets.txt $(HELD_DIR)/spare_rest_nets.txt $(HELD_DIR)/spare_tap_nets.txt \
  flow/spare_route.tcl flow/spare_session.tcl \
  flow/config.mk $(HELD_SETTINGS)
SPARE_CLOCK_INPUTS = $(HELD_DIR)/2_spare_kept.def scripts/spare_splice.py $(SPARE_KEPT_INPUTS)
SPARE_ROUTE_INPUTS = $(HELD_DIR)/2_spare_clock.def $(SPARE_CLOCK_INPUTS)
SPARE_REPAIR_INPUTS = $(HELD_DIR)/2_spare_route.def $(HELD_DIR)/spare_repair_nets.txt $(SPARE_ROUTE_INPUTS)
SPARE_FINAL_INPUTS = $(HELD_DIR)/2_spare_repair.def $(HELD_DIR)/2_spare_route_splice.def \
  $(HELD_DIR)/spare_repair_nets.txt scripts/spare_splice.py \
  flow/spare_final.tcl flow/spare_session.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
HELD_ENV = SPARE_DIR=$(HELD_DIR) SPARE_REPORT_DIR=$(REPORT_DIR) $(HELD_CALLS)

$(STAMP_DIR)/spare_kept: $(SPARE_KEPT_INPUTS) FORCE
	$(call record_inputs,$(SPARE_KEPT_INPUTS))
$(STAMP_DIR)/spare_clock: $(SPARE_CLOCK_INPUTS) FORCE
	$(call record_inputs,$(SPARE_CLOCK_INPUTS))
$(STAMP_DIR)/spare_route: $(SPARE_ROUTE_INPUTS) FORCE
	$(call record_inputs,$(SPARE_ROUTE_INPUTS))
$(STAMP_DIR)/spare_repair: $(SPARE_REPAIR_INPUTS) FORCE
	$(call record_inputs,$(SPARE_REPAIR_INPUTS))
$(STAMP_DIR)/spare_final: $(SPARE_FINAL_INPUTS) FORCE
	$(call record_inputs,$(SPARE_FINAL_INPUTS))


# The changed nets routed in scratch sessions from the DEF, with every
# other net's wiring held as special wiring: first those that keep their
# wiring and only gain pins, then the rest
$(HELD_DIR)/2_spare_kept.def: $(STAMP_DIR)/spare_kept
	$(HELD_ENV) SPARE_PASS=kept SPARE_ROUTE_IN=$(HELD_PLACED) SPARE_ROUTE_OUT=$@ \
	  $(PNR) flow/spare_route.tcl 2>&1 | tee $(LOG_DIR)/2_spare_kept.log

$(HELD_DIR)/2_spare_kept_splice.def: $(HELD_DIR)/2_spare_clock.def

$(HELD_DIR)/2_spare_clock.def: $(STAMP_DIR)/spare_clock
	python3 scripts/spare_splice.py --placed $(HELD_PLACED) --routed $(HELD_DIR)/2_spare_kept.def \
	  --nets $(HELD_DIR)/spare_kept_nets.txt --taps $(HELD_DIR)/spare_tap_nets.txt \
	  -o $(HELD_DIR)/2_spare_kept_splice.def \
	  --report $(REPORT_DIR)/spare_splice_kept.rpt
	$(HELD_ENV) SPARE_PASS=clock SPARE_ROUTE_IN=$(HELD_DIR)/2_spare_kept_splice.def SPARE_ROUTE_OUT=$@ \
	  $(PNR) flow/spare_route.tcl 2>&1 | tee $(LOG_DIR)/2_spare_clock.log

$(HELD_DIR)/2_spare_clock_splice.def: $(HELD_DIR)/2_spare_route.def

$(HELD_DIR)/2_spare_route.def: $(STAMP_DIR)/spare_route
	python3 scripts/spare_splice.py --placed $(HELD_DIR)/2_spare_kept_splice.def --routed $(HELD_DIR)/2_spare_clock.def \
	  --nets $(HELD_DIR)/spare_clock_nets.txt -o $(HELD_DIR)/2_spare_clock_splice.def \
	  --report $(REPORT_DIR)/spare_splice_clock.rpt
	$(HELD_ENV) SPARE_PASS=rest SPARE_ROUTE_IN=$(HELD_DIR)/2_spare_clock_splice.def SPARE_ROUTE_OUT=$@ \
	  $(PNR) flow/spare_route.tcl 2>&1 | tee $(LOG_DIR)/2_spare_route.log

$(HELD_DIR)/spare_repair_nets.txt: $(HELD_DIR)/2_spare_route.def

# Nets that the rest pass left in violation, routed again in a session of
# their own with the rest pass's wiring held too
$(HELD_DIR)/2_spare_route_splice.def: $(HELD_DIR)/2_spare_repair.def

$(HELD_DIR)/2_spare_repair.def: $(STAMP_DIR)/spare_repair
	grep -vxF -f $(HELD_DIR)/spare_repair_nets.txt $(HELD_DIR)/spare_rest_nets.txt > $(HELD_DIR)/spare_rest_routed_nets.txt \
	  || [ $$? -eq 1 ]
	python3 scripts/spare_splice.py --placed $(HELD_DIR)/2_spare_clock_splice.def --routed $(HELD_DIR)/2_spare_route.def \
	  --nets $(HELD_DIR)/spare_rest_routed_nets.txt -o $(HELD_DIR)/2_spare_route_splice.def \
	  --report $(REPORT_DIR)/spare_splice_rest.rpt
	rm -f $(HELD_DIR)/spare_released_nets.txt
	touch $(HELD_DIR)/spare_released_nets.txt
	for round in $$(seq 1 $(HELD_REPAIR_ROUNDS)); do \
	  $(HELD_ENV) SPARE_PASS=repair SPARE_REPAIR_ROUND=$$round SPARE_ROUTE_IN=$(HELD_DIR)/2_spare_route_splice.def \
	    SPARE_ROUTE_OUT=$@ $(PNR) flow/spare_route.tcl 2>&1 | tee $(LOG_DIR)/2_spare_repair_$$round.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "the repair pass leaves violations after $(HELD_REPAIR_ROUNDS) rounds"; \
	exit 1

# The new wiring spliced into the placed DEF, then fill, extraction and the
# final files, named as those of the flow's last stage
$(HELD_DIR)/$(HELD_FINAL).odb: $(STAMP_DIR)/spare_final
	if [ -s $(HELD_DIR)/spare_repair_nets.txt ]; then \
	  cat $(HELD_DIR)/spare_repair_nets.txt $(HELD_DIR)/spare_released_nets.txt > $(HELD_DIR)/spare_repair_all_nets.txt && \
	  python3 scripts/spare_splice.py --placed $(HELD_DIR)/2_spare_route_splice.def \
	    --routed $(HELD_DIR)/2_spare_repair.def --nets $(HELD_DIR)/spare_repair_all_nets.txt \
	    -o $(HELD_DIR)/3_spare_splice.def --report $(REPORT_DIR)/spare_splice.rpt; \
	else \
	  cp $(HELD_DIR)/2_spare_route_splice.def $(HELD_DIR)/3_spare_splice.def; \
	  echo "no nets left for the repair pass" > $(REPORT_DIR)/spare_splice.rpt; \
	fi
	$(HELD_ENV) SPARE_FINAL_STAGE=$(HELD_FINAL) $(PNR) flow/spare_final.tcl 2>&1 | tee $(LOG_DIR)/8_spare_final.log

$(HELD_DIR)/$(HELD_FINAL).def $(HELD_DIR)/$(HELD_FINAL).v $(HELD_DIR)/$(HELD_FINAL)_ss.spef \
  $(HELD_DIR)/$(HELD_FINAL)_ff.spef $(HELD_DIR)/$(HELD_FINAL)_tt.spef $(REPORT_DIR)/spares_dont_touch.txt: \
  $(HELD_DIR)/$(HELD_FINAL).odb
endif

# Release 1.3: the repair of the FIFO pointer clears at racing resets, as a
# functional ECO on the routed layout of release 1.2. The patches under
# eco/fix/ apply to a copy of the sources of 1.1, which is synthesized again
# and compared with the synthesis of 1.1. The new cells go into free sites
# of 1.2, every cell of 1.2 stays, and the changed nets are routed with the
# wiring of every other net held, as for the spares. ECO=3 takes every check
# above to build/fix.
FIX_PATCHES = $(sort $(wildcard eco/fix/*.patch))
FIX_START = $(SPARE_DIR)/8_route

.PHONY: fix-src fix fix-signoff

fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(ECO_PATCHES) $(FIX_PATCHES) design.json $(shell find rtl tb -type f) scripts/eco_design.py
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -a rtl tb design.json $(FIX_SRC)/
	for patch in $(ECO_PATCHES) $(FIX_PATCHES); do patch -p1 -s -d $(FIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(FIX_SRC)

# The layouts of 1.0 to 1.2 first, then the patched copy, then the ECO
fix:
	$(MAKE) spares
	$(MAKE) fix-src
	$(MAKE) ECO=3 gds

fix-signoff: fix
	$(MAKE) ECO=3 signoff

ifeq ($(ECO),3)
CLOCK_MOVES_DIR = $(FIX_DIR)/clock-moves
FIX_EDIT_INPUTS = $(SYNTH_DIR)/1_synth.v $(ECO_DIR)/synth/1_synth.v $(FIX_START).v scripts/eco_cones.py
FIX_PLACE_INPUTS = $(FIX_DIR)/fix_edits.tcl flow/fix.mk $(FIX_START).odb $(SPARE_DIR)/reports/scan_chains.rpt \
  flow/eco_place.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
FIX_ENV = ECO_DIR=$(FIX_DIR) ECO_START=$(FIX_START).odb ECO_START_REPORTS=$(SPARE_DIR)/reports \
  ECO_EDITS=$(FIX_DIR)/fix_edits.tcl ECO_REPORT_DIR=$(REPORT_DIR) ECO_PREFIX=$(FIX_PREFIX) \
  ECO_LEAF_SPAN=$(FIX_LEAF_SPAN) ECO_HELD_ROUTE=1 ECO_PLACED_DEF=$(FIX_DIR)/1_fix_place.def

$(STAMP_DIR)/fix_edits: $(FIX_EDIT_INPUTS) FORCE
	$(call record_inputs,$(FIX_EDIT_INPUTS))
$(STAMP_DIR)/fix_place: $(FIX_PLACE_INPUTS) FORCE
	$(call record_inputs,$(FIX_PLACE_INPUTS))

# The cones that the repair changes, by comparison with the synthesis of 1.1
$(FIX_DIR)/fix_edits.tcl: $(STAMP_DIR)/fix_edits
	@mkdir -p $(REPORT_DIR)
	python3 scripts/eco_cones.py $(ECO_DIR)/synth/1_synth.v $(SYNTH_DIR)/1_synth.v --prefix $(FIX_PREFIX) \
	  --layout-netlist $(FIX_START).v $(foreach lib,$(SLOW_LIB) $(SRAM_FLOW_LIBS),--liberty $(lib)) \
	  --tcl $@ --report $(REPORT_DIR)/eco_cones.rpt

# New cells placed and repaired, and the lists of the nets to route
$(FIX_DIR)/1_fix_place.odb: $(STAMP_DIR)/fix_place
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(FIX_ENV) $(PNR) flow/eco_place.tcl 2>&1 | tee $(LOG_DIR)/1_fix_place.log

$(FIX_DIR)/1_fix_place.def $(FIX_DIR)/eco_added.txt $(FIX_DIR)/changed_nets.txt $(FIX_DIR)/changed_kept_nets.txt \
  $(FIX_DIR)/changed_clock_nets.txt $(FIX_DIR)/changed_rest_nets.txt: $(FIX_DIR)/1_fix_place.odb

# The legalizer does not see the held wiring, so the new cells move to
# sites from which the router can reach every pin
FIX_SITES_INPUTS = $(FIX_DIR)/1_fix_place.def $(FIX_DIR)/eco_added.txt $(FIX_DIR)/changed_nets.txt \
  $(FIX_DIR)/changed_kept_nets.txt $(FIX_DIR)/changed_clock_nets.txt $(FIX_DIR)/changed_rest_nets.txt \
  scripts/fix_sites.py scripts/spare_plan.py scripts/layout_def.py flow/fix_sites.tcl flow/fix.mk flow/config.mk \
  $(CELL_LEF) $(SRAM_FLOW_LEFS)

$(STAMP_DIR)/fix_sites: $(FIX_SITES_INPUTS) FORCE
	$(call record_inputs,$(FIX_SITES_INPUTS))

$(FIX_DIR)/1_fix_sites.def: $(STAMP_DIR)/fix_sites
	python3 scripts/fix_sites.py --def $(FIX_DIR)/1_fix_place.def --added $(FIX_DIR)/eco_added.txt \
	  --config flow/config.mk $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef)) \
	  --tcl $(FIX_DIR)/fix_sites.tcl --report $(REPORT_DIR)/fix_sites.rpt
	FIX_DIR=$(FIX_DIR) FIX_RELEASE_GROW=$(FIX_RELEASE_GROW) $(PNR) flow/fix_sites.tcl 2>&1 | tee $(LOG_DIR)/1_fix_sites.log

$(FIX_DIR)/spare_nets.txt $(FIX_DIR)/spare_kept_nets.txt $(FIX_DIR)/spare_clock_nets.txt $(FIX_DIR)/spare_rest_nets.txt \
  $(FIX_DIR)/spare_tap_nets.txt: $(FIX_DIR)/1_fix_sites.def

# Slew and capacitance of the new cells repaired on the extracted wiring
FIX_REPAIR_INPUTS = $(FIX_DIR)/7_held.odb $(FIX_DIR)/7_held_ss.spef $(FIX_DIR)/7_held_ff.spef $(FIX_DIR)/eco_added.txt \
  flow/fix_repair.tcl flow/spare_session.tcl $(ROUTED_REPAIR_HOOK) flow/config.mk flow/spares.mk $(FLOW_SDC) \
  $(SRAM_FLOW_LIBS)

$(STAMP_DIR)/fix_repair: $(FIX_REPAIR_INPUTS) FORCE
	$(call record_inputs,$(FIX_REPAIR_INPUTS))

$(FIX_DIR)/8_route.odb: $(STAMP_DIR)/fix_repair
	FIX_DIR=$(FIX_DIR) SPARE_REPORT_DIR=$(REPORT_DIR) $(PNR) flow/fix_repair.tcl 2>&1 | tee $(LOG_DIR)/8_fix_repair.log

$(FIX_DIR)/8_route.def $(FIX_DIR)/8_route.v $(FIX_DIR)/8_route_ss.spef $(FIX_DIR)/8_route_ff.spef \
  $(FIX_DIR)/8_route_tt.spef: $(FIX_DIR)/8_route.odb
endif

# Release 1.2's own checks: the clock arrival of every sink of 1.1 and the
# port slacks against those of 1.1, and the layout against the spare plan,
# each also seen to fail on damaged input
SPARE_SINK_LIMIT = 0.020
SPARE_PORT_LIMIT = 0.005

.PHONY: check-clock-moves test-clock-moves check-spares test-check-spares

$(CLOCK_MOVES_DIR)/%/sinks.csv $(CLOCK_MOVES_DIR)/%/ports.csv &: build/%/8_route.odb build/%/8_route_ss.spef \
    build/%/8_route_ff.spef build/%/8_route_tt.spef flow/report_clocks.tcl constraints/cdm_engine_func.sdc flow/config.mk
	@mkdir -p $(CLOCK_MOVES_DIR)/$*
	BUILD_DIR=build/$* STAGE=8_route MODE=func MODE_SDC=constraints/cdm_engine_func.sdc PARASITICS=extraction \
	  REPORT_DIR=$(CLOCK_MOVES_DIR)/$* CLOCK_SINKS_CSV=$(CLOCK_MOVES_DIR)/$*/sinks.csv \
	  PORT_TIMING_CSV=$(CLOCK_MOVES_DIR)/$*/ports.csv $(PNR) flow/report_clocks.tcl > $(CLOCK_MOVES_DIR)/$*/run.log 2>&1

# The scan ports carry data in shift mode alone, and are judged there
$(CLOCK_MOVES_DIR)/%/ports_shift.csv: build/%/8_route.odb build/%/8_route_ss.spef build/%/8_route_ff.spef \
    build/%/8_route_tt.spef flow/report_clocks.tcl constraints/cdm_engine_shift.sdc flow/config.mk
	@mkdir -p $(CLOCK_MOVES_DIR)/$*/shift
	BUILD_DIR=build/$* STAGE=8_route MODE=shift MODE_SDC=constraints/cdm_engine_shift.sdc PARASITICS=extraction \
	  REPORT_DIR=$(CLOCK_MOVES_DIR)/$*/shift PORT_TIMING_CSV=$@ \
	  $(PNR) flow/report_clocks.tcl > $(CLOCK_MOVES_DIR)/$*/shift/run.log 2>&1

# For release 1.3, make ECO=3 check-clock-moves gives the same comparison
# against 1.2. Its limits are those of 1.2, which changes no function, and
# 1.3 does not meet them: its new cones change the port paths that they lie
# on, and its new flip-flops and rerouted nets move clock arrival.
MOVES_BEFORE = $(if $(filter 3,$(ECO)),spares,eco)
MOVES_AFTER = $(if $(filter 3,$(ECO)),fix,spares)
CLOCK_MOVES = $(foreach layout,$(MOVES_BEFORE) $(MOVES_AFTER),$(foreach table,sinks ports ports_shift,$(CLOCK_MOVES_DIR)/$(layout)/$(table).csv))

check-clock-moves: $(CLOCK_MOVES)
	python3 scripts/compare_clocks.py --before-sinks $(CLOCK_MOVES_DIR)/$(MOVES_BEFORE)/sinks.csv \
	  --after-sinks $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/sinks.csv --before-ports $(CLOCK_MOVES_DIR)/$(MOVES_BEFORE)/ports.csv \
	  --after-ports $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/ports.csv \
	  --before-shift-ports $(CLOCK_MOVES_DIR)/$(MOVES_BEFORE)/ports_shift.csv \
	  --after-shift-ports $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/ports_shift.csv --sink-limit $(SPARE_SINK_LIMIT) \
	  --port-limit $(SPARE_PORT_LIMIT) --report $(CLOCK_MOVES_DIR)/compare.rpt

test-clock-moves: $(CLOCK_MOVES)
	python3 scripts/test_compare_clocks.py --sinks $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/sinks.csv \
	  --ports $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/ports.csv --shift-ports $(CLOCK_MOVES_DIR)/$(MOVES_AFTER)/ports_shift.csv \
	  --sink-limit $(SPARE_SINK_LIMIT) --port-limit $(SPARE_PORT_LIMIT)

SPARE_CHECK_ARGUMENTS = --def $(if $(filter 3,$(ECO)),$(FIX_DIR),$(SPARE_DIR))/8_route.def --before $(ECO_DIR)/8_route.def --settings flow/spares.mk \
  --dont-touch $(SPARE_DIR)/reports/spares_dont_touch.txt $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef))

check-spares: $(SPARE_DIR)/8_route.def
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGUMENTS)

test-check-spares: $(SPARE_DIR)/8_route.def
	python3 scripts/test_check_spares.py $(SPARE_CHECK_ARGUMENTS)
