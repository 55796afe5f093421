..
   -----------------------------------------------------------------------------
   release_notes.rst : releases of the cache slice and their history
   -----------------------------------------------------------------------------

=======================
RMC Slice Release Notes
=======================

A release of rmc_slice is the routed block of one commit with its hand-off
views. Each release is rebuilt from the commit that released it, with its
own command, from a clean checkout and an empty build folder. Releases 1.0,
1.2, 1.3 and 1.5 are layouts under the level name rmc_slice. Release 1.1 is a
functional ECO on release 1.0's routed database under the level name
rmc_slice_eco1, and release 1.4 a metal-only change of release 1.3 under the
level name rmc_slice_eco2. Releases 2.0 and 2.1 are layouts signed off
under two level names, rmc_slice and rmc_slice_g1000. The releases are given
newest first.

1. Release 2.1
==============

Release 2.1 repairs five faults of release 2.0's RTL and is a new layout of
the repaired RTL in release 2.0's outline, pin positions, flow and skew
schedule, signed off at both clocks as the levels rmc_slice and
rmc_slice_g1000. The locked limits, the four-state reset bench and the
scan-shift bench are unchanged. The revision byte of ID stays 0x01, since
the release is a new layout and not a metal-only change. Run record 013
gives the detail.

The changes of release 2.1 are listed below.

- A host reset keeps the lines of the eviction buffer, and the host side
  sends each once the link is up, again from beat 0 when the reset cut it
  short. Before, a dirty victim or a snooped line that entered the buffer
  in the cycles before the core learned of the reset, or that was there
  already, was dropped with the line's only copy.
- After a core or host reset the host side takes no snoop until every
  write-back that the slice held through the outage has been taken on
  host_wb. Before, a snoop taken after a core reset could be answered
  hit=0 while an EVICT of its line was still presented.
- The snoop answer FIFO is 32 words deep, so each of the 31 snoops that
  may await their answers reaches its answer without the host taking one,
  and an answer on the pins counts among the 31. Before, the link stopped
  at 11 snoops with no answer taken, and a fill behind them waited.
- The core takes the cfg reset only through a clk_core synchronizer
  (u_cfg_reset_sync), which masks the counter clear and the injection
  request, and the cfg registers take host_down only through a clk_cfg
  synchronizer (u_cfg_regs.u_down_sync). STATUS bit 9 and IRQ_STATUS bit 2
  follow the link state two clk_cfg edges later than before.
- A write-back beat counts as taken only while host_wb_valid presents it.
- The ECO stage begins by taking out hold buffers with hold to spare
  (flow/hold_giveback.tcl).
- The documents state the repaired behaviour, and nine sentences of the
  specification, the interface specification and the integration notes
  that left an outcome open are made exact.

The recorded sign-off run is run F23, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on commit 2db41a2, layout run E28 (66 minutes).
Both levels passed sign-off with 28 checks each, and every own check passed
at both clocks but the views comparison of the pending list. The release run F24, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 52fcf9d with an
empty build folder (95 minutes), ended in SIGNOFF PASS at release at
both levels, with 29 checks passed each, record 17 of 17, and a final
DEF equal to F23's.
The layout alone is rebuilt by ``make final views``.

The items closed by release 2.1 are listed below, with figures from run F23.

- The bench cases of the five faults fail on release 2.0's RTL and pass on
  release 2.1's at 937.5 MHz and at the grade (runs/013_bench_release_2_0.txt):
  a host reset loses no dirty line, no snoop is answered ahead of a held
  EVICT after a core reset, 31 snoops are taken with no answer taken, and a
  fill behind 12 to 24 of them is taken.
- No asynchronously asserted reset of one domain reaches registers of
  another without a synchronizer, and the crossing configuration lists the
  two synchronized paths.
- Sign-off gives +82.1 ps of setup at SS at 937.5 MHz and +21.2 ps at the
  grade, and +11.4 ps of hold at FF.
- Hold buffers take 6.50% of the cell area (9,204 buffers), under the limit
  of 8%, where the layout without the giveback (run F22) took 8.63%.

The items still open in release 2.1 are listed below.

- The views comparison misses on the eight cfg\_ figures at both clocks
  (inputs up to 76.2 ps pessimistic, outputs up to 16.6 ps optimistic at
  SS and 10.8 ps at FF), and the cfg\_ ports are timed flat
  (signoff/pending).
- At the grade the worst setup is +21.2 ps at SS (rsp_ready), where release
  2.0 kept +81.1 ps, and the skew schedule was not sized again.
- Five mutants survive, with no better test yet (run record 013, section
  5).
- The host-link protocol model holds neither the eviction buffer through a
  host reset nor the snoop hold after a core reset, and ``make model`` was
  not run.
- The divider hold's OR gate stays in the core reset's region, as in
  release 2.0.

2. Release 2.0
==============

