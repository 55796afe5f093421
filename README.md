# Rill-RMC: remote memory access cache slice

rmc_slice is the remote memory access cache slice of a supercomputer NIC: a
32 KB, four-way, write-back cache with 64-byte lines that caches host memory
for the remote nodes reading and writing through the NIC. It is one flat hard
block in ASAP7 at 937.5 MHz with ten SRAM macros (per bank, one 64x256 tag
macro and four 256x128 data macros). Requests enter on the west edge and
responses leave on the east edge on clk_core, the host link (fills,
write-backs and snoops, 256 bits each way) is on the south edge on clk_host,
and the AXI4-Lite control port and scan are on the north edge. A get that hits
is answered in 7 core cycles, at one a cycle. A miss file of 8 entries merges
gets, puts and atomics to pending lines and keeps responses in order within
each flow.

![rmc_slice by unit: the ten SRAM macros in a row on the north edge, the logic below with each unit in its own colour, the pins of each interface on their edge, the clock roots and the eight spare cell groups marked](doc/images/rmc_slice_units.png)

The picture is the finished layout of release 1.2 (runs F12 and F13,
commit 12c001b), drawn by `make picture-units` from its final DEF. Every
placed cell is drawn in the colour of its unit, and the legend gives each
colour's share of the placed cells. The magenta squares are the spare cell
groups. Cells that lost their hierarchical name in synthesis take the unit
of the cells they drive. The atomic unit has no register, so it is traced
as the logic between the read_word register and more than one word of the
s6_data register. Buffers added by the layout (clock trees, hold, repair
and port cells) are grey. `make picture-routed` draws the routes
(doc/images/rmc_slice_routed.png, of release 1.0) and `make picture` the
placed design (doc/images/rmc_slice_placed.png, of release 1.0).

## Release 1.2

Release 1.2 is commit 12c001b, a new layout of corrected RTL in the
outline, macro placement and pin positions of release 1.0. Release 1.1's
change (the kept error statuses, review rows E1 and E2) is part of the RTL,
bench, reference model and documents, and the RTL also fixes review row E3:
an operation that met a tag error is issued again with its held row only
while its source still presents it (RMC Slice Specification, section 9.5).
The layout adds a fixed port cell at every data pin, a BUFx24 and a
double-spaced net at each reset pin, and a spare cell group in each unit,
whose flip-flops are stitched into the scan chains, so that every register
is scanned but the eight flip-flops of the reset synchronizers. The review
of the change is RMC Slice Design Review, section 4, and the record is
runs/008_release_1_2.rst.

From a clean checkout with an empty build folder, `make -j2 signoff
SIGNOFF_FLAGS=--release` (run F13, 50 minutes) built every stage to GDS,
the ECO stage and the hand-off views, and ran the whole sign-off beside
the own checks. The sign-off ended in SIGNOFF FAIL with 28 checks passed
and one failed, equiv, whose only fault is the next state of one spare
flip-flop that the check leaves undecided. That item stands in
signoff/pending as a 'tool:' row, with the project's own proof of the final
netlist standing in, and a release run fails on any open row. The record
check matched the 17 figures recorded by run F12 (SIGNOFF OPEN, the same
layout byte for byte). Every own check passes but the views comparison on
the cfg\_ ports, which stands in signoff/pending. Release 1.2 is therefore
not signed off by the sign-off command; its open items are listed under
"What is closed and what is open".

## Releases

Each release is rebuilt from the commit that released it, with the command
below, from a clean checkout and an empty build folder.

| Release | Commit | Level | Layout | Rebuild | Sign-off |
|---|---|---|---|---|---|
| 1.0 | 9629a8e | rmc_slice | first layout | `make signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | SIGNOFF PASS at release (run F5) |
| 1.1 | a7b7720 | rmc_slice_eco1 | functional ECO on 1.0's routed database | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final` then `make eco1-final`, or `make eco1-views` for its views) | SIGNOFF PASS at release for both levels (run F9) |
| 1.2 | 12c001b | rmc_slice | new layout of corrected RTL in 1.0's outline | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row (run F13); SIGNOFF OPEN with --record (run F12) |

