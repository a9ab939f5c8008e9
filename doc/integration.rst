Integration notes
=================

Luoyang-PEA is delivered as one hard block, ``pea_top``, on IHP SG13G2. It
contains four placed copies of the hardened partition ``pea_part``, the common
logic and three SRAMs, and it is timed at 117.5 MHz. The chip carries one such
row. The ports and registers are described in the Luoyang-PEA interface,
and the cycle-level rules in the Luoyang-PEA specification.

Hand-off views
--------------

``make views`` builds the views of both levels from a clean checkout and the
installed tools, the partition's first because the top reads them, and
collects them in ``build/views/pea_part`` and ``build/views/pea_top``.
``make signoff`` builds them as one of its steps.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
   * - GDS
     - ``final.gds``
     -
   * - LEF abstract
     - ``pea_part.lef``, ``pea_top.lef``
     -
   * - Liberty timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - Verilog netlist with scan
     - ``final.v``
     -
   * - SPEF
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - wire capacitance scaled by 1.12, 1 and 0.88
   * - SDC
     - ``pea_part.sdc``, ``pea_top.sdc``
     - ``func`` and ``shift``, chosen by ``PEA_MODE``

Each Liberty view is written in an OpenROAD session that holds only its own
corner, from the SPEF of that corner, so every view carries its own
clock-to-output figures. The views are written without a driving cell at the
ports, so that the driver is counted once, at the level above. Note that the
views' setup and hold arcs carry no on-chip variation derate, because the
model writer does not apply one. The block's own sign-off derates its delay
arcs by 5%, and its flat timing across both levels times the partitions'
registers directly. Time the views with the same margin.

The power-virus activity is the sign-off bench run ``workload`` on the final
netlist, and the IR maps per rail are written by ``make ir-by-instance``
(doc/img/ir_vdd.png, doc/img/ir_vss.png).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode
     - Period
     - Requirement
   * - ``clk``
     - ``func``
     - 8.51 ns (117.5 MHz)
     - at slow, 1.08 V, 125 C. Setup uncertainty 255 ps, hold 50 ps.
   * - ``lite_clk``
     - ``func``
     - 17.02 ns (58.75 MHz)
     - ``clk`` divided by two outside the block. Its rising edges must
       coincide at the block's pins with every second rising edge of
       ``clk``.
   * - ``clk``, ``lite_clk``
     - ``shift``
     - 50 ns (20 MHz)
     - both ports carry the scan clock

You must drive ``lite_clk`` from the same source as ``clk``, with the phase
above. The crossings between the two clocks have no synchronizer and are timed
as related single-cycle paths on ``clk``. A ``lite_clk`` that drifts against
``clk`` breaks the control port. The block's ``lite_clk`` tree is built to the
insertion delay that ``clk`` has at the top's registers. Each partition's
clock tree has an insertion delay of 1.2 +/- 0.1 ns at slow, and the top's
tree reaches the partition's clock pin that much earlier than the top's own
registers. The insertion delays measured by the sign-off runs of the
databases of commit fe1f463 are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk`` at the partition's registers (its own run)
     - 1.350 ns
     - 0.870 ns
     - 0.586 ns
   * - ``clk`` at the top's registers
     - 3.089 ns
     - 1.990 ns
     - 1.363 ns
   * - ``lite_clk`` at the top's registers
     - 3.135 ns
     - 2.019 ns
     - 1.420 ns

``lite_clk`` reaches its registers 0.046 ns after ``clk`` at slow. The
partitions' clock pins lead the top's registers by 1.47 to 1.51 ns at slow
in flat timing, and the partitions' registers then run 0.24 to 0.28 ns
ahead of the top's.

Keep both clocks running whenever the block is powered. The block gates its
own core clock when idle, and it needs its clocks to apply a reset.

Port timing
-----------

Every port is budgeted with a sg13g2_buf_4 driver and a load of 20 fF. Each
figure is the delay outside the block, at the block's pins, relative to the
clock of the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_pix_*``, ``m_axis_res_*``
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - ``s_axil_*``
     - ``lite_clk``
     - 6.8 ns
     - 6.8 ns
   * - ``irq``
     - ``clk``
     -
     - 4.3 ns
   * - every port in ``shift``
     - scan clock
     - 10 ns
     - 10 ns

``rst_n`` and ``lite_rst_n`` are asynchronous inputs, each into a synchronizer
of two flip-flops. ``test_mode`` and ``scan_en`` are static in ``func``
(both 0).

Resets
------

Both resets are active low and can be asserted at any time. The block
registers the assertion and the release of each reset on the clock of its own
domain, so each reset takes effect only while that clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core (``clk``)
     - 8 ``clk`` cycles
   * - ``lite_rst_n``
     - control port (``lite_clk``)
     - 4 ``lite_clk`` cycles

