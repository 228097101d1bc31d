FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = bergamot_psw
export DESIGN_NICKNAME = bergamot_psw
export PLATFORM = asap7

# SOURCES
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/bergamot_psw.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# CORNERS
# Synthesis maps at SS. Repair sees SS for setup and FF for hold.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# Die, core and notch come from the synthesised area (flow/size_floorplan.py).
FLOORPLAN_SIZE_MK ?= $(WORK_HOME)/floorplan.mk
-include $(FLOORPLAN_SIZE_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND REPAIR
# The root muxes and the gate row are fixed after the tap cells, so that placement pulls
# each enable cone towards its gate. The gclk trunk and branches are built by the same
# script before the tree, and the tree builder makes only the local trees below the
# branch ends. Timing is repaired after the branch trim, with the SDC read again once the
# tree is built.
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_trunk.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired at FF with a margin for the difference between the flow's parasitics
# and sign-off's extraction.
export HOLD_SLACK_MARGIN = 15

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
# The register file's GDS is an empty cell, like the SRAM's.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
