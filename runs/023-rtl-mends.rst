Release 1.3's RTL mends: STATUS, the window time at eight lanes, the coverage exclusions and a core access at a core reset
========================================================================================================================

Four faults were found in release 1.3's RTL and sign-off configuration after
its build: a ``STATUS`` word that shows neither BIST_BUSY nor IDLE for one
cycle at the end of BIST, a window time of 2,311 cycles at ``LANES`` = 8, two
coverage exclusions that match reachable lines, and a core access that
completes its handshake after a core reset has taken effect. This record
gives the mends, the tests that failed before them, and the layout of the
mended RTL with its sign-off. Design review G1 to G4 list the findings.

The mends and their tests
-------------------------

``STATUS`` (commit 21caa26). IDLE came from ``status_busy``, a register of
``running || mover_busy || bist_run`` one ``clk`` cycle behind ``bist_run``,
which drives BIST_BUSY. IDLE is now formed from the registers that drive
RUNNING, MOVER_BUSY and BIST_BUSY in the same word. The bench run ``bist``
now reads ``STATUS`` back to back through six BIST runs, plain and injected,
with the first read one ``clk`` cycle later in each run, and checks every
word (commit e27a16a). On the RTL before the mend it failed:

.. code-block:: text

   ERROR cycle 48541 (413080.655 ns): bist: STATUS 0x00000080 in read 855 after the BIST write (inject 0, shift 4): IDLE disagrees with RUNNING, MOVER_BUSY and BIST_BUSY
   ERROR cycle 53723 (457179.475 ns): bist: STATUS 0x000000c0 in read 855 after the BIST write (inject 1, shift 5): IDLE disagrees with RUNNING, MOVER_BUSY and BIST_BUSY

