# Tamalpais-ITP

Tamalpais-ITP is the indirect branch target predictor of one core front end,
hardened as the partition `itp` in ASAP7 at 900 MHz (releases 1.0 and 1.1) and
at 1.0 GHz (release 1.2 in the 2:1 slot, releases 2.0 to 2.5 in a square
slot). Each lookup reads a global target cache indexed by the PC and a 40-bit
path history, and a local target cache indexed by the PC and the branch's own
history, and a chooser of 2-bit counters picks the provider. Retired branches
train the four tables through an update queue, and redirects restore the path
history from a 32-entry checkpoint file. The block holds 16 single-port SRAM
macros with March C- BIST collars, 16 scan chains and 817 clock gates (R07).
Release 2.2 gates each macro's clock with the macro's own chip enable, which
brings the functional workload from 111.7 to 83.1 mW (R17). Release 2.3 is
the 2.2 netlist laid out again on the pins of 2.0, so that it drops into
the 2.0 and 2.1 slot (R19). Release 2.4 is 2.3 with the lookup, retire and
BIST outputs closed at the assertion of `rst_n` and the control port closed
from the second `cfg_clk` edge after it, laid out again in the same slot
(R22). Release 2.5 is 2.4 with the logic behind those outputs reset one
clk edge later, so that the outputs are low at the far end of their output
budgets by the edge at which that logic is reset, laid out again in the
same slot (R23). Release 2.4 keeps the fault that 2.5 mends, and releases
1.0 to 2.3 the reset fault that 2.4 mends.

<img src="doc/images/itp_routed_2.5.png" alt="Routed layout of release 2.5" width="320">

The routed release 2.5 layout of R23, built at commit f3ae863, without M8 and M9, written by `make r25-picture`.

## Status

Each column names the run that made its figures and its commit. R07 (repeated
by the release run R08), R09 and R10 ran `make signoff` on a clean checkout,
and R14 and R15 ran `make r20-signoff` and `make r21-signoff` with `--record`.
R16 signed off all five releases on one clean checkout of 03c3dad with every
routed DEF equal to its record. Releases 1.2 and 2.0 to 2.5 run at 1.000
ns, and 2.0 to 2.5 have the outline and macro powers of the locked 2.0
limits. Every other target is the same for all releases. Power is that of
the functional workload at SS from `runs/signoff.csv`, and only 2.2 to 2.5
have a goal for it. R17 ran `make r22-signoff` with `--record` on fbbe31f: every check
passed but `faults`, whose copy of the project lacked the routed netlist,
and `faults` passed alone once the configuration named it (32919b7). The
2.2 column is R17's. R18 signed off all six releases on one clean checkout
of 097805e (`SIGNOFF PASS` for each, record 20 of 20, every routed DEF with
the MD5 of its record, 2 h 43 min), and the 2.2 release run passed with
nothing open. R19 ran `make r23-signoff` with `--record` on c9e3191, on the
2.3 layout built at eba35a7: `SIGNOFF PASS itp-2.3`, with the sign-off's
`frozen` check holding every port, pin shape, the pin order and the
outline to the routed 2.0 DEF. The 2.3 column is R19's. R20 signed off all
seven releases on one clean checkout of 65930e5 (`SIGNOFF PASS` for each,
record 20 of 20, every routed DEF with the MD5 of its record, 2 h 40 min).
R22 ran `make r24-signoff` with `--record` on 5baa477: `SIGNOFF PASS
itp-2.4`, with the `frozen` check holding the pins and outline to the routed
2.0 DEF and both planted reset faults caught by the reset_clk run. The
reset edge check of 2.5 fails the 2.4 layout (open items). The 2.4 column
is R22's. R21, an earlier 2.4 layout, also gave `SIGNOFF PASS`, but failed
three project checks (run record R21, section 3). R23 ran `make
r25-signoff` with `--record` on f3ae863: `SIGNOFF PASS itp-2.5`, with the
`frozen` check holding the pins and outline to the routed 2.0 DEF, and
every project check passed on the routed layout, the reset edge check
among them. The 2.5 column is R23's. The 2.5 release run (`--release`,
R24, at 7be0ee0) passed with record 21 of 21 and nothing pending. R25 ran
`make signoff` on a clean clone of 85282f1: `SIGNOFF PASS` for all nine
releases, every record check passed (20 of 20, or 21 of 21 for 2.4 and
2.5), the 2.4 and 2.5 routed DEFs have the MD5 of R22 and R23, the reset
edge check passed on 2.5 in all four runs and failed the 2.4 layout as its
failure case, and the run ended with exit 0 after 3 h 41 min (run record
R23, section 9).

