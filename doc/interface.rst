..
   -----------------------------------------------------------------------------
   interface.rst : ports, registers and ordering of the cache slice
   -----------------------------------------------------------------------------

=================================
RMC Slice Interface Specification
=================================

1. Ports
========

The slice has five interfaces and a group of clock, reset and test pins. All
signals are sampled and launched on the rising edge of the clock named below,
valids and readies are active high, and resets are active low. The port
budgets are external delays, counted from the mean clock arrival at the port
registers.

=================== ======== ===== ========== ================= =======
Interface           Prefix   Edge  Clock      Budget in / out   Section
=================== ======== ===== ========== ================= =======
Request             req\_    west  clk_core   480 / 480 ps      2
Response            rsp\_    east  clk_core   530 / 530 ps      3
Host link           host\_   south clk_host   400 / 400 ps      4
AXI4-Lite control   cfg\_    north cfg_aclk   1,070 / 1,070 ps  5
Test                scan\_   north clk_scan   4.0 / 4.0 ns      7
=================== ======== ===== ========== ================= =======

All valid/ready channels follow the same rules. A transfer takes place on a
rising edge at which valid and ready are both high. Once valid is high, it
stays high and the payload stays unchanged until the transfer. A sender must
not wait for ready before raising valid, and ready may rise or fall at any time
without a transfer. The slice keeps these rules on the channels that it drives
and relies on them on the channels that it receives.

2. Request Port
===============

2.1 Signals
-----------

The request port is listed below.

=============== ===== === ======================================================
Port            Width Dir Description
=============== ===== === ======================================================
req_valid       1     in  a request is presented
req_ready       1     out the slice can take a request, driven from a flip-flop
req_opcode      3     in  opcode (section 2.2)
req_flow        8     in  flow ID
req_addr        46    in  host byte address
req_mask        64    in  put byte mask, bit i enables byte i
req_data        512   in  put data, byte i in bits 8i+7:8i, atomic operands
=============== ===== === ======================================================

req_ready is low during a core reset, after it until the tag walk has ended
and the host link has been up (STATUS bit 9 low) at some time since that
reset, and whenever the input queue is full. A host reset alone does not lower
it. The queue holds three requests, and with req_ready high the slice takes
one request a cycle.

2.2 Opcodes
-----------

The opcodes are listed below.

==== ====== ===================================================================
Code Name   Operation
==== ====== ===================================================================
0    GET    read the whole line
1    PUT    write byte i of req_data where req_mask[i] is 1
2    ADD    word = word + req_data[63:0], modulo 2^64
3    SWAP   word = req_data[63:0]
4    CAS    word = req_data[63:0] if word equals req_data[127:64]
5..7        reserved, answered BAD_OPCODE
==== ====== ===================================================================

An atomic (ADD, SWAP, CAS) acts on the 64-bit word at req_addr[5:3] and
returns the old word. A put with an all-zero mask is still acknowledged. A put,
and an atomic whether or not its compare succeeds, needs ownership of the line
and leaves it in M. A reserved opcode is answered in flow order like any other
request and changes nothing else.

2.3 Address
-----------

The address fields are listed below. req_mask is ignored except by a put, and
req_data is ignored by a get.

================= =============================================================
Bits of req_addr  Use
================= =============================================================
45:6              line address, sent to the host as host_req_addr
45:15 and 7:6     stored tag, 33 bits
14:9              set
8                 bank
7:6               slice interleave in the NIC, also part of the tag
5:3               atomic word
2:0               ignored
================= =============================================================

3. Response Port
================

3.1 Signals
-----------

The response port is listed below.

=============== ===== === ======================================================
Port            Width Dir Description
=============== ===== === ======================================================
rsp_valid       1     out a response is presented
rsp_ready       1     in  the NIC takes the response
rsp_opcode      3     out opcode of the request
rsp_flow        8     out flow of the request
rsp_status      2     out status (section 3.2)
rsp_data        512   out response data, byte i in bits 8i+7:8i
=============== ===== === ======================================================

rsp_ready drives the hold enable of the east output register directly, and a
response can be taken in each cycle. Each accepted request gets one response,
except across a core reset (section 8.11).

