..
   -----------------------------------------------------------------------------
   010_release_1_4.rst : release 1.4, metal-only change on the spare cells
   -----------------------------------------------------------------------------

=====================================================
Run 010: release 1.4, metal-only change on the spares
=====================================================

Release 1.4 adds the link-down interrupt to release 1.3 in metal alone. The
base layers of release 1.3 stay as they are, and the change is carried by
40 of the spare cells that release 1.3's layout placed with its base layers,
with new metal and vias. It is built and signed off under the level name rmc_slice_eco2. The
head's RTL stays release 1.2's frozen RTL, so ``make`` still rebuilds
release 1.3, and the change is a set of patches in eco/eco2/ applied to a
copy. This record covers the netlist difference, the choice of spare cells,
the layout runs E12 to E15, the recorded sign-off run F16 and the release
run F17.

1. The change and its netlist difference
========================================

The two register bits are specified in the RMC Slice Interface
Specification, section 6, and the RMC Slice Specification, section 7.6. The
patches of eco/eco2/ are listed below.

================ ==============================================================
File             Content
================ ==============================================================
rtl.patch        rmc_cfg_regs only: irq_status, irq_enable and irq_event grow
                 to 3 bits, irq_event[2] is host_down, and IRQ_STATUS and
                 IRQ_ENABLE read back bit 2
tb.patch         the run link (+test=link) with its eight cases, and the link
                 outage as the bench's register model follows it
model.patch      the two bits in the reference model, and the effect of an
                 outage and of the cfg reset on bit 2
doc.patch        the interface specification (the handler sequence, unlisted
                 bits written 0, the read-back that tells 1.4 from 1.3) and the
                 specification (each reset's effect, the shortest host_down
                 pulse of 10 clk_core periods, 5 clk_cfg edges)
design.json      the design description of the patched copy
change.mk        CHANGE_METAL (a metal-only change), SPARE_HOLD (the hold
                 chains) and CHANGE_SIM_RUNS (the run link)
================ ==============================================================

Each of the eight cases fails on release 1.3's RTL with the patched bench
(runs/010_bench_release_1_3.txt) and passes with the patch.

``make metal CHANGE=eco2`` synthesizes the patched RTL with the release's
settings and compares it with release 1.3's final netlist by function
(scripts/netlist_diff.py, as in release 1.1). Its report reads::

   netlist_diff: 1 inputs equal in simulation but reached by a new register: u_cfg_regs.rdata_q[2]$_DFFE_PP_/D
   netlist_diff: 63169 cells before, 46516 after, 4096 patterns
   netlist_diff: 2 register or port inputs changed: u_cfg_regs.rdata_q[2]$_DFFE_PP_/D, /cfg_irq
   netlist_diff: 2 new registers: u_cfg_regs.irq_enable[2]$_DFFE_PP_, u_cfg_regs.irq_status[2]$_DFF_P_

The changed input of rdata_q[2] is the read of bit 2 at the new registers'
offsets. The 4,096 random patterns gave it the same values in both
netlists, so simulation alone would have left the read data without the new
bits. The difference now counts as changed every register or port input
that a new register reaches. The match of an old net by its complement
value is written too, but it found nothing in this change and so is not
exercised.

The difference copies the whole new cone of each changed input, which would
take 38 spare gates. scripts/spare_patch.py writes it instead as logic that
keeps the old net of a changed endpoint and adds only the terms that read a
new register, which takes 26. That logic is synthesized
onto the six spare gate types alone (NAND2x1, NOR2x1, AO22x1, OA22x2, INVx2,
BUFx2, RVT at SS), with every other cell of the libraries barred. The
result is 13 NAND2x1, 2 NOR2x1, 3 AO22x1 and 8 INVx2 (2.2 um2), and the
synthesis proves its own netlist against the logic it read.

2. Spare cells that carry the change
====================================

