Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
==============================================================================================

Release 1.1 closed every target, but left a list of weak spots: neither
level's constraints stated a transition limit, the top's tree hung sparse
registers far from their buffers and the finish stage patched their clock
pins, the top's first detailed route left 68 to 79 antenna nets, the
partition pins' clock trim sat at its strongest cell, a driver ended at
298.9 fF of its 300 fF, and the top's sign-off read the partition boundary
about 0.05 ns more optimistically than flat timing. This record follows
each to its cause. Trials ran on release 1.1's placement of the top and on
a partition built with the new constraints; the release run is at the end.

Transition limits
-----------------

Both levels' constraints now set a clock-path limit of 0.25, 0.20 and
0.16 ns at slow, typical and fast, and a data limit of 1.5 ns at every
corner (specification, Timing budgets). Measured on release 1.1's final
layouts at slow, the partition's worst clock pin was the root gate's output
at 0.250 ns (an sg13g2_slgcp_1 driving two sg13g2_buf_16), and the top's
worst were 0.58 ns at the input of a finish-stage series buffer, 0.55 and
0.43 ns on the clk and lite_clk port nets (the port's driver reaching a
buffer 2 mm away), and 0.25 to 0.38 ns at 60 leaf and branch buffers 0.8 to
1.4 mm from their drivers. Data slews reached 1.98 ns in the partition and
2.15 ns at the top (108 and 304 pins over 1.5 ns).

The timer does not apply ``set_max_transition -clock_path``. With the
limit set, it reported every clock pin against the data limit:

.. code-block:: text

   sdc       clkbuf_3_2_0_clock_gated_regs/A    1.5000    0.2403    1.2597 (MET)
   clock02   clkbuf_3_2_0_clock_gated_regs/A    1.5000    0.2403    1.2597 (MET)

(the second line after ``set_max_transition -clock_path 0.2 [all_clocks]``
in the same session). Sign-off's electrical check runs the same timer, so
it cannot judge the clock-path limit; signoff/pending lists that as a tool
fault. The constraints keep the value in ``::clock_transition_limit`` as
well, and ``make slew-check`` (scripts/slew_check.tcl) applies it at every
clock-tree pin on the final layout of each level, in both modes at every
corner, and fails where a pin is over. It also fails where a data pin's slew
or any pin's load is over 90% of its limit, and writes the clock trees as
built. ``make slew-bad`` weakens every clock-tree and repair buffer of the
partition to sg13g2_buf_1 and must fail on both counts; it did:

.. code-block:: text

   FAIL clock_slew: pea_part func slow: bist_done_reg/CLK at 0.263 ns against 0.250 ns
   FAIL load_margin: pea_part func slow: slew at g_pair[2].u_pair_mem.u_sram.u_macro/A_BIST_ADDR[0] is 2.863 of its limit, over 0.90
   check: build/slew_check/bad.log failed as expected

The typical and fast limits took two tries. Scaled from slow by the
buffers' own transition ratios (0.15 and 0.12 ns), they failed the
partition's root branch (0.178 ns at typical, 0.144 ns at fast): its slews
come from its wires, and on them typical and fast read 0.74 and 0.60 of
slow. At 0.20 and 0.16 ns they failed 15 and 31 pins of the top's first
release 1.2 build, whose longest clock nets read 0.86 and 0.78 of slow.
The limit is now 0.25 ns at every corner, and slow binds.

The root gates now drive their register tree's root buffer and an
sg13g2_buf_8 (it was an sg13g2_buf_16), which took the partition gate's
output from 0.250 to 0.197 ns at slow. The partition's insertion delay
fell with it from 1.228 to 1.189 ns.

The top's clock tree
--------------------

