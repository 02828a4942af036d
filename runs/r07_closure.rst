.. ===========================================================================
.. r07_closure.rst
.. Narrowed exceptions and the clean-checkout sign-off
.. ===========================================================================

========================================
R07 Closure Sign-off on a Clean Checkout
========================================

The limits gained the outline fixed at RTL freeze as a goal (die area 26,210
to 26,212 um2) and a ceiling of 56,000 cells, twice the planned size of
28,000 cells at synthesis that R01 corrected. The pending row on the planned
size was removed, so ``signoff/pending`` is empty.

1 Allowances and exceptions
===========================

The allowance for unread inputs named the whole ``cfg_wdata`` bus. It now
names bits 31:3 only, since CONTROL and BIST_CONTROL hold bits 2:0. The
allowance for PC bits 1:0, the crossing entries and the inserted scan ports
were read against the netlist and left as they were. Each names only what
its reason covers.

In S2 the crossing bounds ran from clock to clock. Their reasons named the
control port's request, address, write data, acknowledge and read data
registers, but the bounds also covered the scan chain hops between the two
domains, because the chains are stitched by location and pass between
``clk`` and ``cfg_clk`` flops. The bounds now name their launching
registers. The read data bound ends at the receiving flops' data inputs, and
the scan hops have bounds and reasons of their own. Each is still a 1,111 ps
maximum delay with the hold check cut, so no path lost its bound. On the S2
layout the narrowed file bounded the same paths at the same slacks
(checked with an own timing session against S2's parasitics).

The table below gives the figures of the sign-off ``exceptions`` check.

.. table:: Exceptions

   ========================= ================ ================ ================
   Figure                    S2 (2e94520)     S2 layout,       R07 (f89d51d)
                                              first narrowing
   ========================= ================ ================ ================
   Exceptions                14               18               18
   Excepted endpoints        2,022            2,094            2,054
   Timed endpoints           71,892           71,892           71,876
   ========================= ================ ================ ================

Case analysis counts as an exception, so 8 of each figure's exceptions are
the ``test_mode``, ``scan_en`` and ``mbist_mode`` settings of the three
modes. Shift has no other exception. Each excepted endpoint is counted once
for the setup bound and once for the hold cut. The 2,022 of S2 were, per
mode, the 6 endpoints that the reset pins reach, the ``clk`` endpoints that
``cfg_clk`` registers reach (419 in func, 450 in mbist) and the 65
``cfg_clk`` endpoints that ``clk`` registers reach. The first group is the
request synchronizer, the register fields and counters that a write loads
or clears, the read data holding register and the scan hops. The second is
the acknowledge and reset state synchronizers, the 32 read data bits and
the scan hops. In R07 the four crossing bounds cover 396, 34, 27 and 35
endpoints in func, and 427, 34, 27 and 35 in mbist. The further 31 in mbist
are endpoints that ``mbist_mode`` held at 0 blocks in func. The first
narrowing counted 18 endpoints twice, where the read data bound and the
scan hop bound both reached a scan input. Ending the read data bound at the
data inputs removed that.

The narrowed constraints changed the synthesized netlist (27,759 cells
against 27,986), since synthesis also reads them, so R07 is a new layout on
the frozen RTL and outline.

2 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
f89d51d with an empty build folder and took 45.7 minutes. Synthesis and
layout of the same commit took 3.0 minutes in a separate rebuild. The critical-path reports were written again from the
same sign-off run after the reporting script was mended (its detail reports
had come out empty); the run's figures are unchanged by that.

::

   PASS  slack        66 of 66 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1395 s
   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 659 s       (mbist workload)

The table below sets the figures of S2 beside those of R07.

.. table:: S2 and R07

   =============================== ============ ============
   Figure                          S2 (2e94520) R07 (f89d51d)
   =============================== ============ ============
   Verdict                         PASS, 28     PASS, 28
   Setup slack, worst mode, SS     +49.6 ps     +66.5 ps
   Hold slack, worst mode, FF      +8.6 ps      +9.5 ps
   Port register skew, func, clk   7.4 ps       30.1 ps
   Cells at synthesis              27,986       27,759
   Cells placed                    33,108       32,877
   Cell area                       5,991.7 um2  5,994.0 um2
   SLVT share                      4.11%        2.80%
   Static IR drop, func            1.13%        1.13%
   Static IR drop, mbist workload  1.14%        1.14%
   Power, func workload            100.5 mW     100.6 mW
   Wire length                     275,771 um   274,398 um
   DRC, router markers             0, 0         0, 0
   =============================== ============ ============

The project's checks on the routed layout passed (scan shift through all 16
chains, four-state reset run, SLVT share, BIST mux levels and read paths,
floorplan, pins, M7 reservation), and each failure case failed as
intended. ``runs/signoff.csv`` now holds the R07 figures.

