Release 1.3 mends, third pass
=============================

The build of commit 2fd6a15 failed the top's sign-off on one register clock
pin, and the build of commit 3ab625e, which added the SRAMs' antenna diodes
and a finish-stage buffer for far register clock pins, stopped in the top's
ECO. This record is the build of commit 2324f2c: one build of both levels
taken through every step of ``make signoff``.

How the build was made
----------------------

The partition's stages are those of the build of commit 3ab625e: commit
2324f2c changes only ``flow/eco.tcl``, whose new steps the partition does
not take (it sets neither ``REGISTER_CLOCK_REACH_UM`` nor
``REROUTE_ALL``). Its ECO stage ran again (``make pea_part-abstract
THREADS=8``) and wrote the same LEF, Liberty views and insertion file,
checked by their SHA-256 sums. The top's stages up to its route stage are
those of the build of commit 3ab625e (``make pea_top-route THREADS=8``);
its ECO, finish, GDS and abstract stages ran on commit 2324f2c (``make
pea_top-eco``, then ``make pea_top-gds pea_top-abstract``, at
``THREADS=8``).

The steps of ``make signoff`` were run one by one, several at a time, on
this build with the commands that ``make signoff`` gives them: the two
sign-off runs (``signoff run signoff/LEVEL.toml --record -D build=build
--out build/signoff/LEVEL``), and every other step through
``scripts/ci_step.sh`` into ``build/signoff_run``. ``make signoff`` itself
was not run as one command. The pictures step failed once because
matplotlib was not installed on the machine, and passed once it was.

The top's far register clock pins
---------------------------------

The top's tree hangs some registers hundreds of um from the buffer that
drives their net. The ECO stage now buffers every register clock pin more
than 200 um from its net's driver, after its repairs and ahead of its
reroute. Made ahead of the ECO's new global route, a single such buffer
stopped the partition's ``repair_design`` (RSZ-0074 on a net 84 um away,
also with the buffer legalised first), so the buffers come after the
repairs, as the macro pins' buffers do, and the repairs do not see them.

.. code-block:: text

   eco: 59 register clock pins over 200 um from their net's driver buffered
   eco: 553 cells added, resized or moved, 1 removed, 21589 locked
   eco: 14656 signal nets to route again

The pins lay 202 to 713 um from their drivers. The finish stage found none
left:

.. code-block:: text

   finish: 0 register clock pins over 200 um from their driver, 0 buffered
   finish: 0 nets open in the ECO's extraction:
   finish: extracted: pea_top setup WNS 0.474 ns TNS 0.000 ns, hold WNS 0.014 ns TNS 0.000 ns

Sign-off's clocks check of the top:

.. code-block:: text

   slew/func/typ_1p20V_25C : 59.965 ps (at most 150), u_ctrl.s_axil_rdata[4]_reg/CLK; 0 of 3038 pins over
   slew/shift/typ_1p20V_25C : 59.965 ps (at most 150), u_ctrl.s_axil_rdata[4]_reg/CLK; 0 of 3038 pins over

On the build of commit 2fd6a15 the same items read 158.61 ps.

The ECO's route
---------------

On the build of commit 3ab625e the ECO's full reroute left 10 antenna
nets, and the router's third pass after their 14 diodes stayed over 55
minutes at 20%. The ECO stage now repairs antennas on its global route
before the detailed route whenever every signal net is routed again, as
the global-route stage does before the route stage: 9 diodes there, then
4 and 1 in the two antenna rounds after the full route.

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after them
     - Time
   * - full route, passes 0 to 9
     - 39,632, 6,443, 6,137, 1,069, 529, 334, 241, 184, 136, 79
     - 50 min
   * - passes 10 to 46
     - 53 down to 0 (from pass 16 on, 2 or 1)
     - 48 min
   * - antenna round 1 (4 diodes), passes 0 to 6
     - 403, 55, 17, 7, 5, 5, 0
     - 15 min
   * - antenna round 2 (1 diode), passes 0 to 3
     - 23, 2, 2, 0
     - 5 min

