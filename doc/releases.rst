.. ===========================================================================
.. releases.rst
.. Release histories of the predictor
.. ===========================================================================

=============================
Tamalpais-ITP Release History
=============================

1 Release 2.5
=============

Release 2.5 is release 2.4 with the logic behind the reset-closed outputs
reset one ``clk`` edge later. On the routed 2.4 layout the port reset closes
``lu_req_ready``, ``lu_rsp_valid``, ``rt_ready``, ``mbist_done`` and
``mbist_fail`` 415 to 481 ps after the fall of ``rst_n`` at SS, while the
lookup unit, the updater and the BIST controller take the clk reset from
the clk reset synchronizer, which the fall clears at once. For a fall early
in a cycle they are reset at the next ``clk`` edge, at which the outputs
are still high at the far end of their output budgets, so the pins can
show a lookup and a record taken at the edge at which the reset drops
them. Release 2.4 keeps this fault (design review, section 9) and is not
changed.

The RTL change is ``eco/rtl25.patch`` on top of the 2.4 patches, built into
``build/r25/src``. Every clk register takes the clk reset from one register
stage (``itp_reset_stage``, instance ``u_unit_reset``) after the clk reset
synchronizer, so it is reset one edge after the stage takes the fall. The
stage has no asynchronous clear and is bypassed from ``rst_n`` in test mode,
as the synchronizer is. The port reset and its gates are those of 2.4, and
the port reset is released one edge before the logic leaves reset, while
the registers behind the five outputs still hold 0. The 2.4 testbench runs
unchanged and passes all twelve runs on the 2.5 RTL. The layout
(``make r25-layout``) is the 2.4 flow with the 2.4 constraints and
settings and the 2.0 slot pins. The configuration ``signoff/itp_25.toml``
includes the locked 2.2 limits, keeps the ``frozen`` comparison with the
routed 2.0 DEF, and plants the two reset faults of 2.4 in the 2.5 RTL.

The reset edge check, ``flow/reset_edges.tcl`` (``make r25-reset-edges``),
times ``rst_n`` as an input on
``clk`` with the arcs of asynchronous clears enabled, on the sign-off
inputs in func and mbist at SS and FF. Each output's setup slack is that of
the fall against the next edge less its output budget. Each register,
clock gate or macro pin that the fall reaches without passing a register
has a hold slack: a fall at most that slack before an edge is taken there.
The check passes when, for each output and each such first stage, the sum
of the two slacks, plus one clk period for a first stage that passes the
reset on one edge later, is at least zero. Only the named stage
``u_unit_reset.stage_q`` may pass it on, and only through data pins. Its
failure case is the routed 2.4 layout, where 871 registers take the fall
directly and the check fails all five outputs by 680 to 793 ps at SS.

.. table:: Runs of release 2.5

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R23   f3ae863 ``make r25-signoff``,         ``SIGNOFF PASS itp-2.5: 30 passed``
                 with ``--record``
   R24   7be0ee0 ``signoff run`` with          ``SIGNOFF PASS itp-2.5: 31 passed``,
                 ``--release``                 record 21 of 21
   R25   85282f1 ``make signoff`` on a clean   ``SIGNOFF PASS`` for all nine
                 clone                         releases, exit 0
   ===== ======= ============================= ===================================

R23 gave setup +24.9 ps at SS, hold +11.0 ps at FF, ``power_mw`` 83.07 mW
on the functional workload (2.4: 83.50 mW) and 88.58 mW on the BIST
workload, a static drop of 0.81% (BIST 0.80%), 33,338 placed cells from
28,058 at synthesis, and port registers within 11.0 ps of the mean clock.
The mutant draw caught 29 of 30 and 19 of 20, with the two survivors of
2.4, and both planted reset faults failed the reset_clk run. The reset edge
check passed in func and mbist at SS and FF, with at least 79.6 ps at SS
(``lu_rsp_valid``). The abstract equals 2.0's, and the nine views read back
with every arc met at 1.000 ns, each arc relating to its pin's clock.

2 Release 2.4
=============

Release 2.4 is release 2.3 with the ports closed at the assertion of
``rst_n``. In releases 1.0 to 2.3, ``lu_req_ready``, ``rt_ready`` and
``lu_rsp_valid`` stay high, and ``mbist_done`` and ``mbist_fail`` keep their
values, from the fall of ``rst_n`` up to the next clk edge, so the pins can
show a lookup and a record taken and a response returned at an edge where
the reset drops them. Their control port also takes a request raised in the
first two to three ``cfg_clk`` cycles of a clk reset and ends it with data
0, which loses a write. Releases 1.0 to 2.3 keep both faults (design
review, section 9) and are not changed.

