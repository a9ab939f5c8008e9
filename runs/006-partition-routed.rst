Partition routed and its first full sign-off run
================================================

The partition went through clock tree, global and detailed route, finish and
GDS on the first power grid (TopMetal1 straps 2.2 um at 75.6 um). The sign-off
command then ran every check on it (database built from the scripts of commit 84fef98, bench
and RTL of commit a7d0e1a)::

  SIGNOFF FAIL pea_part (not signed off): 25 passed; failed: gatesim, slack, electrical, record

Placement, macros, grid, routing, antenna, equivalence, the RTL comparison,
structure, crossings, DRC, LVS, power (32.8 mW on the workload), static IR
drop, coverage and mutants passed. The misses and what followed:

- ``electrical``: 563 pins over the slew limit, all on one tie cell driving
  the SRAMs' byte-mask pins (4.7 ns), and 66 ports with no buffer. The flow
  now splits tie cells and buffers the ports after the clock tree.
- ``slack``: hold -0.017 ns at one SRAM data pin with a global hold margin of
  0.2 ns. A global 0.3 ns margin cleared it at the cost of 3,071 delay cells;
  a 0.3 ns hold uncertainty on the SRAM clock pins alone does it with 493.
- ``gatesim``: every run failed on the netlists from random and all-ones
  starts, on two faults that the RTL runs from a zero start did not show. The
  mover's check of fills against drain reads cleared its map on the gated
  clock, which is off during reset, and the bench's monitors judged the
  control port before the lite reset had acted. Both are fixed, and the
  twelve runs pass on the RTL from zero, all ones and forty random seeds;
  gatesim has not been run again.
- ``record``: runs/signoff.csv did not exist yet.

The second routed run, on the new power grid, ended as follows (own
extraction, slow corner)::

  finish: WNS -0.040 ns, TNS -0.132 ns, hold +0.005 ns, insertion 1.328 ns
  detailed route: 0 DRC markers, 0 antenna nets

Sign-off's timing then misses only the shift outputs, by 0.068 ns on 7 of
134 output endpoints (``res[15]_reg`` to ``she_out[15]``). The ``res``
register drives its own multiplier, its adder and the port, 50 fF in all,
which leaves no room in the sender's 0.8 ns; a separate output register for
the shift ports is the likely fix and changes the RTL. The insertion delay
(1.33 ns) is over the plan's 1.2 +/- 0.1 ns: the root gate, its buffer and
three tree levels already take about 1.4 ns before extraction.

A sign-off run of that database with ``--record`` (timing, layout, decks,
size, equivalence, structure and crossings; the functional checks run in CI)
gave 21 passes and the one known miss::

  SIGNOFF FAIL pea_part (not signed off): 21 passed; failed: slack
  fail output_setup/func/slow_1p08V_125C: -0.068206 ns ... res[15]_reg/Q to she_out[15]; 7 of 134 endpoints miss

DRC and LVS pass on the new grid. On the workload's activity the partition
draws 32.8 mW (11.5 mW of it in the clock tree) and its static drop is
0.61 mV, 0.05% of 1.2 V, against its 0.8% share. Clock latency reads
1.36 ns at slow with 0.24 ns of skew, hold +0.031 ns, and 25,126 cells are
placed. The figures are in runs/signoff.csv. Gate-level simulation, the RTL
comparison and the functional checks were left out of this run.

After the fixes to the mover's check and the bench, ``--only gatesim`` on the
same database passed all twelve runs on the synthesized and the final
netlists, from three random starts and from all ones (24 items).

A first attempt at the shift outputs gave the edge lanes a copy of ``res``
that drives only the ports. On its own routed database (not adopted) the
miss grew to -0.160 ns on 19 endpoints (``res_copy[4]_reg`` to
``shw_out[20]``): synthesis had merged ``res`` into the copy, so the copy
drove the multiplier, adder and port as before. With the keep attribute on
both registers the miss fell to -0.031 ns on 1 of 134 endpoints
(``res_copy[8]_reg`` to ``she_out[8]``: 0.50 ns clock to output into 53 fF,
then two buffers), but a new slew miss appeared at an SRAM address pin
(0.713 ns against 0.595 ns at ``g_pair[2]`` ``B_ADDR[4]``). That change is not
adopted yet; the merge also calls for a check of the other kept registers in
``pea_bcast`` and ``pea_pair_mem``.
