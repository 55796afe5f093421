..
   -----------------------------------------------------------------------------
   specification.rst : design specification of the cache slice
   -----------------------------------------------------------------------------

==========================
RMC Slice Specification
==========================

1. Design
=========

The remote memory access cache slice (rmc_slice) caches host memory lines for
the remote nodes that read and write host memory through the NIC. It is a 32
KB, four-way, write-back cache with 64-byte lines, built as one flat hard block
in ASAP7 with ten SRAM macros. The NIC carries four slices, interleaved on
address bits 7:6, for 128 KB in total.

Requests enter on the west edge and responses leave on the east edge, both on
clk_core at 937.5 MHz, or at 1,000 MHz in the faster grade (section 6). The
host link on the south edge runs on clk_host at 1.0 GHz, asynchronous to
clk_core, and the AXI4-Lite control port on the north edge runs on clk_cfg,
which is clk_core divided by two. The port-level behaviour is given in the RMC
Slice Interface Specification, and the hook-up in the NIC top in the RMC Slice
Integration Notes.

The main figures are listed below.

===================================== =========================================
Item                                  Value
===================================== =========================================
Capacity, line size, ways             32 KB, 64 B, 4
Banks                                 2, selected by address bit 8
Sets per bank                         64, indexed by address bits 14:9
Stored tag                            address bits 45:15 and 7:6 (33 bits)
Way state                             I, S, E, M (2 bits)
Tag protection                        SEC-DED, 7 check bits per way
Replacement                           pseudo-LRU, 3 bits per set in flip-flops
Miss-file entries (MISS_ENTRIES)      8, correct for any value from 8 to 24
Targets per miss-file entry           4
Input queue                           3 entries
Response buffer                       8 responses, 8 credits
Eviction buffer                       2 lines
Get-hit latency                       7 core cycles, west pins to east pins
Get-hit throughput                    1 a core cycle
Put and atomic hit                    2 data-macro cycles of their bank
Size at synthesis                     45,557 cells, 19,633 flip-flops
===================================== =========================================

Each bank pairs one fakeram7_64x256 tag macro with four fakeram_256x128 data
macros. A tag row holds one set of four ways, each in a 64-bit field. A data
row is addressed by {set, way}, and the four data macros of a bank together
hold the 512 bits of one line, data macro 0 holding bytes 0 to 15. Neither
macro has a write mask. A macro write is a whole row, and a partial update is a
read-modify-write.

2. Units
========

Each unit is one module in its own file. SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers rmc_sram_tag, rmc_sram_data, rmc_icg,
rmc_clock_mux and rmc_sync. The units and their instance names in rmc_slice are
listed below.

============== ============== ==================================================
Instance       Module         Function
============== ============== ==================================================
u_clock_root   rmc_clock_root scan clock muxes, clk_cfg divider, cfg_aclk buffer
u_reset_core   rmc_reset_sync clk_core reset synchronizer
u_reset_host   rmc_reset_sync clk_host reset synchronizer
u_reset_cfg    rmc_reset_sync clk_cfg reset synchronizer
u_req_in       rmc_req_in     three-entry input queue, request decode
u_pipe_arb     rmc_pipe_arb   one operation a cycle from request, fill, replay
                              and snoop, same-set hold, response credits
u_lookup       rmc_lookup     tag macros, tag compare, SEC-DED, LRU, tag write,
                              error counters, tag walk
u_miss_file    rmc_miss_file  address and flow match, merge or allocate,
                              targets, replay and retirement
u_data_path    rmc_data_path  data macros, put and fill merge, bank mux, read
                              and write registers, and u_atomic (rmc_atomic,
                              64-bit add, swap and compare-swap)
u_rsp_out      rmc_rsp_out    response register, response buffer, east output
                              register, credit return
u_host_link    rmc_host_link  host channels, crossing FIFOs, host-side records,
                              and u_evict_buffer (rmc_evict_buffer)
u_cfg_regs     rmc_cfg_regs   AXI4-Lite slave, registers, injection, interrupt
============== ============== ==================================================

The tag macros are u_lookup/u_tag_bank0 and u_lookup/u_tag_bank1. The data
macros are u_data_path/u_data_bank0_0 to u_data_bank1_3, where the last index
is the 16-byte quarter of the line. Each wrapper holds its macro as u_macro.

Kit cells that the layout must keep as they are sit behind two more wrappers.
rmc_slice holds eight spare cell groups of rmc_spare_group, spare_req_in to
spare_cfg_regs (section 10.9), and u_cfg_regs holds the revision byte of the
ID register as u_revision (rmc_revision).

3. Pipeline
===========

3.1 Get hit
-----------

A get that hits passes through the stages below. Cycles are counted from the
cycle in which the request is on the west pins.

===== ========================================================= ================
Cycle Work                                                      Ends in
===== ========================================================= ================
0     west pins to the input queue                              input queue
1     arbitration, bank and set decode, same-set hold, credit   tag macro read
2     tag access, raw tag compare, SEC-DED check in parallel,   lookup register
      LRU update, miss-file decision
3     data row address {set, way}                               data macro read
4     data access, bank mux, atomic word select                 read register
5     transfer east                                             response
                                                                register
6     response select                                           east output
                                                                register
7     response on the east pins
===== ========================================================= ================

Back-to-back get hits do not wait for each other, because a get hit writes
neither the tag row nor a data row (the replacement bits are flip-flops). The
slice therefore accepts and answers one get hit a core cycle.

3.2 Puts, atomics, fills and snoops
-----------------------------------

An operation that changes a line reads its data row at the end of cycle 3 and
writes the whole row at the end of cycle 6. Cycle 5 computes the put merge, the
fill merge or the atomic result from the read register into the write register,
and cycle 6 carries it to the macro write pins. The arbiter keeps the bank's
data slot in cycle 6 free for that write. A put or atomic thus uses two
data-macro cycles of its bank. Requests to the other bank are not affected.

A tag row write (allocation of a valid victim, fill, state change, snoop, error
repair) is made from the lookup register in cycle 3 and takes the tag macro of
its bank for that cycle. The row written is the corrected row with the changed
way, and a tag write thereby repairs a correctable error in any other way of
the row.

A fill enters the pipeline as a whole line from the host link. It writes the
tag of its reserved way and merges into the way's data row. A snoop reads the
tag row, and when it must send dirty data it reads the data row into the read
register and on into its eviction slot.

3.3 Admission and holds
-----------------------

The input queue keeps each request until its verdict in cycle 2, which lets
req_ready come from a flip-flop and still take one request a cycle. The verdict
either accepts the request, which then leaves the queue, or turns it away. A
turned-away request stays at the head of the queue, the request behind it, then
in cycle 1, is squashed, and both are issued again in order once the condition
that held the first has changed. Snoops and replays keep their order in the
same way. Because the queue is in order, a held request also holds every flow
behind it.

There is no bypass of tag or data rows, so the arbiter keeps an operation in
cycle 1 away from rows that an older operation has still to write. The cases
are listed below, by the cycle of the older operation. The squash covers every
tag write decided in cycle 2, because the operation in cycle 1 has already read
the old row.

====== ====================================== =================================
Older  Older operation                        Operation in cycle 1
====== ====================================== =================================
2      decides a tag or data row write of     squashed, issued again after the
       the same bank and set                  write
3      writes a tag row of the same bank      held (the tag macro is busy)
3      has a data row write of the same set   held
4      has a data row write of the same bank  held (cycle 6 data slot)
====== ====================================== =================================

The arbiter admits an operation that will respond only while it holds a
response credit. The credit is taken in cycle 1 and returned when the response
is accepted on the east pins. The pipeline thus cannot stall between the macros
and the response buffer.

A request that is held does not block the other sources. Fills, snoops and
replays keep moving while a request waits at the head of the queue, which
keeps a held request from blocking its release. Fills and snoops share one
FIFO from the host link, and a snoop that must wait for an eviction slot stays
at its head. The fills behind it wait with it until a slot frees, and a slot
always frees because the host accepts write-backs without waiting (H1). Among
the sources that are free in a cycle, a fill (or an abort, section 9.5) goes
first, then a snoop, then a replay, then a request.

3.4 Tag errors in the pipeline
------------------------------

The tag compare uses the raw tag bits, and the SEC-DED check runs beside it in
cycle 2. When the check finds a correctable error in any way of the row, the
operation is cancelled, the corrected row is written in cycle 3, and the
operation is replayed with the corrected row that the lookup register still
holds, as long as its source still presents it (section 9.5). That replay does
not read the macro again, and a stuck bit cannot make it loop. An operation
that its source no longer presents reads the repaired row from the macro
later. A request or snoop that meets an uncorrectable error and is then turned
away keeps its error status until it is accepted (section 9.4). The counting
and reporting of errors are given in section 9.

4. Miss File
============

4.1 Entries
-----------

The miss file holds MISS_ENTRIES entries (8). The host request ID of an entry
is its index. The contents of an entry are listed below.

=================== ===========================================================
Field               Content
=================== ===========================================================
line address        req_addr[45:6] of the line, 40 bits
bank, set, way      the way that the entry reserves or pins
host state          not sent, shared or ownership requested, fill received,
                    marked for error
written-byte mask   64 bits, bytes written into the way while it is not owned
waits for           the youngest entry of its flow at allocation
targets             up to 4, in arrival order
=================== ===========================================================

A target holds the flow, the opcode, the word offset (address bits 5:3) and,
for an atomic, both 64-bit operands. The data of a put is not held in the
miss file.

4.2 Decision in cycle 2
-----------------------

In cycle 2 the operation is compared with all live entries, by line address and
by the flow of each target, and the entries are updated in the same cycle.
The compares start from the cycle-1 register at the start of the cycle, and
only the final choice waits for the tag hit. The hit-dependent choice drives
only the ungated valid, count and mask flip-flops. Entry payload registers of
free entries and free target slots load with an enable that ignores the tag
hit, and the clock gates of those registers do not see a late enable.

