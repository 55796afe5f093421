..
   -----------------------------------------------------------------------------
   012_release_2_0.rst : release 2.0, the 1,000 MHz grade
   -----------------------------------------------------------------------------

=========================================
Run 012: release 2.0, the 1,000 MHz grade
=========================================

Release 2.0 is a new layout of release 1.5's frozen RTL (06648f9) in the
outline and pin positions of release 1.3, closed with clk_core at 1.000 ns.
One database goes to sign-off twice, as the level rmc_slice at 937.5 MHz
(clk_core 1.06667 ns) and as the level rmc_slice_g1000 at the grade's clocks
(clk_core and clk_host 1.000 ns, clk_cfg and cfg_aclk 2.000 ns). The bench
and the model of release 1.5 are locked for the release (commit 55ac892,
9 of 9 files equal). The changes are in the flow, the skew schedule, the
hand-off views and the sign-off configuration. The layout runs are E24 and
E25. E25 is the release layout, and the main build's final DEF equals
E25's byte for byte. Its flow is that of commit 26987d2, to which commit
e1f0b63 adds comments only.

1. The flow at the grade's period
=================================

Release 1.5's layout was repaired with clk_core at 1,066.67 ps and kept
only +13.7 ps of setup at SS at the grade (run record 011, section 6). From
commit 9cb9163 on, synthesis, the setup and hold repairs, the clock trees
and the ECO stage time clk_core at FLOW_CORE_PERIOD, 1,000.0 ps. The period
reaches the constraints as RMC_CORE_PERIOD and is part of the synthesis and
floorplan stamps, so a change of grade reruns the flow from synthesis. Run
E24 is that flow with the skew schedule of release 1.5 (tag macros -60 ps,
miss-file entries +35 ps).

Release 1.5's stage databases, timed at the grade, are set against E24's
below. The placement figures are taken with estimated wires and ideal
clocks, and those after global routing with estimated parasitics and
propagated clocks, all at SS in ps.

============ ========================== ====================== ====================
Stage        Path class                 Release 1.5 at grade   E24
============ ========================== ====================== ====================
placement    worst func setup           -89.0 (read_word[3])   +5.7 (read_word[24])
placement    miss-file registers        -22.4                  +70.8
placement    req\_ inputs                +106.3                 +158.6
placement    rsp_ready                  +15.6                  +70.9
placement    cfg\_ inputs                +262.5                 +347.2
global route worst func setup           -32.5 (cfg_rresp[0])   +64.3
global route miss-file registers        +82.6                  +124.7
global route req\_ inputs                +90.1                  +118.1
global route rsp_ready                  -8.9                   +67.5
global route rsp\_ outputs               +51.7                  +103.3
global route cfg\_ inputs                +27.7                  +142.0
global route cfg\_ outputs               -32.5                  +187.9
============ ========================== ====================== ====================

Repaired at the grade's period, every class gains from the first placement
on, and none fails at any stage of E24. Routed, E24 keeps +59.3 ps at the
grade (req_data[162] into the request buffer) and +78.0 ps at 937.5 MHz,
where the host inputs, whose clock does not change, become the worst class.

2. Skew schedule at the grade
=============================

The schedule of release 1.5 was sized at 937.5 MHz. At the grade E24 left
the two sides of the tag macros out of balance, while the miss-file entries
stayed balanced. The worst setup at SS into and out of each scheduled group
on E24's routed layout is given below.

================== ============ ============ ======================
Group              Into (ps)    Out of (ps)  Hold at FF into (ps)
================== ============ ============ ======================
tag macros         +119.3       +74.0        +36.4
miss-file entries  +74.0        +74.5
================== ============ ============ ======================

Cycle 1 into the tag macros had 45 ps more than cycle 2 out of them, and
hold at FF into the macros kept +36.4 ps. Commit 26987d2 therefore clocks
the tag macros 80 ps early instead of 60 ps (flow/skew_schedule.tsv), and
the miss-file entries keep +35 ps. Run E25 is that flow. The offsets and
the clock tree of both runs, from ``make skew-offsets``,
``make clock-insertion`` and ``make clock-skew``, are listed below. The
achieved offset is held within 15 ps of its plan at SS.

