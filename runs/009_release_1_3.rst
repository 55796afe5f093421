..
   -----------------------------------------------------------------------------
   009_release_1_3.rst : release 1.3, flow and constraint changes
   -----------------------------------------------------------------------------

==========================================
Run 009: release 1.3, new layout of 1.2
==========================================

Release 1.3 is a new layout of release 1.2's frozen RTL (759fba7) in the
same outline, macro placement and pin positions. The changes are in the
flow, the constraints and the documents. This record covers the trials on
release 1.2's layout, the experimental runs E6 to E11, the recorded figures
of the released layout (run F14) and the release run (run F15).

1. Equivalence at its cause
===========================

Sign-off's equiv check leaves the next state of spare_cfg_regs_flop_0
undecided on release 1.2's layout and decides the 15 other spare
flip-flops. The two spares of the cfg group share their clock leaf
(clknet_leaf_2 of the divided clock's tree, which is not the leaf that
drives the cfg_aclk buffer), their scan enable (a buffered copy of scan_en)
and their D tie. They differ in their place in chain 15. flop_1 takes its
scan input from u_cfg_regs.corrected_seen[10] and feeds flop_0 through a
hold buffer, and flop_0 feeds u_cfg_regs.corrected_seen[8] through four
inverters. Neither is the last cell of its chain. points.txt names the
flip-flop alone (``undecided registers spare_cfg_regs_flop_0``), and the
check's own log shows every compared point of its miter proved.

Each trial below changes one feature on a copy of release 1.2's final DEF
(OpenROAD, odb edits, then ``signoff run --only equiv -D flow_build=COPY``
with an output folder of its own).

===== ===================================================== ===========================
Trial Change                                                equiv
===== ===================================================== ===========================
none  release 1.2 as released                               flop_0 undecided
A     flop_0's QN wired straight to corrected_seen[8]'s     flop_0 undecided
      scan input, the four inverters removed
E     the two spares swap places in the chain               flop_1 undecided
F     flop_0 renamed spare_cfg_regs_flop_9                  flop_9 undecided
G     flop_0 clocked from a leaf of the clk_core tree       PASS, 6 of 6 items
H     the hold buffer between flop_1 and flop_0 removed     flop_0 undecided
I     flop_0's scan input taken from corrected_seen[10]     flop_0 undecided
J     the inverters into corrected_seen[8] fed by flop_1,   flop_1 undecided
      flop_0's QN left without a load
===== ===================================================== ===========================

The undecided register is the spare on the divided clock whose output
reaches the scan input of a functional register. The verdict moves with that
load (E, J), and the check decides the same flip-flop once it is clocked
from clk_core (G). On release 1.3's layout the same holds for the spare that
feeds u_cfg_regs.irq_enable[1]. The design is sound: a spare flip-flop of
the cfg unit belongs on the cfg clock for a later change of that unit, its
scan output may feed any next cell of its chain, and with scan_en at 0 it
reaches no functional logic. So the design is not rearranged, and the
'tool:' row in signoff/pending now states the feature and these trials.
``make equiv-final`` stands in.

2. Hold repair that sees the slow corner
========================================

In release 1.2 two hold repairs ran without the slow corner's setup as a
bound. The stock repair after the tree and on the global routes mends setup
and hold in one call with a setup margin of 0, and the ECO stage's repair at
FF timed FF alone. Release 1.2's worst routed path at SS runs from
u_pipe_arb.op_line[2] into u_lookup.lru_bits[0][22] and carries two hold
buffers (hold18180, 25.7 ps, and hold22481, 30.1 ps) on the trunk after
rebuffer9566, which the path shares with short paths into the tag macros.