4.3 Rules
---------

A line is pending when a live entry holds its address, and at most one live
entry holds a given line. A flow is waiting when a live entry holds one of its
targets. The flow's youngest entry is the most recently allocated live entry
that holds one of its targets. A request that matches a live entry by address
is decided by that entry, even when it also hits in the tag row. A request
that carries a tag error status (section 9.4) or has a reserved opcode is
decided by its flow alone. The rules are as follows.

1. A get, put or atomic that misses a line that is not pending allocates an
   entry and reserves a way. The victim is an invalid way that no live entry
   reserves or pins, or else the pseudo-LRU choice among the ways that none
   reserves or pins. A get sends READ_SHARED and a put or atomic sends
   READ_OWN. A dirty victim is first read into a slot of the eviction buffer,
   so a miss with a dirty victim is turned away while both slots are taken,
   and also while the host link is down (section 7.3). A clean victim is
   dropped.
2. A put or atomic that hits a line in S allocates an entry that sends
   READ_OWN and reserves the way that already holds the line. The read goes
   out at once, also when the entry must wait for its flow under rule 5.
3. A put is never held for its data. It writes its bytes at once into the way
   that it hits or reserves, by read-modify-write. Its acknowledgement is a
   target. The bytes are marked in the written-byte mask only while the line
   is not owned. A put to a line in E or M writes at once and sets no mask bit.
4. A request to a pending line joins the line's entry as a target when that
   entry is its flow's youngest or its flow has no live entry. Otherwise it
   would need a second entry for the line. It is turned away in cycle 2 and
   waits in the input queue until it may join, or until the entry has retired.
   A put joins only an entry that holds no get or atomic target, because the
   earlier get or atomic must not see its data. Otherwise it waits until the
   entry retires. A put to a line that a waiting entry pins in S (rule 5) is
   turned away in the same way until that entry retires.
5. A request of a waiting flow is never answered ahead of its flow's youngest
   entry. When it hits a line that is not pending, it takes a new entry that
   pins the way it hits and waits until that youngest entry has retired. When
   it misses a line that is not pending, the new entry is a miss under rule 1,
   sends its request at once and replays after the youngest entry has
   retired.
6. The fill is merged into the reserved way by read-modify-write, keeping the
   bytes that the mask marks. A fill with grant E writes the way M when the
   mask is set and E otherwise, and then clears the mask. A fill with grant S
   writes the way S and keeps the mask, and M is written only under an E grant.
   An atomic target that replays on the line in S sends READ_OWN again, from
   the same entry and way. Marked bytes alone do not ask again. Bytes are
   marked only in entries that sent READ_OWN, which the host grants only E,
   so an S grant never meets marked bytes from a host that keeps the rules.
7. The entry then replays its targets through the pipeline in arrival order,
   and they respond. Targets after the first one that needs ownership wait for
   an E grant. A put's replay is always acknowledged, because its bytes were
   written when it was accepted, and a put whose owned line a snoop took
   before its replay is thus only acknowledged. A get or atomic replay that
   misses, because a snoop took the line, turns its entry back into a miss
   that sends its request again.
8. A request whose line is in the eviction buffer is turned away until the
   last beat of that line's write-back has been accepted on host_wb, unless it
   is a get that hits the line in a way, or it joins the line's entry. A get
   or atomic replay that would miss on such a line is not accepted and replays
   again later. No read for the line is thus sent before its write-back has
   finished.
9. An entry that retires in error (grant ERROR, or a lost host link) answers
   all of its targets with HOST_ERROR. A target that already carries
   BAD_OPCODE or TAG_ERROR keeps it. When the entry has marked bytes and no
   ownership, its way is invalidated before the first error response is sent
   and before the entry is released. A request that meets such an entry is
   turned away until the entry has retired.

A request is also turned away while the miss file is full, while the target
list it needs is full, while it needs an eviction slot and both are taken, and
while all ways of its set are reserved or pinned. No way is ever reserved for a
line twice, so the line cannot sit in two ways.

4.4 Retirement
--------------

An entry retires after its last target has been replayed and its response has
been admitted, and after the entry it waits for has retired. It frees its way
and its ID in the cycle it retires. Entries of different flows retire in any
order. The number of live entries is readable in the STATUS register.

5. Host Link and Coherence
==========================

5.1 Messages
------------

The host grants S or E to a READ_SHARED request and E to a READ_OWN request,
or ERROR to either when it cannot serve it. Each request is answered by one
fill of two beats. Dirty lines leave on the write-back channel, both on
eviction (kind EVICT) and in answer to a snoop (kind SNOOP). Clean lines are
dropped without a message. A snoop invalidates a line or downgrades it to S,
and it searches the tag row, the eviction buffer and the miss file. One snoop
answer is sent for each snoop, in snoop order. The encodings and beat order are
given in the RMC Slice Interface Specification, section 4, and the answer for
each case in section 8.

Three asynchronous FIFOs with Gray-coded pointers and two-flop synchronizers
cross between clk_host and clk_core. One carries read requests and one carries
fill beats and snoops together in the order in which the host side accepted
them, each four words deep. The third carries snoop answers and is 32 words
deep, so that each of the 31 snoops that may await their answers has room for
its answer and the core never holds a snoop, or the fills behind it, for
answer space. A snoop accepted in the same cycle as a fill's last beat is
delivered first. Fills reach the core as whole lines, and four words carry
about 60% of the link's fill bandwidth.

The eviction buffer holds two lines on the core side. A slot is reserved in
cycle 2, filled with the data read in cycle 4, and freed only when the last
beat of its line has been accepted on host_wb. The host side copies a full
slot into its own registers in one step, so a write-back starts on host_wb
only when host-side registers hold both of its beats. A host reset keeps the
slots, and each is sent again in full once the link is up (section 7.3).

5.2 Host obligations
--------------------

The slice relies on the host to keep the rules below. The testbench host model
keeps them, and a host that breaks them can lose data or deadlock the link.

H1. The host accepts write-backs without waiting for any snoop answer. This
includes an EVICT of a line whose snoop it has just seen answered with
err=1.

H2. The host orders a read after a write-back of the same line that it
accepted earlier, and also after one that host_wb presents when the read
arrives. After a core reset the slice can send a read for a line whose
write-back is still held in the host-side registers (section 7.2), and a host
that serves the read first returns the line without that write-back.

H3. The host sends a snoop for a line that it granted to this slice only after
the last beat of that grant's fill has been accepted on host_fill.

H4. The host sends no fill for a line while a snoop of that line to this slice
awaits its answer.

H5. The host has at most one snoop per line outstanding to this slice.

H6. The host takes a write-back of a line that host_wb already presents before
it acts on an err=1 snoop answer for that line. After a core reset the answer
can come while that write-back is still held (section 7.2), and a host that
acts on it first can let another agent read stale memory.

5.3 Slice guarantees
--------------------

The slice keeps the rules below.

* At most one live entry requests a given line from the host at a time.
* A read for a line in the eviction buffer is sent only after that line's
  write-back has finished (rule 8).
* Fills and snoops reach the core in the order in which they were accepted, so
  a snoop sent under H3 meets the filled line.
* A dirty snoop answer is sent only after the last beat of the write-back that
  carries its data has been accepted on host_wb. It waits only while the slot
  that it names still holds that write-back, and when the last beat has already
  been accepted it is sent at once.
* A snoop that needs an eviction slot waits for one at the head of the
  shared FIFO, and the fills behind it wait too. A snoop also waits while the
  answer before it is held for its write-back. With H1 neither can deadlock,
  because write-backs drain without any help from the fill or snoop channel.
* A snoop that finds its line only in a slot filled for an earlier snoop
  answers hit=0, dirty=0, because the earlier answer has claimed that data.
  One that finds it in a slot holding an eviction answers hit=1, dirty=1.
* After a core or host reset no snoop is taken until every write-back that
  the slice held through the outage, in a slot or in the host-side registers,
  has been accepted on host_wb. No answer can thus let the host act on a line
  whose data the slice still holds from before the reset.
* A DOWNGRADE that meets a line in S answers hit=1, dirty=0 and leaves the
  line in S.
* An ID is reused only after the fill of its previous request has arrived.

6. Clocks
=========

The block runs at two clock grades. At 937.5 MHz it is signed off as the
level rmc_slice, and at 1,000 MHz, which runs the NIC's core clock 6.7%
faster (1.28 times the 64-byte word rate of the 400 Gb/s port), as the level
rmc_slice_g1000. Both levels time one layout. The clocks are listed below
with their periods at each grade. The SDC clock names are these.

========== ============================= =========== =========== ===================================
Clock      Source                        Period,     Period,     Relation
                                         937.5 MHz   1,000 MHz
========== ============================= =========== =========== ===================================
clk_core   port clk_core                 1.06667 ns  1.000 ns    master
clk_host   port clk_host                 1.0 ns      1.0 ns      asynchronous to clk_core
clk_cfg    divide-by-2 of clk_core       2.13333 ns  2.000 ns    synchronous to clk_core, timed both
           (u_clock_root/u_divider)                              ways
cfg_aclk   output port cfg_aclk          2.13333 ns  2.000 ns    generated from clk_cfg, forwarded
clk_scan   port clk_scan                 10.0 ns     10.0 ns     shift mode only
========== ============================= =========== =========== ===================================

Setup uncertainty is 3% of each period (32 ps on clk_core and 64 ps on clk_cfg
and cfg_aclk at 937.5 MHz, 30 and 60 ps at 1,000 MHz, 30 ps on clk_host, 300 ps
on clk_scan) and hold uncertainty is 8 ps. The constraints take clk_core's
period from the level being timed, and nothing else differs between the two
grades. The layout flow times clk_core at 1.000 ns in synthesis, repair, the
clock trees and the ECO stage, from release 2.0 on, so that the layout keeps
its margins at the faster grade.

