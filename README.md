# Tamalpais-ITP

Tamalpais-ITP is the indirect branch target predictor of one core front end,
hardened as the partition `itp` in ASAP7 at 900 MHz (releases 1.0 and 1.1)
and at 1.0 GHz (release 1.2 in the 2:1 slot, releases 2.0 and 2.1 in a
square slot). Each lookup reads a
global target cache indexed by the PC and a 40-bit path history, and a local
target cache indexed by the PC and the branch's own history, and a chooser of
2-bit counters picks the provider. Retired branches train the four tables
through an update queue, and redirects restore the path history from a
32-entry checkpoint file. The block holds 16 single-port SRAM macros with
March C- BIST collars, 16 scan chains and 817 clock gates (R07).

![Routed layout of itp](doc/images/itp_routed.png)

The picture is the routed layout of release 1.0 (commit f89d51d) without M8
and M9, written by `make route-picture readme-picture`. Release 1.1 keeps
the placement of every cell of it that the ECO does not remove, and release
1.2 that of every 1.1 cell but 79 that it resized.

## Release 2.1

Release 2.1 adds bit 3 of CONTROL, global only, to release 2.0 as a
metal-only change: while the bit is set the global target cache alone
provides, and an LTC hit alone is returned as a miss (interface
specification, section 3.6). The RTL, model and testbench changes are the
patches `eco/rtl21.patch` and `eco/bench21.patch` on top of the 1.1
patches, built into `build/r21/src`, and the testbench patch was written
from the specification alone, apart from the RTL patch. The layout is
the routed 2.0 database with 11 of its 280 spare cells wired by
`flow/spare_eco.tcl` from the pin map `flow/spare_map_21.tsv`, and the 30
touched nets routed again: no cell is added, removed, resized or moved,
and only the M1 to M7 and V1 to V6 masks differ from 2.0 (`make
r21-layout`). The mapping and its timing are plan section 11, whose
independent review found five faults, fixed in the plan and listed in
design review section 7. Its configuration, `signoff/itp_21.toml`,
includes the locked 2.0 limits and freezes the 2.0 database's base layers,
pins, outline, clock tree (with the two spare flops as named exceptions)
and supply layers above M7.

Run R15 signed 2.1 off on commit 82ba2c1: `make r21-signoff` with
`--record` gave `SIGNOFF PASS itp-2.1`, with setup +40.9 ps at SS and
1.000 ns, hold +5.1 ps at FF, 30 nets rerouted and no cell changed.
R16 is the whole `make signoff` of all five releases on one clean
checkout, which passed, and the 2.1 release run, which passed with nothing
open (see Status). `make handoff` builds the 2.1 views in
`build/handoff-2.1`; [doc/integration.rst](doc/integration.rst), section
14, gives what differs from 2.0.

![The 2.1 change over the 2.0 layout](doc/images/itp_change_2.1.png)

The picture is the routed 2.0 layout, dimmed, with the nets and spare cells
of the 2.1 change drawn over it in white (the die's pins show in white as
well), from the 2.1 layout of commit 47c67f4, written by `make r21-picture`.

## Release 2.0

