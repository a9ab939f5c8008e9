# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Routed top level of the build of commit 29a938f: four partitions along the north edge, the corridor's wiring, and the wrap's row through the south strip across the microcode and staging SRAMs](doc/img/pea_top_routed.png)

## Targets and results

The table gives the build of commit 29a938f (`make pea_part-gds
pea_part-abstract` and `make pea_top-gds pea_top-abstract` at `THREADS=8`
from an empty build folder, then each step of `make signoff` on that
build; run record "Release 1.3 mends, fourth pass"). Its partition is the
same layout as that of the builds of commits 3ab625e and 2324f2c. Both
levels give SIGNOFF PASS, flat timing across both levels passes with each
partition's registers within 0.040 ns of the top's at slow and 0.031 ns at
fast, and the strict antenna check passes at both levels. **The clock
estimate fails** the limits of release 1.3's build: the partition's slew
is 12.1% off extraction against 11.7%, and the top's arrival 17.2% against
13.8%. `make signoff` therefore fails on this build, which is not a
release; release 1.1 (commit 41692f0) stays the last signed-off release.
Commit 1da8005 gives the partitions' clock pins in the top's constraints
a hold uncertainty beside their setup one (see Known issues). The
partition does not read those constraints, and its rebuild at commit
1da8005 gave the same sign-off figures; the top has not been taken
through sign-off with them, so the top's rows below are of constraints
that timed hold at the partitions' inputs without uncertainty (run record
"The partitions' clock pins' hold uncertainty").