| Target | Limit | 1.0 (R07, f89d51d) | 1.1 (R09, 06b95b2) | 1.2 (R10, 5ee6b63) | 2.0 (R14, ec53986) | 2.1 (R15, 82ba2c1) | 2.2 (R17, fbbe31f) | 2.3 (R19, c9e3191) | 2.4 (R22, 5baa477) | 2.5 (R23, f3ae863) | Source |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Clock at SS, 5% OCV, all modes | 1.111 ns (1.2 and 2.x: 1.000 ns) | setup slack +66.5 ps | setup slack +58.0 ps | setup slack +8.3 ps at 1.000 ns | setup slack +40.4 ps at 1.000 ns | setup slack +40.9 ps at 1.000 ns | setup slack +18.0 ps at 1.000 ns | setup slack +32.6 ps at 1.000 ns | setup slack +40.5 ps at 1.000 ns | setup slack +24.9 ps at 1.000 ns | `slack` |
| Hold at FF, all modes | 0 ps | +9.5 ps | +9.4 ps | +9.8 ps | +8.5 ps | +5.1 ps (shift, new write data flop) | +8.5 ps | +9.4 ps | +10.1 ps | +11.0 ps | `slack` |
| Power, func workload at SS | 2.2 to 2.5: at most 95.0 mW at 1.000 ns | 100.554 mW | 100.598 mW | 105.723 mW at 1.000 ns | 111.693 mW at 1.000 ns | 111.695 mW at 1.000 ns | 83.058 mW at 1.000 ns (BIST workload 88.74 mW) | 82.866 mW at 1.000 ns (BIST workload 88.57 mW) | 83.496 mW at 1.000 ns (BIST workload 88.99 mW) | 83.068 mW at 1.000 ns (BIST workload 88.58 mW) | `power` |
| Lookup latency | at most 6 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | bench, workload |
| Redirect to restored history | at most 3 cycles | 1 | 1 | 1 | 1 | 1 | 1 | 1 | 1 | 1 | bench, redirect |
| Lookup stalls after the clear | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench, workload |
| Retire updates, retire offering every cycle | at least 50% | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | 50% in the worst phase | bench, workload |
| March C- on 16 macros, clk cycles from the start write to done | at most 8,000 cycles | 2,564 | 2,564 | 2,564, at 1.000 ns | 2,564, at 1.000 ns | 2,564, at 1.000 ns | 2,564, at 1.000 ns | 2,564, at 1.000 ns | 2,564, at 1.000 ns | 2,564, at 1.000 ns | BIST_CYCLES read in the mbist run (R21 record, section 5) |
| BIST result per macro | pass or fail and first failing row, through the port | 16 of 16 macros, on the RTL and both netlists (R08) | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | 16 of 16 macros, on the RTL and both netlists | `bench` and `gatesim`, mbist_fault |
| No transfer at the clk edge at which the logic behind the port is reset, for a fall of `rst_n` anywhere in a cycle | no port accepts a transfer while the logic behind it is in reset | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met: the outputs stay up to the next clk edge (design review, section 9) | not met on the layout: the reset edge check fails by 680 to 793 ps at SS (R23, section 2) | met, at least 79.6 ps at SS and 215.8 ps at FF | `make r25-reset-edges` |
| Static IR drop per rail, func | at most 3% | 1.13% | 1.13% | 1.20% (bound at 1.0 GHz, an estimate: 1.33%) | 1.22%, a run with the 1.0 GHz macro powers | 1.22%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | `ir` |
| Static IR drop per rail, mbist | at most 3% | 1.14% | 1.14% | 1.20% (bound 1.33%) | 1.22%, a run with the 1.0 GHz macro powers | 1.22%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | 0.81%, a run with the 1.0 GHz macro powers | 0.80%, a run with the 1.0 GHz macro powers | 0.80%, a run with the 1.0 GHz macro powers | `power,ir` with the mbist workload |
| SLVT share | at most 35% | 2.80% | 3.33% | 3.43% | 5.85% | 5.85% | 7.12% | 4.87% | 5.11% | 3.49% | `make slvt-check`, routed |
| Outline | 2:1 at 52% starting utilization, die 26,210 to 26,212 um2 | 225.72 x 112.86 um core, 52.00%, die 26,211 um2 | unchanged (frozen) | unchanged (frozen) | square, 148.50 x 148.50 um core, 60.22% starting utilization, die 22,698 um2 (2.0 limits: 22,698 to 22,699) | 2.0's, frozen | 2.0's slot and core, die 22,698 um2 | 2.0's slot and core, die 22,698 um2, and the 542 signal pins of 2.0 (frozen) | 2.0's slot and core, die 22,698 um2, and the 542 signal pins of 2.0 (frozen) | 2.0's slot and core, die 22,698 um2, and the 542 signal pins of 2.0 (frozen) | `make floorplan-check`, `goals`, `frozen` |
| BIST muxes on SRAM inputs | one level | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | `make bist-paths-check`, routed |
| SRAM read data to first flop | wire and buffers | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | 896 of 896 bits | `make bist-paths-check`, routed |
| Scan chains | 16, within 5% | 16 of 579 to 580 flops, 0.17%, all shift | the same chains, all shift | the same chains, all shift | 16 of 579 to 580 flops, 0.17%, all shift | 16 of 579 to 580 flops, 0.17%, all shift; chains 3 and 7 gain a spare flop | 16 of 579 to 580 flops, 0.17%, all shift | 16 of 579 to 580 flops, 0.17%, all shift; no chain starts or ends on a `cfg_clk` flop | 16 of 579 to 580 flops, 0.17%, all shift; no chain starts or ends on a `cfg_clk` flop | 16 of 579 to 580 flops, 0.17%, all shift; no chain starts or ends on a `cfg_clk` flop | `make scan-shift-check`, routed |
| M7 reservation | one track in three free | 0 of 17,735 M7 shapes on a reserved track | 0 of 18,173 | 0 of 18,282 | 0 of 14,829 | 0 of 14,857 | 0 of 15,251 | 0 of 16,344 | 0 of 15,767 | 0 of 16,090 | `make route-check` |
| Port registers against the mean clock, func | 5% of the period, 55 ps (1.2, 2.0: 50 ps); plan and 2.0 target 25 ps | 30.1 ps | 30.4 ps | 30.4 ps | 14.0 ps (sign-off, 416 registers); 10.7 ps on the 384 the ports reach directly, every corner (project check) | 15.5 ps (sign-off); 10.7 ps on the 384 the ports reach directly, every corner (project check) | 8.8 ps (sign-off, 416 registers); 8.7 ps on the 384 the ports reach directly, every corner (project check) | 7.7 ps (sign-off, 417 registers); 7.2 ps on the 384 the ports reach directly, every corner (project check) | 9.0 ps (sign-off, 418 registers); 9.0 ps on the 385 the ports reach directly, every corner (project check) | 11.0 ps (sign-off, 419 registers); 11.0 ps on the 385 the ports reach directly, every corner (project check) | `clocks` |
| SRAM clock lead (plan; 2.0 target) | at least 30 ps at FF (2.0: and at most 60 ps at SS) | 26.4 to 42.2 ps, four macros under | 26.3 to 42.5 ps, the same four macros under | the clock tree of 1.1 | 36.8 to 43.9 ps at FF, at most 55.6 ps at SS (limit 60 ps) | 36.8 to 43.9 ps at FF, at most 55.6 ps at SS | 30.7 to 37.6 ps at FF, at most 57.9 ps at SS, behind the gates | 32.7 to 39.6 ps at FF, at most 54.8 ps at SS, behind the gates | at least 33.7 ps at FF, at most 58.6 ps at SS, behind the gates | at least 31.5 ps at FF, at most 53.2 ps at SS, behind the gates | route report |
| DRC, LVS | no error beyond a stock block | pass | pass | pass | pass | pass | pass | pass | pass | pass | `drc`, `lvs` |
| Cells | planned 28,000 at synthesis and about 33,000 after layout (R01), at most 56,000 | 27,759 at synthesis, 32,877 after layout | 27,887 at synthesis, 33,278 after layout | 27,887 at synthesis, 33,308 after layout | 28,044 at synthesis, 33,034 after layout, 315 of them spare cells and their ties | 28,046 at synthesis of the 2.1 RTL (reference only), 33,034 after layout, the cells of 2.0 | 28,232 at synthesis (16 more clock gates than 2.1), 33,012 after layout | 28,232 at synthesis (the 2.2 netlist), 33,100 after layout | 27,987 at synthesis (the 2.4 RTL), 32,959 after layout | 28,058 at synthesis (the 2.5 RTL), 33,338 after layout | `size` |
| Spare cells (2.0 to 2.5) | about 1% of the placed cells, in groups of the same mix | n/a | n/a | n/a | 280 in 35 groups with 35 ties, 0.85% | 11 used in 3 groups, 269 remaining | 280 in 35 groups with 35 ties, 0.85%, all unused | 280 in 35 groups with 35 ties, 0.85%, all unused | 280 in 35 groups with 35 ties, 0.85%, all unused | 280 in 35 groups with 35 ties, 0.84%, all unused | spare cell check, routed |

