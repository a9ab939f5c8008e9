The partitions' clock pins' hold uncertainty
============================================

The top's constraints gave the partitions' clock pins ``u_part0/clk`` to
``u_part3/clk`` their own setup uncertainty (0.335 ns) with ``-setup``
alone. Commit 1da8005 gives them ``-hold 0.05`` as well (design review
G13). This record is the build of commit 1da8005 as far as it went.

What the constraint did
-----------------------

An uncertainty set on a pin replaces the clock's uncertainty at that pin
for setup and hold alike. In sta, on two sg13g2_dfrbp_1 registers with a
buffer between them, a 5 ns clock with ``-setup 0.255`` and ``-hold 0.05``
on the clock, and the typical views of the kit, the second register's
hold requirement and setup requirement read:

.. code-block:: text

   clock uncertainty only                 hold required  0.02 ns, setup required 4.63 ns
   pin -setup 0.335 on the capturing pin  hold required -0.03 ns, setup required 4.55 ns
   pin -hold 0.3 alone instead            hold required  0.27 ns, setup required 4.89 ns

So a ``-setup``-only pin uncertainty drops the clock's 0.05 ns of hold
uncertainty there, and a ``-hold``-only one drops the clock's 0.255 ns of
setup uncertainty. The first was the top's constraint at the four
partition clock pins, in the top's flow and in its sign-off through the
partitions' views. The second is the flow's hold margin at the SRAMs'
clock pins (0.3 ns from the tree stage on, both levels), which sign-off
does not read; it is listed as design review G14 and not mended, since a
mend changes the layout of both levels.

How the build was made
----------------------

The machine was new, so both levels were built from an empty build folder
at ``THREADS=8``, each from its own make. ``make pea_part-gds
pea_part-abstract`` took 52 min (29 min on the machine of the build of
commit 29a938f; its route stage 27 min). ``make pea_top-gds
pea_top-abstract`` reached the end of its route stage after 1 h 41 min,
of which the route stage took 1 h 26 min against 38 min on the build of
commit 29a938f, part of it beside the partition's sign-off run at ``-j
4``. At that rate the ECO and finish stages (1 h 46 min and 1 h 30 min on
the build of commit 29a938f) would have ended some 7 hours later, past the
time set for this build, so the top was stopped at the start of its ECO
stage and not taken through sign-off.

The partition
-------------

The partition's flow does not read the top's constraints, and its stages
gave the figures of the build of commit 29a938f (global route: setup
-0.009 ns, hold +0.057 ns after repair). Its sign-off and the steps of
``make signoff`` that read only the partition, each run as ``make
signoff`` gives it:

.. code-block:: text

   SIGNOFF PASS pea_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... wire_length_um=1.4176e+06 ... setup_slack_ns=0.14469 hold_slack_ns=0.07236 ...
   ci: [1] floorplan_pea_part PASS after 5 s
   ci: [1] antenna_pea_part PASS after 556 s
   ci: [2] scan_sim_pea_part PASS after 86 s

``runs/signoff.csv`` did not change with its ``--record`` run.

The top to its route stage
--------------------------

The top's stages with the mended constraints, to the end of the route
stage:

.. code-block:: text

   cts: after repair: pea_top setup WNS 0.298 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   grt: repaired: pea_top setup WNS 0.002 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
   grt: 0 congested tiles in 9_grt_congestion.rpt
   route: pea_top 651 routing markers, 0 antenna nets
   route: placement wires: pea_top setup WNS 0.170 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns

The global-route figures equal those of the build of commit 29a938f. On
the global-route database, with the flow's constraints (both modes' test
pins free), the partitions' views and the global route's parasitics, the
worst hold check at each partition's inputs, with the 0.05 ns now
counted:

.. code-block:: text

   slow  u_part0  +0.878 ns (from u_bc0.bc_sh[2]_reg)
   slow  u_part2  +0.895 ns (from u_bc2.bc_lane[15]_reg)
   fast  u_part0  +0.290 ns (from u_bc0.bc_sh[2]_reg)
   fast  u_part1  +0.258 ns (from u_bc1.fill_data[16]_reg)
   fast  u_part2  +0.266 ns (from u_bc2.bc_lane[15]_reg)
   fast  u_part3  +0.303 ns (from u_bc3.bc_lane[25]_reg)
   fast  whole top  +0.050 ns (u_bist_stage.read_data[3]_reg/SCD)

These were read by ``report_checks -to [get_pins u_partN/*] -path_delay
min`` after ``estimate_parasitics -global_routing`` in a session opened
with the flow's own setup on ``9_grt.odb``; the two slow lines for
``u_part1`` and ``u_part3`` were not read. They are the flow's estimate,
not sign-off's extraction. The top's sign-off hold on the build of commit
29a938f (+0.102 ns at fast) ends at ``u_ctrl.bist_inject_reg``, inside the
top.

What is open
------------

The top has not been signed off with the mended constraints, and no step
of ``make signoff`` that reads the top was run. The README's top figures
stay those of the build of commit 29a938f.
