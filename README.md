# Rill-RMC: remote memory access cache slice

rmc_slice is the remote memory access cache slice of a supercomputer NIC: a
32 KB, four-way, write-back cache with 64-byte lines that caches host memory
for the remote nodes reading and writing through the NIC. It is one flat hard
block in ASAP7 with ten SRAM macros (per bank, one 64x256 tag macro and four
256x128 data macros). Requests enter on the west edge and responses leave on
the east edge on clk_core, the host link (fills, write-backs and snoops, 256
bits each way) is on the south edge on clk_host, and the AXI4-Lite control
port and scan are on the north edge. A get that hits is answered in 7 core
cycles, at one a cycle. A miss file of 8 entries merges gets, puts and
atomics to pending lines and keeps responses in order within each flow.
Release 2.1 repairs five faults of release 2.0's RTL in the host link, the
eviction buffer and the reset paths between clk_core and clk_cfg, and is a
new layout of the repaired RTL in release 1.3's outline and pins, closed
with clk_core at 1,000 MHz. The one database goes to sign-off twice: as the
level rmc_slice at 937.5 MHz, and as the level rmc_slice_g1000 at the
1,000 MHz grade (clk_core and clk_host at 1.000 ns, clk_cfg and cfg_aclk at
2.000 ns), so that the NIC top can take it in place of release 1.3 to 2.0
at the same pins and outline. Release 2.1 is signed off at release at both levels (run F24, SIGNOFF PASS).

![rmc_slice by unit: the ten SRAM macros in a row on the north edge, the logic below with each unit in its own colour, the pins of each interface on their edge, the clock roots, the cfg reset window at the top of the gap between the data banks, and the eight spare cell groups](doc/images/rmc_slice_units.png)

Finished layout of release 2.1 by unit, drawn by `make picture-units` from
the layout of commit 2db41a2 (run E28, recorded by run F23). Layout buffers
are grey and the spare cell groups magenta.

## Releases

Each release is rebuilt from the commit that released it, with the command
below, from a clean checkout and an empty build folder. The RMC Slice Release
Notes (doc/release_notes.rst) give each release's changes, closed and open
items and run record.

