# pea_top settings

# synthesis
export RTL_FILES = $(addprefix $(RTL_DIR)/, pea_pkg.sv pea_cg.sv pea_rst_sync.sv pea_sram_1p.sv pea_sram_2p.sv \
  pea_mbist.sv pea_seq.sv pea_mover.sv pea_ctrl.sv pea_bcast.sv pea_top.sv)
export SYNTH_BLACKBOXES = pea_part
export BLACKBOX_RTL_FILES = $(addprefix $(RTL_DIR)/, pea_pkg.sv pea_cg.sv pea_rst_sync.sv pea_sram_2p.sv \
  pea_mbist.sv pea_lane_mul.sv pea_lane_alu.sv pea_lane.sv pea_pair_mem.sv pea_part.sv)
export MACRO_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ABC_PERIOD_PS = 8510
# Clear the partition's mapping settings, which a run from the partition's
# make would pass on through the environment.
export SYNTH_KEEP_MODULES =
export SYNTH_KEEP_ADDERS =
export ABC_SCRIPT =
export ABC_TARGETS =

# partition views
PART_DIR = $(abspath $(BUILD))/pea_part
MACRO_LEFS += $(PART_DIR)/pea_part.lef
MACRO_LIBS_SLOW += $(PART_DIR)/pea_part_slow.lib
MACRO_LIBS_FAST += $(PART_DIR)/pea_part_fast.lib
MACRO_LIBS_TYP += $(PART_DIR)/pea_part_typ.lib

# floorplan
# The core follows from the partition row and the corridor; the partition's
# fixed core is its own.
export CORE_SIZE =
export CORE_UTIL = 52
export CORE_MARGIN = 10.0
# West and east margins leave room for the wrap's pins on partitions 0 and 3
# to run south to the wrap's row.
export CORE_MARGIN_X = 60.0
export NORTH_MACROS = pea_part
export NORTH_GAP = 30.0
# The corridor's busiest cut at the south centre overflowed at 200 um.
export CORRIDOR = 240.0
export MACRO_HALO = 20.0

# macro placement
export SOUTH_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export SOUTH_CENTRE = RM_IHPSG13_1P_512x64_c2_bm_bist
export SOUTH_GAP = 20.0

# pins
# The clock, reset and test-mode ports stand at 1,014 to 1,023 um, where the
# tops of the builds of commits 2fd6a15 and 2324f2c had them and where the
# top's clock tree, its lead to the partition pins and the reset
# synchronizers were closed. Moving them means a new tree.
export FIXED_SOUTH_PORTS = clk 1022.88 rst_n 1018.08 test_mode 1014.24
export SOUTH_PIN_REGIONS = \
  0.34 0.36 {scan_en} \
  0.64 0.66 {lite_clk lite_rst_n} \
  0.10 0.34 {s_axis_pix_* scan_in[*]} \
  0.66 0.90 {s_axil_* m_axis_res_* irq scan_out[*]}

# power grid
export SUPPLY_PIN_LAYER = TopMetal2
export RAIL_WIDTH = 0.44
# TopMetal2 carries no signal, and 18 um straps at a 60 um pitch cover 60%
# of it, under the kit's 70% density limit and narrow enough to need no slits.
# A VSS strap crosses the partitions' south edge, 3.09 um above it, where it
# meets both the south strip's TopMetal1 straps and the partitions' pins, so
# that the south VSS taps under partitions 0 and 3 reach them directly. The
# offset follows the edge, which moves with the corridor.
# The TopMetal1 pitch is a 14th of the partitions' pitch, and its offset
# leaves about 22 um between each channel pair and the nearest core strap.
# pdngen dropped a channel strap that a core strap overlapped, and the south
# part of one that a core strap passed 3 um away.
export CORE_STRAPS = TopMetal1 10.0 151.22 98.375 TopMetal2 18.0 60.0 edge+3.09
export CHANNEL_STRAPS = TopMetal1 10.0 2.0
export CORE_CONNECTS = Metal1 TopMetal1 TopMetal1 TopMetal2
export RAIL_VIA_COLUMNS = 6
export BLOCK_HALO = 2.0
export SRAM_GRID_TOP = TopMetal1
export M5_MACRO_WIDTH = 2.0
export M5_MACRO_PITCH = 20.0
# The supply taps are fixed by the chip grid and given in the top's limits.
export TAPS_FILE = signoff/pea_top.limits.toml

