ECO on fitted Metal5 estimates, and a full rebuild
==================================================

The top of the last record met timing in its sign-off run but failed the
electrical check: slew over 0.595 ns at six pins of the staging SRAMs and
load over 300 fF at five drivers. The ECO stage had repaired those nets,
and its own report showed them clean.

Cause
-----

The ECO's repair_design estimates every net that it visits from the global
route, with the platform's per-layer capacitance. ``scripts/rc_fit.py``
fits one capacitance per unit length for each layer by least squares, from
the routed wires of every signal net and that net's total capacitance in
sign-off's slow SPEF. On the databases of commit 735b96a (7,521 nets of the
top and 6,902 of the partition with at least 50 um of wire), Metal5 came
out at 0.21 to 0.22 fF/um against the platform's 0.086 fF/um. A buffer on 1 mm of Metal5
read 0.15 pF in the ECO and 0.36 pF in sign-off's extraction, so the
repair left it over its limit.

A second cause was found by comparing the ECO's closing slack with
sign-off's on the same database. Sign-off reads the platform's cell
libraries (revision 0.1.3), while the flow and the flat timing script read
the PDK's (revision 0.1.4), which are about 2% slower at slow: 0.17 to
0.19 ns on a 7.5 ns path. The flow's slack is therefore the more
pessimistic of the two, and it is kept so.

Fix
---

- The ECO sets Metal5 to 0.192 fF/um nominal, scaled by 1.12 at slow and
  0.88 at fast as sign-off scales its extraction, before repair_design and
  repair_timing. repair_timing runs with ``-skip_buffer_removal``, since
  removing buffers on a routed database broke the incremental global route
  (GRT-0013).
- The ECO trims the lite_clk tree's chain of balancing buffers to clk's
  arrival at the top's registers, before the new global route (four
  buffers taken out).
- The finish stage reads the list of drivers still over slew or load after
  extraction, upsizes each to the next drive, routes the change again and
  repeats antenna repair for up to ``ANTENNA_ROUNDS`` rounds.
- The partition's Liberty views are written from SPEF scaled to each
  corner. Written from the nominal file, the slow setup arc of the shift
  input ``she_in`` read 3.545 ns, and 3.723 ns from the scaled one.
- A wrap run longer than the repeater spacing gets a column of repeaters
  north of the macros' halos. The column at x = 4247 um took the flat wrap
  paths from -0.256 and -0.223 ns to -0.055 and -0.114 ns at slow, in a
  trial of the top on the partition of commit 735b96a.

Trials
------

Each trial reused the recorded partition of commit 735b96a and ran the
top's later stages again. Sign-off timing of the top at slow and fast:

.. list-table::
   :header-rows: 1

   * - Figure
     - 735b96a
     - New ECO and finish
     - With the wrap column and scaled views
   * - Electrical check
     - 6 slew, 5 load misses
     - pass
     - pass
   * - Setup
     - +0.063 ns
     - +0.182 ns
     - +0.053 ns
   * - Hold
     - +0.094 ns
     - +0.104 ns
     - +0.099 ns
   * - lite_clk mean insertion against clk
     - 3.542 against 3.128 ns
     - 3.146 against 3.126 ns
     - not read
   * - Flat wrap, 0 to 3 and 3 to 0
     - -0.256, -0.223 ns
     - not run
     - -0.055, -0.114 ns

The views written by write_timing_model ignore set_timing_derate (a view
written with and without a 5% derate had equal arcs), so the partition's
setup and hold arcs carry no on-chip variation derate at the top. The flat
timing script times the partition's registers directly and stands in for
them.

Full rebuild
------------

