Partition clock arrival, output registers and the flat timing model
====================================================================

``make signoff`` on commit fe1f463 gave SIGNOFF PASS at both levels, but the
project's flat timing across both levels failed 13 items: the wrap in both
directions, one output and one input hold of the pixel and result streams,
and the clock arrival at all four partitions. This record follows each miss
to its cause, and the fixes that closed them.

Causes
------

**Cell libraries.** The flat timing script read the PDK's cell libraries
(revision 0.1.4), while the sign-off command reads the flow platform's copies
(revision 0.1.3), which are 2 to 3% faster at slow. On the same routed levels
of fe1f463, reading the sign-off command's libraries moved the wrap from
-0.144 and -0.130 ns to +0.085 and +0.095 ns at slow, and the worst output
from -0.272 to -0.229 ns. Flat timing exists to add what crosses the levels
to each level's sign-off, so it now reads the libraries that sign-off reads.

**Partition clock arrival.** The top's tree was built to lead the partition
pins by the partition's own insertion delay of 1.34 ns. That figure counts
from the input of the sg13g2_buf_4 that the partition's constraints put in
front of its clock port, while the top drove the pin from a sg13g2_buf_16
repeater, and the partition's registers follow the pin itself by 1.23 ns.
The lead also grew by 0.10 to 0.14 ns from the tree stage's estimate to
extraction. The partitions' registers were therefore clocked 0.24 to 0.28 ns
ahead of the top's at slow and 0.09 to 0.12 ns at fast::

  FAIL clock/arrival/u_part0/func/slow: pin 1.615 ns, top registers 3.085 ns (lead 1.470), partition registers 2.842 ns (insertion 1.228, offset -0.243)
  FAIL clock/arrival/u_part3/func/slow: pin 1.579 ns, top registers 3.085 ns (lead 1.506), partition registers 2.804 ns (insertion 1.224, offset -0.282)

**Port budgets.** The budgets count from the register nearest the mean
clock arrival of every register. In flat timing that mean takes in the
partitions' 10,492 registers as well, which ran early, so the reference
register of the stream budgets was a partition register 0.198 ns earlier
than the one that the top's own sign-off takes. The output
``m_axis_res_tdata[39]`` read +0.004 ns in the top's sign-off and -0.272 ns
flat: 0.078 ns of the 0.276 ns came from the libraries on the data path and
0.198 ns from the reference arrival (at slow, before)::

  Startpoint: u_mover.out_rd_ptr[2]_reg
  Endpoint: m_axis_res_tdata[39] (output port clocked by clk)
                                       7.772   data arrival time
                     0.038    0.002   11.555 ^ u_part0/g_pair[0].g_lane[0].u_lane.alu_b_select[6]_reg/CLK (sg13g2_sdfrbpq_1)
                             -3.800    7.500   output external delay
                                      -0.272   slack (VIOLATED)

In the top's sign-off the same budget counted from
``u_bist_ucode.read_data[4]_reg/CLK`` at 11.753 ns. The input hold at fast
has the same cause: the input delay of 0 ns counted from a partition
register at 1.178 ns, 0.18 ns before the top's mean::

  Startpoint: s_axis_pix_tdata[10] (input port clocked by clk)
  Endpoint: u_mover.beat_data[10]_reg
                     0.019    0.005    1.178 ^ u_part0/g_pair[0].g_lane[0].u_lane.product[13]_reg/CLK (sg13g2_sdfrbpq_1)
                                       1.434   data arrival time
                             -0.101    1.471   library hold time
                                      -0.037   slack (VIOLATED)

**Output paths through logic.** The result stream left the block through
the output queue's read multiplexer, from ``u_mover.out_rd_ptr``: eight
levels of fanout buffering, the multiplexer and three hold delay cells
(2.0 ns), about 4.5 ns from the register to the pin. ``s_axis_pix_tready``
came from two registers through an AND gate.

Fixes
-----

- Flat timing reads the sign-off command's cell libraries.
- The top drives each partition clock pin from a sg13g2_buf_4 20 um south of
  it, the driver that the partition's constraints name, with a trim buffer
  in front of it. The tree stage builds the lead to 1.11 ns on estimated
  wires, and the last delay cell of a branch takes the drive strength that
  lands nearest the goal.
- The partition's abstract stage measures its insertion delay from the
  clock port at slow on its extracted wires, with the port's driver (1.241 ns
  with the flow's libraries), and the ECO stage gives each trim buffer the
  drive whose lead on sign-off's parasitics comes nearest that figure. The
  ECO stage no longer matches the pins by whole buffers.
