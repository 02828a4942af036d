.. ===========================================================================
.. plan.rst
.. Units, floorplan, clocking and budgets of the predictor
.. ===========================================================================

=========================
Tamalpais-ITP Design Plan
=========================

1 Design
========

Tamalpais-ITP predicts the targets of indirect branches for one core front
end. It is hardened as one partition in the ASAP7 PDK at 900 MHz, and the
level and its top module are both named ``itp``. Four tables are held in 16
single-port SRAM macros: the global target cache (GTC), the local target
cache (LTC), the local history table (LHT) and the chooser. A lookup pipeline
reads them every cycle, a history unit keeps the speculative path history and
its checkpoints, and a retire updater trains the tables behind the lookups.
The choice between the global and the local prediction follows the tournament
scheme of "Performance Analysis of the Alpha 21264-based Compaq ES40 System",
section 3.2. The sizes, hashes and formats are this design's own.

Ports, registers, hashes, entry formats and ordering rules are given in the
Tamalpais-ITP Interface Specification. This plan covers how the block meets
them, and the specification governs wherever the two differ.

The units are listed below with their place in the floorplan (section 7).

.. table:: Units

   ================ ================================================== ====================
   Unit             Work                                               Placed
   ================ ================================================== ====================
   Lookup front     request registers, hashes, bank arbitration        spine, north
   Select           L4 to L6, response registers                       spine, north
   Table banks      16 macros with their collars and capture registers west and east fields
   History unit     path history, checkpoint file                      spine, middle
   Retire updater   update queue, four read-modify-write pipelines     spine, south
   BIST controller  March C- sequencer                                 spine, middle
   Control port     cfg_clk handshake, register file, event counters   west edge, south
   ================ ================================================== ====================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper modules
(``itp_sram_256x64``, ``itp_sram_256x32``, ``itp_sram_128x64``,
``itp_clock_gate``, ``itp_clock_mux``, ``itp_sync`` and ``itp_reset_sync``).

2 Lookup Pipeline
=================

2.1 Stages
----------

A lookup accepted in cycle p is registered in L1 at the end of cycle p. Its
response is registered in L6 at the end of cycle p+5 and is on the pins in
cycle p+6. Six cycles is the limit of the specification, so no stage can be
added, and work can only move between stages or ahead of L1. The work of each
stage is listed below.

.. table:: Lookup stages

   ===== ===== ==========================================================================
   Stage Cycle Work
   ===== ===== ==========================================================================
   L1    p     Request registered at the north edge, with the PC-only hash terms formed
               ahead of the register (lht_index, lht_tag, pc[11:2] ^ pc[21:12] and the
               PC terms of the tags)
   L2    p+1   GTC index and tag from the PC terms and the path history, chooser index,
               bank decode, arbitration against the updater, pending-write compare,
               addresses into the GTC, LHT and chooser banks through the collar muxes
   L3    p+2   GTC, LHT and chooser read, data captured in each bank's capture register
   L4    p+3   LHT bank select with tag, valid and parity check, local index and tag
               hash, LTC bank arbitration and address, GTC bank select with tag and
               parity check, chooser counter select
   L5    p+4   LTC read, data captured
   L6    p+5   LTC tag and parity check, target hashes for the metadata, provider
               choice, 48-bit target mux, response registered at the north edge
   ===== ===== ==========================================================================

The north input budget leaves about 600 ps inside the block in cycle p
(section 8.2), which is why the PC-only terms can go ahead of L1.

2.2 History select in L2
------------------------

A lookup hashes with the path history in effect in the cycle after its
acceptance. After a cancel in cycle c, the lookup accepted with the cancel
reaches L2 in cycle c+1, while the history register still holds the value left
by the discarded response of cycle c. That register is corrected only at the
end of cycle c+1. The L2 hash therefore takes its history through a 2:1 mux
that selects the restore register (the history before the response of cycle c
acted) while the registered cancel is set. The mux adds one level to the L2
path and is counted in its budget (section 8.3).

A redirect needs no such mux. It is registered at the end of cycle r, acts in
cycle r+1, and the first lookup that must see it reaches L2 in cycle r+2.

2.3 Response
------------

Every output of the response is driven from the L6 register, or from it and
one gate. The gate carries the state that changes at the end of the cycle
before the response is on the pins:

- ``lu_rsp_valid`` is removed by a cancel or a redirect registered at the end
  of that cycle.
- ``lu_rsp_hit``, ``lu_rsp_provider``, ``lu_rsp_target`` and the metadata's
  ``ckpt_taken`` are forced to a miss by a checkpoint-full flag. The flag is
  registered from the next values of the head and allocation pointers, so a
  hit of the previous cycle is already counted.
- ``lu_rsp_ckpt`` is the allocation pointer register itself.

2.4 History unit
----------------

The history unit holds the 40-bit history register, a restore register with
the history and allocation pointer of the previous cycle before any hit took
effect, the head and allocation pointers, and 32 checkpoint entries of 40
bits (1,280 flops). The open entry is the history register itself. A
checkpoint entry is written only when a hit, or a folded redirect of the open
entry, closes it.

A hit folds its target from the registered response in the cycle it is on
the pins. A redirect is registered at the south edge, and in the next cycle
the unit checks that the named entry is live or open, selects it from the 32
entries, folds the resolved target when ``redir_fold`` is set, and writes the
history and allocation pointer. The 32-way select is registered in the
history register before it reaches any hash. A retire record moves the head
pointer only within the range left by a redirect or cancel of the same cycle.
The rules for all of these are those of the specification, section 4.

3 Memories
==========

Each table has four banks, selected by the two low bits of its index. The
macros of the kit are used as below.

.. table:: Macros

   ======= ================= ================= ===== ========= ===========
   Table   Macro             Wrapper           Banks Rows x    Size (um)
                                                     bits
   ======= ================= ================= ===== ========= ===========
   GTC     fakeram_256x64    itp_sram_256x64   4     256 x 64  16.72 x 42.0
   LTC     fakeram_256x64    itp_sram_256x64   4     256 x 64  16.72 x 42.0
   LHT     fakeram7_256x32   itp_sram_256x32   4     256 x 32  8.36 x 42.0
   Chooser fakeram7_128x64   itp_sram_128x64   4     128 x 64  16.72 x 21.6
   ======= ================= ================= ===== ========= ===========

The macro area is 8 x 702.2 + 4 x 351.1 + 4 x 361.2 = 8,467 um2. The entry
formats, the parity rule and the counter encoding of the chooser are those of
the specification, section 3.3.

Every bank has its own capture register of the full word width (896 flops in
all). Read data reaches it through wire and buffers only. The register is
clock-gated by the bank's read enable, so it keeps the last word read, which
the updater's shared-row read relies on (section 4.2).

SRAM contents are undefined at power-up. After every release of ``rst_n`` in
functional mode, a clear engine writes zeros to every row of every bank in
parallel through the functional inputs of the collars. The clear takes 256
cycles, and the chooser banks finish after their 128 rows and idle. An
all-zero entry is invalid in the GTC, LTC and LHT, and an all-zero chooser row
holds 32 weakly global counters. The clear is skipped in MBIST mode.

4 Retire Updater
================

4.1 Queue and pipelines
-----------------------

Accepted retire records {``rt_pc``, ``rt_target``, ``rt_meta``} of 178 bits
enter a queue of ``UPDATE_QUEUE_DEPTH`` entries. Each table has its own
in-order read-modify-write pipeline with its own read pointer into the queue,
so a bank conflict in one table never stops the other three. A queue entry is
freed when all four pipelines have taken it, and ``rt_ready`` falls only when
the queue is full.

Each pipeline works through the steps below.

.. table:: Update pipeline of one table

   ======== =================================================================
   Step     Work
   ======== =================================================================
   Head     next record for this table, index and tag from the metadata (the
            LHT index and tag from ``rt_pc``)
   Read     bank read, or data shared with the lookup, or data forwarded
            from an older update of the same entry
   Capture  read data registered
   Compute  update rule of the specification (section 5.2), new parity, the
            new entry into the pending-write buffer
   Write    oldest pending write to its bank
   ======== =================================================================

The pending-write buffer holds two writes per table. A read of an entry that
an older record is still computing takes the computed value, and a read of an
entry with a pending write takes the youngest such write. Back-to-back records
for one branch therefore see each other without a bank access. The chooser
macro has no write mask, so chooser forwarding compares whole rows (bank and
row), not counters.