Commit 912ac23 fits the clock wires' estimate of each level anew (run
record "The clock wires' estimate"), so the flow from it on builds a new
layout. Its partition, built from an empty build folder at `THREADS=8`,
gives SIGNOFF PASS (setup +0.138 ns, hold +0.069 ns) and passes `make
clock-estimate` at 2.1%, 5.7% and 9.8%. Its top, built at `THREADS=12`,
stopped in its ECO stage: the hold repair's incremental global route
found one tile beside the gated tree's root gate 149 tracks over
(GRT-0232). Commit e8a9b4a lets that session allow congestion, with
which the repair runs to its end on the same database; the top has not
yet been taken through its ECO and finish stages with it. On the top's
routed database before the ECO, its estimate reads 11.1%, 14.0% and 28.2%
off sign-off's extraction. Until that top is finished and signed off, the
build of commit 29a938f is the last finished layout and the table's
figures are its own, except where a row names the build of commit 912ac23.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, pea_part | SIGNOFF PASS | SIGNOFF PASS (29 checks) | partition sign-off |
| Sign-off, pea_top | SIGNOFF PASS | SIGNOFF PASS (30 checks) | top sign-off |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.6667 | bench run `workload`, sign-off at both levels |
| Cycles per output row | at most 9.0 | 9 | as above |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.444% worst (u_part3 VSS) | `make ir-by-instance` |
| IR drop inside the partition at the virus's power | at most 0.8% | 0.048% | partition sign-off `ir` |
| IR drop in the top at the virus's power | at most 0.8% | 0.527% | top sign-off `ir` |
| IR drop at the planned hot spots | within each level's share | 12 of 12 places pass | `make ir-hotspots` |
| Idle power over virus standard-cell power | at most 15% | 3.008% | `make idle-power` |
| Timing, pea_part | closed in both modes; setup at least +0.1 ns, hold at least +0.05 ns | setup +0.145 ns, hold +0.072 ns | partition sign-off |
| Timing, pea_top | as above | setup +0.475 ns, hold +0.102 ns, through the partitions' views | top sign-off |
| Timing across both levels | closed in both modes | setup +0.443 ns at slow, hold +0.072 ns at fast; wrap +1.425 and +1.477 ns at slow, hold +1.427 ns at fast; 0 items failed | `make flat-timing` |
| Wrap by its shares (0.8, 1.8, 4.0 ns) | each part within its share | sender 0.375 and 0.294 ns, wire 1.695 and 1.760 ns, receiver 3.455 and 3.594 ns | `make flat-timing` |
| Partition registers against the top's | within 0.05 ns (aim 0.03 ns) at slow and fast | 0.011 to 0.040 ns late at slow (u_part0 0.040 and u_part1 0.031 ns, over the aim), 0.022 to 0.031 ns early at fast; 16 items pass in both modes | `make flat-timing` |
| Clock-path slew, every clock-tree pin | at most 0.25 ns at every corner, both modes | partition 0.197, 0.133, 0.098 ns; top 0.217, 0.175, 0.161 ns (slow, typical, fast) | `make slew-check` |
| Register clock-pin slew at typical | at most 150 ps | partition 104.23 ps, top 61.61 ps | sign-off `clocks` |
| Worst share of a slew or load limit | under 0.9 | partition 0.812 (slew, `A_ADDR[8]` of a pair memory); top 0.897 (slew, `place7206/A`, 1.345 of 1.5 ns at slow) | `make slew-check` |
| Clock trees at slow | as built | partition 1.258 ns mean, skew 0.252 ns; top `clk` 3.386 ns, skew 0.388 ns; `lite_clk` 3.382 ns, skew 0.213 ns | `make slew-check` (tables) |
| Port registers from their mean | at most 0.5 ns | 0.242 ns (top `clk`), 0.145 ns (`lite_clk`), 0.196 ns (partition) | sign-off `clocks` |
| `lite_clk` edge against `clk` at the pins | given in the integration notes | at most 0.104 ns early and 0.833 ns late at fast (0.370 and 2.292 ns at slow) | `make lite-phase` on the top's sign-off layout |
| Window time at `LANES` = 8 and 6 | 2,286 cycles | 2,286 cycles at both (3.5556 and 2.6667 pixels per cycle) | `make lanes8-throughput` (RTL) |
| Clock estimate against extraction, 20 longest clock nets | within about 5%, and no further off than on release 1.3's build (partition 3.0%, 8.4%, 11.7%; top 13.8%, 30.9%, 47.1% in arrival, delay and slew) | build of commit 29a938f: partition 2.1%, 6.9%, 12.1%; top 17.2%, 19.0%, 36.9% (the check fails on the partition's slew and the top's arrival). Build of commit 912ac23: partition 2.1%, 5.7%, 9.8% (passes); top not finished, 11.1%, 14.0%, 28.2% on its routed database before the ECO (**open**) | `make clock-estimate`; scripts/clock_estimate.tcl on the top's routed database |
| Partition after global route | no congested tile | 0 congested tiles; setup -0.009 ns, hold +0.057 ns | partition global-route stage |
| Top after global route | no congested tile, timing near closure | 0 congested tiles; setup +0.002 ns, hold +0.050 ns | top global-route stage |
| Top after its ECO | no routing marker, no antenna net | 0 markers, 0 antenna nets, all 14,656 signal nets routed again, 59 far register clock pins buffered | top ECO stage |
| Top's route time | | route stage 38 min; ECO 1 h 46 min; finish stage 1 h 30 min (every signal net routed again) | stage database times |
| Partition utilization | 52% | 52.5% | `scripts/check_floorplan.py` |
| Partition outline | at most 1,317,500 um2 | 1,317,465 um2 (2087.04 x 631.26 um) | locked outline, partition floorplan |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Antenna ratio on the GDS, a diode counted from the metal that joins it | at most 200 | 0 gates over at both levels (2 gates at 247.9 on the partition of commit 807e086) | `make pea_part-antenna-strict`, `make pea_top-antenna-strict` |
| Supply taps | the ten points of the limits on TopMetal2 | each on a strap of its net | `make taps-check` |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 (estimate) | 128,123 (final layout, antenna diodes included) | `make cell-count`; the specification's Size section explains the difference |

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels, with every output of the top driven straight from
  a register, and a self-checking testbench of twelve runs, which pass under
  the sign-off command at both levels with coverage and mutant bars met
  (sign-off's coverage on the RTL and bench of commit 3ab625e: 100% of
  lines and branches in the partition, 99.6% of lines and 99.5% of branches
  at the top, where the control port's SLVERR branches for a core access
  that meets a core reset are reached only in test mode);
- the control port takes a write only with its address and data both
  offered, and the partitions' clocks stop when the block is idle: a port
  monitor and run `regs` (writes with address and data up to 3 cycles
  apart) and run `idle` (`s_axis_pix_tready` low while idle, the first
  beat taken at the third `clk` edge after `s_axis_pix_tvalid` rises)
  each fail on a copy of the RTL with the fault;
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
- each coverage exclusion matches only the line that its reason names;
- each level's flow takes only its own settings, whichever make starts it:
  every level target runs its make without the settings that the calling
  make exported (`make ci` step `level_settings`, which fails on the
  Makefile of commit ec7b2e6), and the top's own settings place `clk`,
  `rst_n` and `test_mode` at 1,014 to 1,023 um on the south edge, where
  the tops of the builds of commits 2324f2c and 29a938f have them;
- constraints for the modes `func` and `shift` with transition limits by
  corner, and the flow at both levels from synthesis through scan, clock
  tree, global and detailed routing, an ECO stage on the routed database,
  extraction and GDS, on the locked partition outline and supply taps;
- the sign-off of both levels on the build of commit 29a938f (SIGNOFF
  PASS; partition setup +0.145 ns against the aim of +0.1 ns and hold
  +0.072 ns, top +0.475 and +0.102 ns), with every register clock pin of
  the top at most 61.61 ps at typical, since the ECO stage buffers every
  register clock pin over 200 um from its net's driver (59 on this top);
