Repeatable builds, the top closed before routing, and the wrap by its shares
============================================================================

Release 1.0 gave SIGNOFF FAIL at the top when it was built from a clean
checkout (run record "Release 1.0 from a clean checkout"). This record
follows the two causes, a synthesis step whose output moved with the
environment and a top that reached detailed routing about 2 ns from
closure, and the changes that followed: the sequencer's loop path, the wrap's
budget by segment, and a top sign-off that derates the partitions' check
arcs. Its figures come from three kinds of run, each named where it is
used: ``make signoff THREADS=8`` on a clean checkout of commit 1eeca49 (the
release run), a second clean build of the same commit for the comparison of
stages, and a trial of the top with the flow of commit cd263eb and the wrap
at the layer's width, from placement to the sign-off command's timing
check, on a partition built earlier from the same constraints (the trial;
that partition's sign-off timing gives setup +0.122 ns and hold +0.080 ns).

Repeatable builds
-----------------

Each stage's database, netlist and reports were compared by checksum across
clean builds at eight threads. Three builds of the partition of d0adbbf (two
fresh clones built by ``make LEVEL=pea_part abstract``, and the release
build of 7cbc2fe run by ``make signoff`` from another folder) gave the same
file at every stage from synthesis to the Liberty views, and the sign-off
command's timing run on two of them gave the same slack to the picosecond
(+0.115693 and +0.076702 ns). Two builds of the top from those clones agreed
through global routing.

A fourth build of the partition, run by ``make signoff`` after the first
changes of this record, gave another netlist. With the netlist's adder names
set aside, the two netlists were the same text. Yosys's ``submod``, which
moves the six accumulator adders into a module of their own for their own
mapping script, numbers the new module's ports from the wires' memory
addresses when the wires have no public name, so the six sums could be
named ``n1`` to ``n6`` in any order. The order followed the size of the
environment that Yosys copies into its Tcl interpreter: six runs of one
checkout with an extra variable of 37 to 222 characters gave four different
netlists, and everything after synthesis differed with the names. The flow
now gives those wires names of their own (``autoname``) before ``submod``,
and the same six runs gave one netlist. The top's synthesis has no such
step, and three runs with different environments gave one netlist.

After the fix, the release build of 1eeca49 and a second clean build (another
folder and a lower scheduling priority, its first stages run by ``make
signoff`` and the rest by the stage targets) gave identical files for every
partition stage, the final database, the LEF and the three Liberty views, and
so did two builds of cd263eb, the second of them with an extra environment
variable of 52 characters. The top's synthesis, floorplan, macro, pin, power-grid, placement,
scan and global-route databases of both builds are identical. The clock-tree
stage's database differs in six bytes beside the names of the tree's delay
buffers in the database's name table, while the global-route database written
from it is identical again; those bytes were not traced further. Both builds
then stopped at the same place in detailed routing (below), which is
repeatable too.

No build of this work ran on a second machine, so the spread between
machines is not measured. The flow pins eight threads, reads no date, and
takes every input from the checkout and the installed tools.

The top before detailed routing
-------------------------------

Release 1.0's top met timing only through its post-route ECO. At placement
the wrap was still the placeholder that ``repair_design`` had buffered, timed
at -1.9 ns, and it stayed there until global routing rebuilt it. The reset
ports were bounded to half the core period through the synchronizers' test
bypass, which the flow times because it leaves the test pins free, and
``rst_n`` reached the broadcast registers at -0.52 to -0.96 ns. The
platform's wire values put Metal3 at 1.54 ohm/um, where a fit to sign-off's
slow SPEF of the routed top gives 0.59 ohm/um, so every long net, the wrap
first, read about twice its extracted delay.

Three changes took these at their causes. The wrap is built with its final
repeaters right after placement and kept from repair from there on. The
reset ports' bound is half the scan period while the flow leaves the test
pins free, since the bypass is used only under the scan clock; sign-off
still bounds them to half the core period in ``func``. The top's wire
estimates take per-layer resistance and capacitance fitted by
``scripts/rc_fit.py`` (now fitting resistance as well) on Metal2, Metal3
and Metal5, and a length-weighted signal value for placement; Metal4 keeps
the platform's values, on which the clock tree's lead was set.

Setup WNS of the top at slow after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, clean build
     - Release 1.1
   * - placement
     - -2.008
     - +0.299
   * - clock tree, after repair
     - -2.52
     - +0.130
   * - global route, after repair
     - -1.900
     - +0.041
   * - sign-off parasitics, before the ECO
     - -1.393
     - +0.167 (trial)
   * - ECO, after its reroute
     - -0.258
     - +0.166 (trial)
   * - finish, extracted
     - +0.143
     - +0.502 (trial)
   * - sign-off
     - -0.045
     - +0.304 (trial, timing only)

The release build reached +0.299, +0.130 and +0.041 ns at placement, the
clock tree and global route, and then stopped in detailed routing (below).
The later figures are the trial's, whose first three stages read +0.150,
+0.119 and +0.129 ns. The worst path of each class at each stage of the
trial (the top's ``reports/*_classes.txt``, on estimated wires through
global routing and on sign-off's extraction from the ECO on, and ``make
top-classes`` on the sign-off layout):

.. list-table::
   :header-rows: 1

   * - Class (setup slack, ns)
     - Placement
     - Global route
     - Sign-off parasitics, before the ECO
     - Finish, extracted
     - Sign-off layout
   * - wrap
     - 1.231
     - 0.351
     - 0.942
     - 1.089
     - 0.964
   * - neighbour_shift
     - 3.742
     - 3.212
     - 3.224
     - 3.219
     - 3.228
   * - partition_inputs
     - 4.965
     - 4.108
     - 4.026
     - 4.284
     - 4.066
   * - partition_outputs
     - 2.061
     - 1.215
     - 1.619
     - 2.011
     - 1.692
   * - reset_tree
     - 2.701
     - 2.168
     - 2.109
     - 2.337
     - 2.219
   * - control_port
     - 0.541
     - 0.152
     - 0.246
     - 0.771
     - 0.363
   * - sequencer
     - 0.701
     - 0.967
     - 0.793
     - 1.199
     - 0.937
   * - mover
     - 0.150
     - 0.129
     - 0.167
     - 0.502
     - 0.304
   * - broadcast
     - 2.722
     - 1.603
     - 1.549
     - 1.647
     - 1.647
   * - all
     - 0.150
     - 0.129
     - 0.167
     - 0.502
     - 0.304
   * - wrap wire without derate (ns), u_part3 to u_part0 / back
     - 2.382 / 2.444
     - 2.636 / 2.784
     - 2.213 / 2.105
     - 2.088 / 1.983
     - 2.207 / 2.085

Every class is met at placement and at global route, so the ECO mends tens
of picoseconds (+0.167 to +0.166 ns over the whole top) instead of 1.4 ns.
Only the wrap moves by more than 0.2 ns between the estimate and extraction:
its wire reads 2.72 ns at global route and 2.21 ns on sign-off's
parasitics, so the fitted values still overestimate a long straight wire
whose resistance is mostly metal, not vias. That error is on the safe side
and the ECO does not need to act on it.

The sequencer's loop path
-------------------------

Release 1.0's worst path before its ECO ran from the sequencer's read
half through the sync readiness, the stall and the fetch step into
``loop_left``, and the loop and address-generator updates behind it were
down to -0.9 ns. After the ECO the path held 15 levels of X1 and X2 cells
with slews of 0.5 to 0.86 ns, and its capture register was clocked 0.30 ns
before its launch register from the other half of the sequencer's gated
tree.

The RTL now forms the sync readiness for both read halves from the mover's
flag registers, so the read half only selects; leaves the stall out of the
program-halt term, where it was redundant, so it joins the fetch step last;
and keeps ``loop_left == 1``, ``loop_count != 0`` and ``agu_left == 1`` as
registered flags, so the loop-end decision, the next count and the
generators' row step need no wide compare behind the stall. The cycle
behaviour is unchanged, and the six cycles from fetch to the lane op
register stay as they were. Assertions in ``pea_seq`` hold each flag to its
counter in every bench run. Bench, coverage and mutants pass at the top
(16 bench items, 7 coverage items, mutants 2 of 2 items on commit b2fb6e5).
The sequencer class is at +1.195 ns after global route in the release build
and at +0.937 ns on the trial's sign-off layout. The two halves of the gated tree were not rebuilt, since the path
no longer binds; their skew is listed as open.

The wrap by its shares
----------------------

The split gives the sender 0.8 ns, the wire 1.8 ns and the receiver 4.0 ns.
The flat timing script now splits each wrap direction's worst setup path at
the partitions' boundaries and holds each part, without the 5% derate, to
its share; ``make top-classes`` and the stage reports give the wire alone
on the top's own timing.

**Receiver.** The partition's shift inputs now arrive at 3.685 ns, the
period less the uncertainty, the capture setup, 5% of 4.0 ns and the 4.0 ns
themselves, where 2.6 ns had let the partition's flow spend 4.98 ns on the
receiving path. The partition's flow held it with no RTL change. In the
release build its shift-input class is at -0.062 ns after global route,
-0.136 ns on sign-off's parasitics before the ECO and +0.164 ns on the
finish stage's extraction, and the partition's ECO ends at +0.097 ns setup
and +0.041 ns hold over all its paths. In the trial's flat timing the
receiver takes 3.46 ns (u_part3 to u_part0) and 3.34 ns (u_part0 to u_part3)
without the derate, within its 4.0 ns.

**Sender.** The shift outputs of the row's end partitions drive the top's
wire down the partition's edge to the first wrap repeater, which the top now
stands just south of the partition's corner (the partitions fill the core's
width, so no cell can stand beside the pin). The partition's constraints give
those outputs 60 fF, the wire of up to 215 um and the repeater's input, and
its sign-off checks the 0.8 ns output budget at that load. In the trial's
flat timing the sender takes 0.38 and 0.41 ns.