Release 2.0 is a new layout of release 1.5's frozen RTL (06648f9) in the
outline and pin positions of release 1.3, closed with clk_core at
1,000 MHz. The one database goes to sign-off as the level rmc_slice at the
clocks of release 1.5 (clk_core 1.06667 ns) and as the level
rmc_slice_g1000 at the grade's clocks (clk_core and clk_host 1.000 ns,
clk_cfg and cfg_aclk 2.000 ns, setup uncertainty 3% of each period). The
RTL, the bench and the reference model are those of release 1.5, locked for
the release, so software sees releases 1.5 and 2.0 alike and the revision
byte of ID stays 0x01. The review of the grade's plan is RMC Slice Design
Review, section 7, and run record 012 gives the detail.

The changes of release 2.0 are listed below.

- The flow times clk_core at the grade's period (FLOW_CORE_PERIOD,
  1,000.0 ps) in synthesis, the setup and hold repairs, the clock trees and
  the ECO stage. Release 1.5 was repaired at 1,066.67 ps.
- The tag macros are clocked 80 ps early instead of 60 ps, and the
  miss-file entries stay 35 ps late. At the grade the flow with the old
  schedule (run E24) left +119.3 ps into the tag macros and +74.0 ps out of
  them.
- The level rmc_slice_g1000 has its own sign-off configuration and design
  file (designs/rmc_slice_g1000.json), in which each of the twelve bench
  runs carries its own +period_ns of 0.998 or 1.002 ns, and both levels
  give the timing sessions of sign-off twice the time.
- The hand-off views hold the constraints and timing models of each grade
  (func.sdc, shift.sdc and rmc_slice_SS/FF/TT.lib at 937.5 MHz,
  func_g1000.sdc, shift_g1000.sdc and rmc_slice_g1000_SS/FF/TT.lib at the
  grade), each with clk_core's period fixed in the file (RMC Slice
  Integration Notes, section 1.2).
- Every own check that depends on the period runs at both clocks
  (``make layout-checks-g1000``, ``make internal-hold-g1000`` and
  ``make views-compare-g1000``), ``make signoff`` runs the sign-off of both levels side
  by side, and ``make ci`` runs the function and early checks of both
  levels and the drift trace.

