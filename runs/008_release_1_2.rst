..
   -----------------------------------------------------------------------------
   008_release_1_2.rst : new layout of release 1.2, first runs
   -----------------------------------------------------------------------------

================================================
Run 008: release 1.2, corrected RTL and layout
================================================

Release 1.2 is a new layout of corrected RTL in the frozen outline of
release 1.0. Release 1.1's change is folded into the RTL, and the fix of
review row E3 is added. The layout gains a port cell at every data pin, a
strong buffer and a spaced net at each reset pin, spare cell groups in each
unit, and scan of every register but the reset synchronizers. This record
covers the runs from the rebuild of release 1.1 (run F10) through the first
whole sign-off of the new layout (run F11) and the fixes after it, to the
recorded figures of the released layout (run F12) and the release run
(run F13).

1. The E3 fix
=============

An operation that meets a tag error is issued again with the row held in
the lookup register. In release 1.1 the source was not checked at that
issue, so a fill that reached the head of the FIFO, an entry marked by a
host reset, or an entry made ready, in the one or two cycles before it, was
issued with another line's row. The fix keeps the source's entry and, for
the fill source, whether it was an abort, and issues again only while the
source presents the same operation (RMC Slice Specification, section 9.5).
Otherwise the issue again ends without an issue, and the next operation
reads the repaired row. The change is five registers in u_pipe_arb
(recirculate_abort and the three bits of recirculate_entry, with the
argument form of blocked of release 1.1), commit e6af32e.

The bench cases were written from the corrected specification by another
hand than the RTL's. Each counts how often a fill, a marked entry or a
ready entry appeared one and two cycles before the issue again, and fails
if either count is zero. On release 1.1's RTL all three fail
(runs/008_bench_release_1_1.txt holds the lines):

.. code-block:: text

   get of a dirty way in the row of the fills: data 0eebfbe8..., expected ...
   get after a put that failed at the host reset: data 15e0853f...
   host reads 2 and 1 for two misses, expected one each

On the fixed RTL they pass, with the windows below, and every other bench
run still passes. The lookup pipeline model reaches the replay form of E3
(review row N3) with FIX_SAME_SOURCE cleared, in about 2 s.

======================== =================== ===================
Case                     one cycle before    two cycles before
======================== =================== ===================
abort_fill_in_window     4                   3
abort_marked_in_window   3                   7
replay_ready_in_window   13                  12
======================== =================== ===================

Review row E5 has a case too (snoop_error_victim_race): in 6 of 16 rounds a
miss takes the waiting snoop's line as victim, and the snoop is answered
hit=1, dirty=1, err=1 with the line's data in host memory.

With the new RTL the sign-off function checks passed: bench 15 of 15,
coverage 100% of lines and branches, mutants 28 of 30 and 17 of 20 of the
control set, the same as release 1.1.

2. Placement against release 1.0
================================

The fix was accepted only if placed setup at SS, with scan cells, clock
gates, 5% OCV and 3% uncertainty in, is no worse than release 1.0's. Release
1.0 rebuilt from its commit reads +67.5 ps at placement.

=============================================== ============ ===============
Placement                                       Setup at SS  Worst end
=============================================== ============ ===============
release 1.0, rebuilt                            +67.5 ps     tag macro write
                                                             data
head RTL with the E3 fix, release 1.0's flow    +58.3 ps     inbound FIFO
                                                             read pointer
the same, FIFO read pointers from precomputed   +63.2 ps     miss-file
next values (commit 759fba7)                                 waiting bits
release 1.2 flow, before the slew-chain repair  -34.5 ps     read_word
release 1.2 flow (commit 245e701)               +74.7 ps
=============================================== ============ ===============

The E3 fix itself does not sit on the worst paths. The select's registers
(u_pipe_arb.op_*) read +87.7 ps from registers against +82.0 ps in release
1.0, the tag macro address +153.6 ps against +144.4 ps and the cycle-2
clock gate +319.5 ps against +336.5 ps. The first miss was the late pop of
the inbound FIFO after the cycle-2 verdict, whose read pointer was formed
after the pop. The pointers now step from values formed from the registers
alone, and the pop only selects them. The remaining difference of about 4
ps was on the tag-read to miss-file paths, which synthesis built with more
logic delay (653 against 598 ps on 22 gates). It reports the clock as out
of reach because of reset paths through the scan bypass, and so does not
aim at those paths.