4.2 Bank arbitration
--------------------

Per table and per cycle, the lookup reads one bank and the updater may read
one bank and write another. Three accesses need no bank at all: an update read
of the row that the lookup reads takes the lookup's captured data, an update
read behind a pending write takes that write's data, and a lookup of an entry
with a pending write is answered from that write's data. The remaining
accesses are granted in the order below.

.. table:: Bank priority in one table

   ======== ======================= ==============================================
   Priority Access                  Condition
   ======== ======================= ==============================================
   1        Update read or write    refused for 8 cycles, or the queue holds at
                                    least half of ``UPDATE_QUEUE_DEPTH`` records
   2        Lookup read             always, unless displaced by priority 1
   3        Oldest pending write    its bank is not the lookup's
   4        Head record read        its bank is neither the lookup's nor the
                                    write's
   ======== ======================= ==============================================

A lookup displaced by priority 1 is answered by that table as a miss (the
chooser as weakly global) and counted in DISPLACED. It is never stalled. A
pending write keeps its bank against a read of the same table even when the
read has reached its limit, because the write is older and the pipeline
cannot compute further records until its buffer drains.

4.3 Update rate
---------------

At one record every two cycles, each table needs one read and one write per
record, which is one bank access per cycle on average. A lookup leaves three
of the four banks free in every cycle, so lookups spread over the banks cost
the updater nothing.

When every lookup falls in one bank and the records need that bank too, the
queue fills until it holds half its depth. From then on every update access
in that bank takes it at once. Each record needs at most a read and a write in
that bank, so the updater completes one record every two cycles and the rate
holds, at the cost of one displaced lookup per access. When the looping branch is itself the one retiring, the
read shares the lookup's row and only the write displaces a lookup. The
starvation limit of 8 cycles keeps the updater moving below half depth.

4.4 Queue depth
---------------

``UPDATE_QUEUE_DEPTH`` is planned at 16, and 12 to 18 are accepted. Each entry
adds 178 flops and their share of the read muxes, so the depth is the one
setting that moves the cell count. The depth is set after the first synthesis
to the value that brings the cell count nearest the planned count (section
8.4), from the synthesis count recorded in ``runs/``. At 16 the half-depth
threshold is 8 records.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The block has two clocks, listed below.

.. table:: Clocks

   ======== ================== ========================================================
   Clock    Period             Reaches
   ======== ================== ========================================================
   clk      1.111 ns (900 MHz) every register except the cfg_clk side of the control
                               port, and that side too in test mode
   cfg_clk  10 ns (100 MHz)    the cfg_clk side of the control port, through the test
                               clock mux (``itp_clock_mux``)
   ======== ================== ========================================================

``cfg_clk`` is asynchronous to ``clk``. Setup uncertainty is 33 ps and hold
uncertainty 8 ps in every mode, with 5% OCV on cells and nets. The macros have
a typical view only and take 10% instead.

The control port is the only crossing. The registered request, the returned
acknowledge and the clk domain's reset state each pass a two-flop synchronizer
(``itp_sync``). Address, write data and read data are held stable while the
strobe that qualifies them is high, and their wires are bounded to one clk
period.

5.2 Modes
---------

Three timing modes are signed off. Their pin settings and clocks are below.

.. table:: Modes

   ===== ========= ======= ========== ============ ============== ==========================
   Mode  test_mode scan_en mbist_mode clk period   cfg_clk period Constraints
   ===== ========= ======= ========== ============ ============== ==========================
   func  0         0       0          1.111 ns     10 ns          constraints/itp_func.sdc
   mbist 0         0       1          1.111 ns     10 ns          constraints/itp_mbist.sdc
   shift 1         free    0          10 ns        not used       constraints/itp_shift.sdc
   ===== ========= ======= ========== ============ ============== ==========================

In ``shift``, ``scan_en`` is left free, so shift and capture are both timed at
100 MHz, including the paths through the test clock mux and the reset bypass.
``test_mode`` and ``mbist_mode`` are static and change only while ``rst_n`` is
low.

5.3 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer
(``itp_reset_sync``) in its own domain. In test mode both synchronizers are
bypassed from the pins. What each reset clears is below.

.. table:: Resets

   ========= ======== ==========================================================
   Reset     Domain   Clears
   ========= ======== ==========================================================
   rst_n     clk      lookup pipeline, update queue, history, checkpoint file,
                      registers and counters, then starts the table clear
   cfg_rst_n cfg_clk  the cfg_clk side of the control port handshake only
   ========= ======== ==========================================================

The registers behind ``lu_req_ready``, ``lu_rsp_valid``, ``rt_ready``,
``mbist_done`` and ``mbist_fail`` take a synchronous reset at a clk edge, so
from release 2.4 a second synchronizer of ``rst_n``, the port reset, gates
these outputs after their registers and takes them low as soon as ``rst_n``
is asserted. From release 2.5 every clk register takes the clk reset from
one register stage (``itp_reset_stage``) after the clk reset synchronizer,
so the logic is reset one edge after that stage takes the fall, by which
the gated outputs are low at the far end of their output budgets; the
reset edge check judges this on each layout (integration notes, section
6). The port reset also clears a ``cfg_clk`` reset synchronizer, whose
output is registered once more and closes the control port from the second
``cfg_clk`` edge after the assertion. In test mode the port reset is held
released, so the outputs show their registers in capture. The clk domain's reset state still
crosses through ``itp_sync``, so a request from before the reset is never
performed after it. Releases 1.0 to 2.3 close the control port only through
that reset state, two to three ``cfg_clk`` cycles after the assertion
(integration notes, section 6).

6 Design for Test
=================

6.1 Scan chains
---------------

Every flop is a scan flop on one of 16 chains, and in test mode all chains run
on ``clk``. Synthesis maps to flops without scan. The layout flow swaps them
for scan flops and stitches the chains by placement after the first global
placement. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. The
spread between the longest and the shortest chain must be at most 5% of the
longest. With the estimated 7,500 flops, a chain holds about 470. No
chain ends on the first stage of a synchronizer. The chain lengths and
inversions are given with the layout's scan description.

6.2 Clock gates
---------------

Clock gates are ICG cells, inserted by synthesis where at least 8 bits share
an enable. Their test enable is tied low at synthesis and connected to
``scan_en`` by the scan stitch, so every gate is open during shift. The bank
capture registers are gated by the bank's read enable.

6.3 BIST collars
----------------

Each macro has a collar that adds exactly one 2:1 mux, selected by
``mbist_mode``, on each address, write data, write enable and chip enable
input. Read data passes the collar through wire and buffers only, and the
compare reads the capture register. The BIST controller sends a narrow command
(operation, row, data bit, compare enable) that each collar registers before
use. The collar expands the data bit to the word width, compares the whole
word, and keeps a sticky fail flag and the first failing row, which the
BIST_RESULT registers show.

The macros are black boxes in scan capture. The inputs of each macro, taken
after the collar mux, therefore feed an XOR compaction into four observation
flops in the collar, so the logic that drives every SRAM input is observable.
The 16 macros have 1,052 such inputs.

6.4 BIST run length
-------------------

March C- on solid backgrounds makes the number of operations per row shown
below.

.. table:: March C- operations

   =========== ======== ==========
   Element     Order    Operations
   =========== ======== ==========
   w0          up       1
   r0, w1      up       2
   r1, w0      up       2
   r0, w1      down     2
   r1, w0      down     2
   r0          up       1
   Total                10
   =========== ======== ==========

All 16 macros run at once, so a run takes 10 x 256 = 2,560 cycles plus the
pipeline latency at each element change, against the limit of 8,000 cycles.
The 128-row chooser banks skip rows 128 to 255 and idle there.

7 Physical Plan
===============

7.1 Outline
-----------

The core is a 2:1 rectangle at 52% starting utilization, counting standard
cells and macros over the core area. With cell area A\ :sub:`c` and macro area
A\ :sub:`m`, the core is

   height = sqrt((A\ :sub:`c` + A\ :sub:`m`) / (0.52 x 2)), width = 2 x height

The first estimate takes A\ :sub:`c` = 4,500 um2 and A\ :sub:`m` = 8,467 um2,
which gives a core of 24,937 um2, about 224 x 112 um. The floorplan script
applies the formula to the synthesized netlist, rounds the height to whole
rows (0.27 um) and the width to whole sites (0.054 um), and adds a 1.08 um
margin to the die. The outline is fixed at RTL freeze from the measured
synthesized area, which replaces the first estimate. Other dimensions in
this section are taken at the first estimate.

