..
   -----------------------------------------------------------------------------
   003_mutants.rst : mutant survivors and the cases that answer them
   -----------------------------------------------------------------------------

==================================
Run 003: mutants on the RTL
==================================

The first mutants run on commit ef8510d caught 13 of 20 control mutants,
against a bar of 14, and 27 of 30 overall. Before the survivors could be read,
the stimulus had to stop depending on the simulator's process order: several
drivers drew from one random generator on the same clock edge, so the sources
and the netlist that the mutants check simulates received different traffic
from the same seed. Each driver now has its own random stream seeded from
``+seed`` and starts after a fixed delay of a few picoseconds. The trace of
random seed 2 (29,438 lines) is then byte for byte the same on both.

Each survivor was read against the specification. Four are now caught by
directed cases, and six change nothing at the ports, each on a premise that
an assertion holds (section below). They are listed below.

====== ================================================ ======================================
Mutant Change                                           Answer
====== ================================================ ======================================
93     victim_ready ignores host_down                   caught by victim_waits_for_link
107    no M write when a put joins an entry             caught by put_joins_owned_entry
12     core clock mux select stuck                      caught by scan_clock_select
29     LRU reset of bank 0, set 62 sent to bank 1       no effect, premise P2
9      eviction data slot order after a reservation     no effect, premise P1
91     write-back slot order on a tie                   no effect, premise P3
94     request FIFO leaves its reset handshake early    no effect, premise P4
108    snoop slot flag never set                        no effect, premise P5
109    replay clears data_write of a request beside it  no effect, premise P6
106    dropped slot left out of the waiting set         caught by
                                                        second_slot_drop_on_host_reset
====== ================================================ ======================================

The run on commit aa7cca3 caught 15 of 20 control mutants and 28 of 30
overall (one more was proved equivalent), which meets both bars. The case
slot_drop_on_host_reset sweeps the host reset in 0.3 ns steps around a
dirty-victim miss but has not reached the cycle that mutant 106 needs, and
the case recent_ways_kept has never been seen to fail. Both stay in the
bench. The runs together take 13.4 s, up from about 6 s.

Premises held by assertions
===========================

Each of the six arguments rests on a premise about the design or its host.
Each premise is now an assertion bound into the RTL module that it concerns,
in ``tb/rmc_slice_premises.sv``. The binds reach inside the design, which
the sign-off bench must not do because it also runs on the netlists, so the
file is compiled only by the simulator runs of ``make sim``. There every
one of the ten runs checks all seven assertions, and a failed assertion
fails the run. The mutant changes, the premises and their assertions are
listed below.

==== ====== ================================ ========================================= ==========================
No.  Mutant Change in detail                 Premise                                   Assertion
==== ====== ================================ ========================================= ==========================
P1   9      a reservation made while the     Eviction data always finds a waiting      data_finds_waiting_slot,
            other slot takes its data sets   slot, and goes to the older of two        data_to_oldest_slot
            data_first to that slot, which   waiting slots. The slot named wrongly
            then no longer waits             has stopped waiting, so data_slot falls
                                             back to the other one until the next
                                             reservation rewrites data_first.
P2   29     the reset write of bank 0,       The LRU bits of a set choose a victim     lru_written_before_read
            set 62 goes to bank 1, so that   only after all three have been written
            row keeps its old bits           since reset, because a way must be
                                             allocated, with an LRU touch, before it
                                             is valid or reserved.
P3   91     wb_last_slot stays 1, so slot 0  At every load of the write-back channel   one_slot_ready_at_load
            wins every tie                   exactly one slot is ready, so the pick
                                             never depends on wb_last_slot.
P4   94     the host side of the request     While that side waits in RELEASE only     request_release_link_down
            FIFO leaves RELEASE before its   for the acknowledge to fall, the inbound
            writer's acknowledge falls       or the answer FIFO still keeps the host
                                             link down, so host_link_up is unchanged.
P5   108    slot_snoop stays 0, so a snoop   No snoop reaches its decision while a     snoop_meets_no_snoop_slot
            that meets a slot filled for an  slot filled for an earlier snoop still
            earlier snoop answers hit and    holds its line, because a dirty answer
            dirty                            leaves only once its slot has been sent,
                                             and H5 holds the next snoop of the line
                                             until that answer.
P6   109    in cycle 2 a replay that         A request and a replay never share        request_replay_apart
            responds at once takes           cycle 2.
            data_write 0 instead of the
            request's value
==== ====== ================================ ========================================= ==========================