flow/eco_spares.tcl runs on release 1.3's finished database (the output of
its ECO stage). It finds the spare groups by their tie cells, confirms that
spare_cfg_regs_flop_0 and flop_1 sit on an ungated clk_cfg leaf
(clknet_leaf_3__021255_, 3 cells below the cfg root mux), and puts the new
registers on them in the order of their names. The gates are taken in
order, those that drive an endpoint or a new register first and then those
with the most known connections, and each takes a free spare of its type in
the cfg group while one is left, else the free spare nearest its known
connections. The script then lifts and sets again the do-not-touch mark of
each spare it connects, adds the hold chains, checks that no cell was
added, moved or resized, and routes the touched nets with incremental
global routing and detailed routing. The spare cell
that carries each function of the change is listed below, from
build/rmc_slice_eco2/change/spares_used.tsv (the gate functions are in
spares.tsv, mapped.v and logic.v of the same folder).

=========================== ===================== ==============================================
Function                    Gates                 Spare cells
=========================== ===================== ==============================================
IRQ_ENABLE[2]               register              spare_cfg_regs_flop_0
IRQ_STATUS[2]               register              spare_cfg_regs_flop_1
IRQ_STATUS[2] next state    eco2_gate_22          spare_cfg_regs_ao22_0
IRQ_STATUS[2] held value    eco2_gate_0 to 2      spare_cfg_regs_inv_0, nand2_3, inv_1
write decode of IRQ_STATUS  eco2_gate_3 to 10     spare_data_path_nand2_1, nand2_2, nand2_0,
                            and 21                spare_cfg_regs_nor2_0, spare_data_path_nand2_3,
                                                  spare_host_link_inv_3, nand2_0,
                                                  spare_cfg_regs_nor2_1, spare_host_link_nand2_3
IRQ_ENABLE[2] next state    eco2_gate_23 to 25    spare_host_link_nand2_2, spare_data_path_inv_1,
                                                  spare_cfg_regs_ao22_1
IRQ_ENABLE[2] true value    eco2_gate_12          spare_cfg_regs_inv_3
read data bit 2             eco2_gate_15 to 20    spare_data_path_inv_0, spare_rsp_out_nand2_1,
                                                  spare_data_path_inv_3, ao22_1,
                                                  spare_host_link_nand2_1, spare_cfg_regs_nand2_1
cfg_irq term                eco2_gate_11, 13, 14  spare_cfg_regs_inv_2, nand2_2, nand2_0
copy of an xp-driven net    write-word decode     spare_data_path_inv_2
                            (_043226_)
copy of an xp-driven net    write_word[1]         spare_host_link_inv_0
                            (_043233_)
copy of an xp-driven net    strobe_low (_043219_) spare_host_link_inv_1
hold chain                  IRQ_STATUS[2] D       spare_cfg_regs_buf_0 to 3, spare_data_path_buf_0
hold chain                  eco2_gate_14/B        spare_data_path_buf_1 to 3, spare_host_link_buf_0
=========================== ===================== ==============================================

The write decode of IRQ_STATUS finds a write of 1 to bit 2 at offset 0x008.
The next state of IRQ_STATUS[2] is set by host_down and holds its value
unless that write clears it, both only while the cfg domain is out of
reset. The next state of IRQ_ENABLE[2] takes bit 2 of a write to offset
0x00C. Where a row names several spares of one group, the group's prefix is
written once.

The endpoints keep their old nets. The D input of rdata_q[2] reads its old
net through eco2_gate_15 and the last NAND2 of the read term, and the port
buffer of cfg_irq reads the old cfg_irq net through eco2_gate_11 and
eco2_gate_14, so the 9 hold buffers that release 1.3 put on the old cfg_irq
net stay where they are. A spare flip-flop gives the complement at QN, and
eco2_gate_0 and eco2_gate_12 give the true value of each new register.

The spare cells used in each group are listed below by type. Each group
holds 2 SDFHx1, 4 NAND2x1, 4 NOR2x1, 2 AO22x1, 2 OA22x2, 4 INVx2 and 4
BUFx2, 22 spares, and a TIELOx1 that is no spare.

