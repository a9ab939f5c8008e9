Luoyang-PEA interface
=====================

Luoyang-PEA takes image rows on a 64-bit AXI4-Stream input, filters them in
24 SIMD lanes under microcode control, and returns the results on a 64-bit
AXI4-Stream output. You load the microcode, start and stop the sequencer, run
memory BIST and read status through a 32-bit AXI4-Lite port. The microcode
format, the lane latencies and the filter itself are defined in the
Luoyang-PEA specification (sections Microcode and The 3x3 filter).

Ports and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.51 ns
   * - ``lite_clk``
     - in
     - 1
     -
     - control-port clock, 17.02 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - control-port reset, active low
   * - ``s_axis_pix_tdata``
     - in
     - 64
     - ``clk``
     - four input pixels
   * - ``s_axis_pix_tvalid``, ``s_axis_pix_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_pix_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_res_tdata``
     - out
     - 64
     - ``clk``
     - four result pixels
   * - ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_res_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_*``
     - both
     -
     - ``lite_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, strobes, ``prot``
       ignored
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high level
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - tie to 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains, unused in functional operation

Every output of the block is driven straight from a register, through one
port buffer, with no logic between the register and the pin.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Register
   * - ``s_axis_pix_tready``
     - ``u_mover.s_axis_pix_tready``
   * - ``m_axis_res_tdata``, ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - the mover's result register (``u_mover.m_axis_res_*``)
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rresp``, ``s_axil_rdata``
     - the control port's registers of the same names (``u_ctrl``)
   * - ``irq``
     - ``u_ctrl.irq``
   * - ``scan_out``
     - the last scan flop of each chain (tied low in the RTL, stitched after
       placement)

``lite_clk`` is ``clk`` divided by two outside the block. Its rising edges
coincide with every second rising edge of ``clk``. The two clocks are related,
so control-port reads of core registers need no synchronization and a
``lite_clk`` cycle always spans exactly two ``clk`` cycles. A testbench must
generate the clocks with this phase.

Pixel and result streams
------------------------

Both streams follow the AXI4-Stream handshake. A beat transfers on a rising
edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. The source
must hold ``tdata`` and ``tlast`` stable while ``tvalid`` is high and
``tready`` is low, and the block does the same on the result stream. There is
no ``tkeep``, ``tstrb`` or ``tuser``.

Beat layout
~~~~~~~~~~~

A beat holds four signed 16-bit pixels. An image row is 24 pixels wide, one
for each lane, and is sent as six beats in lane order.

.. list-table:: Beat b of a row (b = 0 to 5)
   :header-rows: 1

   * - ``tdata`` bits
     - Lane
   * - 15:0
     - 4b
   * - 31:16
     - 4b+1
   * - 47:32
     - 4b+2
   * - 63:48
     - 4b+3

Lanes 0 to 5 are in partition 0, lanes 6 to 11 in partition 1, and so on.
Lane 0 and lane 23 are neighbors, because the shift network wraps around the
row. Result beats use the same layout.

Frames and windows
~~~~~~~~~~~~~~~~~~

A frame is a sequence of rows, and the source sets ``s_axis_pix_tlast`` on the
last beat of its last row. The block cuts a frame into windows of 256 rows,
taken in order without overlap. The last window of a frame ends at the
``tlast`` beat and can be shorter. A window of H rows gives H-2 result rows,
and a window of fewer than 3 rows gives none. Result row j of a window is
centred on row j+1 of the window, so with the 3x3 filter program it holds
out(x, j+1) of the formula in the specification. The first and last row of
every window have no result of their own. If you need output for them, send
overlapping rows yourself.

``tlast`` is expected on beat 5 of a row. If it comes on an earlier beat, the
partial row still counts as a row of the window, its missing words keep
whatever the lane memory held, and the results that depend on them are not
defined. The input frame length has no upper limit.

