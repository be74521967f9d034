# Flow settings shared by both levels

# Kit, with the platform's technology, cells and Liberty that sign-off reads, and the kit's memory
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_MASTER  := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEF     := $(KIT)/sg13g2_sram/lef/$(SRAM_MASTER).lef

CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SRAM_LIB_TYP  := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
CORNERS       := slow typ fast

# Constraints, which read the long-life grade, the sample grade's design description and the
# sign-off helper
GRADE_SDC     := build/grade/grade.sdc
SDC_READ_DIRS := /opt/signoff build/grade constraints designs

# Synthesis
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* \
                  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Die and bands. The slice's outline makes room for the top's north band of NORTH_BAND, so that
# four slices side by side give a 2:1 die that holds it.
DIE_ASPECT_RATIO := 2.0
SOUTH_BAND       := 100
NORTH_BAND       := 500
SLICE_CHANNEL    := 40
SLICE_SIDE       := 40

# Floorplan, where each level sets what it uses
CORE_UTILIZATION     :=
DIE_SIZE             :=
SRAM_PIN_CHANNEL     :=
SRAM_PAIR_GAP        :=
SRAM_EDGE_CLEARANCE  :=
SRAM_CHANNEL_DENSITY :=
REPAIR_ALLOWANCE     :=
PIN_PITCH            :=
PIN_EDGE_GAP         :=
SLICE_MASTER         :=
SEGMENT_SRAM_SLICES  :=
SOUTH_BAND_CELLS     :=
BAND_UTILIZATION     :=
BAND_CROSSINGS       :=
PINS_SOUTH           :=
PINS_SOUTH_CENTRE    :=
PINS_NORTH           :=
PINS_WEST            :=
PINS_EAST            :=
EAST_CROSSINGS       :=
EAST_CROSSING_FILL   :=
CORE_MARGIN          := 3.78
MIN_ROUTING_LAYER    := Metal2
PIN_LAYERS_HORIZONTAL := Metal3 Metal5
PIN_LAYERS_VERTICAL  := Metal2 Metal4

# Scan
SCAN_CELL_MAP := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_OUT_BUFFER := sg13g2_buf_2
SCAN_RING       := 25

# Placement
PLACE_DENSITY  := 0.70
DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
                  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*

# Spare cells, a group in each of the squares of the grid that hold the most logic, SPARE_GROUPS
# of them at each level
SPARE_CELLS    := sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_dfrbp_1
SPARE_TIE      := sg13g2_tielo
SPARE_PITCH    := 100

# Floorplan check
PLACED_UTILIZATION_TOLERANCE := 3
DIE_AREA_MAX                 := 7000000
SCAN_ENABLE_FANOUT_MAX       := 16

# Repair margins after placement. Sign-off times the slow corner with the maximum wire RC, about
# 11 % above the extraction rules of the flow, so setup and slew keep that much in hand.
SETUP_MARGIN := 0.15
SLEW_MARGIN  := 15

# Clock tree, with the trunk rule of the grade and the extra hold margin into the memories
GRADE_TCL        := build/grade/grade.tcl
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW     := 0.15
CTS_SINK_SLEW    := 0.25
CTS_ARGS         :=
HOLD_MARGIN      := 0.1
HOLD_CELLS       := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Clock gates, each given one buffer of its own where the tree builder leaves it registers
CLOCK_GATE_CELL   := sg13g2_slgcp_1
CLOCK_GATE_BUFFER := sg13g2_buf_4

# Routing
ROUTE_ADJUSTMENTS := Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15 TopMetal2:0.15
ANTENNA_CELL      := sg13g2_antennanp
ANTENNA_MARGIN    := 10
EXTRACTION_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# Wire capacitance of each timing corner, on the one extraction that the kit's rules give, as
# sign-off scales it
WIRE_CAP_SCALE := slow:1.12 typ:1.0 fast:0.88

# Final, with plain fill cells alone since the decap cells break rule M1.b
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
CELL_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS   := $(KIT)/sg13g2_sram/gds/$(SRAM_MASTER).gds
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
