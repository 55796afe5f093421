..
   -----------------------------------------------------------------------------
   design_review.rst : review findings and the tests that cover them
   -----------------------------------------------------------------------------

==========================
RMC Slice Design Review
==========================

1. Plan Review
==============

The plan of the slice was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. The twelve serious findings are listed below with the
fix now in the specification and the test or run that covers each. Directed cases are run by +test=directed unless another
run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A request turned away in cycle 2 was overtaken by the next request of
       its flow, already in cycle 1. Keeping requests until the verdict in a
       two-entry buffer cut acceptance to 2 in 3 cycles.
     - high
     - Three-entry input queue that keeps each request until its cycle-2
       verdict. A refusal squashes the younger operation and both issue again
       in order.
     - turn_away_order, +test=limits, get_hits_per_cycle in +test=workload
   * - F2
     - A put to an uncached line merged its bytes, the fill wrote the way E,
       and a later eviction dropped the line as clean, losing the put.
     - high
     - A fill with grant E over marked bytes writes the way M.
     - put_fill_evict
   * - F3
     - A get miss and then a put hit in one flow. The put's entry had nowhere
       to keep its 64 bytes while it waited for its flow.
     - high
     - A put writes its bytes at once into the way it hits or reserves, and
       only its acknowledgement waits.
     - put_behind_flow_miss
   * - F4
     - A dirty line sat in the eviction buffer while a miss to it from
       another flow read stale memory from the host.
     - high
     - A request whose line is in the eviction buffer is turned away until
       the line's write-back has finished, so no read for the line goes out
       before it, and the host orders a read behind an earlier write-back of
       the line (H2).
     - miss_behind_writeback, make model-faults (HOLD_MISS_ON_WB)
   * - F5
     - A get miss, then an atomic to the same line, and the host granted S.
       The atomic then wrote a line the slice did not own.
     - high
     - Puts and atomics need E or M. An S grant writes the way S, and the
       atomic's replay, finding the line in S, asks again for ownership from
       the same entry and way.
     - atomic_after_shared_fill
   * - F6
     - A core reset alone zeroed a FIFO read pointer under a live write
       pointer, merged old fills again, and merged a stale fill into a new
       miss that had reused its ID.
     - high
     - Both sides of every crossing reset together, host-side ready low until
       both are out of reset, and a host-side record of outstanding IDs that
       survives a core reset. Entries that wait for a fill while the link is
       down, misses allocated then included, retire in error, also after the
       link is up again, and a miss with a dirty victim waits until the link
       is up.
     - reset_alone_crossings in +test=resets
   * - F7
     - A registered rsp_ready made the east output register lose or repeat a
       response when rsp_ready changed, or fall to 0.5 responses a cycle.
     - high
     - rsp_ready drives the output register's hold enable directly, and only
       the credit copy is registered.
     - east_ready_random in +test=random, get_hits_per_cycle
   * - F8
     - A stuck tag bit made the corrected replay fail again forever, and an
       uncorrectable error gave no answer for a snoop.
     - high
     - The replay uses the corrected row held in the lookup register. An
       uncorrectable error invalidates the way, counts, raises cfg_irq and
       answers with TAG_ERROR or host_snp_rsp_err. INJECT reaches every case
       from the ports.
     - tag_error_stuck_bit in +test=errors
   * - F9
     - With every reset asserted the core reset stopped the clk_cfg divider,
       so the cfg domain could not reset and BVALID and RVALID were unknown.
     - medium
     - The divider is held only while the core and cfg resets are both
       asserted, and the AXI4-Lite outputs are forced low under the cfg reset.
     - cfg_reset_divider in +test=cfg, four-state reset simulation
   * - F10
     - A register in front of each macro made the get-hit latency 9 cycles
       against 7 and lost 18 to 27 ps of hold on 1,632 macro pins.
     - high
     - Removed. Macro inputs come from the normal tree.
     - get_hit_latency_cycles in +test=workload, hold at FF on the macro pins
       in sign-off
   * - F11
     - A clk_core trunk from the north edge to the west input registers was
       about 340 um, about 420 ps of insertion delay at SS.
     - medium
     - clk_core and clk_host enter at the middle of the south edge, the roots
       sit at the centre of the logic region, and the trunk runs on M6 and M7
       with a non-default rule.
     - insertion-delay script at SS after the clock tree and after routing
   * - F12
     - An early offset on the data macros was taken from cycle 4, but the
       atomic's compute and its transport to the write pins needed about
       1,050 ps in one cycle.
     - medium
     - No early offset on the data macros. The word select moves into
       cycle 4, and the write goes in at the end of cycle 6.
     - placed timing of the put and atomic write paths, skew-schedule report

