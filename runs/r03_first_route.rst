.. ===========================================================================
.. r03_first_route.rst
.. First clock tree, routing and layout sign-off
.. ===========================================================================

=====================================
R03 First Clock Tree and Routing
=====================================

The placed design of R02 was taken through the clock tree, global and
detailed routing, hold repair on the routed database, fill and the GDS
merge, and the sign-off groups timing, layout and decks were run on it.
Three runs decided the flow.

Run A used the committed floorplan. Global routing had no overflow, but 35
router markers stayed after detailed routing. Of these, 27 were
obstruction spacing between back-to-back macro columns, which ended about
0.02 um apart after site snapping, and 8 came from ``rd_out[0]``, whose pin
lies 0.048 um above the upper bank's bottom edge, inside the wide-metal
spacing to the bank below. Shift mode also failed removal at SS by 78.1 ps
(``cfg_rst_n`` to ``u_cfg_reset_sync.meta_q/RESETN``) and hold by 58.7 ps
(``scan_en`` to scan flop SE pins), because hold was repaired in the
functional mode only.

Run B moved back-to-back columns 0.108 um apart and stacked banks 0.096 um
apart (two M4 pitches, so pins stay on track), repaired hold in func and
then in shift, and kept the port buffers through repair. The router ended
with no marker. Nine ``scan_en`` tree nets were at 328.7 ps against the
320 ps slew limit, and ``rst_n`` had no port buffer. Run C repaired slew in
the shift pass and kept the port buffers, which cleared electrical.

.. table:: Route runs

   ====================================== ============= ============= =============
   Figure                                 A             B             C
   ====================================== ============= ============= =============
   Global route overflow                  0             0             0
   Router markers after detailed route    35            0             0
   Setup WNS at SS, flow / sign-off (ps)  +87.3 / +88.7 +67.4 / +79.2 +70.2 / +80.9
   Hold WNS at FF, flow / sign-off (ps)   +7.8 / +8.0   +10.3 / +10.0 +10.3 / +9.9
   Sign-off slack items                   shift fails   66 of 66      66 of 66
   Sign-off electrical                    123 ports     9 slews       19 of 19
   DRC rules beyond stock blocks          not reached   V7.M7.EN.1    V7.M7.EN.1
   ====================================== ============= ============= =============

The last DRC rule, V7.M7.EN.1 (19 markers at y = 110.444 um), came from M7
straps that the grid generator ended exactly at the top edge of the last M8
strap, leaving the V7 vias there without end enclosure. The M7 straps now
run to the die edge (commit 9133db7). Run C read a static IR drop of 2.77%
(17.45 mV) in func and the same in the mbist power run, against 3%.

The SRAM clock pins led the registers that drive them by 29.9 to 47.5 ps at
FF after the tree and 32 to 47.5 ps on the routed database. The macros are
taken off the tree builder's macro tree and each gets its own delay
buffers on an early tree net.
