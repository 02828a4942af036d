.. ===========================================================================
.. integration.rst
.. Notes for placing the predictor in a core
.. ===========================================================================

=======================================
Tamalpais-ITP Integration Notes
=======================================

1 Block
=======

``itp`` is one flat hardened partition with no hardened block inside it.
Release 1.0 is the layout of commit f89d51d, signed off in every mode by
run R07 on a clean checkout and by the release run R08. Release 1.1 is that
layout with a functional ECO of the checkpoint rule (section 11, run R09).
The 16 SRAM macros are the kit's fakeram black boxes, whose views are
typical only. Every figure below is from R07, and so holds for release 1.0,
unless another run is named.

.. table:: Outline

   ======================== ==========================
   Figure                   Value
   ======================== ==========================
   Die                      227.880 x 115.020 um
   Core                     225.720 x 112.860 um
   Starting utilization     52.00%
   Final utilization        57.23% without fill
   Cells after layout       32,877 and 16 macros
   Signal layers            M1 to M7
   Supply pins              VDD and VSS straps on M9
   ======================== ==========================

2 Pins
======

The pins are placed by interface, as below. Every pin of a group lies on
its edge and layer in the routed layout (``make floorplan-check``).

.. table:: Pins by edge

   ======================= ====== ===== =====
   Group                   Edge   Layer Pins
   ======================= ====== ===== =====
   clk, rst_n              north  M5    2
   Lookup                  north  M5    189
   Retire and redirect     south  M5    235
   Control, scan and BIST  west   M4    116
   VDD, VSS                top    M9    22 and 23 strap pins
   ======================= ====== ===== =====

3 M7 Tracks of the Top Level
============================

The block keeps every third M7 track free of all its shapes, power included,
for the core's fetch-to-decode and L2 buses. Counted from the block's left
die edge, the reserved track centres lie at x = 0.016 + 0.192 k um, 1,187
tracks across the die. The top must place the block on a 0.192 um x step,
and orient it R0 or MY with the step taken from the matching edge, so that
these centres fall on its own M7 tracks. The abstract's M7 obstruction has
a 0.096 um opening over each reserved track. ``make lef-m7-check`` holds
the abstract to that, and ``make route-check`` found none of the 17,735
routed M7 shapes on a reserved track.

4 Power
=======

The supply enters on the M9 straps, which run at a 10 um pitch and are the
block's VDD and VSS pins. The grid continues on M8, on M7 in the block's
own two tracks of three, on M6 and M5 over cells and macros, and on the M1
and M2 rails.

The table below gives the power and static drop of the sign-off runs at SS,
with every M9 pin shape taken as an ideal supply.

.. table:: Power and static IR drop

   ================ ============ ============ ========================
   Workload         Power        Macros       Static drop per rail
   ================ ============ ============ ========================
   func (workload)  100.6 mW     92.9 mW      1.13% (7.15 mV)
   mbist (March C-) 99.1 mW      92.9 mW      1.14% (7.16 mV)
   ================ ============ ============ ========================

The block uses 1.14% of the 3% static drop budget. The drops of the levels
add, so the top's grid must hold its own drop to the block's M9 pins within
the remaining 1.86%. The macros' power is the figure given to the sign-off
run per macro, since their views carry none, so these figures are
estimates.

5 Clocks
========

``clk`` enters at the north centre. ``cfg_clk`` enters on the west edge
with the control port, and is replaced by ``clk`` through a test clock mux
in test mode. The table
below gives the mean clock arrival at the registers from the sign-off run,
in every mode.

.. table:: Clock latency at the registers

   ====== ============== ==================
   Corner clk mean (ps)  cfg_clk mean (ps)
   ====== ============== ==================
   SS     255.3          149.1
   TT     188.6          111.2
   FF     153.4          90.0
   ====== ============== ==================

The port budgets count from the mean arrival of ``clk``, so the top must
launch and capture the block's port signals against that latency. The port
registers sit within 30.1 ps of the mean, against the sign-off limit of
55 ps. The SRAM clock pins hang on the register tree through buffers of
their own, and lead the registers that drive their inputs by 26.4 to
42.2 ps at FF, so that most of the macros' input hold is met by the lead.

