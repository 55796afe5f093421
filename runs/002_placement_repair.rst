..
   -----------------------------------------------------------------------------
   002_placement_repair.rst : setup at placement and its repair
   -----------------------------------------------------------------------------

=====================================
Run 002: setup at placement
=====================================

The first placement of the full RTL (run T1) missed setup at SS by 97.8 ps,
with a total of -2,261 ps. The stock flow repairs timing only after the clock
tree, so the placement itself was left with the netlist as synthesized. The
worst path ran from the state of the host request FIFO through about 25 gates
into the operation register of the arbiter. A grant net with a fanout of 15
drove the 512-bit data select through a chain of AND gates:

.. code-block:: text

   Startpoint: u_host_link.u_req_fifo.wr_state[2]
   Endpoint:   u_pipe_arb.op_data[95]
   logic 701.9 ps, buffers 116.0 ps, wire 77.5 ps, 27 gates

Each stage was bounded by logic depth rather than by wire: the failing paths
had 40 to 140 ps of wire. A setup repair pass was added after the placement
buffering (``flow/repair_place.tcl``), which took the design to +69.0 ps
(run T2). SLVT cells stayed at 6.8% of the cells. Two placements that differed
only in the order of the scan chains gave -26 and +25 ps on the way there, so
small netlist changes move the result by about 50 ps.

With eight miss-file entries (run T4) the worst setup slack is +52.2 ps. The
worst paths now start at the core reset pin, which drops req_ready and the
arbiter's issue at once. These paths carry a one-nanosecond bound as an
asynchronous input. The cycle-2 path from the tag macro through the miss-file
compare into the waiting flags follows at +77.8 ps:

.. code-block:: text

   register                 start                                slack  logic
   u_req_in.issue_slot      rst_core_n                           52.2   674.8
   u_pipe_arb.op_data       rst_core_n                           57.9   584.3
   u_pipe_arb.credits       rst_core_n                           59.4   721.3
   u_miss_file.waiting      u_lookup.u_tag_bank0.u_macro/rd_out  77.8   625.7

RTL changes that would add margin, not made yet: registered valid flags from
the host link into the arbiter, a one-hot grant from flip-flops with the
select copied for each 128-bit slice, an AND-OR data select in place of the
priority chain, a registered local copy of the reset in each unit, and error
counters updated one cycle after the syndrome.

Not checked in this run: hold after the clock tree, the clock gates' enable
timing with the tree built, and congestion.
