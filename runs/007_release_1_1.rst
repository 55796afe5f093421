..
   -----------------------------------------------------------------------------
   007_release_1_1.rst : functional ECO of release 1.1
   -----------------------------------------------------------------------------

================================================
Run 007: functional ECO and release 1.1
================================================

Release 1.1 removes the two known limitations of release 1.0 (RMC Slice
Specification of release 1.0, section 9.4). A request that meets an
uncorrectable tag error and is turned away now keeps its TAG_ERROR status
until it is accepted, and a snoop that meets one and waits for an eviction
slot keeps err=1. The change was made as an ECO on the routed database of
release 1.0, after that release's own ECO stage, and not as a new layout.
Release 1.0's RTL and scripts are unchanged, and ``make`` still rebuilds its
layout byte for byte.

1. The change
=============

The change is written in the specification's terms in section 9.4 of the
patched specification, and a review of it (RMC Slice Design Review, section
3) found two faults of its first form and two of release 1.0. The RTL patch
adds two status flip-flops to the arbiter and changes the loads of two
others.

============================== ================================================
Register                       Change
============================== ================================================
u_pipe_arb.req_err_held        new: the error status of the turned-away request
u_pipe_arb.snoop_err_held      new: the error status of the refused snoop,
                               cleared while host_down is high
u_pipe_arb.op_err_seen         takes the kept status, for a request only when
                               no request is in cycle 2 (review row E1)
u_pipe_arb.recirculate         a snoop's or fill's issue again ends while
                               host_down is high (review row E2)
============================== ================================================

A second patch passes the row-write state to the function blocked as
arguments (RMC Slice Integration Notes, section 10), with no change in logic.
Row E3 of the review, an abort that meets a tag error while a fill arrives,
is left open. Its fix changes the fill-source select that about 660 register
and macro inputs read, and it is a known limitation of release 1.1 (patched
specification, section 9.5).

2. Netlist difference
=====================

The patched RTL is synthesized with release 1.0's script and settings.
Synthesis restructures logic far from the change, so a comparison by names
finds nothing useful: the two netlists share no gate or net name, 14,331
cells differ by structure, and even the cfg registers' cones come out in
another form. scripts/netlist_diff.py therefore compares the two netlists by
function. It simulates both over the same 4,096 random values of every
register, macro output and port, marks a register whose input values differ
as changed, and copies the new netlist's cone of each changed or new
register down to nets that the old netlist already has. A net is matched by
its exact structural name, or by its simulated values and then a SAT proof
of the two cones (Yosys ``sat -prove``). The old netlist is release 1.0's
final netlist, not its synthesized one.

==================================== ==========================================
Figure                               Value
==================================== ==========================================
registers whose input changed        2 (op_err_seen, recirculate)
new registers                        2 (req_err_held, snoop_err_held)
cells to add                         20 (18 gates, 2 flip-flops)
new nets                             20
old nets read                        24, 8 of them proved equal by SAT
old cells left without a load        2 (an AND2 and an AO32 of the old cones)
start cells removed or moved         0
==================================== ==========================================

The two old gates that lose their only load are left in place, unloaded, so
that no start cell is removed. The new flip-flops are plain DFFHQNx1 cells
outside the scan chains, clocked from the clock-tree leaf of the arbiter
register whose name is nearest (recirculate and s3_bank). The 16 chains and
their lengths are those of release 1.0.

Two attempts failed before this one. Both were caught by sign-off's equiv
check (u_pipe_arb.op_err_seen differs from the synthesized netlist) and by
gate simulation of +test=errors, where snoop_error_without_slot failed on
the final netlist only.

* Matched by simulated values alone, nets that differ only where a snoop
  issues with no fill and no abort waiting looked alike, because the eight
  lost-entry bits make an abort wait in almost every random pattern. The
  snoop term of op_err_seen was dropped. The SAT proof of every match by
  values was added, and a test case pairs a changed input to show it refuse
  (tests/cases/eco/unequal_pair.py).
* With every match proved, the change was still wrong in the layout. The
  kept nets were found there by the pin of their driver, as in the
  synthesized netlist, but layout repair had moved an inversion through one
  gate: _049199_ is an inverter in both, yet in the layout it reads its
  input through an inverter and a buffer, so the layout's net _022669_
  carries the complement of the synthesized one. The difference now reads
  release 1.0's final netlist as the old netlist, so every kept net is a net
  of the layout itself.

3. The ECO on the routed database
=================================

flow/eco_change.tcl opens release 1.0's 5_4_eco.odb, writes it as the
frozen start (build/rmc_slice_eco1/start/rmc_slice.def), and then, in one
session:

1. keeps every cell on a port's net by its connection to the port
   (flow/keep_port_cells.tcl, 1,017 cells, the INVx1 behind req_data[420]
   among them);
2. removes the filler cells and starts incremental global routing;
3. creates the 20 cells and 20 nets and connects them, and moves the two
   changed register inputs to their new nets;
