# Kit and tool settings shared by both levels

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export LIB_SLOW = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_TYP = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LEFS = $(foreach name, $(MACRO_NAMES), $(KIT_DIR)/sg13g2_sram/lef/$(name).lef)
export SRAM_LIBS_SLOW = $(foreach name, $(MACRO_NAMES), $(KIT_DIR)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
export MACRO_LIBS_SLOW = $(SRAM_LIBS_SLOW)
export MACRO_LIBS_FAST = $(foreach name, $(MACRO_NAMES), $(KIT_DIR)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export MACRO_LIBS_TYP = $(foreach name, $(MACRO_NAMES), $(KIT_DIR)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# synthesis
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIEHI_CELL = sg13g2_tiehi L_HI
export TIELO_CELL = sg13g2_tielo L_LO
export MIN_BUFFER_PORTS = sg13g2_buf_1 A X
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6.0
export ABC_ARGS =
# stock ABC script for a delay target, less its buffering
export ABC_PERIOD_SCRIPT = strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; \
  &nf {D}; &put; upsize {D}; dnsize {D}; stime -p

# floorplan
export SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export SCAN_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# pins and routing
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export TIMING_CORNER = slow
# From the clock tree on, the buffers of the reset trees take this cell, and
# the repairs use no sg13g2_buf_1, whose fanout chains on the core reset
# broke its recovery check after routing (flow/cts.tcl)
export RESET_BUFFER = sg13g2_buf_4
export REPAIR_DONT_USE = sg13g2_buf_1
# The ECO and finish stages mend every pin over this share of its slew or
# load limit at slow, and buffer SRAM output pins loaded over it, for the
# load that later reroutes add
export LIMIT_FRACTION = 0.9
# The repairs of the tree, global-route and ECO stages keep this share of
# every slew and load limit in hand, so that the reroutes after them leave no
# pin near LIMIT_FRACTION: with 15% at the tree and global route and 10% in
# the ECO, release 1.2 ended with a data pin at 0.968 of its slew limit and a
# build after it at 0.900.
export REPAIR_MARGIN_PCT = 25
# ECO and finish routes: the last search-and-repair pass of a round (the
# first is 0), and the rounds before the full schedule (route_in_rounds,
# flow/open.tcl). On the top's ECO, rounds after the first left more markers
# each (78, 103, 123), so there is one.
export ECO_ROUTE_LAST_PASS = 5
export ECO_ROUTE_ROUNDS = 1
# Markers that the full schedule keeps: every signal net within this reach of
# one is routed again, up to this many times (route_in_rounds)
export ROUTE_CLEAR_UM = 10
export ROUTE_CLEAR_ROUNDS = 1
# The ECO and finish stages route every signal net again when this is 1
# (destroy_signal_wires, flow/open.tcl), else the changed nets and the
# clock rule's nets
export REROUTE_ALL ?= 0
# The tree stage gives clock loads farther than this from their buffer a
# buffer of their own (flow/cts.tcl); empty leaves the tree builder's nets as
# they are
export CTS_LEAF_REACH_UM ?=
export CLOCK_STAGE_NS ?= 0.18
# The tree stage sizes the clock nets' drivers so that every clock-tree pin
# stays under this slew at slow on its estimate (flow/cts.tcl), leaving room
# under the constraints' clock-path limit of 0.25 ns for extraction
export CLOCK_SLEW_GOAL_NS ?= 0.225
# Clock nets that reach farther than this from their driver take the clock
# rule, twice the width on CLOCK_RULE_LAYERS and twice the spacing on
# CLOCK_RULE_SPACED_LAYERS (flow/cts.tcl); empty gives none.
# CLOCK_ROUTING_LAYERS bounds the clock nets in global routing, and
# CLOCK_WIRE_RC (horizontal, then vertical ohm and fF per um) is the clock
# wires' estimate (flow/open.tcl); empty takes Metal4's values.
export CLOCK_RULE_UM ?=
export CLOCK_RULE_LAYERS ?= Metal4 Metal5
export CLOCK_RULE_SPACED_LAYERS ?= Metal4
export CLOCK_ROUTING_LAYERS ?=
export CLOCK_WIRE_RC ?=
