# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level of the clean build of commit 9697919: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

Release 1.3 gives the clock nets a routing rule and layers of their own,
fits the tree stage's clock estimate to extraction, builds the trees to a
slew goal under the clock-path limit, sets the partition pins' lead at
both corners, and has the top's ECO and finish stages route every signal
net again (run records "Release 1.3: the clock rule, the fitted clock
estimate, clock slew and arrival with room" to "Release 1.3: the top's ECO
routes every net again"). It is **not signed off**. `make signoff
THREADS=8` on a clean checkout of commit 9697919, with no stage kept from
another build, gave SIGNOFF PASS at both levels and passed 20 of its 22
steps, and the `--release` runs after it gave SIGNOFF PASS at both levels
too. Flat timing failed 9 items: the partitions' registers 0.053 to
0.061 ns ahead of the top's at fast (limit 0.05 ns), and the wrap's wire
share in one direction (1.843 ns against 1.8 ns). The IR step stopped at
its maps because matplotlib was not installed on this machine; installed
afterwards, the step run alone on the same build passed. Release 1.1
(commit 41692f0) is the last signed-off release. Every figure below is from
the build of commit 9697919 (run record "Release 1.3: the top's ECO routes every net
again").

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, pea_part | SIGNOFF PASS | SIGNOFF PASS (28 checks; `--release` run: SIGNOFF PASS, 29 checks) | `make signoff`; `signoff run signoff/pea_part.toml --release`, own `--out` |
| Sign-off, pea_top | SIGNOFF PASS | SIGNOFF PASS (29 checks; `--release` run: SIGNOFF PASS, 30 checks) | as above, pea_top |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off at both levels |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.435% worst (u_part3 VSS) | `make ir-by-instance`, run alone after `make signoff` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.047% | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.539% | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 2.724% | `make idle-power` |
| Timing, pea_part | closed in both modes; setup at least +0.1 ns, hold at least +0.05 ns | setup +0.127 ns, hold +0.057 ns | partition sign-off |
| Timing, pea_top | as above | setup +0.388 ns, hold +0.104 ns, through the partitions' views | top sign-off |
| Timing across both levels | closed in both modes | setup +0.410 ns at slow, hold +0.057 ns at fast; wrap +1.434 and +1.448 ns at slow, hold +1.452 ns at fast | `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.379 to 0.388 ns, wire 1.741 and 1.843 ns (**over** from u_part0 to u_part3), receiver 3.330 to 3.447 ns | `make flat-timing` |
| Partition registers against the top's | within 0.05 ns (aim 0.03 ns) at slow and fast | 0.028 to 0.044 ns ahead at slow, 0.053 to 0.061 ns ahead at fast (**open**) | `make flat-timing` |
| Clock-path slew, every clock-tree pin | at most 0.25 ns at every corner, both modes | partition 0.191, 0.130, 0.089 ns; top 0.200, 0.169, 0.155 ns (slow, typical, fast) | `make slew-check` |
| Register clock-pin slew at typical | at most 150 ps | 58 ps (partition), 66 ps (top) | sign-off `clocks` |
| Worst share of a slew or load limit | under 0.9 | partition 0.816 (load, `B_DOUT[13]` of a pair memory); top 0.837 (slew, `u_mover.u_stage_lo` `B_BIST_ADDR[8]`) | `make slew-check` |
| Clock trees at slow | as built | partition 1.325 ns mean, skew 0.295 ns; top `clk` 3.113 ns, skew 0.901 ns; `lite_clk` 3.121 ns, skew 0.066 ns | `make slew-check` (tables) |
| Port registers from their mean | at most 0.5 ns | 0.405 ns (top `clk`), 0.030 ns (`lite_clk`), 0.210 ns (partition) | sign-off `clocks` |
| Clock estimate against extraction, 20 longest clock nets | within about 5% | partition: arrival 3.0%, delay 8.4%, slew 11.7%; top: arrival 13.8%, delay 30.9%, slew 47.1% (**open**) | `make clock-estimate` |
| Top after global route | no congested tile, timing near closure | 0 congested tiles; setup +0.035 ns, hold +0.016 ns | top global-route stage |
| Antenna nets after the top's first detailed route | a handful | 0 | top route stage |
| Top after its ECO | no routing marker, no antenna net | 0 markers, 0 antenna nets, all 15,102 signal nets routed again; the finish stage routed nothing | top ECO and finish stages |
| Top's route time | | route stage 39 min; ECO 2 h 41 min, most of it in three guides-tiles passes of its detailed route (43, 47 and 16 min), with trials on the same cores for part of it | stage logs |
| Partition utilization | 52% | 52.7% | `scripts/check_floorplan.py` |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 105,661 | `make cell-count`; the specification's Size section explains the difference |

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels, with every output of the top driven straight from
  a register, and a self-checking testbench of twelve runs, which pass under
  the sign-off command at both levels with coverage and mutant bars met;
- constraints for the modes `func` and `shift` with transition limits by
  corner, and the flow at both levels from synthesis through scan, clock
  tree, global and detailed routing, an ECO stage on the routed database,
  extraction and GDS, on the locked partition outline and supply taps;
- sign-off of both levels in the build of commit 9697919 (SIGNOFF PASS at
  both, not signed off by the project's own checks);
- the top's long nets get their antenna diodes before detailed routing (0
  antenna nets after the first route on the 9697919 build, from 68 to 79
  before);
- the top's reset trees on sg13g2_buf_4 (recovery +1.496 ns at slow);
- the top's sign-off no longer reads the partition boundary or the wrap
  more optimistically than flat timing (2.060 against 2.071 ns, 1.333
  against 1.434 ns);
- the port registers within 0.5 ns of their mean (0.405 ns at the top's
  `clk` on the 9697919 build, 0.186 ns in release 1.2), and no series
  clock buffer at the finish stage;
- the partition's multipliers and root clock gate stand where the
  specification now places them, with the drop and clock figures there;
- release 1.1 repeats exactly on a second machine of the same kind (4 h
  17 min there, 2 h 2 min here; run record "Release 1.1: the wrap's
  inverters, the top's clock leaves and the SRAM pins");
- the project's own checks: flat timing, the slew check, scan shift
  through the partition's 4 chains and the top's 20, four-state simulation,
  IR drop per partition instance and at the planned hot spots with maps per
  rail, idle power with every loaded driver annotated, the virus's toggle
  rates, the supply taps, and the floorplan and scan targets.

Closed in release 1.3 (figures from the clean build of commit 9697919,
above):

- clock nets that reach over 100 um take a rule of twice the width on
  Metal3 to Metal5 and twice the spacing on Metal4 and keep to Metal3 to
  Metal5, at both levels, with no congested tile after global route, and
  both levels' final layouts pass sign-off's routing and drc checks;
- clock trees built to 0.225 ns at slow on an estimate fitted to
  extraction: every clock-tree pin of both final layouts is within 0.25 ns
  at every corner in both modes, worst 0.191 ns (partition) and 0.200 ns
  (top) at slow;
- every pin of both levels under 0.9 of its slew and load limits, worst
  0.816 (partition) and 0.837 (top);
- sign-off setup and hold margin at both levels: partition +0.127 and
  +0.057 ns, top +0.388 and +0.104 ns;
- the top's ECO and finish stages route every signal net again in one
  session, and the top's ECO routed clean (0 markers, 0 antenna nets);
- nets that extraction leaves open after the ECO are routed again at the
  finish stage (none on this build);
- the ECO no longer buffers nets that only their antenna diodes take over
  the Liberty fanout limit, which sign-off does not count, and the top's
  ECO repairs hold to 0.1 ns past zero.

Open (signoff/pending):

- flat timing: the partitions' registers 0.053 to 0.061 ns ahead of the
  top's at fast (0.028 to 0.044 ns at slow), after three attempts, because
  the lead scales 0.46 from slow to fast against the insertion's 0.43, one
  sg13g2_buf_16 moves it by about 0.09 ns, and the ECO's route of every
  net after its trim choice moved it 0.010 to 0.015 ns further at fast
  (0.038 to 0.048 ns on the route stage's layout); and the wrap's wire from
  u_part0 to u_part3 at 1.843 ns against its 1.8 ns share (the other
  direction was over on the route stage's layout), with the wrap path
  itself at +1.448 ns;
- the clock estimate of the top's longest nets: arrival within 13.8%,
  driver-to-load delay up to 30.9% and slew up to 47.1% off;
- release 1.3 is not signed off (flat timing, and the IR step of `make
  signoff`, which failed for want of matplotlib on this machine);
- the top's ECO takes 2 h 41 min, against the route stage's 39 min, since
  its detailed route of every net spends most of it in three guides-tiles
  passes;
- the timer under the sign-off command does not apply the constraints'
  clock-path limit, so the project's slew check stands in for it (tool;
  tried again with signoff 1.6d on the 9697919 build's partition).

## Releases

Release 1.3 is not yet signed off. The clean build of commit 9697919 gave
SIGNOFF PASS at both levels in `make signoff` and in its `--release`
runs, and failed flat timing (run record "Release 1.3: the top's ECO
routes every net again"); the clean builds of commits 0da3cc3, 1e60b39
and 537e9d7 before it did not get past the top's ECO. Release 1.2 is commit 1658aa7, built and not signed off. Commit
3bcae6e after it gives the top's ECO a setup margin of 0.25 ns and builds
the partition pins' lead to 1.11 ns; a clean build of it gave SIGNOFF PASS
at both levels, in its `--release` runs too (top setup +0.200 ns, hold
+0.070 ns), left one partition's registers 0.054 ns after the top's at
slow and 10 clock-tree pins of the top over 0.25 ns (worst 0.263 ns), and
is not a release (run record "Release 1.2", section "A build of commit
3bcae6e"). Release
1.1 is commit 41692f0, built and signed off (run record "Release 1.1: the
wrap's inverters, the top's clock leaves and the SRAM pins"). Release 1.0 is
commit e294796, whose clean build fails the top's sign-off (run record
"Release 1.0 from a clean checkout"). `make signoff THREADS=8` rebuilds
every level to GDS, runs the sign-off command on both levels and the
project's checks, draws the pictures in doc/img, and writes the hand-off
views to build/views: GDS, LEF, Liberty (slow, typical, fast), the netlist
with scan, SPEF (slow, typical, fast), SDC for `func` and `shift`, the
power-virus activity as SAIF, and the IR maps per rail with the voltage of
every node (see the Integration notes). The pictures in doc/img are from
the clean build of commit 9697919; the last signed-off release is 1.1. The time of a run depends on the machine.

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