=========== ====== ======= ====== ====== ====== ===== ===== ==== ====
Group       SDFHx1 NAND2x1 NOR2x1 AO22x1 OA22x2 INVx2 BUFx2 Used Left
=========== ====== ======= ====== ====== ====== ===== ===== ==== ====
cfg_regs    2      4       2      2      0      4     4     18   4
data_path   0      4       0      1      0      4     4     13   9
host_link   0      4       0      0      0      3     1     8    14
rsp_out     0      1       0      0      0      0     0     1    21
other four  0      0       0      0      0      0     0     0    88
Total       2      13      2      3      0      11    9     40   136
=========== ====== ======= ====== ====== ====== ===== ===== ==== ====

The other four groups are those of req_in, pipe_arb, lookup and miss_file.
The change uses 40 of the 176 spares (184 cells with the eight ties). The
groups lie 18.8 um (data_path), 36.7 um (host_link) and 48.1 um (rsp_out)
from the cfg group's tie. The cfg group keeps 2 NOR2x1 and 2 OA22x2, and
no spare flip-flop on clk_cfg is left.

3. Runs E12 to E15
==================

Each run is the spare change on release 1.3's finished database, timed by
the ECO stage's sessions on sign-off's extraction (``make metal-timing
CHANGE=eco2``). The figures of each run are listed below, in ps.

===== ================================================= ========= =========== ========== ========
Run   Change against the run before                     Setup SS  Hold SS/FF  Shift hold Slew SS
                                                        func      func        FF         over
===== ================================================= ========= =========== ========== ========
E12   first change, no hold chain                       +79.50    -63.45 /    -24.77     0
                                                                  -27.23
E13   chains of 5 at IRQ_STATUS[2] D and 4 at the       +12.32    +42.55 /    n/a        0
      cfg_irq port buffer                                         n/a
E13   second pass: the 4-buffer chain moved to          +79.48    +42.55 /    +15.58     5
      eco2_gate_14/B                                              +15.58
E14   old nets of xp-sized inverters read through       +79.50    +42.55 /    +15.58     0
      spare INVx2 copies                                          +15.58
E15   gates that drive an endpoint or a new register    +79.50    +42.55 /    +15.58     0
      in the cfg group first, the rest nearest                    +15.58
===== ================================================= ========= =========== ========== ========

Release 1.3's ECO timing reads +79.50 ps setup at SS and +42.55 / +15.58 ps
hold (run record 009, section 3). E13's fast corner was not timed, since
the timing script stopped on a missing Tcl package after the slow corner.

E12 missed hold in func at both corners and in shift at FF, on the short
new paths into IRQ_STATUS[2] (host_down from clk_core into a clk_cfg
flip-flop) and to cfg_irq (from the cfg spare flip-flops, in shift)::

   eco timing: func slow setup 79.50 ps, hold -63.45 ps
   eco timing: func fast setup 249.48 ps, hold -27.23 ps
   eco timing: shift fast setup 3845.81 ps, hold -24.77 ps

A metal-only change cannot add hold buffers, so E13 put chains of spare
BUFx2 ahead of the two ends (SPARE_HOLD in eco/eco2/change.mk). At the
cfg_irq port buffer the chain also delayed the old terms of cfg_irq, and
setup at SS fell to +12.32 ps. The chain was moved to the B input of
eco2_gate_14, the last gate, which takes the new term alone, and setup came
back to +79.48 ps. But the new gates also loaded nets driven by INVxp33
cells, and five pins at SS saw more than the slew limit of 320 ps, the
worst 336 ps on strobe_low. From E14 on, each net of an xp-sized inverter
that the change reads (strobe_low, write_word[1] and a write-word decode)
is read through a spare INVx2 that copies it from the inverter's input, and
the slew is back within the limit.

On E14's layout, sign-off run with ``--only`` on 22 checks passed 20 of
them. Antenna is not applicable, since the kit has no antenna rules, and
goals erred only for the two bench figures that such a run does not
measure. The own reset-clear check failed on that layout::

   reset_clear FAIL at SS: 1 faults

