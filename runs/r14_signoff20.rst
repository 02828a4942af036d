.. ===========================================================================
.. r14_signoff20.rst
.. Sign-off of release 2.0, the square derivative
.. ===========================================================================

===========================
R14 Sign-off of Release 2.0
===========================

1 Sign-off
==========

``make r20-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit
ec53986 with the 2.0 layout of run D of R13, built from that commit's
scripts by ``make r20-layout``. The 1.2 sign-off folder that the failure
case of the clock figures check reads was taken from the R11 build
(``R12_SIGNOFF_RUN``), since this run signed off 2.0 alone. The run wrote
the ``itp-2.0`` rows of ``runs/signoff.csv``, so its ``record`` check had
nothing to compare, and ended with exit 0::

   SIGNOFF PASS itp-2.0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup and hold are below, from the ``slack`` items. The mbist mode's
figures equal func's except setup at SS, and shift's hold equals func's.

.. table:: Setup and hold of release 2.0 at 1.000 ns (ps)

   ====== ======== ========= ========= =====================================================
   Mode   Corner   Setup     Hold      Worst setup path
   ====== ======== ========= ========= =====================================================
   func   SS       +40.4     +19.5     ``rt_valid`` to ``u_updater.rt_ready``
   func   TT       +140.3    +14.7     ``rt_meta[61]`` to ``u_history.retire_head_q[3]``
   func   FF       +191.8    +8.5      ``redir_ckpt[2]`` to ``u_history.redirect_select_q[22]``
   mbist  SS       +41.0     +19.5     ``rt_meta[61]`` to ``u_history.retire_head_q[3]``
   shift  SS       +6,763    +19.5     ``scan_en`` to a clock gate's test enable
   ====== ======== ========= ========= =====================================================

The named paths of ``make critical-paths`` on this run, at SS in func, keep
+89.6 ps on the serial local lookup (an LHT capture register to an LTC
address), +216.1 ps on the select stage, +153.3 ps on the checkpoint
restore and +40.4 ps on the retire inputs, against +22.1, +18.6, +46.2 and
+8.3 ps in release 1.2 (R10). The north inputs keep +257.3 ps and the north
outputs +191.9 ps.

2 Figures of the layout
=======================

.. table:: Release 2.0 sign-off figures

   ================================== ================================= ===========================
   Figure                             Value                             Source
   ================================== ================================= ===========================
   Static drop, func                  1.22% (VSS), 1.10% (VDD)          ``ir``
   Static drop, mbist                 1.22% (VSS), 1.10% (VDD)          ``power,ir``, mbist run
   Power, func and mbist workloads    111.7 and 109.9 mW at SS          ``power``
   Leakage at SS                      2.35 mW                           ``make r20-reports``
   SLVT share                         5.85% (1,933 of 33,034 cells)     ``make slvt-check``
   Utilization                        60.22% start, 65.69% routed       floorplan and route reports
   Global-route overflow              0 on every layer                  ``make r20-reports``
   Router markers, DRC, LVS           0, pass, pass                     ``routing``, ``drc``, ``lvs``
   Port registers from the mean clock 10.7 ps SS, 9.1 TT, 8.3 FF        clock figures check
   SRAM clock leads                   36.8-43.9 ps FF, 37.1-55.6 ps SS  clock figures check
   Spare cells                        280 in 35 groups and 35 ties,     spare cell check
                                      0.85% of the placed cells
   Scan chains                        16 of 579 to 580 flops, all shift ``make scan-shift-check``
   M7 reservation                     0 of 14,829 M7 shapes on a        floorplan check, routed
                                      reserved track
   Cells                              28,044 at synthesis, 33,034 after ``size``, route report
                                      layout
   ================================== ================================= ===========================