3.2 Status and contents
-----------------------

The status codes are listed below.

==== =========== ==============================================================
Code Name        Meaning
==== =========== ==============================================================
0    OKAY        the request took effect
1    TAG_ERROR   the request's lookup met an uncorrectable tag error, and the
                 request took no effect
2    HOST_ERROR  the host answered the line's request with grant ERROR, or
                 the request needed the host while the link was down (section
                 8.11), and the request took no effect
3    BAD_OPCODE  reserved opcode, no effect
==== =========== ==============================================================

The response data depend on the opcode and status as listed below.

=================== ===========================================================
Response            rsp_data
=================== ===========================================================
GET, OKAY           the whole line
atomic, OKAY        old word in bits 63:0, zero above
PUT, OKAY           zero
any error status    zero
=================== ===========================================================

3.3 Order and latency
---------------------

Responses leave in request order within each flow. Between flows the order is
free. A GET accepted in cycle 0 that hits, with no contention and rsp_ready
high, has rsp_valid on the east pins in cycle 7, and a stream of such gets is
answered at one a cycle. A request held at the head of the input queue holds
the requests behind it, of all flows.

4. Host Link
============

4.1 Signals
-----------

The host link ports are listed below. All are on clk_host.

=================== ===== === ==================================================
Port                Width Dir Description
=================== ===== === ==================================================
host_req_valid      1     out read request presented
host_req_ready      1     in  host takes the read request
host_req_type       2     out READ_SHARED 0, READ_OWN 1
host_req_id         5     out ID, the miss-file entry index
host_req_addr       40    out line address
host_fill_valid     1     in  fill beat presented
host_fill_ready     1     out slice takes the fill beat
host_fill_id        5     in  ID of the request answered
host_fill_grant     2     in  ERROR 0, S 1, E 2 (3 is taken as ERROR)
host_fill_last      1     in  second beat of the fill
host_fill_data      256   in  beat data
host_wb_valid       1     out write-back beat presented
host_wb_ready       1     in  host takes the write-back beat
host_wb_kind        1     out EVICT 0, SNOOP 1
host_wb_addr        40    out line address
host_wb_last        1     out second beat of the write-back
host_wb_data        256   out beat data
host_snp_valid      1     in  snoop presented
host_snp_ready      1     out slice takes the snoop
host_snp_type       1     in  INVALIDATE 0, DOWNGRADE 1
host_snp_addr       40    in  line address
host_snp_rsp_valid  1     out snoop answer presented
host_snp_rsp_ready  1     in  host takes the snoop answer
host_snp_rsp_hit    1     out the slice held the line
host_snp_rsp_dirty  1     out the line's dirty data was sent on host_wb
host_snp_rsp_err    1     out the answer is unreliable
=================== ===== === ==================================================

4.2 Messages
------------

A read request is one transfer. The slice sends READ_SHARED for a get miss and
READ_OWN for a put or atomic miss and for an ownership request on a line that
it holds in S. Types 2 and 3 are never sent. An ID is not sent again until the
fill of its previous request has arrived.

A fill is two transfers on host_fill, with no beat of another fill between
them. Beat 0 carries line bytes 0 to 31 and beat 1 bytes 32 to 63, with
host_fill_last high on beat 1 only. host_fill_id and host_fill_grant are equal
on both beats. The host answers each read request with one fill, an ERROR fill
included, whose data the slice ignores, and sends a fill only for an ID that
has a request outstanding. Fills of different IDs may come in any order. A
READ_SHARED request may be granted S or E, and a READ_OWN request only E.

A write-back is two transfers on host_wb, beat 0 first, with host_wb_last high
on beat 1 only and host_wb_kind and host_wb_addr equal on both beats.
host_wb_valid stays high from beat 0 until beat 1 is taken. Kind EVICT carries
a dirty victim and kind SNOOP carries dirty data that a snoop asked for.

