Release 1.3 mends, fourth pass
==============================

The build of commit 2324f2c gave SIGNOFF PASS at both levels and failed
flat timing on the partitions' clock arrival (16 items). This record is
the build of commit 29a938f: the finish stage's lead cell in front of each
partition clock pin's driver and its antenna rounds after every reroute
(commits 3c2e181 and ec7b2e6), each level's flow from its own settings
(commit 597b841, with the check's clean environment of commit 29a938f),
and limits on the clock estimate (commit 1da9229).

How the build was made
----------------------

The machine was new, so both levels were built from an empty build folder,
each from its own make at ``THREADS=8``: ``make pea_part-gds
pea_part-abstract`` (29 min), then ``make pea_top-gds pea_top-abstract``
(4 h 04 min: route stage 38 min, ECO 1 h 46 min, finish 1 h 30 min). Commits 1da9229 and 29a938f change no stage input, so the
layout is that of commit 597b841's flow.

The steps of ``make signoff`` were run one by one, several at a time, on
this build with the commands that ``make signoff`` gives them: the two
sign-off runs (``signoff run signoff/LEVEL.toml --record -D build=build
--out build/signoff/LEVEL``, with ``-j 4``), and every other step through
``scripts/ci_step.sh`` into ``build/signoff_run``. ``make signoff`` itself
was not run as one command.

Each level's settings
---------------------

Every level target now runs its make without the flow settings that the
calling make exported. ``scripts/level_settings.sh`` prints, through a
probe makefile read ahead of the Makefile, every setting of
``flow/common.mk`` and both level files as a recipe of the level sees it,
from the level's own make, from the default make, from the other level's
make and, for the partition, from a recipe of the top's make as its views
are built. Each make starts from a clean environment: run from ``make ci``
with the calling make's settings exported, the first form of the check
read the partition's ``AREA_GROWTH`` into the top's own make and failed
in CI, and commit 29a938f mended the check.

.. code-block:: text

   PASS pea_part/from_default: the 143 settings of pea_part's own make
   PASS pea_part/from_pea_top: the 143 settings of pea_part's own make
   PASS pea_part/from_pea_top_recipe: the 143 settings of pea_part's own make
   PASS pea_top/from_default: the 143 settings of pea_top's own make
   PASS pea_top/from_pea_part: the 143 settings of pea_top's own make

With the Makefile of commit ec7b2e6 (and this tree's level files):

.. code-block:: text

   FAIL pea_part/from_pea_top: 19 of 143 settings differ from pea_part's own make
   FAIL pea_part/from_pea_top_recipe: 19 of 143 settings differ from pea_part's own make
   FAIL pea_top/from_default: 5 of 143 settings differ from pea_top's own make
   FAIL pea_top/from_pea_part: 5 of 143 settings differ from pea_top's own make

The 19 are the top's settings that the partition's files leave unset or set
otherwise, ``REROUTE_ALL``, ``CTS_LEAF_REACH_UM`` and
``REGISTER_CLOCK_REACH_UM`` among them; the 5 are the partition's
``AREA_GROWTH``, ``BLOCK_STRAPS``, ``PLACED_GROWTH``, ``SHIFT_PIN_PITCH``
and ``SHIFT_PIN_START``, which the top's flow does not read. The top's own
settings now state ``FIXED_SOUTH_PORTS = clk 1022.88 rst_n 1018.08
test_mode 1014.24``, where the partition's setting had put them on the
tops of the builds of commits 2fd6a15 and 2324f2c; moving them means a new
tree. The top's pin stage placed them there:

.. code-block:: text

   pins: clk on the south edge at 1022.88 um
   pins: rst_n on the south edge at 1018.08 um
   pins: test_mode on the south edge at 1014.24 um

``make ci`` on a clean clone of commit 29a938f, with an empty HOME, passed
its 16 steps in about 23 minutes.

The partition
-------------

The partition's figures equal those of the build of commit 2324f2c:

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.14469 hold_slack_ns=0.07236 ...
   antenna_pea_part PASS (0 gates over), scan_sim_pea_part PASS, floorplan_pea_part PASS

``runs/signoff.csv`` did not change with its ``--record`` run.

The top to its ECO
------------------

Global route and the ECO gave the figures of the build of commit 2324f2c
(0 congested tiles, setup +0.002 ns and hold +0.050 ns at global route; the
ECO buffered the same 59 far register clock pins, routed all 14,656 signal
nets again, left 0 markers and 0 antenna nets, in 1 h 45 min):

.. code-block:: text

   eco: u_part0/clk lead 1.273 ns at slow against 1.202 ns, 0.587 ns at fast against 0.520 ns, with sg13g2_buf_4 in clock_pin_trim10510
   eco: u_part1/clk lead 1.281 ns at slow against 1.202 ns, 0.590 ns at fast against 0.520 ns, with sg13g2_buf_4 in clock_pin_trim10508
   eco: after: pea_top setup WNS 0.341 ns TNS 0.000 ns, hold WNS 0.031 ns TNS 0.000 ns

The finish stage's lead cells
-----------------------------

On the ECO's extraction at slow and fast, the finish stage put a
sg13g2_buf_4 in front of each pin's driver and resized two trims:

.. code-block:: text

   finish: u_part0/clk lead 1.176 ns at slow against 1.202 ns, 0.551 ns at fast against 0.520 ns (1.295 and 0.601 before), with sg13g2_buf_4 in clock_pin_trim10510 and sg13g2_buf_4 in clock_pin_lead_1
   finish: u_part1/clk lead 1.187 ns at slow against 1.202 ns, 0.556 ns at fast against 0.520 ns (1.306 and 0.606 before), with sg13g2_buf_4 in clock_pin_trim10508 and sg13g2_buf_4 in clock_pin_lead_2
   finish: u_part2/clk lead 1.181 ns at slow against 1.202 ns, 0.538 ns at fast against 0.520 ns (1.270 and 0.578 before), with sg13g2_buf_8 in clock_pin_trim10506 and sg13g2_buf_4 in clock_pin_lead_3
   finish: u_part3/clk lead 1.192 ns at slow against 1.202 ns, 0.546 ns at fast against 0.520 ns (1.287 and 0.590 before), with sg13g2_buf_16 in clock_pin_trim10504 and sg13g2_buf_4 in clock_pin_lead_4

Their first incremental route left 24 clock-rule nets open in extraction,
as on the database of the build of commit 2324f2c, and the finish stage
routed every signal net again (1 h 09 min of detailed routing). That route
left two nets over the antenna limit, as on the build of commit 3c2e181;
the antenna round that now follows it put in 3 diodes and routed again,
and check_antennas then found none. The stage's summary line counts only
the first route's antenna nets, so it reads 0 before and 0 after:

.. code-block:: text

   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 3 diodes.
   finish: check 2: 0 nets open in extraction:
   finish: 6 drivers resized, 12 nets routed again, 24 open nets routed again, 0 antenna nets before and 0 after, 0 routing markers
   finish: extracted: pea_top setup WNS 0.418 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns

Sign-off and the project's checks
---------------------------------

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna: 31 rules read, 0 gates over a limit        (pea_part, deck 287 s)
   antenna: 31 rules read, 0 gates over a limit        (pea_top, deck 915 s)

The top's sign-off figures: setup +0.475 ns (``m_axis_res_tready`` to
``u_mover.credit_used[3]_reg``), hold +0.102 ns at fast
(``u_seq.loop_left[12]_reg`` to ``u_ctrl.bist_inject_reg``), IR drop
0.527%, port skew 0.242 ns (``clk``) and 0.145 ns (``lite_clk``),
register clock pins at most 61.61 ps at typical. Against the build of
commit 2324f2c, setup is 0.037 ns less and hold 0.014 ns more.

Every step of ``make signoff`` passed except the clock estimate: flow of
both levels (up to date), taps, flat timing, slew check (top 0.217 ns at
slow; worst share of a limit 0.897, the slew at ``place7206/A``, 1.345 of
1.5 ns at slow), RC fit, idle power (3.008%), activity, four-state
simulation, scan shift at both levels, IR by instance (0.444%), IR hot
spots (12 of 12), floorplan of both levels, cell count (128,123), wrap
layers, pictures, views and the strict antenna check of both levels. The
pictures and IR maps failed once because matplotlib was missing for
``$PYTHON_EXE`` on the new machine, and passed once it was installed.

Flat timing
-----------

``make flat-timing`` passed with 0 items failed; the clock arrival items
that failed on the build of commit 2324f2c:

.. code-block:: text

   PASS clock/arrival/u_part0/func/slow: pin 2.222 ns, top registers 3.386 ns (lead 1.164), partition registers 3.427 ns (insertion 1.205, offset 0.040)
   PASS clock/arrival/u_part3/func/slow: pin 2.193 ns, top registers 3.386 ns (lead 1.194), partition registers 3.397 ns (insertion 1.205, offset 0.011)
   PASS clock/arrival/u_part0/func/fast: pin 1.017 ns, top registers 1.560 ns (lead 0.544), partition registers 1.538 ns (insertion 0.521, offset -0.022)
   PASS clock/arrival/u_part3/func/fast: pin 1.008 ns, top registers 1.560 ns (lead 0.552), partition registers 1.530 ns (insertion 0.521, offset -0.031)

The shift mode reads the same. Flat timing reads the leads within 0.013
ns of the finish stage's figures on the ECO's parasitics (-0.013 to
+0.002 ns at slow, -0.007 to +0.007 ns at fast). Two pins' offsets at slow (u_part0 0.040 ns, u_part1 0.031
ns) lie over the aim of 0.03 ns and within the limit of 0.05 ns. The
paths: setup +0.443 ns at slow, hold +0.072 ns at fast, the wrap +1.425
and +1.477 ns at slow and hold +1.427 ns at fast; the wrap's segments
0.375 and 0.294 ns (sender), 1.695 and 1.760 ns (wire), 3.455 and 3.594
ns (receiver).

