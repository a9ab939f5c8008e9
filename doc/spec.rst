Luoyang-PEA specification
=========================

Luoyang-PEA is one row of 24 SIMD pixel lanes for a smart-camera vision
processor, built on IHP SG13G2 for a 117.5 MHz core clock. A sequencer at the
top fetches 64-bit VLIW microcode and broadcasts one lane operation per cycle to
every lane. A mover streams image columns from a 64-bit AXI4-Stream input into
the lanes' memories and streams results back out on a second AXI4-Stream port.
A 32-bit AXI4-Lite port loads microcode, starts and stops the sequencer, runs
memory BIST and reports status. The block runs a 3x3 filter at 24 output pixels
every 9 cycles while the mover keeps up with both streams.

This document is the plan of record. What is seen at the ports and registers,
with the outcome of every collision, is in the Luoyang-PEA interface guide.
The Integration notes cover the hand-off views, the supply taps and the
partition row.

Structure
---------

The design has two levels. The partition ``pea_part`` holds ``LANES`` lanes
(6) and ``LANES/2`` pair memories, and is hardened once and placed four times.
It has no instance ID and no parameter override, so everything that differs
between the four copies is decoded at the top. The top ``pea_top`` holds the
sequencer, the mover, the control port, one broadcast stage per partition,
the microcode memory and the two staging memories.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Contents
   * - lane
     - ``pea_lane``
     - pea_part
     - op register, register file of 8 x 16 bits, 16x16 multiplier, 32-bit
       accumulator, saturating 16-bit ALU, result register, write-back narrowing
   * - pair memory
     - ``pea_pair_mem``
     - pea_part
     - wrapper ``pea_sram_2p`` of RM_IHPSG13_2P_512x32_c2_bm_bist, command
       registers, read capture register, load and drain steering
   * - partition shell
     - ``pea_part``
     - pea_part
     - ingress registers, drain output register, shift port wiring, BIST engine,
       root clock gate, reset synchronizer
   * - sequencer
     - ``pea_seq``
     - pea_top
     - microcode memory (``pea_sram_1p``), fetch, three hardware loops, four
       address generators, decode, half control, issue register
   * - mover
     - ``pea_mover``
     - pea_top
     - input stream, staging queue on two ``pea_sram_2p``, fill engine, drain
       engine, output queue, result stream, port scheduler for free slots
   * - control port
     - ``pea_ctrl``
     - pea_top
     - AXI4-Lite slave on lite_clk, command toggles, core control registers,
       events, interrupt, idle and clock-enable control
   * - broadcast stage
     - ``pea_bcast``
     - pea_top
     - one register stage per partition, placed at that partition's south pins
   * - BIST engine
     - ``pea_mbist``
     - both
     - March C- engine on the SRAMs' BIST ports
   * - wrappers
     - ``pea_cg``, ``pea_rst_sync``, ``pea_sram_1p``, ``pea_sram_2p``
     - both
     - clock gate (sg13g2_slgcp_1), reset synchronizer, SRAM macros

With six lanes per partition the block has 24 lanes, 12 pair memories and 15
SRAMs. ``LANES`` may be 4, 6 or 8. Throughput scales with 4 x ``LANES``.

Size
~~~~

The plan's figure of about 81,000 cells as placed (17,000 per partition and
13,000 at the top) was an estimate made before the first synthesis. With
``LANES`` = 6 the placed databases hold 105,116 cells: 23,090 in each
partition and 12,756 at the top. ``make cell-count`` sorts the cells of both
levels by class, from their masters and from the names that each tool of the
flow gives the cells that it adds.

.. list-table:: Cells as placed (6_place.odb)
   :header-rows: 1

   * - Class
     - pea_part
     - pea_top
     - Block (4 x pea_part + pea_top)
   * - scan flip-flops
     - 2,623
     - 3,026
     - 13,518
   * - logic from synthesis
     - 17,097
     - 5,793
     - 74,181
   * - buffers of fanout, slew and port repair
     - 3,367
     - 3,934
     - 17,402
   * - clock gates and tie cells
     - 3
     - 3
     - 15
   * - placed cells
     - 23,090
     - 12,756
     - 105,116

Synthesis alone gives 87,699 cells, 8% over the estimate, because the lanes'
arithmetic is mapped for delay to meet the clock. Placement adds 17,402
buffers, about 3,400 in each partition and 3,900 at the top, because the
library's fanout limit of 8, which the sign-off command's electrical check
applies, splits every wider net. The clock tree, hold repair, antenna
diodes and the wrap's repeaters then add 12,662 cells, so the
finished databases hold 117,778 cells (25,250 in each partition and 16,778 at the top, in ``make signoff`` on commit e294796). Neither
the design nor the count is padded or cut to meet the estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C
   * - ``lite_clk``
     - AXI4-Lite clock
     - 17.02 ns, divided by two from ``clk`` outside the block; its rising
       edges coincide with every second rising edge of ``clk``
   * - ``rst_n``
     - core reset, active low
     - at least 8 ``clk`` cycles
   * - ``lite_rst_n``
     - AXI4-Lite reset, active low
     - at least 4 ``lite_clk`` cycles

The two clocks are related, so the crossings between them carry no
synchronizer and are timed as single-cycle paths on the faster clock. Events
from ``clk`` to ``lite_clk`` are levels held until acknowledged, because a
one-cycle ``clk`` pulse can fall between two ``lite_clk`` edges. Commands from
``lite_clk`` to ``clk`` are toggles that the core detects once, because a
``lite_clk`` level is seen by two ``clk`` edges.

Each reset enters its domain through a ``pea_rst_sync`` of two flip-flops. Both
the assertion and the release of the reset are registered on the domain's own
clock, so a reset changes the domain's registers only at a clock edge and the
paths from them into the other domain stay timed. Every register of the domain
takes the synchronizer's output on its asynchronous reset pin. In test mode
(``test_mode`` = 1) the synchronizer passes its reset port straight through
to both of its outputs, so scan shift never pulses a domain reset.

The core's synchronizer delays its output by three more ``clk`` registers
(``CORE_RESET_HOLD``) and gives the output of its two flip-flops to the
control port as an early reset. The port raises the ready of a core access
only while both the early and the delayed reset are released. It registers
that ready one ``lite_clk`` cycle ahead of the handshake, so it must see the
reset more than one ``lite_clk`` cycle before the core logic acts on it, and
the hold of three ``clk`` cycles gives that. The lite reset has no hold.
Each partition synchronizes the ``rst_n`` port of the top on its own with the
same hold, so a partition leaves reset within one cycle of the top.

