.. ===========================================================================
.. r20_signoff_seven.rst
.. Sign-off of all seven releases on one clean checkout
.. ===========================================================================

==================================
R20 Sign-off of All Seven Releases
==================================

1 Clean-checkout sign-off
=========================

``make signoff`` ran on a clean clone of commit 65930e5 beside the
project's lock, with an empty build folder and the default thread counts:
releases 1.0, 1.1 and 1.2 one after another with 8 threads, beside them
2.0 and then 2.1 with 4, and 2.2 and then 2.3 with 4, 2.3 after the 2.0
sign-off too. The run started at 14:12 UTC, took 2 h 40 min of wall time
(9,604 s) and ended with exit 0. Each configuration rebuilt its layout from
the committed files and ended in ``SIGNOFF PASS``, and each of the seven
``record`` checks compared 20 of 20 figures with ``runs/signoff.csv``::

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-2.2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels

The lines are in the order the runs ended. The 2.3 ``frozen`` check, which
holds the ports, pin shapes, pin order and outline to the routed 2.0 DEF,
passed 4 of 4 items. The mbist IR run, the critical-path reports, the
equivalence job and the project's checks with their failure cases ran on
every layout, and the make ended with exit 0; for 2.3 these are the checks
of R19, section 4.

2 Layouts byte for byte
=======================

The routed DEF of each release has the MD5 of its earlier record, so the
commits since R18 changed no layout of 1.0 to 2.2, and 2.3 rebuilt as in
R19.

.. table:: MD5 of the routed DEF on the clean checkout

   ======= ====================================== ================================ =======
   Release File                                   MD5                              Record
   ======= ====================================== ================================ =======
   1.0     ``build/pnr/final.def``                8ec0aedd26326bbf36aeeb18959d5f5a R11
   1.1     ``build/eco/pnr/final.def``            2e49ca09ba05ef29b2552db3e6b2f833 R11
   1.2     ``build/eco12/pnr/final.def``          b8636e6b9f0491bd8bb96fccee0597d4 R11
   2.0     ``build/r20/pnr/final.def``            4b6f70c90f893b13224137bf4b6ca83c R14
   2.1     ``build/r21/pnr/final.def``            6f8b9fcb56234467c9fd9bbd7c435b66 R15
   2.2     ``build/r22/pnr/final.def``            34a140ef2c04b57987fcbf7689a6e54f R17
   2.3     ``build/r23/pnr/final.def``            af24e2ba270e3d86821a83e294572dd0 R19
   ======= ====================================== ================================ =======

3 Not run
=========

The session that ran R20 ended its work before the following, which stay
open:

- The release run of 2.3 (``signoff run signoff/itp_23.toml --release``)
  was not run, so the release bars of 2.3 are not applied yet.
- ``make r23-handoff`` was not run on this build. The nine views were
  written and read back with every arc met only in R19's development
  build; the abstract comparison with 2.0 and the read-back of the 2.3
  views with the 2.1 abstract have not run. The sign-off ``frozen`` check
  above and the project's pin check (R19, section 2) hold the pins to 2.0.
- The DRC draws of seeds 2 to 5 on 2.3: seeds 2 and 3 passed on R19's
  development build, and seeds 4 and 5 did not finish there, so no window
  count of 2.3 is given.
- ``.ci/run`` on a clean clone of 65930e5 was started and stopped after a
  few minutes, so no CI time of the 2.3 CI is measured here. In R19's
  development build ``make r23-ci`` passed with 2 threads.
- The clean checkout's run was not made with ``--record``, so
  ``runs/signoff.csv`` keeps the figures of R07, R09, R10, R14, R15, R17 and
  R19, which every configuration matched.