Mutants, coverage and the named critical paths of each release, and the
release histories with their pictures, are in
[doc/releases.rst](doc/releases.rst).

## Open items

- Releases 1.0 to 2.3 keep the reset fault that 2.4 mends: the lookup,
  retire and BIST outputs stay up to the next clk edge after `rst_n` falls,
  and the control port takes a request raised in the first two to three
  `cfg_clk` cycles of a clk reset (design review, section 9). They are not
  changed.
- Release 2.4 keeps the fault that 2.5 mends: on its layout the logic
  behind the five reset-closed outputs takes the clk reset at the first clk
  edge after the fall of `rst_n`, at which those outputs are not yet low at
  the far end of their output budgets, so the pins can show a lookup and a
  record taken at the edge at which the reset drops them. The reset edge
  check fails the 2.4 layout by 680 to 793 ps at SS; it is the check's
  failure case (`make r25-reset-edges-fail`, run record R23, section 2).
  2.4 is not changed.
- Release 2.4: only the default DRC draw ran (passed); the further draws of
  `make r24-drc-draws` have not run.
- Releases 2.4 and 2.5: two mutants of the sign-off draw survive, as in the
  earlier releases' 29 of 30 and 19 of 20: the constant 2 of
  `redirect_gap == 2` in `itp_history.sv` and the reset value of
  `u_ltc.head_wait_q` in `itp_table.sv`. No test was added for them.
