.. ===========================================================================
.. r15_spare_eco.rst
.. Release 2.1: the global-only change on spare cells, and its sign-off
.. ===========================================================================

===============================================
R15 Release 2.1: Spare-Cell Change and Sign-off
===============================================

Release 2.1 adds the global-only bit of CONTROL to the routed 2.0 layout
with spare cells and wires alone (plan, section 11). This run applied the
spare map to the 2.0 database, routed the touched nets, proved the result
equal to the 2.1 RTL and signed it off.

1 Spare map and routing
=======================

``make r21-layout`` on commit 47c67f4 ran ``flow/spare_eco.tcl`` on the
routed 2.0 database, which ``make r20-layout`` had rebuilt with the DEF MD5
of R14 (``4b6f70c90f893b13224137bf4b6ca83c``). The map moves 45 pins onto 26
nets, 11 of them new, and four more nets lose pins, so 30 nets were touched
and their wires destroyed. The router ended with no violation after four
passes and found no antenna fault::

   spare map: 45 pins moved, 11 nets created, 30 nets touched
   scan: spare_2_SDFHx1 follows u_cfg_port.wdata_q\[2\]$_DFFE_PP_ in chain 3
   scan: spare_9_SDFHx1 follows u_regs.control_q\[0\]$_DFFE_PP_ in chain 7
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Every later run of the stage wrote the same DEF. The spare cells used and
their distances are those of plan section 11.3: 11 cells in groups 2, 9
and 16, from 9.4 to 31.1 um from the cells they connect, with the write
data input 65.0 um from the port buffer of ``cfg_wdata[3]``. Among the 30
nets are the two clock leaves that the flops join and the scan enables of
chains 3 and 7, whose wires were routed again with one more pin each. No
clock tree cell changed.

2 Failing paths before and after
================================

The first timing of the routed result, with the 1.2 constraints that 2.0
uses, had two hold misses at FF in func, both from the new write data flop
into the clk domain. The 1.2 crossing bounds name the control port's
request registers by their RTL names, so the spare flop's paths were timed
as ordinary paths between the clocks. The 2.1 constraints add it to those
registers (one clk period of wire, no hold relation), as for
``wdata_q[2:0]``.

.. table:: Hold at FF in func before and after the 2.1 crossing bounds (ps)

   ===================================================== ======== =======
   Path                                                  1.2 SDC  2.1 SDC
   ===================================================== ======== =======
   ``spare_2_SDFHx1`` to ``u_chooser.fill_slot_q[0]/SI``   -27.8    bounded
   ``spare_2_SDFHx1`` to ``spare_9_SDFHx1/D``              -13.4    bounded
   Worst hold of the layout                                -27.8    +8.6
   ===================================================== ======== =======

With the 2.1 constraints the router's own timing read setup +40.4 ps at SS
and hold +8.6 ps at FF in func and mbist, as in 2.0, and hold +6.7 ps at FF
in shift, on the new write data flop's input from ``cfg_wdata[3]``. No
path failed, so no spare buffer was used for hold.

3 Equivalence
=============

``make r21-equivalence-routed`` proves the routed netlist equal to the 2.1
RTL. On the netlist as written the job ended with no answer after 1,050 s,
because it pairs a register that no reset sets only by name, and the write
data flop of bit 3 has none (tools/README.rst, section 13). With the two
spare flops named after their RTL registers in the job's copy, the mapped
netlist and then the routed one ended in ``Verdict: EQUIVALENT (exit 0)``,
each in under a minute. The 2.0 netlist against the 2.1 RTL ended in
``Verdict: NOT-EQUIVALENT (exit 1)``, the failure case.

4 Sign-off
==========

``make r21-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit 82ba2c1
with the 2.1 layout above. The run wrote the ``itp-2.1`` rows of
``runs/signoff.csv``, so its ``record`` check had nothing to compare, and
ended::

   PASS  frozen       11 of 11 items passed, 198 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       1 of 1 items passed, 176 s
   SIGNOFF PASS itp-2.1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``frozen`` check held the 2.0 database's ports, pins, pin order,
outline, base layers, clock tree and the V7, M8, V8 and M9 layers. Its
figures meet every bound that the plan derived from the map.

.. table:: Size of the change against its bounds

   ================= ======= =====
   Figure            2.1     Bound
   ================= ======= =====
   ``cells_added``   0       0
   ``cells_removed`` 0       0
   ``cells_resized`` 0       0
   ``cells_moved``   0       0
   ``nets_rerouted`` 30      90
   ================= ======= =====