At RTL freeze (commit 04306ff, queue depth 18) synthesis gives A\ :sub:`c` =
4,779 um2, and the script places A\ :sub:`m` = 8,467 um2 from the macro
abstracts. The fixed outline is a core of 225.72 x 112.86 um (25,475 um2)
at 52.00% and a die of 227.88 x 115.02 um (26,211 um2), as the build of
commit 9133db7 reports it.

7.2 Floorplan
-------------

The macros stand in two fields with a spine between them. The GTC and
chooser banks are in the west field and the LHT and LTC banks in the east
field. The lookup front and the select stage sit at the north centre under
the lookup pins, the updater and queue at the south centre above the retire
and redirect pins, and the history unit and BIST controller in the middle of
the spine. The control port sits at the west edge below the chooser banks.

Macros stand upright in columns of two banks. Two columns form a pair that
faces one collar channel of 14.04 um, and the west column of each pair is
mirrored so that its pins (left edge, M4) face the channel. The collars,
capture registers and hold buffers of both columns share that channel. Pairs
stand back to back. The widths across the core are below.

.. table:: Widths across the core, west to east

   ============ ============================== ==========
   Region       Make-up                        Width (um)
   ============ ============================== ==========
   Chooser pair 16.72 + 14.04 + 16.72          47.48
   GTC pair     16.72 + 14.04 + 16.72          47.48
   Spine        remainder                      about 50
   LHT pair     8.36 + 14.04 + 8.36            30.76
   LTC pair     16.72 + 14.04 + 16.72          47.48
   ============ ============================== ==========

The GTC, LHT and LTC columns are 84 um tall and centred in the 112 um core,
which leaves about 14 um above and below them. The chooser columns are 43.2 um
tall and aligned with the top of the others, so about 53 um stay free at the
south-west corner for the control port and the west pins.

The LHT pair stands nearest the spine so that the L4 hop stays short. The hop
runs from the LHT capture registers to the LTC collars and must stay within
60 um, measured between the farthest LHT and LTC pin edges. With the widths
above, the pin edge of the west LHT column and that of the east LTC column
are 14.04 + 8.36 + 16.72 + 14.04 = 53.2 um apart.

7.3 Pins
--------

Pins are placed by interface and edge as below. Every group fits its span
several times over at two tracks per pin.

.. table:: Pins by edge

   ======================= ====== ===== ===== ===================== =========
   Group                   Edge   Layer Pins  Span                  Needed
   ======================= ====== ===== ===== ===================== =========
   clk, rst_n              north  M5    2     centre
   Lookup                  north  M5    189   central 60%, 135 um   18.1 um
   Retire and redirect     south  M5    235   central 60%, 135 um   22.6 um
   Control, scan and BIST  west   M4    116   below the chooser     11.1 um
                                              banks, about 50 um
   ======================= ====== ===== ===== ===================== =========

7.4 Clock tree
--------------

The ``clk`` tree enters at the north centre and feeds the north and south
edges through branches of equal length. The lookup port registers at the
north edge and the retire and redirect port registers at the south edge must
sit within 25 ps of the mean clock arrival at every corner, against the
sign-off limit of 55 ps (5% of the period). The port budgets count from that
mean arrival.

The SRAM clock pins lead their collar registers by at least 30 ps at the fast
corner. The macros need 50 ps of input hold, so the lead covers most of it
and the collar register and mux cover the rest, instead of hold buffers on
each of the 1,052 SRAM inputs. The lead grows to at most 60 ps at the slow
corner and is charged to the SRAM input budget (section 8.2). Clock nets route
on M4 and above.

7.5 M7 reservation
------------------

Signals route on M2 to M7, and M8 and M9 carry power only. M7 is vertical with
a 0.064 um pitch. Every third M7 track, counted from the left edge of the die,
belongs to the top level for the core's buses, so the reserved tracks repeat
every 0.192 um. They must stay free of every shape of the block, power
included, and they show as openings in the M7 obstruction of the abstract.
The floorplan lays M7 tracks only on the two positions in three that the
block keeps, so the router and the grid can use nothing else.

7.6 Power grid
--------------

The grid is built from the layers below, with the supply pins on M9.

.. table:: Power grid

   ===== ================================================ =========== =========
   Layer Shape                                            Width (um)  Pitch (um)
   ===== ================================================ =========== =========
   M1    rails along the cell rows                        0.018       row
   M2    rails along the cell rows                        0.018       row
   M5    straps over cells                                0.12        5.4
   M5    straps over each macro, fed from its M4 bars     0.12        2.7
   M6    straps over cells and macros                     0.288       5.4
   M7    VDD and VSS on the two kept tracks of one group  0.032       1.344
   M8    straps                                           1.6         10
   M9    straps and supply pins                           1.6         10
   ===== ================================================ =========== =========

An M7 strap pair repeats every 7 track groups (7 x 0.192 um), so power takes
2 of every 14 kept M7 tracks. The M7, M8 and M9 pitches were halved after
the first sign-off, whose static drop was 2.77% (run record R06).

7.7 Power and IR budget
-----------------------

The macro power is taken with every macro active at 900 MHz:
8 x 4 mW + 8 x 2.5 mW = 52 mW, about 83 mA at 0.63 V. This is the MBIST case,
in which all 16 macros run every cycle, and a bound for functional mode, in
which at most three banks of a table are active. Cell power comes from the
workload run at sign-off.

The static IR drop must stay within 3% of the supply on each rail (about
19 mV at 0.63 V), in both functional and MBIST modes. The drop is measured
from the block's own M9 pins. In the chip it adds to the drop of the top
level's grid down to those pins, so the 3% is the block's share of the chip
budget and the top level must hold its own drop to the remainder.

8 Timing Budgets
================

8.1 Delay basis
---------------

The path estimates use the delays below, taken at SS with 5% derate from LVT
and RVT cells. Synthesis maps to these two only, so SLVT cells come only from
repair in the layout flow. All figures in this section are estimates until
static timing replaces them.

.. table:: Delay basis

   ================================= ==========
   Element                           Delay (ps)
   ================================= ==========
   XOR or mux level                  45
   Other gate                        35
   Flop clock to output              80
   100 um of buffered wire           50
   Flop setup                        about 30
   SRAM clock to output (218 x 1.1)  240
   SRAM input setup and hold         50
   ================================= ==========

8.2 Limits
----------

The path limits follow from the 1,111 ps period as below.

.. table:: Limits

   =========================== ============================== ==========
   Path                        Derivation                     Limit (ps)
   =========================== ============================== ==========
   Register to register        1,111 - 33 - 30                1,050
   Register to SRAM input      1,111 - 33 - 50 - 60 (lead)    970
   North input to register     1,111 - 445 - 33 - 30          600
   Register to north output    1,111 - 500 - 33               580
   South input to register     1,111 - 610 - 33 - 30          440
   Register to south output    1,111 - 610 - 33               470
   =========================== ============================== ==========

The control port has 4 ns outside the block each way in the 10 ns period of
``cfg_clk``, which leaves about 6 ns inside.

8.3 Paths
---------

The critical paths of the plan are estimated below.

.. table:: Path estimates

   ============================================ ======== ===== ======
   Path                                         Estimate Limit Margin
   ============================================ ======== ===== ======
   L2 history to the farthest SRAM address      865      970   105
   L4 LHT data to the LTC address               600      970   370
   L6 LTC data to the response register         850      1,050 200
   Redirect restore to the history register     500      1,050 550
   Fold of a hit's target                       300      1,050 750
   SRAM read to the capture register            300      1,050 750
   ============================================ ======== ===== ======

The L2 path runs through the history select, the index hash, the bank and
pending-write compare, the arbitration and the collar mux to the farthest
SRAM. Its estimate is 820 ps for all but the history select, plus 45 ps for
that select (section 2.2). The L2 path is the tightest and has no stage to
spare, so it is the first to watch in synthesis.
The L6 path spends most of its time in the 64-bit parity tree (six XOR levels)
and the fanout of the provider choice to the 48-bit target mux.

8.4 Size
--------

The first size estimates are below.

.. table:: Size estimates

   ========================================== ================= =========
   Figure                                     Estimate          Planned
   ========================================== ================= =========
   Cells at synthesis                         32,000
   Flops at synthesis                         7,500
   Cells after layout, with repair and hold   40,000 to 50,000  50,000
   ========================================== ================= =========