Because assertion is registered, a reset needs a running clock. The lite
reset takes effect at the second ``lite_clk`` edge after ``lite_rst_n``
falls. The core reset reaches the control port at the second ``clk`` edge
after ``rst_n`` falls and the core logic at the fifth, and its release
reaches them at the same edges after ``rst_n`` rises. Until then the domain
works normally, so a transfer can still complete. The minimum lengths cover
two synchronizer cycles, the deepest pipeline that the reset must clear (six
stages from the program counter to the lane op register) and the command
handshake between the clocks. The hold delays the core reset but does not
shorten it, so it adds nothing to the minimum.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Not changed
   * - ``rst_n``
     - sequencer (halted), loops, address generators, half state, lane
       registers, ``res``, products and accumulators, mover
       and both queues, events, interrupt, core control registers
       (``IRQ_EN``, ``START_PC``), microcode-valid flag, every command toggle
       and its payload on both sides, BIST engines
     - microcode and pair-memory contents (no longer trusted), control-port
       registers in ``lite_clk``
   * - ``lite_rst_n``
     - AXI4-Lite slave (no access in progress survives), ``UCODE_ADDR``,
       microcode holding registers
     - everything in ``clk``, including command toggles and their payloads

While the core logic is in reset, and for 4 cycles after it leaves reset,
``s_axis_pix_tready`` and ``m_axis_res_tvalid`` are low. Control-port reads
complete and return the reset values of core registers. A write to a core
register, a microcode access and a command are not accepted (``awready``,
``wready`` or ``arready`` stays low) from the early reset until the core has
left reset. An access whose ready rose before the port saw the early reset
completes its handshake before the core logic is reset, so no core access
completes its handshake while the core is in reset. A core access still
waiting for the core when the core logic is reset completes with SLVERR.
While ``lite_rst_n`` is asserted the control port accepts nothing. A lite
reset alone never changes what the core is doing.

There are two modes. In ``func`` the clocks run as above. In ``shift``,
``test_mode`` and ``scan_en`` are 1 and both clock ports carry the 20 MHz scan
clock (50 ns). The partition has ``clk`` only and sees the same two modes.
Every clock gate is sg13g2_slgcp_1 behind ``pea_cg``, with its test enable
driven by ``test_mode | scan_en``.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.

.. list-table:: pea_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``lite_clk``, ``lite_rst_n``
     - in
     - 1
     - control-port clock and reset
   * - ``s_axis_pix_tdata``
     - in
     - 64
     - four pixels, lane ``4b+q`` in bits ``16q+15:16q`` of beat ``b``
   * - ``s_axis_pix_tvalid``, ``s_axis_pix_tlast``
     - in
     - 1
     - ``tlast`` on the last beat of a frame
   * - ``s_axis_pix_tready``
     - out
     - 1
     -
   * - ``m_axis_res_tdata``
     - out
     - 64
     - four result pixels, same layout
   * - ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - out
     - 1
     - ``tlast`` on the last result beat of a frame
   * - ``m_axis_res_tready``
     - in
     - 1
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``lite_clk``; bits 1:0 are ignored
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ``lite_clk``; ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``lite_clk``
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``lite_clk``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``lite_clk``
   * - ``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_rdata``
     - out
     - 2, 2, 32
     - ``lite_clk``
   * - ``irq``
     - out
     - 1
     - level, ``|(EVENTS & IRQ_EN)``, from a ``clk`` register
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - chains 4k to 4k+3 run through partition k, chains 16 to 19 through
       the top (chain 19 holds the ``lite_clk`` registers)

