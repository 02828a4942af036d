.. ===========================================================================
.. r21_reset_ports.rst
.. Release 2.4, the ports closed by the assertion of rst_n
.. ===========================================================================

===============================================
R21 and R22 Release 2.4, Ports Closed by Reset
===============================================

1 Cause and fix
===============

In releases 1.0 to 2.3, ``lu_req_ready`` and ``rsp_valid_q`` of the lookup
unit, ``rt_ready`` of the updater and ``done_q`` and ``fail_q`` of the BIST
controller are registers with a synchronous reset from the clk reset
synchronizer. The synchronizer's output falls with ``rst_n``, but the
registers follow only at the next clk edge, so a fall of ``rst_n`` in the
middle of a cycle leaves a lookup, a record and a response on the pins at
that edge. The control port learns of the clk reset through
``clk_in_reset_q``, set at the first clk edge of the reset, and a two-flop
synchronizer, so it accepts requests for two to three ``cfg_clk`` cycles
and ends them with data 0.

``eco/rtl24.patch`` adds a second synchronizer of ``rst_n``, the port reset
(``itp_port_reset``), and gates the five outputs with it at the top level.
The units keep the ungated signals. The port reset clears a ``cfg_clk``
reset synchronizer (``u_clk_reset_cfg_sync``), whose output is registered
once more in ``u_cfg_port.clk_up_q`` and enables ``accept``. The
constraints of 2.4 bound the port reset's register to the clears of that
copy by one clk period with no hold relation, and add ``clk_up_q`` to the
scan hop lists.

Four versions of the RTL were built. The first gated the outputs inside
the units with the units' own reset. Its synthesis found the path from the
reset synchronizer through the tree of the register resets to
``mbist_fail`` 75 ps short in its estimate, and 1,280 bits lost their clock
gates (654 gates and 30,533 cells against 801 and 28,232 for 2.2), because
the ungated enables of the units now passed through the gate. The second
gated the outputs at the top level with the port reset, a copy of
``itp_reset_sync`` with its test bypass from ``rst_n``, and left the units
unchanged. It kept 801 gates and 28,121 cells, and was laid out and signed
off as R21 (section 3). In its func views the synthesized bypass had taken
a form in which ``rst_n`` reached the five outputs and the ``cfg_clk``
copy's clears with ``test_mode`` held at 0. The third built the bypass from
an INV and an AO22, as the test clock mux is, which cleared the func and
mbist views, but in the shift views ``rst_n`` then reached the five outputs
through the bypass. The fourth, the RTL of R22, holds the port reset
released in test mode (``stable_q | test_mode``), so that ``rst_n`` reaches
only the synchronizer's clears. Its synthesis keeps 801 gates.

2 Testbench
===========

``eco/bench24.patch`` adds two sets of cases to the reset_clk run, since
the bench may have no more than twelve runs. The first drops ``rst_n`` at
0.05 to 0.45 of a period after a falling clk edge, in cycles with a
response on the pins and ``rt_ready`` high, in a cycle three cycles after
ready rose and in the first cycle of ready, and after BIST runs with and
without a stuck bit, and checks the five outputs 10 ps after the fall,
10 ps before the next rising edge and after it. The second raises a CONTROL
write of 0x7 at the first rising ``cfg_clk`` edge after ``rst_n`` falls, at
seven delays from 0.2 to 9.0 ns, holds the reset for 4 to 7 ``cfg_clk``
cycles, fails on any ``cfg_ack`` while ``rst_n`` is low, and reads 0x7
after the clear. Twelve requests raised 0 to 45 cycles before the fall keep
the outcome of section 7.2. The mbist run prints BIST_CYCLES.

On the 2.2 RTL the reset_clk run of the 2.4 bench fails
(``make r24-bench-on-2.2``)::

   BENCH FAIL test reset_clk cycle 8660: lu_req_ready 1 rt_ready 1 lu_rsp_valid 1 0.010 ns after rst_n fell

