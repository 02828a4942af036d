.. ===========================================================================
.. r05_signoff.rst
.. Clean rebuild and whole sign-off
.. ===========================================================================

===================================
R05 Clean Rebuild and Sign-off S1
===================================

Commit 9133db7 was built with ``make all`` from an empty build folder
(synthesis, layout to GDS, reports, pictures) in about 14 minutes on 8
threads, and the whole sign-off was run on it. The first whole run (S0)
passed every check but ``record``, because ``runs/signoff.csv`` did not
exist yet. The second (S1) was run with ``--record`` on the same layout and
gave the verdict below.

::

   PASS  slack        66 of 66 items passed, 930 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1658 s
   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second power run, with the mbist workload (``-D power_mode=mbist -D
power_workload=test=mbist``), passed ``power`` and ``ir``. The project's
checks on the routed layout (``make routed-checks routed-checks-fail``) all
passed, and each was seen to fail on its bad case.

.. table:: Figures of S1

   =============================== ==============================
   Figure                          Value
   =============================== ==============================
   Setup slack, worst mode, SS     +59.3 ps
   Hold slack, worst mode, FF      +9.3 ps
   Clock skew, port skew           17.0 ps, 9.2 ps
   Clock slew at the registers     30.5 ps
   Cells placed                    32,679
   Cell area                       5,938.7 um2
   Wire length                     272,827 um (none above M7)
   Power, func workload            100.5 mW (92.9 mW macros)
   Static IR drop, func            2.77% (17.5 mV)
   Static IR drop, mbist workload  2.78% (17.5 mV)
   Router markers, overflow        0, 0
   =============================== ==============================

The worst setup path of S1 in func at SS is a scan input into the first
flop of the control-port chain, a crossing bounded by its maximum delay
(from ``timing/func/SS/setup.rpt``)::

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_cfg_port.cfg_ack_q$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by cfg_clk)
                             0.6100    0.8919 v input external delay
                                       1.0336   data arrival time
                             1.1110    1.1110   max_delay
                                       0.0593   slack (MET)

The worst hold path at FF runs along the control-port scan chain between
two ``cfg_rdata_q`` flops on the cfg_clk tree behind the test clock mux.

Not covered: the DRC deck ran on 56 of the die's 276 windows, as the
sign-off command samples them, and antenna rules are not applicable because
the kit has none. The macros are black boxes without layout.