The recorded sign-off run is run F20, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on commit 3235b7d, whose final DEF is run E25's
(114 minutes). Both levels ended in SIGNOFF FAIL with 27 checks passed,
on crossings alone: scan_out[14] was timed against clk_core, though its
chain ends on a clk_host register, because the constraints' trace back from
the port stopped at a clock inverter that repair had put in as a repeater.
Commit abfd550 corrects the trace, and the check then passes at both
levels on the same layout. Every own check passed but views-compare and
views-compare-g1000, which are on the pending list. The release run F21, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit b70335b with an
empty build folder (99 minutes), ended in SIGNOFF FAIL at release at both
levels, with 28 checks passed each and the final DEF equal to F20's. The
record check failed on one figure, the excepted endpoints (3,204 against
the 3,206 recorded in F20 before the constraints' correction), so release
2.0 is not yet signed off: the exceptions check must be recorded again with the
corrected constraints, and a release run of that commit must follow. The layout alone is rebuilt by
``make final views``.

The items closed by release 2.0 are listed below, with figures from run E25,
its own checks and run F20.

- Every path class of the grade's plan keeps at least +81.1 ps of setup at
  SS at the grade, against +13.7 ps on release 1.5's layout. The worst path
  is rsp_ready into the response buffer's clock gate, and the miss-file
  decision keeps +87.9 ps. Sign-off gives +81.1 ps at the grade
  and +83.6 ps at 937.5 MHz.
- Review row G1: the clear of the AXI4-Lite outputs from rst_cfg_n takes
  731.0 ps at SS against the grade's bound of 870.0 ps.
- Review row G2: sign-off's bench of rmc_slice_g1000 runs all twelve runs at
  0.998 or 1.002 ns (17 of 17 items in run F20), and the drift trace
  shows clk_core edges 998 ps apart with the phase to clk_host moving by
  2 ps a cycle (runs/012_drift_trace.txt).
- Review row G3: sign-off's ir check of rmc_slice_g1000, with 5.333 mW per
  data macro and 3.2 mW per tag macro, gives 1.11% on VDD
  and 1.62% on VSS, and the integration notes give the share
  left to the NIC top at each clock (section 6).
- Hold buffers take 4.65% of the cell area (6,265 buffers), against 6.12%
  in release 1.5.
- The coupling of the reset nets is extracted again. The spaced rst_cfg_n
  net couples 2.25 of 12.20 fF (18%), against 29% in release 1.3.

The items still open in release 2.0 are listed below.

- The views comparison misses on the eight cfg\_ figures at both clocks
  and, on this layout, on host_snp_rsp_ready setup at SS, where the model
  is 6.7 ps pessimistic through a chain of four adders (signoff/pending).
  A NIC top that reads the grade's SS model sees the
  cfg\_ inputs at +84.0 ps of setup, so the cfg\_
  ports are timed flat.
- The IR-drop share left to the NIC top at the grade
  (1.89% on VDD, 1.38% on VSS) must
  be confirmed by a top that runs the grade.
- The divider hold's OR gate stays in the core reset's region, so the
  spaced rst_cfg_n net runs about 85 um down the gap to it. The router
  names the gate's output net (_027750_) at 0.65 of the supply at placement
  and after the tree, and none at global route, after detailed routing or
  in the ECO stage.
- The metal-only change has been tried on release 2.0's layout only for a
  change of one register and its read, whose netlist difference the spare
  search mapped onto 9 gates, and no change was made.

Not run on release 2.0: the protocol models (``make model``), which did not
change. The items open from earlier releases (typical-only SRAM views, the
rtl check's random cycles, the surviving mutants held by assertions) remain
open.

3. Release 1.5
==============

Release 1.5 is a new layout under the level name rmc_slice, in the outline
and pin positions of release 1.3. Its RTL holds release 1.4's link-down
interrupt as registers (IRQ_STATUS bit 2 and IRQ_ENABLE bit 2), folded from
the patches of release 1.4, which is rebuilt from its own commit. The spare
cell groups are written in the RTL as kit cells behind a wrapper, one tie
for each kind of cell, and the cfg group is sized from release 1.4's use
(14 NAND2, 4 NOR2, 4 AO22, 2 OA22, 12 INV, 12 BUF and two flip-flops on
clk_cfg). The low byte of ID, the revision 0x01, is built of one tie pair a
bit, so that a metal-only change can raise it (RMC Slice Integration Notes,
section 12.4). The ID value and every function of release 1.4 are
unchanged, so software sees releases 1.4 and 1.5 alike. The RTL of release 1.5 is frozen at
commit 06648f9. The review of the release is RMC Slice Design Review,
section 7, and run record 011 gives the detail.

The recorded sign-off run is run F18, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on commit 7fb95fa (47 minutes). It ended in
SIGNOFF PASS for rmc_slice with 28 checks passed and wrote its figures to
runs/signoff.csv. The release run F19, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6dc25d8 with an
empty build folder, ended in SIGNOFF PASS at release with 29 checks passed
and the record compared 17 of 17, and rebuilt F18's final DEF byte for byte
(72 minutes). ``make signoff`` itself fails in the views comparison alone,
which the pending list holds. The layout alone
is rebuilt by ``make final views``.

The items closed by release 1.5 are listed below, with figures from run F18
and the own checks of its layout.

- Equivalence decides every register, the 16 spare flip-flops included,
  since each is a register of the RTL. The 'tool:' row of releases 1.2 and
  1.3 is removed from signoff/pending.
- The bench holds at any clk_core period from 0.998 to 1.06667 ns: every
  run passes sign-off's bench check and ``make sim`` at 0.998, 1.000, 1.002
  and 1.06667 ns. The errors run's fault was a stimulus that assumed the
  period, not the RTL (design review row B1). The hand mutant of release
  1.4 that sets IRQ_STATUS bit 2 during the cfg reset is killed by
  link_cfg_release.
- The clear of the AXI4-Lite outputs from rst_cfg_n takes 833.7 ps at SS
  against release 1.3's 906.8 ps (+165.7 ps of margin at 937.5 MHz and
  +36.3 ps at the grade, where release 1.3 misses by 36.8 ps), with its
  synchronizer and the output gates in a window below the north port cells.
- The worst path no longer carries hold buffers: release 1.3's worst path
  had six, and release 1.5's (req_data[366] into the request buffer,
  +78.4 ps) has none (run record 011, section 4.3).
- SLVT falls from 16.30% to 12.32% of the cells, from a step that takes SLVT
  cells with 150 ps of setup to spare back to RVT after the ECO stage.
- The cfg group has two spare flip-flops on clk_cfg again, and 56 gates.

The items still open in release 1.5 are listed below.

- The views comparison misses on the eight cfg\_ figures, as in every
  release since 1.2 (signoff/pending).
- rst_core_n to req_ready clears with +109.5 ps at SS, against +171.8 ps in
  release 1.3, and rst_host_n to host_snp_ready with +164.8 ps against
  +168.6 ps. The worst clear margin of the block rises from +92.5 to
  +109.5 ps.
- Hold at FF is +8.0 ps, against +15.6 ps in release 1.3, and hold buffers
  are 6.12% of the cell area against 5.77%.
- The worst path between registers (tag bank 1 into corrected_count[14],
  +83.1 ps) still carries three hold buffers at its endpoint, for a
  shift-mode path from the cfg unit's counter clear.
- The metal-only change script has not been run on release 1.5's layout.

4. Release 1.4
==============

Release 1.4 is a metal-only change of release 1.3 under the level name
rmc_slice_eco2. It adds the link-down interrupt: bit 2 of IRQ_STATUS (RW1C,
set at every clk_cfg edge at which host_down is 1) and bit 2 of IRQ_ENABLE
(reset 0), which enables it into cfg_irq (RMC Slice Interface
Specification, section 6, and RMC Slice Specification, section 7.6). The
base layers of release 1.3 stay as they are. The change is carried by 40
of the 176 spare cells and by new metal and vias, and it needs 12 new
masks (M2 to M7 and V1 to V6). The head's RTL stays release 1.2's frozen
RTL, so ``make`` still rebuilds release 1.3, and the change is a set of
patches in eco/eco2/ that make applies to a copy, with the design
description and the settings of the change. The review of the change is
RMC Slice Design Review, section 6, and run record 010 gives the detail.

