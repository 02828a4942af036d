.. ===========================================================================
.. r23_reset_edges.rst
.. Release 2.5, the logic reset one clk edge after the ports close
.. ===========================================================================

===================================================
R23 and R24 Release 2.5, Reset One Edge After Ports
===================================================

1 Fault on the 2.4 layout
=========================

Release 2.4 gates ``lu_req_ready``, ``lu_rsp_valid``, ``rt_ready``,
``mbist_done`` and ``mbist_fail`` with the port reset, whose asynchronous
clear follows ``rst_n``. The lookup unit, the updater and the BIST
controller take the clk reset as a synchronous reset from
``u_clk_reset_sync``, which ``rst_n`` clears at once. On the routed 2.4
layout of R22, at SS, the fall reaches the five pins 415 to 481 ps after
``rst_n`` falls and the first registers of that logic from 305 ps on. So
for a fall early in a cycle the logic takes the reset at the next clk edge,
while the pins are not yet low at the far end of their output budgets (500
ps for the lookup outputs, 610 ps for the others) at that edge: fetch and
retire can see a lookup and a record taken, and a response returned, at
the edge at which the logic drops them.

The reset-to-output check of R22 (``make r24-reset-ports``, at 5baa477)
bounded the fall to each output by one clk period less its output budget.
That bound is not the rule: it closes a port by the next edge only for a
fall at the start of a cycle, while the logic takes the reset at that edge
for falls up to about 300 ps into it. It is replaced by the check of
section 2 and no longer in the tree.

2 Reset edge check
==================

``flow/reset_edges.tcl`` loads the sign-off inputs of one mode and corner
(database, parasitics, libraries and the applied constraints), enables the
arcs of asynchronous clears, removes the constraints' two exceptions on
``rst_n`` (the one-period bound to the synchronizer clears and the hold
false path) and times ``rst_n`` as an input on ``clk`` with no input delay:

- each output's setup slack is that of the fall against the next edge less
  its output budget, counted from the mean clock arrival as the port
  budgets are;
- each clk register, clock gate or macro pin that the fall reaches without
  passing a register (a first stage) has a hold slack, and a fall at most
  that slack before an edge can be taken there;
- a first stage named as a reset stage (``u_unit_reset.stage_q*``) passes
  the reset on one edge later, and must reach only data pins; any other
  first stage takes the reset at the edge at which it takes the fall;
- the flops that the fall clears at once (the two synchronizers of
  ``rst_n``) and ``cfg_clk`` endpoints are not first stages.

An output passes against a first stage when the two slacks, plus one clk
period if the stage passes the reset on, sum to at least zero. Both slacks
keep the clock uncertainty (33 ps setup, 8 ps hold), so the sum is 41 ps
short of the rule. ``make r25-reset-edges`` runs it in func and mbist at SS
and FF and needs ``PASS 5 of 5 outputs`` in each.

Its failure case (``make r25-reset-edges-fail``) runs it on the routed 2.4
layout, in func at SS, and must end in ``FAIL 5`` with a first stage of
edge 1. It ended::

   first stages: 871 (0 reset stage pins, 871 others); skipped 4 registers cleared at once (6 data pins) and 2 cfg_clk endpoints
   worst first stage: u_ltc.u_bank2.compare_check_q$_DFF_P_/D, edge 1, fall arrives 304.8 ps (earliest), hold slack 7.4 ps
   output            fall_ps   setup_ps  margin_ps  verdict
   lu_req_ready        432.5      312.8     -679.7  FAIL
   lu_rsp_valid        480.7      264.6     -727.9  FAIL
   rt_ready            417.5      217.8     -774.8  FAIL
   mbist_done          435.3      200.0     -792.5  FAIL
   mbist_fail          414.6      220.7     -771.9  FAIL
   FAIL 5 in func at SS

