# ============================================================================
# jicin_ec_320.mk : settings of the 320-tap derivative
# ============================================================================

DESIGN_FILE      := design_320.json
BUILD_DIR        := build/flow_320
LAYOUT_GRADE     := 1
BLOCK_GRADES     := 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The box on the macro grid (8 sites by 8 rows) nearest to 53 % of the L
# within the die-area goal of 12,000 um2: 313 by 41 grid steps (aspect
# 1.527). The notch takes the 131 rows nearest to 0.40 of the height, and
# its west edge stays clear of an M5 strap pair, whose via pads beside the
# tx_clk pin left two router violations when the edge lay 0.67 um east of
# it. With 311 steps, as before, the L would start at 54.2 %. The layout
# records of the derivative derive the sizes.
DIE_WIDTH        := 135.216
DIE_HEIGHT       := 88.560
NOTCH_X          := 87.804
NOTCH_Y          := 53.190
MACRO_COUNT      := 11

# Every macro holds the whole width of an M8 strap of each net. At step 1
# E4's history macro sat between two VSS straps and took twice the drop of
# any other macro.
MACRO_ON_STRAPS  := 1

REGIONS          := flow/regions_320.cfg

# Spare clusters at the least that the regions' clocks ask for. Every clock
# of a region's flops gets a spare flop there, the hub's interface branch
# included, so the hub takes five.
SPARE_CLUSTERS   := 19
SPARE_CLOCK_SHARE := 0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The ungated branch's leaves hang on the tap net, so it gets a root buffer
# below its tap and the balance steps go ahead of it. A step that overshoots
# by more than the branch was short is taken back out.
CLOCK_FREE_ROOT  := BUFx16f_ASAP7_75t_L
CLOCK_SETTLE_NEAREST := 1

# The own clock check holds the derivative to 30 ps of skew over the block
CLOCK_SKEW       := 30

# Bench, reset and scan simulations at five engines
BENCH_ENGINES    := 5

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Not a drop-in, so the abstract is held to release 3.0's pin order instead,
# and the generated tables and a manifest go with the views. The manifest
# must refuse a view of the 384-tap cell.
HANDOFF_DIR        := build/handoff_320
HANDOFF_LEF_CHECK  := pin_order
HANDOFF_TABLES     := pins trunk pair
HANDOFF_MANIFEST   := $(HANDOFF_DIR)/$(BLOCK).manifest
HANDOFF_OTHER_CELL := jicin_ec