- both levels' GDS under the antenna limit with the metal and gates inside
  the SRAMs and partitions counted (`make pea_part-antenna-strict`, `make
  pea_top-antenna-strict`, 0 gates over);
- flat timing across both levels (`make flat-timing`, 0 items failed):
  the wrap within its shares, every path met, and each partition's
  registers within 0.05 ns of the top's at slow and at fast in both modes,
  since the top's finish stage lands each partition clock pin's lead on
  the ECO's extraction with a cell in front of the pin's driver (a
  sg13g2_buf_4 at each of the four pins on this build);
- every clock-tree pin of both levels under the 0.25 ns clock-path limit
  at every corner in both modes (top 0.217 ns at slow);
- the top's ECO routes every signal net again in one session after repairing
  antennas on its global route, and its finish stage repairs antennas after
  every route, the reroute of open nets included, clean on this build (0
  markers, 0 antenna nets);
- IR drop, idle power and throughput at target, every pin under 0.9 of its
  slew and load limits (worst 0.812 partition, 0.897 top);
- the project's own checks other than the clock estimate: the slew check, scan shift
  through the partition's 4 chains and the top's 20, four-state simulation,
  IR drop per partition instance and at the planned hot spots with maps per
  rail, idle power with every loaded driver annotated, the virus's toggle
  rates, the supply taps, the floorplan and scan targets, the window time at
  8 and 6 lanes, and the phase margin of `lite_clk` against `clk`.

Open (signoff/pending):

- the clock estimate of the longest clock nets: on the build of commit
  29a938f, the last finished layout, the top's reads 17.2% in arrival,
  19.0% in delay and 36.9% in slew off extraction and the partition's
  12.1% in slew, and `make clock-estimate` fails where a figure is further
  off than on release 1.3's build (top's arrival over 13.8%, partition's
  slew over 11.7%), so `make signoff` fails on it, the only step of it
  that fails on that build. Commit 912ac23 fits the clock wires' estimate
  for each level: the partition takes a resistance for each direction
  (1.016 ohm/um across, 2.163 up and down), since its vertical runs take
  Metal4 between horizontal runs on Metal3 and Metal5 and each turn adds
  two via levels, and the top 0.6 ohm/um both ways, the value that `make
  clock-estimate`'s fit finds nearest extraction on the top's 10 longest
  clock nets, most of them the trunk's repeated nets. The partition of that build passes
  the check (2.1%, 5.7%, 9.8%); its top stopped in its ECO stage on a
  global-route overflow in one tile beside the gated tree's root gate
  (GRT-0232 in the hold repair; commit e8a9b4a lets the ECO's incremental
  session allow congestion, not yet run through the ECO and finish
  stages), after reading 11.1%, 14.0% and 28.2% on its routed database.
  The aim of about 5% is not met
  at either level: one value per unit length in each direction cannot
  follow each net's own detours and via stacks;
- no build since release 1.1 is a signed-off release, and no `--release`
  run was made on the build of commit 29a938f;
- the timer under the sign-off command does not apply the constraints'
  clock-path limit, so the project's slew check stands in for it (tool;
  tried again on the 29a938f build's top, whose max_slew report lists
  only a data pin while the slew check reads a clock pin 0.033 ns inside
  the limit).

Known issues:

- `pea_top:sdc:uncertainty/func` and `pea_top:sdc:uncertainty/shift`:
  the top's constraints give `u_part0/clk` to `u_part3/clk` a setup
  uncertainty of 0.335 ns and a hold uncertainty of 0.05 ns, since an
  uncertainty on a pin replaces the clock's there for setup and hold alike
  (design review G13). The top has not been signed off with these
  constraints: its build was stopped after its route stage (run record
  "The partitions' clock pins' hold uncertainty"), and the top's figures
  in the table are of the build of commit 29a938f, whose constraints set
  no hold uncertainty at those pins. On the top's global-route database
  built with them, whose stage figures equal the 29a938f build's (setup
  +0.002 ns, hold +0.050 ns), the worst hold at a partition input reads
  +0.258 ns at fast and +0.878 ns at slow with the 0.05 ns counted; the
  top's sign-off hold on the 29a938f build (+0.102 ns) ends at a register
  inside the top.
- The flow's hold margin at the SRAMs sets 0.3 ns of hold uncertainty on
  their clock pins with `-hold` alone from the tree stage on, which
  removes the clocks' 0.255 ns of setup uncertainty there in the flow's
  own timing; sign-off times those pins with the clocks' setup and hold
  uncertainty (design review G14).
  Not mended: a mend changes both levels' layouts.

