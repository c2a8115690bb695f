# Image pipeline flow settings

BLOCK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BLOCK_DIR := $(patsubst %/,%,$(dir $(BLOCK_FLOW_DIR)))
PROJECT_FLOW_DIR := $(abspath $(BLOCK_DIR)/../../flow)

export PLATFORM = asap7
export DESIGN_NAME ?= image_pipeline
export DESIGN_NICKNAME = $(DESIGN_NAME)

# The full and the reduced top share this file. The SDC holds the period of
# each.
export FLOW_SDC = $(BLOCK_FLOW_DIR)/image_pipeline.sdc

# The platform overwrites DONT_USE_CELLS, so it is set with override. Neither
# DFFHQx4 nor DFFLQx4 has a scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW_DIR)/asap7_rc.tcl
export DONT_TOUCH_INSTANCES = *u_pix_clk_mux* *u_bus_clk_mux* *sync_stage*
export SCAN_TIE_CELL = TIELOx1_ASAP7_75t_L L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv $(BLOCK_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_FLOW_DIR)/synth_keep.tcl
# The netlist drop is the full top with DROP at 1. The driver names it by
# DESIGN_NICKNAME and keeps DESIGN_NAME at the full top, so that its
# instances keep the full top's names and its SDC the full top's period.
ifeq ($(DESIGN_NICKNAME),image_pipeline_drop)
export VERILOG_TOP_PARAMS = DROP 1
endif
export CORNER = WC
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(if $(PIX_PERIOD),$(PIX_PERIOD),$(shell sed -nE 's/^set pix_period_$(DESIGN_NAME) ([0-9.]+).*/\1/p' $(FLOW_SDC)))

# floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
# The reduced core is too short for a 42 um SRAM at an aspect ratio of 1.
ifeq ($(DESIGN_NAME),image_pipeline_lite)
export CORE_ASPECT_RATIO = 1.4
endif
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
# Repair slew with a margin, because slew met on estimated wires missed
# Liberty's limit by 3% after extraction.
export SLEW_MARGIN = 20
export PRE_RESIZE_TCL = $(PROJECT_FLOW_DIR)/pre_resize.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5
# The tree stage's hold repair may use the HB delay cells, which need fewer
# cells on scan paths than the buffers that the platform leaves it.
export HOLD_FREE_DELAY_CELLS = 1

# routing
export MAX_ROUTING_LAYER = M7
# The stock design repair again after the global-route timing repair, which
# left the scan-enable net over the slew limit.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/post_grt.tcl
export POST_GRT_SLEW_MARGIN = 30

# finishing
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/final_spef.tcl
export MODES_SDC = $(BLOCK_FLOW_DIR)/image_pipeline_modes.sdc
