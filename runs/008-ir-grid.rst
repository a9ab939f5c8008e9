Power grids and the IR estimate
===============================

``make ir-estimate`` places the workload's estimate on the placed databases
(typical corner, 1.20 V, input activity 0.5, placement parasitics, the kit's
sheet and via resistances) and writes the voltage files in sign-off's format,
which ``scripts/ir_by_instance.py`` combines per partition instance at 1.25
times the power. The first grids gave, for the worst instance::

  u_part0 VDD: top 84.72 mV + partition 7.29 mV, at 1.25x 9.58%   FAIL

The straps covered only 3 to 7% of their layers, and five point taps per
rail fed an 8.46 mm die. The partition's TopMetal1 straps became 10 um at a
37.8 um pitch (53% of the layer), the top's TopMetal2 straps 18 um at 60 um,
and each channel kept its own VDD/VSS TopMetal1 pair. A first top grid lost
VSS: a core TopMetal1 strap landed in every channel on top of the channel
pair, so VDD joined through it by chance and VSS had no path; the top's
TopMetal1 pitch moved to 151.22 um and the grid stage now fails when a net
loses its channel strap. Each tap is modelled as a 20 um TopMetal2
connection, given to sign-off as five points 5 um apart; a single point per
tap moved the result by only 0.02 points.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition VDD / VSS
     - Top VDD / VSS
     - Worst at 1.25x
   * - first grids
     - 1.53% / 1.24%
     - 3.35% / 13.6%
     - 18.5%
   * - new partition grid
     - 0.56% / 0.59%
     - 
     - 
   * - new top grid
     - 0.56% / 0.59%
     - 0.48% / 0.57%
     - 1.44%

The figures are estimates on placed databases with a default activity, not
the workload's. The partition's own sign-off ``ir`` check passed on the first
grid with the workload's activity (run "Partition routed and its first full
sign-off run"); the per-instance total at sign-off needs the routed top.
