Clock trees balanced on extracted arrivals
==========================================

The top's routed database of the last record missed setup by 0.503 ns
because its clk tree clocked the ungated registers 1.4 ns after the gated
ones. Two causes were found in the tree stage's own log and in the sign-off
parasitics of that database.

The placement estimate of clock wires is far off. The platform's clock wire
has about four times Metal4's resistance. The mean slow-corner arrival on
the routed top (database of commit cc8834f), with each estimate and with
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Gated registers
     - Ungated registers
     - Partition pins
     - SRAM clock pins
   * - platform clock wire
     - 4.873 ns
     - 4.754 ns
     - 3.515 ns
     - 3.311 ns
   * - Metal4
     - 3.605 ns
     - 4.581 ns
     - 2.810 ns
     - 2.540 ns
   * - Metal5
     - 2.841 ns
     - 4.190 ns
     - 2.280 ns
     - 1.979 ns
   * - sign-off extraction
     - 3.556 ns
     - 4.460 ns
     - 2.686 ns
     - 2.522 ns

The tree builder balanced the branches against the inflated estimate, and
on the gated branch's many long wires it overshot::

  [INFO CTS-0033] Balancing latency for clock
  [INFO CTS-0036]  inserted 33 delay buffers

The 33 buffers (3.3 ns) stood in front of the 197 ungated registers. Its
``-delay_buffer_derate`` option is not passed on by the command's Tcl
wrapper, and ``cts::set_delay_buffer_derate 0`` did not stop the balancing.
The builder also moved the root gate from (1313, 423) um to the root of the
tree below it after it had built the tree above it to the old place, which
left 3 mm of wire and 2.1 ns between the clk port and the gate.

The tree stage now estimates clock wires as Metal4, takes the builder's
delay buffers and its split buffers out, places the root gate in the middle
of its registers before the tree is built, and balances the branches that
leave the path to the gate on measured arrival with sg13g2_buf_16 buffers.
Delay cells were tried first. They scale unlike the tree's buffers across
corners, so hold repair at the fast corner padded the paths timed against the
lengthened branch, the outputs among them (output setup -1.148 ns in that
trial). The ECO stage brings the four partition pins to the latest of them on
sign-off parasitics; they came within 16 ps of each other without a buffer.

In the partition, the registers behind the shift outputs had missed their
0.8 ns budget on the tree's late leaves. Moving them one level up fitted
only 24 of 64 under the fanout limit, so they now hang on a branch of three
levels from beside the root gate, 0.18 ns ahead of the mean arrival. The
partition is sized with an area growth of 1.20 from the floorplan, which
gave 51.7% utilization on the final database. The ECO stage buffers a
macro output pin over its load limit, which repair_design leaves alone (one
SRAM read-data pin at 67.8 fF against 64 fF).

Sign-off timing on the routed databases, before the ECO stage, at slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (cc8834f)
     - This record
   * - Partition setup
     - -0.068 ns on 7 shift outputs
     - +0.091 ns
   * - Partition insertion delay
     - 1.33 ns
     - 1.337 ns
   * - Top setup
     - -0.934 ns on 348 endpoints
     - -0.339 ns on 11
   * - Top output setup
     - -1.275 ns on 65 outputs
     - met
   * - Top hold
     - -0.546 ns on 41 endpoints
     - -0.062 ns on 11 at fast
   * - Top clk mean insertion
     - 4.725 ns
     - 3.130 ns
   * - Top port skew
     - 0.859 ns
     - 0.272 ns

After the ECO stage the top's own extraction read -0.182 ns on 61
endpoints, while sign-off's timing of the same database met setup
(+0.063 ns) and hold (+0.094 ns). The flow's session leaves ``test_mode``
free, so it also times rst_n through the core reset synchronizer's test
bypass (``test_mode`` selects the port) into the control port's registers,
which sign-off's modes hold off. A second ECO round on the
first round's sign-off parasitics stopped in repair_design (RSZ-0074, a net
whose rebuilt global route missed a pin) and is not in the flow.

A fourth attempt at the wrap's layer gave each wrap net between repeaters
its own guides (a via stack at each pin and a run on Metal5 across the 80 um
band). Detailed routing did not converge (32,205, 21,535, 23,230 and 22,223
violations after the first four iterations, against 17,406, 2,427, 2,175
and 37 without the guides), so the run was stopped and the guides are not in
the flow. In this record's routed top, 373 mm of the 502 mm of wire between
the wrap's repeaters lie on Metal3 and 87 mm on Metal5.

Both levels were built to GDS by the scripts of commits 5c2148c and
735b96a (the partition from its sources, the top against the partition's
views) and run through the full sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - pea_part
     - pea_top
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 29 checks passed, electrical open
   * - Setup at slow
     - +0.122 ns
     - +0.063 ns
   * - Hold
     - +0.082 ns
     - +0.094 ns (fast)
   * - Insertion delay at slow
     - 1.354 ns
     - 3.128 ns (clk), 3.542 ns (lite_clk)
   * - Port skew
     - 0.195 ns
     - 0.271 ns
   * - Power at the workload
     - 32.9 mW
     - 178.1 mW with the four partitions
   * - Sign-off IR drop
     - 0.045%
     - 0.441%
   * - DRC
     - clean, main and extra rules
     - clean, main rules (extra rules left out, over 10,000 cells)
   * - Utilization (own check)
     - 51.7%
     -

The top's electrical check still finds slew over 0.595 ns at six input pins
of the staging SRAMs (worst 0.720 ns) and loads over 300 fF at five drivers
(worst 374 fF, a buffer that the ECO's repair_design added against its
global-route estimate). The top's DRC took 9 minutes with the main rules.
A trial ECO of the same routed top with 25% in hand on slew and load, in
place of 10%, left the SRAM pins' slew as it was (0.719 ns), kept one load
over (347 fF), and brought a setup miss of 0.100 ns and an antenna net at a
ratio of 298, so it was not adopted. The SRAM pins' slew comes from nets that
repair_design did not change in either run; their drivers are the next
thing to look at.

The project's own checks on these databases: flat timing across both levels
misses the wrap at slow (-0.256 ns from u_part0 to u_part3, -0.223 ns back,
against -0.469 ns before) and one input hold at fast (-0.043 ns); the
partition registers sit 0.28 ns ahead of the top's, because driven from the
top's tree the partition's insertion is 1.23 ns against its own run's
1.354 ns, which set the lead. IR drop per partition instance at 1.25 times
the workload's power is 0.314% worst (u_part3 VSS), idle power is 3.18% of
the virus's standard-cell power (5.42 mW against 170.69 mW, an estimate with
777 drivers without parasitics), no control output is unknown after reset in
the four-state run, and the scan shift passes every chain of the partition.

Not run: `make signoff` end to end from a clean checkout, and `make views`.
