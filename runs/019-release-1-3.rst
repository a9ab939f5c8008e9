Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
========================================================================================

Release 1.2 gave SIGNOFF PASS at both levels but failed two of the
project's own checks: 23 clock-tree pins of the top over the 0.25 ns
clock-path limit at slow and one data pin at 0.968 of its limit (slew
check), and the partitions' registers up to 0.065 ns (slow) and 0.094 ns
(fast) ahead of the top's (flat timing). A build of commit 3bcae6e after
it came closer (10 clock pins over, worst 0.263 ns; one partition 0.054 ns
late at slow; worst data slew 0.900 of its limit). Two of those items had
one cause: the top's clock nets were routed like signals, partly on Metal2
and Metal3, while the tree stage estimated every clock wire as Metal4, and
extraction read the long clock nets 1.3 to 1.8 times slower. This record
gives the clock nets a rule and layers of their own, fits the tree stage's
estimate to them, builds the tree to a slew goal under the limit, lands the
partition pins' lead at both corners, moves the load margins to the
repairs, and ends with the release run. Trials ran on the top's scan
database of the build of 3bcae6e (its partition views with it) and on the
partition's scan database of the same build.

The estimate against extraction, before
----------------------------------------

``make clock-estimate`` (scripts/clock_estimate.tcl) takes the 20 clock
nets of a level that reach farthest from their driver and gives, for each,
the slew and arrival at its farthest load and the delay from its driver's
input to that load, on the tree stage's placement estimate and on
sign-off's slow SPEF. On the final top of the build of 3bcae6e, with the
Metal4 estimate that the flow then used (reach 795 to 933 um), extraction
against the estimate was 0.64 to 2.15 times the slew and 0.83 to 1.34
times the delay; ``clknet_3_7_0_clock_gated_regs`` read 0.141 ns of slew
on the estimate and 0.237 ns extracted, and ``net10532`` 0.107 and
0.230 ns. The report is the record's comparison; it fails only when it
cannot run.

The clock rule and the congestion map
-------------------------------------

Every clock net whose farthest load lies more than 100 um from its driver
(``CLOCK_RULE_UM``) now takes the non-default rule ``clock_wide``, set at
the end of the tree stage (flow/cts.tcl), and global routing keeps clock
nets to ``CLOCK_ROUTING_LAYERS``. At the top 299 to 338 of about 640 clock
nets reach that far, the longest 930 um; in the partition about 95. The
rule and the layers came from global-route trials on one tree-stage
database of the top, each re-ruled and taken through the flow's global-route
stage. The router leaves a congestion report only when a tile overflows;
the route stage refuses to start on one.

.. list-table::
   :header-rows: 1

   * - Rule (width, spacing)
     - Clock layers
     - Adjustments M3, M4, M5
     - Congested tiles after the stage
   * - 2x, 2x on Metal4 and Metal5, nets over 100 um
     - Metal4, Metal5
     - 0.15, 0.1, 0.1
     - 20 (each at about 220 tracks of use against 29)
   * - as above, nets over 200 um
     - Metal4, Metal5
     - 0.15, 0.1, 0.1
     - 26 (as above)
   * - 2x width on Metal4 and Metal5, 2x spacing on Metal4
     - Metal4, Metal5
     - 0.15, 0.1, 0.1
     - 13, each over by one or two tracks
   * - as above, nets over 150 um
     - Metal4, Metal5
     - 0.15, 0.1, 0.1
     - 21 (about 220 against 29)
   * - as above
     - Metal4, Metal5
     - 0.15, 0.1, 0.05
     - 2 (about 220 against 27)
   * - 2x width and spacing on Metal4 only
     - Metal4, Metal5
     - 0.15, 0.1, 0.1
     - 2 (214 against 21)
   * - 2x width on Metal4 and Metal5, 2x spacing on Metal4
     - Metal3 to Metal5
     - 0.15, 0.1, 0.1
     - 15, each over by one track
   * - 2x width on Metal2 to Metal5, 2x spacing on Metal4
     - any
     - 0.15, 0.1, 0.1
     - 0, but the rule's nets took Metal2 and Metal3 (guides of 72 and
       144 mm against 1.5 and 1.0 mm on Metal4 and Metal5)
   * - 2x width on Metal3 to Metal5, 2x spacing on Metal4
     - Metal3 to Metal5
     - 0.15, 0.1, 0.1
     - 0
   * - as above
     - Metal3 to Metal5
     - 0.10, 0.1, 0.05
     - 0

