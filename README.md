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

![Placed rmc_slice: macro row on the north edge, tag macros at the west end, facing data-macro pairs, logic below](doc/images/rmc_slice_placed.png)

The picture is the placed design of run T4 (commit ef8510d), drawn by
`make picture` from the placed DEF.

## Targets and measured results

The table gives each target of the requirements against the latest measured
figure, with the run it comes from. Runs are listed in runs/README.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Get hits per core cycle (sustained) | at least 1.0 | 1.0 | bench workload, commit aa7cca3 |
| Get-hit latency, west to east pins | at most 7 cycles | 7 | bench workload, commit aa7cca3 |
| Placed setup slack at SS, trial netlist | no worse than about -53 ps | +52.2 ps (ideal clocks) | T4, commit ef8510d |
| Planned size | about 50,000 placed cells | 53,806 placed standard cells | T4 |
| Utilization at the floorplan, aspect | 53%, 1.6:1 | 53.4%, 270.32 x 168.43 um (1.605:1) | T4 |
| Miss-file depth | 8 to 24, nearest 50,000 cells | 8 | runs/001_miss_file_depth.rst |
| Scan | full scan, 16 chains | 19,625 scan cells in 16 chains | T4 |
| Equivalence, placed netlist to RTL | proved | proved (scan_en held at 0) | T4 |
| Setup and hold at SS and FF, routed, both modes | no violation | not run | |
| clk_core insertion delay | at most 350 ps | not run (no clock tree) | |
| clk_core skew outside scheduled groups; offsets | 80 ps; within 15 ps of plan | not run | |
| Hold buffers | under 8% of cell area | not run | |
| SLVT share | at most 25% of cells | 6.8% at placement, 16 entries (T3) | T3 |
| Static IR drop per rail | at most 3% | not run | |

## What is closed and what is open

Closed (layout figures from commit ef8510d, whose RTL is unchanged since):

- The RTL of every unit of the plan at full size, with all ten macros, and
  the self-checking testbench against the reference model:
  `signoff run signoff/rmc_slice.toml --only lock,design,bench,mutants`
  passes on commit aa7cca3, with 15 of 20 control mutants and 28 of 30
  overall caught (bars 14 and 26). Of the surviving mutants, six change
  nothing at the ports by the arguments in runs/003_mutants.rst, and one (a
  host reset in the single cycle between an eviction slot's reservation and
  its data) has no case that reaches it yet.
- The flow through global placement at the real clock, with scan cells,
  clock gates, 5% OCV and 3% uncertainty, meets setup at SS with ideal clocks.
- The placed netlist is proved equal to the RTL, and the floorplan and scan
  check passes.
- The Murphi models of the host link and the lookup pipeline pass
  (`make model`, outside CI), and each second-review fix switched off is
  caught (`make model-faults`).

Open:

- The design is not signed off. No run has built a clock tree, routed, or
  written a GDS, so slack after extraction, hold, clocks, electrical rules,
  routing, DRC, LVS, power and IR drop are not measured.
- The clock-tree stage must source the constraints again after the tree;
  the flow does not do this yet.
- The own scripts for insertion delay, skew and offsets, hold-buffer area,
  SLVT share and the one-cycle miss-file decision are not written yet. The
  scan shift through every chain and the four-state reset simulation exist
  and pass (`make scan-shift` on the placed netlist, `make reset-x`); the
  shift is checked without delays and before the clock tree.
- The second-review case on the miss-file clock gates (R5 in the review
  table) is built into the RTL, with payload gates on enables that ignore
  the tag hit, but the timing check that shows it needs the clock tree with
  the late offset on the entry flip-flops, which no run has built.
- Coverage is not in CI yet.
- Flat timing across levels does not apply: the block has one level.

The known limitations of the design are listed in the specification,
section 9.4.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed. It runs, in order:

1. `make function`: `signoff run --only lock,design,bench,mutants` on the RTL.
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

From an empty build folder on 15 cores the whole of `make ci` took 23
minutes for commit aa7cca3, of which the mutants check took 13 and the bench
build 8.

Other targets: `make sim` runs every bench run in the simulator,
`make model` and `make model-faults` run the protocol models, and
`make picture` redraws the layout picture. Build results go to `build/`.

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
| tb/, model/ | testbench and reference model |
| models/ | Murphi models of the host link and the lookup pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | flow configuration and layout hooks |
| tools/ | tool recipes, synthesis script, tool versions |
| scripts/, tests/ | floorplan and scan check, and its bad-input test |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and run records |
