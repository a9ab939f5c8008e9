The clock wires' estimate
=========================

``make clock-estimate`` failed on the build of commit 29a938f: the top's
20 longest clock nets were up to 17.2% off extraction in arrival at their
farthest load (over 13.8%), and the partition's up to 12.1% in slew (over
11.7%). This record gives where the estimate was off, the new values of
``CLOCK_WIRE_RC`` at both levels, and the build of both levels with them.

Where the estimate was off
--------------------------

Inputs: the partition of a build of commit 1da8005, which is the layout
of the build of commit 29a938f, with its sign-off run; and the top of the
same build at the end of its route stage, with a sign-off run ``--only
timing`` on its ``10_route.odb`` for slow SPEF (SIGNOFF PARTIAL, 8 steps
passed, setup +0.218 ns, hold +0.039 ns). On that routed top,
scripts/clock_estimate.tcl reads 16.9% in arrival, 18.9% in delay and
38.4% in slew with the top's setting; the finished top of the build of
commit 29a938f read 17.2%, 19.0% and 36.9%.

scripts/rc_fit.py --rule gives, besides one resistance per unit length
for the path from each rule net's driver to its farthest load, the fit of
that path against its horizontal and vertical extent:

.. code-block:: text

   pea_part, 95 rule nets:  Metal3+Metal5 0.830 ohm/um, Metal4 2.590 ohm/um (wire fit, vias spread)
                            path 1.247 ohm/um; across 1.016, up and down 2.163 ohm/um
   pea_top, 358 rule nets:  Metal3+Metal5 0.860 ohm/um, Metal4 1.294 ohm/um
                            path 0.809 ohm/um; across 0.783, up and down 1.089 ohm/um

The partition's vertical runs take Metal4 between horizontal runs on
Metal3 and Metal5, and each turn adds two via levels, so a path's
vertical extent costs about twice its horizontal one. One resistance for
both directions (1.1 ohm/um) put the estimate of the partition's leaf nets
with long vertical runs about 10% fast in slew (``clknet_6_46``, ratio
1.121) and of its horizontal trunk nets about 10% slow
(``clknet_0_clock_gated``, 0.897).

