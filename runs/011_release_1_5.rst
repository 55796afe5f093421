..
   -----------------------------------------------------------------------------
   011_release_1_5.rst : release 1.5, the next base layers
   -----------------------------------------------------------------------------

==========================================
Run 011: release 1.5, the next base layers
==========================================

Release 1.5 is a new layout at 937.5 MHz in the outline and pin positions of
release 1.3, under the level name rmc_slice. Its RTL carries release 1.4's
link-down interrupt, written in as registers, together with the spare groups
and the revision byte of ID as kit cells behind wrappers. It is the base of
the 1,000 MHz grade, and its layout is timed at the grade's clocks here
without being closed there. This record covers the fold of release 1.4, the
bench at any clk_core period, the spares and equivalence, the layout runs
E17 to E23, the figures against release 1.3, the grade, and the sign-off
runs F18 and F19.

1. Fold of release 1.4
======================

The patches of eco/eco2/ were applied to rtl/, tb/, model/ and doc/ in one
commit (777f536), the link bench run joined design.json, and eco/eco2/ and
the configuration of rmc_slice_eco2 left the head. Release 1.4 is rebuilt
from its own commit, ae298e8. The locked limits of rmc_slice_g1000 were
copied in the same commit, and the lock check holds the four level names.
The scripts of a metal-only change stay for the next change. The one that
finds the spare groups (flow/eco_spares.tcl) now groups them by their RTL
group over the ties of every kind, since release 1.5 has one tie for each
kind of cell. It has not been run on release 1.5's layout.

2. The bench at any clk_core period
===================================

Release 1.4's bench with the patched RTL failed its errors run at every
clk_core period near the grade ("first held fill never started"). The cause
was the stimulus of abort_fill_in_window, which sent its two misses a fixed
count of core cycles after the host reset pin. At 1.06667 ns that brought
them to the slice just after host_down fell, but the outage lasts a time in
ns (36 core cycles at 1.06667 ns, 38 at 0.998 ns), so at shorter periods
they met the outage, were marked and answered HOST_ERROR, and no read was
sent. The RTL does what the specification states (section 7.3), so the case
was mended and the RTL was not. Three more findings followed at the same
periods, each mended in the bench or its premises (design review rows B2 to
B4): both eviction slots can turn ready at one load of the write-back
channel once a core cycle is shorter than a host cycle, the one-cycle window
of fill_marked_in_window was out of reach near equal periods, and sign-off's
simulator took the bench's edge times in whole ns. The cases that sweep the
phase between clk_core and clk_host take it from the simulated edges, and a
wait for a phase is bounded by one full drift of the clocks.

Every run passes sign-off's bench check at 0.998, 1.000, 1.002 and
1.06667 ns, and ``make sim`` at the same four periods
(``011_bench_periods.txt``)::

   --- clk_core 0.998 ns       11 of 11 runs pass, rtl_simulation_s 8.4
   --- clk_core 1.000 ns       11 of 11 runs pass, rtl_simulation_s 8.8
   --- clk_core 1.002 ns       11 of 11 runs pass, rtl_simulation_s 8.8
   --- clk_core 1.06667 ns     11 of 11 runs pass, rtl_simulation_s 8.6

The hand mutant of release 1.4 that sets IRQ_STATUS[2] during the cfg reset
is killed by link_cfg_release in the link run. A STATUS read held across
the cfg reset is taken at the first clk_cfg edge out of reset, and
IRQ_STATUS[2] must then read 1 exactly when its bit 9 did. The release of
rst_cfg_n sweeps from 4 ns before to 8 ns after that of rst_host_n in
0.4 ns steps, so that in some rounds host_down falls between the last edge
in reset and the first out of it. On a copy of the RTL with the mutation the
case fails at every period. Coverage is 100% of lines and branches, and the
mutant checks catch 28 of 30 and 17 of 20 with the same five survivors.
Mutant 91's argument in run record 003 does not hold at 0.998 ns, where it
changes the order on host_wb at a tie of the two slots. It survives because
that order is free (interface specification, section 8.6).