The cells of u_clock_root are listed below. Each clock mux holds an AO22x2 as
u_cell, with a static select, and picks clk_scan in scan mode.

=========== ========== ========================================================
Instance    Cell       Function
=========== ========== ========================================================
u_core_mux  AO22x2     clk_core root
u_host_mux  AO22x2     clk_host root
u_divider   DFFHQNx2   divide-by-2, QN rises on a rising edge of clk_core root
u_cfg_mux   AO22x2     clk_cfg root, defined at u_cfg_mux/u_cell/Y
u_aclk_buf  BUFx4      drives cfg_aclk from the clk_cfg root
=========== ========== ========================================================

The divider runs through a reset of either domain alone. It is held by
u_hold_sync only while rst_core_n and rst_cfg_n are both asserted, and clk_cfg
and cfg_aclk then stop low. The hold is released on the clk_core root.

The hold is asserted asynchronously, when the later of the two pins falls, and
u_divider must take it at the second rising edge of the clk_core root after
that at the latest, so that clk_cfg and cfg_aclk stay low from that edge on.
The path from either pin through the clear of u_hold_sync to the D pin of
u_divider must therefore take less than 0.97 of the clk_core period less the
setup time of u_divider, at the clk_core period of the grade. If the hold
reaches u_divider within its setup window while clk_cfg is low, the first of
those edges can raise clk_cfg late, and clk_cfg and cfg_aclk then end with one
short high phase.

7. Resets
=========

7.1 Structure
-------------

Each domain has its own active-low reset pin (rst_core_n, rst_host_n,
rst_cfg_n). The pin asserts the domain's synchronizer asynchronously, and the
release passes through two flip-flops of the domain's clock. The synchronizers
are not scanned, and in scan mode the synchronized reset follows the pin so
that the tester controls it. Control flip-flops reset synchronously from the
synchronized reset, because ASAP7 scan flip-flops have no asynchronous reset.
Datapath flip-flops have no reset.

Each crossing FIFO is cleared on both sides when either domain is reset. The
side that was reset asks the other side, through a request and acknowledge
handshake across the FIFO's synchronizers, to stop and clear, and clears its
own pointer only after the acknowledgement. Neither side sees a pointer jump
while it is running. The handshake is self-timed in four phases. It starts at
the release from a state that the reset sets, so a reset of any length runs it
to the end.
The link is up only when all three FIFOs have finished. Until then the link
reports host_down to the core, and answers that the core gives are discarded.
The host-side ready outputs (host_fill_ready, host_snp_ready) and the host-side
valids stay low, except for the read, the write-back and the snoop answers that
section 7.2 lets finish after a core reset. No port accepts a transfer while
the logic behind it is in reset. A transfer accepted in the very cycle in which
a link goes down is dropped with the FIFO contents, and for a snoop this ends
in an err=1 answer.

At power-up all three resets must be asserted together, because a core reset
alone does not clear the host-side records from a random start state. The
synchronizers clear on the falling edge of their pin, so a simulation starts
each reset pin with an edge from 1 or X to 0. Power-up leaves IRQ_STATUS bit 2
set when rst_cfg_n is released with the other two (section 7.6).

7.2 Core reset alone
--------------------

A core reset clears the core state, the cache contents (dirty lines too) and
the crossing FIFOs on both sides. After the release the core writes all 64
rows of both tag macros invalid, one row a cycle, with req_ready low.
req_ready rises only after this tag walk, and only once the host link has been
up (host_down low) at some time since the core reset. Traffic in flight meets
the core reset as listed below.

=================================== ===========================================
In flight at the core reset         Outcome
=================================== ===========================================
requests accepted, not answered     lost, no response is sent
responses in the response buffer    lost, rsp_valid falls
dirty lines in the cache            lost
host reads not yet on host_req      discarded, never sent, except as below
host read presented on host_req     stays until accepted, and is recorded as
                                    outstanding and stale
fills of requests made before       accepted and dropped by the host side, and
                                    their IDs are not reused until they arrive
write-back in host-side registers   completes on host_wb, and no snoop is
                                    taken after the link is up until it has
write-back not yet in host-side     lost, except as below
registers
snoops accepted and not answered    answered hit=0, dirty=0, err=1 by the
                                    host side, without waiting for a write-back
                                    in host-side registers, except as below
snoops accepted just after the pin  answered hit=0, dirty=0, err=1
asserts
error counters                      cleared
registers of the cfg domain         kept, an armed injection applies after
                                    the tag walk
IRQ_STATUS bit 2                    set, since host_down is high from the
                                    pin's fall until the link has restarted
=================================== ===========================================

A read, write-back or snoop answer that the host side takes from the crossing
before it learns of the reset, at most 4.2 ns after the pin falls (4.1 ns at
1,000 MHz), is still sent. The read is then handled as a read presented at the
fall, the write-back completes as one in host-side registers, and the answer
is the core's. An answer already presented at the fall stays until taken.

7.3 Host reset alone
--------------------

A host reset clears the host-side logic, its records and the crossing FIFOs on
both sides. While the host side or its crossings are in reset, the link reports
host_down to the core (STATUS bit 9). A host reset alone leaves the west port
open, and req_ready does not fall for it. An entry that waits for a fill while
host_down is high, including a miss allocated then, is marked and sends no
read. A marked entry retires with HOST_ERROR (rule 9), also when host_down has
fallen before its turn. Traffic meets the host reset as listed below.

=================================== ===========================================
Traffic                             Outcome
=================================== ===========================================
entries waiting for a fill          marked, retire with HOST_ERROR
requests that hit                   served as usual
requests that need the host while   allocate a marked entry and are answered
host_down is high                   HOST_ERROR
misses with a dirty victim while    turned away until host_down falls, the
host_down is high                   victim stays dirty in the cache
requests that would join a marked   turned away until the entry has retired
entry
eviction-buffer lines               kept, and sent in full once the link is
                                    up, before any snoop is taken
dirty lines in the cache            kept dirty
IRQ_STATUS bit 2                    set while host_down is high
=================================== ===========================================

An entry that waits only for its flow (rule 5) is not marked. If its replay
misses while host_down is high, its entry is marked and it retires with
HOST_ERROR too. Because a dirty victim waits, no line leaves the cache for the
eviction buffer while the link is down. The core learns of a host reset only
through the reset handshake of the crossing FIFOs, some clk_core cycles after
the pin, and a victim or a snooped line can still enter the buffer in those
cycles. The buffer keeps every line through the host reset, and the host side
sends each again from beat 0 once the link is up, a write-back that the reset
cut short included. A line kept for a snoop that the reset dropped keeps its
kind SNOOP. A host reset thus loses no dirty line.

7.4 cfg reset alone
-------------------

A cfg reset returns the AXI4-Lite slave and the cfg registers to their reset
values. The AXI4-Lite outputs and cfg_irq are forced low while it is asserted,
and a transfer in progress on the control port is lost. Core traffic
continues, the error counters in the core domain are kept, and an armed
injection is disarmed. Neither a cfg reset nor a core reset is taken by the
other domain as a counter clear or as an injection request. The synchronized
cfg reset asserts with the pin, without a clock edge, so the core takes it
only through a two-flop synchronizer on clk_core (u_cfg_reset_sync), which
masks the counter clear and the injection request. A clear or an injection
that a cfg reset meets is thus taken whole or not at all.

The registers clear at the first clk_cfg edge of the reset, and cfg_irq is
low before that edge because the synchronized reset asserts with the pin.
IRQ_STATUS bit 2 and IRQ_ENABLE bit 2 are then 0, and with the link up they
stay 0 after the release.

7.5 Minimum length
------------------

A reset pin clears its synchronizer asynchronously, and the synchronizer then
holds the domain reset for two clock edges after the release. Every unit needs
only this one asynchronous assertion. In func all control flip-flops and
pipeline valids are reset whatever the length of the pulse, and the self-timed
FIFO handshake completes a full clear after a pulse of any length. The one
need that remains is shift, where the synchronized reset follows the pin and
the control flip-flops reset on a clk_scan edge.

The minimum length is 32 ns for each reset pin, alone or together. It covers
three clk_scan edges and is 30 clk_core cycles, 32 clk_host cycles or 15
clk_cfg cycles in func at 937.5 MHz, and 32 clk_core and 16 clk_cfg cycles at
1,000 MHz. The pins may be released in any order. The times from the release to
a working link, measured in simulation over the phases between clk_core and
clk_host, are listed below.

===================== =============== =============== =============== ===============
Reset released        host_down low,  host_down low,  host_fill_ready host_fill_ready
                      937.5 MHz       1,000 MHz       high, 937.5 MHz high, 1,000 MHz
===================== =============== =============== =============== ===============
all resets together   13.1 to 15.8 ns 12.9 to 15.1 ns 14.1 to 16.8 ns 13.9 to 16.1 ns
core alone            10.6 to 12.9 ns 10.0 to 13.0 ns 9.3 to 11.4 ns  8.9 to 11.1 ns
host alone            8.2 to 10.3 ns  7.9 to 10.1 ns  12.0 to 14.0 ns 11.0 to 14.0 ns
===================== =============== =============== =============== ===============

After a core reset the tag walk of 64 clk_core cycles (about 68 ns, or 64 ns at
1,000 MHz) decides when req_ready rises, 67 clk_core cycles after the release
of rst_core_n when the link is already up. Neither time is part of the reset
length. When rst_core_n and rst_cfg_n are asserted together the divider stops,
and the cfg synchronizer holds its reset for two clk_cfg edges once the divider
runs again.

7.6 Link-down interrupt
-----------------------

Release 1.4 adds IRQ_STATUS bit 2 and its enable, IRQ_ENABLE bit 2, to
u_cfg_regs (RMC Slice Interface Specification, section 6). Both are control
flip-flops on clk_cfg with a synchronous reset from the cfg synchronizer. The
status bit is set at every clk_cfg edge at which host_down, as synchronized to
clk_cfg, is high, and cleared by a write of 1 at an edge at which it is low.

