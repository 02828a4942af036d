.. ===========================================================================
.. r16_signoff_all.rst
.. Sign-off of all five releases on one clean checkout, and 2.1's release run
.. ===========================================================================

=================================
R16 Sign-off of All Five Releases
=================================

1 Clean-checkout sign-off
=========================

``make signoff`` ran on a clean clone of commit 03c3dad beside the
project's lock, with an empty build folder and the default thread counts:
releases 1.0, 1.1 and 1.2 one after another with 8 threads, and beside
them 2.0 and then 2.1 with 4. The run started at 20:55 and took
2 h 17 min of wall time (137.3 minutes), and ended with exit 0. Each configuration
rebuilt its layout from the committed files and ended in ``SIGNOFF PASS``,
and each ``record`` check compared 20 of 20 figures with
``runs/signoff.csv``::

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels

The lines are in the order the runs ended. The mbist IR run, the
critical-path reports and the project's checks with their failure cases
passed on every layout, and the failure case of the 2.0 clock figures
check, which reads the 1.2 sign-off run, passed after both chains. The
equivalence job proved the routed netlists of 1.0, 1.1, 1.2, 2.0 and 2.1
equal to their RTL (``Verdict: EQUIVALENT``), and the 2.0 netlist against
the 2.1 RTL ended in ``Verdict: NOT-EQUIVALENT``, the failure case. In R11
the three 1.x sign-offs alone took 2 h 39 min one after another; side by
side with 2.x the five took 2 h 17 min.

2 Layouts byte for byte
=======================

The routed DEF of each release has the MD5 of its earlier record, so the
2.1 commits changed no input of the earlier layouts, and 2.1 is the layout
that R15 signed off.

.. table:: MD5 of the routed DEF on the clean checkout

   ======= ====================================== ================================ =======
   Release File                                   MD5                              Record
   ======= ====================================== ================================ =======
   1.0     ``build/pnr/final.def``                8ec0aedd26326bbf36aeeb18959d5f5a R11
   1.1     ``build/eco/pnr/final.def``            2e49ca09ba05ef29b2552db3e6b2f833 R11
   1.2     ``build/eco12/pnr/final.def``          b8636e6b9f0491bd8bb96fccee0597d4 R11
   2.0     ``build/r20/pnr/final.def``            4b6f70c90f893b13224137bf4b6ca83c R14
   2.1     ``build/r21/pnr/final.def``            6f8b9fcb56234467c9fd9bbd7c435b66 R15
   ======= ====================================== ================================ =======

3 Release run of 2.1
====================

The release bars were applied to the 2.1 layout of the same build, in a
run of its own with 4 threads while the 1.x chain went on::

   signoff run signoff/itp_21.toml --release --out build/signoff-21-release -j 4

It took 44.6 minutes and ended::

   PASS  frozen       11 of 11 items passed, 180 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        66 of 66 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  mutants      2 of 2 items passed, 2174 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       1 of 1 items passed, 134 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itp-2.1: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open: the list of open items, ``tb/pending``, is empty.

4 DRC windows of 2.1
====================

Four more draws of the DRC deck (``make -j 2 r21-drc-2 r21-drc-3
r21-drc-4 r21-drc-5``, each in its own ``build/signoff-21-drc-N``) passed
on the 2.1 layout of the R15 build, which is byte for byte this one. With
the default draw of R15 they checked 138 of the die's 256 windows. The
count with the change (``flow/drc_windows.py --change``, the command of
``make r21-drc-draws``) puts every cell and net of the change in a checked
window::

   grid 16 x 16 = 256 windows; 138 checked by these draws, 118 unchecked
   change: 0 cells added, resized or moved, 0 with their origin in a checked window;
   change: 18 cells with other pin connections, 18 with their origin in a checked window: ...
   change: 30 nets routed otherwise (11 new), 30 with an added or removed wire, via or patch touching a checked window: ...

A net counts as checked when any wire, via or patch added to it or taken
from it touches a checked window, so parts of a long net, such as the 98 um
global-only net, may lie in unchecked ones. The macros are black boxes.

5 Views of 2.1
==============

``make r21-handoff`` on the R15 build wrote the 2.1 views in
``build/handoff-2.1`` and read each Liberty view back with the abstract in
a top session of its own (542 of 542 signal pins linked in every view). The
abstract equals that of 2.0 pin for pin (``PASS abstract: outline 150.66 BY
150.66 and 544 pins equal``), the STIL description puts ``spare_2_SDFHx1``
in chain 3 and ``spare_9_SDFHx1`` in chain 7, and the spare-cell list marks
the 11 used spares with what they now do.

6 Not checked
=============

CI runs neither the layouts nor the spare map. ``signoff lock`` passed on
the commit of the records (0 of 31 locked files missing or changed). The DRC deck has not checked
118 of the 2.1 die's windows. The clean checkout's run was not made with
``--record``, so ``runs/signoff.csv`` keeps the figures of R07, R09, R10,
R14 and R15, which every configuration matched.