Software written for release 1.3 sees the same cfg_irq on release 1.4,
provided that it writes 0 to the register bits that release 1.3 does not
list. It tells the releases apart by writing 1 to IRQ_ENABLE bit 2 and
reading it back. Because bit 2 is set at every edge while the link is down,
the interrupt handler clears the enable, waits until STATUS bit 9 reads 0,
clears the status bit and sets the enable again, as the interface
specification states.

The recorded sign-off run is run F16, ``signoff run
signoff/rmc_slice_eco2.toml --record`` on commit 12106a0 (40 minutes). It
ended in SIGNOFF PASS for rmc_slice_eco2 with 29 checks passed and wrote
its 15 figures to runs/signoff.csv. The release run F17, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of release 1.4's commit
with an empty build folder, builds and signs off release 1.3 and release
1.4. It ended in SIGNOFF PASS at release for rmc_slice_eco2 with 30 checks
passed and the record compared 17 of 17, and rebuilt release 1.3's final
DEF and F16's final DEF byte for byte (125 minutes, commit ae298e8). The layout alone is rebuilt by ``make
final`` followed by ``make metal CHANGE=eco2``, or ``make change-views
CHANGE=eco2`` for its views. The unit map of the README is release 1.4's
finished layout, drawn by ``make picture-units-eco2`` with the spare cells
of the change marked.

The items closed by release 1.4 are listed below, with figures from run F16
and the own checks of its layout.

- The link-down interrupt, with eight bench cases in +test=link that fail
  on release 1.3's RTL (runs/010_bench_release_1_3.txt) and pass on the
  patched RTL, in the simulator, the sign-off bench (16 of 16 items) and
  gate simulation of both netlists (22 of 22). Coverage is 100% of lines and branches, and
  the mutants are caught as in release 1.3 (28 of 30, 17 of 20).
- Review row L1: sign-off's equiv decides both new registers, 19,662 of
  19,662 next states, spare_cfg_regs_flop_0 among them, which it leaves
  undecided on release 1.3. Rows L2 and L3 are answered in the interface
  specification, each with its bench cases.
- Metal only: no cell added, removed, moved or resized, base layers, pins,
  pin order, outline and clock tree kept (frozen, 74 nets rerouted), every
  base layer of the GDS equal to release 1.3's, and the abstract's 1,975
  pins equal to release 1.3's.
- Timing: sign-off's worst slack is that of release 1.3 within 0.9 ps in
  every mode and corner (func setup +78.7 ps at SS, hold +15.6 ps at FF).
  The new path from host_down on clk_core into IRQ_STATUS[2] on clk_cfg
  holds +49.05 ps at FF behind a chain of 5 spare buffers, and the worst
  hold of the change's paths is +37.57 ps (cfg_irq in shift at FF).
- The flow of a metal-only change: the netlist difference counts every
  input that a new register reaches as changed, the difference is written
  as logic that keeps the old net of a changed endpoint (26 spare gates
  against 38), that logic is synthesized onto the spare types alone, and
  flow/eco_spares.tcl finds the spares by their tie, places gates that
  drive an endpoint or a new register first, reads nets of xp-sized
  inverters through spare copies and meets hold with spare buffer chains.

The items open at release are listed below.

- Release 1.3's level is not signed off: equiv leaves spare_cfg_regs_flop_0
  undecided on release 1.3's layout, still so with sign-off 1.6d, and a
  release run that signs off both levels fails on that 'tool:' row.
- The own proof of the final netlist passed its second step only after a
  fix made once the own checks had run (run record 010, section 9); F17
  ran the whole part checks-eco2 with it, and it passed.
- The views comparison misses on the eight cfg\_ figures, as in release
  1.3 (up to 69.2 ps), and stands in signoff/pending.
- The reset-clear margin of cfg_irq falls from release 1.3's worst of
  +92.5 ps (cfg_rdata[20]) to +32.7 ps at SS.
- The cfg group has no spare flip-flop, inverter, NAND2 or buffer left, so a
  later change of u_cfg_regs takes most of its gates from groups 19 to 48 um
  away, and one that needs a register on clk_cfg cannot be made in metal
  alone (RMC Slice Integration Notes, section 12.3).
- A hand mutant that sets bit 2 during the cfg reset survives, because the
  bench cannot aim the fall of host_down at the last clk_cfg cycle of a cfg
  reset. Power-up sets bit 2 only if rst_cfg_n is released with the other
  reset pins, and host_down rises with rst_core_n asynchronously to
  clk_cfg, as STATUS bit 9 already did.
- The 9 hold buffers of the old cfg_irq net stay, and the match of an old
  net by its complement value in the netlist difference is unexercised.

Not run on release 1.4: the protocol models (``make model``), which the
change does not touch. The items open from earlier releases (typical-only
SRAM views, the rtl check's random cycles, the surviving mutants held
by assertions) remain open.