cfg_irq from rst_cfg_n took 1030.2 ps against the bound of 999.3 ps
(-30.9 ps). The final NAND2 of cfg_irq had taken spare_data_path_nand2_3,
20 um further from the port than the cfg group, and drove the 90 um wire to
the port buffer. E14 gave out the spares in the order of the gates, so the
cfg group's NAND2 cells were taken before eco2_gate_14 came. E15 takes
first the gates that drive an endpoint or a new register, which then sit in
the cfg group (eco2_gate_14, 20, 22 and 25), and places the rest as
section 2 describes. The margin of cfg_irq is then +32.7 ps at SS (966.6
of 999.3 ps), and the worst reset-clear margin at FF is +287.9 ps
(rsp_valid), as in release 1.3. E15's layout is commit 12106a0, on which
F16 was run.

4. New paths
============

The paths of the change are reported by the ECO timing of E15
(build/rmc_slice_eco2/eco/change_paths_slow.tsv and change_paths_fast.tsv),
one line for each path, mode, corner, check and launching clock. The worst
slack of each path, mode, corner and check is listed below, in ps.

========================= ===== ========== ======== ========== ========
Path                      Mode  Setup SS   Hold SS  Setup FF   Hold FF
========================= ===== ========== ======== ========== ========
IRQ_STATUS[2] next state  func  +711.82    +95.58   +840.41    +49.05
IRQ_STATUS[2] next state  shift +8,583.34  +325.74  +9,185.54  +149.01
IRQ_ENABLE[2] next state  func  +1,362.94  +137.96  +1,672.31  +61.12
IRQ_ENABLE[2] next state  shift +9,080.53  +137.97  +9,408.49  +61.12
rdata_q[2] D              func  +134.62    +204.49  +568.75    +80.02
rdata_q[2] D              shift +4,630.82  +276.76  +5,138.09  +124.19
cfg_irq                   func  +170.64    +378.65  +583.71    +171.99
cfg_irq                   shift +5,153.66  +169.50  +5,475.73  +37.57
========================= ===== ========== ======== ========== ========

The review of the plan could not judge hold at FF on the path from
host_down on clk_core into the clk_cfg flip-flop of IRQ_STATUS[2]. That
path starts at u_reset_core.stage2, whose output is the core link state
behind host_down. Its hold is +95.58 ps at SS and +49.05 ps at FF behind
the chain of 5 buffers, and its setup from clk_core is +711.82 ps at SS
(from u_host_link.u_req_fifo.wr_state[1]). The worst hold of the change is
the new term of cfg_irq in shift at FF, +37.57 ps. The worst setup is the
read of bit 2 from cfg_araddr[11] at SS, +134.62 ps, and cfg_irq keeps
+170.64 ps of setup at SS from u_reset_cfg.stage2.

5. Release 1.3 against release 1.4
==================================

Sign-off's worst slack of release 1.3 (run F14, run record 009) and
release 1.4 (run F16), in ps, is given below.

====== ====== =========== =========== =========== ===========
Corner Mode   Setup 1.3   Setup 1.4   Hold 1.3    Hold 1.4
====== ====== =========== =========== =========== ===========
SS     func   +78.7       +78.7       +42.6       +42.6
TT     func   +194.6      +194.4      +27.5       +27.5
FF     func   +248.3      +248.0      +15.6       +15.6
SS     shift  +3,733.1    +3,732.2    +42.6       +42.6
TT     shift  +3,805.6    +3,804.8    +27.5       +27.5
FF     shift  +3,845.9    +3,845.2    +15.6       +15.6
====== ====== =========== =========== =========== ===========

Hold is the same at every corner in both modes, and setup moves by 0.9 ps
at most (shift at SS).

The other figures of the two releases are listed below. Those of release
1.4 are F16's and those of its own checks (``make checks-eco2``).

