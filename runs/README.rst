Runs
====

One row per run that decided something. WNS and TNS are at the slow corner
with 5% derates and the clock uncertainty; placed figures use estimated
wires and ideal clocks. Each record names its own figures. The last
signed-off release is release 1.1, commit 41692f0 (rows 23a and 23b);
release 1.2 (commit 1658aa7) is not signed off, and neither is release
1.3: the clean build of commit 9697919 (rows 37a and 37b) gave SIGNOFF
PASS at both levels and failed flat timing; the builds of commits 0da3cc3,
1e60b39 and 537e9d7 (rows 33 to 35) did not get past the top's ECO. The
build of commit 92320db with the RTL mends after release 1.3 (rows 40a
and 40b) gave SIGNOFF PASS at both levels and failed flat timing and the
slew check. The build of commit 2fd6a15, with the core reset's hold
(rows 43 and 44b), gave SIGNOFF PASS for the partition and SIGNOFF FAIL
for the top on one register clock pin; every project check passed. The
build of commit 3ab625e, with antenna diodes at the SRAMs, gave SIGNOFF
PASS for the partition (row 45b); its top did not reach sign-off. The
build of commit 2324f2c (rows 46a and 46b) gave SIGNOFF PASS at both levels
and passed the strict antenna check at both, and failed flat timing on the
partitions' clock arrival. The build of commit 29a938f (rows 47a and
47b) gave SIGNOFF PASS at both levels and passed flat timing and the
strict antenna check at both, and failed the clock estimate's limits.
The build of commit 1da8005, with the partitions' clock pins' hold
uncertainty in the top's constraints (rows 48a and 48b), gave the
partition's figures again; its top was stopped after the route stage and
not signed off. The build of commit 912ac23, with the clock wires'
estimate fitted for each level (rows 49a and 49b), gave SIGNOFF PASS and
the clock estimate's limits for the partition; its top stopped in its
ECO stage on a global-route overflow in the hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - e2f00d0
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 294,943 / 224,173
     - First synthesis and the choice of LANES
   * - 2.0
     - 0dbddaa
     - pea_part
     - placement
     - -1.762
     - -456.5
     - not repaired
     -
     -
     - 320,443 at floorplan
     - Partition placed timing
   * - 2.2
     - f00b1ee
     - pea_part
     - placement
     - -0.123
     - -1.13
     - -0.53 (SRAM pins)
     -
     -
     - 371,956 at floorplan
     - Partition placed timing
   * - 3a
     - 9b6c103
     - pea_top
     - placement
     - -1.008
     - -3.93
     - not repaired
     -
     -
     - 229,449 at floorplan
     - Top placement
   * - 3b
     - 0a363eb
     - pea_part
     - placement
     - -0.073
     - -0.60
     - not repaired
     -
     -
     - 403,541 placed (50.8%)
     - Top placement
   * - 3b
     - 0a363eb
     - pea_top
     - placement
     - -0.071
     - -1.03
     - not repaired
     -
     -
     - 229,449 at floorplan
     - Top placement
   * - 5
     - 54b79d3
     - pea_part
     - scan
     - +0.103
     - 0
     - not repaired
     -
     -
     - 372,565 placed (50.9%)
     - Fewer cells at the same timing
   * - 5
     - 288da5a
     - pea_top
     - scan
     - -0.382
     - -51.1
     - not repaired
     -
     -
     - 253,693 at floorplan
     - Fewer cells at the same timing
   * - 6a
     - 84fef98
     - pea_part
     - GDS, full sign-off
     - +0.111 (sign-off)
     -
     - -0.017 (sign-off)
     - 0
     - 0
     - 421,420 (sign-off)
     - Partition routed and its first full sign-off run
   * - 6b
     - a5d4487
     - pea_part
     - GDS
     - -0.040 (own extraction)
     - -0.13
     - +0.005
     - 0
     - 0
     -
     - Partition routed and its first full sign-off run
   * - 7
     - a5d4487
     - pea_top
     - global route (stopped)
     - -2.11 after the tree
     -
     - +0.016 after the tree
     - 129,628
     -
     -
     - Top global route
   * - 8
     - 84fef98
     - both
     - placement (IR estimate)
     -
     -
     -
     -
     -
     -
     - Power grids and the IR estimate
   * - 9
     - 53a1687
     - pea_top
     - global route (overflow)
     - -2.09 after the tree, wrap not yet rebuilt
     - -235.3
     - +0.012 after the tree
     - about 55 in 50 tiles
     -
     - 253,477 at floorplan
     - Top at a 200 um corridor
   * - 10
     - 9ef65dd
     - pea_part
     - GDS, full sign-off
     - -0.024 (sign-off)
     - -0.070
     - +0.089 (sign-off)
     - 0
     - 0
     - 416,953 (sign-off)
     - Top routed on a 240 um corridor
   * - 11
     - cc8834f
     - pea_top
     - GDS, full sign-off
     - -0.503 (sign-off)
     - -19.16
     - met (sign-off)
     - 0
     - 0 router markers, sign-off DRC timed out
     - 12,797 cells placed
     - Top routed on a 240 um corridor
   * - 12
     - 735b96a
     - pea_part
     - GDS, full sign-off
     - +0.122 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0
     - 415,055 (51.7%)
     - Clock trees balanced on extracted arrivals
   * - 13
     - 735b96a
     - pea_top
     - GDS, full sign-off
     - +0.063 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 0
     - 0 (main rules)
     - 12,815 cells placed
     - Clock trees balanced on extracted arrivals
   * - 14a
     - eff6813
     - pea_part
     - GDS, full sign-off (PASS)
     - +0.116 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 415,068
     - ECO on fitted Metal5 estimates, and a full rebuild
   * - 14b
     - eff6813
     - pea_top
     - GDS, full sign-off (FAIL: clock slew)
     - +0.004 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (main rules)
     - 377,620
     - ECO on fitted Metal5 estimates, and a full rebuild
   * - 15a
     - fe1f463
     - pea_part
     - GDS, full sign-off (PASS)
     - +0.116 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 415,068
     - ECO on fitted Metal5 estimates, and a full rebuild
   * - 15b
     - fe1f463
     - pea_top
     - GDS, full sign-off (PASS)
     - +0.004 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (main rules)
     - 377,649
     - ECO on fitted Metal5 estimates, and a full rebuild
   * - 16
     - c51231c
     - pea_top
     - GDS, sign-off stopped before lvs and mutants (every check run passed)
     - +0.059 (ECO)
     - 0
     - +0.053 (ECO)
     - 0
     - 0 (main rules)
     - 16,918 cells placed
     - Partition clock arrival, output registers and the flat timing model
   * - 17a
     - 7cbc2fe
     - pea_part
     - GDS, full sign-off (PASS)
     - +0.116 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 415,068
     - Partition clock arrival, output registers and the flat timing model
   * - 17b
     - 7cbc2fe
     - pea_top
     - GDS, full sign-off (FAIL: one SRAM pin over its load limit)
     - +0.142 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 374,118
     - Partition clock arrival, output registers and the flat timing model
   * - 18a
     - e294796
     - pea_part
     - GDS, full sign-off (PASS); stages kept from 17a
     - +0.116 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 415,068
     - Partition clock arrival, output registers and the flat timing model
   * - 18b
     - e294796
     - pea_top
     - GDS, full sign-off (PASS); finish stage again on 17b's ECO database
     - +0.142 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 374,133
     - Partition clock arrival, output registers and the flat timing model
   * - 19a
     - d0adbbf
     - pea_part
     - GDS, full sign-off (PASS), clean checkout
     - +0.117 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0
     - 414,924
     - Release 1.0 from a clean checkout
   * - 19b
     - d0adbbf
     - pea_top
     - GDS, full sign-off (FAIL: setup), clean checkout
     - -0.045 (sign-off)
     -
     - +0.028 (sign-off)
     - 0
     - 0 (main rules)
     -
     - Release 1.0 from a clean checkout
   * - 20a
     - 1eeca49
     - pea_part
     - ECO, finish and GDS of ``make signoff`` (no sign-off: the run stopped in the top)
     - +0.097 (ECO, flow)
     - 0
     - +0.041 (ECO, flow)
     - 0
     - 0
     -
     - Repeatable builds, the top closed before routing, and the wrap by its shares
   * - 20b
     - 1eeca49
     - pea_top
     - global route; detailed routing stopped in one tile
     - +0.041 (global route)
     - 0
     - +0.050 (global route)
     - 0
     -
     -
     - Repeatable builds, the top closed before routing, and the wrap by its shares
   * - 21
     - cd263eb (trial, the layer's width)
     - pea_top
     - GDS, sign-off timing only (FAIL: one SRAM pin load)
     - +0.304 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     -
     - Repeatable builds, the top closed before routing, and the wrap by its shares
   * - 22
     - 41692f0 flow (trial, seven threads)
     - pea_top
     - GDS, sign-off timing only (FAIL: port skew 0.539 ns)
     - +0.396 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     -
     - Release 1.1: the wrap's inverters, the top's clock leaves and the SRAM pins
   * - 23a
     - 41692f0 (release 1.1)
     - pea_part
     - sign-off, release (PASS)
     - +0.123
     - 0
     - +0.076
     - 0
     - 0
     - 419,620
     - Release 1.1: the wrap's inverters, the top's clock leaves and the SRAM pins
   * - 23b
     - 41692f0 (release 1.1)
     - pea_top
     - sign-off, release (PASS)
     - +0.352
     - 0
     - +0.017
     - 0
     - 0
     - 355,080
     - Release 1.1: the wrap's inverters, the top's clock leaves and the SRAM pins
   * - 24
     - 4d287c6 flow, CTS_LEAF_REACH_UM=300 (trial, seven threads)
     - pea_top
     - GDS, sign-off timing only (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     -
     - Release 1.1: the wrap's inverters, the top's clock leaves and the SRAM pins
   * - 25
     - 12810f8 flow (trial on release 1.1's placement, six threads)
     - pea_top
     - detailed route, stopped (9 markers held for over 30 min; 448 diodes on the wrap's nets)
     - +0.059 (global route)
     - 0
     - +0.050 (global route)
     - 0
     - 9
     -
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 26
     - 620d8fe flow (trial on release 1.1's placement, seven threads)
     - pea_top
     - detailed route (4 antenna nets after the first route, none after one repair)
     - +0.208 (placement wires)
     - 0
     - +0.048 (placement wires)
     - 0
     - 0
     -
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 27a
     - 6762981 (first release 1.2 build)
     - pea_part
     - sign-off (PASS)
     - +0.102
     - 0
     - +0.072
     - 0
     - 0
     - 420,306
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 27b
     - 6762981 (first release 1.2 build)
     - pea_top
     - sign-off (FAIL: recovery -0.175 ns on the core reset)
     - -0.175
     -
     - +0.074
     - 0
     - 0
     - 391,903
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 28a
     - 1658aa7 (release 1.2)
     - pea_part
     - sign-off, release (PASS)
     - +0.105
     - 0
     - +0.092
     - 0
     - 0
     - 423,733
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 28b
     - 1658aa7 (release 1.2)
     - pea_top
     - sign-off, release (PASS); slew check and flat clock arrival fail
     - +0.033
     - 0
     - +0.064
     - 0
     - 0
     - 398,036
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 29a
     - 3bcae6e
     - pea_part
     - sign-off (PASS; the release's partition, file for file)
     - +0.105
     - 0
     - +0.092
     - 0
     - 0
     - 423,733
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 29b
     - 3bcae6e
     - pea_top
     - sign-off (PASS); slew check (10 pins) and flat clock arrival (u_part0 at slow) fail
     - +0.200
     - 0
     - +0.070
     - 0
     - 0
     - 396,668
     - Release 1.2: transition limits, the top's clock tree, the long nets' antennas and load margins
   * - 30
     - b81a731 flow (global-route trials of clock rules on the top's scan database of the build of 3bcae6e, two to eight threads)
     - pea_top
     - global route (0 to 26 congested tiles by rule and layers; the rule of the release left none)
     -
     -
     -
     - 0 to 26
     -
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 31a
     - b81a731 flow (trial route of the rule, partition's scan database of the build of 3bcae6e, four threads)
     - pea_part
     - detailed route (clock estimate fit 5.1% rms at 1.1 ohm/um)
     -
     -
     -
     - 0
     - 0
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 31b
     - b81a731 flow (trial route of the rule, top's scan database of the build of 3bcae6e, eight threads)
     - pea_top
     - detailed route (0 markers after 19 iterations; estimate fit no better than 24% rms)
     -
     -
     -
     - 1 (set aside for the trial)
     - 0
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 32
     - b81a731 (first release 1.3 build, stopped)
     - pea_part
     - finish; sign-off timing FAIL (parasitics: 9 clock-rule nets open after the ECO)
     - +0.112
     - 0
     - +0.052
     - 0
     - 0
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 33a
     - 0da3cc3 (release 1.3 build)
     - pea_part
     - finish (9 open nets routed again); sign-off timing PASS
     - +0.130
     - 0
     - +0.070
     - 0
     - 0
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 33b
     - 0da3cc3 (release 1.3 build)
     - pea_top
     - ECO detailed route not finished (78 markers in its sixth iteration); routed layout's sign-off timing PASS
     - +0.377 (routed, before the ECO)
     - 0
     - +0.058
     - 0
     -
     -
     - Release 1.3: the clock rule, the fitted clock estimate, clock slew and arrival with room
   * - 34a
     - 1e60b39 (release 1.3 build)
     - pea_part
     - finish; sign-off FAIL (routing 17, drc 23: spacing beside the clock rule's wires)
     - +0.126
     - 0
     - +0.072
     - 0
     - 23
     - 422,560
     - Release 1.3 build: antenna diodes in the ECO's repair, bounded detailed routes, and the lead at both corners
   * - 34b
     - 1e60b39 (release 1.3 build)
     - pea_top
     - ECO (6 markers through the full schedule); stopped in the finish stage
     - +0.176 (ECO's extraction)
     - 0
     - -0.063 (fast, ECO's extraction)
     - 0
     - 6
     -
     - Release 1.3 build: antenna diodes in the ECO's repair, bounded detailed routes, and the lead at both corners
   * - 35a
     - 537e9d7 (release 1.3 build)
     - pea_part
     - finish; sign-off PASS (29 checks, routing and drc among them)
     - +0.127
     - 0
     - +0.057
     - 0
     - 0
     - 422,560
     - Release 1.3: the ECO's hold miss, kept markers and the lead's extraction allowance
   * - 35b
     - 537e9d7 (release 1.3 build)
     - pea_top
     - ECO: lead 0.056 to 0.096 ns over the insertion; detailed route stalled in a guides-tiles pass
     - +0.098 (ECO's extraction, before repair)
     - 0
     - 0.000 (fast, ECO's extraction, before repair)
     - 0
     -
     -
     - Release 1.3: the ECO's hold miss, kept markers and the lead's extraction allowance
   * - 36
     - 2e092ca's tree on 35b's placed top (trial)
     - pea_top
     - ECO: lead within 0.047 ns; 176 markers above the south macros kept by the full schedule
     - +0.074 (ECO's extraction, before repair)
     - 0
     - -0.020 (fast, before repair; +0.101 repaired)
     - 0
     - 176
     -
     - Release 1.3: the ECO's hold miss, kept markers and the lead's extraction allowance
   * - 37a
     - 9697919 (release 1.3 build)
     - pea_part
     - finish; sign-off PASS (28 checks)
     - +0.127
     - 0
     - +0.057
     - 0
     - 0
     - 422,563
     - Release 1.3: the top's ECO routes every net again
   * - 37b
     - 9697919 (release 1.3 build)
     - pea_top
     - finish; sign-off PASS (29 checks); flat timing fails 9 items (lead at fast, wrap wire share)
     - +0.388
     - 0
     - +0.104
     - 0
     - 0
     - 394,051
     - Release 1.3: the top's ECO routes every net again
   * - 38
     - 37b's routed top, ECO without the SRAM hold uncertainty (trial)
     - pea_top
     - ECO's detailed route, stopped at pass 31 with 1 marker
     -
     -
     - +0.101 (fast, repaired)
     - 0
     - 1
     -
     - Release 1.3: the top's ECO routes every net again
   * - 39
     - 21caa26 (clean checkout, empty build folder)
     - pea_part
     - finish; sign-off fails electrical (one register output at fanout 9); the top stopped in its route stage
     - +0.089
     - 0
     - +0.055
     - 0
     - 0
     - 421,870
     - Release 1.3's RTL mends: STATUS, the window time at eight lanes, the coverage exclusions and a core access at a core reset
   * - 40a
     - 92320db (39's partition stages to the ECO kept)
     - pea_part
     - finish; sign-off PASS (28 checks; --release: PASS, 29)
     - +0.089
     - 0
     - +0.054
     - 0
     - 0
     - 421,870
     - Release 1.3's RTL mends: STATUS, the window time at eight lanes, the coverage exclusions and a core access at a core reset
   * - 40b
     - 92320db
     - pea_top
     - finish; sign-off PASS (29 checks; --release: PASS, 30); flat timing and the slew check fail
     - +0.307
     - 0
     - +0.099
     - 0
     - 0
     - 394,180
     - Release 1.3's RTL mends: STATUS, the window time at eight lanes, the coverage exclusions and a core access at a core reset
   * - 41a
     - 17ba90f (core reset hold, flow changes)
     - pea_part
     - ECO (own extraction, not sign-off); sign-off clocks check fails (three port registers without a tree)
     - +0.131
     - 0
     - +0.049
     - 0
     - 0
     - not read
     - Release 1.3 mends, second pass: the core reset's hold, the partition's shift outputs and the top's clock estimate
   * - 41b
     - 17ba90f
     - pea_top
     - global route; the route stage stalled in a guide-tile pass and was stopped
     - -0.062
     - -0.062
     - +0.050
     - 0
     - not routed
     - not read
     - Release 1.3 mends, second pass: the core reset's hold, the partition's shift outputs and the top's clock estimate
   * - 42
     - 59f474b (pins queried one by one; clk, rst_n and test_mode fixed)
     - pea_part
     - global route, one congested tile; stopped
     - +0.008
     - 0
     - +0.069
     - 1 tile
     - not routed
     - not read
     - Release 1.3 mends, second pass: the core reset's hold, the partition's shift outputs and the top's clock estimate
   * - 43
     - 4713f5e (2fd6a15 gives the same partition)
     - pea_part
     - sign-off: SIGNOFF PASS
     - +0.153
     - 0
     - +0.061
     - 0
     - 0 (sign-off drc)
     - 420,970
     - Release 1.3 mends, the layout: partition placed for routability, the top's tree led from both corners
   * - 44a
     - 4713f5e
     - pea_top
     - tree stage: lead 0.105 ns short at slow, 0.270 ns of clock slew on the estimate; stopped in the route stage
     - +0.065 (tree stage)
     - 0
     - +0.040
     - not reached
     - not routed
     - not read
     - Release 1.3 mends, the layout: partition placed for routability, the top's tree led from both corners
   * - 44b
     - 2fd6a15
     - pea_top
     - sign-off: SIGNOFF FAIL (clocks, one register clock pin at 158.61 ps at typical)
     - +0.364
     - 0
     - +0.116
     - 0 (global route)
     - 0 (sign-off drc)
     - 396,160
     - Release 1.3 mends, the layout: partition placed for routability, the top's tree led from both corners
   * - 45a
     - 807e086
     - pea_part
     - GDS, rebuilt for the strict antenna check: 2 gates of an SRAM at 247.9 against 200
     -
     -
     -
     - 0 (global route)
     - not read
     - not read
     - Release 1.3 mends, antennas at the SRAMs and the top's far register clock pins
   * - 45b
     - 3ab625e
     - pea_part
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over
     - +0.145
     - 0
     - +0.072
     - 0 (global route)
     - 0 (sign-off drc)
     - 426,740
     - Release 1.3 mends, antennas at the SRAMs and the top's far register clock pins
   * - 45c
     - 3ab625e
     - pea_top
     - ECO stage's antenna round (14 diodes), in detailed route; not finished
     - +0.002 (global route)
     - 0
     - +0.050
     - 0 (global route)
     - not routed
     - not read
     - Release 1.3 mends, antennas at the SRAMs and the top's far register clock pins
   * - 46a
     - 2324f2c
     - pea_part
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over (same layout as row 45b)
     - +0.145
     - 0
     - +0.072
     - 0 (global route)
     - 0 (sign-off drc)
     - 426,740
     - Release 1.3 mends, third pass
   * - 46b
     - 2324f2c
     - pea_top
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over; flat timing: FAIL (partitions' registers 0.058 to 0.102 ns early)
     - +0.512
     - 0
     - +0.088
     - 0 (global route)
     - 0 (sign-off drc)
     - 403,220
     - Release 1.3 mends, third pass
   * - 47a
     - 29a938f
     - pea_part
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over (same layout as row 46a)
     - +0.145
     - 0
     - +0.072
     - 0 (global route)
     - 0 (sign-off drc)
     - 426,740
     - Release 1.3 mends, fourth pass
   * - 47b
     - 29a938f
     - pea_top
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over; flat timing: PASS (partitions' registers -0.031 to +0.040 ns); clock estimate: FAIL (top's arrival 17.2%, partition's slew 12.1%)
     - +0.475
     - 0
     - +0.102
     - 0 (global route)
     - 0 (sign-off drc)
     - 403,334
     - Release 1.3 mends, fourth pass
   * - 48a
     - 1da8005
     - pea_part
     - sign-off: SIGNOFF PASS; strict antenna check: 0 gates over (same figures as row 47a)
     - +0.145
     - 0
     - +0.072
     - 0 (global route)
     - 0 (sign-off drc)
     - 426,740
     - The partitions' clock pins' hold uncertainty
   * - 48b
     - 1da8005
     - pea_top
     - route stage (stopped at the start of the ECO; not signed off)
     - +0.170
     - 0
     - +0.051
     - 0 (global route)
     - 651 (route stage markers)
     -
     - The partitions' clock pins' hold uncertainty
   * - 49a
     - 912ac23
     - pea_part
     - sign-off: SIGNOFF PASS; clock estimate: PASS (2.1%, 5.7%, 9.8%); strict antenna check: 0 gates over
     - +0.138
     - 0
     - +0.069
     - 0 (global route)
     - 0 (sign-off drc)
     - 426,780
     - The clock wires' estimate
   * - 49b
     - 912ac23
     - pea_top
     - route stage, timed on sign-off's extraction of its routed database; clock estimate there: 11.1%, 14.0%, 28.2%; ECO stage stopped on GRT-0232 in the hold repair (not signed off)
     - +0.343
     - 0
     - +0.054
     - 0 (global route)
     - 851 (route stage markers)
     -
     - The clock wires' estimate