=================================== =============== ===============
Figure                              E24             E25
=================================== =============== ===============
tag macros, plan / achieved at SS   -60 / -50.4 ps  -80 / -72.8 ps
miss-file entries, plan / achieved  +35 / +38.7 ps  +35 / +40.4 ps
off plan, tag macros / miss file    +9.6 / +3.7 ps  +7.2 / +5.4 ps
clk_core insertion, SS / FF (ps)    284.7 / 187.0   312.8 / 214.1
clk_core skew, SS / FF (ps)         25.6 / 20.7     28.6 / 22.0
hold buffers, share of cell area    6.37% (9,107)   4.65% (6,265)
SLVT share of cells                 12.37%          13.31%
=================================== =============== ===============

With -80 ps the routed worst func setup at the grade rose from +59.3 to
+81.1 ps at SS, and the miss-file decision from +74.0 to +87.9 ps. The hold
that the earlier macro clock costs at FF is paid from the hold-buffer
budget, which E25 uses less of than E24. The SLVT cells are 10.35% of the
cell area on E25. The skew schedule document (doc/skew_schedule.rst) is
rewritten from the released layout by ``make skew-offsets`` in run F20.

3. Path classes at both clocks
==============================

The path classes of the grade's plan, from the path-class report
(scripts/path_classes.tcl) at the grade's period on the finished layouts,
are given below at SS, in ps. Release
1.5's figures are those of run record 011, section 6.

=========================================== ============= ============= =============
Path class                                  Release 1.5   E24           E25 (2.0)
=========================================== ============= ============= =============
worst func setup                            +13.7         +59.3         +81.1
miss-file registers                         +20.5         +74.0         +87.9
req\_ inputs                                 +13.7         +59.3         +81.4
rsp\_ inputs (rsp_ready)                     +14.2         +65.6         +81.1
rsp\_ outputs                                +47.4         +133.5        +109.5
cfg\_ inputs                                 +17.6         +136.6        +151.9
cfg\_ outputs                                +128.5        +292.8        +198.4
host\_ inputs                                n/a           +78.0         +83.6
host\_ outputs                               n/a           +111.1        +120.9
=========================================== ============= ============= =============

On E25 the worst path at the grade is rsp_ready into the enable of the
response buffer's clock gate (u_rsp_out.g_entry[0].u_icg, ENA) at +81.1 ps,
with the request inputs 0.3 ps behind it. Every class keeps more than the
+25 ps that the plan aims at. Hold at SS is +41.5 ps. The ECO stage's own
timer read +82.83 ps of setup at SS and +11.58 ps of hold at FF before the
ECO stage and +81.44 and +11.49 ps after it, and the SLVT giveback took
3,106 cells back to RVT.

At 937.5 MHz E24 gave +78.0 ps at worst (the host inputs), +123.9 ps on the
request inputs, +130.3 ps on rsp_ready and +138.7 ps in the miss file. The
classes of the release layout at 937.5 MHz, from ``make path-classes`` in run
F20, are given below against release 1.5's at SS, in ps.

=========================================== ============= ====================================
Path class                                  Release 1.5   Release 2.0 (F20)
=========================================== ============= ====================================
worst func setup                            +78.4         +83.6
miss-file registers                         +85.2         +152.6 ps
req\_ inputs                                 +78.4         +146.1
rsp\_ inputs (rsp_ready)                     +78.8         +145.8
rsp\_ outputs                                +112.1        +174.2
cfg\_ inputs                                 +147.0        +281.3
cfg\_ outputs                                +257.9        +327.7
host\_ inputs                                n/a           +83.6
host\_ outputs                               n/a           +120.9
=========================================== ============= ====================================

Hold between registers at FF on E25 (``make internal-hold``) is +11.57 ps
on clk_core, +18.55 ps on clk_cfg and +19.37 ps on clk_host in func, against
+17.35, +21.2 and +18.55 ps on E24. The shift mode gives
+18.55 ps in run F20, and the grade
(``make internal-hold-g1000``) +11.57 ps in func and
+18.55 ps in shift.

4. Reset clears at both clocks
==============================

A reset pin's path through its synchronizer's clear to an output must fit
into 0.97 of the output clock's period less the output budget. The bounds at
both clocks, E24's margins at the grade and the release layout's delays at
SS from ``make reset-clear`` and ``make reset-clear-g1000`` in run F20 are
given below.

=========== ================ ========= ========= ================ ================================
Reset pin   Outputs          Bound     Bound     E24 at grade     Release 2.0, delay at SS
                             937.5 MHz grade     (margin)
