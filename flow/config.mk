# DESIGN
export DESIGN_NAME     = lamoni_chip
export DESIGN_NICKNAME = lamoni
export PLATFORM        = ihp-sg13g2
export FLOW_DIR        = $(abspath $(dir $(DESIGN_CONFIG)))

# The netlist and SDC come from the project's own synthesis step, which copies
# them into RESULTS_DIR as 1_2_yosys.v and 1_2_yosys.sdc before the flow starts.
export VERILOG_FILES   = $(LAMONI_NETLIST)
export SDC_FILE        = $(FLOW_DIR)/constraints/func.sdc
export LAMONI_SDC      = $(SDC_FILE)

# KIT VIEWS
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_2P  = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_1P  = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(SRAM_2P).lef \
                         $(KIT_REF)/sg13g2_sram/lef/$(SRAM_1P).lef
export ADDITIONAL_SLOW_LIBS = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export ADDITIONAL_GDS  = $(KIT_REF)/sg13g2_sram/gds/$(SRAM_2P).gds \
                         $(KIT_REF)/sg13g2_sram/gds/$(SRAM_1P).gds
export CORNERS         = slow fast

# FLOORPLAN
# The outline is fixed: the 3,325 um square die of the first floorplan of the
# frozen RTL, whose core held its cells and SRAMs at 53%. The core's corners
# lie on the site and row grid.
export DIE_AREA        = 0 0 3325 3325
export CORE_AREA       = 360.48 359.1 2964.96 2963.52
export CORE_UTILIZATION_TARGET = 53
export PAD_RING_DEPTH  = 180
export PAD_RING_OFFSET = 140
export CORE_RING_GAP   = 40
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 70
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/padring.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export MACRO_HALO          = 20
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
# A band of 150 um drew header units behind the SRAMs, and their wires
# crowded the ring's openings at global route.
export PERIPHERY_BAND      = 90
export MIN_OPENING         = 60
export OPENING_CHANNEL     = 60
export TABLE_SETBACK       = 500
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pad_straps.tcl
export PAD_STRAP_WIDTH     = 10
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export DONT_BUFFER_PORTS   = 1
export REMOVE_ABC_BUFFERS  = 1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/metal_revision.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS         = 32

# REPORTS
export SKIP_REPORT_METRICS = 1