2. Second Review
================

A second review of the plan, made after those fixes, found the six cases
below. Each is listed with its fix, which is now part of the specification,
and its test. The protocol models carry a switch for most of these fixes, and
``make model-faults`` clears each switch in turn and must then find a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 34 22

   * - No.
     - Failing case
     - Fix
     - Test or run
   * - R1
     - A miss in cycle 2 decided to write its set's tag row while a request
       to the same bank and set was in cycle 1 and had already read the old
       row. The request could then allocate a second way for the same line.
     - The cycle-1 operation is squashed and issued again after the write.
       Get hits write no row and keep full rate.
     - same_set_tag_write, make model-faults (FIX_SAME_SET)
   * - R2
     - A put took a second entry for a line whose fill was still outstanding,
       because its flow waited on another entry. The plan gave it no way and
       no mask, so the fill overwrote its bytes.
     - The review proposed that the second entry share the first entry's way.
       Instead, a line has at most one live entry. The put is turned away in
       cycle 2 and waits in the input queue until it may join that entry (the
       entry has become its flow's youngest, its flow has no older entry, or
       the entry has retired). It then writes into that entry's way and marks
       its bytes in that entry's mask. The fill therefore keeps them and the
       put is answered in its flow's order, the outcome that the proposal
       aimed at. No second way is ever reserved for one line, and the cost is
       a stall of the input queue.
     - second_entry_put, in which the put waits until the line's entry
       retires, and second_entry_put_join, in which it joins the entry while
       the fill is outstanding, as reached by make model (lookup_pipe_ways,
       lookup_pipe_ways_idle). make model-faults (FIX_ONE_ENTRY)
   * - R3
     - A put wrote an owned line and marked its bytes, and a snoop took the
       line with them before the put's replay. The replay missed, fetched the
       line again and merged the old bytes over newer host data.
     - The mask is cleared once an E fill has merged, a put to a line in E or
       M sets no mask bit, and a put's replay only acknowledges the put,
       whatever has become of its line.
     - mask_after_snoop, make model-faults (FIX_MASK_CLEAR)
   * - R4
     - A core reset alone arrived while the host side held an accepted snoop
       and half of a dirty write-back. The snoop was never answered and the
       host saw one beat of the line.
     - The host side records accepted snoops and answers each one, with err=1
       when the core reset lost it. A write-back starts only when host-side
       registers hold both beats, and it completes through a core reset. The
       err=1 answers do not wait for it.
     - core_reset_snoop_writeback in +test=resets, make model-faults
       (FIX_RESET_ANSWER, FIX_RESET_WB). Because the err=1 answers do not
       wait, the host must take a write-back of the line that it is
       presented before it acts on such an answer, which is host obligation
       H6 (RMC Slice Specification, section 5.2). The host-link model keeps
       it (make model-faults, HOST_WB_FIRST), and its directed case is
       core_reset_err_answer_before_writeback in +test=resets.
   * - R5
     - The miss-file entry flip-flops take a late clock, but the clock gates
       of the entry payload registers were enabled by the hit-dependent
       decision, which arrives too late for a gate on the normal clock.
     - Payload registers of free entries and free target slots load with an
       enable that ignores the tag hit. The hit-dependent decision drives only
       ungated valid, count and mask flip-flops.
     - clock-gating setup and hold checks of the miss-file gates in placed
       and routed timing
   * - R6
     - A host reset retired an entry whose put had written bytes into a line
       held in S. The way kept the bytes, and a later get read data that the
       slice never owned.
     - The way is invalidated before the error response is sent and before
       the entry is released.
     - host_reset_shared_put in +test=resets, make model-faults
       (FIX_SHARED_PUT_ERR)

