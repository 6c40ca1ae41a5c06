# rgc_top layout settings, by stage of the flow
export DESIGN_NAME = rgc_top
export DESIGN_NICKNAME = rgc_top
export PLATFORM = ihp-sg13g2

TOP_SCRIPTS = $(PROJECT_DIR)/flow/rgc_top
SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
# The netlist comes from the project's own synthesis step, with the lanes as black boxes. FLOW_SDC
# is read again after the clock tree, when the flow has already dropped SDC_FILE.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/rgc_top_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Hardened lanes and master SRAMs
# LANE_VIEWS holds the lane's abstract and its Liberty view at each corner, LANE_FLOW_LEF the
# abstract as the layout reads it (see flow/top.mk), and LANE_MERGE_GDS the lane's layout with the
# kit's cells left to the kit's own files.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_FLOW_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(LANE_MERGE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/rgc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/rgc_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/rgc_lane_typ.lib
export CORNERS = slow fast

# Floorplan
# Two lanes of 1,520 um with 40 um margins and a 40 um channel set the width, so the lane origins
# lie 1,560 um (20 strap pitches) apart. The band between the lane rows starts at 52%: after the
# floorplan's tie cells and the scan swap, the top's first synthesis with the lane's own outline
# placed 439,870 um2 of cells, which with the four master SRAMs (385,070 um2) need 1,586,400 um2,
# or a band 502 um high across 3,160 um. With lanes of 824.04 um and 40 um margins the die is
# 2,230.2 um high, which is 590 rows of 3.78 um, so that the core, whose rows lie on that grid from
# the die's south edge, ends 37.8 um inside both the north and the south edge. It thus covers the
# lanes, and the TopMetal2 straps that the grid generator lays in it cover every lane strap. The
# north and south margins hold the supply buses.
export DIE_AREA = 0 0 3160 2230.2
export CORE_AREA = 0 37.8 3160 2192.4
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
# Signals stop at TopMetal1. TopMetal2 carries the supply straps, which are wider than 5 um, and
# a signal wire beside one would need 5 um of space that the router does not know of.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan swap
# The floorplan's repair runs before the swap and can size a flop up, so both drive strengths
# have their scan twin.
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en

# Macros, pins and rows
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(TOP_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/taps.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_checks.tcl

# Transition repair
# The flow's wire estimates carry no coupling, and the crosstalk check's late copies take it at
# twice its value, which makes a long net's edge up to 1.6 times the estimate at the top. So the
# repairs before routing keep 40% of the constraints' transition limit in hand (doc/flow.rst).
export SLEW_MARGIN = 40

# Scan chains
# Chains 0 to 7 run through the lanes and are wired in the RTL. The top's own flops form chains 8
# to 10 on clk and chain 11 on reg_clk, stitched after the first global placement. Each
# synchronizer's first stage is stitched right before its second. The repair after placement
# gives scan_en its buffer tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_DOMAINS = clk {8 9 10} reg_clk {11}
export SCAN_SYNC_FIRST = *sync.meta* *_reset.meta*
export SCAN_BAND_UM = 15.12

# Clock tree
# The tree builder takes each lane's insertion delay from the max_clock_tree_path of its timing
# view, so the lane clock pins are reached that much earlier than the top's registers. Skew is
# bounded, since the tree builder otherwise trades it for slack, and registers at the ports must
# stay near the mean arrival that the port budgets count from. Leaves drive eight sinks at most,
# the kit's fanout limit. The trunk's rule is the trunk script's own. The tree is built from the
# stronger buffers and inverters only: with every size allowed it took 13 buf_1, 11 buf_2, 19 inv_1
# and 69 inv_2, and under the crosstalk check such a cell's delay read 0.24 to 0.35 ns late against
# 0.13 to 0.20 ns early, which setup and hold lose wherever launch and capture clocks have parted.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none \
                  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"

# Repair after the tree runs in the trunk script, once the trunk has its rule and the SDC has been
# read again. It leaves 0.9 ns of setup in hand: under the crosstalk check the longest logic path
# (the LMS step from MU through the dither adders and the delta shifters, 35 cells) read 1.2 ns
# slower than with its coupling grounded (run crosstalk-r2), and the ECO stage closes the rest
# against the check's parasitics.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export SETUP_SLACK_MARGIN = 0.9
# Hold is repaired to 0.15 ns, so that sign-off reads about 0.1 ns and the ECO stage (flow/eco.mk)
# has nothing to do at the top: its reroute can take a trunk net back to the default width at a
# pin, which the trunk script then cannot always widen again.
export HOLD_SLACK_MARGIN = 0.15

# Global and detailed routing
# The hook before global routing places the lane input diodes and sets the router's capacity.
# Antenna repair runs after global routing and again after detailed routing, each until clean,
# and the hook after global routing repairs once more with a margin under the kit's ratio.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_route.tcl
# Data nets over 800 um, and nets over 100 um on paths with less than 0.3 ns of setup slack, are
# routed at twice the minimum spacing (flow/scripts/signal_spacing.tcl).
export SIGNAL_SPACING_UM = 800
export SIGNAL_SPACING_CRITICAL_UM = 100
export SIGNAL_SPACING_SLACK = 0.3
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/antenna_margin.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The hook after detailed routing takes the clock trunk to its rule's width down to the pins.
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/trunk_taper.tcl

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b beside some neighbours.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
