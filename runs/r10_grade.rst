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

3 ECO
=====

The ECO is a scripted stage on the routed 1.1 database
(``flow/eco_timing.tcl``), one layout session a pass, each from the
database of the pass before (``make r12-layout``). Every pass times func
and mbist at SS and hold at FF and SS on extracted parasitics before and
after, marks the clock nets and the cells that drive them (1,223 nets,
1,221 cells, clock gates included) dont_touch, and keeps the repair from
moving clocks. The two modes differ only in the case value of
``mbist_mode``, so one session repairs both by switching it, func first.
The setup margin of every repair is 10 ps, as in the 1.0 and 1.1 layouts.

Pass 1, threshold-voltage swaps. ``repair_timing -setup -sequence vt_swap``
in func, mbist and func again. A swap keeps the cell's footprint and pins
(the platform's cell LEFs of the three Vt differ, for each of the 212
cells, only in the cell name and the Vt marker layer, compared here line by
line), so nothing is placed or routed again; the script stops if a cell changed
its size, was added or moved. 117 cells changed Vt: 79 RVT to LVT, 29 LVT
to SLVT, 7 RVT to SLVT, and one SLVT cell each to RVT and LVT where the
repair gave back slack.

Pass 2, sizing. ``repair_timing -setup -sequence size`` in func and then
mbist, on the extracted parasitics of the routed wires, resized 171 times
and left 153 cells of another size (76 scan flops, SDFHx1 to x2 or x4, and
77 gates). The sizer keeps a cell's centre, so the script puts every cell
back on its origin, locks every cell whose master did not change, and
legalizes: a larger cell with room on its right stays where it was, and
one that overlaps its neighbour moves to the nearest free sites. 79 of the
153 moved (129.5 um in all, 7.2 um at most). Only the nets of changed
cells were routed again (incremental global route, then the detailed
router: 57 violations after its first iteration and none at the end).

Pass 3, buffers and hold. The router's own repair for a routed database
(Tools, section 9) with every start cell locked, so that it can only add
buffers and size them, in func and then mbist, with a hold margin just
under zero so that only ends that fail hold are mended. It routes the
changed nets, extracts and takes back a round that loses. Its rounds
inserted 36 buffers, of which 30 stayed; no end failed hold, so it added
no hold cell. The finish stage then fills the rows.

.. table:: The passes, from the stage logs (flow timing, SS setup, FF hold; ps)

   ======== ===================== ===================== ======== ======= ======= =========
   Pass     func setup WNS, fails mbist setup WNS, fails Hold FF Swapped  Sized   Added
   ======== ===================== ===================== ======== ======= ======= =========
   start    -58.0, 259            -58.0, 178            +11.0    --      --      --
   swap     -13.5, 20             -13.5, 11             +11.0    117     0       0
   size     -6.4, 1               -6.4, 1               +10.8    0       153     0
   buffer   +4.8, 0               +4.8, 0               +10.8    0       0       30
   ======== ===================== ===================== ======== ======= ======= =========

The flow's timing reads 3 to 5 ps below sign-off's here, as it did in 1.1
(section 5 gives the sign-off figures). An early trial of one pass that
sized and buffered through the router's repair with no cell locked reached
+10.6 ps, but the legalizer pushed 363 unchanged neighbours aside by a few
sites; with every cell locked that repair sized 9 cells and added 372
buffers and stopped at -3.9 ps, since it sizes no locked cell. The passes
above were then split so that sizing runs before the locks and buffers
after them. Those trials are not part of the build.

4 Size of the change
====================

The bounds of the 1.2 configuration were set from the 260 failing
endpoints of section 2 before the final run: up to two resized cells for
each failing endpoint, one added buffer for every two, no removed cell, at
most one moved (resized) cell for every two, and up to four rerouted nets
for each resized or added cell. The first draft of the configuration
allowed no moved cell; the trials of section 3 showed that a larger cell
that no longer fits its sites must move, and the bound of one for every
two failing endpoints replaced it before the final run. The ``frozen``
check measured the change against the routed 1.1 DEF.

.. table:: Size of the change (``frozen`` figures)

   ================= ======= =====================================
   Figure            Bound   1.2
   ================= ======= =====================================
   cells_resized     520     263 (110 Vt only, 153 of another size)
   cells_added       130     30 (buffers)
   cells_removed     0       0
   cells_moved       130     79 (all of them resized)
   nets_rerouted     2,600   1,357
   ================= ======= =====================================

