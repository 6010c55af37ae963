# alfreton_cte on OpenROAD-flow-scripts; the top Makefile sets CTE_NETLIST and CTE_SDC.

export DESIGN_NAME     = alfreton_cte
export DESIGN_NICKNAME = alfreton_cte
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(CTE_NETLIST)
export VERILOG_FILES       = $(CTE_NETLIST)
export SDC_FILE            = $(CTE_SDC)

# Libraries: slow corner, three threshold voltages, the SRAM views
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Repairs see all three corners, because hold at the inputs timed from our pins binds at TT
# and FF alike. The SRAM has a typical view only, so the same view serves each corner,
# derated by the constraints.
export CORNERS           = slow typical fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CTE_UTILIZATION   = 53
export CTE_CORE_MARGIN   = 1.08
export CTE_DIE_HEIGHT    = 96.12
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(DESIGN_DIR)/pins.tcl
export CTE_PIN_ORDER     = $(DESIGN_DIR)/pin_order.txt

# Macros, taps and power grid
export PRE_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# Scan
export CTE_SCAN_CHAINS  = 16
export CTE_SCAN_CLOCK   = scan_clk
export CTE_ASYNC_INPUTS = core_rst_n cap_rst_n cfg_rst_n
export CTE_SCAN_OUT_GATE = AND2x2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Detailed placement, with the clock muxes under their pins
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/clock_entry.tcl
export CTE_TREE_CLOCKS      = core_clk cap_clk cfg_clk

# Clock trees
export PRE_CTS_TCL          = $(DESIGN_DIR)/cts_setup.tcl
# SLVT clock buffers: every input timed from our pins needs about 1.05 times the port
# registers' insertion delay in hold cells, so the tree is kept as short as it can be.
export CTE_CLOCK_BUFFER     = BUFx12_ASAP7_75t_SL
export CTS_ARGS             = -buf_list $(CTE_CLOCK_BUFFER) $(CTE_TREE_OPTIONS)
export CTE_SRAM_CLOCK_PINS  = rclk wclk
# Tree levels lie about 35 ps apart, so each SRAM is clocked at the level nearest to the
# registers' mean rather than one chosen ahead
export CTE_SRAM_CLOCK_LEAD  = 0
export CTE_TREE_DELAY_CELL  = BUFx2_ASAP7_75t_L

# Timing repair after the tree, against constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
export CTE_HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing layers: signals on M1 to M7, M8 and M9 for supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_setup.tcl

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/sram_pin_access.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_setup.tcl

export SKIP_REPORT_METRICS = 1