.. list-table:: pea_part ports (``P`` = ``LANES/2`` = 3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     -
   * - ``cg_en``
     - in
     - 1
     - south
     - enable of the root clock gate, from a ``clk`` register at the top
   * - ``bc_lane``
     - in
     - 39
     - south
     - lane operation fields (table below)
   * - ``bc_rd_en``, ``bc_rd_addr``, ``bc_ld_en``, ``bc_ld_reg``
     - in
     - 1, 9, 1, 3
     - south
     - lane read of every pair memory, with the load that travels with it
   * - ``bc_wr_en``, ``bc_wr_addr``, ``bc_sh``
     - in
     - 1, 9, 4
     - south
     - lane write-back of every pair memory and its narrowing shift
   * - ``fill_en``, ``fill_sel``
     - in
     - P, P
     - south
     - per pair: write this cycle, take the high (1) or low (0) word
   * - ``fill_addr``, ``fill_data``
     - in
     - 9, 64
     - south
     - one input beat
   * - ``drain_en``, ``drain_sel``
     - in
     - P, P
     - south
     - per pair: read this cycle, return in the high (1) or low (0) word
   * - ``drain_addr``
     - in
     - 9
     - south
     -
   * - ``drain_data``
     - out
     - 64
     - south
     - words of the pairs read, valid in the fourth cycle after the ingress
       register captured the drain command, zero in words that no pair returns
   * - ``shw_in``, ``shw_out``
     - in, out
     - 32
     - west
     - ``shw_out`` = {res of lane 1, res of lane 0}; ``shw_in`` = {two
       positions west of lane 0, one position west of lane 0}
   * - ``she_in``, ``she_out``
     - in, out
     - 32
     - east
     - ``she_out`` = {res of lane L-2, res of lane L-1}; ``she_in`` = {two
       positions east of lane L-1, one position east of lane L-1}
   * - ``bist_start``
     - in
     - 1
     - south
     - level; the engine runs while it is high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - south
     - held until ``bist_start`` falls
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - four chains

At the top, partition k's ``shw_in`` is partition k-1's ``she_out`` and its
``she_in`` is partition k+1's ``shw_out``, with partition 0 and partition 3
joined around the row end (the wrap).

Microcode
---------

The microcode memory holds 512 words of 64 bits. Bit 63 selects the format. A
work instruction (bit 63 = 0) issues one lane operation and the memory commands
for that cycle. A set-up instruction (bit 63 = 1) changes sequencer state and
issues a lane no-op, so it costs one cycle of the lanes.

.. list-table:: Work instruction
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 62
     - ``sync``
     - swap the lanes' read half (see Halves)
   * - 61
     - ``wsw``
     - swap the lanes' write half
   * - 60:59
     - ``ctl``
     - 0 none, 1 halt, 2 halt if the frame is done, 3 reserved (none)
   * - 58:57
     - ``mop``
     - multiply slot: 0 none, 1 ``mul`` (acc = a x b), 2 ``mac``
       (acc = acc + a x b), 3 reserved (none)
   * - 56:53
     - ``ma``
     - multiplier operand a: 0 to 7 register r0 to r7, 8 ``res``, others 0
   * - 52
     - ``mbs``
     - operand b: 0 the immediate, 1 register ``mb``
   * - 51:49
     - ``mb``
     - register for operand b
   * - 48:33
     - ``imm``
     - 16-bit immediate (signed)
   * - 32:31
     - ``aop``
     - ALU slot: 0 none, 1 ``mov`` (res = A), 2 ``add`` (res = sat(A + B)),
       3 ``sub`` (res = sat(A - B))
   * - 30:27
     - ``aa``
     - ALU operand A: 0 to 7 r0 to r7, 8 ``res``, 9 ``w1``, 10 ``w2``,
       11 ``e1``, 12 ``e2``, 13 the immediate, others 0
   * - 26:24
     - ``ab``
     - ALU operand B, register
   * - 23
     - ``wb``
     - also write the ALU result to register ``rd``
   * - 22:20
     - ``rd``
     - write-back register
   * - 19
     - ``rd_en``
     - read the pair memories at the address of generator ``rd_agu``
   * - 18:17
     - ``rd_agu``
     -
   * - 16
     - ``ld_en``
     - load the lane's word of that read into register ``ld_reg``
   * - 15:13
     - ``ld_reg``
     -
   * - 12
     - ``wr_en``
     - write ``sat(acc >>> sh)`` of every lane to the pair memories at the
       address of generator ``wr_agu``
   * - 11:10
     - ``wr_agu``
     -
   * - 9:6
     - ``sh``
     - arithmetic right shift for the write-back, 0 to 15
   * - 5:0
     -
     - reserved, write 0

.. list-table:: Set-up instruction (bits 62:60 select the kind)
   :header-rows: 1

   * - Kind
     - Fields
     - Effect
   * - 0, loop
     - 59:58 loop (0 to 2), 57:49 start, 48:40 end, 39:28 count
     - arms loop n; count 0 runs forever
   * - 1, generator
     - 59:58 generator (0 to 3), 57:50 base, 49:42 ``stride_x``,
       41:34 ``count_x`` (0 means 256), 33:26 ``stride_y``
     - loads and restarts address generator n
   * - 2, jump
     - 57:49 target
     - continues at the target after two delay slots
   * - 3 to 7
     -
     - no effect

``bc_lane`` carries, from bit 38 down, ``mop``, ``ma``, ``mbs``, ``mb``,
``imm``, ``aop``, ``aa``, ``ab``, ``wb`` and ``rd`` exactly as in the work
instruction (bits 58:20). The read and write fields travel as ``bc_rd_*`` and
``bc_wr_*`` with the generated addresses.

Arithmetic
~~~~~~~~~~

Pixels, coefficients, registers and ``res`` are signed 16-bit values. The
product is the signed 32-bit product. The accumulator wraps modulo 2^32 and is
never saturated. ``sat`` clamps a value to -32768 to 32767. The write-back
value is ``sat(acc >>> sh)`` with an arithmetic shift. ``w1`` and ``w2`` are
the ``res`` of the lanes one and two positions west (lower index), ``e1`` and
``e2`` those one and two positions east, wrapping around the row so that lane
0 and lane 23 are neighbors.

Lane pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An instruction executes in the lanes in the cycle in which the lane op register
holds it (cycle E). Everything else counts from there.

.. list-table::
   :header-rows: 1

   * - Result
     - Written at the end of
     - First usable by the operation in cycle
   * - ``res`` and ALU write-back register
     - E
     - E+1
   * - product
     - E
     - (internal)
   * - accumulator
     - E+1
     - E+2
   * - pair-memory read and its load
     - E+2 (capture at the end of E+1)
     - E+3
   * - pair-memory write-back
     - E+1 (value from the accumulator visible in E)
     - a read executed in E+2 or later

A load and an ALU write-back to the same register in the same cycle leave the
loaded word. ``wb`` writes nothing when ``aop`` is 0, and ``ld_en`` without
``rd_en`` loads nothing. The core reset clears every lane's registers,
``res``, product and accumulator to 0, so a program started after a reset may
read them before it writes them. A read of a word executed in the cycle after its write-back is not
allowed, because both would reach the SRAM on the same edge.

Lanes never stall. When the sequencer waits (at ``sync``) or is halted, it
issues lane no-ops and operations already in flight complete on their own
schedule. A program is therefore valid only if no instruction at or after a
``sync`` reads a register, the accumulator or a pair-memory word expecting an
old value that an instruction before the ``sync`` will still overwrite. With
result latency L, an instruction j at or after a ``sync`` that reads the
destination of an instruction i before it needs j - i >= L. The assembler
rejects programs that break this rule.

Sequencer
---------

The pipeline from the program counter to the lanes has six stages, and the
lane op register is loaded exactly six clock edges after the program counter.
No stage may be added to this path.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - program counter drives the microcode SRAM address
     - top, south centre
   * - 1
     - SRAM read into the instruction register at its pins
     - top
   * - 2
     - decode, loops' effect, address generators, half control, port
       scheduler, issue register
     - top
   * - 3
     - broadcast stage, one copy per partition
     - top, at that partition's south pins
   * - 4
     - ingress register
     - partition, south edge
   * - 5
     - lane op register and pair-memory command registers
     - partition, inside each lane pair

Loops are resolved at fetch. Each of the three loops holds a start, an end and
a count. Whenever the program counter reaches the end of an armed loop, the
sequencer continues at its start until it has done so count - 1 times, then
falls through and reloads the counter, so an inner loop runs again on each
pass of its outer loop without a new set-up. Count 1 runs the body once, count
0 forever. Armed loops must have different end addresses and must nest; the
innermost is found first. A loop set-up at address a is decoded while a+2 is
fetched, so its end address must be at least a+3. A jump executes the next two
words fetched after it, then the target. Where a loop ends at the jump or at
the word after it, those words come from the loop's start (with a loop over 7
to 11, a jump at 10 is followed by 11 and 7, and a jump at 11 by 7 and 8). A
jump decoded while the program counter stands at the end of an armed loop
wins, and that loop's counter is left unchanged. An instruction that reads and
writes through the same generator uses one address for both, and the generator
advances once.

