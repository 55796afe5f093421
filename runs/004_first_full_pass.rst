..
   -----------------------------------------------------------------------------
   004_first_full_pass.rst : clock trees, routing, GDS and the whole sign-off
   -----------------------------------------------------------------------------

==============================================
Run 004: first full pass and RTL freeze
==============================================

The full-size slice was taken from the trial netlist through the clock
trees, global and detailed routing, fill and GDS merge, and the whole
sign-off command was run on the routed design in both modes (func and
shift) at SS, TT and FF. Three layouts are recorded here. Their figures
come from ``signoff run`` (report.json of each run), from ``make
layout-checks`` and from the flow's finish report, as named in each table.
Excerpts of the reports of F3 are in ``runs/004_signoff_F3.txt`` and, for the
flow's own reports, in ``tools/excerpts/004_finish_F3.txt``.

===== ============================================= ===================================
Run   Layout                                        Judged by
===== ============================================= ===================================
F1    commit 17e3112                                whole sign-off run, configuration
                                                    of commit 92ebc28 without its
                                                    [[allow]] entry; layout checks
F2    commit f39324d with the 10 ps route margin    ``--only slack,electrical,``
      of d2346d1 (experiment build)                 ``crossings,structure``
F3    commit 0f52518 from an empty build            whole sign-off run with
      folder                                        ``--record``; layout checks
===== ============================================= ===================================

1. Stages
=========

- Scan: every flip-flop but the three reset synchronizers and the
  divider-hold synchronizer is swapped to a scan cell after the floorplan. The chains are stitched by location after
  a first global placement, and after the clock tree the cells of each
  chain are reordered by the leaf buffer that clocks them
  (``flow/scan_reorder.tcl``), which cut the hold buffers that the clock
  tree stage inserted from 11,332 to about 1,800 in an earlier trial. Each
  chain stays within one clock tree (13 chains on clk_core, 2 on clk_host,
  1 on clk_cfg), so no lockup latch is needed. In F3 the last cell of
  every chain is a data register, none a synchronizer stage (chain trace
  of ``make scan-shift``); the stitching does not enforce this. scan_en
  gets a buffer tree (1,068 buffers for 19,695 sinks in an earlier trial).
