# Settings of the top level

# Clocks
CLOCK_PORTS := clk_sample clk_reg

# Floorplan
DIE_SIZE            :=
MAX_ROUTING_LAYER   := TopMetal2
MACRO_HALO          := 2.0
# Keep the first row's NWell off the memories' NWell along their top and bottom edges (rule NW.b1)
MACRO_HALO_Y         := 4.0
SLICE_MASTER        := acq_slice
SRAM_EDGE_CLEARANCE := 20
SEGMENT_SRAM_SLICES := 1 2
# North band: the cells outside the south band's crossbar at a placed utilization of at most
# BAND_UTILIZATION, with the repair, tie and spare cells that placement adds as a share of the
# synthesized cells (18% in release 1.0), and the nets that cross each kind of vertical cut line
# of the band at placement
SOUTH_BAND_CELLS    := u_crossbar.*
REPAIR_ALLOWANCE    := 18
BAND_UTILIZATION    := 65
BAND_CROSSINGS      := channel:1403 memory:1176 register:355
PINS_SOUTH_CENTRE   := clk_sample rst_sample_n
PINS_NORTH          := trig_valid trig_position* trig_timestamp* rd_valid rd_last rd_ready rd_data*
PINS_WEST           := clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
PINS_EAST           := scan_en test_mode scan_in* scan_out*
# Pin places of release 1.1, which every later layout keeps
PIN_PLACES          := flow/polecat_acq_pins.txt

# Clock gates of release 1.0, with their count, whose test input stays on test_mode: the
# configuration copy and every shadow register. Every other gate takes scan_en.
TEST_MODE_GATES := u_config.u_cfg_sample.u_copy_gate.u_cell:1 u_config.u_reg_block.*.u_gate.u_cell:64

# Spare cell groups of six, as in release 1.1
SPARE_GROUPS := 139

# Power grid
PDN_STRAP_PITCH := 75.6

# Scan
SCAN_CHAINS  := clk_sample:16 clk_sample:17 clk_sample:18 clk_reg:19
SCAN_EXCLUDE := u_reset_dist.*

# Picture
IMAGE_WIDTH := 960