Each address generator produces an 8-bit row address and then advances:
``x = x + stride_x``; after ``count_x`` uses the row base advances by
``stride_y`` and x restarts from it. All arithmetic is modulo 256. The half bit
(address bit 8) is the lanes' read half for ``rd_en`` and their write half for
``wr_en``. A generator set-up takes effect for the next instruction. A core
reset clears every generator field to 0, so each use gives row 0 until a
set-up. START, a halt and a BIST run leave the generators as they are.

``ctl`` = 1 halts after the instruction. ``ctl`` = 2 halts after the
instruction only if a final sync has happened since the start. The two
instructions already fetched behind a halting instruction are discarded, and
armed loops are disarmed. A HALT command stops the sequencer at the next
instruction boundary and disarms the loops. An instruction waiting at a
``sync`` is dropped, not issued. Both ways of halting raise the HALTED event.
With ``ctl`` = 2 on an instruction whose ``sync`` is final, the sequencer
halts, because the ``sync`` acts first.

A START command is accepted only while the sequencer is halted, BIST is idle
and the microcode-valid flag is set; otherwise the REFUSED event is raised. It
clears the frame-done flag and starts fetching at ``START_PC``. The half state
and the mover are not touched by START or by a halt.

Halves
~~~~~~

Address bit 8 selects one of two halves of every pair memory. Each half holds
one window, a column of up to 256 pixels for each lane, with row r of the
window at row r of the half. The sequencer keeps two pointers, the lanes' read
half and the lanes' write half, and the mover works on the idle half, which is
the half that neither points to. Between a ``sync`` and the following ``wsw``
the pointers differ and no half is idle.

Each half carries a row count, a filled flag, a last flag (the window ends its
frame), and a result count with its own last flag.

- A ``sync`` in the normal case waits until the idle half is filled and holds
  no undrained results, then moves the read half to it. The second condition
  matters after a short window, which can fill before the results of the
  window that it replaces have all been drained.
- If the read half's last flag is set, the ``sync`` is final. It waits only
  until the idle half has no undrained results, moves the read half and sets
  the frame-done flag.
- A ``wsw`` moves the write half to the read half. The half that it leaves
  becomes idle. Its result count becomes its row count minus 2 (0 for fewer
  than 3 rows), its result last flag takes its last flag, and its row count,
  filled and last flags clear. The mover then drains its results and refills it.
- A ``sync`` while the pointers differ, and a ``wsw`` while they are equal,
  have no effect.
- Both take effect for the accesses of their own instruction. A ``sync`` and
  a ``wsw`` in one instruction act in that order.

The program writes the result of output row c (c = 1 to H-2 of a window of H
rows) to row c-1 of the write half. A window has 256 rows, except the last of a
frame, which ends at the beat with ``tlast`` and may be shorter. Windows do not
overlap. A window of fewer than 3 rows gives no output and no result
``tlast``.

Port scheduler
~~~~~~~~~~~~~~

Port A of each pair memory is its write port and port B its read port. The
scheduler in the issue stage owns both ports of every pair memory, so no
partition arbitrates. In each issue cycle, a lane read takes the read port and
a lane write takes the write port of every pair memory. Where the lanes leave a
port free, the mover may issue one drain read (two pair memories) and one fill
write (two pair memories). At ``LANES`` = 8 a free slot can also take an odd
beat and the beat after it, which lie in different partitions, as two drain
reads or as two fill writes. The fill pairs them only when the second beat is
prefetched, neither carries ``tlast`` and the second beat's word may be
filled under the first rule below. The rules are these.

- A fill of a word is issued only after the drain read of that word was issued
  in an earlier cycle, or when that row holds no result.
- The drain of a half starts no earlier than two cycles after the ``wsw`` that
  made it idle, and a half that holds no results is never drained.
- After the beat with ``tlast`` has been written into a half, no further fill
  is issued until the ``wsw`` that follows the final ``sync`` makes that half
  idle. The next frame therefore starts in a clean half.
- A half becomes filled one cycle after its last fill is issued, so a lane
  read never meets a fill of the same word on one edge.

Writes reach the SRAM one cycle after reads that were issued with them, because
the write-back value is computed from the accumulator in cycle E. Fills travel
through the same extra stage, so fill and lane writes issued in different
cycles never meet.

Mover
-----

The input stream enters a staging queue built from two 512x32 two-port SRAMs
(low and high words), and the fill engine reads up to four beats ahead of it
into prefetch slots. ``tready`` is loaded from the count before the cycle's
accept, so the memories hold at most 511 beats and a write never meets a read
of the same word. The queue keeps the positions of up to four ``tlast`` beats
instead of a flag per word, and ``tready`` falls while three of them wait in
the memories. The limits seen at the port are given in the interface guide
(section Frames and windows). A row of the image is ``LANES`` beats (6 at 24
lanes). Beat b of a row holds the pixels of lanes 4b to 4b+3, which are the
words of pair memories 2b and 2b+1, so the fill engine writes two pair words
per cycle. The fill engine writes rows 0 to 255 of the idle half in order. The
half is filled at 256 rows or at the beat with ``tlast``. ``tlast`` is
expected on the last beat of a row. If it comes earlier, the cut row still
counts as a row of the window and the rest of it is left unwritten. A frame
whose last window has fewer than 3 rows ends without a result ``tlast``. While
BIST runs ``s_axis_pix_tready`` is low.

The drain engine reads the idle half's result rows 0 to R-1 in the same beat
order and returns each beat six cycles after it issues the read. An output
queue of 8 beats (16 at ``LANES`` = 8, where two beats can return in one
cycle) absorbs the return, and a read is issued only when the queue has room
for every beat in flight. The queue's head moves into a result
register that drives ``m_axis_res_tdata``, ``tvalid`` and ``tlast`` at the
pins, whenever the register is empty or its beat is taken in that cycle.
``m_axis_res_tlast`` is set on the last beat of a half whose result last flag
is set. ``s_axis_pix_tready`` is a register too, loaded with the next cycle's
queue room and core clock enable, so it is high only in cycles that end on an
edge of the mover's gated clock. Every output of the top comes straight from
a register, so that the output budgets hold in flat timing as at the top.

