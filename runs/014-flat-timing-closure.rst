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

{{RESULTS}}