``cfg_clk`` is asynchronous to ``clk``. The control-port handshake needs
``clk`` at least twice as fast as ``cfg_clk`` (interface specification,
section 7.1). Every path between the clocks is bounded to 1,111 ps by the
block's constraints.

6 Resets
========

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. ``rst_n`` must stay asserted
for at least three ``cfg_clk`` cycles and ``cfg_rst_n`` for at least one
``cfg_clk`` cycle. Each reset can be applied alone and in mid-traffic, as
the reset_clk and reset_cfg runs of the testbench do.

The assertion of ``rst_n`` takes ``lu_req_ready``, ``rt_ready`` and
``lu_rsp_valid`` low, and ``mbist_done`` and ``mbist_fail`` to 0, without
waiting for a ``clk`` edge. A second synchronizer of ``rst_n``, the port
reset, gates these five outputs after their registers. On the 2.5 layout
the five outputs are low at the pins within 666 ps of the fall of
``rst_n`` at its pin at SS and within 331 ps at FF (run record R23). The
logic behind them takes the clk reset one register stage after the clk
reset synchronizer, at the second ``clk`` edge after the fall or the third
for a fall late in a cycle, by which the five outputs are low at the far
end of their output budgets. A lookup or retire record that the pins still
show at the next ``clk`` edge is taken and then lost with the rest of the
pipeline and the update queue, and a response still shown there is
returned. In test mode the port reset is held released. The control port
takes no request that it first samples at the second ``cfg_clk`` edge after
the assertion or later. The master holds such a request, and it is
performed once the clk domain has left reset. Releases 1.0 to 2.3 keep the
five outputs until the next ``clk`` edge and take a control request for two
to three ``cfg_clk`` cycles after the assertion, and release 2.4 resets the
logic behind the five outputs at an edge at which the pins can still show a
transfer (sections 17 and 18).

After ``rst_n`` rises in functional mode a clear engine writes zeros to
every table row for 256 cycles. ``lu_req_ready`` and ``rt_ready`` stay low
until it ends and rise no later than 270 cycles after the release (260 in
the four-state reset run). A lookup or retire record presented in the first
cycle of ready high is accepted and handled normally. The control port
takes no request while either domain is in reset, and the first request
after either reset completes normally once both are out of reset. A reset
of ``cfg_clk`` alone leaves the predictor running (interface
specification, sections 7.2 and 9).

``test_mode`` and ``mbist_mode`` are static and change only while
``rst_n`` is asserted. Leaving MBIST mode needs a reset, which clears the
tables again.

7 Scan
======

With ``test_mode`` high the reset synchronizers are bypassed from the pins,
the ``cfg_clk`` flops run on ``clk``, and all 16 chains shift on ``clk``
while ``scan_en`` is high. ``scan_en`` also enables every clock gate.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The table below gives
the chains. The kit's scan flop has only an inverted output, so a chain of
odd length inverts.

.. table:: Scan chains

   ============================== ======= ==========
   Chains                         Flops   Output
   ============================== ======= ==========
   0, 1, 3, 5, 7, 8, 10, 12, 14   579     inverted
   2, 4, 6, 9, 11, 13, 15         580     true
   ============================== ======= ==========

The chains hold 9,271 flops. The four reset synchronizer flops have an
asynchronous reset and no scan twin, and stay off the chains. The scan
shift simulation on the routed netlist passes 644 bits through every chain.
``make handoff`` writes the chains as a STIL scan description
(``itp_scan.stil``). ``scan_out`` has no meaning outside test mode.

8 Memory BIST
=============

BIST runs with ``mbist_mode`` high, which blocks lookups, retire records,
cancels and redirects. A write of 1 to BIST_CONTROL starts March C- on all
16 macros at once. The run takes 2,564 cycles of ``clk`` from the start
write to done, as BIST_CYCLES reads. ``mbist_done`` rises at its end and ``mbist_fail`` is the OR of the 16 fail flags. Each
macro's fail flag and first failing row are read from BIST_RESULT_n
(0x010 + n) through the control port, and BIST_STATUS holds all 16 flags
(interface specification, sections 8 and 10). The mbist and mbist_fault
runs pass on the RTL and on the synthesized and routed netlists. The
mbist_fault run plants a stuck bit in every macro at its own row and reads
each macro's result through the port. ``make handoff`` writes the BIST
description (``itp_bist.txt``) with the register addresses, the macro
numbers and the run length.