Release 2.0 is the release 1.1 function in a new layout for a square slot
of 150.66 x 150.66 um (a 148.50 um core), with clk at 1.000 ns in func and
mbist, spare cells for later metal-only changes, and its own configuration,
`signoff/itp_20.toml`, which includes the locked `signoff/itp_20.limits.toml`.
The 1.1 RTL is synthesized at the 1.000 ns constraints (28,044 cells,
`make r20-synth`) and laid out by the 1.0 flow with the derivative's
settings (`flow/settings_20.tcl`), macro fields (`flow/macros_20.tcl`), 35
spare-cell groups fixed before global placement (`flow/spares.tcl`), a clock
tree that sets the SRAM clock leads at FF and SS (`flow/cts_20.tcl`) and a
Vt trim of those leads on the routed database (`flow/lead_trim.tcl`);
`make r20-layout` builds it. The floorplan is plan section 10, whose
independent review found four faults, fixed in the plan and listed in
design review section 6. The 1.0, 1.1 and 1.2 layouts still rebuild byte
for byte (MD5 of their routed DEF equal to R11's on commit ec53986).

Run R14 signed 2.0 off: `make r20-signoff` with `--record` on the layout of
commit ec53986 gave `SIGNOFF PASS itp-2.0: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`, with setup +40.4 ps at SS and
1.000 ns, hold +8.5 ps at FF, static drop 1.22% at 1.0 GHz, and the
project's own checks passing, among them the two clock figures that 1.x
missed: port registers within 10.7 ps of the mean clock (25 ps planned) and
SRAM leads of 36.8 to 43.9 ps at FF and at most 55.6 ps at SS (30 and 60 ps
planned). The same `make r20-signoff` on a clean clone of commit 39d8244
rebuilt the layout byte for byte and passed again (`SIGNOFF PASS itp-2.0:
30 passed`, with its `record` check comparing 20 of 20 figures), and the
release bars passed with nothing open (`signoff run signoff/itp_20.toml
--release`). Nine DRC draws (the default and seeds 2 to 9) passed and
checked 159 of the die's 256 windows; 80 of the 97 unchecked windows lie
mostly over the macros (R14, section 4). `make handoff` builds the 2.0
views in `build/handoff-2.0` and reads them back;
[doc/integration.rst](doc/integration.rst), section 13, gives what differs
from 1.x.

![Routed layout of release 2.0](doc/images/itp_routed_2.0.png)

The picture is the routed 2.0 layout of commit ec53986 without M8 and M9,
written by `make r20-picture`.

## Release 1.2

Release 1.2 is the 1.0 GHz grade of release 1.1: clk runs at 1.000 ns in
func and mbist, at the same corner, with every port budget in ns as the
specification writes it; shift and cfg_clk keep their periods. It is a
timing ECO on the routed 1.1 database (`flow/eco_timing.tcl`, `make
r12-layout`), with constraints of its own (`constraints/itp12_*.sdc`, in
which every one-period bound follows the new period). At 1.000 ns the 1.1
layout failed setup at 260 endpoints, worst -58.0 ps, and hold nowhere
(R10, section 2). The ECO swapped 117 cells to a faster threshold voltage
in place, then sized 153 cells, legalized with every other cell locked,
and added 30 buffers where sizing did not reach; no hold repair was needed. The clock
tree, pins, outline, M8 and M9 and the place of every 1.1 cell but 79
resized ones are unchanged.

Run R10 (`make signoff` on a clean checkout of commit 5ee6b63) rebuilt 1.0
and 1.1 and signed them off again, then built 1.2 and signed it off with
its own configuration, `signoff/itp_12.toml` (`SIGNOFF PASS itp-1.2: 30
passed; not applicable: antenna, rebuilt, levels, record`). The
configuration holds the same locked limits, a goal of `period_ns` at most
1.000, a `[frozen]` table whose start is the routed 1.1 database (logic,
ports, pins, pin order, outline, clock tree, placement but the 79 moved
cells, and M8 and M9), and bounds on the size of the change set from the
260 failing endpoints before the run. The change resized 263 cells (110 by
Vt alone), added 30, removed none, moved 79 and rerouted 1,357 nets. Setup
keeps +8.3 ps at SS and hold +9.8 ps at FF. `make handoff` builds the 1.2
views in `build/handoff-1.2`, with Liberty at the 1.000 ns constraints,
and their abstract keeps the pins and outline of 1.0. What integration
gets in 1.2 is in [doc/integration.rst](doc/integration.rst), section 12.

Run R11 repeated `make signoff` on a clean checkout of commit 5ac1d02
(three verdicts of `SIGNOFF PASS`, each with its `record` check comparing
20 of 20 figures with `runs/signoff.csv`) and then applied the release bars
to 1.2 (`signoff run signoff/itp_12.toml --release`: `SIGNOFF PASS itp-1.2:
31 passed; not applicable: antenna, rebuilt, levels`, with nothing open).
On that build the equivalence job proved the routed 1.0 netlist equal to
the 1.0 RTL and the routed 1.1 and 1.2 netlists equal to the 1.1 RTL, and
the three DRC draws of each layout were counted: 112 of 276 windows
checked.

![Routed layout of release 1.2](doc/images/itp_routed_1.2.png)

The picture is the routed 1.2 layout of commit 5ee6b63 without M8 and M9,
written by `make r12-layout r12-picture`.

## Release 1.1

Release 1.1 mends the checkpoint rule: a hit is returned as a miss from 30
live entries, so no folding redirect changes the entry it names, and a fold
that finds no free entry is dropped and counted (interface specification,
section 4). It is an ECO on the routed 1.0 database, not a new layout. The
RTL, testbench and model changes are patches in `eco/`, which make applies
to a copy in `build/eco/src`, so `rtl/`, `model/` and `tb/` still build
release 1.0 byte for byte. The ECO resynthesizes the patched RTL, proves and
copies the changed logic into the 1.0 netlist (`flow/eco_patch.py`), places
and repairs only the new cells with every 1.0 cell locked, and routes the
changes (`flow/eco_apply.tcl`). Run R09 gives the rule, the patch and the
figures.

Run R09 (`make signoff` on a clean checkout of commit 06b95b2) rebuilt 1.0
byte for byte and signed it off again, then built the ECO and signed it
off with its own configuration, `signoff/itp_eco.toml` (`SIGNOFF PASS
itp-1.1: 30 passed; not applicable: antenna, rebuilt, levels, record`). That
configuration holds the same locked limits, a `[frozen]` table whose start
is the routed 1.0 database (ports, pins, pin order, outline, clock tree,
the placement of every 1.0 cell but the 168 that the patch removes, and
M8 and M9), bounds on the size of the change, and a fault that plants the
1.0 rule in the patched RTL. The change added 569 cells, removed 168, moved
and resized none and rerouted 1,309 nets. The mbist power run and the
project's own checks passed on the 1.1 layout, and `make handoff` builds
the 1.1 views in `build/handoff-1.1`, whose abstract keeps the pins and
outline of 1.0. The release run of the 1.1 configuration on that build
(`signoff run signoff/itp_eco.toml --release`) ends in `SIGNOFF PASS
itp-1.1: 31 passed; not applicable: antenna, rebuilt, levels`, with the
record check at 20 of 20.
What integration gets in 1.1 is in
[doc/integration.rst](doc/integration.rst), section 11.

## Release 1.0

Release 1.0 is the layout of commit f89d51d, handed off with the views that
`make handoff` builds (GDS, netlist, DEF, LEF abstract, Liberty per mode and
corner, SPEF, SDC, STIL scan description, BIST description and their
read-back in a top session). Its release commit adds the release record
R08 and the integration notes to commit d73e08f, on which the release run
ran, and changes no input of the layout or the sign-off.

The release run (`signoff run signoff/itp.toml --release`, R08) ends in
`SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with nothing open. The clean-checkout run R07 on f89d51d
ends in `SIGNOFF PASS itp: 28 passed` (the same, with `record` not
compared, since it wrote `runs/signoff.csv`). The mbist power run and the
project's own checks on the routed layout pass, and the list of open items
was empty (then `signoff/pending`; since release 1.2 it is `tb/pending`,
still empty). Integration needs are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 figures are from run R07, `make signoff` on a clean checkout of
commit f89d51d with an empty build folder, and the release run R08 gave the
same figures. Release 1.1 figures are from run R09, `make signoff` on a clean
checkout of commit 06b95b2, which rebuilt the 1.0 layout (its DEF and netlist
byte for byte those of R07) and then the ECO. Release 1.2 figures are from
run R10, `make signoff` on a clean checkout of commit 5ee6b63, which rebuilt
1.0 and 1.1 (their DEF and netlists byte for byte those of R09) and then
the 1.2 ECO; R11 repeated it on 5ac1d02 with the same figures and ran the
1.2 release bars. The commits after 5ee6b63 change no synthesis or layout
input: documents, run records, `runs/signoff.csv`, the 1.2 picture and its
make rule (`make r12-picture`), the DRC window count
(`flow/drc_windows.py`), and the equivalence jobs on the routed netlists,
which `make signoff` now runs (commits ace7953 to 84f0fa4; they ran on the
R11 build, and the whole `make signoff` of those commits was not run).
RTL freeze is declared at commit 04306ff (queue depth 18). The outline fixed
with it is a 227.88 x 115.02 um die (26,211 um2) and a 225.72 x 112.86 um
core (25,475 um2), which the limits hold as a goal and which both ECOs keep.

Release 2.0 figures are from run R14, `make r20-signoff` with `--record`
on commit ec53986, on a 2.0 layout built from that commit, and its repeat
on a clean clone of 39d8244 gave the same figures. Release 2.1 figures are
from run R15, `make r21-signoff` with `--record` on commit 82ba2c1.

Run R16 signed off all five releases on one clean checkout of commit
03c3dad: `make signoff`, with 1.0, 1.1 and 1.2 one after another beside
2.0 and then 2.1, rebuilt every layout and ended with `SIGNOFF PASS` for
itp, itp-1.1, itp-1.2, itp-2.0 and itp-2.1, each `record` check comparing
20 of 20 figures, and with the project's checks, their failure cases and
the equivalence jobs passing. Every routed DEF had the MD5 of its earlier
record (R11 for 1.x, R14 for 2.0, R15 for 2.1), so the figures of R07, R09,
R10, R14 and R15 stand for the layouts of 03c3dad. It took 2 h 17 min.
The release bars of 2.1 then passed on the same build with nothing open
(`SIGNOFF PASS itp-2.1: 31 passed`), and five DRC draws on 2.1 passed
(R16, sections 3 and 4). `signoff lock` passes. The
commits after 03c3dad change no synthesis or layout input: records,
documents and the hand-made mutant check of the 2.1 logic (`make
r21-mutants`, run on the R15 build, 8 of 8 caught).

The targets of the specification are set against the measured results
below. The clock of 1.2, 2.0 and 2.1 is 1.000 ns, and 2.0 and 2.1 have
their own outline and macro powers (the locked 2.0 limits); every other
target is the same for all five releases.

| Target | Limit | 1.0 (R07, f89d51d) | 1.1 (R09, 06b95b2) | 1.2 (R10, 5ee6b63) | 2.0 (R14, ec53986) | 2.1 (R15, 82ba2c1) | Source |
|---|---|---|---|---|---|---|---|
| Clock at SS, 5% OCV, all modes | 1.111 ns (1.2, 2.0, 2.1: 1.000 ns) | setup slack +66.5 ps | setup slack +58.0 ps | setup slack +8.3 ps at 1.000 ns | setup slack +40.4 ps at 1.000 ns | setup slack +40.9 ps at 1.000 ns | `slack` |
| Hold at FF, all modes | 0 ps | +9.5 ps | +9.4 ps | +9.8 ps | +8.5 ps | +5.1 ps (shift, new write data flop) | `slack` |
| Lookup latency | at most 6 cycles | 6 | 6 | 6 | 6 | 6 | bench, workload |
| Redirect to restored history | at most 3 cycles | 1 | 1 | 1 | 1 | 1 | bench, redirect |
| Lookup stalls after the clear | 0 | 0 | 0 | 0 | 0 | 0 | bench, workload |
| Retire updates, retire offering every cycle | at least 50% | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | bench, workload |
| March C- on 16 macros | at most 8,000 cycles | 2,571 | 2,571 | 2,571, at 1.000 ns | 2,571, at 1.000 ns | 2,571, at 1.000 ns | bench, mbist |
| BIST result per macro | pass or fail and first failing row, through the port | 16 of 16 macros, on the RTL and both netlists (R08) | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | `bench` and `gatesim`, mbist_fault |
| Static IR drop per rail, func | at most 3% | 1.13% | 1.13% | 1.20% (bound at 1.0 GHz, an estimate: 1.33%) | 1.22%, a run with the 1.0 GHz macro powers | 1.22%, a run with the 1.0 GHz macro powers | `ir` |
| Static IR drop per rail, mbist | at most 3% | 1.14% | 1.14% | 1.20% (bound 1.33%) | 1.22%, a run with the 1.0 GHz macro powers | 1.22%, a run with the 1.0 GHz macro powers | `power,ir` with the mbist workload |
| SLVT share | at most 35% | 2.80% | 3.33% | 3.43% | 5.85% | 5.85% | `make slvt-check`, routed |
| Outline | 2:1 at 52% starting utilization, die 26,210 to 26,212 um2 | 225.72 x 112.86 um core, 52.00%, die 26,211 um2 | unchanged (frozen) | unchanged (frozen) | square, 148.50 x 148.50 um core, 60.22% starting utilization, die 22,698 um2 (2.0 limits: 22,698 to 22,699) | 2.0's, frozen | `make floorplan-check`, `goals`, `frozen` |
| BIST muxes on SRAM inputs | one level | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | `make bist-paths-check`, routed |
| SRAM read data to first flop | wire and buffers | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | `make bist-paths-check`, routed |
| Scan chains | 16, within 5% | 16 of 579 to 580 flops, 0.17%, all shift | the same chains, all shift | the same chains, all shift | 16 of 579 to 580 flops, 0.17%, all shift | 16 of 579 to 580 flops, 0.17%, all shift; chains 3 and 7 gain a spare flop | `make scan-shift-check`, routed |
| M7 reservation | one track in three free | 0 of 17,735 M7 shapes on a reserved track | 0 of 18,173 | 0 of 18,282 | 0 of 14,829 | 0 of 14,857 | `make route-check` |
| Port registers against the mean clock, func | 5% of the period, 55 ps (1.2, 2.0: 50 ps); plan and 2.0 target 25 ps | 30.1 ps | 30.4 ps | 30.4 ps | 14.0 ps (sign-off, 416 registers); 10.7 ps on the 384 the ports reach directly, every corner (project check) | 15.5 ps (sign-off); 10.7 ps on the 384 the ports reach directly, every corner (project check) | `clocks` |
| SRAM clock lead (plan; 2.0 target) | at least 30 ps at FF (2.0: and at most 60 ps at SS) | 26.4 to 42.2 ps, four macros under | 26.3 to 42.5 ps, the same four macros under | the clock tree of 1.1 | 36.8 to 43.9 ps at FF, at most 55.6 ps at SS (limit 60 ps) | 36.8 to 43.9 ps at FF, at most 55.6 ps at SS | route report |
| DRC, LVS | no error beyond a stock block | pass | pass | pass | pass | pass | `drc`, `lvs` |
| Cells | planned 28,000 at synthesis and about 33,000 after layout (R01), at most 56,000 | 27,759 at synthesis, 32,877 after layout | 27,887 at synthesis, 33,278 after layout | 27,887 at synthesis, 33,308 after layout | 28,044 at synthesis, 33,034 after layout, 315 of them spare cells and their ties | 28,046 at synthesis of the 2.1 RTL (reference only), 33,034 after layout, the cells of 2.0 | `size` |
| Spare cells (2.0, 2.1) | about 1% of the placed cells, in groups of the same mix | n/a | n/a | n/a | 280 in 35 groups with 35 ties, 0.85% | 11 used in 3 groups, 269 remaining | spare cell check, routed |

The mutant draw catches 30 of 30 general and 18 of 20 control mutants in
1.0, and 29 of 30 and 19 of 20 in 1.1, 1.2, 2.0 and 2.1, and the testbench
reaches 100% of lines and 99.6% of branches in all five (R07, R09, R10,
R14, R15). The eight hand-made mutants of the 2.1 logic all fail the 2.1
testbench (R15, section 5). The worst paths of the three known risks keep
+91.7, +115.6 and +253.1 ps in 1.0, +88.5, +89.5 and +156.3 ps in 1.1,
+22.1, +18.6 and +46.2 ps in 1.2 at 1.000 ns, +89.6, +216.1 and +153.3 ps
in 2.0 and +89.6, +125.2 and +153.3 ps in 2.1 at 1.000 ns (serial local
lookup, select stage, checkpoint restore), at SS, from `make
critical-paths` on each sign-off run. The retire inputs keep +8.3 ps in 1.2,
+40.4 ps in 2.0 and +40.9 ps in 2.1.

## Open items

- Release 2.0: the SRAM lead trim on the routed database aims 2.5 ps (FF)
  and 1 ps (SS) inside the window, because the router's extraction read the
  GTC leads up to 2.1 ps longer than sign-off's (R13). These guards were
  fitted on one layout. Release 2.1 does not test them on a second one: the
  two leaves that gained a sink carry no register that launches into a
  macro, and its leads equal 2.0's to 0.1 ps (R15, section 5).
- Release 2.1: the mask of the LTC hit costs the select stage about 92 ps
  at SS. The worst path through the LTC hit, from
  `u_ltc.lookup_forward_q2` to `lu_rsp_target[4]`, keeps 73.5 ps on the
  sign-off inputs (63.2 ps in the router's own timing), and the named
  select-stage path 125.2 ps (2.0: 216.1 ps), above the layout's worst
  slack of 40.9 ps (R15, section 6). The spare BUFx2 of group 16 is the next step if that
  margin is needed.
- Release 2.1: hold in shift at FF keeps 5.1 ps (2.0: 8.5 ps), on the new
  write data flop's input from `cfg_wdata[3]`. The spare BUFx2 of group 2
  is left unused.
- Release 2.1: the equivalence job proves a copy of the routed netlist in
  which the two spare flops carry the names of the RTL registers they hold,
  because it pairs a register without reset only by name (tools/README.rst,
  section 13). The sign-off `equiv` check needs no such names. CI does not
  run the spare map, which needs the routed 2.0 database.
- Release 2.1: the four-state reset check of the netlist reports `scan_out`
  unknown after reset and does not judge it, since each bit comes from a
  chain's last data flop and the specification gives it no meaning outside
  test mode (section 11).
- Release 2.1: the testbench does not cover a CONTROL write outstanding
  when `rst_n` is asserted, global only with hash select, or global only
  with parity errors and displaced reads other than in the random runs.
  ID is the same as in 2.0; software tells 2.1 by writing bit 3 of CONTROL
  and reading it back.
- Release 2.0: the DRC deck checked 159 of the die's 256 windows over nine
  draws. Of the 97 unchecked, 80 lie mostly over the macros, and the other
  17 hold 1,392 cells, among them 51 spare cells (R14, section 4).
- Release 2.1: five draws checked 138 of the die's 256 windows. All 18
  cells whose connections changed lie in checked windows, and all 30
  rerouted nets touch one, though parts of the long ones lie outside
  (R16, section 4).
- Release 2.0: the spare cells are 0.85% of the placed cells (280 in 35
  groups), a little under the 1% asked for. Release 2.1 used 11 of them in
  three groups, and 269 remain.
- Releases 1.0 to 1.2, found by the 2.0 clock figures check on the R11
  sign-off inputs of 1.2: besides the four short leads at FF below, the
  SRAM clock leads of 10 macros exceed 60 ps at SS (up to 68.5 ps), a bound
  that no 1.x record had measured (R13, section 4).
- All releases: the port registers sit up to 30.1 ps (1.0) and 30.4 ps
  (1.1, 1.2) from the mean clock arrival, within the sign-off limit but
  over the plan's 25 ps, and four SRAM clock pins (LHT and LTC banks 1 and
  3) lead their launching registers by 26.4 to 29.0 ps (1.0) and 26.3 to
  29.0 ps (1.1) at FF, under the plan's 30 ps. S2 met both. Hold and the
  port budgets are met in sign-off. R07 gives the cause and the next step.
  Both ECOs keep the 1.0 clock tree.
- The first estimate of the size was about 50,000 cells. At the largest
  accepted queue depth the design has 28,000 cells at synthesis and about
  33,000 after layout, so the planned size was corrected in R01, not padded.
  The limits now give a ceiling of 56,000 cells, twice the corrected size.
- All releases: the DRC deck runs on 56 of the die's 276 windows in each
  sign-off run, as the sign-off command samples them. Two further draws of
  56 (`--seed 2` and `--seed 3`) passed on each layout (R08 and R11 for 1.0,
  R10 and R11 for 1.1 and 1.2). The three draws check 112 windows of each
  layout and leave 164 unchecked, most of them in the west and east macro
  fields (R11, section 4); 20 of the 293 cells that the 1.2 ECO changed
  lie in unchecked windows. The macros are black boxes.
- All releases: the sign-off `rtl` check leaves 53 (1.0) and 71 (1.1, 1.2)
  of 29,068 compare points to random cycles. The equivalence job proves
  the routed netlists equal to the RTL in full (R11, section 3), with the
  scan enable and test mode held at 0.
- Control mutants that the testbench cannot see at the ports: two in 1.0
  (the starvation counter's reset value, and the control port's address
  register loading while the master holds the address), and one in 1.1
  and 1.2 (a bit of the reset value of `u_ltc.head_wait_q`).
- Release 1.0 only: a folding redirect to the open entry with 31 entries
  live leaves that entry open, so an older branch that holds it restores
  the folded history (interface specification, section 4.6). Releases 1.1
  and 1.2 mend it.
- Releases 1.1 and 1.2: one general mutant survives, the constant 2 of the
  redirect outcome of the full flag. That outcome reaches only responses
  that the same redirect removes, so the mutant shows only while
  `lu_rsp_valid` is low (R09, section 7).
- Release 1.2: setup keeps +8.3 ps at SS at 1.000 ns, on a retire input
  (R10, section 5). The IR drop at 1.0 GHz is a scaled bound, not a run,
  since the specification gives the macro powers at 900 MHz only.
- The router's own netlist update was tried on the 1.1 change (R10, section
  6): it proved equal and kept the clock tree, but took the scan flops back
  to plain flops and moved 9,062 cells, so the 1.1 patch stays the
  project's script.

## Building and testing

The test command is `.ci/run`, which runs `make -j4 ci`: the testbench,
mutants and coverage through the sign-off command, beside the flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off and the project's own checks with their failure cases, beside
the 1.1 configuration's lock, design and testbench checks on the patched
copy, with the patched testbench required to fail on the 1.0 RTL, beside
the 1.2 configuration's lock and design checks, and beside the 2.0 flow
through placement with its floorplan and spare-cell checks and their
failure cases, the early sign-off of itp-2.0 on the placed layout, the
equivalence of the placed 2.0 netlist with the 1.1 RTL, and the itp-2.0
lock and design checks, and beside the itp-2.1 lock, design and testbench
checks, with the 2.1 testbench required to fail on the 2.0 RTL. The spare
map needs the routed 2.0 database, which CI does not build, so its
equivalence with the 2.1 RTL (`make r21-equivalence-mapped`, under a minute
once the 2.0 layout exists) runs outside CI.

| Target | What it does |
|---|---|
| `make all` | synthesis, layout to GDS, reports and pictures |
| `make sim` | the twelve testbench runs in both simulators |
| `make signoff` | the whole sign-off, the mbist power run, the named critical paths, the project's checks and the equivalence job on the routed layout, for 1.0, then the 1.1 ECO and the 1.2 ECO (8 threads), and beside them for 2.0, then 2.1 (4 threads) |
| `make handoff` | GDS, netlist, DEF, LEF, Liberty per mode and corner, SPEF, SDC, scan and BIST descriptions, and their read-back in a top session, for 1.0, 1.1, 1.2, 2.0 and 2.1 (with the spare-cell list, used spares marked in 2.1) |
| `make r21-layout` | release 2.1 alone: the spare map on the routed 2.0 database, its routing, GDS, picture and reports |
| `make r21-signoff` | the 2.1 sign-off, its mbist power run, critical paths, equivalence of the routed netlist with the 2.1 RTL and its failure case, and the 2.1 checks (routed layout, mask layers against 2.0, spare cells used and remaining, reset of the netlist, clock figures, scan shift, SLVT share, BIST paths) |
| `make r21-drc-draws` | DRC draws with seeds 2 to 5 on the 2.1 layout, and the windows they checked with the cells and nets of the change |
| `make r21-bench` | the twelve runs of the 2.1 testbench on the 2.1 RTL |
| `make r20-layout` | release 2.0 alone: synthesis of the 1.1 RTL at 1.000 ns and the square layout to GDS, picture and reports |
| `make r20-signoff` | the 2.0 sign-off, its mbist power run, critical paths, leakage and overflow, equivalence of the routed netlist and the 2.0 checks (floorplan, spare cells, clock figures, scan shift, SLVT share, BIST paths) |
| `make r20-drc-draws` | DRC draws with seeds 2 to 9 on the 2.0 layout, four at a time, and the count of the windows checked |
| `make eco-route` | the 1.1 ECO alone: patched sources, synthesis, logic patch and the layout stage on the 1.0 database |
| `make r12-layout` | the 1.2 timing ECO alone, on the routed 1.1 database, with its GDS, picture and reports |
| `make r12-reports` | failing endpoints by class before and after the 1.2 ECO, leakage and Vt counts, and global-route overflow of 1.1 and 1.2 |
| `make update-trial` | the trial of the router's netlist update on a copy of the routed 1.0 database (R10, section 6) |
| `make eco-bench` | the twelve runs of the 1.1 testbench on the 1.1 RTL |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make equivalence` | equivalence of a netlist with the RTL |
| `make r12-equivalence` | equivalence of the routed 1.1 and 1.2 netlists with the 1.1 RTL, and its failure case (R11, section 3) |

The flow needs the installed sign-off command `signoff`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, z3, and NumPy for the
1.1 logic patch. Only `SIGNOFF PASS` from `signoff` counts as signed off. The four team tools
and their versions, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/plan.rst](doc/plan.rst): units, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/integration.rst](doc/integration.rst): notes for the top level
- [runs/runs.rst](runs/runs.rst): the runs and their records