=============================================== ====================== ======================
Figure                                          Release 1.3 (F14)      Release 1.4 (F16)
=============================================== ====================== ======================
Logic cells / placed cells                      46,252 / 63,159        46,245 / 63,159
Standard-cell area                              11,643.9 um2           11,643.9 um2
Spare cells used                                none of 176            40 of 176
Hold buffers                                    5.77% (8,000)          5.77% (8,000)
SLVT share of cells                             16.30%                 16.30%
clk_core insertion SS / FF                      317.6 / 217.0 ps       317.6 / 217.0 ps
clk_core skew SS / FF                           19.9 / 25.0 ps         19.9 / 25.0 ps
Offsets off plan, tag macros / miss file        -5.0 / +7.2 ps         -5.0 / +7.2 ps
Miss-file decision at SS                        +91.7 ps               +91.7 ps
Reset clears at SS / FF                         +92.5 / +287.9 ps      +32.7 / +287.9 ps
Hold between registers at FF, func / shift      +15.6 / +18.5 ps       +15.6 / +18.5 ps
Views, req\_ rsp\_ host\_ / worst cfg\_           1.7 / 69.2 ps          1.7 / 69.2 ps
LEF pins                                        1,975                  1,975, equal to 1.3's
Power, leakage (TT)                             97.5 mW, 1.51 mW       97.5 mW, 1.51 mW
Wire length, net capacitance                    951,738 um, 158.0 pF   952,894 um, 158.3 pF
IR drop                                         1.53%                  1.53%
=============================================== ====================== ======================

The logic cells are those of the patched synthesis, which sign-off's size
check counts. The reset-clear margin at SS falls from +92.5 ps
(cfg_rdata[20]) to +32.7 ps (cfg_irq), the one figure that the change moves
by much. It passes, and it was left so. The wire length grows by 1,156 um.

6. Masks
========

scripts/gds_xor.py compares the GDS of release 1.4 with release 1.3's layer
by layer (``make change-check-masks CHANGE=eco2``). Every base layer is
equal, and the layers that differ are listed below, from
build/rmc_slice_eco2/masks/masks.tsv of E15's layout (the layout of F16).

===== ====== ==========
Layer Shapes Area (um2)
===== ====== ==========
M2    1,051  3.331
M3    1,019  6.554
M4    762    8.980
M5    608    8.876
M6    209    7.375
M7    54     6.370
V1    186    0.060
V2    411    0.133
V3    285    0.123
V4    218    0.126
V5    108    0.083
V6    36     0.037
===== ====== ==========

The shapes are those of the exclusive or of the two layers. E14's layout
differed on the same 12 layers, with other counts (929 shapes on M2, 78 on
M7).

M1, V7, M8, V8 and M9 are unchanged. The change therefore needs 12 new
masks: M2 to M7 and V1 to V6. The check fails as it must on a copy of the
layout with one INVx2 moved by 0.054 um.

7. Sign-off of the change
=========================

signoff/rmc_slice_eco2.toml signs off the change against rmc_slice's limits
(signoff/rmc_slice_eco2.limits.toml). Its [frozen] table starts from
release 1.3's final DEF and keeps base_layers, pins, pin_order, outline and
clock_tree, and its goals allow no cell added, removed, moved or resized.
``make signoff`` signs off rmc_slice_eco2 after rmc_slice (the parts
signoff-eco2 and checks-eco2).

Before F16, sign-off's equiv on E12's layout passed 6 of 6 items. It decides
both new registers, spare_cfg_regs_flop_0 among them, which it leaves
undecided on release 1.3, where that flip-flop has no counterpart. Frozen
and rtl passed on that layout too. The 'tool:' row of rmc_slice was
tried again with sign-off 1.6d on release 1.3's layout, and equiv still
leaves spare_cfg_regs_flop_0 undecided there (41 s).