9 Timing Views
==============

``make handoff`` writes the views below into ``build/handoff``, each from
the routed layout.

.. table:: Hand-off views

   ========================= ==================================================
   View                      Files
   ========================= ==================================================
   Layout                    itp.gds, itp.def
   Netlist                   itp.v
   Abstract                  itp.lef, with the reserved M7 tracks open
   Liberty                   itp_MODE_CORNER.lib for func, mbist and shift at
                             SS, TT and FF
   Parasitics                itp_SS.spef, itp_TT.spef, itp_FF.spef
   Constraints               itp_func.sdc, itp_mbist.sdc, itp_shift.sdc
   Test                      itp_scan.stil, itp_bist.txt
   Read-back                 readback.txt
   ========================= ==================================================

Each Liberty view comes from a session with only its corner loaded and from
the mode's constraints without driving cells, so the fast views carry fast
clock-to-output delays. No port path of any mode reaches an SRAM pin, so no
arc rests on the macros' typical-only views, and each view's library
comment says so. The views leave out exceptions given with ``-through`` or
``-to``, so across the clk and cfg_clk crossings they are tighter than the
block's constraints. The platform has one set of extraction rules, so the
three parasitics files hold the same extraction.

``make handoff`` also reads the abstract and every Liberty view back in a
top session with the block as a macro, compares their pins and times every
synchronous port (``readback.txt``). Flat timing across a hierarchy does not
apply, because the block holds no hardened level.

10 Known Limitations
====================

- Release 1.0 only: a folding redirect to the open checkpoint entry with 31
  entries live leaves that entry open, so an older branch that holds it
  restores the folded history (interface specification, section 4.6).
  Release 1.1 removes this.
- With retire offering a record every cycle, the update queue stays at
  least half full and many lookups are displaced. The specification allows
  it, at a cost in accuracy.
- The port register offset (30.1 ps) and the lead of four SRAM clock pins
  (26.4 to 29.0 ps) miss the plan's 25 ps and 30 ps. The sign-off limits,
  the port budgets and hold are met.
- The sign-off DRC ran on three draws of 56 of the die's 276 windows
  (R08, and again in R11 on each release), which together check 112
  windows and leave 164 unchecked, most in the west and east macro fields
  (R11, section 4). The macros are black boxes
  with typical-only views, so their layout, power and timing are not
  checked beyond their pins.

11 Release 1.1
==============

Release 1.1 changes the checkpoint rule of the history unit (interface
specification, section 4). A hit is returned as a miss from 30 live
checkpoint entries, one entry earlier than in 1.0, so fetch sees at most 30
hits in flight that hold checkpoints. A folding redirect then always keeps
the entry it names, and a second fold on the open entry of a full file is
dropped and counted in CKPT_FULL. Fetch needs no change: the ports, their
timing budgets and every other rule are those of 1.0.

The change was made as an ECO on the routed 1.0 database. The placement of
every 1.0 cell that the patch keeps, the clock tree, the pins and the
outline are unchanged, and M8 and M9 are untouched, so the supply
connection of section 4 holds as it is. The hand-off views of 1.1 are built
beside those of 1.0 in ``build/handoff-1.1`` by ``make handoff``, and the
1.1 abstract is checked to have the pins, pin shapes and outline of the 1.0
abstract. A top level that placed 1.0 can therefore take 1.1 by exchanging
the GDS, netlist, DEF, parasitics and timing views, with no change of its
floorplan or grid.

12 Release 1.2
==============

Release 1.2 is the 1.0 GHz grade of release 1.1: clk runs at 1.000 ns in
func and in mbist, where the BIST runs at speed on clk. Shift keeps its
10 ns clock and cfg_clk its 100 MHz. The function, the ports, the pin
places and every port budget in ns are those of 1.1, so each port path
keeps the same time outside the block and the block's share of it is
111 ps shorter. The SDCs of 1.2 are ``constraints/itp12_func.sdc``,
``itp12_mbist.sdc`` and ``itp12_shift.sdc``; the bounds of the control port
crossings, the scan hops and the reset wires are one clk period, 1.000 ns.
The BIST run length of section 8 is unchanged.

