Release 1.3 mends, antennas at the SRAMs and the top's far register clock pins
==============================================================================

The build of commit 807e086 left two faults in its layout: the partition's
GDS breaks the kit's antenna rule on one SRAM address net, which sign-off
does not see, and the top's sign-off failed one register clock pin. Two
one-line faults of the control port also passed every bench run.

Antennas at the SRAMs
---------------------

The global-route stage put a diode beside each input of a partition at the
top, and beside each gate that one drives, but left the SRAMs out. An
SRAM's LEF gives each input its own Metal2 (``ANTENNAPARTIALMETALAREA``
16.38 um2 against a gate of 0.20 um2 on ``A_ADDR[7]``, 41% of the limit of
200), and neither sign-off's antenna check, which reads the SRAM as a
block, nor the kit's deck, which lets any diode on a net lift it to the
diode rule even where only a higher metal joins it, counts that metal.
``scripts/antenna_strict.py`` runs a copy of the kit's deck, made at run
time, in which a diode counts only from the metal layer that joins it to
the gate. On the partition of commit 807e086, rebuilt to GDS:

.. code-block:: text

   antenna: 31 rules read, 2 gates over a limit
   FAIL gate/373.52/457.76: metal ratio 247.9, via ratio 0.0, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   FAIL gate/373.52/455.95: metal ratio 247.9, via ratio 0.0, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

Both gates lie inside ``g_pair[0].u_pair_mem.u_sram.u_macro``
(RM_IHPSG13_2P_512x32_c2_bm_bist, 5.28 to 690.77 um by 403.93 to 623.70
um), on its ``A_ADDR[7]`` input. Every SRAM input, and every gate that an
SRAM drives, now gets a diode before global routing (commit 877577b): 1,020
in the partition, and 2,484 at the top with the partitions' pins. The
partition's global route after its repair read setup -0.009 ns and hold
+0.057 ns, with no congested tile (-0.066 ns and +0.051 ns on the build of
commit 2fd6a15).

The check is part of ``make signoff`` for both levels, and ``make
antenna-strict-bad`` (in ``make ci``) must fail on a generated layout of
three gates under 60 to 100 um2 plates: a bare gate (404.2 on Metal3) and
a gate whose diode only Metal3 joins (243.5 on Metal2) fail, and a gate
with its diode on its own Metal1 passes.

The partition of the build of commit 3ab625e (``make pea_part-gds
pea_part-abstract THREADS=8``, then the sign-off command and the check):

.. code-block:: text

   grt: 1020 antenna cells beside hardened blocks
   grt: repaired: pea_part setup WNS -0.009 ns TNS -0.009 ns, hold WNS 0.057 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_part 0 routing markers, 0 antenna nets
   eco: after: pea_part setup WNS 0.131 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
   finish: extracted: pea_part setup WNS 0.179 ns TNS 0.000 ns, hold WNS 0.053 ns TNS 0.000 ns
   SIGNOFF PASS pea_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   antenna: 31 rules read, 0 gates over a limit

A second build of the partition from a clean clone of commit 3ab625e gave
the same DEF, netlist, LEF and Liberty views, and GDS and SPEF that differ
only in their date stamps.

.. list-table::
   :header-rows: 1

   * - Partition
     - 807e086 (build of 2fd6a15)
     - 3ab625e
   * - Diodes beside blocks at global route
     - 0
     - 1,020
   * - Setup after global route's repair
     - -0.066 ns
     - -0.009 ns
   * - Sign-off setup and hold
     - +0.153 and +0.061 ns
     - +0.145 and +0.072 ns
   * - Register clock-pin slew at typical
     - 101 ps
     - 104.23 ps
   * - Strict antenna check
     - 2 gates at 247.9
     - 0 gates

The top's far register clock pins
---------------------------------

On the top of commit 2fd6a15 the tree builder hung
``u_ctrl.cmd_ucode_low[26]_reg`` on the ``lite_clk`` branch net
``clknet_3_0_0_lite_clk``, 548 um from its sg13g2_buf_16, and its clock pin
read 158.61 ps at typical against sign-off's 150 ps. The finish stage
buffered register clock pins only over 0.225 ns at slow. On the routed top
of commit 3ab625e, 59 register clock pins stand over 200 um from the
driver of their net, up to 713 um on the leaves of the ungated registers'
tree (``part_cg_en[0]_reg``), and none of them on a branch net; on the
2fd6a15 build the same kind of pins passed sign-off. The finish stage now
gives a buffer to a register clock pin over 200 um from its driver
(``REGISTER_CLOCK_REACH_UM``, top only) that also reads over 0.150 ns at
slow, the typical limit read at the slower corner, at which the top's
clock nets read 12 to 16% above typical. The stage repairs no hold after
it, so far pins under that slew keep their place. When clock-pin buffers
are its only change, the stage routes only their nets again, not every
signal net as after the ECO's repairs.

The top of that build did not reach the finish stage in this run. Its
global route had no congested tile (setup +0.002 ns, hold +0.050 ns after
repair, 2,484 diodes beside blocks and 4,857 beside long nets); the ECO
stage's route of every signal net took 2 h 21 min to 0 markers, its
antenna check then found 10 nets and added 14 diodes, and the round's
detailed route stayed over 55 minutes in its third pass on 67 markers.
The top's sign-off, the strict antenna check of the top, flat timing and
the two-level checks did not run on this build, so the register clock pin
and the top's antennas stay open.

The bench
---------

Two one-line faults of ``pea_ctrl`` passed every bench run: a port that
takes a write on ``awvalid || wvalid``, and a hold counter that stops at 1,
so that ``cg_en`` never falls again. Every master of the bench offered a
write's address and data together, and no run looked at the gated clock
at the ports. A port monitor now holds both write readies to a write with
both channels offered, run ``regs`` ends with 12 writes whose address and
data come 1 to 3 ``lite_clk`` cycles apart, and run ``idle`` checks that
``s_axis_pix_tready`` stays low through its 400 polls and that a beat
offered to the idle block is taken at the second ``clk`` edge. On copies
of the RTL with each fault:

.. code-block:: text

   regs: write to 0x014 with lead 1 taken at lite_clk edge 2, before the port had seen both channels
   idle: s_axis_pix_tready high in 3201 of 3201 cycles of the idle block, whose core clock is off

Every run passes on the RTL at both levels, and sign-off's mutant draw
catches 17 of its 20 control mutants (15 before). Three control survivors
of that draw remain (``cmd_pending`` stuck at 0, ``u_bist.has_write``
stuck at 1, a pair memory's ``write_en`` never reset). The hold counter's
length of 16 cycles is not measured at the ports, and the skewed writes
run only in ``regs`` with fixed gaps, never beside a read or a reset.