The control port cases were also run alone on the 2.2 RTL, before they
were folded into the reset_clk run, and failed with ``cfg_ack rose before
the clk domain left reset``. All twelve runs pass on the 2.4 RTL in both
simulators. The sign-off configuration plants ``lu_req_ready`` without its
gate (``tests/faults/ready_after_reset.patch``) and ``accept`` without
``clk_up_q`` (``tests/faults/control_open_in_reset.patch``), and its
``faults`` check found the reset_clk run failing on each.

3 R21, the first layout
=======================

The second RTL was laid out by ``make r24-layout`` (the 2.3 flow with the
2.4 netlist and constraints, and the 2.2 setup stage last) and signed off
by ``make r24-signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit
e7e104a. An earlier layout of the first RTL had ended at -8.5 ps of setup
in the router, on ``u_history.redirect_hash_q[7]``. R21 ended::

   PASS  faults       3 of 3 items passed, 172 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itp-2.4: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +48.4 ps at SS, hold +11.4 ps at FF and 82.81 mW. The named
critical paths then stopped on a path with no launch clock, ``rst_n``
through the bypass to ``lu_rsp_valid``, and now skip such paths. Three of
the project's checks failed on the routed layout:

- the clock figures: ``u_ltc.u_bank0`` led its registers by 29.7 ps at FF
  (at least 30 ps). The tree stage had kept the slower gate on it at 64.9
  ps of estimated enable slack, which read 97.5 ps on the routed database,
  and the trim could not lengthen the lead further with Vt swaps;
- the BIST paths: the routed timing repair had put ``row_access_q[2]`` of
  chooser bank 0 three cells from its macro pin (limit 2), where the placed
  netlist had two;
- the view clocks: in the func view at SS, ``lu_req_ready``, ``rt_ready``,
  ``mbist_done`` and ``mbist_fail`` related to ``rst_n`` and ``rst_n`` to
  ``cfg_clk``, 11 of 1,019 arcs.

The abstract compared equal to 2.0's (outline and 544 pins). The
equivalence of the routed netlist, the pins, the pin file, the chain ends,
the floorplan, the spare cells, the four-state reset, scan shift and the
SLVT share passed. The third RTL and the tree stage setting of section 4
answer the three failures, so R21's rows of ``runs/signoff.csv`` were
written again by R22.

4 R22, the signed-off layout
============================

The fourth RTL was laid out by ``make r24-layout`` with
``flow/settings_24.tcl``, which lets the tree stage take a macro clock gate
down to 45 ps of estimated enable slack (2.2 and 2.3: 60 ps). On the third
RTL, a layout with the 60 ps margin left ``u_gtc.u_bank0`` at 28.4 ps at
FF in the router after the trim, and one with 45 ps ended every router lead
between 31.9 and 40.3 ps at FF and at most 55.0 ps at SS, with every gate
keeping at least 65.1 ps of enable slack on the routed database. That
layout was built twice from the same netlist, at 6 and at 8 threads and in
two folders, and both routed DEFs have the MD5
4406e9c48cecee60c8ccb66aa5912ba6. The layout of the fourth RTL
(``build/r24/pnr/final.def``, MD5 3e9ae302bf2db1825d090d379574f8e1, 8
threads) ended the router's leads at least 35.2 ps at FF and at most 58.7
ps at SS, with every gate keeping at least 67.9 ps of enable slack. Global
routing ended with one track of overflow on one gcell edge, and detailed
routing with 0 violations. The setup stage found nothing to mend.

``make r24-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran at commit
5baa477 and ended::

   PASS  faults       3 of 3 items passed, 239 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itp-2.4: 30 passed; not applicable: antenna, rebuilt, levels, record

The mbist IR run read 88.99 mW and a drop of 0.80%. The table below sets
the figures against 2.3 (R19).

.. table:: Release 2.4 against 2.3

   ================================== ================== ==================
   Figure                             2.3 (R19)          2.4 (R22)
   ================================== ================== ==================
   Setup at SS, func and mbist        +32.6 ps           +40.5 ps
   Hold at FF, every mode             +9.4 ps            +10.1 ps
   Power, functional workload         82.87 mW           83.50 mW
   Power, BIST workload               88.57 mW           88.99 mW
   Static drop, func and mbist        0.81%              0.81% and 0.80%
   Cells at synthesis                 28,232             27,987
   Placed cells                       33,100             32,959
   Standard-cell area                 6,007 um2          6,019 um2
   SLVT share                         4.87%              5.11%
   Port registers from the mean       7.2 ps             9.0 ps
   SRAM leads at FF, least            32.7 ps            33.7 ps
   SRAM leads at SS, worst            54.8 ps            58.6 ps
   ================================== ================== ==================

