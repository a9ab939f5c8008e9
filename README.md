# Luoyang-PEA

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock (8.51 ns at the slow
corner). A sequencer broadcasts 64-bit VLIW microcode to four identical
partitions of six lanes, a mover streams image columns between two 64-bit
AXI4-Stream ports and twelve two-port pair memories, and a 32-bit AXI4-Lite
port loads microcode and runs the block. It holds 15 SRAMs and runs a 3x3
filter at 24 output pixels every 9 cycles. The block's sign-off goal is static
IR drop under a power-virus load with timing closed in both modes.

![Placed top level: four partitions along the north edge, the microcode and staging SRAMs at the south centre](doc/img/pea_top_placed.png)

## Targets and results

The design is **not signed off**. The partition is routed and streamed to
GDS; the top is placed on a 200 um corridor and its clock tree built, but
its global route still overflows over the south centre. Figures come from the commit named in the
last column; estimates are marked.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload`, commit 7a692eb |
| Cycles per output row | at most 9.0 | 9 | bench run `workload`, commit 7a692eb |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 1.44% worst (u_part0 VSS), **estimate** on placed databases with a default activity | `make ir-estimate`, commit 84fef98 |
| IR drop inside the partition at the workload's power | at most 0.8% | 0.05% (0.61 mV at 32.8 mW), sign-off `ir` | sign-off run with `--record`, commit a5d4487 |
| Idle power over virus standard-cell power | at most 15% | 1.75% (2.43 mW against 138.3 mW), **estimate**: routed partitions, synthesized top | `make idle-power`, commit 7f00f04 |
| Timing, pea_part, routed | closed in both modes | setup -0.068 ns on 7 shift outputs, all else met; hold +0.031 ns; DRC and LVS clean | sign-off run with `--record`, commit a5d4487 |
| Timing, pea_top | closed in both modes | placed WNS -0.382 ns; not routed | commit 288da5a |
| Partition utilization | 52% on the final database | 50.9% at placement | `scripts/check_floorplan.py`, commit 54b79d3 |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py`, commit 288da5a |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 | 105,614 (4 x 23,320 + 12,334) | commit 288da5a, run record "Fewer cells at the same timing" |

The cell count is over the plan. Placement adds about 3,500 buffers per
partition for the library's fanout limit of 8, and the lanes' arithmetic is
mapped for delay to meet the clock. Reaching 81,000 would take RTL or
floorplan choices and is open.

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels and a self-checking testbench of twelve runs, which
  pass under the sign-off command at both levels, with 99.0% line and 98.8%
  branch coverage at the top and the mutant bars met at both levels;
- constraints for the modes `func` and `shift`, and the flow from synthesis
  through placement and scan stitching at both levels;
- the partition through clock tree, routing and GDS; its first full sign-off
  run passed 25 checks, among them equivalence, the RTL comparison,
  crossings, DRC, LVS, power and IR drop, and the run on the final grid
  passes every layout, deck and timing check but the shift outputs, and
  gate-level simulation of all twelve runs on its synthesized and final
  netlists from three random starts and from all ones;
- the scan shift simulation (`make scan-sim`), which passes all 20 chains,
  and the four-state simulation (`make fourstate`), which finds no unknown
  control output after reset.

Open (each listed with its figure in signoff/pending):

- the top's routing: at the 200 um corridor (design review F1 to F4) its
  global route overflows in about 50 tiles over the south centre (run record
  "Top at a 200 um corridor"), so the top has no detailed route, GDS or
  sign-off run yet;
- the partition's shift outputs (0.068 ns short) and its clock insertion
  delay (1.33 ns against 1.2 +/- 0.1 ns);
- flat timing across the routed levels, IR drop per instance at sign-off,
  idle power on the routed top, and the cell count.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, sign-off lock, design, bench, mutants and coverage at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make pea_part-place`, `make pea_top-place` | the flow of one level through placement (the top builds the partition's views first) |
| `make pea_top-picture` | the layout picture above |
| `make ir-estimate`, `make ir-by-instance` | the IR estimate on the placed levels, and the drop per partition instance |
| `make scan-sim`, `make fourstate`, `make flat-timing` | the project's own checks beside the sign-off command |
| `make idle-power` | idle power over the workload's standard-cell power |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each level, then the project's own checks; it fails unless every level gives SIGNOFF PASS and every check passes |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make taps` | copies the supply taps of the top's grid into signoff/pea_top.taps.toml for the sign-off IR run |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`build/` is where every stage writes its database; it is not committed.
The run table and a record of each run that decided something are in runs/.