4. places each new cell at the mean centre of its neighbours on nets of at
   most 12 pins, moves each pin that reads a kept net behind buffers or
   inverter pairs to the copy of that net nearest to it (14 pins), and draws
   chains of new cells together in four more rounds;
5. locks every start cell, legalizes, and checks that no start cell moved;
6. destroys the wires of the 49 nets whose pins changed, ends incremental
   global routing, and routes them in detail (0 violations after 3
   iterations);
7. places the filler cells again and connects the supplies.

Release 1.0's ECO stage then timed both modes at SS and FF and found
nothing to fix (functional setup +31.1 ps at SS in its own timing, shift
hold -1.7 ps at FF, above its floor of -2 ps as in release 1.0). The whole
ECO, from the patched synthesis to the GDS and the views, took 1 minute 30
seconds on 8 threads.

The first layouts read the synchronized reset from the root of its tree. The
reset's root drives one inverter that starts the tree, so a search through
buffers alone found no copy, and seven pins of the new cells sat on the root
beside it. That cost the reset paths 59 ps (the reset-clear margin of
rsp_valid at SS fell from +61.0 to +2.4 ps) and the cycle-1 registers 16 ps
of setup at SS, which the ECO stage then repaired with 4 cells. The search
now follows inverter pairs too, the reset-clear margin is +61.0 ps again,
and the ECO stage has nothing to repair.

What worked in the place-and-route tool, where functional ECOs had not been
tried: creating cells and nets in the database and connecting them by
terminal, placing new cells with every start cell locked, incremental global
routing with the touched nets' wires destroyed, detailed routing of those
nets alone in seconds, and the do-not-touch flag, which is saved with the
database and so holds for the repair that follows. What did not work at
first: placing a cell at the mean of every neighbour put one 90 um from its
cone, near the middle of the synchronized reset's loads, and a search of
buffer trees that asked each terminal whether it was an input signal did
not end and ran out of memory. Nets of more than 12 pins are now left out
of the mean, and the search asks the terminal's direction.

4. Frozen figures and the ECO's targets
=======================================

Release 1.0 has no spare cells, so the change is one of base layers: new
cells are placed and every metal layer may change around them. The [frozen]
table of signoff/rmc_slice_eco1.toml keeps pins, pin order, outline,
placement and the clock tree, and lists the two new registers as new sinks
of the clock tree. The goals bound the figures below. They follow from the
size of the difference: 20 cells and about 50 touched nets, and at most as
much again for the timing repair.

=============== ====== ===== ==================================================
Figure          Goal   F8    Reason
=============== ====== ===== ==================================================
cells_added     <= 40  20    20 of the change, repair at most as many again
cells_removed   0      0     no start cell may go
cells_moved     0      0     no start cell may move
cells_resized   none   0     recorded only
nets_rerouted   <= 100 52    49 of the change, repair at most as many again
=============== ====== ===== ==================================================

Sign-off counts 52 rerouted nets where the change routed 49 again: the
filler cells that were removed and placed again around the new cells
changed no net, and the three more are nets whose wires the detailed router
moved aside for the new ones. Filler cells do not count as start cells that
moved.

A metal-only change needs spare cells placed with the base layers. For a
change of this kind, that means a group of spares within about 40 um of
each unit's registers: two scan flip-flops with their scan input and enable
tied, and with their clock pins on a leaf of the tree, so that the tree is
built and balanced with them, and about 20 gates (NAND2, NOR2, AO22, OA22,
inverters and buffers) with tied inputs and do-not-touch set. This change
would take two flip-flops and about 30 such gates, since its AO332 and
OA331 cells become several simple ones. The flip-flops must stay free of
do-not-touch, which stops the tree builder.

5. Bench cases
==============

Each case below was run on release 1.0's RTL and on the patched RTL, in the
simulator and in the sign-off bench, and in gate simulation on both
netlists of release 1.1 in the sign-off run. The failing lines on release
1.0 are the first that each printed.

=============================== ===========================================================
Case (+test=errors)             First failing line on release 1.0
=============================== ===========================================================
tag_error_behind_full_entry     BENCH ERROR at 2485.913 ns (core cycle 2332): request that
                                met an uncorrectable tag error sent a host read
tag_error_behind_failed_entry   BENCH ERROR at 3603.081 ns (core cycle 3380): get that met
                                an uncorrectable tag error sent a host read
snoop_error_without_slot        BENCH ERROR: snoop of line 0024dfa8f8 met an uncorrectable
                                tag error and was answered err=0
snoop_error_host_reset          BENCH ERROR at 5472.845 ns (core cycle 5134): hits not
                                served while the host link was down, reset 0
tag_error_request_behind        passes on release 1.0, which keeps no status; on the first
                                form of the change: BENCH ERROR at 4333.291 ns (core cycle
                                4065): put behind a get turned away after a tag error:
                                status 1, expected 0
=============================== ===========================================================

