.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ===========================================================================

===========================
Tamalpais-ITP Design Review
===========================

1 Method
========

The plan was reviewed before design work by independent reviews that read
only the requirements and the plan. They worked concrete cases through it step
by step, recomputed its budgets, and reported only faults they could show with
a failing case. The faults of the first review were fixed in the plan, and a
second review of the plan found the further cases of section 3, which the
interface specification now settles. Later changes of the architecture get
the same review.

Section numbers in the tables refer to the Tamalpais-ITP Interface
Specification. The runs named are those of the testbench, and the Murphi
models (``model/murphi/updater.m`` and ``model/murphi/cfg_port.m``) are run by
``make model``.

2 First Review
==============

The faults of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Fetch loops on one block with PC X, so the LHT and chooser lookups take
       X's bank every cycle. The retire record of X must read that bank, the
       lookup always wins, the queue fills in about 32 cycles and the update
       rate falls to 0 against 50%.
     - serious
     - An update read of the lookup's row shares its data, a read behind a
       pending write of the same entry takes that write's data, and an access
       refused for 8 cycles takes the bank while that table answers the lookup
       as a miss (6.2, 6.3).
     - workload run (one-block loop and bank-hogging stream,
       ``update_rate_pct``), updater model
   * - A loop branch with targets A, B, A, B has two instances in flight. The
       lookup of instance j uses local history up to j-2, but its retire
       trained the LTC at the index from history up to j-1, so every local
       prediction missed. With the chooser hash select set, the chooser index
       could not be rebuilt at retire at all.
     - serious
     - The metadata carries the GTC, LTC and chooser indexes and tags that the
       lookup used, and the update trains those entries. Only the LHT rewrite
       uses the history read at retire (3.5, 5.2).
     - order run
   * - Lookup A hits and fetch takes its target. The fall-through lookups
       already in flight still return, and a hit among them folds a target
       that is never executed, so the history depends on fetch timing and no
       redirect repairs it.
     - serious
     - Fetch cancels the lookups behind a followed hit with ``lu_cancel``
       (no response, no checkpoint, no fold), and a hit folds from its
       registered response, so the next lookup sees it (4.2, 4.3).
     - cancel run
   * - A conditional branch in a block whose lookup missed mispredicts, and its
       redirect folds the target. On a pass where that branch is predicted
       right the history has no such fold, so one path has two GTC indexes.
     - serious
     - ``redir_fold`` is set only for an indirect branch and decides whether
       the target enters the restored history (4.4).
     - redirect run, with and without ``redir_fold``
   * - With 33 hits in flight, hit 33 overwrites entry 0 and the redirect of
       hit 1 restores the history of hit 33. After a clk-domain reset a
       redirect names an entry never written, and X reaches the SRAM
       addresses.
     - serious
     - Retire moves a head pointer, a hit with 31 live entries is returned as
       a miss, a redirect frees the younger entries, a redirect to an entry
       neither live nor open restores nothing and is counted, and the reset
       empties the file (4.1 to 4.5).
     - checkpoints run (more than 31 unretired hits), redirect run (stale
       entry), four-state run after reset
   * - The clk domain resets just after raising its acknowledge, and the
       master sees ``cfg_ack`` and takes zero data. A reset of ``cfg_clk``
       alone left a request crossing with nothing registered on the cfg_clk
       side. ``cfg_rdata`` was launched by clk registers with a 1 ps window at
       the port.
     - serious
     - Request, address and write data are registered in ``cfg_clk`` flops
       before they cross, read data returns through a ``cfg_clk`` register,
       the clk reset closes acceptance on the ``cfg_clk`` side (from release
       2.4 at the second ``cfg_clk`` edge after ``rst_n`` is asserted,
       section 9), and each side's handshake state is reset only by its own
       reset (7.1, 7.2).
     - control-port model, reset_clk and reset_cfg runs (each reset alone in
       mid-traffic, an access in the first cycle after)
   * - ``shift`` held ``scan_en`` at 1 and the functional modes held
       ``test_mode`` at 0, so capture through the test clock mux and the
       reset bypass was timed in no mode. A hold miss between the two trees
       would show only on the tester.
     - serious
     - ``scan_en`` is left free in ``shift``, so shift and capture are both
       timed at 100 MHz.
     - sign-off timing in ``shift``
   * - The plan kept one M7 track in three for the top level and then placed
       M7 straps on those free tracks.
     - serious
     - Every M7 shape of the block, power included, uses only the two tracks
       in three that the block keeps.
     - routing-layer check of the project on the final layout
   * - The lookup latency was counted to the end of cycle 6, one cycle more
       than the pipeline has.
     - minor
     - A response is registered in L6 at the end of cycle 5 and is on the pins
       in cycle 6, six cycles (3.1).
     - workload run, ``lookup_latency_cycles``
   * - The delay basis assumed figures close to SLVT cells, which the SLVT
       share cannot afford.
     - minor
     - The budgets are re-based on LVT and RVT cells, and the fold of a hit's
       target moved to the cycle after the response register.
     - sign-off timing at SS, SLVT share check
   * - The SRAM clock lead, which buys the macros' input hold, was not stated
       at the fast corner where hold is checked, and the SRAM input budget
       left it out.
     - minor
     - The lead is at least 30 ps at the fast corner, and the SRAM input
       budget carries up to 60 ps of it at the slow corner.
     - sign-off hold timing at FF
   * - The plan set no skew target for the port registers at the two edges
       against the 55 ps limit.
     - minor
     - The clock tree feeds both edges by equal branches, with a target of
       25 ps from the mean arrival.
     - sign-off clock skew check
   * - The LHT had no valid bit, so a cleared row matched a PC whose LHT tag
       is zero.
     - minor
     - The LHT entry has a 14-bit tag and a valid bit (3.3).
     - reset_clk run (lookup after the clear with an LHT tag of zero)
   * - Chooser updates were forwarded per counter, but the macro has no write
       mask, so a write of one counter would overwrite its neighbours.
     - minor
     - Chooser order and forwarding compare whole rows.
     - order run

