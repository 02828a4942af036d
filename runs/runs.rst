.. ===========================================================================
.. runs.rst
.. Table of the runs of the itp partition
.. ===========================================================================

========
Runs
========

Each run that decided something is listed below with its record. WNS and
hold are the worst over the functional modes (setup at SS, hold at FF), and
area is the standard-cell area.

.. table:: Runs

   ===== ======== ================ ========= ====== ========= ======== ===== ===========
   Run   Commit   Stage reached    WNS (ps)  TNS    Hold (ps) Overflow DRC   Area (um2)
   ===== ======== ================ ========= ====== ========= ======== ===== ===========
   R01   91ef5ee  synthesis        +15 est.  n/a    n/a       n/a      n/a   4,779
   R02   b289135  placement        +98.4     0      -7.0 id.  n/a      n/a   5,810
   R03 A b289135  route, sign-off  +88.7     0      +8.0      0        35 m. n/a
   R03 C 9133db7  route, sign-off  +80.9     0      +9.9      0        19    5,969
   R05   9133db7  GDS, sign-off    +59.3     0      +9.3      0        0     5,939
   R06   2e94520  GDS, sign-off    +49.6     0      +8.6      0        0     5,992
   R07   f89d51d  GDS, sign-off    +66.5     0      +9.5      0        0     5,994
   R08   f89d51d  release          +66.5     0      +9.5      0        0     5,994
   R09   06b95b2  ECO, sign-off    +58.0     0      +9.4      0 (R10)  0     6,031
   R10   5ee6b63  ECO, sign-off    +8.3      0      +9.8      0        0     6,041
   R11   5ac1d02  release          +8.3      0      +9.8      0        0     6,041
   R12   b4f4147  route            +29.1 r.  0      +11.7 r.  0        0 m.  6,004
   R13 B b4f4147  GDS, sign-off    +38.2     0      +11.0     0        0     6,032
   R13 C c68e093  GDS, sign-off    +38.2     0      +11.0     0        0     6,032
   R14   ec53986  release          +40.4     0      +8.5      0        0     6,018
   R15   82ba2c1  ECO, sign-off    +40.9     0      +5.1      n/a      0     6,018
   R16   03c3dad  release, all 5   +40.9     0      +5.1      n/a      0     6,018
   R17   fbbe31f  GDS, sign-off    +18.0     0      +8.5      1 tr.    0     5,963
   R18   097805e  release, all 6   +18.0     0      +8.5      1 tr.    0     5,963
   R19   c9e3191  GDS, sign-off    +32.6     0      +9.4      1 tr.    0     6,007
   R20   65930e5  sign-off, all 7  +32.6     0      +9.4      1 tr.    0     6,007
   R21   e7e104a  GDS, sign-off    +48.4     0      +11.4     n/a      0     5,968
   R22   5baa477  GDS, sign-off    +40.5     0      +10.1     1 tr.    0     6,019
   R23   f3ae863  GDS, sign-off    +24.9     0      +11.0     1 tr.    0     6,051
   R24   7be0ee0  release          +24.9     0      +11.0     1 tr.    0     6,051
   R25   85282f1  sign-off, all 9  +24.9     0      +11.0     1 tr.    0     6,051
   ===== ======== ================ ========= ====== ========= ======== ===== ===========