Result rows leave the block in order, each as six beats in lane order.
``m_axis_res_tlast`` is set on the last beat of the last result row of a
window that ends its frame. A frame whose last window has only 1 or 2 rows
(a height of 256k+1 or 256k+2 rows) therefore produces no result ``tlast`` and
no FRAME_OUT event, although the program still sees the end of the frame.

.. list-table:: Result count for some frame heights
   :header-rows: 1

   * - Input rows
     - Windows (rows)
     - Result rows
     - Result beats
     - Result ``tlast``
   * - 1,024
     - 256, 256, 256, 256
     - 1,016
     - 6,096
     - yes
   * - 356
     - 256, 100
     - 352
     - 2,112
     - yes
   * - 300
     - 256, 44
     - 296
     - 1,776
     - yes
   * - 10
     - 10
     - 8
     - 48
     - yes
   * - 257
     - 256, 1
     - 254
     - 1,524
     - no
   * - 2
     - 2
     - 0
     - 0
     - no

Beats of the next frame can follow the ``tlast`` beat at once. They wait in
the staging queue until the program has finished the old frame, so a new frame
always starts in an empty window. While the fill is held, as when the idle
half is filled or no half is idle, the queue takes 514 or 515 beats, up to 511
in its memories and four that the fill has read ahead, and then
``s_axis_pix_tready`` stays low. The queue also limits frame ends. Once three
``tlast`` beats wait in its memories (beats that the fill has read ahead do
not count), one more beat can enter, and ``s_axis_pix_tready`` then stays low
until fewer than three wait there. For example, with the sequencer halted
after a reset and frames of one row sent back to back at full rate, the first
frame fills the idle half and holds the fill, and the block then takes 19 more
beats (three frames and one beat).

Rate and back-pressure
~~~~~~~~~~~~~~~~~~~~~~

Running the 3x3 filter, the block spends 2,286 cycles on a window of 256 rows
(254 result rows of 9 cycles each). In that time 1,536 beats enter and 1,524
beats leave, which is 24/9 result pixels per cycle. You can offer input every
cycle. ``s_axis_pix_tready`` falls while the staging queue is full or holds
three frame ends (see Frames and windows), while the core is in reset and for
4 cycles after, while BIST runs, and while the block is idle with its core
clock off. A beat offered to an idle block is taken at the third rising
edge of ``clk`` after ``s_axis_pix_tvalid`` rises, since the core clock must
first come back on. No accepted beat is ever lost except by a core reset.

A result beat reaches ``m_axis_res_tdata`` from an output queue of 8 beats
through a result register at the pins. The register takes the queue's next
beat in every cycle in which it is empty or its beat is taken, so results
leave back to back at full rate.

The sink can hold ``m_axis_res_tready`` low for any time. Results are never
lost or reordered by back-pressure. The lanes then wait at the next window
swap, and the input stops once the staging queue is full.

Control port
------------

The control port is an AXI4-Lite slave on ``lite_clk``. It uses address bits
11:2, ignores bits 1:0 and the ``prot`` inputs, and serves one access at a
time.

Transfer rules
~~~~~~~~~~~~~~

- A write is accepted when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both
  high. ``s_axil_awready`` and ``s_axil_wready`` then rise together for one
  cycle. If you send the address and the data in different cycles, the write
  waits until both are present.
- A read is accepted when ``s_axil_arvalid`` is high. The port decides at a
  ``lite_clk`` edge, and takes a read only if ``s_axil_awvalid`` and
  ``s_axil_wvalid`` were both low at that edge. A write raised in the next
  cycle waits until the read's response has transferred. When a write and a
  read are presented together, the write is therefore served first, and the
  read returns the value after the write.
- After an access is accepted, no other access is accepted until its response
  has transferred (``bvalid`` with ``bready``, or ``rvalid`` with ``rready``).
  The response is held until you take it.
- The response time is not fixed. Core accesses (below) take longer than
  accesses of control-port registers, and all of them wait while the port is
  in reset.

