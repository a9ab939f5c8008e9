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

The design is **not signed off**, because the project's flat timing across
both levels still fails. Both levels are routed, streamed to GDS and run
through the sign-off command, and both runs give SIGNOFF PASS: the
partition's with 27 checks and the top's with 29, timing in both modes among
them. Flat timing, on the PDK's slightly slower cell libraries, misses the
wrap, one output path and one input hold, and the partitions' clock pins
lead the top's registers by more than planned. All figures below come from
`make signoff` on commit fe1f463 (run record "ECO on fitted Metal5
estimates, and a full rebuild"); estimates are marked.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload` in both sign-off runs |
| Cycles per output row | at most 9.0 | 9 | bench run `workload` in both sign-off runs |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.339% worst (u_part3 VSS), top and partition drops added | `make ir-by-instance` on the sign-off runs of both levels |
| IR drop inside the partition at the workload's power | at most 0.8% | 0.045% (0.53 mV at 32.9 mW) | partition sign-off `ir` |
| IR drop in the top at the workload's power | at most 0.8% | 0.392% (4.70 mV at 178.2 mW), fed at the ten supply taps | top sign-off `ir` |
| Idle power over virus standard-cell power | at most 15% | 3.16% (5.39 mW against 170.74 mW) on both final netlists with their SPEF; **estimate** for 773 drivers without parasitics | `make idle-power` |
| Timing, pea_part | closed in both modes | setup +0.116 ns, hold +0.077 ns, all checks pass | partition sign-off run, runs/signoff.csv |
| Timing, pea_top | closed in both modes | setup +0.004 ns, hold +0.091 ns in the top's run, all checks pass; flat across both levels the wrap misses by 0.144 ns, the output `m_axis_res_tdata[39]` by 0.272 ns and one input hold by 0.037 ns | top sign-off run and `make flat-timing` |
| Partition utilization | 52% on the final database | 51.7% | `scripts/check_floorplan.py` on final.odb |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Partition insertion delay | 1.2 +/- 0.1 ns at slow | 1.350 ns in its own run, 1.22 ns from the top's tree | partition sign-off `clocks`, `make flat-timing` |
| Wrap on Metal5 | Metal5, double spacing, sg13g2_buf_16 repeaters | repeaters and rule in place; 373 of 502 mm between repeaters on Metal3 at commit 735b96a | run record "Clock trees balanced on extracted arrivals" |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 | 105,175 (4 x 23,090 + 12,815) | placed databases at RTL freeze |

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
- SIGNOFF PASS at both levels from `make signoff` on a clean checkout, with
  both runs' figures in runs/signoff.csv, and the hand-off views of both
  levels written by `make views`;
- the project's own checks on the final netlists: scan shift through the
  partition's 4 chains and the top's 20, four-state simulation (no control
  output unknown after reset), IR drop per partition instance with IR maps
  per rail (doc/img/ir_vdd.png, doc/img/ir_vss.png), and idle power.

Open (each listed with its figure in signoff/pending):

- flat timing across both levels: the wrap (-0.130 and -0.144 ns), the
  output `m_axis_res_tdata[39]` (-0.272 ns) and input hold at
  `s_axis_pix_tdata[10]` (-0.037 ns), on the PDK's cell libraries, which
  are about 2% slower at slow than the platform's copies that the sign-off
  command reads; and the partitions' clock pins, which lead the top's
  registers by 1.47 to 1.51 ns, so that the partitions' registers run 0.24
  to 0.28 ns early;
- the wrap's layer (mostly Metal3);
- the partition's insertion delay (1.350 ns against 1.2 +/- 0.1 ns);
- the cell count.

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