## RTL freeze of release 1.2

The RTL of release 1.2 is frozen as it stands in commit 759fba7, the last
change to `rtl/`: the fold of release 1.1, the E3 fix (e6af32e) and the
read pointers of the crossing FIFOs formed from their registers (759fba7).
Later RTL changes need a reason from a report, a review or a failing test.
The outline stays the one frozen with release 1.0's RTL, 274.86 by 172.80
um (flow/outline.tcl, RMC_FROZEN_CORE). The cells of release 1.2, 9,895
um2 with every flip-flop counted as its scan cell, and the macros fill the
frozen core to 53.2% against the plan's 53%, as those of release 1.0 did,
the difference being the rounding of the core to the site and row grid.
With the tap cells of the floorplan the figure is 53.4%. The pins
stay in release 1.0's positions (flow/frozen_pins.tsv).

## Release 1.1

Release 1.1 is commit a7b7720. It removed the two known limitations of
release 1.0: a request that meets an uncorrectable tag error and is then
turned away keeps its TAG_ERROR status until it is accepted, and a snoop
that meets one and waits for an eviction slot keeps err=1. It was made as
an ECO on release 1.0's routed database, with the fix as patches applied to
a copy of the sources, and signed off under the level name rmc_slice_eco1
with a [frozen] table and goals on the cells and nets it touched (20 cells
added, 52 nets routed again). The record is runs/007_release_1_1.rst. From
a clean checkout with an empty build folder, `make -j2 signoff
SIGNOFF_FLAGS=--release` (run F9, 107 minutes) built both releases and
signed off both levels. The scripts of that ECO stay in the head for the
next change (`make change CHANGE=NAME`, patches in eco/NAME/).

## Release 1.0

