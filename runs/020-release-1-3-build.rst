Release 1.3 build: antenna diodes in the ECO's repair, bounded detailed routes, and the lead at both corners
============================================================================================================

The first clean build of release 1.3 (commit 0da3cc3, run record "Release
1.3: the clock rule, the fitted clock estimate, clock slew and arrival with
room") stopped in the top's ECO stage, whose detailed route of 1,354
changed nets stayed in its sixth pass for over an hour, and its ECO trim
left the partitions' registers 0.076 to 0.120 ns late at slow. This record
finds why the ECO changed so many nets, bounds the ECO's detailed routes,
sets the partition pins' lead to the partition's own insertion at both
corners, follows the clock rule's spacing faults to the stages that route
after the route stage, and gives the build of commit 1e60b39. The trials
of the ECO and the tree stage ran on the databases of the 0da3cc3 build
(the top's routed database with the sign-off parasitics that its ECO read,
and its scan database, with that build's partition views), those of the
clock rule's spacing on the partition of the 1e60b39 build.

Why the ECO rerouted 1,354 nets
-------------------------------

The ECO's slew, load and fanout repair on the top's routed layout printed:

.. code-block:: text

   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0035] Found 258 fanout violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0038] Inserted 489 buffers in 286 nets.
   eco: 1222 cells added, resized or moved, 1 removed, 19985 locked
   eco: 1354 nets to route again

The global-route stage's repair had found no fanout violation on the same
nets. Between the two, the global-route stage gives long nets their antenna
diodes and the route stage repairs antennas, and the timer counts each
sg13g2_antennanp input as a load against the Liberty views'
``default_max_fanout`` of 8; the constraints' own ``set_max_fanout`` does
not lift a Liberty limit. A count of every net's loads without the diodes
found none over 8. Sign-off counts fanout without the diodes, so the 489
buffers served no limit that it judges. The markers that the ECO's route
kept lay almost all in the south strip between x 4200 and 4800 um, beside
the gated root (``clknet_0_clk_regs`` in 15 of 123), where the new buffers
went.

A first fix took the diodes (5,985 at the top) off their nets for the
repairs and joined them again afterwards. The repair then inserted 14
buffers and the ECO changed 84 cells and 159 nets, but the detailed route
routed every diode net again: 28,972 markers after its first pass against
14,317 before, with most of the new shorts on Metal3 and Metal5. The ECO
stage now leaves the netlist alone and holds, by dont_touch during the
slew, load and fanout repair, every net whose loads other than diodes are
within the limit of 8 and none of whose pins is within the repair's margin
(25%) of a slew or load limit. On the same routed top:

.. code-block:: text

   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0038] Inserted 25 buffers in 34 nets.
   eco: 253 nets over the fanout limit by their antenna diodes alone held for the repair
   eco: repaired: pea_top slow setup WNS 0.266 ns, hold WNS 0.224 ns
   eco: repaired: pea_top fast setup WNS 2.572 ns, hold WNS 0.051 ns
   eco: 128 cells added, resized or moved, 1 removed, 20615 locked
   eco: 204 nets to route again

The partition's ECO held one net and changed 28 cells (29 before).

Bounded detailed routes
-----------------------

With ``-droute_end_iter 64`` the router runs five search-and-repair passes
after its first and then passes on tiles around the guides of the marked
nets; on the ECO of the 0da3cc3 build the sixth pass ran on one thread
for over an hour on 78 markers, and it did so again in a trial. The ECO
and finish stages now route in rounds (``route_in_rounds``, flow/open.tcl):
a round stops after pass 5 (``ECO_ROUTE_LAST_PASS``; the option's count
includes its last pass, so a value of 6 still reached the guide-tile pass),
and the nets named in its markers lose their wires. On the 1,354 nets, more
rounds did not converge:

.. list-table::
   :header-rows: 1

   * - Round
     - Markers after pass 0
     - Markers after pass 5
     - Signal nets in them
   * - 1
     - 14,317
     - 78
     - 61
   * - 2
     - 2,386
     - 103
     - 67
   * - 3
     - (not kept)
     - 123
     - 75

so ``ECO_ROUTE_ROUNDS`` is 1, and markers left after it get one run of the
full schedule.

The lead at both corners
------------------------

The tree stage had lengthened the registers' branch at the ``clk`` port
with sg13g2_buf_16 to one goal at slow (``CLOCK_EARLY_NS``, 1.17 ns),
which had been taken from a trial partition. It now reads the partition's
insertion at slow and fast from the partition's abstract, adds the amount
by which extraction of the routed top read the lead shorter than the tree
stage's estimate (0.015 ns at slow and 0.009 ns at fast, from the 0da3cc3
build: 1.155 to 1.162 ns estimated, 1.135 to 1.155 ns extracted), and
lengthens the branch to both goals with a mix of sg13g2_buf_16,
sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd3_1. Each pass measures what one
more cell of each kind adds at both corners in front of the branch and puts
in the counts that leave the smaller of the two errors. The steps that it
measured in the chain, with the pins' branch repeated every 600 um:

.. code-block:: text

   cts: pass 2 at clk, 3 0 0, 0.065 ns off on the steps {sg13g2_buf_16 0.0938 0.0415} {sg13g2_dlygate4sd1_1 0.3113 0.1280} {sg13g2_dlygate4sd3_1 0.6938 0.2988}

Each kind adds 0.41 to 0.44 of its slow delay at fast, while the lead still
needed (0.324, 0.059 ns) at that point, a ratio of 0.18: the pins' branch
and the registers' path differ mostly in wire and in slews, not in cells, so
no mix of cells at the port can give it, and the search keeps
sg13g2_buf_16, whose steps are the finest. The pins' branch was repeated
every 600 um and the registers' root feed every 900 um. Repeating both
every 900 um made the two paths alike:

.. list-table::
   :header-rows: 1

   * - Pins' branch repeaters
     - Lead at slow, fast on the estimate (ns)
     - Against goals of 1.231, 0.532
   * - every 600 um
     - 1.188, 0.597
     - -0.043, +0.065
   * - every 900 um (and 1000 um)
     - 1.209, 0.581
     - -0.022, +0.049
   * - every 1200 um
     - 1.221, 0.546, with two partitions 1.3 ns apart
     - the slew goal's copies broke the branch (1.27 ns of slew)

The ECO's trim on each pin then takes the drive with the smaller of the
two errors on sign-off's parasitics, which at 900 um should leave about
0.035 ns at each corner. The lead's composition and scaling are in the
Integration notes.

The clock rule against the layout rules
---------------------------------------

Sign-off's ``drc`` check was run alone (``signoff run signoff/pea_part.toml
--only drc``, its own ``--out``) on the partition's final layout of the
0da3cc3 build, the first with the clock rule, whose sign-off the stalled
top had kept from running. It failed:

.. code-block:: text

   rule/M3.b: 15 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (264.96, 130.78) in pea_part, ...
   rule/M3.e: 10 of '5.17. M3.e Min. space of Metal3 lines if, at least one line is wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (264.96, 130.78) ...

Each marker is a gap of 0.12 um between two Metal3 wires on neighbouring
tracks, over runs of 0.3 to 86 um, and M3.e applies only where one of them
is wider than 0.195 um, as the clock rule's 0.40 um wires are: the router
left no track free beside a wide wire. A detailed-route pass on the routed top of the same build, run in
a session of its own with no net changed (``detailed_route
-droute_end_iter 0``), reported 664 markers where the route stage had
ended with none, many of them spacing of one clock-rule net to itself
(``clknet_6_25__leaf_clock_gated_regs``, ``clknet_0_clk_regs``,
``clknet_3_0_0_clk_regs``) and of the wrap's nets, which have a rule of
their own. The partition's layout after its route stage, written to GDS from
``10_route.odb`` by the flow's own steps and given the same ``drc`` check,
passed it: the markers come from the ECO and finish stages, which route
again in sessions of their own. This suggests that the router of a later
session does not read the rule's wires as the session that routed them
did; it was not traced further. It would explain every fault met since the clock rule came in: the nine clock nets that the
partition's ECO left open in extraction, the ECO markers beside the gated
root that three rounds of rerouting put back in the same places (between
``u_ctrl.uc_rdata[43]`` and ``clknet_0_clk_regs`` on Metal3 from x 4400 to
4519 um, 0.12 um apart, among others), and the guide-tile passes that ran
on one thread for half an hour to over an hour on marked rule nets. The
clock rule is open: its wires must keep their spacing through every later
session, or the clock nets need the rule's low resistance by other means
(the upper layers at default width, which overflowed beside the gated root
when bound there).

The clock rule's wires in a later session
------------------------------------------