``[frozen]`` keeps logic (only sizes and buffers differ, registers keep
their names), ports, pins, pin order, outline, the clock tree and M8 and
M9 with V7 and V8, and the placement of every start cell but the 79 moved
ones, which its except list names (``flow/moved_cells.py`` wrote the list
from the 1.1 and 1.2 DEF).

5 Sign-off
==========

Run R10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 5ee6b63 with an empty build folder. It rebuilt 1.0 and the
1.1 ECO and signed both off again, then built the 1.2 ECO and signed it off
with ``signoff/itp_12.toml`` (name itp-1.2). That configuration includes
the same locked limits, the 1.2 constraints, the bench of 1.1 run at
1.000 ns (``eco/design12.json``, which passes ``+period_ns=1.000`` to every
run, so that the power check finds the workload at the signed-off period),
the 1.1 fault, the frozen table of section 4, a goal of ``period_ns`` at
most 1.000 and the bounds on the size of the change. Its ``equiv`` check
proves the 1.2 netlist against the resynthesized 1.1 netlist and ``rtl``
against the 1.1 RTL.

The run took 2 h 25 min of wall time (its largest process 8.1 GB) and
ended with exit 0, one verdict for each configuration::

   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS itp-1.1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS itp-1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

The 1.0 and 1.1 DEF and netlists are byte for byte those of R09, and every
sign-off figure of both is R09's but the simulator's run time. With
``--record`` the ``record`` check writes ``runs/signoff.csv`` and is not
compared; the file gained the itp-1.2 rows and kept the others as they
were. The mbist IR run, the critical-path reports and the project's own
checks, with their failure cases, passed on each of the three layouts. The
1.2 DEF equals that of the working build on which the ECO was developed.

Excerpt of the 1.2 run (``build/signoff/itp-1.2``)::

   PASS  frozen       12 of 12 items passed
           note: placement: frozen.except allows 79 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        13 of 13 items passed
           period_ns 1 (at most 1); cells_resized 263 (at most 520);
           cells_added 30 (at most 130); cells_removed 0 (at most 0);
           cells_moved 79 (at most 130); nets_rerouted 1357 (at most 2600)
   PASS  power        total 105.7 mW on the run test=workload,period_ns=1.000;
           the workload runs clk at 1 ns, and the mode func signs it off at 1 ns
   PASS  ir           drop/VDD 1.1956 % (at most 3), drop/VSS 1.0819 %
   PASS  faults       fold_on_full_file caught by bench:run/test=checkpoints,period_ns=1.000
   SIGNOFF PASS itp-1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. table:: Worst slack by mode (ps), from the ``slack`` check

   ====== ================ ========== ========== ==========================================
   Mode   Check            1.1 (R10)  1.2 (R10)  1.2 path
   ====== ================ ========== ========== ==========================================
   func   setup, SS        +58.0      +8.3       ``rt_meta[61]`` to ``u_history.retire_head_q[2]``
   func   hold, SS         +16.8      +16.5      ``rt_pc[3]`` to the updater
   func   hold, FF         +10.9      +10.7      LHT to an LHT bank 1 capture flop (scan input)
   mbist  setup, SS        +58.0      +8.3       as func
   mbist  hold, FF         +10.9      +10.7      as func
   shift  setup, SS        +6,395.4   +6,395.5   as in 1.1
   shift  hold, FF         +9.4       +9.8       ``scan_en`` to a clock gate's test pin
   ====== ================ ========== ========== ==========================================

The clk period of 1.1 is 1.111 ns and that of 1.2 is 1.000 ns, so the
setup columns are not alike: 1.1 at 1.000 ns is section 2. The named paths
of ``make critical-paths`` on the 1.2 sign-off run are, at SS: register to
register +11.0 ps, serial local lookup +22.1, select stage +18.6,
checkpoint restore +46.2, south inputs +8.3, north inputs +260.2, north
outputs +169.2 and south outputs +159.6. The worst path of 1.2 is a retire
input, whose budget (610 ps outside) leaves 357 ps inside the block at
1.000 ns with the setup uncertainty.

The port registers sit up to 30.4 ps from the mean clock arrival (limit 5%
of the period, 50 ps), the clock slew at the registers rose from 27.2 to
32.8 ps at TT (limit 60 ps), as larger flops load the leaf nets, and the
clock latency and skew (255.6 and 69.9 ps) are within 0.1 ps of 1.1's
(255.5 and 70.0 ps). The project's own checks passed on the 1.2 layout:
floorplan, pins, fill and the M7 reservation on the routed layout, scan
shift through all 16 chains of the 1.2 netlist (579 and 580 flops), the
SLVT share, the BIST mux levels and the read paths.

