# Layout settings

# Design
export DESIGN_NAME = bonham_mpd
export PLATFORM = ihp-sg13g2
export SITE = CoreSite
export SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist

# Views: the kit's cells as the flow's platform and sign-off read them, and the kit's SRAM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners
export CORNERS = slow fast

# Floorplan
export CORE_UTILIZATION = 62
export CORE_UTILIZATION_TOLERANCE = 1
export CORE_ASPECT_RATIO = 3
# Core outline frozen at RTL freeze, where the netlist filled it to 61.94%. Changes to the RTL after the freeze may
# fill it to the ceiling, below the 65.8% that the routed layout of the freeze held with its buffers.
export CORE_WIDTH = 1052.64
export CORE_HEIGHT = 3156.30
export CORE_UTILIZATION_CEILING = 65
export CORE_MARGIN_X = 4.8
export CORE_MARGIN_Y = 7.56
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Macros
export MACRO_ORIENTATIONS = R0 MX MY R180
export MACRO_KEEPOUT_X = 20
export MACRO_KEEPOUT_Y = 7.56
export MACRO_BACK_GAP = 7.56
export MACRO_SIDE_GAP = 9.6
export CENTRAL_CHANNEL = 200
export PIN_CHANNEL = 40

# Pins
export PIN_LAYER_SIDES = Metal3
export PIN_LAYER_EDGES = Metal2
export PIN_PITCH_SIDES = 0.84
export PIN_PITCH_EDGES = 1.92

# Port registers: how far from the west or east edge the registers behind the side pins may reach, and the gap at the edge
export PORT_REGISTER_DEPTH = 100
export PORT_REGISTER_INSET = 9.6

# Capture registers: how many rows beyond an SRAM's keep-out, on its pin edge, hold the registers of its read data,
# and how far from its pin each may lie, the width of the pin channel
export CAPTURE_REGISTER_ROWS = 3
export CAPTURE_REGISTER_REACH = 40

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 16
export SCAN_DOMAINS = core_clk hclk
export SCAN_BAND_HEIGHT = 30.24
export SCAN_SYNC_FIRST_STAGE = *stage1*
export CLOCK_GATE_MASTER = sg13g2_slgcp_1
export TEST_MODE_PORT = test_mode
export RESET_BYPASS_MASTER = sg13g2_mux2_1

# Power grid
export GRID_RAIL_WIDTH = 0.44
export GRID_STRAP_LAYER = Metal5
export GRID_STRAP_WIDTH = 2.2
export GRID_STRAP_PITCH = 37.8
export GRID_TOP_LAYER = TopMetal1
export GRID_TOP_WIDTH = 2.2
export GRID_TOP_PITCH = 75.6

# Port buffers
export PORT_BUFFER_CELL = sg13g2_buf_2

# Placement
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_FANOUT = 8
export CTS_MAX_SKEW = 0.3

# Clock report limits, and each SRAM clock against its capture registers
export CLOCK_INSERTION_LIMIT = 3.0
export CLOCK_SKEW_LIMIT = 0.6
export SRAM_CLOCK_LATE_LIMIT = 0.1
export SRAM_CLOCK_EARLY_LIMIT = 0.3

# Sizes that the clock tree step may give the buffer at each SRAM's clock pin
export SRAM_CLOCK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Global route: capacity kept back by layer
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.2 Metal3 0.3 Metal4 0.2 Metal5 0.3

# Antennas
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10

# Fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Extraction: capacitance of the kit's nominal rules at each corner
export CORNER_CAPACITANCE_SCALE = slow 1.12 typ 1.00 fast 0.88

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.1
# After routing, hold is aimed 50 ps clear, since the routed repair extracts nominal wires at the fast corner
export ROUTED_HOLD_SLACK_MARGIN = 0.05
