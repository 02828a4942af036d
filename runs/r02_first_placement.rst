.. ===========================================================================
.. r02_first_placement.rst
.. First placement of the full design
.. ===========================================================================

==========================
R02 First Full Placement
==========================

The full netlist (depth 18) was placed on the designed floorplan: a 2:1
core of 225.72 x 112.86 um at 52.00% starting utilization, GTC and chooser
banks in the west field, LHT and LTC banks in the east field with the LHT
nearest the spine, 16 scan chains stitched after global placement. The
flow was that of commit b289135 with the RTL of 04306ff.

Placed timing at SS with scan flops, clock gates, 5% derates and 33 ps
uncertainty, ideal clocks and placement parasitics, was met in both
functional modes, so no RTL change was needed before the clock tree.

.. table:: Placed figures

   ============================ ========= =========
   Figure                       func      mbist
   ============================ ========= =========
   Setup WNS at SS (ps)         +98.4     +98.4
   Setup TNS at SS (ps)         0.0       0.0
   Hold WNS at FF, ideal (ps)   -7.0      -7.0
   Cells                        31,056    31,056
   Cell area (um2)              5,809.5   5,809.5
   Utilization                  56.04%    56.04%
   SLVT share                   4.67%     4.67%
   ============================ ========= =========

The worst setup paths ran from the GTC and chooser update head index
through the updater's taken counters (``u_updater.taken_q``), 98 ps short
of the limit. The hold estimate was left to the tree and the routed hold
repair.

Not checked in this run: the scan test enables of the clock gates, which
the later scan shift check found tied low (R04).
