# Elbaite-PTM top-level settings
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk
# The lane views: the routed lane's, or the early ones that FLOW_LANE_VIEWS names
LANE_OUT = $(or $(FLOW_LANE_VIEWS),$(FLOW_OUT)/ptm_lane)
SRAM_DIR = $(PLATFORM_DIR)

export DESIGN_NAME = ptm
export PLATFORM = asap7
# The lane sources are read for its ports only; the lane itself is a black box here
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ptm_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_OUT)/ptm_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS) $(LANE_OUT)/ptm_lane_SS.lib
export MACRO_FAST_LIBS = $(ADDITIONAL_LIBS) $(LANE_OUT)/ptm_lane_FF.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CORNER = WC
# LVT first gives the flops and the clock buffers; RVT lets ABC downsize gates off the critical path, SLVT only where the target needs it
export ASAP7_USE_VT = LVT RVT SLVT
# The stock full and half adder cells make slow ripple carries; leave carries to the Kogge-Stone map and ABC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The speed script at a 750 ps target leaves the rest of the 941 ps for wires, uncertainty, derate and the flops
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 750
# Keep units of 1,000 gates or more by name, so that placement and paths point at the RTL
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# The lane is a hardened macro, placed from its own abstract
export SYNTH_BLACKBOXES = ptm_lane
# Gate register words of 16 bits or more; narrower control registers keep their enable muxes,
# which holds the number of gated branches, and so the tree's skew, down
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# Floorplan
# Near-square core with all cell area of both levels plus the SRAMs at 48% (the lanes at their
# synthesized area); the lanes take the east side at the north and south edges, the west column
# takes what is left of the width.
export FLOOR_UTILIZATION = 0.48
# The top's synthesized cell area at RTL freeze, which fixes the outline with the lane's
export FLOOR_TOP_CELL_AREA_UM2 = 3934.2
export FLOOR_LANE_AREA_FILE = $(LANE_OUT)/2_floorplan_cell_area.txt
# Snapshot buffer channels: ingest on the west edge, and the one that S1 and S2 share
export FLOOR_INGEST_CHANNEL_UM = 12
export FLOOR_SHARED_CHANNEL_UM = 12
export FLOOR_LOG_CHANNEL_UM = 12
export FLOOR_HALO_UM = 2

# Scan
# Three chains on clk_core and one on clk_axil; the lanes hold chains 4 to 7
export SCAN_CHAINS = clk_core 3 clk_axil 1
export SCAN_SYNC_PORTS = rst_core_n rst_axil_n

# Placement
# Timing-driven placement stops in its virtual repair with RSZ-2008 (wire step options empty) here,
# so placement runs for wire length and congestion and repair_timing follows
export PLACE_TIMING_DRIVEN = 0
# The top's cells fill under a fifth of the room left by the macros; 0.55 keeps the centre band,
# where the deal, unwrap and fit meet both lanes, from packing tight
export PLACE_DENSITY = 0.55
export REPAIR_TNS_PCT = 100
export HOLD_MARGIN_PS = 10

# Routing
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS = M4-M7

# Clock
# The gate in front of the lane's clock pin
export CTS_BLOCK_GATE = ICGx4_ASAP7_75t_L
# The buffer beside each clock port that starts the trunk to the clock gates
export CTS_GATE_DRIVER = BUFx16f_ASAP7_75t_SL
# The units' own gates, each at the root of a unit's tree
export CTS_UNIT_GATE = ICGx4_ASAP7_75t_L
# The clk_core trunk's buffers and their spacing: with about 20 ps in the buffer at SS and M5's
# 19.3 ohm and 0.17 fF a micron, sqrt(2 * 20 ps / (r * c)) gives about 110 um as the spacing of
# least delay per micron on a bare run; with the gates' wires on the run, 80 um came out 10 ps
# earlier than 100 um at the deepest branch (run record Top clock structure, section Trials)
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_STEP_UM = 80
# The band's gates hang in groups no wider than this, each on a buffer of its own
export CTS_TRUNK_GROUP_UM = 25
# The gates that synthesis inferred inside a unit hang in groups of this many on a buffer each,
# fed from the unit's gate
export CTS_FAN_SIZE = 10
# The kit's hold buffers, in the two slower flavours, for hold repair after the tree
export CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The lane's clock is tapped against the lane's own insertion, which its views record
export CTS_LANE_VIEWS = $(LANE_OUT)
# SRAM clock pins aim this far ahead of the registers that launch into them, each from its own buffer
export CTS_SRAM_LEAD_PS = 15
export CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
# Balancing buffers of the tree's own threshold, so that the branches scale alike from SS to FF.
# A chain of them takes 20.6 ps a stage at SS as balancing places it, and 21.2 ps once spread.
# The step stays above both, because a chain that comes out long is never shortened again.
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_BALANCE_STEP_PS = 22
# The clk_axil branches aim this far ahead of the target, as their buffer chains keep their delay
# once routed while the clk_core branches come earlier
export CTS_AXIL_LEAD_PS = 20

# Global and detailed routing
# The top's signals run on M2 to M7 over the lane's M7 straps' gaps, its clock on M4 to M7
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export GDS_ALLOW_EMPTY = fakeram.*
# The routed lane's GDS, whichever views the top was built with
export ADDITIONAL_GDS = $(FLOW_OUT)/ptm_lane/6_final.gds