3. Release 1.1 Change
=====================

The change of release 1.1, which keeps the error status of a request or snoop
that is turned away after an uncorrectable tag error (RMC Slice Specification,
section 9.4), was reviewed in the specification's terms before its tests and
netlist were made, from the requirements, the change and the affected
sections, by working concrete cases through it. Its findings are listed
below. The cases run in +test=errors. Rows E2 and E3 are faults of release 1.0
that the review found.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A request R turned away with the error status is accepted in cycle 2
       while the request behind it issues in cycle 1. That request took the
       status as well and was answered TAG_ERROR, and a put's bytes were
       never written.
     - high
     - The status goes only to a request that issues while no request is in
       cycle 2.
     - tag_error_request_behind (passes on release 1.0, fails on the first
       patch of the change)
   * - E2
     - A snoop or fill meets a tag error and is dropped with the FIFO by a
       host reset before it issues again. The arbiter waits for it with
       every other source held, no hit is served while the link is down,
       and the first snoop after the reset is decided on the dropped
       snoop's row with err=1.
     - high
     - The arbiter ends a snoop's or fill's issue again while host_down is
       high, and the next operation reads the repaired row.
     - snoop_error_host_reset, sixteen phases of the reset against the
       error (fails on release 1.0)
   * - E3
     - An abort meets a tag error, and a fill reaches the head of the FIFO,
       or another entry is marked, in the one or two cycles before the abort
       issues again. The fill or the other abort is issued with the first
       abort's row.
     - high
     - None in release 1.1, where the fix would have changed the selection
       of the fill source that about 660 register and macro inputs read.
       Fixed in release 1.2 (specification section 9.5, section 4 below).
     - abort_fill_in_window, abort_marked_in_window (fail on release 1.1)
   * - E4
     - The change said that a waiting request is answered TAG_ERROR. A
       reserved opcode is answered BAD_OPCODE.
     - medium
     - The specification says so.
     - second round of tag_error_behind_full_entry
   * - E5
     - The change said that a waiting snoop reports the line's way. When a
       miss takes that way as its victim while the snoop waits, the answer
       is hit=1, dirty=1, err=1 after the EVICT write-back.
     - medium
     - The answer is that of interface section 8.7 for the line as it is at
       the accepted issue, with err=1.
     - snoop_error_victim_race (release 1.2, six misses take the waiting
       snoop's line as victim)
   * - E6
     - The change said that a waiting request waits until its flow's
       youngest entry retires. A replay frees a target slot, and the request
       joins the entry as a TAG_ERROR target then.
     - low
     - The specification says so.
     - tag_error_behind_full_entry
   * - E7
     - The change said that a host reset marks the youngest entry. Only an
       entry that waits for a fill is marked.
     - low
     - The specification says so.
     - tag_error_behind_failed_entry
   * - E8
     - Section 8.11 of the interface named only the waiting snoop as
       unanswered at a host reset. Every snoop taken and not yet answered is
       dropped.
     - low
     - Interface section 8.10 says so for the waiting snoop, and section
       8.11 lists the host\_ outputs at the reset.
     - the host-reset assertion of the bench
   * - E9
     - Specification section 4.3 says that a request matching a live entry
       is decided by that entry, which a request with an error status or a
       reserved opcode is not, and the models of section 12 carry no error
       flag.
     - low
     - Section 4.3 names the exception, and section 12.1 says that the
       models leave the error statuses out.
     - none, documents only

4. Release 1.2 Change
=====================

Release 1.2 is a new layout of corrected RTL in the frozen outline. The plan
of the release was reviewed from the requirements and the plan alone, and its
two findings are rows N1 and N2. The fix of row E3 in the specification's
terms (section 9.5) and the port cells, reset-pin buffers and spare cells of
the floorplan (sections 10.7 to 10.9) were then reviewed from the
requirements and the affected sections by working concrete cases through
them, before the RTL and the bench were changed. Rows N4 to N11 are its
findings, and row N3 was found while the fix was written. The cases run in
+test=errors.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Folding release 1.1's patches into the RTL would leave the released
       ECO without its patch, and the next change was planned on release
       1.0's database.
     - high
     - Each release is rebuilt from the commit that released it, and the
       README lists each with that commit and command. The head keeps the
       scripts of a functional change for any named change
       (make change CHANGE=NAME).
     - release 1.1's rebuild command, make final followed by make
       eco1-final, from two clean checkouts of a7b7720 (run F10): both
       finished DEFs of each level are equal byte for byte. make
       eco1-final alone stops, since release 1.0's finished DEF is none of
       its targets. The DEF of the release run F9 was not kept, and the
       picture committed after F9 places the 20 cells of the change
       differently, so equality with F9 itself is not shown
   * - N2
     - Spare flip-flops with scan input and enable tied would leave about
       25 registers outside every chain and break full scan.
     - medium
     - The spare flip-flops are stitched into a chain of their own clock
       with D tied low and scan enable on scan_en.
     - make check-floorplan (spare section and its two bad inputs), make
       scan-shift on the placed and the final netlist
   * - N3
     - A replay meets a tag error, and a fill or the end of a wait makes an
       entry of lower index ready in the next one or two cycles. Its replay
       is issued with the first replay's held row.
     - high
     - The issue again waits for the same entry's replay (section 9.5).
     - replay_ready_in_window (fails on release 1.1), lookup pipeline model
       run lookup_pipe_ways_errors and its fault FIX_SAME_SOURCE
   * - N4
     - The cycle that ends an issue again could be read as free for
       another source. With the tag-busy hold waived while the issue again
       is pending, a fill issued then would read the tag macro during the
       repair write.
     - medium
     - No operation issues in the cycle in which an issue again is ended.
     - abort_fill_in_window (the fill issues from the macro a cycle later)
   * - N5
     - A fill meets a tag error and a host reset in the next cycle drops
       the FIFO. Release 1.1 issues the abort of a lower marked entry with
       the fill's held row and skips its invalidation of a failed put.
     - medium
     - Section 9.5 names this order, and the fill is presented only while a
       fill is at the head of the FIFO.
     - fill_marked_in_window (fails on release 1.1), in which a host
       reset drops the FIFO one or two cycles after the fill's first issue
   * - N6
     - The port cell's cost of 10 to 15 ps at SS was two to four times too
       low for a BUFx2.
     - medium
     - Section 10.7 gives the library's figures, 24 ps behind an input and
       about 50 ps before an output, inside the at least 504 ps of section
       11.5.
     - sign-off slack of the routed layout, port budgets
   * - N7
     - Stitching a spare flip-flop into the nearest chain would often put a
       clk_host or clk_cfg flip-flop on a clk_core chain.
     - medium
     - A spare flip-flop joins the nearest chain of its own clock root.
     - the stitch log and the floorplan check, sign-off crossings
   * - N8
     - A scan_out port cell inserted after synthesis meets the tie of the
       RTL, and the stitching expected the tie on the port net itself.
     - low
     - The last cell of each chain drives the input of its scan_out port
       cell, and a buffer that the stitching placed is kept as the port
       cell.
     - make scan-shift
   * - N9
     - The floorplan figures of sections 10.2 and 10.3 were those of an
       earlier outline (pin pitch, channel width, region height).
     - low
     - The figures of the frozen outline.
     - none, documents only
   * - N10
     - A later change cannot take Q from SDFHx1, which has only QN.
     - low
     - Section 10.9 names D and QN.
     - none, documents only
   * - N11
     - A distance limit measured straight can be met by a cell whose pin
       net routes 28 um.
     - low
     - The limit is a Manhattan distance.
     - make check-floorplan and its bad input with a port cell 30 um inward

The review also found six places that a bench writer could read two ways:
the lowest-index rule of the first marked and the first ready entry, the
rank of an abort among the sources, port cells on unread inputs, the units
that get spare cells and when, the count of a stuck bit, and the pins fixed
before the port cells. Sections 3.3, 3.4, 9.5, 10.7 and 10.9 now say each.

5. Release 1.3 Change
=====================

Release 1.3 is a new layout of release 1.2's frozen RTL in the same outline,
macro placement and pins. Its changes are in the flow and the constraints,
and rows P1 to P5 were found while the flow was changed. Run record 009
holds the trials and runs named below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Hold repair could put delay on a trunk shared with the worst setup
       path. The stock repair after the clock tree and on the global routes
       mends setup and hold in one call with a setup margin of 0, and the
       ECO stage's hold repair at FF timed FF alone. In release 1.2 the path
       from u_pipe_arb.op_line[2] to u_lookup.lru_bits[0][22] carried two
       hold buffers (hold18180 and hold22481) and had +12.7 ps at SS.
     - medium
     - Setup is repaired first. Every hold repair keeps setup at SS above a
       guard of 50 ps with the slow corner loaded, and the ECO stage loads
       both corners, each as a mode of its own.
     - runs E6, E8, E9 and F14 (run record 009, section 2). In run F14
       sign-off reads func setup at SS +78.7 ps and hold at FF +15.6 ps
   * - P2
     - The ECO stage and the hand-off SPEF used the router's own
       extraction, which reads 8.0% more net capacitance than sign-off's on
       release 1.2's layout (178.4 against 165.2 pF). The ECO stage read
       setup at SS 8.7 ps low, and the top would have timed the block on
       other parasitics than sign-off's.
     - medium
     - Both extract in OpenROAD as sign-off does (flow/extract.tcl).
     - run record 009, section 3: the SPEF equals sign-off's but for the
       date in its header (so also in run F14), and the ECO stage's timing
       equals sign-off's slack
   * - P3
     - Neither the Liberty nor the constraints limited fanout. Of release
       1.2's nets, 75 drove more than 46 pins, 19 of them clock leaves, and
       the largest drove 64.
     - low
     - A limit of 46, derived in the specification (section 11.7), is set
       with set_max_fanout in both modes.
     - sign-off electrical, fanout items. In run F14 no pin drives more
       than 46 in either mode
   * - P4
     - Release 1.2's record said that its routed setup margin depended on
       the thread count. It does not. Its flow at 4 threads (run E10) wrote
       a final DEF equal byte for byte to that of F12 at 8 threads, and
       release 1.3's flow did the same (E7 against E6). The +4.2 ps figure
       was the ECO stage's own timing.
     - low
     - None to the design. The run record corrects the statement.
     - runs E7 and E10
   * - P5
     - Sign-off's equivalence check leaves undecided the cfg unit's spare
       flip-flop on the divided clock whose QN reaches the scan input of a
       functional register. Clocked from clk_core, the same flip-flop
       passes.
     - low (tool)
     - None, since the design is sound. The pending list keeps a 'tool:'
       row.
     - trials A to J (run record 009, section 1), with make equiv-final
       standing in

6. Release 1.4 Change
=====================

Release 1.4 is a metal-only change of release 1.3 that adds the link-down
interrupt, IRQ_STATUS bit 2 and its enable IRQ_ENABLE bit 2 (RMC Slice
Specification, section 7.6). The review of the change's
plan found the three faults below, each given with its fix and the test or
run that covers it. The bench cases run in +test=link, and each fails
on release 1.3's RTL (runs/010_bench_release_1_3.txt).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The change takes spare_cfg_regs_flop_0 for one of its registers, the
       spare flip-flop whose next state equivalence leaves undecided on
       releases 1.2 and 1.3. Left undecided, a register of a functional
       change would be unproved, and the row could no longer be taken as a
       fault of the command.
     - medium
     - Equivalence must decide both new registers. An undecided verdict on
       a register of the change is not filed as a fault of the command
       without one-feature trials, and the used spares are matched to the
       new registers by the names that the checks compare.
     - sign-off equiv of level rmc_slice_eco2, which must decide every
       point of both new registers. Run F16: both decided, 19,662 of 19,662
       next states proved, 6 of 6 items, points.txt empty (run record 010,
       section 7)
   * - L2
     - With IRQ_ENABLE bit 2 set and rst_host_n held low for milliseconds,
       bit 2 is set at every clk_cfg edge, a write of 1 loses to the set,
       and cfg_irq stays high until the link is up. The interrupt cannot be
       acknowledged during the outage.
     - medium
     - The interface specification (section 6) gives the handler: clear
       IRQ_ENABLE bit 2, read STATUS until bit 9 is 0, write 1 to
       IRQ_STATUS bit 2 and set the enable again. Software sets the enable
       only after the link is first up. A bit set on the edge of host_down
       would need a third flip-flop on clk_cfg, and the group has none left.
     - link_down_handler (host reset held for 2 us), link_clear_in_outage
   * - L3
     - Software of release 1.3 sees the same cfg_irq on release 1.4 only if
       it writes 0 to the bits that release 1.3 does not list. A driver that
       writes all ones to IRQ_ENABLE enables bit 2.
     - low
     - The interface specification requires unlisted bits to be written 0,
       and states the compatibility with that condition. Software tells the
       releases apart by writing 1 to IRQ_ENABLE bit 2 and reading it back.
     - link_enable_all_ones (bit 2 enabled, cfg_irq high after a host
       reset), link_error_bits_kept (an enable of 0x3 gives cfg_irq as on
       release 1.3 through an outage)

7. Release 1.5 Change
=====================

Release 1.5 is the new layout that carries release 1.4's function in the RTL
and is the base of the 1,000 MHz grade (RMC Slice Specification, sections
10.8 and 10.9). The review of the grade's plan found the three faults G1 to
G3 below. Rows G2 and G3 belong to the grade itself and are tested on
release 2.0 (section 8), for which release 1.5 makes the bench ready. The rows B1 to
B4 were found by running release 1.4's bench, with the patched RTL, at
clk_core periods from 0.998 to 1.06667 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The clear of the AXI4-Lite outputs from rst_cfg_n is bounded by 97%
       of the clk_cfg period less the 1,070 ps budget, 999.3 ps at
       937.5 MHz and 870.0 ps at the grade. Release 1.3 takes 906.8 ps
       (cfg_rdata[20]), so at the grade an output can still be high at the
       first cfg_aclk edge of a cfg reset. The path runs from the north pin
       down the gap of the macro row to u_reset_cfg and back, about 90 um
       each way, which sizing cannot recover.
     - high
     - u_reset_cfg, its bypass inverter and the gates that force the
       outputs low stand in a window of the gap rows right below the north
       port cells (specification, section 10.8). The grade's release takes
       the flow's bound for that net at the grade's period.
     - make reset-clear at the grade's period: on release 1.3's layout it
       fails as it must (6 outputs, worst -36.8 ps); on release 1.5's
       layout it passes, worst +36.3 ps (run record 011, section 6). On
       release 2.0, make reset-clear-g1000 in run F20: the cfg\_ outputs
       clear in 731.0 ps of 870.0 ps at SS (run record 012,
       section 4)
   * - G2
     - The bench rounds each half period to 1 ps, so 0.999 and 1.001 ns
       both give 1,000 ps, the phase between clk_core and clk_host stays
       fixed, and the cases of rows E2 and N5 test one phase while
       reporting sixteen. At exactly 1.000 ns the errors run stopped at its
       cycle bound.
     - high
     - Every bench run of the grade carries its own +period_ns of 0.998 or
       1.002 ns ahead of the one that sign-off adds. The phase sweeps take
       the phase from the simulated clock edges, and a wait for a phase is
       bounded by one full drift of the clocks past each other.
     - sign-off's bench on rmc_slice_g1000, whose design file leads each
       of its 12 runs with +period_ns of 0.998 or 1.002 ns: runs F20
       and F21, 17 of 17 items each. The drift
       trace of the grade's cfg run (make drift-trace,
       runs/012_drift_trace.txt): clk_core edges 998 ps apart and the
       phase to clk_host moving by 2 ps in each of 4,221 cycles; the same
       run at exactly 1.000 ns fails as it must, phase fixed at 376 ps.
       Release 1.5: sign-off's bench at 0.998, 1.000, 1.002 and
       1.06667 ns (run record 011)
   * - G3
     - At the grade the switching current rises by 1,000/937.5, so the
       block's own static drop rises from 1.53% to about 1.63% on VSS, and
       a NIC top built to the published share would exceed 3% in all.
     - medium
     - The integration notes give the grade's own drop and the smaller
       share left to the top, as a condition of the grade's use.
     - sign-off ir on rmc_slice_g1000 with 5.333 mW per data macro and
       3.2 mW per tag macro: runs F20 and F21, 1.11% on VDD
       and 1.62% on VSS. The
       integration notes (section 6) give the share left to the top at
       each grade from it
   * - B1
     - The errors run stopped with "first held fill never started" at
       0.998, 1.002, 1.004 and 1.010 ns. abort_fill_in_window sent its two
       misses a fixed count of core cycles after the host reset pin, which
       at 1.06667 ns brought them just after host_down fell. The outage
       lasts a time in ns (36 core cycles at 1.06667 ns, 38 at 0.998 ns),
       so at shorter periods they met the outage and were answered
       HOST_ERROR without a read. The RTL does what section 7.3 states.
     - high
     - The misses go to a row whose four ways are dirty, are held until
       host_down falls and enter with the link up at any period, and the
       fill release is timed from the host read.
     - errors run at 0.998, 1.000, 1.002 and 1.06667 ns (run record 011)
   * - B2
     - At 0.998 ns both eviction slots turned ready at one load of the
       write-back channel (random run 1, 2 of 1,868 loads), because full
       flags set in consecutive core cycles crossed in the same host cycle.
       The premise on which mutant 91 of run record 003 survived, one ready
       slot at every load, holds only while a core cycle is longer than a
       host cycle.
     - low
     - None to the design. The interface specification (section 8.6) states
       that the two slots hold different lines and that their write-backs
       may then leave in either order. The premise now asserts that tied
       slots hold different lines (tied_slots_hold_two_lines).
     - make sim at 0.998, 1.000, 1.002 and 1.06667 ns, the assertion's bad
       input (run record 011)
   * - B3
     - fill_marked_in_window (row N5) never met its window of one cycle at
       0.998 or 1.000 ns, because its two events come from clk_host edges
       one host cycle apart, which a core period no longer than the host
       period cannot tell apart.
     - medium
     - Sixteen more rounds put a line of the fill's bank at the first to
       fourth clk_core edge after the fill starts, whose writes hold the
       issue again by a cycle. The case fails when either age of its
       window is met in fewer than three rounds.
     - errors run at the four periods: the window of one cycle is met in 5,
       4, 6 and 7 rounds (run record 011)
   * - B4
     - Sign-off's simulator took the bench's edge and reset times,
       longint'($realtime * 1000.0), in whole ns, so resets run 1 failed at
       0.998 ns in sign-off and not in the project's own simulator.
     - medium
     - The times go through a real variable (now_ps), and every reset pin
       steps off the clock edges before it changes.
     - resets runs 1 and 2 at the four periods in sign-off's bench (run
       record 011)

8. Release 2.0 Change
=====================

Release 2.0 is a new layout of release 1.5's frozen RTL that closes the
1,000 MHz grade of section 7 (RMC Slice Specification, section 10.6, and
RMC Slice Integration Notes, section 2). The RTL, the bench and the model
are those of release 1.5, and the change lies in the flow, which times
clk_core at the grade's period, in the skew schedule recomputed at the
grade as the plan provides (tag macros 80 ps early instead of 60 ps), and
in the second sign-off level, rmc_slice_g1000. Its plan is the grade's plan
of section 7, and rows G1 to G3 there give the runs of release 2.0 that
cover them (run record 012).
