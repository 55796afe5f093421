--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -305,8 +305,9 @@
                                            response-buffer entries, [17:16]
                                            eviction slots
 0x008  IRQ_STATUS        RW1C   0x0        [0] uncorrectable tag error seen,
-                                           [1] corrected tag error seen
-0x00C  IRQ_ENABLE        RW     0x1        [1:0] enables of IRQ_STATUS
+                                           [1] corrected tag error seen,
+                                           [2] host link down seen
+0x00C  IRQ_ENABLE        RW     0x1        [2:0] enables of IRQ_STATUS
 0x010  CORRECTED_COUNT   RO     0x0        [15:0] corrected tag errors
 0x014  UNCORRECTED_COUNT RO     0x0        [15:0] uncorrectable tag errors
 0x018  COUNT_CLEAR       WO     none       [0] clears CORRECTED_COUNT, [1]
@@ -318,18 +319,52 @@
 ====== ================= ====== ========== ====================================
 
 The reset value of CONFIG is given for the 8 miss-file entries of the frozen
-RTL. Bits not listed read zero and ignore writes.
-
-cfg_irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both. A
-tag error event adds one to its counter, and the counters saturate at 0xFFFF.
-An IRQ_STATUS bit is set on a clk_cfg edge at which its counter differs from
-its value at the previous edge and is not zero. A saturated counter therefore
-sets no further status bit. Writing 1 to a bit of IRQ_STATUS clears it, and an
-event in the same cycle wins. Writing 1 to a bit of COUNT_CLEAR sets that
-counter to zero and sets no status bit.
+RTL. Bits not listed read zero and ignore writes. Software must write them as
+0, because a later release can give them a function, as release 1.4 did with
+bit 2 of IRQ_STATUS and IRQ_ENABLE.
+
+cfg_irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both, and
+low while the cfg reset is asserted, whatever the two registers hold. A tag
+error event adds one to its counter, and the counters saturate at 0xFFFF.
+IRQ_STATUS bit 0 or 1 is set on a clk_cfg edge at which its counter differs
+from its value at the previous edge and is not zero. A saturated counter
+therefore sets no further status bit. Writing 1 to a bit of IRQ_STATUS clears
+it, and an event in the same cycle wins. Writing 1 to a bit of COUNT_CLEAR
+sets that counter to zero and sets no status bit.
 
 The counters are kept in the core domain and read synchronously. A core reset
-clears them, a cfg reset does not, and neither reset sets a status bit.
+clears them, a cfg reset does not, and neither reset sets bit 0 or 1 of
+IRQ_STATUS.
+
+IRQ_STATUS bit 2 and IRQ_ENABLE bit 2 are added in release 1.4. Bit 2 of
+IRQ_STATUS is set at every clk_cfg edge at which the host link is down (STATUS
+bit 9 high) and the cfg domain is out of reset. Every such edge is an event of
+the bit, so a write of 1 clears it only once the link is up. IRQ_ENABLE bit 2
+resets to 0. The bit is set by a host reset, and also by a core reset and at
+power-up, since the link restarts after both. The effect of each reset on the
+two bits, and the shortest outage, are given in the RMC Slice Specification,
+section 7.6. Every outage spans several clk_cfg edges, so none is missed.
+
+An interrupt of bit 2 cannot be acknowledged while the link is down. The
+interrupt handler therefore takes the steps below.
+
+1. Write 0 to IRQ_ENABLE bit 2, which lowers cfg_irq unless bit 0 or 1 holds
+   it high.
+2. Read STATUS until bit 9 reads 0.
+3. Write 1 to IRQ_STATUS bit 2.
+4. Write 1 to IRQ_ENABLE bit 2.
+
+Power-up leaves IRQ_STATUS bit 2 set when rst_cfg_n is released with the other
+reset pins. Software clears it, and sets IRQ_ENABLE bit 2, only after the link
+is first up.
+
+The ID register is the same in releases 1.3 and 1.4. Software tells them apart
+by writing 1 to IRQ_ENABLE bit 2 and reading it back, which returns 1 on
+release 1.4 and 0 on release 1.3, where the bit is not listed. Software written
+for release 1.3 sees the same cfg_irq on release 1.4 provided that it writes 0
+to the bits that are not listed. A driver that writes all ones to IRQ_ENABLE
+enables bit 2 on release 1.4, and cfg_irq then also rises at every outage of
+the link.
 
 Writing 1 to INJECT bit 31 arms the injection, and ARMED then reads 1 until the
 core has applied the mask. The mask is applied by the next tag write that
