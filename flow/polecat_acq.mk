# Settings of the top level

# Clocks
CLOCK_PORTS := clk_sample clk_reg

# Floorplan
DIE_ASPECT_RATIO    := 2.0
DIE_SIZE            :=
MAX_ROUTING_LAYER   := TopMetal2
MACRO_HALO          := 2.0
# Keep the first row's NWell off the memories' NWell along their top and bottom edges (rule NW.b1)
MACRO_HALO_Y         := 4.0
SLICE_MASTER        := acq_slice
SOUTH_BAND          := 100
SLICE_CHANNEL       := 40
SLICE_SIDE          := 40
SRAM_EDGE_CLEARANCE := 20
SEGMENT_SRAM_SLICES := 1 2
REGISTER_BLOCK      := u_config.u_reg_block.*
PINS_SOUTH_CENTRE   := clk_sample rst_sample_n
PINS_NORTH          := trig_valid trig_position* trig_timestamp* rd_valid rd_last rd_ready rd_data*
PINS_WEST           := clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
PINS_EAST           := scan_en test_mode scan_in* scan_out*

# Power grid
PDN_STRAP_PITCH := 75.6

# Scan
SCAN_CHAINS  := clk_sample:16 clk_sample:17 clk_sample:18 clk_reg:19
SCAN_EXCLUDE := u_reset_dist.*

# Picture
IMAGE_WIDTH := 960