The grade was made as a timing ECO on the routed 1.1 database: cells
changed threshold voltage in place, were sized and buffered, and the clock
tree, the pins, the outline, the supply grid on M8 and M9 and the place of
every other cell are those of 1.1 (run record R10 lists the cells that
moved). The views of 1.2 are built by ``make handoff`` in
``build/handoff-1.2``, with Liberty written from the 1.000 ns constraints,
and the 1.2 abstract is checked to have the pins, pin shapes and outline of
the 1.0 abstract. A top level that placed 1.0 or 1.1 can take 1.2 by
exchanging the GDS, netlist, DEF, parasitics and timing views.

The static IR drop is signed off with the specification's macro powers,
which are its 900 MHz figures. At 1.0 GHz the drop is bounded by the
sign-off figure times 1000/900, on the assumption that every current grows
with frequency; this bound is an estimate, not a run (R10).

Release 1.2 was signed off in R10 and again, with the release bars, in R11
(``SIGNOFF PASS itp-1.2``). Its setup slack at SS is +8.3 ps at 1.000 ns,
on a retire input, after the sign-off uncertainty and derates. The retire
inputs must arrive within their budget of 610 ps: the block has 8.3 ps to
spare behind it. In R11 the equivalence job proved the routed 1.2 netlist
equal to the 1.1 RTL with the scan enable and test mode held at 0.

13 Release 2.0
==============

Release 2.0 is the release 1.1 function in a new layout for a square slot,
with ``clk`` at 1.000 ns in func and mbist. Shift keeps its 10 ns clock and
``cfg_clk`` its 100 MHz. The ports, the pin edges and every port budget in
ns are those of 1.2, and the SDCs are the 1.2 files
(``constraints/itp12_func.sdc``, ``itp12_mbist.sdc``, ``itp12_shift.sdc``).
The layout was built and signed off afresh (run records R12 to R14); it
shares no placement with 1.x. Release 2.0 was signed off in R14 and again
on a clean checkout, and passed the release bars (``SIGNOFF PASS
itp-2.0``), with setup +40.4 ps at SS and hold +8.5 ps at FF at 1.000 ns.
Its retire inputs keep 40.4 ps behind their 610 ps budget, against 8.3 ps
in 1.2. What differs from 1.x is below.

.. table:: Release 2.0 against 1.x

   ======================== ============================ ============================
   Figure                   1.x                          2.0
   ======================== ============================ ============================
   Die                      227.880 x 115.020 um         150.660 x 150.660 um
   Core                     225.720 x 112.860 um         148.500 x 148.500 um
   Starting utilization     52.00%                       60.22%
   Final utilization        57.23% (1.0) without fill    65.69% without fill
   Cells after layout       32,877 (1.0), 33,308 (1.2)   33,034, of them 315 spare
   clk                      1.111 ns (1.0, 1.1),         1.000 ns
                            1.000 ns (1.2)
   Macro power for IR       4.0 and 2.5 mW (900 MHz)     4.45 and 2.78 mW (1.0 GHz)
   ======================== ============================ ============================

13.1 Pins
---------

The pins keep their edges and layers, but their spans follow the square.
The lookup pins lie on the north edge from x 52.1 to 146.0 um and the
retire and redirect pins on the south edge over the same span, since the
west field's macros reach the north edge of the core. ``clk`` enters at
the north centre (x 75.23 um) and ``rst_n`` beside it. The control, scan
and BIST pins lie on the west edge from y 1.1 to 18.3 um, below the west
macro field. The reserved M7 tracks keep their rule: every third track
from the block's left die edge, at x = 0.016 + 0.192 k um, shown as
openings in the abstract's M7 obstruction.

13.2 Clocks and power
---------------------

The mean arrival of ``clk`` at the registers is 260.3 ps at SS, 188.7 ps at
TT and 150.2 ps at FF (clock figures check on the sign-off inputs of R14),
and the port budgets count from it. The lookup, retire and redirect port
registers sit within 10.7 ps of that mean at every corner (the sign-off
clocks check, which also counts the registers behind the port clock gates,
reads 14.0 ps at SS). The SRAM clock pins lead their launching registers by
36.8 to 43.9 ps at FF and 37.1 to 55.6 ps at SS.