The tiles at about 220 tracks of use all lie at 273 to 295 um, beside the
gated tree's root: there the wrap climbs to its raised repeater column
north of the south centre's SRAMs (x about 4278 um) and runs along it on
Metal5, and the column's repeaters fill Metal4 and Metal2 round them. A
clock net held to Metal4 and Metal5 cannot cross that band; with Metal3
open to it, none of those tiles overflowed. Twice the spacing on the
horizontal layers cost the corridor's busiest tiles one or two tracks each.
The rule is therefore twice the width on Metal3 to Metal5 and twice the
spacing on Metal4, whose tracks the top hardly uses (3.2% of them after
global route, 2.6% without the rule), and clock nets keep to Metal3 to
Metal5. The wrap keeps Metal5 along its row and its raised run, and the
clock crosses and follows it on Metal3 and Metal4. Global routing put the
rule's horizontal runs mostly on Metal3 and its vertical runs on Metal4.
Against the same tree without the rule, the top's global route used 37.4%
of Metal3's tracks (37.0%), 3.2% of Metal4's (2.6%) and 16.0% of Metal5's
(15.1%).

The full tree stage with that rule (a later trial, new tree) left one tile
of the corridor over by one track at the stock adjustments, and none with
Metal3 at 0.10 and Metal4 and Metal5 at 0.05, which the top now uses. The
partition took the same rule: bound to Metal4 and Metal5, with or without
twice the spacing on Metal5, it left one tile of the lanes' rows over by one
track; with Metal3 open, none.

The clock wires' estimate
-------------------------

The rule's wires have the same sheet resistance on Metal3 to Metal5
(0.103 ohm per square, 0.26 ohm/um at 0.4 um), but each load reaches them
through a stack of 20 ohm cuts, so the resistance that a load sees is
several times the wire's own. ``scripts/rc_fit.py --rule clock_wide`` fits
the capacitance of the rule's nets by least squares over their routed
lengths (horizontal runs on Metal3 and Metal5, vertical runs on Metal4, pin
access on Metal2) and the resistance of the path from each net's driver to
its farthest load against their distance, vias included; ``make
clock-estimate`` then tries resistances against the capacitances so fitted
and gives the error of the estimate of the ten longest clock nets against
extraction (root mean square of the logarithms of the slew and delay
ratios). On a trial route of the partition with the rule (its scan
database of the build of 3bcae6e, the flow of this release):

.. code-block:: text

   rc_fit: Metal2 0.1375 fF/um 9.8164 ohm/um over 1.4 mm
   rc_fit: Metal3+Metal5 0.1425 fF/um 0.8059 ohm/um over 20.9 mm
   rc_fit: Metal4 0.1392 fF/um 2.6135 ohm/um over 7.3 mm
   rc_fit: 96 nets of rule clock_wide2: 1.2342 ohm/um from driver to farthest load, 16.5 mm
   clock_estimate: fit: 0.800 ohm/um with 0.1430 and 0.1390 fF/um: rms error 6.3%
   clock_estimate: fit: 1.000 ohm/um with 0.1430 and 0.1390 fF/um: rms error 5.2%
   clock_estimate: fit: 1.100 ohm/um with 0.1430 and 0.1390 fF/um: rms error 5.1%
   clock_estimate: fit: 1.200 ohm/um with 0.1430 and 0.1390 fF/um: rms error 5.4%
   clock_estimate: pea_part: 10 longest clock nets (reach 210 to 692 um): extraction against the estimate,
     slew at the farthest load up to 12.2% off, arrival there up to 2.7%, driver-to-load delay up to 8.6%

Both levels take 1.1 ohm/um both ways and 0.143 and 0.139 fF/um
(``CLOCK_WIRE_RC``). On an earlier partition trial with the rule on Metal4
and Metal5 only, the estimate with those values put the root net's slew at
0.270 ns against 0.262 ns extracted. A trial route of the top with the rule
(its scan database of the build of 3bcae6e; the tree built on 1.0 ohm/um
and 0.17 and 0.12 fF/um) fitted the same capacitance (0.143 fF/um both
ways) and 0.858 ohm/um of path, but no single resistance brought its ten
longest clock nets (reach 836 to 933 um) nearer extraction than 24% root
mean square (0.7 to 0.8 ohm/um). On those nets the estimate read slews
0.56 to 1.41 times extraction's and driver-to-load delays 0.77 to 1.09
times; the arrival at the farthest loads agreed within 5.7%. The top's long
nets differ in their loads' via stacks and in how far the routed path
departs from the estimate's Steiner tree, which one value per unit length
cannot follow. On most of them the estimate is the slower, so the slew goal
below holds with room; the release run's figures are at the end.

The tree to a slew goal
-----------------------