Release 1.4 was made in metal alone on release 1.3's layout, where the two
bits took the spare flip-flops of the cfg group. The RTL now holds its
function, and release 1.5 is a new layout of that RTL, in which the two bits
are ordinary registers of u_cfg_regs and the cfg group has two unused spare
flip-flops again (section 10.9).

The clear of the core reset synchronizer raises host_down as rst_core_n
falls, without a clock edge. host_down therefore reaches the cfg domain
through a two-flop synchronizer on clk_cfg (u_cfg_regs.u_down_sync), and
IRQ_STATUS bit 2 and STATUS bit 9 follow it two clk_cfg edges later.

The two bits after each reset, alone and together, are listed below.

==================== ========================================= ================
Reset                IRQ_STATUS bit 2                          IRQ_ENABLE bit 2
==================== ========================================= ================
core alone           set, host_down is high from the pin's     kept
                     fall until the link has restarted
host alone           set, host_down is high for at least the   kept
                     shortest outage below
core and host        set                                       kept
cfg alone            0 from the first clk_cfg edge, and 0      0
                     after the release while the link is up
cfg with core or     0 while rst_cfg_n is asserted, set at the 0
host, and all three  first clk_cfg edge after the cfg domain
(power-up)           leaves reset while host_down is high
==================== ========================================= ================

In simulation of the RTL with the pins released together, the cfg domain
leaves reset 3.2 to 4.6 ns after the release and host_down falls 12.9 to 15.8
ns after it (section 7.5), so bit 2 is set. Released within 2 ns after the last of the
other pins, rst_cfg_n leaves bit 2 set. Released later, it leaves bit 2 at 0
or 1.

The shortest outage follows from the reset handshake of the crossing FIFOs
(section 7.1). host_down is high while any of the three FIFOs is blocked on
the core side. After a host reset the core side is the peer of each handshake,
and it is blocked from the edge at which it sees the host side's request until
its acknowledgement has fallen. The steps are listed below for a host reset
pin pulse that has ended before the acknowledgement arrives, counted from the
rise of host_down.

======================================================= ========= ============
Step                                                    Clock     Edges
======================================================= ========= ============
request seen through the synchronizer, host_down rises  clk_core  0
request registered as seen, acknowledgement raised      clk_core  2
acknowledgement through the synchronizer, FLUSH, HOLD,  clk_host  1 + 5
RELEASE, request dropped
request low through the synchronizer, seen low,         clk_core  1 + 3
acknowledgement low, host_down falls
======================================================= ========= ============

Each "1 +" is the wait for the first edge of the receiving clock, up to one
period. The outage therefore lasts 5 clk_core periods, 5 clk_host periods and
the two waits. It begins and ends at clk_core edges, so it is a whole number
of clk_core periods, and the part from the acknowledgement to the last
crossing exceeds 5 clk_host periods (5.0 ns) and is at least 5 clk_core
periods. The shortest outage is 10 clk_core periods, 10.67 ns, which is 5
clk_cfg periods and spans 5 clk_cfg edges. A host reset held for the minimum
length of 32 ns keeps the host side in REQUEST until the third clk_host edge
after the release, which gives at least 34 clk_core periods (36.3 ns, 17
clk_cfg edges). A synchronizer that resolves an edge late never shortens the
outage, because every later step waits for it. A simulation of the RTL with
1,200 host resets of 50 ps and 1,200 of 32 ns at random times gave 10 to 11
and 34 to 36 clk_core periods. A host reset therefore always sets bit 2.

8. Modes
========

The slice has two modes, listed below.

====== ========= ======= ======================================================
Mode   scan_mode scan_en Clocks
====== ========= ======= ======================================================
func   0         0       clk_core, clk_host, clk_cfg from the divider
shift  1         1       clk_scan at all three domain roots and on cfg_aclk
====== ========= ======= ======================================================

Scan is full, except the reset synchronizers. Flip-flops are swapped to scan
cells after the floorplan and stitched by location into 16 chains
(scan_in[15:0] to scan_out[15:0]). Each chain stays within one clock tree,
so no lockup latch is needed; a chain that changed trees would need one. In
the RTL scan_out is driven 0. Wide registers are clock gated by
their load enables through rmc_icg, whose test enable is scan_en, and gated
registers shift with the others. Shift leaves the contents of the macros
undefined, and all three resets, asserted together as at power-up, must follow
before functional use.

9. Error Handling
=================

9.1 Tag code
------------

Each way of a tag row is the 64-bit field {22'b0, check[6:0], state[1:0],
tag[32:0]}, with way w in bits 64w+63 to 64w. The 7 check bits are an extended
Hamming code over the 35 bits {tag, state}, which corrects one error and
detects two. The upper 22 bits are written as zero and not checked. Data rows
are not protected.

9.2 Detection and repair
------------------------

A correctable error is repaired as described in section 3.4, and the operation
then proceeds as if the error had not occurred. A lookup that finds one or more
correctable errors in its row adds one to CORRECTED_COUNT, and one that finds
an uncorrectable error adds one to UNCORRECTED_COUNT. The counters saturate at
0xFFFF. The cfg side samples each counter on every clk_cfg edge and sets the
IRQ_STATUS bit of the counter (bit 1 for corrected, bit 0 for uncorrectable)
when the count differs from the previous sample and is not zero. A counter that
is saturated therefore no longer sets its bit, events within one clk_cfg cycle
set it once, and a clear or a core reset sets nothing. A clear is held for a
whole clk_cfg cycle, and an event in that cycle is neither counted nor
reported.

An uncorrectable error rewrites the row with the failing way invalid, and its
status bit drives cfg_irq with the reset value of IRQ_ENABLE. Data in the
invalidated way is lost, dirty or not. The operation that found the error is
completed as listed below.

=================== ===========================================================
Operation           Outcome of an uncorrectable error in its row
=================== ===========================================================
get, put, atomic    answered TAG_ERROR with zero data in flow order, without
                    writing data, allocating or changing a state
replay of a target  not answered TAG_ERROR, goes on with the corrected row,
                    so a get or atomic whose line was in the failing way misses
                    and its entry requests the line again, and a put is
                    acknowledged as usual
fill                the fill is merged into its reserved way as usual, the
                    failing way (if another) is invalidated
snoop               answered with err=1, and hit and dirty report a matching
                    way without error, whose dirty data is sent as usual
=================== ===========================================================

A failing way that a live entry reserves keeps its reservation. When it held
the line in S for an ownership request, the entry waits for its E fill as after
an invalidating snoop.

9.3 Injection
-------------

The INJECT register lets the testbench reach each error case from the ports.
Writing 1 to bit 31 arms it. The next tag write that changes a way, other than
the writes of the tag walk and of an error repair, flips the check bits that
the mask in bits 6:0 selects in the way that it writes, and then disarms the
register. The mask may be written at any time, and the mask held at that tag
write is the one applied. One mask bit gives a correctable error, two give an
uncorrectable error, and more than two give an undefined class.

The arm crosses to the core as levels, because a toggle would be lost under a
reset of one side. inject_armed stays high until the core raises
inject_applied, which the core holds until armed falls, and a new arm waits
until applied has fallen. Writing ARMED=1 while armed is ignored. A cfg reset
disarms the injection, and an injection armed across a core reset applies to
the first tag write after the tag walk. The register map is given in the RMC
Slice Interface Specification, section 6.

9.4 Error status of a waiting operation
---------------------------------------

An operation that meets a tag error is issued again alone, with the repaired
row and the error flag, in place of its next read of the tag macro (section
3.4). A request or snoop can still be turned away in that issue, a request
when its flow's youngest entry is full or retiring in error, and a snoop when
it must send dirty data while both eviction slots are taken. Its error status
is then kept in one of two flip-flops of the arbiter until it is accepted.

=================== ================================= =========================
Status              Set                               Cleared
=================== ================================= =========================
request error       the request in cycle 2 carries    the request in cycle 2 is
                    the error flag and is turned away accepted, or a core reset
snoop error         the snoop in cycle 2 carries the  the snoop in cycle 2 is
                    error flag and is refused         accepted, a core reset,
                                                      or host_down high
=================== ================================= =========================

Only the request at the head of the input queue and the snoop at the head of
the FIFO of fills and snoops can be turned away, so each status belongs to one
operation. Every later issue of that operation reads the tag macro as usual
and carries the error flag. The request behind the head may issue in the cycle
in which the head is accepted, so the request status is given only to a
request that issues while no request is in cycle 2.

A waiting request is decided as a request that met an uncorrectable error. It
is answered TAG_ERROR with zero data in flow order, without writing data,
allocating or changing a state. It is answered at once when its flow has no
live entry. Otherwise it is appended as a target to its flow's youngest entry,
whatever its line, as soon as that entry is not retiring in error and has a
free target slot, which a replay of the entry's first target frees. A request
with a reserved opcode is answered BAD_OPCODE, also after a tag error. A
waiting snoop is answered err=1, with hit and dirty as section 8.7 of the RMC
Slice Interface Specification gives them for the line as it is at the issue
that is accepted, for example hit=1 and dirty=1 after an EVICT write-back when
a miss has taken the line's way as its victim in the meantime.

The resets act on the two flip-flops as follows.

* A core reset clears both. The waiting request is lost with the input queue
  and gets no response, and the waiting snoop is answered hit=0, dirty=0,
  err=1 by the host side like every snoop accepted and not answered (section
  7.2).
* A host reset clears the snoop status while host_down is high, because the
  waiting snoop is dropped with the FIFO and is not answered. The request
  status is kept. When the flow's youngest entry waits for a fill it is marked
  and retires with HOST_ERROR, and the waiting request is answered TAG_ERROR
  after it.
* A cfg reset changes neither.

A second tag error met by an operation that already carries the status is
counted and repaired as any other, the failing way of an uncorrectable one is
invalidated, and the operation is issued again alone. It still gets one
answer, TAG_ERROR for a request and err=1 for a snoop. A correctable error does
not clear the status.