The reference model takes the corrected rule: the next request to a row
that met an uncorrectable error is answered TAG_ERROR and the next snoop of
it err=1, also after it was turned away. Release 1.0's bench also gained
core_reset_read_behind_writeback (+test=resets), a watchdog, and an
assertion of the host\_ outputs at each host reset. The protocol models
carry no tag error flag, so they were not changed (patched specification,
section 12.1).

6. Timing before and after
==========================

The worst slacks of sign-off, with extracted parasitics and 5% OCV, are
given below for release 1.0 (runs F3 to F5, the same layout) and for the
ECO (run F8, the same as F9).

============================ ============================ ============================
Worst slack (ps)             Release 1.0, SS / TT / FF    Release 1.1, SS / TT / FF
============================ ============================ ============================
func setup                   +50.3 / +186.1 / +243.1      +44.0 / +186.1 / +243.1
func hold                    +31.5 / +17.2 / +9.6         +31.5 / +17.2 / +9.6
shift setup                  +3,722 / +3,788 / +3,827     +3,722 / +3,788 / +3,827
shift hold                   +23.6 / +11.1 / +3.8         +23.6 / +11.1 / +3.8
============================ ============================ ============================

Only the functional setup at SS moved. Its worst path now runs from a word
of the inbound FIFO through the fill and snoop selects of cycle 1 into
op_data[6] of the cycle-1 register, which the new cones load through the
select nets that they read. Release 1.0's worst path, from a tag macro's
read data to the corrected-error counter, is unchanged. The own checks of
the ECO's layout gave the figures below, the same in runs F8 and F9.

=========================================== =================== ===================
Check                                       Release 1.0 (F9)    Release 1.1 (F9)
=========================================== =================== ===================
clk_core insertion delay, SS / FF           306.1 / 208.7 ps    306.1 / 208.7 ps
clk_core skew outside the groups, SS / FF   21.9 / 17.8 ps      21.9 / 17.8 ps
offsets off plan at SS, tag / miss file     -0.8 / +7.1 ps      -0.8 / +7.0 ps
hold buffers                                5.16%               5.16% (7,081)
SLVT share                                  3.29%               3.29%
one-cycle miss-file decision at SS          +51.2 ps            +49.6 ps
reset pins through the clears, SS           +61.0 ps            +61.0 ps
divider hold clear path, SS                 +485.3 ps           +485.3 ps
hold between registers at FF, func / shift  +11.9 / +19.7 ps    +11.9 / +19.7 ps
final netlist against the RTL               proved (15 s)       proved in two steps
                                                                (15 s and 5 s)
=========================================== =================== ===================

The final-netlist proof of release 1.1 goes in two steps, because the proof
finds no pairing of the final netlist's registers with the patched RTL
directly, neither with the stages of the patched synthesis nor with those of
release 1.0 as hints (each ended undecided after 6 to 8 minutes). The patched RTL
is proved against its synthesized netlist with that synthesis's stages, and
that netlist against the final one with no hints. A copy of the final
netlist with one encoder gate changed is refused in the second step in 32 s
(``make eco1-equiv-bad``).

7. Runs
=======

Run F8 (commit fde5f29, the build of this record) wrote release 1.1's rows
of runs/signoff.csv with ``--record`` on the checks that give the recorded
figures, in 29 minutes. Run F9 started from a clean clone of commit 7102713
with the locked limits beside it and an empty build folder, and ran ``make
-j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``. Before its release 1.1
sign-off began, the clone was brought to commit a7b7720, which adds only
release 1.1's rows of runs/signoff.csv, so release 1.0's parts ran on the
same files but that one. The finished DEF and netlist of both releases are
the same byte for byte as those of the builds of F8, and release 1.0's as
those of F5.

====== ======== ================================================ ==================== =========
Run    Commit   Command                                          Sign-off             Time
====== ======== ================================================ ==================== =========
F8     fde5f29  signoff run rmc_slice_eco1 --record --only       17 figure checks     29 min
                (the checks that give the recorded figures)      passed
F9     a7b7720  make -j2 signoff SIGNOFF_FLAGS=--release         SIGNOFF PASS at      107 min
                                                                 release, both levels
====== ======== ================================================ ==================== =========

In F9 both releases reached their GDS and views in 9 minutes. The two
sign-off runs took 53 and 63 minutes, in part side by side and beside the
own checks, and the own checks of both releases passed but release 1.0's
views comparison, which stands in signoff/pending. Release 1.1's sign-off
ran 30 checks, frozen and goals among them, and compared its 17 recorded
figures. Its gate simulation passed every run on both of its netlists, the
errors run with the new cases included. Its mutant check drew its own
mutants from the patched RTL and caught 28 of 30 and 17 of 20 in control
logic.

The lines below are from the log of F9. The whole list of check lines is in
``007_signoff_F9.txt``.

What was not run: the protocol models (``make model``), which do not carry
the error status; the views comparison on release 1.1, which release 1.0's
pending row covers (the ECO changes no port cell); and ``make
check-floorplan`` on release 1.1, whose floorplan and chains are those of
release 1.0. Review row E5 has no case, and row E3 is open.
