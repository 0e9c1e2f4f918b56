# fal_top on OpenROAD-flow-scripts. PROJECT_ROOT and the partition's views come from the make include.

export DESIGN_NAME = fal_top
export DESIGN_NICKNAME = fal_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/fal_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/fal_top_func.sdc

# Views
export FAL_SITE_LEF ?= $(PROJECT_ROOT)/build/fal_site/views/fal_site.lef
export FAL_SITE_LIB_SLOW ?= $(PROJECT_ROOT)/build/fal_site/views/fal_site_slow.lib
export FAL_SITE_LIB_TYP ?= $(PROJECT_ROOT)/build/fal_site/views/fal_site_typ.lib
export FAL_SITE_LIB_FAST ?= $(PROJECT_ROOT)/build/fal_site/views/fal_site_fast.lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef

export ADDITIONAL_LEFS = $(SRAM_LEF) $(FAL_SITE_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(FAL_SITE_LIB_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(FAL_SITE_LIB_FAST)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(FAL_SITE_LIB_TYP)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The outline follows the partition and SRAM abstracts (outline.tcl): four
# partitions and three channels wide, and the south band, a partition, the
# logic band and an SRAM tall.
export FLOORPLAN_CHANNEL = 29.76
export FLOORPLAN_SOUTH_BAND = 79.38
export FLOORPLAN_LOGIC_BAND = 170.10
export FLOORPLAN_SRAM_SPACING = 20.16
export FLOORPLAN_MARGIN_X = 20.16
export FLOORPLAN_MARGIN_Y = 18.90
OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(FAL_SITE_LEF) $(SRAM_LEF) \
    $(FLOORPLAN_CHANNEL) $(FLOORPLAN_SOUTH_BAND) $(FLOORPLAN_LOGIC_BAND) $(FLOORPLAN_MARGIN_X) $(FLOORPLAN_MARGIN_Y))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl

# Macros and pins
# Keep-outs are drawn by macros.tcl, so the macro placer adds no halos of its own.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan
# Chains 0 to 15 pass through the partitions. The top's own flops form one
# chain for each site clock and two for the fabric clock.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export FAL_SCAN_SWAP = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export FAL_SCAN_STITCH = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export FAL_SCAN_CHAINS = site0_clk {16} site1_clk {17} site2_clk {18} site3_clk {19} fab_clk {20 21}

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PLACE_DENSITY = 0.40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree
# clock_trunks.tcl places the trunks from the clock muxes to the partitions'
# pins and the roots of the top's own branches, and the tree builder then
# builds only the trees below those roots. The IHP Liberty allows a fanout of
# 8, clock nets included.
export FAL_TRUNK_CELL = sg13g2_buf_8
export FAL_TRUNK_STEP = 500
export FAL_PAD_CELL = sg13g2_buf_1
# the late derate of the constraints
export FAL_LATE_DERATE = 1.05
# The make include runs the trunk script through a hook of its own, which also
# keeps the trunk nets on the upper layers.
export FAL_TRUNK_SCRIPT = $(TOP_FLOW_DIR)/clock_trunks.tcl
export PRE_CTS_TCL = $(FAL_TRUNK_SCRIPT)
export CTS_ARGS = -sink_clustering_size 8 \
    -clk_nets {site0_port_clock site1_port_clock site2_port_clock site3_port_clock fabric_top_clock}
export SKIP_CTS_REPAIR_TIMING = 1
export FAL_TOP_SDC = $(PROJECT_ROOT)/constraints/fal_top_func.sdc
export FAL_TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/fal_top_shift.sdc
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl

# Timing repair
# Hold into the SRAM pins needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Sign-off scales wire capacitance by 1.12 at slow, and repair sees the nominal model, so it keeps
# 12% below each capacitance limit (an SRAM output's 64 fF was exceeded by 73.92 fF without it).
export CAP_MARGIN = 12
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
# Decap cells break rule M1.b after routing, so the fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# GDS
export FAL_SITE_GDS ?= $(PROJECT_ROOT)/build/fal_site/views/fal_site.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(FAL_SITE_GDS)
