.. ===========================================================================
.. r04_scan_enable.rst
.. Clock gates left out of scan shift
.. ===========================================================================

=================================
R04 Clock Gate Test Enables
=================================

The scan shift simulation of the routed netlist of R03 failed on every
chain: all 16 outputs read unknown for all 644 shifted bits. The placed
netlist of R02 failed the same way.

Synthesis infers 805 clock gates (``clockgate$_N``) and ties their test
enable (SE) low, and the scan stitch connected only the scan flops' SE pins
to ``scan_en``. In shift mode the gates then stop the clock of the 6,291
flops behind them. The equivalence job and the sign-off RTL check hold
``scan_en`` at 0, so neither could see it.

The scan swap now connects the SE pin of every clock gate to ``scan_en``
and removes the tie cells that are left with no load (commit 9133db7). On
the rebuilt layout all 16 chains shift, with the figures below.

.. table:: Scan shift before and after

   ========================== ============ =================
   Figure                     Before       After
   ========================== ============ =================
   Clock gates on scan_en     16 of 821    821 of 821
   Chains passing             0 of 16      16 of 16
   Chain lengths (flops)      579 to 580   579 to 580
   Balance                    0.17%        0.17%
   ========================== ============ =================