3. Spares, revision byte and equivalence
========================================

Each unit's spare group is an instance of rmc_spare_group at the top of the
RTL (spare_req_in to spare_cfg_regs), built of kit cells with the keep
attribute, so that synthesis keeps them with their names and the flow finds
them by query. Each kind of cell has its own tie, which drives at most
28 pins. The cfg group is sized from release 1.4's use, which took 40
spares (13 NAND2, 2 NOR2, 3 AO22, 11 INV, 9 BUF and both flip-flops):

================= ===== ===== ===== ===== ===== ===== ===== =====
Group             SDFH  NAND2 NOR2  AO22  OA22  INV   BUF   Ties
================= ===== ===== ===== ===== ===== ===== ===== =====
cfg_regs          2     14    4     4     2     12    12    7
each of the other 2     4     4     2     2     4     4     7
================= ===== ===== ===== ===== ===== ===== ===== =====

That is 260 cells in eight groups, 24.70 um2, against 184 cells in release
1.3. The two flip-flops of the cfg group are on clk_cfg. The flow marks
every spare cell, the revision ties and their tie nets do-not-touch before
the tie fanout repair of the floorplan (flow/spare_keep.tcl), moves each
group to its unit's register median for the stitching, and fixes it after
the second placement as before.

The low byte of ID is built by rmc_revision, one TIEHIx1 and one TIELOx1 for
each bit, with each bit wired to the tie of its value (0x01). A metal-only
change raises the revision by moving a bit's net to the other tie of its
pair (integration notes, section 12.4).

With every spare flip-flop a register of the RTL, sign-off's equivalence
check has a counterpart for each and decides them all. On the first layout
(E17)::

   PASS  equiv        6 of 6 items passed, 54 s
           note: nothing fails under the pending row rmc_slice:equiv:registers in signoff 1.6d: remove the row if its fault is mended

The 'tool:' row of releases 1.2 and 1.3 was then removed from
signoff/pending, and F18 and F19 decide every register without it
(section 7).

The RTL of release 1.5 was frozen at commit 06648f9, once the first full
layout (E17) had passed sign-off's bench and equivalence on the RTL of
commit 5cb7c2d. The two differ in one comment of rtl/rmc_spare_group.sv, and
no file of rtl/ has changed since.

4. Runs E17 to E23
==================

Each run is the whole flow from synthesis, in a build folder of its own,
timed by the ECO stage's sessions on sign-off's extraction. The figures are
the ECO stage's final timing in ps, and the cell figures those of the
hold-buffer check (``make hold-buffer-area``).

===== ============================================ ======== ========== ======== ======
Run   Change against the run before                Setup SS Hold FF    Hold     SLVT
                                                   func     both modes buffers  cells
===== ============================================ ======== ========== ======== ======
E17   first layout: spares and revision ties in    +62.2    +8.3       9.80%    14.65%
      the RTL, cfg reset window under the north
      port cells
E18   cfg unit held in a region at the gap's mouth +84.4    +5.1       5.72%    15.30%
E19   power recovery on the global routes, ECO     +84.2    +11.2      5.84%    15.26%
      hold floor 5 ps and margin 8 ps
E20   -few_cells in the setup repairs after the    +45.7    +8.5       n/a      n/a
      tree and on the global routes, hold buffers
      off the trunks
E21   E19 with hold buffers off the trunks of      +80.5    +8.0       6.12%    15.17%
      paths under 120 ps
E22   SLVT giveback after the ECO stage            +80.5    +8.0       6.12%    11.20%
E23   ECO hold repair guarded at 100 ps of setup   +80.5    +8.0       6.12%    11.20%
===== ============================================ ======== ========== ======== ======

