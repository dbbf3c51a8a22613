# ----------------------------------------------------------------------------
# config.mk    Flow settings of the riverton_d2d block
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
VIEWS        := $(PROJECT_ROOT)/build/flow/views
KIT_LIBS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME     = riverton_d2d
export DESIGN_NICKNAME = riverton_d2d
export PLATFORM        = sky130hd

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Run-time SRAM views written by flow/sram_views.tcl
export ADDITIONAL_LEFS = $(VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Shift paths (each register's Q to the next one's SCD) are timed under the
# functional constraints too, since the scan flip-flops' SCD checks carry no
# condition on SCE; hold repair covers them. SDC_FILE is unset after
# synthesis, so the tree hook reads RIVERTON_SDC.
export SDC_FILE     = $(PROJECT_ROOT)/constraints/riverton_d2d_func.sdc
export RIVERTON_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The behavioural clock gate is replaced by the cell-based one in flow/.
RTL_FILES = $(filter-out %/clock_gate.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES          ?= $(RTL_FILES) $(FLOW_SCRIPTS)/clock_gate.sv
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_keep.tcl

# The flow would read the first period of the SDC as picoseconds.
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is computed from the synthesized netlist by the hook.
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
export MIN_CLK_ROUTING_LAYER = met3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.50
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl

# Port buffers of a plain buffer; the flow's own choice was a delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# Chains are stitched by location once global placement has placed the
# registers; the order is kept for the shift simulation.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt
export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/resize.tcl

# Routed wires added up to 0.3 ns at ss with maximum RC, and pushed slews
# and loads over their limits, against the flow's estimates at placement
# (sign-off of run flow_4), so every repair keeps a margin.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock trees are built by the hook, which leaves the flow's tree
# builder nothing to build; their cells are sized and their branches
# balanced in the hook after it (run cts_1), and again on the global
# routes. Port budgets follow the built tree, so timing repair runs there
# too, after the SDC is read again.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold at ff lost 0.067 ns from the repair after the tree to the routed
# extraction in run flow_4 (+0.052 to -0.015 ns), and 0.088 ns to
# sign-off's minimum-RC fast corner in run flow_6 (+0.246 to +0.158 ns).
# The margin covers the larger loss with 0.03 ns to spare; 0.25 cost about
# 2,700 hold buffers (run cts_2).
export HOLD_SLACK_MARGIN      = 0.12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# The flow's own antenna repair after global routing has no ratio margin;
# the hook runs it with one instead, after the trees are balanced again.
export SKIP_ANTENNA_REPAIR = 1