9.5 Issue again of the same operation
-------------------------------------

The held row belongs to the operation that met the error, so it is used only
for that operation. The arbiter keeps the source, the entry and, for the fill
source, whether the operation was an abort (the retirement of a marked entry,
section 7.3). The operation is issued again only while its source still
presents it, as listed below.

=========== =============================================== =================
Source      Still presented when                            Can change by
=========== =============================================== =================
request     always, the head of the input queue stays       never
snoop       the FIFO is not dropped                         a host reset
fill        a fill is at the head of the FIFO               a host reset
abort       no fill is at the head of the FIFO, and the     a fill reaching
            first marked entry is the held entry            the head, an
                                                            entry marked
replay      the first ready entry is the held entry         an entry made
                                                            ready
=========== =============================================== =================

The first marked entry and the first ready entry are those of the lowest
index. The fill source presents a fill at the head of the FIFO if there is
one, and otherwise the abort of the first marked entry, so an abort ranks with
a fill ahead of snoops, replays and requests (section 3.3).

A fill can reach the head of the FIFO, another entry can be marked by a host
reset, and a fill or the end of a wait can make another entry ready, in the
one or two cycles between the first issue and the issue again. The order can
also be the other way round: a fill meets a tag error, and a host reset in the
next cycle drops the FIFO and marks the waiting entries, so that the fill
source presents an abort. When the source presents another operation or none
at the issue again, the arbiter ends the issue again, and no operation issues
in that cycle, since the tag macro is still written with the repaired row. The repair write has then been made, and the
next operation of the row reads the repaired row from the macro. The source
keeps its order, so the fill, the other entry's abort or the other replay goes
first by the priority of section 3.3, and the operation that met the error is
issued later from the macro like any other. Each lookup that finds the error
is counted, so a stuck bit adds one to the counter at every read of the macro,
not once per operation. A fill, an abort and a replay
carry no error status, so nothing is lost. A snoop dropped with the FIFO by a
host reset is not answered (section 7.3). The decision reads only registered
state of the miss file and the FIFO, so it runs beside the selection of the
fill source and not ahead of it.

10. Floorplan and Clocking
==========================

10.1 Outline
------------

The outline is a rectangle of 1.6 to 1 with the long side east-west, sized for
53% utilization at the floorplan, with macros counted. At 8 miss-file entries
the frozen outline is a die of 274.86 by 172.80 um (47,495.8 um2) around a
core of 270.54 by 168.48 um. The derivation is given in section 11.2.

10.2 Macro row
--------------

The ten macros stand in one row against the north edge. The data macros are
16.72 by 84.0 um and the tag macros 33.25 by 46.8 um. Both have all signal pins
on one long edge in M4 and block M1 to M4 only, so M5 to M7 route over them.
The row is built as the pairs below, west to east. Each pair faces a shared pin
channel that opens south.

=========================== ============== ==================================
Group                       Width          Orientation (west, east macro)
=========================== ============== ==================================
tag bank 0, tag bank 1      2 x 33.25 um   R180, MX
bank 0, quarters 0 and 1    2 x 16.72 um   R180, MX
bank 0, quarters 2 and 3    2 x 16.72 um   R180, MX
gap for the north pins      10 um
bank 1, quarters 0 and 1    2 x 16.72 um   R180, MX
bank 1, quarters 2 and 3    2 x 16.72 um   R180, MX
=========================== ============== ==================================

R180 and MX put the pins of a pair on its channel and the clock pins at the
south end of the pin edge, nearest the clock root. In the frozen outline a
channel is 10.5 um wide, which holds the M4 pin access and the M3 and M5
tracks that fan the pins out, and the middle gap is 16.5 um wide. The row
spans the core width but for 0.8 um, so the request input and the response
buffer sit below the row at the west and east ends. The gap carries the north
pins down to rmc_cfg_regs. The 512-bit paths cross the pin channels and the logic region,
never a macro on M4.

10.3 Logic region and pin edges
-------------------------------

The logic region below the row is 84.5 um high and runs west to east in
data-flow order: request input, lookup and miss file, data path, response
buffer. The host link sits along the south edge under the miss file. The pin
edges are listed below.

=========== ========================================================= =====
Edge        Ports                                                     Pins
=========== ========================================================= =====
west        req\_*                                                    635
east        rsp\_*                                                    527
south       host\_*, clk_core and clk_host (middle), rst_host_n       666
north       cfg\_*, clk_scan, scan_mode, scan_en, scan_in, scan_out,  145
            rst_core_n, rst_cfg_n
=========== ========================================================= =====

West and east pins use M4, and south and north pins use M5. The west and east
pins lie in the 80.4 um of edge below the macro row, at an average pitch of
0.127 um on the west edge and 0.147 um on the east edge, which M4's tracks
hold in several columns of pin depth. The pin positions were frozen with the
outline at release 1.0 and are restored after the pin placer in every later
layout, so the NIC top sees no change of pin, layer or position.

10.4 Power grid
---------------

Signals route on M1 to M7. The grid uses M1 and M2 rails, straps on M5 to M7
where the macro pins and rails need them, and a mesh on M8 and M9 that also
carries the block's supply pins. The 46 mW of macro power (eight data macros at
5 mW, two tag macros at 3 mW) sits in the north row, so the mesh is denser
there. The M4 supply pins of each macro are strapped from M5. The static IR
drop limit is 3% of the supply on each rail.

10.5 Clock roots and tree
-------------------------

clk_core and clk_host enter at the middle of the south edge. The clock roots
sit at the centre of the logic region, about 45 um from the south edge. The
clk_core tree runs its trunk on M6 and M7 with a non-default rule. The farthest
sinks, the corner flip-flops of the logic region and the clock pins of the
outer macros, are within about 200 um of the root, which keeps the insertion
delay within 350 ps at SS (section 11.6). Skew outside the scheduled groups is
held to 80 ps.

10.6 Skew schedule
------------------

The planned offsets are listed below.

============================ ============== ===================================
Group                        Offset         Reason
============================ ============== ===================================
tag macro clock pins         early, 40 to   more time after the tag access in
                             80 ps          cycle 2, paid from cycle 1
miss-file entry flip-flops   late, at most  more time for the hit-dependent
                             50 ps          decision in cycle 2
data macro clock pins        none, or late  cycle 4 has slack
                             if cycle 6
                             needs it
============================ ============== ===================================

Offsets are sized from placed timing, and each is held within 15 ps of its
sized value at SS. Macro inputs are driven from the normal tree. The 50 ps hold
requirement of the macros and the late miss-file offset cost hold at FF. Hold
on the miss-file entries is repaired on the roughly 650 source nets of the
cycle-1 register, not at the 5,600 entry flip-flops. At about five HB1xp67
(0.058 um2) a net this costs about 190 um2, 20% of the hold-buffer limit.

The hold repairs after the tree and on the global routes work on estimated
wires and on a tree that later stages still balance, and they leave many
chains of hold buffers with hold to spare. Before the ECO stage, a hold
buffer is therefore taken out where every path through it keeps 16 ps of
hold without its delay, at SS and FF, in func, in shift, and in func with
the test pins free (flow/hold_giveback.tcl). The ECO stage then repairs hold
below 5 ps. On release 2.1's layout the hold buffers take 6.50% of the
standard-cell area (9,204 buffers, run F23), against 8.63% without the
giveback (run F22).

The sized offsets are listed below. Release 2.0 sizes them at 1,000 MHz,
where the schedule of release 1.5, sized at 937.5 MHz, left cycle 1 into the
tag macros 45 ps more slack than cycle 2 out of them (+119.3 against
+74.0 ps at SS, run E24), while the miss-file entries stayed balanced. The
one layout carries the same offsets at both grades.

============================ ============ ============ ========================
Group                        Release 1.5  Release 2.0  Achieved at SS, 2.0
============================ ============ ============ ========================
tag macro clock pins         -60 ps       -80 ps       -72.8 ps (run E25)
miss-file entry flip-flops   +35 ps       +35 ps       +40.4 ps (run E25)
============================ ============ ============ ========================

Each offset is listed with its reason and its achieved value in the RMC Slice
Skew Schedule, which is written from the routed layout.

10.7 Port cells
---------------

Every data port has one cell of its own next to its pin. An input port drives
exactly one BUFx2 and nothing else, and an output port is driven by exactly
one BUFx2, whose input is the net that the logic drives. The clock pins
(clk_core, clk_host and clk_scan) get no port cell, since their roots and
trunks are planned in section 10.5, and cfg_aclk keeps the clock buffer
u_aclk_buf of section 6 as its driver. The reset pins get the cells of section
10.8 in place of a BUFx2. The inputs that the logic does not read (req_addr[2:0],
cfg_wdata[30:7] and cfg_wstrb[2:1]) get a port cell too, with its output open,
so that every input shows the same capacitance to the NIC top. The last cell of
each scan chain drives the input of its scan_out port cell. The port cells are
inserted once the pins are in their frozen positions, placed against the edge
beside their pins, fixed and marked do-not-touch before global placement, so
that no later repair moves, resizes or bypasses them. Each timing
view then carries the input capacitance of one BUFx2 and the drive of one BUFx2
on each data port, whatever the placement behind it.

The views comparison at the NIC top allows 5 ps on each port figure. The error
of a timing model on a port comes from the pin net, which a Liberty pin carries
as one lumped capacitance while the routed block sees a distributed RC. It
grows with the product of the net's resistance and capacitance, so with the
square of its length. Release 1.0 read 21.2 ps at 107 um (req_data[420]), which
gives about 1 ps at 23 um. A fifth of the 5 ps is given to the pin net, the
rest being kept for the slew and table terms of the model, so the greatest
Manhattan distance from a pin to its port cell is 20 um,
which bounds the routed length of the pin net. The floorplan check of CI holds
every data port to it.