9 Targets
=========

The targets of the block and the check that measures each are below. Timing
is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. table:: Targets

   ==================================== ======================== ================================
   Target                               Limit                    Checked by
   ==================================== ======================== ================================
   Lookup latency                       6 cycles                 workload run,
                                                                 ``lookup_latency_cycles``
   Redirect restore                     3 cycles                 redirect run,
                                                                 ``redirect_restore_cycles``
   Lookup stalls after the clear        0                        workload run,
                                                                 ``lookup_stall_cycles``
   Update rate, retire every cycle      at least 50%             workload run, ``update_rate_pct``
   SLVT share                           at most 35% of cells     project check on the final
                                                                 netlist
   Static IR drop                       3% per rail, func and    sign-off IR, run in each mode
                                        mbist
   BIST mux levels on SRAM inputs       at most 1, and only      project check on the netlist
                                        wire and buffers from
                                        read data to its flop
   March C- on all 16 macros            8,000 cycles             mbist run, ``mbist_cycles``
   BIST result per macro                pass or fail and first   mbist_fault run
                                        failing row, read
                                        through the port
   Scan chains                          16, spread within 5%     project floorplan check, scan
                                                                 shift simulation
   Outline                              2:1, 52% utilization     project floorplan check
   Port register skew                   55 ps                    sign-off clocks check
   ==================================== ======================== ================================

10 Square Derivative
====================

10.1 Outline
------------

Release 2.0 is a new layout of the release 1.1 function for a slot of
150.66 x 150.66 um, 13% less area than the 2:1 die, with ``clk`` at
1.000 ns. The core is 148.50 x 148.50 um (550 rows of 0.27 um, 2,750 sites
of 0.054 um) inside a 1.08 um margin, so the die is 22,698 um2 and the core
22,052 um2. The 1.1 RTL synthesized at the 1.000 ns constraints gives
A\ :sub:`c` = 4,812 um2 of standard cells (28,044 cells), and the macro
abstracts give A\ :sub:`m` = 8,467 um2. The starting utilization is
therefore (4,812 + 8,467) / 22,052 = 60.2%, against 52% in the 2:1 core. It
is reported and is not a target.

10.2 Floorplan
--------------

The four pairs of the 2:1 floorplan need 173 um side by side and do not fit
the square, so they stand in two fields. The west field holds one pair whose
columns carry the GTC banks above the chooser banks, so that eight banks face
one collar channel. The east field holds the LHT pair and, back to back with
it, the LTC pair. The spine between the fields holds the BIST controller and
the history unit. The widths across the core are below.

.. table:: Widths across the square core, west to east

   ============ ============================== ========== =================
   Region       Make-up                        Width (um) x from the die (um)
   ============ ============================== ========== =================
   West field   16.72 + 14.04 + 16.72          47.48      1.08 to 48.56
   Spine        remainder                      22.67      48.56 to 71.23
   LHT pair     8.36 + 14.04 + 8.36            30.76      71.23 to 101.99
   Back gap                                    0.11
   LTC pair     16.72 + 14.04 + 16.72          47.48      102.10 to 149.58
   ============ ============================== ========== =================

The heights of the columns and strips are below. The east columns are centred
in height, and the west field stands against the north edge of the core.

.. table:: Heights in the square core

   =============================== ============================== ===========
   Region                          Make-up                        Height (um)
   =============================== ============================== ===========
   West columns                    2 x 42.0 + 2 x 21.6 + gaps     129.5
   South-west strip                below the west columns         18.4
   East columns (LHT, LTC)         2 x 42.0 + gap                 84.1
   North strip over the east field above the east columns         30.9
   South strip under the east      below the east columns         33.5
   field
   =============================== ============================== ===========

Macro bottom edges sit on multiples of 2.16 um, as in section 7.2, so the
GTC banks stand from y 64.80 um to the core's top, the chooser banks from
y 19.44 um, and the east columns from y 34.56 um. The east columns are
rounded up from the centre because the updater is larger than the lookup
front.

The lookup front and the select stage stand in the north strip and the
north end of the spine, under the lookup pins. The updater and the queue
stand in the south strip above the retire and redirect pins. The control
port stands in the south-west strip at the west edge, beside the west pins.
The collar channels open to the south strip (east field) and to the
south-west strip (west field), where the updater's write buses enter them.

The L4 hop runs from the LHT capture registers to the LTC collars. Between
the pin edge of the west LHT column (x 79.59 um) and that of the east LTC
column (x 132.86 um) it is 53.3 um, within the 60 um of section 7.2. From the
lookup front at the north end of the spine to the farthest SRAM inputs (the
chooser banks at the south end of the west channel) the L2 address travels
about 45 um east to west and 105 um north to south, against 110 um east to
west and 50 um north to south in the 2:1 core.

Every macro stands upright. The west column of each pair is mirrored (MY)
so that its pins, on the left edge on M4, face the channel. The keep-outs,
halos and channel densities are those of section 7.2.

10.3 Limits at 1.000 ns
-----------------------

The path limits of section 8.2 at the 1,000 ps period are below. The SRAM
input limit charges the largest lead that section 10.5 allows at SS.

.. table:: Limits at 1.000 ns

   =========================== ============================== ==========
   Path                        Derivation                     Limit (ps)
   =========================== ============================== ==========
   Register to register        1,000 - 33 - 30                937
   Register to SRAM input      1,000 - 33 - 50 - 60 (lead)    857
   North input to register     1,000 - 445 - 33 - 30          492
   Register to north output    1,000 - 500 - 33               467
   South input to register     1,000 - 610 - 33 - 30          327
   Register to south output    1,000 - 610 - 33               357
   =========================== ============================== ==========

The L2 estimate of section 8.3 is 865 ps. The shorter wire of the square
saves about 5 ps, which leaves it about 3 ps over the SRAM input limit. As in
release 1.2, the L2 path closes only with the faster threshold voltages that
repair brings in, within the SLVT share of the specification.

10.4 Pins
---------

The pins keep the edges of section 7.3. On the north and south edges they
keep off the west field, whose columns reach the north edge of the core, so
the lookup, retire and redirect pins lie over the strips where their logic
stands.

.. table:: Pins of the square derivative by edge

   ======================= ====== ===== ===== ========================= =========
   Group                   Edge   Layer Pins  Span                      Needed
   ======================= ====== ===== ===== ========================= =========
   clk, rst_n              north  M5    2     centre (x 75.33 um)
   Lookup                  north  M5    189   x 52 to 146 um, 94 um     18.1 um
   Retire and redirect     south  M5    235   x 52 to 146 um, 94 um     22.6 um
   Control, scan and BIST  west   M4    116   below the west columns,   11.1 um
                                              17.3 um
   ======================= ====== ===== ===== ========================= =========

10.5 Clock tree
---------------

The tree enters at the north centre and is built for every register as in
section 7.4. Two figures that the 2:1 layout missed are targets of the
derivative, each measured on the routed layout at every corner.

- The lookup, retire and redirect port registers lie within 25 ps of the mean
  clock arrival. Many of them hang on clock gates of about 8 bits, whose
  output net has no other tree net that keeps the enable. A port register
  far from the mean is therefore to be moved by moving the clock input of
  its gate, so the whole group moves and all its registers are timed again.
  In the square the tree builder alone kept every port register within
  11 ps of the mean, so no register was moved (run record R13).
- Every SRAM clock pin leads its collar registers by at least 30 ps at FF and
  by at most 60 ps at SS. The lead is a difference of two tree latencies, so
  it grows about 1.7 times from FF to SS, and the window is only about 30 to
  36 ps at FF. A delay buffer adds 12 to 16 ps at FF, which is too coarse.
  A wire's delay hardly grows from FF to SS, so a lead made of a long wire
  from an early tree net grows almost twice as much as the latencies. Each
  macro clock buffer therefore hangs on a tree net about 130 ps ahead of
  the macro's registers, and RVT delay buffers are added while the SS lead
  is more than 10 ps over the window, each halfway along the wire that
  feeds the chain. The size and threshold voltage of the macro buffer, and
  the threshold voltage of the delay buffers, then trim the lead, measured
  at both corners in the same loop. The routed layout is measured again and
  a lead near the window's edge is trimmed by threshold voltage alone in an
  ECO stage, which keeps every wire.