The tree stage now brings every clock net under 0.225 ns at slow on the
fitted estimate (``CLOCK_SLEW_GOAL_NS``), after the far loads' buffers and
the early branches and before the branches are balanced. A driver with a
load over the goal takes the next larger of ``CTS_BUFFERS``. An
sg13g2_buf_16 that is still over gets a copy beside the farther half of its
loads, fed from its own input net, so that those loads keep their number of
stages; the builder's root buffer of a tree (``clkbuf_0_*``) has its loads
shared between two new sg13g2_buf_16 instead, so that every register below
it gains the same stage. A first version split every such driver: on the
top it split level-3 and level-6 buffers, which put 16 to 481 registers one
stage behind their neighbours. In the partition the root buffer drove its
eight branches over 760 um (0.262 ns after extraction in a trial); split,
its net reached 464 um and 0.103 ns extracted, and the tree stage's worst
clock pin read 0.192 ns.

The ECO's detailed route and open clock nets
--------------------------------------------

The first build of this release (commit b81a731) was stopped in the top's
route: an early sign-off run of its partition failed the parasitics check,

.. code-block:: text

   fail slow_1p08V_125C: 9 of 25625 loaded nets have no or partial parasitics (unrouted or open?):
     clknet_6_45__leaf_clock_gated_regs, clknet_6_39__leaf_clock_gated_regs, ...

all nine of them clock-rule nets. Extracted after the route stage, the
partition had none; after the ECO stage, the same nine, whose wires the
ECO's detailed route had changed though their pins had not moved: it
reroutes parts of neighbouring nets, and on these it left pieces that
extraction did not join to the driver. ``scripts/spef_opens.py`` lists the
nets whose extracted resistors do not join the driver to every load, and
the finish stage now takes the wires of those in the ECO's extraction out,
routes them again, extracts the result in a session of its own
(flow/extract.tcl) and repeats for up to three rounds; it fails if the
final extraction leaves any net open. Run on that build's partition ECO
database:

.. code-block:: text

   finish: 9 nets open in the ECO's extraction: clknet_6_45__leaf_clock_gated_regs ...
   finish: check 1: 0 nets open in extraction:
   finish: 0 drivers resized, 9 nets routed again, 9 open nets routed again, 0 antenna nets before and 0 after, 0 routing markers

The cells of the tree stay as built; only wires are routed again.

Load margins
------------

The repairs of the tree, global-route and ECO stages now keep 25% of every
slew and load limit in hand (``REPAIR_MARGIN_PCT``; 15% at the tree and
global route and 10% in the ECO before), so that the reroutes after them
leave no pin near 90%. The ECO's list of drivers over 90% and the finish
stage's resizing stay as the last guard. The partition of the first build
of this release ended the ECO at 0.816 of its worst limit, with no driver
listed.

The partition pins' lead at both corners
----------------------------------------

The partition's abstract stage now measures its insertion delay at fast as
well as at slow (``clock_insertion.txt``), and the top's ECO stage gives
each pin's trim buffer the drive with the smallest of the larger errors of
the two corners. On the trial route of the top (its tree built to a lead of
1.16 ns on the estimate, 1.0 ohm/um), extraction gave

.. code-block:: text

   lead slow u_part0/clk 1.118   lead fast u_part0/clk 0.553
   lead slow u_part1/clk 1.135   lead fast u_part1/clk 0.563
   lead slow u_part2/clk 1.143   lead fast u_part2/clk 0.568
   lead slow u_part3/clk 1.155   lead fast u_part3/clk 0.573

against the tree stage's 1.155 to 1.162 ns at slow and 0.575 to 0.578 ns at
fast on its estimate: the estimate now carries the lead to within 0.01 to
0.04 ns, where the Metal4 estimate missed it by 0.055 to 0.09 ns. The lead
scaled 0.495 from slow to fast, and this release's partition insertion
0.430 (1.2158 and 0.5233 ns). Split into cells and wires along the paths
from the ``clk`` port (arrival differences from each cell input to its
output, and from each output to the next input):

.. code-block:: text

   u_part0/clk          slow cell 1.810 wire 0.235 total 2.075 | fast cell 0.719 wire 0.190 total 0.924
   u_part3/clk          slow cell 1.785 wire 0.223 total 2.038 | fast cell 0.709 wire 0.181 total 0.904
   u_seq.pc[1]_reg/CLK  slow cell 3.050 wire 0.348 total 3.427 | fast cell 1.277 wire 0.293 total 1.583