- Release 2.5: the layout flow does not time the fall of `rst_n` through
  the port reset's clear to the five outputs; it bounds `rst_n` only to the
  synchronizer clears. On the 2.5 layout the fall reaches the outputs 532
  to 666 ps after the pin at SS (2.4: 415 to 481 ps), through nine buffers
  before the port reset, and the rule holds by the stage's edge with at
  least 79.6 ps. The reset edge check in `make r25-checks` judges each
  layout anew (run record R23, section 4).
- Release 2.5: the default DRC draw and seeds 2 to 5 passed and checked 140
  of the die's 256 windows, leaving 116 unchecked (`make r25-drc-draws`, run
  record R23, section 6).
- Release 2.5: CI ran in 16 min 48 s on a clean clone of 7be0ee0 with an
  empty environment, beside a whole `make signoff`, so the time is an upper
  bound.
- Release 2.5: the reset edge check keeps the clock uncertainty on both of
  its slacks, which makes it 41 ps stricter than the rule, and runs at SS
  and FF, not TT.
- Release 2.3: the release run (`--release`) and `make r23-handoff` have
  not run. The views were read back with every arc met only in R19's
  development build, and the abstract comparison with 2.0 has not run; the
  sign-off `frozen` check and the pin check hold the pins to 2.0 (R19, R20
  section 3).
