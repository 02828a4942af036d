# Tamalpais-ITP

Tamalpais-ITP is the indirect branch target predictor of one core front end,
hardened as the partition `itp` in ASAP7 at 900 MHz. Each lookup reads a
global target cache indexed by the PC and a 40-bit path history, and a local
target cache indexed by the PC and the branch's own history, and a chooser of
2-bit counters picks the provider. Retired branches train the four tables
through an update queue, and redirects restore the path history from a
32-entry checkpoint file. The block holds 16 single-port SRAM macros with
March C- BIST collars, 16 scan chains and 817 clock gates (R07).

![Routed layout of itp](doc/images/itp_routed.png)

The picture is the routed layout of release 1.0 (commit f89d51d) without M8
and M9, written by `make route-picture readme-picture`. Release 1.1 keeps
the placement of every cell of it that the ECO does not remove.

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
project's own checks on the routed layout pass, and `signoff/pending` is
empty. Integration needs are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 figures are from run R07, `make signoff` on a clean checkout of
commit f89d51d with an empty build folder, and the release run R08 gave the
same figures. Release 1.1 figures are from run R09, `make signoff` on a clean
checkout of commit 06b95b2, which rebuilt the 1.0 layout (its DEF and netlist
byte for byte those of R07) and then the ECO. The commits after 06b95b2
change only documents, run records, `runs/signoff.csv` and the opening
comment of `flow/eco_patch.py`. RTL freeze is declared at
commit 04306ff (queue depth 18). The outline fixed with it is a 227.88 x
115.02 um die (26,211 um2) and a 225.72 x 112.86 um core (25,475 um2), which
the limits hold as a goal and which the ECO keeps.

The targets of the specification are set against the measured results
below.

| Target | Limit | 1.0 (R07, f89d51d) | 1.1 (R09, 06b95b2) | Source |
|---|---|---|---|---|
| Clock at SS, 5% OCV, all modes | 1.111 ns | setup slack +66.5 ps | setup slack +58.0 ps | `slack` |
| Hold at FF, all modes | 0 ps | +9.5 ps | +9.4 ps | `slack` |
| Lookup latency | at most 6 cycles | 6 | 6 | bench, workload |
| Redirect to restored history | at most 3 cycles | 1 | 1 | bench, redirect |
| Lookup stalls after the clear | 0 | 0 | 0 | bench, workload |
| Retire updates, retire offering every cycle | at least 50% | 50% in the worst phase | 50% in the worst phase | bench, workload |
| March C- on 16 macros | at most 8,000 cycles | 2,571 | 2,571 | bench, mbist |
| BIST result per macro | pass or fail and first failing row, through the port | 16 of 16 macros, on the RTL and both netlists (R08) | 16 of 16 macros, on the RTL and both netlists | `bench` and `gatesim`, mbist_fault |
| Static IR drop per rail, func | at most 3% | 1.13% | 1.13% | `ir` |
| Static IR drop per rail, mbist | at most 3% | 1.14% | 1.14% | `power,ir` with the mbist workload |
| SLVT share | at most 35% | 2.80% | 3.33% | `make slvt-check`, routed |
| Outline | 2:1 at 52% starting utilization, die 26,210 to 26,212 um2 | 225.72 x 112.86 um core, 52.00%, die 26,211 um2 | unchanged (frozen) | `make floorplan-check`, `goals`, `frozen` |
| BIST muxes on SRAM inputs | one level | 1,052 of 1,052 inputs | 1,052 of 1,052 inputs | `make bist-paths-check`, routed |
| SRAM read data to first flop | wire and buffers | 896 of 896 bits | 896 of 896 bits | `make bist-paths-check`, routed |
| Scan chains | 16, within 5% | 16 of 579 to 580 flops, 0.17%, all shift | the same chains, all shift | `make scan-shift-check`, routed |
| M7 reservation | one track in three free | 0 of 17,735 M7 shapes on a reserved track | 0 of 18,173 | `make route-check` |
| Port registers against the mean clock, func | 55 ps (plan: 25 ps) | 30.1 ps | 30.4 ps | `clocks` |
| SRAM clock lead at FF (plan) | at least 30 ps | 26.4 to 42.2 ps, four macros under | 26.3 to 42.5 ps, the same four macros under | route report |
| DRC, LVS | no error beyond a stock block | pass | pass | `drc`, `lvs` |
| Cells | planned 28,000 at synthesis and about 33,000 after layout (R01), at most 56,000 | 27,759 at synthesis, 32,877 after layout | 27,887 at synthesis, 33,278 after layout | `size` |