@@ -607,4 +642,5 @@
 so the read returns the old or the new value. A clear of a counter wins over a
 tag error event in the same clk_cfg cycle, so the counter reads zero and the
 event sets no status bit. A write that clears an IRQ_STATUS bit loses to an
-event of that bit in the same cycle.
+event of that bit in the same cycle. For bit 2, every clk_cfg cycle in which
+the link is down holds such an event.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -467,7 +467,8 @@
 At power-up all three resets must be asserted together, because a core reset
 alone does not clear the host-side records from a random start state. The
 synchronizers clear on the falling edge of their pin, so a simulation starts
-each reset pin with an edge from 1 or X to 0.
+each reset pin with an edge from 1 or X to 0. Power-up leaves IRQ_STATUS bit 2
+set when rst_cfg_n is released with the other two (section 7.6).
 
 7.2 Core reset alone
 --------------------
@@ -501,6 +502,8 @@
 error counters                      cleared
 registers of the cfg domain         kept, an armed injection applies after
                                     the tag walk
+IRQ_STATUS bit 2                    set, since host_down is high from the
+                                    pin's fall until the link has restarted
 =================================== ===========================================
 
 7.3 Host reset alone
@@ -528,6 +531,7 @@
 eviction-buffer lines not fully     dropped
 sent
 dirty lines in the cache            kept dirty
+IRQ_STATUS bit 2                    set while host_down is high
 =================================== ===========================================
 
 An entry that waits only for its flow (rule 5) is not marked. If its replay
@@ -540,11 +544,16 @@
 -------------------
 
 A cfg reset returns the AXI4-Lite slave and the cfg registers to their reset
-values. The AXI4-Lite outputs are forced low while it is asserted, and a
-transfer in progress on the control port is lost. Core traffic continues, the
-error counters in the core domain are kept, and an armed injection is
-disarmed. Neither a cfg reset nor a core reset is taken by the other domain as
-a counter clear or as an injection request.
+values. The AXI4-Lite outputs and cfg_irq are forced low while it is asserted,
+and a transfer in progress on the control port is lost. Core traffic
+continues, the error counters in the core domain are kept, and an armed
+injection is disarmed. Neither a cfg reset nor a core reset is taken by the
+other domain as a counter clear or as an injection request.
+
+The registers clear at the first clk_cfg edge of the reset, and cfg_irq is
+low before that edge because the synchronized reset asserts with the pin.
+IRQ_STATUS bit 2 and IRQ_ENABLE bit 2 are then 0, and with the link up they
+stay 0 after the release.
 
 7.5 Minimum length
 ------------------
@@ -575,6 +584,80 @@
 and rst_cfg_n are asserted together the divider stops, and the cfg
 synchronizer holds its reset for two clk_cfg edges once the divider runs again.
 
