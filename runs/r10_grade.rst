.. ===========================================================================
.. r10_grade.rst
.. Release 1.2: the 1.0 GHz grade of release 1.1 as a timing ECO
.. ===========================================================================

====================================================
R10 Release 1.2: 1.0 GHz Grade as a Timing ECO on 1.1
====================================================

Release 1.2 runs clk at 1.000 ns in func and mbist, at the same sign-off
corner and in the same slot of the core's floorplan as release 1.1. Shift
stays at 10 ns and cfg_clk at 100 MHz. Every other target of the
specification holds unchanged, and every port budget keeps its figure in
ns, so the internal share of each port path shrinks by the full 111 ps.
The grade is a timing ECO on the routed 1.1 database, signed off by its own
configuration beside 1.0 and 1.1, which stay as they are.

1 Constraints
=============

The 1.2 constraints are files of their own beside the 1.0 ones:
``constraints/itp12_func.sdc`` and ``itp12_mbist.sdc`` create clk at
``$clk_period`` = 1000 ps and source ``itp12_ports.sdc`` and
``itp12_crossings.sdc``. These are the 1.0 files with every bound of one
clk period (the four crossing bounds of the control port and the scan hops,
and the reset wire bound) written as ``$clk_period``. ``itp12_shift.sdc``
sources the unchanged shift constraints. Uncertainty, derates, drivers,
loads and port budgets come from the same files as in 1.0.

2 Where 1.1 stands at 1.000 ns
==============================

Before any repair, the routed 1.1 database (rebuilt byte for byte as in
R09) was timed with the 1.2 constraints by ``flow/endpoints.tcl``, one
session for each mode and corner with only that corner's libraries loaded,
on parasitics extracted by the layout tool. The lists were sorted by
``flow/endpoint_classes.py`` (``make r12-start``). Setup fails at 259
endpoints in func and 178 in mbist, 260 distinct endpoints in all; hold
fails nowhere, at FF (worst +11.0 ps) or at SS (+16.9 ps).

The timing sessions first read the constraints before extracting, as the
1.0 and 1.1 layout scripts do. The port budgets count from the mean clock
arrival, which the constraints compute when they are read, so read before
the wires, two output ports (``lu_rsp_meta[45]`` and ``[56]``) showed hold
misses of -1.0 and -0.4 ps at FF that the 1.1 sign-off does not see (its
worst FF hold is +10.9 ps). With the wires extracted first, the same
session gives +11.0 ps. The 1.2 scripts extract first.

.. table:: Failing setup endpoints of the routed 1.1 database at 1.000 ns, by class (SS, count and worst slack)

   ================================ ================ ================
   Class                            func             mbist
   ================================ ================ ================
   register, u_lookup               57, -58.0 ps     57, -58.0 ps
   register, u_history              7, -58.0 ps      7, -58.0 ps
   register, u_regs                 3, -55.0 ps      3, -55.0 ps
   input, redirect port (south)     2, -46.1 ps      2, -46.1 ps
   clock gate enable, from u_lht    11, -40.1 ps     11, -40.1 ps
   register, u_updater              16, -39.6 ps     16, -39.6 ps
   SRAM address, u_ltc              32, -37.5 ps     --
   register, u_gtc                  18, -30.5 ps     16, -37.2 ps
   register, u_ltc                  58, -32.0 ps     59, -36.0 ps
   SRAM address, u_gtc              24, -33.8 ps     --
   SRAM write enable, u_gtc         2, -27.5 ps      --
   SRAM data, u_chooser             1, -21.0 ps      --
   SRAM write enable, u_ltc         4, -17.5 ps      --
   SRAM address, u_chooser          12, -12.8 ps     --
   SRAM write enable, u_chooser     2, -12.8 ps      --
   clock gate enable, from u_gtc    1, -11.4 ps      1, -11.4 ps
   SRAM data, u_ltc                 1, -8.8 ps       --
   input, retire port (south)       1, -7.6 ps       1, -7.6 ps
   register, u_chooser              5, -3.6 ps       5, -7.3 ps
   SRAM data, u_gtc                 1, -3.3 ps       --
   SRAM address, u_lht              1, -0.2 ps       --
   all                              259, -58.0 ps    178, -58.0 ps
   ================================ ================ ================

No output port and no control port path fails. In mbist the collars hand
the SRAM pins to the BIST controller, so the functional SRAM paths are not
timed there. The worst endpoints in func (``build/eco12/start/func_SS_setup.tsv``)::

   -58.0  u_history.redirect_ckpt_q[2]/QN -> u_history.head[0]/D
   -58.0  u_ltc.lookup_bank_q2[0]/QN      -> u_lookup.lu_rsp_target[30]/D
   -56.7  u_history.head[0]/QN            -> u_history.head[2]/D
   -55.0  u_history.redirect_ckpt_q[2]/QN -> u_regs.counter_q[9][24]/D
   -46.1  redir_target[17]                -> u_history.redirect_hash_q[7]/D
   -40.1  u_lht.u_bank2.capture_q[0]/QN   -> clockgate$_580/ENA
   -37.5  u_lht.u_bank2.capture_q[0]/QN   -> u_ltc.u_bank1...u_macro/addr_in[4]

Against the estimate from R09's figures shifted by 111 ps: the select stage
(``u_lookup.lu_rsp_target``) and the checkpoint restore (``u_history.head``,
``u_regs.counter_q``) are the worst at -58 ps, where the estimate gave
-21 ps and +45 ps; the redirect input is at -46.1 ps (estimate -53); the
serial local lookup into the local target cache's SRAM address is at
-37.5 ps (estimate -22). The shift of the worst path alone does not give
the other paths, which were not the worst at 1.111 ns.

These counts set the bounds on the size of the change in the 1.2
configuration before any repair (section 4).
