Release 1.3: the top's ECO routes every net again
=================================================

The clean build of commit 537e9d7 and the trials of commit 2e092ca's tree
did not get past the top's ECO (run record "Release 1.3: the ECO's hold
miss, kept markers and the lead's extraction allowance"). Its detailed
route of the changed nets and the clock rule's nets, among wires that the
route stage had laid in an earlier session, stayed for hours in a
guides-tiles pass or kept 176 markers in the strip above the south macros,
where the route stage had left none. This record gives the change that
followed, the clean build of commit 9697919 with it, and that build's
sign-off.

Every signal net routed in one session
--------------------------------------

Two earlier findings point the same way. The route stage, which routes
every net of the top at once, leaves the strip above ``u_seq.u_ucode`` and
``u_mover.u_stage_lo`` clean, while a clearing round that took the wires
off 1,785 nets around the ECO's markers levelled off near 187 violations.
And a router in a later session does not read the clock rule's wires as the
session that laid them did (run record "Release 1.3 build", section "The
clock rule against the layout rules"). Commit 9697919 therefore has the
top's ECO and finish stages take the wires off every signal net
(``REROUTE_ALL`` in flow/pea_top.mk, ``destroy_signal_wires`` in
flow/open.tcl) and route them all on the guides of their own global route,
with the full schedule of the route stage (64 passes) instead of the
bounded rounds. The partition keeps its incremental route, with which its
layout passes sign-off's ``routing`` and ``drc``.

The clean build of commit 9697919
---------------------------------

``make signoff THREADS=8`` ran on a clean checkout of commit 9697919 with an
empty build folder, from 15:17. The partition's flow passed in 1,598 s, and
the sign-off command, run on it once more with its own ``--out`` while the
top was built, gave ``SIGNOFF PASS pea_part: 29 passed`` with setup
+0.127 ns and hold +0.057 ns, the figures of the 537e9d7 build. The top's
stages before the ECO repeated the trial of 2e092ca's tree:

.. code-block:: text

   cts: 8 delay cells at clk (sg13g2_buf_16, ...), 1.239 and 0.573 ns against goals of 1.236 and 0.529 at slow and fast
   cts: clk slow insertion 3.230 ns mean, 3.106 to 4.069 over 2781 registers, skew 0.963 ns
   cts: clock slew 0.224 ns at clkbuf_leaf_43_clock_gated_regs/A
   grt: repaired: pea_top setup WNS 0.035 ns TNS 0.000 ns, hold WNS 0.016 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_top 0 routing markers, 0 antenna nets

The route stage took 39 minutes. Sign-off's timing of the routed top, which
gives the ECO its parasitics, read setup +0.248 ns and hold +0.052 ns. The
ECO then printed:

.. code-block:: text

   eco: before: pea_top fast setup WNS 2.555 ns, hold WNS -0.020 ns
   eco: before:   fast hold -0.020 ns at u_mover.u_stage_hi.u_macro/A_DIN[12]
   eco: lite_clk -0.020 ns after clk at the registers after 2 buffers out of its chain
   eco: u_part0/clk lead 1.243 ns at slow against 1.219 ns, 0.569 ns at fast against 0.525 ns, with sg13g2_buf_4 in clock_pin_trim10551
   eco: u_part1/clk lead 1.247 ns at slow against 1.219 ns, 0.572 ns at fast against 0.525 ns, with sg13g2_buf_4 in clock_pin_trim10549
   eco: u_part2/clk lead 1.227 ns at slow against 1.219 ns, 0.563 ns at fast against 0.525 ns, with sg13g2_buf_4 in clock_pin_trim10547
   eco: u_part3/clk lead 1.230 ns at slow against 1.219 ns, 0.564 ns at fast against 0.525 ns, with sg13g2_buf_4 in clock_pin_trim10545
   eco: repaired: pea_top fast setup WNS 2.555 ns, hold WNS 0.101 ns
   eco: 204 cells added, resized or moved, 2 removed, 20616 locked
   eco: 423 nets to route again
   eco: 15102 signal nets to route again
   eco: pea_top 0 routing markers, 0 antenna nets
   eco: after: pea_top slow setup WNS 0.214 ns, hold WNS 0.270 ns
   eco: after: pea_top fast setup WNS 2.627 ns, hold WNS 0.053 ns
   eco: after: worst pin at 0.837 of its slew or load limit
   eco: after: 0 drivers over 0.9 of a slew or load limit for the finish stage, 0 pins without a cell driver

(The ECO's hold figures include the flow's 0.3 ns hold uncertainty at the
SRAM clock pins.) The detailed route of the 15,102 nets went through these
passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Violations after it
     - Time
   * - 0 to 7
     - optimization
     - 37,160, 6,042, 5,278, 876, 283, 214, 106, 74
     - 31 min together
   * - 8, 9, 10
     - guides tiles
     - 62, 54, 13
     - 43, 47 and 16 min
   * - 11, 12
     - guides tiles
     - 11, 11
     - 1 min
   * - 13 to 16
     - stubborn and guides tiles
     - 1, 1, 1, 0
     - 10 min
   * - antenna round
     - 14 diodes on 8 nets, then passes 0 to 3
     - 444, 22, 15, 0
     - 10 min

The eighth pass ran on one thread, as the ECO's passes of the 537e9d7
build had; unlike those, it ended. From 17:46 the trials below ran beside
the build on the same cores (up to 39 threads on 15), so the times of
passes 9 to 16 are not the flow's own. The ECO took 2 h 41 min in
all, the route stage 39 minutes. The finish stage found no net open in the
ECO's extraction and no driver to mend, and routed nothing:

.. code-block:: text

   finish: 0 nets open in the ECO's extraction:
   finish: extracted: pea_top setup WNS 0.394 ns TNS 0.000 ns, hold WNS 0.072 ns TNS 0.000 ns
   finish: clk slow mean insertion 3.040 ns

The trials beside the build
---------------------------

Before the build's eighth pass was seen to end, the ECO was run again on
the build's routed top with the same inputs, with sign-off-style marker
reports after every pass (``detailed_route -drc_report_iter_step 1``).
After pass 7, 66 of the 74 markers lay in the strip above the south
macros, in two spots: x 5,100 to 5,180 um, y 260 to 300 um (27 markers,
shorts on Metal2), and x 5,360 to 5,480 um, y 240 to 280 um (35, Metal2
spacing, many of them to the wrap's nets). Of the ECO's 204 changed cells,
169 were sg13g2_dlygate4sd3_1 from its hold repair and 122 of the 204 lay in
that strip, 11 of them in the first spot and 9 in the second. Those delay
cells sit in front of ``u_ctrl.core_data[*]_reg/D`` (the crossing from
``lite_clk`` to ``clk``) and of scan inputs, whose fast hold the ECO had
tightened by taking two buffers out of ``lite_clk``'s chain. In the second
spot the wrap's nets rise from their repeaters at y 100 to 123 um through a
group of ten sg13g2_buf_16 of the gated tree and of ``lite_clk``, and the
logic there sends nets 200 um south through the same channel east of
``u_mover.u_stage_lo``.

Without the flow's SRAM hold uncertainty in the ECO, its hold repair added
126 delay cells in place of 169, and the same full schedule passed its
guides-tiles passes in under a minute each; it was at one marker (Metal2
spacing between ``_05440_`` and ``net6897`` at x 5,402.8 um, y 269.8 um)
in pass 31 when it was stopped. With a hold margin of 0.07 or 0.05 ns in
place of 0.1 ns the ECO changed 92 and 75 cells. These trials ran at four
to eight threads, not to the end; none of them changed the flow, since
the build's own ECO routed clean.

Sign-off of the build
---------------------

``make signoff`` ended at 19:56, after 4 h 39 min, with 20 of its 22
steps passed:

.. code-block:: text

   ci:   flow_pea_part        PASS   1598 s
   ci:   flow_pea_top         PASS  12560 s
   ci:   signoff_pea_part     PASS    555 s
   ci:   signoff_pea_top      PASS    490 s
   ci:   flat_timing          FAIL    192 s
   ci:   slew_check           PASS     36 s
   ci:   ir_by_instance       FAIL      2 s
   ci:   idle_power           PASS    866 s
   20 passed, 2 failed

   SIGNOFF PASS pea_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's sign-off read setup +0.388 ns and hold +0.104 ns, and its
routing and drc checks passed, so the clock rule's spacing holds at both
levels with the full reroute. The slew check passed at both levels, in both
modes and at every corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst clock-tree pin, slow / typical / fast (ns)
     - Worst share of a slew limit
     - Worst share of a load limit
   * - pea_part
     - 0.191 / 0.130 / 0.089 (``clkbuf_0_clock_gated_regs/A``)
     - 0.765
     - 0.816
   * - pea_top
     - 0.200 / 0.169 / 0.155 (``clkbuf_0_clock_gated_regs/A`` at slow,
       ``clkbuf_3_5__f_lite_clk/A`` at typical and fast)
     - 0.837
     - 0.836

``ir_by_instance`` stopped at its maps (``FAIL input: the maps need
matplotlib and numpy: No module named 'matplotlib'``): this machine was new
to the project and had not been given the package that the README lists.
With matplotlib installed, ``make ir-by-instance`` on the same build
passed, worst u_part3 VSS at 0.435% of the supply at 1.25 times the
virus's power; the pictures step, later in the same run, drew its
pictures. Flat timing failed 9 of its 218 items:

.. code-block:: text

   FAIL wrap_segments/u_part0_to_u_part3/func/slow: sender 0.388 ns (share 0.8), wire 1.843 ns (share 1.8), receiver 3.330 ns (share 4.0)
   PASS clock/arrival/u_part1/func/slow: pin 1.848 ns, top registers 3.114 ns (lead 1.266), partition registers 3.070 ns (insertion 1.222, offset -0.044)
   FAIL clock/arrival/u_part0/func/fast: pin 0.857 ns, top registers 1.436 ns (lead 0.579), partition registers 1.383 ns (insertion 0.526, offset -0.053)
   FAIL clock/arrival/u_part1/func/fast: pin 0.849 ns, top registers 1.436 ns (lead 0.587), partition registers 1.376 ns (insertion 0.526, offset -0.061)

and the same four partitions at fast in ``shift``. The lead on the final
layout is 0.009 to 0.023 ns longer at both corners than the ECO read on
the route stage's layout, which left the fast corner 0.003 to 0.011 ns
over its limit; the lead stays open after the three attempts of the
earlier records. The wrap's wire from ``u_part0`` to ``u_part3`` took
1.843 ns against its 1.8 ns share (1.741 ns the other way), where release
1.2 had 1.596 to 1.683 ns; the whole path meets its cycle at +1.448 ns.
``make wrap-layers`` puts 68% of the wrap's wire on Metal3 and 15% on
Metal5, close to release 1.1's 71% and 12%.

To see what the ECO changed, ``make flat-timing`` ran once more in
``func`` at slow and fast with the top's sign-off outputs of the route
stage's layout (the timing run whose parasitics the ECO read) in place of
the final ones, with its own ``FLAT_DIR``:

.. code-block:: text

   FAIL wrap_segments/u_part3_to_u_part0/func/slow: sender 0.380 ns (share 0.8), wire 1.812 ns (share 1.8), receiver 3.448 ns (share 4.0)
   PASS wrap_segments/u_part0_to_u_part3/func/slow: sender 0.387 ns (share 0.8), wire 1.764 ns (share 1.8), receiver 3.345 ns (share 4.0)
   PASS clock/arrival/u_part0/func/slow: pin 1.873 ns, top registers 3.119 ns (lead 1.245), partition registers 3.096 ns (insertion 1.222, offset -0.023)
   PASS clock/arrival/u_part1/func/fast: pin 0.865 ns, top registers 1.440 ns (lead 0.574), partition registers 1.392 ns (insertion 0.526, offset -0.048)

The partitions' registers were 0.007 to 0.027 ns ahead at slow and 0.038
to 0.048 ns ahead at fast on the route stage's layout, inside the limit
at both corners and inside the aim at slow; the ECO chose its trims on
those parasitics and then routed every net again, which moved the fast
lead out by 0.010 to 0.015 ns. A session on the final layout with
sign-off's parasitics then tried each drive of the trim buffers in turn
(the ECO's own choice, by master swap and without a new route): the leads
at fast came to 0.052 to 0.060 ns over the insertion with sg13g2_buf_4
and 0.058 to 0.071 ns with the other four drives, so no trim chosen after
the reroute would have met the limit at fast. The wrap's wire was already over its share
on the route stage's layout, in the other direction (1.812 ns), so its
slower wire came with the release 1.3 tree and not with the ECO's
reroute; the cause was not traced further.

The release runs
----------------

After ``make signoff``, ``signoff run signoff/pea_part.toml --release`` and
then ``signoff run signoff/pea_top.toml --release`` ran on the build
folder, one after the other, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

(``lock`` is not applicable in a build folder outside the project's own
place; ``signoff lock`` in the project passes.) Both levels are signed off
by the sign-off command, and release 1.3 is not signed off by the
project's rule, which also needs every step of ``make signoff`` to pass.
Release 1.1 (commit 41692f0) stays the last signed-off release.

The top before and after the change:

.. list-table::
   :header-rows: 1

   * - Top
     - Build of commit 537e9d7
     - Build of commit 9697919
   * - ECO's detailed route
     - not ended (a guides-tiles pass over three hours)
     - 0 markers, 0 antenna nets
   * - Sign-off
     - not reached
     - SIGNOFF PASS, setup +0.388 ns, hold +0.104 ns
   * - Worst clock-tree pin at slow
     - 0.224 ns on the tree stage's estimate
     - 0.200 ns on the final layout
   * - Worst share of a slew or load limit
     - not reached
     - 0.837
   * - Flat timing
     - not run
     - 9 of 218 items fail

What was not run
----------------

The unit spread of the top's registers in the integration notes was
measured on this build's final top with sign-off's slow parasitics, in a
session that read the arrival at every register's clock pin (``u_seq``
0.138 ns, against 0.171 ns on the 1e60b39 build). The cause of the slower wrap wire and a change to the
ECO's hold repair beside the control port were not worked on, since each
needs a clean build of its own. The ``clock_path_slew`` tool row was tried
again on this build's partition and stays (signoff/pending).