5. Release 1.3
==============

Release 1.3 is commit 74f6d00, a new layout of release 1.2's frozen RTL
(759fba7) in the same outline, macro placement and pin positions, under the
level name rmc_slice. The changes are in the flow, the constraints and the
documents, and run record 009 gives the cause and fix of each.

- Every hold repair, after the tree, on the global routes and in the ECO
  stage, keeps setup at SS above a guard of 50 ps with the slow corner
  loaded. Setup is repaired first in each stage and aims at +50 ps from the
  floorplan on, and the ECO stage repairs setup at SS below +40 ps. The
  ECO stage loads both corners, each mode and corner as a mode of its own.
- The ECO stage times its layouts, and the hand-off views carry, the
  parasitics of sign-off's own extraction (OpenROAD, the platform's rules
  and the kit's via resistances). The router's extraction read 8.0% more
  net capacitance on release 1.2's layout.
- A fanout limit of 46, derived in the RMC Slice Specification, section
  11.7, is set in both modes' constraints and repaired in the flow.
- The README is short, and each release's history is kept here.

The release run is run F15. From a clean checkout of commit 74f6d00 with an
empty build folder, ``make -j2 signoff SIGNOFF_FLAGS=--release`` (53 minutes)
built every stage to GDS, the ECO stage and the hand-off views, and ran the
whole sign-off beside the own checks. The sign-off ended in SIGNOFF FAIL with 28 checks passed and one failed, equiv, whose only fault is its 'tool:' row, and the record check matched the 17 figures recorded by run F14, whose final DEF F15's equals byte for byte. Every own check passes but the views comparison on the cfg\_ ports, which stands in signoff/pending. Release 1.3 is therefore not signed off by the sign-off command. The layout alone is rebuilt
by ``make final views``. The unit map of the README is the finished layout
of release 1.3, drawn as for release 1.2.

The items closed by release 1.3 are listed below, with figures from runs
F14 and F15.

- Routed func setup at SS is +78.7 ps in sign-off, against +12.7 ps in
  release 1.2, with hold met at both corners in both modes (+15.6 ps at FF)
  and hold buffers at 5.77% of cell area (8,000 buffers). The worst path of
  release 1.2, from u_pipe_arb.op_line into u_lookup.lru_bits, stands at
  +110.0 ps.
- The ECO stage's timing reads sign-off's slack within 0.9 ps at SS and FF
  in both modes.
- Sign-off's electrical check judges fanout, 0 pins over the limit in every
  mode and corner. The spare groups' tie cells drive 42 pins each.
- The flow's result does not hang on the thread count: at 4 and 8 threads
  it writes the same final DEF byte for byte, for release 1.2's flow and
  for release 1.3's. The release pins 8 threads.
- The abstract's 1,975 pins equal release 1.2's (``make lef-pins``).

The items open at release are listed below.

- Sign-off: the equivalence check leaves the next state of the cfg unit's
  spare flip-flop on the divided clock undecided. Trials on release 1.2's
  layout show the feature, and the design keeps it (run record 009, section
  1), so the 'tool:' row stays and a release run fails on it.
- The views comparison: the eight cfg\_ figures are off by up to 69.2 ps,
  from the shared cfg_aclk clock path's reconvergence credit, as in release
  1.2.
- The worst path carries six hold buffers from the repairs before routing,
  placed while its setup at SS stood above the guard.

6. Release 1.2
==============

Release 1.2 is commit 12c001b, a new layout of corrected RTL in the
outline, macro placement and pin positions of release 1.0. Release 1.1's
change (the kept error statuses, review rows E1 and E2) is part of the RTL,
bench, reference model and documents, and the RTL also fixes review row E3.
An operation that met a tag error is issued again with its held row only
while its source still presents it (RMC Slice Specification, section 9.5).
The layout adds a fixed port cell at every data pin, a BUFx24 and a
double-spaced net at each reset pin, and a spare cell group in each unit,
whose flip-flops are stitched into the scan chains, so that every register
is scanned but the eight flip-flops of the reset synchronizers. The review
of the change is RMC Slice Design Review, section 4.

The RTL of release 1.2 is frozen as it stands in commit 759fba7, the last
change to rtl/. It holds the fold of release 1.1, the E3 fix (e6af32e) and
the read pointers of the crossing FIFOs formed from their registers
(759fba7). Later RTL changes need a reason from a report, a review or a
failing test. The outline stays the one frozen with release 1.0's RTL,
274.86 by 172.80 um (flow/outline.tcl, RMC_FROZEN_CORE). The cells of
release 1.2, 9,895 um2 with every flip-flop counted as its scan cell, and
the macros fill the frozen core to 53.2% against the plan's 53%, as those
of release 1.0 did, the difference being the rounding of the core to the
site and row grid. With the tap cells of the floorplan the figure is
53.4%. The pins stay in release 1.0's positions (flow/frozen_pins.tsv).