``make lite-phase`` on this build allows ``lite_clk`` 0.104 ns early and
0.833 ns late at fast (0.370 and 2.292 ns at slow); the late figure is
0.058 ns less than on the build of commit 2324f2c, and the integration
notes now give 0.10 and 0.83 ns.

The clock estimate
------------------

``make clock-estimate`` now judges each level against the figures of
release 1.3's build (commit 9697919) and fails on two of them:

.. code-block:: text

   PASS clock_estimate/pea_part/arrival: 2.1% off, at most 3.0%
   PASS clock_estimate/pea_part/delay: 6.9% off, at most 8.4%
   FAIL clock_estimate/pea_part/slew: 12.1% off, over 11.7%
   FAIL clock_estimate/pea_top/arrival: 17.2% off, over 13.8%
   PASS clock_estimate/pea_top/delay: 19.0% off, at most 30.9%
   PASS clock_estimate/pea_top/slew: 36.9% off, at most 47.1%

The fit over the 10 longest nets finds the partition's setting (1.1
ohm/um) already the best of the resistances tried (rms error 6.4%); the
top's best is 0.6 ohm/um against its 0.806, with an rms error of 11.9%.
On the top the estimate is slow on nearly every long net: extraction's
driver-to-load delay is 0.810 to 0.940 of the estimate on 18 of the 20
(``build/clock_estimate/pea_top.tsv``), and the arrival is furthest off on
the repeaters near the ``clk`` port, where it is small (``net10516``:
0.250 ns estimated, 0.214 ns extracted). No single resistance brings
either level within the limits; the estimate
needs a model that follows each net's layers and detours, which changes
the tree stage of both levels and so a new layout. That is not done here,
and the item stays open (pending row ``clock_estimate``).

The timer's clock-path limit
----------------------------

Tried again on this top: the effective SDC of sign-off's slow timing run
carries ``set_max_transition -clock_path 0.25`` for ``clk`` and
``lite_clk``, and its max_slew report lists only the data pin
``u_mover.u_stage_lo.u_macro/B_ADDR[7]`` with 0.0831 ns of slack, while
the project's slew check reads ``clkbuf_0_clock_gated_regs/A`` at 0.2171
ns. The pending row stays.
