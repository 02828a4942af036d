.. ===========================================================================
.. r17_power_recovery.rst
.. Release 2.2: macro clock gating, its layout and sign-off
.. ===========================================================================

==================================================
R17 Release 2.2: Macro Clock Gating and Sign-off
==================================================

Release 2.2 gates the clock of each SRAM macro with the macro's own chip
enable (plan, section 12) and lays the 2.1 function out again in the 2.0
slot. This run built the gated RTL, measured each macro's accesses, closed
the new macro clock branch, and signed the layout off against the power
goal of 95.0 mW.

1 Power of 2.1 and the enabled cycles
=====================================

The 2.1 sign-off of R15 gives 111.69 mW on the functional workload at SS
and 1.000 ns. Its macro part (103.00 mW) holds the locked macro powers
(57.84 mW), the internal power that the macros' Liberty charges on every
clock edge (43.07 mW, 2.69 mW a macro) and the macros' leakage (2.06 mW).
The gating bench (``make r22-gating``) counted each macro's accessed cycles
and clock pulses over the workload run of the testbench, 18,950 cycles
after reset, on the RTL and on the routed netlist with identical counts.

.. table:: Accessed cycles of each macro in the workload run (gating bench)

   ===================== ========= ==========
   Bank                  Accessed  Share (%)
   ===================== ========= ==========
   ``u_gtc.u_bank0``       5,527     29.17
   ``u_gtc.u_bank1``       8,364     44.14
   ``u_gtc.u_bank2``       5,099     26.91
   ``u_gtc.u_bank3``       7,209     38.04
   ``u_ltc.u_bank0``      11,433     60.33
   ``u_ltc.u_bank1``       5,155     27.20
   ``u_ltc.u_bank2``       5,253     27.72
   ``u_ltc.u_bank3``       3,404     17.96
   ``u_lht.u_bank0``       6,838     36.08
   ``u_lht.u_bank1``       5,263     27.77
   ``u_lht.u_bank2``       5,231     27.60
   ``u_lht.u_bank3``       8,315     43.88
   ``u_chooser.u_bank0``   8,592     45.34
   ``u_chooser.u_bank1``   3,303     17.43
   ``u_chooser.u_bank2``   7,851     41.43
   ``u_chooser.u_bank3``   4,897     25.84
   All 16                101,734     33.55
   ===================== ========= ==========

The shares agree with the ``ce_in`` activity of the R15 sign-off to the
first decimal, and give 43.07 x 0.3355 = 14.45 mW on the gated clock pins,
so the plan expected 83.1 mW. In the BIST run the GTC, LTC and LHT banks
are accessed in 57.7% of the 9,877 cycles and the chooser banks in 29.2%,
since they take no rows 128 to 255.

2 Macro clock branch
====================

The 2.2 RTL (``eco/rtl22.patch``) puts an ``itp_clock_gate`` between each
collar's clock and its SRAM wrapper, enabled by the collar's chip enable.
The synthesized netlist has 28,232 cells, 16 more clock gates than 2.1.
``flow/cts_22.tcl`` finds each gate as the driver of its macro's clock pin,
takes its clock pin off the tree, places it 2 um outside the macro pin and
hangs it on the register tree through the macro buffer, and chooses the
gate's cell with the buffers. Five trials of the tree stage were read
before routing, the last in the routed layout:

.. table:: SRAM leads of the tree stage in the four trials (ps)

   ===== =========================================== ============= =============
   Trial Change                                      Worst FF lead Worst SS lead
   ===== =========================================== ============= =============
   1     ICGx5 (SLVT or LVT), 2.0 settings           28.7          64.0
   2     taps 30 ps earlier                          28.7          64.0
   3     a delay buffer once the SS lead passes 60   22.3          56.3
   4     DC gates as knobs                           28.3          57.8
   5     stronger delay buffers (the routed layout)  31.2          57.8
   ===== =========================================== ============= =============