Setup and hold at 1.000 ns are below, from the ``slack`` items, against
2.0 (R14). The only figure that moved beyond a picosecond is hold in shift
at FF, now on the new write data flop's input from ``cfg_wdata[3]``, whose
input budget in shift starts at the mean clock arrival.

.. table:: Setup and hold of release 2.1 against 2.0 (ps)

   ====== ====== ========== ========== ========= =========
   Mode   Corner 2.0 setup  2.1 setup  2.0 hold  2.1 hold
   ====== ====== ========== ========== ========= =========
   func   SS     +40.4      +40.9      +19.5     +19.5
   func   FF     +191.8     +191.8     +8.5      +8.5
   mbist  SS     +41.0      +41.5      +19.5     +19.5
   shift  FF     n/a        n/a        +8.5      +5.1
   ====== ====== ========== ========== ========= =========

The static drop is 1.22% in func at 1.0 GHz (R14: 1.22%), leakage at SS
2.36 mW (2.35 mW), and the design keeps 33,034 placed cells. The mutant
draw caught 29 of 30 general and 19 of 20 control mutants, the two
survivors being those of 1.1 (the redirect gap's constant and a bit of the
reset value of ``u_ltc.head_wait_q``), and the bench reached 100% of lines
and 99.6% of branches of the 2.1 RTL. The fault that plants the 2.0
response in the 2.1 RTL failed the registers run, as required. The DRC
deck ran on 52 of the die's 256 windows and found nothing.

5 Project checks
================

The checks of ``make r21-checks`` passed on the same build, each with its
failure case:

- Routed layout: the floorplan, pins, M7 reservation (14,857 M7 shapes,
  none on a reserved track) and the 16 chains, with the two used spare
  flops on them, 579 to 580 flops each (0.17%). Read with the 2.1 map, the
  2.0 layout fails with both spare flops off the chains.
- Scan shift on the 2.1 netlist: all 16 chains pass.
- Mask layers against 2.0: the cell layers, V0, V7, M8, V8 and M9 are the
  same; M1 differs only in 150 via cell references, and V1 to V6 and M2 to
  M7 differ (312 M2 shapes, 10 M7 shapes). A copy with one NAND2x1 moved by
  a site fails on the base layers.
- Spare cells: every spare present and in place, the used ones exactly
  those of the map, 11 used and 269 remaining (no BUFx2 used). A spare
  input taken off its tie, or a mapped spare left on it, fails.
- Reset of the 2.1 netlist, four-state: no control output unknown in 400
  cycles after the release, and CONTROL read back with bit 3 at 0
  (``scan_out``, which has no meaning outside test mode, was reported and
  not judged). With the reset term of the NOR2 cut, bit 3 reads unknown and
  the check fails.
- Clock figures on the sign-off inputs: the port registers lie within
  10.7 ps of the mean clock at SS (9.1 ps at TT, 8.3 ps at FF), and the
  SRAM leads are 36.8 to 43.9 ps at FF and at most 55.6 ps at SS, the 2.0
  figures to 0.1 ps. The two leaves that gained a sink carry no port
  register and no register that launches into a macro, so 2.1 does not
  test the lead trim's guards on a second layout.
- The SLVT share, the BIST muxes and the SRAM read-data paths are those of
  2.0, since no cell changed.

``make r21-mutants`` made eight mutants of the new logic by hand, since the
sign-off draw of 50 need not land on the few new lines. All eight failed
the bench: the mask inverted and the hit left unmasked in the workload and
redirect runs, the provider left unmasked and the bit's write, read, write
data, reset value and stuck value in the registers run.

6 Not checked
=============

The deck checked 52 of the die's 256 windows in this run; the further
draws are in R16. The equivalence job proves the netlist with the two spare
flops named after their RTL registers, as section 3 says. The two nets of
the LTC hit mask cost the select stage about 92 ps at SS. The worst path
through the LTC hit, from ``u_ltc.lookup_forward_q2`` to
``lu_rsp_target[4]``, is now the worst register-to-register path of
``make critical-paths`` and keeps 73.5 ps on the sign-off inputs (63.2 ps
in the router's own timing, plan section 11.5). The named select-stage path
from the LTC capture registers keeps 125.2 ps, against 216.1 ps in 2.0. Hold in shift at FF
keeps 5.1 ps on the new write data flop's input; the group's spare BUFx2 is
left unused.