10.6 Power grid and M7 reservation
----------------------------------

The grid and the M7 reservation are those of sections 7.5 and 7.6. Every
third M7 track from the die's left edge is reserved, and power takes 2 of
every 14 kept M7 tracks. M8 and M9 carry straps of 1.6 um at a 10 um pitch,
with the supply pins on M9.

The macro power at 1.0 GHz is the specification's 900 MHz figure scaled by
1000/900 and rounded up, with every macro active: 8 x 4.45 mW + 8 x 2.78 mW =
57.8 mW, about 92 mA at 0.63 V. This is 11% more than in section 7.7 on 13%
less area, so the grid carries 28% more macro current per unit area. The 2:1
grid dropped 1.20% at 1.2, so the derivative is expected to stay under 2%
against the 3% of the specification.

10.7 Spare cells
----------------

Spare cells serve later metal-only changes. They stand in groups of the same
mix, placed and fixed before global placement and kept by every later step.
The kit has no two-input mux cell, so an AO22 with one of the group's
inverters on its select serves as one. Every cell of the group is one that
the flow may use, so that a later change can be repaired with the same
cell list.

.. table:: Spare cell group

   ============================ =============== =====
   Function                     Cell            Count
   ============================ =============== =====
   Two-input NAND               NAND2x1         1
   Two-input NOR                NOR2x1          1
   Inverter                     INVx1           2
   Buffer                       BUFx2           1
   AND-OR                       AO21x1          1
   Two-input mux (with an INV)  AO22x1          1
   Scan flop                    SDFHx1          1
   Tie for the inputs           TIELOx1         1
   ============================ =============== =====

Groups lie on a grid of 22 um over the standard-cell area, where a grid point
falls outside every macro and its halo, and every 28 um along the centre line
of each collar channel. This gives 35 groups and 280 spare cells, about 0.9%
of the placed cells, and puts every standard-cell site of the core within
about 20 um of a group. Each group is named ``spare_<n>`` and its cells ``spare_<n>_<cell>``.
The spare flop stays off the scan chains, and its clock pin is tied low.

11 Global-Only Change
=====================

11.1 Function
-------------

Release 2.1 adds bit 3 of CONTROL, global only, to release 2.0 as a
metal-only change of the routed 2.0 layout (interface specification,
section 3.6). In RTL terms the select stage masks the LTC hit before it
takes part in the provider and the hit, and the metadata keeps it as read::

   ltc_provides   = ltc_hit & ~global_only
   provider_local = ltc_provides & (~l5_gtc_hit_q | l5_choose_local_q)
   predicted      = l5_gtc_hit_q | ltc_provides

The target select, the checkpoint taken by a hit and the CKPT_FULL,
GLOBAL_HITS and LOCAL_HITS counters all follow ``predicted`` and
``provider_local``, so they need no change of their own. The bit is read at
the select stage, the cycle before the response reaches the pins, which
gives the order against lookups in flight that the specification states.

Bit 3 needs two registers, not one. The control port holds write data in
``cfg_clk`` registers loaded when a request is accepted, and the 2.0 netlist
holds only bits 2:0 there, so ``cfg_wdata[3]`` reaches nothing. The change
therefore takes two spare flops: ``u_cfg_port.wdata_q[3]`` in the
``cfg_clk`` domain and ``u_regs.control_q[3]`` in the ``clk`` domain.

11.2 Netlist terms
------------------

The 2.0 netlist has a net for each term that the change needs, found by
tracing the fan-in of the affected registers. The table below names them.

.. table:: Nets of the 2.0 netlist that the change uses

   ======================= =========================================================
   Net                     Function in the 2.0 netlist
   ======================= =========================================================
   ``_21075_``             LTC hit (its complement is ``_21074_``)
   ``net2347``             no request accepted (hold select of ``wdata_q``)
   ``_18610_``             request accepted
   ``net4352``             ``cfg_wdata[3]`` behind its port buffer, with no load
   ``_20471_``             write of CONTROL or clk-domain reset (enable of ``control_q``)
   ``_20472_``             complement of ``_20471_``
   ``net3382``             clk-domain reset, active high
   ``_16806_``             CONTROL address decode
   ``_16872_``             bit 3 read terms of STATUS, BIST_CYCLES and the counters, inverted
   ======================= =========================================================

The response registers read the LTC hit at four pins, which are cut from
``_21075_`` and ``_21074_`` and joined to the masked term and its
complement:

- ``_41488_/A2`` (``lu_rsp_hit``) and ``_41592_/A2`` (``rsp_ckpt_full_q``)
  take ``ltc_provides``.
- ``_40442_/A1`` (GTC target select) and ``_40444_/B`` (``lu_rsp_provider``
  and the LTC target select) take its complement.

The metadata register ``rsp_ltc_hit_q`` and the eight gates of the LTC
target hash stay on ``_21075_``.

The write-data flop holds its value through an AO22 used as a mux. The
CONTROL flop has its reset through its data input, as bits 2:0 do:
``D = en ? (wdata_q[3] & ~reset) : control_q[3]``, where ``en`` is
``_20471_``. The flop's clock leaf runs during reset, so the bit is 0 from
the first clock edge with the reset asserted. Read data bit 3 gains
``decode & control_q[3]``, ANDed in inverted form into the third input of
the AO32 that computes it (``_34906_/A3``).

11.3 Spare mapping
------------------

Each register and its logic take one spare group, the one nearest to the
register of the same word whose clock leaf the new flop joins, so that the
register's cells and their short nets stay together. The LTC hit mask takes
the group nearest the response registers. The distances below are from the
spare cell to the driver or load it connects to, cell origin to cell origin.

.. table:: Spare cells of the change

   ======== ========= ====================================== ================ =============
   Group    Cell      Function                               Connects to      Distance (um)
   ======== ========= ====================================== ================ =============
   spare_2  SDFHx1    ``wdata_q[3]``                         ``wdata_q[2]``   14.8
   spare_2  AO22x1    ``wdata_q[3]`` load or hold            port buffer      65.0
   spare_2  INVx1 (a) ``wdata_q[3]`` true output             own group        0
   spare_9  SDFHx1    ``control_q[3]``                       ``control_q[0]`` 12.8
   spare_9  NOR2x1    written value, ``wdata_q[3] & ~reset`` ``net3382``      23.1
   spare_9  AO22x1    ``control_q[3]`` load or hold          ``_20471_``      15.4
   spare_9  INVx1 (a) ``control_q[3]`` true output           own group        0
   spare_9  NAND2x1   CONTROL read of bit 3, inverted        ``_16806_``      9.4
   spare_9  AO21x1    read terms of bit 3 ANDed, inverted    ``_34906_``      31.1
   spare_16 NAND2x1   ``ltc_provides``, inverted             ``_21075_``      17.0
   spare_16 INVx1 (a) ``ltc_provides``                       own group        0
   ======== ========= ====================================== ================ =============

Eleven of the 280 spare cells are used, in three of the 35 groups. The
AO21's third input stays on its tie, so it acts as an AND2. The global-only
net runs 86 um from group 9 to group 16 between cell origins (98 um routed),
and the write data bit 45.7 um from group 2 to group 9 (57 um routed).
Group 7 lies nearer the reset net ``net3382`` than group 9 does, but the
NOR2 stays with its register, since the written value has a full cycle. The map of every moved pin is the layout's input
and is kept with the flow scripts.

11.4 Clock and scan
-------------------

``wdata_q[3]`` joins ``clknet_leaf_0__10172_``, the ``cfg_clk`` leaf of
``wdata_q[2:0]`` (13 sinks), and ``control_q[3]`` joins
``clknet_leaf_96_clk``, the leaf of ``control_q[0]`` (31 sinks). No tree
cell is added, moved or resized, so each leaf gains one sink and its wire
is routed again.

Both flops enter a chain right after the flop beside them, which keeps the
chains' stitching by location and adds one flop to two chains of 579, so
the 16 chains stay within 0.2% of each other. Each chain gains one QN
stage, so chains 3 and 7 change from inverting to non-inverting, which the
scan description of the hand-off gives:

- Chain 3: ``wdata_q[2]`` to ``wdata_q[3]`` to the hold buffer ``hold6899``
  that fed ``u_chooser.fill_slot_q[0]``. The new flop sits ahead of the
  buffer, because the buffer serves the hop from the ``cfg_clk`` leaf to a
  ``clk`` leaf, and both write data flops are on the ``cfg_clk`` leaf.
