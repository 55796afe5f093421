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
each flow. Release 1.4 adds a link-down interrupt (bit 2 of IRQ_STATUS and
IRQ_ENABLE) to release 1.3 in metal alone, on spare cells placed with the
base layers. The head's sources now carry release 1.4's function in the
RTL, for the next new layout (release 1.5), which is not yet built.

![rmc_slice by unit: the ten SRAM macros in a row on the north edge, the logic below with each unit in its own colour, the pins of each interface on their edge, the clock roots, the eight spare cell groups and the spare cells that release 1.4 uses marked](doc/images/rmc_slice_eco2_units.png)

Finished layout of release 1.4 by unit (runs F16 and F17, equal DEFs), drawn by
`make picture-units-eco2` at commit ae298e8. Layout buffers are grey, unused spare cells
magenta, and the 40 spare cells that carry release 1.4's change cyan.

## Releases

Each release is rebuilt from the commit that released it, with the command
below, from a clean checkout and an empty build folder. The RMC Slice Release
Notes (doc/release_notes.rst) give each release's changes, closed and open
items and run record.

| Release | Commit | Level | Layout | Rebuild | Release run and sign-off |
|---|---|---|---|---|---|
| 1.4 | ae298e8 | rmc_slice_eco2 | metal-only change of 1.3 on its spare cells | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final`, then `make metal CHANGE=eco2`, or `make change-views CHANGE=eco2` for its views) | run F17: SIGNOFF PASS at release, 30 passed, record 17 of 17; rmc_slice in the same run as in F15; SIGNOFF PASS with --record, 29 passed (run F16) |
| 1.3 | 74f6d00 | rmc_slice | new layout of release 1.2's RTL, hold repair guarded by setup at SS, fanout limit | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F15: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row, record 17 of 17; SIGNOFF OPEN with --record (run F14) |
| 1.2 | 12c001b | rmc_slice | new layout of corrected RTL in 1.0's outline | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F13: SIGNOFF FAIL at release, 28 passed, equiv on its 'tool:' row; SIGNOFF OPEN with --record (run F12) |
| 1.1 | a7b7720 | rmc_slice_eco1 | functional ECO on 1.0's routed database | `make -j2 signoff SIGNOFF_FLAGS=--release` (layout alone: `make final` then `make eco1-final`, or `make eco1-views` for its views) | run F9: SIGNOFF PASS at release for both levels |
| 1.0 | 9629a8e | rmc_slice | first layout | `make signoff SIGNOFF_FLAGS=--release` (layout alone: `make final views`) | run F5: SIGNOFF PASS at release |

## Targets and measured results

The table gives each target of the requirements for release 1.4, from its
release run F17 on commit ae298e8, whose layout and figures equal those
of run F16 (commit 12106a0), and for release 1.3, from its release run F15, whose layout
and figures equal those of run F14. The SRAM macros have typical timing
views only, so every path through them is an estimate with a 10% derate.
Runs are listed in runs/README.rst.

| Target | Limit | Release 1.4 (runs F17 and F16) | Release 1.3 (runs F15 and F14) | Check |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS at release: 30 passed, record 17 of 17 | SIGNOFF FAIL at release: 28 passed, equiv fails on its 'tool:' row (one spare flip-flop undecided); record 17 of 17 | `signoff run --release` |
| Outline fixed at RTL freeze | die at most 47,496 um2 | 274.86 x 172.80 um, 47,495.8 um2, frozen outline and pins | the same (frozen) | size |
| Base layers of a metal-only change | as release 1.3 | no cell added, removed, moved or resized; every base layer equal, 12 masks differ (M2 to M7, V1 to V6) | n/a | frozen, `make change-check-masks CHANGE=eco2` |
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | 1.0 | bench |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | 7 | bench |
| Setup, routed, func / shift, worst corner | no violation | +78.7 / +3,732 ps (SS) | +78.7 / +3,733 ps (SS) | slack |
| Hold, routed, func / shift, worst corner | no violation | +15.6 / +15.6 ps (FF) | +15.6 / +15.6 ps (FF) | slack |
| Fanout | at most 46 (RMC Slice Specification, section 11.7) | 46, no pin over, every mode and corner | the same | electrical |
| Hold between registers at FF, func / shift | kept for flat timing | +15.6 / +18.5 ps | +15.6 / +18.5 ps | `make internal-hold` |
| Planned size | about 50,000 placed cells | 46,245 logic cells, 63,159 placed, 40 of the 176 spare cells in use | 46,252 logic cells, 63,159 placed, of which 184 spare cells with their ties, counted apart | size |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | that of release 1.3 (base layers unchanged) | 53.3% in the frozen core by the plan's rule, 53.4% with the floorplan's tap cells, core 270.54 x 168.48 um (1.61:1) | placement |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,659 scan cells in 16 chains as in 1.3, two spare flip-flops now holding IRQ_ENABLE[2] and IRQ_STATUS[2] | 19,659 scan cells (16 spare) in 16 chains, every register but the 8 reset-synchronizer flip-flops | `make scan-shift` |
| clk_core insertion delay, SS / FF | at most 350 ps | 317.6 / 217.0 ps | 317.6 / 217.0 ps | `make clock-insertion` |
| clk_core skew outside scheduled groups, SS / FF | at most 80 ps | 19.9 / 25.0 ps | 19.9 / 25.0 ps | `make clock-skew` |
| Scheduled offsets against plan at SS, tag macros / miss-file entries | within 15 ps | -5.0 / +7.2 ps | -5.0 / +7.2 ps | `make skew-offsets` |
| Hold buffers | under 8% of cell area | 5.77% (8,000 buffers) | 5.77% (8,000 buffers) | `make hold-buffer-area` |
| SLVT share | at most 25% of cells | 16.30% | 16.30% | `make slvt-share` |
| Miss-file decision in one cycle | no exception, met | +91.7 ps at SS | +91.7 ps at SS | `make miss-file-cycle` |
| Reset pins through the synchronizer clears | within the NIC top's bound | +32.7 ps at SS (cfg_irq); divider hold +555.3 ps | +92.5 ps at SS (cfg_rdata[20]); divider hold +555.8 ps | `make reset-clear` |
| Final netlist against the RTL | proved | 2,777 of 2,777 points against the patched RTL, then 42,097 of 42,097 against the final netlist | 2,777 of 2,777 points proved | `make equiv-final` |
| Four-state reset, no control output unknown | met | met | met | `make reset-x` |
| Static IR drop, VDD / VSS | at most 3% | 1.05% / 1.53% | 1.05% / 1.53% | ir |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | coverage |
| Mutants caught, all / control | bars 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | mutants |
| DRC, LVS | clean | 0 violations; LVS passes (no device extraction for ASAP7) | 0 violations; LVS passes | drc, lvs |
| Port cells, greatest pin-to-cell distance | at most 20 um (RMC Slice Specification, section 10.7) | 4.48 um, one cell at each of 1,966 data ports | 4.48 um | `make check-floorplan` |
| Abstract pins against the previous release | unchanged | 1,975 pins equal to release 1.3's | 1,975 pins equal to release 1.2's | `make lef-pins` |
| Views against the routed block, each port | within 5 ps | req\_, rsp\_ and host\_ within 1.7 ps; the 8 cfg\_ figures off as in 1.3 (signoff/pending) | req\_, rsp\_ and host\_ within 1.7 ps; the 8 cfg\_ figures off (signoff/pending) | `make views-compare` |

## What is open

Release 1.4 (rmc_slice_eco2, commit ae298e8) is signed off: its release
run F17 ended in SIGNOFF PASS at release with 30 checks passed and the
record compared (run record 010, section 7). The same run fails on
release 1.3, whose final DEF it rebuilt byte for byte. Release 1.3 is not signed off by the sign-off command: equiv
leaves the next state of the cfg unit's spare flip-flop on the divided
clock undecided, a feature that the design keeps (run record 009, section
1), so a release run fails on that row of signoff/pending. The views
comparison misses on the eight cfg\_ figures of both releases, from the
shared cfg_aclk clock path. Every other own check of both releases passed
in F17. Release 1.4 narrows the reset-clear margin
of cfg_irq to +32.7 ps at SS and leaves no spare flip-flop on clk_cfg. The
release notes list every release's open items.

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

On 15 cores `make ci` took 26 minutes for commit 9eab176 from a clean
checkout, an empty build folder and an empty HOME, with release run F17
beside it (14 minutes alone for release 1.3's commit 74f6d00, without step 9).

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
the abstract with an earlier release's. `make change CHANGE=NAME` runs a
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
| scripts/ | own checks (floorplan and scan, clock tree, cells, miss-file cycle, reset clears, masks), the netlist difference of the ECO and its logic for the spare cells, the views comparison and internal hold report with the stand-in top, scan-chain search, feed-point generator, unit picture |
| tests/cases/ | the bad inputs of each own check, written here (tests/fixtures/ would hold inputs taken from elsewhere; there are none) |
| mk/ | make includes of the protocol models, the layout checks, the views comparison, and the sources and own checks of a change |
| eco/ | the patches, design description and settings of a change, one folder a change (none at present) |
| signoff/ | sign-off configuration, the locked limits of each level name and the pending list |
| doc/ | specification, interface, integration notes, review table, skew schedule, release notes, layout pictures |
| runs/ | run table, run records and the recorded sign-off figures |
