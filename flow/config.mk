export DESIGN_NAME     = pucch_rx
export DESIGN_NICKNAME = pucch_rx
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_TCL_DIR := $(PROJECT_DIR)/flow

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/pucch_rx.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc
# the flow clears SDC_FILE before the clock tree step, which sources it again
export FLOW_SDC_FILE        = $(SDC_FILE)

# libraries: LVT first, so flops, clock buffers and taps are LVT
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast
SRAM_NAMES          = fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32
SRAM_LEFS           = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS           = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan: floorplan.tcl replaces the first outline by one worked out from the netlist
export CORE_UTILIZATION  = 63
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN       = 0
export FOOTPRINT_TCL      = $(FLOW_TCL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_TCL_DIR)/taps.tcl
export PDN_TCL            = $(FLOW_TCL_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_TCL_DIR)/pins.tcl
# the floorplan's repair would swap most cells to SLVT against wire load models
export REMOVE_ABC_BUFFERS = 1

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_TCL_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL_DIR)/grt_post.tcl

# placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_TCL_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TCL_DIR)/place_report.tcl

# clock tree
export PRE_CTS_TCL            = $(FLOW_TCL_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_TCL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Extraction read 29 pins of the repair's inverter trees up to 17 % over the 320 ps slew limit at the slow corner,
# against the estimates that the repair saw, so it aims 20 % under the limit.
export SLEW_MARGIN            = 20
# hold margin in ps, for the few ps that hold reads worse in flat timing at the top than in the block alone
export HOLD_SLACK_MARGIN      = 10
# The repair after global routing met setup by its own estimate, and the report after detailed routing then read
# the worst path at the slow corner up to 12 ps worse, so the repairs aim 10 ps over the clock.
export SETUP_SLACK_MARGIN     = 10

# finish
export POST_FINAL_REPORT_TCL = $(FLOW_TCL_DIR)/final_report.tcl
