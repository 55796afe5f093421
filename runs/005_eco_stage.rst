..
   -----------------------------------------------------------------------------
   005_eco_stage.rst : the ECO stage on the routed database
   -----------------------------------------------------------------------------

=====================================
Run 005: ECO stage on the routes
=====================================

The layout flow gained an ECO stage between routing and the finish. It times
the routed database in both modes at SS and FF from extracted parasitics,
repairs setup, hold, slew, capacitance and fanout in place where that timing
fails, and writes ``5_4_eco.odb``, which the finish, the views and sign-off
read. Where nothing fails the stage copies the routed database unchanged.
The stage was run on the layout of commit 17e3112 (run F1), whose shift-mode
hold misses at FF it cured, on two variants of the present flow with less
hold margin, and on the layout of run F3.

1. How the stage works
======================

The timing runs in one session for each corner (``flow/eco_timing.tcl``),
with both modes loaded and the test pins at their functional values, as
sign-off times them. The slow session extracts the routes and writes a SPEF
that the fast session reads, since the kit has one set of extraction rules.

The repair (``flow/eco.tcl``) runs once at FF and then once at SS, each in a
session of its own corner that is loaded as the timing sessions are, and
each acts only on misses at its corner. The SS session times the FF
session's result again when that repaired anything. Fillers are removed, the input port
buffers kept, ``repair_design`` and ``repair_timing -setup`` and ``-hold``
run without cell moves and with the flow's barred cells, every unchanged
cell is locked around ``detailed_placement``, the wires of every net whose
pins changed or whose cells are new, resized or moved are destroyed, and the
global routes are updated incrementally ahead of ``detailed_route``. Fill
cells and the supply connections follow, the design is extracted and timed
again, and the corner sessions time the repaired database once more.

A first version repaired in the flow's multi-mode session, with both corners
loaded. There each port budget takes one reference pin for both corners, a
compromise between their mean clock arrivals, and on the F1 layout that
session read the shift-mode hold at FF as +11.2 ps, where the corner session
read -2.18 ps and sign-off -1.19 ps. It padded 72 ends that passed, left the
miss, and the reroute broke 8 slew limits at SS. The repair was then moved
into the corner sessions.

The stage's timing is close to sign-off's but not equal, and the table
below gives both on the two layouts. It read less slack than sign-off in
every figure but one, by 1.0 to 14.8 ps, and the func-mode hold of F1 at FF
9.7 ps more, at a different end. The stage repairs setup below 0 ps and hold
below -2 ps of its own timing, and aims 2 ps above zero (``RMC_ECO_SETUP_FLOOR``,
``RMC_ECO_HOLD_FLOOR``, ``RMC_ECO_SETUP_MARGIN`` and ``RMC_ECO_HOLD_MARGIN``
change these for a variant build).

======================================= ============= ============= ============= =============
Worst slack (ps)                        F1, ECO       F1, sign-off  F3, ECO       F3, sign-off
======================================= ============= ============= ============= =============
Setup, func, SS                         +39.52        +54.3         +43.68        +50.3
Hold, func, SS                          +8.12         +17.0         +25.17        +31.5
Hold, func, FF                          +11.37        +1.7          +4.51         +9.6
Hold, shift, SS                         +9.33         +11.8         +17.36        +23.6
Hold, shift, FF                         -2.18         -1.2          -1.72         +3.8
======================================= ============= ============= ============= =============

The shift-mode hold at FF is a request data input into the request queue in
every case. With sign-off's own SPEF of F3 the stage's timing read -1.86 ps
there, so the difference lies in the timer, not in the extraction.

2. The layout of F1
===================

Commit 17e3112 was checked out in a folder of its own, with the ECO scripts,
the new flow include and ``flow/keep_port_buffers.tcl`` added, and built
from an empty build folder on 4 threads. With the floors set far down the
stage copied the routed database, and sign-off (``--only
slack,electrical``, the configuration of the present checkout with the
constraints of 17e3112) failed with the figures of run F1, on the same 59,903
cells:

.. code-block:: text

   fail hold/shift/FF: -0.001188 ns (at least 0), req_data[16] to u_req_in.g_entry[0].stored[16]$_DFF_P_/D; 2 of 40767 endpoints miss, by 0.001487 ns in all

With the default floors the stage repaired at FF and found nothing to do at
SS:

.. code-block:: text

   eco: to fix: hold shift fast -2.18 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -2.176 |  -2.176 | u_req_in.g_entry\[0\].stored\[16\]$_DFF_P_/D
       final |      84 |     361 |            0 |    +0.1% |   8.898 |   0.000 | u_host_link.u_inbound_fifo.g_gated.g_word\[1\].word_q\[43\]$_DFF_P_/D
   eco: fast: 423 cells new or resized, 791 nets to route again
   eco: nothing to fix at slow, the database is a copy of fast.odb

The legalizer moved no cell (33.3 um2 movable, no displacement). The router
went from 25 violations in its first pass to 0, with no antenna violation.
The repair took 21 s and the whole stage about 4 minutes on 4 threads.

