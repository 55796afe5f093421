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

Each survivor was read against the specification. Three are caught by new
directed cases, six change nothing at the ports, and one is still open. They
are listed below.

====== ================================================ ======================================
Mutant Change                                           Answer
====== ================================================ ======================================
93     victim_ready ignores host_down                   caught by victim_waits_for_link
107    no M write when a put joins an entry             caught by put_joins_owned_entry
12     core clock mux select stuck                      caught by scan_clock_select
29     LRU reset bit of set 62                          no effect: every fill writes all three
                                                        LRU bits before a victim is chosen
9      eviction data slot order                         no effect: the data falls back to the
                                                        one slot still waiting
91     write-back slot order on a tie                   no effect: the order is free and
                                                        neither slot can starve
94     request FIFO leaves its reset handshake early    no effect: the writer stays blocked
                                                        until its acknowledge falls
108    snoop slot flag never set                        no effect: a second snoop of the line
                                                        comes only after the first answer
109    replay status value stuck                        no effect: a request and a replay
                                                        never share a cycle
106    dropped slot left out of the waiting set         open: needs a host reset in the one
                                                        cycle between reservation and data
====== ================================================ ======================================

The run on commit aa7cca3 caught 15 of 20 control mutants and 28 of 30
overall (one more was proved equivalent), which meets both bars. The case
slot_drop_on_host_reset sweeps the host reset in 0.3 ns steps around a
dirty-victim miss but has not reached the cycle that mutant 106 needs, and
the case recent_ways_kept has never been seen to fail. Both stay in the
bench. The runs together take 13.4 s, up from about 6 s.