The release run is run F13. From a clean checkout of commit 12c001b with an
empty build folder, ``make -j2 signoff SIGNOFF_FLAGS=--release`` (50
minutes) built every stage to GDS, the ECO stage and the hand-off views,
and ran the whole sign-off beside the project's own checks. The sign-off
ended in SIGNOFF FAIL with 28 checks passed and one failed, equiv, whose
only fault is the next state of one spare flip-flop that the check leaves
undecided. That item stands in signoff/pending as a 'tool:' row, with the
project's own proof of the final netlist standing in, and a release run
fails on any open row. The record check matched the 17 figures recorded by
run F12 (SIGNOFF OPEN, the same layout byte for byte). Every own check
passes but the views comparison on the cfg\_ ports, which stands in
signoff/pending. Release 1.2 is therefore not signed off by the sign-off
command. The layout alone is rebuilt by ``make final views``.

The unit map of release 1.2 (doc/images/rmc_slice_units.png in commit
12c001b) is its finished layout, drawn by ``make picture-units`` from its
final DEF. Every placed cell is drawn in the colour of its unit, and the
legend gives each colour's share of the placed cells. Cells that lost their
hierarchical name in synthesis take the unit of the cells they drive. The
atomic unit has no register, so it is traced as the logic between the
read_word register and more than one word of the s6_data register. Buffers
added by the layout (clock trees, hold, repair and port cells) are grey,
and the spare cell groups are magenta squares.

The items closed by release 1.2 are listed below, with figures from runs
F12 and F13.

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
  1,975 pins equal release 1.1's (``make lef-pins``). Port hold at FF is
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
  and the skew schedule (RMC Slice Skew Schedule) is written from it.
- The ECO stage's timer reads within 1 ps of sign-off when given sign-off's
  parasitics, but for func hold at SS (+1.7 ps). Its constraints are read
  on the extracted wires and each gate input is timed alone, and its hold
  floor is 0 ps.
- The bench builds in about 2 minutes, each test from its own initial
  block, and the whole sign-off run took 48 minutes in F12 and 50 in F13.
  With every test behind one initial block, Verilator compiled all that the
  block calls into a single function, which took about 15 minutes to
  build.

The items open at release are listed below.

- Sign-off: the release run F13 ends in SIGNOFF FAIL, on equiv alone, and
  the record run F12 in SIGNOFF OPEN.
- Sign-off equiv leaves the next state of the spare flip-flop
  spare_cfg_regs_flop_0 undecided, on every layout so far, and decides the
  15 others. This is a 'tool:' row in signoff/pending, and the own proof of
  the final netlist (``make equiv-final``) stands in.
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

The items below were open from earlier releases and remain open at release
1.2.

- The SRAM macros have typical timing views only, so every path through
  them is an estimate with a 10% derate.
- The sign-off rtl check still rests 1,409 of 61,527 points on 20,000
  random cycles (tag check-bit write data and registers fed by tag read
  data, through the SEC-DED logic as synthesis restructured it). The
  project's own proof of the final netlist decides all of them.
- The six surviving mutants are held by simulation assertions, not proofs.
- The host model of the bench and of the protocol models keeps H6 and H2,
  which now also orders a read after a write-back that host_wb presents.

Not run on release 1.2 were the protocol models (``make model``), whose
lookup pipeline model was run in the E3 work, and a functional change with
``make change`` on release 1.2's routed database.

The detail of release 1.2 is in run record 008, "Run 008: release 1.2,
corrected RTL and layout" (runs/008_release_1_2.rst). It covers the E3 and
N5 cases on release 1.1's RTL, placement against release 1.0, the port
cells, reset pins and spare cells, the rebuild of release 1.1 (run F10), the
first sign-off of the new layout (run F11), the recorded figures (run F12),
the timing against release 1.1 and the release run F13. The check lines of
F11 and F13 are in runs/008_signoff_F11.txt and runs/008_signoff_F13.txt.

7. Release 1.1
==============

Release 1.1 is commit a7b7720. It removed the two known limitations of
release 1.0. A request that meets an uncorrectable tag error and is then
turned away keeps its TAG_ERROR status until it is accepted, and a snoop
that meets one and waits for an eviction slot keeps err=1. It was made as
an ECO on release 1.0's routed database, with the fix as patches applied to
a copy of the sources, and signed off under the level name rmc_slice_eco1
with a [frozen] table and goals on the cells and nets it touched (20 cells
added, 52 nets routed again). The scripts of that ECO stay in the head for
the next change (``make change CHANGE=NAME``, patches in eco/NAME/).

The release run is run F9. From a clean checkout with an empty build
folder, ``make -j2 signoff SIGNOFF_FLAGS=--release`` (107 minutes) built
both releases and signed off both levels, SIGNOFF PASS at release for each.
Release 1.1's sign-off ran 30 checks, frozen and goals among them, and
compared its 17 recorded figures. Only the functional setup at SS moved
against release 1.0, from +50.3 to +44.0 ps. The layout alone is rebuilt by
``make final`` followed by ``make eco1-final``, or ``make eco1-views`` for
its views. ``make eco1-final`` alone stops, since release 1.0's finished
DEF is none of its targets (run F10).

The items closed by release 1.1 are listed below, with figures from run F9
unless another run is named.

