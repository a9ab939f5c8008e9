Release 1.0 from a clean checkout
=================================

Release 1.0 (commit e294796, documents in d0adbbf) quoted SIGNOFF PASS at
both levels from a ``make signoff`` that ran on a clean checkout of 7cbc2fe
and then again on e294796 in the same build folder, with every unchanged
stage kept. ``make signoff THREADS=8`` on a fresh clone of d0adbbf, with
nothing kept, on a 15-core machine and after the README's ``pip install
matplotlib``, ran for 3 h 9 min and ended with 18 steps passed and 2 failed.
Release 1.0 as built from a clean checkout does not pass at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 as quoted
     - Clean build of d0adbbf
   * - pea_part sign-off
     - PASS, setup +0.116 ns, hold +0.077 ns
     - PASS, setup +0.117 ns, hold +0.090 ns
   * - pea_part cell area
     - 415,068 um2
     - 414,924 um2
   * - pea_top sign-off
     - PASS, setup +0.142 ns, hold +0.086 ns
     - **FAIL**, setup -0.045 ns, hold +0.028 ns
   * - pea_top IR drop at the virus's power
     - 0.569%
     - 0.525%
   * - Flat timing, wrap u_part3 to u_part0
     - -0.082 ns
     - -0.013 ns
   * - Flat timing, wrap u_part0 to u_part3
     - +0.068 ns
     - +0.157 ns
   * - IR drop per instance at 1.25 x virus
     - 0.436% (u_part3 VSS)
     - 0.436% (u_part3 VSS)
   * - Idle power
     - 2.67%
     - 2.708%
   * - Cells placed and finished
     - 105,116 and 117,778
     - 105,118 and 117,891

The top's failing path is 1 of 7,343 endpoints, at slow in ``func``::

  u_seq.rd_half_reg -> u_seq.loop_left[34]_reg   slack -0.045

Flat timing fails on the same path and on the wrap. Scan, four-state
simulation, taps, floorplan, IR per instance, pictures and views passed.

Cause
-----

The partition's figures move by a few picoseconds between builds, and the
top's by almost 0.2 ns, because the top reaches detailed routing about 2 ns
away from closure and one post-route ECO recovers it. The top's own logs of
the clean build give setup WNS at slow after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top WNS (ns)
     - Worst paths
   * - placement
     - -2.008
     - the wrap, then ``rst_n`` into ``u_bc0`` at -0.96
   * - clock tree
     - -2.52
     -
   * - global route
     - -1.900
     -
   * - detailed route
     - -1.980
     -
   * - sign-off parasitics, before the ECO
     - -1.393 (TNS -70 over 217 endpoints)
     - ``u_seq.loop_left[34]``, ``u_seq.loop_start``, ``u_seq.agu_base``, ``u_ctrl.write_data``
   * - ECO, after its repair
     - +0.052
     -
   * - ECO, after its reroute
     - -0.258
     -
   * - finish
     - +0.143
     -
   * - sign-off
     - -0.045
     - ``u_seq.rd_half_reg`` to ``u_seq.loop_left[34]_reg``

The partition, by contrast, is at -0.078 ns after global route and
+0.097 ns after detailed routing, so its ECO mends tens of picoseconds.

On the failing path the ECO left 15 levels of X1 and X2 cells with slews of
0.5 to 0.86 ns (``sg13g2_nor3_2`` driving 79 fF at a fanout of 6,
``sg13g2_nand2b_2`` driving 140 fF), and the capture register's clock
arrives 0.30 ns before the launch register's, on the other half of the
sequencer's gated tree (``clkbuf_1_0_0`` against ``clkbuf_1_1_0``).

What follows
------------

The release's claims of SIGNOFF PASS at the top and its figures hold only
for the build that made them. The work that follows makes two builds of one
commit give one database, brings the top within about 0.43 ns of closure
before detailed routing, shortens the sequencer's loop and address-generator
updates in the RTL, budgets the wrap segment by segment, and derates the
partitions' check arcs in the top's constraints, so that the top's sign-off
is as strict as flat timing on paths that enter a partition.
