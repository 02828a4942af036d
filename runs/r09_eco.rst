.. ===========================================================================
.. r09_eco.rst
.. Release 1.1 checkpoint rule as an ECO on release 1.0
.. ===========================================================================

==========================================
R09 Release 1.1: Checkpoint Rule as an ECO
==========================================

Release 1.0 listed one fault of the checkpoint rule as a known limitation.
With 31 live entries and entry k open, a folding redirect on k left k open
with the folded history, so an older branch that held k restored the
folded history in place of its own. Release 1.1 mends the rule, and the
change was made as an ECO on the routed 1.0 database, with 1.0 rebuilt
exactly beside it.

1 Rule
======

A hit is returned as a miss from 30 live entries, one entry earlier than in
1.0, so the open entry and the one after it are free for a folding
redirect. A fold on the open entry of a file with 30 live entries therefore
keeps entry k and opens k+1. A second fold on the new open entry, with 31
live entries and no retire between, finds no free entry. Its fold is
dropped, so that k keeps its history, and it is counted in CKPT_FULL. No
folding redirect changes the entry it names in any case. The cost is one
checkpoint for hits (30 in place of 31). Throughput, latency and the
one-cycle restore are unchanged. The interface specification states the
rule in section 4 and how 1.0 differs in 4.6.

An independent review of the proposed rule worked the full file, folds and
non-folds in consecutive cycles, cancels beside redirects, stale entries,
retires at 29 to 31 live entries and a reset in mid-traffic through it. It
found no wrong restore, and seven points that two readers would implement
differently. Each was settled in the specification and has a directed case
(design review, section 5).

2 Patches
=========

``eco/rtl.patch`` changes ``itp_history.sv`` and ``itp.sv`` (and a comment
of ``itp_lookup.sv``). The fold select of the restored history becomes the
existing ``fold_advance``, so a fold without a free entry restores entry k
unfolded. The full flag of each outcome of the cycle (hold, take, cancel,
redirect) compares the gaps from its allocation pointer to the head and to
the retire head with 1, 2 and 3. A dropped fold raises the CKPT_FULL event.
No register is added.

``eco/bench.patch`` brings the reference model to the 1.1 rule and adds
directed cases to the checkpoints, redirect and cancel runs, which stay
twelve runs in all. The checkpoints run checks the restored history through
the lookup index and tag of a watched lookup, for the case of the fault,
the chained fold, folds beside retires, the retire that the 30-entry rule
counts and CKPT_FULL beside a cancel. ``make eco-bench`` and
``make eco-bench-on-1.0`` gave these results.

.. table:: Directed cases on both RTL versions

   ================= =========== ==================================================
   Testbench         RTL         Result
   ================= =========== ==================================================
   1.1 (patched)     1.1         all 12 runs BENCH PASS
   1.1 (patched)     1.0         checkpoints: ``BENCH FAIL test checkpoints cycle
                                 944: checkpoint rule 1.1: a fold on open entry 8
                                 with 31 live must be dropped: pc 00005555000c has
                                 gtc index/tag 1e0/155 and checkpoint 8, expected
                                 2d4/155 and 8``
   1.0               1.0         all 12 runs BENCH PASS (R07)
   ================= =========== ==================================================

On the 1.0 RTL the order and registers runs of the patched testbench fail
too, on the 30-entry limit. Of the directed cases that the review added,
those of the counted retire and of CKPT_FULL beside a cancel fail on 1.0 when
the earlier cases are skipped (in a scratch copy of the testbench, not
committed). The others pass on 1.0, because they check text that only
became explicit. The 1.1 configuration plants the 1.0 fold as a fault
(``tests/faults/fold_on_full_file.patch``), and the sign-off ``faults``
check requires the checkpoints run to fail on it.

3 ECO
=====

3.1 Logic patch
---------------

The patch was computed by a project script, ``flow/eco_patch.py``. An
earlier version of this record said that no tool computes it; that rested
on no run. The router's own command for taking a routed design to a new
netlist (Tools, section 10) was tried later on a copy of the routed 1.0
database with the resynthesized 1.1 netlist (R10, section 6). It made the
logic change, proved equal to the 1.1 netlist, and kept the clock tree,
but it took all 9,271 scan flops back to the synthesized plain flops,
which left the scan chains unconnected, and it moved 9,062 of the 1.0
cells, so it did not serve this ECO as it stands.

``flow/eco_patch.py`` simulates the routed 1.0 netlist and the netlist that
synthesis makes of the patched RTL, with the synthesis settings of 1.0, from the same 16,384 words on the inputs,
register states and macro outputs. In half of the words every bus of up to
six bits lies a few steps from one shared value, and in a quarter every
wider bus sits just below a carry, because uniform words almost never fill
the checkpoint file. End points (register
next states, clock gate enables, macro inputs and outputs) that differ are
changed. The end points of the history unit, of the response register and
of the event counters (the suspects) are also proved equal with z3, and a
difference that only the proof shows is changed too.

