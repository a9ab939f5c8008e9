# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level of the build of commit 92320db: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

The current RTL mends a core access that could complete its handshake after
a core reset had taken effect: the core logic now takes the synchronized
reset three `clk` cycles after the control port does (commit 872658b,
bench run `reset_window`; run record "Release 1.3 mends, second pass"). The
flow changes for the top's clock-path slew, flat timing, the clock estimate
of the top's long nets and the partition's setup margin (same record) have
not been through a finished layout: the top of the mended RTL was built to
global route only, and its route stage stalled. **No layout of the current
commit is built or signed off.** Its partition stopped after global route
on one congested tile (setup +0.008 ns there, clock skew 0.256 ns at the
tree stage). Release 1.1 (commit 41692f0)
is the last signed-off release.

The table gives the build of commit 92320db, the last finished layout, which
has the core reset before the mend. `make signoff THREADS=8` of that commit
gave SIGNOFF PASS at both levels and passed 20 of its 22 steps. Flat timing
failed 15 items: the partitions' registers ahead of the top's by up to 0.080
ns at slow and 0.107 ns at fast (limit 0.05 ns), and the wrap's wire from
`u_part3` to `u_part0` at 1.802 ns against its 1.8 ns share. The slew check
failed on one pin of the top's gated clock trunk, 0.290 ns at slow against
0.25 ns. The partition's sign-off setup is +0.089 ns against the aim of +0.1
ns. Every figure below is from that build unless its row says otherwise.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, pea_part | SIGNOFF PASS | SIGNOFF PASS (28 checks; `--release` run on the same layout: SIGNOFF PASS, 29 checks) | `make signoff`; `signoff run signoff/pea_part.toml --release`, own `--out` |
| Sign-off, pea_top | SIGNOFF PASS | SIGNOFF PASS (29 checks; `--release` run on the same layout: SIGNOFF PASS, 30 checks) | as above, pea_top |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off at both levels |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.436% worst (u_part3 VSS) | `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.043% | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.522% | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 2.572% | `make idle-power` |
| Timing, pea_part | closed in both modes; setup at least +0.1 ns, hold at least +0.05 ns | setup +0.089 ns (**under** the +0.1 ns aim), hold +0.054 ns | partition sign-off |
| Timing, pea_top | as above | setup +0.307 ns, hold +0.099 ns, through the partitions' views | top sign-off |
| Timing across both levels | closed in both modes | setup +0.376 ns at slow, hold +0.054 ns at fast; wrap +1.463 and +1.429 ns at slow, hold +1.378 ns at fast | `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.403 and 0.412 ns, wire 1.802 ns (**over** from u_part3 to u_part0) and 1.789 ns, receiver 3.296 and 3.551 ns | `make flat-timing` |
| Partition registers against the top's | within 0.05 ns (aim 0.03 ns) at slow and fast | 0.048 to 0.080 ns ahead at slow, 0.085 to 0.107 ns ahead at fast (**open**) | `make flat-timing` |
| Clock-path slew, every clock-tree pin | at most 0.25 ns at every corner, both modes | partition 0.192, 0.130, 0.089 ns; top 0.290 (**over**, `clkbuf_1_1_0_clock_gated_regs/A`), 0.241, 0.208 ns (slow, typical, fast) | `make slew-check` |
| Register clock-pin slew at typical | at most 150 ps | 61 ps (partition), 96 ps (top) | sign-off `clocks` |
| Worst share of a slew or load limit | under 0.9 | partition 0.859 (load, `B_DOUT[12]` of a pair memory); top 0.880 (slew, `u_mover.u_stage_lo` `A_DIN[11]`) | `make slew-check` |
| Clock trees at slow | as built | partition 1.256 ns mean, skew 0.267 ns; top `clk` 3.029 ns, skew 0.760 ns; `lite_clk` 3.078 ns, skew 0.097 ns | `make slew-check` (tables) |
| Port registers from their mean | at most 0.5 ns | 0.112 ns (top `clk`), 0.032 ns (`lite_clk`), 0.200 ns (partition) | sign-off `clocks` |
| `lite_clk` edge against `clk` at the pins | given in the integration notes | at most 0.153 ns early and 0.594 ns late at fast (0.591 and 1.713 ns at slow) | `make lite-phase` on the top's sign-off layout |
| Window time at `LANES` = 8 and 6 | 2,286 cycles | 2,286 cycles at both (3.5556 and 2.6667 pixels per cycle) | `make lanes8-throughput` (RTL) |
| Clock estimate against extraction, 20 longest clock nets | within about 5% | partition: arrival 5.0%, delay 7.3%, slew 14.7%; top: arrival 14.9%, delay 29.8%, slew 64.6% (**open**) | `make clock-estimate` |
| Top after global route | no congested tile, timing near closure | 0 congested tiles; setup -0.002 ns, hold +0.052 ns | top global-route stage |
| Antenna nets after the top's first detailed route | a handful | 0 | top route stage |
| Top after its ECO | no routing marker, no antenna net | 0 markers, 0 antenna nets, all 15,121 signal nets routed again; the finish stage routed nothing | top ECO and finish stages |
| Top's route time | | route stage 44 min; ECO 1 h 27 min | stage database times |
| Partition utilization | 52% | 52.6% | `scripts/check_floorplan.py` |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 122,554 | `make cell-count`; the specification's Size section explains the difference |

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels, with every output of the top driven straight from
  a register, and a self-checking testbench of twelve runs, which pass under
  the sign-off command at both levels with coverage and mutant bars met (the
  top's coverage is 99.6% of lines and 99.5% of branches, because the
  control port's SLVERR branches for a core access that meets a core reset
  are now reached only in test mode);