The static drop is a run at 1.0 GHz, with the specification's macro powers
scaled by 1000/900 and rounded up (4.45 mW per 256x64 macro and 2.78 mW per
256x32 or 128x64, every macro active). The macros' power is still the figure
given to the sign-off run, since their views carry none, so the drop and
power remain estimates.

13.3 Spare cells
----------------

The block holds 35 groups of spare cells, fixed before global placement:
24 on a 22 um grid over the standard-cell area and 11 on the centre lines
of the collar channels. Each group has a NAND2x1, a NOR2x1, two INVx1, a
BUFx2, an AO21x1, an AO22x1 (a two-input mux with one of the inverters)
and an SDFHx1, with every input on the group's own TIELOx1 and every output
open. Cells are named ``spare_<n>_<cell>``. The spare flop's clock pin is
tied low and it is on no scan chain. ``make handoff`` writes the list of
groups with their places and cells to ``build/handoff-2.0/itp_spare_cells.txt``.
A metal-only change takes a group's cells off its tie net and wires them.

13.4 Views
----------

``make handoff`` builds the 2.0 views in ``build/handoff-2.0``: GDS,
netlist, DEF, the LEF abstract with the square outline and the M7
openings, Liberty per mode and corner from sessions with one corner loaded
each and from the 1.000 ns constraints, SPEF, SDC, the scan and BIST
descriptions and the spare-cell list. Each Liberty view is read back with
the abstract in a top session of its own. A top level built for 1.x must
be floorplanned again for 2.0: the outline, the pin places and the supply
pins all differ.

14 Release 2.1
==============

Release 2.1 adds bit 3 of CONTROL, global only (interface specification,
section 3.6), to release 2.0 as a metal-only change of the 2.0 layout. Every
cell keeps its master, place and orientation, fill included, and the masks
below M1 and the V7, M8, V8 and M9 masks are those of 2.0. The outline,
pins, supply pins, abstract, port budgets, SDC clocks and the 2.0 figures
of section 13 stand. The function with the bit at 0 is that of 2.0, and
``cfg_wdata[3]`` is now read. What differs from 2.0 is below.

.. table:: Release 2.1 against 2.0

   ============================ ====================================================
   Item                         2.1
   ============================ ====================================================
   Function                     CONTROL bit 3 (reset 0): the GTC alone provides
   Cells                        none added, removed, resized or moved
   Spare cells used             11 of 280, in groups 2, 9 and 16; 269 remain
   Nets routed again            30, of them 11 new (sign-off ``nets_rerouted``)
   Masks that differ            M1 (via landings), V1 to V6 and M2 to M7
   Clock tree                   two spare flops join two leaves; no tree cell changes
   Scan chains 3 and 7          580 flops each, now non-inverting
   Constraints                  ``constraints/itp21_func.sdc``, ``itp21_mbist.sdc``
                                and ``itp21_shift.sdc``
   ============================ ====================================================

14.1 Registers and scan
-----------------------

The two new registers are spare flops and keep their spare names in the
netlist and in every view: ``spare_2_SDFHx1`` holds write data bit 3 in
the ``cfg_clk`` domain and ``spare_9_SDFHx1`` holds CONTROL bit 3. The 2.1
crossing bounds add ``spare_2_SDFHx1`` to the control port's request
registers, which is the only difference of the 2.1 SDCs from those of 2.0.
A top level that names the control port's registers in its own constraints
must add it too.

``spare_2_SDFHx1`` follows ``u_cfg_port.wdata_q[2]`` in chain 3 and
``spare_9_SDFHx1`` follows ``u_regs.control_q[0]`` in chain 7, so those two
chains hold 580 flops and no longer invert. The STIL description of the
hand-off (``build/handoff-2.1/itp_scan.stil``) gives the new order. Test
patterns made for 2.0 must be made again for 2.1.

14.2 Views
----------

