.. ===========================================================================
.. r18_signoff_six.rst
.. Sign-off of all six releases on one clean checkout, and 2.2's release run
.. ===========================================================================

================================
R18 Sign-off of All Six Releases
================================

1 Clean-checkout sign-off
=========================

``make signoff`` ran on a clean clone of commit 097805e beside the
project's lock, with an empty build folder and the default thread counts:
releases 1.0, 1.1 and 1.2 one after another with 8 threads, beside them
2.0 and then 2.1 with 4, and 2.2 with 4. The run started at 01:50 and took
2 h 43 min of wall time (163.5 minutes), and ended with exit 0. Each
configuration rebuilt its layout from the committed files and ended in
``SIGNOFF PASS``, and each ``record`` check compared 20 of 20 figures with
``runs/signoff.csv``::

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-2.2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels

The lines are in the order the runs ended. The mbist IR run, the
critical-path reports, the equivalence job and the project's checks with
their failure cases passed on every layout, and the failure case of the 2.0
clock figures check, which reads the 1.2 sign-off run, passed after the
chains. For 2.2 these are the checks of R17, section 5: the gating bench on
the RTL and the routed netlist with its seven failure cases, equivalence of
the routed netlist (``Verdict: EQUIVALENT``), the reset check, scan shift of
all 16 chains, the clock figures (SRAM leads 30.7 to 37.6 ps at FF and at
most 57.9 ps at SS, port registers within 8.7 ps) and the SLVT share and
BIST paths. The fault of the 2.2 configuration, a gate held open on the LHT
bank 2, failed the gating bench as required. Side by side, the six took
2 h 43 min against 2 h 17 min for five in R16.

2 Layouts byte for byte
=======================

The routed DEF of each release has the MD5 of its earlier record, so the
commits since R16 changed no layout of 1.0 to 2.1, and 2.2 rebuilt as in
R17.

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
   ======= ====================================== ================================ =======

3 Release run of 2.2
====================

The release bars were applied to the 2.2 layout of the same build, in a
run of its own with 4 threads while the other chains went on::

   signoff run signoff/itp_22.toml --release --out build/signoff-22-release -j 4

It took 50.8 minutes and ended::

   PASS  drc          3 of 3 items passed, 2798 s
   PASS  mutants      2 of 2 items passed, 2985 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itp-2.2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open: the list of open items, ``tb/pending``, is empty. The
``goals`` check holds ``power_mw`` at 83.058 against the goal of 95.0.

4 DRC windows of 2.2
====================

Four more draws of the DRC deck (``make r22-drc-draws``, seeds 2 to 5,
each in its own ``build/signoff-22-drc-N`` with 2 threads) passed on the
2.2 layout of the same build. With the default draw of the sign-off run
they checked 138 of the die's 256 windows::

   build/signoff/itp-2.2: 52 windows, 52 not in an earlier draw
   build/signoff-22-drc-2: 52 windows, 31 not in an earlier draw
   build/signoff-22-drc-3: 52 windows, 21 not in an earlier draw
   build/signoff-22-drc-4: 52 windows, 17 not in an earlier draw
   build/signoff-22-drc-5: 52 windows, 17 not in an earlier draw
   grid 16 x 16 = 256 windows; 138 checked by these draws, 118 unchecked

Each draw reported the markers of the rules that stock blocks break too,
which sign-off does not judge, and nothing else. The macros are black
boxes.

5 Views of 2.2
==============

``make r22-handoff`` on the same build wrote the 2.2 views in
``build/handoff-2.2`` and read each Liberty view back with the abstract in
a top session of its own (542 of 542 signal pins linked in every view), and
the read-back failed, as it must, on a view with one pin renamed. The
spare-cell list gives 280 spares in 35 groups, none used. The comparison of
the abstract with that of 2.0 failed::

   FAIL abstract: pins with other shapes or attributes: cfg_ack cfg_addr[4] cfg_addr[5] ...

The outline, the 544 pins, their layers and their edges are those of 2.0,
but 491 pins lie elsewhere along their edge. The pin stage of the 2.0 flow
places pins by the netlist's connections, and the 2.2 netlist differs from
that of 2.0, so a top level must route to the new positions. Placing the
2.2 pins at the 2.0 positions and laying 2.2 out again is the next step.

In the read-back sessions of the func and mbist views, every arc met but
one, at ``scan_in[4]``: -105.1 ps at SS, -75.1 ps at TT and -57.9 ps at FF.
The stitching made the ``cfg_clk`` flop ``u_cfg_port.u_ack_sync.stable_q``
the head of chain 4, whose scan input is bounded as a crossing into
``cfg_clk`` in those modes (R17, section 3), and the view carries that bound
as an arc against clk. The shift views meet with 45.0 ps of hold or more.

6 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit 5ae0da6 with an empty ``HOME``
and ended with exit 0 in 18 min 58 s. It now runs the 2.2 synthesis and
flow through placement with the floorplan and spare-cell checks and their
failure cases, the early sign-off of itp-2.2 on the placed layout, the
equivalence of the placed netlist with the 2.2 RTL and its failure case,
the itp-2.2 lock, design and testbench checks, and the gating bench on the
RTL and the synthesized netlist with its seven failure cases. CI builds no
routed layout, so the gating bench on the routed netlist, the routed checks
and the mutants of the gates run outside it.

7 Not checked
=============

``signoff lock`` passed on commit 5ae0da6 (0 of 34 locked files missing or
changed). The DRC deck has not checked 118 of the 2.2 die's
windows. The clean checkout's run was not made with ``--record``, so
``runs/signoff.csv`` keeps the figures of R07, R09, R10, R14, R15 and R17,
which every configuration matched. The 2.0 abstract comparison of the 2.2
views fails on the moved pins, as section 5 says, and no run here places
the 2.2 pins at the 2.0 positions.
