First synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL at six lanes per partition, mapped to the
slow-corner Liberty with the flow's first settings, gave these counts (SRAMs
excluded, from ``build/<level>/reports/synth_stat.txt`` and the top's
floorplan log).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
   * - pea_part, one instance
     - 18,323
     - 294,943
   * - pea_top, own logic
     - 8,318
     - 224,173
   * - whole block (4 x pea_part + top)
     - 81,610
     - 1,403,945

A lane synthesized alone is about 3,300 cells, most of it the multiplier, and
the rest of a partition about 1,300. Scaled from that, four lanes per
partition would give about 59,000 cells in all and eight about 104,000. Six
lanes come nearest the plan's 81,000, and they are also the only size that
meets the specification's 24 / 9 = 2.667 pixels per cycle, because
throughput scales with the lane count (16 lanes give 1.78). ``LANES`` stays 6.

The timing work that followed (run 002) raised the partition to 25,631 cells
at the floorplan, mostly small gates from mapping the adders without the
generic ABC pass, so the block now synthesizes to about 111,000 cells. The
cell count as placed is recorded with each placed run in the table.
