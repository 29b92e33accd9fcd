place-1: scan chain order and macro channels
============================================

The first placements of the full netlist overflowed the global-route
estimate at the mouths of the bank channels, with 1,230 gcells over capacity.
The scan stitch sorted the flops of each chain in the wrong direction of the
row snake, so every chain crossed the die hundreds of times and its wires
filled the channels. Sorting by row and then alternating the direction in
each row cut the chain wire from 874 mm to 127 mm, and the over-capacity
gcells fell from 1,230 to 2.

The placer also filled the channels between the banks with logic. A soft
blockage of 40 um around each macro was compared on two placer seeds with
10 um and none.

.. list-table::
   :header-rows: 1

   * - halo
     - setup WNS (ns)
     - gcells over capacity
   * - none or 10 um
     - not recorded
     - 107 to 392
   * - 40 um
     - -0.16 and -0.12
     - 1 to 2

The 40 um halo is kept in ``flow/macros.tcl``. Only the global-route
estimate was read, not a real global route.
