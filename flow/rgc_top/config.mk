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
export SDC_FILE = $(PROJECT_DIR)/constraints/rgc_top.sdc
export FLOW_SDC = $(SDC_FILE)

# Hardened lanes and master SRAMs
# LANE_VIEWS holds the lane's abstract and its Liberty view at each corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_VIEWS)/rgc_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/rgc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/rgc_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/rgc_lane_typ.lib
export CORNERS = slow fast

# Floorplan
# Two lanes of 1,520 um with 40 um margins and a 40 um channel set the width, and two lanes of 900 um
# with 40 um margins and the 440 um band the height. The north and south margins hold the supply
# buses, and the core reaches just into them so that its rows, 3.78 um apart from the die edge,
# cover the lanes.
export DIE_AREA = 0 0 3160 2320
export CORE_AREA = 0 37.8 3160 2283.12
export MAKE_TRACKS = $(SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Scan swap
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1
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

# Clock tree
# Repair after the tree runs in the trunk script, once the trunk has its rule and the SDC has been
# read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1