- The two known limitations of release 1.0 are removed, and the review of
  the change (RMC Slice Design Review, section 3) is answered. Rows E1, E2
  and E4 to E9 are fixed, with bench cases that fail on release 1.0 or on
  the first form of the change and pass on release 1.1, in the simulator,
  the sign-off bench and gate simulation of both netlists.
- The ECO is a scripted stage on release 1.0's routed database: 20 cells
  added, none removed or moved, 52 nets routed again, nothing for the ECO
  stage to repair, and the frozen pins, pin order, outline, placement and
  clock tree kept. Its final netlist is proved equal to the patched RTL.
- Every target is measured again on the ECO's layout by the own checks,
  and each passes.
- The items left from release 1.0: the bench comments, section 8.11 of the
  interface with an assertion of the host\_ outputs at each host reset, the
  divider hold's clear path in the reset-clear check, the port cells kept
  by connection in release 1.1's repair, a case that reads a line whose
  write-back waits host-side after a core reset, a bench watchdog (mutant 96
  now stops at 259 ns), and the answer on the function blocked (RMC Slice
  Integration Notes, section 10).

The items open at release are listed below. Release 1.2 closed the first
four.

- Review row E3, an abort that meets a tag error while a fill arrives, is
  left open, because its fix changes the fill-source select that about 660
  register and macro inputs read.
- The two new error-status registers are not scanned.
- Reset-pin crosstalk: the pin nets couple 23% (rst_core_n), 31%
  (rst_cfg_n) and 20% (rst_host_n) of their capacitance to their
  neighbours (RMC Slice Integration Notes, section 4.1).
- Review row E5 has no case.
- The views comparison was not run on release 1.1, since the ECO changes no
  port cell, and release 1.0's pending row covers it.
- Not run: the protocol models (``make model``), which do not carry the
  error status, and ``make check-floorplan``, since the floorplan and
  chains are those of release 1.0.

The detail of release 1.1 is in run record 007, "Run 007: functional ECO and
release 1.1" (runs/007_release_1_1.rst), with the netlist difference, the
frozen figures and goals, the bench cases and runs F6 to F9. The check lines
of F9 are in runs/007_signoff_F9.txt.

8. Release 1.0
==============

Release 1.0 is commit 9629a8e, the first layout of the slice under the
level name rmc_slice. Its RTL is frozen as it stands in commit 00342ac, the
last change to rtl/. The final miss-file depth is 8 entries. The block has
45,932 logic cells (buffers and ties aside), 46,050 synthesized and 61,218
placed in the finished layout. The die outline is 274.86 um wide and 172.80
um high, 47,495.8 um2, around a core of 270.54 by 168.48 um at 53.2%
utilization and 1.61:1, and stands in the locked limits as a goal. Later
RTL changes need a reason from a report, a review or a failing test. The
RTL freeze is recorded in run record 004, "Run 004: first full pass
and RTL freeze" (runs/004_first_full_pass.rst).