In the table, "est." is the synthesis tool's own layout estimate, "id." is
hold with ideal clocks before the tree, and "m." counts router markers, not
DRC deck results. R03 C ran on a copy with the floorplan change that 9133db7
then committed, before the M7 strap fix. R04 is a scan fix with no layout
figures of its own. R09's figures are those of the 1.1 ECO layout, whose
incremental global route gives no overflow figure; R10 measured it with a
global route of every net in a report session. R10's figures are those of
the 1.2 layout at 1.000 ns; R11 repeated them on a clean checkout of
5ac1d02 and applied the release bars. R12 to R14 are release 2.0, the
square layout at 1.000 ns, and "r." marks the router's own extraction
where no sign-off ran. R15 is release 2.1, the spare-cell change of the 2.0
layout, whose incremental global route gives no overflow figure. R16 is
``make signoff`` of all five releases on one clean checkout, with the 2.1
release run; its row gives the 2.1 figures, and the other four releases
matched their records. R17 is release 2.2, a new layout of the gated RTL in
the 2.0 slot; "1 tr." is the one track of overflow on one gcell edge that
its global route ended with, as 2.0's did. R18 is ``make signoff`` of all
six releases on one clean checkout, with the 2.2 release run; its row gives
the 2.2 figures, and the other five releases matched their records. R19 is
release 2.3, the 2.2 netlist laid out again on the pins of 2.0. R20 is
``make signoff`` of all seven releases on one clean checkout without the
2.3 release run; its row gives the 2.3 figures, and the other six releases
matched their records. R21 and R22 are release 2.4, the ports closed by the
assertion of ``rst_n``. R21 signed off an earlier RTL and tree setting whose
layout failed three project checks, and its global route overflow was not
kept. R22 is the signed-off 2.4 layout. R23 is release 2.5, the logic
reset one clk edge after the ports close, a new layout in the same slot,
R24 its release run, and R25 is ``make signoff`` of all nine releases on
one clean checkout; its row gives the 2.5 figures, and the other eight
releases matched their records.

Records:

- `r01_queue_depth.rst`: synthesis count and the queue depth
- `r02_first_placement.rst`: first placement of the full design
- `r03_first_route.rst`: clock tree, routing and the first layout sign-off
- `r04_scan_enable.rst`: clock-gate test enables and the scan shift check
- `r05_signoff.rst`: clean rebuild and the whole sign-off
- `r06_grid_density.rst`: denser upper straps for the static drop, sign-off S2
- `r07_closure.rst`: narrowed exceptions, critical paths and the clean-checkout sign-off
- `r08_release.rst`: release 1.0 sign-off, hand-off views and their read-back
- `r09_eco.rst`: release 1.1, the checkpoint rule as an ECO on the 1.0 database
- `r10_grade.rst`: release 1.2, the 1.0 GHz grade as a timing ECO on the 1.1 database
- `r11_release12.rst`: release 1.2 run, clean-checkout repeat of all three sign-offs, DRC window coverage, equivalence of the routed netlists
- `r12_square_placement.rst`: release 2.0, first placement and route of the square floorplan
- `r13_clock_figures.rst`: release 2.0, SRAM clock leads at FF and SS and the port register offsets
- `r14_signoff20.rst`: release 2.0 sign-off, views, DRC draws and release run
- `r15_spare_eco.rst`: release 2.1, the global-only change on spare cells and its sign-off
- `r16_signoff_all.rst`: sign-off of all five releases on one clean checkout, the 2.1 release run, DRC draws and views of 2.1
- `r17_power_recovery.rst`: release 2.2, the macro clock gates, their layout and sign-off against the power goal
- `r18_signoff_six.rst`: sign-off of all six releases on one clean checkout, the 2.2 release run, DRC draws, views and CI of 2.2
- `r19_slot_pins.rst`: release 2.3 on the 2.0 slot pins: pins, chain ends, sign-off against 2.2, leads of router and sign-off on three layouts, views
- `r20_signoff_seven.rst`: sign-off of all seven releases on one clean checkout, and what of 2.3 has not run
- `r21_reset_ports.rst`: release 2.4, the ports closed by the assertion of `rst_n`: the four RTL versions, the testbench cases, the first layout (R21) and the signed-off layout (R22), views and the BIST run length
- `r23_reset_edges.rst`: release 2.5, the logic reset one clk edge after the ports close: the fault on the 2.4 layout, the reset edge check and its failure case, the layout and sign-off (R23), views

``signoff.csv`` holds the figures of R07 (rows ``itp``), of the 1.1 ECO
in R09 (rows ``itp-1.1``), of the 1.2 ECO in R10 (rows ``itp-1.2``) and
of release 2.0 in R14 (rows ``itp-2.0``), of release 2.1 in R15 (rows
``itp-2.1``), of release 2.2 in R17 (rows ``itp-2.2``), of release 2.3 in
R19 (rows ``itp-2.3``), of release 2.4 in R22 (rows ``itp-2.4``, first
written by R21) and of release 2.5 in R23 (rows ``itp-2.5``), written by
``signoff run --record``. R09 and R10 rewrote the older rows
with the same values.
