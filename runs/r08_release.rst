.. ===========================================================================
.. r08_release.rst
.. Release 1.0 sign-off and hand-off views
.. ===========================================================================

==================================
R08 Release 1.0
==================================

Release 1.0 is the layout of commit f89d51d, which R07 signed off on a
clean checkout. The commits after it change the reports, the hand-off
read-back and the documents, and none of the synthesis or layout inputs, so
the release layout is the R07 layout.

1 Release sign-off
==================

The release bars were applied to the R07 build, checked out at commit
d73e08f, in a run of its own. The release commit adds only documents and
run records to d73e08f, so its sign-off configuration, limits, pending list
and layout inputs are those of the run. The run took 27.4 minutes.

::

   signoff run signoff/itp.toml --release --out build/signoff-release -j 8

   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the ``record`` check
found all 20 figures within 2% of ``runs/signoff.csv`` (R07). The figures
equal R07's: setup +66.5 ps, hold +9.5 ps, static drop 1.13%, 27,759 cells
at synthesis, 0 DRC violations beyond the stock markers.

The mbist power and IR run and the project's checks on the routed layout ran
on the same layout in R07 and passed there: static drop 1.14% with the BIST
workload, scan shift through all 16 chains, four-state reset run, SLVT
share 2.80%, BIST mux levels and read paths, floorplan, pins and the M7
reservation. The LEF M7 check passed again in the hand-off build below
(1,187 reserved tracks open, 2,374 block tracks closed).

The BIST runs of the testbench passed on the RTL and on the synthesized
and routed netlists in the release run (``bench`` and ``gatesim``, runs
mbist and mbist_fault). The mbist_fault run plants a stuck bit in each of
the 16 macros at a row of its own, reads each macro's fail flag and first
failing row through the control port, and checks them.

2 Hand-off views
================

``make handoff`` ran on a clean clone of commit d73e08f with an empty
build folder and took 7.0 minutes, synthesis and layout included. Its
routed DEF and netlist are byte for byte those of R07. Its GDS has the same
size, and its 1,476 differing bytes begin in the header's date fields. The
two GDS files were not compared by geometry.

The table below lists the views that it built.

.. table:: Views built

   ================= ============================================ ==============
   View              File                                         Size
   ================= ============================================ ==============
   Layout            itp.gds, itp.def                             71.0, 69.1 MB
   Netlist           itp.v                                        17.8 MB
   Abstract          itp.lef (CLASS BLOCK, 227.88 x 115.02 um)    158 kB
   Liberty           itp_{func,mbist,shift}_{SS,TT,FF}.lib        1.3 MB each
   Parasitics        itp_SS.spef, itp_TT.spef, itp_FF.spef        42.3 MB each
   Constraints       itp_func.sdc, itp_mbist.sdc, itp_shift.sdc   10.4, 10.4,
                                                                  3.7 kB
   Scan description  itp_scan.stil                                434 kB
   BIST description  itp_bist.txt                                 3.3 kB
   Read-back         readback.txt                                 2.3 kB
   ================= ============================================ ==============

Each Liberty view states in its library comment that no port path passes
an SRAM macro, from a count of the port paths into and out of the macros in
its own mode and corner. None of their figures rests on the macros'
typical-only views.

3 Read-back in a top session
============================

``make handoff`` read the views back as a top would, in one session for
each Liberty view. Each session loaded the kit's technology LEF, the
block's abstract, the one Liberty view and a top netlist with one instance
of ``itp`` built from the abstract's signal pins, then timed every
synchronous port against the mode's clocks with no outside delay. The pin
names of the abstract (542 signal pins) and of each view agreed, and all
542 linked. An excerpt of ``readback.txt`` follows.

::

   view         itp_func_SS.lib
   linked pins  542 of 542
   setup arcs   500 endpoints, worst slack 804.3 ps, redir_target[17] -> u_itp/redir_target[17]
   hold arcs    500 endpoints, worst slack 89.9 ps, rt_pc[2] -> u_itp/rt_pc[2]
   view         itp_shift_FF.lib
   setup arcs   503 endpoints, worst slack 9276.6 ps, scan_en -> u_itp/scan_en
   hold arcs    503 endpoints, worst slack 69.0 ps, scan_en -> u_itp/scan_en

In func and mbist the clocks and resets are left out, and 500 of the
other 538 pins have a timed arc. The sessions did not load the block's
parasitics, GDS, netlist or SDC, the standard-cell LEFs or any view of the
macros, which the abstract and the Liberty views stand for. The session with one Liberty pin renamed stopped
with ``1 abstract pins have no pin ... lu_cancel``, as intended.

4 Not checked
=============

- The DRC deck ran on 56 of the die's 276 windows in the release run, as
  the sign-off command samples them. Two further draws of 56 windows
  (``--only drc --seed 2`` and ``--seed 3``) on the release layout also
  passed. How far the three draws overlap was not measured, so at least
  108 windows are unchecked.
- The SRAM macros are black boxes: DRC and LVS take them as their LEF
  pins, and their timing and power rest on typical-only views and the
  power figures given to the sign-off run.
- The views were read back against zero outside delay only. A top with
  its own budgets and the block's clock latency has not timed them.
- The port register offset and four SRAM clock leads miss the plan's
  figures, as R07 records.
