.. ===========================================================================
.. r19_slot_pins.rst
.. Release 2.3, the 2.2 netlist on the pins of the 2.0 slot
.. ===========================================================================

=====================================
R19 Release 2.3 on the 2.0 Slot Pins
=====================================

1 Layout
========

Release 2.3 is the 2.2 netlist (``build/r22/synth/itp.v``, 28,232 cells)
laid out again by ``make r23-layout`` with the settings of
``flow/settings_23.tcl`` (plan section 13). The pin stage reads
``flow/slot_pins_20.tsv``, which ``flow/slot_pins.py`` wrote from the routed
2.0 DEF (MD5 4b6f70c9..., the DEF of R14 and R18), and creates the 542
signal pins there: 116 on M4 at the west edge, 191 on M5 at the north edge
and 235 on M5 at the south edge. The first layout ran to the end in about
11 minutes with 8 threads, and was built once more unchanged from the pin
stage after the pin file's header was reworded. The second build, at
commit eba35a7, is the one signed off below (``build/r23/pnr/final.def``,
MD5 af24e2ba270e3d86821a83e294572dd0).

The flow is that of 2.2 without its setup stage: the lead trim is the last
routed stage. In the router's timing, func setup was +15.7 ps after the
tree stage's repair, +25.1 ps after global routing and +28.7 ps on the
routed database after the hold stages (2.2: +18.5 ps, and -20.9 ps before
its setup stage). The global route ended its
iterations with one track of overflow on one gcell edge, and its final
congestion report reads none. Detailed routing left 0 violations.

2 Pins
======

The project's pin check compares the placed and the routed DEF with the pin
file, and passed both::

   PASS all 542 signal pins of build/r23/pnr/final.def equal flow/slot_pins_20.tsv and lie on tracks

A copy of the placed DEF with ``lu_req_valid`` moved by one M5 track fails
it (``FAIL moved pin lu_req_valid``). The generator refuses copies of the
DEF with ``cfg_ack`` moved 10 nm off its M4 track, removed, or joined by an
``extra_pin``, and writes no file. Written again from the routed 2.0 DEF,
the pin file equals the committed one. The sign-off ``frozen`` check,
started from the routed 2.0 DEF with ``keep = ["ports", "pins",
"pin_order", "outline"]``, passed 4 of 4 items. The 2.0 floorplan check
also passed on the placed and routed 2.3 layouts (pin sides, layers, spans,
clock and reset at the north centre, M7 reservation with 16,344 M7 shapes
off the reserved tracks).

3 Scan chain order
==================

The stitch stage found 55 ``cfg_clk`` flops. Only chain 3's band began with
them: its head moved past three ``cfg_clk`` flops to
``u_chooser.slot_data_q[3][35]``. No chain ended on one. The chain end
check (``checks/chain_ends.py``) passed on the placed and routed netlists,
and failed on the 2.2 chain list (chain 4's head
``u_cfg_port.u_ack_sync.stable_q``) and on a copy of the 2.3 list with
that flop planted at the head of chain 0. The 16 chains hold 579 to 580
flops (0.17%), and the scan shift simulation of the routed netlist passed
all 16.

The shift hold stage found 6 endpoints under the margin and inserted 60
buffers, against 8 and 67 in 2.2. The func stage inserted 106 hold buffers
(2.2: 102). The worst hold at FF is +9.4 ps, on a scan input of the control
port (``u_cfg_port.addr_q[3]`` to ``u_cfg_port.addr_q[1]/SI``).

4 Sign-off
==========

``make r23-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit
c9e3191 and ended::

   PASS  frozen       4 of 4 items passed, 312 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 39 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itp-2.3: 30 passed; not applicable: antenna, rebuilt, levels, record

An earlier run on the same layout without ``--record`` failed only
``record``, since the file had no 2.3 rows. The mbist IR run read 88.57 mW
and a drop of 0.81%. The table below sets the figures against 2.2 (R17).

