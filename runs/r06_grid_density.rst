.. ===========================================================================
.. r06_grid_density.rst
.. Denser upper straps for the static drop
.. ===========================================================================

==================================
R06 Upper Strap Density and S2
==================================

S1 passed with a static drop of 2.77% in func and 2.78% with the BIST
workload, against the 3% limit. The worst points were the VDD pins of the
four chooser macros (612.5 mV of 630 mV at SS, from ``ir/VDD.voltage.csv``).
Their supply climbs from the M4 bars through the macro grid's M5 straps and
the M6 straps to M8, and the only path between M6 and M8 is the one-track
M7 straps, one pair every 2.688 um. Since the drops of the levels add, that
left almost nothing of the budget to the top level.

The M7 pairs were doubled to one every 1.344 um, still on the block's own
two tracks in three (M7 signal use was 8.8% at global routing), and the
M8 and M9 pairs to one every 10 um, which cost no signal track. A trial
build from the same netlist read 1.13%, so the change was committed
(2e94520), rebuilt and signed off again as S2 with ``--record``.

.. table:: Before and after

   =============================== ============ ============
   Figure                          S1 (9133db7) S2 (2e94520)
   =============================== ============ ============
   Static IR drop, func            2.77%        1.13%
   Static IR drop, mbist workload  2.78%        1.14%
   Setup slack, worst mode, SS     +59.3 ps     +49.6 ps
   Hold slack, worst mode, FF      +9.3 ps      +8.6 ps
   Port skew                       9.2 ps       12.4 ps
   Cells placed                    32,679       33,108
   Cell area                       5,938.7 um2  5,991.7 um2
   Wire length                     272,827 um   275,771 um
   M7 shapes, none on a reserved   5,040        17,750
   track
   Router markers, overflow        0, 0         0, 0
   =============================== ============ ============

::

   PASS  ir           2 of 2 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1389 s
   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the routed layout of S2 all passed, and each was
seen to fail on its bad case. Setup lost 10 ps to the longer detours around
the denser straps and stays 49.6 ps inside the period.