The lengths cover two synchronizer cycles, the six-stage path from the
program counter to the lanes and the command handshake between the clocks. A
shorter pulse is not supported. At power-up you start both clocks, assert both
resets for at least the longer of the two lengths (8 ``clk`` cycles) and
release them in either order. A reset of one domain alone leaves the other
domain running. A core reset clears the microcode-valid flag, so software must
load the microcode again before the next START.

A typical bring-up is:

1. Start ``clk`` and ``lite_clk`` and release both resets.
2. Wait until ``STATUS`` shows CORE_RESET = 0.
3. Write the microcode through ``UCODE_ADDR``, ``UCODE_LO`` and ``UCODE_HI``.
4. Write ``START_PC`` and ``IRQ_EN``, then START in ``CTRL``.
5. Stream frames in, and take results until the FRAME_OUT event.

In test mode (``test_mode`` = 1) each synchronizer passes its reset port
straight through, so the tester controls both resets directly and scan shift
never pulses a domain reset.

Floorplan and pins
------------------

The top is a wide rectangle of 8558.40 x 1081.08 um, which includes 60 um
margins west and east where the wrap's nets run between the partition pins
and the south strip. The four partitions (2087.04 x 597.24 um each) sit in a
row along the north edge, all in orientation R0, partition 0 at the west,
with 30 um channels between them. The common logic and its three SRAMs lie
along the south edge, and a routing corridor of 240 um separates them from
the partition row.

Every port of ``pea_top`` is on the south edge, beside the SRAMs. The block
uses signal layers Metal1 to Metal5 and supply layers TopMetal1 (inside the
partitions) and TopMetal2 (at the top, for power only). It occupies every
layer up to TopMetal2, so no chip signal may cross it.

Supply
------

Supply enters at five VDD and five VSS taps on TopMetal2, spread along the
north and south edges. The positions are fractions of the block width,
alternating between the nets along each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - 1/6
     - 1/3
     - 1/2
     - 2/3
     - 5/6
   * - North
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - South
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The chip grid must reach every tap. The tap coordinates join the locked
limits with the outline and are pending.

The static IR drop limit is 2% per rail at 1.25 times the power-virus power.
Static drop scales with current, so that is 2% / 1.25 = 1.6% at the
workload's power. It is split equally between the levels, whose drops add:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget at the workload's power
     - Measured
   * - inside each partition, from its TopMetal1 pins
     - 0.8%
     - 0.05% at sign-off (0.61 mV at 32.8 mW)
   * - in the top, from the taps to the partition pins and the top's cells
     - 0.8%
     - 0.48% VDD, 0.57% VSS, estimate on the placed top
   * - total per partition instance, at 1.25 times power
     - 2.0%
     - 1.44% worst, estimate

The drop in the chip grid up to the taps is outside this budget.

Scan and BIST
-------------

Every flip-flop is a mux-D scan flip-flop. In ``shift`` mode you set
``test_mode`` and ``scan_en`` to 1 and drive the scan clock into both clock
ports. Every clock gate then passes its clock, because its test enable is
``test_mode | scan_en``. Chains are stitched by location after placement, and
each stays within one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Length
   * - 0 to 3
     - partition 0
     - ``clk``
     - 656, 655, 656, 656
   * - 4 to 7
     - partition 1
     - ``clk``
     - 656, 655, 656, 656
   * - 8 to 11
     - partition 2
     - ``clk``
     - 656, 655, 656, 656
   * - 12 to 15
     - partition 3
     - ``clk``
     - 656, 655, 656, 656
   * - 16 to 18
     - top
     - ``clk``
     - 902, 901, 902
   * - 19
     - top
     - ``lite_clk``
     - 255

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every SRAM is tested by
memory BIST, which software starts through ``CTRL`` and reads through
``EVENTS`` and ``STATUS``. It needs no scan port.

Power
-----

The power virus is the bench run ``workload``. It runs the 3x3 filter on
random pixels and coefficients with a multiply-accumulate and a neighbor shift
in every cycle, streams both ways at full rate and keeps the sequencer looping
over windows. Its activity on the final netlists gives the power for IR drop
and for the idle limit. Idle means the sequencer halted, the mover idle and
the control port polled, and idle power of the whole block must be at most
15% of the standard-cell power under the virus.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - standard-cell power, bench run ``workload``
     -
     - 138.3 mW (estimate, see below)
   * - power of the whole block, bench run ``idle``
     - at most 15% of the line above
     - 2.43 mW, 1.75% (estimate, see below)
   * - result pixels per cycle, bench run ``workload``
     - at least 2.666
     - pending

Both power figures are estimates from ``make idle-power`` at the typical
corner. The partitions are the routed netlist with its extracted parasitics,
while the top is still its synthesized netlist without parasitics or clock
tree, so the top's clock power is low in both runs. The activity covers every
pin in both runs.