The north pins stand in the middle gap of the macro row, where the standard
rows of the core end. Forty short rows with a tap at each end are added at
the top of the gap, before the power grid, so that its rails reach them. At
0.27 um a row they form a band 10.8 um high, from y 159.84 um to the top of
the core at 170.64 um, and 12.47 um wide between the halos of the two
middle data macros. The port cells of the north pins take the upper rows.
The rows below them hold the window of the cfg reset (section 10.8), and
every other free site of the band is blocked, since other logic placed
there would hang on 80 um of wire down the gap. The blockages are taken off
before fill, so that the fill closes the n-wells of the port cells to the
taps.

A BUFx2 costs 24 ps at SS behind an input pin, where it drives one short net,
and about 50 ps in front of an output pin with the 5 fF load of the
constraints. Both are well inside the at least 504 ps that section 11.5 leaves
inside the block. rsp_ready, the tightest input, drives the hold enable tree of
the east output register from its port cell, through buffers that repair
sizes. At the request inputs the cell adds delay ahead of the input queue,
which raises the thin hold margin of release 1.0 there.

10.8 Reset pins
---------------

Each reset pin (rst_core_n, rst_host_n, rst_cfg_n) drives one BUFx24, fixed
against the edge beside its pin and marked do-not-touch. The BUFx24 drives the
net to its synchronizer (section 7.1). The buffers of rst_core_n and rst_cfg_n
also drive the OR gate of the divider hold synchronizer in u_clock_root
(section 6). The net from each BUFx24 is routed with a non-default rule of
twice the minimum spacing on M1 to M7, so that a switching neighbour cannot
couple a glitch onto an asynchronous clear. The pin net itself is under 20 um
long. The synchronized reset trees behind the synchronizers are ordinary nets
and are repaired for slew like any other. On the routed design the router must
report no net ahead of a set or reset pin that crosstalk could flip.

The spaced net takes no repeater, so its loads are kept in a placement region
near its BUFx24. For rst_core_n and rst_host_n the region extends 10 um each
way from the nearest point of the logic rows, and it holds the synchronizer
with the other loads of the net. For rst_cfg_n the region is a window of the
gap rows of section 10.7, right below the north port cells, at x 169.34 to
181.82 um and y 159.84 to 169.56 um. It holds the cells below, 54 on the
layout of release 1.5.

* u_reset_cfg and the other loads of the spaced net that the region of
  rst_core_n does not already hold.
* The inverters and buffers that these cells drive, such as the inverter
  between the flip-flops of u_reset_cfg and its scan bypass.
* The gates that force the AXI4-Lite outputs low, that is the driver of each
  cfg\_ output port cell and the inverters and buffers of the two levels
  ahead of it. A flip-flop or a do-not-touch cell is never taken in.

The synchronizer and the output gates then stand at the top of the gap. The OR
gate of the divider hold reads both spaced nets and is placed in the region of
rst_core_n, so the spaced rst_cfg_n net also runs down the gap to it, about
85 um on M7 on the layout of release 2.0. In release 1.3 the clear ran some
90 um down the gap to the synchronizer at the nearest logic row and back up to
the port cells. The core and host synchronizers keep their regions at the
nearest logic rows.

Without the synchronizer beside them, the cfg unit's registers part, most
of them to the lookup unit under the tag macros, which stretches the clk_cfg
tree and the paths between the cfg and core registers. The cells named
u_cfg_regs are therefore held in a region at the mouth of the gap, x 125.58
to 165.58 um and y 64.62 to 84.62 um, west of the core reset's region and
2 um below the macros.

10.9 Spare cells
----------------

Spare cells are placed with the base layers, so that a later change can be
made in metal alone. Each unit of section 2 that holds registers gets one group
at the centre of its registers, so that every register of the unit lies within
about 40 um of it where the unit's extent allows. The groups are written in the
RTL as eight instances of rmc_spare_group in rmc_slice, spare_req_in to
spare_cfg_regs, named after their unit without its u\_ prefix. Each cell is a
kit cell with the keep attribute, so synthesis neither removes nor merges it.
A group contains the cells below, and the cfg group is larger.

============ ====== ===== =====================================================
Cell         Each   cfg   Connection in the RTL
             group  group
============ ====== ===== =====================================================
SDFHx1       2      2     u_flop_0 and u_flop_1: CLK on the root of the unit's
                          clock (an ungated leaf in the layout), D and SI on
                          the flip-flop tie, SE on scan_en
NAND2x1      4      14    g_nand2[i].u_cell: inputs on the NAND2 tie, output
                          open
NOR2x1       4      4     g_nor2[i].u_cell: inputs on the NOR2 tie, output open
AO22x1       2      4     g_ao22[i].u_cell: inputs on the AO22 tie, output open
OA22x2       2      2     g_oa22[i].u_cell: inputs on the OA22 tie, output open
INVx2        4      12    g_inv[i].u_cell: input on the INV tie, output open
BUFx2        4      12    g_buf[i].u_cell: input on the BUF tie, output open
TIELOx1      7      7     one tie for each kind of cell: u_flop_tie,
                          u_nand2_tie, u_nor2_tie, u_ao22_tie, u_oa22_tie,
                          u_inv_tie, u_buf_tie
Total        29     57
============ ====== ===== =====================================================

A flat name joins the group and the cell, for example
spare_cfg_regs.g_nand2[3].u_cell or spare_cfg_regs.u_flop_0. The eight groups
hold 260 cells, 56 of them ties, and 24.70 um2. Every kind of cell has a tie
of its own, so that each tie stays inside the fanout limit of section 11.7.
The NAND2 tie of the cfg group drives the most pins, those of its 14 cells.

The cfg group is sized from the use of release 1.4. Its change took 40
spares in all (13 NAND2x1, 2 NOR2x1, 3 AO22x1, 11 INVx2, 9 BUFx2 and both
flip-flops of the cfg group), and 18 of them came from the cfg group. The cfg
group alone now holds at least one more gate of each of these kinds than that
change took from all groups together, and two flip-flops on clk_cfg. The other
groups keep the contents of release 1.3.

The groups serve the eight units from u_req_in to u_cfg_regs. The clock root
and the reset synchronizers get none, since their few flip-flops are the
clk_cfg divider and the synchronizers, which a metal change must not alter.
u_host_link has one spare flip-flop on each of its clocks, clk_core and
clk_host, and u_cfg_regs has both on clk_cfg. The layout handles the groups in
the steps below.

1. At the start of the floorplan, every spare cell and both ties of each bit
   of the revision byte of ID (RMC Slice Integration Notes, section 12.4) are
   marked do-not-touch with their tie nets, ahead of the tie fanout repair,
   which would otherwise give every tied pin a tie of its own.
2. After the first global placement, each group is moved to the median of its
   unit's registers, and the chains are stitched. A spare flip-flop then takes
   its SI from the nearest chain of its own clock root and keeps D on its tie.
3. After the second global placement, each group is fixed on the free sites
   nearest the median of its unit's registers, before the clock tree is
   built.

No later repair moves, resizes or removes a spare cell, and the spare
flip-flops stay in their chains, so scan remains full. SDFHx1 has only the
output QN, which also carries the chain, so a later change reconnects D and
takes its output from QN, and the chain passes through unchanged. The spare
cells are counted apart from the logic in every size figure.

Each spare flip-flop is a register of the RTL, so sign-off equivalence finds
a counterpart for it and decides every register, the 16 spare flip-flops
included. On the first layout of release 1.5 the check passed 6 of 6 items.
Releases 1.2 and 1.3 created the groups in the layout, and there the check
left one spare flip-flop of the cfg group undecided.

11. Derived Sizes and Margins
=============================

The flip-flop counts and the synthesized area below come from the synthesis of
the whole block at 16 miss-file entries, before scan insertion and layout
repair. The other figures are estimates. They rest on that synthesis, on
placement estimates and on the typical-only model of the SRAM macros, whose
access time is derated by 10%. The run records replace them with the figures
of the placed and routed design.

11.1 Flip-flops by unit
-----------------------

The netlist first synthesized at 16 miss-file entries held 25,285
flip-flops, listed below by unit. At the chosen 8 entries the block of
release 2.1 holds 19,782 (run F23), and the miss file about 5,590 of them (8
entries and 32 targets, with 4,096 atomic operand bits). The host link's
answer FIFO of 32 words adds 96 of them.

============== ======= ========================================================
Unit           Flops   Registers
============== ======= ========================================================
rmc_req_in     1,904   3 entries of 633 bits, pointers, req_ready
rmc_pipe_arb   668     cycle-1 register with source and entry, credits, holds
rmc_lookup     582     LRU 384, held row fields 140, error counters 32, walk
rmc_miss_file  11,239  16 entries and 64 targets, with 8,192 atomic operand
                       bits
rmc_data_path  2,923   cycle-3, cycle-4, read and write registers, with
                       rmc_atomic
rmc_rsp_out    4,218   response register, 6 buffer entries and east output
                       register of 525 bits each
rmc_host_link  3,634   three crossing FIFOs, eviction buffer of two lines,
                       host-side write-back registers and records
rmc_cfg_regs   108     AXI4-Lite registers, IRQ, INJECT
clock, resets  9       clk_cfg divider and its hold, three reset synchronizers
Total          25,285
============== ======= ========================================================

11.2 Cell area and outline
--------------------------

The cell area at 8 miss-file entries is built up below. The first line is the
synthesis of the whole block, without scan cells and before layout repair,
whose 45,557 cells include the ten macros. The scan flip-flop (SDFHx1, 0.3645
um2) is 0.073 um2 larger than the plain one, and the 8 flip-flops of the reset
synchronizers stay plain. The last two lines of standard cells are estimates.
Placement of the trial layout gave 53,806 standard cells.

=============================================== ======= =========
Item                                            Cells   Area um2
=============================================== ======= =========
standard cells at synthesis                     45,547  8,424
scan flip-flops for 19,625 plain ones                   1,431
timing-driven sizing, buffers and clock tree,           1,971
20% (estimate)
Standard cells (estimate)                               11,826
Macros (8 x 1,404.5 and 2 x 1,556.1)            10      14,348
=============================================== ======= =========