3 Second Review
===============

The cases of the second review are listed below. Each was a fault of the
plan, and the specification now settles it.

.. list-table:: Second review
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Hits taken by wrong-path lookups are squashed by a redirect and never
       retire. The head only moved on retires whose own hit took a
       checkpoint, so those entries stayed live for ever and the file filled.
     - serious
     - The metadata carries the 5-bit checkpoint index, and each retire moves
       the head to it, which frees every entry of an older branch (4.5).
     - checkpoints run, redirect run
   * - ``lu_cancel`` comes in the cycle after the followed hit is on the pins,
       so the response of that cycle could already hit and fold a wrong-path
       target.
     - serious
     - A cancel means that fetch follows the hit of the previous cycle. The
       block returns the history and the allocation pointer to their values
       after that hit (4.3).
     - cancel run
   * - A younger indirect branch whose lookup missed holds the same open
       entry k as an older branch. Its folding redirect left k open with the
       folded history, so a later redirect of the older branch restored the
       wrong history.
     - serious
     - A folding redirect keeps entry k and opens k+1 (4.4). In release 1.0,
       with 31 entries live, k stayed open and an older branch holding k
       still restored the folded history. Release 1.1 returns hits as misses
       from 30 live entries, so the entry after the open one is free for a
       fold, and drops a fold that finds no free entry, so no fold changes
       entry k (4.2, 4.4, section 5 below).
     - redirect run; checkpoints run of the 1.1 testbench, which fails on
       the 1.0 RTL
   * - With every lookup in one bank, each update access waited out the
       8-cycle limit, and the update rate fell below one record every two
       cycles.
     - serious
     - Update accesses win their bank at once while the queue holds at least
       half of ``UPDATE_QUEUE_DEPTH`` records (6.3).
     - workload run (bank-hogging stream, ``update_rate_pct``), updater model
   * - Fetch presents the first lookup of the new path in the cycle of its
       cancel or redirect, and that lookup was cancelled with the others.
     - serious
     - A cancel keeps the lookup accepted with it, and a redirect cancels the
       lookups up to and including its own cycle (4.3, 4.4).
     - cancel run, redirect run
   * - When both target caches hit with different targets, the retire
       metadata could not tell which one was right, so the chooser could not
       step.
     - serious
     - The metadata carries an 8-bit hash of each cache's predicted target,
       and the chooser steps by comparing them with the hash of the resolved
       target (3.5, 5.2).
     - order run