The named critical paths at SS put register to register at +73.7 ps, the
serial local lookup at +80.1 ps, the select stage at +142.6 ps, the
checkpoint restore at +202.4 ps and the south inputs at +40.5 ps. The worst
path to the north outputs is ``lu_rsp_provider`` at +105.0 ps and to the
south output the port reset to ``rt_ready`` at +129.6 ps.

The project's checks passed on the routed layout, each with its failure
cases: equivalence with the 2.4 RTL (``Verdict: EQUIVALENT``), the pins
and the pin file against the routed 2.0 DEF, the chain ends (58
``cfg_clk`` flops kept off them), the floorplan and M7 reservation (15,767
M7 shapes off the reserved tracks), the 280 spare cells in 35 groups, the
clock figures (port registers within 9.0 ps at every corner, SRAM leads at
least 33.7 ps at FF and at most 58.6 ps at SS), the four-state reset
(ready 259 cycles after the release), scan shift of all 16 chains (9,274
flops), the SLVT share, the BIST paths (1,052 of 1,052 macro inputs behind
one mux) and the gating bench on the 2.4 RTL and the routed netlist with
its seven failure cases.

One project check failed. ``make r24-reset-ports`` times the fall of
``rst_n`` to the five gated outputs on the sign-off inputs with the arcs
of asynchronous clears enabled, against one clk period less each port's
output budget. At SS, in func and in mbist alike::

   output           delay_ps   slack_ps  margin_ps  verdict
   lu_req_ready        432.5       67.5        0.0  PASS
   lu_rsp_valid        480.7       19.3        0.0  PASS
   rt_ready            417.5      -27.5        0.0  FAIL
   mbist_done          435.3      -45.3        0.0  FAIL
   mbist_fail          414.6      -24.6        0.0  FAIL

In the routed netlist ``rst_n`` reaches the port reset's clears through four
buffers, and the port reset drives gates at the north, south and west
edges. The failure case, a margin of one clk period, fails all five. The
miss stays open; a layout that times this path during repair has not run.

5 Views and BIST run length
===========================

``make r24-handoff`` wrote the nine Liberty views and read each back in a
top session at the 1.000 ns clock with every arc required to meet: the
worst setup arc is +695.9 ps at SS (``lu_rsp_provider``) and the worst hold
arc +36.6 ps at FF in func and mbist, and +42.2 ps at FF in shift. Every
arc of the nine views relates to its pin's clock. The abstract equals that
of 2.0 (outline and 544 pins), and the spare cell list holds 35 groups.

BIST_CYCLES was read by the mbist run on copies of the 1.0, 1.1, 2.1 and
2.2 sources with one print added, and by the 2.4 bench. Every run read
2,564 cycles from the start write to done, and saw ``mbist_done`` 2,571
cycles after the bench raised the start request; the 1.0 and 1.1 copies ran
at 1.111 ns, the others at 1.000 ns. The BIST controller is the same in
every release.

6 Release run
=============

``signoff run signoff/itp_24.toml --release --out build/signoff-24-release
-j 6`` ran on the R22 layout at commit 8944baf, whose sign-off inputs are
those of 5baa477, and ended::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itp-2.4: 31 passed; not applicable: antenna, rebuilt, levels

7 CI
====

``.ci/run`` passed on a clean clone of 5baa477 with an empty environment in
1,375 s (22 min 55 s), beside the R22 sign-off and hand-off.

8 Not checked
=============

Only the default DRC draw ran on the 2.4 layout. The two surviving mutants
of the sign-off draw (``redirect_gap == 2`` in ``itp_history.sv`` and the
reset value of ``u_ltc.head_wait_q``) have no new test. All twelve runs
of the 2.4 bench passed on the final RTL in both simulators. The release
run of section 6 is the only run of ``--release`` on 2.4.