=========== ================ ========= ========= ================ ================================
rst_core_n  req_ready        554.7 ps  490.0 ps  +140.6 ps        367.1 ps
rst_core_n  rsp_valid        504.7 ps  440.0 ps  +109.0 ps        325.7 ps
rst_host_n  host\_ outputs    570.0 ps  570.0 ps  +140.1 ps        443.7 ps
rst_cfg_n   cfg\_ outputs     999.3 ps  870.0 ps  +234.2 ps        731.0 ps
=========== ================ ========= ========= ================ ================================

On E24 the slowest clears at the grade are those of rsp_valid (331.0 of
440.0 ps), req_ready (349.4 of 490.0 ps), host_snp_ready and cfg_rdata[22]
(635.8 of 870.0 ps). Release 1.5 kept +63.7 ps on rsp_valid, +44.8 ps on
req_ready and +36.3 ps on the cfg\_ outputs at the grade. The worst margin of release 2.0
is +126.3 ps (host_snp_ready) at 937.5 MHz and +114.3 ps (rsp_valid) at
the grade. The divider hold clears with +604.7 ps at
the grade at SS.

The cfg reset window of release 1.5 stands. The divider hold's OR gate
(an OR2x2, _054800_ on E25) reads both spaced reset nets and sits in the core
reset's region at y 84 um, so the spaced rst_cfg_n net also runs about 85 um
down the gap on M7 to it. No inverter of the hold logic loads that net, and
none of it stands in the window under the north pins.

5. The bench at 0.998 and 1.002 ns
==================================

The grade's design file (designs/rmc_slice_g1000.json) is written from
design.json by scripts/grade_design, with clk_core at 1.000 ns and each of
the twelve bench runs led by its own +period_ns of 0.998 or 1.002 ns (the
errors run at both). The bench takes the first +period_ns, so the one that
sign-off adds last does not apply. ``make check-design-g1000`` fails when
the committed file differs from what the script writes. On commit 0e6c5af,
``make function-g1000`` at -j 4 passed in 890 s, with 12 of 12 bench runs,
coverage 100% of lines and branches, and the mutants caught 28 of 30 and 17
of 20, as at 937.5 MHz. Sign-off's bench check reports the periods that the
runs applied::

   clock/clk_core                 PASS  period_ns is 1.0; the runs applied 0.998, 1.002 ns
   PASS  bench        17 of 17 items passed, 492 s

The drift trace (``make drift-trace``, ``012_drift_trace.txt``) runs the
grade's cfg run in the simulator with a waveform trace and reads the rising
edges of both clocks. clk_core runs at 998 ps and clk_host at 1,000 ps, and
the phase moves by 2 ps in each of 4,221 clk_host cycles, 8.46 clk_core
periods in all. The same run at exactly 1.000 ns is the bad input, on which
the script fails with the phase fixed at 376 ps::

   --- grade run: +period_ns=0.998 +test=cfg +period_ns=1 (BENCH PASS)
   phase steps per clk_host cycle: 2 ps; 8442 ps of drift in all, 8.46 clk_core periods
   drift_trace: PASS, clk_core 998 ps, clk_host 1000 ps, drift 2 ps a cycle over 4221 cycles
   --- bad input: +period_ns=1.000 +test=cfg +period_ns=1 (tests/cases/drift_trace)
   drift_trace: FAIL, the phase moves by 0 ps a clk_host cycle, not 2 ps

In run F20 the bench check of rmc_slice_g1000 gave 17 of 17 items, twelve runs at 0.998 and 1.002 ns.

6. IR drop at each clock
========================

The grade's limits scale the macro power by 1,000/937.5, to 5.333 mW per
data macro and 3.2 mW per tag macro, and the standard-cell power is that of
the workload run at the level's clocks. The block's own static drop at each
level is given below, from sign-off's ir check in run F20.

====== ========================== ========================== ===========================
Rail   Release 1.5, 937.5 MHz     Release 2.0, 937.5 MHz     Release 2.0, grade
====== ========================== ========================== ===========================
VDD    1.06%                      1.05%                      1.11%
VSS    1.52%                      1.52%                      1.62%
====== ========================== ========================== ===========================

The plan estimated about 1.12% on VDD and 1.63% on VSS at the grade. The
drops of the block and the NIC top add, so the share of the 3% limit left to
the top is 1.95% on VDD and 1.48% on
VSS at 937.5 MHz, and 1.89% and
1.38% at the grade.

7. Crosstalk on the reset nets
==============================