The pins' cells scale 0.397 and the registers' 0.419: the pins' branch
has a repeater every 600 um whose inputs the wire slows at slow. The lead,
1.24 ns of cells and 0.11 ns of wire at slow, scales as about 0.45 and 0.9.
With a lead that scales 0.495 against an insertion that scales 0.430, the
best that any one lead at slow can do is about 0.053 ns at both corners.
Two trials at the tree stage, each lead read on the estimate at slow and
fast (which gave 0.498 for the trial above, against 0.495 extracted):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Lead at slow, fast (ns)
     - Fast over slow
   * - as built (sg13g2_buf_16 lengthening, repeaters every 600 um)
     - 1.155 to 1.162, 0.575 to 0.578
     - 0.498
   * - repeaters every 300 um on the pins' branch
     - 1.194 to 1.196, 0.622 to 0.623
     - 0.521
   * - sg13g2_dlygate4sd1_1 as the lengthening cell
     - 1.301 to 1.307, 0.525 to 0.529
     - 0.404

Shorter repeater spacing made the pins' path faster, so that the port
needed 15 lengthening cells instead of 8 and the lead scaled further from
the insertion. The delay cell scales 0.41 to 0.42 (Liberty, sg13g2 slow and
fast), the unloaded sg13g2_buf_16 about 0.45, and a lead lengthened by a
mix of the two would scale as the partition's insertion does; with the
delay cell alone the tree overshot its goal by 0.15 ns (one cell is about
0.3 ns at slow). That mix is not in this release.

The sequencer's spread on the gated tree
----------------------------------------

On the final top of the build of 3bcae6e, ``u_seq``'s registers spread
from 3.096 to 3.376 ns at slow (0.18 ns in release 1.1). The earliest hang
on leaf buffers beside their level-6 buffer; the latest on leaves that the
tree builder hung 700 to 830 um east of theirs (``clkbuf_leaf_142``,
``_125`` and ``_299`` at x 4548 to 4666 um, fed from ``clkbuf_6_26``,
``_30`` and ``_31`` at x 3833 to 3842 um), whose level-6 nets the slew
check also found at 0.26 ns. Those nets reach just under the 900 um at
which the tree stage gives far loads a buffer of their own, and the Metal4
estimate read them fast enough that the builder's balance did not see
them. The same holds for ``u_mover``. Per unit on the trial route of the
top with the clock rule (extracted, slow):

.. code-block:: text

   unit u_bc0           157  3.020 3.141 3.277 spread 0.256
   unit u_bc2           157  3.137 3.186 3.226 spread 0.090
   unit u_ctrl          187  3.316 3.373 3.451 spread 0.135
   unit u_mover        1188  3.009 3.162 3.414 spread 0.405
   unit u_seq           556  3.130 3.219 3.427 spread 0.297