# wire estimates
# The platform's wire values give the wrap's 1 mm runs between repeaters
# about 0.55 ns each at placement and global route, where extraction gives
# 0.23 to 0.25 ns, because they take Metal3 at 1.54 ohm/um. scripts/rc_fit.py
# on the routed top of commit e294796 against sign-off's slow SPEF (7,776
# nets, 3,663 mm of wire) fitted the values below in ohm and fF per um,
# vias spread over the wire. Metal4 keeps the platform's values, because the
# clock tree is estimated on it and its lead was set on those. The signal
# value is the fit weighted by each layer's wire length.
export WIRE_LAYER_RC = Metal2 1.728 0.151 Metal3 0.592 0.193 Metal5 0.688 0.229
export WIRE_SIGNAL_RC = 0.766 0.196

# The clock nets that reach over 100 um from their driver (about 330 of the
# top's 640, the longest 930 um) take the clock rule: twice the width on
# Metal3 to Metal5 and twice the spacing on Metal4, and global routing keeps
# clock nets to Metal3 to Metal5 (run record "Release 1.3"). The clock
# wires' estimate is given horizontal, then vertical, in ohm and fF per um.
# Its capacitances are scripts/rc_fit.py --rule's fit to sign-off's slow
# extraction of the top's own 313 rule nets (107 mm) on the build of commit
# 92320db. Its resistance, 0.6 ohm/um both ways, is the one of 'make
# clock-estimate' that brings the estimate of the top's 10 longest clock
# nets nearest extraction on the build of commit 29a938f. Those are the
# trunk's repeated nets of 800 to 950 um, whose path from driver to
# farthest load reads 0.57 to 0.66 ohm/um; the path fit over all the top's
# rule nets, most of them 100 to 400 um long, gives 0.78 ohm/um across and
# 1.09 up and down.
export CLOCK_RULE_UM = 100
export CLOCK_RULE_LAYERS = Metal3 Metal4 Metal5
export CLOCK_RULE_SPACED_LAYERS = Metal4
export CLOCK_ROUTING_LAYERS = Metal3-Metal5
export CLOCK_WIRE_RC = 0.6 0.142 0.6 0.149

# placement
# The top's logic gathers round the microcode SRAM and the mover, and at 0.55
# its local nets filled the corridor's busiest cut.
export PLACE_DENSITY = 0.40
# Placed for timing alone, the top's global route left no congested tile.
export PLACE_ROUTABILITY = 0
export SETUP_GOAL_NS = -0.43

