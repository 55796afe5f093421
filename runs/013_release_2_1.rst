..
   -----------------------------------------------------------------------------
   013_release_2_1.rst : release 2.1, reset and snoop repairs
   -----------------------------------------------------------------------------

=============================================
Run 013: release 2.1, reset and snoop repairs
=============================================

Release 2.1 repairs five faults of release 2.0's RTL in the host link, the
eviction buffer and the cfg registers, and is a new layout of the repaired
RTL in release 2.0's outline, pins and flow. Three faults lost or misreported
data with a host that keeps H1 to H6, one stalled the host link, and one was
a reset crossing between clock domains without a synchronizer. The locked
limits, the four-state reset bench and the scan-shift bench are unchanged,
and the lock check passes. The layout run is E27, and E28, and the recorded sign-off runs of both levels are F22 (on E27) and
F23 (on E28, the release layout). F24 is the release run.

1. Faults and repairs
=====================

1.1 Dirty lines lost by a host reset
------------------------------------

The core learns of a host reset only through the reset handshake of the
crossing FIFOs, several clk_core cycles after rst_host_n falls. In those
cycles the miss file still admitted a miss with a dirty victim, and a snoop
could read a dirty line into an eviction slot. When host_down then rose,
the eviction buffer dropped every slot (SLOT_WAIT to SLOT_DROP, SLOT_FULL to
SLOT_RETURN), and with it the line's only copy. A line that a DOWNGRADE had
left in S beside its held SNOOP write-back kept data that host memory then
never received.

The eviction buffer now keeps its slots through a host reset, and the
SLOT_DROP state is gone. The host side sends each kept slot once the link
is up, from beat 0 when the reset cut it short. A slot's done flag survives
the host reset, so that a line whose last beat the host took is not sent
twice. A write-back beat counts as taken only while host_wb_valid presents
it. Before that change a reset falling between the two beats could set the
done flag of a line that the host never fully took (case
host_reset_between_writeback_beats, found while the model was brought
along).

1.2 A snoop answered ahead of a held EVICT after a core reset
-------------------------------------------------------------

A core reset clears the eviction buffer on the core side, while the
host-side write-back registers still hold and later send a line that they
had loaded, also one loaded in the cycles after the pin fell. A snoop of
that line taken after the link came up was answered from the freshly walked
tag row with hit=0, dirty=0, err=0, and a host that acted on the answer let
the EVICT overwrite a newer write. After any outage the host side now takes
no snoop until every write-back that it held through the outage has been
taken: the one in its registers when it saw the link go down (wb_held), and
each slot that was full while the link was down (slot_held). The second
term covers the slots kept by a host reset, among them slots filled for a
snoop whose answer the reset dropped.

1.3 Eleven snoops, and a fill behind them
-----------------------------------------

The host side counted up to 31 snoops, but the core took a snoop only while
its answer register was free, and answers backed up through the answer
register, the four-word answer FIFO and the pin register. With no answer
taken, 7 answers and 4 snoops in the shared FIFO stopped the link at 11
snoops, and a fill behind them waited for the host to take answers, which
no host obligation asks. The answer FIFO is now 32 words deep, so every
snoop taken reaches its answer without the host taking one. Once the room
was there, a bench case found a 32nd snoop taken while one answer waited on
the pins, since the count dropped an answer when it was loaded into the pin
register. The limit now counts that answer until it is taken.

1.4 Reset paths between clk_core and clk_cfg
--------------------------------------------

rmc_cfg_regs gated count_clear and inject_armed with the synchronized cfg
reset, which the pin clears asynchronously, and both fed clk_core registers
of rmc_lookup. A cfg reset meeting a one-cycle counter clear could leave a
counter neither kept nor cleared, and an armed injection could land with
part of its mask. The two signals now come straight from their clk_cfg
registers, and the core masks them with a two-flop clk_core copy of the
synchronized cfg reset (u_cfg_reset_sync). The same cause occurred the other
way: host_down, which the clear of the core reset synchronizer raises
without a clock edge, fed IRQ_STATUS bit 2 and STATUS bit 9 of the cfg
domain directly. It now passes a two-flop synchronizer on clk_cfg
(u_cfg_regs.u_down_sync), and the bench's cfg_reset_divider case reads
STATUS 10 ns after a host reset pin falls, in place of 4 ns.

