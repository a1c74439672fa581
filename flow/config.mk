# ----------------------------------------------------------------------------
# config.mk : ORFS settings of the HTP block
# ----------------------------------------------------------------------------
#
# Read by the ORFS Makefile, which flow/Makefile runs from the repository
# root, so every project path below is relative to that root.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = htp
export DESIGN_NICKNAME = htp
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = flow/htp_flow.sdc

# ORFS unsets SDC_FILE after synthesis, and the floorplan hook reads the
# constraints again after scan replacement.
export HTP_FLOW_SDC       = flow/htp_flow.sdc

ifneq ($(MATRIX_SIZE),)
export VERILOG_TOP_PARAMS = MATRIX_SIZE $(MATRIX_SIZE)
endif

export NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Macros come only from the project's own view of the SRAM kit, which leaves
# out the withdrawn 1024x32 shape (scripts/make_sram_view.sh).
SRAM_VIEW   = build/kit/sg13g2_sram
SRAM_SHAPES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
# Standard cells are timed with the ORFS platform's Liberty, the views that
# sign-off reads, in every stage (record r33).
CELL_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/lef/$(shape).lef)
export ADDITIONAL_GDS  = $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/gds/$(shape).gds)
export ADDITIONAL_LIBS = $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/lib/$(shape)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/lib/$(shape)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/lib/$(shape)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach shape,$(SRAM_SHAPES),$(SRAM_VIEW)/lib/$(shape)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where the clock is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Every module is kept, so that cells carry their unit's instance name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 9708
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um, 3:2. The core's corners snap to the row grid (0.48 x
# 3.78 um), so its inset ends up at least CORE_INSET. The die follows the
# synthesized area for 56% utilization, and the floorplan check prints the
# die that meets it.
DIE_WIDTH  ?= 1823
DIE_HEIGHT ?= 1216
CORE_INSET ?= 20

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { print $(CORE_INSET), $(CORE_INSET), \
                     $(DIE_WIDTH) - $(CORE_INSET), $(DIE_HEIGHT) - $(CORE_INSET) }')

# Keep-out beside and behind each macro, in um
export MACRO_SIDE_HALO     = 10

export MAKE_TRACKS         = flow/tracks.tcl
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = flow/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL         = flow/tapcell.tcl
export IO_CONSTRAINTS      = flow/pins.tcl
export PDN_TCL             = flow/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement stays off on IHP once scan flops are in.
export GPL_TIMING_DRIVEN      = 0
export PLACE_DENSITY_LB_ADDON = 0.05

export POST_GLOBAL_PLACE_TCL  = flow/global_place_post.tcl
export POST_RESIZE_TCL        = flow/global_connect.tcl

# Repair aims past zero, so that extraction and the other corners keep
# some slack.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# flow/clock_tree.tcl builds every level of both trees and answers the
# stage's call of the tree builder, so no setting of the tree builder is
# given.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl


# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/global_route_hook.tcl

# Pin channel 2's east mouth, where every net of the channel leaves on
# Metal3 or Metal5, is the one congested place. With the designed clock
# tree the router left 2 overflows there after its stock 30 extra
# iterations and none after 37 (record r33).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

export SKIP_REPORT_METRICS = 1

# Detailed routing runs until it is clean. At the density of run r19 it
# left 17,617, 4,634, 4,520, 86 and 0 violations in five passes (38 minutes
# at 8 threads). The cap of 20 passes bounds a run that stops converging,
# whose violations then stand in the routed database. Antenna repair after
# routing inserts diodes where global route's jumpers left a violation,
# and each of its rounds routes again.
export DETAILED_ROUTE_END_ITERATION = 20

# The ECO stage routes the whole block again after its repair, and that
# moves the extracted load of unchanged nets too: in run r27's first round
# setup fell from +0.058 ns as repaired to -0.264 ns once routed (worst
# u_curve_magenta/_0606_, 138 to 166 fF), and hold from +0.051 to -0.062
# ns. Its repair therefore aims past that spread.
export ECO_SETUP_SLACK_MARGIN = 0.3
export ECO_HOLD_SLACK_MARGIN  = 0.1

# The patch step repairs setup where the second ECO round's route missed
# it, on the routed extraction, and routes only the nets it changes. Those
# are timed on placement estimates, so the repair aims 0.1 ns past zero
# (flow/eco_patch.tcl).
export PATCH_SETUP_SLACK_MARGIN = 0.1

# The patch step balances clk on the routed extraction, where the clock
# routes that it does not change stay (flow/eco_patch.tcl,
# flow/clock_balance.py): every subtree's middle within this window of one
# target at the slow and the fast corner, in ns as the flow reads them
# (derated 5%). The skew budget of HTP specification section 8.2 is 0.300
# and 0.135 ns; the rest is left for the routes of the changed nets.
export PATCH_CLOCK_WINDOW = 0.24 0.11

# Fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
