Release 1.1: the wrap's inverters, the top's clock leaves and the SRAM pins
===========================================================================

The release run of commit 1eeca49 stopped in the top's detailed routing
(run record "Repeatable builds, the top closed before routing, and the wrap
by its shares"), and its trial left three items open: the wrap's wire over
its 1.8 ns share, the partition pins' clock lead, and one SRAM output pin
over its load limit. This record follows the route stage, the changes that
came of the three items, and the release build of release 1.1.

Its figures come from these runs, each named where it is used:

- the second build of 1eeca49 (record above), whose logs give the route
  stage's time;
- a third run of that commit's top route stage from the same global-route
  database (identical by checksum), with the router's markers written after
  each iteration (the route diagnosis);
- a trial of the top with this record's flow at seven threads, from
  synthesis to the sign-off command's timing check and flat timing, on the
  partition of the release build of 1eeca49 (the trial);
- ``make signoff THREADS=8`` on a clean checkout of commit 41692f0
  (the release run), and then ``signoff run signoff/LEVEL.toml --release``
  on each level, one after the other;
- a second clean build of 41692f0 to GDS, for the comparison of stages;
- a trial of the top with the tree stage's leaf split, on the release run's
  partition (the leaf trial).

The top's detailed routing
--------------------------

The route stage of the second build of 1eeca49 did end, after 1 h 28 min,
and so did the release run's, after 1 h 25 min; that run was then stopped
in its ECO stage. The record above says that the run stopped in detailed
routing: the routing was slow, not stuck. In the second build, the first
detailed route took 20 min at eight threads. The antenna check after it
found 68 nets over the rule, and the repair put 122 diodes beside their
pins. The detailed route around them started with 4,682 markers, had
210 after its second iteration and 100 after its third, and then spent 58
min in its fourth, on one thread, at a peak of 10.6 GB, before it ended
with none. The second round of repair (14 nets, 31 diodes) routed in 2.7
min.

The route diagnosis shows where. The 68 nets break the rule on Metal3 (a
few on Metal2 and Metal4), at cumulative area ratios up to 971 against the
limit of 200, on nets of 290 to 2,155 um of half-perimeter, most of them
the broadcast and issue nets (``fill_data``, ``iss_*``, ``part_*``) into
flip-flop data pins and buffers. Of the 100 markers left after the third
iteration, 94 lie in the channel south of the partitions (y 380 to 440 um,
x 2.5 to 5.5 mm), on those same long nets (``iss_wr_addr[5]`` alone has
12). In these logs the router switched, once 100 markers or fewer were
left (after 70 and 100, but not after 103), to iterations that work each
marked net over the whole of its global-route guide ("guides tiles" in
its log); for nets that cross the top, that is one region of several
millimetres, which one thread worked for the 58 minutes. The detailed
router has no setting for that switch.

A ratio margin of 30% in the global route's antenna repair, against 10%
before, gave a global-route database identical by checksum to the one with
10%, so the global router's own check sees none of these nets, and the
change was not kept. What differs is the detailed route: it puts runs on
Metal3 that the global route had elsewhere. In the trial and the release
run, whose placements differ from 1eeca49's with the wrap's new repeaters,
no such region came up: the release run's route stage took 30 min in all.
Nothing in the flow prevents it, so the README lists it as open.

SRAM output pins near their limit
---------------------------------

In the trial of the previous record, ``u_mover.u_stage_lo.u_macro/B_DOUT[8]``
drove 64.79 fF on the ECO's slow extraction, against the SRAM's 64 fF,
and the finish stage left it unbuffered. Its list of pins came from
``report_check_types -max_capacitance -violators`` in a session with the
slow and the fast scene, and that report left the SRAM's pin out (a session
with one scene lists it). The ECO and finish stages now read the load of
each SRAM output net directly (``sram_pins_over_load`` in
``flow/corners.tcl``) and buffer the pins over 90% of the limit
(``MACRO_LOAD_FRACTION``), since the reroutes after the check add load. On
the trial's extraction that took one microcode SRAM pin (62.0 fF) at the
top; on the partition's, one pair-memory pin (62.4 fF).

The wrap's wire
---------------