The RTL change is ``eco/rtl24.patch`` on top of the 2.2 patches, built into
``build/r24/src``. A second synchronizer of ``rst_n``, the port reset
(``itp_port_reset``), gates the five outputs at the top level, and the
logic inside keeps the ungated signals. In test mode the port reset is held
released. The port reset clears a ``cfg_clk`` reset synchronizer, whose
output is registered once more and closes the control port from the second
``cfg_clk`` edge after the assertion. The testbench change
``eco/bench24.patch`` adds cases to the reset_clk run that fail on the 2.2
RTL, and the mbist run prints BIST_CYCLES. The layout (``make r24-layout``)
is the 2.3 flow with the 2.4 netlist and constraints
(``constraints/itp24_*.sdc``), the 2.0 slot pins, a tree stage that takes
macro clock gates down to 45 ps of estimated enable slack
(``flow/settings_24.tcl``), and the 2.2 setup stage last, which found
nothing to mend. The configuration ``signoff/itp_24.toml`` includes the
locked 2.2 limits, keeps the ``frozen`` comparison with the routed 2.0 DEF,
and plants the 2.3 behaviour of ``lu_req_ready`` and of the control port,
each of which the reset_clk run must catch.

.. table:: Runs of release 2.4

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R21   e7e104a ``make r24-signoff``,         ``SIGNOFF PASS itp-2.4: 30 passed``,
                 with ``--record``             three project checks failed
   R22   5baa477 ``make r24-signoff``,         ``SIGNOFF PASS itp-2.4: 30 passed``
                 with ``--record``
   R22   8944baf ``signoff run`` with          ``SIGNOFF PASS itp-2.4: 31 passed``,
                 ``--release``                 record 21 of 21
   ===== ======= ============================= ===================================

R21 was the layout of an earlier RTL and tree setting. Its SRAM lead, BIST
path and view checks failed, and run record R21, section 3, gives why. R22
gave setup +40.5 ps at SS, hold +10.1 ps at FF, ``power_mw`` 83.50 mW on the
functional workload (2.3: 82.87 mW), a static drop of 0.81%, 32,959 placed
cells from 27,987 at synthesis, and port registers within 9.0 ps of the
mean clock. The mutant draw caught 29 of 30 and 19 of 20, and both planted
faults failed the reset_clk run. The abstract equals 2.0's, and the nine
views read back with every arc met at 1.000 ns, each arc relating to its
pin's clock. The reset edge check of 2.5 fails the 2.4 layout by 680 to
793 ps at SS: its logic can take the reset at an edge at which the pins
still show a transfer. Release 2.4 keeps that fault, which 2.5 mends
(section 1).

3 Release 2.3
=============

Release 2.3 is the 2.2 netlist laid out again on the pins of 2.0, so that
it takes the 2.0 and 2.1 slot with the power of 2.2 (plan, section 13). The
RTL is that of 2.2 (``rtl/`` with ``eco/rtl.patch``, ``eco/rtl21.patch``
and ``eco/rtl22.patch``) and the synthesis netlist is 2.2's (28,232 cells),
so function, power goal and targets are unchanged.

The layout (``make r23-layout``) is the 2.2 flow with three changes, set in
``flow/settings_23.tcl``. The pin stage creates the 542 signal pins from
``flow/slot_pins_20.tsv``, which ``flow/slot_pins.py`` writes from the routed
2.0 DEF and which refuses a pin that is missing, extra or off its track.
The stitch stage keeps the ``cfg_clk`` flops off the first and last places
of every chain, so every scan input and output of the func and mbist views
relates to clk, and the 2.2 setup stage is dropped. The SRAM lead trim
guards are 2.0 ps at FF and 3.5 ps at SS, set from the router's and
sign-off's leads of 2.0 and 2.2. The configuration ``signoff/itp_23.toml``
includes the locked 2.2 limits and adds a ``frozen`` comparison with the
routed 2.0 DEF that keeps the ports, pin shapes, pin order and outline.

.. table:: Runs of release 2.3

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R19   c9e3191 ``make r23-signoff``,         ``SIGNOFF PASS itp-2.3: 30 passed``
                 with ``--record``
   R20   65930e5 ``make signoff`` of all seven ``SIGNOFF PASS`` for each release
                 releases, clean checkout
   ===== ======= ============================= ===================================

