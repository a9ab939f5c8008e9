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
(started at 02:29; its ECO ran from 03:16 to 05:01). Commits 1da9229 and 29a938f change no stage input, so the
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
routed every signal net again. That reroute had not finished when this
record was last written, so this build has no final top yet: no sign-off,
strict antenna check or flat timing of the top, and no figure of this
record stands for a finished layout of the top. The last finished layout
is the build of commit 2324f2c (run record "Release 1.3 mends, third
pass").