The mover treats the first beat after a core reset as the start of a frame. It
cannot tell a reset in mid-frame from power-up, so the source must restart at a
frame boundary after a core reset.

Control port
------------

The AXI4-Lite slave serves one access at a time, by the rules of the interface
guide (section Transfer rules). Its ready signals are registered, so it
decides at one ``lite_clk`` edge and the handshake completes at the next.
Several command bits in one ``CTRL`` write act in the order HALT, BIST, START,
and a BIST or START behind an accepted command raises REFUSED. HALT while
halted does nothing. Writes to ``ID`` and ``STATUS`` are ignored with OKAY.
Accesses to unmapped addresses get SLVERR, and such reads return 0. ``wstrb``
applies to every writable register; non-strobed bytes keep their value, and in
a command register they count as 0.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - lite
     - 0x5045_4100 + number of lanes (0x5045_4118)
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - command
     - bit 0 START, bit 1 HALT, bit 2 BIST, bit 3 BIST_INJECT (with BIST:
       the engine inverts one expected word, so the run must fail)
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - bit 0 RUNNING, 1 SYNC_WAIT, 2 MOVER_BUSY, 3 IDLE, 4 UCODE_VALID,
       5 BIST_BUSY, 6 BIST_FAIL, 7 FRAME_DONE, 8 CORE_RESET
   * - 0x00C
     - ``EVENTS``
     - R/W1C
     - core
     - bit 0 HALTED, 1 BIST_DONE, 2 REFUSED, 3 FRAME_OUT (a result beat with
       ``tlast`` left the block)
   * - 0x010
     - ``IRQ_EN``
     - RW
     - core
     - bits 3:0, one per event
   * - 0x014
     - ``START_PC``
     - RW
     - core
     - bits 8:0
   * - 0x018
     - ``UCODE_ADDR``
     - RW
     - lite
     - bits 8:0, incremented after a ``UCODE_HI`` access that succeeded
   * - 0x01C
     - ``UCODE_LO``
     - RW
     - lite and core
     - write: holding register for bits 31:0. Read: reads the word at
       ``UCODE_ADDR`` from the core, returns bits 31:0 and keeps bits 63:32
   * - 0x020
     - ``UCODE_HI``
     - RW
     - lite and core
     - write: writes {data, ``UCODE_LO`` holding register} at ``UCODE_ADDR``.
       Read: returns the bits 63:32 kept by the last ``UCODE_LO`` read

A write to ``CTRL``, ``EVENTS``, ``IRQ_EN``, ``START_PC`` or ``UCODE_HI`` and a
read of ``UCODE_LO`` are core accesses. Each sends one command toggle with its
payload to ``clk`` and waits until the core has acknowledged it before it
responds. The toggles, payloads and their core copies are cleared by the core
reset only. A microcode access while the sequencer runs or BIST runs is answered with
SLVERR and changes nothing. A ``UCODE_HI`` write takes bytes that are not
strobed from the ``UCODE_HI`` read holding register. The first microcode write after a core reset or a BIST run
sets UCODE_VALID.

Events are sticky ``clk`` registers. An event that is raised in the same cycle
in which its W1C command arrives stays set. ``irq`` is a ``clk`` register.
STATUS and EVENTS are read directly from their ``clk`` registers, which is safe
because the two clocks are related.

Floorplan
---------

The top is a wide rectangle. The four partitions stand in a row along its
north edge, all in orientation R0, with 30 um channels between them, so the
shift pins of neighbours face each other at equal heights across a channel.
The microcode SRAM sits at the centre of the south edge with a staging SRAM
on each side, all mirrored (MX) so that their pins face north, and every top
port enters on the south edge beside them. A corridor of 240 um between the
partition row and the south strip carries the broadcast stages and the fill
and drain buses. The wrap runs through the south strip, across the south
SRAMs. Every macro at the top keeps a 20 um halo.

Inside a partition the three pair memories form one strip along the north
edge in R0, flush with the core edge, with their pins facing the lanes. Lanes
stand in columns under their pair memory, lane 0 at the west. Broadcast,
mover, BIST, test, clock and reset pins are on the south edge. Shift pins are
on the east and west edges in the southern half, and each ``she_out`` bit is
level with the matching ``shw_in`` bit.

The placer puts each lane's multiplier among its operand and accumulator
logic, 100 to 260 um south of the SRAM strip (y 146 to 304 um, with the strip
from y 404 um), and not in a band against the strip. The band between holds
the read-capture registers and the write paths at the SRAMs' pins. The plan
put the multipliers beside the strip because the cells there have only
Metal5 and TopMetal1 above them for supply, but where they stand the drop
inside the partition at the multipliers is 0.49 mV on VDD and 0.41 mV on VSS
at the virus's power, 4 to 5% of the partition's share of 0.8%, so they are
left where the placer puts them and the grid has no extra straps for them.