R19 gave setup +32.6 ps at SS (2.2: +18.0 ps), hold +9.4 ps at FF,
``power_mw`` 82.87 mW on the functional workload, a static drop of 0.81%,
an SLVT share of 4.87%, port registers within 7.2 ps of the mean clock and
SRAM leads of 32.7 to 39.6 ps at FF and at most 54.8 ps at SS behind the
gates. Every pin equals 2.0's in the project's pin check and in the
sign-off's ``frozen`` check, and the nine views read back with every arc
met at 1.000 ns (run record R19). R20 signed off all seven
releases on one clean checkout with every routed DEF at the MD5 of its
record. The 2.3 release run, its hand-off with the abstract comparison and
DRC seeds 4 and 5 have not run (run record R20, section 3).

4 Release 2.2
=============

Release 2.2 is the 2.1 function with the clock of each SRAM macro gated by
the macro's own chip enable, laid out again in the 2.0 slot (plan, section
12). The RTL change is ``eco/rtl22.patch`` on top of the 1.1 and 2.1
patches, built into ``build/r22/src``: a clock gate in each collar between
the collar's clock and the SRAM wrapper, enabled by the chip enable after
the BIST mux. The 2.1 model and testbench run on it unchanged and pass all
twelve runs at 1.000 ns. The plan's independent review found four faults,
fixed in the plan and listed in the design review, section 8.

The layout is the 2.0 flow (``make r22-layout``) with the same die, core,
macro fields, pins, power grid, M7 reservation and spare-cell groups. The
tree stage (``flow/cts_22.tcl``) places each gate beside its macro's clock
pin, hangs it on the register tree through the macro buffer and chooses
the gate's cell for the lead, and the routed trim (``flow/lead_trim_22.tcl``)
swaps Vts through the gate. A last stage (``flow/eco_setup.tcl``) mends func
setup by Vt swaps where the shift stage's hold buffers lengthened a scan
input. The configuration ``signoff/itp_22.toml`` includes the locked 2.2
limits, which add a goal of ``power_mw`` at most 95.0 to those of 2.0, and
plants an always-enabled gate that the project's gating bench must catch.

.. table:: Runs of release 2.2

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R17   fbbe31f ``make r22-signoff``,         every check but ``faults`` passed;
                 with ``--record``             ``faults`` passed alone on 32919b7
   R18   097805e ``make signoff`` of all six   ``SIGNOFF PASS`` for each release
                 releases, clean checkout
   R18   097805e release run of                ``SIGNOFF PASS itp-2.2: 30 passed``,
                 ``signoff/itp_22.toml``       nothing open
   ===== ======= ============================= ===================================

R17 gave ``power_mw`` 83.06 mW on the functional workload at SS and
1.000 ns (2.1: 111.69 mW), setup +18.0 ps at SS, hold +8.5 ps at FF, a
static drop of 0.81%, and SRAM leads of 30.7 to 37.6 ps at FF and at most
57.9 ps at SS behind the gates. The gating bench counts 101,734 accessed
cycles and as many macro clock pulses in the workload run, 33.55% of the
cycles (run record R17, section 1). Five DRC draws on 2.2 passed in R18
and checked 138 of the 256 windows. The 2.2 views keep the outline, pin
edges, layers and spans of 2.0, but 491 of the 544 pins moved along their
edges, so the abstract comparison with 2.0 fails (run record R18,
section 5).

5 Release 2.1
=============

Release 2.1 adds bit 3 of CONTROL, global only, to release 2.0 as a
metal-only change. While the bit is set, the global target cache alone
provides, and an LTC hit alone is returned as a miss (interface
specification, section 3.6). The RTL, model and testbench changes are the
patches ``eco/rtl21.patch`` and ``eco/bench21.patch`` on top of the 1.1
patches, built into ``build/r21/src``. The testbench patch was written from
the specification alone, apart from the RTL patch.

The layout is the routed 2.0 database with 11 of its 280 spare cells wired
by ``flow/spare_eco.tcl`` from the pin map ``flow/spare_map_21.tsv``, and
the 30 touched nets routed again (``make r21-layout``). No cell is added,
removed, resized or moved, and only the M1 to M7 and V1 to V6 masks differ
from 2.0. The mapping and its timing are given in the design plan, section
11. The independent review of that section found five faults, which were
fixed in the plan and are listed in the design review, section 7.

