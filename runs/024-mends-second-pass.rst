Release 1.3 mends, second pass: the core reset's hold, the partition's shift outputs and the top's clock estimate
=================================================================================================================

The build of commit 92320db left a core access that could complete its
handshake after a core reset had taken effect, and four figures of its
layout worse than those of release 1.3: the top's clock-path slew, the
partitions' registers against the top's in flat timing, the partition's
setup margin and the clock estimate of the top's long nets. This record
gives the RTL mend and its test, the flow changes for the four figures, and
how far their layout got. No layout of the mended RTL was finished, so none
of the layout figures is closed.

The core reset
--------------

The port registered a core access's ready at a ``lite_clk`` edge from the
synchronized core reset as it stood before that edge, and the same reset
acted on the core at that edge or one ``clk`` edge later. The core reset
synchronizer now holds its output three more ``clk`` registers
(``CORE_RESET_HOLD``) before the core logic takes it, and gives the output of
its two flip-flops to the control port as an early reset. The port raises a
core access's ready only while both are released (commit 872658b). The port
closes at the second ``clk`` edge after ``rst_n`` falls, the core logic is
reset at the fifth and leaves reset at the fifth edge after ``rst_n`` rises.
Test mode still passes ``rst_n`` straight through, and each partition's
synchronizer has the same hold.

The bench run ``reset_window`` drives a write of 0x5 to ``IRQ_EN`` and a read
of ``UCODE_LO``, each with ``rst_n`` falling between ``clk`` edges 0 and 1 and
between edges 1 and 2. It finds the core reset's edge from
``s_axis_pix_tready``, fails any core-access handshake while the core is in
reset, and reads the register back afterwards. On the RTL of commit d0af5a2
it failed:

.. code-block:: text

   reset_window: IRQ_EN write with rst_n falling after edge 0: s_axis_pix_tready shows the core reset at clk edge 2, expected edge 5
   reset_window: IRQ_EN write with rst_n falling after edge 0: address handshake at clk edge 4, inside the core reset from edge 2 to edge 15
   reset_window: IRQ_EN write with rst_n falling after edge 1: address handshake at clk edge 4, inside the core reset from edge 3 to edge 16

With the mend every case completes its handshake at edge 4, before the core
reset at edge 5 or 6, and is answered SLVERR, and ``IRQ_EN`` then reads its
reset value. The bench's monitors and ``reset_core`` moved to the new timing
(commit a4266a5). Sign-off allows twelve bench runs, so ``frames`` and
``slow`` now run as one (``+test=frames+slow``). With the new bench,
``signoff run`` of lock, design, bench, mutants and coverage passes at both
levels (the CI run of commit 7a595c8). The top's line coverage is 99.6% and
its branch coverage 99.5%, because ``pea_ctrl``'s SLVERR branches for a core
access that meets a core reset in ``PORT_WRITE`` and ``PORT_READ`` can now be
reached only in test mode. The partition's control mutants are caught at 14
of 20, exactly the bar.

The layout changes
------------------

Partition setup. The partition's worst paths were its east shift outputs.
Placement's repair had buffered the long wire to each such port at the pin,
and the tree stage's port buffer then came second in a back-to-back pair of
sg13g2_buf_16 (``place6798`` and ``output12485`` beside ``she_out[9]``, for
example). The tree stage now removes such a repair buffer on the early
outputs (commit 17ba90f). It removed 22 of 64, and the ECO of that
partition reached +0.131 ns on its own extraction, where the same RTL
without the change had stopped at +0.071 ns (sign-off +0.079 ns on its
routed database before the ECO).

Top clock estimate and slew. The root net of the top's gated tree drove
two branches of about 800 um, and the router took the eastern one through
the corridor with 78 vias: 1,468 ohm from the driver to the far pin against
948 ohm to the western one, and 0.290 ns of slew at slow against an
estimate of 0.176 ns. The tree builder now repeats its trunk every 400 um
(``CTS_BUF_DISTANCE``), and the clock wires' estimate is refitted to
sign-off's extraction of the top's own 313 clock-rule nets of the 92320db
build (0.806 ohm/um, 0.142 and 0.149 fF/um, from the partition's 1.1
ohm/um). A trial of the tree stage on the 92320db placement gave no trunk
net longer than 536 um, against 821 um before, and a skew of 0.614 ns
against 0.883 ns with the 800 um distance.

Lead. With the refitted estimate, the four partition pins' lead on the
routed 92320db top read 1.214 to 1.217 ns at slow and 0.563 to 0.565 ns at
fast, and sign-off's extraction read 1.247 to 1.279 and 0.605 to 0.627 ns,
0.047 and 0.052 ns longer on average. The tree stage now aims that much
below the partition's insertion delay (``CLOCK_EARLY_EXTRACTION_NS``), and
the pins' trim buffer starts at sg13g2_buf_2: at sg13g2_buf_4 no larger
drive shortened the lead, and all four pins of 92320db were long.