This fault has no case at the ports. The counter and the injection mask of
2.0 went wrong only when count_clear or inject_armed changed inside the
setup and hold window of a clk_core edge, which a zero-delay simulation
cannot produce, and in the four-state simulation the gated signals are never
unknown. The repair is shown by structure. The crossing check of F23 lists
rst_cfg_n reaching only the stages of u_reset_cfg and u_clock_root.u_hold_sync
(lines below, from crossings/crossings.tsv), and the new synchronizers sit on
paths between clk_core and its divided clock, which the check takes as one
domain. The crossing
configuration lists them in a comment beside the reset entries, and static
timing times them.

.. code-block:: text

   func  rst_cfg_n  asynchronous  u_clock_root.u_hold_sync.stage1  clk_core  reset/rst_cfg_n
   func  rst_cfg_n  asynchronous  u_clock_root.u_hold_sync.stage2  clk_core  reset/rst_cfg_n
   func  rst_cfg_n  asynchronous  u_reset_cfg.stage1               clk_core  reset/rst_cfg_n
   func  rst_cfg_n  asynchronous  u_reset_cfg.stage2               clk_core  reset/rst_cfg_n

2. Bench cases before and after the repair
==========================================

Each new case went in before the repair, on release 2.0's RTL, and the
reference model was brought along after it. The model no longer allows a
host reset to drop a dirty line, and the bench's host takes a SNOOP
write-back after link-up whose snoop a host reset dropped. The two cases of
release 2.0 that checked that a host reset drops the eviction slots now
check that the slots are written back (slot_written_back_after_host_reset
and second_slot_written_back_after_host_reset).

================================== ======== ==========================================
Case                               Run      Input
================================== ======== ==========================================
host_reset_dirty_row               directed four lines of one row M, a GET of a fifth
                                            accepted at the first clk_core edge after
                                            rst_host_n falls, 40 phases from 5 to 955
                                            ps after a clk_host edge
host_reset_snooped_line            directed INVALIDATE of an M line taken 0.2 to 2.4
                                            ns before the fall, 12 steps
host_reset_shared_copy             directed DOWNGRADE with its SNOOP write-back held,
                                            a host reset, then GET, INVALIDATE, GET,
                                            6 rounds
host_reset_between_writeback_beats directed rst_host_n falling between the two beats
                                            of a write-back, 10 rounds
core_reset_snoop_behind_evict      resets1, an INVALIDATE of a victim whose EVICT is
                                   resets2  held on host_wb across a core reset, 24
                                            rounds
snoops_without_answers             directed 40 snoops offered with no answer taken
fill_behind_unanswered_snoops      directed a held fill behind 12, 16, 20 and 24
                                            snoops with no answer taken
================================== ======== ==========================================

On release 2.0's RTL (commit 3e57c0e) with the bench of commit a2bd616,
every new case fails at 937.5 MHz and at the 1,000 MHz grade. The failing
lines are kept in 013_bench_release_2_0.txt. A few of them are given
below.

.. code-block:: text

   run directed, clk_core period 1.06667 ns
     host_reset_dirty_row: 40 of 40 gets accepted at the first clk_core edge after the fall, 40 answered HOST_ERROR
     CASE host_reset_dirty_row FAIL
     CASE host_reset_snooped_line FAIL
     CASE host_reset_shared_copy FAIL
     CASE host_reset_between_writeback_beats FAIL
     CASE snoops_without_answers FAIL
     CASE fill_behind_unanswered_snoops FAIL
     BENCH FAIL
   run resets1, clk_core period 1.0 ns
     core_reset_snoop_behind_evict: 15 of 24 EVICTs held across the reset, 5 presented only after the pin fell, 15 answered ahead of the EVICT, 15 host writes overwritten
     CASE core_reset_snoop_behind_evict FAIL
   case alone, 937.5 MHz
     BENCH ERROR at 286.755 ns (core cycle 269): get of a dirty line whose INVALIDATE was taken 0.2 ns before a host reset
     BENCH ERROR at 328.329 ns (core cycle 308): get after the INVALIDATE of the copy in S
     BENCH ERROR at 30543.387 ns (core cycle 28652): 11 of 40 snoops taken while no answer was taken, expected 31
     BENCH ERROR at 32201.377 ns (core cycle 30208): fill of line 00c5b45110 not taken within 1000 clk_host cycles behind 12 snoops with no answer taken