``make handoff`` builds the 2.1 views in ``build/handoff-2.1``: GDS,
netlist, DEF, the LEF abstract (compared pin by pin and equal to that of
2.0), Liberty per mode and corner from the 2.1 constraints at 1.000 ns,
SPEF, SDC, the scan and BIST descriptions, and the spare-cell list
(``itp_spare_cells.txt``), which marks each used spare with what it now
does. A top level built for 2.0 takes 2.1 with no change of floorplan or
supply; only its timing views, netlist, GDS and test patterns are new.

15 Release 2.2
==============

Release 2.2 is the 2.1 function with the clock of each SRAM macro gated by
the macro's own chip enable (plan, section 12), laid out again in the 2.0
slot by the 2.0 flow. The ports, their function and budgets, the outline,
supply pins, pin edges, layers and spans, the port-register and SRAM-lead
figures of section 13 and the constraints of 2.0 stand. The pin positions
do not: the pin stage placed the 2.2 pins afresh from the 2.2 netlist, and
491 of the 544 pins lie elsewhere along their edge than in 2.0 and 2.1
(run record R18). What differs from 2.1 is below, with the figures of run
record R17.

.. table:: Release 2.2 against 2.1

   ============================ ====================================================
   Item                         2.2
   ============================ ====================================================
   Function                     that of 2.1, at the ports in every mode
   Layout                       new, in the 2.0 slot (die, core, macro fields, pin
                                spans, grid, M7 reservation and spare-cell groups)
   Pin positions                491 of 544 moved along their edges
   Power, functional workload   83.06 mW at SS and 1.000 ns (2.1: 111.69 mW)
   Power, BIST workload         88.74 mW (2.1: 109.93 mW)
   Static drop                  0.81% in func and mbist (2.1: 1.22%)
   Macro clock                  one clock gate per macro beside its clock pin
   Registers                    the 2.1 set; the gates are no registers
   Scan chains                  16, stitched anew; the order differs from 2.1
   Constraints                  ``constraints/itp12_func.sdc``, ``itp12_mbist.sdc``
                                and ``itp12_shift.sdc``, as for 2.0
   ============================ ====================================================

15.1 Macro clock gates
----------------------

Each macro's clock pin is driven by ``u_<table>.u_bank<n>.u_macro_gate.u_icg``,
a kit clock gate whose enable is the macro's ``ce_in`` net, so the macro is
clocked only in the cycles in which it is accessed. The gate's cell (one of
``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and ``ICGx8DC``, in LVT or SLVT) is
chosen by the clock tree stage for the macro's lead. The gates add no
exception to the constraints: the enable is timed at the gate by its
Liberty setup and hold, and the macro's inputs keep their SRAM lead of 30 to
60 ps, now measured at the macro pin behind the gate. A top level that
checks clock gating on the block's netlist will find 16 more integrated
gates than in 2.1.

15.2 Test modes
---------------

The gates' test enable is ``scan_en``, so every macro is clocked in every
shift cycle, as in 2.1, and the macros' contents are not kept across a scan
test. In capture and in BIST the gate follows the chip enable, which gives
the macro exactly its 2.1 behaviour, since an edge with ``ce_in`` low does
nothing that a register takes. During a functional reset the clear engine
holds every chip enable high, so every gate is open and row 0 of each macro
is written, as in 2.1. Scan keeps 16 chains within 5%, and the observation
registers of each collar still take the chip enable with the other macro
inputs. The chains are stitched by location on the new placement, so test
patterns made for 2.1 must be made again for 2.2, from the STIL
description of the hand-off.

15.3 Views
----------

``make handoff`` builds the 2.2 views in ``build/handoff-2.2``: GDS, netlist,
DEF, the LEF abstract (compared pin by pin with that of 2.0), Liberty per
mode and corner from the 2.2 constraints at 1.000 ns, SPEF, SDC, the scan and
BIST descriptions and the spare-cell list. Compared pin for pin with that
of 2.0, the abstract keeps the outline and the 544 pins with their layers
and edges, but 491 pins have moved, so a top level built for 2.1 keeps its
floorplan and supply but must route to the new pin positions. Its timing
views, netlist, GDS, test patterns and power figures are new, and its IR
case can use the lower macro currents.