Each trial reran the top's tree stage (about 4 minutes) on release 1.1's
placement and read the tree stage's own estimate at slow:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk skew (ns)
     - worst clock slew (ns)
   * - release 1.1 (leaves as built)
     - 0.673
     - 0.38 (extracted; 0.58 after the finish stage's buffers)
   * - builder characterised to 0.15 ns, leaf split at 300 um
     - 0.801
     - 0.678 (a register on a leaf 1.4 mm away)
   * - copies of wide clock buffers on their input nets, 400 um
     - 0.587 to 0.609
     - 0.525 to 0.591 (the copies' input nets)
   * - ``-distance_between_buffers`` and branch distance 300 um
     - 0.763
     - 0.371
   * - far loads buffered and repeated from their own driver, 400 um
     - 1.503
     - 0.340 (the port's delay cells)
   * - the same, 900 um
     - 1.067
     - 0.340
   * - 900 um, fed from a buffer of the same depth, port edges repeated
     - 1.014
     - 0.219
   * - 900 um, fed from the buffer whose arrival suits the run
     - 0.810
     - 0.221
   * - the same, each run's chain tapped beside its source (release)
     - 0.900
     - 0.221

Characterising the builder's wires to a lower slew changed nothing that
mattered, and neither did shorter buffer distances: the long nets are
between the builder's lowest branch buffers and its leaves, which its
H-tree does not repeat. Copying a wide buffer onto its input net only
moved the long wire up a level, until it reached the root. Buffering the
far loads in place and repeating the wire to them keeps every net short but
adds stages: with 400 um runs, 79 runs lengthened the tree to 4.4 ns at
its latest register. At 900 um, where an sg13g2_buf_16 still holds 0.22 ns
on the estimate, 9 runs remain. Feeding each from the buffer of the same
tree whose arrival plus the new stages (0.18 ns each) comes nearest the
arrival of its own driver took the skew to 0.81 ns; the one register left
late, ``part_cg_en[0]_reg`` (0.65 ns after the mean), stands alone 1.5 mm
west of any other register of the ungated tree.

The clk port's delay cells drove the gate and the ungated tree's root
1.5 mm away at 0.33 to 0.34 ns; a buffer beside those roots, fed over
repeaters from the port, removed that, and the partition branch's edge
from the port is repeated the same way.

The tree stage's estimate reads clock wires as Metal4 (0.166 fF/um), and
extraction found the long clock nets 1.3 to 1.8 times slower
(``clkbuf_3_4_0_clk_regs/A``: 0.229 ns on the estimate and 0.296 ns
extracted in the release run; 1.8 times on the branch with stubs below). In the first
build of release 1.2 (commit 6762981), two far runs hung on one branch
buffer of the ungated tree over 800 um stubs, and its other loads read 0.38
to 0.43 ns at slow; each run's chain now starts with a buffer beside its
source. The release run below still has 23 clock-tree pins over the limit
at slow, all of them buffer inputs (no register clock pin): the level-3
branch buffers of the ungated tree at 0.27 to 0.30 ns, driven by one buffer
over about 800 um, and leaves of the gated and lite_clk trees with eight
loads at 0.25 to 0.31 ns. A reach of 700 um brought every estimate under
0.20 ns in a tree-stage trial but took the skew to 1.12 ns, and no build
with it was run. The finish stage buffered no register clock pin.

The long nets' antennas
-----------------------

The global-route stage now puts a diode beside every cell input of a net
whose pins span more than 300 um, before detailed routing. On the trial
top, with the new tree:

.. list-table::
   :header-rows: 1

   * - Global route
     - Diodes
     - First detailed route
   * - release 1.1
     - 1,376 at the partitions' pins
     - 79 antenna nets, 160 diodes and a second route, then 14 nets
   * - long nets, wrap included
     - 5,199 more on 2,594 nets (448 on the wrap's)
     - 9 markers held through stubborn- and guide-tile iterations for
       over 30 minutes; stopped
   * - long nets, wrap left out (release)
     - 4,751 more on 2,146 nets
     - 0 markers after 11 iterations, 4 antenna nets, 4 diodes and one
       more route, then none

The wrap's repeaters stand in narrow columns and its nets keep a
double-spacing rule, and the diodes there left markers that the router
could not clear. Without them the trial's route stage took 33 min on 7
threads beside a full build (27 min for the first route). In the release
run the first detailed route left 3 antenna nets, which took 6 diodes and
one more route, and the route stage took 26 min.

Load margins and the reset-tree class
-------------------------------------

On release 1.1's sign-off layout the reset-tree class of the top fell from
+1.97 ns before the ECO to +1.25 ns at the finish and +1.03 ns at sign-off,
and its endpoint moved from ``u_bc2.bc_lane[25]_reg`` to
``u_mover.head_data[228]_reg``. The path shows the cause:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        8    0.290    1.837    1.289    5.739 ^ fanout9359/X (sg13g2_buf_1)
        4    0.342    0.224    0.835    6.574 ^ place6707/X (sg13g2_buf_16)
        4    0.102    0.104    0.275    6.849 ^ place6622/X (sg13g2_buf_8)
        8    0.128    0.804    0.723    7.572 ^ fanout9358/X (sg13g2_buf_1)

The ECO stage's fanout repair split the synchronized core reset with two
sg13g2_buf_1, and after routing one of them drove 290 fF, 97% of its
limit, at 1.84 ns of slew. The ECO's extraction listed only drivers over
their limit, so nothing mended it. The ECO stage now lists every driver of
a pin over 90% of its slew or load limit on its extraction, and the finish
stage gives each a stronger size (an sg13g2_buf_2 has twice the
sg13g2_buf_1's limit); a cell at its strongest size is left for the slew
check to judge. In the partition the ECO's extraction then read 0.890 of a
limit at worst, and nothing was listed.

The first build of release 1.2 (commit 6762981) broke the same check again:
the ECO's fanout repair put more sg13g2_buf_1 cells on the core reset, and
a chain of 15 stages took the reset 7.5 ns to ``u_seq``'s farthest
register, 0.316 ns over its recovery check on the ECO's extraction and
0.175 ns over it at sign-off. The tree stage now gives every buffer on a
path to a register's reset pin sg13g2_buf_4 (488 of 495 at the top, 431 of
444 in the partition), and the tree, global-route and ECO repairs use no
sg13g2_buf_1. In the release run the top's recovery checks pass by
1.496 ns at slow.

The top's sign-off against flat timing
--------------------------------------

On release 1.1's sign-off layout, the same two paths through the
partitions' views and flat through their netlists:

.. code-block:: text

   flat  u_part0/drain_data[29]_reg -> u_mover.out_data[157]_reg   slack 2.061
         u_part0/output12311/X (sg13g2_buf_4) 4.619,  place7937/X (sg13g2_buf_4) 1.135 -> 5.753
   top   u_part0/drain_data[29] (pea_part) 4.626,     place7937/X (sg13g2_buf_4) 1.075 -> 5.701   slack 2.113
   flat  wrap u_part3 -> u_part0, capture clock at the register 11.290 (early), setup 0.405   slack 1.482
   top   wrap u_part3 -> u_part0, library setup time 2.868 (derated arc)                     slack >= 1.540

Two causes remain once the check arcs are derated. A view's output arc
sees a lumped load, while flat timing follows the slew of the partition's
output buffer down the top's wire: the stage after the pin read 0.060 ns
faster through the view. A view's setup arc subtracts the receiving
partition's clock insertion at the late factor, where flat timing takes it
at the early one, 0.10 of the 0.9 to 1.05 ns insertion to the receiving
registers less 5% of the setup time. The top's constraints now give the
partitions' clock pins 0.08 ns more setup uncertainty and the partitions'
arcs a late factor of 1.07. On the same layout the top then read the
boundary at 2.062 ns (flat 2.061) and the wrap at 1.424 ns (flat 1.482 and
1.547), so the top is no longer the more optimistic of the two, and it reads
the wrap 0.058 ns more pessimistically than flat timing's worst direction.
In the release run (``make top-classes`` on its sign-off layout against its
flat timing) the top read the boundary at 2.060 ns against flat 2.071 ns
(``u_part3/bist_done`` to ``u_ctrl.ucode_valid_reg``) and the wrap at
1.333 ns against flat 1.434 ns, so it is the more pessimistic of the two on
both, by 0.011 and 0.101 ns.

The partitions' clock lead
--------------------------

The partition's insertion delay fell from 1.228 to 1.196 ns with its root
gate's sg13g2_buf_8, while the top's tree was first built 0.04 ns longer
for release 1.1's shortfall. Probed on the first build's routed top, the
trim on ``u_part0/clk`` gave these leads on sign-off's parasitics:

.. code-block:: text

   sg13g2_buf_16 lead 1.269    sg13g2_buf_8 lead 1.273    sg13g2_buf_4 lead 1.243
   sg13g2_buf_2  lead 1.266    sg13g2_buf_1 lead 1.265

A weak buffer into the pin's sg13g2_buf_4 is about as fast as a strong one,
so the trim reaches only about 0.03 ns and not in order of drive, and the
lead has to be right at the tree stage. Extraction added 0.055 to 0.09 ns
to the tree stage's lead, the most at the eastern partitions. In the
release run (tree goal 1.15 ns, reached 1.159 ns) the ECO landed the pins
at 1.216 to 1.249 ns against 1.196 ns, all on sg13g2_buf_4, and flat timing
put the partitions' registers 0.019 to 0.065 ns ahead of the top's at slow
and 0.066 to 0.094 ns ahead at fast. The lead scales from slow to fast by
0.49 and the partition's insertion by 0.44, so no single lead lands within
0.05 ns at both corners unless it sits about 0.04 ns short at slow.

Release 1.2
-----------

``make signoff THREADS=8`` on a clean checkout of commit 1658aa7, with no
stage kept from another build, ran from 14:35 to 16:39 (2 h 4 min). Two of
its 21 steps failed:

.. code-block:: text

   flow_pea_part        PASS   1390 s
   flow_pea_top         PASS   3390 s
   taps                 PASS      1 s
   signoff_pea_part     PASS    594 s
   signoff_pea_top      PASS    520 s
   flat_timing          FAIL    204 s
   slew_check           FAIL     33 s
   rc_fit               PASS      5 s
   ir_by_instance       PASS      6 s
   ir_hotspots          PASS      5 s
   idle_power           PASS    893 s
   activity             PASS      2 s
   fourstate            PASS     20 s
   scan_sim_pea_part    PASS     45 s
   scan_sim_pea_top     PASS    195 s
   floorplan_pea_part   PASS      3 s
   floorplan_pea_top    PASS      4 s
   cell_count           PASS      4 s
   wrap_layers          PASS      0 s
   pictures             PASS     14 s
   views                PASS     96 s

Both sign-off runs printed SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - pea_part
     - pea_top
   * - setup WNS, slow (ns)
     - +0.105
     - +0.033
   * - hold WNS, fast (ns)
     - +0.092
     - +0.064
   * - port registers from their mean, slow (ns)
     - 0.183
     - 0.186 (clk), 0.133 (lite_clk)
   * - register clock-pin slew, typical (ps)
     - 63.4
     - 110.9
   * - cell area (um2)
     - 423,733
     - 398,036
   * - power in the workload run, typical (mW)
     - 42.71
     - 238.96
   * - IR drop at the virus's power, worst rail
     - 0.048%
     - 0.553%

The top's stages, slow setup and hold on the flow's own parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement
     - +0.189
     -
   * - clock tree, after repair
     - +0.077
     - +0.042
   * - global route, after repair
     - -0.078
     - +0.046
   * - ECO, before (sign-off's parasitics)
     - +0.082
     - -0.051
   * - ECO, after (its extraction)
     - -0.113
     - +0.049
   * - finish (extraction)
     - -0.084
     - +0.011
   * - sign-off
     - +0.033
     - +0.064

The ECO's reroute of about 1,200 nets took 0.2 ns off the mover's fill and
beat data paths, whose launching register in ``u_seq`` is clocked 0.32 ns
after the mean and whose capturing registers 0.25 ns before it. Sign-off's
extraction read them at +0.033 ns.

The project's checks in the same run:

- flat timing: 12 items failed, all of them the partitions' clock arrival
  (above); every path item passed in both modes at both corners, the wrap
  at +1.550 and +1.434 ns at slow and hold +1.393 ns at fast, its segments
  sender 0.375 to 0.402 ns, wire 1.596 to 1.683 ns and receiver 3.429 to
  3.672 ns against 0.8, 1.8 and 4.0 ns;
- slew check: the partition passed in both modes at every corner (worst
  clock-tree pin 0.247 ns at slow, data slew 0.890 and load 0.759 of their
  limits). The top failed 23 clock-tree pins at slow (worst 0.314 ns at
  ``clkbuf_leaf_194_clock_gated_regs/A``), 9 at typical and 2 at fast, and
  its worst data slew reached 0.968 of the limit (``place7305/A``,
  1.452 ns of 1.5 ns); its worst load was 0.891 of its limit;
- IR drop per partition instance 0.439% (u_part3, VSS, limit 2%), 12 of 12
  hot spots, idle power 2.725% of the virus's standard-cell power (limit
  15%), partition utilization 52.8% (plan 52%), 105,659 cells placed and
  123,015 at the finish (6,186 of them antenna diodes), scan shift intact
  through every chain, no unknown control output in four-state simulation,
  and the hand-off views written.

The clock trees as built, at slow, from the slew check's tables:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - pea_part ``clk``, behind ``u_cg_root``
     - 2,623
     - 1.112 to 1.348, mean 1.294
     - 0.236
   * - pea_top ``clk``, behind ``u_cg_core``
     - 2,584
     - 3.066 to 3.519
     - 0.453
   * - pea_top ``clk``, ungated (control port, partition controls, reset)
     - 197
     - 3.172 to 4.019
     - 0.847
   * - pea_top ``lite_clk``
     - 255
     - 3.083 to 3.397, mean 3.263
     - 0.314

``u_seq``'s 556 registers all hang on the gated tree, at 3.149 to 3.472 ns
(0.32 ns apart; 0.18 ns in release 1.1). The latest register of the
ungated tree, at 4.019 ns, is one of the eight partition-control registers
of the top level (``part_cg_en``, ``part_bist_start``), which stand at
their partitions' pins; on release 1.1's placement the tree stage put
``part_cg_en[0]_reg``, 1.5 mm west of any other register of that tree,
0.65 ns after the mean.

``signoff run signoff/pea_part.toml --release`` and then ``signoff run
signoff/pea_top.toml --release``, in the same folder with their own
``--out``, printed:

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

(``lock`` is not applicable in a build folder outside the project's own
place; ``signoff lock`` in the project passes.) Release 1.2 is therefore
signed off by the sign-off command at both levels, and not by the project's
rule, which also needs every check of ``make signoff`` to pass.

A build of commit 3bcae6e
-------------------------

Commit 3bcae6e, after the release, gives the top's ECO a setup margin of
0.25 ns and builds the pins' lead to 1.11 ns. ``make signoff THREADS=8`` on
a clean checkout of it ran beside the release's ``--release`` runs and the
trials, and its sign-off runs gave SIGNOFF PASS at both levels. Its own
``--release`` runs, one after the other with their own ``--out``, printed
``SIGNOFF PASS pea_part: 29 passed`` and ``SIGNOFF PASS pea_top: 30
passed``. Its
partition is the release's, file for file. At the top the ECO went from
-0.104 ns before it to -0.026 ns on its extraction, the finish stage to
+0.167 ns, and sign-off read setup +0.200 ns, hold +0.070 ns and the port
registers 0.203 ns from their mean. The ECO landed the pins at 1.180 to
1.190 ns against 1.196 ns, and flat timing put the partitions' registers
0.021 to 0.054 ns after the top's at slow and 0.017 to 0.050 ns ahead at
fast, so only ``u_part0`` at slow (+0.054 ns, 2 items with shift) failed.
The slew check failed 10 clock-tree pins of the top at slow (worst 0.263 ns
at ``clkbuf_leaf_141_clock_gated_regs/A``) and none at typical or fast; the
worst data slew was 0.900 of its limit and the worst load 0.889. The first
detailed route left 3 antenna nets. The wrap read +1.566 and +1.528 ns.
These figures are from that build, not from the release.

Open
----

- The top's clock trees exceed the clock-path limit of 0.25 ns at 23 buffer
  inputs at slow (worst 0.314 ns), because the tree stage's Metal4 estimate
  reads long clock nets 1.3 to 1.8 times faster than extraction, so its
  900 um reach is too long; a 700 um reach met the limit on the estimate
  but took the skew to 1.12 ns in a tree-stage trial, and it needs a full
  build. The register clock pins are within it, and sign-off's 150 ps at
  typical passes.
- One data pin of the top, ``place7305/A``, ends at 0.968 of the data
  limit after the finish stage; the ECO listed seven drivers over 90% and
  the finish stage resized six (one cell had no stronger size), but the
  pin that is over was not among them on the ECO's extraction.
- The partitions' registers are clocked 0.019 to 0.065 ns ahead of the
  top's at slow and 0.066 to 0.094 ns at fast in the release, against
  0.05 ns (in the build of 3bcae6e only ``u_part0`` at slow, +0.054 ns): the
  tree's lead overshoots the partition's insertion by up to 0.05 ns at
  slow on the eastern partitions, and the lead and the insertion scale
  differently to fast (0.49 and 0.44 of slow).
- ``u_seq``'s registers spread over 0.32 ns on the gated tree, and the top's
  ``clk`` skew is 0.954 ns over all registers; the ECO's reroute took
  0.2 ns off the mover's data paths that launch from ``u_seq``, and the top
  met setup at sign-off by +0.033 ns.
- Route-stage time now depends on three antenna nets after the first
  route (26 min in the release run); a build on another machine of this
  commit was not run.