The top's 20 longest clock nets are nearly all the trunk's repeated nets
and the leaf nets of the gated tree, 766 to 953 um, each mostly one
horizontal run: their paths read 0.57 to 0.73 ohm/um (12 trunk nets, for
example ``net10516``, 541 ohm over 817 um across and 136 um up) and 0.67
to 0.90 ohm/um (8 leaf nets, ``clknet_3_0_0_lite_clk`` the highest),
against the setting's 0.806; among the 10 longest, the 7 trunk nets read
0.57 to 0.73 and the 3 leaf nets 0.67 to 0.74 ohm/um. (The comment in
flow/pea_top.mk gives 0.57 to 0.66 ohm/um for the 10 longest and calls
them all trunk nets; any change to that file rebuilds the top, so the
comment is mended with the next change of the top's settings.) The
estimate was slow on 18 of the 20 and most off in arrival on the trunk's
first repeaters, where
the arrival is small (``net10518``: 0.690 ns estimated, 0.574 ns
extracted). The path's resistance per um of reach falls with the reach,
since the via stacks at its ends weigh less on a longer path, and the fit
over all 358 rule nets is drawn to the many short ones:

.. code-block:: text

   reach (um)   nets   median ohm/um   total ohm / total um
   100 to 200    155       1.425             1.438
   200 to 400     65       1.006             1.017
   400 to 700     95       0.818             0.821
   700 to 1000    43       0.686             0.693

The values were judged by scripts/clock_estimate.tcl's figures on the same
databases, with the resistance of each direction and the capacitances
given to the estimate in turn:

.. code-block:: text

   pea_part (20 nets, 193 to 711 um)      arrival  delay   slew
   1.1 / 1.1 ohm/um, 0.143 / 0.139 fF/um      2.1%   6.9%  12.1%   (setting of commit 29a938f)
   1.2 / 1.2                                  2.1%   7.8%  11.4%
   1.016 / 2.163                              2.5%   6.2%  11.1%   (new setting)
   1.016 / 2.163, 0.144 / 0.137 fF/um         2.4%   6.4%  10.9%
   0.9 / 2.2, 0.144 / 0.137 fF/um             2.2%   5.3%  12.0%

   pea_top (20 nets, 766 to 953 um)
   0.806 / 0.806, 0.142 / 0.149 fF/um        16.9%  18.9%  38.4%   (setting of commit 29a938f)
   0.7 / 0.7                                 14.3%  15.9%  33.4%
   0.6 / 0.6                                 11.8%  15.0%  33.8%   (new setting)
   0.55 / 0.55, 0.146 / 0.125 fF/um          10.5%  16.3%  38.3%
   0.6 / 0.8, 0.146 / 0.125 fF/um            12.4%  14.4%  32.1%

Limits (release 1.3's build): partition 3.0%, 8.4% and 11.7%; top
13.8%, 30.9% and 47.1%. Over a grid of 0.5 to 0.8 ohm/um across and 0.6 to
1.5 ohm/um up and down, the rms of the log ratios of slew and delay over
the top's 10 longest nets (the criterion of ``make clock-estimate``'s fit)
was lowest at 0.55 to 0.6 across and 0.6 up and down (11.1% to 11.4%), and
0.6 ohm/um both ways was the best single value of the fit on the build of
commit 29a938f (rms 11.9%). The partition's lowest rms on its 10 longest
nets (0.9 / 2.2 ohm/um, 5.6%) leaves its slew at 12.0%, so the partition
takes the path fit of each direction instead.

The top's lead at the partitions' clock pins
--------------------------------------------

The tree stage sets the top's lead at the partitions' clock pins on this
estimate, less ``CLOCK_EARLY_EXTRACTION_NS``. On the routed top above,
the mean lead of the four pins read:

.. code-block:: text

   estimate, 0.806 ohm/um      slow 1.2122 ns   fast 0.5339 ns
   estimate, 0.6 ohm/um        slow 1.2177 ns   fast 0.5369 ns
   extraction (sign-off SPEF)  slow 1.2904 ns   fast 0.5903 ns

The new estimate reads the lead 0.0055 ns longer at slow and 0.0030 ns at
fast, so ``CLOCK_EARLY_EXTRACTION_NS`` moves from -0.047 and -0.052 to
-0.042 and -0.049 ns and the tree stage aims at the same extracted lead as
before.

The build
---------

Commit 912ac23, both levels from an empty build folder, each from its own
make: ``make pea_part-gds pea_part-abstract THREADS=8`` took 57 min, then
``make pea_top-gds pea_top-abstract THREADS=12``. The top runs at 12
threads, not 8, to shorten its detailed routing on this machine; the
layout repeats at a fixed thread count, so the top is built at 12 from
now on. Its route stage took 1 h 34 min, beside the partition's sign-off
at ``-j 3`` (1 h 26 min at 8 threads on the build of commit 1da8005,
beside a sign-off run at ``-j 4``).

The partition's tree stage built a clock tree of 1.243 ns mean insertion
at slow on its estimate (1.235 ns on the build of commit 29a938f), and its
abstract gives an insertion delay of 1.2017 ns at slow and 0.5200 ns at
fast, as before. Global route left 0 congested tiles (setup -0.007 ns,
hold +0.057 ns after repair), the route stage 0 markers and 0 antenna
nets. Its sign-off, run as ``make signoff`` gives it but without
``--record``, and the steps of ``make signoff`` that read only the
partition:

.. code-block:: text

   SIGNOFF PASS pea_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... wire_length_um=1.418e+06 power_mw=42.398 ... setup_slack_ns=0.13848 hold_slack_ns=0.069343 ...
   make pea_part-clock-estimate-level: PASS
     clock_estimate: pea_part: 20 longest clock nets (reach 193 to 711 um): extraction against the estimate,
       slew at the farthest load up to 9.8% off, arrival there up to 2.1%, driver-to-load delay up to 5.7%
     rc_fit: CLOCK_WIRE_RC = 0.990 0.144 2.166 0.138
   make pea_part-antenna-strict: 31 rules read, 0 gates over a limit
   make pea_part-scan-sim: 0 failed
   scripts/check_floorplan.py pea_part: 0 failed

The path fit on the new layout (0.990 and 2.166 ohm/um) is within 3% of
the setting it was built with. The clock-path limit of the constraints,
tried again on this partition (pending row ``clock_path_slew``): the
effective SDC of sign-off's slow ``func`` run carries
``set_max_transition -clock_path 0.25`` for ``clk``, and its max_slew
report lists only the data pin
``g_pair[0].u_pair_mem.u_sram.u_macro/A_ADDR[8]`` with 0.1194 ns of
slack, while the project's slew check on the same parasitics reads the
clock pin ``clkbuf_0_clock_gated_regs/A`` at 0.197 ns, 0.053 ns inside
the limit.

The top's tree stage buffered 13 runs of far clock loads (in brackets,
the build of commit 1da8005: 7) and built ``clk`` to 3.267 ns mean insertion at slow on
its estimate, 3.098 to 3.666 ns over its 2,783 registers (3.390 ns, 3.295
to 3.764 ns), with ``lite_clk`` at 3.350 ns and a skew of 0.073 ns
(0.186 ns); its worst clock slew on the estimate was 0.193 ns (0.222 ns).
Global route left 0 congested tiles (setup +0.123 ns, hold +0.052 ns after
repair; +0.002 and +0.050 ns) and the route
stage 851 markers and 0 antenna nets (651), which the ECO stage routes
again. Sign-off's timing run on the routed database (the ECO stage's own,
``--only timing``) read setup +0.343 ns and hold +0.054 ns, and on its
slow SPEF scripts/clock_estimate.tcl, with the limits of ``make
clock-estimate``, read:

