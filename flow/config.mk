SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(SF_ROOT)/build/platform/asap7

export VERILOG_FILES ?= $(addprefix $(SF_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SF_ROOT)/design.json))
export SDC_FILE = $(SF_ROOT)/constraints/sf_slice_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LVT comes first, so it gives the flops and the logic of synthesis. SLVT is
# loaded for the clock tree and for repair, and the share is checked.
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The kit's full and half adders make slow carry chains at this clock, so
# adders are left to ABC, and -noabc skips Yosys's generic ABC pass so that
# the one mapping run works from the Liberty timing.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Registers keep their own flip-flops and names (see the hook).
export SYNTH_CANONICALIZE_TCL = $(SF_ROOT)/flow/synth_keep.tcl

# FLOORPLAN
# The outline was fixed at RTL freeze: 53% utilization of the freeze netlist
# at 1.4:1 with 2 um margins, on the site grid (0.054 x 0.270 um). It is given
# outright so that a new netlist never moves the die, the pins or the grid.
export DIE_AREA = 0 0 197.127 141.893
export CORE_AREA = 2.052 2.160 195.102 139.860
export POST_FLOORPLAN_TCL = $(SF_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SF_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(SF_ROOT)/scripts/check_macros.tcl
export TAPCELL_TCL = $(SF_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(SF_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(SF_ROOT)/scripts/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(SF_ROOT)/flow/pin_place.tcl
export SF_FLOW_DIR = $(SF_ROOT)/flow
export POST_GLOBAL_PLACE_TCL = $(SF_ROOT)/flow/global_place_finish.tcl
export POST_DETAIL_PLACE_TCL = $(SF_ROOT)/flow/place_supply.tcl

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the SDC has been read
# again with the tree built.
export PRE_CTS_TCL = $(SF_ROOT)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(SF_ROOT)/flow/clock_finish.tcl
export SF_FLOW_SDC = $(SF_ROOT)/constraints/sf_slice_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SF_ROOT)/flow/route_prepare.tcl

# The kit's technology LEF has no antenna rules and the library no diode,
# so repair_antennas has nothing to mend. It ran for over ten minutes here
# without a result. check_antennas still runs after detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
export PRE_FINAL_REPORT_TCL = $(SF_ROOT)/flow/final_layers.tcl