With the repair every bench run passes at 1.06667, 1.0, 0.998 and 1.002 ns,
and in F22 and F23 sign-off's bench check passes at both levels. The
project fixes the miss-file depth at 8 entries. The cases were also run on a
copy with 24 entries outside the repository, where they failed on release
2.0 and passed after the repair at both clocks. On that copy the case
miss_behind_writeback fails on release 2.0 and on 2.1 alike, because its
row does not start empty.

3. Layout
=========

The flow is release 2.0's, at the grade's clock period. Run E26 laid out the
first commit of the repair (a505021), before the snoop limit, the
synchronized host_down and the write-back beat count were added, and kept
+7.6 ps of setup at SS at the grade after the ECO stage, from a chain of
hold buffers on the path from the injection mask into u_lookup. It was not
taken further. Run E27 laid out the repaired RTL (commit 4ce021c) and run
F22 recorded it. Both levels passed sign-off there, but the own check of
hold-buffer area failed, with 12,605 hold buffers in 8.63% of the
standard-cell area against the limit of 8% (release 2.0: 6,265 buffers,
4.65%).

E27's synthesis came out with the logic of the units shared differently
(the request input traced 6,367 cells against release 2.0's 2,417), and its
tree clocked the host side 57 ps later after the tree stage (clk_host
latency 266.7 to 270.8 ps against 208.4 to 214.2 ps). The hold repair after
the tree then found 4,995 endpoints below margin, where release 2.0's found
2,790, and inserted 6,586 buffers (3,745). The largest share went on the
host_fill_data inputs into the inbound FIFO's words, whose gated clocks
arrive later than the clk_host mean that the input budgets count from. On
the routed and extracted design the chains mostly ended with 40 ps or more
of hold at FF, because those repairs work on estimated wires and on a tree
that later stages still balance.

The ECO stage now begins with flow/hold_giveback.tcl (commit 0a1c343). A
hold buffer is taken out where every path through it keeps 16 ps of hold
without its delay, at SS and FF, in sign-off's func and shift modes and in
the flow's func mode with the test pins free, whose clk_scan paths are
those of a capture cycle. One buffer of a chain goes in a round, over three
rounds, and the joined nets are routed again. The ECO repairs that follow
are unchanged. On E27's routed database (run E28, commit 2db41a2) the
giveback took 5,600 of 11,547 hold buffers out, and the ECO stage then
repaired hold below 5 ps, adding buffers back where the routes of the
joined nets had taken the estimate's margin.

E27 and E28 are compared below, with the figures of sign-off (runs F22 and
F23) and of the own checks. Release 2.0's are those of run F20.

===================================== ================ ================ ================
Figure                                Release 2.0      E27 (F22)        E28 (F23)
===================================== ================ ================ ================
setup at SS, 937.5 MHz                +83.6 ps         +76.9 ps         +82.1 ps
setup at SS, grade                    +81.1 ps         +21.3 ps         +21.2 ps
hold at FF, both modes                +11.6 ps         +18.0 ps         +11.4 ps
hold buffers                          6,265, 4.65%     12,605, 8.63%    9,204, 6.50%
placed cells                          62,288           68,266           64,898
standard-cell area                    11,511.7 um2     12,067.5 um2     11,798.8 um2
SLVT share of cells                   13.31%           10.75%           11.82%
miss-file decision at SS, grade       +87.9 ps         +59.7 ps         +61.5 ps
power at TT, 937.5 MHz / grade        97.5 / 103.7 mW  98.9 / 105.2 mW  98.5 / 104.8 mW
===================================== ================ ================ ================

The worst path at the grade is rsp_ready into the clock gate of response
buffer entry 4, at +21.2 ps, where release 2.0 kept +81.1 ps on the same
class. At 937.5 MHz the worst path is host_req_ready into the host-side
request register, at +82.1 ps. The clk_core tree keeps 327.9 ps of
insertion at SS and 217.8 ps at FF, 19.9 and 24.4 ps of skew outside the
scheduled groups, and the scheduled offsets are within +0.2 ps (tag
macros) and +6.5 ps (miss-file entries) of plan. The final DEF of E28 has
19,782 registers, 19,774 of them on the 16 scan chains.

4. Sign-off
===========

The recorded runs are ``make -j2 signoff SIGNOFF_FLAGS=--record`` in the
build of the layout. F22 (commit 4ce021c's layout, with the documents of
a2bd616) passed sign-off at both levels, 28 checks each, and its own checks
failed on the hold-buffer area (8.63%), on the clock-skew check's own
test, which passed its bad input because the slowed leaf clocked scheduled
miss-file entries, and on the views comparison of the pending list. Commit
9975233 makes the test slow the largest leaf outside the schedule. F23 (commit 2db41a2, layout E28) gave the figures
below, and commit 52fcf9d holds its record.

=========================================== ===================================== =====================================
Figure                                      rmc_slice (937.5 MHz)                 rmc_slice_g1000 (grade)
=========================================== ===================================== =====================================
sign-off verdict                            SIGNOFF PASS                          SIGNOFF PASS
checks passed                               28                                    28
setup at SS, func / shift                   +82.1 / +3,566.2 ps                   +21.2 / +3,566.2 ps
hold at SS / FF                             +44.6 / +11.4 ps                      +44.6 / +11.4 ps
equivalence                                 6 of 6 items, 19,782 registers        6 of 6 items, 19,782 registers
static IR drop, VDD / VSS                   1.09% / 1.52%                         1.13% / 1.62%
power (TT)                                  98.5 mW                               104.8 mW
mutants caught, all / control               29 of 30 / 16 of 20                   29 of 30 / 16 of 20
coverage, lines / branches                  100% / 100%                           100% / 100%
excepted endpoints                          3,216                                 3,216
=========================================== ===================================== =====================================

The proof of the final netlist (``make equiv-final``) proved 2,841 of 2,841
points. Every own check passed at both clocks but views-compare and
views-compare-g1000, which stay on the pending list: the req\_, rsp\_ and
host\_ figures agree within 3.1 ps, and the eight cfg\_ figures differ by
up to 76.2 ps (inputs, pessimistic) and 16.6 ps (outputs, optimistic) at
937.5 MHz.

The release run F24 is ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 52fcf9d, which holds F23's record, with an empty
build folder. Its final DEF equals F23's, and both levels ended in SIGNOFF PASS
at release (29 checks passed each, record 17 of 17) in 95 minutes. The check
lines are in 013_signoff_F24.txt.

5. What failed and what was not run
===================================

- Five mutants survive the bench in F22 and F23 and are listed here, with
  no better test yet. Survivor 95 (control) takes the term snoop_count ==
  31 out of snoop_full. That term acts only when 31 snoops are counted with
  no answer on the pins, and an answer reaches the pin register within a
  few cycles of the host side, so no case at the ports has been found to
  reach it. Survivors 9 (the data order of the two eviction slots), 92 (the
  reset of wb_last_slot), 96 (the release state of the request FIFO's read
  side) and 109 (the slot kind of a snoop's slot) were not studied.
- The host-link protocol model has no host reset and does not hold snoops
  behind the write-backs held through a core reset, and ``make model`` was
  not run, since rumur is not installed on the machine of these runs.
- The miss-file depth of 24 was run on a copy outside the repository only.
- The views comparison misses on the eight cfg\_ figures at both clocks, as
  in every release since 1.2 (signoff/pending).
- At the grade the worst setup is +21.2 ps at SS, against +81.1 ps in
  release 2.0, and the skew schedule was not sized again for this layout.

6. Run times
============

On 15 cores, the times of the runs are listed below.

============================================= =============================
Step                                          Time
============================================= =============================
synthesis to the finished layout (E27)        about 15 min at 8 threads
hold giveback and ECO stage (E28)             about 20 min at 8 threads
make function and function-g1000 (-j 4 each)  about 13 min side by side
recorded run F23                              66 min
.ci/run, clean checkout of commit 2db41a2     19.2 min, beside run F23
release run F24                               95 min
============================================= =============================