- Clock trees: one for each root mux (clk_core, clk_host, clk_cfg, with
  clk_scan through the same muxes). Clock nets route on M6 and M7 (the
  lowest clock routing layer is M6), the upper half of each tree's levels
  under a non-default rule of twice the width and spacing (the tree
  builder's rule CTS_NDR_0), and each macro clock pin from a driver of its
  own at the foot of its pin channel under a rule of three times the width.
  The skew schedule (``flow/skew_schedule.tsv``) puts the tag macro clock
  pins 60 ps early and the miss-file entry flip-flops 35 ps late.
- The constraints are read again after the tree, so that the port budgets
  count from the mean clock arrival of the built tree.
- Repair: setup and hold with the slow and the fast corner loaded, hold
  margin 10 ps (20 ps in the last repair on the global routes), and hold
  also in the shift mode, which joins as a second mode with its own slow
  and fast scenes. Routing uses M1 to M7; M8 and M9 carry the supply mesh.
  Antenna repair, fill cells, metal fill and the GDS merge follow, and a
  database is saved after each stage.

2. What failed and what was changed
===================================

Each change below was made for a failing item of a sign-off run, of an
experiment build or of the flow's reports. The RTL change is the only one
after run T4.

========================================= ==================================================
Failing item                              Change
========================================= ==================================================
crossings: rst_core_n reached 2,313       RTL: the scan bypass of each reset synchronizer
registers directly (before F1)            is a kept AO22 cell, since synthesis folded the
                                          raw pin into the synchronized reset
electrical: slew over 320 ps on the       the layout flow leaves scan_en and scan_mode free
scan_en tree (before F1)                  of case analysis, with a 4 ns bound, so that the
                                          tree is repaired
electrical: port_buffers on scan_in[15]   the scan port buffers are dont_touch
(before F1)
slack: shift hold, worst -28 ps at FF,    hold repaired in the shift mode as well
121 endpoints (before F1)
slack: output hold of cfg_aclk in shift,  cfg_aclk is a forwarded clock in shift mode,
-62 ps (before F1)                        bounded by a maximum delay, not a tester output
router: 6 spacing markers between         back-to-back macro pairs 0.108 um apart
abutting macros (trial)
flow finish: setup -41.9 ps, 16,793       the shift constraints are read again with their
hold buffers (trial)                      mode current, so that the tester ports count
                                          from the mean clk_scan arrival, not an ideal edge
F1 structure: 29 unread inputs            listed under [[allow]] with the specification's
                                          reason
F1 crossings: scan_out[13] took the       each scan output is budgeted against the clock
inbound FIFO words                        of its chain's last cell
F1 electrical: rsp_ready met logic with   the buffer behind every input port is dont_touch
no buffer                                 before every repair
F1 slack: shift hold at FF, -1.2 ps, 2    10 ps more hold margin in the last repair
endpoints from req_data
F1 exceptions: the bound from rst_cfg_n   the bound is kept for the layout flow only, where
to the AXI4-Lite outputs matched no path  scan_mode is free and the bypass path exists
F1 record: no recorded figures            F3 is run with ``--record``
========================================= ==================================================

In F2, structure, crossings and slack passed (39 of 39 slack items), and
electrical still failed on rsp_ready: the flow had kept the port buffers
only at placement, and the buffer that stood on rsp_ready after placement
was taken out after the clock tree. The buffers are now kept before each
repair.

3. Figures of F1
================

Sign-off (report.json of F1):

======================================= =============================
Figure                                  F1
======================================= =============================
Worst setup slack, func SS / TT / FF    +54.3 / +198.8 / +251.1 ps
Worst hold slack, func SS / TT / FF     +17.0 / +10.0 / +1.7 ps
Worst setup slack, shift SS / FF        +3,706 / +3,813 ps
Worst hold slack, shift SS / TT / FF    +11.8 / +4.9 / -1.2 ps
Static IR drop VDD / VSS                1.05% / 1.52% (at most 3%)
Power (workload run)                    95.8 mW, of which macros 74.4
Logic cells (buffers and ties aside)    46,023
Registers                               19,633
Die                                     274.752 x 172.8 um
Router violations, DRC                  0, 0
Mutants caught, all / control           28 of 30 / 16 of 20
Line and branch coverage                100% / 100% (3 points left out)
======================================= =============================

Own checks on F1 (``make layout-checks``, ``make scan-shift``, ``make
reset-x``), each passed and each failed on its bad input:

======================================= =============================
Check                                   F1
======================================= =============================
clk_core insertion delay, SS / FF       291.6 / 195.4 ps (at most 350)
clk_core skew outside the groups        17.9 / 22.2 ps (at most 80)
Tag macro offset, plan -60 ps, SS / FF  -56.1 / -32.0 ps
Miss-file offset, plan +35 ps, SS / FF  +38.9 / +27.6 ps
Hold buffers                            6,433, 4.77% of cell area
SLVT share                              3.56% of cells
Miss-file decision in one cycle         +51.7 ps at SS, no exception
Scan shift, 16 chains                   pass
Four-state reset                        pass
======================================= =============================

4. Figures of F3
================

The misses of F1 were answered before F3 rather than carried as rows of
``signoff/pending``. After F3 nothing fails, so the pending list is empty
and the file does not exist.

F3 is the first layout whose whole sign-off run ends in SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable; the record check wrote its 15 figures to ``runs/signoff.csv``).
Every own check passed on it too, and each failed on its bad input first.

======================================= =============================
Figure (report.json of F3)              F3
======================================= =============================
Worst setup slack, func SS / TT / FF    +50.3 / +186.1 / +243.1 ps
Worst hold slack, func SS / TT / FF     +31.5 / +17.2 / +9.6 ps
Worst setup slack, shift SS / TT / FF   +3,722 / +3,788 / +3,827 ps
Worst hold slack, shift SS / TT / FF    +23.6 / +11.1 / +3.8 ps
Static IR drop VDD / VSS                1.08% / 1.52% (at most 3%)
Power (workload run)                    96.6 mW, of which macros 74.4
Logic cells (buffers and ties aside)    45,932 (46,050 synthesized)
Placed cells                            61,218
Registers                               19,633
Die                                     274.86 x 172.80 um, 47,495.8 um2
Standard-cell area                      11,415 um2
Wire length                             943,649 um on M2 to M7
Router violations, DRC                  0, 0
Mutants caught, all / control           28 of 30 / 16 of 20
Line and branch coverage                100% / 100% (3 points left out)
======================================= =============================

The worst setup path at SS runs from a tag macro's read data to the
corrected-error counter; the worst hold at every corner is a request data
input into the request queue. Own checks on F3:

======================================= =============================
Check                                   F3
======================================= =============================
clk_core insertion delay, SS / FF       306.1 / 208.7 ps (at most 350)
clk_core skew outside the groups        21.9 / 17.8 ps (at most 80)
Tag macro offset, plan -60 ps, SS / FF  -60.8 / -37.0 ps
Miss-file offset, plan +35 ps, SS / FF  +42.1 / +31.8 ps
Hold buffers                            7,081, 5.16% of cell area
SLVT share                              3.29% of cells
Miss-file decision in one cycle         +51.2 ps at SS, no exception
Scan shift, 16 chains                   pass
Four-state reset                        pass
======================================= =============================