The partition's root clock gate stands at the middle of its registers
(x 1057 um, y 197 um), about 430 um from the clock pin on the south edge.
From there the tree reaches every register through four buffers, at a mean
insertion of 1.29 ns at slow with 0.24 ns of skew (counted from the input of
the sg13g2_buf_4 that drives the pin). At the pin it would add that 430 um
to every path of the tree. The drop inside the partition at the gate's
486 clock buffers is 0.58 mV on VDD and 0.51 mV on VSS, 6% of the share.
These figures are from the release 1.2 run (``make ir-hotspots`` and the
slew check's tree table).

The partition's outline is locked in the specification's limits at
2087.04 x 631.26 um (1,317,457 um2 against a limit of 1,317,500 um2), and the
floorplan stage takes it as fixed numbers. It is the outline that 52%
utilization gave at RTL freeze, and the other sizes follow from the SRAMs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition core width
     - three 685.49 um SRAMs side by side with 10 um gaps, snapped to the
       0.48 um site
     - 2076.48 um
   * - partition core height
     - SRAM height 219.77 um plus a 10 um halo, plus 345,291 um2 of cells at
       the floorplan x 1.20 (growth to the end of the flow) / 0.52 / core
       width = 383.74 um, snapped up to 163 rows of 3.78 um
     - 616.14 um
   * - partition die
     - core plus margins of 5.28 um (east and west, on the site) and 7.56 um
       (north and south, on the rows)
     - 2087.04 x 631.26 um
   * - top core width
     - four partitions and three 30 um channels (8438.16 um), snapped up to
       the 0.48 um site
     - 8438.40 um
   * - top core height
     - partition 631.26 um, corridor 240 um and the 219.77 um staging SRAMs
       (1091.03 um), snapped up to 289 rows of 3.78 um
     - 1092.42 um
   * - top die
     - core plus 60 um margins east and west (room for the wrap's pins to
       run south to the wrap's row) and 11.34 um north and south (10 um
       snapped up to the 3.78 um row)
     - 8558.40 x 1115.10 um

Partition utilization is the standard-cell area (fill excluded) over the core
area less the SRAM footprints and their halos. The target is 52% on the final
database, and the floorplan check measures it there. The growth factor of
1.20 is the ratio of the finished partition's cell area to its area at the
floorplan in the run before RTL freeze.

The busiest corridor cut, beside the south centre, carries the shared issue
bus (157 signals), the ``drain_data`` of two partitions (128) and control
(30), which is 315 signals, and the top's own logic round the microcode SRAM
and the mover adds its local nets to that cut. Each broadcast copy stays at
its own partition's pins, because copies pulled to the centre would raise
the cut by 165. Global routing decided the corridor's height:

.. list-table::
   :header-rows: 1

   * - Corridor
     - Top placement density
     - Overflow after global route
   * - 100 um, wrap in the corridor
     - 0.55
     - 129,628
   * - 200 um, wrap in the corridor
     - 0.55
     - about 55, over the south centre
   * - 200 um, wrap in the south strip
     - 0.40
     - 9 (after three iterations), in one column of tiles at x 4690 um
   * - 240 um, wrap in the south strip
     - 0.40
     - 0

The wrap's repeaters stand on a row through the middle of the south SRAMs
(y 107 um), because over the SRAMs only Metal5 is left for signals and no
other net needs it there. The row's repeater columns never fall on a macro or
its halo, so the wrap's run across the three SRAMs, about 2.3 mm, starts and
ends at columns at their halos. A macro run longer than 1.5 mm gets columns
of its own north of the macros' halos, in the corridor: the south SRAMs' run
has one at its middle (x 4247 um, y 291 um), since routed without it the run
went round the SRAMs on Metal3 and Metal2 for 3.1 mm and took 0.88 ns. The
runs on either side are split evenly, each end run counting its vertical run
from the partition pins to the row, so that no other run is longer than
1.5 mm. An 80 um band along the row is kept free of cells except at the
columns, and Metal3 is blocked in it at global routing. Global routing still
leaves the band, so the wrap's layer follows the router.

Timing budgets
~~~~~~~~~~~~~~

The neighbour shift between partitions is split as 0.8 ns from the lane's
clock to the partition pin, 1.8 ns for the wire across the channel, and
4.0 ns from the receiving pin through operand select and the saturating add.
With the capture setup (0.37 ns), the 5% data derate (0.33 ns), clock-path
variation on the unshared branches (0.27 ns) and 0.255 ns of uncertainty the
path takes 7.83 ns of the 8.51 ns period.

Each level is held to its own share. The partition's shift outputs carry an
output delay of 8.51 - 0.8 - 0.255 = 7.455 ns, so the sender has 0.8 ns after
the uncertainty. Its shift inputs carry the input delay that leaves the
receiver exactly 4.0 ns, which is the period less the uncertainty, the
capture setup, the 5% derate on the receiver's 4.0 ns and the 4.0 ns::

  8.51 - 0.255 - 0.37 - 0.20 - 4.0 = 3.685 ns

An earlier input would let the partition's flow spend on the receiving path
the margin that the wire between the levels needs. The shift outputs of the
row's end partitions drive the top's wire to the first wrap repeater, which
stands just south of the partition's corner, up to about 215 um down the
partition's edge. Their load is therefore 60 fF (the wire at about
0.18 fF/um and the corner repeater's input, 21 fF for sg13g2_inv_8)
instead of the 20 fF of the other ports. The wrap runs about 9.4 mm through
the top, including the vertical runs at both ends, with eight inverting
repeaters in each bit (seven sg13g2_inv_16 on the row and one sg13g2_inv_8
at the sending corner, an even count, so that the bit keeps its polarity)
and a double-spacing rule on its nets between them. The repeaters were
sg13g2_buf_16 buffers before: at slow such a buffer took 0.20 to 0.26 ns a
stage even on a 245 um run, most of it in its own two internal stages, and
an inverter does the same work in one. The wrap is built right after placement, so that
every later repair and report of the top times it as it will be routed.
What the wrap requires is its timing in one cycle, in flat timing across both
levels, and its layer is free. As built in release 1.1, about 71% of its
wire lies on Metal3 and 12% on Metal5, and the run from the sending
partition's pin to the receiving one takes 1.59 to 1.61 ns at slow without
the derate, within the 1.8 ns of the split (with sg13g2_buf_16 repeaters it
took 2.0 to 2.2 ns). The run across the south SRAMs is split by a column
in the corridor, so that no run is longer than about 1.5 mm.

Broadcast, fill, drain, BIST and clock-enable ports are registered at both
ends, and each side keeps at least half the period (4.255 ns) for the wire
between the levels.

Both levels' constraints limit transitions at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock path
     - Data path
   * - slow (1.08 V, 125 C)
     - 0.25 ns
     - 1.5 ns
   * - typical (1.2 V, 25 C)
     - 0.25 ns
     - 1.5 ns
   * - fast (1.32 V, -40 C)
     - 0.25 ns
     - 1.5 ns

The clock-path limit follows from the tree's design. Every tree buffer is an
sg13g2_buf_16 (the root gates drive an sg13g2_buf_8 and the tree's root
buffer), and the tree stage builds every clock net to 0.225 ns of slew at
slow on its estimate (``CLOCK_SLEW_GOAL_NS``), so that extraction lands
inside 0.25 ns with room (at slow on the build of release 1.3, 0.191 ns on
the partition's final layout and 0.203 ns on the top's routed layout ahead
of its ECO). At slow, 0.25 ns is 3%
of the 8.51 ns period. The limit is the same at every corner, because the
tree's longest nets take their slew from their wires more than from their
cells: on them the typical and fast slews came out 0.86 and 0.78 of the
slow ones, so slow binds. Sign-off holds the registers' clock pins to
150 ps at typical as well.

The data-path limit is the same at every corner, because the cells' tables
reach 2.507 ns of input transition at every corner and 1.5 ns keeps each
input well inside them (60% of the range). At slow it is 18% of the period.
SRAM inputs keep their own tighter limits (0.595 ns on address, data and
control).

The timer does not apply the clock-path limit to the tree's pins, and holds
them to the data limit instead, so sign-off's electrical check does not judge
it. ``make slew-check`` reads the slew at every pin of the clock trees
(buffers, gates, and register, SRAM and partition clock pins) on the final
layout of each level, in both modes at every corner, against the limit of
that corner, and fails where one is over. It also fails where a data pin's
slew or any pin's load is over 90% of its limit (``LIMIT_FRACTION``), the
margin that the flow's repairs keep for later reroutes. The Liberty views'
fanout limit of 8 counts antenna diodes as loads and sign-off does not, so
the ECO stage holds every net that only its diodes take over 8 out of its
slew, load and fanout repair.

Each partition's insertion delay in place, from its clock pin to the mean of
its registers, is 1.2 +/- 0.1 ns at slow (1.199 ns in flat timing of
release 1.2), and the top's tree reaches each
partition's clock pin that much earlier than its own registers, within
0.05 ns at slow and at fast. The top drives every partition clock pin from a
sg13g2_buf_4 placed 20 um south of it, the driver that the partition's
constraints give its clock port, so the partition's own run sees the pin as
it is in place. Its sign-off reports an insertion delay of about 1.35 ns,
because that figure counts from the driver's input and includes the
sg13g2_buf_4 (about 0.12 ns). The partition's timing views are written
without a driving cell, so their clock arcs start at the pin.

The clock trees are built by OpenROAD's tree builder. The builder's own
delay buffers are taken out, and its branches are balanced on measured
arrivals with sg13g2_buf_16 buffers at their roots. The last buffer of a
branch takes the drive strength (sg13g2_buf_1 to sg13g2_buf_16) whose
arrival comes nearest the goal, because one sg13g2_buf_16 moves it by about
0.1 ns. At the top, the ungated registers' branch is lengthened to the gated
registers' mean arrival, and lite_clk's port to clk's registers.

Every clock net of either level whose farthest load lies more than 100 um
from its driver (``CLOCK_RULE_UM``) takes the clock rule ``clock_wide``:
twice the width on Metal3, Metal4 and Metal5 and twice the spacing on
Metal4, and global routing keeps every clock net to Metal3 to Metal5. Metal4
carries the rule's vertical runs and has the tracks for the wider spacing
(the top uses about 3% of them); on Metal3 and Metal5 the wider spacing
overflowed the corridor's and the lanes' busiest tiles. Metal5 stays the
wrap's layer along its row, and the clock crosses and follows the wrap's
raised run on Metal3 and Metal4: bound to Metal4 and Metal5, the clock nets
beside the gated tree's root could not pass it. Leaf nets within 100 um of
their buffer keep the default rule. The tree stage estimates clock wires
with the values that they get (``CLOCK_WIRE_RC``, horizontal, then
vertical): the capacitance of the rule's Metal5 and Metal4 runs fitted to
sign-off's slow extraction of the rule's nets (scripts/rc_fit.py), and a
resistance that carries the via stacks on each path as well as the wire.
The partition takes one resistance for each direction, 1.016 ohm/um across
and 2.163 ohm/um up and down: the fit of the path from each rule net's
driver to its farthest load against the path's horizontal and vertical
extent (scripts/rc_fit.py), since a vertical run takes Metal4 between the
horizontal runs on Metal3 and Metal5 and each turn adds two via levels. The
top takes 0.6 ohm/um both ways, the value that brings the estimate of its
ten longest clock nets nearest extraction (``make clock-estimate``); seven
of them are the trunk's repeated nets of 800 to 950 um, mostly one
horizontal run each, whose paths read 0.57 to 0.73 ohm/um, and three the
gated tree's leaf nets at 0.67 to 0.74 ohm/um, while the path fit over all
the top's rule nets, most of them 100 to 400 um long, reads 0.78 ohm/um
across. On the build of commit 912ac23, built with these values, the
estimate of the partition's 20 longest clock nets came within 2.1% of
sign-off's slow extraction in arrival at their farthest load, 5.7% in
driver-to-load delay and 9.8% in slew there, and on that build's routed
top before its ECO within 11.1%, 14.0% and 28.2%; with one resistance for
both directions (1.1 and 0.806 ohm/um), the build of commit 29a938f read
2.1%, 6.9% and 12.1% (partition) and 17.2%, 19.0% and 36.9% (top) (run
record "The clock wires' estimate"). Single nets stay off by their own
detours and via stacks, which one value per unit length in each direction
cannot follow.

The top's registers are sparse outside the south centre, and the builder
hung some of them, and some of its leaf buffers, up to 1.4 mm from the
buffer that drives them, at up to 0.58 ns of slew at slow after extraction.
The tree stage therefore gives every group of loads that lies more than
900 um from its buffer (``CTS_LEAF_REACH_UM``) a buffer of its own at the
group's centroid. That buffer is fed, over repeaters no more than 900 um
apart, from the buffer of the same tree whose arrival plus those stages
(0.18 ns each) comes nearest the arrival of the group's own driver, so that
the group keeps its place in the tree's timing. The chain starts with a
buffer beside its source, so that the source's own net gains no long
branch. The clk port's wire to the
tree roots and to the partition branch is repeated the same way, because the
port's own driver reached them 2 mm away at 0.55 ns of slew. Each root gate
drives its register tree's root buffer and one sg13g2_buf_8 for its other
loads; a second sg13g2_buf_16 took the gate's output to 0.24 to 0.25 ns.
Then every clock net with a load over 0.225 ns at slow has its driver
sized up; a driver that is already an sg13g2_buf_16 gets a copy beside the
farther half of its loads, fed from its own input, and the builder's root
buffer of a tree has its loads shared between two new buffers, so that
every register below it gains the same one stage. The finish stage buffers
a register clock pin whose slew on the ECO's extraction is over 90% of the
slow limit; that step is a guard for a fault of the tree, and the run
record lists every pin that it buffers. It also routes again every net that
extraction leaves open; only their wires change. The router of a session
after the route stage takes the clock rule's wires for default-width ones,
so the ECO stage, and the finish stage whenever it routes, take the wires
off every net of the rule and route them again with the nets that they
change.

The partition pins hang on a branch of their own from the clk port, a binary
tree with repeaters every 900 um, as the registers' root feed has. The
partition's abstract stage measures its insertion delay from its clock port
on its extracted wires at slow and at fast, and the top's tree stage
lengthens the registers' path at the port so that the pins lead the top's
registers by those figures at both corners on estimated wires, plus the
amount by which extraction reads the lead shorter (``CLOCK_EARLY_EXTRACTION_NS``).
It measures what one more sg13g2_buf_16, sg13g2_dlygate4sd1_1 or
sg13g2_dlygate4sd3_1 adds at both corners and puts in the counts that
leave the smaller of the two errors. Each pin's sg13g2_buf_4 has a trim
buffer in front of it, and the top's ECO stage gives each trim buffer the
drive (sg13g2_buf_1 to sg13g2_buf_16) whose lead on sign-off's parasitics
has the smallest of the larger errors of the two corners. The lead scales
more from slow to fast than the partition's insertion, because it is
mostly the difference between two long paths whose wires and slews differ
(figures in the Integration notes), so the corners cannot both be met
exactly. The trim reaches only about 0.03 ns either way from its
sg13g2_buf_4, and not in order of drive, because a weak buffer into the
pin's sg13g2_buf_4 is about as fast as a strong one.
In the partition, the 64 registers behind the shift outputs hang on a branch
of three levels that starts beside the root gate, so that they are clocked
about 0.18 ns ahead of the mean arrival that the 0.8 ns output budget counts
from.

The supply taps are fixed by the chip grid and are given as points in the
top's limits: five VDD and five VSS taps on TopMetal2, each 20 um wide (five
points 5 um apart). VDD takes three taps near the north edge, which lies at
y 1115.10 um, at 1/6, 1/2 and 5/6 of the 8558.40 um width (x 1426.4, 4279.2
and 7132.0 um, y 1045.59 um) and two near the south edge at 1/3 and 2/3
(x 2852.8 and 5705.6 um, y 85.59 um). VSS takes the other positions, at
y 1075.59 um near the north edge and 55.59 um near the south edge.
The power-grid stage and ``make taps-check`` fail when a point has no
TopMetal2 wire of its own net under it, so the top's outline and its outer
north and south TopMetal2 straps must stay where these points need them.
The static drop limit of 2% per rail at 1.25 times the power-virus power is
1.6% at the workload's power, shared as 0.8% inside a partition (fed at its
TopMetal1 pins) and 0.8% in the top (from the taps to the partition pins and
the top's own cells).

Idle and clock gating
---------------------

The core has one root clock gate at the top (``u_cg_core``, for the sequencer,
mover, broadcast stages and their SRAMs) and one in each partition, enabled by
``cg_en``. Both enables come from one ``clk`` register at the top, which is
high while the sequencer runs, the mover is busy, BIST runs, a microcode access
is pending or an input beat is offered, and for 16 cycles after the last of
these. ``cg_en`` rises at least two cycles before the first command reaches a
partition. The control port, the command receivers, events and the reset
synchronizers run on ungated clocks.

The block is idle when the sequencer is halted, the mover is not busy and no
BIST runs. MOVER_BUSY is set while the staging queue, the output queue or the
result register holds a beat, a half holds undrained results, or the idle
half holds filled rows.
When idle, only the control port and the core's command receivers are clocked.

Memory BIST
-----------

A BIST command is accepted only while the sequencer is halted, the mover is
not busy and no input is offered (``s_axis_pix_tvalid`` low), otherwise
REFUSED is raised. ``s_axis_pix_tready`` is low from the cycle after the
command is accepted through the cycle in which BIST_DONE is raised, so no
beat enters while the staging memories are under test. The top engine tests the microcode
memory and both staging memories, and each partition's engine tests its pair
memories, all at once with March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0). BIST holds the root gates on, and keeps every memory
enable low for one cycle on each side of every BIST_EN change, as the SRAM
datasheet requires. At the end BIST_DONE is raised and BIST_FAIL shows the
result. BIST overwrites the microcode and the pair memories, so UCODE_VALID
clears when BIST is accepted, and the end of the run clears the half state,
including the half pointers and the hold on the fill after a ``tlast`` beat.
START is refused until microcode is written again.