``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2). A read with SLVERR returns
0 in ``rdata``. Registers answer as the table below shows.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - any access to a mapped register, other than the cases below
     - OKAY
     - as in the register map
   * - write to ``ID`` or ``STATUS``
     - OKAY
     - none
   * - write to ``CTRL`` with a command that is refused
     - OKAY
     - REFUSED event
   * - read or write of an unmapped address (0x024 to 0xFFC)
     - SLVERR
     - none, read data 0
   * - ``UCODE_HI`` write or ``UCODE_LO`` read while RUNNING or BIST_BUSY
     - SLVERR
     - none, ``UCODE_ADDR`` and the kept bits unchanged
   * - core access still waiting for the core when the core reset takes
       effect
     - SLVERR
     - see Resets

Core accesses
~~~~~~~~~~~~~

A write to ``CTRL``, ``EVENTS``, ``IRQ_EN``, ``START_PC`` or ``UCODE_HI`` and a
read of ``UCODE_LO`` are core accesses. The port passes each of them to the
core and responds only after the core has carried it out. A read issued after
the response of a write to ``EVENTS``, ``IRQ_EN`` or ``START_PC`` therefore
sees the new value. Every other access is
served by the port alone, and reads of ``STATUS``, ``EVENTS``, ``IRQ_EN`` and
``START_PC`` come straight from the core's registers.

Write strobes
~~~~~~~~~~~~~

``wstrb`` applies to every writable register. A byte whose strobe is low
keeps its value. In ``CTRL`` and ``EVENTS`` such a byte counts as 0, so it
gives no command and clears no event. A ``UCODE_HI`` write stores the whole
64-bit word, and a byte of ``UCODE_HI`` whose strobe is low takes the value
that ``UCODE_HI`` reads (the bits kept by the last ``UCODE_LO`` read). A
write with no strobe set is still a complete access with an OKAY response.

Register map
~~~~~~~~~~~~

Bits not listed read 0 and ignore writes. The reset column gives the value
after the reset that clears the register.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Cleared by
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5045_4118
     - (constant)
     - 0x5045_4100 + 24 lanes
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - 0
     -
     - commands, see below
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0008
     - ``rst_n``
     - state, see below
   * - 0x00C
     - ``EVENTS``
     - R/W1C
     - 0
     - ``rst_n``
     - sticky events, see below
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - ``rst_n``
     - bits 3:0, interrupt enable of each event
   * - 0x014
     - ``START_PC``
     - RW
     - 0
     - ``rst_n``
     - bits 8:0, first microcode address of a START
   * - 0x018
     - ``UCODE_ADDR``
     - RW
     - 0
     - ``lite_rst_n``
     - bits 8:0, microcode address of the next access
   * - 0x01C
     - ``UCODE_LO``
     - RW
     - 0 (holding register)
     - ``lite_rst_n``
     - write: bits 31:0 of the next word. Read: bits 31:0 of the word at
       ``UCODE_ADDR``
   * - 0x020
     - ``UCODE_HI``
     - RW
     - 0 (kept bits)
     - ``lite_rst_n``
     - write: bits 63:32, stores the word. Read: bits 63:32 kept by the last
       ``UCODE_LO`` read

While the core is in reset, ``STATUS`` reads 0x0000_0108 (IDLE and
CORE_RESET).

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Set while
   * - 0
     - RUNNING
     - the sequencer runs, from an accepted START until it halts, including
       waits at a ``sync``
   * - 1
     - SYNC_WAIT
     - the sequencer waits at a ``sync``
   * - 2
     - MOVER_BUSY
     - the staging queue, the output queue or the result register at the
       pins holds a beat, a half holds results not yet drained, or the idle
       half holds filled rows
   * - 3
     - IDLE
     - the sequencer is halted, the mover is not busy and no BIST runs
   * - 4
     - UCODE_VALID
     - microcode has been written since the last core reset or BIST run
   * - 5
     - BIST_BUSY
     - BIST runs
   * - 6
     - BIST_FAIL
     - the last BIST run found a fault (valid from BIST_DONE until the next
       BIST starts)
   * - 7
     - FRAME_DONE
     - the program has reached the final ``sync`` of a frame since the last
       START
   * - 8
     - CORE_RESET
     - the core is in reset