The sign-off configuration ``signoff/itp_21.toml`` includes the locked 2.0
limits. It freezes the base layers, pins, outline and clock tree of the 2.0
database and its supply layers above M7, and names the two spare flops as
the exceptions of the frozen clock tree.

The runs that signed release 2.1 off are listed below.

.. table:: Runs of release 2.1

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R15   82ba2c1 ``make r21-signoff``,         ``SIGNOFF PASS itp-2.1``
                 with ``--record``
   R16   03c3dad ``make signoff`` of all five  ``SIGNOFF PASS`` for each release
                 releases, clean checkout
   R16   03c3dad release run of                ``SIGNOFF PASS itp-2.1: 31 passed``,
                 ``signoff/itp_21.toml``       nothing open
   ===== ======= ============================= ===================================

R15 on 82ba2c1 gave setup +40.9 ps at SS and 1.000 ns and hold +5.1 ps at
FF, with 30 nets rerouted and no cell changed. Five DRC draws on 2.1 passed
in R16 (the default draw of R15 and seeds 2 to 5, ``make r21-drc-draws``),
as given in sections 3 and 4 of that record. The eight hand-made mutants of
the 2.1 logic all fail the 2.1 testbench (``make r21-mutants``, run on the
R15 build, 8 of 8 caught, R15, section 5).

``make handoff`` builds the 2.1 views in ``build/handoff-2.1``. The
integration notes, section 14, give what differs from 2.0.

