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

![rmc_slice by unit: the ten SRAM macros in a row on the north edge, the logic below with each unit in its own colour, the pins of each interface on their edge and the clock roots marked](doc/images/rmc_slice_units.png)

The picture is the layout of commit 315872b, which rebuilds run F3, drawn
by `make picture-units` from its final DEF. Every placed cell is drawn in
the colour of its unit, and the legend gives each colour's share of the
61,218 placed cells. Cells that lost their hierarchical name in synthesis
take the unit of the cells they drive. The atomic unit has no register, so
it is traced as the logic between the read_word register and more than one
word of the s6_data register. Buffers added by the layout (clock trees,
hold, repair and port buffers) are grey. `make picture-routed` draws the
finished layout with its routes (doc/images/rmc_slice_routed.png, run F3)
and `make picture` the placed design (doc/images/rmc_slice_placed.png).

## Targets and measured results

The table gives each target of the requirements against the latest measured
figure, with the run it comes from. Runs are listed in runs/README.rst; run
F3 is the layout of commit 0f52518 from an empty build folder, judged by the
whole `signoff run` with `--record` and by the own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | F3 |
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | F3 (bench) |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | F3 (bench) |
| Setup, routed, func / shift, worst corner | no violation | +50.3 / +3,722 ps (SS) | F3 |
| Hold, routed, func / shift, worst corner | no violation | +9.6 / +3.8 ps (FF) | F3 |
| Planned size | about 50,000 placed cells | 45,932 logic cells, 61,218 placed | F3 |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | 53.2%, core 270.54 x 168.48 um (1.61:1) | F3 |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,625 scan cells in 16 chains, no lockup latch needed | F3 |
| clk_core insertion delay, SS / FF | at most 350 ps | 306.1 / 208.7 ps | F3 (`make clock-insertion`) |
| clk_core skew outside scheduled groups, SS / FF | at most 80 ps | 21.9 / 17.8 ps | F3 (`make clock-skew`) |
| Scheduled offsets against plan at SS | within 15 ps | tag macros -0.8 ps, miss-file entries +7.1 ps | F3 (`make skew-offsets`) |
| Hold buffers | under 8% of cell area | 5.16% (7,081 buffers) | F3 (`make hold-buffer-area`) |
| SLVT share | at most 25% of cells | 3.29% | F3 (`make slvt-share`) |
| Miss-file decision in one cycle | no exception, met | +51.2 ps at SS | F3 (`make miss-file-cycle`) |
| Static IR drop, VDD / VSS | at most 3% | 1.08% / 1.52% | F3 |
| Line and branch coverage | at least 90% | 100% / 100% (3 points excluded with reasons) | F3 |
| Mutants caught, all / control | bars 85% / 70% | 28 of 30 / 16 of 20 | F3 |
| DRC, LVS | clean | 0 violations; LVS passes (no device extraction for ASAP7) | F3 |

## RTL freeze

The RTL is frozen as it stands in commit 00342ac, the last change to
`rtl/`, from which run F3 was built. The final miss-file depth is 8
entries. The block has 45,932 logic cells (buffers and ties aside), 46,050
synthesized and 61,218 placed in the finished layout. The die outline is
274.86 um wide and 172.80 um high, 47,495.8 um2, around a core of 270.54 by
168.48 um at 53.2% utilization and 1.61:1. Later RTL changes need a reason
from a report, a review or a failing test. The record is
runs/004_first_full_pass.rst.

## What is closed and what is open

Closed (figures from run F3, commit 0f52518):

- The RTL of every unit of the plan at full size, with all ten macros, and
  the self-checking testbench against the reference model, with coverage
  at 100% of lines and branches and the mutant bars met.
- The layout to GDS: scan swap and stitching into 16 chains, clock trees for
  all four clocks with the skew schedule, repair with the slow and fast
  corners loaded in both modes, routing on M1 to M7 with the supply mesh on
  M8 and M9, fill and GDS merge, with a database after each stage.