Every assertion was seen to fail on a bad input. Each input is a patch in
``tests/cases/premises/`` named after its assertion. It was applied to a
copy of the checkout and the run below was started there with ``make
sim-RUN``, which then failed with the line shown.

========================== ============================================ ======== ==========================================
Assertion                  Bad input                                    Run      First line of the failure
========================== ============================================ ======== ==========================================
data_finds_waiting_slot    data goes to data_first even when it is not  directed eviction data with no slot to take it
                           waiting
data_to_oldest_slot        data goes to the newest waiting slot         directed eviction data went to slot 1 ahead of
                                                                                 the older slot 0
lru_written_before_read    misses and fills leave the LRU bits alone    limits   bank 1 set 63 chose a victim with LRU
                                                                                 bits 111 unwritten
one_slot_ready_at_load     the full flags cross on every second host    directed both eviction slots ready when the
                           cycle only                                            write-back channel loads
request_release_link_down  the request FIFO's host side leaves reset    resets 1 host link ready while the request
                           three host cycles late                                FIFO waits in RELEASE
snoop_meets_no_snoop_slot  a dirty snoop answer leaves before its       directed snoop of line 00bafb7850 meets the
                           write-back                                            slot of an earlier snoop
request_replay_apart       a request issues beside a replay             directed a request and a replay in cycle 2
                                                                                 together
========================== ============================================ ======== ==========================================

With data_to_oldest_slot, lru_written_before_read, one_slot_ready_at_load and
request_release_link_down the bench's own checks passed, and only the
assertion failed the run.

Host model and snoop premise
============================

The first run with the assertions failed snoop_meets_no_snoop_slot on the
unchanged RTL, in random runs 1 to 3 and reset runs 1 and 2. In random run 1,
for example, snoop 229 (INVALIDATE) and snoop 230 (DOWNGRADE) of line
67944a33aa were taken 6 host cycles apart, before the first was answered.
The host model broke H5: its random snoops never asked whether the line
already had a snoop outstanding. The slice answered the second snoop hit=0,
dirty=0, which is the row of the RMC Slice Interface Specification, section
8.7, for a line held only in a slot of an earlier snoop. Mutant 108 answers
hit=1, dirty=1 there, and the bench's answer check accepted that as well,
which is why the mutant survived that traffic.

The host model now refuses a snoop for a line whose last snoop is
unanswered, as H5 requires, and the premise holds in all ten runs. With a
host that keeps H5 that row of section 8.7 is not reached, so the bench
still does not check it. The new directed case second_snoop_after_answer
holds the write-back of a dirty line for 40 host cycles, sends a second
INVALIDATE one host cycle after the dirty answer to the first snoop is
taken, and expects hit=0 (after an INVALIDATE) or hit=1, dirty=0 (after a
DOWNGRADE). It passes, and it is the input on which
snoop_meets_no_snoop_slot fails above.

Results
=======

The figures below are from ``signoff run --only design,bench,mutants,coverage``
on the working tree of commit 5849797 with these changes, and from the
earlier run of commit 315872b.

=============================== ============== ==============
Figure                          315872b        this change
=============================== ============== ==============
Mutants caught, all             28 of 30       28 of 30
Mutants caught, control         16 of 20       16 of 20
Lines, branches covered         100%, 100%     100%, 100%
RTL simulation, all ten runs    5.6 s          7.7 s
=============================== ============== ==============

The survivors are the same six. Mutant 106 is caught in the case
second_slot_drop_on_host_reset (a request is never answered), and mutant 96
now hangs its run instead of failing it. The assertions count
how often their antecedents held, printed with ``+premise_counts``. Over
the ten runs there were 232 eviction data with both slots waiting, 53,411
victims chosen by the LRU bits, 6,323 write-back loads, 819 host cycles in
which the request FIFO waited in RELEASE, 18,776 replays and 8,492 snoops
decided, 1,139 of them while a slot of an earlier snoop was held.

Not checked
===========

- The premises are checked by simulation, not proved. P3 and P4 depend on
  timing: P3 on the core period being longer than the host period and on
  both full flags taking the same number of host cycles to cross. A flag
  that resolves a cycle late in silicon can make a tie, and the mutant then
  sends slot 0 first, an order that the RMC Slice Interface Specification
  leaves free between write-backs of two lines. P4 held only under the
  reset patterns of the directed, resets and cfg runs.
- The assertions do not run in the sign-off bench, in its netlist runs or
  in the mutant runs, whose design is a flat netlist, and CI runs none of
  them, because ``make ci`` does not run ``make sim``.
- Mutant 29 changes only bank 0, set 62. P2 was asserted for every set.