The ECO took 2 h 07 min in all (22:03 to 00:10 on a 15-core machine with
the partition's sign-off beside it).

.. code-block:: text

   eco: repaired: pea_top slow setup WNS 0.403 ns, hold WNS 0.333 ns
   eco: repaired: pea_top fast setup WNS 2.550 ns, hold WNS 0.100 ns
   eco: pea_top 0 routing markers, 0 antenna nets
   eco: after: pea_top setup WNS 0.341 ns TNS 0.000 ns, hold WNS 0.031 ns TNS 0.000 ns
   eco: after: worst pin at 0.864 of its slew or load limit

(The ECO's hold figures include the flow's 0.3 ns hold uncertainty at the
SRAM clock pins.)

Sign-off and the project's checks
---------------------------------

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna: 31 rules read, 0 gates over a limit        (pea_part, deck 375 s)
   antenna: 31 rules read, 0 gates over a limit        (pea_top, deck 968 s)

The top's sign-off figures: setup +0.512 ns (``m_axis_res_tready`` to
``u_mover.credit_used[3]_reg``), hold +0.088 ns at fast
(``u_ctrl.cmd_ucode_low[18]_reg`` to ``u_ctrl.core_ucode_low[18]_reg``), IR
drop 0.527%, port skew 0.287 ns (``clk``) and 0.148 ns (``lite_clk``).

Every step of ``make signoff`` passed except flat timing: flow of both
levels, taps, idle power (2.992%), activity, four-state simulation, scan
shift at both levels, slew check (top 0.218 ns at slow), RC fit, clock
estimate, IR by instance (0.444%), IR hot spots (12 of 12), floorplan of
both levels, cell count (128,116), wrap layers, pictures, views and the
strict antenna check of both levels.

Flat timing fails
-----------------

``make flat-timing`` failed 16 items, the clock arrival of each partition
in both modes at slow and fast; every path item passed (setup +0.443 ns at
slow, hold +0.060 ns at fast, the wrap +1.410 and +1.544 ns):

.. code-block:: text

   FAIL clock/arrival/u_part0/func/slow: pin 2.104 ns, top registers 3.400 ns (lead 1.296), partition registers 3.309 ns (insertion 1.205, offset -0.091)
   FAIL clock/arrival/u_part1/func/slow: pin 2.093 ns, top registers 3.400 ns (lead 1.307), partition registers 3.298 ns (insertion 1.205, offset -0.102)
   FAIL clock/arrival/u_part2/func/fast: pin 0.992 ns, top registers 1.571 ns (lead 0.579), partition registers 1.513 ns (insertion 0.521, offset -0.058)

The top's tree reaches the partitions' clock pins 0.06 to 0.10 ns too
early. Its tree stage (the build of commit 3ab625e's) had already left the
lead long on its own estimate, with no cell on the pins' branch:

.. code-block:: text

   cts: 0 delay cells at clock_early_port10522/A (), 1.189 and 0.526 ns against goals of 1.155 and 0.468 at slow and fast

and the ECO's trims, read on sign-off's parasitics of the routed top, found
no drive better than the sg13g2_buf_4 that each pin had:

.. code-block:: text

   eco: u_part0/clk lead 1.273 ns at slow against 1.202 ns, 0.587 ns at fast against 0.520 ns, with sg13g2_buf_4 in clock_pin_trim10510
   eco: u_part1/clk lead 1.281 ns at slow against 1.202 ns, 0.590 ns at fast against 0.520 ns, with sg13g2_buf_4 in clock_pin_trim10508

In the build of commit 2fd6a15 the tree stage built the lead 0.052 ns short
at slow and the trims landed it. The tree stage sizes the two paths on
their estimates, and on this build the pins' branch came out longer than
its goal with nothing left on it to take out; the registers' path would
have to be lengthened instead. That is not done here: it changes the top
from its tree stage, and the top's route and ECO take about three hours.
The fault is open (pending row ``flat_timing_clock_arrival``, design
review G10).

The Makefile's settings
-----------------------

Each level's make exports its settings, and a level's flow started from
the other level's make inherits every setting that its own files leave
unset. The top's pin stage, run through ``make pea_top-pins``, reads the
partition's ``FIXED_SOUTH_PORTS`` and puts the top's ``clk``, ``rst_n``
and ``test_mode`` at 1,022.88, 1,018.08 and 1,014.24 um on the south edge,
as its log shows. A first run of the top's ECO target (``make LEVEL=pea_top eco``), started
before the partition's ECO had run again, started the partition's ECO from
the top's make, with the top's ``REROUTE_ALL`` and
``REGISTER_CLOCK_REACH_UM`` in its environment; it stopped (RSZ-0074) and
wrote nothing, and the partition was then run from its own make. The
weakness is listed (design review G11) and not mended.
