.. ===========================================================================
.. r13_clock_figures.rst
.. Closure of the SRAM clock leads of the square derivative
.. ===========================================================================

===================================
R13 SRAM Clock Leads of Release 2.0
===================================

1 Cause
=======

Every run of the square layout after R12 met setup and hold with room, and
its port registers sat within 15 ps of the mean clock arrival at every
corner, against the 25 ps of plan section 10.5. The figure that took the
runs of this record is the SRAM clock lead, which must be at least 30 ps at
FF and at most 60 ps at SS.

The lead is the difference of two latencies of about 160 ps at FF, so its
growth from FF to SS depends on what the two paths are made of. A buffer's
delay grows about 1.7 times from FF to SS, a wire's hardly at all. The
first trees hung each macro buffer on the nearest tree net that arrived
85 ps ahead of the macro's registers, which lies near the tree's centre,
and put the delay buffers beside the macro. For the GTC banks in the
west field that left a long wire driven by one tree buffer, and their
lead grew 1.8 to 2.1 times from FF to SS. A lead of 30 ps at FF was then
over 60 ps at SS, so no choice of delay buffers could meet both ends.

2 Runs
======

Each run rebuilt the 2.0 layout from the floorplan with the scripts named,
on the placement of R12 with the final spare group. Leads are from the
clock figures check on a sign-off run's timing inputs where one was run,
and otherwise from the router's extraction (marked r.).

.. table:: Runs of the SRAM clock leads

   ===== ====================================== ============= ============= ========== ====================
   Run   Change                                 Lead at FF    Lead at SS    Setup (ps) Result
   ===== ====================================== ============= ============= ========== ====================
   A     tree trims the macro buffer's size at  30.7-36.7 r.  not measured  +18.4 r.   FF window met by the
         FF and SS                                                                     router's figures
   B     A, with the delay buffers' Vt tried    30.9-37.1     41.5-64.0     +38.2      4 GTC banks over
                                                                                       60 ps at SS
   C     B, with every Vt combination of each   28.8-37.1     41.9-55.9     +38.2      GTC banks 0 and 2
         chain tried on the routed database                                            under 30 ps at FF
   D     taps 130 ps ahead through RVT delay    36.8-43.9     37.1-55.6     +40.4      both windows met at
         buffers halfway along the wire, trim                                          every macro
         2.5 ps (FF) and 1 ps (SS) inside
   ===== ====================================== ============= ============= ========== ====================

Run B was signed off as a trial (everything passed but the ``record``
check, which then had no row for itp-2.0), and run C by ``make
r20-signoff`` of commit c68e093 (``SIGNOFF PASS itp-2.0: 29 passed``), so
their setup figures are sign-off's. In run C the router's extraction read
the GTC leads 1.3 to 2.1 ps longer at FF and 1.6 to 2.6 ps longer at SS
than sign-off, and the trim, which had aimed at 30.9 to 32.3 ps, left two
GTC banks under 30 ps. Those guards are the trim's settings in run D.

Run D cuts the wire instead. Each macro buffer hangs on a tree net 130 ps
ahead of its registers, and each delay buffer, an RVT BUFx2, goes halfway
between the start of the chain and the net's driver, so the cells carry
the delay and the lead grows with them from FF to SS.

3 Result
========

The tree of run D gave every macro a margin of 6.3 to 15.7 ps by the
tree's own estimate, and the routed trim changed the Vt of two buffers of
GTC bank 2 only. Sign-off of run D is R14. The clock figures check on its
timing inputs reads::

   PASS port registers SS: worst u_lookup.rsp_gtc_index_q[6]$_DFF_P_/CLK (lookup, lu_rsp_meta[6]) +10.7 ps from the mean of 260.3 ps, 0 of 384 over 25 ps
   PASS port registers TT: worst u_lookup.rsp_gtc_index_q[6]$_DFF_P_/CLK (lookup, lu_rsp_meta[6]) +9.1 ps from the mean of 188.7 ps, 0 of 384 over 25 ps
   PASS port registers FF: worst u_lookup.rsp_gtc_index_q[6]$_DFF_P_/CLK (lookup, lu_rsp_meta[6]) +8.3 ps from the mean of 150.2 ps, 0 of 384 over 25 ps
   PASS SRAM leads SS: all 16 at most 60 ps, nearest u_gtc.u_bank1.g_sram.u_sram.u_macro at 55.6 ps
   PASS SRAM leads FF: all 16 at least 30 ps, nearest u_gtc.u_bank2.g_sram.u_sram.u_macro at 36.8 ps

.. table:: SRAM clock leads before and after (ps, sign-off inputs)

   ============== ============= ============= ============= =============
   Macros         Run B, FF     Run B, SS     Run D, FF     Run D, SS
   ============== ============= ============= ============= =============
   GTC 0 to 3     31.6-33.0     61.9-64.0     36.8-42.4     49.7-55.6
   Chooser 0 to 3 33.5-37.1     41.9-46.1     40.1-43.9     45.3-49.7
   LHT 0 to 3     31.1-34.9     41.8-50.6     39.4-43.6     37.1-41.5
   LTC 0 to 3     30.9-32.2     41.5-48.0     39.8-43.7     42.0-52.9
   ============== ============= ============= ============= =============

The SS lead is now below the FF lead on the LHT banks, whose registers sit
closest to the tree's root. The nearest figures to the window are GTC bank
1 at SS (4.4 ps inside) and GTC bank 2 at FF (6.8 ps inside).

4 Not checked
=============

The leads are measured in the func mode only, on the registers that launch
into each macro's inputs. The trim's guards are fitted to run C's
comparison of the two extractions on the GTC banks; they were not measured
on other layouts. The same check on the sign-off inputs of release 1.2
(R11) fails at FF on LHT and LTC banks 1 and 3 (26.2 to 29.0 ps), as R07
recorded, and also at SS on 10 macros (up to 68.5 ps), which no 1.x record
had measured.