- The whole sign-off run in both modes at SS, TT and FF ends in SIGNOFF PASS
  on the routed design, and its main figures are recorded in
  runs/signoff.csv. Excerpts of its reports are in runs/004_signoff_F3.txt.
- The own checks pass on the routed design, and each fails on its bad
  input: scan shift through every chain of the final netlist, the
  four-state reset simulation, the floorplan and scan check, clock
  insertion, skew and offsets (with doc/skew_schedule.rst written from the
  routed design), hold-buffer area, SLVT share and the one-cycle miss-file
  decision.
- Static IR drop with the NIC top's feed points (RMC Slice Integration
  Notes, section 6) and the locked macro powers.
- The Murphi models of the host link and the lookup pipeline pass
  (`make model`, outside CI), and each second-review fix switched off is
  caught (`make model-faults`).
- Flat timing across levels does not apply: the block has one level.

Open:

- The SRAM macros have typical timing views only, so every path through
  them is an estimate with a 10% derate.
- The paths from the reset pins through their synchronizers' clears to the
  outputs are timed only by the own check `make reset-clear` (worst margin
  +61.0 ps at SS, rsp_valid, on the layout of commit 315872b), because the
  sign-off timing leaves clear arcs off (RMC Slice Integration Notes,
  section 4).
- The RTL equivalence check compares 1,408 of 61,464 points (tag macro
  write data) by 20,000 random cycles rather than by proof.
- Six mutants survive; run record 003 argues that each changes nothing at
  the ports, and no test was written for them.
- The hold margin is thin in places: +3.8 ps in shift mode and +9.6 ps in
  functional mode at FF, both on request data inputs.
- The ECO stage for last violations is not written yet; no violation was
  left for it in run F3.

The known limitations of the design are listed in the specification,
section 9.4.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed. It runs, in order:

1. `make function`: `signoff run --only lock,design,bench,mutants,coverage`
   on the RTL.
2. `make place`: synthesis, floorplan, scan swap, power grid, scan stitching
   and global placement. Each stage fails on a constraint that matches
   nothing, an unconstrained endpoint, an illegal macro or an unconnected
   supply, and is redone only when the content of its inputs changes.
3. `make equiv`: the placed netlist proved equal to the RTL.
4. `make early`: `signoff run --early` on the placed DEF.
5. `make check-floorplan`: the placed design and the flow settings held to
   the floorplan and scan targets, then the same check on a copy with a pin
   moved to the wrong edge, where it must fail.
6. `make reset-x`: the RTL from unknown state through the minimum reset,
   with no control output unknown afterwards.
7. `make scan-shift`: a marked pattern shifted through each of the 16 scan
   chains of the placed netlist.

From an empty build folder on 15 cores the whole of `make ci` took 14
minutes for commit 0f52518 in a clean checkout with an empty HOME, of which
the function checks (bench, coverage and mutants) took 10.

Other targets: `make sim` runs every bench run in the simulator,
`make model` and `make model-faults` run the protocol models, and
`make picture`, `make picture-routed` and `make picture-units` redraw the
layout pictures.
`make cts`, `make route` and `make final` take the layout to the clock
trees, the routes and the finished GDS, and `make views` writes the
hand-off views. `make signoff` builds every stage and the views, then runs
the whole `signoff run`, the scan shift on the final netlist, the reset
simulation and `make layout-checks`, and fails if any of them fails (about
35 minutes for the sign-off run on 8 jobs and a few for the layout checks). Build
results go to `build/`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command: only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, which holds every recipe that names them.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and ImageMagick (`convert`, for the picture).
- rumur (Debian package) for `make model`, which CI does not run.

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
| scripts/ | own checks (floorplan and scan, clock tree, cells, miss-file cycle), scan-chain search, feed-point generator |
| tests/cases/ | the bad inputs of each own check, written here (tests/fixtures/ would hold inputs taken from elsewhere; there are none) |
| mk/ | make include of the protocol models and the layout checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records and the recorded sign-off figures |
