# Entropy coder flow settings

BLOCK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BLOCK_DIR := $(patsubst %/,%,$(dir $(BLOCK_FLOW_DIR)))
PROJECT_FLOW_DIR := $(abspath $(BLOCK_DIR)/../../flow)

export PLATFORM = asap7
export DESIGN_NAME ?= entropy_coder
export DESIGN_NICKNAME = $(DESIGN_NAME)

# The SDC holds the coder period of each top.
export FLOW_SDC = $(BLOCK_FLOW_DIR)/entropy_coder.sdc

# The platform overwrites DONT_USE_CELLS, so it is set with override. Neither
# DFFHQx4 nor DFFLQx4 has a scan twin. ICG stays barred from mapping; the one
# clock gate is instantiated in the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW_DIR)/asap7_rc.tcl
# The divider and its data copy are kept apart, so that synthesis does not
# merge them and the clock mux is driven by its own flop. The clock gate is
# left out, because the nets into a dont-touch cell are made dont-touch after
# the tree, and its SE pin hangs on the scan-enable net.
export DONT_TOUCH_INSTANCES = *u_coder_clk_mux* *u_bus_clk_mux* *u_half_clk_mux* *half_divider* *sync_stage*
export SCAN_TIE_CELL = TIELOx1_ASAP7_75t_L L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv $(BLOCK_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_FLOW_DIR)/synth_keep.tcl
export CORNER = WC
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(if $(CODER_PERIOD),$(CODER_PERIOD),$(shell sed -nE 's/^set coder_period_$(DESIGN_NAME) ([0-9.]+).*/\1/p' $(FLOW_SDC)))

# floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
# Repair slew with a margin, because slew met on estimated wires missed
# Liberty's limit by 3% after extraction on the first block.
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
# The stock repair works on the worst failing endpoint alone, following the
# worst path from pass to pass until it stops improving, and skips its
# last-gasp phase. With every endpoint (the default) the tree stage's setup
# repair had not ended after an hour on E12, with the divided clock timed at
# each corner, nor after 98 minutes and after three hours on earlier
# attempts, and its worst slack came near its best within the first few
# hundred iterations (record "Entropy coder baseline attempts").
export TNS_END_PERCENT = 0
export SKIP_LAST_GASP = 1
# routing
export MAX_ROUTING_LAYER = M7
# The stock design repair again after the global-route timing repair, as on
# the first block.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/post_grt.tcl
# The image pipeline's baseline ended electrically clean with this margin.
export POST_GRT_SLEW_MARGIN = 30

# finishing
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/final_spef.tcl
export MODES_SDC = $(BLOCK_FLOW_DIR)/entropy_coder_modes.sdc