At FF the 2.4 layout fails by 615.7 to 724.9 ps (outputs 211.1 to 236.9
ps after the fall), and in mbist at SS as in func; both were run by hand
with the same script. The first version of the script used a fanout
command that the timer lacks and ended in an error on the 2.5 inputs; the
stage's endpoints now come from its timed paths (391e1bf).

3 Fix and layout
================

``eco/rtl25.patch`` adds ``itp_reset_stage`` (instance ``u_unit_reset``):
one flop without asynchronous clear that takes the output of
``u_clk_reset_sync`` and, outside test mode, drives the clk reset of every
clk register. In test mode the pin bypasses it, as it bypasses the
synchronizer. The port reset is unchanged, so it is released one edge
before the logic leaves reset; the registers behind the five outputs hold
0 until then. Synthesis gave 28,058 cells (2.4: 27,987) with 833 clock
gates and the stage flop as ``u_unit_reset.stage_q$_DFF_P_``. All twelve
runs of the 2.4 testbench passed on the 2.5 RTL in Verilator at 1.000 ns
(``make r25-bench``), with BIST_CYCLES 2,564.

``make r25-layout THREADS=8`` at f3ae863 ran synthesis and the 2.4 flow (2.4 constraints
and ``flow/settings_24.tcl``, the 2.0 slot pins) in about 16 min. The router's
final timing was setup +28.6 ps at SS and hold +10.9 ps at FF, with 33,338
cells, and global routing ended with one track of overflow on one gcell
edge. The routed DEF, ``build/r25/pnr/final.def``, has the MD5
15f022923d9f59c8ee604ec0e0972816.

4 R23, sign-off
===============

``make r25-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran at f3ae863; the
reset edge check at its end ran the script of 391e1bf, which was committed
while the sign-off ran and before the checks started. It ended::

   PASS  faults       3 of 3 items passed, 176 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itp-2.5: 30 passed; not applicable: antenna, rebuilt, levels, record

The mbist IR run read 88.58 mW and a drop of 0.80%.

.. table:: Release 2.5 against 2.4

   ================================== ================== ==================
   Figure                             2.4 (R22)          2.5 (R23)
   ================================== ================== ==================
   Setup at SS, func and mbist        +40.5 ps           +24.9 ps
   Hold at FF, every mode             +10.1 ps           +11.0 ps
   Power, functional workload         83.50 mW           83.07 mW
   Power, BIST workload               88.99 mW           88.58 mW
   Static drop, func and mbist        0.81% and 0.80%    0.81% and 0.80%
   Cells at synthesis                 27,987             28,058
   Placed cells                       32,959             33,338
   SLVT share                         5.11%              3.49%
   Port registers from the mean       9.0 ps             11.0 ps
   SRAM leads at FF, least            33.7 ps            31.5 ps
   SRAM leads at SS, worst            58.6 ps            53.2 ps
   ================================== ================== ==================

The mutant draw caught 29 of 30 and 19 of 20; the survivors are those of
2.4 (``redirect_gap == 2`` in ``itp_history.sv`` and the reset value of
``u_ltc.head_wait_q``). The draw inverted ``u_unit_reset.stage_q`` and the
bench caught it. Both planted reset faults
(``tests/faults/ready_after_reset_25.patch`` and
``control_open_in_reset_25.patch``) failed the reset_clk run, and the open
macro gate failed the gating bench.

The project's checks passed on the routed layout, each with its failure
cases: equivalence with the 2.5 RTL (``Verdict: EQUIVALENT``), the pins
and the pin file against the routed 2.0 DEF, the chain ends (58
``cfg_clk`` flops kept off them), the floorplan and M7 reservation (16,090
M7 shapes off the reserved tracks), the 280 spare cells in 35 groups, the
clock figures (port registers within 11.0 ps at every corner, SRAM leads
at least 31.5 ps at FF and at most 53.2 ps at SS), the four-state reset
(ready 260 cycles after the release, 2.4: 259), scan shift of all 16
chains (9,275 flops), the SLVT share, the BIST paths (1,052 of 1,052 macro
inputs behind one mux) and the gating bench on the 2.5 RTL and the routed
netlist with its seven failure cases.