Release 1.0 is commit 9629a8e. From a clean checkout with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` (run F5) built every stage
to GDS, the ECO stage (nothing to fix) and the hand-off views, and the
whole `signoff run --release` ended in SIGNOFF PASS with nothing open
among its checks and the record check comparing every figure with
runs/signoff.csv. The figures were recorded the run before, by run F4
(commit b7edd6f, `--record`, also from an empty build folder), and are
those of run F3: the finished DEF and netlist are the same byte for byte
in F3's rebuild, F4 and F5. Every own script of `make signoff` passes but
one, the views comparison, which is listed in signoff/pending with its
figures and causes. The record is runs/006_release.rst.

The hand-off is `build/rmc_slice/views/`: GDS and DEF, the LEF
abstract, Liberty timing models at SS, TT and FF, the netlist, the SPEF, and
the SDC of the func and shift modes, with doc/skew_schedule.rst and the RMC
Slice Integration Notes. The views are rebuilt by `make views` and are not
kept in the repository, since the LEF and the three Liberty models come to
15 MB together.

## Targets and measured results

The table gives each target of the requirements. Releases 1.0 and 1.1 are
given by the release run F9 (commit a7b7720, empty build folder, `make -j2
signoff SIGNOFF_FLAGS=--release`), which signs off both levels: release 1.0
(rmc_slice, the same layout as F5) and release 1.1 (rmc_slice_eco1).
Release 1.2 is given by its release run F13 (commit 12c001b, empty build
folder, `make -j2 signoff SIGNOFF_FLAGS=--release`), whose layout and
figures equal those recorded by run F12. Runs are listed in runs/README.rst.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Check |
|---|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS at release, 29 checks | SIGNOFF PASS at release, 30 checks | SIGNOFF FAIL at release: 28 passed, equiv fails on its 'tool:' row (one spare flip-flop undecided) | `signoff run --release` |
| Outline fixed at RTL freeze | die at most 47,496 um2 | 274.86 x 172.80 um, 47,495.8 um2 | the same (frozen) | the same (frozen outline and pins) | size |
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | 1.0 | 1.0 | bench |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | 7 | 7 | bench |
| Setup, routed, func / shift, worst corner | no violation | +50.3 / +3,722 ps (SS) | +44.0 / +3,722 ps (SS) | +12.7 / +3,685 ps (SS) | slack |
| Hold, routed, func / shift, worst corner | no violation | +9.6 / +3.8 ps (FF) | +9.6 / +3.8 ps (FF) | +16.2 / +14.5 ps (FF) | slack |
| Hold between registers at FF, func / shift | kept for flat timing | +11.9 / +19.7 ps | +11.9 / +19.7 ps | +16.7 / +20.2 ps | `make internal-hold` |
| Planned size | about 50,000 placed cells | 45,932 logic cells, 61,218 placed | 20 cells added, 61,238 placed | 45,957 logic cells, 62,586 placed, of which 184 spare cells, counted apart | size |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | 53.2%, core 270.54 x 168.48 um (1.61:1) | the same (frozen) | 53.2% in the frozen core by the plan's rule, 53.4% with the floorplan's tap cells | placement |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | 8 | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,625 scan cells in 16 chains, no lockup latch, no chain end on a synchronizer's first stage | the same chains; the 2 new registers are not scanned | 19,659 scan cells (16 spare) in 16 chains, every register but the 8 reset-synchronizer flip-flops | `make scan-shift` |
| clk_core insertion delay, SS / FF | at most 350 ps | 306.1 / 208.7 ps | 306.1 / 208.7 ps | 309.9 / 199.8 ps | `make clock-insertion` |
| clk_core skew outside scheduled groups, SS / FF | at most 80 ps | 21.9 / 17.8 ps | 21.9 / 17.8 ps | 22.3 / 22.2 ps | `make clock-skew` |
| Scheduled offsets against plan at SS | within 15 ps | tag macros -0.8 ps, miss-file entries +7.1 ps | -0.8 / +7.0 ps | -0.6 / +6.6 ps | `make skew-offsets` |
| Hold buffers | under 8% of cell area | 5.16% (7,081 buffers) | 5.16% (7,081 buffers) | 5.56% (7,715 buffers) | `make hold-buffer-area` |
| SLVT share | at most 25% of cells | 3.29% | 3.29% | 5.23% | `make slvt-share` |
| Miss-file decision in one cycle | no exception, met | +51.2 ps at SS | +49.6 ps at SS | +31.4 ps at SS | `make miss-file-cycle` |
| Reset pins through the synchronizer clears | within the NIC top's bound | +61.0 ps at SS (rsp_valid); divider hold +485.3 ps | +61.0 ps; divider hold +485.3 ps | +69.1 ps at SS (cfg_wready), with the reset buffers; divider hold +538.9 ps | `make reset-clear` |
| Final netlist against the RTL | proved | 2,777 of 2,777 points proved | proved in two steps, every point decided | 2,777 of 2,777 points proved | `make equiv-final` |
| Four-state reset, no control output unknown | met | met | met | met | `make reset-x` |
| Static IR drop, VDD / VSS | at most 3% | 1.08% / 1.52% | 1.08% / 1.52% | 1.05% / 1.52% | ir |
| Line and branch coverage | at least 90% | 100% / 100% (3 points excluded with reasons) | 100% / 100% | 100% / 100% | coverage |
| Mutants caught, all / control | bars 85% / 70% | 28 of 30 / 16 of 20 | 28 of 30 / 17 of 20 (its own draw) | 28 of 30 / 17 of 20 | mutants |
| DRC, LVS | clean | 0 violations; LVS passes (no device extraction for ASAP7) | the same | 0 violations (258 rules); LVS passes | drc, lvs |
| Port cells, greatest pin-to-cell distance | at most 20 um (RMC Slice Specification, section 10.7) | none | none | 4.48 um, one cell at each of 1,966 data ports | `make check-floorplan` |
| Views against the routed block, each port | within 5 ps | req_ inputs off by up to 21.2 ps | not run | req_, rsp_ and host_ within 1.8 ps; the 8 cfg_ figures off (signoff/pending) | `make views-compare` |
| ECO: cells added, removed, moved; nets rerouted | at most 40, 0, 0; 100 | not applicable | 20, 0, 0; 52 | not applicable (new layout) | frozen, goals |

## RTL freeze of release 1.0

The RTL of release 1.0 is frozen as it stands in commit 00342ac, the last change to
`rtl/`. The final miss-file depth is 8 entries. The block has 45,932 logic
cells (buffers and ties aside), 46,050 synthesized and 61,218 placed in the
finished layout. The die outline is 274.86 um wide and 172.80 um high,
47,495.8 um2, around a core of 270.54 by 168.48 um at 53.2% utilization and
1.61:1, and stands in the locked limits as a goal. Later RTL changes need a
reason from a report, a review or a failing test. The record is
runs/004_first_full_pass.rst.

## What is closed and what is open

Closed (figures from the release run F5, commit 9629a8e):

- The RTL of every unit of the plan at full size, with all ten macros, and
  the self-checking testbench against the reference model, with coverage
  at 100% of lines and branches and the mutant bars met. The premise behind
  each of the six surviving mutants is an assertion that `make sim` checks
  (run record 003).
- The layout to GDS: scan swap and stitching into 16 chains with every chain
  end off a synchronizer's first stage, clock trees for all four clocks
  with the skew schedule, repair with the slow and fast corners loaded in
  both modes, routing on M1 to M7 with the supply mesh on M8 and M9, the
  ECO stage on the routed database, and the GDS merge, with a database
  after each stage.
- The ECO stage (`make eco`) times both modes at SS and FF from the
  extracted routes, repairs in place and reroutes only what changed. On the
  layout of run F1 it took the shift-mode hold at FF from -1.2 to +8.3 ps
  in sign-off; on the released layout it finds nothing to fix and changes
  nothing (run record 005).
- The whole sign-off run in both modes at SS, TT and FF ends in SIGNOFF
  PASS at release, and its figures match runs/signoff.csv. Excerpts of its
  reports are in runs/006_signoff_F5.txt.
- The own checks pass on the finished layout, and each fails on its bad
  input in tests/cases/: scan shift through every chain of the final
  netlist, the four-state reset simulation, the floorplan and scan check,
  clock insertion, skew and offsets (with doc/skew_schedule.rst written
  from the routed design), hold-buffer area, SLVT share, the one-cycle
  miss-file decision, the reset paths through the synchronizer clears, and
  the proof of the final netlist with every point decided.
- Static IR drop with the NIC top's feed points (RMC Slice Integration
  Notes, section 6) and the locked macro powers.
- The Murphi models of the host link and the lookup pipeline follow the
  design's rules, reach review case R2 with two entries and two ways, and
  pass in under five minutes a run (`make model`, outside CI); each fix
  switched off is caught (`make model-faults`). Their two findings are
  bench cases, and the third is host obligation H6 (RMC Slice
  Specification, section 12).
- Flat timing across levels does not apply: the block has one level.

Closed for release 1.1 (figures from run F9, commit a7b7720, unless named):

- The two known limitations of release 1.0 are removed, and the review of
  the change (RMC Slice Design Review, section 3) is answered: rows E1, E2
  and E4 to E9 fixed, with bench cases that fail on release 1.0 or on the
  first form of the change and pass on release 1.1, in the simulator, the
  sign-off bench and gate simulation of both netlists.
- The ECO is a scripted stage on release 1.0's routed database: 20 cells
  added, none removed or moved, 52 nets routed again, nothing for the ECO
  stage to repair, and the frozen pins, pin order, outline, placement and
  clock tree kept. Its final netlist is proved equal to the patched RTL.
- Every target above is measured again on the ECO's layout by the own
  checks, and each passes.
- The items left from release 1.0: the bench comments, section 8.11 of the
  interface with an assertion of the host\_ outputs at each host reset, the
  divider hold's clear path in the reset-clear check, the port cells kept
  by connection in release 1.1's repair, a case that reads a line whose
  write-back waits host-side after a core reset, a bench watchdog (mutant 96
  now stops at 259 ns), and the answer on the function blocked (RMC Slice
  Integration Notes, section 10).

Closed for release 1.2 (figures from runs F12 and F13, commit 12c001b):

- Review row E3 and its replay form N3 are fixed in the RTL, with bench
  cases that fail on release 1.1's RTL and pass now, and the lookup
  pipeline model reaches N3 with the fix switched off. Rows E5 and N5 have
  cases reached from the ports, the N5 case failing on release 1.1.
  Coverage is 100% of lines and branches, and the mutants are caught as in
  release 1.1 (28 of 30, 17 of 20).
- The review of the change (RMC Slice Design Review, section 4, rows N1 to
  N11) is answered in the specification, each row with its test or run.
- Placement: the E3 fix costs no setup (placed at SS +74.7 ps in run F11
  and +70.3 ps in the clk_core group of the released layout, against
  release 1.0's +67.5 ps).
- Port cells: one fixed BUFx2 at each of 1,966 data ports, the farthest
  4.48 um from its pin, held by the CI floorplan check, and the abstract's
  1,975 pins equal release 1.1's (`make lef-pins`). Port hold at FF is
  +17.3 ps in func and +14.5 ps in shift.
- Reset pins: a BUFx24 fixed at each pin and a double-spaced net to the
  synchronizer. The router names no net ahead of a set or reset pin at
  global route or on the extracted routed design, and the reset paths
  through the clears pass with the buffers at both corners (RMC Slice
  Integration Notes, sections 4 and 4.1). The flow now times those paths.
- Spare cells: eight groups, 184 cells, with their 16 flip-flops in the
  chains of their own clocks, and every register scanned but the eight
  flip-flops of the reset synchronizers, which have an asynchronous clear
  and no scan twin.
- Every own check passes on the released layout but the views comparison,
  and doc/skew_schedule.rst is written from it.
- The ECO stage's timer reads within 1 ps of sign-off when given sign-off's
  parasitics, but for func hold at SS (+1.7 ps). Its constraints are read
  on the extracted wires and each gate input is timed alone, and its hold
  floor is 0 ps.
- The bench builds in about 2 minutes, each test from its own initial
  block, and the whole sign-off run took 48 minutes in F12 and 50 in F13.

Open for release 1.2:

- Sign-off: the release run F13 ends in SIGNOFF FAIL, on equiv alone (below),
  and the record run F12 in SIGNOFF OPEN.
- Sign-off equiv leaves the next state of the spare flip-flop
  spare_cfg_regs_flop_0 undecided, on every layout so far, and decides the
  15 others; this is a 'tool:' row in signoff/pending, and the own proof of
  the final netlist (`make equiv-final`) stands in.
- The views comparison: the req\_, rsp\_ and host\_ ports agree within 1.8
  ps, but the cfg\_ ports differ by up to 68.8 ps (inputs, pessimistic) and
  16.1 ps (outputs, optimistic), because the models cannot carry the
  reconvergence credit of the clock path that cfg_aclk shares with the cfg
  registers. Three attempts to model it are recorded (run record 008,
  section 10), and the cfg\_ ports are timed flat (signoff/pending).
- The ECO stage's own extraction reads about 13% more capacitance per net
  than sign-off's, and so setup at SS 8.7 ps low.
- Routed setup at SS is +12.7 ps, against +44.0 ps for release 1.1. The
  ECO stage repairs hold at FF in a session that times FF alone, and on
  the worst path it put a hold buffer on a trunk shared with short paths
  into the tag macros, which took setup at SS from +16.6 to -4.4 ps in its
  timing before the repair at SS brought it back (run record 008, section
  9).

Open from earlier releases:

- The SRAM macros have typical timing views only, so every path through
  them is an estimate with a 10% derate.
- The sign-off rtl check still rests 1,409 of 61,527 points on 20,000
  random cycles (tag check-bit write data and registers fed by tag read
  data, through the SEC-DED logic as synthesis restructured it); the
  project's own proof of the final netlist decides all of them.
- The six surviving mutants are held by simulation assertions, not proofs.
- The host model of the bench and of the protocol models keeps H6 and H2,
  which now also orders a read after a write-back that host_wb presents.
- Release 1.0 keeps its known limitations and its views comparison miss,
  and release 1.1 its row E3, its unscanned error-status registers and its
  reset-pin crosstalk (run records 006 and 007), in the documents of their
  commits.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed. It runs, in order:

1. `make function`: `signoff run --only lock,design,bench,mutants,coverage`
   on the RTL.
2. `make sim`: every bench run in the simulator, with the premise
   assertions bound into the RTL.
3. `make place`: synthesis, floorplan, scan swap, power grid, scan stitching
   and global placement. Each stage fails on a constraint that matches
   nothing, an unconstrained endpoint, an illegal macro or an unconnected
   supply, and is redone only when the content of its inputs changes.
4. `make equiv`: the placed netlist proved equal to the RTL.
5. `make early`: `signoff run --early` on the placed DEF.
6. `make check-floorplan`: the placed design and the flow settings held to
   the floorplan, port-cell, spare-cell and scan targets, then the same
   check on copies with a pin moved to the wrong edge, a chain ending on a
   synchronizer's first stage, a port cell 30 um from its pin, a second load
   on a port net, a spare gate not fixed and a spare flip-flop out of its
   chain, where it must fail.
7. `make reset-x`: the RTL from unknown state through the minimum reset,
   with no control output unknown afterwards.
8. `make scan-shift`: a marked pattern shifted through each of the 16 scan
   chains of the placed netlist.

From an empty build folder on 15 cores the whole of `make ci` took 14
minutes for commit 12c001b in a clean checkout with an empty HOME. Most of
`make function` is the build of the bench, which the sign-off command makes
three times (bench, coverage and mutants). Each test of the bench runs from
an initial block of its own, since Verilator compiles all that one block
calls into a single function, and with every test behind one block that
function took about 15 minutes to build.

`make signoff` builds every stage to GDS with the ECO stage and the views,
and runs the whole `signoff run` and the own checks (scan shift on the
final netlist, the reset simulation, the bench runs, the proof of the final
netlist, `make layout-checks`, the internal hold report and the views
comparison). The two parts are targets of their own, and `make -j2
signoff` runs them side by side. It fails if any part fails, and
build/signoff/failed names them. `SIGNOFF_FLAGS=--release` or `--record` is
passed on to `signoff run`. The commands of releases 1.0 and 1.1 are those
of their commits (see Releases above).

Other targets: `make model` and `make model-faults` run the protocol models,
and `make picture`, `make picture-routed` and `make picture-units` redraw
the layout pictures. `make cts`, `make route`, `make eco` and `make final`
take the layout to the clock trees, the routes, the ECO stage and the
finished GDS, and `make views` writes the hand-off views. `make lef-pins
LEF_PINS_REFERENCE=LEF` compares the pins of the abstract with an earlier
release's. `make change CHANGE=NAME` runs a functional ECO on the routed
database, with the patches of eco/NAME/ applied to a copy of the sources,
and `make change-check-CHECK CHANGE=NAME` runs an own check on it. Build
results go to `build/`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command: only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, which holds every recipe that names them.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator, Python 3 and ImageMagick (`convert`, for the pictures).
- rumur (Debian package) for `make model`, which CI does not run, and
  patch (Debian package) for `make change`.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/, model/ | testbench, reference model, and the benches of the scan-shift and four-state reset runs |
| models/ | Murphi models of the host link and the lookup pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | flow configuration and layout hooks |
| tools/ | tool recipes, synthesis script, tool versions |
| scripts/ | own checks (floorplan and scan, clock tree, cells, miss-file cycle, reset clears), the netlist difference of the ECO, the views comparison and internal hold report with the stand-in top, scan-chain search, feed-point generator, unit picture |
| tests/cases/ | the bad inputs of each own check, written here (tests/fixtures/ would hold inputs taken from elsewhere; there are none) |
| mk/ | make includes of the protocol models, the layout checks, the views comparison and the sources of a functional change |
| eco/ | (none at present) the patches and design description of a functional change, one folder a change |
| signoff/ | sign-off configuration, the locked limits of both level names and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records and the recorded sign-off figures |