## Releases

The build of commit 912ac23 (the clock wires' estimate fitted for each
level) gave SIGNOFF PASS and passed the clock estimate's limits for the
partition; its top stopped in its ECO stage on a global-route overflow
in the hold repair (run record "The clock wires' estimate"). The build of commit 29a938f gives SIGNOFF PASS at both levels, passes
flat timing and the strict antenna check at both, and fails the clock
estimate's limits (run record "Release 1.3 mends, fourth pass"); it is not
a release. The build of commit 1da8005 (the partitions' clock pins' hold
uncertainty) gave the partition's sign-off figures again, and its top was
stopped after its route stage without sign-off (run record "The
partitions' clock pins' hold uncertainty"). The build of commit 2324f2c gave SIGNOFF PASS at both levels
and failed flat timing on the partitions' clock arrival (run record
"Release 1.3 mends, third pass"). The build of commit
3ab625e (the SRAMs' antenna diodes; the same partition) did not take its
top through sign-off, and the build of commit 2fd6a15, which holds every
RTL mend after release 1.3, failed the top's clocks check (run records
"Release 1.3 mends, antennas at the SRAMs and the top's far register clock
pins" and "Release 1.3 mends, the layout"). The builds of commits 92320db (the RTL mends except the core
reset's) and 9697919 (release 1.3) gave SIGNOFF PASS at both levels and
failed the project's flat timing, and 92320db the slew check as well; the
clean builds of commits 0da3cc3, 1e60b39 and 537e9d7 did not get past the
top's ECO. Release 1.2 is commit 1658aa7, built and not signed off.
Release 1.1 is commit 41692f0, built and signed off (run record "Release
1.1: the wrap's inverters, the top's clock leaves and the SRAM pins"), and
is the last signed-off release. Release 1.0 is commit e294796, whose clean
build fails the top's sign-off (run record "Release 1.0 from a clean
checkout"). From commit 912ac23 on, a layout is built with `make
pea_part-gds pea_part-abstract THREADS=8`, then `make pea_top-gds
pea_top-abstract THREADS=12`; the layout repeats only at a fixed thread
count. `make signoff` then brings every level up to date
(on that build folder it redoes nothing), runs the
sign-off command on both levels and the project's checks, draws the
pictures in doc/img, and writes the hand-off views to build/views: GDS,
LEF, Liberty (slow, typical, fast), the netlist with scan, SPEF (slow,
typical, fast), SDC for `func` and `shift`, the power-virus activity as
SAIF, and the IR maps per rail with the voltage of every node (see the
Integration notes). The pictures in doc/img are from the build of commit
29a938f. No ECO script or metal patch of an earlier layout is kept, since
none existed. The time of a run depends on the machine.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with matplotlib for the IR maps and
pictures (`${PYTHON_EXE:-python3} -m pip install matplotlib`), and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, each level's flow settings from every make that starts it, the window time at `LANES` = 8 and 6, the antenna check on a generated layout, sign-off lock, design, bench, mutants and coverage at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make signoff` | both levels to GDS where the build folder is not up to date (from a clean checkout, build the partition at `THREADS=8` and the top at `THREADS=12` first, as above), the sign-off command on each level, the project's own checks, the pictures and the hand-off views; it fails unless every level gives SIGNOFF PASS and every check passes |
| `make pea_part-gds`, `make pea_top-gds` | the flow of one level to GDS (the top builds the partition's views first); stage targets such as `pea_top-place` stop earlier |
| `make lanes8-throughput` | the 3x3 filter's window time at `LANES` = 8 and 6 on copies of the RTL, which must be 2,286 cycles, with every result beat checked against the model |
| `make views` | the hand-off views of both levels in build/views, listed in build/views/manifest.tsv |
| `make flat-timing`, `make scan-sim`, `make fourstate` | flat timing across both levels, scan shift through every chain, four-state simulation |
| `make slew-check` | the slew at every clock-tree pin against the constraints' clock-path limit, and the worst share of each slew and load limit, at both levels in both modes at every corner, with the clock trees as built |
| `make clock-estimate` | the tree stage's estimate of the 20 longest clock nets of each level beside sign-off's slow extraction, and the fit of the clock wires' estimate (`CLOCK_WIRE_RC`) |
| `make ir-by-instance`, `make ir-hotspots` | IR drop per partition instance with the maps per rail, and at the planned hot spots |
| `make idle-power`, `make activity-report` | idle power over the virus's standard-cell power, and the virus's toggle rates |
| `make pea_part-antenna-strict`, `make pea_top-antenna-strict` | the kit's antenna deck on a level's GDS with a diode counted only from the metal that joins it, which reads the metal and gates inside the SRAMs and partitions that sign-off's antenna check does not |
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