The reset edge check passed in all four runs. At SS, func and mbist alike::

   stage u_unit_reset.stage_q$_DFF_P_ reaches 872 endpoints
   first stages: 1 (1 reset stage pins, 0 others); skipped 4 registers cleared at once (6 data pins) and 2 cfg_clk endpoints
   worst first stage: u_unit_reset.stage_q$_DFF_P_/D, edge 2, fall arrives 300.7 ps (earliest), hold slack 1.6 ps
   output            fall_ps   setup_ps  margin_ps  verdict
   lu_req_ready        638.2      106.1      107.7  PASS
   lu_rsp_valid        666.3       78.0       79.6  PASS
   rt_ready            532.1      102.2      103.8  PASS
   mbist_done          541.1       93.2       94.8  PASS
   mbist_fail          537.2       97.1       98.6  PASS

At FF the outputs fall 262.7 to 331.0 ps after ``rst_n`` and the margins
are 215.8 to 275.8 ps (stage hold slack -30.2 ps). In mbist the stage
reaches 871 endpoints. The fall now reaches the outputs later than on the
2.4 layout (532 to 666 ps against 415 to 481 ps at SS): ``rst_n`` passes
nine buffers of the routed netlist before the port reset's clear (321 ps),
and the port reset then drives ``lu_rsp_valid`` through four gates and an
output buffer. Neither path is timed by the flow, which bounds ``rst_n``
only to the synchronizer clears. The margin comes from the stage: the rule
now leaves one clk period more than on 2.4.

5 Views
=======

``make r25-handoff THREADS=4`` wrote the nine Liberty views and read each
back in a top session at the 1.000 ns clock with every arc required to
meet: the worst setup arc is +702.7 ps at SS (``lu_rsp_valid``) and the
worst hold arc +43.0 ps at FF in func and mbist and +47.5 ps at FF in
shift. Every arc of the nine views relates to its pin's clock. The abstract
equals that of 2.0 (outline and 544 pins), and the spare cell list holds
35 groups.

6 DRC draws
===========

``make r25-drc-draws`` ran sign-off DRC with seeds 2 to 5 beside the
default draw of R23. All passed. ``flow/drc_windows.py`` counts 52 windows
per draw and 140 of the die's 256 windows checked by the five draws
together, so 116 are unchecked (``build/r25/drc_windows.txt``).

7 R24, release run
==================

``signoff run signoff/itp_25.toml --release --out build/signoff-25-release
-j 4`` ran on the R23 layout at commit 7be0ee0, whose sign-off inputs are
those of f3ae863, and ended::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itp-2.5: 31 passed; not applicable: antenna, rebuilt, levels

8 CI
====

``.ci/run`` passed on a clean clone of 7be0ee0 with an empty environment in
1,008 s (16 min 48 s), beside a whole ``make signoff`` on another clone.
CI now places 2.5 in place of 2.4 and keeps the 2.4 bench's reset_clk run
on the 2.2 RTL as a failure case.

9 R25, all nine releases on one checkout
========================================

``make signoff`` ran on a clean clone of 85282f1 (the R23 figures
committed) with an empty build folder and the default thread counts, 2.5
after the 2.4 sign-off. It took 13,234 s (3 h 41 min) beside the R24
release run and CI, and ended with exit 0::

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itp-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-2.2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-1.2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.4: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS itp-2.5: 31 passed; not applicable: antenna, rebuilt, levels

Seven record checks compared 20 of 20 figures and those of 2.4 and 2.5 21
of 21. The routed 2.4 and 2.5 DEFs have the MD5s of R22 and R23
(3e9ae302bf2db1825d090d379574f8e1 and 15f022923d9f59c8ee604ec0e0972816).
The reset edge check passed in its four 2.5 runs and its failure case
ended ``FAIL 5 in func at SS`` on the rebuilt 2.4 layout. The MD5s of the
other routed DEFs were not compared in this run.
