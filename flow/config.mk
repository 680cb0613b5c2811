export PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ceq
export DESIGN_NICKNAME = ceq
export PLATFORM = asap7

# Yosys names the nets of inlined functions after the source file as it was
# given (u_doppler/compress$func$<file>:192$...), and those names reach the
# database, the route guides and the detailed router's net order. With the
# checkout's absolute path in them, the same commit routed differently in two
# checkout paths, so the sources are named relative to the checkout, where
# make runs, and source attributes are dropped (SYNTH_REPEATABLE_BUILD).
CEQ_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/design.json)
export VERILOG_FILES = $(if $(filter $(PROJECT),$(CURDIR)),$(CEQ_RTL),$(addprefix $(PROJECT)/,$(CEQ_RTL)))
export SYNTH_REPEATABLE_BUILD = 1
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export CEQ_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# macros
export MACRO_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)

# libraries and corners
# flops and clock buffers come from the first threshold flavour
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/setup.tcl

# synthesis
export SYNTH_SCRIPT = $(PROJECT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan
export DIE_AREA = 0 0 242.622 194.940
export CORE_AREA = 2.160 2.160 240.462 192.780
export CORE_UTILIZATION_TARGET = 53
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT)/flow/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/columns.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/post_place.tcl
export PLACE_DENSITY = 0.60

# repair
# The library's 320 ps slew limit is also the sign-off limit, and placement and
# global-route estimates read the slew of long nets low, so repair_design
# works to 90% of it.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/clock.tcl
export POST_CTS_TCL = $(PROJECT)/flow/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# BUFx12 only: with BUFx8 in the list the tree builder gave one level of the
# larger local trees BUFx8 branch buffers, and in dev_s12 one with 19 loads
# had 66.5 ps of slew at SS, extracted, under the capture leaf of the worst
# hold pair. With BUFx12 alone it builds the same trees (run cts_s13).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
# The stock metrics take several minutes a stage at this size, so they are
# left out.
export SKIP_REPORT_METRICS = 1