A snoop is one transfer. INVALIDATE takes the line away and DOWNGRADE leaves
it in S. The slice sends one answer for each snoop, in snoop order. It holds
up to 31 snoops that await their answers, an answer presented and not yet
taken among them, and takes no further snoop until one of them is answered.
It has room for all 31 answers, so each snoop that it takes reaches its answer
without the host taking one, and no fill waits behind a snoop for answer
space. A dirty answer is sent only after the last beat of the
write-back that carries its data has been taken on host_wb, and at once when
that beat has already been taken. The answer for each state of the line is
given in section 8.7.

4.3 Host obligations
--------------------

The slice relies on the host to keep the rules below. A host that breaks them
can lose data or deadlock the link.

H1. The host accepts write-backs without waiting for any snoop answer. This
includes an EVICT of a line whose snoop it has just seen answered with err=1,
and a write-back of kind SNOOP whose snoop a host reset dropped. After a reset
the slice takes no snoop until the write-backs that it held through the
outage have been taken (section 8.11), so a host that waits for a snoop to be
taken before it takes a write-back deadlocks the link.

H2. The host orders a read after a write-back of the same line that it
accepted earlier, and also after one that host_wb presents when the read
arrives, which after a core reset can happen (section 8.11).

H3. The host sends a snoop for a line that it granted to this slice only after
the last beat of that grant's fill has been taken on host_fill.

H4. The host sends no fill for a line while a snoop of that line to this slice
awaits its answer.

H5. The host has at most one snoop per line outstanding to this slice.

H6. The host takes a write-back of a line that host_wb already presents before
it acts on an err=1 snoop answer for that line. After a core reset the answer
can come while that write-back is still to be taken (section 8.11).

5. Control Port
===============

The AXI4-Lite control port is listed below. AWPROT and ARPROT are not used.
The port is timed from cfg_aclk at its pin, which the slice drives from
clk_cfg.

=============== ===== === ======================================================
Port            Width Dir Description
=============== ===== === ======================================================
cfg_aclk        1     out control port clock, clk_core divided by two
cfg_awvalid     1     in  write address valid
cfg_awready     1     out write address ready
cfg_awaddr      12    in  write byte address
cfg_wvalid      1     in  write data valid
cfg_wready      1     out write data ready
cfg_wdata       32    in  write data
cfg_wstrb       4     in  byte strobes
cfg_bvalid      1     out write response valid
cfg_bready      1     in  write response ready
cfg_bresp       2     out OKAY 0, SLVERR 2
cfg_arvalid     1     in  read address valid
cfg_arready     1     out read address ready
cfg_araddr      12    in  read byte address
cfg_rvalid      1     out read data valid
cfg_rready      1     in  read data ready
cfg_rdata       32    out read data
cfg_rresp       2     out OKAY 0, SLVERR 2
cfg_irq         1     out interrupt, level
=============== ===== === ======================================================

The slave takes AW and W in either order or together and answers on B after
both. It holds one write and one read at a time, and reads and writes are
independent. A byte whose strobe is low is not written. All AXI4-Lite outputs
are low while the cfg reset is asserted.

6. Registers
============

The registers are listed below. A read of an offset not listed, including an
offset that is not a multiple of 4, returns zero with SLVERR, and a write to it
is ignored with SLVERR. The listed offsets
answer OKAY. A write to a read-only register is ignored, and a read of
COUNT_CLEAR returns zero.

====== ================= ====== ========== ====================================
Offset Name              Access Reset      Fields
====== ================= ====== ========== ====================================
0x000  ID                RO     0x524D4301 [31:8] 0x524D43, [7:0] revision
0x004  CONFIG            RO     0x00020808 [4:0] miss-file entries, [11:8]
                                           response-buffer entries, [17:16]
                                           eviction slots
0x008  IRQ_STATUS        RW1C   0x0        [0] uncorrectable tag error seen,
                                           [1] corrected tag error seen,
                                           [2] host link down seen
0x00C  IRQ_ENABLE        RW     0x1        [2:0] enables of IRQ_STATUS
0x010  CORRECTED_COUNT   RO     0x0        [15:0] corrected tag errors
0x014  UNCORRECTED_COUNT RO     0x0        [15:0] uncorrectable tag errors
0x018  COUNT_CLEAR       WO     none       [0] clears CORRECTED_COUNT, [1]
                                           clears UNCORRECTED_COUNT
