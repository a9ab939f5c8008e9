Top routed on a 240 um corridor
===============================

Global route of the top at the 200 um corridor still overflowed over the
south centre, with the wrap's band in the corridor taking Metal3 from the
busiest cut. The trials that decided the next floorplan were global routes
with three congestion iterations on the placed and clock-treed top (scripts
of commit e34e42b, changed one setting at a time):

.. list-table::
   :header-rows: 1

   * - Corridor
     - Wrap row
     - Placement density
     - Overflow
   * - 200 um
     - corridor, Metal3 blocked in the band
     - 0.55
     - about 55 after 50 iterations
   * - 200 um
     - south strip, Metal3 blocked in the band
     - 0.55
     - 60, in one column of tiles at x 4690 um
   * - 200 um
     - south strip
     - 0.40
     - 9, in the same column
   * - 240 um
     - south strip
     - 0.40
     - 0

A map of cell area showed the top's logic packed at 55 to 65% into the
corridor between x 3200 and 6000 um, with the south strip west and east of
the SRAMs almost empty, so the cut at x 4690 um carried the bus traffic and
the local nets of that cluster together. The top is now placed at 0.40
density on a 240 um corridor (design review F1, F5 to F7).

The wrap's layer is still not enforced. In the global route's guides about
300 mm of the wrap's 520 mm lie on Metal3: the router leaves the band through
the gaps at the repeater columns and runs in the corridor, and on the 2.3 mm
crossing it runs in the corridor's lowest row instead of on Metal5 over the
SRAMs. A trial with per-layer spacing in the wrap's rule (2 um on Metal2 to
Metal4, 0.42 um on Metal5) and with the repeaters spread over the band's
height moved only a few runs (162 of 384 nets with less than 150 um of
Metal3, against 148). This OpenROAD has no layer range per net, so the next
attempt is to route the wrap's runs ahead of the other nets.

The first detailed route of the top finished with 0 markers in 21 minutes
and then stopped in antenna repair::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net14236

The wrap's nets are dont_touch against timing repair, so the route stage now
lifts the flag while antennas are repaired (commit cc8834f).

Both levels were then built from their sources to GDS, each with the new ECO
stage between detailed route and extraction. The stage reads sign-off's
parasitics of the routed level, repairs setup and hold with the unchanged
cells locked, reroutes the changed nets and repairs antennas. On the
partition it took the shift outputs from -0.068 ns on 7 endpoints to
-0.024 ns on 3, and on the top from -1.345 ns on 665 endpoints (own
extraction after the stage: -0.498 ns)::

  eco: before: pea_top setup WNS -1.345 ns TNS -201.952 ns, hold WNS -0.635 ns
  eco: 197 cells added, resized or moved, 14 removed, 17526 locked
  finish: extracted: pea_top setup WNS -0.498 ns TNS -21.921 ns, hold WNS -0.022 ns

Detailed routing of the top took 21 minutes to 0 markers. The sign-off runs
of both levels (database scripts of commits 9ef65dd and cc8834f) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - pea_part
     - pea_top
   * - Verdict
     - SIGNOFF OPEN, 27 checks passed
     - SIGNOFF FAIL: 9 checks passed, 13 failed only on rows of the earlier pending list under which nothing fails (since removed), the misses are in signoff/pending
   * - Setup at slow, func
     - -0.024 ns, 3 of 134 shift outputs
     - -0.503 ns on 130 endpoints, output setup -0.083 ns on 3
   * - Hold
     - +0.089 ns
     - met
   * - Power at the workload
     - 32.9 mW
     -
   * - IR drop per instance at 1.25 x
     - 0.61 mV VDD, 0.50 mV VSS inside
     - 0.102% worst with the top's drop (u_part3 VSS)
   * - Antenna, slew, load
     - clean
     - one net at 237 against 200; slew at 6 SRAM pins, load at 5 drivers

The worst top path starts at ``u_ctrl.bist_clear_reg`` on the ungated
branch of clk and ends at the mover's head registers on the gated branch::

  4.7510 ^ u_ctrl.bist_clear_reg/CLK
  8.1474 v hold13101/X (sg13g2_dlygate4sd3_1)   four hold delay cells, 3.0 ns
 11.7352 v u_mover.head_data[212]_reg/D
 11.8352 ^ u_mover.head_data[212]_reg/CLK       (3.325 ns in the next cycle)
 -0.5025   slack (VIOLATED)

The launching register's clock is 1.4 ns later than the capturing one's, as
the ungated branch (``clkbuf_0_clk_regs``) and the gated branch
(``clkbuf_0_clock_gated_regs``) are not balanced: the top's registers spread
over 1.3 ns of insertion (4.33 to 5.66 ns at the tree). Hold repair pads
such paths, which then miss setup. The flat timing script reads a lead of
0.71 to 0.74 ns of the partition pins over the top's registers against the
partition's 1.27 ns insertion, and the wrap at -0.469 ns from u_part3 to
u_part0. The top's tree is the next work.

A trial of the partition at a core height of 619.92 um (growth factor 1.21,
measured on this run: 416,953 um2 of cells over 345,291 um2 at the
floorplan) reached 51.4% utilization against 57.0% here, but its tree's root
buffer drove 16 sinks against the library's limit of 8 and its shift outputs
were worse (-0.090 ns in the flow's own extraction), so it is not adopted.

RTL freeze is declared with this record. rtl/ last changed in commit
7a692eb. Cells as placed are 23,149 per partition and 12,797 at the top
(105,393 in all), and the outline that 52% utilization gives is
2087.04 x 635.04 um.

Not judged in this record: the top's sign-off DRC, whose deck extra0 had
not finished after 180 minutes (the seven decks that finished found no
marker); the top's run gave SIGNOFF FAIL with its figures in
runs/signoff.csv (46.1 mW of top power, setup -0.503 ns, hold +0.084 ns).
Also not run: `make signoff` has
not been run end to end from a clean checkout, and the hand-off views were
not written by `make views`.