In the first trial the LHT banks hung on the root's net with no delay
buffer, because their SS lead (63 to 64 ps) was under the 2.0 threshold of
70 ps, and their branch was mostly a 28 ps wire, whose delay hardly grows
from FF to SS. Earlier taps changed nothing, since the LHT and LTC banks
already took the earliest net. With a delay buffer halfway along that wire
as soon as the SS lead passes the window, the SS leads came in but the FF
leads fell to 22 to 26 ps. The kit's DC gates, which drive the 25 fF pin
faster at about 20 ps more of enable setup, and stronger delay buffers then
gave the leads a knob of the right size. The routed trim swapped 17 cells
by Vt on 8 macros.

.. table:: Gate cells chosen for the 16 macros

   =========================== ===================================
   Cell                        Banks
   =========================== ===================================
   ``ICGx8DC_ASAP7_75t_SL``    GTC 0 and 3, LHT 1, LTC 2, chooser 0
   ``ICGx8DC_ASAP7_75t_L``     LHT 0, LTC 3
   ``ICGx6p67DC_ASAP7_75t_SL`` LHT 2 and 3, chooser 2 and 3
   ``ICGx6p67DC_ASAP7_75t_L``  GTC 1 and 2, chooser 1
   ``ICGx5p33DC_ASAP7_75t_SL`` LTC 0
   ``ICGx5_ASAP7_75t_SL``      LTC 1
   =========================== ===================================

3 Setup after the shift repair
==============================

The routed database met setup at SS after the func repair (+26.4 ps in the
router's timing), but after the shift stage's hold repair func setup read
-20.9 ps at one endpoint::

   u_cfg_port.u_ack_sync.stable_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  986.05 1006.97  -20.92 (VIOLATED)

The new stitching made this ``cfg_clk`` flop the head of chain 4, so its
scan input comes from ``scan_in[4]``, whose func budget starts at the mean
clock arrival while the crossing bound to the ``cfg_clk`` scan inputs ignores
the capture latency. The shift repair had put two BUFx4 hold buffers on the
path, which left 25.8 ps of shift hold at FF. A stage of its own,
``flow/eco_setup.tcl``, now swaps the threshold voltage of the cells on
failing func paths only (three cells), which keeps every footprint and
wire and takes no buffer out. Func setup came to +18.5 ps in the router's
timing (+18.0 ps in sign-off), and shift hold at FF stayed at +8.6 ps.

4 Sign-off
==========

``make r22-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit
fbbe31f. Every check passed but ``faults``: the fault's own command, the
gating bench on the routed netlist, found no netlist in the sign-off's
copy of the project, which holds no built file over 1 MB unless asked.
With ``needs`` naming the netlist (commit 32919b7), ``signoff run
signoff/itp_22.toml --only faults`` passed: the gating bench passed on the
clean copy and failed on the copy with the LHT bank 2 gate's enable tied
high, with ``more pulses than accessed cycles``. The whole configuration
runs again in R18. The run wrote the ``itp-2.2`` rows of
``runs/signoff.csv``.

.. table:: Power of the functional workload at SS and 1.000 ns (mW)

   ========================= ======== ========
   Part                      2.1      2.2
   ========================= ======== ========
   Total (``power_mw``)      111.69   83.06
   Internal                  48.29    19.79
   Switching                 3.20     3.05
   Leakage                   2.36     2.38
   Clock network             3.95     3.90
   Sequential cells          3.32     3.29
   Combinational cells       1.43     1.47
   Macros                    103.00   74.39
   ========================= ======== ========

``power_mw`` is 83.06 mW, 25.6% below 2.1 and 11.9 mW under the goal, as
the plan derived. Each macro's clock-pin power is its 2.1 figure times its
share of section 1 to three decimals (for example ``u_ltc.u_bank0`` 2.692 to
1.625 mW and ``u_ltc.u_bank3`` 2.691 to 0.485 mW), 14.45 mW in all. The 16
gates draw 0.095 mW, and the macro branches with their buffers and delay
buffers 0.250 mW against 0.265 mW in 2.1, since the macro buffers now drive
a gate's clock pin. The BIST workload draws 88.74 mW (2.1: 109.93 mW), and
the static drop is 0.81% in func and in mbist (2.1: 1.22% and 1.22%).

.. table:: Setup and hold of release 2.2 against 2.1 (ps)

   ====== ====== ========== ========== ========= =========
   Mode   Corner 2.1 setup  2.2 setup  2.1 hold  2.2 hold
   ====== ====== ========== ========== ========= =========
   func   SS     +40.9      +18.0      +19.5     +25.1
   func   FF     +191.8     +178.4     +8.5      +8.5
   mbist  SS     +41.5      +18.0      +19.5     +25.1
   shift  FF     n/a        n/a        +5.1      +8.5
   ====== ====== ========== ========== ========= =========

The worst setup path is the scan input of section 3. The next are the
south inputs (``redir_target[16]`` to ``u_history.redirect_hash_q[6]``,
+28.7 ps). The gates' enables keep 111.3 ps (GTC bank 2, from the path
history) to 182.6 ps of setup at SS and at least 160.6 ps of hold at FF,
more than the plan's estimate of 53 ps, because the LTC enables now start
at ``u_lht.lookup_bank_q2`` and not at the LHT capture registers. The
named paths of ``make critical-paths`` keep 64.7 ps register to register,
107.2 ps on the serial local lookup and 75.3 ps on the select stage.

