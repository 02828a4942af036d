# Tamalpais-ITP

Tamalpais-ITP is the indirect branch target predictor of one core front end,
hardened as the partition `itp` in ASAP7 at 900 MHz. Each lookup reads a
global target cache indexed by the PC and a 40-bit path history, and a local
target cache indexed by the PC and the branch's own history, and a chooser of
2-bit counters picks the provider. Retired branches train the four tables
through an update queue, and redirects restore the path history from a
32-entry checkpoint file. The block holds 16 single-port SRAM macros with
March C- BIST collars, 16 scan chains and 821 clock gates.

![Routed layout of itp](doc/images/itp_routed.png)

The picture is the routed layout of commit 2e94520 without M8 and M9,
written by `make route-picture readme-picture`.

## Status

Every figure below is from the build of commit 2e94520 (`make all`) and the
whole sign-off run on it (run S2), unless the table says otherwise. RTL freeze is declared at commit
04306ff, whose RTL (queue depth 18) is unchanged since and is the RTL of
every run below. The outline fixed with it is a 227.88 x 115.02 um die
(26,211 um2) and a 225.72 x 112.86 um core (25,475 um2).

The whole sign-off run S2 ends in `SIGNOFF PASS itp: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` (run record
R06), as did S1 on the first clean rebuild (R05). The mbist power run and the project's own checks on the routed layout
also pass. `signoff/pending` is empty.

The targets of the specification are set against the measured results
below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 5% OCV, all modes | 1.111 ns | setup slack +49.6 ps | S2 `slack` |
| Hold at FF, all modes | 0 ps | +8.6 ps | S2 `slack` |
| Lookup latency | at most 6 cycles | 6 | S2 bench, workload |
| Redirect to restored history | at most 3 cycles | 1 | S2 bench, redirect |
| Lookup stalls after the clear | 0 | 0 | S2 bench, workload |
| Retire updates, retire offering every cycle | at least 50% | 50% in the worst phase | S2 bench, workload |
| March C- on 16 macros | at most 8,000 cycles | 2,571 | S2 bench, mbist |
| Static IR drop per rail, func | at most 3% | 1.13% | S2 `ir` |
| Static IR drop per rail, mbist | at most 3% | 1.14% | `power,ir` with the mbist workload, S2 layout |
| SLVT share | at most 35% | 4.11% | `make slvt-check`, routed |
| Outline | 2:1 at 52% starting utilization | 225.72 x 112.86 um core, 52.00% | `make floorplan-check` |
| BIST muxes on SRAM inputs | one level | 1,052 of 1,052 inputs | `make bist-paths-check`, routed |
| SRAM read data to first flop | wire and buffers | 896 of 896 bits | `make bist-paths-check`, routed |
| Scan chains | 16, within 5% | 16 of 579 to 580 flops, 0.17%, all shift | `make scan-shift-check`, routed |
| M7 reservation | one track in three free | 0 of 17,750 M7 shapes on a reserved track | `make route-check` |
| Port registers against the mean clock | 30 ps | 12.4 ps | S2 `clocks` |
| SRAM clock lead at FF | at least 30 ps | 34.7 to 47.3 ps | route report |
| DRC, LVS | no error beyond a stock block | pass | S2 `drc`, `lvs` |
| Cells | planned 28,000 at synthesis and about 33,000 after layout (R01), at most 56,000 | 27,986 at synthesis, 33,108 after layout | R01, S2 |

The mutant draw catches 30 of 30 general and 18 of 20 control mutants, and
the testbench reaches 100% of lines and 99.6% of branches.

## Open items

- The first estimate of the size was about 50,000 cells. At the largest
  accepted queue depth the design has 28,000 cells at synthesis and about
  33,000 after layout, so the planned size was corrected in R01, not padded.
  The limits now give a ceiling of 56,000 cells, twice the corrected size.
- The DRC deck ran on 56 of the die's 276 windows in each sign-off run, as
  the sign-off command samples them. A second draw of 56 (`--seed 2`) on the
  S1 layout also passed. The other windows are unchecked.
- Two control mutants survive, and the testbench cannot see them at the
  ports (the starvation counter's reset value, and the control port's
  address register loading while the master holds the address).
- A folding redirect to the open entry with 31 entries live leaves that
  entry open, so an older branch that holds it restores the folded history
  (interface specification, section 4.4).

## Building and testing

The test command is `.ci/run`, which runs `make -j2 ci`: the testbench,
mutants and coverage through the sign-off command, beside the flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off and the project's own checks with their failure cases.

| Target | What it does |
|---|---|
| `make all` | synthesis, layout to GDS, reports and pictures |
| `make sim` | the twelve testbench runs in both simulators |
| `make signoff` | the whole sign-off, the mbist power run and the project's checks on the routed layout |
| `make handoff` | GDS, netlist, DEF, LEF, Liberty per mode and corner, SPEF, SDC, scan and BIST descriptions |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make equivalence` | equivalence of a netlist with the RTL |

The flow needs the installed sign-off command `signoff`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and z3. The four team tools
and their versions, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/plan.rst](doc/plan.rst): units, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/integration.rst](doc/integration.rst): notes for the top level
- [runs/runs.rst](runs/runs.rst): the runs and their records