The release run is run F5. From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` built every stage to GDS,
the ECO stage (nothing to fix) and the hand-off views, and the whole
``signoff run --release`` ended in SIGNOFF PASS with nothing open among its
checks and the record check comparing every figure with runs/signoff.csv.
The figures were recorded the run before, by run F4 (commit b7edd6f,
``--record``, also from an empty build folder), and are those of run F3.
The finished DEF and netlist are the same byte for byte in F3's rebuild, F4
and F5. Every own script of ``make signoff`` passes but one, the views
comparison, which is listed in signoff/pending with its figures and causes.
The layout alone is rebuilt by ``make final views``. The placed and routed
pictures (doc/images/rmc_slice_placed.png by ``make picture`` and
doc/images/rmc_slice_routed.png by ``make picture-routed``) are of release
1.0.

The figures of release 1.0 against the targets are listed below. They are
those of the release run F9 of release 1.1, which signs off release 1.0's
layout again (rmc_slice, the same layout as F5).

=============================================== ============== ================================ =====================
Target                                          Limit          Release 1.0                      Check
=============================================== ============== ================================ =====================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS   SIGNOFF PASS at release, 29      signoff run --release
                                                               checks
Outline fixed at RTL freeze                     die at most    274.86 x 172.80 um, 47,495.8 um2 size
                                                47,496 um2
Get hits per core cycle (sustained)             at least 1.0   1.0                              bench
Get-hit latency, west to east pins              at most 7      7                                bench
                                                cycles
Setup, routed, func / shift, worst corner       no violation   +50.3 / +3,722 ps (SS)           slack
Hold, routed, func / shift, worst corner        no violation   +9.6 / +3.8 ps (FF)              slack
Hold between registers at FF, func / shift      kept for flat  +11.9 / +19.7 ps                 make internal-hold
                                                timing
Planned size                                    about 50,000   45,932 logic cells, 61,218       size
                                                placed cells   placed
Utilization at the floorplan, aspect            53%, 1.6:1     53.2%, core 270.54 x 168.48 um   placement
                                                               (1.61:1)
Miss-file depth                                 8 to 24,       8                                run record 001
                                                nearest 50,000
                                                cells
Scan                                            full scan, 16  19,625 scan cells in 16 chains,  make scan-shift
                                                chains         no lockup latch, no chain end on
                                                               a synchronizer's first stage
clk_core insertion delay, SS / FF               at most 350 ps 306.1 / 208.7 ps                 make clock-insertion
clk_core skew outside scheduled groups, SS / FF at most 80 ps  21.9 / 17.8 ps                   make clock-skew
Scheduled offsets against plan at SS            within 15 ps   tag macros -0.8 ps, miss-file    make skew-offsets
                                                               entries +7.1 ps
Hold buffers                                    under 8% of    5.16% (7,081 buffers)            make hold-buffer-area
                                                cell area
SLVT share                                      at most 25% of 3.29%                            make slvt-share
                                                cells
Miss-file decision in one cycle                 no exception,  +51.2 ps at SS                   make miss-file-cycle
                                                met
Reset pins through the synchronizer clears      within the NIC +61.0 ps at SS (rsp_valid);      make reset-clear
                                                top's bound    divider hold +485.3 ps
Final netlist against the RTL                   proved         2,777 of 2,777 points proved     make equiv-final
Four-state reset, no control output unknown     met            met                              make reset-x
Static IR drop, VDD / VSS                       at most 3%     1.08% / 1.52%                    ir
Line and branch coverage                        at least 90%   100% / 100% (3 points excluded   coverage
                                                               with reasons)
Mutants caught, all / control                   bars 85% / 70% 28 of 30 / 16 of 20              mutants
DRC, LVS                                        clean          0 violations; LVS passes (no     drc, lvs
                                                               device extraction for ASAP7)
Port cells, greatest pin-to-cell distance       at most 20 um  none                             make check-floorplan
Views against the routed block, each port       within 5 ps    req\_ inputs off by up to 21.2   make views-compare
                                                               ps
=============================================== ============== ================================ =====================

The items closed by release 1.0 are listed below, with figures from the
release run F5.

- The RTL of every unit of the plan at full size, with all ten macros, and
  the self-checking testbench against the reference model, with coverage
  at 100% of lines and branches and the mutant bars met. The premise behind
  each of the six surviving mutants is an assertion that ``make sim``
  checks (run record 003).
- The layout to GDS: scan swap and stitching into 16 chains with every chain
  end off a synchronizer's first stage, clock trees for all four clocks
  with the skew schedule, repair with the slow and fast corners loaded in
  both modes, routing on M1 to M7 with the supply mesh on M8 and M9, the
  ECO stage on the routed database, and the GDS merge, with a database
  after each stage.
- The ECO stage (``make eco``) times both modes at SS and FF from the
  extracted routes, repairs in place and reroutes only what changed. On the
  layout of run F1 it took the shift-mode hold at FF from -1.2 to +8.3 ps
  in sign-off. On the released layout it finds nothing to fix and changes
  nothing (run record 005).
- The whole sign-off run in both modes at SS, TT and FF ends in SIGNOFF
  PASS at release, and its figures match runs/signoff.csv.
- The own checks pass on the finished layout, and each fails on its bad
  input in tests/cases/: scan shift through every chain of the final
  netlist, the four-state reset simulation, the floorplan and scan check,
  clock insertion, skew and offsets (with the skew schedule written from
  the routed design), hold-buffer area, SLVT share, the one-cycle
  miss-file decision, the reset paths through the synchronizer clears, and
  the proof of the final netlist with every point decided.
- Static IR drop with the NIC top's feed points (RMC Slice Integration
  Notes, section 6) and the locked macro powers.
- The Murphi models of the host link and the lookup pipeline follow the
  design's rules, reach review case R2 with two entries and two ways, and
  pass in under five minutes a run (``make model``, outside CI). Each fix
  switched off is caught (``make model-faults``). Their two findings are
  bench cases, and the third is host obligation H6 (RMC Slice
  Specification, section 12).
- Flat timing across levels does not apply, since the block has one level.

The items open at release are listed below.

- The two known limitations that release 1.1 removed. A request that meets
  an uncorrectable tag error and is then turned away does not keep its
  TAG_ERROR status, and a snoop that meets one and waits for an eviction
  slot does not keep err=1.
- The views comparison failed on 16 of its 32 port figures. The timing
  models differ from the routed block by more than 5 ps on the req\_,
  host\_ and cfg\_ ports (RMC Slice Integration Notes, section 5.1), so
  ``make signoff`` ended in FAIL for that part alone.
- The sign-off rtl check passed with 1,401 of its 61,464 points on random
  cycles. ``make equiv-final`` proved all points of the finished netlist.
- The LEF and Liberty views are not kept in the repository, so sign-off's
  rebuilt check had nothing to compare.

The detail of release 1.0 is in run record 006, "Run 006: sign-off and
release 1.0" (runs/006_release.rst), with runs F4 and F5. The check lines of
F5 are in runs/006_signoff_F5.txt. Runs F1 to F3, which closed the first
full pass, are in run record 004, and the ECO stage (runs E1 to E5) in run
record 005.