Run F16 is ``signoff run signoff/rmc_slice_eco2.toml --record`` on commit
12106a0, E15's layout, with 8 jobs (40 minutes). It ended in SIGNOFF PASS
for rmc_slice_eco2 with 29 checks passed, and antenna, rebuilt, levels,
faults and record not applicable. It wrote 15 figures of rmc_slice_eco2 to
runs/signoff.csv, which the release run compares. Equiv proved 19,662 of
19,662 registers' next states equal to the resynthesized patched RTL, both
new registers among them, and its points.txt is empty. The rtl check rests
1,406 of 61,533 points on 20,000 random cycles (1,407 of 61,528 in
release 1.3's run F15), and DRC reports 0 violations beside 76,113 markers
in the rules that stock blocks break too. Some of its lines read::

   PASS  frozen       5 of 5 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 1408 s
   PASS  bench        16 of 16 items passed, 1465 s
   PASS  rtl          7 of 7 items passed, 1570 s
   PASS  gatesim      22 of 22 items passed, 2003 s
   PASS  mutants      2 of 2 items passed, 2408 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmc_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench and gate simulation run +test=link with the other runs, the
latter on the synthesized and the final netlist. Coverage is 100% of lines
and branches, and the mutants are caught as in release 1.3 (28 of 30, 17 of
20).

The frozen figures of F16 are listed below against the goals.

=============== ==== ===== =====================================================
Figure          Goal F16   Note
=============== ==== ===== =====================================================
cells_added     0    0
cells_removed   0    0
cells_moved     0    0
cells_resized   0    0
nets_rerouted   none 74    recorded only (57 on E12, 67 on E14)
=============== ==== ===== =====================================================

Sign-off counts 74 rerouted nets where the spare change routed 63 again.
The 11 more were not traced one by one. In release 1.1 the same kind of
difference came from nets whose wires the detailed router moved aside for
the new ones (run record 007, section 4).

Run F17, the release run, is ``make -j2 signoff SIGNOFF_FLAGS=--release``
from a clean checkout of release 1.4's commit with an empty build folder.
It builds release 1.3 and release 1.4 and signs off both levels. Its
figures are listed below.

============================= =============================================
Item                          F17
============================= =============================================
commit, duration              ae298e8, 125 minutes (peak 9.9 GB in one
                              process), CI beside it for 26 minutes
rmc_slice                     SIGNOFF FAIL at release, 28 passed, equiv on
                              its 'tool:' row alone, record 17 of 17
rmc_slice_eco2                SIGNOFF PASS at release, 30 passed
record check, rmc_slice_eco2  17 of 17 items, against the figures F16 wrote
final DEF against F16's       equal byte for byte; release 1.3's final DEF
                              equal to F14's and F15's
own checks                    every part passed but views-compare of both
                              levels (signoff/pending)
============================= =============================================

The check lines of F17 are in runs/010_signoff_F17.txt.

8. Own checks
=============

The own checks of the change run on its finished layout with the patched
sources (``make checks-eco2``, the part checks-eco2 of ``make signoff``).
The bad inputs that the checks run beside the layout (a moved pin, the used
list left out, a moved cell, the layout checks' own cases, a changed timing
arc, a changed gate and a home group on clk_core) were each refused in the
same run. The results on E15's layout are listed below.

=================== ====== ====================================================
Check               Result Figure
=================== ====== ====================================================
scan-shift          PASS   16 chains, 19,659 scan cells, chain 15 of 110 cells
                           as in release 1.3
reset-x             PASS   no control output unknown after the minimum reset
sim                 PASS   11 runs, +test=link with its 8 cases among them,
                           1.0 get hits a cycle and latency 7
equiv-final         FAIL   first step 2,777 of 2,777 points, second step
                           undecided after 565 s, passed after the fix
                           (section 9)
floorplan           PASS   40 spares listed as used, port cells within
                           4.48 um, a fail with the list left out
masks               PASS   every base layer equal, a cell moved by 0.054 um
                           refused
layout-checks       PASS   as in section 5, reset clears +32.7 ps at SS
                           (cfg_irq) and +287.9 ps at FF
internal-hold       PASS   func clk_core +15.58, clk_host +19.53, clk_cfg
                           +20.16, shift +18.47 ps
views-compare       FAIL   req\_, rsp\_ and host\_ within 1.7 ps, the eight
                           cfg\_ figures off by up to 69.2 ps
lef-pins            PASS   1,975 pins equal to release 1.3's, a moved pin
                           refused
equiv-bad           PASS   a changed encoder gate of the final netlist is
                           refused at the tag write data
spares-bad          PASS   a home group on clk_core is refused
=================== ====== ====================================================

9. What failed and what was not run
===================================

Two own checks failed in the run of ``make checks-eco2``.

The views comparison misses on the eight cfg\_ figures with the same values
as release 1.3, since the change keeps every port cell and the shared
cfg_aclk clock path. Its row in signoff/pending now names release 1.4 too.

The own proof of the final netlist goes in two steps, the patched RTL
against its synthesized netlist and that netlist against the final one. The
second step ended undecided after 565 s with no point compared. The
equivalence tool pairs registers by name, and the final netlist names the
two new registers after the spares that carry them, so it found no partner
for irq_enable[2] and irq_status[2] and spent its budget searching for a
relation. The second step now reads a copy of the synthesized netlist in
which the two registers take their spares' names (scripts/rename_cells.py,
commits 17d5337 and ae298e8). Run again on the same layout
(``make change-check-equiv-final CHANGE=eco2``), the first step proved
2,777 of 2,777 points in 17 s and the second 42,097 of 42,097 points in
32 s. The figures of that run are in build/rmc_slice_eco2/equiv_final.
The bad input of the second step came late enough in checks-eco2 to read
the new form, and the changed netlist was refused there at
u_lookup.u_tag_bank1.u_macro.wd_in[41]. F17 ran the whole checks-eco2
part with the fix, and both steps passed there.