.. code-block:: text

   clock_estimate: pea_top: 20 longest clock nets (reach 764 to 954 um): extraction against the estimate,
     slew at the farthest load up to 28.2% off, arrival there up to 11.1%, driver-to-load delay up to 14.0%
   PASS clock_estimate/pea_top/arrival: 11.1% off, at most 13.8%
   PASS clock_estimate/pea_top/delay: 14.0% off, at most 30.9%
   PASS clock_estimate/pea_top/slew: 28.2% off, at most 47.1%

The ECO stage landed the four partition clock pins' leads at 1.184 to
1.217 ns at slow and 0.534 to 0.560 ns at fast against the partition's
1.202 and 0.520 ns, each with a sg13g2_buf_4 trim buffer.

The top's ECO stage stopped three minutes in, in its hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 214 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 286 GRT-0232

   violation type: Horizontal congestion
     srcs: net:clknet_leaf_128_clock_gated_regs net:net10992
     comment: capacity:52 usage:201 overflow:149
     bbox = (4298.4000, 230.4000) - (4305.6000, 237.6000) on Layer -

The ECO's new global route of the whole top, before any repair, leaves no
congested tile (a run of ``flow/eco.tcl`` up to that route on the same
``10_route.odb`` wrote no congestion report). Run again up to the hold
repair, the stage gives the same error. The hold repair's first pass
placed 70 sg13g2_dlygate4sd3_1, nearly all in the south strip, one of them
(``hold10999``) at 4298.40, 230.58 um, in that tile, beside the gated
tree's root gate ``u_cg_core.u_gate``; there the tree stage had packed
the roots and their delay cells, about twenty sg13g2_buf_16 and
sg13g2_buf_8 on the clock rule's nets, into some 40 by 40 um
(``clock_delay_14`` to ``clock_delay_25`` at x 4,304 to 4,340 um). After the
placer made room for the new cells, the incremental global route of the
nets that moved reported the tile 149 tracks over. On the build of commit
29a938f the same stage passed; its tree stage put 14 delay cells there,
this one 13, and its clock arrivals differ, so the hold repair visits other
endpoints.

The ECO's global route before the repairs already allows congestion; its
incremental session did not. Run again on the same ``10_route.odb`` with
``global_route -start_incremental -allow_congestion``, the hold repair ran
to its end (201 hold buffers, hold +0.101 ns on the flow's estimate), and
``global_route -end_incremental`` left two tiles of no capacity one track
over, both on ``net11060`` at the west edge of the staging SRAM
``u_mover.u_stage_hi.u_macro`` (x 3,175 to 3,197 um, y 202 to 209 um).
Commit e8a9b4a takes that flag into the ECO stage of both levels. The
partition's ECO stage, run again with it in the same build folder (10
min), wrote a database of the same content, so its finish stage was not
redone, and its DEF, netlist, LEF, Liberty views and insertion delays are
byte for byte those of the build of commit 912ac23. The top's ECO stage
was started again with it: its hold repair ran to its end (201 hold
buffers; slow hold +0.298 ns, fast hold +0.101 ns on sign-off's parasitics
and the estimate of changed nets), it buffered 69 register clock pins over
200 um from their drivers, and its incremental global route ended with
four tiles, beside the root gate and two more in the south strip, reported
about 190 tracks over. Its detailed route of all 15,026 signal nets went
from 38,622 markers after the first pass to 2 after the 17th, which the
passes to the 26th left, and was still
running (27th pass) when this build was stopped; the stage did not end,
and no sign-off or step of ``make signoff`` was run on the top of this
build.