- The result stream comes from a result register loaded from the output
  queue, and ``s_axis_pix_tready`` from a register loaded with the next
  cycle's clock enable and BIST state. The review of that change found that
  ``tready`` had never been held low while BIST ran, so BIST is now refused
  while input is offered and ``tready`` stays low until BIST_DONE (design
  review P4).
- The flat timing script holds every partition's offset within 0.05 ns at
  slow and fast and its insertion to 1.23 +/- 0.1 ns at slow, and reports the
  worst path of each class.

The partition's Liberty views carry its insertion delay as clock-tree-path
arcs on ``clk`` (max 1.261 ns rise and 1.291 ns fall at slow in the view of
commit e294796), and OpenROAD's tree builder takes such arcs as a macro's
insertion delay unless it is given ``-no_insertion_delay``. The builder
could therefore balance the partition pins against the top's registers by
itself. That was read, not tried: the flow keeps the pins on a branch of
their own, because the builder puts the hardened blocks on one macro tree
with the SRAMs and balances on estimated wires, which the lead leaves by
0.06 to 0.11 ns at extraction. The landing on sign-off's parasitics in the
ECO stage serves either way.

Runs
----

Two rebuilds decided the figures. The first, of the flow as of commit
c51231c with a tree goal of 1.11 ns, left the trim buffers at their
strongest drive and the west partitions' registers 0.03 to 0.04 ns late,
because the trim can make a pin earlier by only about 0.03 ns, and its
detailed routing spent 25 minutes on one tile. Flat timing there passed the
clock arrival items (offsets -0.005 to +0.037 ns at slow) and missed the
wrap from u_part0 to u_part3 by 0.012 ns. The tree goal went to 1.18 ns so
that every pin lands above its goal and the trim slows it. The second is
``make signoff THREADS=8`` on a clean checkout of commit 7cbc2fe. Its top
failed the electrical check on one SRAM pin (below), so the finish stage
gained a buffer for such pins (commit e294796), and ``make signoff`` ran
again in the same checkout: the partition's finish stage gave the same
database and the stages before the top's finish were kept. That run, on
commit e294796, is the one that the other documents quote::

  SIGNOFF PASS pea_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its ECO stage read these leads on sign-off's parasitics::

  eco: u_part0/clk lead 1.245 ns against 1.241 ns with sg13g2_buf_4 in clock_pin_trim11840
  eco: u_part3/clk lead 1.288 ns against 1.241 ns with sg13g2_buf_4 in clock_pin_trim11834

and after its repairs and the finish stage, flat timing measured::

  PASS clock/arrival/u_part0/func/slow: pin 1.938 ns, top registers 3.193 ns (lead 1.256), partition registers 3.182 ns (insertion 1.245, offset -0.011)
  PASS clock/arrival/u_part3/func/slow: pin 1.942 ns, top registers 3.193 ns (lead 1.251), partition registers 3.187 ns (insertion 1.245, offset -0.006)
  PASS clock/arrival/u_part2/func/fast: pin 0.858 ns, top registers 1.390 ns (lead 0.532), partition registers 1.407 ns (insertion 0.549, offset 0.018)

The trim buffers chose sg13g2_buf_4 at every pin, because a weaker drive in
front of the small input of the pin's sg13g2_buf_4 adds almost no delay, so
the landing came from the tree stage and the ECO stage's own repairs. The
partition's in-place insertion delay is 1.245 ns at slow and 0.548 ns at
fast.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fe1f463
     - e294796
   * - Partition clock offset, slow (fast)
     - -0.243 to -0.282 ns (-0.087 to -0.115)
     - -0.011 to -0.001 ns (-0.003 to +0.018)
   * - Flat worst output, ``m_axis_res_*``
     - -0.272 ns
     - +2.262 ns (``m_axis_res_tvalid``)
   * - Flat worst input hold, fast
     - -0.037 ns (``s_axis_pix_tdata[10]``)
     - +0.136 ns (``s_axis_pix_tdata[1]``)
   * - Flat wrap, 0 to 3 and 3 to 0, slow
     - -0.130, -0.144 ns
     - +0.068, -0.082 ns
   * - Top sign-off setup, hold
     - +0.004, +0.091 ns
     - +0.142, +0.086 ns
   * - Partition sign-off setup, hold
     - +0.116, +0.077 ns
     - +0.116, +0.077 ns

The stream output after the change, at slow (flat)::

  Startpoint: u_mover.m_axis_res_tvalid_reg
  Endpoint: m_axis_res_tvalid (output port clocked by clk)
                                       5.564   data arrival time
                             -3.800    7.826   output external delay
                                       2.262   slack (MET)

