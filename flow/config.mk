# ==============================================================================
# config.mk : ORFS design settings of nosean_tfe
# ==============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export NUM_BANKS   ?= 16

export PLATFORM         = asap7
export DESIGN_NAME      = nosean_tfe
export DESIGN_NICKNAME  = nosean_tfe
export NUM_CORES        = 8

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

# Synthesis maps at the slow corner. LVT comes first, so flops, clock
# buffers and the bulk of the logic are LVT, and repair may pick SLVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Units stay apart in the netlist, so cells and flops count by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform's adder map gives ripple chains of FAx1 and HAxp5, which
# held the worst path of the first placement (run R003). With the map
# empty, ABC builds the adders for speed.
export ADDER_MAP_FILE =

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------

MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
             $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at 52%, in a 2:1
# rectangle that fills the die. outline.tcl derives it, since the stock
# utilization leaves the macros out.
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT      = 2
# The outline frozen with the RTL (specification, Outline): width and
# height of die and core in um. Without it the outline followed each
# synthesis, and the packed flop arrays' netlist (commit 296336e) gave
# 408.78 x 204.39 um.
export OUTLINE_FROZEN      = 409.32 204.66

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl

# The placement stage erases FOOTPRINT_TCL as a floorplan variable and then
# runs its own pin placer, which moved the egress pins to the south edge in
# run R003. Keeping every variable leaves the pins of pins.tcl in place.
export KEEP_VARS           = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_TAPCELL_TCL    = $(PROJECT_DIR)/flow/pin_gaps.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pdn_edits.tcl

# Rows stop 1 um short of every macro edge, which is also the keep-out.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Standard cells take about 40% of the space beside the macros. The target
# density of 0.50 is just above the north strip's fill by the lanes (about
# 44% of its free area, see flow/floorplan.tcl), so that the strip has no
# room for connection-table cells, which in run R016 spread over both strips
# and filled the row's vertical tracks (run R019). At 0.70 the placer packed
# a bank channel so full of repeaters that detailed placement failed there
# (run R014).
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_post.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL instead, after the macro branch is built
# and the port delays are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The register tree grows from one root for each side of the bank row, one
# for the row and one for the clock gates (flow/clock_regions.tcl; runs R030
# and R031 compare it with one tree at global route).
export CLOCK_REGIONS ?= 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export FUNCTIONAL_SDC         = $(PROJECT_DIR)/constraints/func.sdc
# The flow's own constraints leave scan free from global placement on
# (flow.sdc), so that repair buffers the scan enable and times the shift paths.
export FLOW_SDC               = $(PROJECT_DIR)/constraints/flow.sdc

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold is repaired 10 ps past zero, since the flow's slack differs from the
# extracted one by a few ps at the fast corner.
export HOLD_SLACK_MARGIN = 10

# The last-gasp pass of setup repair ran for hours on the R003 placement
# without moving the worst path, so it is left out.
export SKIP_LAST_GASP = 1

# Setup repair at the clock stage works on the worst 5% of the endpoints and
# stops after five passes: the trees drift with global-route parasitics
# (runs R031 and R036), so the last setup misses are repaired by the ECO on
# the routed database, where the slack is the extracted one.
export CTS_TNS_END_PERCENT ?= 5
export CTS_REPAIR_ARGS ?= -max_passes 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The stock global route stops the stage on any overflow, since
# GLOBAL_ROUTE_ARGS carries no -allow_congestion, so detailed routing starts
# only from a global route without overflow. Antennas are repaired in
# POST_GLOBAL_ROUTE_TCL instead of the stock step.
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Long critical nets go to the upper layers (R044's repair session: setup
# -103.7 ps before any repair with it, -246.0 ps without, on the same
# placement). The stage's own route, the clock balance's routes and the
# repair session all take it, so that the clock is balanced on the kind of
# route that it keeps.
export ENABLE_RESISTANCE_AWARE = 1
# Setup and hold are judged on extracted parasitics after detailed routing,
# so the stock repair of this stage is left out (flow/grt_post.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_post.tcl