- no core access completes its handshake while the core is in reset: the
  port closes at the second `clk` edge after `rst_n` falls and the core
  logic is reset at the fifth (bench run `reset_window`, which failed on the
  RTL before the mend);
- `STATUS` forms IDLE from the registers of the same word, so no word
  shows neither BIST_BUSY nor IDLE at the end of BIST (bench run `bist`,
  which failed on the RTL before the mend);
- at `LANES` = 8 the mover issues two beats in one free slot and its output
  queue holds 16 beats, so a window takes 2,286 cycles at 8 and at 6 lanes
  (`make lanes8-throughput`, which read 2,311 cycles at 8 lanes before the
  mend); `LANES` = 4 and 6 synthesize to the same netlists as before;
- each coverage exclusion matches only the line that its reason names, and
  coverage with them is 100% of lines and branches at both levels;
- constraints for the modes `func` and `shift` with transition limits by
  corner, and the flow at both levels from synthesis through scan, clock
  tree, global and detailed routing, an ECO stage on the routed database,
  extraction and GDS, on the locked partition outline and supply taps; the
  finish stage splits the loads of a driver over the fanout limit (one on
  the partition of this build);
- sign-off of both levels in the build of commit 92320db (SIGNOFF PASS at
  both, not signed off by the project's own checks);
- the top's ECO routes every signal net again in one session, clean on this
  build (0 markers, 0 antenna nets, 1 h 27 min);
- IR drop, idle power and throughput at target, every pin under 0.9 of its
  slew and load limits (worst 0.859 partition, 0.880 top), top setup and
  hold margin (+0.307 and +0.099 ns);
- the project's own checks: flat timing, the slew check, scan shift
  through the partition's 4 chains and the top's 20, four-state simulation,
  IR drop per partition instance and at the planned hot spots with maps per
  rail, idle power with every loaded driver annotated, the virus's toggle
  rates, the supply taps, the floorplan and scan targets, the window time at
  8 and 6 lanes, and the phase margin of `lite_clk` against `clk`.

Open (signoff/pending):

- a layout of the current commit: the top was built to global route only
  (lead 1.204 and 0.533 ns against goals of 1.202 and 0.486 ns, 0 congested
  tiles, setup -0.062 ns), and its route stage stalled in its guide-tile
  passes on about 80 markers in the corridor near x 5,000 um; the route
  stage now stops after its search-and-repair passes, untried; the
  partition of the current commit stopped after global route on one
  congested tile;
- flat timing: the partitions' registers up to 0.080 ns ahead of the top's
  at slow and 0.107 ns at fast on the 92320db build; the lead allowance is
  now set from that build's extraction and the pins' trim can shorten the
  lead as well as lengthen it, untried on a routed top; and the wrap's wire
  from u_part3 to u_part0 at 1.802 ns against its 1.8 ns share;
- clock-path slew at the top: 0.290 ns at `clkbuf_1_1_0_clock_gated_regs/A`
  at slow on the 92320db build, at the end of an 800 um branch of the gated
  tree's root net that the router took through 78 vias; the trunk is now
  repeated every 400 um (no trunk net over 540 um at the tree stage),
  untried on a routed top;
- the clock estimate of the top's longest nets (arrival 14.9%, delay 29.8%,
  slew 64.6% off on the 92320db build); the clock wires' estimate is now
  fitted to the top's own extraction, untried on a routed top;