Before this record the wrap's wire took 2.09 to 2.21 ns against its 1.8 ns
share (trial of the previous record), with eight sg13g2_buf_16 repeaters a
bit. Two attempts had not met the share: the layer's width with double
spacing (2.01 to 2.21 ns) and twice the width (2.24 to 2.55 ns). The
third follows the path report: each buffer stage took 0.20 to 0.26 ns at
slow, 0.255 ns even on a 245 um run, and a chain of eight sg13g2_buf_16 on
lumped loads of 0.24 pF takes 1.76 ns in the slow Liberty, against 1.26 ns
for eight sg13g2_inv_16. The repeaters are now inverters, an even number on
each bit (the flow stops on an odd one): sg13g2_inv_16 on the row, and
sg13g2_inv_8 at the sending corner, whose 21 fF of input keeps the shift
outputs near the 60 fF that the partition's constraints give them.

The wire's share of the worst wrap path at slow in ``func``, without the
5% derate, by run:

.. list-table::
   :header-rows: 1

   * - Run
     - Sender (share 0.8 ns)
     - Wire (share 1.8 ns)
     - Receiver (share 4.0 ns)
   * - trial of the previous record, sg13g2_buf_16
     - 0.38 / 0.41
     - 2.09 / 2.21
     - 3.34 / 3.46
   * - trial, inverters
     - 0.394 / 0.417
     - 1.626 / 1.613
     - 3.484 / 3.464
   * - release run, inverters
     - 0.371 / 0.374
     - 1.590 / 1.607
     - 3.477 / 3.470

(u_part3 to u_part0 / u_part0 to u_part3, ``make flat-timing``.) The
top's own estimate of the wire fell with the change from 2.45 to 2.24 ns at
placement and from 2.72 and 2.90 to 2.50 and 2.70 ns at global route, on
the same partition; as before, extraction reads the wrap about a quarter
faster than the global-route estimate.

The wire meets its share in each direction, with the sender and the
receiver inside theirs, so the split of the specification stands.

The top's clock leaves
----------------------

Where registers are sparse, the tree builder leaves its leaf buffers at the
points of its tree and hangs registers far from them: in the trial, one
leaf of the ungated branch stood at x 4522 um and drove registers from
x 3191 to 4206 um, and after extraction the far ones saw 0.48 ns of slew at
slow. The finish stage mends clock pins over 0.15 ns at slow with a buffer
in series beside each register. In the trial it placed 17 of them, and
``u_ctrl.bist_armed_reg`` was then clocked 0.539 ns after the mean arrival
of the port's registers, against sign-off's 0.5 ns (its ``clocks`` check
failed on that one item; everything else of the timing run passed).