The router reads the placement and the clock tree with estimated wires and
names one net ahead of a set or reset pin, _027750_, at 0.65 of the supply
both times. It is the 15.7 um output net of the divider hold's OR gate into
the clears of u_hold_sync. At global route, after detailed routing and in
the ECO stage it names none.

The coupled share of each reset net in sign-off's extraction, from
scripts/reset_coupling.py on the finished DEF and the SPEF of E25, is given
below with release 1.3's (run F14).

========== ======================== ======================= ======================= ==========
Reset      Net                      Release 1.3             Release 2.0             Length 2.0
========== ======================== ======================= ======================= ==========
rst_core_n pin net                  0.25 of 0.50 fF (50%)   0.20 of 0.41 fF (48%)
           behind the BUFx24        1.20 of 13.26 fF (9%)   1.12 of 12.66 fF (9%)   91.8 um
rst_cfg_n  pin net                  0.42 of 0.85 fF (49%)   0.31 of 0.60 fF (51%)
           behind the BUFx24        3.33 of 11.44 fF (29%)  2.25 of 12.20 fF (18%)  92.8 um
rst_host_n pin net                  0.04 of 0.26 fF (15%)   0.10 of 0.29 fF (35%)
           behind the BUFx24        0.54 of 2.18 fF (25%)   0.48 of 2.15 fF (22%)   18.9 um
========== ======================== ======================= ======================= ==========

The spaced rst_cfg_n net couples 18% against 29% in release 1.3. Each pin
net runs from its pin to the BUFx24 beside it and carries under 1 fF in
all.

8. Release 1.5 against release 2.0
==================================

The figures of release 1.5 (run F18) and of release 2.0 at 937.5 MHz are
listed below. Those of release 2.0 come from E25 and its own checks, and
those of sign-off from run F20.

=============================================== ====================== ======================================
Figure                                          Release 1.5 (F18)      Release 2.0
=============================================== ====================== ======================================
Logic cells / placed cells                      48,722 / 65,711        46,375              / 62,288
Standard-cell area                              11,801.3 um2           11,511.7 um2
Hold buffers                                    6.12% (8,836)          4.65% (6,265, E25)
SLVT share of cells                             12.32%                 13.31% (E25)
clk_core insertion SS / FF                      318.0 / 219.2 ps       312.8 / 214.1 ps (E25)
clk_core skew SS / FF                           31.2 / 28.2 ps         28.6 / 22.0 ps (E25)
Offsets off plan, tag macros / miss file        +1.8 / +5.8 ps         +7.2 / +5.4 ps (E25)
Setup at SS, func / shift                       +78.4 / +3,721.6 ps    +83.6 ps            / +3,715.8 ps
Hold at SS / FF                                 +37.4 / +8.0 ps        +41.5 ps              / +11.6 ps
LEF pins                                        1,975, equal to 1.3's  1,975, equal to 1.3's (E25)
Power, leakage (TT)                             97.7 mW, 1.48 mW       97.5 mW               , 1.48 mW
Wire length, net capacitance                    999,177 um, 168.6 pF   974,144 um         , 162.9 pF
=============================================== ====================== ======================================

9. Sign-off
===========