The flow now repairs setup first and hold after it in every stage, and each
hold repair keeps setup at SS above a guard of 50 ps (flow/late.mk). After
the tree and on the global routes the slow and fast corners are loaded in
both modes, and the stock repair of the route step is replaced by
flow/route_repair.tcl. The ECO stage loads both corners, each mode and
corner as a mode of its own, so that the FF repair sees setup at SS and
every port budget keeps the reference pin of its own corner. Each hold
repair then delays only loads whose setup at SS stays above the guard, and
for a path near the guard those are the branches after its fork.

The attempts were judged at the routed database, before the ECO stage,
and on the finished layout. The finished figures of E6 and E9 are sign-off's
(``signoff run --only parasitics,slack,clocks,electrical``), those of E8 the
ECO stage's timing, which uses sign-off's extraction (section 3).

===== ============================================== ============== ============== =======
Run   Settings                                       SS setup (ps)  FF hold (ps)   Threads
                                                     routed/final   func/shift
===== ============================================== ============== ============== =======
F12   release 1.2                                    +16.6 / +12.7  +16.2 / +14.5  8
E6    guard in the own hold repairs, the stock       +46.6 / +46.6  +9.4 / +9.4    8
      repair after the tree and on the routes as
      before
E7    E6 at 4 threads, final DEF equal to E6's       as E6          as E6          4
E8    setup first, every hold repair guarded         +30.9 / +30.9  +12.2 / +12.3  8
E9    E8 with setup repair aimed at +50 ps after     +91.7 / +91.1  +10.2 / +10.2  8
      the tree and on the routes, and at +45 ps in
      the ECO stage (E8's floorplan and placement)
F14   E9's settings from the floorplan on            +79.5 / +78.7  +15.6 / +15.6  8
      (commit 3d57c4c)
E11   F14's flow at 4 threads, final DEF equal       as F14         as F14         4
      to F14's
===== ============================================== ============== ============== =======

F12's routed figure is the ECO stage's timing of release 1.2, on the
router's own extraction.

In E6 the worst path ran from u_lookup.held_fields[83] through the adder
chain into tag macro wd_in[169], with no hold buffer, and the op_line path
stood at +48.8 ps with one buffer (hold14987) that the unguarded stock repair
after the tree had put in. E8 removed that, but the repairs aimed only at 0,
and the worst path became a logic path from the tag macro through the
miss-file compare into u_miss_file.waiting[6] at +31.0 ps. E9 aims the setup
repair before routing at the guard and lets the ECO stage repair SS setup
below +40 ps. In E9 the floorplan and placement were still E8's, because
the floorplan stage's stamp did not take flow/late.mk, whose setup aim the
floorplan's repair also reads. F14 runs the aim from the floorplan on, and
the stamp now takes the file. F14 is the release's flow.

Worst path of each release at SS, func mode, in sign-off:

========================== ===================================== =====================================
Item                       Release 1.2 (F12)                     Release 1.3 (F14)
========================== ===================================== =====================================
Worst path                 u_pipe_arb.op_line[2] to              u_pipe_arb.op_line[26] to
                           u_lookup.lru_bits[0][22]              u_req_in.waiting[0]
Slack at SS                +12.7 ps                              +78.7 ps
Hold buffers on it         hold18180 (25.7 ps) and hold22481     hold16885, hold16886, hold16887,
                           (30.1 ps), after rebuffer9566 on the  hold20069, hold20070 and hold21213
                           trunk into the tag-macro branch       (197.1 ps), between the start
                                                                 register and rebuffer1684
op_line[2] to lru_bits     +12.7 ps, the worst path              +110.0 ps, three hold buffers
========================== ===================================== =====================================

The hold buffers of release 1.3's worst path were put in by the repairs
after the tree and on the global routes while that path's setup at SS stood
above the 50 ps guard, and it ends at +78.7 ps, 28.7 ps above the guard. So
the guard does what it is meant to do, keeping every path that shares a
hold buffer's net above 50 ps at SS, but it does not keep hold buffers off
trunks as such. A larger guard would move more hold delay onto the branches
at the cost of more buffers (8,000 now, 5.77% of cell area).

Release 1.2's flow run at 4 threads (E10, commit 12c001b, empty build
folder) wrote a final DEF equal byte for byte to F12's at 8 threads, and so
did release 1.3's flow, both in its first form (E7 against E6) and as
released (E11, commit 74f6d00 at 4 threads, against F14 at 8). The +41.8 ps of F11 came from the
flow before the changes recorded in run record 008, and the +4.2 ps of the
4-thread trial was the ECO stage's own timing, which read setup at SS 8.7 ps
low (F12's ECO stage read +4.0 ps on the layout that sign-off read at
+12.7 ps). The result does not hang on the thread count. The release pins 8
threads (FLOW_THREADS), the count the flow was tuned and recorded with.