The stitching made the ``cfg_clk`` flop ``u_cfg_port.u_ack_sync.stable_q``
the head of chain 4. In func and mbist its scan input from ``scan_in[4]``
is bounded as a crossing into ``cfg_clk`` (one clk period, without the
capture latency), which sign-off meets with 18.0 ps. In the Liberty views
of those modes the arc at ``scan_in[4]`` reads -105.1 ps at SS in the
read-back top session, where the input is timed against clk with the
port budget. The path is unused outside shift, and in the shift views it
meets with the rest. A top level should not take that arc in func or
mbist as a path to close.

16 Release 2.3
==============

Release 2.3 is the release for the 2.0 and 2.1 slot with the power of 2.2.
It is the 2.2 RTL and netlist, unchanged, laid out again with every signal
pin at the name, edge, layer, shape and position that it has in the routed
2.0 layout (plan, section 13). The outline, supply pins, abstract, port
budgets, SDC clocks and the figures of section 13 stand, so a top level
built for 2.0 or 2.1 takes 2.3 without a change of floorplan, routing to
the pins or supply. The function, the macro clock gates and the power
figures are those of 2.2 (section 15). What differs from 2.2 is below,
with the figures of run record R19.

.. table:: Release 2.3 against 2.2

   ============================ ====================================================
   Item                         2.3
   ============================ ====================================================
   Function                     that of 2.2, at the ports in every mode
   Layout                       new, in the 2.0 slot, from the same netlist
   Pin positions                those of 2.0 and 2.1, all 542 signal pins
   Scan chains                  16, stitched anew, and no chain starts or ends on
                                a ``cfg_clk`` flop
   Constraints                  ``constraints/itp12_func.sdc``, ``itp12_mbist.sdc``
                                and ``itp12_shift.sdc``, as for 2.0 and 2.2
   ============================ ====================================================

16.1 Pins and views
-------------------

``make handoff`` builds the 2.3 views in ``build/handoff-2.3``: GDS,
netlist, DEF, the LEF abstract, Liberty per mode and corner from the 2.2
constraints at 1.000 ns, SPEF, SDC, the scan and BIST descriptions and the
spare-cell list. The abstract is compared pin for pin with that of 2.0 and
must be equal. Each Liberty view is read back in a top session at the
1.000 ns clock with every arc met, and also with the 2.1 abstract, as a
top level built for 2.1 reads it. Every arc of a 2.3 view relates to its
pin's clock: ``cfg_clk`` for the control port's pins in func and mbist, and
clk for every other pin, the scan pins included.

Against 2.1 the top level must take the new timing views, netlist, GDS,
test patterns and power figures, and its IR case can use the lower macro
currents of 2.2. A top level that names the control port's registers in
its own constraints names ``u_cfg_port.wdata_q[3]`` for write data bit 3
instead of the 2.1 spare flop ``spare_2_SDFHx1``. All 280 spare cells of
2.3 are unused.

16.2 Scan
---------

The chains are stitched by location on the new placement, as for 2.2, and
the first and last flop of each chain is a clk flop, so every scan pin is
timed on clk like any other clk port. Test patterns made for 2.1 or 2.2
must be made again for 2.3, from the STIL description of the hand-off.

17 Release 2.4
==============

Release 2.4 is release 2.3 with the ports closed by the assertion of
``rst_n`` (section 6). It keeps the slot, the outline, the supply pins, the
abstract and all 542 signal pins of 2.0, 2.1 and 2.3, and the port budgets,
SDC clocks and figures of section 13, so a top level built for that slot
takes 2.4 without a change of floorplan, routing to the pins or supply.
What differs from 2.3 is below, with the figures of run record R22.

.. table:: Release 2.4 against 2.3

   ============================ ====================================================
   Item                         2.4
   ============================ ====================================================
   Reset at the ports           ``lu_req_ready``, ``rt_ready`` and ``lu_rsp_valid``
                                low, and ``mbist_done`` and ``mbist_fail`` 0, from
                                the assertion of ``rst_n``
   Control port in a clk reset  no request taken that is first sampled at the
                                second ``cfg_clk`` edge after ``rst_n`` falls or
                                later; such a request is performed after the reset
   Reset synchronizers          four, eight flops: ``u_clk_reset_sync``,
                                ``u_cfg_reset_sync``, the port reset
                                ``u_port_reset_sync`` and its ``cfg_clk`` copy
                                ``u_clk_reset_cfg_sync``
   Scan chains                  9,274 flops with the new ``cfg_clk`` flop
                                ``u_cfg_port.clk_up_q``, stitched anew, and no
                                chain starts or ends on a ``cfg_clk`` flop
   Constraints                  ``constraints/itp24_func.sdc``,
                                ``itp24_mbist.sdc`` and ``itp24_shift.sdc``
   Layout                       new, from the 2.4 netlist
   ============================ ====================================================

