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

The design is **not signed off**, and release 1.1 has no sign-off verdict.
`make signoff THREADS=8` on a clean checkout of commit 1eeca49 built the
partition and the top through global routing, where the top met timing
(+0.041 ns at slow), and then its detailed routing of the top worked on one
tile for over an hour, at the same point in a second build of the same
commit. Release 1.0 as built from a clean checkout fails the top's sign-off
(run record "Release 1.0 from a clean checkout"). The table gives, for each
target, the latest figure and the run that made it: the release run of
1eeca49, the trial of the top with the flow of cd263eb (timing through the
sign-off command's timing check), or release 1.0's build of e294796 where
neither later run reached the check (run record "Repeatable builds, the top
closed before routing, and the wrap by its shares").

| Target | Required | Measured | Run and source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off bench at the top on b2fb6e5 |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.436% worst (u_part3 VSS) | release 1.0, `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.050% | release 1.0, partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.569% | release 1.0, top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | release 1.0, `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 2.67% | release 1.0, `make idle-power` |
| Timing, pea_part | closed in both modes | setup +0.122 ns, hold +0.080 ns; the release build's ECO ends at +0.097 and +0.041 ns | trial partition, sign-off timing; release run, flow |
| Timing, pea_top | closed in both modes | setup +0.304 ns, hold +0.027 ns, with the partitions' check arcs derated; electrical fails on one SRAM output at 64.62 fF of 64 fF | trial, sign-off `slack` and `electrical` |
| Timing across both levels | closed in both modes | every path closes (setup +0.171 ns, hold +0.027 ns, wrap +0.922 and +1.137 ns at slow); the clock arrival items fail (partition registers 0.22 to 0.24 ns after the top's at slow) | trial, `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.38 to 0.41 ns, wire 2.09 to 2.21 ns, receiver 3.34 to 3.46 ns | trial, `make flat-timing` |
| Top before detailed routing | within 0.43 ns of closure at global route | +0.041 ns (release 1.0: -1.871 ns) | release run, global route stage |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` in CI |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | release 1.0, `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 105,116 | release 1.0, `make cell-count`; the specification's Size section explains the difference |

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
- repeatable builds: two clean builds of one commit give the same file at
  every stage of the partition, and at every stage of the top that both
  reached (the clock-tree database apart from six bytes of its name table);
  the synthesis step whose names moved with the size of the environment was
  fixed;
- the top closed before detailed routing (+0.299, +0.130 and +0.041 ns at
  placement, the clock tree and global route), with the wrap built at
  placement and the top's wires estimated from values fitted to extraction;
- the sequencer's loop and address-generator updates, shortened in the RTL
  with the same cycle behaviour;
- the wrap's sender and receiver held to their shares by the partition's
  constraints, and the top's sign-off as strict as flat timing on paths into
  a partition (within 0.05 ns on the wrap and the partition boundary, in the
  trial);
- the project's own checks: scan shift through the partition's 4 chains and
  the top's 20, four-state simulation, IR drop per partition instance and
  at the planned hot spots with maps per rail, idle power with every loaded
  driver annotated, the virus's toggle rates, the supply taps, and the
  floorplan and scan targets (figures from release 1.0).

Open (signoff/pending):

- the release run: the top's detailed routing stops in one tile after the
  antenna diodes, so release 1.1 has no sign-off, IR, idle-power or view
  figures, and `signoff run --release` was not run;
- flat timing: the partition pins' lead came out at 1.01 ns on sign-off's
  parasitics in the trial, where the partitions need 1.24 ns, so the clock
  arrival items fail; and the wrap's wire takes 2.1 to 2.2 ns against its
  1.8 ns share (twice the width was tried and was worse);
- the top's electrical check in the trial: one staging SRAM output at
  64.62 fF against 64 fF;
- the two halves of the sequencer's gated clock tree, 0.30 ns apart in
  release 1.0, were not rebuilt;
- the partition's placement differs from the plan in two places that no
  check judges: its multipliers sit 70 to 300 um south of the SRAM strip
  instead of beside it, and its root clock gate stands in the middle of the
  partition instead of at its clock pin (doc/img/pea_part_layout.png);
- no build has run on a second machine.

## Releases

Release 1.1 is commit 1eeca49. Its `make signoff THREADS=8` on a clean
checkout did not finish (above). Release 1.0 is commit e294796, whose
kept-stage build gave SIGNOFF PASS at both levels and whose clean build
fails the top's sign-off. `make signoff THREADS=8` rebuilds every level to
GDS, runs the sign-off command on both levels and the project's checks,
draws the pictures in doc/img, and writes the hand-off views to build/views:
GDS, LEF, Liberty (slow, typical, fast), the netlist with scan, SPEF (slow,
typical, fast), SDC for `func` and `shift`, the power-virus activity as SAIF,
and the IR maps per rail with the voltage of every node (see the Integration
notes). The pictures in doc/img are from release 1.0.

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
