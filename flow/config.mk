export TDF_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export PLATFORM = asap7
export DESIGN_NAME = tdf
export DESIGN_NICKNAME = tdf

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(TDF_NETLIST)
export SDC_FILE = $(TDF_SDC)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the macros have a single typical view, so both corners read it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(TDF_FLOW_DIR)/layer_rc.tcl

# outline, fixed at the base RTL freeze; the final revision and the 1.3 GHz grade take outline, rows, tracks
# and pins from the base floorplan database (the final revision its macro places too)
ifneq ($(TDF_FLOORPLAN_DEF),)
export FLOORPLAN_DEF = $(TDF_FLOORPLAN_DEF)
else
export DIE_AREA = 0 0 368.123 186.222
export CORE_AREA = 2.16 2.16 365.958 183.87
export FOOTPRINT_TCL = $(TDF_FLOW_DIR)/pin_placement.tcl
endif

# the compact derivative's own outline, the derivative chip's slot of about 3:2 at 80% of the base area, with
# the base's rows in height and 5,360 sites in width
ifeq ($(FLOW_VARIANT),compact)
export DIE_AREA = 0 0 293.765 186.222
export CORE_AREA = 2.16 2.16 291.6 183.87
endif

# floorplan
export POST_FLOORPLAN_TCL = $(TDF_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TDF_FLOW_DIR)/macro_placement.tcl
# the 1.3 GHz grade has no lane logic tied to the control memory, so its value memories face the lanes in the middle
ifeq ($(FLOW_VARIANT),fast)
export NORTH_ROW = centered
endif
# the derivative's core is too narrow for every FIFO memory to stand under its own pins, and its north channels
# are sized by the pin faces that open into them
ifeq ($(FLOW_VARIANT),compact)
export FIFO_ROW = packed
export NORTH_CHANNELS = by_face
endif
export POST_MACRO_PLACE_TCL = $(TDF_FLOW_DIR)/check_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CHANNEL_MOUTH_DEPTH = 12
# the derivative's first global route overflowed on M2 at the flanks of its north channels' mouths, where the
# cells kept out of a mouth piled up across the wires fanning out of it (run compact-01)
ifeq ($(FLOW_VARIANT),compact)
export CHANNEL_MOUTH_DEPTH = 16
export CHANNEL_FLANK_WIDTH = 8
export CHANNEL_FLANK_DENSITY = 25
endif
export TAPCELL_TCL = $(TDF_FLOW_DIR)/tapcell.tcl
# the grade's rows are made anew over the core, since the base's rows are cut where the base's north macros stood
ifeq ($(FLOW_VARIANT),fast)
export TAPCELL_TCL = $(TDF_FLOW_DIR)/remake_rows.tcl
endif
export PDN_TCL = $(TDF_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TDF_FLOW_DIR)/check_floorplan_stage.tcl

# placement
export PLACE_DENSITY = 0.40
# the derivative's cells start at 34% of its rows, so at 0.40 the placer spreads them almost evenly over the
# core; at 0.60 they stay near their nets, which took 8% off the routed wire (run compact-04)
ifeq ($(FLOW_VARIANT),compact)
export PLACE_DENSITY = 0.60
endif
export POST_GLOBAL_PLACE_TCL = $(TDF_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TDF_FLOW_DIR)/check_place_stage.tcl

# the spare clusters of the final revision and the derivative go in after the scan chains are stitched, on a 30 um grid with more clusters
# wherever a point of the cell area is still over 20 um from one, which leaves room for legalization under 25 um
ifneq ($(filter $(FLOW_VARIANT),final compact),)
export POST_GLOBAL_PLACE_TCL = $(TDF_FLOW_DIR)/final_global_place.tcl
export SPARE_PITCH = 30
export SPARE_DISTANCE = 20
endif

# routing layers
export FASTROUTE_TCL = $(TDF_FLOW_DIR)/fastroute.tcl
export LOWER_LAYER_ADJUSTMENT = 0.15
export UPPER_LAYER_ADJUSTMENT = 0.10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
ifneq ($(filter $(FLOW_VARIANT),final compact),)
export PRE_GLOBAL_ROUTE_TCL = $(TDF_FLOW_DIR)/final_global_route.tcl
endif

# clock tree
export PRE_CTS_TCL = $(TDF_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TDF_FLOW_DIR)/cts_finish.tcl
# the chains of the grade and the derivative are stitched again by clock net once the tree is built, before the
# repairs
ifneq ($(filter $(FLOW_VARIANT),fast compact),)
export POST_CTS_TCL = $(TDF_FLOW_DIR)/fast_cts_finish.tcl
endif
export CTS_ARGS = -max_skew 25
export MACRO_CLOCK_LIFT = 1
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair
export SETUP_SLACK_MARGIN = 0
# detailed routing takes up to 8 ps of the repaired hold at the fast corner, and sign-off read the routed layouts
# up to 1.6 ps below the flow, so the repair aims 14 ps high to leave about 5 ps at sign-off
export HOLD_SLACK_MARGIN = 14
export SKIP_REPORT_METRICS = 1

# the grade and the derivative repair hold in steps of their own; on the clock tree at 6 ps, since the tree's skew grows once its
# wires are routed (run hold-01) and hold is repaired again there, and on global routes at 12 ps, since detailed
# routing took at most 3.2 ps from ends held at the margin (run corr-02)
ifneq ($(filter $(FLOW_VARIANT),fast compact),)
export CTS_HOLD_SLACK_MARGIN = 6
export HOLD_SLACK_MARGIN = 12
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TDF_FLOW_DIR)/fast_global_route.tcl
endif

# post-route repair of the grade and the derivative, on the flow's extracted wires; sign-off read setup at SS at least 4.5 ps above
# the flow (run corr-02) and hold at FF up to 3.1 ps below it (run fast-10), so 8 ps each keep the grade's
# 11.1 ps of setup and 3 ps of hold
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN = 8

# detailed route, bounded so that a route that does not close still leaves a database
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 5 -droute_time_limit 3000 -verbose 1
