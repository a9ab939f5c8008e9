# pea_part settings

# synthesis
export RTL_FILES = $(addprefix $(RTL_DIR)/, pea_pkg.sv pea_cg.sv pea_rst_sync.sv pea_sram_2p.sv \
  pea_mbist.sv pea_lane_mul.sv pea_lane_alu.sv pea_lane.sv pea_pair_mem.sv pea_part.sv)
export SYNTH_BLACKBOXES =
export BLACKBOX_RTL_FILES =
export MACRO_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist
export ABC_PERIOD_PS = 8510
export SYNTH_KEEP_MODULES = pea_lane_mul pea_lane_alu
# Map for the shortest delay, then recover area off the critical paths. The
# stock script with a delay target of the period gave ripple adders.
export ABC_SCRIPT = strash; dch; map -B 0.9 {D}; topo; stime -c; upsize -c; dnsize -c
# Adders of 32 bits and more (the accumulators) are mapped like the kept
# modules. The targets are in the mapper's own estimate (synthesis script).
export SYNTH_KEEP_ADDERS = 32
export ABC_TARGETS = pea_lane_mul 9500 pea_part_adders 7000

# floorplan
# The outline is locked at 2087.04 x 631.26 um, which 52% utilization gave at
# RTL freeze: a core of 2076.48 x 616.14 um (the north row of three SRAMs and
# 163 rows) inside margins of 5.28 and 7.56 um.
export CORE_SIZE = 2076.48 616.14
export CORE_UTIL = 52
# Standard-cell area at the end of the flow over the area at the floorplan
# (timing repair, clock tree, hold buffers), from the last routed run.
export AREA_GROWTH = 1.20
# Standard-cell area at the end over the area as placed, from the last routed
# run, with which the floorplan check judges a placed database.
export PLACED_GROWTH = 1.12
export CORE_MARGIN = 5.04
export CORE_MARGIN_X =
export NORTH_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
export NORTH_GAP = 10.0
export MACRO_HALO = 10.0
export CORRIDOR =

# macro placement
export SOUTH_MACROS =
export SOUTH_GAP = 0

# pins
export SHIFT_PIN_PITCH = 1.68
export SHIFT_PIN_START = 0.15
export SOUTH_PIN_REGIONS = 0.0 1.0 *
# The clock port stays in the middle of the south edge, below the root gate,
# which is placed in the middle of its registers, and the reset and test-mode
# ports beside it keep the reset synchronizer there (x in um). Left to the
# pin placer, all three moved 600 um east when the core reset's hold put
# three more registers on them: the clock port's wire to the gate read
# 0.283 ns of slew at the gate, and the delay cells at the clock port drove
# the synchronizer 550 um away at 0.755 ns.
export FIXED_SOUTH_PORTS = clk 1022.88 rst_n 1018.08 test_mode 1014.24

# power grid
export SUPPLY_PIN_LAYER = TopMetal1
export RAIL_WIDTH = 0.44
# TopMetal1 carries no signal, so its straps are wide. The pitch keeps the
# Metal1 rails short under the multiplier rows. The stacks down to the rails
# are capped at six cut columns to leave Metal2 to Metal5 for routing, and
# four columns took the partition's VSS drop past 0.8%.
export CORE_STRAPS = TopMetal1 10.0 37.8 4.0
export CORE_CONNECTS = Metal1 TopMetal1
export RAIL_VIA_COLUMNS = 6
export BLOCK_STRAPS =
export SRAM_GRID_TOP = TopMetal1
export M5_MACRO_WIDTH = 2.0
export M5_MACRO_PITCH = 20.0
export TAPS_FILE =

