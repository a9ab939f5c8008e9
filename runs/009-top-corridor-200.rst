Top at a 200 um corridor
========================

The top was rebuilt on the 200 um corridor, with 20 um halos round its
macros, on the partition views written from the finished partition's
extracted parasitics (scripts of commit 53a1687). The outline is 8558.40 x
1043.28 um.

The first global route on this floorplan, with the wrap's repeaters on a row
50 um below the partitions, showed two timing faults that the placement
estimates had hidden::

  u_part3/she_out[5] -> wrap_repeater (5) -> u_part0/shw_in[5]   slack -1.937 ns
  u_bc2.bc_lane[5]_reg -> u_part2/bc_lane[5]                     hold -1.95 ns (slow)

The wrap's runs between repeaters had been given Metal3 (0.31 ns of wire on
each 1.4 mm run, against about 0.07 ns on Metal5), and the branch from the
clock port to the four partition pins had buffers only at its two forks, so
that partition 3's pin was 0.87 ns later than partition 0's and the
partitions' clocks led the broadcast registers by 0.5 ns instead of their
insertion delay. The fixes are in the floorplan review (F3, F4): a cell-free
band along the repeater row with Metal3 blocked at global route, and
repeaters every 600 um on the clock branch. After the tree the four pins
now arrive within 9 ps of each other::

  cts: u_part3/clk slow arrival 3.722 ns
  cts: u_part0/clk slow arrival 3.713 ns
  cts: after repair: pea_top setup WNS -2.089 ns TNS -235.346 ns, hold WNS 0.012 ns

Setup after the tree is still the wrap with its placement buffers, which the
global-route stage replaces. The lead of the partition pins over the top's
registers came to 1.19 ns against the 1.33 ns goal, because the delay-cell
loop stopped inside its step, and the top's own registers spread over 1.86 ns
at 4.9 ns of mean insertion.

Global route still overflows, now only at the south centre:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after 50 iterations
     - Where
   * - 100 um corridor
     - 129,628
     - the whole corridor above the south SRAMs
   * - 200 um corridor, wrap band
     - about 55 in 50 tiles (1 or 2 each)
     - x 4200 to 4950 um, y 220 to 430 um, horizontal

Every congested tile lies over the microcode SRAM and the mover, where the
sequencer, control port and mover logic are densest, and most lie inside the
wrap band, which takes Metal3 from that logic as well. The next run leaves
the band open over the south centre (the wrap may use Metal3 there for about
1 mm) and lowers the top's placement density so that the centre logic
spreads. No detailed route, GDS or sign-off run of the top exists yet, and
the wrap's timing on Metal5 has not been measured.