0x01C  INJECT            RW     0x0        [6:0] check-bit mask, [31] ARMED
0x020  STATUS            RO     none       [4:0] live miss-file entries, [8]
                                           tag walk in progress, [9] host link
                                           in reset
====== ================= ====== ========== ====================================

Bits 31:8 of ID are constant. Bits 7:0 are the revision, which is 0x01 in
releases 1.0 to 1.5. A later release made as a metal-only change sets another
value (RMC Slice Integration Notes, section 12.4), and software reads the
byte to tell such a release from the layout that it was made on.

The reset value of CONFIG is given for the 8 miss-file entries of the frozen
RTL. Bits not listed read zero and ignore writes. Software must write them as
0, because a later release can give them a function, as release 1.4 did with
bit 2 of IRQ_STATUS and IRQ_ENABLE.

cfg_irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both, and
low while the cfg reset is asserted, whatever the two registers hold. A tag
error event adds one to its counter, and the counters saturate at 0xFFFF.
IRQ_STATUS bit 0 or 1 is set on a clk_cfg edge at which its counter differs
from its value at the previous edge and is not zero. A saturated counter
therefore sets no further status bit. Writing 1 to a bit of IRQ_STATUS clears
it, and an event in the same cycle wins. Writing 1 to a bit of COUNT_CLEAR
sets that counter to zero and sets no status bit.

The counters are kept in the core domain and read synchronously. A core reset
clears them, a cfg reset does not, and neither reset sets bit 0 or 1 of
IRQ_STATUS.

IRQ_STATUS bit 2 and IRQ_ENABLE bit 2 are added in release 1.4. Bit 2 of
IRQ_STATUS is set at every clk_cfg edge at which the host link is down (STATUS
bit 9 high) and the cfg domain is out of reset. Every such edge is an event of
the bit, so a write of 1 clears it only once the link is up. IRQ_ENABLE bit 2
resets to 0. The bit is set by a host reset, and also by a core reset and at
power-up, since the link restarts after both. The effect of each reset on the
two bits, and the shortest outage, are given in the RMC Slice Specification,
section 7.6. Every outage spans several clk_cfg edges, so none is missed.

An interrupt of bit 2 cannot be acknowledged while the link is down. The
interrupt handler therefore takes the steps below.

1. Write 0 to IRQ_ENABLE bit 2, which lowers cfg_irq unless bit 0 or 1 holds
   it high.
2. Read STATUS until bit 9 reads 0.
3. Write 1 to IRQ_STATUS bit 2.
4. Write 1 to IRQ_ENABLE bit 2.

Power-up leaves IRQ_STATUS bit 2 set when rst_cfg_n is released with the other
reset pins. Software clears it, and sets IRQ_ENABLE bit 2, only after the link
is first up.

The ID register is the same in releases 1.3 and 1.4. Software tells them apart
by writing 1 to IRQ_ENABLE bit 2 and reading it back, which returns 1 on
release 1.4 and 0 on release 1.3, where the bit is not listed. Software written
for release 1.3 sees the same cfg_irq on release 1.4 provided that it writes 0
to the bits that are not listed. A driver that writes all ones to IRQ_ENABLE
enables bit 2 on release 1.4, and cfg_irq then also rises at every outage of
the link. Releases 1.4 and 1.5 have the same function and the same ID, so
software reads them alike.

Writing 1 to INJECT bit 31 arms the injection, and ARMED then reads 1 until the
core has applied the mask. The mask is applied by the next tag write that
changes a way, other than a write of the tag walk or of an error repair, to the
way it writes. Writing bit 31 while ARMED reads 1, or writing it as 0, has no
effect. The mask in bits 6:0 may be written at any time, and the mask held at
the tag write is applied. The injection is armed in the core by the time the B
response of the arming write is sent. A cfg reset disarms it. A core reset does
not, and the injection then applies to the first tag write after the tag walk.
An arm written while the core still holds the applied flag of the previous
injection takes effect once that flag has fallen, and ARMED reads 1 meanwhile.

7. Clock, Reset and Test Pins
=============================

The remaining pins are listed below.