+7.6 Link-down interrupt
+-----------------------
+
+Release 1.4 adds IRQ_STATUS bit 2 and its enable, IRQ_ENABLE bit 2, to
+u_cfg_regs (RMC Slice Interface Specification, section 6). Both are control
+flip-flops on clk_cfg with a synchronous reset from the cfg synchronizer, and
+in the layout they are the two spare flip-flops of the unit's group (section
+10.9). The status bit is set at every clk_cfg edge at which host_down is high,
+and cleared by a write of 1 at an edge at which host_down is low.
+
+host_down is driven by clk_core flip-flops of u_host_link, and clk_cfg is
+clk_core divided by two and timed both ways, so the path needs no
+synchronizer. The core synchronizer's clear also raises host_down as
+rst_core_n falls, without a clock edge, as it already did for STATUS bit 9.
+The status flip-flop can then see host_down change inside its setup window,
+and it is set at the next edge, since host_down stays high for the whole
+reset.
+
+The two bits after each reset, alone and together, are listed below.
+
+==================== ========================================= ================
+Reset                IRQ_STATUS bit 2                          IRQ_ENABLE bit 2
+==================== ========================================= ================
+core alone           set, host_down is high from the pin's     kept
+                     fall until the link has restarted
+host alone           set, host_down is high for at least the   kept
+                     shortest outage below
+core and host        set                                       kept
+cfg alone            0 from the first clk_cfg edge, and 0      0
+                     after the release while the link is up
+cfg with core or     0 while rst_cfg_n is asserted, set at the 0
+host, and all three  first clk_cfg edge after the cfg domain
+(power-up)           leaves reset while host_down is high
+==================== ========================================= ================
+
+In simulation of the RTL with the pins released together, the cfg domain
+leaves reset 3.2 to 4.6 ns after the release and host_down falls 9.6 to 15.2
+ns after it, so bit 2 is set. When rst_cfg_n is released 5 ns or more after
+the last of the other pins, the link can be up by then, and bit 2 then stays
+0.
+
+The shortest outage follows from the reset handshake of the crossing FIFOs
+(section 7.1). host_down is high while any of the three FIFOs is blocked on
+the core side. After a host reset the core side is the peer of each handshake,
+and it is blocked from the edge at which it sees the host side's request until
+its acknowledgement has fallen. The steps are listed below for a host reset
+pin pulse that has ended before the acknowledgement arrives, counted from the
+rise of host_down.
+
+======================================================= ========= ============
+Step                                                    Clock     Edges
+======================================================= ========= ============
+request seen through the synchronizer, host_down rises  clk_core  0
+request registered as seen, acknowledgement raised      clk_core  2
+acknowledgement through the synchronizer, FLUSH, HOLD,  clk_host  1 + 5
+RELEASE, request dropped
+request low through the synchronizer, seen low,         clk_core  1 + 3
+acknowledgement low, host_down falls
+======================================================= ========= ============
+
+Each "1 +" is the wait for the first edge of the receiving clock, up to one
+period. The outage therefore lasts 5 clk_core periods, 5 clk_host periods and
+the two waits. It begins and ends at clk_core edges, so it is a whole number
+of clk_core periods, and the part from the acknowledgement to the last
+crossing exceeds 5 clk_host periods (5.0 ns) and is at least 5 clk_core
+periods. The shortest outage is 10 clk_core periods, 10.67 ns, which is 5
+clk_cfg periods and spans 5 clk_cfg edges. A host reset held for the minimum
+length of 32 ns keeps the host side in REQUEST until the third clk_host edge
+after the release, which gives at least 34 clk_core periods (36.3 ns, 17
+clk_cfg edges). A synchronizer that resolves an edge late never shortens the
+outage, because every later step waits for it. A simulation of the RTL with
+1,200 host resets of 50 ps and 1,200 of 32 ns at random times gave 10 to 11
+and 34 to 36 clk_core periods. A host reset therefore always sets bit 2.
+
 8. Modes
 ========
 
@@ -1423,7 +1506,7 @@
 the RMC Slice Interface Specification and the reference model, and apart from
 the RTL. It drives and watches the ports only, and its host model keeps the
 obligations H1 to H6 of section 5.2. Its runs are workload, random, directed,
-errors, limits, resets and cfg. The workload run holds get_hits_per_cycle to at
+errors, limits, resets, cfg and link. The workload run holds get_hits_per_cycle to at
 least 1.0 and get_hit_latency_cycles to at most 7, and the cases that cover the
 design review are named in the RMC Slice Design Review.
 