The mutant draw catches 30 of 30 general and 18 of 20 control mutants in
1.0, and 29 of 30 and 19 of 20 in 1.1, and the testbench reaches 100% of
lines and 99.6% of branches in both (R07, R09). The worst paths of the three
known risks keep +91.7, +115.6 and +253.1 ps in 1.0 and +88.5, +89.5 and
+156.3 ps in 1.1 (serial local lookup, select stage, checkpoint restore), at
SS, from `make critical-paths` on each sign-off run.

## Open items

- Both releases: the port registers sit up to 30.1 ps (1.0) and 30.4 ps
  (1.1) from the mean clock arrival, within the sign-off limit of 55 ps but
  over the plan's 25 ps, and four SRAM clock pins (LHT and LTC banks 1 and
  3) lead their launching registers by 26.4 to 29.0 ps (1.0) and 26.3 to
  29.0 ps (1.1) at FF, under the plan's 30 ps. S2 met both. Hold and the
  port budgets are met in sign-off. R07 gives the cause and the next step.
  The 1.1 ECO keeps the 1.0 clock tree.
- The first estimate of the size was about 50,000 cells. At the largest
  accepted queue depth the design has 28,000 cells at synthesis and about
  33,000 after layout, so the planned size was corrected in R01, not padded.
  The limits now give a ceiling of 56,000 cells, twice the corrected size.
- Both releases: the DRC deck runs on 56 of the die's 276 windows in each
  sign-off run, as the sign-off command samples them. Two further draws of
  56 (`--seed 2` and `--seed 3`) on the 1.0 layout also passed (R08). Their
  overlap was not measured, so at least 108 windows of 1.0 are unchecked.
  The 1.1 layout had only the default draw, so 220 of its windows are
  unchecked.
- Both releases: two control mutants survive, and the testbench cannot see
  them at the ports (the starvation counter's reset value, and the control
  port's address register loading while the master holds the address).
- Release 1.0 only: a folding redirect to the open entry with 31 entries
  live leaves that entry open, so an older branch that holds it restores
  the folded history (interface specification, section 4.6). Release 1.1
  mends it and has no such open item.
- Release 1.1: one general mutant survives, the constant 2 of the redirect
  outcome of the full flag. That outcome reaches only responses that the
  same redirect removes, so the mutant shows only while `lu_rsp_valid` is
  low (R09, section 7).

## Building and testing

The test command is `.ci/run`, which runs `make -j3 ci`: the testbench,
mutants and coverage through the sign-off command, beside the flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off and the project's own checks with their failure cases, and beside
the 1.1 configuration's lock, design and testbench checks on the patched
copy, with the patched testbench required to fail on the 1.0 RTL.

| Target | What it does |
|---|---|
| `make all` | synthesis, layout to GDS, reports and pictures |
| `make sim` | the twelve testbench runs in both simulators |
| `make signoff` | the whole sign-off, the mbist power run, the named critical paths and the project's checks on the routed layout, for 1.0 and then for the 1.1 ECO |
| `make handoff` | GDS, netlist, DEF, LEF, Liberty per mode and corner, SPEF, SDC, scan and BIST descriptions, and their read-back in a top session, for 1.0 and 1.1 |
| `make eco-route` | the 1.1 ECO alone: patched sources, synthesis, logic patch and the layout stage on the 1.0 database |
| `make eco-bench` | the twelve runs of the 1.1 testbench on the 1.1 RTL |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make equivalence` | equivalence of a netlist with the RTL |

The flow needs the installed sign-off command `signoff`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, z3, and NumPy for the
1.1 logic patch. The four team tools
and their versions, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/plan.rst](doc/plan.rst): units, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/integration.rst](doc/integration.rst): notes for the top level
- [runs/runs.rst](runs/runs.rst): the runs and their records