- the partition's sign-off setup at +0.089 ns against the aim of +0.1 ns on
  the 92320db build (the east shift outputs); the tree stage now removes the
  repair buffer that stood back to back with each early output's port
  buffer, and a partition of commit 17ba90f with that change reached +0.131
  ns after its ECO on its own extraction, not on sign-off's;
- the build of 92320db is not a signed-off release (the failed steps
  above);
- the timer under the sign-off command does not apply the constraints'
  clock-path limit, so the project's slew check stands in for it (tool;
  tried again with signoff 1.6d on the 92320db build's top, whose 0.290 ns
  clock pin its max_slew report does not list).

## Releases

No layout of the current commit is finished (run record "Release 1.3
mends, second pass"). The build of commit 92320db holds the RTL mends after
release 1.3 except the core reset's, and is not signed off (run record
"Release 1.3's RTL mends"). Release 1.3 (commit
9697919) is not signed off either: its clean build gave SIGNOFF PASS at both
levels in `make signoff` and in its `--release` runs, and failed flat timing
(run record "Release 1.3: the top's ECO routes every net again"); the clean
builds of commits 0da3cc3, 1e60b39 and 537e9d7 before it did not get past
the top's ECO. Release 1.2 is commit 1658aa7, built and not signed off.
Release 1.1 is commit 41692f0, built and signed off (run record "Release
1.1: the wrap's inverters, the top's clock leaves and the SRAM pins"), and
is the last signed-off release. Release 1.0 is commit e294796, whose clean
build fails the top's sign-off (run record "Release 1.0 from a clean
checkout"). `make signoff THREADS=8` rebuilds every level to GDS, runs the
sign-off command on both levels and the project's checks, draws the
pictures in doc/img, and writes the hand-off views to build/views: GDS,
LEF, Liberty (slow, typical, fast), the netlist with scan, SPEF (slow,
typical, fast), SDC for `func` and `shift`, the power-virus activity as
SAIF, and the IR maps per rail with the voltage of every node (see the
Integration notes). The pictures in doc/img are from the build of commit
92320db. The time of a run depends on the machine.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with matplotlib for the IR maps and
pictures (`${PYTHON_EXE:-python3} -m pip install matplotlib`), and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, the window time at `LANES` = 8 and 6, sign-off lock, design, bench, mutants and coverage at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make signoff THREADS=8` | both levels from a clean checkout to GDS, the sign-off command on each level, the project's own checks, the pictures and the hand-off views; it fails unless every level gives SIGNOFF PASS and every check passes |
| `make pea_part-gds`, `make pea_top-gds` | the flow of one level to GDS (the top builds the partition's views first); stage targets such as `pea_top-place` stop earlier |
| `make lanes8-throughput` | the 3x3 filter's window time at `LANES` = 8 and 6 on copies of the RTL, which must be 2,286 cycles, with every result beat checked against the model |
| `make views` | the hand-off views of both levels in build/views, listed in build/views/manifest.tsv |
| `make flat-timing`, `make scan-sim`, `make fourstate` | flat timing across both levels, scan shift through every chain, four-state simulation |
| `make slew-check` | the slew at every clock-tree pin against the constraints' clock-path limit, and the worst share of each slew and load limit, at both levels in both modes at every corner, with the clock trees as built |
| `make clock-estimate` | the tree stage's estimate of the 20 longest clock nets of each level beside sign-off's slow extraction, and the fit of the clock wires' estimate (`CLOCK_WIRE_RC`) |
| `make ir-by-instance`, `make ir-hotspots` | IR drop per partition instance with the maps per rail, and at the planned hot spots |
| `make idle-power`, `make activity-report` | idle power over the virus's standard-cell power, and the virus's toggle rates |
| `make taps-check`, `make cell-count`, `make wrap-layers` | the locked supply taps against the built grid, cells by class, the wrap's wire by layer |
| `make lite-phase` | the early and late offset of `lite_clk`'s edge from `clk`'s that the top's sign-off layout allows at slow and at fast |
| `make top-classes` | the top's worst path of each class and the wrap's wire on sign-off's layout, through the partition's views |
| `make part-picture`, `make congestion-picture`, `make pea_top-routed-picture` | the pictures in doc/img |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

The checks and reports after the first four rows read the databases and
sign-off outputs that `make signoff` leaves in build/, so run that first; on
a clean checkout each of them stops and names the file that it is missing.
Each check that the project writes has a target ending in `-bad` that must
fail on a damaged input, with its recipe in tests/cases/. `build/` is where every stage
writes its database; it is not committed. The run table and a record of each
run that decided something are in runs/.