- Chain 7: ``control_q[0]`` to ``control_q[3]`` to ``u_mbist.cycles_q[5]``,
  all on one leaf.

The new flop's scan enable is the net of its neighbour's. The crossing
bounds of section 8 name the control port's request registers, so the
2.1 constraints add ``wdata_q[3]``'s spare flop to them: one clk period of
wire delay into the ``clk`` domain and no hold relation between the clocks.

11.5 Timing at 1.000 ns
-----------------------

The LTC hit reaches the response registers through the 63-bit parity tree
and the tag compare. In 2.0 its worst path, from the LTC forwarding
register ``u_ltc.lookup_forward_q2`` to ``lu_rsp_target[4]``, had 154.7 ps
of setup slack at SS, and the critical paths of the layout were the L2
address and the south inputs (run record R14). The masking puts a NAND2x1
of the spare group, about 17 um from the LTC hit's driver, on that path,
and the NAND2 drives the complement about 17 um back to the select gates
with a slow edge. In the router's own timing the path then keeps 63.2 ps,
92 ps less than in 2.0 but above the layout's worst slack of 40.4 ps,
which is unchanged. Sign-off reads 73.5 ps on it (run record R15). The group's
BUFx2 could drive the wire at the cost of one more stage, and is left
unused while that margin stands.

``control_q[3]`` is a register that changes only on a write, but it is
timed as any register. Its QN drives the 98 um routed net to group 16, and
with the NAND2 the path takes about 290 ps of a full cycle and keeps about
490 ps at SS. The read data path into ``rdata_hold_q[3]`` and the
flop's own next state are short register-to-register paths with more than
200 ps to spare.

Hold at FF is the risk of a metal-only change, since no buffer can be added
and only the spare BUFx2 of a group can delay a path. The new flops' scan
hops are those of their neighbours on the same leaf, and their data paths
pass at least two gates. A hold miss is mended first with the group's spare
buffer, and otherwise stands as a miss with its figure and cause.

11.6 Size of the change
-----------------------

The map moves 45 pins onto 26 nets, 11 of them new. Four more nets lose
pins: the tie nets of the three groups used and ``_21074_``. The change
therefore touches 30 nets. The bounds of the sign-off configuration follow
from the map: no cell is added, removed, resized or moved, and at most 90
nets are routed again, the 30 touched and up to two neighbours each that
the router may move to make room. The masks that may differ are the metal
and via layers up to M7; the cell layers, V7, M8, V8 and M9 must not.

12 Macro Clock Gating
=====================

12.1 Power of release 2.1
-------------------------

Release 2.2 is the 2.1 function with the clock of each SRAM macro gated by
the macro's own chip enable, laid out again in the 2.0 slot by the 2.0 flow.
Its goal is ``power_mw`` of at most 95.0 mW on the functional workload at SS
and 1.000 ns, 14.9% below release 2.1. Nothing at the ports changes.

The 2.1 sign-off (run record R15) gives 111.69 mW over the workload's
18,954 ns. The parts of that figure are below. The macro part holds three
terms: the locked macro powers, which sign-off adds to every macro instance
as if always active (8 x 4.45 mW + 8 x 2.78 mW = 57.84 mW), the internal
power that the macros' Liberty charges on their clock pins, and the macros'
leakage.

.. table:: Power of release 2.1 on the functional workload at SS (run record R15)

   ================================= ===========
   Part                              Power (mW)
   ================================= ===========
   Macros, locked macro powers       57.84
   Macros, clock pins                43.07
   Macros, leakage                   2.06
   Macros, total                     103.00
   Clock network                     3.95
   Sequential cells                  3.32
   Combinational cells               1.43
   Total                             111.69
   ================================= ===========

Across the whole block, internal power is 48.29 mW, switching 3.20 mW and
leakage 2.36 mW, to which the locked macro powers are added. Each macro's
Liberty charges 1.345 pJ on every rising and every falling edge of its clock
pin, whether or not ``ce_in`` is high, so each of the 16 macros draws
2.69 mW at 1.0 GHz. Only this term can be recovered by gating. The locked
macro powers and the macro leakage stay, and so does the IR case of the
locked limits, which adds the locked macro powers to every macro as if
active (section 12.8).

12.2 Access rate of each macro
------------------------------

Each lookup reads one bank of each table, and each retire record reads and
later writes one bank of each table. The clear writes every bank in parallel
for 256 cycles after a reset (128 for the chooser), and March C- accesses
every bank in every BIST cycle. The share of the workload in which each
macro's ``ce_in`` is high, read from the sign-off activity of R15, is below
with the clock-pin power that it gives.

.. table:: Enabled share and clock-pin power of each macro

   ====================== ================= ============ ============ ============
   Bank                   Macro             Enabled (%)  2.1 (mW)     2.2 (mW)
   ====================== ================= ============ ============ ============
   ``u_gtc.u_bank0``      fakeram_256x64            29.2         2.69         0.79
   ``u_gtc.u_bank1``      fakeram_256x64            44.1         2.69         1.19
   ``u_gtc.u_bank2``      fakeram_256x64            26.9         2.69         0.72
   ``u_gtc.u_bank3``      fakeram_256x64            38.0         2.69         1.02
   ``u_ltc.u_bank0``      fakeram_256x64            60.3         2.69         1.62
   ``u_ltc.u_bank1``      fakeram_256x64            27.2         2.69         0.73
   ``u_ltc.u_bank2``      fakeram_256x64            27.7         2.69         0.75
   ``u_ltc.u_bank3``      fakeram_256x64            18.0         2.69         0.48
   ``u_lht.u_bank0``      fakeram7_256x32           36.1         2.69         0.97
   ``u_lht.u_bank1``      fakeram7_256x32           27.8         2.69         0.75
   ``u_lht.u_bank2``      fakeram7_256x32           27.6         2.69         0.74
   ``u_lht.u_bank3``      fakeram7_256x32           43.9         2.69         1.18
   ``u_chooser.u_bank0``  fakeram7_128x64           45.3         2.69         1.22
   ``u_chooser.u_bank1``  fakeram7_128x64           17.4         2.69         0.47
   ``u_chooser.u_bank2``  fakeram7_128x64           41.4         2.69         1.12
   ``u_chooser.u_bank3``  fakeram7_128x64           25.9         2.69         0.70
   All 16 (mean, sums)                              33.6        43.07        14.46
   ====================== ================= ============ ============ ============

The mean share is 33.6%, and the LTC bank 0 is enabled most (60.3%). The
gating bench of section 12.8 counts the enabled cycles exactly on the RTL
and on the netlist.

12.3 Expected power
-------------------

A gated macro clock pin toggles only in enabled cycles, so the clock-pin
power falls from 43.07 mW to 43.07 x 0.336 = 14.46 mW, a saving of
28.61 mW. The gates cost little against that. Each gate's clock pin toggles
in every cycle at about 2 fJ an edge, 16 x 2 x 2 fJ x 1 GHz = 0.06 mW, and
the macro buffer that feeds it (section 12.6) now drives a 2 fF gate pin in
place of the 25 fF macro pin. The expected power of 2.2 is therefore

   111.69 - 28.61 + 0.06 = 83.1 mW,

