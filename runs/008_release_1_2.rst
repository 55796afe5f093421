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
covers the runs up to the first whole sign-off of the new layout (runs F10
and F11). Release 1.2 is not yet signed off.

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
farthest port cell lies 4.96 um (Manhattan) from its pin. The north pins
sit in the middle gap of the macro row, which had no rows, so 16 rows with
taps were added at the top of the gap, and their free sites are blocked to
logic. The floorplan check holds every port to one cell of the planned type
within 20 um, and fails on a port cell moved 30 um inward and on a second
load on a port net.

The spaced net behind each reset buffer takes no repeater, so its loads
are placed within 10 um of the logic row nearest the buffer. The router
names rst_core_n's spaced net at 0.62 and 0.63 of the supply at placement
and after the tree, with estimated wires, and no net ahead of a set or
reset pin at global route or on the extracted routed design. The coupling
of each reset net against release 1.1 is given in RMC Slice Integration
Notes, section 4.1.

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

7. Not run
==========

The views comparison, the internal hold report and the final-netlist
proof were not run on this layout, nor a run with --release. The pending
list still holds the rows of release 1.0.