(FRAME_DONE, bit 7, stays set from the run's earlier case.) With the mend all
twelve runs pass. The reads start only after the BIST command's response, so
the first cycle of a run, where the old RTL set both bits, is not reached
from the port.

Window time at ``LANES`` = 8 (commit 2f3c665). ``make lanes8-throughput``
builds copies of the RTL at ``LANES`` = 8 and 6, streams six windows of 256
random rows at full rate into the 3x3 filter with the result stream always
ready, checks every result beat against the reference model, and requires
2,286 cycles for every window after the first (commit 1ea7fae). On the RTL
before the mend:

.. code-block:: text

   lanes throughput: LANES = 8, window 2: 2311 cycles (first beat to first beat 2311), 3.5171 pixels per cycle
   FAIL lanes8_window_time: 2307.4 cycles a window, 3.5226 pixels per cycle; windows 2, 3, 4, 5, 6 not 2286 cycles
   PASS lanes6_window_time: 2286.0 cycles a window, 2.6667 pixels per cycle, every window after the first 2286 cycles

With the mend windows 2 to 6 take 2,286 cycles at both lane counts (3.5556
and 2.6667 pixels per cycle), with all 12,192 and 9,144 result beats equal to
the model's. At ``LANES`` = 8 the mover issues an odd beat and the next in
one free slot for the fill and for the drain, and the output queue holds 16
beats, because 8 credits, each back 9 cycles after its read, hold the drain
to 8 beats in 9 cycles. The new logic is switched off at ``LANES`` = 4 and
6: synthesis of both levels gives the same netlist as before, byte for byte
(``1_synth.v`` sha256 846d764e... for the top, dc0f8305... for the
partition, on commit 21caa26 and on the mended RTL).

Coverage exclusions (commit 21caa26). ``default: begin`` of ``pea_ctrl``
matched five lines, and ``if (!start) begin`` of ``pea_mbist`` two. The
state defaults of ``pea_ctrl`` are now single-line items that the exclusion
names, and the FINISH state tests ``start`` with its return to IDLE in the
else arm, so each exclusion matches one point. Sign-off's coverage with the
narrowed exclusions:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``pea_top``
     - 100% (1,089 of 1,089)
     - 100% (412 of 412)
   * - ``pea_part``
     - 100% (326 of 326)
     - 100% (110 of 110)

A core access at a core reset is not mended (design review G1). The port
registers its ready one ``lite_clk`` cycle ahead of the handshake, so a
reset that takes effect at that edge or one ``clk`` cycle later cannot stop
it: the synchronizer's first stage may feed only its second, and a ready
withdrawn at a ``clk`` edge between two ``lite_clk`` edges would need 1.71
ns from a ``clk`` register to the pin against a clock insertion of about
3.1 ns. The interface guide (Resets) states the window. No test of it was
added to the bench.

The build
---------

``make signoff THREADS=8`` first ran on a clean checkout of commit 21caa26
(the ``STATUS`` mend and the exclusions) with an empty build folder, from
02:50. The partition's flow passed in 1,988 s, and its sign-off, run with its
own ``--out`` while the top was built, failed one check:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst g_pair[0].g_lane[0].u_lane.mul_b_select[0]_reg/Q 9 (at most 8)

Scan stitching had added a scan-input load to a register output that the
placement's repair left at the limit of 8, and ``repair_design`` at the
tree, global-route and ECO stages reported one fanout violation each time
without buffering the net (a trial on the ECO's database repeated it). The
finish stage now gives such a driver a buffer beside the loads with the most
setup slack (commit e3bac90); on this partition it moved two loads. That
changes the partition's views, so the top had to be built again, and the run
was stopped in the top's route stage. The synthesis of the mended RTL at
``LANES`` = 8 (commit 2f3c665) gives both levels' netlists of 21caa26 byte
for byte, so ``make signoff THREADS=8`` of commit 92320db ran from 04:00 on
a checkout of that commit in the same build folder: the partition's stages
up to its ECO were kept by their input hashes, and its finish stage and
everything after it, with the whole top, were built again.

.. code-block:: text

   finish: g_pair\[0\].g_lane\[0\].u_lane.mul_b_select[0] drives 9 loads against the limit of 8, 2 moved to fanout_split_1
   finish: extracted: pea_part setup WNS 0.099 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
   cts: 6 delay cells at clk (sg13g2_buf_16, ...), 1.221 and 0.575 ns against goals of 1.213 and 0.523 at slow and fast
   grt: repaired: pea_top setup WNS -0.002 ns TNS -0.002 ns, hold WNS 0.052 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_top 0 routing markers, 0 antenna nets
   eco: before: pea_top slow setup WNS -0.300 ns, hold WNS 0.211 ns
   eco: u_part0/clk lead 1.256 ns at slow against 1.196 ns, 0.612 ns at fast against 0.519 ns, with sg13g2_buf_4 in clock_pin_trim10687
   eco: 15121 signal nets to route again
   eco: pea_top 0 routing markers, 0 antenna nets
   eco: after: pea_top slow setup WNS 0.127 ns, hold WNS 0.266 ns
   eco: after: pea_top fast setup WNS 2.482 ns, hold WNS 0.051 ns
   finish: extracted: pea_top setup WNS 0.152 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns

The top's route stage took 44 minutes and its ECO 1 h 27 min, whose full
route ended its guides-tiles passes at 0 violations in pass 13 and needed
two antenna rounds (13 diodes, then 1). The partition's sign-off with its
own ``--release`` run on the same layout gave SIGNOFF PASS (29 checks), and
so did the top's, run after ``make signoff`` (30 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 92320db
     - Release 1.3 (9697919)
   * - Sign-off
     - SIGNOFF PASS at both levels (28 and 29 checks)
     - SIGNOFF PASS at both levels
   * - Setup, hold (partition)
     - +0.089, +0.054 ns
     - +0.127, +0.057 ns
   * - Setup, hold (top)
     - +0.307, +0.099 ns
     - +0.388, +0.104 ns
   * - Partition registers ahead of the top's, slow and fast
     - 0.048 to 0.080, 0.085 to 0.107 ns
     - 0.028 to 0.044, 0.053 to 0.061 ns
   * - Wrap wire, both directions
     - 1.802 (u_part3 to u_part0), 1.789 ns
     - 1.741, 1.843 ns
   * - Worst clock-tree pin, top, slow
     - 0.290 ns
     - 0.200 ns
   * - Worst share of a slew or load limit
     - 0.859 (partition), 0.880 (top)
     - 0.816, 0.837
   * - IR drop per instance, partition, top
     - 0.436%, 0.043%, 0.522%
     - 0.435%, 0.047%, 0.539%
   * - Idle power
     - 2.572%
     - 2.724%
   * - Top's ECO
     - 1 h 27 min, 0 markers
     - 2 h 41 min, 0 markers

The run took 3 h 36 min; 20 of its 22 steps passed, and flat timing (15
items) and the slew check (one pin of the top at slow, both modes) failed.
IR drop per instance, the hot spots, idle power, four-state simulation,
scan shift of both levels, the floorplan checks, the cell count (122,554
placed cells, the new buffer ``fanout_split_1`` counted as a cell of no
known class) and the views passed.

The top's worst clock-tree pin ends the eastern branch of the gated tree's
root net, ``clknet_0_clock_gated_regs``, whose driver at x 4,165 um feeds two
sg13g2_buf_16 about 800 um to each side. The tree stage built it to its
0.225 ns goal on an estimate that is up to 64.6% off in slew on the top's
long clock nets. The partition's worst setup path is the east shift output
``she_out[2]`` (0.92 ns from its early clock to the port through three
buffers); the route stage's layout read -0.304 ns and the ECO, aiming 0.15 ns
past zero, reached +0.082 ns.

``make lite-phase`` on the top's sign-off layout gives the offset of
``lite_clk``'s edge that the timing allows:

.. code-block:: text

   corner   early (ns)  late (ns)  limited by
   slow          0.591      1.713  early: lite_clk to clk hold, late: clk to lite_clk hold
   fast          0.153      0.594  early: lite_clk to clk hold, late: clk to lite_clk hold

What was not run
----------------

The bench has no test of a core access at a core reset (G1), and its
``bist`` check does not reach the first cycle of a BIST run from the port.
``make lanes8-throughput`` runs on RTL only, with one seed, full-rate input
and an always-ready sink; ``LANES`` = 4 was synthesized but not simulated.
No attempt was made on the open items of the clock tree, the partition's
lead or the wrap's wire in this build; a change to the tree stage needs the
top built again.
