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

The design is **not signed off**. Both levels are routed, streamed to GDS
and run through the sign-off command. The partition's run gives SIGNOFF PASS
(28 checks). The top's run gives SIGNOFF OPEN: 29 checks pass, timing among
them, and its electrical check still finds slew at six pins of the staging
SRAMs and load at five drivers. Flat timing across both levels misses the
wrap. All figures below come from the databases built by the scripts of
commits 5c2148c and 735b96a (run record "Clock trees balanced on extracted
arrivals"); estimates are marked.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload` in both sign-off runs |
| Cycles per output row | at most 9.0 | 9 | bench run `workload` in both sign-off runs |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.314% worst (u_part3 VSS), top and partition drops added | `make ir-by-instance` on the sign-off runs of both levels |
| IR drop inside the partition at the workload's power | at most 0.8% | 0.045% (0.54 mV at 32.9 mW) | partition sign-off `ir` |
| IR drop in the top at the workload's power | at most 0.8% | 0.441% (5.3 mV at 178.1 mW) | top sign-off `ir` |
| Idle power over virus standard-cell power | at most 15% | 3.18% (5.42 mW against 170.69 mW) on both final netlists with their SPEF; **estimate** for 777 drivers without parasitics | `make idle-power` |
| Timing, pea_part | closed in both modes | setup +0.122 ns, hold +0.082 ns, all checks pass | partition sign-off run, runs/signoff.csv |
| Timing, pea_top | closed in both modes | setup +0.063 ns, hold +0.094 ns in the top's run; flat across both levels the wrap misses by 0.256 ns and one input hold by 0.043 ns | top sign-off run and `make flat-timing` |
| Partition utilization | 52% on the final database | 51.7% | `scripts/check_floorplan.py` on final.odb |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Partition insertion delay | 1.2 +/- 0.1 ns at slow | 1.354 ns | partition sign-off `clocks` |
| Wrap on Metal5 | Metal5, double spacing, sg13g2_buf_16 repeaters | repeaters and rule in place; 373 of 502 mm between repeaters on Metal3 | run record "Clock trees balanced on extracted arrivals" |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 | 105,175 (4 x 23,090 + 12,815) | placed databases of this record |

The cell count is over the plan. Placement adds about 3,500 buffers per
partition for the library's fanout limit of 8, and the lanes' arithmetic is
mapped for delay to meet the clock. The top's DRC runs the kit's main rules;
its extra rules are left out as the command does at a release of over 10,000
cells, after one of their decks ran past three hours on the top.

## RTL freeze

The RTL is frozen at commit 7a692eb, the last commit that changed rtl/. The
cells as placed are 23,090 per partition and 12,815 at the top. The
partition outline that 52% utilization gives is 2087.04 x 631.26 um, sized
by the floorplan stage with an area growth of 1.20. Later RTL changes need a
reason from a report, a review or a failing test.

## Status

Closed:

- the specification, interface guide, integration notes and design review
  (doc/), and a Python reference model with an assembler and the 9-cycle 3x3
  program (model/);
- the RTL of both levels and a self-checking testbench of twelve runs, which
  pass under the sign-off command at both levels, with coverage and mutant
  bars met at both levels (coverage runs in CI);
- constraints for the modes `func` and `shift`, and the flow at both levels
  from synthesis through scan, clock tree, global and detailed routing, an
  ECO stage on the routed database, extraction and GDS;
- the partition's sign-off (SIGNOFF PASS) and every check of the top's run
  but electrical, with both runs' figures in runs/signoff.csv;
- the project's own checks on the final netlists: scan shift through the
  partition's 4 chains and the top's 20, four-state simulation (no control
  output unknown after reset), IR drop per partition instance with IR maps
  per rail (doc/img/ir_vdd.png, doc/img/ir_vss.png), and idle power.

Open (each listed with its figure in signoff/pending):

- slew at six staging-SRAM pins and load at five drivers at the top;
- the wrap across both levels in flat timing, and the wrap's layer;
- the partition's insertion delay (1.354 ns against 1.2 +/- 0.1 ns), and
  lite_clk's insertion, 0.41 ns later than clk's at the top's registers;
- the cell count;
- `make signoff` has not been run end to end from a clean checkout, and the
  hand-off views were not written by `make views`.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
| --- | --- |
| `make ci` | the test command: generated cases, sign-off lock, design, bench, mutants and coverage at both levels, partition flow through placement, early constraint runs, floorplan and scan check |
| `make pea_part-gds`, `make pea_top-gds` | the flow of one level to GDS (the top builds the partition's views first); stage targets such as `pea_top-place` stop earlier |
| `make pea_top-picture`, `make pea_top-routed-picture` | the placed and the routed layout pictures |
| `make ir-estimate`, `make ir-by-instance` | the IR estimate on the placed levels, and the drop per partition instance |
| `make scan-sim`, `make fourstate`, `make flat-timing` | the project's own checks beside the sign-off command |
| `make idle-power` | idle power over the workload's standard-cell power |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each level, then the project's own checks; it fails unless every level gives SIGNOFF PASS and every check passes |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make taps` | copies the supply taps of the top's grid into signoff/pea_top.taps.toml for the sign-off IR run |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`build/` is where every stage writes its database; it is not committed.
The run table and a record of each run that decided something are in runs/.