Release 1.3's figures are +78.7 ps, +15.6 ps, 5.77% and 16.30% (run F14).

4.1 The cfg reset window
------------------------

On release 1.3 the clear of the AXI4-Lite outputs ran from the rst_cfg_n pin
on the north edge down the gap of the macro row, about 90 um on the spaced
net, to u_reset_cfg in the logic rows below the macros, and back up the gap
to the output port cells (906.8 ps, cfg_rdata[20]). The band of gap rows now
has 40 rows instead of 16. The synchronizer, the inverter between its
flip-flops and its bypass, and the gates that force the outputs low (the
drivers of the cfg\_ output port cells with the inverters and buffers ahead
of them) are held in a window of those rows right below the port cells,
x 169.34 to 181.82 um and y 159.84 to 169.56 um, 54 cells. On E17 the clear
took 710.6 ps at worst (cfg_rdata[29], +288.8 ps).

4.2 The cfg unit's registers
----------------------------

E17 took 14,572 hold buffers, 9.80% of the cell area, over the limit of 8%.
Without the pull of the synchronizer, which had kept them at the gap's mouth
in release 1.3, 70% of the cfg unit's registers had drifted west to the
lookup unit under the tag macros (x 61 to 69 um, y 112 to 119 um). The
clk_cfg tree and the paths between the cfg and the core registers
stretched, and on the global routes the guarded hold repair met 5,074
endpoints, the worst in the shift mode at u_lookup.inject_applied::

   [INFO RSZ-0046] Found 5074 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -245.732 | -21971.421 | u_lookup.inject_applied$_SDFF_PP0_/D
       final |     316 |    7598 |            0 |    +2.4% |  19.877 |   0.000 | u_rsp_out.count\[1\]$_SDFF_PP0_/D

From E18 on, the unit's cells are held in a region at the gap's mouth, x
125.58 to 165.58 um and y 64.62 to 84.62 um, west of the core reset's
region. The same repair then met 2,653 endpoints at -41.5 ps, and E18 took
8,238 hold buffers (5.72%).

4.3 Hold buffers on the worst path
----------------------------------

Release 1.3's worst path (op_line[26] to u_req_in.waiting[0], +78.7 ps)
carried six hold buffers. On E17 the worst path ran from a word of the
inbound FIFO to u_pipe_arb.credits[3] (+69.7 ps, a crossing bound) with five,
placed for the shift mode's paths between the host and core registers. On
E18 the worst register path, u_pipe_arb.op_flow[6] to
u_host_link.u_inbound_fifo.rd_binary[2] (+84.3 ps), carried two, 74 ps,
right behind op_flow[6], where the trunk forks to the late miss-file
entries that needed them (u_miss_file target_q[142] at +32.5 ps of hold).
The guard of 50 ps keeps each hold repair above that setup slack, but a
hold buffer on a trunk still costs every path through it.