=============== ===== === ===== ================================================
Port            Width Dir Edge  Description
=============== ===== === ===== ================================================
clk_core        1     in  south core clock, 937.5 MHz
clk_host        1     in  south host-link clock, 1.0 GHz, asynchronous
rst_core_n      1     in  north core reset, asserted asynchronously
rst_host_n      1     in  south host-link reset, asserted asynchronously
rst_cfg_n       1     in  north control-port reset, asserted asynchronously
clk_scan        1     in  north scan shift clock, 100 MHz
scan_mode       1     in  north 1 selects clk_scan at the clock roots
scan_en         1     in  north 1 shifts the chains and enables the clock
                                gates
scan_in         16    in  north chain inputs
scan_out        16    out north chain outputs
=============== ===== === ===== ================================================

Each reset pin must be asserted for at least 32 ns, and the pins may be
asserted and released in any order. At power-up all three must be asserted
together, and a simulation starts each with an edge from 1 or X to 0. The
derivation is in the RMC Slice Specification, section 7.5. In func, scan_mode
and scan_en are both 0. In shift they are both 1, and cfg_aclk then carries
clk_scan.

8. Where Requests Meet
======================

This section gives, for each way in which requests, fills and snoops can meet
on one address or resource, the outcome or the statement that the order is
free.

8.1 Memory semantics
--------------------

For each line address, the slice behaves as if each request took effect at one
instant between its acceptance on the west pins and its response. Requests to
one line take effect in the order in which they were accepted, whatever their
flows. Data from the host enters only through fills, and the host sees data
written in the slice only through write-backs. A request answered with an
error status took no effect.

8.2 Same line
-------------

The cases below assume two requests A and B to one line, with A accepted
first.

========================= =====================================================
A, then B                 Outcome
========================= =====================================================
get, get                  both return the same line unless a fill, put or
                          atomic took effect between them
put, get                  B returns the line with A's bytes
get, put                  A returns the line without B's bytes
put, put                  bytes written by both, B's bytes win where both
                          masks are set
atomic, atomic            B operates on A's result
put, atomic or atomic,    the second sees the effect of the first
put
any, B in another flow    effects in the order above, response order free
========================= =====================================================

At most one miss-file entry holds a line. A request to a pending line joins
the line's entry when that entry is its flow's youngest or its flow has no
entry. Otherwise it is held at the head of the input queue until it may join
or the entry has retired. A put is also held while the entry holds a get or
atomic target, and while the entry pins the line in S for a request that waits
for its flow. The outcome is as above, and the stall holds all flows behind
it.

8.3 Same bank and set
---------------------

Requests to different lines of one set do not change each other's result. An
operation that meets an older pending row write of its bank and set is held
until the write is done, and one that has read the row in cycle 1 when cycle 2
decides on a write of that row is squashed and issued again. An operation is
also held while its bank's tag macro or cycle-6 data slot is taken. These holds
add latency only. A miss may choose as victim a line that a later request was
about to hit, which then misses, and the order of such a pair is free. While
all ways of a set are reserved or pinned, a request that needs a new way in it
is held.

8.4 Same flow
-------------

Responses of one flow leave in request order. A hit behind a pending miss of
its flow waits for that miss, and a request of a flow with a pending entry is
never answered ahead of it, whatever its line. Requests of different flows do
not wait for each other, except behind a request held at the head of the input
queue.

8.5 Same miss-file entry
------------------------

Targets of one entry replay in arrival order and respond in that order. An
entry holds four targets, and a request that needs a fifth is held until the
entry retires. A get or atomic merges into the entry of its line under the
rule of section 8.2, and a put merges only into an entry that holds no get or
atomic target. Targets after the first one that needs ownership wait for an E
grant. When an entry with an atomic target is granted S, the way is written S,
the targets before the atomic respond, and the entry sends READ_OWN with the
same ID and way. Put bytes are marked only in entries that sent READ_OWN, so
they never meet an S grant from a host that keeps section 4.2. A put's replay
is always acknowledged. A request that meets an entry retiring in error is
held until the entry has retired.

8.6 Eviction slots
------------------

