.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of the predictor
.. ===========================================================================

=====================================
Tamalpais-ITP Interface Specification
=====================================

1 Function
==========

Tamalpais-ITP predicts the target of an indirect branch from a 48-bit fetch
PC. Every lookup reads a global target cache (GTC), indexed by the PC and a
40-bit speculative path history, and a local target cache (LTC), indexed by
the PC and the branch's own 16-bit history from the local history table
(LHT). A chooser of 2-bit counters picks the provider when both caches hit.
Retired branches train the four tables through an update queue, and execute
redirects restore the path history from a 32-entry checkpoint file.

The block accepts one lookup every cycle and answers it exactly six cycles
later. Training never stalls a lookup. Retire sees backpressure only when the
update queue is full.

All rules in this document refer to cycles of ``clk`` counted at the pins. A
signal "in cycle n" is sampled at the rising edge that ends cycle n.

2 Ports
=======

The ports are listed below by interface. Every clk-domain input is sampled at
the rising edge of ``clk`` and every clk-domain output is driven from a
register, or from a register and one gate.

.. table:: Ports

   ================== ===== ===== ========= ===============================================
   Port               Dir   Width Clock     Description
   ================== ===== ===== ========= ===============================================
   clk                in    1               Main clock, 900 MHz
   rst_n              in    1     async     clk-domain reset, active low
   lu_req_valid       in    1     clk       Lookup request
   lu_req_pc          in    48    clk       Fetch PC of the request
   lu_cancel          in    1     clk       Fetch follows the previous cycle's hit
   lu_req_ready       out   1     clk       Lookups are accepted
   lu_rsp_valid       out   1     clk       Response
   lu_rsp_hit         out   1     clk       A target is predicted
   lu_rsp_provider    out   1     clk       0 global, 1 local
   lu_rsp_target      out   48    clk       Predicted target
   lu_rsp_ckpt        out   5     clk       Checkpoint index of the response
   lu_rsp_meta        out   82    clk       Metadata, returned at retire
   redir_valid        in    1     clk       Execute redirect
   redir_ckpt         in    5     clk       Checkpoint of the redirecting branch
   redir_target       in    48    clk       Resolved target
   redir_fold         in    1     clk       The redirecting branch is indirect
   rt_valid           in    1     clk       Retire record
   rt_pc              in    48    clk       PC of the retired branch
   rt_target          in    48    clk       Resolved target
   rt_meta            in    82    clk       Metadata of its lookup
   rt_ready           out   1     clk       Retire records are accepted
   cfg_clk            in    1               Control-port clock, 100 MHz, asynchronous
   cfg_rst_n          in    1     async     cfg_clk-domain reset, active low
   cfg_req            in    1     cfg_clk   Request
   cfg_we             in    1     cfg_clk   Write
   cfg_addr           in    10    cfg_clk   Word address
   cfg_wdata          in    32    cfg_clk   Write data
   cfg_ack            out   1     cfg_clk   Acknowledge
   cfg_rdata          out   32    cfg_clk   Read data
   test_mode          in    1     static    Scan test mode
   scan_en            in    1     clk       Scan shift enable
   scan_in            in    16    clk       Scan chain inputs
   scan_out           out   16    clk       Scan chain outputs
   mbist_mode         in    1     static    Memory BIST mode
   mbist_done         out   1     clk       BIST run complete
   mbist_fail         out   1     clk       A macro failed BIST
   ================== ===== ===== ========= ===============================================

``test_mode`` and ``mbist_mode`` may change only while ``rst_n`` is low.
``UPDATE_QUEUE_DEPTH`` is a parameter of ``itp`` (accepted range 12 to 18,
default 18).

3 Lookup
========

3.1 Handshake and timing
------------------------

A lookup is accepted in cycle p when ``lu_req_valid`` and ``lu_req_ready``
are both high. Its response is on the pins in cycle p+6, with
``lu_rsp_valid`` high, unless a cancel or a redirect removes it (section 5).
Responses return in request order and there is at most one per cycle.

``lu_req_ready`` is low while the clk domain is in reset, from the
assertion of ``rst_n`` on (section 9), during the table clear that follows
every reset, and in MBIST mode. It is high at every other time. A request
presented while it is low is dropped.

The response outputs other than ``lu_rsp_valid`` have no meaning while
``lu_rsp_valid`` is low. On a miss, ``lu_rsp_target`` and
``lu_rsp_provider`` are 0.

