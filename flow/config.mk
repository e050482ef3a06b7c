# ORFS design configuration for vru on asap7

VRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VRU_FLOW := $(VRU_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = vru
export DESIGN_NICKNAME = vru

# sources
# The RTL list comes from design.json. VRU_RTL_FILES on the command line replaces it.
VRU_DESIGN_JSON ?= $(VRU_ROOT)/design.json
ifeq ($(strip $(VRU_RTL_FILES)),)
  VRU_RTL_FILES := $(shell python3 $(VRU_FLOW)/design_files.py $(VRU_DESIGN_JSON) files)
  VRU_RTL_INCLUDES := $(shell python3 $(VRU_FLOW)/design_files.py $(VRU_DESIGN_JSON) inc)
endif
ifeq ($(strip $(VRU_RTL_FILES)),)
  $(error no RTL: $(VRU_DESIGN_JSON) lists no files and VRU_RTL_FILES is empty)
endif
export VERILOG_FILES        = $(VRU_RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(VRU_RTL_INCLUDES)
export SDC_FILE             = $(VRU_ROOT)/sdc/vru_flow.sdc
export VRU_SDC              = $(SDC_FILE)
export VRU_SDC_DIR          = $(VRU_ROOT)/sdc

# macros, one typical view used at both corners
VRU_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(VRU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(VRU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT first gives LVT flops and clock buffers. ABC picks RVT and SLVT per gate, and
# scripts/slvt_share.py holds the SLVT share to its limit.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# The flow SDC sources the mode files, so ORFS can't read the period from it.
export ABC_CLOCK_PERIOD_IN_PS = 833

# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are left to ABC.
export ADDER_MAP_FILE =

export SYNTH_CANONICALIZE_TCL = $(VRU_FLOW)/synth_sync_list.tcl

# floorplan
# The outline of each layout was sized from its synthesis (52% of the core for release 1.0, 65% for
# the compact derivative, both 3:2) and is fixed from then on, so a netlist change can't move it.
export VRU_LAYOUT ?= base
export DIE_AREA  := $(shell python3 $(VRU_FLOW)/variant.py $(VRU_LAYOUT) die)
export CORE_AREA := $(shell python3 $(VRU_FLOW)/variant.py $(VRU_LAYOUT) core)
ifeq ($(strip $(CORE_AREA)),)
  $(error no outline for layout $(VRU_LAYOUT) in $(VRU_FLOW)/variants.toml)
endif

# tapcell cuts the rows 2 um around every macro
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL  = $(VRU_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VRU_FLOW)/macro_place.tcl
export PDN_TCL             = $(VRU_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(VRU_FLOW)/post_pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(VRU_FLOW)/scan_stitch.tcl

# clock tree
# The SDC is sourced again after the tree, so that port budgets follow it, before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VRU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(VRU_FLOW)/cts_post.tcl
# Hold margin and hold cells per layout (flow/variants.toml): release 1.0's 12 ps, since run
# signoff1 left -3.5 ps on a scan input and -2.7 ps at FF after a 5 ps margin.
# Setup margin: extraction read 28 ps worse than global route there (-31.0 against -3.4 ps).
export HOLD_SLACK_MARGIN      := $(shell python3 $(VRU_FLOW)/variant.py $(VRU_LAYOUT) flow_hold_margin_ps)
export VRU_HOLD_CELLS         := $(shell python3 $(VRU_FLOW)/variant.py $(VRU_LAYOUT) hold_cells)
export SETUP_SLACK_MARGIN     = 28

# routing and final report
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_FINAL_REPORT_TCL   = $(VRU_FLOW)/final_pre.tcl
export SKIP_REPORT_METRICS    = 1