3. ECO-stage timing matched to sign-off
=======================================

Sign-off extracts the final DEF in OpenROAD with the platform's
rcx_patterns.rules at model 0, and gives each cut layer the kit's via
resistance. The ECO stage extracted in the router's own engine with the
same rules file and model. On release 1.2's final layout that engine reads
8.0% more net capacitance in all (178.4 against 165.2 pF over 64,861
nets). It keeps 116.0 pF to ground and 62.5 pF as coupling, against 76.5 and
88.7 pF, and 1.5% less resistance, since it was given no via resistance.
The engine has no mode that reproduces OpenROAD's extractor (its legacy
setting runs the same engine), so the stage now writes its database as DEF
and extracts it in OpenROAD as sign-off does (flow/extract.tcl and
flow/extract_routed.tcl). On release 1.2's final DEF that SPEF equals
sign-off's line for line but for the date in its header. The hand-off
views' SPEF is made the same way.

On release 1.3's layout (F14) the ECO stage's timing and sign-off's read:

====== ====== ================= ================= ================= =================
Mode   Corner ECO setup (ps)    Sign-off setup    ECO hold (ps)     Sign-off hold
====== ====== ================= ================= ================= =================
func   SS     +79.50            +78.66            +42.55            +42.56
shift  SS     +3,732.95         +3,733.08         +42.55            +42.56
func   FF     +248.53           +248.28           +15.58            +15.58
shift  FF     +3,845.90         +3,845.95         +15.58            +15.58
====== ====== ================= ================= ================= =================

Every figure is within 0.9 ps. The rest is the router's timer against
sign-off's OpenSTA on the same parasitics.

4. Fanout
=========

The limit of 46 is derived in the RMC Slice Specification, section 11.7,
and set with set_max_fanout in both modes' constraints. Synthesis, placement
repair, the tree builder (whose leaf clusters fill up to the limit) and the
ECO stage all read it. In release 1.2 75 nets drove more than 46 pins, 19
of them clock leaves, and the largest drove 64. The spare groups' tie cells
drive 42 pins each, under the limit. Sign-off's electrical check now judges
fanout in every mode and corner:

::

   fanout/func/SS     pass  0 pins over; worst _054811_/Y 46 (at most 46)
   fanout/func/FF     pass  0 pins over; worst _054811_/Y 46 (at most 46)
   fanout/shift/SS    pass  0 pins over; worst _054811_/Y 46 (at most 46)
   fanout/shift/FF    pass  0 pins over; worst _054811_/Y 46 (at most 46)

Electrical now passes 19 items, 6 of them fanout, against 13 in release 1.2.

5. Release 1.3
==============

