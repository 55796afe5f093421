..
   -----------------------------------------------------------------------------
   README.rst : table of layout runs of the cache slice
   -----------------------------------------------------------------------------

===========
Run table
===========

Each run of the flow that decided something is listed below, newest last.
In the placement runs T1 to T4, setup figures are at SS (0.63 V, 100 C)
with 5% OCV, 3% setup uncertainty, scan cells and clock gates in, and ideal
clocks. Hold is given at SS and FF. Overflow is the placer's
density overflow. Area is the placed design area,
standard cells, taps and the ten macros (14,348 um2) together.

==== ================================== ========= ========= ======== ============ ========= ===== ========= ========
Run  RTL and settings                   Stage     WNS (ps)  TNS (ps) Hold SS/FF   Overflow  DRC   Area um2  Cells
==== ================================== ========= ========= ======== ============ ========= ===== ========= ========
T1   16 entries, no repair at placement placement -97.8     -2,261   +23.6 / +7.7 0.099     n/a   28,157    68,500
T2   16 entries, setup repair added     placement +69.0     0        +23.5 / +7.3 n/a       n/a   28,183    68,474
T3   16 entries, scan port buffers      placement +64.3     0        +23.7 / +7.7 0.099     n/a   28,133    68,728
T4   8 entries (commit ef8510d)         placement +52.2     0        +21.8 / n/a  0.0996    n/a   24,971    53,806
==== ================================== ========= ========= ======== ============ ========= ===== ========= ========

The routed runs below are judged by the whole sign-off run or part of it,
with extracted parasitics, 5% OCV and propagated clocks. WNS and hold are the
worst of the functional and shift modes at SS, and at FF for hold. Cells are
the placed cells of the finished layout.

==== ===================================== ======== =================== ======================= =============== ========= ================= =========================
Run  Layout                                Stage    WNS SS (ps)         Hold SS/FF              DRC             Die um2   Cells             Sign-off
==== ===================================== ======== =================== ======================= =============== ========= ================= =========================
F1   commit 17e3112                        routed   +54.3               +11.8 / -1.2            0               47,477    59,903            FAIL: structure,
                                                                                                                                            crossings, slack,
                                                                                                                                            electrical,
                                                                                                                                            exceptions, record
F2   f39324d, 20 ps last hold margin       routed   pass                pass                    0               n/a       n/a               4 checks, electrical
                                                                                                                                            failed
F3   commit 0f52518, empty build folder    routed   +50.3               +23.6 / +3.8            0               47,496    61,218            PASS
E1   315872b, no extra route hold margin   routed   +56.7               +24.8 / +8.8            n/a             47,496    60,994            slack, electrical
     (variant)                                                                                                                              passed
E2   315872b, no hold margin after the     routed   +30.6               +13.9 / +5.4            n/a             47,496    61,352            slack, electrical
     tree (variant)                                                                                                                         passed
E3   E2 through the first ECO version      ECO      +30.6               +26.4 / +9.3            n/a             47,496    61,452            slack, electrical
                                                                                                                                            passed
E4   commit 17e3112 (F1) rebuilt, ECO      routed   +54.3               +11.8 / -1.2            n/a             47,477    59,903            FAIL: slack,
     stage added, nothing repaired                                                                                                          electrical
E5   E4 through the ECO stage              ECO      +54.3               +29.2 / +8.3            n/a             47,477    60,264            slack passed,
                                                                                                                                            electrical failed
F4   commit b7edd6f, empty build folder,   routed   +50.3               +23.6 / +3.8            0               47,496    61,218            PASS
     --record, ECO stage: nothing to fix
F5   commit 9629a8e, empty build folder,   routed   +50.3               +23.6 / +3.8            0               47,496    61,218            PASS at release
     release 1.0, ECO: nothing to fix
F6   release 1.1 ECO, nets matched by      ECO      +29.9               +30.1 / +9.8            0               47,496    61,243            FAIL: equiv,
     simulated values alone (667c6e4)                                                                                                       gatesim, record
F7   36a5187, every match proved, old      ECO      n/a                 n/a                     n/a             47,496    n/a               equiv failed,
     netlist the synthesized one                                                                                                            stopped
F8   commit fde5f29, release 1.1 ECO,      ECO      +44.0               +23.6 / +3.8            n/a             47,496    61,238            figure checks
     --record on the figure checks                                                                                                          passed
F9   commit a7b7720, empty build folder,   ECO      +44.0               +23.6 / +3.8            0               47,496    61,238            PASS at release,
     both releases, --release                                                                                                               both levels