For a changed end point, an old net whose loads can take a new net is
searched first: a candidate must agree with the new net wherever no end
point changed, fix end points in simulation without breaking any, and be
proved at those end points. One refuted at more than a quarter of them is
dropped, and an end point where it is refuted is rebuilt. Otherwise the new fan-in cone is copied, down to old nets proved
equal to the new ones. Gates left without loads are removed, except those
that drove nothing before (the buffers of unread input ports). The patched
netlist is then simulated on new words and proved equal to the new one at
every changed or suspect end point before any layout starts.

The patch report (``build/eco/patch/patch.txt``) gives the figures below.

.. table:: Logic patch

   ========================================= ========
   Figure                                    Value
   ========================================= ========
   End points compared                       12,215
   End points changed                        163
   Suspect end points proved equal           1,912
   Old nets whose loads moved to a new net   95
   Old nets reused as cone inputs, proved    275
   Cells added                               212
   Cells removed                             168
   Nets touched                              768
   End points that differ after the patch    0
   ========================================= ========

The 163 changed end points are the 40 bits of the history, the 40 of the
restore history, ``lu_rsp_hit``, ``lu_rsp_provider``, the 48 bits of
``lu_rsp_target``, the full flag of the response and the 32 bits of the
CKPT_FULL counter. All of them but one took the change through the 95
moved nets, and ``lu_rsp_provider`` was rebuilt from its new cone. The
search for one old net carrying the hit decision for all 48 target bits
failed: every candidate was refuted on all 48, because the target mux has a
second select from the LTC hit, which random words seldom reach.

3.2 Layout
----------

``flow/eco_apply.tcl`` reads the routed 1.0 database, takes the fill out
and locks every 1.0 cell. The new cells start at the middle of the cells
they connect to and are legalized on free sites. The patch is copied from
synthesis unsized, and after placement the global-route parasitics put the
worst new path (into ``lu_rsp_target[30]``, through the new hit decision)
at -429.4 ps. It was repaired on global-route parasitics in
two passes, as the first layout was. The first only swaps cells of one
footprint, and the second holds the 1.0 cells and sizes and buffers only
the patch. Neither may change the clock tree. Only then were the changes
routed, incrementally. The finish stage fills the rows again.