Two lines can wait in the eviction buffer. A miss whose victim is dirty needs a
slot and is held while both are taken, and also while the host link is down
(STATUS bit 9). The slots keep their lines through a host reset (section
8.11). A snoop that must send data and finds no free slot waits at
the head of the queue that carries fills and snoops to the core, and the fills
behind it wait too. Write-backs keep moving, so a slot frees under H1. When a
request and a snoop both wait for a slot, the order in which they get one is
free. A request whose line is in the eviction buffer is held until that line's
write-back has finished on host_wb, unless it is a get that hits the line in a
way, or it joins the line's entry, so no read for the line is sent before then.

The two slots hold different lines, and when both are ready to send, their
write-backs may leave on host_wb in either order. The rules of this section
and of sections 4.2 and 8.7 tie a write-back only to reads, snoops and answers
of its own line.

8.7 Snoop against the line
--------------------------

The answer to a snoop depends on what the slice holds for its line when the
snoop reaches the core. The answers are listed below. A write-back of kind
SNOOP precedes each answer with dirty=1 except the one for a victim in the
eviction buffer, whose EVICT write-back carries the data.

================================= ================== ================== ===
Line at the slice                 INVALIDATE         DOWNGRADE          hit
================================= ================== ================== ===
not held                          no change          no change          0
S                                 to I               no change          1
E                                 to I               to S               1
M                                 SNOOP write-back,  SNOOP write-back,  1
                                  to I, dirty=1      to S, dirty=1
only in an eviction slot, as a    dirty=1 after its  dirty=1 after its  1
victim (EVICT)                    write-back         write-back
only in an eviction slot, for an  no change          no change          0
earlier snoop (SNOOP)
requested, not yet filled         no change          no change          0
S, ownership requested            to I, entry waits  no change          1
                                  for E, marked
                                  bytes kept
================================= ================== ================== ===

dirty is 0 in the rows where it is not given. A line whose slot was filled for
an earlier snoop is answered as not held, because the earlier answer has
claimed its data. A line that is both in S in a way and in such a slot, after
a DOWNGRADE that sent its dirty data, is answered as for S. err is 0 except
after an uncorrectable tag error (section 8.10) and across a core reset
(section 8.11). After a core or host reset the slice takes no snoop until
every write-back that it held through the outage has been taken on host_wb,
so the table holds for every snoop taken after the link is up, and no answer
comes while a write-back of its line from before the reset is still held.
A snoop to a line whose put or atomic is still in the pipeline is held until
the row write is done, so a write-back carries the put's bytes. A snoop to a
line pinned by an entry that waits for its flow acts on the line as listed,
and the entry's replay of a get or atomic then misses and, once any
write-back of the line has finished, sends a request. A put replay whose line
was taken in this way only acknowledges the put.

8.8 Snoop against fill and write-back
-------------------------------------

Fills and snoops reach the core in the order in which their last beats were
taken. A snoop taken after the last beat of a fill meets the filled line, which
is in M when the fill granted E over marked bytes. A snoop taken before it
meets a pending line. A snoop and a fill's last beat taken in the same clk_host
cycle reach the core snoop first, and H3 keeps them from concerning the same
grant. A fill never passes a snoop, also while the snoop waits for an
eviction slot.

The slice does not wait for a snoop answer to be taken before sending
write-backs, and the host must not wait for an answer before taking them (H1).
A snoop answer may be held behind its write-back, and later answers are held
behind it in snoop order.

8.9 Put behind get
------------------

A put is not held for its data while it can write. It writes its bytes into the
way that it hits or reserves as soon as it is accepted, and only its
acknowledgement waits for its flow. It is held at the head of the input queue
only when its line's entry holds a get or atomic target or pins the line in S
(section 8.2), when its line is in the eviction buffer (section 8.6), or when
it needs a resource that is full.

8.10 Errors
-----------

A correctable tag error is repaired and counted, and the operation completes
as if it had not occurred. An uncorrectable tag error in the row of a request
answers that request TAG_ERROR and invalidates the failing way, whose data is
lost. The request is answered in its flow's order. A replay that meets one is
not answered TAG_ERROR. It goes on with the corrected row, in which the failing
way is invalid, so its target may miss and be fetched again. An uncorrectable
tag error met by a snoop gives err=1, and hit and dirty then report a matching
way without error. A fill with grant ERROR, or grant 3, answers all targets of
its entry HOST_ERROR. A target that already carries BAD_OPCODE or TAG_ERROR
keeps it. When the entry held marked bytes without ownership, the way is
invalid before the first error response leaves. A row with both a correctable
and an uncorrectable error is counted in both counters.

