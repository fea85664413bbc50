# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for otisco_cag
# ============================================================================

export DESIGN_NAME     = otisco_cag
export DESIGN_NICKNAME = otisco_cag
export PLATFORM        = sky130hd

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS_DIR := $(PROJECT_DIR)/flow
VIEWS_DIR   ?= $(PROJECT_DIR)/build/views
KIT_LIBS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SRAMS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS   := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export FUNC_SDC      := $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC      := $(HOOKS_DIR)/flow.sdc
export SDC_FILE      := $(FLOW_SDC)

# The flow's SDC defines its clocks in func.sdc, where the stock scan for
# a period does not look, so the fastest one is given here.
export ABC_CLOCK_PERIOD_IN_PS = 12000

# SRAM views are run-time copies: the LEF with an antenna gate area on
# every input, and the Liberty with 0.15 ns in place of the kit's 0.04 ns
# slew limit on the address and mask pins.
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(KIT_SRAMS)/gds/$(m).gds)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Enable flops would become sedfxtp, whose scan and enable muxes in series
# cost about 0.2 ns more at ss than a plain mux ahead of sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 48
# Outline fixed at RTL freeze (commit 02d0e6a) from 48% utilization
export FLOORPLAN_CORE_WIDTH  = 2150.50
export FLOORPLAN_CORE_HEIGHT = 2184.16
export FLOORPLAN_MARGIN      = 80
export FLOORPLAN_BLOCK_GAP   = 196
export FLOORPLAN_CHANNEL     = 100
export MACRO_HALO            = 10

export PRE_FLOORPLAN_TCL    = $(HOOKS_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(HOOKS_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(HOOKS_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS_DIR)/macros.tcl
export TAPCELL_TCL          = $(HOOKS_DIR)/tapcell.tcl
export POST_TAPCELL_TCL     = $(HOOKS_DIR)/clock_muxes.tcl
export PDN_TCL              = $(HOOKS_DIR)/pdn.tcl
export POST_PDN_TCL         = $(HOOKS_DIR)/check_supplies.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(HOOKS_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(HOOKS_DIR)/sram_pins.tcl
export PRE_DETAIL_PLACE_TCL   = $(HOOKS_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL  = $(HOOKS_DIR)/detail_place.tcl
export SCAN_CHAINS            = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trees are built by the PRE_CTS hook (clock_tree.tcl), which also sets
# CTS_ARGS so that the tree builder finds nothing left to build.
export PRE_CTS_TCL            = $(HOOKS_DIR)/clock_roots.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Repair, routing and reports
# ----------------------------------------------------------------------------
# The block's supplies are VPWR and VGND, not the platform's VDD and VSS.
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Hold is repaired with 0.1 ns to spare for the difference between the
# flow's parasitic estimates and extraction.
export HOLD_SLACK_MARGIN  = 0.10
export SETUP_SLACK_MARGIN = 0.00

export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/padding.tcl

# Timing repair would otherwise remove the buffers that the flow puts at the
# SRAM pins, which hold the pins' slew and load limits.
export SKIP_BUFFER_REMOVAL = 1

# The stock stage reports run report_checks from the inputs, which does not
# end once a test pin selects a clock ahead of a port delay's reference
# pin. The project's own reports cover timing.
export SKIP_REPORT_METRICS = 1