The outline was first planned at 16 entries, from a trial figure of 14,980
um2 of standard cells, which gave a core of 297.6 by 186.0 um. The miss file
takes over 40% of the standard-cell area at 16 entries, so MISS_ENTRIES moves
the outline most. Each entry costs about 1,740 cells after synthesis, and 8
entries come nearest the planned 50,000 placed cells.

At 8 entries the synthesis gives 8,424 um2 of standard cells, and 9,855 um2
with every flip-flop counted as its scan cell. At 53% utilization the core
needs (9,855 + 14,348) / 0.53 = 45,666 um2, which at 1.6 to 1 gives a width of
(45,666 x 1.6) ^ 0.5 = 270.3 um. The floorplan rounds this to 270.32 by 168.43
um on the site and row grid (1.605 to 1), at 53.4% utilization. A 20% allowance
for repair and the clock tree (estimate) would fill it to about 57.5%.

At RTL freeze the synthesis of the frozen RTL gives 9,900 um2 with every
flip-flop counted as its scan cell, and the same rule gives a core of 270.54
by 168.48 um (1.61 to 1) at 53.2%, with a margin of 2.16 um on each side: a
die of 274.86 by 172.80 um, 47,495.8 um2. This is the frozen outline.
The hold-buffer limit of 8% of standard-cell area is about 950 um2, and the
SLVT limit of 25% of cells is about 13,450 cells at the placed count.

11.3 Response credit loop
-------------------------

A credit is taken at admission in cycle 1. The response is accepted on the
east pins at the end of cycle 7 at the earliest, and the registered credit
return is counted for admission in cycle 8. A credit is therefore out for 7
cycles, so 7 credits would just sustain one responding operation a cycle. The
eighth credit keeps that rate through one cycle of rsp_ready low. rmc_rsp_out
holds 8 responses (the response register, 6 buffer entries and the east output
register), one for each credit, and can take all admitted responses while
rsp_ready is low. The workload run confirms the loop with get_hits_per_cycle
at 1.0.

11.4 Cycle-2 budget at SS
-------------------------

Cycle 2 is the binding path at SS. The budget below follows the tag-hit branch
from the tag macro clock pin to the entry flip-flops of the miss file. The
SEC-DED branch runs beside it and joins at the entry write enable.

=============================================================== ======
Step                                                            ps
=============================================================== ======
tag macro access, 218 ps typical with the 10% derate            240
macro pins to the lookup, about 50 um                           40
raw tag compare, 33 bits, four ways                             110
way hit and state qualify                                       30
final merge or allocate choice from the precomputed compares    90
wire across the miss-file region, about 90 um                   80
hit-dependent enable to the valid, count and mask flip-flops    120
flip-flop setup                                                 30
5% OCV on the cell and net delays                               25
Total                                                           765
Period less 32 ps setup uncertainty                             1,035
Margin before the scheduled offsets                             270
Period less 30 ps setup uncertainty at 1,000 MHz                970
Margin before the scheduled offsets at 1,000 MHz                205
=============================================================== ======

The SEC-DED branch takes 240 ps for the access, 40 ps of wire, 250 ps for the
syndrome over 42 bits and 40 ps for the error flag, and it meets the enable
tree at 570 ps. The early tag clock and the late entry clock add up to 130 ps
to the margin.

11.5 Port budgets
-----------------

The external delays are counted from the mean clock arrival at the port
registers. They are the same at both grades. The time left inside the block
is listed below at 937.5 MHz and at 1,000 MHz.

=============== ========== ======== =========== ========= ========= =====================
Interface       Clock      Period   External    Inside    Inside at First or last flop
                                                          1,000 MHz
=============== ========== ======== =========== ========= ========= =====================
req_* in        clk_core   1,067 ps 480 ps      555 ps    490 ps    input queue
req_ready out   clk_core   1,067 ps 480 ps      555 ps    490 ps    req_ready flip-flop
rsp_* out       clk_core   1,067 ps 530 ps      505 ps    440 ps    east output register
rsp_ready in    clk_core   1,067 ps 530 ps      505 ps    440 ps    output register hold
                                                                    enable
host_* in, out  clk_host   1,000 ps 400 ps      570 ps    570 ps    host-side registers
cfg_* in, out   cfg_aclk   2,133 ps 1,070 ps    999 ps    870 ps    AXI4-Lite registers
scan_* in, out  clk_scan   10 ns    4.0 ns      5.7 ns    5.7 ns    chain ends
=============== ========== ======== =========== ========= ========= =====================

The inside figure is the period less the external delay and the setup
uncertainty. rsp_ready is the tightest, because it drives the hold enable of
the 525 flip-flops of the east output register directly. Only its copy for the
credit return is registered.

11.6 Insertion delay budget
---------------------------

The clk_core insertion delay at SS is budgeted below.

============================================================= ======
Stage                                                         ps
============================================================= ======
south pin to the root, 45 um                                  40
root clock mux                                                35
trunk on M6 and M7, about 150 um, three buffers               120
clock gate                                                    50
leaf buffer and leaf wire                                     55
Total                                                         300
Limit                                                         350
============================================================= ======

The 50 ps left over covers the farthest macro clock pins. An early offset on
the tag macro clock pins shortens their branch and does not add to the total.

11.7 Fanout limit
-----------------

Neither the Liberty nor the constraints otherwise bound fanout, so the limit
is derived here from the library and set with set_max_fanout in the
constraints of both modes.

* Drive: BUFx3_ASAP7_75t_R, the cell that placement repair uses most often
  to split loads for slew (release 1.2), at SS, where it drives weakest.
  With an 80 ps input slew its output rises in 223.8 ps into 46.08 fF and in
  442.4 ps into 92.16 fF, so it reaches the Liberty's 320 ps slew limit at
  about 66.4 fF.
* Typical sink: 0.62 fF of input pin (the mean over the 169,089 data sink
  pins of release 1.2's final netlist at SS) and 0.82 fF of wire (the mean
  wire capacitance for each sink over the signal nets in sign-off's
  extraction of release 1.2), 1.44 fF in all.
* Limit: 66.4 / 1.44 = 46.1, so no net drives more than 46 pins.

The limit holds for every net: clock nets, whose leaf clusters the tree
builder fills up to it, the reset and scan enable trees, and the tie cells of
the spare groups, of which none drives more than 28 pins (section 10.9). In
release 1.2, 75 nets drove more than 46 pins, 19 of them clock leaves, and the
largest drove 64.

12. Protocol Model Findings
===========================

12.1 Models and runs
--------------------

The message protocol and the pipeline's use of the tag state, the miss file and
the eviction buffer are model-checked in Murphi with Rumur. Both models keep
the rules of sections 3 to 5 as the RTL keeps them, except that the host-link
model has no host reset and, after its core reset, does not hold snoops
behind a write-back held through the reset (section 5.3). The testbench
checks those two rules. Both have two line
addresses, two flows, two miss-file entries of two targets, one eviction slot,
two data values per line, three requests and one write by another agent in a
run. The host-link model adds one core reset. The pipeline model puts both
lines in one set and steps the input queue, the source priority, the holds and
the squash of section 3.3 cycle by cycle. One tag read in a run of the
pipeline model can meet a correctable error, and the operation is then issued
again with the held row as sections 3.4 and 9.5 give it. ``make model`` runs
the checks below on four threads, each within 300 s.

======================= ============ ========= ================================
Run                     States       Time      Setting
======================= ============ ========= ================================
host_link               7,737,260    51-57 s   atomics, one core reset
lookup_pipe             12,440,298   75-77 s   one way, idle cycles, atomics,
                                               tag errors
lookup_pipe_ways        26,656,134   128-142 s two ways, atomics, reaches R2
lookup_pipe_ways_idle   11,925,495   77-82 s   two ways, idle cycles, reaches
                                               R2
lookup_pipe_ways_errors 23,958,613   123-131 s two ways, tag errors, reaches
                                               R2 and E3
======================= ============ ========= ================================

Each run checks ownership (one writer, no shared copy beside an owner), data
(owned data and host memory current, no stale fill or write-back), per-flow
order, one live entry per line, one line in one way, deadlock and unexpected
messages (a fill for no request, an S grant to READ_OWN, a snoop write-back
without a snoop, an ID reused before its fill, a dirty answer ahead of its
data).

The two-way runs also check that case R2 of the RMC Slice Design Review is
reached. A put to a pending line is turned away in cycle 2 because its flow
waits on another entry, and it is later accepted into that line's entry, whose
fill is still outstanding, and marks its bytes there. A cover check fails the
run when no state gets there. Two entries are enough for this, one for the
line and one for the put's flow, but the two pending lines need two ways of
the set, so the one-way run cannot reach it (``make model-faults`` shows that
run failing the check). A third entry adds no state while there are two line
addresses, because each line has at most one entry. It is used only in the
run of FIX_ONE_ENTRY (section 12.2), where a second entry for a line is
allowed.

The tag error is correctable, and any one tag read of a run can meet it, in a
request, a fill, a snoop or a replay. An uncorrectable error is issued again in
the same way and differs only in the way that it invalidates and in the error
flag. The operation in cycle 2 is cancelled, the operation in cycle 1 is
squashed, and the repair write takes cycle 3. The same source then issues the
operation alone with the held row, once no data write holds cycle 1 and, for a
request or a replay, in a cycle that is not idle. Each issue again is checked
to carry the operation that met the error, and the held row is checked against
the tag row when it enters cycle 2.

The run with two ways and tag errors also checks that case E3 of the RMC Slice
Design Review is reached. At the issue again of a replay, another entry has
become the first ready one. A second cover check fails the run when no state
gets there. Two live entries need two ways, so the one-way run cannot reach it
either, and ``make model-faults`` shows that run failing this check too.

The models leave out the following.