3 Critical paths
================

``make critical-paths`` reads the sign-off run's database, parasitics,
libraries and applied constraints for each mode and corner with the timer
that the sign-off command uses, and reports the worst path of each group.
On S2 it gave +114.2 ps and +70.3 ps for the two paths that the sign-off
report also lists, equal to that report. The table below is from R07.

.. table:: Worst paths of R07

   ======================= ===== ======= ================================== ==================================
   Path                    Check Slack   Start                              End
   ======================= ===== ======= ================================== ==================================
   Register to register,   setup +78.6   u_chooser.drain_slot_q[0]          u_updater.taken_q[3][4]
   func and mbist, SS
   Serial local lookup     setup +91.7   u_lht.u_bank3.capture_q[7]         u_ltc.u_bank1 macro addr_in[4]
   Select stage            setup +115.6  u_ltc.u_bank2.capture_q[23]        u_lookup.lu_rsp_target[30]
   Checkpoint restore      setup +253.1  u_history.redirect_select_q[22]    u_history.history[37]
   North inputs (445 ps)   setup +370.6  lu_req_pc[26]                      u_lookup.l1_pc_q[26]
   North outputs (500 ps)  setup +288.0  u_lookup.lu_rsp_provider           lu_rsp_provider
   South inputs (610 ps)   setup +66.5   redir_target[17]                   u_history.redirect_hash_q[7]
   South outputs (610 ps)  setup +273.8  u_updater.rt_ready                 rt_ready
   Hold, func and mbist,   hold  +10.9   u_ltc.u_bank2.row_access_q[5]      u_ltc.u_bank2.row_output_q[4] SI
   FF
   Hold, shift, FF         hold  +9.5    scan_en                            clockgate$_313 SE
   ======================= ===== ======= ================================== ==================================

Each of the three known risks keeps more than 30 ps of setup slack, so none
needed further work. The worst path overall is the south redirect target
input into the redirect hash, which the 610 ps input budget leaves 501 ps
for. The worst register-to-register path is the chooser queue's drain slot
through the updater's target compare::

   Startpoint: u_chooser.drain_slot_q[0]$_DFFE_PP_
   Endpoint: u_updater.taken_q[3][4]$_DFF_P_
                 1232.5   data arrival time
           -17.2 1311.1   library setup time
                   78.6   slack (MET)

4 Misses and open points
========================

The new layout misses two figures of the plan (section 7.4) that S2 met and
that no sign-off limit holds.

- The lookup and retire port registers sit up to 28.1 ps (SS), 29.4 ps (TT)
  and 29.9 ps (FF) from the mean clock arrival, against the plan's 25 ps.
  The sign-off limit of 55 ps is met (30.1 ps), and the port budgets are
  met with the slacks above. In an own timing session on this layout, 95
  of the 125 port registers more than 20 ps from the mean at FF hang on
  clock gates, which the tree builder balances coarsely.
- The SRAM clock pins of LHT banks 1 and 3 and LTC banks 1 and 3 lead their
  launching registers by 26.4 to 29.0 ps at FF (route report), against the
  plan's 30 ps. The lead step trims a lead that is too long with delay
  buffers but cannot lengthen a short one. Hold at those inputs is met in
  sign-off.

A trial that moved the tree drivers of far port registers to other tree
nets brought the port offset to 23.9 ps or less at every corner, but left
routed setup at -29.1 ps against +61.5 ps without it (route reports of
local builds). Trying the nearest early tree nets in turn for each macro
buffer did not lengthen the short leads, because the nearest net that
arrives early enough was the root net for the macros inspected, and the
root then carried their buffers. Neither change was committed. The next step is a
tree of its own for the macro buffers, tapped below the root, and balancing
the gated port registers in the tree build itself.

The DRC deck ran on 56 of the die's 276 windows, as the sign-off command
samples them, and the other 220 windows are unchecked in this run. The
SRAM macros are black boxes with no layout, so DRC and LVS take them as
their LEF pins, and their power and timing rest on typical-only views.
