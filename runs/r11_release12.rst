.. ===========================================================================
.. r11_release12.rst
.. Release 1.2: clean-checkout repeat, release run, DRC window coverage and
.. equivalence proofs of the routed netlists
.. ===========================================================================

=======================================================
R11 Release 1.2: Release Run, DRC Coverage, Equivalence
=======================================================

R10 signed off release 1.2 on commit 5ee6b63. This run repeats the whole
sign-off on a clean checkout of commit 5ac1d02, whose changes after 5ee6b63
are documents, run records, ``runs/signoff.csv`` and the 1.2 picture rule,
applies the release bars to 1.2, measures which DRC windows the three draws
of each layout checked, and proves the routed netlists equal to their RTL
with the equivalence job.

1 Clean-checkout sign-off
=========================

``make signoff THREADS=8`` on a clean clone of commit 5ac1d02 with an empty
build folder, without ``--record``, so that the ``record`` check compares
each configuration with ``runs/signoff.csv``. It took 2 h 39 min of wall
time and ended with exit 0::

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels

The ``record`` check passed 20 of 20 figures in each configuration. Every
figure of the three reports equals the file's value to its rounding (the
file keeps six significant digits), so the R07, R09 and R10 figures stand:
1.2 setup +8.3 ps at SS (``setup_slack_ns`` 0.008304), hold +9.8 ps
(0.009792), 33,308 cells after layout, 105.72 mW on the 1.000 ns workload.
The mbist IR run, the critical-path reports and the project's own checks
with their failure cases passed on all three layouts; the IR bound at
1.0 GHz is again 1.33% (func 1.196% and mbist 1.198% scaled by 1000/900).

R10 kept no checksums of its layouts. Those of this build are below, so
that a later run can be compared byte for byte.

.. table:: MD5 of the routed DEF of the R11 build

   ======= ====================================== ================================
   Release File                                   MD5
   ======= ====================================== ================================
   1.0     ``build/pnr/final.def``                8ec0aedd26326bbf36aeeb18959d5f5a
   1.1     ``build/eco/pnr/final.def``            2e49ca09ba05ef29b2552db3e6b2f833
   1.2     ``build/eco12/pnr/final.def``          b8636e6b9f0491bd8bb96fccee0597d4
   ======= ====================================== ================================

2 Release run of 1.2
====================

The release bars were applied to the same build, right after it, in a run
of their own (33.8 minutes)::

   signoff run signoff/itp_12.toml --release --out build/signoff-12-release -j 8

   PASS  frozen       12 of 12 items passed, 450 s
           note: placement: frozen.except allows 79 changes
   PASS  slack        66 of 66 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1760 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       1 of 1 items passed, 207 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open: the list of open items, ``tb/pending``, is empty.

3 Equivalence of the routed netlists
====================================

The sign-off ``rtl`` check, which compares the synthesized netlist with the
RTL, passed in every run, with a note that it is not a full proof: 53 of
29,068 compare points in 1.0 and 71 of 29,068 in 1.1 and 1.2 (among them
``u_lookup.l4_gtc_hash_q``) rest on 20,000 random cycles. The ``equiv``
check between the synthesized and the routed netlist carries no such note.
No earlier record said so.

The project's equivalence job, which CI runs on the placed 1.0 netlist,
was therefore run on the routed netlists of this build against their RTL
(``make equivalence`` on ``build/pnr/final.v``, and ``make
r12-equivalence``, which takes the 1.1 and the 1.2 routed netlists against
the 1.1 RTL). All three ended with an accepted certificate, with
``scan_en`` and ``test_mode`` held at 0, the scan outputs removed and the 16
macros compared at their pins, in under a minute each:

.. table:: Equivalence job on the routed netlists (R11 build)

   ======= ============================== ========== =====================
   Release Netlist                        RTL        Verdict
   ======= ============================== ========== =====================
   1.0     ``build/pnr/final.v``          1.0        EQUIVALENT (exit 0)
   1.1     ``build/eco/pnr/final.v``      1.1        EQUIVALENT (exit 0)
   1.2     ``build/eco12/pnr/final.v``    1.1        EQUIVALENT (exit 0)
   ======= ============================== ========== =====================

Its failure case takes the first ``OR2x2`` of the 1.2 netlist as an
``AND2x2`` and must end in a difference; it did (``NOT-EQUIVALENT``, first
at an address pin of a chooser SRAM). These jobs ran on the R11 build with
the make rules of commits 7b5ae05 and 84f0fa4, which add them to ``make
signoff``; the whole ``make signoff`` of those commits was not run.

4 DRC windows
=============

The DRC deck runs on 56 of the die's 276 windows in each run, and R08 and
R10 bounded the unchecked windows by counting draws. Here the draws with
seeds 2 and 3 were run again on each layout of this build (``signoff run
CONFIG --only drc --seed N``, each with its own output folder), and all six
passed (1,218 to 1,685 s each). ``flow/drc_windows.py`` then read the window
files of the default draw of the sign-off run and of both further draws,
and named the window of each: the die's grid of 23 by 12 windows of at most
10 um a side, and for each file the grid window that holds the most of its
shapes.

.. table:: DRC windows checked by the three draws

   ======= ============= ============ ============ ====================
   Layout  Default draw  Seed 2 adds  Seed 3 adds  Checked, unchecked
   ======= ============= ============ ============ ====================
   1.0     56            37           19           112, 164
   1.1     56            37           19           112, 164
   1.2     56            37           19           112, 164
   ======= ============= ============ ============ ====================

The draws of 1.0 and 1.1 are the same windows; the default draw of 1.2
takes one other window (column 17, row 6 for column 19, row 0, in the
numbering below),
and the union is again 112. The map gives the checked windows of 1.2 (#),
row 11 at the north edge and column 0 at the west::

   11 .....###.#.#.#..#......
   10 .....####.#######...#..
    9 .........##.##......#..
    8 ..#...##..####..#...#..
    7 ..#...##..#.###.#...#..
    6 ..#....#.######.##..#..
    5 .##.#..#..#.#####...##.
    4 #####.##.###.###.......
    3 .##....#..#...#..#...#.
    2 ....#..#..#.##......#..
    1 ...##.#.#.######..###..
    0 .....##.#..###......##.
      01234567890123456789012

The unchecked windows lie mostly in the west and east macro fields. The
macros are black boxes to the deck, but the collar channels between their
columns hold logic, and no window of the east-most column was drawn.

The windows that hold the ECOs' changes were also counted (``--change``,
by each changed cell's origin): of 1.1's 569 added cells, 393 lie in a
checked window; of 1.2's 293 changed cells, 273 do (27 of the 30 added
buffers and 246 of the 263 resized cells).

5 Not checked
=============

- 164 of the 276 windows of each layout were checked by no draw; 176 of
  1.1's added cells and 20 of 1.2's changed cells lie in them.
- The whole ``make signoff`` of the final commit was not run; its added
  equivalence steps ran on this build (section 3).
- The equivalence job holds ``scan_en`` and ``test_mode`` at 0, as the
  sign-off checks do; scan is covered by the chain flush of the project's
  scan check, not by a proof.
