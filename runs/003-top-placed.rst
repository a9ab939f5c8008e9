Top placement
=============

The top first stopped in its power grid::

  [ERROR PSM-0069] Check connectivity failed on VDD

The grid script picked its hardened blocks from the list of SRAM names, so
the partitions got no block grid, and the TopMetal2 straps above them touched
only partition pins. The grid now sorts the macros from the database into
SRAMs and blocks, joins the partitions' TopMetal1 pins to TopMetal2 with vias
only, and adds a VDD/VSS pair of TopMetal1 straps in each channel. The
microcode SRAM is found by query and placed at the centre of the south strip.

With the clock and reset ports next to the south SRAM row, the first placed
top read::

  place: pea_top slow corner WNS -1.008 ns TNS -3.930 ns

Every failing path ended at a partition's ``rst_n`` pin, where the
partition's view put a 3.2 ns setup. The view had been written with
``test_mode`` free, so the reset synchronizer's test bypass showed as an arc
from ``rst_n`` to every reset pin inside the partition, which the functional
mode never has. The views are now written with ``test_mode`` held low.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - a
     - ports beside the SRAM row
     - -1.008
     - -3.930
   * - b
     - partition views with ``test_mode`` low, partition sized for 52% at the end
     - -0.071
     - -1.031

The remaining worst paths run from ``rst_n`` through the top's own test
bypass into registers of ``pea_ctrl``. They exist only because the flow
leaves ``test_mode`` free; the sign-off modes hold it. Hold was not repaired
at placement.
