diff --git a/doc/interface.rst b/doc/interface.rst
index 3a7ce8f..285b3cb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -546,11 +546,14 @@ its entry HOST_ERROR. When the entry held marked bytes without ownership, the
 way is invalid before the first error response leaves. A row with both a
 correctable and an uncorrectable error is counted in both counters.
 
-Two cases lose the error mark (RMC Slice Specification, section 9.4). A request
-that meets an uncorrectable error and is then held at the head of the input
-queue is later answered as a normal request, not TAG_ERROR. A snoop that meets
-an uncorrectable error and then waits for an eviction slot is answered with
-err=0.
+A request that meets an uncorrectable error and is then held at the head of
+the input queue keeps its TAG_ERROR status while it waits, and a snoop that
+meets one and then waits for an eviction slot keeps err=1 (RMC Slice
+Specification, section 9.4). A second error met while it waits is counted and
+still gives one error answer. A held request with an error status joins its
+flow's youngest entry, whatever its line, or is answered at once when its flow
+has no entry. A snoop that waits when the host is reset is dropped with the
+FIFO and is not answered.
 
 8.11 Resets
 -----------
diff --git a/doc/specification.rst b/doc/specification.rst
index b362d82..e38c2c7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -188,7 +188,9 @@ cycle 2. When the check finds a correctable error in any way of the row, the
 operation is cancelled, the corrected row is written in cycle 3, and the
 operation is replayed with the corrected row that the lookup register still
 holds. The replay does not read the macro again, and a stuck bit cannot make it
-loop. The counting and reporting of errors are given in section 9.
+loop. A request or snoop that meets an uncorrectable error and is then turned
+away keeps its error status until it is accepted (section 9.4). The counting
+and reporting of errors are given in section 9.
 
 4. Miss File
 ============
@@ -233,8 +235,9 @@ A line is pending when a live entry holds its address, and at most one live
 entry holds a given line. A flow is waiting when a live entry holds one of its
 targets. The flow's youngest entry is the most recently allocated live entry
 that holds one of its targets. A request that matches a live entry by address
-is decided by that entry, even when it also hits in the tag row. The rules are
-as follows.
+is decided by that entry, even when it also hits in the tag row. A request
+that carries a tag error status (section 9.4) or has a reserved opcode is
+decided by its flow alone. The rules are as follows.
 
 1. A get, put or atomic that misses a line that is not pending allocates an
    entry and reserves a way. The victim is an invalid way that no live entry
@@ -662,21 +665,79 @@ disarms the injection, and an injection armed across a core reset applies to
 the first tag write after the tag walk. The register map is given in the RMC
 Slice Interface Specification, section 6.
 
-9.4 Known limitations
----------------------
+9.4 Error status of a waiting operation
+---------------------------------------
 
 An operation that meets a tag error is issued again alone, with the repaired
 row and the error flag, in place of its next read of the tag macro (section
-3.4). The flag lives only in that one issue, which leaves the two limitations
-below.
+3.4). A request or snoop can still be turned away in that issue, a request
+when its flow's youngest entry is full or retiring in error, and a snoop when
+it must send dirty data while both eviction slots are taken. Its error status
+is then kept in one of two flip-flops of the arbiter until it is accepted.
+
+=================== ================================= =========================
+Status              Set                               Cleared
+=================== ================================= =========================
+request error       the request in cycle 2 carries    the request in cycle 2 is
+                    the error flag and is turned away accepted, or a core reset
+snoop error         the snoop in cycle 2 carries the  the snoop in cycle 2 is
+                    error flag and is refused         accepted, a core reset,
+                                                      or host_down high
+=================== ================================= =========================
+
+Only the request at the head of the input queue and the snoop at the head of
+the FIFO of fills and snoops can be turned away, so each status belongs to one
+operation. Every later issue of that operation reads the tag macro as usual
+and carries the error flag. The request behind the head may issue in the cycle
+in which the head is accepted, so the request status is given only to a
+request that issues while no request is in cycle 2.
+
+A waiting request is decided as a request that met an uncorrectable error. It
+is answered TAG_ERROR with zero data in flow order, without writing data,
+allocating or changing a state. It is answered at once when its flow has no
+live entry. Otherwise it is appended as a target to its flow's youngest entry,
+whatever its line, as soon as that entry is not retiring in error and has a
+free target slot, which a replay of the entry's first target frees. A request
+with a reserved opcode is answered BAD_OPCODE, also after a tag error. A
+waiting snoop is answered err=1, with hit and dirty as section 8.7 of the RMC
+Slice Interface Specification gives them for the line as it is at the issue
+that is accepted, for example hit=1 and dirty=1 after an EVICT write-back when
+a miss has taken the line's way as its victim in the meantime.
+
+The resets act on the two flip-flops as follows.
+
+* A core reset clears both. The waiting request is lost with the input queue
+  and gets no response, and the waiting snoop is answered hit=0, dirty=0,
+  err=1 by the host side like every snoop accepted and not answered (section
+  7.2).
+* A host reset clears the snoop status while host_down is high, because the
+  waiting snoop is dropped with the FIFO and is not answered. The request
+  status is kept. When the flow's youngest entry waits for a fill it is marked
+  and retires with HOST_ERROR, and the waiting request is answered TAG_ERROR
+  after it.
+* A cfg reset changes neither.
+
+A second tag error met by an operation that already carries the status is
+counted and repaired as any other, the failing way of an uncorrectable one is
+invalidated, and the operation is issued again alone. It still gets one
+answer, TAG_ERROR for a request and err=1 for a snoop. A correctable error does
+not clear the status.
+
+A snoop or fill that meets a tag error and is dropped with the FIFO by a host
+reset before it issues again is not waited for. The arbiter ends that issue
+again while host_down is high, and the next operation of the row reads the
+repaired row from the macro.
+
+9.5 Known limitations
+---------------------
 
-* A request that meets an uncorrectable error and is then turned away (its
-  flow's youngest entry is full or retiring in error) loses its TAG_ERROR
-  status. It is issued again from the queue and answered as a normal request,
-  usually a miss on the invalidated way.
-* A snoop that meets an uncorrectable error and is then refused for lack of an
-  eviction slot loses err=1. It is issued again once a slot frees and answered
-  with err=0.
+An abort (the retirement of a marked entry, section 7.3) that meets a tag error
+is issued again as the next operation from the fill source. When a fill
+reaches the head of the FIFO, or another entry is marked, in the one or two
+cycles before that issue, the fill or the other entry's abort is issued
+instead with the row held for the first abort. The fix changes the selection
+of the fill source, which the cycle-1 register and the tag macro address read
+at about 660 inputs, and it is left to the next layout.
 
 10. Floorplan and Clocking
 ==========================
@@ -1001,7 +1062,9 @@ The models leave out the following.
   and atomics passed in 230 s (36 million states) and was split in two to keep
   a margin under the limit.
 * Tag errors, BAD_OPCODE, byte merging (a put writes the whole line) and host
-  resets, for which an ERROR grant stands in.
+  resets, for which an ERROR grant stands in. The models therefore carry no
+  error flag and neither error status of section 9.4, and the bench cases of
+  those statuses stand in for them.
 * Response credits. An idle cycle of the pipeline model stands for a cycle
   without a credit, which holds replays and requests but not fills or snoops.
 * Livelock. An operation that is turned away issues again only once a table
