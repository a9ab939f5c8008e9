Release 1.3 mends, the layout: partition placed for routability, the top's tree led from both corners
=====================================================================================================

The layout of the mended RTL, after record "Release 1.3 mends, second
pass". The partition's global route left one congested tile, and the top's
tree stage first built the partition pins' lead short at slow with a clock
port net over the clock-path limit. With both mended, ``make signoff
THREADS=8`` of commit 2fd6a15 finished both levels: the partition gave
SIGNOFF PASS, flat timing and the slew check passed, and the top's sign-off
failed one register clock pin.

The partition
-------------

The partition of commit 59f474b stopped after global route on one tile of
``g_pair[0].g_lane[1]`` (460.8 to 468.0 um, 172.8 to 180.0 um) at 12
vertical tracks against 11. Its first global route had no overflow; the
tile filled after the stage's repair (221 gates upsized, 10 buffers). The
tile lies under a TopMetal1 VSS strap, whose via stacks down to the rails
take vertical tracks that the placer's density does not see, and its nets
are the lane's register-file read-mux selects (``a22oi`` and ``a221oi``
gates with the placement's fanout buffers). Two trials from the same
databases, each at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Congested tiles
     - Setup after the stage's repair
   * - A full global route again after the repair
     - 1 (the same tile)
     - -0.069 ns
   * - Placement with ``-routability_driven`` as well as timing
     - 0
     - -0.066 ns
   * - Metal2 adjustment 0.6 in place of 0.65
     - 0
     - -0.010 ns

The placer's routability mode treats the cause, a placement that ignores
the tracks the strap takes, where a smaller Metal2 reserve only gives the
router more room everywhere, and the flow's Metal2 reserve keeps detailed
routing fast. The partition is now placed for routability as well
(``PLACE_ROUTABILITY``, commit 4713f5e); the top, whose global route had no
congested tile, is placed as before.

``make signoff THREADS=8`` of commit 4713f5e built the partition:

.. code-block:: text

   place: pea_part slow corner WNS 0.075 ns TNS 0.000 ns, meets the goal of -0.43 ns
   cts: 26 repair buffers ahead of the early outputs' port buffers removed
   cts: clk slow insertion 1.235 ns mean, 1.055 to 1.296 over 2626 registers, skew 0.241 ns
   cts: clock slew 0.197 ns at clkbuf_0_clock_gated_regs/A
   grt: repaired: pea_part setup WNS -0.066 ns TNS -0.144 ns, hold WNS 0.051 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_part 0 routing markers, 0 antenna nets
   eco: before: pea_part slow setup WNS -0.037 ns, hold WNS 0.219 ns
   eco: after: pea_part setup WNS 0.114 ns TNS 0.000 ns, hold WNS 0.038 ns TNS 0.000 ns

Its abstract gives an insertion delay of 1.1961 ns at slow and 0.5182 ns at
fast. ``signoff run signoff/pea_part.toml`` on it, with an ``--out`` of its
own, gave SIGNOFF PASS (30 checks) with setup +0.153 ns and hold +0.061 ns.
The tree-stage changes of commit 2fd6a15 run only where a level has early
clock pins, which the partition has not; a build of the partition from
synthesis at commit 2fd6a15 in a folder of its own gave the same netlist,
DEF, LEF, Liberty views, insertion file and parasitics (the SPEF's date line
aside), and the main build's partition was kept with its tree stage's stamp
brought up to date.

The top's tree
--------------

The same run built the top's tree stage to:

.. code-block:: text

   cts: 0 delay cells at clk (), 1.044 and 0.473 ns against goals of 1.149 and 0.466 at slow and fast
   cts: clock slew 0.270 ns at clock_early_repeater10542/A
   cts: clock slew 0.253 ns at clock_early_port10537/A

The partition's new insertion (1.1961 and 0.5182 ns, less the extraction
allowance of 0.047 and 0.052 ns) put the fast goal 0.007 ns under the lead
as built, and the pass that lengthens the registers' branch ended as soon as
either corner was within reach, leaving the lead 0.105 ns short at slow. With
no delay cell at the port, the clock port's own net ran 830 um to the first
repeater of the registers' feed, which is what read 0.270 ns, and loaded the
early branch's port buffer to 0.253 ns. The run was stopped in the top's
route stage. Commit 2fd6a15 starts the registers' feed at a buffer beside
the port, lets the counts of the lengthening pass decide whether a cell
helps, and delays the pins' branch, where the lead is long at slow, by the
cell that leaves the smaller of the larger errors of both corners (the
old pass judged slow alone: 0.043 ns over at slow and 0.065 ns at fast in a
trial). ``make signoff THREADS=8`` of commit 2fd6a15 then built the top
from its tree stage on the same placed database:

.. code-block:: text

   cts: 1 delay cells at clock_early_port10537/A (sg13g2_buf_16), 1.097 and 0.485 ns against goals of 1.149 and 0.466 at slow and fast
   cts: clk slow insertion 3.386 ns mean, 3.178 to 3.764 over 2783 registers, skew 0.586 ns
   cts: clock slew 0.222 ns at clkbuf_leaf_322_clock_gated_regs/A
   grt: repaired: pea_top setup WNS -0.047 ns TNS -0.084 ns, hold WNS 0.057 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_top 532 routing markers, 0 antenna nets
   eco: u_part0/clk lead 1.169 ns at slow against 1.196 ns, 0.541 ns at fast against 0.518 ns, with sg13g2_buf_4 in clock_pin_trim10525
   eco: u_part3/clk lead 1.156 ns at slow against 1.196 ns, 0.524 ns at fast against 0.518 ns, with sg13g2_buf_8 in clock_pin_trim10519
   eco: 14739 signal nets to route again
   eco: pea_top 0 routing markers, 0 antenna nets
   eco: after: pea_top setup WNS 0.204 ns TNS 0.000 ns, hold WNS 0.075 ns TNS 0.000 ns
   finish: extracted: pea_top setup WNS 0.383 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns

The route stage, which now ends after its pass 4, took 48 minutes and left
532 markers to the ECO; the ECO's stage with its route of every signal net took 1 h 22 min
and ended clean after one round of antenna repair (9 nets).

Sign-off and checks
-------------------

``make signoff THREADS=8`` of commit 2fd6a15, with the partition kept as
above and the top rebuilt from its tree stage:

.. code-block:: text

   SIGNOFF PASS pea_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail slew/func/typ_1p20V_25C: 158.61 ps (at most 150), u_ctrl.cmd_ucode_low[26]_reg/CLK; 1 of 3038 pins over
   SIGNOFF FAIL pea_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
   flat: 0 items failed
   slew: pea_top func slow: 4570 clock-tree pins, worst 0.212 ns at clkbuf_0_clock_gated_regs/A against 0.250 ns
   clock_estimate: pea_top: 20 longest clock nets (reach 767 to 954 um): extraction against the estimate, slew at the farthest load up to 35.5% off, arrival there up to 13.8%, driver-to-load delay up to 18.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - 92320db
     - 2fd6a15
   * - Partition sign-off setup, hold
     - +0.089, +0.054 ns
     - +0.153, +0.061 ns
   * - Top sign-off setup, hold
     - +0.307, +0.099 ns
     - +0.364, +0.116 ns
   * - Partitions' registers against the top's, slow
     - 0.048 to 0.080 ns early
     - 0.019 to 0.026 ns late
   * - Same, fast
     - 0.085 to 0.107 ns early
     - 0.018 to 0.032 ns early
   * - Wrap wire, u_part3 to u_part0 and back, slow
     - 1.802, 1.789 ns
     - 1.713, 1.793 ns
   * - Worst clock-tree pin, top, slow
     - 0.290 ns
     - 0.212 ns
   * - Top clock estimate, 20 longest nets: arrival, delay, slew
     - 14.9%, 29.8%, 64.6%
     - 13.8%, 18.8%, 35.5%
   * - ``lite_clk`` offsets allowed at fast, early and late
     - 0.153, 0.594 ns
     - 0.162, 0.396 ns
   * - Top register clock pins at typical, worst
     - 96 ps
     - 158.61 ps

The late ``lite_clk`` offset is now limited by the removal of the command
registers from the core reset, which the core reset synchronizer's last
hold register drives (``u_rst_core.g_hold.delay[2]_reg``); the integration
notes give the new figures.

The failing pin: the tree builder made ``clkbuf_3_0_0_lite_clk``, a
sg13g2_buf_16 at x 5,165 um, drive four leaf buffers 611 to 764 um away and
the register ``u_ctrl.cmd_ucode_low[26]_reg`` 548 um away, on the clock
rule's wire. The tree stage's far-load step takes only loads over 900 um
(``CTS_LEAF_REACH_UM``), and the finish stage buffers a register clock pin
only when it reads over 0.225 ns at slow, so neither touched it. The pin
reads under 0.25 ns at every corner in the slew check; sign-off's limit of
150 ps on register clock pins at typical is the one it breaks. The build of
commit 92320db read 96 ps at worst there. Not mended in this build.

What was not run
----------------

No ``--release`` run was made on this build, since the top's sign-off
failed. The partition's stages from its tree stage were not run again at
commit 2fd6a15; the clean rebuild in a folder of its own stands for them.
The top's sign-off run with an ``--out`` of its own, made while the
partition's was being written, failed its lvs check for want of the
partition's report and was used only for early timing figures; the figures
above are from ``make signoff``. The register clock pin above was not
mended, so the build is not a signed-off release.
