Top global route
================

The top's clock tree was built on the routed partition's views: the
partitions' ``clk`` pins arrive at 2.75 ns and the top's registers at
4.15 ns on average, a lead of 1.40 ns against a 1.4 ns setting, with 1.24 ns
of skew among the top's registers and ``lite_clk`` at 4.23 ns. After the tree
setup was -2.11 ns, all on the wrap, which still had its placement buffers.

Global route did not converge. With the wrap's double-spacing rule on every
wrap net it stopped at once::

  [ERROR GRT-0229] ... vertical edge usage 2802 > 2800, tile (1,58)

next to ``u_part0``'s west edge, where 64 shift pins faced a 10 um die
margin. The margins became 60 um and the rule was kept only on the nets
between the 320 sg13g2_buf_16 repeaters, which cleared that error. The
overflow then sat in the corridor above the south SRAMs:

.. list-table::
   :header-rows: 1

   * - Corridor
     - Layer adjustments
     - Total overflow
   * - 100 um
     - flow defaults
     - 200,515 (Metal3 104,601)
   * - 100 um
     - Metal2 0.3, Metal3 0.15, Metal4 0.1, Metal5 0.1
     - 129,628
   * - 200 um (trial)
     - as above
     - 35 after 3 iterations, beside ``u_mover.u_stage_lo``

The plan's 100 um corridor, sized for about 270 signals at its busiest cut,
does not hold the four copies of the broadcast, fill and drain buses with
their repeaters and the antenna cells beside the partition inputs. A corridor
of about 200 um, with a wider keep-out round the staging SRAMs, is the next
floorplan; it changes the plan's floorplan and its sizes, so it goes through
the design review before it is adopted. The wrap's layer is not enforced:
this OpenROAD has no per-net layer range. No detailed route, GDS or sign-off
run of the top exists yet.
