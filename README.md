# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level of release 1.1: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

Release 1.1 is **signed off**: `make signoff THREADS=8` on a clean checkout
of commit 41692f0, with no stage kept from another build, passed all 20
steps, and `signoff run signoff/pea_part.toml --release` and `signoff run
signoff/pea_top.toml --release` then gave SIGNOFF PASS at both levels. Every
figure below comes from that run (run record "Release 1.1: the wrap's
inverters, the top's clock leaves and the SRAM pins"), except the
throughput, which the sign-off bench measures at both levels.

| Target | Required | Measured | Source in the release run |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off at both levels |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.439% worst (u_part3 VSS) | `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.046% | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.513% | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 2.54% | `make idle-power` |
| Timing, pea_part | closed in both modes | setup +0.123 ns, hold +0.076 ns | partition sign-off |
| Timing, pea_top | closed in both modes | setup +0.352 ns, hold +0.017 ns, with the partitions' check arcs derated | top sign-off |
| Timing across both levels | closed in both modes | 218 of 218 items pass; wrap +1.482 and +1.547 ns at slow, hold +1.462 ns at fast; smallest class margin +0.085 ns | `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.371 to 0.374 ns, wire 1.590 to 1.607 ns, receiver 3.470 to 3.477 ns | `make flat-timing` |
| Partition registers against the top's | clocked together | 0.019 to 0.023 ns later at slow | `make flat-timing` |
| Top before detailed routing | within 0.43 ns of closure at global route | +0.236 ns | top global-route stage |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 104,981 | `make cell-count`; the specification's Size section explains the difference |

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
- sign-off of both levels in the release run, with the release bars;
- repeatable builds on this machine: a second clean build of 41692f0 gave
  the same file as the release run at every stage of both levels, the GDS
  and SPEF apart from their dates (and two builds of 1eeca49 before it);
- the top met before detailed routing (+0.330, +0.095 and +0.236 ns at
  placement, the clock tree and global route), so its ECO mends hold and no
  setup;
- the wrap within its shares, its repeaters now inverters;
- the project's own checks: flat timing, scan shift through the partition's
  4 chains and the top's 20, four-state simulation, IR drop per partition
  instance and at the planned hot spots with maps per rail, idle power with
  every loaded driver annotated, the virus's toggle rates, the supply taps,
  and the floorplan and scan targets.

Open, with no failing check (signoff/pending is empty):

- the top's detailed routing spent an hour in one region of the router in
  two builds of 1eeca49 (30 min in all in the release run); the router has
  no setting for it;
- the top's tree hangs some sparse registers up to 1.3 mm from their leaf
  buffer, and the finish stage's series clock buffers leave the control
  port's registers 0.423 ns from their mean arrival (limit 0.5 ns; a trial
  gave 0.539 ns) and hold +0.017 ns at fast; the tree stage's split of wide
  leaves gave 0.387 ns and +0.050 ns in a trial and is to be switched on
  for the next release;
- the partition pins' clock trim is at its strongest cell and 0.015 to
  0.028 ns short of the partition's insertion delay;
- the top's sign-off reads the wrap and the partition boundary 0.052 to
  0.058 ns more optimistically than flat timing;
- the two halves of the sequencer's gated clock tree, 0.30 ns apart in
  release 1.0, were not rebuilt;
- the partition's placement differs from the plan in two places that no
  check judges: its multipliers sit south of the SRAM strip instead of
  beside it, and its root clock gate stands in the middle of the partition
  instead of at its clock pin (doc/img/pea_part_layout.png);
- no build has run on a second machine.

## Releases

Release 1.1 is commit 41692f0, built and signed off as above. The commits
after it change documents, figures and signoff/pending, and add to the tree
stage a split of wide leaves that is off unless `CTS_LEAF_REACH_UM` is set
(run record "Release 1.1: the wrap's inverters, the top's clock leaves and
the SRAM pins"); no full build of a later commit has been run. Release 1.0 is
commit e294796, whose clean build fails the top's sign-off (run record
"Release 1.0 from a clean checkout"). `make signoff THREADS=8` rebuilds
every level to GDS, runs the sign-off command on both levels and the
project's checks, draws the pictures in doc/img, and writes the hand-off
views to build/views: GDS, LEF, Liberty (slow, typical, fast), the netlist
with scan, SPEF (slow, typical, fast), SDC for `func` and `shift`, the
power-virus activity as SAIF, and the IR maps per rail with the voltage of
every node (see the Integration notes). The pictures in doc/img are from
the release run.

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