The five outputs are each one gate after their register, as section 2 of
the interface specification allows, and the gate's other input is the port
reset. Through the port reset's asynchronous clear, the fall of ``rst_n``
reaches the five outputs 415 to 481 ps after the pin at SS and 211 to 237
ps after it at FF. The logic behind them takes the clk reset from the clk
reset synchronizer, which the fall clears at once, so at SS that logic can
take the reset at the first ``clk`` edge after the fall, by which the
outputs are still high at the far end of their output budgets. The reset
edge check of 2.5 (``make r25-reset-edges-fail``, run record R23) finds the
five outputs 680 to 793 ps late at SS and 616 to 725 ps late at FF against
that edge. So at that edge the pins can show a lookup and a record taken,
which the reset then drops, and a response returned. Release
2.4 keeps this fault, which 2.5 mends (section 18; design review, section
9). The constraints add one bound: the port reset's register
to the ``cfg_clk`` copy's clears, one clk period with no hold relation, as
for the other wires of the crossing. The power on the functional workload
is 83.50 mW (2.3: 82.87 mW), setup keeps +40.5 ps at SS and hold +10.1 ps
at FF (run record R22).

Against 2.3 the top level must take the new timing views, netlist, GDS,
test patterns and power figures. Test patterns must be made again from the
STIL description of the hand-off, since the chains are stitched anew.
Releases 1.0 to 2.3 keep the fault of section 6 and are not changed.

18 Release 2.5
==============

Release 2.5 is release 2.4 with the logic behind the five reset-closed
outputs reset one ``clk`` edge later (section 6). It keeps the slot, the
outline, the supply pins, the abstract and all 542 signal pins of 2.0, 2.1,
2.3 and 2.4, the port budgets, SDC clocks and figures of section 13, and
the constraints of 2.4, so a top level built for that slot takes 2.5
without a change of floorplan, routing to the pins or supply. What differs
from 2.4 is below, with the figures of run record R23.

.. table:: Release 2.5 against 2.4

   ============================ ====================================================
   Item                         2.5
   ============================ ====================================================
   Reset of the logic           one register stage, ``u_unit_reset``, after the
                                clk reset synchronizer: every clk register takes
                                the reset at the second ``clk`` edge after the
                                fall of ``rst_n``, or the third for a fall late in
                                a cycle
   Reset at the ports           as 2.4; low at the pins within 666 ps of the fall
                                at SS and 331 ps at FF, and at the far end of
                                their output budgets by the edge at which the
                                logic is reset, with at least 79.6 ps to spare
   Release of the reset         the logic leaves reset one ``clk`` edge later than
                                in 2.4, and the port reset one edge before it
   Scan chains                  9,275 flops with the stage register, stitched
                                anew, and no chain starts or ends on a ``cfg_clk``
                                flop
   Constraints                  those of 2.4
   Layout                       new, from the 2.5 netlist
   ============================ ====================================================

The stage register has no asynchronous clear. Of the clk registers, the
fall of ``rst_n`` reaches only the stage before a ``clk`` edge, and the
stage passes it to the others at its next edge. A lookup or retire record
that the pins show taken at an edge before the logic is reset is lost with
the rest, as section 9 of the interface specification allows. The power on the
functional workload is 83.07 mW (2.4: 83.50 mW), setup keeps +24.9 ps at
SS and hold +11.0 ps at FF (run record R23).

Against 2.4 the top level must take the new timing views, netlist, GDS,
test patterns and power figures. Test patterns must be made again from the
STIL description of the hand-off, since the chains are stitched anew.
Release 2.4 keeps the fault of section 17, and releases 1.0 to 2.3 the
faults of section 6; none of them is changed.