A request that meets an uncorrectable error and is then held at the head of
the input queue keeps its TAG_ERROR status while it waits, and a snoop that
meets one and then waits for an eviction slot keeps err=1 (RMC Slice
Specification, section 9.4). A second error met while it waits is counted and
still gives one error answer. A held request with an error status joins its
flow's youngest entry, whatever its line, or is answered at once when its flow
has no entry. A snoop that waits when the host is reset is dropped with the
FIFO and is not answered. A line that such a snoop has already read into an
eviction slot stays there, and its write-back of kind SNOOP is sent once the
link is up.

8.11 Resets
-----------

The port behaviour around each reset is listed below. What each reset does to
the traffic inside the slice is given in the RMC Slice Specification,
section 7.

=================== ===========================================================
Reset               Ports
=================== ===========================================================
core                req_ready and rsp_valid low. host_fill_ready and
                    host_snp_ready fall within 5 clk_host cycles after the
                    pin. A fill taken before then is dropped, and a snoop
                    taken before then is answered err=1. They stay low until
                    both domains are out of reset. Unanswered requests get
                    no response. A read already on host_req stays until
                    taken, and its fill is dropped. A read, write-back or
                    snoop answer that the host side takes from the crossing
                    before it learns of the reset, at most 4.2 ns after the
                    pin falls (4.1 ns at 1,000 MHz), is still sent. The read
                    is then handled as a read presented at the fall, the
                    write-back completes, and the answer is the core's. An
                    answer already presented at the fall stays until taken.
                    Each other snoop taken and not answered is answered
                    hit=0, dirty=0, err=1 at once, also while a write-back
                    already in host-side registers is still to be taken.
                    Once the link is up, host_snp_ready stays low until that
                    write-back has been taken. req_ready rises after the tag
                    walk of 64 cycles, once STATUS bit 9 has been low since
                    the reset, and the request taken in that first cycle is
                    served as usual.
host                host_req_valid, host_fill_ready, host_wb_valid,
                    host_snp_ready and host_snp_rsp_valid fall with the pin,
                    without a clock edge. host_wb_last falls at the first
                    clk_host edge, and host_wb_data then carries beat 0 of
                    the last write-back. The other host\_ outputs keep their
                    values until their channel next raises its valid, except
                    that hit, dirty and err of the snoop answer can load 0,
                    0 and 1 at the first edge, with host_snp_rsp_valid low,
                    when a core reset has already taken the link down with
                    snoops unanswered. The valids stay low until a transfer
                    is loaded after the link is up. host_fill_ready and
                    host_snp_ready rise only when both domains are out of
                    reset, and the first transfer then taken is served.
                    req_ready stays as it is and hits are served. Every miss
                    waiting for a fill, and every request that needs the host
                    while STATUS bit 9 is high, is answered HOST_ERROR, also
                    after the bit falls. A miss with a dirty victim is held
                    while the bit is high. Lines in the eviction buffer are
                    kept, and once the link is up each is sent in full, a
                    write-back that the reset cut short again from beat 0.
                    A line read out for a snoop that the reset dropped is
                    sent with kind SNOOP. host_snp_ready stays low until all
                    of them have been taken.
cfg                 all cfg\_ outputs except cfg_aclk low, cfg_aclk running.
                    The first transfer after the release is served. Core
                    traffic goes on.
core and cfg        cfg_aclk stops until rst_core_n or rst_cfg_n is released.
=================== ===========================================================

8.12 Control port
-----------------

A read and a write of one register in the same cycle may meet in either order,
so the read returns the old or the new value. A clear of a counter wins over a
tag error event in the same clk_cfg cycle, so the counter reads zero and the
event sets no status bit. A write that clears an IRQ_STATUS bit loses to an
event of that bit in the same cycle. For bit 2, every clk_cfg cycle in which
the link is down holds such an event.