# clock tree
export PORT_BUFFER = sg13g2_buf_4
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The tree builder repeats its trunk wires at this distance. At 800 um the
# gated tree's root buffer drove two 800 um branches, and the router took the
# eastern one through the corridor in 78 vias, which read 0.290 ns of slew at
# slow after extraction against an estimate of 0.176 ns. At 400 um no trunk
# net reaches past about 540 um.
export CTS_BUF_DISTANCE = 400
# The tree builder hung sparse registers and leaves up to 1.4 mm from their
# buffer, at up to 0.58 ns of slew at slow after extraction. On Metal4 a
# sg13g2_buf_16 reaches about 900 um at 0.22 ns (estimate, slow), inside the
# clock-path limit of 0.25 ns.
export CTS_LEAF_REACH_UM = 900
# A far run's buffer and each repeater to it are counted at this delay when
# its source in the tree is chosen (sg13g2_buf_16 over up to 900 um, slow)
export CLOCK_STAGE_NS = 0.18
export CTS_ROOTS = gate clk lite_clk
export CLOCK_GATE = u_cg_core.u_gate
# The root gate drives the register tree's root buffer and this buffer; a
# second sg13g2_buf_16 took the gate's output to 0.24 ns of slew at slow.
export CLOCK_GATE_BUFFER = sg13g2_buf_8
export CLOCK_INSERTION_NS =
# The partitions' pins lead the top's registers by the partition's insertion
# delay in place, about 1.2 ns at slow and 0.52 ns at fast from its clock pin
# to its registers, read from its abstract. The tree stage lengthens the
# registers' branch at the port to that lead at both corners by a mix of the
# cells below, and the ECO stage lands each pin on sign-off's parasitics by
# its trim buffer, which reaches only about 0.03 ns either way. Lengthened
# by sg13g2_buf_16 alone, the lead scaled 0.50 from slow to fast against the
# insertion's 0.43, and by sg13g2_dlygate4sd1_1 alone 0.40. On the routed
# top of the build of commit 92320db, sign-off's extraction read the four
# pins' lead 1.247 to 1.279 ns at slow and 0.605 to 0.627 ns at fast, 0.047
# and 0.052 ns longer on average than that build's wire estimate (0.806
# ohm/um) read on the same database. On the routed top of the build of
# commit 1da8005, the wire estimate above reads the lead 0.0055 ns longer
# at slow and 0.0030 ns at fast than that one, so the tree stage aims 0.042
# and 0.049 ns below the insertion delay.
export CLOCK_EARLY_PINS = clk u_part*/clk
export CLOCK_LEAD_CELLS = sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
export CLOCK_EARLY_EXTRACTION_NS = -0.042 -0.049
# Each partition clock pin is driven by the cell that the partition's
# constraints name as its clock port's driver. A trim buffer beside it takes,
# in the ECO stage, the drive strength that lands the pin's lead on the
# partition's insertion delay on sign-off's parasitics. The tree stage
# builds with a sg13g2_buf_2 there, so that the ECO can shorten the lead as
# well as lengthen it. With a sg13g2_buf_4, no larger drive shortened the
# lead of the 92320db build's pins, all of which were long.
export CLOCK_PIN_DRIVER = sg13g2_buf_4
export CLOCK_PIN_TRIM = sg13g2_buf_2
export CLOCK_INSERTION_CLOCK =
export CLOCK_INSERTION_FILE = $(abspath $(BUILD))/pea_part/clock_insertion.txt
export CLOCK_EARLY_OUTPUTS =
export CLOCK_EARLY_OFFSET_UM = 20
# The pins' branch is repeated every 1050 um; the registers' root feed is
# repeated every 900 um (CTS_LEAF_REACH_UM). At 600 um the best lead on the
# tree stage's estimate missed one corner by 0.065 ns, at 900 um by 0.049
# ns. On the placed top of the 537e9d7 build, with the extraction allowance
# above, 900 to 1025 um built eight sg13g2_buf_16 to 1.204 and 0.577 ns
# against goals of 1.236 and 0.529 ns (0.032 ns short at slow, 0.048 ns long
# at fast), and 1050 um built 1.239 and 0.573 ns (0.003 and 0.044 ns long),
# which leaves the ECO's trim buffer room to share the error between the
# corners. From 1100 um the slew goal's copies broke the branch (1.27 ns of
# slew at a copy, two pins 1.35 ns later than the other two).
export CLOCK_EARLY_REPEATER_UM = 1050
export CLOCK_MATCHED = lite_clk
# Branches are lengthened by buffers alone. Delay cells scale unlike the
# tree's buffers across corners, so fast-corner hold repair padded the paths
# from the other branches, and the output paths timed against them.
export CLOCK_DELAY_CELL = sg13g2_buf_16
export CLOCK_DELAY_STEP_NS = 0.3
export CLOCK_DELAY_LIMIT = 30
export CLOCK_TRIM_REACH_NS = 0.25
export CLOCK_TRIM_CELLS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
# The finish stage buffers a register clock pin further than this from its
# net's driver, about three leaf clusters across (flow/finish.tcl). The
# partition's tree is small enough to need none.
export REGISTER_CLOCK_REACH_UM = 200
export HOLD_MARGIN_NS = 0.05
# The SRAMs' address, data and mask pins are their tightest hold checks, so
# only the SRAMs' clock pins get a larger hold uncertainty.
export SRAM_HOLD_NS = 0.3
# Repair aims past zero, because sign-off's extraction corner adds 12% of
# wire capacitance.
export SETUP_MARGIN_NS = 0.05
# The ECO's reroute of about 1,200 nets took 0.2 ns off the mover's data
# paths between its estimate and its extraction (+0.082 ns before it,
# -0.113 ns after, release 1.2's second build), so its setup repair aims
# that far past zero.
export ECO_SETUP_MARGIN_NS = 0.25
# The ECO's reroutes, the clock rule's nets among them, took the top's
# worst fast hold from +0.053 ns after its repair to +0.008 ns on its own
# extraction (trial on the routed top of the build of commit 1e60b39), against
# the +0.05 ns that the release needs at sign-off, so its hold repair aims
# 0.1 ns past zero.
export ECO_HOLD_MARGIN_NS = 0.1