The builds
----------

``make signoff THREADS=8`` of commit 17ba90f built the partition and the
top to global route:

.. code-block:: text

   cts: 5 delay cells at clk (sg13g2_buf_16, ...), 1.204 and 0.533 ns against goals of 1.202 and 0.486 at slow and fast
   grt: 0 congested tiles in 9_grt_congestion.rpt
   grt: repaired: pea_top setup WNS -0.062 ns TNS -0.062 ns, hold WNS 0.050 ns TNS 0.000 ns

The top's route stage then stayed over 30 minutes at 10% of its first
guide-tile pass on 79 markers, most of them within 400 um of x 5,000 um in
the corridor (nets of ``u_ctrl`` and one ``lite_clk`` leaf), and was stopped.
The route stage now ends after its search-and-repair passes, since the ECO
routes every signal net again (commits 8030017 and 3a59573). Its antenna
round's fifth pass, a guide-tile pass in that round's schedule, stalled the
same way on 97 markers before pass 4 was made the last.

The partition's sign-off on that build failed its clocks check:

.. code-block:: text

   fail tree/func: clk: drives 3 registers with no tree between

The tree stage queried the port's registers by a list of names, which drops
every name with escaped brackets, so the three hold registers
(``u_rst_sync.g_hold.delay[0..2]_reg``) stayed on the port and the other two
synchronizer registers were given 9 delay cells to make up the mean: a skew
of 3.469 ns. The tree stage now queries each name on its own (commit
1da28ba), and a trial of it gave 2 delay cells and a skew of 0.205 ns. The
same trial read 0.283 ns of slew at the root gate's clock pin and an
insertion delay of 1.46 ns against 1.2 ns: the pin placer had moved the
partition's clock port from x 1,022.88 um to 1,592 um with the new registers
on it, 540 um from the gate. The port is now placed at x 1,022.88 um (commit
449e9fe).

A top stage must not be edited while it runs: the session reads the script
as it goes, and the top's tree stage of this build stopped with ``can't read
"placed"`` after the tree stage's script changed under it.

The partition of commit 59f474b, with both fixes, was built in a folder of
its own from its pin stage:

.. code-block:: text

   pins: clk on the south edge at 1022.88 um
   cts: 26 repair buffers ahead of the early outputs' port buffers removed
   cts: 2 delay cells at clk, 0.068 ns against a goal of 0.000
   cts: clk slow insertion 1.244 ns mean, 1.058 to 1.313 over 2626 registers, skew 0.256 ns
   cts: clock slew 0.191 ns at clock_gate_buffer13182/A
   grt: repaired: pea_part setup WNS 0.008 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
   grt: 1 congested tiles in 9_grt_congestion.rpt

The tile (460.8 to 468.0 um, 172.8 to 180.0 um, in ``g_pair[0].g_lane[1]``)
is over by one vertical track, and the route stage refuses a global route
with congestion, so this partition stopped there. Its tree and its setup
after global route are the best of the three partitions of this record
(the 17ba90f build read -0.183 ns after its global-route repair); its
setup at sign-off is not known.

.. list-table::
   :header-rows: 1

   * - Figure
     - 92320db
     - 17ba90f
     - 59f474b
   * - Partition port registers, skew at the tree stage
     - 0.212 ns
     - 3.469 ns (three on the port)
     - 0.256 ns
   * - Partition setup after global-route repair
     - -0.127 ns
     - -0.183 ns
     - +0.008 ns
   * - Partition setup after the ECO, own extraction
     - +0.082 ns
     - +0.131 ns
     - not reached
   * - Top trunk, longest net at the tree stage
     - 821 um
     - 527 um
     - not built
   * - Top lead at the tree stage against goals, slow and fast
     - +0.008, +0.052 ns
     - +0.002, +0.047 ns
     - not built

What was not run
----------------

No top layout of the mended RTL was routed, so the top's slew check, flat
timing, the clock estimate of the top's longest nets, the lead at the
partition pins on extraction, the ``lite_clk`` offsets and every sign-off
figure of the top are not measured; the README keeps those of the 92320db
build and says so. The trunk distance, the refitted estimate and the lead
allowance were judged at the tree stage only. ``reset_window`` covers the
two timings of the finding and no others. Leaving test mode within five
``clk`` edges of releasing ``rst_n`` resets the core again; the interface
guide states the rule, and no bench run drives it.
