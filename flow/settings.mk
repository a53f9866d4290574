# Flow settings

DESIGN            = petrolia_dfs
NUM_THREADS      ?= 8

# Kit
PDK_ROOT         ?= /opt/pdk
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR      = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR          = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS       = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_CORNER       = ss_100C_1v60
FAST_CORNER       = ff_n40C_1v95
TYPICAL_CORNER    = tt_025C_1v80

# Synthesis
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
CORDIC_ITERATIONS ?= 10

# Constraints
FUNC_SDC          = constraints/func.sdc
SHIFT_SDC         = constraints/shift.sdc
# The flow repairs toward the ECO period, so that the 80 MHz revision needs few changes.
CLK_DFS_TARGET   ?= 12.5

# Floorplan
# The outline of RTL freeze: the die that a utilization of 45% at a ratio of 1.6 gave the frozen RTL
DIE_WIDTH         = 2861.52
DIE_HEIGHT        = 1788.45
CORE_MARGIN       = 10
MACRO_CHANNEL     = 25
MACRO_SPACING     = 60
MACRO_TOP_GRID    = 6.9
MACRO_TOP_OFFSET  = 0.8
PIN_MARGIN        = 20
# Depth of the rows beside SRAM inputs that face the core's edge (um)
MACRO_POCKET_DEPTH = 14

# Power grid
RAIL_WIDTH        = 0.48
STRAP4_WIDTH      = 1.6
STRAP4_PITCH      = 27.14
STRAP5_WIDTH      = 3.2
STRAP5_PITCH      = 27.2

# Placement
PLACE_DENSITY    ?= 0.60
SCAN_CHAINS       = 8
SETUP_MARGIN     ?= 0.0
# Setup margin of the repairs after the clock tree, on placement parasitics (ns), kept for the ECO revision's
# 12.5 ns
CTS_SETUP_MARGIN ?= 0.3
REPAIR_TNS       ?= 20

# Clock tree: leaves of at most a size and span (um), an H-tree of quarters the given levels deep, and a
# balance at the slow corner to a tolerance (s); SRAMs 0.3 ns ahead of the register mean, port registers
# within 0.4 ns of it
CTS_LEAF_SIZE         ?= 28
CTS_LEAF_SPAN         ?= 260
CTS_TREE_DEPTH        ?= 3
CTS_BALANCE_ROUNDS    ?= 4
CTS_BALANCE_TOLERANCE ?= 0.15e-9
MACRO_CLOCK_OFFSET    ?= -0.3e-9
PORT_LEAF_LIMIT       ?= 0.4e-9
# Clock gate pins over this slew at the typical corner on placement parasitics get a buffer beside them (ns)
CTS_GATE_SLEW         ?= 0.1
# Clock gates whose output is over this slew at the typical corner on placement parasitics drive their
# leaves through a buffer beside them (ns)
CTS_GATE_OUTPUT_SLEW  ?= 0.3
CLOCK_SLEW_LIMIT      ?= 0.15

# Routing layers
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met5
