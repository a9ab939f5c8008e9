Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and the window, reset and crossing rules were reviewed again after they
changed. Every finding is listed below with the fix that the plan of record
now contains, or the reason for none, and the test or run that covers it.
The corridor change and the move of the wrap into the south strip were
reviewed in the same way (F1 to F7), and so were the changes that flat
timing of the routed levels called for, with what their review found (P1 to
P6), those that a clean build of release 1.0 and the builds of release
1.1 called for (B1 to B9), those of release 1.2 (D1 to D8) and those of
release 1.3 (E1 to E18), and the defects of the RTL and of the coverage
bar found after release 1.3's build and of the layouts, bench, constraints and flow after it
(G1 to G14). Serious findings are R1 to R13, C1 to C6, F1, F2, F5, F6, P1
to P5, B1 to B9, D1 to D3, D5, D6, E1 to E3, E6 to E12, E14, E15, G1, G3,
G6, G7, G8, G10, G12 and G13, minor ones M1 to M12, F3, F4, F7, P6, D4, D7, D8, E4,
E5, E13, E16, E17, E18, G2, G4, G5, G9, G11 and G14.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With one operation per cycle and neighbor values entering only the
       ALU, a 3x3 output row takes 13 cycles (1.85 pixels per cycle against
       2.667), and no cycle can multiply and shift at once as the power
       virus needs.
     - serious
     - A lane operation has a multiply-accumulate slot, an ALU and neighbor
       slot and a load slot that issue together. The filter runs a 9-cycle
       schedule.
     - reference model, run ``workload`` (cycles_per_row, pixels_per_cycle)
   * - R2
     - At a window swap the fill writes row 0 of the idle half one cycle
       before the drain reads its result, and back-pressure lets the fill run
       further ahead. The two-port SRAM has no same-address protection.
     - serious
     - A fill of a word is issued only after the drain read of that word was
       issued in an earlier cycle.
     - assertion in ``pea_mover``, run ``backpressure``
   * - R3
     - The last window of a frame waits at ``sync`` for a fill that never
       comes, so its results and ``tlast`` never leave and the idle clock
       gates stay on. At frame start the first swaps drain halves that hold
       no results.
     - serious
     - Each half has filled, last and result flags. Input ``tlast`` marks a
       last window, which may be short. A final ``sync`` swaps without a
       fill, and an empty half is never drained.
     - run ``frames``
   * - R4
     - The wrap from lane 23 to lane 0 was budgeted at 0.8 + 2.0 + 4.9 ns
       without capture setup (0.37 ns) and clock-path variation (0.27 ns),
       which gives 8.98 ns against 8.51 ns.
     - serious
     - Split 0.8 + 1.8 + 4.0 ns with the shift operands entering the last
       select level ahead of the adder, 7.83 ns in total with setup, derates
       and uncertainty. The partition's shift-port delays follow this split.
     - placed timing of ``pea_part`` at slow with its shift-port budgets
       (shift outputs are its worst paths, +0.103 ns), flat timing script on
       the routed levels (pending)
   * - R5
     - 1.8 ns for the 9 mm wrap holds only on Metal5 with large repeaters.
       Metal3 gives about 3.6 ns and the placer's average wire about 4.0 ns.
     - serious
     - The wrap is routed on Metal5 with double spacing and sg13g2_buf_16
       repeaters about every 1.5 mm.
     - floorplan check in CI (wrap layer setting), flat timing script on the
       routed top (pending; on placement estimates the unbuffered wrap
       misses by 8.8 ns)
   * - R6
     - A 60 um corridor gives about 192 usable horizontal tracks against at
       least 270 signals at the busiest cut.
     - serious
     - The corridor is about 100 um and the top about 0.9 mm tall. This
       fix failed (129,628 overflow at 100 um) and was replaced by a 200 um
       corridor, see F1.
     - global route of ``pea_top`` with no overflow (open, see F1)
   * - R7
     - With no insertion-delay budget the broadcast registers launch about
       1.2 ns before the ingress registers capture, a hold miss of about
       0.7 ns on over 440 bits. The short ``lite_clk`` tree gives about
       1.7 ns of skew to ``clk``.
     - serious
     - Partition insertion delay is 1.2 +/- 0.1 ns at slow, and the top's
       tree reaches the partition clock pins that much earlier. The
       ``lite_clk`` tree is built to the insertion delay of ``clk`` at the
       top's registers.
     - flat timing script for hold across boundaries and between the clocks
       (pending), clock report of each level (pending)
   * - R8
     - The locked cell counts (34,000 and 26,000) are twice the estimates,
       so the size check would allow 51,000 cells in a partition.
     - serious
     - None. The locked count is a ceiling on synthesis, which moves by half
       with settings alone. The size target is the count as placed against
       about 81,000, set through ``LANES``, with the outline at 52%
       utilization.
     - cell counts at first synthesis and as placed, in the run table and
       the run records
   * - R9
     - A lite reset alone clears core controls that have no synchronizer,
       changing the sequencer and mover in mid-window and possibly glitching
       a root clock gate. A core reset during a status read can leave the
       control port waiting forever.
     - serious
     - Every core control is a ``clk`` register cleared only by the core
       reset and loaded by a command. ``cg_en`` comes from ``clk``
       registers. Register reads complete during a core reset.
     - runs ``reset_core``, ``reset_lite``, ``reset_both``
   * - R10
     - ``lite_clk`` edges fall on every second ``clk`` edge, so half of all
       one-cycle events are missed and a ``lite_clk`` strobe is seen twice
       (a double clear or a double address increment).
     - serious
     - Events are sticky levels held until cleared. Commands are toggles
       that the core detects once.
     - runs ``events``, ``regs`` (microcode read back word by word)
   * - R11
     - BIST during traffic breaks the SRAM rule of no access next to a
       BIST_EN change and feeds March data to the lanes and the fetch. BIST
       after a halt stalls because the partition clocks are gated off. After
       BIST the microcode is March data.
     - serious
     - BIST starts only while halted and the mover is idle, holds the root
       gates on and keeps memory enables low for one cycle around every
       BIST_EN change. START is refused until the microcode is written again.
     - run ``bist``
   * - R12
     - With every flip-flop on a chain, shifting 0101 through a reset
       synchronizer asserts the domain reset on every second shift edge and
       clears the rest of the chain.
     - serious
     - In test mode each synchronizer passes its reset port straight
       through.
     - scan shift simulation through every chain, which passes all 20 chains
       with the bypass and fails the partition's chains without it
   * - R13
     - 2.667 pixels per cycle exceeds 24/9 = 2.6667, and any cycle spent per
       window lowers the figure (one cycle gives 2.6655).
     - serious
     - The figure is 24/9, and ``sync`` is a field of a work instruction so
       that a swap costs no cycle. The goals are at least 2.666 pixels and at
       most 9.0 cycles per row.
     - run ``workload`` (both figures to six digits)
   * - C1
     - A final ``sync`` splits or reorders the next frame when its pixels
       are already arriving.
     - serious
     - After the ``tlast`` beat no fill is issued until the ``wsw`` after the
       final ``sync`` makes that half idle.
     - run ``frames`` (back-to-back frames)
   * - C2
     - A window swap without lost cycles needs reads from the new half
       before the last write to the old half.
     - serious
     - Separate read and write half pointers, moved by ``sync`` and ``wsw``.
     - run ``workload`` (9.0 cycles per row)
   * - C3
     - A reset of one side creates or loses a command because the toggles
       lose parity.
     - serious
     - Toggles, payloads and their core copies are cleared by the core reset
       only. An access cut off by it gets SLVERR.
     - runs ``reset_lite``, ``reset_core``
   * - C4
     - A stall at ``sync`` breaks fixed latencies, for example the load of a
       captured word.
     - serious
     - The load travels with its read. No instruction at or after a
       ``sync`` may rely on an old value still in flight, and the assembler
       checks the rule.
     - run ``slow``
   * - C5
     - Asynchronous reset assertion reaches running registers of the other
       clock without a synchronizer.
     - serious
     - Assertion and release of each reset are registered on the domain's
       clock. Paths from reset-driven registers into the other domain are
       timed.
     - recovery, removal and data paths from the core reset into
       ``lite_clk`` timed at placement (``scripts/reset_crossing.tcl``,
       +1.18 ns worst), sign-off timing and crossings (pending)
   * - C6
     - Register writes accepted during a core reset are then lost.
     - serious
     - Core writes are held off (``awready`` and ``wready`` low) until the
       core has left reset.
     - run ``reset_core``
   * - F1
     - The busiest corridor cut carries 379 signals (issue bus 157, two
       ``drain_data`` buses 128, control 30, the wrap 64), not 270. At 100 um
       about 420 tracks are usable, 292 after the wrap's double spacing, and
       global route overflowed (129,628 at best).
     - serious
     - The corridor is 240 um, the wrap runs through the south strip (F5),
       every top macro keeps a 20 um halo, each broadcast copy stays at its
       partition's pins, and the top's placement density is 0.40. At 200 um
       the top's own logic round the south centre still filled one column
       of tiles. The top grows to 8558.40 x 1115.10 um.
     - global route of ``pea_top`` with no overflow (run record "Top routed
       on a 240 um corridor")
   * - F2
     - The TopMetal2 offset was a fixed number chosen to put a VSS strap
       across the partitions' south edge. With the partitions 102.06 um
       higher the strap lands 21 um inside them and the top's VSS drop
       estimate rises from 0.58% to 0.78% against its 0.8% share.
     - serious
     - The offset is worked out from the partitions' placed south edge
       (a VSS strap 3.09 um above it), 6.45 um for this outline, which gives
       a VSS estimate of 0.68%.
     - IR estimate on the placed top, the top's sign-off IR check and the
       IR-per-instance script (open until the top is routed)
   * - F3
     - The wrap runs on whichever horizontal layer global routing picks. On
       Metal3 its six 1.4 mm runs take about 3.6 ns against 1.8 ns, and the
       top's global route showed -2.9 ns on the wrap.
     - minor
     - An 80 um band along the repeater row is kept free of cells except at
       the repeater columns, and Metal3 is blocked in it at global routing.
       Global routing still leaves the band and puts about three quarters
       of the wrap's wire on Metal3. The wrap's layer is free and its
       timing is what is required (P3).
     - flat timing script on the routed top, both directions of the wrap
       (open, see P3)
   * - F4
     - The top's tree reached the four partition clock pins through a
       buffered binary branch with millimetre edges and no repeaters: at
       global route partition 3's pin was 0.87 ns after partition 0's and
       the broadcast hold checks missed by up to 1.95 ns at slow.
     - minor
     - Edges of the branch longer than 600 um get evenly spaced repeaters.
       The lead over the top's registers is the partition's measured
       insertion delay, 1.33 ns.
     - flat timing script on the routed top: hold met at every boundary,
       and the lead replaced by the insertion delay in place (P1, P5)
   * - F5
     - With the wrap's row moved into the south strip, the end runs from
       the partition pins are about 1.0 mm across plus a 423 to 528 um
       vertical run in the core margins, about 1.5 mm in all, and the first
       split of the row counted only the horizontal distance: 1.83 ns on
       the wrap with the vertical runs on Metal2, against 1.8 ns.
     - serious
     - The end runs count their vertical run when the row is split, so no
       run but the SRAM crossing exceeds 1.5 mm.
     - flat timing script on the routed top, both directions
   * - F6
     - The wrap crosses the three south SRAMs in one unbuffered run of
       2.3 mm against the plan's repeater every 1.5 mm. It was first judged
       minor at about 0.30 ns on Metal5, but on the routed top (database of
       commit 735b96a) the run went round the SRAMs on Metal3 and Metal2 for
       3.1 mm and took 0.88 ns, and flat timing missed the wrap by 0.256 ns.
     - serious
     - A macro run longer than 1.5 mm gets repeater columns north of the
       macros' halos, one at the middle of the south SRAMs' run.
     - flat timing script, both directions of the wrap
   * - F7
     - The plan's text still put the wrap in the corridor with five columns
       and 1.4 mm runs, and sized the corridor with the wrap in it.
     - minor
     - The floorplan and timing budget sections were rewritten with the new
       row, its columns and the 9.4 mm length.
     - none needed
   * - P1
     - Flat timing of the routed levels of commit fe1f463 found the
       partitions' registers clocked 0.24 to 0.28 ns ahead of the top's at
       slow. The top's tree led the partition pins by 1.47 to 1.51 ns, built
       to the partition's own insertion delay of 1.35 ns, which counts the
       sg13g2_buf_4 that its constraints put in front of the clock port,
       while the partition's registers follow its pin by 1.23 ns. The lead
       also grew by 0.12 ns from the tree stage's estimate to extraction.
       Port budgets count from the mean arrival of every register, so the
       early partitions moved the budgets of every top port.
     - serious
     - The insertion delay is the one in place, from the clock pin (1.23 ns
       at slow). The top drives each partition clock pin from the
       sg13g2_buf_4 that the partition's constraints name, the tree stage
       builds the lead on estimated wires, and the last delay cell of a
       branch takes the drive strength that lands nearest the goal (see
       P5 for the landing on extracted wires). The flat timing script holds
       the lead to the insertion within 0.05 ns at slow and fast.
     - flat timing script, clock arrival items at slow and fast: offsets
       -0.011 to +0.018 ns in ``make signoff`` on commit e294796
   * - P2
     - ``m_axis_res_tdata[39]`` missed its 3.8 ns output budget by 0.272 ns
       in flat timing (+0.004 ns at the top's sign-off). The result stream
       was driven from the output queue through its read multiplexer, from
       ``u_mover.out_rd_ptr``, so the path held eight levels of fanout
       buffering, mux logic and hold padding, and moved with the reference
       arrival of the port budgets.
     - serious
     - Every output of the top comes straight from a register: the result
       stream from a result register loaded from the queue, and
       ``s_axis_pix_tready`` from a register loaded with the next cycle's
       clock enable.
     - bench runs ``workload``, ``backpressure`` and ``slow`` at both
       levels; flat timing script and the top's sign-off (stream outputs)
   * - P3
     - Flat timing missed the wrap by 0.130 ns and 0.144 ns at slow. Its
       wire lies mostly on Metal3, not on Metal5 as planned, and the flat
       timing script read the PDK's cell libraries (revision 0.1.4), about
       2 to 3% slower at slow than the copies (revision 0.1.3) that the
       sign-off command reads, so flat timing judged a different design
       from each level's sign-off.
     - serious
     - The wrap's requirement is its timing in one cycle, not its layer.
       The flat timing script reads the cell libraries that sign-off reads.
       On the same routed levels the wrap then has +0.085 ns and +0.095 ns
       at slow. In make signoff on commit e294796 it misses by 0.082 ns
       from u_part3 to u_part0, because the wire takes 2.02 ns and the
       receiving partition 4.98 ns against 1.8 and 4.0 ns in the split
       (the receiver is held to its share by B4; the wire's share is open).
     - flat timing script, both directions of the wrap at slow and fast in
       both modes
   * - P4
     - With BIST started while the mover was idle and input then offered,
       ``s_axis_pix_tready`` stayed high: 39 beats were taken into the
       staging memories under test and lost at the BIST clear. A beat taken
       in the cycle of the clear left the staging count one behind the
       stored words, and the input stayed blocked until a core reset. Found
       when P2's register for ``tready`` was reviewed; the fault was older.
     - serious
     - ``s_axis_pix_tready`` is loaded with the next cycle's BIST state, so
       it is low from the cycle after BIST is accepted through the cycle in
       which BIST_DONE is raised, and BIST is refused while input is offered.
     - bench run ``bist`` (refusal with input offered, no beat taken while
       BIST runs, every result after the reload)
   * - P5
     - P1's tree is built on estimated wires, and from the tree stage to
       extraction the lead grew by 0.097 to 0.140 ns by pin, while the last
       delay cell of a branch moves the lead in steps of 0.110 to 0.196 ns.
       The ECO stage then matched the pins to the latest one by whole
       sg13g2_buf_16 buffers (0.099 ns at slow), which would take the same
       from the wrap's +0.085 ns. It also ran after its exit for a clean
       level, so a top without violations kept the tree's spread.
     - serious
     - Each partition clock pin gets a trim buffer in front of its
       sg13g2_buf_4. Before its exit the ECO stage gives each trim buffer
       the drive (sg13g2_buf_1 to sg13g2_buf_16) whose lead on sign-off's
       slow parasitics comes nearest the insertion delay that the
       partition's abstract stage measures from its clock port.
     - flat timing script, clock arrival items at slow and fast; the ECO
       stage's summary lists each pin's lead
   * - P6
     - The interface listed MOVER_BUSY without the result register that P2
       added, although the block stays busy, and BIST is refused, while a
       result beat waits at the pins.
     - minor
     - MOVER_BUSY and the idle rule name the result register.
     - bench run ``bist`` (MOVER_BUSY while a result beat waits)
   * - B1
     - Release 1.0 built from a clean checkout gave SIGNOFF FAIL at the top
       (setup -0.045 ns) where the build with kept stages gave +0.142 ns.
       The partition's netlist named its six accumulator sums in the order
       of the wires' memory addresses (Yosys ``submod``), which moved with
       the size of the environment, and everything after synthesis followed
       the names.
     - serious
     - The adder wires are named before ``submod``. Stage-by-stage
       checksums of clean builds are identical for the partition, and the
       top no longer rests on a post-route ECO (B2).
     - run record "Repeatable builds, the top closed before routing, and
       the wrap by its shares"
   * - B2
     - The top reached detailed routing at -1.9 ns and relied on one ECO on
       sign-off's parasitics to recover 1.4 ns. The wrap was a placeholder
       until global routing, the reset ports were bounded through the test
       bypass in the flow, and the platform's Metal3 resistance is 2.6
       times the extracted one.
     - serious
     - The wrap is built at placement, the reset ports take half the scan
       period while the test pins are free, and the top estimates wires
       with values fitted to sign-off's extraction.
     - the top's class reports at placement, global route, the ECO and
       finish; ``make top-classes``
   * - B3
     - The sequencer's loop and address-generator updates sat behind the
       stall and 12-bit and 8-bit compares, 15 levels on the worst path.
     - serious
     - Readiness per read half from the flag registers, the stall out of the
       halt term, and registered ``== 1`` and ``!= 0`` flags beside the
       counters, with the same cycle behaviour.
     - assertions in ``pea_seq``; bench, coverage and mutants at the top
   * - B4
     - The partition's shift inputs arrived at 2.6 ns, so its flow gave the
       receiver 4.98 ns of the split's 4.0 ns, and its shift outputs were
       loaded with 20 fF where they drive the top's wire.
     - serious
     - Shift inputs at 3.685 ns, shift outputs at 60 fF with the top's
       first wrap repeater just south of the partition's corner; the flat
       timing script holds each part of the wrap to its share.
     - partition sign-off port budgets; flat timing items
       ``wrap_segments``
   * - B5
     - The partition's Liberty views carry no derate on their check arcs,
       so the top's sign-off passed the wrap at +0.142 ns where flat timing
       missed it by 0.082 ns.
     - serious
     - The top's constraints derate the partitions' check arcs by 5%, late
       for setup and early (above one, since the binding hold figures are
       positive) for hold.
     - the top's sign-off and ``make top-classes`` against flat timing
   * - B6
     - After the first detailed route of the top, 68 long nets broke the
       antenna rule on Metal3 (ratios up to 971 against 200), and the route
       around their 122 diodes left 100 markers in the channel south of the
       partitions on the broadcast and issue nets. With 100 markers or
       fewer left, the router worked each marked net over its whole guide,
       and one such region ran 58 minutes on one thread with 10.6 GB, the
       same in two builds.
     - serious
     - A ratio margin of 30% in the global route's antenna repair gave a
       database identical to the margin of 10%, and the router has no
       setting for the switch. Closed by D3: the long nets get their diodes
       before detailed routing.
     - the route stage of each build (run record "Release 1.1: the wrap's
       inverters, the top's clock leaves and the SRAM pins")
   * - B7
     - In a session with two scenes, ``report_check_types -max_capacitance
       -violators`` left an SRAM read-data pin at 64.79 fF (limit 64 fF)
       out of its list, so the finish stage did not buffer it and the top's
       sign-off failed its electrical check at 64.62 fF.
     - serious
     - The ECO and finish stages read each SRAM output net's load directly
       and buffer the pins over 90% of the limit.
     - the top's and the partition's sign-off ``electrical``
   * - B8
     - The wrap's wire took 2.09 to 2.21 ns against its 1.8 ns share with
       eight sg13g2_buf_16 stages of 0.20 to 0.26 ns each, most of it inside
       the buffers.
     - serious
     - Inverting repeaters, an even count per bit, sg13g2_inv_8 at the
       sending corner for the shift outputs' 60 fF load.
     - ``make flat-timing`` (wrap segments)
   * - B9
     - The top's tree joins some of the control port's registers to leaves
       up to 1.3 mm long (0.48 ns of slew at slow on the ECO's extraction).
       The finish stage mends their slew with a buffer in series in front of
       each register, which clocks ``u_ctrl.bist_armed_reg`` 0.54 ns after
       the mean arrival of the port's registers against sign-off's 0.5 ns.
     - serious
     - Moving those pins to a copy of the leaf's buffer fed from its input
       clocked them later still (a long wire from the parent) and broke
       hold by up to 0.24 ns in a trial. Closed by D2: the tree stage gives
       far loads buffers of their own.
     - the top's sign-off ``clocks`` (port skew)
   * - D1
     - Neither level's constraints stated a transition limit. On release
       1.1's layout the top's clock tree reached 0.25 to 0.58 ns of slew at
       slow on 63 pins and its data pins 2.15 ns, and the timer does not
       apply ``set_max_transition -clock_path`` at all.
     - serious
     - Clock-path limits of 0.25, 0.20 and 0.16 ns and a data limit of
       1.5 ns by corner in both levels' constraints, derived in the
       specification. ``make slew-check`` applies the clock-path limit at
       every clock-tree pin, since sign-off cannot (pending row, tool).
       Open at the top: 23 buffer inputs over at slow in release 1.2.
     - ``make slew-check`` and ``make slew-bad``, sign-off ``electrical``
   * - D2
     - The top's tree builder hung sparse registers and leaves up to 1.4 mm
       from their buffer, and the finish stage mended their slew with
       series buffers that moved the control port's registers.
     - serious
     - The tree stage gives loads over 900 um from their buffer a buffer of
       their own, fed from the tree buffer whose arrival suits them, and
       repeats the clk port's edges. The finish stage's buffers are a guard
       whose every use the run record lists (none in release 1.2; port
       registers within 0.186 ns of their mean).
     - the tree stage's summary, ``make slew-check``, sign-off ``clocks``
   * - D3
     - The top's first detailed route left 68 to 79 antenna nets on long
       broadcast and issue nets, and the repair of them once cost one router
       region an hour. Diodes on the wrap's nets ahead of routing held nine
       markers that the router could not clear.
     - serious
     - A diode beside every input of a net over 300 um at global route,
       the wrap's nets left out.
     - the top's route stage (antenna nets after the first route, time)
   * - D4
     - The partition pins' clock trim sat at its strongest cell and fell
       0.015 to 0.028 ns short of the partition's insertion delay. The trim
       reaches only about 0.03 ns and not in order of drive, and the lead
       scales to fast unlike the partition's insertion.
     - minor
     - The tree builds the lead to the partition's insertion less the
       growth that extraction adds. Open: 0.019 to 0.094 ns ahead in
       release 1.2.
     - the top's ECO summary, ``make flat-timing`` (clock arrival items)
   * - D5
     - The ECO's fanout repair put sg13g2_buf_1 cells on the core reset,
       and after routing one drove 290 fF of its 300 fF; a top driver ended
       at 298.9 fF. Only drivers over their limit were mended.
     - serious
     - The ECO lists every driver of a pin over 90% of its slew or load
       limit on its extraction, and the finish stage gives each a stronger
       size. The reset trees take sg13g2_buf_4 at the tree stage, and the
       repairs use no sg13g2_buf_1. One top data pin stays at 0.968 of its
       limit in release 1.2.
     - ``make slew-check`` (``load_margin``), the ECO's summary
   * - D6
     - The top's sign-off read the wrap and the partition boundary 0.052
       to 0.058 ns more optimistically than flat timing: the views' output
       arcs see a lumped load, and their setup arcs take the receiving
       partition's insertion at the late factor.
     - serious
     - 0.08 ns more setup uncertainty at the partitions' clock pins and a
       late factor of 1.07 on the partitions' arcs in the top's
       constraints.
     - ``make top-classes`` against ``make flat-timing``
   * - D7
     - The plan put the multipliers beside the SRAM strip and the root gate
       at the partition's clock pin; the placer puts them 100 to 260 um
       south of the strip and in the middle of the registers.
     - minor
     - The specification states where they stand and why, with the drop
       and clock figures there.
     - ``make ir-hotspots`` (multiplier band, partition clock root)
   * - D8
     - The README's table of targets left out the partition utilization,
       a target of the requirements, and the clock trees as built.
     - minor
     - Rows for the utilization, the clock-path slew, the worst share of a
       limit and the trees' figures.
     - ``scripts/check_floorplan.py``, ``make slew-check``
   * - E1
     - The top's clock nets were routed like signals, partly on Metal2 and
       Metal3, while the tree stage estimated every clock wire as Metal4:
       extraction read the long clock nets 1.3 to 1.8 times slower, so the
       tree met neither the slew limit nor the partition pins' lead.
     - serious
     - Clock nets reaching over 100 um take a rule of twice the width on
       Metal3 to Metal5 and twice the spacing on Metal4, clock nets keep to
       Metal3 to Metal5, at both levels, and the tree stage estimates clock
       wires with values fitted to extraction of those nets. On the
       release build: partition within 3.6% in arrival and 9.7% in delay;
       top within 4.7% in arrival but 25.9% in delay. The partition takes
       a resistance for each direction, since its vertical runs on Metal4
       add two via levels at each turn, and the top the resistance of its
       long trunk nets (commit 912ac23): the build of commit 912ac23 reads
       the partition within 2.1% in arrival, 5.7% in delay and 9.8% in
       slew, and its top, on its routed database before the ECO, within
       11.1%, 14.0% and 28.2% (the build of commit 29a938f: 2.1%, 6.9%,
       12.1% and 17.2%, 19.0%, 36.9%). Open: the aim of about 5%, and the
       top of that build, which stopped in its ECO stage on a global-route
       overflow in the hold repair (the ECO's incremental session allows
       congestion from commit e8a9b4a, not yet run to the end).
     - ``make clock-estimate`` (estimate against extraction of the 20
       longest clock nets of each level), the global-route stage's
       congestion report
   * - E2
     - Built to the 0.25 ns clock-path limit on its estimate, the tree left
       10 to 23 of the top's clock pins over it after extraction.
     - serious
     - Every clock net is built to 0.225 ns at slow on the fitted estimate:
       drivers sized up, sg13g2_buf_16 drivers copied beside the farther
       half of their loads, the builder's root buffers split. Release
       build: worst clock pin 0.191 ns (partition) and 0.203 ns (top,
       before its ECO) at slow.
     - ``make slew-check`` at every corner in both modes, the tree stage's
       summary
   * - E3
     - The partition pins' lead was landed at slow only, and it scales to
       fast unlike the partition's insertion, so the fast corner ended up
       to 0.094 ns off.
     - serious
     - The abstract stage measures the insertion at slow and at fast, the
       tree stage builds the lead to both from the partition's figures,
       and the ECO's trim takes the drive with the smallest of the larger
       errors of the two corners (see G6). The build of commit 2fd6a15
       puts the partitions' registers 0.019 to 0.026 ns late at slow and
       0.018 to 0.032 ns early at fast, inside 0.05 ns at both.
     - ``make flat-timing`` (clock arrival items at both corners), the
       top's tree and ECO summaries
   * - E4
     - The ECO listed drivers over 90% of a limit on its own extraction,
       but the reroutes after it moved a data pin to 0.968 of its limit.
     - minor
     - The tree, global-route and ECO repairs keep 25% of every slew and
       load limit in hand; the finish stage's resizing stays as the last
       guard. Partition 0.816 on the release build; the top's final
       layout was not reached.
     - ``make slew-check`` (``load_margin``)
   * - E5
     - ``u_seq``'s registers spread over 0.28 to 0.32 ns on the gated tree,
       from 0.18 ns in release 1.1: the builder hangs leaf buffers up to
       about 880 um from their level-6 buffer, and those long nets make the
       far leaves' registers late.
     - minor
     - Open: the spread per unit is in the integration notes (0.252 ns
       for ``u_seq`` on the release build's routed top); a far-load reach
       of 450 um spread the registers further. The top's ECO aims its
       setup repair 0.25 ns past zero.
     - ``make slew-check`` (tree table by unit), sign-off setup
   * - E6
     - A release needs every step of ``make signoff`` to pass, and release
       1.2 failed two of the project's own checks.
     - serious
     - Release 1.3's clean builds are in the run records. Open: neither
       reached the end of the top's ECO, and the partition's sign-off
       fails on the clock rule's spacing (E10), so there is no
       ``--release`` run.
     - ``make signoff``, ``signoff run ... --release``
   * - E7
     - The ECO's detailed route reroutes parts of neighbouring nets, and
       left nine of the partition's clock-rule nets in pieces that
       extraction did not join; sign-off's parasitics check failed them.
     - serious
     - The finish stage routes again every net that the ECO's extraction
       leaves open, checks each reroute by an extraction in a session of
       its own, and fails if the final extraction leaves any net open. The
       cause was the rule's wires in a later session (E10).
     - ``scripts/spef_opens.py`` in the finish stage, sign-off
       ``parasitics``
   * - E8
     - The Liberty views' fanout limit of 8 counts antenna diodes as loads,
       so the top's ECO buffered 286 nets that only their diodes took over
       it (489 buffers, 1,354 nets rerouted) and crowded the south strip
       beside the gated root, where its detailed route kept 78 markers.
     - serious
     - The ECO holds every net that only its diodes take over the limit
       out of its slew, load and fanout repair, as sign-off counts fanout
       without them: 128 cells and 204 nets change on the same routed top.
     - the ECO stage's summary, sign-off ``electrical`` (fanout)
   * - E9
     - The router's guide-tile pass after its five search-and-repair passes
       ran on one thread for over an hour on the ECO's 78 markers.
     - serious
     - The ECO and finish stages stop a route after pass 5, route the
       marked nets again once, and only then run the full schedule.
     - the ECO and finish stages' logs (``route:`` lines)
   * - E10
     - After the ECO and finish stages reroute in sessions of their own,
       wires sit 0.12 um from the clock rule's 0.40 um wires on the next
       Metal3 or Metal5 track (partition: M3.b 12, M3.e 9, M5.b 1, M5.e 1),
       where the same partition after its route stage passes.
     - serious
     - The router of a later session misreads the rule's wires, so the
       ECO and finish stages route every net of the rule again with the
       nets that they change. On the 1e60b39 build's routed partition its
       ECO and finish then left no marker or open net, and sign-off's
       routing and drc passed. The top's ECO then left 2 markers (signal
       shorts beside the gated root) instead of 6; a clean build is open.
     - sign-off ``routing`` and ``drc`` of each level, the finish stage's
       open-net check
   * - E11
     - The top's ECO of the 1e60b39 build read a fast hold miss of 0.063 ns
       on its own extraction after a clean hold repair: its detailed route
       had left clock nets of the rule in pieces (26 open in extraction),
       so the timer read launch branches short and capture branches slow.
       With the rule's nets routed again in the ECO's session (E10) the
       same ECO ended at +0.008 ns, against +0.05 ns for the release.
     - serious
     - E10's fix, and the top's ECO repairs hold to 0.1 ns past zero
       (``ECO_HOLD_MARGIN_NS``), so that its reroutes leave 0.05 ns.
     - the ECO stage's summary, sign-off ``timing`` at fast
   * - E12
     - Two shorts beside the south macros' top edge stayed through every
       pass of the full schedule after the top's ECO, in its antenna round
       too, since the router reroutes only the nets in a marker and the
       nets around it stay.
     - serious
     - When markers remain after the full schedule, every signal net
       whose guide or pin lies within 10 um of one loses its wires and the
       full schedule runs once more; on that ECO's result this rerouted
       131 nets and left no marker.
     - the ECO and finish stages' logs (``route: clearing round``), sign-off
       ``routing``
   * - E13
     - The tree stage aimed the partition pins' lead 0.015 and 0.009 ns
       above the insertion for extraction, figures that compared the
       estimate with leads after the ECO had changed the trim buffers;
       extraction with the tree's own trims read the lead 0.058 and 0.040
       ns shorter.
     - minor
     - The allowance is 0.058 ns at slow and 0.040 ns at fast (superseded
       by E14).
     - the tree stage's log (lead against its goals), the ECO's trim lines,
       ``make flat-timing``
   * - E14
     - The allowance of E13 was read on one build's tree. On the clean
       build of commit 537e9d7 extraction shortened the lead by only 0.017
       ns at slow and 0.004 ns at fast, so every partition pin led the
       top's registers by 0.056 to 0.069 ns over the partition's insertion
       at slow and 0.085 to 0.096 ns at fast on the ECO's parasitics; no
       drive of the trim buffer came nearer. The tree had also missed its
       fast goal by 0.053 ns with nine sg13g2_buf_16 at a pin branch
       repeated every 900 um.
     - serious
     - The allowance is 0.017 ns at slow and 0.004 ns at fast, and the
       pins' branch is repeated every 1050 um, where the tree stage on the
       same placed top built the lead 0.003 and 0.044 ns over its goals
       (0.032 ns short and 0.048 ns over at 900 um); from 1100 um the slew
       goal's copies break the branch.
     - the tree stage's log, the ECO's lead lines on sign-off's
       parasitics, ``make flat-timing`` (build of commit 9697919: 0.028 to
       0.044 ns at slow, 0.053 to 0.061 ns at fast, open after three
       attempts)
   * - E15
     - The top's ECO routes its changed nets and the clock rule's nets
       again around wires that stay. In the 537e9d7 build and in a trial
       of commit 2e092ca's tree its first round came to 67 and 70
       violations, and the router's guides-tiles pass then ran on one
       thread for hours without completing; ended one pass earlier, the
       full schedule kept 176 markers, 166 of them in the strip above the
       top edges of ``u_seq.u_ucode`` and ``u_mover.u_stage_lo`` (x 4,200
       to 5,600 um, y 200 to 350 um), most on clock nets.
     - serious
     - The top's ECO and finish stages take the wires off every signal net
       and route them all in one session on their own global route's
       guides, with the route stage's full schedule (``REROUTE_ALL``). On
       the clean build of commit 9697919 the ECO's route of 15,102 nets
       ended with no marker and no antenna net.
     - the ECO stage's log (violations by pass, ``route:`` lines), sign-off
       ``routing`` and ``drc`` of the top (build of commit 9697919: pass)
   * - E16
     - On the build of commit 9697919 the wrap's wire from ``u_part0`` to
       ``u_part3`` took 1.843 ns against its 1.8 ns share at slow (release
       1.2: 1.596 to 1.683 ns), with the whole path in one cycle at
       +1.448 ns.
     - minor
     - open: flat timing of the same build's route-stage layout read the
       other direction at 1.812 ns, so the slower wire predates the ECO's
       reroute; not traced further; the whole wrap path meets its cycle
       with room.
     - ``make flat-timing`` (``wrap_segments``), ``make wrap-layers``
   * - E17
     - The ECO's full route spends most of its time in guides-tiles passes
       on one thread (43, 47 and 16 min on the build of commit 9697919,
       2 h 41 min for the stage against the route stage's 39 min). Its hold
       repair put 169 delay cells on the routed top, 122 of the ECO's 204
       changed cells in the strip above the south macros and eleven within
       80 um of one another beside the control port's crossing registers,
       where a repeat of that ECO with a marker report after each pass
       found most of its markers after pass 7; without the flow's SRAM hold uncertainty
       the repair added 126, and in a trial the same passes took under a
       minute each.
     - minor
     - open: release 1.3 keeps the flow of its build; a change needs a clean
       build of its own.
     - the ECO stage's log (pass times), ``detailed_route
       -drc_report_iter_step`` in a trial
   * - E18
     - Scan stitching can add a scan-input load to a register output that
       the placement's repair left at the fanout limit of 8, and
       ``repair_design`` at the later stages reports the net without
       buffering it; the partition of commit 21caa26's build kept
       ``mul_b_select[0]_reg/Q`` at 9 loads, which sign-off's electrical
       check failed.
     - minor
     - The finish stage gives each driver over the limit a buffer beside the
       loads with the most setup slack (commit e3bac90).
     - the finish stage's log (``drives 9 loads``), sign-off
       ``electrical`` (build of commit 92320db: pass)
   * - G1
     - A core access raised just before a core reset completes its
       handshake after the reset has taken effect. With the write presented
       after ``clk`` edge 0 and ``rst_n`` falling before edge 1 (reset at
       edge 2) or before edge 2 (reset at edge 3), ``awready`` and ``wready``
       rise at edge 2 and the write is taken at edge 4 and answered SLVERR.
     - serious
     - The core's reset synchronizer gives the control port an early reset
       from its two flip-flops and delays the reset of the core logic by
       three more ``clk`` registers (``CORE_RESET_HOLD``), and the port
       raises the ready of a core access only while both are released. In
       both cases the port sees the reset at edge 2 or 3 and the core logic
       is reset at edge 5 or 6, so the write taken at edge 4 completes its
       handshake first and is answered SLVERR, with any effect cleared by
       the reset (commit 872658b).
     - run ``reset_window`` (``rst_n`` falling between edges 0 and 1 and
       between edges 1 and 2, with a write of 0x5 to ``IRQ_EN`` held from
       edge 0; checks that no core access completes its handshake while the
       core is in reset; fails on the RTL before the mend)
   * - G2
     - ``STATUS`` read at the ``clk`` edge just after BIST ended showed
       neither BIST_BUSY nor IDLE (0x0000_0000, or 0x0000_0040 after an
       injected run), because IDLE came from a register one cycle behind
       BIST_BUSY.
     - minor
     - IDLE is formed from the registers that drive RUNNING, MOVER_BUSY and
       BIST_BUSY in the same word (commit 21caa26).
     - run ``bist`` (every ``STATUS`` word through six BIST runs, each read
       sequence one ``clk`` cycle later than the last; fails on the RTL
       before the fix)
   * - G3
     - At ``LANES`` = 8 the 3x3 filter takes 2,311 cycles a window instead
       of 2,286 (3.523 pixels per cycle against 32/9), because the mover
       issues one fill beat in each cycle without a lane write and one
       drain beat in each cycle without a lane read, and 8 beats a row need
       2,048 fills and 2,032 drains against 2,032 and 2,030 such cycles.
     - serious
     - At ``LANES`` = 8 the mover issues an odd beat and the beat after it,
       which lie in different partitions, in one free slot, for the fill
       and for the drain, and its output queue holds 16 beats, since a
       queue of 8 credits allows only 8 beats in 9 cycles (commit 2f3c665).
       ``LANES`` = 4 and 6 synthesize to the same netlist as before.
     - ``make lanes8-throughput`` (``LANES`` = 8 and 6, every window after
       the first at 2,286 cycles, results against the model)
   * - G4
     - The coverage exclusions ``default: begin`` of ``pea_ctrl`` and
       ``if (!start) begin`` of ``pea_mbist`` also matched reachable,
       specified lines (SLVERR for unmapped addresses, the command kind of a
       ``UCODE_HI`` write, the return from FINISH to IDLE), so a bench that
       stopped reaching them would still have met the coverage bar.
     - minor
     - The state defaults of ``pea_ctrl`` are single-line items that the
       exclusion names, and FINISH tests ``start`` with the return in its
       else arm, so each exclusion matches one point (commit 21caa26).
     - sign-off ``coverage`` at both levels (items ``exclude/...``)
   * - G5
     - The placer's density does not see the tracks that a TopMetal1 strap's
       via stacks take, and after global route's repair one tile of a
       lane's register-file read muxes under a strap was 12 vertical tracks
       deep against 11 (partition of commit 59f474b).
     - minor
     - The partition is placed for routability as well as timing
       (``PLACE_ROUTABILITY``, commit 4713f5e).
     - the partition's global-route stage (0 congested tiles on the build
       of commit 2fd6a15)
   * - G6
     - The top's tree stage stopped lengthening the registers' branch as
       soon as one corner was within reach of its goal, which left the
       partition pins' lead 0.105 ns short at slow; with no delay cell at
       the port, the clock port's own net ran 830 um to the feed's first
       repeater at 0.267 ns of slew at slow on the estimate.
     - serious
     - The registers' feed starts at a buffer beside the port, and the
       cells on either path are those that leave the smaller of the larger
       errors of the two corners (commit 2fd6a15).
     - ``make flat-timing`` and ``make slew-check`` (build of commit
       2fd6a15: offsets +0.019 to +0.026 ns at slow and -0.018 to -0.032
       ns at fast; worst top clock pin 0.212 ns at slow)
   * - G7
     - The tree builder can hang a register on a branch net of its tree,
       hundreds of um from the branch's buffer: on the top of commit
       2fd6a15, ``u_ctrl.cmd_ucode_low[26]_reg`` sits 548 um from its
       ``lite_clk`` branch buffer and reads 158.61 ps at typical against
       sign-off's 150 ps register clock-pin limit. The tree stage's
       far-load step reaches only loads over 900 um, and the finish stage
       buffers a register clock pin only over 0.225 ns at slow.
     - serious
     - The ECO stage buffers every register clock pin more than 200 um
       from its net's driver (``REGISTER_CLOCK_REACH_UM``), ahead of its
       reroute (commit 2324f2c; 59 pins on the top of that build); the
       finish stage buffers any such pin left over 0.150 ns at slow.
     - sign-off ``clocks`` of the top (``slew/func/typ_1p20V_25C``): at
       most 59.97 ps at typical on the build of commit 2324f2c
   * - G8
     - The global-route stage gave diodes to the partitions' pins but not
       to the SRAMs'. An SRAM's own Metal2 takes up to 41% of the antenna
       limit (``A_ADDR``), and neither sign-off's antenna check nor the
       kit's deck counts it against a diode that only a higher metal
       joins. On the partition of commit 807e086, two gates of
       ``g_pair[0]``'s SRAM on ``A_ADDR[7]`` read 247.9 on Metal3 against
       200.
     - serious
     - Every SRAM input, and every gate that an SRAM drives, gets a diode
       before global routing (commit 877577b). The strict antenna check
       runs the kit's deck with a diode counted only from the metal that
       joins it, on each level's GDS in ``make signoff``.
     - ``make pea_part-antenna-strict`` and ``make pea_top-antenna-strict``
       (0 gates over a limit at both levels of the build of commit
       2324f2c), and ``make antenna-strict-bad``
   * - G9
     - The bench always offered a write's address and data together and
       never looked at the gated core clock at the ports, so a port that
       takes a write on either valid, and a hold counter that never
       returns to zero (the partitions' clocks then never stop), passed
       every run.
     - minor
     - A port monitor holds the write readies to a write with both
       channels offered, run ``regs`` ends with 12 writes whose address and
       data come up to 3 cycles apart, and run ``idle`` checks that
       ``s_axis_pix_tready`` stays low while the block is idle and that a
       beat offered then is taken at the third ``clk`` edge after
       ``s_axis_pix_tvalid`` rises (commit 3ab625e).
     - runs ``regs`` and ``idle``, which fail on copies of the RTL with
       either fault
   * - G10
     - The top's tree reaches the partitions' clock pins too early for the
       ECO's trim buffer to mend: on the build of commit 2324f2c the tree
       stage built the lead 0.034 ns long at slow and 0.058 ns at fast on
       its estimate, with no cell left on the pins' branch to take out,
       and extraction read 1.271 to 1.307 ns at slow against the
       partition's insertion of 1.205 ns. The trim buffer reaches about
       0.03 ns.
     - serious
     - The finish stage lands each pin's lead on the ECO's extraction at
       slow and fast: each master of the trim with no cell or with one
       clock cell between the trim and the pin's driver, the choice with
       the smallest of the larger errors of the two corners (commit
       3c2e181). A cell only lengthens the lead, so a lead left short
       keeps what the trim gives it. The lead and the insertion scale
       unlike each other from slow to fast, so a residue of about 0.03 ns
       stays at one corner.
     - ``make flat-timing`` (clock arrival items), which fails on the
       build of commit 2324f2c (partitions' registers 0.058 to 0.102 ns
       early) and passes on the build of commit 29a938f (+0.011 to +0.040
       ns at slow, -0.022 to -0.031 ns at fast, with a sg13g2_buf_4 in
       front of each of the four pins' drivers)
   * - G11
     - Each level's make exports its settings, and a level's flow started
       from the other level's make inherits every setting that its own
       files leave unset: the top built through ``make pea_top-...``
       takes the partition's ``FIXED_SOUTH_PORTS`` for its ``clk``,
       ``rst_n`` and ``test_mode`` pins, and a partition built from the
       top's make would take the top's ``REROUTE_ALL``,
       ``CTS_LEAF_REACH_UM`` and ``REGISTER_CLOCK_REACH_UM``.
     - minor
     - Every make of a level that another make starts (the level targets,
       and through them the partition's views and scan database at the
       top) runs without the flow settings that the calling make's files
       exported, and keeps only those of the caller's environment. The
       top's own settings place ``clk``, ``rst_n`` and ``test_mode`` where
       its earlier layouts had them.
     - ``make ci`` steps ``level_settings`` (each level's 143 settings the
       same from its own make, from the default make, from the other
       level's make and, for the partition, from a recipe of the top's
       make; every make starts from a clean environment) and
       ``level_settings_bad``; with the Makefile of commit ec7b2e6 and this
       tree's level files the check fails four items (19 settings of the
       partition differ when the top's make or its recipe starts it, 5 of
       the top's when the default or the partition's make starts it)
   * - G12
     - The finish stage repaired antennas only after its first route. Where
       that route left clock-rule nets open in extraction, their reroute,
       which routes every signal net again at the top, had no antenna round
       after it: on the top of commit 3c2e181 it left two nets over the
       limit on check_antennas (cumulative ratios 200.20 and 237.39 against
       200), which sign-off's antenna check reads.
     - serious
     - The antenna rounds follow every route of the finish stage, the open
       nets' reroute included (commit ec7b2e6).
     - sign-off ``antenna`` of the top and the finish stage's summary;
       on the build of commit 29a938f the reroute for 24 open clock-rule
       nets left 2 antenna nets, the round after it put in 3 diodes and
       left 0, and the top's sign-off ``antenna`` and ``make
       pea_top-antenna-strict`` pass (the summary line's "antenna nets
       before" counts only the first route's)
   * - G13
     - The top's constraints gave the partitions' clock pins their own
       setup uncertainty (0.335 ns) with ``-setup`` alone. An uncertainty
       set on a pin replaces the clock's at that pin for setup and hold
       alike, so every hold check at a partition input, in the top's flow
       and in its sign-off through the partitions' views, had no hold
       uncertainty instead of 0.05 ns. In sta on a two-register case, a
       ``-setup``-only uncertainty on the capturing clock pin lowered the
       hold requirement by the clock's 0.05 ns.
     - serious
     - The top's constraints give those pins ``-setup`` 0.335 ns and
       ``-hold`` 0.05 ns, the clocks' hold figure (commit 1da8005).
       The top has not been signed off with them (run record "The
       partitions' clock pins' hold uncertainty").
     - top sign-off ``timing``, not yet run with the mend; on the top's
       global-route database built with it, the worst hold at a partition
       input reads +0.258 ns at fast and +0.878 ns at slow with the
       0.05 ns counted
   * - G14
     - The flow's hold margin at the SRAMs puts 0.3 ns of hold uncertainty
       on the SRAMs' clock pins with ``-hold`` alone, from the tree stage
       on (tree, global-route and ECO stages of both levels). At those pins
       it replaces the clock's 0.255 ns of setup uncertainty as well, so
       the flow's setup repair times every path into an SRAM 0.255 ns
       better than the constraints do. Sign-off reads the constraints, in
       which those pins keep both figures.
     - minor
     - open: the flow of this build keeps it; a mend changes the layout
       of both levels and needs a clean build of its own.
     - sign-off ``timing`` of both levels, which times the SRAMs' inputs
       with the constraints' uncertainty
   * - M1
     - The lane op register is loaded six edges after the program counter,
       exactly the six cycles allowed.
     - minor
     - None needed. No stage may be added to the path.
     - assertions in ``pea_seq``, ``pea_top`` and ``pea_part``, every bench
       run
   * - M2
     - SRAM read data arrives 6.42 to 6.86 ns after the clock at slow, and
       hold of 0.5 to 1.4 ns applies to address, data and mask pins, so 56 to
       88 pins of every SRAM need delay cells.
     - minor
     - Read data goes straight into a capture register at the pins. The
       delay cells are counted in the cell budget.
     - sign-off setup and hold at slow and fast (pending)
   * - M3
     - A staging-queue write could meet a read of the same word.
     - minor
     - ``s_axis_pix_tready`` is loaded from the staging count before the
       cycle's accept, which keeps one word spare.
     - runs ``workload``, ``backpressure``, ``slow``
   * - M4
     - Drain data returns about eight cycles after scheduling.
     - minor
     - An 8-beat output queue, and a drain read is issued only when the
       queue has room for every beat in flight.
     - run ``backpressure``
   * - M5
     - Random 9-term sums overflow the accumulator in about 4.5% of outputs,
       so model and design must agree on overflow.
     - minor
     - The accumulator wraps modulo 2^32. Only the write-back saturates.
     - run ``workload``, formula check of the reference model
   * - M6
     - A microcode write while the sequencer runs.
     - minor
     - Answered with SLVERR, nothing changes.
     - run ``regs``
   * - M7
     - After a core reset in mid-frame the mover would drop input beats up
       to and including the next ``tlast``.
     - minor
     - Settled differently. The first beat after a core reset starts a frame
       and the source restarts at a frame boundary, because the mover cannot
       tell a reset in mid-frame from power-up and would drop the whole
       first frame.
     - run ``reset_core``
   * - M8
     - Metal1 and Metal5 both run horizontally, so more Metal5 straps do not
       feed the multiplier band.
     - minor
     - A denser TopMetal1 pitch and more via stacks over the band.
     - static IR drop of each partition instance (pending)
   * - M9
     - sg13g2_slgcp_1 drives only about 0.3 pF.
     - minor
     - Each root gate stands beside its register tree's root buffer and
       drives it directly, and a buffer beside the gate drives the SRAMs'
       tree. The tree spreads the buffers below them.
     - clock slew check at every corner (pending)
   * - M10
     - The SRAM strip fixes the partition width. At eight lanes per
       partition the row is about 11 mm and the mover needs every free slot.
     - minor
     - None at six lanes. Another ``LANES`` value must re-derive the
       floorplan and the mover's slot budget.
     - cell counts at first synthesis (run records)
   * - M11
     - In shift mode both clock ports carry the tester clock on separate
       pins.
     - minor
     - Chains stay within one clock (chain 19 for ``lite_clk``), and the
       shift constraints state the skew they assume.
     - scan shift simulation of every chain, timing in ``shift`` at
       sign-off (pending)
   * - M12
     - A drain read could overwrite the pair's read-capture register between
       a lane read and its use.
     - minor
     - The load travels with its read and takes the captured word in the
       next cycle. Drain reads use only read slots that the lanes leave free.
     - run ``workload``
