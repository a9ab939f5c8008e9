Integration notes
=================

Luoyang-PEA is delivered as one hard block, ``pea_top``, on IHP SG13G2. It
contains four placed copies of the hardened partition ``pea_part``, the common
logic and three SRAMs, and it is timed at 117.5 MHz. The chip carries one such
row. The ports and registers are described in the Luoyang-PEA interface,
and the cycle-level rules in the Luoyang-PEA specification.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views/pea_part``
and ``build/views/pea_top``, and lists every file with its level, its corner
or mode and its size in ``build/views/manifest.tsv``. It first brings each
level's GDS and abstract up to date, the partition's first because the top
reads them, and it fails when any view is missing or empty. The activity and
the IR maps come from ``make idle-power`` and ``make ir-by-instance``, so run
those first. ``make signoff`` runs all three. To collect the views of a
finished build without running its flow stages, give ``VIEWS_FLOW=``.

Each file below is named after its level (``LEVEL`` is ``pea_part`` or
``pea_top``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Made by
   * - GDS
     - ``LEVEL.gds``
     -
     - the level's gds stage, from the finished database with the kit's
       cells and SRAMs (and, for the top, the partition's GDS)
   * - LEF abstract
     - ``LEVEL.lef``
     -
     - the level's abstract stage
   * - Liberty timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C, all in ``func``
     - the level's abstract stage, one session per corner
   * - Verilog netlist with scan
     - ``LEVEL.v``
     -
     - the level's finish stage, after scan stitching, clock tree and ECO,
       with fill and decap cells left out
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - wire capacitance scaled by 1.12, 1 and 0.88
     - extraction in the finish stage, scaled by corner in the abstract stage
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - ``make views``, written flat by OpenSTA from the level's constraints
   * - Power-virus activity (SAIF)
     - ``pea_top_virus.saif``, and ``pea_part_u_part0_virus.saif`` to
       ``pea_part_u_part3_virus.saif`` in the partition's folder
     - ``func``
     - ``make idle-power``, from the bench run ``workload`` on the final
       netlists of both levels
   * - IR maps and data
     - ``ir/ir_vdd.png``, ``ir/ir_vss.png`` and everything that
       ``make ir-by-instance`` writes beside its figures (the voltage of every
       node of both levels, one file per rail)
     - typical corner, 1.25 times the workload's power
     - ``make ir-by-instance``, from the sign-off IR runs of both levels

The activity covers the virus window of the run ``workload``, from the first
result beat to the last input beat. In that window every lane multiplies,
accumulates and shifts in every cycle, the mover fills and drains at full
rate, and the sequencer loops. The files have the scope
``pea_tb/dut`` for the top and ``pea_tb/dut/u_partN`` for partition instance
N, which you give to your power tool (for example ``read_saif -scope``). The
four partition files differ in their data, so take the instance that you
analyse. ``make activity-report`` gives the toggle rates of the window and
fails where they fall short of the virus.

Timing the views
----------------

Each Liberty view is written in an OpenROAD session that holds only its own
corner, from the SPEF of that corner, so every view carries its own
clock-to-output figures. Load each view only with the cell libraries of the
same corner, and time the corners in separate sessions or scenes.

Note that the views' setup and hold arcs carry no on-chip variation derate,
because the model writer does not apply one. The block's own sign-off derates
every delay by 5% (early 0.95, late 1.05), and its flat timing across both
levels times the partitions' registers directly. The top's constraints
therefore derate the check arcs of the partition instances by 5%
(``set_timing_derate -cell_check``, late 1.05 for setup). OpenSTA applies
the early factor to hold checks, and the hold figures that bind are positive
(a broadcast, mover or control input reaches its first register near the
pin, well inside the partition's 1.2 ns insertion delay), so the early
factor is 1.05 as well.

Two more differences between the views and flat timing were measured on
release 1.1's layout, where the top read the wrap and the partition
boundary 0.052 to 0.058 ns more optimistically than flat timing. A view's
setup arc subtracts the receiving partition's clock insertion at the late
factor, where flat timing takes it at the early one (0.10 of 0.9 to 1.05 ns,
less 5% of the setup time), and a view's output arc sees a lumped load,
where flat timing follows the slew of the partition's output buffer down the
top's wire (0.06 ns on a 2.65 ns arc into 1.1 mm of wire). The top's
constraints therefore give the partitions' clock pins 0.08 ns more setup
uncertainty (0.335 ns) and the partitions' arcs a late factor of 1.07. An
uncertainty set on a pin replaces the clock's there for setup and hold
alike, so the same pins also carry the clocks' hold uncertainty (0.05 ns);
set both wherever you give a pin an uncertainty of its own.
Keep these lines when you time the top with the partition's views, or time
flat from the netlists and SPEF of both levels.

The Liberty views are written with test_mode held at 0 and without a driving
cell at any port, the clock port included, so that each driver is counted
once, at the level above. In place, the top drives the ``clk`` port of each
partition from a sg13g2_buf_4 placed beside the pin, and that buffer and its
wire are in the top's netlist and SPEF. The partition's own constraints give
every input the same sg13g2_buf_4, so the partition's clock tree was built
and signed off with the driver it has in place.

The SDC files are the level's constraints as the sign-off runs read them,
written out flat for each mode after the final netlist and the SPEF of all
three corners were read with propagated clocks. They need neither the
project's scripts nor its environment. Their port budgets refer to the clock
pin of the register nearest the mean clock arrival (``-reference_pin``), so
read them with the level's netlist, not with its Liberty view.

The partition's clock port needs the following in place.

* A sg13g2_buf_4 drives ``clk`` from beside the pin, with nothing else on
  the net.
* The clock reaches the pin ahead of the top's registers by the partition's
  insertion delay in place, within 0.05 ns at slow and at fast, so that the
  broadcast, fill and drain registers at both ends of the south pins see the
  same arrival. The insertion delay is 1.2 +/- 0.1 ns at slow from the pin
  to the mean of the partition's registers. The partition's abstract stage
  writes it at slow and at fast to ``clock_insertion.txt`` beside its views,
  and the top's ECO and finish stages land each pin's lead on both with a
  trim buffer and, where the trim does not reach, a cell between the trim
  and the pin's sg13g2_buf_4.
* ``cg_en`` comes from a ``clk`` register and rises at least two cycles
  before the first command reaches the partition.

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
       ``clk``, at most 0.10 ns early and 0.83 ns late.
   * - ``clk``, ``lite_clk``
     - ``shift``
     - 50 ns (20 MHz)
     - both ports carry the scan clock

You must drive ``lite_clk`` from the same source as ``clk``, with the phase
above. The offsets are the slack, beyond the uncertainty of both clocks, of
the paths between them on the top's sign-off layout of commit 29a938f
(``make lite-phase``, one corner a session). An early ``lite_clk`` edge is
limited by the hold of the command registers from ``lite_clk`` into ``clk``
(0.104 ns at fast, 0.370 ns at slow), a late one by the removal of the
``lite_clk`` command registers from the core reset, which the core reset
synchronizer's last hold register drives (0.833 ns at fast, 2.292 ns at
slow). The setup of the paths between the clocks allows more at both
corners. The constraints time the clocks aligned and model no offset. The crossings between the two clocks have no synchronizer and are timed
as related single-cycle paths on ``clk``. A ``lite_clk`` that drifts against
``clk`` breaks the control port. The block's ``lite_clk`` tree is built to the
insertion delay that ``clk`` has at the top's registers. Each partition's
clock tree has an insertion delay in place of 1.2 +/- 0.1 ns at slow, from
its clock pin to the mean of its registers, and the top's tree reaches each
partition's clock pin that much earlier than the top's own registers, within
0.05 ns. The partition's own sign-off counts its insertion delay from the
input of the sg13g2_buf_4 in front of its clock port, about 0.1 ns more.
The figures below come from the build of commit 29a938f (sign-off runs
and flat timing).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk`` at the partition's registers from its clock pin, in place
     - 1.205 ns
     - 0.521 ns
   * - ``clk`` at the partition's registers, alone behind its port's
       sg13g2_buf_4 (partition sign-off, mean of the registers)
     - 1.259 ns
     - 0.540 ns
   * - ``clk`` at the top's registers (flat timing)
     - 3.386 ns
     - 1.560 ns
   * - lead of the top's tree at the partition pins
     - 1.164 to 1.194 ns
     - 0.544 to 0.552 ns
   * - offset of the partitions' registers from the top's
     - +0.011 to +0.040 ns
     - -0.022 to -0.031 ns

A positive offset is a partition's registers later than the top's. The
lead scales a little more from slow to fast than the partition's
insertion, so the offsets lie on opposite sides at the two corners. The
trees as built at slow, from the slew check's tables on the same build:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Buffers from the root
     - Insertion (ns)
     - Skew (ns)
   * - pea_part ``clk``, behind ``u_cg_root``
     - 2,621
     - 5
     - 1.062 to 1.306, mean 1.258
     - 0.244
   * - pea_part SRAM clock pins
     - 6
     - 4
     - 0.966 mean
     -
   * - pea_top ``clk``, behind ``u_cg_core``
     - 2,584
     - 11 to 12
     - 3.270 to 3.628, mean 3.387
     - 0.358
   * - pea_top ``clk``, ungated
     - 199
     - 26 to 27, most of them the balancing cells at the port
     - 3.312 to 3.658, mean 3.374
     - 0.346
   * - pea_top SRAM clock pins
     - 5
     - 3
     - 2.173 mean
     -
   * - pea_top partition clock pins
     - 4
     - 12
     - 2.193 to 2.223
     -
   * - pea_top ``lite_clk``
     - 255
     - 30
     - 3.237 to 3.450, mean 3.382
     - 0.213

The partition's tree has 423 buffers on the paths to its registers and the
top's 742. Of the top's 3.4 ns of insertion at slow, about 2.1 ns carries
the clock from the ``clk`` port across the row to the partitions' pins, and
the rest is the partitions' own insertion, which the top's registers must
match so that the broadcast, fill and drain registers at both ends of the
south pins see the same edge. Under the 5% derate a path between two
branches that part at the port pays for all of it: on the wrap's worst path
of the build of commit 2fd6a15 the late launch and the early capture
differ by 0.359 ns, of which clock
reconvergence returns 0.078 ns, so the derate costs that path 0.28 ns.

Both levels' constraints limit the clock-path transition to 0.25 ns and the
data-path transition to 1.5 ns at every corner (specification, Timing
budgets). The timer does not apply the clock-path limit to the tree's pins,
so time the clock trees' slew against it yourself, as ``make slew-check``
does.

The clock nets of both levels that reach over 100 um from their driver are
routed with a non-default rule, twice the width on Metal3 to Metal5 and
twice the spacing on Metal4, and every clock net keeps to Metal3 to Metal5.
The tree stage builds each clock net to 0.225 ns of slew at slow on an
estimate fitted to extraction of those wires (partition: 1.016 ohm/um
across and 2.163 ohm/um up and down, 0.143 fF/um horizontal and 0.139
fF/um vertical; top: 0.6 ohm/um both ways, 0.142 and 0.149 fF/um;
specification, Timing budgets). The
partition's abstract does not show the rule: its LEF blocks the layers that
it occupies, as for any routed wire.

The lead of the top's tree at each partition pin is the difference of two
paths from the ``clk`` port. To the top's registers: the port's buffer, the
cells that lengthen everything but the pins' branch, the repeaters to the
roots every 900 um, the root gate and the levels of sg13g2_buf_16 on the
clock rule's wires, the trunk repeated every 400 um. To the pins: the port's
buffer, a sg13g2_buf_16 repeater every 1050 um, a binary tree of
sg13g2_buf_16, the pin's trim buffer, the finish stage's lead cell where
it put one, and the pin's sg13g2_buf_4. Both paths are
2 to 3.5 ns at slow, and the lead, their difference, is mostly cells. It
scales a little more from slow to fast than the partition's insertion,
which is almost all cells, so no mix of cells lands it on the insertion at
both corners at once. The tree stage aims at the partition's insertion less
the amount by which sign-off's extraction lengthened the lead on an earlier
routed top (0.047 ns at slow, 0.052 ns at fast), and adds the cells, on
either path, that leave the smaller of the larger errors of the two
corners. The ECO stage then gives each pin's trim buffer the drive that
does the same on sign-off's parasitics, and the finish stage, on the
ECO's extraction at slow and fast, chooses for each pin a trim master and
at most one clock cell in front of the pin's sg13g2_buf_4, the choice with
the smallest of the larger errors of the two corners. In the build of
commit 29a938f the ECO's extraction read the leads 1.251 to 1.281 ns at
slow and 0.567 to 0.590 ns at fast against 1.202 and 0.520 ns, the finish
stage put a sg13g2_buf_4 in front of each pin's driver and resized two
trims (1.176 to 1.192 ns and 0.538 to 0.556 ns on its estimate), and flat
timing of the final layout reads the leads in the table above.

The registers of one unit do not share one arrival. On the final top of
the build of commit 29a938f (the slew check's tables at slow, the mean of
all the top's ``clk`` registers 3.386 ns in flat timing; the registers that
the ECO stage buffered for their distance from the tree are the latest of
``u_ctrl`` and ``u_mover``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Arrival (ns)
     - Spread (ns)
   * - ``u_seq``
     - 556
     - 3.347 to 3.601, mean 3.392
     - 0.254
   * - ``u_mover``
     - 1,188
     - 3.295 to 3.628, mean 3.389
     - 0.333
   * - ``u_bc0`` to ``u_bc3``
     - 157 each
     - 3.270 to 3.546, means 3.347 to 3.402
     - 0.092 to 0.182
   * - ``u_ctrl`` on ``clk``
     - 186
     - 3.312 to 3.520, mean 3.367
     - 0.208
   * - ``u_ctrl`` on ``lite_clk``
     - 253
     - 3.237 to 3.450, mean 3.382
     - 0.213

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
of two flip-flops. The core's synchronizer holds its output three more ``clk``
cycles before the core logic takes it. ``test_mode`` and ``scan_en`` are static in ``func``
(both 0).

Resets
------

Both resets are active low and can be asserted at any time. The block
registers the assertion and the release of each reset on the clock of its own
domain, so each reset takes effect only while that clock runs. The control
port stops taking core accesses at the second ``clk`` edge after ``rst_n``
falls, and the core logic is reset at the fifth. It leaves reset at the fifth
``clk`` edge after ``rst_n`` rises (interface guide, Resets).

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
program counter to the lanes and the command handshake between the clocks.
The core reset's hold delays it without shortening it. A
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

The top is a wide rectangle of 8558.40 x 1115.10 um, which includes 60 um
margins west and east where the wrap's nets run between the partition pins
and the south strip. The four partitions (2087.04 x 631.26 um each) sit in a
row along the north edge, all in orientation R0, partition 0 at the west,
with 30 um channels between them. The common logic and its three SRAMs lie
along the south edge, and a routing corridor of 240 um separates them from
the partition row.

The partition's outline and the supply taps are locked limits of the
Luoyang-PEA specification (section Floorplan), and the flow takes them as
fixed numbers. The partition's outline is the one that 52% utilization gave
at RTL freeze, and the top's width of 8558.40 um is four partitions, three
channels and the two margins. The LEF views carry the same outlines.

Every port of ``pea_top`` is on the south edge, beside the SRAMs. The block
uses signal layers Metal1 to Metal5 and supply layers TopMetal1 (inside the
partitions) and TopMetal2 (at the top, for power only). It occupies every
layer up to TopMetal2, so no chip signal may cross it.

Supply
------

Supply enters at five VDD and five VSS taps on TopMetal2, along the north
and south edges, where the chip grid reaches the block. Each tap is 20 um
wide, centred at a fraction of the 8558.40 um width, and the nets alternate
along each edge. The coordinates, in um from the lower left corner of the
top's outline, are those of the tap centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - y
     - 1/6 (x 1426.4)
     - 1/3 (x 2852.8)
     - 1/2 (x 4279.2)
     - 2/3 (x 5705.6)
     - 5/6 (x 7132.0)
   * - North, VDD
     - 1045.59
     - VDD
     -
     - VDD
     -
     - VDD
   * - North, VSS
     - 1075.59
     -
     - VSS
     -
     - VSS
     -
   * - South, VDD
     - 85.59
     -
     - VDD
     -
     - VDD
     -
   * - South, VSS
     - 55.59
     - VSS
     -
     - VSS
     -
     - VSS

The chip grid must reach every tap. The top's power-grid stage fails when a
tap has no TopMetal2 wire of its own net under it.

The static IR drop limit is 2% per rail at 1.25 times the power-virus power.
Static drop scales with current, so that is 2% / 1.25 = 1.6% at the
workload's power. It is split equally between the levels, whose drops add.
The figures below are from ``make signoff`` on commit 41692f0 (release 1.1),
at the typical corner and 1.2 V, over the power-virus window of the run
``workload``.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget at the virus's power
     - Measured
   * - inside each partition, from its TopMetal1 pins
     - 0.8%
     - 0.046% (0.52 mV VDD, 0.55 mV VSS at 42.7 mW)
   * - in the top, from the taps to the partition pins and the top's cells
     - 0.8%
     - 0.51% VDD (6.12 mV), 0.51% VSS (6.16 mV), worst anywhere in the top
   * - in the top, at the partition pins
     - 0.8%
     - 2.36 to 2.72 mV VDD, 3.03 to 3.67 mV VSS
   * - total per partition instance, at 1.25 times power
     - 2.0%
     - 0.439% worst (``u_part3``, VSS, 5.27 mV)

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

The figures below are from ``make signoff`` on commit 41692f0 (release 1.1),
at the typical corner with the extracted parasitics of both levels. The sign-off runs take
the power over the virus window of the run ``workload``, from its first
result beat to its last input beat, and ``make idle-power`` compares the
run ``idle`` with the same window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - power of one partition, sign-off run of ``pea_part``
     -
     - 42.67 mW
   * - power of the whole block, sign-off run of ``pea_top``
     -
     - 236.36 mW
   * - standard-cell power in the virus window (``make idle-power``)
     -
     - 215.498 mW
   * - power of the whole block, bench run ``idle`` (``make idle-power``)
     - at most 15% of the line above
     - 5.477 mW, 2.54%
   * - result pixels per cycle, bench run ``workload``
     - at least 2.666
     - 2.66667 (9 cycles per row)
