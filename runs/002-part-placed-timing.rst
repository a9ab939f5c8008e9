Partition placed timing
=======================

The first placement of ``pea_part`` missed the goal of -0.43 ns (5% of the
period) by far::

  place: pea_part slow corner WNS -1.762 ns TNS -456.473 ns, misses the goal of -0.43 ns

The worst paths ran from the ``ma`` field of the lane op register through the
multiplier into ``product[31]``, and from ``shw_in[0]`` through the saturating
adder into ``res``. Both ended in a chain of 20 a21oi/o21ai gates, which is a
ripple-carry adder. Mapping against the full period let ABC trade every adder
down to a ripple. ``repair_timing`` had also strung about 45 buffers on one
path, so it now runs with ``-skip_buffering``.

Fixes, in two runs:

- Run 1: the lane decodes its operand and write-back selects into one-hot
  registers beside the op register; the multiplier and the add-and-saturate
  became modules of their own (``pea_lane_mul``, ``pea_lane_alu``) with the
  neighbour values joining in the last select level and the overflow taken
  from the carry into bit 15 in parallel with the sum; ABC maps for delay.
  Flip-flops are renamed before mapping so that reports name registers.
- Run 2: the generic ABC pass inside ``synth`` turned the Brent-Kung carry
  tree back into a ripple before the cell mapper saw it. Skipping it
  (``-noabc``) cut the adder module from 3.77 to 2.58 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells at floorplan
     - Die (um)
   * - 0
     - -1.762
     - -456.5
     - 17,180
     - 2087.04 x 544.32
   * - 1
     - -0.598
     - -115.9
     - 20,734
     - 2087.04 x 559.44
   * - 2
     - -0.123
     - -1.13
     - 25,631
     - 2087.04 x 589.68

After run 2 every miss was a shift output (``res`` register to ``she_out``),
two gates deep::

  -0.123   2      g_pair[2].g_lane[0].u_lane.res[13]_reg             she_out[29]

The output delay then left 0.545 ns for the sender, because the tool takes
the 0.255 ns uncertainty off the plan's 0.8 ns, while the plan's split counts
the uncertainty on its own. The output delay is now the period less 0.8 ns
less the uncertainty. Hold was not repaired at placement and reads -0.53 ns at
the SRAM ``A_DIN`` pins, which the clock-tree stage must mend with delay cells.
The partition's bench self-check passed after each RTL change.