* Four requests in a run. With four, the one-way pipeline run passed once in
  286 s (56 million states), and the host-link run passed the time limit above
  53 million states, so both keep three. A two-way run with both idle cycles
  and atomics passed in 230 s (36 million states) and was split in two to keep
  a margin under the limit. Tag errors added to those two runs took 349 s (75
  million states) with atomics and 203 s (34 million states) with idle cycles,
  so the two-way run with tag errors has neither.
* More than one tag error in a run, uncorrectable tag errors, BAD_OPCODE, byte
  merging (a put writes the whole line) and host resets, for which an ERROR
  grant stands in. The models therefore carry no error flag and neither error
  status of section 9.4, and the bench cases of those statuses stand in for
  them. The host-link model has no tag errors.
* The abort source of section 9.5. Without host resets no entry is marked, so
  the model reaches case E3 only in its replay form. The form in which a fill
  reaches the head of the FIFO or another entry is marked before an abort
  issues again is left to the bench.
* Sets. Both lines share one set, so the row held for one entry is also the
  row of the other. The fault of case E3 is found by the check on the issued
  operation, not by a wrong decision.
* Response credits. An idle cycle of the pipeline model stands for a cycle
  without a credit, which holds replays and requests but not fills or snoops.
* Livelock. An operation that is turned away issues again only once a table
  that it depends on has changed, and a replay that waits for the eviction
  slot issues again at once.
* A host that breaks H1 to H6.
* In the host-link model, ways, cycles and beats. The slice moves in whole
  steps and a fill is one message.
* In the pipeline model, the crossing FIFOs and resets. Its victim is an empty
  open way, else the lowest open way in place of the pseudo-LRU choice, and a
  replay comes from the lowest ready entry, as in the RTL.

R5 of the RMC Slice Design Review is a timing matter and is not modelled.

12.2 Faults and counterexamples
-------------------------------

Each model carries switches that each remove one rule. ``make model-faults``
clears them one at a time, and a run passes only when the checker then fails.
The first fault that the four threads meet can differ from run to run, so
some rows name more than one.
The switches, the review cases of the RMC Slice Design Review that they cover,
and the faults found are listed below.

==================== ================ ========================================
Switch               Case covered     Fault found with the rule removed
==================== ================ ========================================
FIX_SAME_SET         R1, section 3.3  cycle 1 acts on a row that cycle 2
                                      rewrites, a stale read, a second
                                      writer or a held row older than the
                                      tag row (pipeline)
FIX_MASK_CLEAR       R3, rules 3, 6   mask applied again after a snoop (both)
FIX_RESET_ANSWER     R4, section 7.2  snoop never answered (host link)
FIX_RESET_WB         R4, section 5.1  write-back beat 1 lost (host link)
FIX_SHARED_PUT_ERR   R6, rule 9       failed put's bytes readable in S (both)
HOLD_MISS_ON_WB      F4, rule 8       read sent ahead of the line's
                                      write-back, a stale fill or a late
                                      EVICT write-back that frees a line the
                                      slice owns again (both)
DELIVER_IN_ORDER     H3, section 5.1  snoop delivered before the fill (host
                                      link)
FIX_ONE_ENTRY        R2, rule 4       second live entry for a pending line
                                      (pipeline, three entries, two ways)
HOST_WB_FIRST        R4, section 7.2  host memory stale after an err=1 answer
                                      (host link)
FIX_SAME_SOURCE      E3, section 9.5  held row issued with the replay of
                                      another entry (pipeline, two ways)
==================== ================ ========================================

HOST_WB_FIRST is a rule of the host, not of the slice. With the models brought
to the design's rules, the host-link model found one counterexample against a
host that keeps only H1 to H5. A put made a line M, and an INVALIDATE moved its
data to the eviction slot. The write-back reached the host-side registers, and a
core reset came before the host took it. The host side answered the snoop
hit=0, dirty=0, err=1 at once (section 7.2), and the host acted on that answer
while its memory still held the line from before the put. A read by another
agent then returns stale data, and a write by another agent is lost when the
write-back is taken. The model's host therefore takes a write-back of the line
that host_wb presents before it acts on an err=1 answer for that line, which is
host obligation H6 of section 5.2.

With FIX_SAME_SOURCE cleared, the pipeline model reaches case E3 as follows.
A get of line X (flow A) and a get of line Y (flow B) miss in an empty set.
Entry 0 reserves way 0 for X, entry 1 reserves way 1 for Y, and both send
READ_SHARED. The host answers Y and then X, both with grant ERROR, so neither
fill writes a row. The cycles are listed below, counted from the cycle in
which the fill of X is in cycle 1.

===== =============================== =========================================
Cycle Cycle 1                         Cycle 2
===== =============================== =========================================
n-2   fill of Y (entry 1)             none
n-1   none                            fill of Y, entry 1 retires in error and
                                      is ready from n
n     fill of X (entry 0), ahead of   none
      the replay
n+1   replay of entry 1, its tag read fill of X, entry 0 retires in error and
      meets a correctable error       is ready from n+2, no squash
n+2   none                            replay of entry 1 cancelled
n+3   issue again, the first ready    none, the repair write is in cycle 3
      entry is entry 0
===== =============================== =========================================

Without the fix, the replay of entry 0 is issued in cycle n+3 with the row held
for entry 1. With the fix, nothing is issued in n+3, the replay of entry 0
reads the row from the macro in n+4, and the replay of entry 1 follows in n+6.
Both flows are answered HOST_ERROR. In the model both lines share a set, so
the held row still matches. In the slice, with X and Y in different sets, the
replay of X would be decided on the row of Y's set.

The first build of the host-link model found one counterexample with every
rule in. A snoop met a dirty line in the eviction buffer and decided hit=1,
dirty=1 in cycle 2, but the host took the write-back's last beat before the
answer was queued. The answer then waited for a write-back that had left and
was never sent, which the rule on dirty answers in section 5.3 (D5 below)
prevents.

The directed cases of the testbench that cover the counterexamples and faults
are listed below.

=============================== ==============================================
Finding                         Directed case
=============================== ==============================================
dirty answer meets a leaving    snoop_meets_leaving_writeback, in which the
write-back (D5)                 write-back of the snooped line is released 0
                                to 15 host cycles after the snoop is taken and
                                every answer must be sent
DELIVER_IN_ORDER                fill_before_snoop_order
R1, R3, R4, R6, F4, R2 (put     the cases named for them in the RMC Slice
waits until the entry retires)  Design Review
R2, put joins the entry while   second_entry_put_join
its fill is outstanding
err=1 answer ahead of a         core_reset_err_answer_before_writeback (resets
presented write-back, H6        runs)
=============================== ==============================================

The cases of the last two rows are these. In the first, one flow puts to
line X (a miss that asks for ownership), a second flow gets line Y (a miss) and
then puts to X with other bytes. The second put is held at the head of the
input queue. The host answers Y first, the get of Y is answered, and the put
then joins X's entry while X's fill is still held back. When the fill of X
comes with grant E, the line must hold the fill's data with the bytes of both
puts, in the way written M, and both puts and the get are answered in their
flows' order with one entry live for X throughout. In the second, a put makes a
line M and the host snoops it with INVALIDATE while holding host_wb_ready low.
A core reset of 32 ns then comes while host_wb_valid is high. The snoop must be
answered hit=0, dirty=0, err=1 while the write-back is still presented, the
write-back must then complete with the put's data when host_wb_ready rises,
and a get of the line after the tag walk must return that data.

12.3 Rules settled by the models
--------------------------------

The rules below were settled while the models were built, and each is stated
in the section named as the design keeps it. The models keep each rule as the
RTL does. D1, D2, D4, D6 and D11 were first modelled in another form and have
since been changed to the design's rule, and D6 then gave the counterexample of
section 12.2, which host obligation H6 (D15) answers.

=== ================================================================ =========
No. Rule                                                             Section
=== ================================================================ =========
D1  S grant over marked bytes writes S and keeps the mask,           rule 6
    ownership asked again by an atomic target only
D2  put replay always acknowledged                                   rule 7
D3  a request meeting an entry that retires in error waits for it    rule 9
D4  a request whose line is in the eviction buffer is turned away    rule 8
D5  dirty answer waits only while its slot holds the line            5.3
D6  error answers after a core reset do not wait for the host-side   7.2, H1
    write-back
D7  no fill for a line with an unanswered snoop, one snoop per line  H4, H5
D8  a match against a live entry wins over a tag hit                 4.3
D9  flow's youngest is the latest allocated entry with its target    4.3
D10 holds of cycle 1 behind cycles 3 and 4, squash behind a row      3.3
    write decided in cycle 2
D11 a snoop waiting for a slot holds the fills behind it             3.3
D12 miss with a dirty victim turned away while both slots are taken  rule 1
    or the host link is down
D13 DOWNGRADE of a line in S answers hit=1, dirty=0                  5.3
D14 put or atomic hitting S sends READ_OWN at once                   rule 2
D15 the host takes a presented write-back of a line before it acts   H6
    on an err=1 answer for that line
=== ================================================================ =========

13. Verification
================

The self-checking testbench (rmc_slice_tb) is written from this specification,
the RMC Slice Interface Specification and the reference model, and apart from
the RTL. It drives and watches the ports only, and its host model keeps the
obligations H1 to H6 of section 5.2. Its runs are workload, random, directed,
errors, limits, resets, cfg and link. The workload run holds get_hits_per_cycle to at
least 1.0 and get_hit_latency_cycles to at most 7, and the cases that cover the
design review are named in the RMC Slice Design Review.

The premises on which the surviving mutants are judged equivalent at the ports
are held by assertions bound into the RTL, which the simulator runs of the
testbench (``make sim``) compile beside it. The sign-off bench leaves them out,
because it must also run on the netlists, which have no RTL modules to bind
to. Each assertion has a bad input in tests/cases/premises on which it fails.
The premises and their assertions are listed in run record 003.