Run F14 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` on commit 3d57c4c
(63 minutes). The sign-off run ended in SIGNOFF OPEN with 27 checks passed
and equiv open on its 'tool:' row, and wrote 15 figures to runs/signoff.csv.
Of the own checks, the views comparison failed on its eight cfg\_ figures,
which stand in signoff/pending, and the reset-clear check failed on its own
bad input. That input, the divider hold's clear net scaled by 30, left the
check passing on release 1.3's buffered reset net (margin 209.8 ps), so the
check was not seen to fail. It now scales the net by 300 (commit af30abd),
and the check then fails on it as it must and passes on F14's layout. Every
other own check passed. A rebuild of the layout from commit 01f4db4, whose
flow differs from 3d57c4c's only in comments and a stamp, wrote the same
final DEF.

Sign-off's worst slack of release 1.2 (F12) and release 1.3 (F14), in ps,
is given below.

====== ====== =========== =========== =========== ===========
Corner Mode   Setup 1.2   Setup 1.3   Hold 1.2    Hold 1.3
====== ====== =========== =========== =========== ===========
SS     func   +12.7       +78.7       +43.1       +42.6
TT     func   +170.2      +194.6      +29.5       +27.5
FF     func   +226.1      +248.3      +16.2       +15.6
SS     shift  +3,685.4    +3,733.1    +45.6       +42.6
TT     shift  +3,768.0    +3,805.6    +29.5       +27.5
FF     shift  +3,814.7    +3,845.9    +14.5       +15.6
====== ====== =========== =========== =========== ===========

The own checks and other figures of the two releases are listed below.

=============================================== ====================== ======================
Figure                                          Release 1.2 (F12)      Release 1.3 (F14)
=============================================== ====================== ======================
Logic cells / placed cells                      45,957 / 62,586        46,252 / 63,159
Standard-cell area                              11,555.7 um2           11,643.9 um2
Utilization by the plan's rule / with taps      53.2% / 53.4%          53.3% / 53.4%
Hold buffers                                    5.56% (7,715)          5.77% (8,000)
SLVT share of cells                             5.23%                  16.30%
clk_core insertion SS / FF                      309.9 / 199.8 ps       317.6 / 217.0 ps
clk_core skew SS / FF                           22.3 / 22.2 ps         19.9 / 25.0 ps
Offsets off plan, tag macros / miss file        -0.6 / +6.6 ps         -5.0 / +7.2 ps
Miss-file decision at SS                        +31.4 ps               +91.7 ps
Reset clears at SS / FF                         +69.1 / +271.7 ps      +92.5 / +287.9 ps
Hold between registers at FF, func / shift      +16.7 / +20.2 ps       +15.6 / +18.5 ps
Views, req\_ rsp\_ host\_ / worst cfg\_           1.8 / 68.8 ps          1.7 / 69.2 ps
LEF pins                                        1,975                  1,975, equal to 1.2's
Power, leakage (TT)                             97.5 mW, 1.41 mW       97.5 mW, 1.51 mW
Wire length, net capacitance                    985,784 um, 165.2 pF   951,738 um, 158.0 pF
IR drop                                         1.52%                  1.53%
=============================================== ====================== ======================

The SLVT share rose with the setup aim of 50 ps before routing, and stays
under the limit of 25%. The hold buffers rose by 285 and stay under 8% of
cell area.

Run F15 is the release run: ``make -j2 signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 74f6d00 with an empty build folder, 53
minutes. Its final DEF equals F14's byte for byte. The sign-off ended in
SIGNOFF FAIL with 28 checks passed and equiv failed on its 'tool:' row,
which a release run does not accept, and the record check passed 17 of 17
items against F14's figures. Every own check passed but the views
comparison, whose eight cfg\_ figures stand in signoff/pending.
runs/009_signoff_F15.txt holds the check lines. ::

   ERROR equiv        5 of 6 items passed, 212 s
   PASS  slack        39 of 39 items passed, 531 s
   PASS  electrical   19 of 19 items passed, 529 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rmc_slice (not signed off): 28 passed; failed: equiv
   layout-checks: PASS
   views_compare FAIL 8 figures off by more than 5.0 ps or missing

CI, ``.ci/run`` on a clean checkout of commit 74f6d00 with an empty HOME,
took 14 minutes and passed.

Not run: the protocol models (make model), which neither sign-off nor CI
runs and which the flow does not touch, and the functional change flow
(make change), since no functional change was made. The views
comparison's cfg\_ attempts of run record 008 were not repeated.