.. table:: Release 2.3 against 2.2

   ================================== ================== ==================
   Figure                             2.2 (R17)          2.3 (R19)
   ================================== ================== ==================
   Setup at SS, func and mbist        +18.0 ps           +32.6 ps
   Hold at FF, every mode             +8.5 ps            +9.4 ps
   Power, functional workload         83.06 mW           82.87 mW
   Power, BIST workload               88.74 mW           88.57 mW
   Static drop, func and mbist        0.81%              0.81%
   Placed cells                       33,012             33,100
   Standard-cell area                 5,963 um2          6,007 um2
   Wire length                        279,941 um         277,356 um
   SLVT share                         7.12%              4.87%
   Port registers from the mean       8.7 ps             7.2 ps
   SRAM leads at FF                   30.7 to 37.6 ps    32.7 to 39.6 ps
   SRAM leads at SS, worst            57.9 ps            54.8 ps
   South inputs, worst setup          +28.7 ps           +32.6 ps
   ================================== ================== ==================

The worst setup path of 2.3 is a south input (``redir_target[17]`` to
``u_history.redirect_hash_q[7]``), as the second worst was in 2.2. The
critical-path reports put register to register at +34.0 ps and the select
stage at +116.1 ps.

The project's checks passed on the routed layout, each with its failure
cases: equivalence with the 2.2 RTL (``Verdict: EQUIVALENT``), the pins and
the pin file, the chain ends, the floorplan and M7 reservation, the 280
spare cells in 35 groups, the clock figures, the four-state reset, scan
shift, the SLVT share and BIST paths (1,052 of 1,052 macro inputs behind
one mux), and the gating bench on the RTL and the routed netlist with its
seven failure cases. The sign-off fault, the LHT bank 2 gate held open in
the routed netlist, failed the gating bench as required.

5 Leads of the router and of sign-off
=====================================

``make r23-lead-spread`` compares the router's leads after the trim with
the clock figures on the sign-off inputs of each layout of the slot. The
table below gives the spread in the directions that move a lead toward the
window's bounds, and the rest of each range.

.. table:: Router against sign-off leads on three layouts

   ======= ===================================== =====================================
   Layout  FF: router minus sign-off (ps)        SS: sign-off minus router (ps)
   ======= ===================================== =====================================
   2.0     -1.3 to +1.4                          -2.7 to +2.7
   2.2     -0.7 to +1.4                          -2.2 to +1.4
   2.3     -1.2 to +1.4                          -2.8 to +2.5
   ======= ===================================== =====================================

The guards of 2.3, 2.0 ps at FF and 3.5 ps at SS, were set from the first
two rows (plan section 13.5) and held on the third: sign-off read no FF
lead more than 1.4 ps under the router and no SS lead more than 2.5 ps
over it. Over all three layouts the worst spreads stay 1.4 ps at FF and
2.7 ps at SS, so the same rule (spread plus 0.5 ps, rounded up to a half
picosecond) gives the same guards for a later layout. The trim swapped
cells on four macros, and every router lead ended between 33.3 and 38.5
ps at FF and at most 54.3 ps at SS.

6 Views
=======

``make r23-views`` wrote the nine Liberty views from one-corner sessions
and read each back in a top session at the 1.000 ns clock with every arc
required to meet. All nine passed. The worst setup arc is +760.6 ps at SS
(``redir_target[17]``), and the worst hold arcs are +36.0 ps at FF,
+50.7 ps at TT and +75.4 ps at SS in func and mbist, and +44.2 ps at FF in
shift. Every arc of the nine views relates to its pin's clock
(``checks/view_clocks.py``): in func and mbist, ``scan_in[4]`` now relates
to clk. The 2.2 func view at SS fails that check, since its ``scan_in[4]``
arcs relate to ``cfg_clk``, and fails the read-back with every arc
required at R18's 1.111 ns clock (setup -105.1 ps). Read back at 1.000 ns,
the 2.2 view passes, because a clk edge then falls on each ``cfg_clk``
edge. The abstract comparison with 2.0 and the read-back with the 2.1
abstract, in ``make r23-handoff``, have not run yet (R20, section 3).

7 Not checked
=============

Besides the default draw, DRC draws of seeds 2 and 3 passed on this build;
seeds 4 and 5 did not finish, so no window count is given (R20, section
3). The views were read back only in the
development build here. Power and drop rest on the locked macro powers, as
for 2.2.
