Release 1.3 build: antenna diodes in the ECO's repair, bounded detailed routes, and the lead at both corners
===========================================================================================================

The first clean build of release 1.3 (commit 0da3cc3, run record "Release
1.3: the clock rule, the fitted clock estimate, clock slew and arrival with
room") stopped in the top's ECO stage, whose detailed route of 1,354
changed nets stayed in its sixth pass for over an hour, and its ECO trim
left the partitions' registers 0.076 to 0.120 ns late at slow. This record
finds why the ECO changed so many nets, bounds the ECO's detailed routes,
sets the partition pins' lead to the partition's own insertion at both
corners, and ends with the build of commit e8f3a5c. The trials ran on the
databases of the 0da3cc3 build: the top's routed database with the
sign-off parasitics that its ECO read, and its scan database for the tree
stage, each with that build's partition views.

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

The ECO stage now takes the diodes (5,985 at the top) off their nets
before it reads the parasitics, since the estimator fails on a netlist
changed after them (EST-0104), and joins them again after the repairs. On
the same routed top:

.. code-block:: text

   [INFO RSZ-0038] Inserted 14 buffers in 32 nets.
   eco: 5985 antenna diodes off their nets during the repairs
   eco: 84 cells added, resized or moved, 1 removed, 20648 locked
   eco: 159 nets to route again

with the same timing after the repairs (slow setup +0.270 ns, fast hold
+0.051 ns).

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
measured in the chain:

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

The release build
-----------------

Not yet complete when this was written.
