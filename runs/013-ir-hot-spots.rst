IR drop at the planned hot spots
================================

The plan names four places where static drop could concentrate: the
multiplier band beside each partition's SRAM strip, the clock buffers behind
each root clock gate, the top's south strip with its three SRAMs, and the
partition instances farthest from the supply taps. ``make ir-hotspots``
reads the sign-off IR runs of both levels and the final databases, finds
each place by query, and adds the top's drop at a partition instance's pins
to the partition's drop at the place. ``make ir-by-instance`` now also
draws a map of each rail (doc/img/ir_vdd.png and doc/img/ir_vss.png) and
writes the voltage of every node for the hand-off. All figures come from
``make signoff`` on commit e294796.

Sign-off's IR runs use the typical corner at 1.20 V with the activity of
the power-virus window of the run ``workload``, from its first result beat
to its last input beat (47,933 to 77,105 ns). The top's run carries
236.5 mW, the four partitions included, and the partition's run 42.1 mW.
Over the whole run, as before this record, the mean power was 1.32 times
lower (178.2 mW at commit fe1f463). The top's VSS run reports::

  Net              : VSS
  Total power      : 2.37e-01 W
  Worstcase IR drop: 6.83e-03 V
  Percentage drop  : 0.57 %

Places
------

The multiplier cells are the fan-in of each lane's ``mul_product`` nets back
to its ``mul_a`` and ``mul_b`` nets, 6,943 cells in all, because the
synthesized cells carry flat names. A root clock gate is the clock gate that
the ``clk`` port reaches through repeaters only (``u_cg_root.u_gate`` in
the partition, ``u_cg_core.u_gate`` at the top), and the place is the gate
with every buffer of its tree (492 in the partition, 442 at the top). The
south strip holds every top cell up to y 251 um, the north edge of the three
SRAMs plus their 20 um halo. A partition instance counts as farthest when
its centre lies within 5% of the largest distance to the rail's nearest tap.

Each row gives the instance with the largest top drop at its pins. The
partition part is counted against the partition's 0.8% and the top part
against the top's 0.8%, both at the virus's power. The sum is scaled by
1.25 and counted against the 2% limit.

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Instance
     - Partition (share of 0.8%)
     - Top (share of 0.8%)
     - At 1.25 x
     - Share of 2%
   * - multiplier band
     - VDD
     - u_part2
     - 0.53 mV (5%)
     - 2.70 mV (28%)
     - 4.04 mV, 0.336%
     - 17%
   * - multiplier band
     - VSS
     - u_part3
     - 0.47 mV (5%)
     - 3.66 mV (38%)
     - 5.16 mV, 0.430%
     - 21%
   * - partition root gate and its tree
     - VDD
     - u_part2
     - 0.60 mV (6%)
     - 2.70 mV (28%)
     - 4.13 mV, 0.344%
     - 17%
   * - partition root gate and its tree
     - VSS
     - u_part3
     - 0.53 mV (5%)
     - 3.66 mV (38%)
     - 5.23 mV, 0.436%
     - 22%
   * - ``u_cg_core`` and its tree
     - VDD
     - top
     -
     - 5.73 mV (60%)
     - 7.16 mV, 0.597%
     - 30%
   * - ``u_cg_core`` and its tree
     - VSS
     - top
     -
     - 6.83 mV (71%)
     - 8.53 mV, 0.711%
     - 36%
   * - south strip
     - VDD
     - top
     -
     - 5.73 mV (60%)
     - 7.16 mV, 0.597%
     - 30%
   * - south strip
     - VSS
     - top
     -
     - 6.83 mV (71%)
     - 8.53 mV, 0.711%
     - 36%
   * - farthest instances
     - VDD
     - u_part1, u_part2
     - 0.60 mV (6%)
     - 2.67 mV (28%), 2.70 mV (28%)
     - 4.09 mV, 0.341%, and 4.13 mV, 0.344%
     - 17%, 17%
   * - farthest instances
     - VSS
     - u_part0, u_part3
     - 0.53 mV (5%)
     - 3.61 mV (38%), 3.66 mV (38%)
     - 5.17 mV, 0.431%, and 5.23 mV, 0.436%
     - 22%, 22%

Every place passes, and no place takes more than its share, so the grid is
not changed. The largest share is 71% of the top's 0.8%, on VSS in the
south strip, where the tree of ``u_cg_core`` also has buffers.

Findings
--------

The partition's worst VDD drop (0.60 mV) lies beside its root gate in the
middle of the partition, and its worst VSS drop (0.53 mV) at
``clkbuf_3_3_0_clock_gated_regs``. The top's worst point, 6.83 mV on VSS,
lies in the south strip at (3889, 223) um, between the west staging SRAM
and the microcode SRAM, where the south VSS straps are farthest from the
taps at 1/6 and 1/2 of the width and the tree of ``u_cg_core`` and the
mover's logic draw their current::

  top_clock_root VSS  top  -  -  6.83  71%  8.53  0.711  36%  PASS

The bunching of clock buffers that the plan warned of is present, but the
top's worst place takes 71% of its share at the virus's power and 36% of
the 2% limit at 1.25 times it. Spreading the buffers or adding straps would
not change the verdict, so the tree and the grid are left as they are.

The multipliers do not sit in a band against the SRAM strip, as the plan
placed them. Their cells lie from y 100 to 330 um, while the strip starts
at y 404 um, and the partition's root clock gate stands in the middle of
the partition at (1033, 198) um instead of at its clock pin on the south
edge (see doc/img/pea_part_layout.png). The band's drop is below the
partition's own worst.

Per partition instance at 1.25 times the virus's power, top and partition
added, as ``make ir-by-instance`` reports it:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD
     - VSS
   * - u_part0
     - 3.68 mV, 0.307%
     - 5.17 mV, 0.431%
   * - u_part1
     - 4.09 mV, 0.341%
     - 4.43 mV, 0.369%
   * - u_part2
     - 4.13 mV, 0.344%
     - 4.49 mV, 0.374%
   * - u_part3
     - 3.75 mV, 0.312%
     - 5.23 mV, 0.436%

Not checked
-----------

- The slow corner. The figures are at 1.20 V. Against the slow supply of
  1.08 V the same drops would read 11% higher (0.79% for the worst place at
  1.25 times), but the slow corner's currents were not run.
- The top grid over a partition's footprint. The top's solver reports one
  node for a partition instance's supply pins, and the partition's run feeds
  every one of its TopMetal1 pins at the ideal supply. The sum of the two
  stands in for a flat analysis, which was not run.
- Dynamic drop and the current density files of the IR runs.

``make ir-hotspots-bad`` removes the rows from y 150 to 250 um of the
partition's VSS file and the rows south of y 200 um of the top's VDD file.
The run fails the multiplier band, the partition's root gate, the south
strip and two further places on the rails concerned, as it must.
