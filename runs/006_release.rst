..
   -----------------------------------------------------------------------------
   006_release.rst : sign-off in the frozen outline and release 1.0
   -----------------------------------------------------------------------------

=========================================
Run 006: sign-off and release 1.0
=========================================

Release 1.0 is the layout of commit 9629a8e, built from a clean checkout
with an empty build folder and judged by ``make signoff
SIGNOFF_FLAGS=--release`` (run F5). The sign-off run ended in SIGNOFF PASS
with the release bars and nothing open among its checks, and its record
check compared all 17 figures with runs/signoff.csv. The figures had been
written by run F4 the run before. The finished DEF and netlist of F4 and F5
are the same byte for byte as those of the rebuild of run F3, so every
figure of F3 stands.

1. The runs
===========

Both runs started from a clean clone of the repository with the locked
limits beside it, so that the lock check compared them, an empty build
folder, and 8 threads for the flow and 8 jobs for sign-off.

==== ======== =================================== =============== ==============
Run  Commit   Command                             Sign-off        Time
==== ======== =================================== =============== ==============
F4   b7edd6f  make signoff SIGNOFF_FLAGS=--record SIGNOFF PASS,   77 min
                                                  28 checks
F5   9629a8e  make signoff SIGNOFF_FLAGS=--release SIGNOFF PASS,  80 min
                                                  29 checks
==== ======== =================================== =============== ==============

Between the two commits came the ECO stage's hold floor, the bench cases
from the protocol models and host rule H6, the pending row of the views
comparison, and documents. The ECO stage found nothing to fix in either run
and copied the routed database, so the finished layout did not change. In
F5 the flow took 4 minutes to the GDS and the views another minute, the
sign-off run 45 minutes, and the own scripts after it 30. The scan shift,
the four-state reset run, the bench runs with their premise assertions, the
proof of the final netlist and every layout check passed.
``make picture-units`` on the finished DEF of F5 drew the README picture
byte for byte as committed, and doc/skew_schedule.rst came out unchanged.

The lines below are from the log of F5. The whole list of check lines is in
``006_signoff_F5.txt``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 621 s
   PASS  rtl          7 of 7 items passed, 771 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: nothing to fix at fast, the database is a copy of 5_route.odb
   eco: nothing to fix at slow, the database is a copy of fast.odb
   2777 of 2777 points compared (923 outputs, 1642 macro pins), registers 19722 and 19703
   reset_clear PASS at SS: 49 outputs, worst margin 61.0 ps, rsp_valid from rst_core_n in 443.7 of 504.7 ps
   layout-checks: PASS
   views_compare FAIL 16 figures off by more than 5.0 ps or missing, first cfg_ inputs hold at FF: -34.3 ps at cfg_awaddr[4]
   make signoff: FAIL in views-compare

2. Figures
==========

The main figures of F5 are listed below, with the check or script that gave
each.

==================================== ======================= =====================
Figure                               F5                      From
==================================== ======================= =====================
Setup, func, SS / TT / FF            +50.3 / +186.1 / +243.1 sign-off slack
Hold, func, SS / TT / FF             +31.5 / +17.2 / +9.6    sign-off slack
Setup, shift, SS                     +3,722 ps               sign-off slack
Hold, shift, SS / TT / FF            +23.6 / +11.1 / +3.8    sign-off slack
Static IR drop, VDD / VSS            1.08% / 1.52%           sign-off ir
Die                                  274.86 x 172.80 um      sign-off goals
                                     (47,495.8 um2)
Placed cells, cell area              61,218, 11,415.2 um2    sign-off size
Power at TT, workload                96.6 mW                 sign-off power
Mutants, all / control               28 of 30 / 16 of 20     sign-off mutants
Coverage, lines / branches           100% / 100%             sign-off coverage
Final netlist against the RTL        2,777 of 2,777 proved   make equiv-final
clk_core insertion, SS / FF          306.1 / 208.7 ps        make clock-insertion
clk_core skew, SS / FF               21.9 / 17.8 ps          make clock-skew
Offsets against plan, SS             -0.8 / +7.1 ps          make skew-offsets
Hold buffers                         5.16% of cell area      make hold-buffer-area
SLVT share                           3.29% of cells          make slvt-share
Miss-file decision                   +51.2 ps at SS          make miss-file-cycle
Reset pins through the clears        +61.0 ps at SS          make reset-clear
Hold between registers at FF,        +11.9 / +19.7 ps        make internal-hold
func / shift
==================================== ======================= =====================

3. What failed or was not run
=============================

- ``make views-compare`` failed, as in F4, on 16 of its 32 port figures:
  the timing models differ from the routed block by more than 5 ps on the
  req\_, host\_ and cfg\_ ports. The row in signoff/pending gives the
  figures and the causes, and the RMC Slice Integration Notes, section 5.1,
  the margins that the NIC top keeps. ``make signoff`` therefore ended in
  FAIL for that part alone.
- The sign-off rtl check passed with 1,401 of its 61,464 points on random
  cycles; ``make equiv-final`` proved all points of the finished netlist.
- The LEF and Liberty views (15 MB together) are not kept in the
  repository, so sign-off's rebuilt check had nothing to compare.
- The protocol models are not part of ``make signoff``. On commit 9629a8e
  ``make model`` passed its four runs in 291 s (the longest 135 s) with the
  R2 cover hit in both two-way runs, and ``make model-faults`` found all 12
  faults and the missed cover of the one-way run, in 187 s.
- No [[fault]] is planted for the release; the own checks' bad inputs are in
  tests/cases/ and run with each check.