The 3x3 filter
--------------

Output row c of lane x of a window is

    out(x, c) = sat((sum over a, b in {-1, 0, 1} of k(a, b) p(x+b, c+a)) >>> sh)

with the sum taken modulo 2^32, x+b wrapping around the row, and c from 1 to
H-2. The reference model (``model/pea_model.py``) runs the program
``model/programs/filter3x3.py`` instruction by instruction and also computes
this formula directly, and the two must agree.

The program issues one ``mac`` and one ALU shift in every cycle. For each of
the three image rows of an output, one ``mov`` puts the lane's own pixel into
``res``, the next takes ``w1`` and the next ``e2``, and the multiplier takes
each value from ``res`` one cycle later. That is nine multiply-accumulates and
nine shifts in nine cycles. Each output row reads one new image row from the
pair memory and writes back one result, which leaves the mover 8 of every 9
slots on each port against the ``LANES`` beats of a row that it needs. At
``LANES`` = 8 the two input rows of a window that give no result leave too few
slots for one beat each (2,048 fills in 2,032 free write slots), so the mover
issues two beats in some of them (Port scheduler). The ``sync`` that brings in the next
window and the ``wsw`` after the last result write of the old window are fields
of working instructions, so a window costs exactly 254 x 9 = 2,286 cycles.

The bench run ``workload`` streams several windows at full rate, and prints
``FIGURE pixels_per_cycle`` (result pixels per cycle over whole windows after
the first) and ``FIGURE cycles_per_row``. The required figures are 24/9 =
2.66667 and 9.