# routing
export GRT_REPAIR = 1
# The top's logic is sparse, so its layers keep more of their tracks than
# the partition's.
# With the clock rule, Metal3 at 0.15 and Metal4 and Metal5 at 0.1 left a
# tile of the corridor over by one track after global routing; 0.1, 0.05
# and 0.05 left none.
export GRT_ADJUSTMENTS = Metal2 0.3 Metal3 0.10 Metal4 0.05 Metal5 0.05
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ROUNDS = 2
# Inputs on nets whose pins span more than this get a diode at global route
# (flow/grt.tcl)
export ANTENNA_NET_UM = 300
export ROUTE_ITERATIONS = 64
# The route stage stops after its search-and-repair passes, because the ECO
# routes every signal net again with the full schedule on a new global route.
# On the build of commit 7a595c8 the route stage's first guide-tile pass
# stayed over 30 minutes at 10% on 79 markers, and so did the fifth pass of
# its antenna round, which is a guide-tile pass in that round's schedule.
$(BUILD)/pea_top/10_route.odb: export ROUTE_ITERATIONS = 4
# The ECO's route of its changed nets and the clock rule's nets among the
# route stage's wires did not finish in the strip above the south macros,
# so the top's ECO and finish stages route every signal net again
export REROUTE_ALL = 1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The wrap: partition 3 east to partition 0 west, and back
export WRAP_LAYER = Metal5
export WRAP_PINS = u_part3/she_out[*] u_part0/shw_in[*] u_part0/shw_out[*] u_part3/she_in[*]
# Inverting repeaters, an even number on each net (flow/wrap.tcl): the corner
# one is smaller, so that the shift outputs' load stays near the 60 fF that
# the partition's constraints give them (21 fF of input against the
# sg13g2_buf_16's 16 fF).
export WRAP_REPEATER = sg13g2_inv_16
export WRAP_CORNER_REPEATER = sg13g2_inv_8
export WRAP_CORNER_BUFFER = sg13g2_buf_16
export WRAP_REPEATER_UM = 1500
export WRAP_PIN_OFFSET_UM = 5
# The wrap keeps the layer's width. Twice the width took the wire from 2.64
# to 2.13 ns at global route, but to 2.55 ns on sign-off's parasitics, where
# three runs across the south SRAMs took 0.39 to 0.58 ns each, and the finish
# stage's reroute after antenna repair broke the wide wires' connectivity
# (DRT-0206).
export WRAP_WIDTH_FACTOR = 1
# The wrap's row runs through the middle of the south SRAMs, over which only
# Metal5 is left for signals, so it stays out of the corridor.
export WRAP_ROW_MACROS = $(SOUTH_MACROS)
export WRAP_BAND_UM = 80
export WRAP_BAND_GAP_UM = 15
export WRAP_COLUMN_UM = 80
export WRAP_BAND_LAYERS = Metal3

# GDS
# The SRAMs' layouts leave these bit-cell kit cells empty.
export GDS_ALLOW_EMPTY = ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
BLOCK_GDS = $(PART_DIR)/final.gds