Sign-off (``--only slack,electrical``) on the finished layouts before and
after the stage gave the figures below. Slack passed after it (39 of 39
items). Electrical failed on both, on the port buffer of ``rsp_ready`` that
the flow of 17e3112 had taken out after the clock tree, which the ECO keeps
but does not put back.

======================================= ================ ================
F1 layout, sign-off (ps)                Before ECO       After ECO
======================================= ================ ================
Setup func, SS / FF                     +54.3 / +251.1   +54.3 / +251.1
Hold func, SS / TT / FF                 +17.0 / +10.0 /  +29.2 / +17.4 /
                                        +1.7             +11.2
Hold shift, SS / TT / FF                +11.8 / +4.9 /   +29.2 / +17.4 /
                                        -1.2             +8.3
Endpoints that miss                     2                0
Standard-cell area (um2)                11,400.5         11,429.2
Placed cells                            59,903           60,264
======================================= ================ ================

3. Variants of the present flow
===============================

Two variants started from the clock-tree database of the reference build of
commit 315872b. In the first, the last hold repair on the global routes took
no extra margin (``RMC_ROUTE_HOLD_EXTRA=0``). In the second, no hold repair
after the clock tree took any margin (``HOLD_SLACK_MARGIN=0`` as well).
Sign-off (``--only slack,electrical``) passed both on their routed layouts,
so neither left a sign-off miss.

================================= ============= ============= =============
Worst slack (ps)                  Released F3   No extra      No margin
================================= ============= ============= =============
Sign-off setup / hold             +50.3 / +3.8  +56.7 / +8.8  +30.6 / +5.4
ECO timing, shift hold at FF      -1.72         +1.08         -2.46
================================= ============= ============= =============

The no-margin variant went through the first version of the stage, with its
hold floor at zero: 100 hold buffers and 22 resized cells, 233 nets routed
again, standard-cell area from 11,481.9 to 11,487.3 um2, and sign-off hold
at FF in the shift mode from +5.4 to +9.3 ps, with setup unchanged at
+30.6 ps. That version used the platform's barred HB1xp67 and HB2xp67 cells
as hold buffers, since it set no dont_use, so the figures show the
mechanics only. The present stage sets the flow's barred cells.

4. The layout of F3
===================

The reference build of commit 315872b, whose layout is that of F3, was
copied into a build folder of its own with its stamps pointed at the new
folder and at a clean checkout, and ``make final`` ran the stage and the
finish on 4 threads.

With a hold floor of -5 ps (the first version of the stage) nothing was
fixed: ``5_4_eco.odb`` was the routed database byte for byte, the final DEF
and netlist were byte for byte those of the reference build, the GDS
differed only in the dates that the merge writes, and a second ``make
final`` ran nothing.

With the present floor of 0 ps the stage reads the shift-mode hold at FF as
-1.72 ps, where sign-off reads +3.8 ps, and repairs it:

.. code-block:: text

   eco: to fix: hold shift fast -1.72 ps
   eco: fast: 115 cells new or resized, 221 nets to route again
   eco: standard-cell area 11499.9 um2, 11491.9 before
   eco timing: func slow setup 7.38 ps, hold 42.82 ps
   eco timing: shift fast setup 3834.31 ps, hold 16.26 ps

The repair at FF sees no SS timing, and it took the func-mode setup at SS
from +43.68 to +7.38 ps in the stage's timing. The SS session then found
nothing to fix when it timed that result. This layout was not judged by
sign-off. Trading 36 ps of setup for hold that sign-off already finds met
is no repair, so the released stage takes a hold floor of -2 ps. It acts on
the F1 miss (-2.18 ps in the stage's timing) and leaves F3 (-1.72 ps), and
the F1 repair above is the same at either floor, since the floor only
decides whether the stage acts. Run again at -2 ps from the F1 layout, the
stage wrote a final DEF and netlist byte for byte equal to those of the run
at 0 ps. The weakness is plain: with the smallest
gap seen (1.0 ps), a sign-off miss of up to 1 ps whose stage reading lies
between -2 and 0 ps is left for sign-off to report.

5. What was not shown
=====================

- The stage times SS and FF only, and sign-off also judges TT. Hold at TT
  was between the SS and FF figures in every run here.
- The stage's timing read the func-mode hold of F1 at FF 9.7 ps better
  than sign-off, so a sign-off miss of that size there would be left in
  place. The cause was not found.
- Hold repair pads many ends that pass (361 buffers for 12 failing ends on
  F1), because it also pads ends that it finds too narrow for coupling.
- The retry that destroys the wires of nets without pin access after
  DRT-1231 is not written; the router never stopped so in these runs.
- The present stage (per-corner repair, barred cells set) ran on F1 and F3
  only, not on the variants.
- The FF repair sees no SS timing. The SS session times the FF session's
  result again and repairs what fails there, but the setup slack that the
  FF repair takes is lost (36 ps on F3). This path of the SS session ran
  on F3 only, where it found nothing to fix.
