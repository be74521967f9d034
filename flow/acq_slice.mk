# Settings of the channel slice

# Clocks
CLOCK_PORTS := clk_sample

# Floorplan
# Placed utilization aimed at. The outline also holds the repair buffers and tie cells that
# placement adds, as a share of the synthesized cell area (11% at the first placement).
CORE_UTILIZATION     := 62
REPAIR_ALLOWANCE     := 11
# Release 1.1's outline, held so that the four slices keep their places and the top its die and
# pins. With DIE_SIZE empty, flow/outline_slice.tcl derives the outline from the netlist instead.
DIE_SIZE             := 714.72 926.10
MAX_ROUTING_LAYER    := Metal5
MACRO_HALO           := 2.0
# Keep the first row's NWell off the memories' NWell along their top and bottom edges (rule NW.b1)
MACRO_HALO_Y         := 4.0
SRAM_PIN_CHANNEL     := 40
SRAM_PAIR_GAP        := 11.34
SRAM_EDGE_CLEARANCE  := 60
SRAM_CHANNEL_DENSITY := 60
PIN_PITCH            := 0.48
PIN_EDGE_GAP         := 10
# Nets that pass the memory column, counted across the lower pair at the first placement of
# this outline, and the share of the router's adjusted capacity that they may take
EAST_CROSSINGS       := 565
EAST_CROSSING_FILL   := 100
PINS_SOUTH := smp_data* smp_valid
PINS_NORTH := cfg_valid cfg_addr* cfg_data* ctl_* tu_valid tu_hits* tu_first_* tu_second_* tu_last_* \
              ring_* rdo_* rst_n scan_en test_mode scan_in* scan_out*

# Clock gates of release 1.0, with their count, whose test input stays on test_mode. Every other
# gate takes scan_en.
TEST_MODE_GATES := g_unit*.u_unit.u_gate.u_cell:5

# Spare cell groups of six, as in release 1.1
SPARE_GROUPS := 44

# Power grid
PDN_STRAP_PITCH := 75.6

# Scan
SCAN_CHAINS  := clk_sample:0 clk_sample:1 clk_sample:2 clk_sample:3
SCAN_EXCLUDE :=

# Picture
IMAGE_WIDTH := 480
