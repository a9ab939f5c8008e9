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

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the sign-off runs are the next stage of work. Figures come
from the commit named in the last column.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload`, commit 9b6c103 |
| Cycles per output row | at most 9.0 | 9 | bench run `workload`, commit 9b6c103 |
| Placed WNS at slow, pea_part | no worse than -0.43 ns (trial) | +0.103 ns | `make pea_part-place`, commit 54b79d3 |
| Placed WNS at slow, pea_top | no worse than -0.43 ns (trial) | -0.382 ns (TNS -51 ns, all on the reset test bypass that sign-off modes hold off; other paths +0.097 ns) | `make pea_top-place`, commit 288da5a |
| Partition utilization | 52% on the final database | 50.9% at placement | `scripts/check_floorplan.py`, commit 54b79d3 |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py`, commit 288da5a |
| Static IR drop per rail at 1.25 x virus power | at most 2% | pending (no routed database) | |
| Idle power over virus standard-cell power | at most 15% | pending | |
| Timing closed in both modes after every IR fix | met at sign-off | pending (placed only) | |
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
- the RTL of both levels and a self-checking testbench of eleven runs, which
  pass under the sign-off command at both levels;
- constraints for the modes `func` and `shift`, and the flow from synthesis
  through placement and scan stitching at both levels, within 5% of the
  period;
- the scan shift simulation (`make scan-sim`), which passes all 20 chains,
  and the four-state simulation of the synthesized netlists
  (`make fourstate`), which finds no unknown control output after reset.

Open (listed in signoff/pending once the full runs exist):

- clock trees, routing, GDS and the partition's routed views;
- the full sign-off runs at both levels, flat timing across the levels on
  the routed levels (`make flat-timing`), the four-state and scan
  simulations on the final netlists, IR drop per partition instance and idle
  power;
- coverage, and the mutant score in CI.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, sign-off lock/design/bench at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make pea_part-place`, `make pea_top-place` | the flow of one level through placement (the top builds the partition's views first) |
| `make pea_top-picture` | the layout picture above |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`build/` is where every stage writes its database; it is not committed.
The run table and a record of each run that decided something are in runs/.