# The clock nets that reach over 100 um from their driver take the clock
# rule, as at the top (flow/pea_top.mk). Bound to Metal4 and Metal5, or
# with twice the spacing on Metal5 as well, they left one tile of the
# lanes' rows over by one track after global routing. The clock wires'
# estimate (horizontal, then vertical ohm and fF per um) takes one
# resistance for each direction: a vertical run takes Metal4 between the
# horizontal runs on Metal3 and Metal5, and each turn adds two via levels.
# The resistances are scripts/rc_fit.py --rule's fit of the path from each
# rule net's driver to its farthest load against the path's horizontal and
# vertical extent, on sign-off's slow extraction of the build of commit
# 29a938f (95 nets): 1.016 and 2.163 ohm/um. The capacitances, 0.143 and
# 0.139 fF/um, come from a trial route of the rule (run record "Release
# 1.3").
export CLOCK_RULE_UM = 100
export CLOCK_RULE_LAYERS = Metal3 Metal4 Metal5
export CLOCK_RULE_SPACED_LAYERS = Metal4
export CLOCK_ROUTING_LAYERS = Metal3-Metal5
export CLOCK_WIRE_RC = 1.016 0.143 2.163 0.139

# placement
export PLACE_DENSITY = 0.60
# The placer spreads cells where its global route overflows. Placed for
# timing alone, the partition of commit 59f474b left one tile of a lane's
# register-file read muxes 12 tracks deep against 11 after global route's
# repair, under the via stacks of a TopMetal1 strap, which the placer's
# density does not see; a full route of the repaired netlist left the same
# tile. Placed for routability as well, global route left no congested tile
# (setup -0.066 ns against +0.008 ns at global route, 0.241 ns of clock skew
# against 0.256 ns at the tree stage).
export PLACE_ROUTABILITY = 1
export SETUP_GOAL_NS = -0.43

# clock tree
export PORT_BUFFER = sg13g2_buf_4
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 800
# Only the gated net gets a tree; the two reset synchronizer flops on the port
# are brought to the mean arrival by delay cells.
export CTS_ROOTS = gate
export CLOCK_GATE = u_cg_root.u_gate
# The root gate drives its register tree's root buffer and this buffer, which
# feeds the SRAMs and the shift outputs' branch. With a second sg13g2_buf_16
# there the gate's output reached 0.250 ns of slew at slow, on the clock-path
# limit; an sg13g2_buf_8 takes it to 0.197 ns.
export CLOCK_GATE_BUFFER = sg13g2_buf_8
export CLOCK_INSERTION_NS = 1.2
export CLOCK_EARLY_PINS =
# Shift outputs have 0.8 ns after the mean clock arrival, so their registers
# get a shorter branch of the tree.
export CLOCK_EARLY_OUTPUTS = she_out* shw_out*
export CLOCK_EARLY_OFFSET_UM = 20
export CLOCK_MATCHED =
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CLOCK_DELAY_STEP_NS = 0.3
export CLOCK_DELAY_LIMIT = 12
export CLOCK_PIN_DRIVER =
export CLOCK_PIN_TRIM =
export CLOCK_INSERTION_FILE =
# The abstract stage records this clock's insertion delay from its port,
# on which the top lands the lead of its tree at the partition clock pins.
export CLOCK_INSERTION_CLOCK = clk
export CLOCK_TRIM_REACH_NS = 0
export CLOCK_TRIM_CELLS =
export HOLD_MARGIN_NS = 0.05
# The SRAMs' address, data and mask pins are their tightest hold checks, so
# only the SRAMs' clock pins get a larger hold uncertainty.
export SRAM_HOLD_NS = 0.3
# Repair aims past zero, because sign-off's extraction corner adds 12% of
# wire capacitance.
export SETUP_MARGIN_NS = 0.1
# The ECO's setup repair aims 0.15 ns past zero: release 1.2 met setup at
# sign-off by +0.105 ns with 0.1, against the 0.1 ns that the release needs.
export ECO_SETUP_MARGIN_NS = 0.15
# The ECO's hold repair aims as far past zero as the other stages'.
export ECO_HOLD_MARGIN_NS = 0.05

# routing
export GRT_REPAIR = 1
export GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ROUNDS = 2
# The partition's first detailed route left three antenna nets, so its long
# nets get no diodes ahead of it
export ANTENNA_NET_UM =
export ROUTE_ITERATIONS = 64
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export WRAP_LAYER =
export WRAP_PINS =
export WRAP_REPEATER = sg13g2_buf_16
export WRAP_REPEATER_UM = 1500
export WRAP_ROW_MACROS =

# GDS
# The SRAMs' layouts leave these bit-cell kit cells empty.
export GDS_ALLOW_EMPTY = ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
BLOCK_GDS =