11.9 mW under the goal. The goal holds as long as the mean enabled share
stays under about 60% (a saving of 16.7 mW plus the gates' cost). A wider
enable, such as one set for every cycle with a lookup, would enable about
two banks of each table in every cycle (50%) and save only about 21 mW, so
the enable is exactly the chip enable.

12.4 Clock gate
---------------

The gate is an ``itp_clock_gate`` in the collar of each bank, between the
collar's clock and the SRAM wrapper's clock (``u_macro_gate``). Its enable
is ``macro_ce``, the collar's chip enable after the BIST mux, which is the
lookup, the update read or write and the clear in function, and the BIST
access in MBIST mode. The macro's ``ce_in`` and the gate's enable are one
net, so the gate adds no logic to the enable. An edge with ``ce_in`` low
neither writes the macro nor gives read data that a register takes, since
the capture register loads only after a read, so the gate changes power and
not function. In shift the scan enable opens the gate, as it opens the
capture gate.

The RTL cell is ``ICGx1_ASAP7_75t_R``, which cannot drive the macro's
25 fF clock pin (about 200 ps from CLK to GCLK at SS). The layout swaps it
for ``ICGx5_ASAP7_75t_SL``, which among the kit's gates adds the least to
the enable's path at SS, as the table shows for a load of 28 fF and slews
of 25 ps. The tree stage may then choose a faster DC gate or an LVT one for
the lead (section 12.6).

.. table:: Clock gates at SS for a 28 fF load

   ===================== ============== ============ ============
   Cell                  CLK to GCLK    ENA setup    Sum - 50
                         (ps)           (ps)         (ps)
   ===================== ============== ============ ============
   ICGx5_ASAP7_75t_R     70.7           67.5         88.2
   ICGx5_ASAP7_75t_L     55.1           51.6         56.7
   ICGx4_ASAP7_75t_SL    49.2           42.1         41.3
   ICGx5_ASAP7_75t_SL    45.6           41.0         36.6
   ICGx8DC_ASAP7_75t_SL  29.4           71.2         50.6
   ===================== ============== ============ ============

The last column is what the enable loses against the 50 ps ``ce_in`` setup
of the macro at an unchanged macro clock. The flow finds each gate by query
as the driver of its macro's clock pin, places it 2 um outside that pin and
legalizes it, so that the gated wire is a few microns long.

12.5 Enable timing
------------------

The gate's clock pin sits ahead of the macro's by the gate's delay, and the
enable must meet the gate's setup there. The lead trim of section 10.5 keeps
the macro clock pin where it was against the launching registers, so the
enable loses the gate's delay and wire (about 48 ps at SS) and gains the
difference of the two setups (50 - 41 = 9 ps), about 39 ps in all. The
limit of a path into the enable is therefore

   1,000 - 33 - 41 (gate setup) - 60 (lead) - 48 (gate and wire) = 818 ps

against the 857 ps of the other SRAM inputs (section 10.3).

In 2.1 the chip enables kept 99.3 to 230.8 ps of setup slack at SS in the
sign-off timing of R15. The latest is the LTC bank 2 (99.3 ps), reached
through the serial local lookup: the LHT read data in the capture register
selects the LTC row and bank, and the bank decode passes the BIST mux. The
LTC bank 1 keeps 138.6 ps on the same path, and the GTC banks 144.8 ps and
more, from the path history. That 99.3 ps was measured with the bank's SS
lead at 52.9 ps. At the edge of the lead window (60 ps at SS) and with the
39 ps of the gate, the latest enable is expected to keep about 53 ps, above
the layout's worst path of 40.4 ps (run record R14), so no earlier enable
is needed. A path that misses in the new layout is mended by repair at the
gate's enable like any other, and a wider enable is taken only where this
plan shows the path and the power that it gives away.

The shift stage's hold buffers can lengthen a path that func bounds, such
as a scan input into a ``cfg_clk`` chain head, which the new stitching may
give. A last stage therefore swaps the threshold voltage of the cells on
failing func paths only, keeping every footprint and wire and taking no
buffer out.

Hold is easier than before. The gate's clock pin is about 26 ps ahead of
the macro's at FF, and its enable hold is negative (about -11 ps at FF)
against the macro's 50 ps, so the enable gains about 87 ps of hold against
``ce_in``. The macro's own inputs, ``ce_in`` among them, keep the lead
window and therefore the hold of 2.0.

12.6 Macro clock branch and leads
---------------------------------

The macro clock branch of 2.0 runs from a tree net about 130 ps ahead of
the macro's registers through RVT delay buffers to a macro buffer beside the
pin. In 2.2 the macro buffer feeds the gate and the gate drives the pin, so
the branch is tree net, delay buffers, macro buffer at 4 um from the pin,
gate at 2 um, macro pin. The gate's clock pin is taken off the tree before
the tree is built, as the macro pin was, and hung on the register tree
after. The macro buffer stays ahead of the gate so that the gate sits at
the pin (section 12.5). It toggles in every cycle, as in 2.1.

The gate adds about 26 ps at FF and 46 ps at SS. It also takes the 25 fF
macro pin off the macro buffer, which now drives only the gate's 2 fF clock
pin and about 2 um of wire. For the buffers that the 2.0 tree chose, the
branch from tree net to macro pin then grows by 6 to 16 ps at FF and by 1 to
26 ps at SS, a ratio of 0.1 to 1.6 against the tree's 1.7. For the same
lead at FF the lead at SS therefore comes out 6 to 11 ps higher than in 2.0,
and the macro buffer's size, now on a light load, spans only 13 ps of delay
at FF against 31 ps. The gate is the cell that drives the 25 fF pin, so it
becomes the coarse knob. Its cell is chosen with the buffers' from
``ICGx4`` and ``ICGx5`` and the DC gates ``ICGx5p33DC``, ``ICGx6p67DC`` and
``ICGx8DC``, in SLVT or LVT, a slower or DC one only where the enable keeps
60 ps of setup slack in the tree stage's own timing. The DC gates drive the
pin 3 to 9 ps faster at FF and 3 to 16 ps at SS than ``ICGx5_ASAP7_75t_SL``,
for about 20 ps more of enable setup, which every enable of the first trial
but that of the LTC bank 1 could spare.

Most macro buffers hang on the root's net, whose wire to the macro field
takes about 28 ps at both corners, so a branch made mostly of that wire has
a low SS to FF ratio. A delay buffer therefore goes halfway along that wire
as soon as the SS lead is over the window, not 10 ps over it as in 2.0, and
stronger delay buffers (BUFx4 and BUFx6f in SLVT) are tried with the BUFx2,
since where a delay buffer mostly takes the place of wire it should add
little cell delay of its own. Run record R17 gives the trials.

The lead is still measured at the macro's clock pin, behind the gate,
against the mean clock of the registers that drive the macro's other
inputs, and must stay at least 30 ps at FF and at most 60 ps at SS. The
delay buffers, the macro buffer's size, the threshold voltages of the
buffers and the gate set it as in section 10.5, and the routed trim swaps
the threshold voltage of the gate as well, with the same enable margin.
The leads are read from the tree stage before the layout is routed. The
trim aims 2.5 ps inside the window at FF and 1 ps at SS, because the
router's extraction read the 2.0 leads up to 2.6 ps longer than sign-off
did (run record R13). The 2.2 layout is a second layout with a changed
branch, so its leads on the sign-off inputs show whether those guards hold.

12.7 Test modes and reset
-------------------------

The table below gives what the macros see in each mode.

.. table:: Macro clock in each mode

   ================== ============================= ======================================
   Mode               Gate                          Macro
   ================== ============================= ======================================
   Function           enable is the chip enable     clocked in each accessed cycle
   MBIST              enable is the BIST access     clocked in each BIST access cycle
   Shift              opened by ``scan_en``         clocked in every cycle, as in 2.1
   Capture            enable is the chip enable     clocked when the captured state enables it
   ================== ============================= ======================================

In shift the macros are clocked with whatever the shifting registers drive,
as they are in 2.1, so their contents are not kept across a scan test. In
capture the gate follows the chip enable that the scan state gives, which
is exactly the macro's own behaviour with ``ce_in`` low, so capture sees
the 2.1 macro. Scan keeps its 16 chains, since the gate is not a register,
and the observation registers of each collar still take the enable with
the other macro inputs, so the logic that drives each SRAM's inputs stays
observable.

The gate's latch is open while the clock is low, so its state is known one
half cycle after its enable is known. The enable is a function of registers
that the reset sets. During a functional reset the clear engine is held
active, so every chip enable, and with it every gate, is high from the
first clock edge with the reset asserted and the macros are clocked and
written with zeros at row 0, as in 2.1. In MBIST mode the enables are low
during reset. No register that a port reads is clocked by the gate, and
read data reach the capture register only after a read, so a gate that is
unknown before the first clock edge cannot leave a port unknown after
reset. The four-state reset check of the netlist runs on 2.2 to show it.

The clear then enables every bank in every cycle for 256 cycles (the
chooser banks for 128). A lookup and an update of one bank never both
have the bank in one cycle, since the arbiter of section 4 grants one
access, and the gate opens once for whichever holds it. A displaced lookup
does not enable the bank. BIST start and end change only the enable, which
is registered in the collar, so the gate opens on the first and last
access cycles exactly.

12.8 Power grid and checks
--------------------------

Sign-off loads each macro in the IR case with its locked macro power and
its own instance power, which holds the clock-pin term. Gating therefore
takes about 28.6 mW of macro current out of the functional case, while the
locked powers stay. The BIST run does not access every macro in every
cycle either, since the chooser banks idle for rows 128 to 255: in the 2.1
BIST run the chip enables were high for 57.7% of the time on the GTC, LTC
and LHT banks and 29.2% on the chooser banks. Neither run is therefore
clearly the worst case, and the drop is signed off in both, as in 2.0,
against the 3% of the specification (2.1: 1.22%).

The gates change power, not function, so the locked testbench cannot see a
gate left always enabled. A gating bench of the project counts each macro's
clock pulses against the cycles in which the macro was enabled, on the RTL
and on the final netlist, in the workload and BIST runs, and fails on a
planted always-enabled gate and on a planted stopped gate. Hand-made
mutants of the gate logic are run against the testbench and that bench.

13 Release 2.3 on the 2.0 Pins
==============================

Release 2.3 is the 2.2 RTL, unchanged, laid out again so that it drops
into the 2.0 slot: every signal pin keeps the name, edge, layer, shape and
position that it has in the routed 2.0 layout, which 2.1 kept too. The die,
core, macro fields, power grid, M7 reservation, spare-cell groups, macro
gates and lead trim are those of 2.2. 2.2 and 2.3 share their synthesis.

13.1 Pins
---------

The pin positions of a slot are a contract with the top level, so a
derivative that keeps the slot takes them from the slot's release. The 2.2
pin stage placed its pins afresh from the 2.2 netlist inside the 2.0 edge
spans, and 491 of the 544 pins moved. For 2.3 a generator reads the routed
2.0 DEF and the 2.2 netlist and writes a pin file with one line per signal
pin: name, direction, layer and rectangle in database units. The file is
committed with its generator. The generator fails on a port that the DEF
lacks, on a DEF pin that the netlist lacks, on a pin with more than one
shape and on a pin whose centre line is off its layer's track grid.

The table below gives the pins of the file.

.. table:: Signal pins of the 2.0 slot

   ====== ===== ===== ====================================================
   Edge   Layer Pins  Interfaces
   ====== ===== ===== ====================================================
   North  M5    191   clock, reset and lookup
   South  M5    235   retire and redirect
   West   M4    116   control port, scan, test mode and BIST
   ====== ===== ===== ====================================================

The pin stage of 2.3 creates
each pin's rectangle from the file, before any cell is placed, and stops on
a port without a line, a line without a port, or a port that already has a
pin. The supply pins come from the power grid, as before. Placement, timing
repair and the clock tree then work to these pins. A path that misses
against them is mended in placement, sizing or buffering, and a pin is
never moved.

13.2 Placement near the pins
----------------------------

The 2.0 pin order follows the 2.0 netlist, whose port registers are those
of 2.2: the 2.2 patch adds only the 16 macro gates inside the collars. The
registers that the placer pulls toward each pin are therefore the same, and
the 2.0 positions are expected to serve 2.2 as they served 2.0 and 2.1. In
2.0 the port registers sat within 10.7 ps of the mean clock arrival at
every corner, and in 2.2 within 8.7 ps. The placement settings of 2.2 are
kept. The window stays 25 ps at every corner, measured by the clock figures
check on the sign-off inputs.

13.3 Scan chain order
---------------------

No chain may start or end on a ``cfg_clk`` flop. In 2.2 the stitching put
the ``cfg_clk`` flop ``u_cfg_port.u_ack_sync.stable_q`` at the head of
chain 4. In func and mbist its scan input is a crossing from clk into
``cfg_clk``, bounded by one clk period without clock latency, so
``scan_in[4]`` had the 390 ps that its 610 ps input delay leaves and no
credit for the capture clock. The shift stage's hold buffers took most of
that, a Vt stage had to mend it to 18.0 ps, and the timing view turned the
bound into an arc against clk that failed in the read-back session.

The rule is met in the chain order rather than in the constraints. The
constraints of 2.0 to 2.2 are shared by 2.3 unchanged, so the block is
timed as before, and each scan pin meets a clk flop and becomes an ordinary
clk port with the clock latency of its flop, as on the other 15 chains.
The stitch stage finds the 55 ``cfg_clk`` flops (54 in 2.0, and the
write data flop of bit 3 that 2.1 added) from the ``cfg_clk`` port
forward through buffers, inverters and the test clock mux. In each chain's
band it moves the first clk flop of the order to the head and the last
one to the tail, past any ``cfg_clk`` flops, so every chain keeps its flops
and the 16 chains stay within 5%. ``cfg_clk`` flops inside a chain remain
hops bounded as in 2.0.

In shift every flop is on clk through the test clock mux, so the order
changes only which flop meets each scan pin. The scan inputs are held at 0
ps minimum input delay, so each chain head needs hold buffers for its clock
latency at FF, as the other chains do. The 2.2 stage that mended func setup
after those buffers is dropped, and 2.3 finishes from the lead trim, as 2.0
does. The scan and BIST descriptions are rebuilt from the new chain list,
and the scan shift simulation runs on the routed netlist.

13.4 Timing views
-----------------

The Liberty views are written per mode and corner, each in a session with
only that corner loaded and from an SDC without ``set_driving_cell``, as
for 2.2. The read-back top session times each view with no outside delay
at the 1.000 ns clock of the 2.x releases (2.2's read-back used 1.111 ns),
and a view with any setup or hold arc under 0 ps fails it. A top session
written for 2.1 must take the 2.3 views unchanged, so the 2.3 abstract is
compared pin for pin with that of 2.0, and each 2.3 Liberty view is also
read back with the 2.1 abstract.

The 2.2 arc at ``scan_in[4]`` relates to ``cfg_clk`` in the func and mbist
views, because its flop is a ``cfg_clk`` flop. The read-back times the scan
pins on clk, so the arc is judged across the two clocks, and at the 1.111
ns clock of that read-back a clk edge falls 1 ps before a ``cfg_clk`` edge
(10 ns). A check of each view therefore also requires every arc to relate
to its pin's clock: ``cfg_clk`` for the control port's pins in func and
mbist, and clk for every other pin and for every pin in shift.

13.5 Lead trim guards
---------------------

The trim aims inside the lead window by a guard at each corner, since the
router's extraction and sign-off's read the leads a little apart. The table
below gives the spread on the two layouts measured so far: the router's
lead after the trim against the lead that the clock figures check reads on
the sign-off inputs, over the 16 macros.

.. table:: Router against sign-off leads on two layouts

   ======= ======================================= =======================================
   Layout  FF: router minus sign-off (ps)          SS: sign-off minus router (ps)
   ======= ======================================= =======================================
   2.0     -1.3 to +1.4                            -2.7 to +2.7
   2.2     -0.7 to +1.4                            -2.2 to +1.4
   ======= ======================================= =======================================

At FF a lead that sign-off reads shorter than the router moves toward the
30 ps bound, and at SS one that sign-off reads longer moves toward the
60 ps bound. Each guard is the worst such spread plus 0.5 ps, rounded up
to the next half picosecond: 2.0 ps at FF (from 1.4 ps) and 3.5 ps at SS
(from 2.7 ps). The trim therefore aims at 32.0 ps or more at FF and 56.5
ps or less at SS in the router's timing. The 2.3 spread is measured the
same way, and the guards of any later layout come from all three.

13.6 Checks
-----------

Every check of 2.2 runs on 2.3. The table below gives the checks that 2.3
adds and the bad input on which each is seen to fail.

.. table:: Checks of release 2.3 and their failure cases

   ================================ ===================================== =====================================
   Check                            Passes when                           Failure case
   ================================ ===================================== =====================================
   Pin file generator               every port has one on-track pin       a pin removed, added or moved off
                                                                          its track in a copy of the DEF
   Pins of the layout               the placed and routed DEF equal the   one pin moved by one track
                                    pin file                              in a copy of the placed DEF
   Frozen pins (sign-off)           ports, pins, pin order and outline    none of the project's
                                    equal the routed 2.0 DEF
   Abstract comparison              the 2.3 abstract equals 2.0's         the 2.2 abstract
   Chain ends                       no head or tail is a ``cfg_clk`` flop the 2.2 chain list, and a
                                                                          ``cfg_clk`` flop planted at a head
   View read-back                   every arc met at every corner         the 2.2 func view at SS, read back
                                                                          at 1.111 ns as for 2.2
   View clocks                      every arc relates to its pin's clock  the 2.2 func view at SS
   ================================ ===================================== =====================================