- Release 2.3: only the default DRC draw and seeds 2 and 3 ran (all
  passed); seeds 4 and 5 and the window count are open (R20, section 3).
- Releases 2.3 and 2.4: CI no longer places them; it places 2.5, whose flow
  is theirs.
- Releases 2.2 to 2.5: no further power recovery in the cells (clock tree,
  sizing, Vt) was tried; the goal is met by 11.9 mW (2.5) with the gates
  alone.
- Releases 2.2 and 2.3: the testbench alone does not see a stopped clock on
  one chooser macro in its four-state run, and the macro models' unknown
  read data after an idle edge no longer arise. The gating bench covers
  both.
- Release 2.2 (closed by 2.3): the pin stage placed the pins afresh from the
  2.2 netlist, so 491 of the 544 pins lie elsewhere along their edges than
  in 2.0 and 2.1, and the abstract comparison with 2.0 fails (R18). Release
  2.3 takes every pin from the routed 2.0 layout (R19).
- Release 2.2 (closed by 2.3): the stitching made the `cfg_clk` flop
  `u_cfg_port.u_ack_sync.stable_q` the head of chain 4. Its `scan_in[4]`
  arcs in the func and mbist views relate to `cfg_clk`, and read -105.1 ps
  at SS in R18's read-back at 1.111 ns. In 2.3 no chain starts or ends on a
  `cfg_clk` flop, and every arc of its views relates to its pin's clock
  (R19, section 6).
- Release 2.2: five DRC draws checked 138 of the die's 256 windows and left
  118 (R18, section 4).
- SRAM lead trim guards: sign-off read the leads of 2.0, 2.2 and 2.3 up to
  1.4 ps shorter than the router at FF and up to 2.7 ps longer at SS. 2.2
  exceeded its 1 ps SS guard by 0.4 ps on one lead. 2.3's guards, 2.0 ps at
  FF and 3.5 ps at SS, were set from 2.0 and 2.2 and held (R19, section 5).
- Release 2.0: the spare cells are 0.85% of the placed cells (280 in 35
  groups), a little under the 1% asked for. 2.1 used 11 in three groups, and
  269 remain. 2.2 to 2.5 hold the same 280, all unused.

The other open items of releases 1.0 to 2.1 are given in section 11, "Open
Items of Earlier Releases", of [doc/releases.rst](doc/releases.rst).

Closed are the clock figures that 1.x missed, which 2.0 and 2.1 meet (port
registers within 10.7 ps, SRAM leads of 36.8 to 43.9 ps at FF and at most
55.6 ps at SS) and 2.2 to 2.5 meet behind their gates. 2.2 meets the power
goal of 95.0 mW with 83.06 mW (R17), 2.3 with 82.87 mW (R19), 2.4 with
83.50 mW (R22) and 2.5 with 83.07 mW (R23). The
release runs of 2.0, 2.1, 2.2, 2.4 and 2.5 passed with nothing on the
pending list (R14, R16, R18, R22, R24), and `tb/pending` is empty.

## Building and testing

The test command is `.ci/run`, which runs `make -j4 ci` with the following
side by side:

- 1.0: the testbench, mutants and coverage through the sign-off command, and
  the flow through placement with the equivalence of the placed netlist, the
  early sign-off and the project's checks with their failure cases
- 1.1 and 2.1: the lock, design and testbench checks of each configuration,
  each testbench required to fail on the RTL before it; 1.2: the lock and
  design checks