With the far-load reach at 450 um instead of 900 um, the tree stage gave
67 groups a buffer of their own, fed by arrival, and the registers then
spread from 2.50 to 4.18 ns on the estimate (the 0.18 ns per stage that the
feed's choice counts is wrong at that reach), so the reach stays. A unit's
registers are not balanced to each other in this release.

The release build
-----------------

``make signoff THREADS=8`` started on a clean checkout of commit 0da3cc3
(build folder empty, no stage kept from another build). The partition's
flow passed in 1,719 s; the top's flow reached its ECO stage, whose
detailed route of 1,354 changed nets went from 14,317 to 78 markers in six
iterations and then stayed in its sixth "guides tiles" iteration for over
an hour without a line of log (7 GB, two to three cores busy), and the
build had not finished when this record was written, so there is no final layout of the top, no
sign-off run of it and no ``--release`` run of either level. Release 1.3 is
not built; release 1.1 stays the last signed-off release. What the build
gave before the top's ECO:

Partition, final layout (sign-off command ``--only timing`` on it, then
``make slew-check`` and ``make clock-estimate`` on that output):

.. code-block:: text

   finish: 9 nets open in the ECO's extraction: clknet_6_45__leaf_clock_gated_regs ...
   finish: check 1: 0 nets open in extraction:
   PASS  parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc
   figures: setup_slack_ns=0.13015 hold_slack_ns=0.070409
   slew: pea_part func slow: 3619 clock-tree pins, worst 0.191 ns at clkbuf_0_clock_gated_regs/A against 0.250 ns
   slew: pea_part func typical: ... worst 0.130 ns   slew: pea_part func fast: ... worst 0.089 ns
   slew: pea_part func slow: worst slew ratio 0.765 at g_pair[2].g_lane[0].u_lane.alu_b_select[4]_reg/D (1.1469 of 1.5000)
   slew: pea_part func slow: worst load ratio 0.816 at g_pair[2].u_pair_mem.u_sram.u_macro/B_DOUT[13] (0.0522 of 0.0640)
   clock_estimate: pea_part: 20 longest clock nets (reach 177 to 692 um): extraction against the estimate,
     slew at the farthest load up to 13.7% off, arrival there up to 3.6%, driver-to-load delay up to 9.7%
   clock_estimate: fit: 1.000 ohm/um with 0.1420 and 0.1370 fF/um: rms error 5.7%

The partition's insertion from its clock pin, measured by its abstract
stage: 1.2158 ns at slow and 0.5233 ns at fast. Its tree at slow: 2,623
registers from 1.114 to 1.410 ns, mean 1.321 ns behind the port's
sg13g2_buf_4.

Top, routed before the ECO (the ECO's own sign-off timing run on
``10_route``, then the slew check and the estimate report on it):

.. code-block:: text

   PASS  parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc
   figures: setup_slack_ns=0.37685 hold_slack_ns=0.058427
   slew: pea_top func slow: 4415 clock-tree pins, worst 0.203 ns at clkbuf_1_1_0_clock_gated_regs/A against 0.250 ns
   slew: pea_top func typical: ... worst 0.164 ns   slew: pea_top func fast: ... worst 0.145 ns
   FAIL load_margin: pea_top func slow: slew at wire3239/A is 0.996 of its limit, over 0.90
   clock_estimate: pea_top: 20 longest clock nets (reach 801 to 933 um): extraction against the estimate,
     slew at the farthest load up to 45.6% off, arrival there up to 4.7%, driver-to-load delay up to 25.9%
   clock_estimate: fit: 0.600 ohm/um with 0.1490 and 0.1250 fF/um: rms error 15.1%

The data pin over 90% is on the routed layout ahead of the ECO, whose
repairs read it. The ECO's trim of the partition pins, on sign-off's
parasitics of that layout:

.. code-block:: text

   eco: u_part0/clk lead 1.101 ns at slow against 1.216 ns, 0.533 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10553
   eco: u_part1/clk lead 1.096 ns at slow against 1.216 ns, 0.530 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10551
   eco: u_part2/clk lead 1.140 ns at slow against 1.216 ns, 0.559 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10549
   eco: u_part3/clk lead 1.138 ns at slow against 1.216 ns, 0.556 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10547

The tree stage built the lead to 1.154 ns on its estimate (goal 1.17 ns),
extraction gave 1.10 to 1.14 ns, and the partition's insertion came out
1.216 ns, higher than in the trials (1.198 ns), so the partitions' registers
would be clocked 0.076 to 0.120 ns after the top's at slow and 0.007 to
0.036 ns before them at fast. The goal was set from the trial's partition
and was 0.05 ns short; even at the best goal the scaling above leaves about
0.05 ns at both corners.

Figures of the tree stage of the release build: the top's tree reached a
lead of 1.154 ns against 1.17 ns with eight lengthening cells, 9 runs of far
loads buffered, one driver copied and one root split for the slew goal,
299 clock nets on the rule, worst clock pin 0.223 ns on the estimate; the
partition's one root split, 97 nets on the rule, worst 0.192 ns. The top's
global route left no congested tile.

The items of this release
-------------------------

1. Clock rule and fitted estimate: in the flow (commits b81a731 and
   0da3cc3). The global route of the release build left no congested tile
   at either level. The partition's estimate came within 3.6% of extraction
   in arrival and 9.7% in driver-to-load delay; the top's within 4.7% in
   arrival but up to 25.9% in delay and 45.6% in slew (open).
2. Clock-path slew: every clock-tree pin of the partition's final layout
   and of the top's routed layout within 0.25 ns at every corner in both
   modes (0.191 and 0.203 ns at slow), from the trees as built. The top's
   final layout was not reached.
3. Partition clock arrival: open; 0.076 to 0.120 ns late at slow on the
   release build's trim, and about 0.05 ns at both corners at best with a
   lead that scales 0.49 against the insertion's 0.43.
4. Load margins: partition 0.816; the top's final layout was not reached.
5. The sequencer's spread: found (leaf buffers 700 to 830 um from their
   level-6 buffer), not balanced; 0.252 ns on the release build's routed
   top. Setup on the partition's final layout +0.130 ns, hold +0.070 ns;
   the top's final layout was not reached.
6. Release: the build did not finish; release 1.1 stays the last
   signed-off release.

The top's route stage of this build needed 19 iterations (about 50
minutes) against 11 in release 1.2, and its ECO stalled; both ran with the
top's global-route adjustments lowered to 0.10, 0.05 and 0.05 for the
clock rule, which leave the detailed router less room on Metal3 to Metal5.
That is a suspicion, not a finding: no run has compared the two.