The same check-only pass (``-droute_end_iter 0``) on the partition's routed
layout of the 1e60b39 build, in a session of its own, reported 25 markers
on a layout that sign-off's drc passes. Nine of them are spacing of one
clock-rule net to itself on Metal4, in boxes 0.28 by 0.40 um, on exactly
the nine nets that the partition's ECO later left open in extraction
(``clknet_6_45__leaf_clock_gated_regs``, ``clknet_3_4_0_clock_gated_regs``
and seven more). Setting the rule on those nets again in the session
changed nothing (25 markers again). The stages after the route stage
therefore now take the wires off every net of the clock rule and route
them again with the changed nets (``destroy_clock_rule_wires``,
flow/open.tcl), in the ECO stage always and in the finish stage whenever it
routes. On the partition's routed database of the 1e60b39 build, with its
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Partition after ECO and finish
     - Build of 1e60b39
     - ECO routing the rule's nets again
   * - Nets routed by the ECO
     - 76
     - 76 and the rule's 97
   * - Markers after the ECO's route
     - 0
     - 0 (``route: round 1 left no markers``)
   * - Nets open in the ECO's extraction
     - 9 (routed again by the finish stage)
     - 0
   * - Sign-off routing
     - fail, 17 markers
     - pass
   * - Sign-off drc
     - fail, M3.b 12, M3.e 9, M5.b 1, M5.e 1
     - pass
   * - Setup, hold after the finish stage (flow's extraction)
     - +0.124, +0.049 ns
     - +0.129, +0.034 ns

On the top's routed database of the same build, the ECO routed the 320
nets of the rule again with its 175 changed nets; its bounded route left
2 markers instead of 6, shorts on Metal4 and Metal5 between signal nets
beside the gated root (``net8789``, ``net11045``, ``u_ctrl.cmd_data[14]``,
``net8253``), which the full schedule and the antenna round kept; that
trial was stopped there. No clean build has the change yet. The
hold after the finish stage fell to +0.034 ns on the flow's extraction
with the clock nets rerouted; sign-off's hold of that layout was not run.

The release build
-----------------

``make signoff THREADS=8`` on a clean checkout of commit 1e60b39, with an
empty build folder, passed the partition's flow in 2,060 s. The top's
tree stage built the lead to 1.211 ns at slow and 0.578 ns at fast against
goals of 1.231 and 0.532 ns (partition insertion 1.2159 and 0.5233 ns),
with eight sg13g2_buf_16 at the port. Its route stage ended with no
marker, but the antenna round's third guide-tile pass ran on one thread
for 29 minutes (55 markers). On sign-off's parasitics of the routed top,
the ECO's trim gave:

.. code-block:: text

   eco: u_part0/clk lead 1.167 ns at slow against 1.216 ns, 0.542 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10581
   eco: u_part1/clk lead 1.172 ns at slow against 1.216 ns, 0.541 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10579
   eco: u_part2/clk lead 1.176 ns at slow against 1.216 ns, 0.543 ns at fast against 0.523 ns, with sg13g2_buf_8 in clock_pin_trim10577
   eco: u_part3/clk lead 1.186 ns at slow against 1.216 ns, 0.557 ns at fast against 0.523 ns, with sg13g2_buf_4 in clock_pin_trim10575
   eco: 254 nets over the fanout limit by their antenna diodes alone held for the repair
   eco: 85 cells added, resized or moved, 2 removed, 20728 locked
   eco: 175 nets to route again
   route: round 1 left 6 markers on 4 signal nets

The partitions' registers would be 0.030 to 0.049 ns late at slow and
0.018 to 0.034 ns early at fast, against 0.076 to 0.120 ns late at slow in
the 0da3cc3 build; extraction shortened the lead by about 0.035 ns at slow
and 0.03 ns at fast against the tree stage's estimate, more than the 0.015
and 0.009 ns allowed for, which came from the 600 um branch. The six
markers lay beside the gated root again, on ``clknet_0_clk_regs`` and
``clknet_0_clock_gated_regs`` among others. The full schedule that
followed (64 passes) and the antenna round, about 40 minutes together, kept
all six,
and the ECO's own extraction then read:

.. code-block:: text

   eco: pea_top 6 routing markers, 0 antenna nets
   eco: after: pea_top slow setup WNS 0.176 ns, hold WNS 0.102 ns
   eco: after: pea_top fast setup WNS 2.553 ns, hold WNS -0.063 ns
   eco: after:   fast hold -0.063 ns at u_bc2.bc_rd_addr[4]_reg/SCD
   eco: after: 11 violating endpoints in 10_eco_after.txt
   eco: after: worst pin at 0.904 of its slew or load limit

The full schedule's reroutes of the clock nets had moved fast-corner hold
by about 0.1 ns after the hold repair. The build was stopped in its finish
stage, since the partition's sign-off had already failed on the clock
rule's spacing. There is no final top, no sign-off of the top, no flat
timing and no ``--release`` run.

The partition's sign-off on this build's final layout, run alone with its
own ``--out`` (not ``--release``), failed only on the clock rule's spacing:

.. code-block:: text

   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/Metal3: 14 ... _07694_ and net13040 at 264.960 130.780 um, clknet_3_4_0_clock_gated_regs and clknet_6_32__leaf_clock_gated_regs at 1191.628 88.880 um ...
         fail rules/Metal_Spacing/Metal5: 3 ...
   FAIL  drc          3 of 7 items passed
         fail rule/M3.b: 12 ...  fail rule/M3.e: 9 ...  fail rule/M5.b: 1 ...  fail rule/M5.e: 1 ...
   figures: ... setup_slack_ns=0.1264 hold_slack_ns=0.071502 ...
   SIGNOFF FAIL pea_part (not signed off): 28 passed; failed: routing, drc

The slew check's partition half on that sign-off's netlist and parasitics
(the top's half has no input yet) passed in both modes: worst clock-tree
pin 0.191, 0.130 and 0.089 ns at slow, typical and fast
(``clkbuf_0_clock_gated_regs/A``), worst share of a limit 0.816 (load of
an SRAM read-data pin at slow).

What was not done
-----------------

Release 1.3 is not built and not signed off: the build of 1e60b39 fails
the layout rules after the ECO and finish stages (the fix above came after
it and is checked on the partition only), the top's ECO ended with six markers
and a hold miss, and no ``--release`` run was made. The sequencer's spread on the gated
tree was not worked on. The clock estimate of the top's long nets was not
fitted further.
