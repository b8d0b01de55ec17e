# ============================================================================
# config.mk : ORFS settings of the arequipa_agc block
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOKS       := $(PROJECT_DIR)/flow/hooks
VIEWS       := $(PROJECT_DIR)/build/views
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

export DESIGN_NAME                   = arequipa_agc
export DESIGN_NICKNAME               = arequipa_agc
export PLATFORM                      = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES                ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE                      = $(PROJECT_DIR)/flow/arequipa_agc.sdc
export SYNTH_HDL_FRONTEND            = slang
export ASAP7_USE_VT                  = LVT SLVT
export CORNER                        = WC
export ABC_CLOCK_PERIOD_IN_PS        = 941

# The stock adder map (FA and HA cells) and Yosys's generic ABC pass give slow
# carry chains on ASAP7, so the Liberty ABC run alone maps the arithmetic.
export ADDER_MAP_FILE                =
export SYNTH_ARGS                    = -noabc
export ABC_AREA                      = 0

# Units keep their own module, so instance names such as u_bank3 and u_gain
# stay in the netlist for the floorplan and scan scripts.
export SYNTH_HIERARCHICAL            = 1
export SYNTH_MINIMUM_KEEP_SIZE       = 0

# Fakeram views are run-time copies without power groups.
export ADDITIONAL_LEFS               = $(PLATFORM_LEF)/fakeram_256x128.lef \
                                       $(PLATFORM_LEF)/fakeram_256x64.lef \
                                       $(PLATFORM_LEF)/fakeram_32x46.lef
export ADDITIONAL_LIBS               = $(VIEWS)/fakeram_256x128.lib \
                                       $(VIEWS)/fakeram_256x64.lib \
                                       $(VIEWS)/fakeram_32x46.lib

# Scan flip-flops replace plain ones as the netlist enters OpenROAD, before
# the constraints that name registers are read against it.
export POST_SYNTH_TCL                = $(HOOKS)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core size is derived from the synthesized area in PRE_FLOORPLAN_TCL.
export PRE_FLOORPLAN_TCL             = $(HOOKS)/floorplan_size.tcl
export IO_CONSTRAINTS                = $(HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL           = $(HOOKS)/macro_place.tcl
export POST_TAPCELL_TCL              = $(HOOKS)/blockages.tcl
export PDN_TCL                       = $(HOOKS)/pdn.tcl
export TARGET_UTILIZATION            = 0.46
export CORE_ASPECT                   = 5.0

export MACRO_PLACE_HALO              = 1 1
export MACRO_ROWS_HALO_X             = 0.5
export MACRO_ROWS_HALO_Y             = 0.5
export TAP_CELL_NAME                 = TAPCELL_ASAP7_75t_L

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.58
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_IO_PLACEMENT_TCL          = $(HOOKS)/pins.tcl
export SPARE_CELLS                   ?= 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/$(if $(filter 1,$(SPARE_CELLS)),skip_io.tcl,scan_stitch.tcl)
export PRE_DETAIL_PLACE_TCL          = $(HOOKS)/padding.tcl
export POST_DETAIL_PLACE_TCL         = $(HOOKS)/post_place.tcl

# Sign-off reads hold on extracted parasitics one corner at a time, which
# came out up to 25 ps below the flow's figure on small blocks.
export HOLD_SLACK_MARGIN             = 20
export SETUP_SLACK_MARGIN            = 0
export TNS_END_PERCENT               = 100

# ----------------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------------

# The tree's options are set in PRE_CTS_TCL with the SRAM and gate
# preparation, and its repair runs in POST_CTS_TCL.
export PRE_CTS_TCL                   = $(HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(HOOKS)/post_cts.tcl
export FLOW_SDC                      = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals route on M2 to M7 (floorplan settings above) and the clock on M4 to
# M7 (platform). Global routing stops with an error on overflow, so detailed
# routing starts only from a clean global route. Antenna repair runs after
# both routers, and the fill is the platform's filler and decap cells.
export PRE_GLOBAL_ROUTE_TCL          = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL         = $(HOOKS)/route_report.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL          = $(HOOKS)/layer_rc.tcl
export SKIP_REPORT_METRICS           = 1