From E21 on, the route stage takes out the hold buffers on the paths under
120 ps of setup slack and repairs hold again with that guard, so that the
delay goes on the branches (35 buffers on E21's layout). The worst path is
then the request-ready path into the response buffer's clock gate
(rsp_ready to u_rsp_out.g_entry[5].u_icg, +78.8 ps), with no hold buffer.
The worst register path still carries three at its endpoint
(u_lookup.u_tag_bank1 to corrected_count[14], +83.3 ps on E22), which the
later hold repairs put there for the shift mode's path from the counter
clear of the cfg unit (u_cfg_regs.clear_q[0]). That path keeps +101.6 ps of
hold at FF with them, so they are more than it needs on the final layout. E23 raised the ECO
repair's guard to 100 ps and changed nothing, so it was not taken.

4.4 SLVT share
--------------

The SLVT share rose to 16.3% in release 1.3 when setup was aimed at
+50 ps. The cause is the setup repair itself: before detailed routing each
call sizes the cells of all paths together, for slack and area, and most of
what it changes lies on paths that met. On E19 the placement's repair made
24,813 threshold swaps, and the repair on the global routes 5,609 for ten
endpoints under the aim::

   [INFO RSZ-0051] Resized 9553 instances: 3526 up, 0 up match, 418 down, 5609 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met. -few_cells changes cells of failing paths alone.

Three fixes were tried. Power recovery on the global routes
(``repair_timing -recover_power 100`` above the aim, E19) changed no cell.
The repairs after the tree and on the global routes with ``-few_cells``
(E20) left the tree's repair at -59.2 ps and the routed setup at +45.7 ps,
and were taken out. The third is a step after the ECO stage
(flow/vt_giveback.tcl): on the routed and extracted design, each SLVT cell
whose every path keeps 150 ps of setup at SS goes back to its RVT twin, with
the same layout, and where the worst setup falls the swapped cells of the
paths under it go back, until it stands where it stood. On E22 it took
2,595 cells back (SLVT 11.20% of the cells), with the worst setup at
+80.47 ps against +80.45 ps before. That first version timed with sign-off's
constraints, which leave the clears from the reset pins to the outputs
untimed, and it slowed them: rst_core_n to req_ready went from +111.8 to
+46.7 ps at SS, and to -17.9 ps at the grade. The step now times with the
test pins free, as the flow's other stages do, so that those bounds hold
(1,861 cells on the released layout).

On the released layout (F18) the worst path, req_data[366] into
u_req_in.g_entry[1].stored[366] at +78.4 ps, carries no hold buffer. The
worst path between registers, u_lookup.u_tag_bank1 into corrected_count[14]
at +83.1 ps, carries the three endpoint buffers of E22.

5. Release 1.3 against release 1.5
==================================

Sign-off's worst slack of release 1.3 (run F14, run record 009) and
release 1.5 (run F18), in ps, is given below.

====== ====== =========== =========== =========== ===========
Corner Mode   Setup 1.3   Setup 1.5   Hold 1.3    Hold 1.5
====== ====== =========== =========== =========== ===========
SS     func   +78.7       +78.4       +42.6       +37.4
TT     func   +194.6      +189.7      +27.5       +26.3
FF     func   +248.3      +242.0      +15.6       +8.0
SS     shift  +3,733.1    +3,721.6    +42.6       +37.4
TT     shift  +3,805.6    +3,798.3    +27.5       +26.3
FF     shift  +3,845.9    +3,839.9    +15.6       +8.0
====== ====== =========== =========== =========== ===========

Hold at FF is the ECO stage's margin of 8 ps: its repair, which on release
1.3 found nothing to do, mended 1,326 cells here for shift hold at FF of
-2.3 ps on the routed layout. The other figures are listed below, those of
release 1.5 from F18 and its own checks.

=============================================== ====================== ======================
Figure                                          Release 1.3 (F14)      Release 1.5 (F18)
=============================================== ====================== ======================
Logic cells / placed cells                      46,252 / 63,159        48,722 / 65,711
Standard-cell area                              11,643.9 um2           11,801.3 um2
Spare cells                                     184 (8 ties)           260 (56 ties)
Hold buffers                                    5.77% (8,000)          6.12% (8,836)
SLVT share of cells                             16.30%                 12.32%
clk_core insertion SS / FF                      317.6 / 217.0 ps       318.0 / 219.2 ps
clk_core skew SS / FF                           19.9 / 25.0 ps         31.2 / 28.2 ps
Offsets off plan, tag macros / miss file        -5.0 / +7.2 ps         +1.8 / +5.8 ps
Miss-file decision at SS                        +91.7 ps               +85.2 ps
Reset clears at SS / FF                         +92.5 / +287.9 ps      +109.5 / +291.2 ps
Hold between registers at FF, func / shift      +15.6 / +18.5 ps       +8.0 / +19.2 ps
Views, req\_ rsp\_ host\_ / worst cfg\_           1.7 / 69.2 ps          1.9 / 72.2 ps
LEF pins                                        1,975                  1,975, equal to 1.3's
Power, leakage (TT)                             97.5 mW, 1.51 mW       97.7 mW, 1.48 mW
Wire length, net capacitance                    951,738 um, 158.0 pF   999,177 um, 168.6 pF
IR drop, VDD / VSS                              1.05% / 1.53%          1.06% / 1.52%
=============================================== ====================== ======================

The reset clears by pin at SS are listed below, as margins against each
output's bound.

=========== ================== ============ ============
Reset pin   Slowest output     Release 1.3  Release 1.5
=========== ================== ============ ============
rst_cfg_n   cfg_rdata[20], 28  +92.5 ps     +165.7 ps
rst_core_n  rsp_valid          +127.2 ps    +128.4 ps
rst_core_n  req_ready          +171.8 ps    +109.5 ps
rst_host_n  host_snp_ready     +168.6 ps    +164.8 ps
=========== ================== ============ ============

The worst margin rises, but two paths narrow. The clear of req_ready runs
from u_reset_core through eight buffer and inverter stages of the core
reset's distribution tree, which also serves every core register's
synchronous reset, to the gate at the port cell (445.2 ps at SS, against
382.9 ps in release 1.3). The cfg\_ inputs narrow from +213.6 to +147.0 ps
at SS, with the cfg unit held west of the gap's mouth; neither was
analysed further.

6. The 1,000 MHz grade, read only
=================================

Release 1.5's finished layout (F18) was timed at the clocks of the grade in
a read-only trial configuration that took the locked limits of
rmc_slice_g1000 (clk_core at 1.000 ns through RMC_CORE_PERIOD, clk_cfg and
cfg_aclk at 2.000 ns, 3% of setup uncertainty), which release 2.0 replaced
by the level's own configuration, and by the path-class report with
clk_core at 1,000 ps (``make path-classes-g1000`` since release 2.0), which gives the worst
slack of each class of the plan's table at SS and FF. The same report on
release 1.3's layout gives the plan's figures (RMC Slice Architecture,
section 17), at 937.5 MHz to the picosecond. The classes are listed below
at SS, in ps.

=========================================== ============ ============ ============ ============
Path class                                  1.3, 937.5   1.3, grade   1.5, 937.5   1.5, grade
=========================================== ============ ============ ============ ============
worst func setup                            +78.7        +14.0        +78.4        +13.7
miss-file registers                         +91.7        +27.0        +85.2        +20.5
req\_ inputs                                 +127.0       +62.3        +78.4        +13.7
rsp\_ inputs (rsp_ready)                     +89.9        +25.3        +78.8        +14.2
rsp\_ outputs                                +180.8       +116.2       +112.1       +47.4
cfg\_ inputs                                 +213.6       +84.3        +147.0       +17.6
cfg\_ outputs                                +229.9       +100.5       +257.9       +128.5
rst_cfg_n clear to cfg\_ outputs             +92.5        -36.8        +165.7       +36.3
rst_core_n clear to rsp_valid / req_ready   +127.2 /     +62.6 /      +128.4 /     +63.7 /
                                            +171.8       +107.1       +109.5       +44.8
host\_ inputs, hold at FF                    +28.6        +28.6        +43.7        +43.7
host\_ outputs, hold at FF                   +66.8        +66.8        +61.8        +61.8
=========================================== ============ ============ ============ ============

No class fails on release 1.5's layout at the grade. The rst_cfg_n clear,
the one class that fails on release 1.3 (6 outputs, worst cfg_rdata[20] at
906.8 ps against 870.0 ps), passes with +36.3 ps::

   reset_clear FAIL at SS: 6 faults                                        (release 1.3, grade)
   reset_clear PASS at SS: 49 outputs (rst_core_n 2, rst_host_n 5, rst_cfg_n 42), worst margin 36.3 ps,
     cfg_rdata[28] from rst_cfg_n in 833.7 of 870.0 ps                     (release 1.5, grade)

The thinnest classes at the grade are the request inputs (+13.7 ps), whose
worst path is also the worst of the block, and the response-ready input
(+14.2 ps). Hold does not depend on the period. The grade's own release
still has to close these classes with the margins of its flow and sign
off the level rmc_slice_g1000.

7. Sign-off
===========

The recorded run F18 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` on the
layout of commit 94e454d, whose flow and sources commit 7fb95fa keeps (47
minutes). It ended in SIGNOFF PASS with 28 checks passed, equiv deciding
every register without the 'tool:' row, and wrote its figures to
runs/signoff.csv::

   PASS  equiv        6 of 6 items passed, 906 s
   PASS  slack        39 of 39 items passed, 566 s
   figures: ... setup_slack_ns=0.078414 hold_slack_ns=0.007996 ...
   SIGNOFF PASS rmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: FAIL in views-compare

Every own check of the same run passed but the views comparison: scan shift
through the 16 chains of the final netlist, the four-state reset, the
eleven bench runs with the premise assertions, the proof of the final
netlist (2,841 of 2,841 points), ``make layout-checks``, the internal hold
report and, run apart, the floorplan and scan check on the final DEF and the
abstract's 1,975 pins against release 1.3's.

8. What failed and what was not run
===================================

- The views comparison fails on the eight cfg\_ figures, up to 72.2 ps
  (setup at SS, cfg_wdata[31]), from the shared cfg_aclk clock path, as in
  every release since 1.2. It stays on the pending list.
- E17 missed the hold-buffer limit (9.80%), and E20's -few_cells left the
  tree's setup repair at -59.2 ps. Neither was taken.
- The first version of the SLVT giveback (E22) slowed the reset clears;
  rst_core_n to req_ready would have failed at the grade (-17.9 ps). The
  released flow times those paths in the giveback.
- Two reset clears narrow against release 1.3 (section 5), and hold at FF
  is +8.0 ps against +15.6 ps. Both were left so.
- The coupling of the reset nets was not extracted for release 1.5, and the
  metal-only change script was not run on its layout.
- The grade was timed and not closed. The trial's clocks and sdc checks
  did not end within its 50 minutes at two threads. The grade's bench runs
  with their own +period_ns, its IR drop and its sign-off under
  rmc_slice_g1000 are for its own release.
- ``make model`` was not run, since the protocol and the models did not
  change.

The release run F19 is ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 6dc25d8 with an empty build folder (72 minutes).
Its final DEF equals F18's byte for byte, and it ended in SIGNOFF PASS at
release with the record compared (``011_signoff_F19.txt``)::

   PASS  equiv        6 of 6 items passed, 213 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: FAIL in views-compare

Its own checks gave the same verdicts and figures as F18's: every one passed
but the views comparison.

The grade's trial configuration, run on F18's layout with ``--only
slack,clocks,electrical,sdc`` at two threads, passed slack (39 of 39 items,
both modes at SS, TT and FF) and electrical (19 of 19) at the grade's clocks.
Its clocks and sdc checks had not ended when the run reached its time limit
of 50 minutes, so they were not judged at the grade. The path classes give
the worst setup as +13.7 ps at SS and the worst hold as +8.0 ps at FF
(section 6).

9. Run times
============

On 15 cores, with 8 threads for the flow and the sign-off runs:

============================================= =============
Step                                          Time
============================================= =============
synthesis to the finished layout (E17 to E23) 11 to 14 min
the same with the views, in the main build    12 min
recorded run F18 (sign-off and own checks)    47 min
release run F19 (clean checkout to the end)   72 min
CI on commit 7fb95fa, beside F18              16 min
grade trial, slack and electrical (-j 2)      11 min
============================================= =============
