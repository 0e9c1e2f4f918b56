# fal_site on OpenROAD-flow-scripts. PROJECT_ROOT and FAL_SITE_* come from the make include.

export DESIGN_NAME = fal_site
export DESIGN_NICKNAME = fal_site
export PLATFORM = ihp-sg13g2

FAL_SITE_FLOW = $(PROJECT_ROOT)/flow/fal_site
FAL_COMMON_FLOW = $(PROJECT_ROOT)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_SINGLE = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_DUAL = RM_IHPSG13_2P_256x32_c2_bm_bist

# sources and netlist
export VERILOG_FILES = $(FAL_SITE_RTL)
export SYNTH_NETLIST_FILES = $(FAL_SITE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/fal_site_func.sdc

# views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_SINGLE).lef $(SRAM_DIR)/lef/$(SRAM_DUAL).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_SINGLE).gds $(SRAM_DIR)/gds/$(SRAM_DUAL).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SINGLE)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DUAL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SINGLE)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DUAL)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_SINGLE)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_DUAL)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# Outline from the synthesized area (size.tcl), derived as in the specification's floorplan section.
export FAL_UTILISATION = 0.53
export FAL_ASPECT = 1.6
export FAL_SCAN_GROWTH_UM2 = 14.52
# Repair, clock tree and hold buffers added 11.4 % to the synthesized cells with scan on the routed
# partition (435,055 um2 against 390,550 um2), so the routed outline lands at 53 %.
export FAL_REPAIR_GROWTH = 0.114
export FAL_FLOP_MASTERS = sg13g2_*df*
-include $(FAL_SITE_SIZE_MK)
export POST_FLOORPLAN_TCL = $(FAL_SITE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(FAL_SITE_FLOW)/pins.tcl
export MAKE_TRACKS = $(FAL_SITE_FLOW)/tracks.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export FAL_PIN_LAYER = $(IO_PLACER_V)
export FAL_FABRIC_COLUMN = 180

# macros
export MACRO_PLACEMENT_TCL = $(FAL_SITE_FLOW)/macros.tcl
export FAL_MACRO_HALO = 10
export MACRO_PLACE_HALO = $(FAL_MACRO_HALO) $(FAL_MACRO_HALO)
export FAL_BANK0_INST = *bank*0*
export FAL_BANK1_INST = *bank*1*
# Bank 1 sits against the south edge (no band under it). The input stage, chain map and
# attribution share the band between the banks with the bank registers, so the dirty flag and
# drain logic stays in one band instead of crossing the narrow columns beside bank 1.
export FAL_BAND_SHARES = 0.0 0.55
# Bank 1 stands two rows off the south edge, inside its keep-out, so no cell row fits under it.
# The site pins lie under the bank, and their wires run along that strip to the columns beside
# it: with the die margin alone (one gcell row) global routing overflowed there.
export FAL_BANK1_CHANNEL = 7.56
export TAPCELL_TCL = $(FAL_SITE_FLOW)/rows.tcl

# power grid
export PDN_TCL = $(FAL_SITE_FLOW)/pdn.tcl

# scan
export FAL_SCAN_SWAP = $(FAL_COMMON_FLOW)/scan_swap.tcl
export FAL_SCAN_STITCH = $(FAL_COMMON_FLOW)/scan_stitch.tcl
export FAL_SCAN_CHAINS = site_clk {0 1 2} fab_clk {3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FAL_SITE_FLOW)/stitch.tcl

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60

# clock tree
# The IHP Liberty allows a fanout of 8, clock nets included. The tree keeps 0.3 ns of the
# domain's 0.6 ns skew, leaving the rest to routing and to the top's trunk.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FAL_SITE_SDC = $(SDC_FILE)
export FAL_SITE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/fal_site_shift.sdc
export FAL_SITE_CAPTURE_SDC = $(PROJECT_ROOT)/constraints/fal_site_capture.sdc
export POST_CTS_TCL = $(FAL_SITE_FLOW)/cts.tcl
export FAL_CLOCK_DELAY_CELL = sg13g2_buf_4

# timing repair
# Hold into the SRAM pins needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# routing
export FASTROUTE_TCL = $(FAL_SITE_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FAL_SITE_FLOW)/global_route.tcl
# Decap cells break rule M1.b after routing, so the fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