The recorded run F20 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` on
commit 3235b7d, whose layout is E25's. It runs the sign-off of rmc_slice
(signoff/rmc_slice.toml, into build/signoff/full) and of rmc_slice_g1000
(signoff/rmc_slice_g1000.toml, into build/signoff/full_g1000) side by side
at 7 cores each, both with patience 2 for the timing sessions of the
clocks, sdc, constrained and exceptions checks. The own checks follow at
937.5 MHz and, as a part of their own, at the grade (the drift trace,
``make layout-checks-g1000``, ``make internal-hold-g1000`` and
``make views-compare-g1000``). The verdicts and figures are listed below.

=========================================== ===================================== =====================================
Figure                                      rmc_slice (937.5 MHz)                 rmc_slice_g1000 (grade)
=========================================== ===================================== =====================================
sign-off verdict                            SIGNOFF FAIL (crossings)              SIGNOFF FAIL (crossings)
checks passed                               27                                    27
setup at SS, func / shift                   +83.6 / +3,715.8 ps                   +81.1 / +3,715.8 ps
hold at SS / FF                             +41.5 / +11.6 ps                      +41.5 / +11.6 ps
equivalence                                 6 of 6 items, 19,669 registers        6 of 6 items, 19,669 registers
static IR drop, VDD / VSS                   1.05% / 1.52%                         1.11% / 1.62%
power (TT)                                  97.5 mW                               103.7 mW
figures recorded                            15 figures                            15 figures
run time                                    65 min                                78 min
=========================================== ===================================== =====================================

Both levels failed on crossings alone. Repair drove scan_out[14] through a
CKINVDCx20 repeater, at which the constraints' trace back from a scan
output to the last cell of its chain stopped, so the output was timed
against clk_core while its chain ends on a clk_host register
(u_host_link.wb_high_q[226]), and the check found an unlisted crossing from
clk_host to scan_out[14]. Commit abfd550 takes clock inverters and hold
buffers as repeaters in that trace. On the same layout the crossings check
then passes at both levels (10 of 10 items), and the flow rebuilt from
synthesis with the corrected constraints gives a final DEF equal to F20's.
The other figures of F20 stand, since the output is a false path in both
modes.

The proof of the final netlist (``make equiv-final``) proved 2,841 of 2,841
points. ``make signoff`` ended with every own check passing but
views-compare and views-compare-g1000, which are on the pending list, in
114 minutes. F20 ran the four parts of the Makefile of its commit under
make -j2, so the own checks began only when a sign-off run had ended. Commit
6aab711 starts both runs in one part, so that the own checks run beside
them.

The release run F21 is ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit b70335b with an empty build folder, which holds
F20's record and the corrected constraints. Its final DEF equals F20's, its
crossings check passes at both levels, and both levels ended in SIGNOFF
FAIL at release with 28 checks passed, on the record check alone (16 of 17
figures within 2%), in 99 minutes:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 3204, recorded as 3206 (within 0.02)

The constraints' correction changed the clock of scan_out[14], a false
path, and with it two of the endpoints that the exceptions cover. F20
recorded the count before the correction. The exceptions check of both
levels must therefore be recorded again on the same layout with the
corrected constraints (``signoff run --record --only exceptions``), and
release 2.0 is signed off only by a release run of the commit that holds
that record. A first such recording, started after F21, had not ended
when this record was written.
The other figures of F21 equal F20's: setup at SS +83.6 ps at 937.5 MHz
and +81.1 ps at the grade, hold at FF +11.6 ps, power 97.5 and 103.7 mW,
IR drop 1.05/1.52% and 1.11/1.62%, the bench of the grade 17 of 17 items.
The own checks of both clocks passed but the views comparison, as in F20.

10. What failed and what was not run
====================================

- The views comparison fails at both clocks on the eight cfg\_ figures, as
  in every release since 1.2, and stays on the pending list. On release
  1.5's layout both grades gave the req\_, rsp\_ and host\_ figures within
  1.9 ps and the same eight cfg\_ figures (up to 72.2 ps). A NIC top that
  reads the grade's SS model of that layout sees the cfg\_ inputs at
  -51.8 ps of setup, where the block keeps +17.6 ps, which is the same
  pessimism of the shared cfg_aclk clock path. On release 2.0's layout the
  comparison gives the req\_, rsp\_ and host\_ figures within 3.5 ps at
  both clocks but for host_snp_rsp_ready setup at SS, where the model is
  6.7 ps pessimistic, and the cfg\_ figures off by up to 68.1 ps. The path
  of host_snp_rsp_ready runs through a chain of four adders, whose sum
  arcs the model script times through the carry with one fixed delay each
  (run record 008). At the grade the stand-in top reads the cfg\_ inputs
  at +84.0 ps on the SS model, where the block keeps +151.9 ps.
- E24's schedule (tag macros -60 ps) was not taken, for the balance of
  section 2.
- The divider hold's OR gate stays in the core reset's region, so the
  spaced rst_cfg_n net still runs about 85 um down the gap (section 4).
- The netlist difference and the spare search of a metal-only change were
  run once on E25's layout, for a change of one register and its read
  (1 changed input, rdata_q[3], and 1 new register, mapped onto 9 spare
  gates). No change was made.
- ``make model`` was not run, since the protocol and the models did not
  change.

11. Run times
=============

On 15 cores, the times of the runs are listed below.

============================================= =============================
Step                                          Time
============================================= =============================
synthesis to the finished layout (E24, E25)   about 17 min at 8 threads
make function-g1000 (-j 4, commit 0e6c5af)    890 s
make ci-early, both levels at one job each    558 s
recorded run F20                              114 min
release run F21                               99 min
.ci/run, clean checkout (c36b2bf)             14.7 min
============================================= =============================
