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
each flow. Release 1.5 is a new layout in release 1.3's outline and pins
whose RTL carries release 1.4's link-down interrupt, the spare cell groups
and a metal-programmable revision byte of ID. It is the base of the
1,000 MHz grade, at whose clocks its layout is timed but not signed off.
Its RTL is frozen at commit 06648f9.

![rmc_slice by unit: the ten SRAM macros in a row on the north edge, the logic below with each unit in its own colour, the pins of each interface on their edge, the clock roots, the cfg reset window at the top of the gap between the data banks, and the eight spare cell groups](doc/images/rmc_slice_units.png)

Finished layout of release 1.5 by unit (runs F18 and F19, equal DEFs), drawn
by `make picture-units` at commit 6dc25d8. Layout buffers are grey and the
spare cell groups magenta. The small cluster at the top of the gap between
data banks 0.3 and 1.0 is the cfg reset synchronizer with the gates of the
AXI4-Lite outputs.

## Releases

Each release is rebuilt from the commit that released it, with the command
below, from a clean checkout and an empty build folder. The RMC Slice Release
Notes (doc/release_notes.rst) give each release's changes, closed and open
items and run record.

| Release | Commit | Level | Layout | Rebuild | Release run and sign-off |
|---|---|---|---|---|---|
| 1.5 | 6dc25d8 | rmc_slice | new layout of release 1.4's function in the RTL, spares and revision byte in the RTL, cfg reset window under the north pins | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F19: SIGNOFF PASS at release, 29 passed, record 17 of 17; SIGNOFF PASS with --record, 28 passed (run F18) |
| 1.4 | ae298e8 | rmc_slice_eco2 | metal-only change of 1.3 on its spare cells | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final`, then `make metal CHANGE=eco2`, or `make change-views CHANGE=eco2` for its views) | run F17: SIGNOFF PASS at release, 30 passed, record 17 of 17; rmc_slice in the same run as in F15; SIGNOFF PASS with --record, 29 passed (run F16) |
| 1.3 | 74f6d00 | rmc_slice | new layout of release 1.2's RTL, hold repair guarded by setup at SS, fanout limit | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F15: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row, record 17 of 17; SIGNOFF OPEN with --record (run F14) |
| 1.2 | 12c001b | rmc_slice | new layout of corrected RTL in 1.0's outline | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F13: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row; SIGNOFF OPEN with --record (run F12) |
| 1.1 | a7b7720 | rmc_slice_eco1 | functional ECO on 1.0's routed database | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final` then `make eco1-final`, or `make eco1-views` for its views) | run F9: SIGNOFF PASS at release for both levels |
| 1.0 | 9629a8e | rmc_slice | first layout | `make signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F5: SIGNOFF PASS at release |

## Targets and measured results

The table gives each target of the requirements for release 1.5, from its
recorded run F18 (commit 7fb95fa) and its release run F19 (commit 6dc25d8),
whose layout and figures equal F18's, and for release 1.3 from its runs F14
and F15. Release 1.4's figures are those of 1.3 but for its reset clear
(run record 010). The SRAM macros have typical timing views only, so every
path through them is an estimate with a 10% derate. Runs are listed in
runs/README.rst.

| Target | Limit | Release 1.5 (runs F18 and F19) | Release 1.3 (runs F14 and F15) | Check |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS at release, every register decided by equiv | SIGNOFF FAIL at release: equiv's 'tool:' row (one spare flip-flop undecided) | `signoff run --release` |
| Outline fixed at RTL freeze | die at most 47,496 um2 | 274.86 x 172.80 um, 47,495.8 um2, release 1.3's outline and pins | the same (frozen) | size |
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | 1.0 | bench |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | 7 | bench |
| Setup, routed, func / shift, worst corner | no violation | +78.4 / +3,721.6 ps (SS) | +78.7 / +3,733.1 ps (SS) | slack |
| Hold, routed, func / shift, worst corner | no violation | +8.0 / +8.0 ps (FF) | +15.6 / +15.6 ps (FF) | slack |
| Fanout | at most 46 (RMC Slice Specification, section 11.7) | no pin over, every mode and corner; spare ties at most 28 | the same | electrical |
| Hold between registers at FF, func / shift | kept for flat timing | +8.0 / +19.2 ps | +15.6 / +18.5 ps | `make internal-hold` |
| Planned size | about 50,000 placed cells | 48,722 logic cells, 65,711 placed, of which 260 spare cells with their ties, counted apart | 46,252 logic cells, 63,159 placed, of which 184 spare cells | size |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | 53.7% in the frozen core by the plan's rule, core 270.54 x 168.48 um (1.61:1) | 53.3% | placement |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,661 scan cells (16 spare) in 16 chains, every register but the 8 reset-synchronizer flip-flops | 19,659 scan cells (16 spare) | `make scan-shift` |
| clk_core insertion delay, SS / FF | at most 350 ps | 318.0 / 219.2 ps | 317.6 / 217.0 ps | `make clock-insertion` |
| clk_core skew outside scheduled groups, SS / FF | at most 80 ps | 31.2 / 28.2 ps | 19.9 / 25.0 ps | `make clock-skew` |
| Scheduled offsets against plan at SS, tag macros / miss-file entries | within 15 ps | +1.8 / +5.8 ps (-58.2 and 40.8 ps against -60 and 35) | -5.0 / +7.2 ps | `make skew-offsets` |
| Hold buffers | under 8% of cell area | 6.12% (8,836 buffers) | 5.77% (8,000 buffers) | `make hold-buffer-area` |
| SLVT share | at most 25% of cells | 12.32% | 16.30% | `make slvt-share` |
| Miss-file decision in one cycle | no exception, met | +85.2 ps at SS | +91.7 ps at SS | `make miss-file-cycle` |
| Reset pins through the synchronizer clears | within the NIC top's bound | +109.5 ps at SS (req_ready), rst_cfg_n +165.7 ps; divider hold +426.3 ps | +92.5 ps at SS (cfg_rdata[20]); divider hold +555.8 ps | `make reset-clear` |
| Final netlist against the RTL | proved | 2,841 of 2,841 points proved | 2,777 of 2,777 points proved | `make equiv-final` |
| Four-state reset, no control output unknown | met | met | met | `make reset-x` |
| Static IR drop, VDD / VSS | at most 3% | 1.06% / 1.52% | 1.05% / 1.53% | ir |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | coverage |
| Mutants caught, all / control | bars 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | mutants |
| DRC, LVS | clean | 0 violations; LVS passes (no device extraction for ASAP7) | 0 violations; LVS passes | drc, lvs |
| Port cells, greatest pin-to-cell distance | at most 20 um (RMC Slice Specification, section 10.7) | 4.48 um, one cell at each of 1,966 data ports | 4.48 um | `make check-floorplan` |
| Abstract pins against release 1.3 | unchanged | 1,975 pins equal to release 1.3's | 1,975 pins equal to release 1.2's | `make lef-pins` |
| Views against the routed block, each port | within 5 ps | req\_, rsp\_ and host\_ within 1.9 ps; the 8 cfg\_ figures off (signoff/pending) | req\_, rsp\_ and host\_ within 1.7 ps; the 8 cfg\_ figures off | `make views-compare` |

## What is open

Release 1.5 (rmc_slice, commit 6dc25d8) is signed off: its release run F19
ended in SIGNOFF PASS at release, with equiv deciding every register, the
spare flip-flops included, so the 'tool:' row of releases 1.2 and 1.3 is
gone (run record 011, section 7). Every own check passes but the views
comparison, whose eight cfg\_ figures stay pending from the shared cfg_aclk
clock path. The worst reset-clear margin rises from +92.5 to +109.5 ps at
SS, but two paths narrow against release 1.3: rst_core_n to req_ready from
+171.8 to +109.5 ps and rst_host_n to host_snp_ready from +168.6 to
+164.8 ps. Hold at FF is +8.0 ps against release 1.3's +15.6 ps, and the
worst path between registers still carries three hold buffers at its
endpoint. At the 1,000 MHz grade the layout meets every timing class at SS
and the reset clears (run record 011, section 6), which the grade's own
release must still sign off. The release notes list every release's open
items.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed. It runs, in order:

1. `make function`: `signoff run --only lock,design,bench,mutants,coverage`.
2. `make sim`: every bench run in the simulator, with the premise assertions.
3. `make place`: synthesis, floorplan, scan swap, power grid, scan stitching
   and global placement. Each stage fails on a constraint that matches
   nothing, an unconstrained endpoint, an illegal macro or an unconnected
   supply, and is redone only when the content of its inputs changes.
4. `make equiv`: the placed netlist proved equal to the RTL.
5. `make early`: `signoff run --early` on the placed DEF.
6. `make check-floorplan`: the placed design and the flow settings held to
   the floorplan, port-cell, spare-cell and scan targets, then on copies
   with a pin on the wrong edge, a chain ending on a synchronizer's first
   stage, a port cell 30 um from its pin, a second load on a port net, a
   spare gate not fixed and a spare flip-flop out of its chain, where it
   must fail.
7. `make reset-x`: the RTL from unknown state through the minimum reset,
   with no control output unknown afterwards.
8. `make scan-shift`: a marked pattern through each of the 16 scan chains.

On 15 cores `make ci` took 13 minutes for commit 1605292 from a clean
checkout, an empty build folder and an empty HOME (16 minutes for commit
7fb95fa with the recorded run F18 beside it).

`make signoff` builds every stage to GDS with the ECO stage and the views,
and runs the whole `signoff run` and the own checks (scan shift on the
final netlist, the reset simulation, the bench runs, the proof of the final
netlist, `make layout-checks`, the internal hold report and the views
comparison), side by side with `-j2`. It
fails if any part fails, and build/signoff/failed names them.
`SIGNOFF_FLAGS=--release` or `--record` is passed on to `signoff run`.

`make views` writes the hand-off views to `build/rmc_slice/views/` (GDS and
DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of both
modes), handed over with doc/skew_schedule.rst and the RMC Slice Integration
Notes. They are not kept in the repository (15 MB of LEF and Liberty).

Other targets: `make model` and `make model-faults` run the protocol models,
and `make picture`, `make picture-routed` and `make picture-units` redraw
the layout pictures. `make cts`, `make route`, `make eco` and `make final`
take the layout to the clock trees, the routes, the ECO stage and the
finished GDS. `make lef-pins LEF_PINS_REFERENCE=LEF` compares the pins of
the abstract with an earlier release's, and `make path-classes` reports the
worst slack of each path class (with `RMC_CORE_PERIOD=1000.0`, at the
1,000 MHz grade); `signoff run signoff/trials/rmc_slice_g1000.toml` times
the layout under the grade's locked limits. `make change CHANGE=NAME` runs a
functional ECO on the routed database, with the patches of eco/NAME/ applied
to a copy of the sources, and `make change-check-CHECK CHANGE=NAME` runs an
own check on it. `make metal CHANGE=NAME` makes a metal-only change on the
spare cells of the finished database, `make metal-timing CHANGE=NAME` times
it with its own paths, and `make change-views CHANGE=NAME` writes its views.
Release 1.4's change is folded into the sources, so it is rebuilt from its
own commit. Build results go to `build/`.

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
| scripts/ | own checks (floorplan and scan, clock tree, cells, miss-file cycle, reset clears, masks), the path-class report, the netlist difference of the ECO and its logic for the spare cells, the views comparison and internal hold report with the stand-in top, scan-chain search, feed-point generator, unit picture |
| tests/cases/ | the bad inputs of each own check, written here (tests/fixtures/ would hold inputs taken from elsewhere; there are none) |
| mk/ | make includes of the protocol models, the layout checks, the views comparison, and the sources and own checks of a change |
| eco/ | the patches, design description and settings of a change, one folder a change (absent while no change is open) |
| signoff/ | sign-off configuration, the locked limits of each level name, the pending list, and trials/ with the grade's read-only timing |
| doc/ | specification, interface, integration notes, review table, skew schedule, release notes, layout pictures |
| runs/ | run table, run records and the recorded sign-off figures |