3.2 Hashes
----------

The hashes below use ``pc`` for the request PC, ``g`` for the path history,
``h`` for a local history and ``^`` for exclusive OR. ``th(t)`` is the 8-bit
hash of a 48-bit target::

   th(t) = t[9:2] ^ t[17:10] ^ t[25:18] ^ t[33:26] ^ t[41:34] ^ {2'b00, t[47:42]}

.. table:: Indexes and tags

   ============== ===== ===================================================================
   Name           Bits  Value
   ============== ===== ===================================================================
   gtc_index      10    pc[11:2] ^ pc[21:12] ^ g[9:0] ^ g[19:10] ^ g[29:20] ^ g[39:30]
   gtc_tag        12    pc[33:22] ^ pc[45:34] ^ g[27:16] ^ g[39:28]
   lht_index      10    pc[11:2] ^ pc[21:12]
   lht_tag        14    pc[35:22] ^ {2'b00, pc[47:36]}
   ltc_index      10    pc[11:2] ^ pc[21:12] ^ h[9:0] ^ {4'b0000, h[15:10]}
   ltc_tag        12    pc[33:22] ^ pc[45:34] ^ {h[5:0], h[15:10]}
   chooser_index  14    pc[15:2], or pc[15:2] ^ g[13:0] when the hash select is set
   ============== ===== ===================================================================

A 10-bit index selects bank ``index[1:0]`` and row ``index[9:2]``. The
chooser index selects bank ``index[1:0]``, row ``index[8:2]`` and counter
``index[13:9]`` of that row.

3.3 Table entries
-----------------

Each table entry has the layout below. The parity bit makes the exclusive OR
of all bits of a GTC, LTC or LHT entry zero. An entry hits when it is valid,
its parity is good and its tag equals the tag of the access. A valid entry
with bad parity is a parity error and reads as a miss.

.. table:: Entry formats

   ============== ========== ====================================================
   Table          Bits       Fields
   ============== ========== ====================================================
   GTC, LTC       64         [47:0] target, [59:48] tag, [61:60] hysteresis,
                             [62] valid, [63] parity
   LHT            32         [15:0] history, [29:16] tag, [30] valid, [31] parity
   Chooser        64         32 counters, counter j in bits [2j+1:2j]
   ============== ========== ====================================================

A chooser counter prefers the local cache when its bit 1 is set, and bit 0
is its strength. The four states in order are strongly global (01), weakly
global (00), weakly local (10) and strongly local (11). A step toward local
moves one state to the right and a step toward global one to the left, and
both saturate. An all-zero row therefore holds 32 weakly global counters.

3.4 Prediction
--------------

A lookup with PC ``pc`` and path history ``g`` is answered as follows.

1. The GTC entry at ``gtc_index`` is read and compared with ``gtc_tag``.
   The result is the GTC hit.
2. The LHT entry at ``lht_index`` is read and compared with ``lht_tag``.
   ``h`` is its history on a hit and 0 otherwise.
3. The LTC entry at ``ltc_index`` (computed with that ``h``) is read and
   compared with ``ltc_tag``. The result is the LTC hit.
4. The chooser counter at ``chooser_index`` is read.
5. If both caches hit, the counter picks the provider. If one hits, it is
   the provider. If neither hits, the response is a miss. While the
   global-only bit of CONTROL is set (release 2.1, section 3.6), only the
   GTC can be the provider: the LTC hit takes no part in this step.
6. The response is a hit when a provider exists and the checkpoint file has
   fewer than 30 live entries (section 4). Otherwise it is a miss.

A table answers as a miss, and the chooser as weakly global, when the lookup
enable is off (section 8) and when an update has displaced the lookup from
that table's bank (section 6.3). A lookup made with the lookup enable off
reads no table and is never displaced. The path history ``g`` is the one in
effect in cycle p+1 for a lookup accepted in cycle p (section 4). Bits 0 and
2 of CONTROL act on a lookup accepted in cycle p as they stand in cycle p+1,
once for all of its table reads.

3.5 Metadata
------------

The metadata records what the retire update needs and cannot rebuild. Fetch
returns it unchanged on ``rt_meta``.

.. table:: Metadata fields (82 bits)

   ========== ================ ===========================================
   Bits       Field            Value
   ========== ================ ===========================================
   [9:0]      gtc_index        as used by the lookup
   [21:10]    gtc_tag          as used by the lookup
   [31:22]    ltc_index        as used by the lookup
   [43:32]    ltc_tag          as used by the lookup
   [57:44]    chooser_index    as used by the lookup
   [58]       gtc_hit          GTC hit
   [59]       ltc_hit          LTC hit
   [60]       ckpt_taken       the response was a hit and took its checkpoint
   [65:61]    ckpt             equal to lu_rsp_ckpt
   [73:66]    gtc_target_hash  th of the GTC target on a GTC hit, else 0
   [81:74]    ltc_target_hash  th of the LTC target on an LTC hit, else 0
   ========== ================ ===========================================

3.6 Global-Only Responses (Release 2.1)
---------------------------------------

Release 2.1 adds bit 3 of CONTROL, global only (section 8). It resets to 0
on ``rst_n`` and is read and written like bits 2:0. While it is 1, every
response takes the GTC as its provider:

- The response is a hit when the GTC hits and the checkpoint file has fewer
  than 30 live entries (section 4.2, unchanged). ``lu_rsp_target`` is then
  the GTC's target and ``lu_rsp_provider`` is 0 (global).
- A lookup that only the LTC hits is returned as a miss: ``lu_rsp_hit``,
  ``lu_rsp_provider`` and ``lu_rsp_target`` are 0, it takes no checkpoint,
  and it is not counted in CKPT_FULL, whatever the number of live entries.
- The metadata is unchanged: ``gtc_hit``, ``ltc_hit`` and both target hashes
  give what each cache answered, and ``ckpt_taken`` gives whether the
  response was a hit. Training (section 5.2) therefore follows the same
  rules for the same retire records, and the chooser keeps stepping from
  both caches' outcomes, so that clearing the bit finds a trained chooser.
- The counters of responses follow the response as returned: GLOBAL_HITS
  counts every hit, LOCAL_HITS counts none, and CKPT_FULL counts GTC hits
  returned as a miss with 30 or more live entries. Every table is still
  read, so PARITY_ERRORS and DISPLACED count as with the bit at 0.

With the bit at 0 a response is that of release 2.0 (the release 1.1
function).

Order against lookups in flight
   The bit is applied when a lookup's response is formed, in the cycle before
   it reaches the pins. A write of CONTROL therefore takes effect from one
   lookup on, seen at the ports as follows:

   - Every lookup accepted at a rising edge of ``clk`` after the ``cfg_clk``
     edge at which ``cfg_ack`` of the write rises uses the new value.
   - Every lookup whose response was on the pins in a ``clk`` cycle that
     ended before ``cfg_req`` of the write rose used the old value.
   - A lookup in between uses either value, and its whole response (hit,
     provider, target, checkpoint and counters) follows that one value.
     Once a response has used the new value, every later response does.

Resets
   ``rst_n`` clears the bit. ``cfg_rst_n`` does not change it: it resets only
   the ``cfg_clk`` side of the control port (section 7.2), and a write that
   it drops leaves the bit as it was. An access in the first cycle in which
   the control port accepts requests after either reset is performed
   normally (section 7.2).

Telling releases apart
   ID is the same in every release. Earlier releases read bit 3 of CONTROL
   as 0 and ignore writes to it, so software that writes the bit and reads it
   back as 1 knows that the block is release 2.1.

4 Path History and Checkpoints
==============================

4.1 History and checkpoint file
-------------------------------

The 40-bit path history folds in the target ``t`` of each hit::

   g' = {g[35:0], 4'b0000} ^ {32'h0, th(t)}

The checkpoint file has 32 entries of 40 bits with a head pointer ``h`` and
an allocation pointer ``a``. The entries from the head up to but not
including the allocation pointer are live, so (a - h) mod 32 entries are
live. The entry at the allocation pointer is the open entry, and it always
holds the current history. A hit therefore leaves the history before its
target in the entry it takes, and a folding redirect leaves the folded
history in the entry it opens. After a clk-domain reset the history is 0,
both pointers are 0 and no entry is live, so entry 0 is open and holds 0.

This section describes release 1.1. Section 4.6 lists how release 1.0
differs.

4.2 Responses
-------------

A response on the pins in cycle r carries the index of the open entry in
``lu_rsp_ckpt``. A hit takes that entry: at the end of cycle r the allocation
pointer advances by one and the target folds into the history. A lookup
accepted in cycle r or later therefore hashes with that target folded in.

When 30 or more entries are live, a lookup that would hit is returned as a
miss and takes nothing. The count uses both pointers as they stand after
every update at the end of cycle r-1. A retire record accepted in cycle r-1
moves the head only at the end of cycle r (section 4.5) and is not counted.
Hits thus never make more than 30 entries live, and the open entry and the
one after it are free for one folding redirect.

4.3 Cancel
----------

Fetch asserts ``lu_cancel`` in cycle c when it follows the hit whose response
was on the pins in cycle c-1. The block then acts in cycle c+1:

- Every lookup accepted before cycle c is cancelled. It returns no response
  from cycle c+1 on, takes no checkpoint and folds nothing. The lookup
  accepted in cycle c, together with the cancel, is kept.
- The cancel undoes only the response on the pins in cycle c, which fetch
  discards. At the end of cycle c+1 the history and the allocation pointer
  are what they would have been had that response been a miss.
- The lookup accepted in cycle c hashes with the restored history.

A cancel in a cycle whose response is not a hit restores nothing and still
cancels the older lookups. Cancels in consecutive cycles are each applied,
and the second never brings back a hit that the first undid.

4.4 Redirect
------------

A redirect in cycle r names a checkpoint ``k`` and a resolved target. It is
valid when ``k`` is live or open in cycle r+1. A valid redirect acts in
cycle r+1:

- Every lookup accepted in cycle r or earlier is cancelled. Lookups accepted
  from cycle r+1 on are kept and hash with the restored history, so the
  restore takes one cycle against the limit of three.
- Without ``redir_fold`` the history becomes entry ``k`` and the allocation
  pointer becomes ``k``. Entry ``k`` is open again and every younger entry is
  freed.
- With ``redir_fold`` the history becomes entry ``k`` folded with
  ``redir_target``, entry ``k`` keeps its contents and is live, and the
  allocation pointer becomes ``k+1``. This keeps the checkpoint of an older
  branch that also holds ``k``.

A folding redirect never changes entry ``k``. The entry after ``k`` is the
head only when ``k`` is open and 31 entries are live. Hits never reach 31
live entries, so only a fold on the open entry of a file with 30 live
entries leaves that state. A fold in that state is dropped: the history and
the allocation pointer stay as they are, entry ``k`` stays open, and the
redirect is counted in CKPT_FULL as well as in REDIRECTS. The head is judged
as it stands in cycle r+1, before any head move of that cycle, because a
redirect acts ahead of a retire (section 4.5).

A redirect that names an entry neither live nor open cancels every lookup
accepted in cycle r or earlier, restores nothing and is counted in
STALE_REDIRECTS. When a redirect and a cancel act in the same cycle, the
redirect alone takes effect, stale or not, and the cancel is still counted in
CANCELS. A stale redirect therefore also drops the restore of a cancel beside
it. A cancel in the cycle after a redirect returns to the state that the
redirect left. Redirects in consecutive cycles act in order, and the second
is judged against the state that the first left.

4.5 Retire
----------

Each accepted retire record frees checkpoints by its metadata. The new head
``n`` is ``ckpt+1`` when ``ckpt_taken`` is set and ``ckpt`` otherwise. A
record accepted in cycle a moves the head at the end of cycle a+1, and only
when (n - h) mod 32 <= (a' - h) mod 32, where ``a'`` is the allocation
pointer after any redirect or cancel acting in cycle a+1 but before a hit of
that cycle. Otherwise the head stays. With 31 live entries every value
passes. Because retire is in program order, this frees every entry of an
older branch, including entries taken by hits that a redirect later
squashed.

4.6 Release 1.0
---------------

Release 1.0 returned a hit as a miss only with 31 live entries. A folding
redirect on the open entry with 31 live entries then left entry ``k`` open
with the folded history, so an older branch that held ``k`` later restored
the folded history in place of its own. Its CKPT_FULL counted only the hits
returned as a miss. The rule of release 1.1 costs one checkpoint for hits
(30 in place of 31). The rest of this section is the same in both releases.

5 Retire and Training
=====================

5.1 Handshake
-------------

A retire record is accepted in a cycle when ``rt_valid`` and ``rt_ready`` are
both high. ``rt_ready`` is low only when the update queue holds
``UPDATE_QUEUE_DEPTH`` records, while the clk domain is in reset, during the
table clear and in MBIST mode. A record presented while ``rt_ready`` is low
is not taken and need not be held. Accepted records are applied in order.
The block sustains at least one record every two cycles while lookups arrive
every cycle, whatever banks they use.

5.2 Updates
-----------

A record with PC ``pc``, resolved target ``t`` and metadata ``m`` updates the
four tables as below, when the training enable is set. With training off the
record is accepted and only its checkpoint effect (section 4.5) applies. The
training enable is taken as each record is accepted. A record accepted with
training off does not enter the update queue.

Target caches
   The GTC entry at ``m.gtc_index`` is read and updated with tag
   ``m.gtc_tag``, and the LTC entry at ``m.ltc_index`` with ``m.ltc_tag``,
   by the same rule. On a hit with target ``t`` the hysteresis counts up,
   saturating at 3. On a hit with another target the hysteresis counts down,
   or the target is replaced by ``t`` when the hysteresis is already 0. On a
   miss where the entry is valid with good parity and a nonzero hysteresis,
   the hysteresis counts down. Any other miss writes a new entry with tag,
   target ``t``, hysteresis 0 and valid set.

Local history
   The LHT entry at ``lht_index(pc)`` is read. On a hit with ``lht_tag(pc)``
   its history becomes ``{h[13:0], 2'b00} ^ {12'h0, th(t)[3:0]}``. On a miss
   the entry is rewritten with that tag and the history
   ``{12'h0, th(t)[3:0]}``.

Chooser
   The chooser row at ``m.chooser_index`` is read. When ``m.gtc_hit`` and
   ``m.ltc_hit`` are both set, the GTC was right if ``m.gtc_target_hash``
   equals ``th(t)``, and the LTC likewise. If exactly one was right, the
   counter steps toward it. Otherwise it is unchanged.

Every record writes back all four entries, valid and parity included, even
when nothing changed.

5.3 Completion
--------------

With no lookup presented, every accepted record has been written to all four
tables within ``3 x UPDATE_QUEUE_DEPTH + 16`` cycles of its acceptance. The
status register shows when the queue and all table pipelines are idle.

6 Ordering Where Requests Meet
==============================

6.1 One entry
-------------

Updates to one entry apply in acceptance order, and each reads the result of
every older one, including back-to-back records for one branch. A lookup that
reads an entry while an update of it is in progress returns the entry as it
was before or after that update, never a mix of both. The order between the
two is free.

6.2 One bank
------------

In each table, a lookup reads one bank and the updater may read one bank and
write another in the same cycle. An update read of the row that the lookup
reads shares the lookup's data, an update read of an entry with an older
write pending takes that write's data, and a lookup of an entry with a
pending write is answered from that write's data. None of these uses the
bank. An update read of an entry whose older record is still being computed
takes that result when it is ready. A lookup otherwise wins its bank.

6.3 Displacement
----------------

An update access takes the bank from the lookup when lookups have refused it
for 8 cycles, or at once while the queue holds at least half of
``UPDATE_QUEUE_DEPTH`` records. The displaced lookup is answered by that
table as a miss (the chooser as weakly global) and is counted. It is never
stalled. With the queue below half full and no access refused for 8 cycles,
no lookup is displaced. Cycles in which the table's own older writes hold the
bank do not count toward the 8, so one update read can wait longer than 8
cycles while older writes of that table drain.

6.4 Summary
-----------

The outcomes where two requests can meet are collected below.

.. table:: Outcomes

   ====================================== ==========================================================
   Requests                               Outcome
   ====================================== ==========================================================
   Lookup and update, one entry           Old or new entry (order free), never a mix
   Lookup and update, one bank            Lookup wins, except as in 6.2 and 6.3
   Two updates, one entry                 Program order, the younger sees the older
   Redirect and a hit response            The response of cycle r acts, then the redirect restores
   Redirect and the response in r+1       That response is removed
   Redirect and cancel, same cycle        Redirect alone
   Two redirects, consecutive cycles      In order
   Cancel and the lookup beside it        The lookup is kept and uses the restored history
   Retire and redirect, same cycle        Redirect first, then the head moves if still in range
   Hit with 30 or more live entries       Returned as a miss, counted in CKPT_FULL
   Fold on the open entry, 31 live        Fold dropped, entry k stays open, counted in CKPT_FULL
   Lookup during reset, clear or MBIST    Dropped (ready low)
   Control request during either reset    Not accepted
   ====================================== ==========================================================

7 Control Port
==============

7.1 Handshake
-------------

The control port is a four-phase request and acknowledge handshake on
``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``, holds them until ``cfg_ack`` rises, then lowers ``cfg_req``
and waits for ``cfg_ack`` to fall before the next request. ``cfg_rdata`` is
valid while ``cfg_ack`` is high after a read.

The block registers the request, address and write data in ``cfg_clk`` flops
when it accepts the request. The registered request crosses into ``clk``
through a two-flop synchronizer, and the clk side performs the access once.
Its acknowledge returns through a two-flop synchronizer, which loads the read
data into a ``cfg_clk`` register and raises ``cfg_ack``. ``cfg_ack`` falls
after ``cfg_req`` has fallen and the clk side has lowered its acknowledge. An
access takes about 8 ``cfg_clk`` cycles.

A request is accepted only while neither domain is in reset and the previous
handshake has fully ended. The assertion of ``rst_n`` closes the port from
the second rising edge of ``cfg_clk`` after it. A request that the port
first samples at that edge or later is accepted once the clk domain has left
reset, and is then performed. One accepted at the first edge is completed
with ``cfg_ack`` and read data 0. After a clk-domain reset the clk side takes
no request until it has seen the registered request low, so a request from
before the reset is never performed after it.

The handshake needs ``clk`` to run at least twice as fast as ``cfg_clk``
(it runs nine times as fast), ``rst_n`` to stay asserted for at least three
``cfg_clk`` cycles and ``cfg_rst_n`` for at least one ``cfg_clk`` cycle.
``cfg_clk`` may be stopped while ``cfg_req`` and ``cfg_ack`` are low.

7.2 Resets
----------

Each side's handshake state is reset only by its own reset.

.. table:: Control port under reset

   =================================== ===========================================================
   Event                               Outcome
   =================================== ===========================================================
   rst_n asserted, no request          No request is accepted until the clk domain leaves reset
   rst_n asserted, request outstanding cfg_ack rises with cfg_rdata 0 or the register's value. A
                                       write is performed at most once, and only before the
                                       reset, which then clears it
   rst_n asserted while cfg_ack high   The handshake ends normally when the master lowers cfg_req
   cfg_rst_n asserted, any step        cfg_ack and cfg_rdata go to 0 at the next cfg_clk edge and
                                       the registered request falls. A write that had crossed is performed exactly once,
                                       and one that had not is dropped
   First request after either reset    Completes normally once both domains are out of reset
   =================================== ===========================================================

8 Registers
===========

The register map is below. Addresses are word addresses. Unlisted addresses
and unlisted bits read 0 and ignore writes, and BIST_CONTROL reads 0. Reads
return the clk-domain value when the clk side
performs the access. Event counters are 32 bits, wrap, reset to 0, and are
cleared by a write of any value.

.. table:: Register map

   ======= ================= ====== ================================================================
   Address Name              Access Fields
   ======= ================= ====== ================================================================
   0x000   ID                RO     0x49545001
   0x001   CONTROL           RW     [0] lookup enable (reset 1), [1] training enable (reset 1),
                                    [2] chooser hash select (reset 0),
                                    [3] global only (reset 0, release 2.1, section 3.6)
   0x002   STATUS            RO     [0] clear busy, [1] queue full, [2] updater idle,
                                    also 1 during the clear and in MBIST mode,
                                    [3] mbist_mode, [12:8] checkpoint head,
                                    [20:16] checkpoint allocation pointer
   0x003   QUEUE_DEPTH       RO     UPDATE_QUEUE_DEPTH
   0x004   BIST_CONTROL      WO     [0] start, write 1 in MBIST mode while not busy
   0x005   BIST_STATUS       RO     [0] busy, [1] done, [2] fail, [31:16] fail of macro 0 to 15
   0x006   BIST_CYCLES       RO     cycles from the start write to done of the last run
   0x010+n BIST_RESULT_n     RO     [8] fail, [7:0] first failing row, n = 0 to 15
   0x020   LOOKUPS           RC     lookups accepted
   0x021   GLOBAL_HITS       RC     responses with hit and provider global
   0x022   LOCAL_HITS        RC     responses with hit and provider local
   0x023   UPDATES           RC     retire records accepted
   0x024   QUEUE_FULL        RC     cycles in which the queue was full
   0x025   PARITY_ERRORS     RC     responses with a parity error in any table read
   0x026   REDIRECTS         RC     valid redirects
   0x027   STALE_REDIRECTS   RC     redirects to an entry neither live nor open
   0x028   DISPLACED         RC     responses that any table answered as displaced
   0x029   CKPT_FULL         RC     hits returned as a miss with 30 or more live entries, and
                                    folding redirects whose fold was dropped (section 4.4)
   0x02A   CANCELS           RC     cancels accepted
   ======= ================= ====== ================================================================

Macro n of the BIST registers is GTC bank n for n = 0 to 3, LTC bank n-4 for
4 to 7, LHT bank n-8 for 8 to 11 and chooser bank n-12 for 12 to 15. Counters
of responses count only responses on the pins with ``lu_rsp_valid`` high,
including one that fetch then discards with a cancel. A dropped fold counts
in the cycle that its redirect acts, which has no valid response, so
CKPT_FULL steps by at most one in a cycle.
Cancels and redirects count only while ``lu_req_ready`` is high.

9 Resets and Table Clear
========================

``rst_n`` is asserted asynchronously and released through a synchronizer in
the clk domain. While it is asserted, and until the clear ends, every
lookup, retire record, cancel and redirect is refused. Its assertion takes
``lu_req_ready``, ``rt_ready`` and ``lu_rsp_valid`` low, and ``mbist_done``
and ``mbist_fail`` to 0, without waiting for a ``clk`` edge. The logic
behind them takes the reset at the second ``clk`` edge after the fall, or
at the third for a fall late in a cycle. The outputs are low at the far
end of their output budgets by the edge at which that logic is reset, so
no transfer completes and no response returns at that edge. A lookup or
retire record that the pins still show at an earlier edge is taken and
then lost with the rest. The time within which the outputs fall is a
figure of each layout (integration notes, section 6). In release 2.4 the
logic takes the reset one edge earlier, at which the pins can still show
a transfer, and releases 1.0 to 2.3 keep the outputs until that edge. The
reset
empties the lookup pipeline (no response returns for a lookup in flight),
the update queue (accepted records are lost), the history and the
checkpoint file, and resets the registers and counters. After every release in functional mode a
clear engine writes zeros to every row of every bank in parallel. The clear
takes 256 cycles, and ``lu_req_ready`` and ``rt_ready`` rise no later than
270 cycles after ``rst_n`` rises. A lookup or record presented in the first
cycle of ready high is accepted and handled normally.

``cfg_rst_n`` resets only the ``cfg_clk`` side of the control port (section
7.2). The predictor keeps running through it.

10 Memory BIST
==============

BIST runs only with ``mbist_mode`` high, which blocks lookups, retire records,
cancels and redirects, and skips the table clear. A write of 1 to BIST_CONTROL starts a run on all 16
macros at once, clears the results and sets busy. The run is March C- with
solid backgrounds (all zeros and all ones) over rows 0 to 255, ascending for
the first three elements and descending for the next two::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

The chooser macros have 128 rows and skip rows 128 to 255. Each read compares
the whole word. A mismatch sets that macro's fail flag and, on its first
mismatch, records the row. A run takes at most 2,600 cycles against the
limit of 8,000. At the end busy falls and done rises. ``mbist_done`` follows
done and ``mbist_fail`` is the OR of the fail flags. Both stay until the next
start or reset, and are 0 in functional mode. Leaving MBIST mode needs a
reset, which clears the tables again.

11 Test Mode
============

With ``test_mode`` high, the reset synchronizers and the clk reset stage
are bypassed from the pins, and the outputs of section 9 follow their
registers, so ``rst_n`` takes them low only at a ``clk`` edge. The ``cfg_clk`` flops are clocked from ``clk``
through a test clock mux, so all 16 scan chains run on ``clk``. ``scan_en``
shifts the chains and enables every clock gate. ``scan_in[i]`` feeds chain i
and ``scan_out[i]`` ends it. The chain lengths and inversions are given with
the layout's scan description. ``scan_out`` has no meaning outside test
mode.
