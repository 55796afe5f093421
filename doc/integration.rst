..
   -----------------------------------------------------------------------------
   integration.rst : notes for placing the slice in the NIC top
   -----------------------------------------------------------------------------

===============================
RMC Slice Integration Notes
===============================

1. The Block
============

rmc_slice is a flat hard block in ASAP7 of ten SRAM macros and 45,932
standard cells at synthesis with 8 miss-file entries (buffers and ties
aside), 61,218 in the finished layout. The outline is fixed at RTL freeze:
the die is 274.86 um wide (east-west) and 172.80 um high, 47,495.8 um2,
around a core of 270.54 by 168.48 um. The NIC top places four slices, which it interleaves on address
bits 7:6. The request port faces the NIC's receive pipeline on the west edge,
the response port its transmit pipeline on the east edge, the host link the
host-link controller on the south edge, and the control and test ports the
north edge. Pin counts, layers and the macro row are given in the RMC Slice
Specification, section 10.

The views handed over with each release are listed below.

===================== =========================================================
View                  Content
===================== =========================================================
GDS                   merged layout of the routed block
LEF                   abstract with pins, M1 to M7 obstructed, M8 and M9 supply
                      pins
Liberty               timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
                      with the clock insertion delays
Verilog netlist       routed netlist with the scan chains
SPEF                  parasitics of the routed block
SDC                   constraints for func and for shift
ODB and DEF           routed design database
skew schedule         each scheduled offset with its reason and achieved value
===================== =========================================================

2. Clocks
=========

The clocks at the block boundary are listed below.

=========== ========== ========== ============================================
Clock       Pin        Frequency  Source in the NIC
=========== ========== ========== ============================================
clk_core    clk_core   937.5 MHz  NIC core clock, six times the 156.25 MHz
                                  reference
clk_host    clk_host   1.0 GHz    host-link controller, asynchronous to
                                  clk_core
clk_scan    clk_scan   100 MHz    tester, shift mode only
cfg_aclk    cfg_aclk   468.75 MHz output, clk_core divided by two in the block
=========== ========== ========== ============================================

clk_core and clk_host enter at the middle of the south edge, next to the clock
roots. The clk_core insertion delay inside the block is at most 350 ps at SS,
and the Liberty model carries its value. Because the port budgets are counted
from the mean clock arrival at the port registers, the NIC top balances the
clock of its own port registers against that insertion delay. Paths between
clk_core and clk_host cross only inside the block, through FIFOs four words
deep that carry about 60% of the link's fill bandwidth, and the top declares
the two clocks asynchronous. The host-link controller must keep the host
obligations H1 to H5 of the RMC Slice Specification, section 5.2.

3. Divided Clock at the AXI Boundary
====================================

clk_cfg is made inside the block by a divide-by-2 flip-flop on the clk_core
root, and leaves on the cfg_aclk pin after the clk_cfg root mux and a BUFx4
buffer (u_clock_root/u_aclk_buf). The AXI4-Lite master in the NIC top must be
clocked from cfg_aclk, not from a divider of its own, because the 1.07 ns input
and output budgets of the cfg\_ ports are counted from cfg_aclk at the pin. The
top's SDC defines cfg_aclk as a clock generated from clk_core, divided by two,
on the block's cfg_aclk pin.

cfg_aclk runs through a reset of either the core or the cfg domain alone. It
stops while rst_core_n and rst_cfg_n are both asserted and starts again when
either is released. In shift it carries clk_scan, and the master's flip-flops
shift at the tester's clock like the block's.

4. Resets
=========

The three reset pins are active low. Each may be asserted at any time, without
regard to the clocks, and released at any time. The block synchronizes the
release. Each pin must be held asserted for at least 32 ns with clk_core and
clk_host running. clk_core must also run while rst_cfg_n alone is asserted,
because it drives the divider. The pins may be asserted and released in any
order, and each domain can be reset alone without stopping the others. What a
reset of each domain does to traffic in flight is given in the RMC Slice
Specification, section 7, and the port behaviour in the RMC Slice Interface
Specification, section 8.11.

At power-up all three pins must be asserted together, because a core reset
alone does not clear the host-side records from an unknown start state. The
synchronizers clear on the falling edge of their pin, so a simulation must
start each reset pin with an edge from 1 or X to 0. Without it the
synchronizers, and with them the divider hold and clk_cfg, stay unknown.

The times from the release to a working host link are listed below.

===================== ======================= ===============================
Reset released        link up in the block    host_fill_ready high
===================== ======================= ===============================
all resets together   14.1 ns                 15.8 ns
core alone            11.2 ns                 11.2 ns
host alone            9.7 ns                  12.8 ns
===================== ======================= ===============================

The NIC must treat a core reset as the end of all requests that the slice had
accepted and not answered. After a core reset req_ready stays low for the tag
walk, 64 clk_core cycles (about 68 ns) after the synchronized release, and
until the host link has been up at some time since that reset. A host reset
alone leaves req_ready as it is, and requests that hit are still served. Every
miss that was waiting for a fill, and every request that needs the host while
the link is down, is answered HOST_ERROR, also when its turn comes after the
link is up again. A miss whose victim is dirty waits until the link is up.
Dirty lines that were in the eviction buffer and not fully sent are lost with
the host reset. The host-link controller must then treat the link as idle.
In scan mode each synchronized reset follows its pin, so the tester controls
the resets directly.

