# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level of release 1.2: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

Release 1.3 gives the clock nets a routing rule and layers of their own,
fits the tree stage's clock estimate to extraction, builds the trees to a
slew goal under the clock-path limit and sets the partition pins' lead at
both corners (run records "Release 1.3: the clock rule, the fitted clock
estimate, clock slew and arrival with room", "Release 1.3 build: antenna
diodes in the ECO's repair, bounded detailed routes, and the lead at both
corners" and "Release 1.3: the ECO's hold miss, kept markers and the
lead's extraction allowance"). It is **not signed off**. The clean build
of commit 537e9d7 (`make signoff THREADS=8`) passed the partition's flow,
and the sign-off command gave the partition SIGNOFF PASS; on the top, the
ECO read every partition pin's lead 0.056 to 0.096 ns over the
partition's insertion delay (limit 0.05 ns), from an extraction allowance
that another build's tree had set, and its detailed route then stayed in
one guides-tiles pass on one thread for over three hours, so that build did
not reach the top's final layout. Commit 2e092ca corrects the
allowance and the pins' branch; its tree, tried through the ECO on the
same placed top, read the lead within 0.047 ns at both corners. Release
1.1 (commit 41692f0) is the last signed-off release.

| Item | Required | Figure | Source |
| --- | --- | --- | --- |
| Sign-off, pea_part (final layout) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, routing and drc among them | clean build of 537e9d7, `signoff run signoff/pea_part.toml`, own `--out` |
| Timing, pea_part | closed in both modes; setup at least +0.1 ns, hold at least +0.05 ns | setup +0.127 ns, hold +0.057 ns | as above |
| Clock-path slew, partition | at most 0.25 ns at every corner | 0.191 ns slow, 0.130 ns typical, 0.089 ns fast, both modes (release 1.2: 0.247 ns) | 537e9d7 build, `make slew-check`'s partition half on the sign-off run above |
| Worst share of a slew or load limit, partition | at most 0.9 | 0.816 (a load, `B_DOUT[13]` of a pair memory) | as above |
| Top clock tree on the tree stage's estimate | clock pins at most 0.225 ns | 0.224 ns; `clk` 3.327 ns mean at slow, skew 0.963 ns | 537e9d7 build, tree stage |
| Top after global route | no congested tile, timing near closure | 0 congested tiles; setup +0.045 ns, hold +0.049 ns | 537e9d7 build, global-route stage |
| Top after detailed route | no marker, a handful of antenna nets | 0 markers, 0 antenna nets | 537e9d7 build, route stage |
| Partition pins' lead against the insertion delay | within 0.05 ns (aim 0.03 ns) at slow and fast | 537e9d7 build: +0.056 to +0.069 ns at slow, +0.085 to +0.096 ns at fast (**open**); 2e092ca's tree on the same placed top: +0.008 to +0.028 ns at slow, +0.038 to +0.047 ns at fast | top ECO on sign-off's parasitics of the routed top |
| Top after its ECO | no routing marker, closed timing | 537e9d7 build: repaired to setup +0.117 ns (slow) and hold +0.100 ns (fast) on its extraction; detailed route not finished: a guides-tiles pass ran for hours, and the full schedule of a trial kept 176 markers above the south macros (**open**) | top ECO |
| Clock estimate against extraction, 20 longest clock nets (0da3cc3 build) | within about 5% | partition: arrival 3.6%, delay 9.7%, slew 13.7%; top: arrival 4.7%, delay 25.9%, slew 45.6% (**open**) | `make clock-estimate` |

The table below is from release 1.2 (commit 1658aa7), the last complete
release run: `make signoff THREADS=8` on a clean checkout of it, with no
stage kept from another build, gave SIGNOFF PASS at both levels and passed
19 of its 21 steps; `signoff run signoff/pea_part.toml --release` and
`signoff run signoff/pea_top.toml --release` then gave SIGNOFF PASS at both
levels (29 and 30 checks). Two of the project's own checks failed there, so
release 1.2 is not signed off: the slew check (23 clock-tree buffer inputs
of the top over the clock-path limit at slow, and one data pin at 0.968 of
its limit) and flat timing's clock-arrival items (the partitions' registers
up to 0.094 ns ahead of the top's, against 0.05 ns). Every figure below
comes from the release 1.2 run (run record "Release 1.2: transition limits,
the top's clock tree, the long nets' antennas and load margins"), except
the throughput, which the sign-off bench measures at both levels.

| Target | Required | Measured | Source in the release run |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off at both levels |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.439% worst (u_part3 VSS) | `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.048% | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.553% | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 2.73% | `make idle-power` |
| Timing, pea_part | closed in both modes | setup +0.105 ns, hold +0.092 ns | partition sign-off |
| Timing, pea_top | closed in both modes | setup +0.033 ns, hold +0.064 ns, through the partitions' views with their derates | top sign-off |
| Timing across both levels | closed in both modes | every path item passes; wrap +1.434 and +1.550 ns at slow, hold +1.393 ns at fast | `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.375 to 0.402 ns, wire 1.596 to 1.683 ns, receiver 3.429 to 3.672 ns | `make flat-timing` |
| Partition registers against the top's | within 0.05 ns at slow and fast | 0.019 to 0.065 ns ahead at slow, 0.066 to 0.094 ns at fast (**open**) | `make flat-timing` |
| Clock-path slew, every clock-tree pin | at most 0.25 ns at every corner | partition 0.247 ns; top 0.314 ns at slow, 23 buffer inputs over (**open**) | `make slew-check` |
| Register clock-pin slew at typical | at most 150 ps | 63 ps (partition), 111 ps (top) | sign-off `clocks` |
| Worst share of a slew or load limit | at most 0.9 | partition 0.890; top 0.968 (slew at one data pin, **open**) | `make slew-check` |
| Clock trees at slow | as built | partition 1.294 ns mean, skew 0.236 ns; top `clk` 3.231 ns, skew 0.954 ns; `lite_clk` 3.263 ns, skew 0.314 ns | `make slew-check` (tables) |
| Port registers from their mean | at most 0.5 ns | 0.186 ns (top `clk`), 0.183 ns (partition) | sign-off `clocks` |
| Top before detailed routing | within 0.43 ns of closure at global route | -0.078 ns | top global-route stage |
| Antenna nets after the top's first detailed route | a handful | 3 | top route stage |
| Partition utilization | 52% | 52.8% | `scripts/check_floorplan.py` |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 105,659 | `make cell-count`; the specification's Size section explains the difference |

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
- sign-off of both levels in the release 1.2 run (SIGNOFF PASS at both,
  not signed off by the project's own checks);
- the top's long nets get their antenna diodes before detailed routing (3
  antenna nets after the first route, from 68 to 79);
- the top's reset trees on sg13g2_buf_4 (recovery +1.496 ns at slow);
- the top's sign-off no longer reads the partition boundary or the wrap
  more optimistically than flat timing (2.060 against 2.071 ns, 1.333
  against 1.434 ns);
- the port registers within 0.186 ns of their mean, and no series clock
  buffer at the finish stage;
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

Closed in the flow of release 1.3 (figures from its builds, above; the
top's final layout was not reached):

- clock nets that reach over 100 um take a rule of twice the width on
  Metal3 to Metal5 and twice the spacing on Metal4 and keep to Metal3 to
  Metal5, at both levels, with no congested tile after global route;
- clock trees built to 0.225 ns at slow on an estimate fitted to
  extraction: every clock pin of the partition's final layout (537e9d7
  build) and of the top's routed layout (0da3cc3 build) is within 0.25 ns
  at every corner, worst 0.191 and 0.203 ns;
- the clock rule's spacing at the partition: the ECO and finish stages
  route the rule's nets again in their own session, and the partition of
  the clean 537e9d7 build passes sign-off's routing and drc checks;
- nets that extraction leaves open after the ECO are routed again at the
  finish stage;
- the ECO no longer buffers nets that only their antenna diodes take over
  the Liberty fanout limit, which sign-off does not count, and the top's
  ECO repairs hold to 0.1 ns past zero so that its reroutes leave 0.05 ns;
- markers that the full schedule keeps: every net within 10 um of one is
  routed again (on the 1e60b39 top's ECO this left no marker).

Open (signoff/pending):

- release 1.3's top: on the clean 537e9d7 build the ECO read the
  partition pins' lead 0.056 to 0.096 ns over the insertion delay, and
  its detailed route stayed in one guides-tiles pass on one thread, so
  there is no final top, no sign-off of it, no flat timing and no
  `--release` run;
- the top's ECO route: ended a pass earlier, its full schedule kept 176
  markers, 166 of them in the strip above the top edges of
  `u_seq.u_ucode` and `u_mover.u_stage_lo`, most on clock nets, where the
  ECO reroutes its changed nets and the clock rule's nets around wires
  that stay (the route stage leaves that strip clean); no fix yet;
- the partitions' registers against the top's: commit 2e092ca's tree,
  tried through the ECO on the 537e9d7 build's placed top, read the lead
  within 0.047 ns of the insertion at fast and 0.028 ns at slow, inside
  the 0.05 ns limit but not the 0.03 ns aim, because the lead scales
  0.46 from slow to fast against the insertion's 0.43 and one
  sg13g2_buf_16 moves it by about 0.09 ns;
- the clock estimate of the top's longest nets: arrival within 4.7%, but
  driver-to-load delay up to 25.9% and slew up to 45.6% off;
- the slew check and the share of every limit on the top's final layout;
- the timer under the sign-off command does not apply the constraints'
  clock-path limit, so the project's slew check stands in for it (tool;
  tried again with signoff 1.6d on the 537e9d7 build's partition).

## Releases

Release 1.3 is not yet a commit that builds to sign-off: the clean
builds of commits 0da3cc3, 1e60b39 and 537e9d7 reached the top's ECO stage
(run records "Release 1.3", "Release 1.3 build" and "Release 1.3: the
ECO's hold miss, kept markers and the lead's extraction allowance"); in
the last, the partition gave SIGNOFF PASS. Release 1.2 is commit 1658aa7, built and not signed off. Commit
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
the release 1.2 run; the last signed-off release is 1.1. The time of a run depends on the machine.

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
| `make slew-check` | the slew at every clock-tree pin against the constraints' clock-path limit, and the worst share of each slew and load limit, at both levels in both modes at every corner, with the clock trees as built |
| `make clock-estimate` | the tree stage's estimate of the 20 longest clock nets of each level beside sign-off's slow extraction, and the fit of the clock wires' estimate (`CLOCK_WIRE_RC`) |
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