.. table:: Threshold voltages, leakage and power at SS

   ============================= ================ ================
   Figure                        1.1              1.2
   ============================= ================ ================
   SLVT share (own check)        3.33% (1,107)    3.43% (1,141)
   LVT cells                     2,173            2,224
   RVT cells                     29,998           29,943
   Leakage, sign-off ``power``   2.283 mW         2.287 mW
   Leakage, layout report        2.268 mW         2.271 mW
   Power, func workload          100.60 mW        105.72 mW
   Cell area                     6,031.3 um2      6,040.9 um2
   ============================= ================ ================

The leakage is that of the whole block at SS, macros' Liberty leakage
included, from the sign-off ``power`` check and from
``flow/report_leakage.tcl`` on each database. The ECO (swaps, sizing and
buffers) raised the leakage by 0.15%. The functional workload runs at
1.000 ns in 1.2 and at 1.111 ns in 1.1, so its power is not alike either.

.. table:: Static IR drop, worst rail

   ========== =========== =========== ===================================
   Workload   1.1 (R10)   1.2 (R10)   1.2 bound at 1.0 GHz (estimate)
   ========== =========== =========== ===================================
   func       1.13%       1.20%       1.33% (8.37 mV)
   mbist      1.14%       1.20%       1.33% (8.38 mV)
   ========== =========== =========== ===================================

The ``ir`` check takes the macro powers of the locked limits, which are
the specification's 900 MHz figures, as they are, beside the power of the
1.2 workload, which runs at 1.000 ns; the sign-off ``power`` check puts the
macros at 97.16 mW in 1.2 against 92.86 mW in 1.1. The bound multiplies each 1.2 drop by
1000/900, as if every current, the macros' too, grew with frequency
(``flow/ir_bound.py``, ``build/eco12/ir_bound.txt``). It is a bound and
not a run.

6 The router's netlist update, tried
====================================

R09 said that no tool computes the logic patch of 1.1, and no run stood
behind that. The router's own command for taking a routed design to a new
netlist (Tools, section 10) was tried once, outside the 1.1 build: on a copy
of the routed 1.0 database, with the resynthesized 1.1 netlist and the 1.0
functional constraints, followed by a detailed route and fill (``make
update-trial``, ``build/update-trial``). The sign-off command's ``frozen``
and ``equiv`` checks measured the result against the routed 1.0 DEF and
the 1.1 netlist (``signoff/itp_update_trial.toml``, the 1.1 frozen table
without its except list).

.. table:: The netlist update on the routed 1.0 database

   ========================= =========================== ===================
   Figure                    Update trial                1.1 ECO (R09)
   ========================= =========================== ===================
   Cells added               943                         569
   Cells removed             1,661                       168
   Cells resized             9,282                       0
   Cells moved               9,062                       0
   Nets rerouted             18,559                      1,309
   Clock tree                unchanged                   unchanged
   Ports, pins, outline      unchanged                   unchanged
   M8, M9                    unchanged                   unchanged
   Equivalence with 1.1      proved (scan_en = 0)        proved
   Scan chains               none: 9,271 scan flops      16 chains, all shift
                             taken to plain flops
   Setup, hold (layout)      +14.6, +3.5 ps at 1.111 ns  +53.0, +11.0 ps
   ========================= =========================== ===================

The update made the logic change and the result is equal to the 1.1
netlist. But the synthesized netlist has no scan, since the layout flow
adds it, so the update took every scan flop back to a plain flop and left
``scan_in`` unconnected; and its placement step shortened the half-perimeter
wire length by 8.5% by moving 9,062 cells of 1.0. As it stands it does not
serve this ECO, whose frozen placement and scan it would break. A netlist
that carries the 1.0 scan flops and chains beside the 1.1 logic would be
the input it needs, and no step builds one yet. R09 section 3.1 and the
tool notes now say this.

7 Global-route overflow
=======================

The 1.1 ECO's incremental global route printed no overflow: its log has no
warning of edges over capacity, and the congestion report it names was not
written. For both layouts a report session (``flow/report_overflow.tcl``,
``make r12-reports``, the database not written) first opened and closed an
incremental session on the routed wires, which printed no overflow, and
then dropped every signal wire in memory and routed all nets globally from
scratch with the layout's layers and adjustments.