The sign-off ``clocks`` check counts 416 port registers, with those behind
the retire port's clock gates, and reads 14.0 ps at SS against its limit of
50 ps. The project's check holds the 384 registers that a port reaches
directly to the plan's 25 ps. The equivalence job proved the routed netlist
equal to the 1.1 RTL (``Verdict: EQUIVALENT``, scan enable and test mode
held at 0), and the sign-off ``equiv`` check proved it equal to the 2.0
synthesized netlist. The mutant draw caught 29 of 30 general and 19 of 20
control mutants, as in 1.1 and 1.2, and the bench covered 100% of lines and
99.6% of branches. The project's checks and each failure case passed; the
clock figures check failed on the 1.2 layout and named its four short
leads, as it must.

3 Clean-checkout repeat and release run
=======================================

``make r20-signoff THREADS=8`` then ran on a clean clone of commit 39d8244,
which adds the ``itp-2.0`` rows of ``runs/signoff.csv`` to ec53986, with an
empty build folder. It synthesized and laid out 2.0 from the committed
files, and its routed DEF and netlist have the MD5 of the build above
(``4b6f70c90f893b13224137bf4b6ca83c`` for ``build/r20/pnr/final.def``). It
took 67 minutes and ended with exit 0. Its ``record`` check compared 20 of
20 figures with the file::

   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mbist IR run, the critical paths, the reports, the equivalence job
(``Verdict: EQUIVALENT``) and the project's checks with their failure
cases passed again with the same figures. The release bars were then
applied to the first build (``signoff run signoff/itp_20.toml --release``,
in ``build/signoff-20-release``), with the same verdict and nothing open::

   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make r20-handoff`` built the 2.0 views in ``build/handoff-2.0`` and read
each Liberty view back with the abstract in a top session: 542 of 542
abstract pins linked in every view, and the read-back of a view with a
renamed pin failed as it must. The abstract is 150.66 x 150.66 um and
passed the M7 opening check. The spare-cell list holds the 35 groups.

4 DRC draws
===========

The DRC deck runs on 52 of the die's 256 windows in each run. Draws with
seeds 2 to 9 ran on the same layout (``make r20-drc-draws`` does the same,
four at a time, each with its own output folder), and all eight passed
(1,993 to 2,312 s each, four at a time beside other runs).
``flow/drc_windows.py`` then counted the windows of the default draw of
the sign-off run and the eight further draws::

   grid 16 x 16 = 256 windows; 159 checked by these draws, 97 unchecked

The later draws added ever fewer windows (33, 19, 16, 18, 5, 6, 6 and 4),
since each draw is random. The map below gives the checked windows (#) and
the unchecked ones that are more than half covered by a macro (m) or not
(.), row 15 at the north edge and column 0 at the west::

   15 mm.mm...########
   14 mm.#m###########
   13 mm##m##########.
   12 mm#mm#####mm##mm
   11 mm########mmm#mm
   10 mm##m###..mmm##m
    9 m###m#####mmm#mm
    8 mm#mm.##.#mm##mm
    7 mm#mm######m##m#
    6 mm##m#####mmm##m
    5 mm##m###.#mmm#mm
    4 mm#mm#####mm###m
    3 m###m##########.
    2 mm##m#########.#
    1 #########.#####.
    0 .##############.
      0123456789012345

Of the 97 unchecked windows, 80 lie mostly over the SRAM macros, which are
black boxes whose own layout the deck does not see, though the wires and
vias above them are drawn. The other 17 hold 1,392 cells: the north end of
the west channel and of the spine (column 2 of rows 14 and 15, columns 5
to 7 of row 15), the LHT pair's west column and channel (columns 8 and 9
of rows 5, 8 and 10) and the spine's west edge beside it, two windows of
the south strip (columns 9 and 14), and the windows at the die's corners
and east edge. Over all unchecked windows lie 2,064 of the 33,034 placed
cells, 51 of them spare cells.

5 Not checked
=============

The SRAM macros are black boxes, so their layout is not checked, and their
timing and power rest on typical-only views and on the macro powers of the
limits, so the drop and the power figures are estimates. 97 DRC windows
are unchecked (section 4). These runs are not a ``make signoff`` of all
four configurations: 1.0, 1.1 and 1.2 were not signed off again on these
commits. Their routed DEF, rebuilt on a clean clone of ec53986, have the
MD5 of R11, section 1.