FRAME_DONE is set when the program leaves the last window of a frame, before
that window's results have been drained. Use FRAME_OUT to learn that the last
result beat of a frame has been taken.

Commands
~~~~~~~~

A write to ``CTRL`` normally carries one command. If more than one of HALT,
BIST and START is set, only the first of them in that order is considered,
and a BIST or START set behind it is refused. A write with none of them set
does nothing.

.. list-table:: CTRL
   :header-rows: 1

   * - Bit
     - Command
     - Accepted when
     - Effect
   * - 0
     - START
     - the sequencer is halted, no BIST runs and UCODE_VALID is set
     - clears FRAME_DONE and starts fetching at ``START_PC``
   * - 1
     - HALT
     - always
     - stops the sequencer at the next instruction boundary and raises
       HALTED. It has no effect while the sequencer is halted.
   * - 2
     - BIST
     - the sequencer is halted, MOVER_BUSY is clear, ``s_axis_pix_tvalid``
       is low and no BIST runs
     - runs memory BIST on every SRAM, then raises BIST_DONE
   * - 3
     - BIST_INJECT
     - with BIST only
     - the engines invert one expected word, so the run must set BIST_FAIL

A START or BIST that is not accepted raises REFUSED and changes nothing else.
REFUSED is set before the write response. An accepted START responds once
RUNNING is set, and a HALT once RUNNING is clear and, if the sequencer was
running, HALTED is set, so a ``STATUS`` or ``EVENTS`` read after the response
sees them. RUNNING can be clear again by then if the program has halted on its
own, which raises HALTED. BIST_DONE comes later, so poll it or wait for its
interrupt. START and HALT leave the half state and the mover alone, so a
program can be halted and started again between frames without losing input.

A HALT also stops a sequencer that waits at a ``sync``. The waiting
instruction is then not issued, and neither are the two fetched behind it.
Lane operations already issued complete. The sequencer also halts on its own
at an instruction whose ``ctl`` field asks for it, and that raises HALTED as
well.

BIST tests the microcode memory, both staging memories and the 12 pair
memories at once with March C-. From the cycle after the command is accepted
through the cycle in which BIST_DONE is raised, ``s_axis_pix_tready`` is low,
and START is refused while it runs. A BIST run leaves March data in every
memory, so it clears UCODE_VALID and the half state, including the hold on the
fill after a ``tlast`` beat, and START is refused until you write microcode
again. The run time is not part of the interface. Wait for BIST_DONE.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

.. list-table:: EVENTS
   :header-rows: 1

   * - Bit
     - Event
     - Raised when
   * - 0
     - HALTED
     - the sequencer stops, by a ``ctl`` field or by HALT
   * - 1
     - BIST_DONE
     - a BIST run ends
   * - 2
     - REFUSED
     - a command is refused
   * - 3
     - FRAME_OUT
     - a result beat with ``tlast`` is taken by the sink

Each event is a sticky bit in the core. It stays set until you write 1 to it.
An event that occurs again while its bit is set leaves it set, so the bit
tells you that the event occurred at least once. Reading ``EVENTS`` clears
nothing. Every event is caught, whichever ``clk`` cycle it falls in relative
to ``lite_clk``.

``irq`` is a ``clk`` register that holds ``|(EVENTS & IRQ_EN)``. It follows a
change of ``EVENTS`` or ``IRQ_EN`` within one ``clk`` cycle, stays high until
every enabled event is cleared, and is low during a core reset. A lite reset
does not change it.