4 Model Checking
================

The two Murphi models found the cases below before the RTL was final. Each
was settled in the interface specification, and each becomes a directed
test.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Two back-to-back records of one entry. The younger reads the entry
       while the older is still being computed, gets the old value, and its
       write drops the older update.
     - serious
     - An update read of an entry whose older record is being computed takes
       that result (6.2).
     - updater model, order run
   * - Three writes of one bank are pending and the head record reads the
       same bank. The table's own older writes hold the bank, so the read
       waits longer than the 8-cycle limit.
     - minor
     - The limit counts only cycles lost to lookups. Waits behind the
       table's own writes are bounded by the pending writes ahead (6.3).
     - updater model
   * - A write is registered on the cfg side just after ``rst_n`` asserts,
       is aborted, and after the release the clk side still samples the old
       request high. It performs the old write and acknowledges it to the
       next request, which is never performed.
     - serious
     - After its reset the clk side takes no request until it has seen the
       registered request low (7.1).
     - control-port model, reset_clk run
   * - With one ``clk`` edge per ``cfg_clk`` edge and short resets of both
       domains, the clk side never sees the request low and the handshake
       hangs.
     - minor
     - None in the design. The specification requires ``clk`` at least twice
       as fast as ``cfg_clk`` (it is nine times) and ``rst_n`` asserted for at
       least three ``cfg_clk`` cycles (7.1).
     - control-port model

5 Review of the Release 1.1 Checkpoint Rule
===========================================

The checkpoint rule of release 1.1 (interface specification, section 4)
changes the architecture of the history unit, so it was reviewed in the same
way. One review that had no part in the change was given the requirements,
the plan and the proposed rule, and worked through it the full checkpoint
file with two folds and the restores of every older branch, fold and
non-fold redirects in consecutive cycles, redirects beside cancels, stale
entries, retires at 29, 30 and 31 live entries, and a clk-domain reset in
mid-traffic. It found no wrong restore and no broken invariant. The rule
left the points below open, each of which two readers would implement
differently. Each was settled in the text, and the RTL already behaved as
settled. The directed cases named below check each outcome at the ports
exactly, and those marked so fail on the 1.0 RTL.