In the whole release 1.2 flow, slew repair strung the 512 loads of the
word select of cycle 4 along a chain of some 30 small buffers, one behind
the other, and placed setup fell to -34.5 ps. The chains on failing paths
(118 buffers) are now taken out before the setup repair, which buffers
those nets again as trees, and placed setup is +74.7 ps.

3. Port cells and reset pins
============================

Every data input drives one fixed BUFx2 and every data output is driven by
one, 1,966 cells in all, and each reset pin drives a fixed BUFx24. The
farthest port cell lies 4.48 um (Manhattan) from its pin in the released
layout (host_req_addr[6]), and 4.96 um in that of F11. The north pins
sit in the middle gap of the macro row, which had no rows, so 16 rows with
taps were added at the top of the gap, and their free sites are blocked to
logic. The floorplan check holds every port to one cell of the planned type
within 20 um, and fails on a port cell moved 30 um inward and on a second
load on a port net.

The spaced net behind each reset buffer takes no repeater, so its loads
are placed within 10 um of the logic row nearest the buffer. On the
released layout the router names, with estimated wires at placement and
after the tree, the short net behind the inverter that carries rst_core_n
towards the divider-hold gate, at 0.66 and 0.64 of the supply. It names no
net ahead of a set or reset pin at global route, and finds none on the
extracted routed design in the ECO stage:

.. code-block:: text

   3_4_place_resized.log: [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: _027840_ may move by 0.66 of the supply. ...
   4_1_cts.log:           [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: _027840_ may move by 0.64 of the supply. ...
   5_1_grt.log:           [INFO RSZ-9970] Found 1 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.

The coupling of each reset net against release 1.1 is given in RMC Slice
Integration Notes, section 4.1. The pin nets are under 1 fF, and the
spaced nets couple 7% (rst_core_n), 15% (rst_cfg_n) and 0% (rst_host_n) of
their capacitance, against 23%, 31% and 20% of the pin nets of release
1.1.

4. Spare cells
==============

Eight groups of 23 cells, 184 cells and 20.41 um2, stand at the register
median of the eight functional units. Their 16 flip-flops are in chains of
their own clocks, none at a chain end, and the chains hold 19,659 scan
cells. The groups are listed in RMC Slice Integration Notes, section 12.

5. Run F10: release 1.1 rebuilt from its commit
===============================================

Two clean checkouts of a7b7720 ran the rebuild command of release 1.1. The
first try, make eco1-final alone, stopped, because release 1.0's finished
DEF is none of its targets (make: No rule to make target
build/rmc_slice/final/rmc_slice.def). make final followed by make
eco1-final built both levels in 3.6 and 2.0 minutes, and the two checkouts
gave the same finished DEF of each level byte for byte (release 1.0
6fde4491..., release 1.1 3aa527b4...). The unit map drawn from release
1.0's DEF equals the committed one. The one drawn from release 1.1's DEF
places the 20 cells of the change elsewhere than the picture committed
after run F9, and the DEF of F9 was not kept, so equality with F9 itself
is not shown.

6. Run F11: first whole sign-off of the new layout
==================================================

The layout of commit 245e701 was taken to GDS in 5.3 minutes on 8 threads,
and the ECO stage timed it at +34.5 ps setup at SS in func and +10.4 ps
hold at FF in shift (+14.8 ps in func). The own checks read:

======================================= =====================================
Check                                   Result
======================================= =====================================
clk_core insertion delay, SS / FF       334.8 / 216.9 ps (at most 350)
clk_core skew outside the groups        27.9 / 23.1 ps (at most 80)
Offsets against plan at SS              tag macros +3.4, miss-file +4.0 ps
Hold buffers                            5.53% of cell area (7,793 buffers)
SLVT share                              4.00% of cells
Miss-file decision in one cycle         +51.8 ps at SS
Floorplan and scan                      pass, 53.4% at the floorplan
Scan shift, final netlist               pass, 16 chains
Four-state reset                        pass
Reset paths through the clears          FAIL at SS, 6 paths
LEF pins against release 1.1            FAIL, 1,819 of 1,975 pins differ
======================================= =====================================

The whole sign-off run with --record (81 minutes on 8 jobs) ended in
SIGNOFF FAIL with 26 checks passed and two failed, equiv and lvs
(runs/008_signoff_F11.txt holds the check lines). slack passed all 39 items:
func setup +41.8 / +171.4 / +234.6 ps at SS / TT / FF, func hold +45.1 /
+27.5 / +13.4 ps, shift hold +41.2 / +23.4 / +10.3 ps, against release
1.1's +44.0 ps setup and +3.8 ps hold. electrical passed, the port buffer
of rsp_ready among its items. IR drop read 1.05% on VDD and 1.53% on VSS,
and the DRC deck found nothing in 258 rules. Its figures were not kept as
the record, since the layout is not signed off. The two failures:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
           error registers: 1 of 19659 registers' next states are undecided: spare_cfg_regs_flop_0
   FAIL  lvs          6 of 7 items passed
           fail wells: 7 n-wells reach no tap (fill every row): 170.721,169.8975 um, ...

The causes found are listed below, with the fix where one is made.

* The pins were not in their frozen positions. The pin placement step
  writes its database before its closing hook runs, so the pins that the
  hook put back were lost. The hook now writes the database again
  (commit 1c414a9).
* The n-wells of the north port cells in the middle gap reach no tap,
  because the blockages that keep logic out of the gap also keep the fill
  out. The blockages are now taken off before the fill step.

In a trial of the flow with both fixes on 4 threads, the abstract's pins
equal release 1.1's and lvs passes:

.. code-block:: text

   moved_pin: the comparison failed on the moved pin, as it must
   LEF_PINS PASS: 1975 pins equal in name, layer and rectangle
   PASS  lvs          7 of 7 items passed, 107 s

The trial placed at +76.7 ps at SS and timed +4.2 ps setup at SS after
routing, so routed setup margin varies much between layouts of this flow.

* rst_cfg_n reaches cfg_rdata[21] in 1,067.9 ps against the bound of 999.3
  ps. The synchronized cfg reset passes a chain of some 35 buffers that
  timing repair strung one behind the other, and four hold buffers on the
  AXI4-Lite output.
* The sign-off equivalence check leaves the next state of one spare
  flip-flop of u_cfg_regs undecided. Its D is tied low and its SE is a
  buffered copy of scan_en, like the 15 spare flip-flops that it decides.
  The project's own proof of the final netlist decides every point.


7. Changes after F11
====================

Reset paths through the clears. The chain of some 35 buffers on the
synchronized cfg reset was strung by the repair that timing-driven global
placement keeps, one buffer behind the other along the net, with the
AXI4-Lite output gates at its far end. The flow did not see the paths that
the chain slowed, because the timer skips clear arcs and the only bound on
rst_cfg_n was through the scan bypass, 64 ps looser than the check's. The
functional constraints now enable the clear arcs in the layout flow and
bound each reset pin to the outputs of its domain as the reset-clear check
does (97% of the port clock's period less its output budget), and
placement repair takes out every run of three or more buffers in a row on
a failing path, not only slew buffers, before it repairs setup (165
buffers on this layout). The path to cfg_rdata[21] now takes 685 ps at
placement, and make reset-clear passes:

.. code-block:: text

   reset_clear PASS at SS: 49 outputs (rst_core_n 2, rst_host_n 5, rst_cfg_n 42), worst margin 69.1 ps, cfg_wready from rst_cfg_n in 930.2 of 999.3 ps; ...
   reset_clear PASS at FF: 49 outputs (rst_core_n 2, rst_host_n 5, rst_cfg_n 42), worst margin 271.8 ps, rsp_valid from rst_core_n in 232.9 of 504.7 ps; ...

Its bad input with a slowed net behind a clear, which could not be judged
while the check failed, now fails as it must. The clk_core group places at
+70.3 ps at SS (release 1.0 rebuilt +67.5 ps). The flow's worst placed
path is now +38.2 ps, on the clk_host to clk_core bound of the inbound FIFO
into u_pipe_arb.op_data, and the reset paths place at +43.7 ps (rsp_valid).

ECO timer against sign-off. The ECO stage read its constraints before the
extracted parasitics, so each port budget took its reference pin from
clock arrivals without wires, and the router's timer adds a delay where
two inputs of one gate carry the same net, which sign-off does not. Both
sessions of the stage now read the constraints again on the parasitics,
and time each gate input alone (a setting in tools/). What remains is the
router's extraction, which on the same routes gives about 13% more
capacitance per net than sign-off's. On the released layout:

============================ =========== =========== ==================
Worst slack (ps)             ECO stage   Sign-off    ECO timer on
                                                     sign-off's SPEF
============================ =========== =========== ==================
func setup, SS               +3.98       +12.69      +13.51
func hold, SS                +46.26      +43.15      +44.85
shift hold, SS               +46.38      +45.64      +45.62
func setup, FF               +226.03     +226.12     +226.41
func hold, FF                +16.67      +16.19      +16.22
shift hold, FF               +13.65      +14.53      +14.82
============================ =========== =========== ==================

With sign-off's parasitics the timer is within 1 ps of sign-off but for
func hold at SS (+1.7 ps), where the router's timer counts an output's
reference pin as a capture clock. With its own extraction it reads setup at
SS 8.7 ps low and the hold ends within 3.1 ps. The hold floor of the stage
is now 0 ps (it was -2 ps while hold read up to 7.9 ps low).

Review row N5. The bench case fill_marked_in_window drives a fill that
meets a correctable tag error with a host reset one or two cycles later,
so that the fill source presents the abort of a lower marked entry where
the fill would be issued again. On release 1.1's RTL all 16 rounds fail
(runs/008_bench_release_1_1.txt), and on the head the case passes, with
the window at 12 and 4 issues for ages 0 and 1.

Bench build. Verilator compiles all that one initial block calls into one
function. With every test behind the bench's one block, that function had
221,649 lines and took about 15 minutes to compile, three times in a
function run (bench, coverage, mutants). Each test now runs from an
initial block of its own, and the ten runs print the same lines as before.
The whole sign-off run took 48 minutes against 81 for F11.

Views comparison. The bad input of the check was made once from the model
of its first run and was then compared with newer block runs, so it failed
for the wrong reason. It is now made again from each model.

Equivalence. The sign-off check leaves spare_cfg_regs_flop_0 undecided on
the released layout too, and decides the eight other registers without a
counterpart in the synthesised netlist (the spare flip-flops, seven pairs
merged into one each, and the two of u_host_link). signoff/pending lists
it as a tool row, and the project's own proof of the final netlist stands
in.

8. Run F12: the recorded figures
================================

The layout of commit 109cc91 (the head's flow) was taken to GDS on 8
threads, and make -j2 signoff SIGNOFF_FLAGS=--record ran the whole sign-off
and the own checks in 48 minutes. The sign-off ended in SIGNOFF OPEN, with
27 checks passed and equiv open on its tool row, and its figures are
runs/signoff.csv. lvs passed, with the middle-gap fill reaching the taps.

======================================= =====================================
Own check                               Result
======================================= =====================================
clk_core insertion delay, SS / FF       309.9 / 199.8 ps (at most 350)
clk_core skew outside the groups        22.3 / 22.2 ps (at most 80)
Offsets against plan at SS              tag macros -0.6, miss-file +6.6 ps
Hold buffers                            5.56% of cell area (7,715 buffers)
SLVT share                              5.23% of cells
Miss-file decision in one cycle         +31.4 ps at SS
Reset paths through the clears          pass, +69.1 ps at SS
Floorplan, ports, spares and scan       pass, 53.4% at the floorplan
LEF pins against release 1.1            pass, 1,975 pins equal
Scan shift, final netlist               pass, 16 chains, 19,659 scan cells
Four-state reset                        pass
Final netlist proof                     pass, every point decided
Hold between registers at FF            +16.69 (func) / +20.15 (shift) ps
Views comparison                        FAIL, 11 figures (see below)
======================================= =====================================

The comparison of the abstract's pins with release 1.1's:

.. code-block:: text

   moved_pin: the comparison failed on the moved pin, as it must
   LEF_PINS PASS: 1975 pins equal in name, layer and rectangle

In F12 the views comparison passed on the req\_ and rsp\_ ports, within
1.8 ps at SS and FF, against up to 21.2 ps in release 1.0, and missed on
three host\_ figures and the cfg\_ ports. Both host\_ causes lay in the
model writer, and are corrected for F13 (section 10).

9. Timing against release 1.1
=============================

The table gives the worst slack of sign-off on the routed layouts, from
the record of release 1.1 and run F12, in ps. Shift setup is the output
setup of the scan ports, the worst shift check.

====== ====== =============== =============== =============== ===============
Corner Mode   Setup 1.1       Setup 1.2       Hold 1.1        Hold 1.2
====== ====== =============== =============== =============== ===============
SS     func   +44.0           +12.7           +31.5           +43.1
TT     func   +186.1          +170.2          +17.2           +29.5
FF     func   +243.1          +226.1          +9.6            +16.2
SS     shift  +3,722.3        +3,685.4        +23.6           +45.6
TT     shift  +3,788.5        +3,768.0        +11.1           +29.5
FF     shift  +3,826.9        +3,814.7        +3.8            +14.5
====== ====== =============== =============== =============== ===============

At placement the flow times SS and FF with ideal clocks, in one set of
constraints with the test pins free. Release 1.1 has release 1.0's
placement, +67.5 ps setup at SS in the rebuild, and release 1.2 places the
clk_core group at +70.3 ps, with hold at +23.6 ps (SS) and +3.6 ps (FF)
against +23.8 and +9.4 ps. Hold at placement is repaired only after the
tree.

The worst routed setup path of release 1.2 runs from u_pipe_arb.op_line
through the LRU update into u_lookup.lru_bits. It carries two hold buffers
(52 ps) on a trunk that it shares with short paths into the tag macros'
address pins, one from the hold repair after the tree and one from the ECO
stage. The ECO stage repairs hold at FF first, in a session that times FF
alone, and that repair (142 cells, for -14.2 ps of shift hold) took func
setup at SS from +16.6 to -4.4 ps in the ECO's timing, which the repair at
SS then brought back to +4.0 ps (+12.7 ps in sign-off). In a trial that kept
20 ps of setup in the hold repair after the tree, the layout reached the
ECO stage at +35.7 ps and -1.7 ps, and the ECO's hold repair at FF again
took setup at SS to -4.4 ps, which ended at +6.2 ps. So the loss lies in the
ECO's hold repair, which does not see the slow corner, and that trial was
not taken. Routed setup at SS read +41.8 ps on the layout of F11 and +4.2
ps in a 4-thread trial of the same flow.

Port hold at FF was measured again in both modes. The worst input is
host_snp_addr[11] at +17.3 ps in func (the block-side run of the views
comparison) and req_data[394] at +14.5 ps in shift (sign-off), against
req_data[287] at +9.6 and +3.8 ps in release 1.1. The worst output hold at
FF is +49.5 ps in func and +50.5 ps in shift (rsp_data[474]), against
+50.0 and +45.3 ps.

10. Timing models and run F13
=============================

The two host\_ figures that missed in F12 were traced path by path to the
model writer:

* host_snp_rsp_ready (setup +10.5 ps at SS, +5.4 ps at FF). Its worst path
  runs through a full adder of the snoop counter, from CI through CON to
  SN. The writer follows no arc that starts at an output pin, so it timed
  the direct arc CI to SN (38.8 ps) and left out the path through the carry
  (49.1 ps). Each adder's input-to-sum arc is now given the delay through
  the carry wherever that is longer (late) or shorter (early), at the
  design's own slews, in the session that writes the model (344 arcs at SS).
* host_wb_data[63] (hold -11.9 ps at SS). wb_last_q reaches both A1 and B1
  of one OAI22 on that path, and the writer timed the two inputs as
  switching together (23.7 against 32.8 ps). The models are now written
  with each input timed alone, as the block's timing does.

The stand-in top also gives the AXI4-Lite master's clock the divided
clock's uncertainty in both directions (64 ps setup, 8 ps hold), since the
model's checks hold none of it. The integration notes said that the input
checks held it, which was wrong, and now say otherwise.

The cfg\_ ports still differ, because cfg_aclk and the cfg registers share
the clock path through the divider, which the block credits as a common
path (62.2 ps at SS). Three attempts to model it, all in trial copies of the
stand-in top and the model writer:

======================================= ============== ============== ============== ==============
Attempt                                 In hold SS/FF  In setup SS/FF Out hold SS/FF Out setup SS/FF
======================================= ============== ============== ============== ==============
none (release 1.2 as committed)         -68.8 / -39.7  -67.4 / -37.3  +16.1 / +10.2  +14.3 / +8.3
1: credit of the shared path at the     -10.1 / +8.5   +64.2 / +64.0  -4.6 / -3.4    -10.7 / -7.5
top (layout before F11)
2: 1 with the setup uncertainty (layout -10.1 / +8.5   -10.1 / -4.5   -4.6 / -3.4    -10.7 / -7.5
before F11)
3: the clk_cfg root's spread as credit, -3.4 / -4.1    -2.2 / -1.8    -5.6 / -4.4    -1.7 / -2.2
both uncertainties, and a swapped
derate on the leaf of the cfg_aclk
buffer (released layout)
======================================= ============== ============== ============== ==============

The third came within 4.4 ps but for output hold at SS (-5.6 ps at
cfg_wready, pessimistic). The registers on the leaf that also drives the
cfg_aclk buffer get 6.2 ps more credit than the rest, and that would have
to enter clock-to-output arcs, which the writer writes nominal. No lumped
model can carry a credit that differs by register, so the cfg\_ ports stay
timed flat and the row views_compare stays, with the figures of the first
row.

A clean checkout of commit 12c001b with an empty build folder ran make -j2
signoff SIGNOFF_FLAGS=--release (run F13), which built every stage to GDS
with the ECO stage and the views, and ran the whole sign-off beside the own
checks, in 50 minutes on 15 cores. Its finished DEF equals that of F12 byte
for byte, and so do its timing models those of the head's build. The
sign-off run ended in SIGNOFF FAIL with 28 checks passed and one failed:
with --release nothing may be open, and equiv fails on its tool row, the
undecided spare flip-flop. The record check compared all 17 recorded
figures of F12 and passed. Every own check passed but the views comparison,
which misses on the eight cfg\_ figures of section 10's first row. The check
lines are in 008_signoff_F13.txt, and a few of them below.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 198 s
           error registers: 1 of 19660 registers' next states are undecided: spare_cfg_regs_flop_0 [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  slack        39 of 39 items passed, 494 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rmc_slice (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier release run of commit 3f66c95, with the models of F12, was
stopped after its finished DEF had been found equal to F12's and its equiv
check had failed in the same way, so that the corrected models could be
part of the release.

11. Not run and open
====================

* The views comparison misses on the cfg\_ ports (row views_compare).
* The sign-off equivalence check leaves one spare flip-flop undecided (tool
  row).
* The ECO stage's own extraction reads setup at SS 8.7 ps below sign-off.
* Routed setup at SS is +12.7 ps, the thinnest of the three releases.
* CI (make ci from a clean checkout of commit 12c001b with an empty HOME,
  on an idle machine) took 14 minutes, against 35 minutes at the last stop
  under load, since the bench is now built in about 2 minutes.
* Not run on release 1.2: the protocol models (make model), whose lookup
  pipeline model was run in the E3 work, and a functional change with make
  change on release 1.2's routed database.
