Fewer cells at the same timing
==============================

After the timing fix of the partition, the block placed at 130,891 cells
against the plan's 81,000. The whole flattened partition was mapped without
ABC's generic pass and with a delay script, because the generic pass had
turned the parallel-prefix adders into ripple chains. The setting meant to
limit that treatment to the arithmetic modules had no effect, since
read_slang flattens the design as it reads it::

  Warning: Selection "pea_lane_mul" did not match any module.

The partition is now read with ``--keep-hierarchy`` where modules are kept,
the lane multiplier and the saturating adder are mapped for delay on their
own, the 32-bit accumulator adders are moved into a module of their own and
mapped the same way, and everything else takes the normal generic pass and
``abc -D 8510`` without its buffering step. The multiplier's mapping target
was relaxed from the shortest delay to the mapper's own 9.5 ns estimate
(about 4.0 ns after sizing), which took it from 1,602 to 1,066 cells per
lane. The lane's three modules also got a file each.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells synthesized
     - Cells placed
     - WNS (ns)
   * - before
     - whole partition for delay
     - 25,644
     - 29,264
     - -0.073
   * - 1
     - keep works
     - 23,490
     - about 26,250
     - +0.010
   * - 2
     - multiplier at 9.5 ns
     - 20,274
     - 22,887
     - -0.381
   * - 3
     - accumulators apart, no ABC buffering
     - 19,849
     - 23,320
     - +0.103

Run 2 failed on the accumulator, which the generic pass had made a 32-bit
ripple (35 levels from ``product[1]`` to ``acc[31]``). Placement still adds
about 3,500 buffers for the library's fanout limit of 8, which is most of the
gap between synthesized and placed cells.

The flat timing script then showed that the top's four broadcast stages had
been merged into one register that fed every partition across the row. The
stage now keeps its copies, which adds about 480 registers. With them the top
places at WNS -0.382 ns (TNS -51 ns), all of it on ``rst_n`` through the
reset synchronizers' test bypass to the stage registers at the west end,
which the flow times because it leaves ``test_mode`` free; the sign-off modes
hold it. The worst other path is +0.097 ns (microcode SRAM to the instruction
register).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - WNS (ns)
   * - pea_part
     - 23,320
     - 50.9%
     - +0.103
   * - pea_top (own logic)
     - 12,334
     -
     - -0.382
   * - block
     - 105,614
     -
     -

At about 1,500 logic cells and 437 flip-flops per lane the block stays above
the plan's 81,000; reaching it would take RTL or floorplan choices, not
mapping.