The layout rebuilds exactly: ``make final`` from commit 1414787 (whose
flow differs from 0f52518 only in a comment) in another empty build folder,
on the same 8 threads, gave a final DEF and netlist byte for byte equal to
those of F3.

The chains of F3, by clock tree: chains 0 to 11 of 1,353 cells and chain 12
of 1,352 on clk_core, chains 13 and 14 of 965 and 964 cells on clk_host, and
chain 15 of 108 cells on clk_cfg, 19,625 scan cells in all.

5. RTL freeze
=============

The RTL is frozen as it stands in commit 00342ac, the last change to
``rtl/``, which the layouts F1 to F3 were built from:

- final miss-file depth: 8 entries;
- cell count: 45,932 logic cells (buffers and ties aside), 46,050
  synthesized, 61,218 placed in the finished layout of F3;
- die outline: 274.86 um wide and 172.80 um high, 47,495.8 um2, around a
  core of 270.54 by 168.48 um (utilization 53.2% at the floorplan, aspect
  1.61:1), from the floorplan of F3.

Any later change to the RTL needs a reason from a report, a review or a
failing test.

6. Weaknesses and items left open
=================================

- The SRAM macros have typical timing views only; every path through them
  is an estimate with a 10% derate (sign-off note).
- The path from rst_cfg_n through the synchronizer's clear to the AXI4-Lite
  outputs has no timing bound in the sign-off modes, as the timers do not
  follow clear arcs (RMC Slice Integration Notes, section 4). Corrected
  below.
- The RTL equivalence rests in part on random simulation: 1,408 of 61,464
  compare points (tag macro write data) were compared over 20,000 random
  cycles, not proved (sign-off note of the rtl check).
- The mutants that survive (9, 29, 91, 94, 108, 109) are those that run 003
  argues change nothing at the ports; no test was written for them. Mutant
  106 is now caught by the case second_slot_drop_on_host_reset.
- The scan stitching does not keep a chain from ending on a synchronizer's
  first stage; it was looked for in the chains of F3 only.
- A probe asked whether req_ready falls during a host reset alone. The
  specification says that it does not (a host reset alone leaves req_ready
  as it is), and the probe, which expected it to fall, was not kept.

The item on the clear arcs was not right as written. The timer does follow
a path through a clear pin once its clear and preset arcs are enabled. They
are off by default, in the sign-off run as in the flow, which is why the
bound from rst_cfg_n to the AXI4-Lite outputs matched no path in F1. Nor is
rst_cfg_n the only such pin: rst_core_n reaches req_ready and rsp_valid,
and rst_host_n five host outputs, the same way. ``make reset-clear`` now
times every path from the three reset pins through the synchronizer clears
to the outputs, with the arcs enabled, at SS and at FF, against the bound
of the RMC Slice Integration Notes, section 4 (one period of the output's
clock less 3% and the output budget). On the finished layout of commit
315872b, which rebuilds F3, it finds 49 outputs, and every one meets its
bound. The output with the slowest path at SS from each pin is listed
below, with the same output's delay at FF. No constraint was changed.

=========== ============== ======== ======== ======== ============
Reset pin   Output         Bound    SS       FF       Margin at SS
=========== ============== ======== ======== ======== ============
rst_core_n  rsp_valid      504.7 ps 443.7 ps 233.3 ps +61.0 ps
rst_host_n  host_req_valid 570.0 ps 475.8 ps 245.6 ps +94.2 ps
rst_cfg_n   cfg_rresp[0]   999.3 ps 678.9 ps 323.3 ps +320.4 ps
=========== ============== ======== ======== ======== ============

Three more items of the list above were taken up after this record:

- The count and the cause of the points of the rtl check that rest on
  random cycles were not right. On the layout of F3 they are 1,401 of
  61,464: 54 tag check-bit write data of the macros and 1,347 register
  next states fed by tag read data, through the SEC-DED encoder and
  syndrome logic as synthesis restructured it (full adders used as XOR
  gates, shared partial sums). ``make equiv-final`` now proves the
  finished netlist equal to the RTL with every one of its 2,777 points
  decided (run record 006).
- The stitching and the scan reorder keep every chain end off a
  synchronizer's first stage, found by register name, and ``make
  check-floorplan`` fails on a chain that ends on one. The stitch order of
  F3 was already right and did not change.
- Each surviving mutant's premise is an assertion bound into the RTL and
  checked by ``make sim`` (run record 003).