.. table:: ECO layout stage (the layout tool's own timer, func, setup at SS, hold at FF)

   ================================ ============ ===========
   Point                            Setup (ps)   Hold (ps)
   ================================ ============ ===========
   1.0 database, extracted          +61.5        +11.0
   Patch placed, global routes      -429.4       +10.6
   Patch repaired, global routes    +34.6        +10.6
   Patch routed, extracted          +53.0        +11.0
   ================================ ============ ===========

The repair added 330 buffers and 5 for slew and 24 for hold. Of the 330,
307 follow a 1.0 driver: they isolate the new loads of 1.0 nets on the
longest new paths, because the 1.0 cells may not be resized. The router
left no marker, and ``check_wiring`` found no fault.

4 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 06b95b2 with an empty build folder and took 109 minutes. It rebuilt
release 1.0, whose DEF and routed netlist are byte for byte those of R07,
signed it off, then rebuilt the ECO and signed it off with its own
configuration (``signoff/itp_eco.toml``, name itp-1.1). Both wrote their
rows of ``runs/signoff.csv``. The 1.0 row did not change.

::

   signoff run signoff/itp.toml -j 8 --record
   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/itp_eco.toml -j 8 --record
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  frozen       11 of 11 items passed, 238 s
           note: placement: frozen.except allows 168 changes
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 93 s
   SIGNOFF PASS itp-1.1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``equiv`` check proved the routed 1.1 netlist equal to the
resynthesized patched RTL, and ``rtl`` compared it with the patched RTL.
The testbench, gate simulations, coverage and mutants of the 1.1
configuration ran on the patched sources. ``frozen`` held the ports, pins,
pin order, outline, clock tree, the placement of every 1.0 cell but the 168
removed ones, and the wires, vias and fill of V7, M8, V8 and M9.

The size of the change, from the ``frozen`` figures, is set against its
bounds below. The bounds were written from the netlist patch before the
final run, with allowances for repair, and the ``goals`` check holds them.

.. table:: Size of the change

   ================= ======== ===============================================
   Figure            R09      Bound
   ================= ======== ===============================================
   Cells added       569      636: the patch's 212, two repair cells each
   Cells removed     168      168: those the patch removes
   Cells resized     0        none set
   Cells moved       0        0: every 1.0 cell is locked
   Nets rerouted     1,309    2,304: three for each of the 768 touched nets
   ================= ======== ===============================================

5 Timing and power before and after
===================================

The worst slack of each mode and check from the sign-off ``slack`` check
is given below for both releases.

.. table:: Worst slack by mode (ps)

   ====== ================ ========== ========== ==========================================
   Mode   Check            1.0 (R07)  1.1 (R09)  1.1 path
   ====== ================ ========== ========== ==========================================
   func   setup, SS        +66.5      +58.0      LTC bank select to ``lu_rsp_target[30]``
   func   hold, SS         +15.6      +16.8      ``rt_pc[2]`` to the updater
   func   hold, TT         +13.2      +13.5      ``rt_meta[44]`` to the updater
   func   hold, FF         +10.9      +10.9      LTC bank 2 row registers (scan input)
   mbist  setup, SS        +66.5      +58.0      as func
   mbist  hold, FF         +10.9      +10.9      as func
   shift  setup, SS        +6,400.9   +6,395.4   ``scan_en`` to an LTC capture gate
   shift  hold, FF         +9.5       +9.4       ``scan_en`` to a clock gate's test pin
   ====== ================ ========== ========== ==========================================

The named paths of ``make critical-paths`` on both sign-off runs moved as
follows at SS: register to register +78.6 to +58.0 ps, serial local lookup
+91.7 to +88.5, select stage +115.6 to +89.5, checkpoint restore +253.1 to
+156.3, south inputs +66.5 to +67.7, north inputs +370.6 to +371.5, north
outputs +288.0 to +279.3 and south outputs +273.8 to +273.3. The select
stage and the restore lost slack because the new full flag and the new
history select sit on them. Every risk keeps more than 50 ps.

The static drop of the two workloads is below. The cell area grew from
5,994 to 6,031 um2 and the wire length from 274,398 to 282,507 um, and the
power of the functional workload from 100.55 to 100.60 mW.

.. table:: Static IR drop, worst rail

   ========== =========== ===========
   Workload   1.0 (R07)   1.1 (R09)
   ========== =========== ===========
   func       1.13%       1.13%
   mbist      1.14%       1.14%
   ========== =========== ===========

The port registers sit up to 30.4 ps from the mean clock arrival at FF in
1.1 (30.1 ps in 1.0, sign-off limit 55 ps). The project's own checks passed
on the 1.1 layout (floorplan, pins and M7 reservation on the routed layout,
scan shift through all 16 chains of the 1.1 netlist, four-state reset run
of the patched RTL, SLVT share 3.33%, BIST mux levels and read paths).

The release bars were then applied to the same build in a run of their own
(30.4 minutes), with nothing open and the figures of ``runs/signoff.csv``
that this run recorded.

::

   signoff run signoff/itp_eco.toml --release --out build/signoff-eco-release -j 8

   PASS  faults       1 of 1 items passed, 98 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels

6 Hand-off
==========

``make handoff`` on a clean clone of the same commit (4 threads) took 16.8
minutes and built the 1.0 views in ``build/handoff`` and the 1.1 views in
``build/handoff-1.1``. Its 1.0 DEF and the ECO DEF equal those of the
sign-off clone, so the layouts do not depend on the thread count. The 1.1
abstract has the outline (227.88 x 115.02 um) and the 544 pins of 1.0, with
the same shapes (``checks/abstract_compare.py``, whose failure case of one
moved pin fails as it must). The read-back linked 542 of 542 signal pins of
each of the nine 1.1 Liberty views, and each view states that no port path
passes an SRAM macro.

7 Not checked, and weaknesses
=============================

- One general mutant of the 1.1 draw survives: the constant 2 in the
  redirect outcome of the full flag (``redirect_gap == 5'd2`` taken as 0).
  The full flag of a cycle in which a redirect or a cancel acts reaches only
  the response that the same redirect or cancel removes, so the mutant
  changes ``lu_rsp_hit`` and ``lu_rsp_target`` only while ``lu_rsp_valid``
  is low, where the specification gives them no meaning. This was found by
  reasoning and was not proved. The redirect and cancel outcomes of the
  flag could therefore be left out in a later release, which would shorten
  the select stage. The draw caught 29 of 30 general and 19 of 20 control
  mutants.
- Random words did not tell one changed end point apart
  (``lu_rsp_provider``), which the solver found. The search for one old net
  that carries the hit decision failed for the same reason, so the target
  bits took 48 moved nets and new select gates of their own, and the repair
  added 330 buffers.
- The incremental global route of the ECO reports no overflow figure, and
  none was measured separately. The router left no marker. (Measured
  later in R10, section 7: a global route of every net of the 1.1 layout
  in a report session ends with no overflow.)
- The DRC deck samples 56 of the 276 windows in each run, as for 1.0, and
  both runs of this record used the default draw, so 220 windows of the 1.1
  layout are unchecked. The macros are black boxes with typical-only views.
  (R10, section 8, ran the two further draws of 1.0 on 1.1; both passed.)
- The directed cases of the review that check text which only became
  explicit pass on 1.0 as well. The model's full-file check accepts a head
  move of the previous cycle either way. The exact cases of section 2 stand
  in for it.
