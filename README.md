# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

The design is **not signed off**. Release 1.0 as built from a clean
checkout does not pass at the top: `make signoff THREADS=8` on a fresh clone
of d0adbbf gives SIGNOFF PASS for the partition but SIGNOFF FAIL for the top
(setup -0.045 ns at slow, `u_seq.rd_half_reg` to `u_seq.loop_left[34]_reg`),
and flat timing fails on that path and on the wrap (-0.013 ns). The figures
in the table below come from a build of 7cbc2fe and e294796 in one folder,
with the unchanged stages kept, and a clean build gives others (run record
"Release 1.0 from a clean checkout").

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload` in both sign-off runs |
| Cycles per output row | at most 9.0 | 9 | bench run `workload` in both sign-off runs |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.436% worst (u_part3 VSS, 5.23 mV), top and partition drops added | `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.050% (0.60 mV at 42.1 mW) | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.569% (6.83 mV at 236.5 mW), fed at the ten supply taps of the limits | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass, largest 71% of the top's share in the south strip | `make ir-hotspots` (run record "IR drop at the planned hot spots") |
| Idle power over virus standard-cell power | at most 15% | 2.67% (5.76 mW against 215.81 mW) | `make idle-power` on both final netlists with their SPEF, every loaded driver annotated |
| Timing, pea_part | closed in both modes | setup +0.116 ns, hold +0.077 ns | partition sign-off |
| Timing, pea_top | closed in both modes | setup +0.142 ns, hold +0.086 ns | top sign-off |
| Timing across both levels | closed in both modes | fails on the wrap, 0.082 ns at slow in `func`; every other item of both modes and corners passes | `make flat-timing` |
| Partition insertion delay in place | 1.23 +/- 0.1 ns at slow, top's lead within 0.05 ns | 1.245 ns; partition offsets -0.011 to -0.001 ns at slow, -0.003 to +0.018 ns at fast | `make flat-timing` |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | partition sign-off `goals` |
| Partition utilization | 52% on the final database | 51.7% | `scripts/check_floorplan.py` on final.odb |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 105,116 (4 x 23,090 + 12,756); 117,778 finished | `make cell-count`; the specification's Size section explains the difference |

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels, with every output of the top driven straight from
  a register, and a self-checking testbench of twelve runs, which pass under
  the sign-off command at both levels with coverage and mutant bars met;
- constraints for the modes `func` and `shift`, and the flow at both levels
  from synthesis through scan, clock tree, global and detailed routing, an
  ECO stage on the routed database, extraction and GDS, on the locked
  partition outline and supply taps;
- the partitions' clock arrival: the top drives each partition clock pin
  from the partition's own port driver and lands its lead on the partition's
  insertion delay, so the registers of both levels are clocked within
  0.02 ns of each other at slow and fast;
- the project's own checks: scan shift through the partition's 4 chains and
  the top's 20, four-state simulation, IR drop per partition instance and
  at the planned hot spots with maps per rail, idle power with every loaded
  driver annotated, the virus's toggle rates, the supply taps, and the
  floorplan and scan targets;
- the hand-off views of both levels (`make views`).

Open:

- flat timing (in signoff/pending): the wrap from `u_part3` to `u_part0` misses by 0.082 ns at
  slow (the other direction has +0.068 ns). The wire through the top
  takes 2.0 ns against 1.8 ns of the shift split, and the receiving partition
  about 5.0 ns against 4.0 ns, because its shift inputs are budgeted only to
  arrive at 2.6 ns. The next step is to budget them from the measured sender
  and wire (about 3.0 ns) and rebuild both levels.
- the partition's placement differs from the plan in two places that no
  check judges: its multipliers sit 70 to 300 um south of the SRAM strip
  instead of beside it, and its root clock gate stands in the middle of the
  partition instead of at its clock pin (doc/img/pea_part_layout.png). The
  IR drop at both places is within its share.

## Release 1.0

Release 1.0 is commit e294796, with the documents and figures of the
commit after it. It contains the RTL, the testbench and its cases, the
constraints, the flow, signoff/ and doc/. `make signoff THREADS=8` on a clean
checkout rebuilds every level to GDS in about three hours on 15 cores, runs
the sign-off command on both levels and the project's checks, draws the pictures in
doc/img, and writes the hand-off views to build/views: GDS, LEF, Liberty
(slow, typical, fast), the netlist with scan, SPEF (slow, typical, fast), SDC
for `func` and `shift`, the power-virus activity as SAIF, and the IR maps per
rail with the voltage of every node (see the Integration notes).
`signoff run signoff/LEVEL.toml --release` on both levels of the kept-stage
build gave SIGNOFF PASS (pea_part 29 checks, pea_top 30), but a clean build
of the same commit fails the top's sign-off, so release 1.0 does not repeat. The sign-off command does not
judge flat timing across the levels, so the release stands with the wrap
open, as signoff/pending lists it, and the design is not signed off. The
top's first release run started while the partition's sign-off run was
rewriting its report, and stopped in lvs on `inside/pea_part: nothing shows
that this macro is clean`; run again after it, it passed.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with matplotlib for the IR maps and
pictures (`${PYTHON_EXE:-python3} -m pip install matplotlib`), and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, sign-off lock, design, bench, mutants and coverage at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make signoff THREADS=8` | both levels from a clean checkout to GDS, the sign-off command on each level, the project's own checks, the pictures and the hand-off views; it fails unless every level gives SIGNOFF PASS and every check passes |
| `make pea_part-gds`, `make pea_top-gds` | the flow of one level to GDS (the top builds the partition's views first); stage targets such as `pea_top-place` stop earlier |
| `make views` | the hand-off views of both levels in build/views, listed in build/views/manifest.tsv |
| `make flat-timing`, `make scan-sim`, `make fourstate` | flat timing across both levels, scan shift through every chain, four-state simulation |
| `make ir-by-instance`, `make ir-hotspots` | IR drop per partition instance with the maps per rail, and at the planned hot spots |
| `make idle-power`, `make activity-report` | idle power over the virus's standard-cell power, and the virus's toggle rates |
| `make taps-check`, `make cell-count`, `make wrap-layers` | the locked supply taps against the built grid, cells by class, the wrap's wire by layer |
| `make top-classes` | the top's worst path of each class and the wrap's wire on sign-off's layout, through the partition's views |
| `make part-picture`, `make congestion-picture`, `make pea_top-routed-picture` | the pictures in doc/img |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

The checks and reports after the first three rows read the databases and
sign-off outputs that `make signoff` leaves in build/, so run that first; on
a clean checkout each of them stops and names the file that it is missing.
Each check that the project writes has a target ending in `-bad` that must
fail on a damaged input, with its recipe in tests/cases/. `build/` is where every stage
writes its database; it is not committed. The run table and a record of each
run that decided something are in runs/.
