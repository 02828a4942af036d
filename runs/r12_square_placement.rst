.. ===========================================================================
.. r12_square_placement.rst
.. First placement and route of the square derivative
.. ===========================================================================

===========================================
R12 First Placement of the Square Floorplan
===========================================

1 Run
=====

The first layout of release 2.0 ran the flow of plan section 10 on the 1.1
RTL synthesized at 1.000 ns (``make r20-place`` and ``make r20-layout`` of
the scripts committed in b4f4147, with the spare group of the first draft,
NAND2xp5 and NOR2xp33). Synthesis gave 28,044 cells and 4,811.9 um2 of
standard cells, and the floorplan script placed them with 8,467.0 um2 of
macros in the 148.50 um square core, a starting utilization of 60.22%.

The macros stood as planned. The west field holds the GTC banks from
y 64.80 um to the core's top and the chooser banks from y 19.44 um; the
east columns stood at y 32.40 um in this run (the script rounded the
centre down), and the spine was 22.59 um wide after snapping to sites.

2 Placement and global route
============================

Global placement with ideal clocks met setup (+5.8 ps), and after the scan
stitch and repair the placed layout kept +11.3 ps at SS in func and mbist.
The 16 chains came out 579 and 580 flops long, and the 35 spare groups
stayed off them.

.. table:: Placed and routed figures of R12

   ================================= ============ ===========
   Figure                            Placed       Routed
   ================================= ============ ===========
   Standard cells                    30,522       32,695
   Cell area (um2)                   5,808.1      6,003.7
   Utilization (%)                   64.73        65.62
   Setup WNS at SS (ps)              +11.3 ideal  +29.1
   Hold WNS at FF (ps)               -9.1 ideal   +11.7
   SLVT share (%)                    4.28         2.30
   ================================= ============ ===========

Placed figures are with ideal clocks and placement parasitics; routed
figures are the router's own extraction, not sign-off. Global route left
6 tracks of overflow on 6 gcell edges after its passes, and the timing
repair at global route left one edge one track over its adjusted capacity
with free tracks beside it::

   [INFO GRT-9011] Tightest area (44.5, 104.9) (46.7, 107.2) um: 120% of what detailed routing can fill; 1.3% of the die is above 100%.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The tightest area lies over the east GTC column where the gap between its
two banks lets the channel's wires out towards the spine; the picture and
the congestion map show no other hot spot. Detailed routing left no
marker and no wiring fault.

3 Decisions
===========

The floorplan was kept, since the placed and routed figures met their
targets with margin and global route left no overflow that detailed
routing could not absorb. The run showed two faults of the flow, both
fixed before the next run.

- The SRAM clock leads were aimed at 40 ps at FF as in 1.x. Routed, they
  were 35.7 to 47.4 ps at FF, and the check of the clock figures on a
  sign-off of a copy of this layout found the leads of 12 macros over
  60 ps at SS (53.9 to 80.2 ps). The trim of plan section 10.5 followed
  (run record R13).
- Two spare masters were on the flow's dont-use list (design review,
  section 6), and the group took NAND2x1 and NOR2x1.

The east columns were then rounded up to y 34.56 um, so that the south
strip, which holds the larger updater, is 33.5 um tall and the north strip
30.9 um.

4 Not checked
=============

The sign-off of this layout was a trial: its DRC and LVS could not read
the GDS, which the next run replaced, and its timing was not finished. The
figures above are the layout tool's. The port register offsets were
5.2 ps or less at every corner (clock figures check on the trial's timing
inputs).