.. table:: Global route of every net in a report session

   ======== ===================== ================= ==============
   Layout   First routes          Final overflow    Usage
   ======== ===================== ================= ==============
   1.1      3,911 tracks over     0                 16.43%
   1.2      4,228 tracks over     0                 16.44%
   ======== ===================== ================= ==============

In the 1.2 ECO itself, the size pass's incremental route left one gcell
edge one track over its adjusted capacity, with free tracks left (its
report: ``build/eco12/pnr/reports/size_congestion.rpt``). The router's
repair in the buffer pass warned at its start that the global routes it
holds exceed the adjusted capacity by 379 tracks, and at its end by 122
tracks on 106 edges, all with free tracks: the layer adjustments hold back
14 to 34% of each layer's tracks, which the detailed router may use. It
left no router marker.

8 DRC draws
===========

The deck runs on 56 of the die's 276 windows in each run. 1.0 had two
further draws in R08; the same two were run on 1.1 and on 1.2
(``signoff run CONFIG --only drc --seed N`` on the working build, whose
1.1 and 1.2 DEF equal the clean run's byte for byte and whose GDS have the
same content: KLayout's layout comparison found no difference, and the
files differ only in their date fields).

.. table:: DRC draws (56 windows each)

   ======== ================ ================ ================
   Layout   Default draw     Seed 2           Seed 3
   ======== ================ ================ ================
   1.0      pass (R07, R10)  pass (R08)       pass (R08)
   1.1      pass (R09, R10)  pass, 1,146 s    pass, 1,116 s
   1.2      pass (R10)       pass, 1,246 s    pass, 1,190 s
   ======== ================ ================ ================

How far the three draws overlap was not measured here, so this run could
say only that at least 108 of the 276 windows of each layout are
unchecked. R11 measured it on a clean build: the three draws check 112
windows of each layout and leave 164 unchecked (R11, section 4). The
macros are black boxes.

9 Hand-off
==========

``make handoff`` on a clean clone of commit 5ee6b63 (views with 4
threads, layout with 8) took 21.9 minutes and built the 1.0 views in
``build/handoff``, the 1.1 views in ``build/handoff-1.1`` and the 1.2 views
in ``build/handoff-1.2``. Its 1.0, 1.1 and 1.2 DEF equal those of the
sign-off clone byte for byte. The 1.2 views take the 1.2 constraints
(``HANDOFF_SDC_PREFIX``): the SDC files carry ``clk_period`` 1000, the
Liberty views are written from them with one corner loaded a session, and
the BIST description gives the 2,571 cycles as 2.57 us at 1.0 ns. The 1.2
abstract has the outline (227.88 x 115.02 um) and the 544 pins of 1.0, with
the same shapes (``checks/abstract_compare.py``). The read-back linked 542
of 542 signal pins of each of the nine 1.2 Liberty views, and each view
states that no port path passes an SRAM macro. In the read-back's top
session the worst setup arc of the func view at SS is the retire input
``rt_meta[61]``, the input that limits the block.

10 Not checked, and weaknesses
==============================

- Setup in 1.2 keeps +8.3 ps at SS, on a retire input. Nothing more was
  asked of the ECO than the 10 ps margin of every repair, and the layout's
  own timing read +4.8 ps; the margin against a later change of the
  retire path is small.
- The swaps moved 117 cells to a faster Vt and cost 0.15% of leakage; the
  slack that they and the sizing took from paths that met was not
  recovered (no power recovery pass was run).
- 79 resized cells moved by up to 7.2 um. Their places were not checked
  beyond the placement, routing and DRC checks of the sign-off run.
- The IR figure at 1.0 GHz is the scaled bound of section 5, not a run with
  macro powers at 1.0 GHz, which the specification does not give.
- The DRC draws of 1.1 and 1.2 were run on the working build, not on the
  clean clone; their GDS have the same content (section 8). R11 ran them
  again on a clean build and counted the windows.
- The sign-off ``rtl`` check passed with 71 of 29,068 compare points of
  1.1 and 1.2 resting on random cycles, which this record did not say.
  R11 proved the routed 1.1 and 1.2 netlists equal to the 1.1 RTL with the
  project's equivalence job (R11, section 3).
- The mutant survivor of 1.1 (the constant 2 of the redirect outcome of the
  full flag) survives in 1.2's bench run as well (29 of 30 caught); the
  ECO did not change the function.