.. list-table:: Review of the 1.1 rule
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - A stale redirect acts in the cycle of a cancel. The rule let the
       redirect alone act, while the plan ignored a stale redirect, so one
       reading keeps the target that fetch discarded and the other restores.
     - minor
     - Kept as in 1.0, since every other rule of section 4 stays: the
       redirect acts alone, stale or not, and the cancel is still counted
       (4.4).
     - cancel run (valid and stale redirect beside a cancel, history,
       pointers and counters)
   * - A retire record accepted in cycle r-1 moves the head at the end of
       cycle r. The 30-entry rule for the response of cycle r could count it
       or not, which changes ``lu_rsp_hit`` at 30 live entries.
     - minor
     - The count uses the pointers after every update at the end of cycle
       r-1, and that record is not counted (4.2).
     - checkpoints run (records in r-1 and r-2 at 30 live), fails on 1.0
   * - With the allocation pointer outside the retire window, the head could
       never reach it and the file would never drain.
     - minor
     - The window is (n - h) mod 32 <= (a' - h) mod 32, with the
       allocation pointer inside it (4.5).
     - checkpoints run (head wraps through the file), random runs
   * - The rule did not say which events write the open entry. A design
       that writes entries only on hits restores stale contents after two
       folds in consecutive cycles, or after a redirect to entry 0 just
       after a reset.
     - minor
     - The open entry always holds the current history, so a fold leaves
       the folded history in the entry it opens and a reset leaves 0 in
       entry 0 (4.1).
     - redirect run (consecutive folds, redirects to entry 0 after a reset)
   * - CKPT_FULL could count a would-hit response when it is decided or
       when it is on the pins, and with or without a cancel that discards
       it, so a dropped fold and a response could fall in one cycle.
     - minor
     - A response counts when it is on the pins with ``lu_rsp_valid`` high,
       even if fetch cancels it, and a dropped fold counts when its
       redirect acts, which has no valid response (4.4, 8).
     - checkpoints run (miss at 30 live beside a cancel), fails on 1.0
   * - Read literally, a second cancel in the next cycle restores the values
       after the response that the first cancel undid.
     - minor
     - A cancel undoes only the response on the pins in its own cycle
       (4.3).
     - cancel run (consecutive cancels after a hit)
   * - The rule did not say whether a retire in the cycle of a fold on the
       open entry counts toward the free entry that the fold needs.
     - minor
     - The head is judged before any head move of that cycle, because a
       redirect acts ahead of a retire (4.4).
     - checkpoints run (records in the cycle of the fold and the cycle
       before)
   * - "Entry k stays unchanged and live" was wrong when k was open, and
       "free for a folding redirect" held for one fold only.
     - minor
     - Reworded: entry k keeps its contents and is live, and the two free
       entries serve one folding redirect (4.2, 4.4).
     - none needed

6 Review of the Square Derivative
=================================

The floorplan of release 2.0 (plan, section 10) was given, with the
requirements, to one review that had no part in it, before any layout. It
worked the area and pin counts against the square, the L4 hop and the
select stage's wires at 1.000 ns, the north pin span against the lookup
front, the BIST and macro buses against the M7 reservation, the IR drop with
the 1.0 GHz macro powers and the spare-cell density through the plan. The
outline, widths, heights, pin spans, L4 hop, select stage, port budgets, M7
track count and IR estimate worked out. The faults below were found, and
each was fixed in the plan.

.. list-table:: Review of the square derivative
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The lead of an SRAM clock pin grows about 1.66 times from FF to SS, so
       60 ps at SS is 36 ps at FF and the window is 30 to 36 ps at FF. A
       delay buffer adds 12 to 16 ps at FF. Chooser bank 3 led by 38.6 ps
       at FF in a trial tree, about 64 ps at SS, and one more buffer gives
       26.5 ps. Ten of its sixteen leads fell in that band.
     - moderate
     - Delay buffers bring each lead near the window, and the size and
       threshold voltage of the macro clock buffer trim it, measured at FF
       and SS in the same loop. A lead outside the window on the routed
       layout is trimmed again in an ECO stage (10.5). That alone left the
       GTC banks outside the window, whose long tap wires set the ratio, so
       the delay buffers now cut those wires (R13).
     - clock figures check on the routed layout at SS, TT and FF
   * - The retire port registers ``u_updater.stage_*`` (148 flops) hang on 19
       clock gates of about 8 bits. Moving such a register to another tree
       net drops its gating and changes the function, so the planned move
       fails for most port registers, as it did in 1.x.
     - moderate
     - A port register is moved by moving its clock gate's clock input, so
       the whole group moves and is timed again (10.5).
     - clock figures check; equivalence of the routed netlist with the
       1.1 RTL
   * - At 1,000 ps the register-to-SRAM-input limit is 857 ps, and the L2
       estimate of 865 ps less 5 ps for the shorter wire is 3 ps over it.
       The plan gave no limit at 1.000 ns.
     - moderate
     - The limits at 1.000 ns are given, and the L2 path is stated to close
       only with the faster Vts that repair brings (10.3).
     - sign-off setup at SS in func and mbist; critical-path reports of
       the L2 addresses
   * - The spare NAND2xp5 and NOR2xp33 match the flow's dont-use pattern
       ``*xp*``, so they would be the only cells of barred masters, and a
       later change that uses them would be repaired with that list set.
     - minor
     - The group takes NAND2x1 and NOR2x1 (10.7).
     - spare cell check (group mix of the settings)

7 Review of the Global-Only Change
==================================

The plan of release 2.1 (plan, section 11) was given, with the
requirements of the change, to one review that had no part in it, after the
first run of the spare map on the routed 2.0 database. It worked the reset
of the new CONTROL flop in a four-state gate simulation of the 2.1 netlist,
the first lookup after a write against the order rule, the function of each
moved pin over all input values of the touched gates, the scan shift of
all 16 chains, setup at SS and hold at FF and SS in all three modes, the
reach of each spare and the counts of the plan against the map and the
netlists. Reset, the order rule, the pin functions, the shift and the
timing targets worked out. The faults below were found, and each was fixed
in the plan.

.. list-table:: Review of the global-only change
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The plan gave the select stage 216 ps at SS before the change and
       more than 150 ps after. That was the named path from the LTC capture
       registers, which leaves out the worst start point. From
       ``u_ltc.lookup_forward_q2`` to ``lu_rsp_target[4]`` the slack falls
       from 154.7 to 63.2 ps, since the spare NAND2x1 drives the complement
       back to the select gates with a 124 ps edge.
     - moderate
     - The figures are restated from the worst start point (11.5). The
       layout's worst slack, 40.4 ps on the retire inputs, is unchanged, so
       the NAND2 stays. The group's BUFx2 is the next step if the margin
       is needed.
     - sign-off setup at SS in func and mbist; the spare-cell run record
   * - The plan put the ``control_q[3]`` fan-out at about 100 ps. Its QN
       takes 175 ps into the 98 um routed net and the NAND2 114 ps, about
       290 ps in all.
     - minor
     - The figure is corrected (11.5). The path keeps about 490 ps.
     - sign-off setup at SS
   * - The plan described ``_16872_`` as the bit 3 read terms of STATUS and
       the BIST registers. Its fan-in is ``mbist_mode``, the BIST cycle count
       and the eleven event counters. The BIST result terms are in
       ``_16865_``.
     - minor
     - The description is corrected (11.2). The map is unchanged.
     - equivalence of the routed netlist with the 2.1 RTL
   * - The plan said that the map moves 45 pins onto 30 nets. They go onto
       26 nets, 11 of them new, and four more nets only lose pins.
     - minor
     - The count is restated (11.6). The bound of 90 rerouted nets, three
       for each of the 30 touched, stands.
     - ``nets_rerouted`` goal of the sign-off configuration
   * - The plan said that each function takes the nearest spare group, but
       group 7 is nearer the reset net than group 9, which holds the NOR2.
       Two distances were measured to a load in place of the driver, and
       the plan did not say that chains 3 and 7 stop inverting.
     - minor
     - The rule is restated as one group for each register and its logic,
       the distances are corrected, and the inversion change is given
       (11.3, 11.4).
     - scan shift check of the 2.1 netlist; scan description of the
       hand-off

8 Review of the Macro Clock Gating
==================================

The plan of release 2.2 (plan, section 12) was given, with the
requirements, to one review that had no part in it, before the first
layout of 2.2. It worked the first access after reset, a lookup and an
update on one bank, a displaced lookup, the clear, BIST start and end,
shift to capture to function, the latest bank select at SS, hold at FF
through the gate, the power derivation, the IR case, scan and the
four-state latch after reset. It simulated a 2.2 collar against the 2.1
collar for 20,000 random cycles of each macro type and with March-like
traffic (no mismatch), the gate's latch from an unknown start, and
computed the gate and buffer delays from the kit's Liberty. Function,
reset, the enable budget of 818 ps, hold and the power figures worked out.
The faults below were found, and each was fixed in the plan.

.. list-table:: Review of the macro clock gating
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The plan gave the gate's FF to SS ratio (1.75) as the change of the
       macro branch and expected the leads to close as in 2.0. The macro
       buffer also loses the 25 fF macro pin, so the branch grows by 6 to
       16 ps at FF and 1 to 26 ps at SS (ratio 0.1 to 1.6), the SS lead
       comes out 6 to 11 ps higher for the same FF lead, and the buffer's
       size spans 13 ps at FF in place of 31 ps. The gate, which drives
       the pin, was frozen in both scripts.
     - moderate
     - The branch is restated (12.6). The tree stage and the routed trim
       choose the gate's threshold voltage with the buffers', the LVT gate
       only where the enable keeps 60 ps. The leads are read from the tree
       stage before routing.
     - SRAM lead report of the tree stage; clock figures check on the
       sign-off inputs of 2.2
   * - The plan said that gating lowers the functional IR drop only
       through the cells and that the BIST run, with every macro accessed
       in every cycle, stays the worst case. Sign-off adds each macro's own
       instance power, clock-pin term included, to its locked power, and
       the chooser banks idle for BIST rows 128 to 255 (enables high 29.2%
       of the 2.1 BIST run against 57.7% on the other banks).
     - minor
     - Both statements are corrected (12.1, 12.8). The drop is signed off
       in both modes and neither is named the worst case.
     - sign-off ``ir`` in func and the BIST IR run
   * - The plan expected the latest enable to keep about 60 ps. The 2.1
       figure it starts from was taken with that bank's SS lead at 52.9 ps,
       so at the window's edge of 60 ps it keeps about 53 ps.
     - minor
     - The figure is corrected (12.5). It stays above the worst path of
       40.4 ps.
     - sign-off setup at SS in func and mbist
   * - The plan quoted the 2.1 enable slacks as 99.5, 139.8, 143.9 and
       230.7 ps, which no sign-off report gives (R15: 99.3, 138.6, 144.8
       and 230.8 ps), and called 95.0 mW 15% below 111.69 mW, which is
       14.9%.
     - minor
     - The figures are taken from the sign-off timing of R15 (12.5), and
       the goal is given as 14.9% below 2.1 (12.1).
     - sign-off timing report of 2.2

9 Faults Found in Released Designs
==================================

The first two faults below were found in the RTL of releases 1.0 to 2.3
after their hand-off, by simulation of the cases given, and release 2.4
fixes them. The third was found in the routed 2.4 layout, by timing the
fall of ``rst_n`` with the arcs of asynchronous clears enabled, and release
2.5 fixes it.

.. list-table:: Faults found in released designs
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - With a lookup and a retire record offered in every cycle, ``rst_n``
       falls in the middle of a clk cycle. ``lu_req_ready``, ``rt_ready`` and
       ``lu_rsp_valid`` stay high up to the next clk edge, so the pins show a
       lookup and a record taken and a response returned at an edge where
       the reset then drops them, and a fetch unit that pairs responses
       with lookups counts one response that never comes. ``mbist_done``
       and ``mbist_fail`` likewise keep their values. The cause is that
       these outputs are registers with a synchronous reset.
     - serious
     - A second synchronizer of ``rst_n``, the port reset, gates the five
       outputs after their registers, one gate before each pin (3.1, 5.1,
       9). On the layout the gate closes the pins only after the edge at
       which the logic behind them takes the reset (third row).
     - reset_clk run (``rst_n`` at several points of a cycle with traffic
       in every cycle, and after BIST runs), the faults check of the 2.4
       and 2.5 configurations
   * - ``rst_n`` falls and the master raises a CONTROL write at the next
       ``cfg_clk`` edge. The port accepts it, because the clk reset state
       reaches ``cfg_clk`` through a register set at the first clk edge of
       the reset and a two-flop synchronizer, and ends it about four
       ``cfg_clk`` cycles into the reset with ``cfg_ack`` and data 0. The
       write is lost, at every clock ratio from 2 to 50.
     - serious
     - The port reset clears a ``cfg_clk`` reset synchronizer, whose output
       is registered once more and closes acceptance from the second
       ``cfg_clk`` edge after the assertion. A request first sampled there
       or later is taken once the clk domain has left reset (7.1).
     - reset_clk run (CONTROL write raised at the first ``cfg_clk`` edge
       after the assertion, at several delays), the faults check of the
       2.4 and 2.5 configurations
   * - On the routed 2.4 layout at SS, ``rst_n`` falls early in a clk
       cycle with a lookup and a record offered and both readies high.
       The port reset closes ``lu_req_ready``, ``lu_rsp_valid`` and
       ``rt_ready`` 415 to 481 ps after the fall, too late for the far end
       of their 500 and 610 ps output budgets at the next edge, while the
       fall reaches the registers of the lookup unit and the updater
       through the clk reset synchronizer in time for that edge. The pins
       show a lookup and a record taken, and a response returned, at the
       edge at which the logic behind them is reset. The cause is that the
       logic took the synchronizer's output as its synchronous reset.
     - serious
     - Every clk register takes the clk reset from one register stage
       after the synchronizer (``u_unit_reset``), so the logic is reset
       one edge later and the pins are closed by then. A transfer still
       seen at the first edge is taken and then lost with the rest (9).
     - ``make r25-reset-edges``, whose failure case is the 2.4 layout