Microcode load and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The microcode memory holds 512 words of 64 bits. The microcode registers can
be used only while the sequencer is halted and no BIST runs. To load a
program, you write ``UCODE_ADDR`` once with the first address, then for each
word write ``UCODE_LO`` (bits 31:0) and ``UCODE_HI`` (bits 63:32). The
``UCODE_HI`` write stores {data, ``UCODE_LO``} at ``UCODE_ADDR``. To read
words back, you write ``UCODE_ADDR``, then for each word read ``UCODE_LO``
(bits 31:0) and ``UCODE_HI`` (bits 63:32).

``UCODE_ADDR`` is incremented by one after every ``UCODE_HI`` access with an
OKAY response, read or write, and it wraps from 511 to 0. A ``UCODE_LO``
write and a ``UCODE_HI`` read are served by the port alone, always succeed and
touch no memory. A ``UCODE_LO`` read with SLVERR leaves the kept bits as they
were.

The first microcode write after a core reset or a BIST run sets UCODE_VALID.
The block does not check that a program is complete, so load all of it before
you start.

Resets
------

Each reset is asserted asynchronously at its port, but the block registers
both its assertion and its release on the clock of its own domain. A reset
therefore takes effect only while its clock runs, and the registers of a
domain change only at that domain's clock edges. The two resets can be
asserted and released in any order.

In functional mode the core is in reset from the fifth ``clk`` edge after
``rst_n`` falls to the fifth ``clk`` edge after it rises, and CORE_RESET in
``STATUS`` reads 1 in that time. The control port sees the assertion earlier,
at the second ``clk`` edge after ``rst_n`` falls, and stops taking core
accesses there, three ``clk`` cycles before the core is reset. It takes them
again when the core leaves reset. In test mode ``rst_n`` acts directly on the
core and on the port. The synchronizer keeps clocking ``rst_n`` in test mode,
so you must keep ``rst_n`` released for at least five ``clk`` edges before
``test_mode`` falls. Otherwise the core is reset again when the mode changes.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n`` alone
     - ``lite_rst_n`` alone
   * - Minimum length
     - 8 ``clk`` cycles
     - 4 ``lite_clk`` cycles
   * - Cleared
     - sequencer (halted), loops, address generators, half state, lane
       registers, ``res``, products and accumulators, mover
       and both queues, ``STATUS``, ``EVENTS``, ``IRQ_EN``, ``START_PC``,
       UCODE_VALID, ``irq``, BIST, every pending command
     - AXI4-Lite slave, ``UCODE_ADDR``, ``UCODE_LO`` holding register,
       ``UCODE_HI`` kept bits
   * - Not changed
     - ``UCODE_ADDR`` and the holding registers. Microcode and lane memory
       keep their contents but are no longer trusted.
     - everything in the core, including commands already accepted
   * - Streams during reset
     - ``s_axis_pix_tready`` and ``m_axis_res_tvalid`` low
     - unchanged, traffic goes on
   * - Control port during reset
     - accesses other than core accesses are served, and ``STATUS`` reads
       0x0000_0108. Core accesses are not accepted (``awready``,
       ``wready`` or ``arready`` low) once the port has seen the reset. A
       core access whose ready rose at or before the edge at which the port
       sees it completes its handshake at the next ``lite_clk`` edge, which
       comes before the core is reset, so no core access completes its
       handshake while the core is in reset. Its response is given in
       Resets in mid-transfer.
     - nothing accepted, ``bvalid`` and ``rvalid`` low
   * - First cycle after release
     - accesses other than core accesses are served. Core accesses are
       accepted once CORE_RESET reads 0.
       ``s_axis_pix_tready`` stays low for 4 more cycles.
     - an access presented in the first cycle waits, with its valid held,
       until the port leaves reset two ``lite_clk`` edges later, and is then
       served normally
   * - Before you use the block again
     - write the microcode (START is refused until then) and ``IRQ_EN`` and
       ``START_PC``. Restart the input at a frame boundary.
     - write ``UCODE_ADDR`` (now 0) before a microcode access