| Release | Commit | Level | Layout | Rebuild | Release run and sign-off |
|---|---|---|---|---|---|
| 2.1 | 52fcf9d | rmc_slice (937.5 MHz) and rmc_slice_g1000 (1,000 MHz) | new layout of the repaired RTL (reset and snoop faults of 2.0), hold buffers with hold to spare taken out before the ECO stage | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F24: SIGNOFF PASS at release at both levels, 29 passed each, record 17 of 17, final DEF equal to F23's; SIGNOFF PASS with --record at both levels, 28 passed each (run F23, commit 2db41a2) |
| 2.0 | b70335b | rmc_slice (937.5 MHz) and rmc_slice_g1000 (1,000 MHz) | new layout of release 1.5's RTL closed at the 1,000 MHz grade, tag macros 80 ps early | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F21: SIGNOFF FAIL at release at both levels, 28 passed each, on record alone (excepted endpoints 3,204 against F20's 3,206, from the constraints' correction abfd550); the release run of a commit recorded with that correction is still to come; with --record (run F20, commit 3235b7d): SIGNOFF FAIL at both levels, 27 passed each, on crossings alone (scan_out[14] timed against clk_core), which commit abfd550 corrects in the constraints |
| 1.5 | 6dc25d8 | rmc_slice | new layout of release 1.4's function in the RTL, spares and revision byte in the RTL, cfg reset window under the north pins | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F19: SIGNOFF PASS at release, 29 passed, record 17 of 17; SIGNOFF PASS with --record, 28 passed (run F18) |
| 1.4 | ae298e8 | rmc_slice_eco2 | metal-only change of 1.3 on its spare cells | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final`, then `make metal CHANGE=eco2`, or `make change-views CHANGE=eco2` for its views) | run F17: SIGNOFF PASS at release, 30 passed, record 17 of 17; rmc_slice in the same run as in F15; SIGNOFF PASS with --record, 29 passed (run F16) |
| 1.3 | 74f6d00 | rmc_slice | new layout of release 1.2's RTL, hold repair guarded by setup at SS, fanout limit | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F15: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row, record 17 of 17; SIGNOFF OPEN with --record (run F14) |
| 1.2 | 12c001b | rmc_slice | new layout of corrected RTL in 1.0's outline | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F13: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row; SIGNOFF OPEN with --record (run F12) |
| 1.1 | a7b7720 | rmc_slice_eco1 | functional ECO on 1.0's routed database | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final` then `make eco1-final`, or `make eco1-views` for its views) | run F9: SIGNOFF PASS at release for both levels |
| 1.0 | 9629a8e | rmc_slice | first layout | `make signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F5: SIGNOFF PASS at release |

## Targets and measured results

The table gives each target of the requirements for release 2.1 at both
clocks and for release 2.0. The figures of release 2.1 come from its
recorded run F23 (commit 2db41a2, layout run E28), which runs the sign-off
of both levels and every own check on one database, and its release run
F24 (commit 52fcf9d). Release 2.0's come from its runs F20 and F21, at
937.5 MHz and, where they differ, at the grade. The SRAM macros have typical
timing views only, so every path through them is an estimate with a 10%
derate. Runs are listed in runs/README.rst.

| Target | Limit | Release 2.1 at 937.5 MHz (rmc_slice) | Release 2.1 at 1,000 MHz (rmc_slice_g1000) | Release 2.0 (runs F20, F21) | Check |
|---|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS at release, 29 passed (run F24); SIGNOFF PASS with --record, 28 passed (run F23) | SIGNOFF PASS at release, 29 passed (run F24); SIGNOFF PASS with --record, 28 passed (run F23) | not signed off: SIGNOFF FAIL at release on record alone (run F21) | `signoff run --release` |
| Outline fixed at RTL freeze | die at most 47,496 um2 | 274.86 x 172.80 um, 47,495.8 um2, release 1.3's outline and pins | the same database | the same | size |
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | 1.0, at 0.998 and 1.002 ns | 1.0 | bench |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | 7 | 7 | bench |
| Setup, routed, func / shift, worst corner | no violation | +82.1 ps / +3,566.2 ps (SS) | +21.2 ps / +3,566.2 ps (SS) | +83.6 ps, +81.1 ps at the grade / +3,715.8 ps (SS) | slack |
| Hold, routed, both modes, worst corner | no violation | +11.4 ps (FF) | +11.4 ps (FF) | +11.6 ps (FF) | slack |
| Fanout | at most 46 (RMC Slice Specification, section 11.7) | no pin over, every mode and corner (worst fanout 46 of 46) | the same | the same | electrical |
| Hold between registers at FF, func / shift | kept for flat timing | +11.39 / +19.99 ps | +11.39 / +19.99 ps | +11.57 / +18.55 ps | `make internal-hold`, `make internal-hold-g1000` |
| Planned size | about 50,000 placed cells | 46,955 logic cells, 64,898 placed, of which 260 spare cells with their ties, counted apart | the same database | 46,375 logic cells, 62,288 placed | size |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | 53.6% in the frozen core, 270.54 x 168.48 um (1.61:1) | the same database | 53.5% | `make check-floorplan` |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | 8 | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,774 scan cells in 16 chains, every register but the 8 reset-synchronizer flip-flops | the same database | 19,661 scan cells | `make scan-shift` |
| clk_core insertion delay, SS / FF | at most 350 ps | 327.9 / 217.8 ps | the same tree | 312.8 / 214.1 ps | `make clock-insertion` |
| clk_core skew outside scheduled groups, SS / FF | at most 80 ps | 19.9 / 24.4 ps | the same tree | 28.6 / 22.0 ps | `make clock-skew` |
| Scheduled offsets against plan at SS, tag macros / miss-file entries | within 15 ps | +0.2 / +6.5 ps (against -80 and 35 ps) | the same tree | +7.2 / +5.4 ps | `make skew-offsets` |
| Hold buffers | under 8% of cell area | 6.50% (9,204 buffers) | the same database | 4.65% (6,265 buffers) | `make hold-buffer-area` |
| SLVT share | at most 25% of cells | 11.82% | the same database | 13.31% | `make slvt-share` |
| Miss-file decision in one cycle | no exception, met | +126.2 ps at SS | +61.5 ps at SS | +152.6 ps, +87.9 ps at the grade | `make miss-file-cycle`, `make miss-file-cycle-g1000` |
| Reset pins through the synchronizer clears | within the NIC top's bound | worst +155.3 ps (host_fill_ready) at SS; divider hold +528.3 ps | worst +101.2 ps (rsp_valid) at SS; divider hold +463.6 ps | +126.3 ps, +114.3 ps at the grade | `make reset-clear`, `make reset-clear-g1000` |
| Final netlist against the RTL | proved | 2,841 of 2,841 points proved | the same netlist | 2,841 of 2,841 points proved | `make equiv-final` |
| Four-state reset, no control output unknown | met | met (RTL of release 2.1) | met | met | `make reset-x` |
| Static IR drop, VDD / VSS | at most 3% | 1.09% / 1.52% | 1.13% / 1.62%, macro power scaled by 1,000/937.5 | 1.05% / 1.52%, 1.11% / 1.62% at the grade | ir |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | coverage |
| Mutants caught, all / control | bars 85% / 70% | 29 of 30 / 16 of 20 | 29 of 30 / 16 of 20 | 28 of 30 / 17 of 20 | mutants |
| DRC, LVS | clean | 0 violations; LVS passes (no device extraction for ASAP7) | the same GDS | the same | drc, lvs |
| Port cells, greatest pin-to-cell distance | at most 20 um (RMC Slice Specification, section 10.7) | 4.48 um, one cell at each of 1,966 data ports | the same database | 4.48 um | `make check-floorplan` |
| Pins against release 2.0 | unchanged | 1,975 pins, the final DEF's pin section equal byte for byte to that of release 2.0's layout rebuilt from its commit | the same database | 1,975 pins equal to release 1.3's | DEF pins compared |
| Views against the routed block, each port | within 5 ps | req\_, rsp\_ and host\_ within 3.1 ps; the 8 cfg\_ figures off by up to 76.2 ps (signoff/pending) | req\_, rsp\_ and host\_ within 3.1 ps; the 8 cfg\_ figures off by the same amounts | req\_, rsp\_ and host\_ within 3.5 ps but host_snp_rsp_ready setup at SS (6.7 ps); cfg\_ off by up to 68.1 ps | `make views-compare`, `make views-compare-g1000` |

## What is open

Release 2.1 is signed off: its release run F24 (commit 52fcf9d, clean
checkout, empty build folder, `make -j2 signoff SIGNOFF_FLAGS=--release`, 95
minutes) ended in SIGNOFF PASS at release at both levels, 29 checks passed
each, record 17 of 17, with the final DEF equal to run F23's. Every own
check passed at both clocks but the views comparison of the pending list.
Release 2.0 was never signed off at release, and release 2.1 takes its
place. The items below stay open.

- The views comparison misses on the eight cfg\_ figures at both clocks,
  from the cfg_aclk clock path that the cfg registers share, as in every
  release since 1.2, and stays on the pending list. The model reads the
  cfg\_ inputs up to 76.2 ps pessimistic and the cfg\_ outputs up to
  16.6 ps optimistic at SS and 10.8 ps at FF, so the NIC top must time the
  cfg\_ ports flat (RMC Slice Integration Notes, section 5.1).
- At the grade the worst setup is +21.2 ps at SS (rsp_ready into the clock
  gate of response buffer entry 4), where release 2.0 kept +81.1 ps. The
  skew schedule was not sized again for this layout.
- Five mutants survive the bench (run record 013, section 5). One of them
  takes out a term of the snoop limit that no case at the ports has been
  found to reach, and four were not studied.
- The host-link protocol model does not hold the rules of the repair
  (no host reset, no snoop hold after a core reset), and `make model` was
  not run on this release.
- The spaced rst_cfg_n net still runs down the gap of the macro row to the
  divider hold's OR gate in the core reset's region (75.3 um on M7), and on
  this layout it couples 41% of its capacitance, 2.22 fF of it to
  cfg_aclk, where release 2.0's coupled 18%. No noise estimate of the
  router exists for this layout (RMC Slice Integration Notes, section 4.1).
- The revision byte of ID reads 0x01 as in releases 1.0 to 2.0, so software
  cannot tell release 2.1 from 2.0 by it.

The release notes list every release's open items.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed. It runs, in order:

1. `make ci-function`: `make function` and `make function-g1000` side by
   side, each `signoff run --only lock,design,bench,mutants,coverage` on
   about half the machine (`CI_JOBS=7`), for rmc_slice and for
   rmc_slice_g1000. The grade's first holds its design file to design.json
   (`make check-design-g1000`).
2. `make sim`: every bench run in the simulator, with the premise assertions.
3. `make drift-trace`: the grade's cfg run in the simulator with a waveform
   trace, whose clk_core must run at 998 ps and clk_host at 1,000 ps with
   the phase moving by 2 ps a cycle. It is first seen to fail on the same
   run at exactly 1.000 ns.
4. `make place`: synthesis, floorplan, scan swap, power grid, scan stitching
   and global placement, with clk_core timed at the grade's period. Each
   stage fails on a constraint that matches nothing, an unconstrained
   endpoint, an illegal macro or an unconnected supply, and is redone only
   when the content of its inputs changes.
5. `make equiv`: the placed netlist proved equal to the RTL.
6. `make ci-early`: `make early` and `make early-g1000` side by side,
   `signoff run --early` of both levels on the placed DEF.
7. `make check-floorplan`: the placed design and the flow settings held to
   the floorplan, port-cell, spare-cell and scan targets, then on copies
   with a pin on the wrong edge, a chain ending on a synchronizer's first
   stage, a port cell 30 um from its pin, a second load on a port net, a
   spare gate not fixed and a spare flip-flop out of its chain, where it
   must fail.
8. `make reset-x`: the RTL from unknown state through the minimum reset,
   with no control output unknown afterwards.
9. `make scan-shift`: a marked pattern through each of the 16 scan chains.

From a clean checkout with an empty HOME, `.ci/run` passed in 19 minutes
10 s on commit 2db41a2, at its defaults (8 flow threads, 7 sign-off jobs for
each level) and with the recorded run F23 on the same machine.

`make signoff` builds every stage to GDS with the ECO stage and the views.
Under `-j2` it then runs two parts side by side. One runs the whole
`signoff run` of both levels at once, at 7 cores each (build/signoff/full
and build/signoff/full_g1000, with their logs in full.log and
full_g1000.log). The other runs the own checks at 937.5 MHz (scan shift on
the final netlist, the reset simulation, the bench runs, the proof of the
final netlist, `make layout-checks`, the internal hold report and the views
comparison) and then at the grade (the drift trace,
`make layout-checks-g1000`, `make internal-hold-g1000` and
`make views-compare-g1000`). It fails if any part fails, and
build/signoff/failed names them. `SIGNOFF_FLAGS=--release` or `--record` is
passed on to both runs.

`make views` writes the hand-off views to `build/rmc_slice/views/`: GDS and
DEF, LEF, netlist and SPEF, and for each grade its constraints of both modes
with clk_core's period fixed in the file (func.sdc and shift.sdc at
937.5 MHz, func_g1000.sdc and shift_g1000.sdc at the grade) and its Liberty
models at SS, TT and FF (rmc_slice_SS.lib and rmc_slice_g1000_SS.lib, for
example). They are handed over with doc/skew_schedule.rst and the RMC Slice
Integration Notes, and are not kept in the repository (15 MB of LEF and
Liberty).

Each own check that depends on the clock period has a target at the grade,
which times it with clk_core at 1.000 ns into a folder of its own
(build/layout_checks_g1000, build/views_compare_g1000):
`make layout-checks-g1000`, `make clock-insertion-g1000`,
`make clock-skew-g1000`, `make skew-offsets-g1000`,
`make miss-file-cycle-g1000`, `make reset-clear-g1000`,
`make path-classes-g1000`, `make internal-hold-g1000` and
`make views-compare-g1000`. The same targets without the suffix time at
937.5 MHz. Each report gives the clock periods it was timed at, and a check
fails when its report is not at its grade's period or when `RMC_CORE_PERIOD`
is set to another period, so `make path-classes RMC_CORE_PERIOD=1000.0`
fails and `make path-classes-g1000` takes its place. `make function-g1000`
and `make early-g1000` are the grade's sign-off checks on the sources and
on the placed design, and `make design-g1000` writes the grade's design file
(designs/rmc_slice_g1000.json) from design.json.

Other targets: `make model` and `make model-faults` run the protocol models,
and `make picture`, `make picture-routed` and `make picture-units` redraw
the layout pictures. `make cts`, `make route`, `make eco` and `make final`
take the layout to the clock trees, the routes, the ECO stage and the
finished GDS. `make lef-pins LEF_PINS_REFERENCE=LEF` compares the pins of
the abstract with an earlier release's. `make change CHANGE=NAME` runs a
functional ECO on the routed database, with the patches of eco/NAME/ applied
to a copy of the sources, and `make change-check-CHECK CHANGE=NAME` runs an
own check on it. `make metal CHANGE=NAME` makes a metal-only change on the
spare cells of the finished database, `make metal-timing CHANGE=NAME` times
it with its own paths, and `make change-views CHANGE=NAME` writes its views.
Release 1.4's change is folded into the sources, so it is rebuilt from its
own commit. Build results go to `build/`.

The scripts of the earlier changes stay in the tree, outside the build of a
release and outside CI. At this commit they run only with a change folder
eco/NAME, and none is open. Each change ran at the commit below, which holds
its patches, and is rebuilt there with the command of the release table.

| Scripts | Change | Runs at commit |
|---|---|---|
| flow/eco_change.tcl, scripts/netlist_diff.py, tests/cases/eco/unequal_pair.py | release 1.1, functional ECO on release 1.0's routed database (patches in eco/, `make eco1-final`) | a7b7720 |
| mk/change_source.mk, tools/change.mk, mk/change_checks.mk, scripts/spare_patch.py, scripts/rename_cells.py, scripts/frozen_pins.py, flow/eco_spares.tcl, tests/cases/masks/moved_cell.py, and the scripts above | release 1.4, metal-only change of release 1.3 on its spare cells (patches in eco/eco2/, `make metal CHANGE=eco2`) | ae298e8 |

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
| constraints/ | SDC for the func and shift modes, with clk_core's period taken from the level |
| flow/ | flow configuration and layout hooks |
| tools/ | tool recipes, synthesis script, tool versions |
| scripts/ | own checks (floorplan and scan, clock tree, cells, miss-file cycle, reset clears, masks, drift trace), the path-class report, the reset-net coupling report, the netlist difference of the ECO and its logic for the spare cells, the views comparison and internal hold report with the stand-in top, the hand-off constraints of each grade, the grade's design file, scan-chain search, feed-point generator, unit picture |
| tests/cases/ | the bad inputs of each own check, written here (tests/fixtures/ would hold inputs taken from elsewhere; there are none) |
| mk/ | make includes of the clock grades, the protocol models, the layout checks, the views comparison, and the sources and own checks of a change |
| eco/ | the patches, design description and settings of a change, one folder a change (absent while no change is open) |
| signoff/ | sign-off configuration of rmc_slice and rmc_slice_g1000, the locked limits of each level name, and the pending list |
| designs/ | the design file of the 1,000 MHz grade, written from design.json by scripts/grade_design |
| doc/ | specification, interface, integration notes, review table, skew schedule, release notes, layout pictures |
| runs/ | run table, run records and the recorded sign-off figures |