**Wire.** The wire keeps missing its 1.8 ns share. On sign-off's slow
parasitics, without the derate, it took:

.. list-table::
   :header-rows: 1

   * - Wrap
     - u_part3 to u_part0
     - u_part0 to u_part3
   * - release 1.0: seven sg13g2_buf_16 on the row, double spacing
     - 2.031 ns
     - 2.010 ns
   * - corner repeater added, twice the layer width (trial)
     - 2.552 ns
     - 2.242 ns
   * - corner repeater added, the layer's width (trial)
     - 2.213 ns
     - 2.105 ns
   * - the same, flat timing of the trial's sign-off outputs
     - 2.211 ns
     - 2.089 ns

The first three rows are the top's wire on sign-off's parasitics before the
ECO (the ECO stage's ``10_eco_before_classes.txt``), each on a partition
built earlier from the same constraints. Twice the width
halved the wire's resistance and read 2.13 ns at global route, but its runs
across the south SRAMs took 0.39 to 0.58 ns each after routing, against 0.24
to 0.40 ns before, and the finish stage's reroute after antenna repair broke
the wide wires' connectivity (DRT-0206), so the layer's width stays. The
corner repeater adds one sg13g2_buf_16 stage, about 0.14 ns, to the wire and
takes the long run down the partition's edge off the sender. The repeaters'
spacing was not derived from the extracted RC, and the wrap's nets were not
routed first; those are the next attempts. The split is not re-drawn,
because fewer than three attempts at the wire itself have been made. The
wrap's timing in one cycle, which is the requirement, holds with the margin
that the receiver's share now leaves (below).

Top sign-off against flat timing
--------------------------------

The partition's Liberty views give each input's setup and hold as one
figure without the 5% derate that flat timing applies inside the partition,
so the top's sign-off was optimistic on every path that enters a partition:
on release 1.0's database it gave +0.142 ns where flat timing gave the wrap
-0.082 ns. The top's constraints now derate the partitions' check arcs by 5%
(late 1.05 for setup; OpenSTA takes the early factor for hold, and the hold
figures that bind are positive, so it is 1.05 too). On release 1.0's
database the top's sign-off then gives the wrap -0.047 ns. On release 1.1:

.. list-table::
   :header-rows: 1

   * - Path (setup, slow, ``func``)
     - Top sign-off layout through the views (``make top-classes``)
     - Flat timing
   * - wrap, u_part3 to u_part0
     - +0.964
     - +0.922
   * - partition boundary (worst into or out of a partition, not the wrap)
     - +1.692 (u_part3/bist_done)
     - +1.659 (u_part3/bist_done_reg)

Both agree within 0.05 ns, in the trial. The top's sign-off timing of the
trial (``signoff run --only timing``) gives setup +0.304 ns and hold
+0.027 ns.

The release run
---------------

``make signoff THREADS=8`` on a clean checkout of 1eeca49 built the
partition (23 minutes) and the top through global routing, and then its
detailed routing of the top stopped progressing: after the antenna diodes
(122) the router's third iteration reached 80% with 100 violations and has
worked on one tile with one thread since, for over 55 minutes when this
record was written. The second build of the same commit stopped at the same
iteration and the same count. Release 1.0's build once spent 25 minutes on
one tile at the top. The run was left going, and nothing after it (the
top's ECO, finish and GDS, the sign-off command on both levels, flat timing,
IR, idle power and the views) has a figure from release 1.1. Two earlier
clean runs of this work stopped on faults that their own logs named and that
were fixed: the ECO's hold repair could not legalise with the rows full of
fill (DPL-0036, 35 cells beside the wrap's repeaters), and taking the fill
out after the parasitics were read stopped the estimator (EST-0104).

The trial also showed two misses that the release run would have met. Flat
timing clocks the partitions' registers 0.22 to 0.24 ns after the top's at
slow (0.12 to 0.13 ns at fast), because the partition pins' lead came out at
1.01 ns on sign-off's parasitics where the tree built it to 1.18 ns and the
partitions need 1.24 ns; in release 1.0 it grew from 1.18 to 1.25 ns
instead. The wrap, the fitted wire values and the new partition changed the
top's placement, and which of them moved the pins' branch was not found.
The top's sign-off failed its electrical check on one staging SRAM output
(``u_mover.u_stage_lo.u_macro/B_DOUT[8]``, 64.62 fF against 64 fF), which
the finish stage's buffering of such pins did not reach.

What was not done
-----------------

- The release run did not finish, so release 1.1 has no sign-off verdict,
  IR, idle-power or view figures, and ``signoff run --release`` was not run.
- The two halves of the sequencer's gated tree (0.30 ns apart in release
  1.0) were not rebuilt.
- The wire's share was tried twice (width, and a corner repeater that
  belongs to the sender's fix); the repeater spacing from the extracted RC
  and routing the wrap first were not tried, and the split was not
  re-drawn.
- No build ran on a second machine.