- 2.0 and 2.5: the flow through placement with the floorplan and spare-cell
  checks and their failure cases, the early sign-off on the placed layout,
  the equivalence of the placed netlist with its RTL, and the lock and design
  checks (2.5 also the pin and chain end checks with their failure cases,
  a moved pin among them, the testbench, the 2.4 bench's reset_clk run
  required to fail on the 2.2 RTL, and the gating bench with its failure
  cases)

CI builds no routed layout, so the 2.1 spare map (`make r21-equivalence-mapped`
once the 2.0 layout exists), the routed checks, the pin file against the
routed 2.0 DEF (`make r23-pin-file-check`), the reset edge check of 2.5
(`make r25-reset-edges`) and the DRC draws run outside it. CI no longer
places 2.2 to 2.4, whose flow 2.5 takes. The main make targets are below.
Releases 2.0 to 2.5 each have `rNN-layout`, `rNN-signoff`, `rNN-checks`,
`rNN-handoff` and `rNN-picture`, and 1.1 and 1.2 have `eco-signoff`,
`r12-signoff` and their `-handoff`.

| Target | What it does |
|---|---|---|
| `make all` | synthesis, the 1.0 layout to GDS, reports and pictures |
| `make sim` | the twelve testbench runs in both simulators |
| `make signoff` | for every release: layout, sign-off, mbist power run, named critical paths, equivalence of the routed netlist and project checks; 1.0, 1.1 and 1.2 in turn (8 threads), beside 2.0 then 2.1 (4 threads) and 2.2 then 2.3 (4 threads), 2.3 and 2.4 (4 threads) after the 2.0 sign-off, and 2.5 (4 threads) after 2.4 |
| `make handoff` | GDS, netlist, DEF, LEF, Liberty per mode and corner, SPEF, SDC, scan and BIST descriptions and their read-back in a top session, for every release (2.x with the spare-cell list) |
| `make r22-gating` | the gating bench: each macro's clock pulses against its accessed cycles in the workload and BIST runs, and a pulse in every shift cycle, on the RTL and a netlist |
| `make r22-mutants`, `make r21-mutants` | the hand-made mutants of the 2.2 gates (testbench and gating bench) and of the 2.1 logic (testbench) |
| `make r25-bench`, `make r24-bench`, `make r24-bench-on-2.2` | the 2.4 testbench on the 2.5 and the 2.4 RTL, and its reset_clk run on the 2.2 RTL, which must fail |
| `make r25-reset-edges`, `make r25-reset-edges-fail` | the fall of `rst_n` to the five reset-closed outputs against the edge at which the logic behind them takes the reset, on the 2.5 sign-off inputs in func and mbist at SS and FF; its failure case is the 2.4 layout |
| `make r25-drc-draws`, `make r24-drc-draws`, `make r23-drc-draws`, `make r22-drc-draws`, `make r21-drc-draws`, `make r20-drc-draws` | further DRC draws of each 2.x layout and the windows they checked |
| `make r23-pin-file`, `make r23-lead-spread` | the pin file of the 2.0 slot written again from the routed 2.0 DEF; the router's SRAM leads against sign-off's on the 2.0, 2.2 and 2.3 layouts |
| `make eco-route`, `make r12-layout` | the 1.1 ECO and the 1.2 timing ECO alone |
| `make r12-reports`, `make r20-reports` | failing endpoints, leakage, Vt counts and global-route overflow |
| `make update-trial` | the router's netlist update tried on a copy of the routed 1.0 database (R10, section 6) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make equivalence`, `make r12-equivalence` | equivalence of a netlist with the RTL; of the routed 1.1 and 1.2 netlists with the 1.1 RTL |

The flow needs the installed sign-off command `signoff`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, z3, and NumPy for the 1.1
logic patch. Only `SIGNOFF PASS` from `signoff` counts as signed off. The four
team tools and their versions, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/plan.rst](doc/plan.rst): units, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/integration.rst](doc/integration.rst): notes for the top level
- [doc/releases.rst](doc/releases.rst): what each release changed, its runs and pictures
- [runs/runs.rst](runs/runs.rst): the runs and their records