When both resets are asserted together, everything above is cleared. Each
must meet its own minimum length, and each port follows the rules of its own
reset when it is released.

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Transfer
     - Cut by ``rst_n``
     - Cut by ``lite_rst_n``
   * - Core access accepted by the port and not yet answered
     - answered with SLVERR at the first ``lite_clk`` edge after the core
       reset takes effect, even if the core has already carried it out.
       Its effect on core registers is cleared by the reset. A ``UCODE_HI``
       write may or may not reach the memory, and ``UCODE_ADDR`` is not
       incremented. A core access whose response was raised before the core
       reset took effect keeps that response.
     - the response is lost. The core carries out the access exactly once.
       The next core access is accepted after the core has finished it.
   * - Access of a control-port register
     - completes normally
     - lost without a response
   * - Input beat offered
     - not taken. Beats taken before the reset are discarded. The first beat
       after the reset starts a new frame.
     - no effect
   * - Result beat offered
     - ``m_axis_res_tvalid`` falls and the beat is lost. Discard the partial
       frame.
     - no effect
   * - BIST run
     - stops without BIST_DONE. UCODE_VALID is clear.
     - no effect

The block cannot tell a core reset in mid-frame from a power-up, so the source
must restart at a frame boundary after every core reset.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Lane memory accesses are not visible at the ports, but their order
decides the result values, so they are listed too.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - microcode access while the sequencer runs
     - SLVERR, no change (see Responses)
   * - microcode access while BIST runs
     - SLVERR, no change
   * - microcode access while the core is in reset
     - held off until the core leaves reset. One already waiting gets SLVERR.
   * - read and write of one register presented in the same cycle
     - the write is served first and the read returns the new value. For
       ``EVENTS`` the read shows the bits after the clear. A ``UCODE_HI``
       write with a ``UCODE_LO`` read reads the word after the one written.
   * - W1C of an event in the same ``clk`` cycle as the event is raised
     - the event stays set and ``irq`` stays high if it is enabled
   * - HALT command and a halting ``ctl`` field in the same cycle
     - one stop, one HALTED event
   * - commands in consecutive writes
     - accepted or refused in order, each before its response
   * - START in the cycle in which the sequencer halts
     - refused, because the sequencer counts as running until it has
       stopped. Wait for HALTED before you send START.
   * - lane read and drain read on a pair memory's read port
     - the lane read always takes the port. The drain reads only in a cycle
       whose instruction has no read, so the lanes never wait.
   * - lane write-back and fill on a pair memory's write port
     - the lane write always takes the port. The fill writes only in a cycle
       whose instruction has no write.
   * - fill and drain of the same word
     - the drain read is issued in an earlier cycle than the fill, so the
       result is read before the new pixel replaces it. A row that holds no
       result is filled without waiting.
   * - lane access and mover access of the same word
     - cannot meet. The lanes use the read and write halves, and the mover
       works only on the idle half. A half counts as filled one cycle after
       its last fill, so the ``sync`` that hands it to the lanes never meets
       that fill.
   * - lane read and lane write-back of the same word
     - a program rule (specification, section Lane pipeline and latencies).
       A read in the cycle after the write-back is not allowed.
   * - input write and fill read of one staging-queue word
     - cannot meet. ``s_axis_pix_tready`` falls first.
   * - input of the next frame and the end of the current one
     - the next frame's beats wait in the staging queue until the ``wsw``
       after the final ``sync`` makes the old half idle, so two frames never
       share a window
   * - BIST and lane, mover or microcode traffic
     - cannot meet. BIST is refused unless the sequencer is halted, the
       mover is not busy and no input is offered, and while it runs the
       input stream is held off,
       START is refused and microcode accesses get SLVERR. Other register
       accesses are served.
   * - core reset and a control-port access, stream transfer or BIST
     - see Resets in mid-transfer
