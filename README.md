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

The design is **not signed off**. Both levels are routed, streamed to GDS and
run through the sign-off command; the partition's run is SIGNOFF OPEN on its
shift outputs alone, and the top's run misses on timing, slew, one antenna
and its partition's open run, and its DRC timed out on one deck. The partition's figures come from its database
built by the scripts of commit 9ef65dd, the top's from commit cc8834f (later
commits change only checks, settings of the sign-off command and documents);
estimates are marked.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Throughput, 3x3 filter | at least 2.666 pixels per cycle | 2.66667 | bench run `workload` in both sign-off runs |
| Cycles per output row | at most 9.0 | 9 | bench run `workload` in both sign-off runs |
| Static IR drop per rail at 1.25 x virus power, each partition instance | at most 2% | 0.102% worst (u_part3 VSS), top and partition drops added | `make ir-by-instance` on the sign-off runs of both levels |
| IR drop inside the partition at the workload's power | at most 0.8% | 0.05% (0.61 mV at 32.9 mW) | partition sign-off `ir` |
| Idle power over virus standard-cell power | at most 15% | 3.40% (5.80 mW against 170.46 mW) on both final netlists with their SPEF; **estimate** for 738 drivers without parasitics | `make idle-power` |
| Timing, pea_part | closed in both modes | setup -0.024 ns on 3 of 134 shift outputs, all else met; hold +0.089 ns; DRC, LVS, equivalence and crossings clean | partition sign-off run, runs/signoff.csv |
| Timing, pea_top | closed in both modes | setup -0.503 ns on 130 endpoints, output setup -0.083 ns on 3; flat across both levels -0.670 ns, the wrap -0.469 ns; hold met | top sign-off run and `make flat-timing` |
| Partition utilization | 52% on the final database | 57.0% | `scripts/check_floorplan.py` on final.odb |
| Channels between partitions | at most 40 um | 30 um | `scripts/check_floorplan.py` |
| Wrap on Metal5 | Metal5, double spacing, sg13g2_buf_16 repeaters | repeaters and rule in place; about 300 of 520 mm on Metal3 in global route | run record "Top routed on a 240 um corridor" |
| SRAMs | 15 | 15 | RTL |
| Cells as placed | about 81,000 | 105,393 (4 x 23,149 + 12,797) | placed databases of this record |

The cell count is over the plan. Placement adds about 3,500 buffers per
partition for the library's fanout limit of 8, and the lanes' arithmetic is
mapped for delay to meet the clock.

## RTL freeze

The RTL is frozen at commit 7a692eb, the last commit that changed rtl/. The
cells as placed are 23,149 per partition and 12,797 at the top. The
partition outline that 52% utilization gives is 2087.04 x 635.04 um (core
height 619.92 um, measured at 51.4% in a trial run); the databases of this
record still use 2087.04 x 597.24 um, because the trial's clock tree had a
root buffer with 16 sinks. Later RTL changes need a reason from a report, a
review or a failing test.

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
- the partition's full sign-off run (27 checks pass, output setup open),
  and the top's full sign-off run, whose DRC timed out after 180 minutes on
  one deck; both runs' figures are in runs/signoff.csv;
- the project's own checks on the final netlists: scan shift through all 20
  chains, four-state simulation (no control output unknown after reset),
  flat timing across both levels, IR drop per partition instance with IR
  maps per rail (doc/img/ir_vdd.png, doc/img/ir_vss.png), and idle power.

Open (each listed with its figure in signoff/pending):

- timing at the top: the ungated and gated branches of the top's clk tree
  differ by up to 1.4 ns, so hold repair padded paths between them, and the
  partition pins lead the top's registers by 0.71 ns instead of 1.27 ns;
- slew and load at a few top pins, one antenna net at the top;
- the partition's last three shift outputs (0.024 ns), its insertion delay
  (1.33 ns against 1.2 +/- 0.1 ns) and utilization (57.0%);
- the wrap's layer, and the cell count.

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
