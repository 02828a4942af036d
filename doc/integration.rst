.. ===========================================================================
.. integration.rst
.. Notes for placing the predictor in a core
.. ===========================================================================

=======================================
Tamalpais-ITP Integration Notes
=======================================

1 Block
=======

``itp`` is one flat hardened partition with no hardened block inside it. The
16 SRAM macros are the kit's fakeram black boxes. The figures below are from
the layout of commit 2e94520, signed off in every mode by run S2 (run record
R06).

.. table:: Outline

   ======================== ==========================
   Figure                   Value
   ======================== ==========================
   Die                      227.880 x 115.020 um
   Core                     225.720 x 112.860 um
   Starting utilization     52.00%
   Final utilization        57.23% without fill
   Signal layers            M1 to M7
   Supply pins              VDD and VSS straps on M9
   Lookup pins              north edge, M5
   Retire, redirect pins    south edge, M5
   Control, scan, BIST pins west edge, M4
   ======================== ==========================

2 M7 Tracks of the Top Level
============================

The block keeps every third M7 track free of all its shapes, power included,
for the core's fetch-to-decode and L2 buses. Counted from the block's left
die edge, the reserved track centres lie at x = 0.016 + 0.192 k um. The top
must place the block on a 0.192 um x step, and orient it R0 or MY with the
step taken from the matching edge, so that these centres fall on its own
M7 tracks. The abstract's M7 obstruction has a 0.096 um opening over each
reserved track, and ``make lef-m7-check`` holds it to that.

3 Clocks and Resets
===================

``clk`` enters at the north centre. The tree reaches the registers with the
mean latencies below (routed, all modes). The sign-off run gives a port skew
of 12.4 ps, against its limit of 30 ps.

.. table:: Clock latency at the registers

   ====== ============= =================
   Corner Mean (ps)     Range (ps)
   ====== ============= =================
   SS     268.7         187.6 to 276.7
   TT     200.4         140.7 to 207.4
   FF     163.7         115.2 to 170.6
   ====== ============= =================

``cfg_clk`` is asynchronous to ``clk``. The control-port handshake needs
``clk`` at least twice as fast as ``cfg_clk`` and ``rst_n`` asserted for at
least three ``cfg_clk`` cycles (interface specification, section 7.1).
``test_mode`` and ``mbist_mode`` are static and change only while ``rst_n``
is asserted.

4 Timing Views
==============

The port budgets of the specification count from the mean clock arrival at
the block's registers. ``make handoff`` writes a Liberty model for each mode
(func, mbist, shift) and corner (SS, TT, FF), each from a session with one
corner loaded and from an SDC without driving cells, so the fast views carry
fast clock-to-output delays. The models leave out exceptions given with
``-through`` or ``-to``, so across the clk and cfg_clk crossings they are
tighter than the block's SDC. Flat timing across a hierarchy does not apply,
because the block holds no hardened level.

5 Power
=======

The functional workload of the testbench draws 100.5 mW at the sign-off
corner, of which 92.9 mW is the macros' figure from the specification. The
block's own static IR drop is 1.13% per rail in func and 1.14% in mbist,
against the block limit of 3%, fed over its M9 pins. The largest drop sits at
the chooser macros' VDD pins, whose supply reaches M8 through the one-track
M7 straps. The drops of the levels add, so the top's grid must
hold its own drop to the block pins within what remains of the chip budget.

6 Test
======

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``clk``
with ``test_mode`` high. They hold 579 or 580 flops each, and chains of odd
length invert, because the kit's scan flop has only an inverted output.
``make handoff`` writes the chains as a STIL scan description. Four reset
synchronizer flops have an asynchronous reset and no scan twin, and stay off
the chains. Test mode bypasses them from the pins.

BIST is started by a register write in MBIST mode (interface specification,
section 10). ``make handoff`` writes the BIST description with the register
addresses and the 16 macro numbers. A run takes 2,571 cycles in the
testbench.