F10  commit a7b7720 rebuilt in two clean   ECO      n/a                 n/a                     n/a             47,496    61,238            not run; finished
     checkouts, make final, then make                                                                                                       DEFs equal
     eco1-final
F11  commit 245e701, release 1.2 layout,   routed   +41.8               +41.2 /                 0               47,496    62,126            FAIL: equiv, lvs;
     --record                                                           +10.3                                                               26 passed
F12  commit 109cc91, release 1.2 layout,   ECO      +12.7               +43.1 /                 0               47,496    62,586            OPEN: equiv (tool
     --record                                                           +14.5                                                               row); 27 passed
F13  commit 12c001b, empty build folder,   ECO      +12.7               +43.1 /                 0               47,496    62,586            FAIL at release:
     release 1.2, --release                                             +14.5                                                               equiv (tool row);
                                                                                                                                            28 passed
E6   release 1.3 trial: hold repairs of    ECO      +46.6               +42.2 / +9.4            n/a             47,496    n/a               slack, electrical
     the flow guarded by SS setup                                                                                                           passed
     (variant)
E7   E6 at 4 threads (variant)             ECO      as E6               as E6                   n/a             47,496    n/a               not run; final DEF
                                                                                                                                            equal to E6's
E8   setup repaired first, every hold      ECO      +30.9               +44.0 /                 n/a             47,496    n/a               not run (ECO
     repair guarded (variant)                                           +12.2                                                               stage's timing)
E9   E8 with setup aimed at +50 ps after   ECO      +91.1               +45.4 /                 n/a             47,496    n/a               slack, electrical
     the tree (variant)                                                 +10.2                                                               passed
E10  commit 12c001b (release 1.2) at 4     ECO      as F12              as F12                  n/a             47,496    62,586            not run; final DEF
     threads, empty build folder                                                                                                            equal to F12's
E11  commit 74f6d00 at 4 threads, empty    ECO      as F14              as F14                  n/a             47,496    63,159            not run; final DEF
     build folder                                                                                                                           equal to F14's
F14  commit 3d57c4c, release 1.3 layout,   ECO      +78.7               +42.6 /                 0               47,496    63,159            OPEN: equiv (tool
     --record                                                           +15.6                                                               row); 27 passed
F15  commit 74f6d00, empty build folder,   ECO      +78.7               +42.6 /                 0               47,496    63,159            FAIL at release:
     release 1.3, --release                                             +15.6                                                               equiv (tool row);
                                                                                                                                            28 passed
E12  release 1.4 spare change on 1.3's     metal    +79.5               -63.5 /                 n/a             47,496    63,159            equiv, frozen, rtl
     final database, no hold chain                                      -27.2                                                               passed (--only)
E13  E12 with spare buffer chains at       metal    +12.3               +42.6 / n/a             n/a             47,496    63,159            not run (ECO timing)
     IRQ_STATUS[2] D and the cfg_irq port
     buffer
E14  cfg_irq chain at eco2_gate_14/B,      metal    +78.7               +42.6 /                 0               47,496    63,159            20 of 22 passed
     xp-driven nets read through spare                                  +15.6                                                               (--only); own
     INVx2 copies                                                                                                                           reset-clear failed
E15  E14 with end drivers first into the   metal    +79.5               +42.6 /                 n/a             47,496    63,159            not run (ECO
     cfg group (commit 12106a0)                                         +15.6                                                               timing); layout
                                                                                                                                            checks pass
F16  commit 12106a0, E15's layout,         metal    +78.7               +42.6 /                 0               47,496    63,159            PASS: 29 passed
     rmc_slice_eco2, --record                                           +15.6
F17  commit ae298e8, empty build folder,   metal    +78.7               +42.6 /                 0               47,496    63,159            eco2 level PASS at
     both levels, --release, 125 min                                    +15.6                                                               release, 30 passed;
                                                                                                                                            rmc_slice FAIL on
                                                                                                                                            equiv's tool row
E17  release 1.5's first layout: spares    ECO      +62.2               +42.0 /                 n/a             47,496    72,153            equiv, structure,
     and revision ties in the RTL, cfg                                  +8.3                                                                size passed
     reset window under the north pins                                                                                                      (--only)
E18  E17 with the cfg unit held at the     ECO      +84.4               +34.8 /                 n/a             47,496    65,110            grade trial: slack
     gap's mouth                                                        +5.1                                                                passed (--only)
E19  E18, power recovery on the global     ECO      +84.2               +37.5 /                 n/a             47,496    65,302            not run (ECO
     routes, ECO hold floor 5 / margin 8                                +11.2                                                               timing)
E20  E19 with -few_cells in the setup      ECO      +45.7               +38.7 /                 n/a             47,496    n/a               not run; rejected
     repairs of the tree and the global                                 +8.5
     routes, hold buffers off the trunks
E21  E19, hold buffers off the trunks of   ECO      +80.5               +37.7 /                 n/a             47,496    65,711            not run (ECO
     paths under 120 ps                                                 +8.0                                                                timing)
E22  E21 with the SLVT giveback after      ECO      +80.5               +37.6 /                 n/a             47,496    65,711            grade trial: slack,
     the ECO stage                                                      +8.0                                                                electrical, clocks
                                                                                                                                            passed (--only)
E23  E22 with the ECO hold repair guarded  ECO      +80.5               +37.7 /                 n/a             47,496    65,713            not run; not taken
     at 100 ps of setup                                                 +8.0
F18  commit 7fb95fa (layout of 94e454d),   ECO      +78.4               +37.4 /                 0               47,496    65,711            PASS: 28 passed;
     release 1.5, --record, 47 min                                      +8.0                                                                views-compare (own)
                                                                                                                                            failed as pending
F19  commit 6dc25d8, empty build folder,   ECO      +78.4               +37.4 /                 0               47,496    65,711            PASS at release: 29
     release 1.5, --release, 72 min                                     +8.0                                                                passed, record 17 of
                                                                                                                                            17; final DEF equal
                                                                                                                                            to F18's
E24  commit 9cb9163, the flow at the       ECO      +59.3 (grade)       n/a                     n/a             47,496    n/a               not run; path classes
     1,000 MHz grade, tag macros -60 ps                                                                                                     at the grade
E25  commit 26987d2, E24 with the tag      ECO      +81.1 (grade)       +41.5 / +11.5           n/a             47,496    n/a               not run; final DEF equal
     macros -80 ps, release 2.0's layout                                                                                                    to the main build's
F20  commit 3235b7d (layout of E25),       ECO      +83.6 /             +41.5 / +11.6           0               47,496    62,288            FAIL at both levels,
     release 2.0, --record, both                    +81.1 (grade)                                                                           27 passed each, on
     levels, 114 min                                                                                                                        crossings alone
                                                                                                                                            (scan_out[14]); 15
                                                                                                                                            figures recorded each
F21  commit b70335b, empty build           ECO      +83.6 /             +41.5 / +11.6           0               47,496    62,288            FAIL at release at both
     folder, release 2.0 candidate,                 +81.1 (grade)                                                                           levels, 28 passed each,
     --release, 99 min                                                                                                                      on record alone
                                                                                                                                            (excepted endpoints
                                                                                                                                            3,204 against 3,206);
                                                                                                                                            final DEF equal to
                                                                                                                                            F20's
E26  commit a505021, first RTL repair of   ECO      +7.6 (grade)        n/a                     n/a             47,496    n/a               not run; not taken
     release 2.1
E27  commit 4ce021c, release 2.1's RTL     ECO      +76.9 /             +44.6 / +18.0           0               47,496    68,266            see F22
                                                    +21.3 (grade)
F22  E27's layout, --record, both          ECO      +76.9 /             +44.6 / +18.0           0               47,496    68,266            PASS at both levels, 28
     levels                                         +21.3 (grade)                                                                           passed each; own check
                                                                                                                                            of hold-buffer area
                                                                                                                                            failed (8.63%)
E28  commit 2db41a2, E27 with the hold     ECO      +82.1 /             +44.6 / +11.4           0               47,496    64,898            see F23
     giveback before the ECO stage                  +21.2 (grade)
F23  E28's layout, release 2.1, --record,  ECO      +82.1 /             +44.6 / +11.4           0               47,496    64,898            PASS at both levels, 28
     both levels, 66 min                            +21.2 (grade)                                                                           passed each; every own
                                                                                                                                            check passed but the
                                                                                                                                            views comparison
F24  commit 52fcf9d, empty build           ECO      +82.1 /             +44.6 / +11.4           0               47,496    64,898            PASS at release at both
     folder, release 2.1, --release, 95             +21.2 (grade)                                                                           levels, 29 passed each,
     min                                                                                                                                    record 17 of 17; final
                                                                                                                                            DEF equal to F23's
==== ===================================== ======== =================== ======================= =============== ========= ================= =========================

Runs E24 and E25 are the layouts of release 2.0, made by the flow at the
1,000 MHz grade. Their WNS is the worst func setup at SS at the grade from
the path-class report, and E25's hold at FF is the ECO stage's timing.
In the rows of F20 and F21 the first line of a figure is that of the level
rmc_slice at 937.5 MHz, and the second that of rmc_slice_g1000 at the grade.
Runs E17 to E23 are the layouts of release 1.5, judged by the ECO stage's
timing on sign-off's extraction. Runs E12 to E15 are the metal-only change
of release 1.4 on release 1.3's finished database. The figures of E12, E13 and E15 are the ECO stage's
timing on sign-off's extraction, and those of E14 are sign-off's.

Runs T1 to T3 were made on the RTL as it stood just before its first commit
(the lookup, miss-file and top-level files of commit 41cd874 differ from it
only in port names and reset handling). Run T4 is the flow of commit
ef8510d from an empty build folder. The records of the runs are:

- ``001_miss_file_depth.rst``: the first synthesis and the choice of eight
  miss-file entries.
- ``002_placement_repair.rst``: setup at placement, and the repair that
  closed it.
- ``003_mutants.rst``: the surviving mutants and the bench cases that
  answer them.
- ``004_first_full_pass.rst``: clock trees, routing, GDS and the whole
  sign-off in both modes (runs F1 to F3), the changes that closed it, and
  the RTL freeze with the outline. ``004_signoff_F3.txt`` holds the check
  lines of F3.
- ``005_eco_stage.rst``: the ECO stage on the routed database (runs E1 to
  E5), its timing against sign-off's, and its effect on the layout of F3.
- ``006_release.rst``: sign-off in the frozen outline with ``--record``
  (run F4) and at release (run F5), the release 1.0 of commit 9629a8e.
  ``006_signoff_F5.txt`` holds the check lines of F5.
- ``007_release_1_1.rst``: the functional ECO of release 1.1 on release
  1.0's routed database (runs F6 to F9), its netlist difference, frozen
  figures and bench cases, and release 1.1. ``007_signoff_F9.txt`` holds
  the check lines of F9.
- ``008_release_1_2.rst``: the corrected RTL and new layout of release 1.2,
  the E3 and N5 cases on release 1.1's RTL (``008_bench_release_1_1.txt``),
  the rebuild of release 1.1 (run F10), the first sign-off of the new layout
  (run F11), the recorded figures of the released layout (run F12) and the
  release run (run F13). ``008_signoff_F11.txt`` and ``008_signoff_F13.txt``
  hold the check lines of F11 and F13.
- ``009_release_1_3.rst``: release 1.3, a new layout of release 1.2's RTL
  with the hold repairs guarded by setup at SS, the ECO stage on sign-off's
  extraction and a fanout limit; the equivalence trials on release 1.2's
  layout, the experimental runs E6 to E11, the recorded figures (run F14)
  and the release run (run F15). ``009_signoff_F15.txt`` holds the check
  lines of F15.
- ``010_release_1_4.rst``: release 1.4, the metal-only change of release 1.3
  on its spare cells under the level name rmc_slice_eco2, with the netlist
  difference, the spare cell of each function, the runs E12 to E15, the new
  paths, the masks, the recorded sign-off (run F16) and the release run (run
  F17). ``010_bench_release_1_3.txt`` holds the lines of release 1.4's bench
  cases on release 1.3's RTL.
- ``011_release_1_5.rst``: release 1.5, the new layout that carries release
  1.4's function in the RTL, with the spare groups and the revision byte in
  the RTL, the cfg reset window, the runs E17 to E23, the layout timed at
  the 1,000 MHz grade, the recorded sign-off (run F18) and the release run
  (run F19). ``011_bench_periods.txt`` holds sign-off's bench check at
  clk_core periods of 0.998, 1.000, 1.002 and 1.06667 ns against clk_host's
  1.000 ns, and ``011_signoff_F19.txt`` the check lines of F19.
- ``012_release_2_0.rst``: release 2.0, the new layout of release 1.5's RTL
  closed at the 1,000 MHz grade, with the flow at the grade's period, the
  skew schedule at the grade (runs E24 and E25), the path classes and reset
  clears at both clocks, the bench at 0.998 and 1.002 ns, the IR drop and
  the reset-net coupling at each clock, the recorded sign-off of both levels
  (run F20) and the release run (run F21). ``012_drift_trace.txt`` holds the
  drift trace of the grade's bench, and ``012_signoff_F21.txt`` the check
  lines of F21.
- ``013_release_2_1.rst``: release 2.1, the repairs of the reset and snoop
  faults of release 2.0 with their bench cases, the new layout (runs E26 to
  E28) with the hold buffers taken out before the ECO stage, the recorded
  sign-off of both levels (runs F22 and F23) and the release run (run F24).
  ``013_bench_release_2_0.txt`` holds the lines of the new cases on release
  2.0's RTL, and ``013_signoff_F24.txt`` the check lines of F24.