The floorplan check was made to read a routed layout by leaving out the
points of a net's wiring. The first form cut every net statement at its
first option, so a load that the check's port-cell bad input writes after
the options was no longer read, and CI of commit ae298e8 failed on that
bad input. Commit 9eab176 leaves out only the wiring, and CI passed on it
(26 minutes beside F17). The fix touches the check script alone, so F17's
figures stand.

Sign-off of rmc_slice_eco2 failed nothing in F16. In E13 the fast corner
was not timed (section 3).

The weaknesses below were found and are left as they are.

- A hand mutant that sets bit 2 during the cfg reset survives, because the
  bench cannot aim the fall of host_down at the last clk_cfg cycle of a cfg
  reset.
- Power-up sets bit 2 only if rst_cfg_n is released together with the
  other reset pins.
- host_down rises with rst_core_n, asynchronously to clk_cfg, as STATUS
  bit 9 already did.
- The reset-clear margin of cfg_irq falls from release 1.3's worst of
  +92.5 ps (cfg_rdata[20]) to +32.7 ps.
- The 9 hold buffers of the old cfg_irq net stay. The spare change can
  read an endpoint's old net ahead of its hold buffers (SPARE_TAP), but
  that was not used.
- The match of an old net by its complement value in scripts/netlist_diff.py
  found nothing in this change, so it is unexercised.

Not run: the protocol models (``make model``), which the change does not
touch, and the views comparison's cfg\_ attempts of run record 008, which
the change does not affect. The E runs were not signed off in full, and E13
and E15 not at all.

10. Run times
=============

The spare change itself takes 3 s in its log, and the finish of the changed
database about 30 s. On E12's layout, sign-off's equiv, frozen and rtl took
605 s, and on E14's the 22 checks run with ``--only`` took 31 minutes.
F16 took 40 minutes on 8 jobs. Its checks run side by side, and equiv ended
1,408 s and the mutants 2,408 s after the start. ``make checks-eco2`` took
80 minutes, with the views of release 1.3 written again, the ECO timing of
the change, the simulator runs and the first, undecided form of the proof
(565 s).
