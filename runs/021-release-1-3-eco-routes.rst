Release 1.3: the ECO's hold miss, kept markers and the lead's extraction allowance
==================================================================================

The build of commit 1e60b39 (run record "Release 1.3 build: antenna diodes
in the ECO's repair, bounded detailed routes, and the lead at both
corners") stopped after the top's ECO, which kept six routing markers and
read a fast hold miss of 0.063 ns on its own extraction. This record finds
the cause of the hold miss, clears the markers that the full schedule
keeps, sets the lead's extraction allowance from that build's own
extraction, and gives the clean build of commit 537e9d7, in which the
partition gave SIGNOFF PASS and the top did not get past its ECO: the
lead came out over its limit, and the ECO's detailed route did not end.
It then corrects the lead (commit 2e092ca), tries it through the ECO, and
follows the ECO's detailed route above the south macros. The first
trials ran on the routed top of the 1e60b39 build, with the sign-off
parasitics that its ECO read and that build's partition views; the later
ones on the placed top of the 537e9d7 build.

The ECO's hold miss
-------------------

The worst hold path after the ECO of the 1e60b39 build, read on the
routed top before the ECO (sign-off's fast parasitics) and on the ECO's
own fast extraction, launches at ``u_bc2.fill_en[0]_reg`` and captures at
``u_bc2.bc_rd_addr[4]_reg/SCD`` (a scan path), both on the gated tree.
The data path is the same in both (0.167 ns); the clock paths are not:

.. code-block:: text

                                         before the ECO   after the ECO
   launch  clkbuf_3_1_0_clock_gated_regs load  0.175 pF      0.067 pF
   launch  clkbuf_5_5_0_clock_gated_regs delay 0.105 ns      0.045 ns
   launch  clkbuf_leaf_193_clock_gated_regs    0.116 ns      0.046 ns
   capture clkbuf_1_1_0_clock_gated_regs delay 0.124 ns      0.191 ns
   slack                                       +0.134 ns     -0.063 ns

A clock net that lost 0.11 pF is a net with missing wire: the finish stage
of that build listed 26 clock nets open in the ECO's extraction. The
ECO's detailed route had left pieces of the clock rule's wires unjoined
(design review, the clock rule's spacing), and the timer read the launch
branch short and the capture branch slow. Commit 3d567ea, which routes the
rule's nets again in the ECO's own session, came after that build. The
ECO of the same routed top with it (4 threads) read:

.. code-block:: text

   eco: repaired: pea_top fast setup WNS 2.546 ns, hold WNS 0.053 ns
   eco: 85 cells added, resized or moved, 2 removed, 20728 locked
   eco: 175 nets to route again
   eco: 320 nets of the clock rule to route again
   eco: pea_top 2 routing markers, 0 antenna nets
   eco: after: pea_top slow setup WNS 0.248 ns, hold WNS 0.195 ns
   eco: after: pea_top fast setup WNS 2.548 ns, hold WNS 0.008 ns

The miss is gone, but the reroutes still took the worst fast hold from the
repair's +0.053 ns to +0.008 ns (``u_ctrl.cg_en_reg/SCD``, a scan path from
``u_mover.stage_count[3]_reg``), and eleven endpoints ended under
+0.07 ns, against the +0.05 ns that the release needs at sign-off. The top's
ECO now repairs hold to 0.1 ns past zero (``ECO_HOLD_MARGIN_NS``); the
partition's stays at 0.05 ns, since its sign-off read +0.072 ns.

Markers that the full schedule keeps
------------------------------------

That ECO's first round left two shorts beside the top edge of the south
macros:

.. code-block:: text

   violation type: Short
           srcs: net:net8789 net:net11045
           bbox = (4741.4800, 228.3800) - (4741.6800, 228.5800) on Layer Metal5
   violation type: Short
           srcs: net:u_ctrl.cmd_data[14] net:net8253
           bbox = (4799.4200, 245.1800) - (4799.6200, 245.3800) on Layer Metal4

``net8789`` runs from ``place8789`` at x 4386 um to the BIST enable pins of
``u_mover.u_stage_lo.u_macro`` at x 5015 to 5021 um, and ``net8253`` to a
data pin of ``u_seq.u_ucode.u_macro``; ``net11045`` is a net of the ECO's
repair. The full schedule (64 passes, 14 minutes at 4 threads) and the
antenna round kept both. The router repairs a marker by rerouting the nets
in it, so the nets around it, which it leaves in place, keep it boxed in;
the route stage, which routes every net, left no marker there. The
detailed routes of the ECO and finish stages now end, when markers remain
after the full schedule, by taking the wires off every signal net whose
global-route guide or pin lies within 10 um of a marker
(``ROUTE_CLEAR_UM``) and running the full schedule once more
(``ROUTE_CLEAR_ROUNDS``). On the ECO's result above:

.. code-block:: text

   route: clearing round 1: 2 markers kept by the full schedule, 131 nets within 10 um of them routed again
   [INFO DRT-0199]   Number of violations = 2317.
   [INFO DRT-0199]   Number of violations = 533.
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   trial: 0 markers after clearing

The clearing round took 16 minutes at 4 threads.

The lead's extraction allowance
-------------------------------

The tree stage of the 1e60b39 build built the partition pins' lead to
1.211 ns at slow and 0.578 ns at fast on its estimate, against goals of
1.231 and 0.532 ns (the partition's insertion plus 0.015 and 0.009 ns for
extraction). Sign-off's extraction of the routed top, with the tree
stage's own trim buffers (sg13g2_buf_4) still in place, read the pins'
leads as:

.. code-block:: text

   lead: u_part0/clk slow 1.137 fast 0.531 trim sg13g2_buf_4
   lead: u_part1/clk slow 1.142 fast 0.531 trim sg13g2_buf_4
   lead: u_part2/clk slow 1.147 fast 0.533 trim sg13g2_buf_4
   lead: u_part3/clk slow 1.186 fast 0.557 trim sg13g2_buf_4

That is 0.058 ns at slow and 0.040 ns at fast shorter on average than the
estimate; the 0.035 and 0.03 ns of the earlier record compared the
estimate with the leads after the ECO's trim had changed three of the four
trim buffers. The allowance is now 0.058 and 0.040 ns
(``CLOCK_EARLY_EXTRACTION_NS``). The eastern pin's lead is 0.049 ns
longer than the western one's at slow; the ECO's trim takes that up.

The registers of one unit
-------------------------

The registers' clock arrival by unit on the same routed top (sign-off's slow
parasitics, before the ECO):

.. code-block:: text

   unit          registers  earliest  mean   latest  spread (ns)
   u_seq            556      3.029   3.129   3.200   0.171
   u_mover         1188      2.976   3.056   3.196   0.220
   u_ctrl           187      3.107   3.146   3.495   0.388
   u_bc0 to u_bc3   157 each 2.955   3.033-3.095  3.193  0.135-0.179
   all registers of clk              3.082

``u_seq`` spread 0.32 ns in release 1.2 and 0.171 ns here, with its latest
register 0.118 ns after the mean of all registers. Between the two the tree
stage gained the clock rule with its fitted estimate and the slew goal of
0.225 ns on every clock-tree pin; this record does not separate their
effects on the spread.
``u_ctrl``'s latest register is ``cg_count[0]_reg``, 0.35 ns after the
unit's mean.

The build of commit 537e9d7
---------------------------

``make signoff THREADS=8`` on a clean checkout of commit 537e9d7, with an
empty build folder. The partition's flow passed in 1,575 s. A sign-off
run of the finished partition, with its own ``--out``, gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.12692 hold_slack_ns=0.057081 ...
   SIGNOFF PASS pea_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

so the clock rule's spacing no longer fails the partition. ``make
slew-check``'s partition half on that run read every clock-tree pin within
the 0.25 ns clock-path limit in both modes, worst 0.191, 0.130 and 0.089
ns at slow, typical and fast (``clkbuf_0_clock_gated_regs/A``), and the
worst share of any slew or load limit 0.816 (``B_DOUT[13]`` of a pair
memory, a load). The sign-off run's own slew report at slow still holds
the clock pins to the data limit: its worst item is the data pin
``g_pair[2].u_pair_mem.u_sram.u_macro/B_ADDR[2]`` with 0.145 ns of slack,
while ``clkbuf_0_clock_gated_regs/A`` stands 0.059 ns inside the
clock-path limit that the run's effective constraints carry. The top's
tree stage built the partition pins' lead on its estimate as:

.. code-block:: text

   cts: 9 delay cells at clk (sg13g2_buf_16 x 9), 1.298 and 0.618 ns against goals of 1.277 and 0.565 at slow and fast
   cts: clk slow insertion 3.327 ns mean, 3.203 to 4.166 over 2781 registers, skew 0.963 ns
   cts: clock slew 0.224 ns at clkbuf_leaf_43_clock_gated_regs/A
   grt: repaired: pea_top setup WNS 0.045 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_top 0 routing markers, 0 antenna nets

and the ECO read the pins' lead on sign-off's parasitics of the routed
top as:

.. code-block:: text

   eco: u_part0/clk lead 1.288 ns at slow against 1.219 ns, 0.621 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part1/clk lead 1.278 ns at slow against 1.219 ns, 0.615 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part2/clk lead 1.275 ns at slow against 1.219 ns, 0.610 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part3/clk lead 1.281 ns at slow against 1.219 ns, 0.612 ns at fast against 0.525 ns, with sg13g2_buf_4

Extraction shortened this tree's lead by only 0.017 ns at slow and 0.004
ns at fast on average against the tree stage's mean, not by the 0.058 and
0.040 ns that the 1e60b39 build's tree had read, so the allowance put
every pin 0.056 to 0.069 ns early at slow and 0.085 to 0.096 ns early at
fast, over the 0.05 ns limit; no drive of the trim buffer came nearer.
The tree itself had also missed its fast goal by 0.053 ns: nine
sg13g2_buf_16 were the best count, and eight would have left 0.073 ns at
slow.

The lead's allowance and the pins' branch
-----------------------------------------

Commit 2e092ca sets the allowance to what this build read (0.017 ns at
slow, 0.004 ns at fast). The tree stage was then run on the placed top of
this build (``7_scan.odb``) for several repeater spacings of the pins'
branch (``CLOCK_EARLY_REPEATER_UM``), each on the same allowance:

.. code-block:: text

   spacing (um)  lead cells                     slow / fast (ns)  goals (ns)     error (ns)
   900 to 1025   8 sg13g2_buf_16                1.204 / 0.577     1.236 / 0.529  -0.032 / +0.048
   1050          8 sg13g2_buf_16                1.239 / 0.573     1.236 / 0.529  +0.003 / +0.044
   1100 to 1200  6 sg13g2_buf_16, 1 dlygate4sd1  1.233 / 0.546     1.236 / 0.529  branch broken

From 1100 um the slew goal's copies broke the pins' branch: a copy saw
1.27 ns of slew, two pins arrived 1.35 ns after the other two, and the
lite_clk tree needed more than 30 delay cells to follow. At 1050 um the
tree is as sound as at 900 um (clock slew 0.224 ns on the estimate, setup
+0.076 ns and hold +0.041 ns after the tree stage's repair) and leaves the
error mostly at fast, where a weaker trim buffer in the ECO takes the lead
down at both corners. Commit 2e092ca repeats the pins' branch every
1050 um.

The tree of commit 2e092ca through the ECO
------------------------------------------

The tree stage with commit 2e092ca's settings was run on the placed top of
the 537e9d7 build, then global route, detailed route and the ECO stage
(6 threads; sign-off's parasitics of the routed top for the ECO, the
537e9d7 build's partition views). Global route repaired to setup +0.035 ns
and hold +0.016 ns with no congested tile, and the route stage left no
marker and no antenna net. The ECO read:

.. code-block:: text

   eco: before: pea_top slow setup WNS 0.074 ns, hold WNS 0.176 ns
   eco: before: pea_top fast setup WNS 2.555 ns, hold WNS -0.020 ns
   eco: u_part0/clk lead 1.243 ns at slow against 1.219 ns, 0.569 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part1/clk lead 1.247 ns at slow against 1.219 ns, 0.572 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part2/clk lead 1.227 ns at slow against 1.219 ns, 0.563 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: u_part3/clk lead 1.230 ns at slow against 1.219 ns, 0.564 ns at fast against 0.525 ns, with sg13g2_buf_4
   eco: repaired: pea_top slow setup WNS 0.269 ns, hold WNS 0.315 ns
   eco: repaired: pea_top fast setup WNS 2.555 ns, hold WNS 0.101 ns
   eco: 204 cells added, resized or moved, 2 removed, 20616 locked
   eco: 423 nets to route again

Extraction shortened this tree's lead by 0.002 ns at slow and 0.006 ns at
fast on average against the estimate, near the allowance. Every
partition's registers would be 0.008 to 0.028 ns early at slow and 0.038
to 0.047 ns early at fast: within the 0.05 ns limit, and outside the 0.03
ns aim at fast. The lead so built scales 0.46 from slow to fast against
the insertion's 0.43; with a lead of about 1.196 ns at slow the two
corners' errors would meet at about 0.023 ns, but one sg13g2_buf_16 moves
the lead by about 0.09 ns at slow, and no drive of the trim buffer came
nearer than sg13g2_buf_4.

The ECO's detailed route above the south macros
-----------------------------------------------

The ECO's first detailed-route round runs the search-and-repair passes up
to ``ECO_ROUTE_LAST_PASS`` (5) before the full schedule. In the 537e9d7
build (8 threads) its passes read 7,347, 1,346, 1,227 and 67 violations,
and the router then began a guides-tiles pass, which it uses once few
violations remain. That pass ran on one thread, in the router's maze
search, from 11:04 until this record was written, over three hours,
without completing its first tenth. The 2e092ca tree's ECO (6
threads) read 6,690, 1,354, 1,148, 176 and 70 violations and stopped in
its guides-tiles pass the same way.

Two more runs of that ECO, at 4 threads, ended the first round earlier:

- ``ECO_ROUTE_LAST_PASS=3``: the round left 176 markers on 131 signal
  nets, whose wires were taken off; the full schedule then went from 3,015
  to 176 violations by its 11th pass and read 176 in every one of its
  remaining 53 passes, never entering a guides-tiles pass; its marker
  report was byte for byte the first round's. The clearing round then
  took the wires off 1,785 nets within 10 um of the markers, and its
  passes read 17,596, 2,506, 1,834, 938, 566, 435, 396, 323, 275, 242,
  201, 193, 191 and 187 violations in the 70 minutes (4 threads) before
  this record was written, levelling off near the 176 that it set out to
  clear;
- ``ECO_ROUTE_LAST_PASS=4``: the round left 70 markers on 44 nets; the
  full schedule came to 93 violations by its fifth pass and then stopped
  in a guides-tiles pass.

166 of the 176 markers that the full schedule kept (73 metal spacing, 103
shorts; 116 on Metal2) lie between x 4,200 and 5,600 um and y 200 and 350
um, the strip just above the top edges of ``u_seq.u_ucode`` (y 202.7 um)
and ``u_mover.u_stage_lo`` (y 231.1 um), and the nets most often in them
are clock nets of the gated tree and of ``lite_clk`` (shorts on Metal4
between ``clknet_5_4__leaf_clk_regs``, ``clknet_6_33__leaf_clock_gated_regs``
and ``clknet_3_4_0_clk_regs`` at x 5,138 um, y 271 um, say); 67 of the 70
markers of the second run's first round lie in the same strip. The route
stage, which routes every net at once, leaves that strip clean; the ECO,
which routes 423 changed nets and the 331 nets of the clock rule through
it around wires that stay, does not. This record does not yet hold a fix;
the top's ECO, and so release 1.3, stays open on it.