A second version of the finish stage moved the over-slew pins of each leaf
to a copy of the leaf buffer placed among them and fed from the leaf
buffer's input. On the trial's database it clocked those registers later
still (the copy hangs on a long wire from the tree's level above): the
finish stage's extraction read hold at -0.240 ns at fast and the sign-off
timing run -0.142 ns, so it was not kept. A split of such leaves in the
tree stage was written and started in a trial, and stopped in its routing
once the release run had passed the port's skew; it is not in the flow.
In the release run the finish stage put series buffers on 10 clock pins,
and the port's registers came within 0.423 ns of their mean (limit 0.5 ns),
with hold +0.017 ns at fast into one of them
(``part_bist_start[0]_reg/SCD``).

A third attempt takes the cause in the tree stage. ``flow/cts.tcl`` can
now split each leaf whose registers spread wider in x than
``CTS_LEAF_REACH_UM``: the run of registers nearest the leaf buffer stays
on it, and each other run gets a copy of the leaf buffer at its centroid,
fed from the leaf buffer's input, before the branches are balanced on
measured arrivals and before any repair. It is off unless the variable is
set, so release 1.1 was built without it. A trial of the top at seven
threads on the release run's partition (the leaf trial), ``make
LEVEL=pea_top gds CTS_LEAF_REACH_UM=300`` with the flow of commit 4d287c6,
made 27 copies; the finish
stage then buffered 2 clock pins instead of 10, and the sign-off command's
timing run read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Trial with the split
   * - port registers from their mean arrival, slow
     - 0.423 ns
     - 0.387 ns
   * - clock slew at typical, worst pin
     - 97.8 ps
     - 75.7 ps
   * - hold WNS, fast
     - +0.017 ns
     - +0.050 ns
   * - setup WNS, slow
     - +0.352 ns
     - +0.311 ns

The split is to be switched on at the top for the next release, which
needs its own ``make signoff``; until then the cause stays open.

Estimate and extraction by class
--------------------------------

The worst path of each class at each stage of the release run (the top's
``reports/*_classes.txt``, on estimated wires through global routing and on
extraction from the ECO on, and ``make top-classes`` on the sign-off
layout):

.. list-table::
   :header-rows: 1

   * - Class (setup slack, ns)
     - Placement
     - Global route
     - Sign-off parasitics, before the ECO
     - Finish, extracted
     - Sign-off layout
   * - wrap
     - 1.329
     - 0.496
     - 1.451
     - 1.590
     - 1.540
   * - neighbour_shift
     - 3.748
     - 3.171
     - 3.170
     - 3.190
     - 3.193
   * - partition_inputs
     - 4.535
     - 3.940
     - 3.401
     - 3.721
     - 3.444
   * - partition_outputs
     - 2.973
     - 1.847
     - 1.763
     - 2.405
     - 2.113
   * - reset_tree
     - 2.724
     - 2.111
     - 1.974
     - 1.251
     - 1.032
   * - control_port
     - 0.375
     - 0.241
     - 0.325
     - 0.894
     - 0.590
   * - sequencer
     - 0.496
     - 1.161
     - 0.913
     - 1.140
     - 1.122
   * - mover
     - 0.330
     - 0.236
     - 0.193
     - 0.419
     - 0.352
   * - broadcast
     - 2.724
     - 1.910
     - 1.974
     - 2.013
     - 1.784
   * - all
     - 0.330
     - 0.236
     - 0.193
     - 0.419
     - 0.352
   * - wrap wire without derate (ns), u_part3 to u_part0 / back
     - 2.274 / 2.272
     - 2.496 / 2.592
     - 1.654 / 1.649
     - 1.527 / 1.546
     - 1.711 / 1.601

Every class is met at every stage. The top's setup WNS at slow was +0.330 ns
at placement, +0.095 ns after the tree's repair, +0.236 ns at global route,
+0.193 ns on sign-off's parasitics before the ECO and +0.190 ns after it,
+0.419 ns on the finish stage's extraction and +0.352 ns in sign-off, so
the ECO mended hold (-0.054 ns at fast before it, +0.050 ns after) and no
setup. The reset tree's class fell from 1.97 ns before the ECO to 1.25 ns
in the finish stage and 1.03 ns on the sign-off layout
(``u_rst_core.stage2_reg`` to ``u_mover.head_data[228]_reg/RESET_B``);
that move was not traced, and the class keeps a margin of a nanosecond.
The top's sign-off reads the wrap 0.058 ns and the partition boundary
0.052 ns more optimistically than flat timing (+1.540 against +1.482 ns,
and +2.113 against +2.061 ns), a little over the 0.05 ns that the trial of
the previous record gave.

Release 1.1
-----------

``make signoff THREADS=8`` on a clean checkout of commit 41692f0, on the
15-core machine, with no stage kept from another build, ran from 01:46 to
03:48 (2 h 2 min) and passed all 20 steps:

.. code-block:: text

   flow_pea_part        PASS   1345 s
   flow_pea_top         PASS   3348 s
   taps                 PASS      1 s
   signoff_pea_part     PASS    531 s
   signoff_pea_top      PASS    522 s
   flat_timing          PASS    216 s
   rc_fit               PASS      6 s
   ir_by_instance       PASS      6 s
   ir_hotspots          PASS      5 s
   idle_power           PASS    841 s
   activity             PASS      1 s
   fourstate            PASS     19 s
   scan_sim_pea_part    PASS     39 s
   scan_sim_pea_top     PASS    175 s
   floorplan_pea_part   PASS      2 s
   floorplan_pea_top    PASS      4 s
   cell_count           PASS      3 s
   wrap_layers          PASS      1 s
   pictures             PASS     13 s
   views                PASS     77 s

The top's flow took 56 min: synthesis to global route 6 min, detailed
routing 30 min (79 antenna nets after the first route, 160 diodes, then 14
nets and 31 diodes, one net left to the ECO stage), the ECO 10 min and the
finish stage 9 min.

Then, in the same folder, ``signoff run signoff/pea_part.toml --release``
and ``signoff run signoff/pea_top.toml --release``, one after the other,
printed:

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

(``lock`` is not applicable in a build folder outside the project's own
place; ``signoff lock`` in the project passes.) Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - pea_part
     - pea_top
   * - setup WNS, slow (ns)
     - +0.123
     - +0.352
   * - hold WNS, fast (ns)
     - +0.076
     - +0.017
   * - cell area (um2)
     - 419,620
     - 355,080
   * - power in the workload run, typical (mW)
     - 42.67
     - 236.36
   * - IR drop at the virus's power, worst rail
     - 0.046% (VSS)
     - 0.513% (VSS)

The partition's worst shift-input setup path reads +0.293 ns, its shift
outputs +0.123 ns (the sender's share). The top's port registers are
clocked within 0.423 ns of their mean (limit 0.5 ns), its clock slew is
at most 97.8 ps at typical, and the worst SRAM output load is 45.1 fF in
the partition (one pin was buffered at 62.4 fF) and within its limit at the
top. The worst capacitance at the top is ``place7554/X`` at 298.9 fF of
300 fF.

The project's checks in the same run: flat timing passed its 218 items
over both modes and corners, with no class under +0.085 ns (control inputs,
hold at fast); the wrap at +1.482 and +1.547 ns at slow, hold +1.462 ns at
fast; its segments as in the table above; the partitions' registers
clocked 0.019 to 0.023 ns after the top's at slow (the pins' lead 1.200 to
1.213 ns on the ECO's trim, against the partition's 1.228 ns). IR drop per
partition instance 0.439% (u_part3, VSS, limit 2%), 12 of 12 hot spots,
idle power 2.54% of the virus's standard-cell power (limit 15%), 117,293
cells placed at the finish (104,981 at placement), scan shift intact
through the partition's 4 chains and the top's 20, no unknown control
output in four-state simulation, and 39 hand-off files in build/views. The
wrap's wire lies 71% on Metal3, 12% on Metal5, 12% on Metal2 and 6% on
Metal4 (576 nets, 354 mm).

A second clean build of 41692f0 (``make pea_part-gds pea_part-abstract``
then ``make pea_top-gds``, THREADS=8, in another folder, while the trial
above ran beside it) gave the same file as the release run at every stage
of the partition, its LEF and its three Liberty views, and the same
extracted SPEF and GDS but for the date in the SPEF and the write times in
the GDS records of the library and its cells (0x0102 and 0x0502, checked
record by record). At the top it gave the same synthesis netlist, the same
floorplan, placement, clock-tree, global-route, detailed-route and ECO
databases, the same sign-off parasitics of the routed top, the same
finished database, netlist and DEF, and the same SPEF and GDS but for their
dates, as at the partition. Builds of this commit repeat on this machine.

A build on another machine of the same kind (15 cores) repeated release 1.1
exactly. ``make signoff THREADS=8`` on a fresh clone of commit 2015b95 (the
release's design with its documents and the leaf split off), after ``pip
install matplotlib`` as the README says, passed all 20 steps in 4 h 17 min
(the partition's flow 3,451 s, the top's 7,339 s with 68 min of detailed
routing, idle power 1,627 s), so the run's time depends on the machine. Its
``--record`` rewrote runs/signoff.csv with the same bytes as the committed
file, the five pictures that it draws in doc/img came out byte-identical,
and every stage summary of the top matched this record: placement +0.330,
tree +0.095, global route +0.236 ns, +0.193 ns before the ECO with hold
-0.054 ns, 79 antenna nets after the first detailed route. Flat timing
passed 218 of 218 items with the wrap at +1.482 and +1.547 ns and the same
segments, IR drop per instance 0.439% (u_part3 VSS), idle power 2.541%, and
104,981 cells placed and 117,293 finished. ``signoff run
signoff/LEVEL.toml --release`` on both levels, one after the other, printed
``SIGNOFF PASS pea_part: 30 passed`` and ``SIGNOFF PASS pea_top: 31
passed``, with the lock compared and passed at both.

Open
----

- The top's detailed routing can spend an hour in one region of the
  router when few markers are left on long nets (two builds of 1eeca49);
  the release run's route stage took 30 min. The router has no setting for
  it, and the global route's antenna repair does not see the nets that
  break the rule after detailed routing.
- The tree builder's leaves at the top hang sparse registers up to 1.3 mm
  away, and the finish stage's series buffers on their clock pins put the
  port's registers 0.423 ns from their mean (limit 0.5 ns; 0.539 ns in the
  trial). Hold into one of them is +0.017 ns at fast. The leaf split gave
  0.387 ns and +0.050 ns in the leaf trial and is to be switched on, with
  a full build, for the next release.
- The partition pins' clock trim used its strongest cell (sg13g2_buf_8) on
  all four pins and still fell 0.015 to 0.028 ns short of the partition's
  insertion delay.
- The top's sign-off reads the wrap and the partition boundary 0.052 to
  0.058 ns more optimistically than flat timing.
- The two halves of the sequencer's gated tree and the partition's
  placement against the plan (multipliers and root clock gate), as the
  previous record lists them.