5 Project checks
================

The checks of ``make r22-checks`` passed on the same build:

- Equivalence of the routed netlist with the 2.2 RTL: ``Verdict:
  EQUIVALENT (exit 0)``. The placed netlist is equivalent too, and with one
  gate's clock input tied low the job ends ``NOT-EQUIVALENT``, the failure
  case. A gate held open is no failure case there, since it changes power
  only.
- Floorplan, pins and M7 reservation of 2.0 (15,251 M7 shapes, none on a
  reserved track), 16 chains of 579 to 580 flops (0.17%), 280 spare cells
  in 35 groups in place and tied, with their failure cases.
- Clock figures on the sign-off inputs: port registers within 8.7 ps of the
  mean clock at every corner, and SRAM leads of 30.7 to 37.6 ps at FF and at
  most 57.9 ps at SS, behind the gates.
- Reset of the routed netlist, four-state: no control output unknown after
  the release and CONTROL bit 3 read back as 0.
- Scan shift on the routed netlist: all 16 chains, SLVT share 7.12% (2,351
  of 33,012 cells), and 1,052 of 1,052 macro inputs behind one BIST mux.
- Gating bench on the RTL and the routed netlist: in the workload and BIST
  runs every macro's pulses equal its accessed cycles, cycle by cycle, and
  in the shift run of its own testbench every macro is clocked in each of
  1,000 shift cycles. A gate with its enable tied high, one with its clock
  tied low and one with its test enable tied low each fail it, on the RTL
  and on a netlist, with the planted macro alone failing.
- ``make r22-mutants``: twelve mutants of the gate logic, all caught, seven
  of them by the gating bench alone (the enable stuck high, widened or
  ignoring the mode, the test enable stuck high or low, and the gate
  bypassed on every macro or on the LHT macros).

The router read the SRAM leads 0.7 ps shorter to 1.4 ps longer than
sign-off at FF and 1.4 ps shorter to 2.2 ps longer at SS. The FF guard of
2.5 ps therefore held. The SS guard of 1.0 ps did not, on the LTC bank 1,
which sign-off reads 1.4 ps longer (50.9 ps, far inside the window). The
trim could not keep the LHT banks 0 and 2 inside the FF guard (31.8 and
31.3 ps in the router's timing); sign-off reads 31.0 and 30.7 ps.

6 Not checked
=============

The deck checked the windows of the default draw only in this run; the
draws of seeds 2 to 5 are in R18. The testbench alone does not see a
stopped clock on one chooser macro in its four-state run, since the
collar's compare takes an unknown mismatch as none, and with the gates the
macro models' unknown read data after an idle edge is never produced. The
gating bench covers both. Func setup keeps 18.0 ps, on a scan input path
that is unused outside shift.