Some outputs fall as soon as their reset pin is asserted, without waiting
for a clock edge. The pin reaches them through the clear of its domain's
reset synchronizer (u_reset_core, u_reset_host, u_reset_cfg), the
scan-bypass cell and the gate at each output. The NIC top must not sample
these outputs at the edge that ends the cycle of their clock in which the
pin falls. From the next edge on they read low, so the path from the pin to
each output must fit into one period T of the output's clock, less the
setup uncertainty of 3% and the output budget of section 5::

    bound = 0.97 T - output budget

The outputs, their bounds and the slowest path to each group at both
corners are listed below.

=========== ================================ ======== ======== ======== ========
Reset pin   Outputs                          Clock    Bound    SS       FF
=========== ================================ ======== ======== ======== ========
rst_core_n  req_ready                        clk_core 554.7 ps 457.1 ps 257.2 ps
rst_core_n  rsp_valid                        clk_core 504.7 ps 443.7 ps 233.3 ps
rst_host_n  host_req_valid, host_wb_valid,   clk_host 570.0 ps 475.8 ps 245.6 ps
            host_snp_rsp_valid,
            host_fill_ready, host_snp_ready
rst_cfg_n   every cfg\_ output but cfg_aclk  cfg_aclk 999.3 ps 678.9 ps 329.4 ps
            (42 bits)
=========== ================================ ======== ======== ======== ========

The delays are those of the finished layout of commit 315872b, which
rebuilds run F3, with its extracted parasitics in the func mode, from the
pin's driver to the 5 fF load at the output. The timer follows a path
through a clear pin only when its clear and preset arcs are enabled, which
the sign-off run does not do, so no sign-off figure covers these paths and
the constraints put no bound on them. They are timed instead by
``make reset-clear`` at SS and at FF, which fails when an output exceeds its
bound or when an output driven by a cleared synchronizer is reached by no
such path.

5. Port Budgets
===============

The external delays that the NIC top must meet are listed below. Each is the
part of the clock period that the top uses outside the block, for input ports
from its launching edge to the block pin and for output ports from the block
pin to its capturing edge, counted from the mean clock arrival at the block's
port registers.

=================== ========== ========== ====================================
Ports               Input      Output     Note
=================== ========== ========== ====================================
req\_               480 ps     480 ps     req_ready comes from a flip-flop
rsp\_               530 ps     530 ps     rsp_ready drives the hold enable of
                                          the output register
host\_              400 ps     400 ps     clk_host
cfg\_               1,070 ps   1,070 ps   from cfg_aclk at the pin
scan\_              4.0 ns     4.0 ns     clk_scan, 40% of the shift period
=================== ========== ========== ====================================

The block is timed with a BUFx4_ASAP7_75t_R driving each input and a 5 fF load
on each output. Setup uncertainty is 3% of each period and hold uncertainty
8 ps. The top must keep its wire to each pin within these figures. The order of
pins along each edge is set in the block's pin placement, and the receive and
transmit pipelines of the NIC follow it.

6. Power
========

The block's supply pins are the VDD and VSS stripes of its M8 and M9 mesh. The
NIC top connects its own grid to these stripes and routes no signal over the
block on M8 or M9. Inside the block, signals use M1 to M7.

Static IR drop inside the block is held to 3% of the supply on each rail, from
its M8 and M9 pins to the cells. The drop of the top's grid up to those pins
adds to it, so the NIC's total IR-drop limit must be shared between the two
levels, with 3% taken by the block. The macro power assumed for the analysis is
listed below. It sits in the macro row along the north edge.

====================== ===== =========== =========
Macro                  Count Power each  Total
====================== ===== =========== =========
fakeram_256x128 (data) 8     5 mW        40 mW
fakeram7_64x256 (tag)  2     3 mW        6 mW
Total                  10                46 mW
====================== ===== =========== =========

The standard-cell power is taken from the activity of the workload run, with
get hits every cycle, and is reported with the sign-off run.

The analysis feeds each rail where the NIC top's bumps land on the block's
M9 stripes: one bump on every second M9 stripe of the rail, every 43.2 um
along it, with the two rails staggered by half that pitch, and each 16 um
pad feeding its stripe at three points. That gives 84 points on 7 VDD
stripes and 54 points on 6 VSS stripes. The points are generated from the
final DEF by ``scripts/power_sources`` into ``signoff/power_sources.toml``.
The top must feed the block's mesh at least this densely. With these feeds
the static drop of the first signed-off layout is 1.08% on VDD and 1.52% on
VSS, the worst VDD drop at the clk_core root buffer on the south edge and
the worst VSS drop at data macro 3 of bank 1 (run F3 of run record 004).

7. Scan
=======

The block is fully scanned, except its reset synchronizers and the
divider-hold synchronizer. Its 19,625 scan cells are stitched by location
into 16 chains, from scan_in[i] to scan_out[i] on the north edge. Each chain
stays within one clock tree, so no chain needs a lockup latch: chains 0 to
12 are on clk_core (1,353 cells each, chain 12 1,352), chains 13 and 14 on
clk_host (965 and 964), and chain 15 on clk_cfg (108). The longest chain
takes 1,353 shifts, about 13.5 us at 100 MHz. The NIC's test controller
connects the 16 chains, drives scan_mode and scan_en from the tester, and
supplies clk_scan on the north edge.

The block has the modes func (scan_mode 0, scan_en 0) and shift (scan_mode 1,
scan_en 1). In shift clk_scan reaches all three domain roots and cfg_aclk, and
the clock gates are enabled by scan_en. Shift leaves the macros' contents
undefined, and a core reset, with its tag walk, must follow before functional
use. The chain order is fixed only after placement and is read from the routed
netlist.