and the input hold at fast::

  Startpoint: s_axis_pix_tdata[1] (input port clocked by clk)
  Endpoint: u_mover.beat_data[1]_reg
                              0.000    1.340 ^ input external delay
                                       1.632   data arrival time
                             -0.100    1.496   library hold time
                                       0.136   slack (MET)

Worst slack of each level's sign-off and of flat timing, in ns:

.. list-table::
   :header-rows: 1

   * - Analysis
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - pea_part sign-off
     - +0.116
     - +0.077
     - +21.694
     - +0.077
   * - pea_top sign-off
     - +0.142
     - +0.086
     - +20.833
     - +0.086
   * - flat timing
     - -0.082 (wrap)
     - +0.077
     - +19.504
     - +0.077

Worst flat path of each class in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at slow
     - Hold at fast
   * - wrap
     - -0.082, u_part3 to u_part0
     - +1.428
   * - partition boundary
     - +1.181, ``drain_data`` into ``u_mover.out_data``
     - +0.289, ``u_bc1.fill_data`` into ``u_part1``
   * - stream inputs
     - +0.155, ``s_axis_pix_tvalid`` into ``u_ctrl.cg_count``
     - +0.136, ``s_axis_pix_tdata[1]``
   * - stream outputs
     - +2.262, ``m_axis_res_tvalid``
     - +0.339, ``s_axis_pix_tready``
   * - control port inputs
     - +6.278
     - +0.145, ``s_axil_awvalid``
   * - control port outputs
     - +2.159, ``irq``
     - +0.228, ``s_axil_rdata[22]``
   * - SRAM inputs
     - +1.224, ``u_mover.u_stage_lo`` B_MEN
     - +0.313, microcode SRAM A_DIN[61]
   * - SRAM outputs
     - +0.779, pair memory B_DOUT into ``u_bist``
     - +1.617

The new tightest stream input is the clock-enable path that the registered
``s_axis_pix_tready`` added: ``s_axis_pix_tvalid`` into ``input_pending``,
the core activity and ``cg_en_next``.

Release runs
------------

``signoff run --release`` on both levels of the e294796 build gave::

  SIGNOFF PASS pea_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS pea_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's first release run was started while ``make signoff`` ran the
partition's sign-off, which empties its folder first, and it stopped in
lvs::

  ERROR lvs          12 of 13 items passed, 543 s
          error inside/pea_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Run again after the partition's run had written its report, it passed.

What is open
------------

The wrap from u_part3 to u_part0 misses by 0.082 ns at slow, and the other
direction has +0.068 ns. On this path the sending partition takes 0.94 ns
from its clock to its pin (0.8 ns in the split), the wire through the top's
seven repeaters 2.02 ns (1.8 ns), and the receiving partition 4.98 ns from
its pin to the register (4.0 ns)::

     2    0.206    0.337    0.375    4.096 ^ u_part3/output11374/X (sg13g2_buf_4)
     2    0.285    0.108    0.236    6.117 ^ wrap_repeater12333/X (sg13g2_buf_16)
     1    0.069    0.137    0.454    6.571 ^ u_part0/input11271/X (sg13g2_buf_4)
                                      11.095   data arrival time
                                      -0.082   slack (VIOLATED)

The partition's shift inputs are constrained only to arrive at 2.6 ns
(0.8 + 1.8), so its flow leaves the receiving path at 4.98 ns with slack in
its own sign-off, where the split gives it 4.0 ns. The wrap's wire lies
mostly on Metal3 (263 of 362 mm between its repeaters, ``make
wrap-layers``), and which direction misses follows the routing: the build
before this one missed by 0.012 ns the other way. The next step is to
budget the partition's shift inputs from the measured sender and wire
(0.94 + 2.02 ns, about 3.0 ns), so that the partition's flow repairs the
receiving path to the split, and to rebuild both levels.

On commit 7cbc2fe the top's sign-off failed its electrical check on one
pin: ``u_seq.u_ucode.u_macro/A_DOUT[24]`` drove 67.5 fF against its 64 fF
limit at slow. The ECO stage buffers macro pins over their limit before its
repairs, and its repairs loaded this net further. The finish stage now
buffers such a pin as well (``finish: u_seq.u_ucode.u_macro/A_DOUT[24]
drives 0.07 against its limit of 0.06, buffered by macro_load_1``), and the
check passes on commit e294796.

Not checked: flat timing at the typical corner, and the partition's own
shift input paths against the 4.0 ns of the split (only the port budgets of
the specification's limits are judged).
