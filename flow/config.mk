export DESIGN_NAME     = vpu
export DESIGN_NICKNAME = vpu
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACROS      := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# synthesis: the netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/vpu/synth/synth.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_DIR)/constraints/vpu_flow.sdc

# libraries: RVT and LVT, setup at SS and hold at FF, with the macros' typical views in both
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline, core and utilization come from the floorplan generator
FLOORPLAN_MK ?= $(PROJECT_DIR)/build/vpu/floorplan/floorplan.mk
include $(FLOORPLAN_MK)

export FLOORPLAN_TCL       ?= $(PROJECT_DIR)/flow/floorplan.tcl
export PIN_PLACE_TCL       ?= $(PROJECT_DIR)/flow/pin_place.tcl
export MACRO_PLACEMENT_TCL ?= $(PROJECT_DIR)/flow/macro_place.tcl
export PDN_TCL             ?= $(PROJECT_DIR)/flow/pdn.tcl
export SCAN_SWAP_TCL        = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_STITCH_TCL      = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_REPORTS         = $(PROJECT_DIR)/build/vpu/scan
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/hooks/post_floorplan.tcl
export REMOVE_ABC_BUFFERS   = 0

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/hooks/post_global_place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# reports
export SKIP_REPORT_METRICS = 1
include $(PROJECT_DIR)/flow/backend.mk