.. figure:: images/itp_change_2.1.png
   :alt: The 2.1 change over the 2.0 layout

   The routed 2.0 layout, dimmed, with the nets and spare cells of the 2.1
   change drawn over it in white (the die's pins show in white as well),
   from the 2.1 layout of commit 47c67f4, written by ``make r21-picture``.

6 Release 2.0
=============

Release 2.0 is the release 1.1 function in a new layout for a square slot of
150.66 x 150.66 um (a 148.50 um core), with ``clk`` at 1.000 ns in func and
mbist and with spare cells for later metal-only changes. Its configuration,
``signoff/itp_20.toml``, includes the locked ``signoff/itp_20.limits.toml``.
The 1.1 RTL is synthesized at the 1.000 ns constraints (28,044 cells in R14,
``make r20-synth``) and laid out by the 1.0 flow with the files of the
derivative listed below. ``make r20-layout`` builds it.

.. table:: Layout files of release 2.0

   ========================= ==============================================
   File                      Content
   ========================= ==============================================
   ``flow/settings_20.tcl``  settings of the derivative
   ``flow/macros_20.tcl``    macro fields
   ``flow/spares.tcl``       35 spare-cell groups, fixed before global
                             placement
   ``flow/cts_20.tcl``       clock tree that sets the SRAM clock leads at
                             FF and SS
   ``flow/lead_trim.tcl``    Vt trim of those leads on the routed database
   ========================= ==============================================

The floorplan is given in the design plan, section 10. The independent
review of that section found four faults, which were fixed in the plan and
are listed in the design review, section 6. The 1.0, 1.1 and 1.2 layouts
still rebuild byte for byte on commit ec53986, with the MD5 of their routed
DEF equal to R11's.

The runs that signed release 2.0 off are listed below. All three are
recorded in R14.

.. table:: Runs of release 2.0

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R14   ec53986 ``make r20-signoff``,         ``SIGNOFF PASS itp-2.0: 29 passed;
                 with ``--record``             not applicable: frozen, antenna,
                                               rebuilt, levels, record``
   R14   39d8244 ``make r20-signoff`` on a     layout rebuilt byte for byte,
                 clean clone                   ``SIGNOFF PASS itp-2.0: 30
                                               passed``, ``record`` 20 of 20
   R14   ec53986 ``signoff run                 passed, nothing open
                 signoff/itp_20.toml
                 --release``
   ===== ======= ============================= ===================================

R14 on ec53986 gave setup +40.4 ps at SS and 1.000 ns, hold +8.5 ps at FF
and a static drop of 1.22% at 1.0 GHz, and the project's own checks passed.
They include the two clock figures that 1.x missed. The port registers lie
within 10.7 ps of the mean clock (25 ps planned), and the SRAM leads are
36.8 to 43.9 ps at FF and at most 55.6 ps at SS (30 and 60 ps planned). Nine
DRC draws (the default and seeds 2 to 9) passed and checked 159 of the die's
256 windows. Of the 97 unchecked windows, 80 lie mostly over the macros
(R14, section 4).

``make handoff`` builds the 2.0 views in ``build/handoff-2.0`` and reads
them back. The integration notes, section 13, give what differs from 1.x.

.. figure:: images/itp_routed_2.0.png
   :alt: Routed layout of release 2.0

   The routed 2.0 layout of commit ec53986 without M8 and M9, written by
   ``make r20-picture``.

7 Release 1.2
=============

Release 1.2 is the 1.0 GHz grade of release 1.1. ``clk`` runs at 1.000 ns in
func and mbist at the same corner, with every port budget in ns as the
specification writes it, and shift and ``cfg_clk`` keep their periods. It is
a timing ECO on the routed 1.1 database (``flow/eco_timing.tcl``, ``make
r12-layout``) with constraints of its own (``constraints/itp12_*.sdc``), in
which every one-period bound follows the new period.

At 1.000 ns the 1.1 layout failed setup at 260 endpoints, worst -58.0 ps,
and hold nowhere (R10, section 2). The ECO swapped 117 cells to a faster
threshold voltage in place, then sized 153 cells and legalized them with
every other cell locked, and added 30 buffers where sizing did not reach.
No hold repair was needed. The clock tree, pins, outline, M8 and M9 and the
place of every 1.1 cell but 79 resized ones are unchanged.

The configuration ``signoff/itp_12.toml`` holds the same locked limits and
a goal of ``period_ns`` at most 1.000. Its ``[frozen]`` table starts from
the routed 1.1 database and holds the logic, ports, pins, pin order,
outline, clock tree, placement but the 79 moved cells, and M8 and M9. The
bounds on the size of the change set were derived from the 260 failing
endpoints before the run.

The runs that signed release 1.2 off are listed below.

.. table:: Runs of release 1.2

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R10   5ee6b63 ``make signoff``, clean       1.0 and 1.1 rebuilt and signed off
                 checkout                      again, then ``SIGNOFF PASS
                                               itp-1.2: 30 passed; not
                                               applicable: antenna, rebuilt,
                                               levels, record``
   R11   5ac1d02 ``make signoff``, clean       three verdicts of ``SIGNOFF
                 checkout                      PASS``, each ``record`` check 20 of
                                               20 against ``runs/signoff.csv``
   R11   5ac1d02 ``signoff run                 ``SIGNOFF PASS itp-1.2: 31 passed;
                 signoff/itp_12.toml           not applicable: antenna, rebuilt,
                 --release``                   levels``, nothing open
   ===== ======= ============================= ===================================

In R10 on 5ee6b63 the change resized 263 cells (110 by Vt alone), added 30,
removed none, moved 79 and rerouted 1,357 nets. Setup keeps +8.3 ps at SS
and hold +9.8 ps at FF. On the R11 build the equivalence job proved the
routed 1.0 netlist equal to the 1.0 RTL and the routed 1.1 and 1.2 netlists
equal to the 1.1 RTL, and the three DRC draws of each layout were counted,
with 112 of 276 windows checked.

``make handoff`` builds the 1.2 views in ``build/handoff-1.2``, with
Liberty at the 1.000 ns constraints, and their abstract keeps the pins and
outline of 1.0. The integration notes, section 12, give what integration
gets in 1.2.

.. figure:: images/itp_routed_1.2.png
   :alt: Routed layout of release 1.2

   The routed 1.2 layout of commit 5ee6b63 without M8 and M9, written by
   ``make r12-layout r12-picture``.

8 Release 1.1
=============

Release 1.1 mends the checkpoint rule. A hit is returned as a miss from 30
live entries, so no folding redirect changes the entry it names, and a fold
that finds no free entry is dropped and counted (interface specification,
section 4). Run R09 gives the rule, the patch and the figures.

Release 1.1 is an ECO on the routed 1.0 database, not a new layout. The
RTL, testbench and model changes are patches in ``eco/``, which make
applies to a copy in ``build/eco/src``, so ``rtl/``, ``model/`` and ``tb/``
still build release 1.0 byte for byte. The ECO resynthesizes the patched
RTL, proves and copies the changed logic into the 1.0 netlist
(``flow/eco_patch.py``), places and repairs only the new cells with every
1.0 cell locked, and routes the changes (``flow/eco_apply.tcl``).

The configuration ``signoff/itp_eco.toml`` holds the same locked limits and
bounds on the size of the change. Its ``[frozen]`` table starts from the
routed 1.0 database and holds the ports, pins, pin order, outline, clock
tree, the placement of every 1.0 cell but the 168 that the patch removes,
and M8 and M9. A fault plants the 1.0 rule in the patched RTL.

The runs that signed release 1.1 off are listed below. Both are recorded
in R09.

.. table:: Runs of release 1.1

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R09   06b95b2 ``make signoff``, clean       1.0 rebuilt byte for byte and signed
                 checkout                      off again, then ``SIGNOFF PASS
                                               itp-1.1: 30 passed; not
                                               applicable: antenna, rebuilt,
                                               levels, record``
   R09   06b95b2 ``signoff run                 ``SIGNOFF PASS itp-1.1: 31 passed;
                 signoff/itp_eco.toml          not applicable: antenna, rebuilt,
                 --release``                   levels``, ``record`` 20 of 20
   ===== ======= ============================= ===================================

In R09 on 06b95b2 the change added 569 cells, removed 168, moved and resized
none and rerouted 1,309 nets. The mbist power run and the project's own
checks passed on the 1.1 layout. ``make handoff`` builds the 1.1 views in
``build/handoff-1.1``, whose abstract keeps the pins and outline of 1.0. The
integration notes, section 11, give what integration gets in 1.1.

9 Release 1.0
=============

Release 1.0 is the layout of commit f89d51d, handed off with the views that
``make handoff`` builds. These are the GDS, netlist, DEF, LEF abstract,
Liberty per mode and corner, SPEF, SDC, STIL scan description and BIST
description, and their read-back in a top session. The release commit adds
the release record R08 and the integration notes to commit d73e08f, on
which the release run ran, and changes no input of the layout or the
sign-off.

The runs that signed release 1.0 off are listed below.

.. table:: Runs of release 1.0

   ===== ======= ============================= ===================================
   Run   Commit  Command                       Result
   ===== ======= ============================= ===================================
   R07   f89d51d ``make signoff``, clean       ``SIGNOFF PASS itp: 28 passed``,
                 checkout                      ``record`` not compared, since the
                                               run wrote ``runs/signoff.csv``
   R08   d73e08f ``signoff run                 ``SIGNOFF PASS itp: 29 passed; not
                 signoff/itp.toml --release``  applicable: frozen, antenna,
                                               rebuilt, levels, faults``, nothing
                                               open
   ===== ======= ============================= ===================================

The mbist power run and the project's own checks on the routed layout pass.
The list of open items was empty. It was then ``signoff/pending``, and
since release 1.2 it is ``tb/pending``, still empty. The integration notes
give what the top level needs.

.. figure:: images/itp_routed.png
   :alt: Routed layout of release 1.0

   The routed layout of release 1.0 (commit f89d51d) without M8 and M9,
   written by ``make route-picture readme-picture``. Release 1.1 keeps the
   placement of every cell of it that the ECO does not remove, and release
   1.2 that of every 1.1 cell but 79 that it resized.

10 Records of the Figures
=========================

10.1 Runs of each release
-------------------------

The figures of release 1.0 are from run R07, ``make signoff`` on a clean
checkout of commit f89d51d with an empty build folder, and the release run
R08 gave the same figures. The figures of release 1.1 are from run R09,
``make signoff`` on a clean checkout of commit 06b95b2, which rebuilt the
1.0 layout (its DEF and netlist byte for byte those of R07) and then the
ECO. The figures of release 1.2 are from run R10, ``make signoff`` on a
clean checkout of commit 5ee6b63, which rebuilt 1.0 and 1.1 (their DEF and
netlists byte for byte those of R09) and then the 1.2 ECO. R11 repeated it
on 5ac1d02 with the same figures and ran the 1.2 release bars.

The commits after 5ee6b63, up to 84f0fa4, change no synthesis or layout
input. They hold documents, run records, ``runs/signoff.csv``, the 1.2
picture and its make rule (``make r12-picture``), the DRC window count
(``flow/drc_windows.py``) and the equivalence jobs on the routed netlists,
which ``make signoff`` now runs (commits ace7953 to 84f0fa4). Those jobs
ran on the R11 build, and the whole ``make signoff`` of those commits was
not run.

RTL freeze is declared at commit 04306ff (queue depth 18). The outline
fixed with it is a 227.88 x 115.02 um die (26,211 um2) and a 225.72 x
112.86 um core (25,475 um2), which the limits hold as a goal and which both
ECOs keep.

The figures of release 2.0 are from run R14, ``make r20-signoff`` with
``--record`` on a 2.0 layout built from commit ec53986, and its repeat on a
clean clone of 39d8244 gave the same figures. The figures of release 2.1
are from run R15, ``make r21-signoff`` with ``--record`` on commit 82ba2c1.

10.2 All five releases on one checkout
--------------------------------------

Run R16 signed off all five releases on one clean checkout of commit
03c3dad. ``make signoff`` ran 1.0, 1.1 and 1.2 one after another beside 2.0
and then 2.1, rebuilt every layout and ended with ``SIGNOFF PASS`` for itp,
itp-1.1, itp-1.2, itp-2.0 and itp-2.1. Each ``record`` check compared 20 of
20 figures, and the project's checks, their failure cases and the
equivalence jobs passed. Every routed DEF had the MD5 of its earlier record
(R11 for 1.x, R14 for 2.0, R15 for 2.1), so the figures of R07, R09, R10,
R14 and R15 stand for the layouts of 03c3dad. The run took 2 h 17 min.

The release bars of 2.1 then passed on the same build with nothing open
(``SIGNOFF PASS itp-2.1: 31 passed``), and five DRC draws on 2.1 passed
(R16, sections 3 and 4). ``signoff lock`` passes. The commits after 03c3dad
up to 1434931 change no synthesis or layout input. They hold records,
documents and the hand-made mutant check of the 2.1 logic (``make
r21-mutants``, run on the R15 build, 8 of 8 caught). The release 2.2
commits that follow add the 2.2 sources and scripts, and the layout's
lead-trim step takes its script from a variable whose default is
``flow/lead_trim.tcl``.

10.3 Testbench and critical paths
---------------------------------

The mutant draw and the coverage of the testbench in each sign-off run are
below. The eight hand-made mutants of the 2.1 logic are counted apart
(section 5).

.. table:: Mutants caught and coverage

   ======= ====== ================ ================ ====== ========
   Release Run    General mutants  Control mutants  Lines  Branches
   ======= ====== ================ ================ ====== ========
   1.0     R07    30 of 30         18 of 20         100%   99.6%
   1.1     R09    29 of 30         19 of 20         100%   99.6%
   1.2     R10    29 of 30         19 of 20         100%   99.6%
   2.0     R14    29 of 30         19 of 20         100%   99.6%
   2.1     R15    29 of 30         19 of 20         100%   99.6%
   2.4     R22    29 of 30         19 of 20         100%   99.6%
   ======= ====== ================ ================ ====== ========

The worst paths of the three known risks and of the retire inputs keep the
slack below at SS, from ``make critical-paths`` on each sign-off run. The
clock of 1.2, 2.0, 2.1 and 2.4 is 1.000 ns.

.. table:: Slack of the named paths at SS (ps)

   ======= ====== =================== ============ ================== =============
   Release Run    Serial local lookup Select stage Checkpoint restore Retire inputs
   ======= ====== =================== ============ ================== =============
   1.0     R07    +91.7               +115.6       +253.1             n/a
   1.1     R09    +88.5               +89.5        +156.3             n/a
   1.2     R10    +22.1               +18.6        +46.2              +8.3
   2.0     R14    +89.6               +216.1       +153.3             +40.4
   2.1     R15    +89.6               +125.2       +153.3             +40.9
   2.4     R22    +80.1               +142.6       +202.4             +40.5
   ======= ====== =================== ============ ================== =============

11 Open Items of Earlier Releases
=================================

The open items of release 2.1 are listed below.

- Release 2.1: masking the LTC hit costs the select stage about 92 ps at SS.
  The worst LTC-hit path (``u_ltc.lookup_forward_q2`` to ``lu_rsp_target[4]``)
  keeps 73.5 ps (63.2 ps in the router's timing) and the named select-stage
  path 125.2 ps (2.0: 216.1 ps), above the worst slack of 40.9 ps (R15,
  section 6). The spare BUFx2 of group 16 is the next step if needed.
- Release 2.1: hold in shift at FF keeps 5.1 ps (2.0: 8.5 ps) at the new write
  data flop's input from ``cfg_wdata[3]``. Group 2's spare BUFx2 is unused.
- Release 2.1: the equivalence job pairs a register without reset only by
  name, so it proves a copy of the routed netlist with the two spare flops
  named after their RTL registers (tools/README.rst, section 13). The sign-off
  ``equiv`` check needs no such names. CI does not run the spare map.
- Release 2.1: the four-state reset check of the netlist reports ``scan_out``
  unknown after reset and does not judge it. Each bit comes from a chain's
  last data flop, and the interface specification gives it no meaning outside
  test mode (section 11).
- Release 2.1: only the random runs cover a CONTROL write outstanding when
  ``rst_n`` is asserted, and global only with hash select or with parity errors
  and displaced reads. ID is that of 2.0, and software tells 2.1 by writing
  bit 3 of CONTROL and reading it back.
- Release 2.1: five draws checked 138 of the 256 windows. All 18 rewired cells
  lie in checked windows and all 30 rerouted nets touch one, though parts of
  the long ones lie outside (R16, section 4).

Release 2.0 has the open item below.

- Release 2.0: nine DRC draws checked 159 of the die's 256 windows. Of the 97
  unchecked, 80 lie mostly over the macros and 17 hold 1,392 cells, 51 of them
  spare cells (R14, section 4).

The open items of releases 1.0 to 1.2 are listed below.

- Releases 1.0 to 1.2: the 2.0 clock figures check on the R11 sign-off inputs
  of 1.2 found the SRAM clock leads of 10 macros over 60 ps at SS (up to
  68.5 ps), besides the four short FF leads below. No 1.x record had measured
  that bound (R13, section 4).
- Releases 1.0 to 1.2: the port registers sit up to 30.1 ps (1.0) and 30.4 ps
  (1.1, 1.2) from the mean clock arrival, within the sign-off limit but over
  the plan's 25 ps. Four SRAM clock pins (LHT and LTC banks 1 and 3) lead
  their launching registers by 26.4 to 29.0 ps (1.0) and 26.3 to 29.0 ps (1.1)
  at FF, under the plan's 30 ps. S2 met both, and sign-off meets hold and the
  port budgets. Both ECOs keep the 1.0 clock tree. R07 gives the cause and the
  next step.
- Releases 1.0 to 1.2: each sign-off run samples 56 of the die's 276 DRC
  windows. Two more draws of 56 (``--seed 2``, ``--seed 3``) passed on each
  layout (R08 and R11 for 1.0, R10 and R11 for 1.1 and 1.2). The three draws
  check 112 windows and leave 164, most in the west and east macro fields,
  and 20 of the 293 cells that the 1.2 ECO changed lie in unchecked ones
  (R11, section 4). The macros are black boxes.
- Control mutants unseen at the ports: two in 1.0 (the starvation counter's
  reset value, and the control port's address register loading while the
  master holds the address) and one in 1.1 and 1.2 (a bit of the reset value
  of ``u_ltc.head_wait_q``).
- Release 1.0 only: a folding redirect to the open entry with 31 entries live
  leaves it open, so an older branch that holds it restores the folded history
  (interface specification, section 4.6).
- Releases 1.1 and 1.2: one general mutant survives, the constant 2 of the
  full flag's redirect outcome. That outcome reaches only responses that the
  same redirect removes, so the mutant shows only while ``lu_rsp_valid`` is low
  (R09, section 7).
- Release 1.2: setup keeps +8.3 ps at SS at 1.000 ns on a retire input (R10,
  section 5). Its IR drop at 1.0 GHz is a scaled bound, not a run, as the
  specification gives the macro powers at 900 MHz only.
- The router's own netlist update, tried on the 1.1 change (R10, section 6),
  proved equal and kept the clock tree, but turned the scan flops into plain
  flops and moved 9,062 cells, so the 1.1 patch stays the project's script.

Closed are the 1.0 checkpoint fold, mended in 1.1 and every later release,
and the 1.000 ns clock that the 1.1 layout failed at 260 endpoints, met by
1.2 (R10). The release runs of 1.0 and 1.2 ended with nothing open (R08,
R11).

The two items below apply to every release.

- Size: the first estimate was about 50,000 cells. At the largest accepted
  queue depth the design has 28,000 cells at synthesis and about 33,000 after
  layout, so R01 corrected the planned size rather than padding it. The limits
  allow 56,000 cells, twice the corrected size.
- All releases: the sign-off ``rtl`` check leaves 53 (1.0) and 71 (1.1, 1.2) of
  29,068 compare points to random cycles. The equivalence job proves the
  routed netlists equal to the RTL in full, with scan enable and test mode at
  0 (R11, section 3).