``make signoff THREADS=8`` ran on a clean checkout of commit eff6813, with
an empty build folder. The partition took 22 minutes from synthesis to its
views and the top 58 minutes to GDS (34 of them in detailed routing). The
partition's sign-off run gave SIGNOFF PASS in 9 minutes. The top's gave
SIGNOFF FAIL in 8 minutes, on two checks::

  FAIL  electrical   19 of 20 items passed, 84 s
          fail pending/*: nothing fails under the pending row pea_top:electrical: remove the row
  FAIL  clocks       14 of 16 items passed, 173 s
          fail slew/func/typ_1p20V_25C: 193.41 ps (at most 150), part_cg_en[1]_reg/CLK; 1 of 2960 pins over

The electrical check now passes, so its pending row had to go. The clock
slew is new: the tree's clustering put the two ``part_cg_en`` registers on
a leaf 1.3 mm away, on the wire between a ``max_length`` buffer and a
``wire`` buffer of the tree's own repair, and extraction gave their clock
pins 0.242 and 0.188 ns of slew at slow. The step ``taps`` also failed: the
committed supply taps still had the north VSS taps of an earlier outline,
60 um below the top's north edge, so the top's IR run of this rebuild read
them there.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Rebuild of eff6813
   * - Partition setup, hold
     - +0.116 ns, +0.077 ns
   * - Partition insertion
     - 1.350 ns
   * - Top setup, hold (sign-off)
     - +0.004 ns (output ``m_axis_res_tdata[1]``), +0.091 ns
   * - Top clk and lite_clk mean insertion
     - 3.089 ns and 3.135 ns
   * - Flat worst setup
     - -0.272 ns, ``u_mover.out_rd_ptr[2]_reg`` to ``m_axis_res_tdata[39]``
   * - Flat wrap, 0 to 3 and 3 to 0
     - -0.130 ns and -0.144 ns
   * - Flat input hold at fast
     - -0.037 ns at ``s_axis_pix_tdata[10]``
   * - Flat partition pins' lead, partition insertion, offset
     - 1.470 to 1.505 ns, 1.224 to 1.229 ns, -0.242 to -0.281 ns

The flat figures use the PDK's cell libraries, and the top's worst output
path of +0.004 ns in sign-off reads -0.272 ns there. The partition's
insertion is 1.35 ns in its own run and 1.23 ns when the top's tree drives
its pin. Its own run drives the clock port from the constraints' driving
cell (sg13g2_buf_4), and the top from the tree's sg13g2_buf_16 buffers; the
difference was not traced further.

Second round
------------

Two fixes were tried in the ECO stage: a buffer beside every register
clock pin over 0.15 ns of slew at slow, and a delay of the partitions'
clock pins until they lead the top's registers by 1.25 ns (three
sg13g2_buf_16 each, by the stage's own measurement). Neither could be kept
there, and each try ended in a tool stop or a changed repair:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - slew read between the new global route and the repairs
     - the partition's hold repair found nothing ("No hold violations
       found") and left 8 SRAM inputs at -0.050 ns at fast, with 219 cells
       changed against 29; reading it ahead of the route gave the same 29
       cells as before
   * - insert_buffer for the clock buffers
     - signal 8 in ``dpl::Opendp::pointOffMacro``, as for the macro outputs
   * - buffers made in the database after the new global route
     - ``[ERROR EST-0104] inconsistent parasitics state`` in repair_design
   * - buffers made in the database ahead of the route, then also legalised
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'place8383/X' and net 'net8383' ... found route to 1 pins, expected
       8``, in both runs

The ECO stage is therefore as at commit eff6813, and the finish stage, which
runs no repair_design, buffers the register clock pins over 0.15 ns of slew
at slow on the ECO stage's extraction, then legalises and routes them with
the resized drivers. The partitions' clock pins keep the tree's lead, and
flat timing's clock arrival items stay open. ``make taps`` rewrote the
supply taps, and the two pending rows whose items now pass were removed.

Results
-------

``make signoff THREADS=8`` ran again on commit fe1f463 in the same
checkout. Each stage whose inputs had not changed was kept, the top's stages
up to detailed routing gave the same databases as the first rebuild, and the
ECO stage repeated its result (118 cells changed at the top, 29 in the
partition). The finish stage buffered ``part_cg_en[0]_reg/CLK`` and
``part_cg_en[1]_reg/CLK``. Both sign-off runs passed::

  SIGNOFF PASS pea_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Rebuild of eff6813
     - fe1f463
   * - Partition setup, hold
     - +0.116 ns, +0.077 ns
     - +0.116 ns, +0.077 ns
   * - Top setup, hold (sign-off)
     - +0.004 ns, +0.091 ns
     - +0.004 ns, +0.091 ns
   * - Top clock slew, worst register pin at typical
     - 193.4 ps
     - 91.1 ps
   * - Top IR drop at the workload's power
     - 0.374% (north VSS taps misplaced)
     - 0.392% (4.70 mV)
   * - Worst IR drop per partition instance at 1.25 x virus power
     - not read
     - 0.339% (u_part3, VSS)

The top's worst setup path is an output, ``u_mover.out_rd_ptr[2]_reg`` to
``m_axis_res_tdata[39]``, whose clock reaches the register at 3.200 ns
through the root gate and seven buffer levels::

  0.1038    0.0280    3.1998 ^ u_mover.out_rd_ptr[2]_reg/CLK (sg13g2_sdfrbpq_1)
                              0.0043   slack (MET)

Flat timing across both levels, on the PDK's cell libraries, still fails
13 items, the same as in the first rebuild::

  FAIL setup/func/slow: -0.272 ns from u_mover.out_rd_ptr[2]_reg/Q to m_axis_res_tdata[39]
  FAIL wrap/u_part3_to_u_part0/setup/func/slow: -0.144 ns
  FAIL wrap/u_part0_to_u_part3/setup/func/slow: -0.130 ns
  FAIL clock/arrival/u_part3/func/slow: pin 1.579 ns, top registers 3.085 ns (lead 1.506),
       partition registers 2.804 ns (insertion 1.224, offset -0.282)
  FAIL hold/func/fast: -0.037 ns from s_axis_pix_tdata[10] to u_mover.beat_data[10]_reg/D

The rc-fit step of this run, per layer at slow:

.. list-table::
   :header-rows: 1

   * - Layer
     - pea_part
     - pea_top
   * - Metal2
     - 0.186 fF/um over 185 mm
     - 0.143 fF/um over 407 mm
   * - Metal3
     - 0.175 fF/um over 430 mm
     - 0.193 fF/um over 1,886 mm
   * - Metal4
     - 0.161 fF/um over 163 mm
     - 0.110 fF/um over 155 mm
   * - Metal5
     - 0.212 fF/um over 392 mm
     - 0.221 fF/um over 1,180 mm

The run's summary gave 14 steps passed and one failed, flat timing, so
``make signoff`` ended with an error. The other own checks passed: scan
shift through every chain of both levels, the four-state simulation, IR
drop per partition instance, idle power (3.157%, 5.390 mW against
170.745 mW, an estimate for 773 drivers without parasitics), the floorplan
checks and the committed supply taps against the built grid. The steps
after the flow took 45 minutes.

Not done: the partitions' clock lead stays at 1.47 to 1.51 ns, the wrap and
the output path above miss in flat timing, and the wrap still runs mostly
on Metal3. Each is listed in signoff/pending.
