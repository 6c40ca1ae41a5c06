# rgc_lane layout settings, by stage of the flow
export DESIGN_NAME = rgc_lane
export DESIGN_NICKNAME = rgc_lane
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SCRIPTS = $(PROJECT_DIR)/flow/scripts
export LANE_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Netlist and constraints
# The netlist comes from the project's own synthesis step. FLOW_SDC is read again after the clock
# tree, when the flow has already dropped SDC_FILE.
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/rgc_lane.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LANE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(LANE_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib

# Floorplan
# The outline is 1,520 um wide: two SRAMs of 702.83 um flush with the core's west and east edges
# leave a gap of 104.5 um between them. The height gives 52% utilization, counted as the cells
# after the scan swap plus the four SRAMs over the core: the first synthesis of the lane placed
# 641,400 um2 of them, which needs 1,233,500 um2 of core, or 216 rows of 3.78 um on a core
# 1,510.56 um wide. One row of margin lies below the core and one above it.
export DIE_AREA = 0 0 1520 824.04
export CORE_AREA = 4.8 3.78 1515.36 820.26
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan swap
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1
export SCAN_ENABLE_PORT = scan_en

# Macro placement
# The strip between the SRAM rows holds the far row's read registers. The halo keeps cells off
# the SRAM edges and leaves room to reach their Metal2 pins.
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/lane_macros.tcl
export LANE_STRIP_UM = 100
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(SCRIPTS)/macro_rows.tcl

# Power grid
# TopMetal1 straps, 4 um wide, are the supply pins. VDD centres lie at 19 um plus multiples of
# 78 um from the west die edge and VSS centres 39 um after each. With a 1,520 um outline the
# pattern is its own mirror image (1520 - 19 = 19 + 19 x 78), and 1,520 um plus a 40 um channel is
# 20 pitches, so lanes placed side by side, mirrored or not, share one 78 um TopMetal2 grid.
export PDN_TCL = $(SCRIPTS)/lane_grid.tcl
export LANE_STRAP_WIDTH = 4.0
export LANE_STRAP_PITCH = 78.0
export LANE_STRAP_OFFSET = 19.0
export POST_PDN_TCL = $(SCRIPTS)/supply_check.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BAND_UM = 15.12
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/lane_pins.tcl
export LANE_PIN_PITCH = 0.96
export LANE_PIN_CORNER_UM = 20.48
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_checks.tcl

# Transition repair
# The flow's wire estimates carry no coupling, and the crosstalk check's late copies take it at
# twice its value, which makes a long net's edge up to 1.6 times the estimate at the top. So the
# repairs before routing keep 40% of the constraints' transition limit in hand (doc/flow.rst).
export SLEW_MARGIN = 40

# Clock tree
# Repair after the tree runs in POST_CTS_TCL, once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
# The tree builder trades skew for slack unless bounded. Registers at the ports must stay close to
# the mean clock arrival that the port budgets count from, so skew is held to 0.2 ns. Leaves drive
# eight sinks at most, the kit's fanout limit.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export HOLD_SLACK_MARGIN = 0.1
# Repair after the tree keeps 0.5 ns of setup in hand: sign-off's extraction has read long paths
# up to 0.35 ns slower than the flow's own, and the lane's timing view turns the worst internal
# path into the clock pin's minimum period at the top.
export SETUP_SLACK_MARGIN = 0.5

# Global and detailed routing
# The repair after global routing estimates each corner as sign-off extracts it. Antenna repair
# runs after global routing and again after detailed routing, each until clean.
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/lane_pre_route.tcl
# Data nets over 400 um, and nets over 100 um on paths with less than 0.3 ns of setup slack, are
# routed at twice the minimum spacing (flow/scripts/signal_spacing.tcl).
export SIGNAL_SPACING_UM = 400
export SIGNAL_SPACING_CRITICAL_UM = 100
export SIGNAL_SPACING_SLACK = 0.3
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b beside some neighbours.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
