..
   -----------------------------------------------------------------------------
   integration.rst : notes for placing the slice in the NIC top
   -----------------------------------------------------------------------------

===============================
RMC Slice Integration Notes
===============================

1. The Block
============

rmc_slice is a flat hard block in ASAP7 of ten SRAM macros and
46,955 standard cells at synthesis with 8 miss-file entries
(buffers and ties aside), and 64,898 in the finished layout of
release 2.1 (run F23), of which 260 are spare cells (section 12). Release
2.1, like release 2.0, is one layout signed off at two clock sets,
937.5 MHz and the 1,000 MHz grade (section 2). The outline is fixed at RTL
freeze: the die is 274.86 um wide (east-west) and 172.80 um high,
47,495.8 um2, around a core of 270.54 by 168.48 um. The NIC top places four
slices, which it interleaves on address bits 7:6. The macro row lies along
the north edge, and the logic below it. Signals route on M1 to M7 inside the
block, and M8 and M9 carry its supply mesh.

1.1 Pins by edge
----------------

Each interface has one edge, so that the request port faces the NIC's
receive pipeline and the response port its transmit pipeline. The pins by
edge are listed below. Their order along each edge is set by the block's pin
placement and is read from the LEF.

=========== ========================================================= ===== =========
Edge        Ports                                                     Pins  Layers
=========== ========================================================= ===== =========
west        req\_*                                                    635   M4, M6
east        rsp\_*                                                    527   M4, M6
south       host\_*, clk_core and clk_host (middle), rst_host_n       666   M5, M7
north       cfg\_* with cfg_aclk, clk_scan, scan_mode, scan_en,       145   M5, M7
            scan_in, scan_out, rst_core_n, rst_cfg_n
=========== ========================================================= ===== =========

1.2 Views
---------

The views are written by ``make views`` from the finished database and are
handed over with each release. They are listed below.

======================== =======================================================
View                     Content
======================== =======================================================
rmc_slice.gds            merged layout of the routed block
rmc_slice.lef            abstract: pins, M1 to M7 obstructed, M8 and M9 supply
                         pins
rmc_slice_SS.lib,        timing models of the func mode at 937.5 MHz, at SS
rmc_slice_TT.lib,        (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each written
rmc_slice_FF.lib         with only its own corner loaded
rmc_slice_g1000_SS.lib,  the same at the 1,000 MHz grade
rmc_slice_g1000_TT.lib,
rmc_slice_g1000_FF.lib
rmc_slice.v              routed netlist with the scan chains, without taps,
                         fillers and decaps
rmc_slice.spef           parasitics of the routed block, extracted as in
                         sign-off (one set, since ASAP7 has one set of
                         extraction rules)
rmc_slice.def            routed design database
func.sdc, shift.sdc      the block's constraints of both modes at 937.5 MHz
func_g1000.sdc,          the same at the 1,000 MHz grade
shift_g1000.sdc
skew schedule            each scheduled offset with its reason and its achieved
                         value (RMC Slice Skew Schedule)
======================== =======================================================

The constraints and models to take depend on the clock grade at which the
NIC top runs the slice. They are listed below.

=============== ============ ======================== ========================================
Grade           clk_core     Constraints              Timing models
=============== ============ ======================== ========================================
937.5 MHz       1.06667 ns   func.sdc, shift.sdc      rmc_slice_SS.lib, rmc_slice_TT.lib,
                                                      rmc_slice_FF.lib
1,000 MHz       1.000 ns     func_g1000.sdc,          rmc_slice_g1000_SS.lib,
                             shift_g1000.sdc          rmc_slice_g1000_TT.lib,
                                                      rmc_slice_g1000_FF.lib
=============== ============ ======================== ========================================

Each constraint file is written by ``make views`` from the block's own
constraints with clk_core's period fixed in the file, and its banner names
the grade and the source file, so that the top sets no variable to choose
the period. Every
other clock follows from that period as in section 2, and nothing else
differs between the grades. The models of each grade are written from its
own func constraints. They differ only in clk_core's minimum period, which
is the period less the worst slack inside the block and so carries the
setup uncertainty of 3% of the period (951.5 against 949.5 ps at SS in the
models of release 2.1). A top that runs the grade takes the grade's
constraints and models together. The LEF, netlist, SPEF, GDS and DEF are
one set for both grades.

From release 1.3 on, the SPEF is extracted in OpenROAD from the final DEF
with the kit's rules and via resistance, as the sign-off run extracts it. In
run F23 it equals the sign-off run's own SPEF line for line but for the date
in its header, so the top times the block on the parasitics that signed it
off. Release 1.2's SPEF came from the router's own extraction, which read
8.0% more net capacitance on that layout (178.4 against 165.2 pF).

A top that times the slice as a black box reads the LEF and one Liberty model
in each session, the model of that session's corner. The models are written
from the block's constraints without their driving cell, so each arc starts at
the pin, and the top's own drivers and loads set the slew and the load. The
model holds the block's own clock tree (its clock-tree path delays give the
spread of every sink, macros and the divided clock included) and carries its
setup and hold checks with the block's OCV of 5% already applied. The delays
from a clock to an output, however, are nominal. The top applies its own OCV
derates of 5% early and late on cells and nets, which then fall on these
arcs as they do inside the block, and it sets no derate on the checks of the
slice instance. How closely the models follow the block at the ports is given
in section 5.1.

Flat timing reads the routed netlist and the SPEF (read_spef -path for each
slice) with the block's constraints folded into the top's.

2. Clocks
=========

The slice is signed off at two clock grades on one layout: 937.5 MHz, as the
level rmc_slice, and 1,000 MHz, as the level rmc_slice_g1000. The clocks at
the block boundary are listed below for each grade.

=========== ========== ========== ========== ======================================
Clock       Pin        937.5 MHz  1,000 MHz  Source in the NIC
                       grade      grade
=========== ========== ========== ========== ======================================
clk_core    clk_core   937.5 MHz  1,000 MHz  NIC core clock, six times the
                                             156.25 MHz reference at 937.5 MHz
clk_host    clk_host   1.0 GHz    1.0 GHz    host-link controller, asynchronous
                                             to clk_core
clk_scan    clk_scan   100 MHz    100 MHz    tester, shift mode only
cfg_aclk    cfg_aclk   468.75 MHz 500 MHz    output, clk_core divided by two in
                                             the block
=========== ========== ========== ========== ======================================

Setup uncertainty is 3% of each period at both grades (32 ps on clk_core and
64 ps on clk_cfg and cfg_aclk at 937.5 MHz, 30 and 60 ps at the grade, 30 ps
on clk_host), and hold uncertainty 8 ps. At the grade clk_core and clk_host
have the same nominal frequency, and the top still declares them
asynchronous. The port budgets of section 5 are the same at both grades.

clk_core and clk_host enter at the middle of the south edge, next to the clock
roots. Paths between clk_core and clk_host cross only inside the block,
through FIFOs four words deep that carry about 60% of the link's fill
bandwidth, and the top declares the two clocks asynchronous. The host-link
controller must keep the host obligations H1 to H6 of the RMC Slice
Specification, section 5.2.

2.1 Insertion delay
-------------------

The clk_core insertion delay at every register and macro clock pin, from the
clk_core pin, is given below at both corners. The figures are those of
release 2.1's layout in run F23 (``make clock-insertion``, reports in
build/layout_checks/). The insertion delay does not depend on the grade,
and the grade's run gives the same figures.

======== ======= ========== =========== ==========
Corner   Sinks   Max (ps)   Mean (ps)   Min (ps)
======== ======= ========== =========== ==========
SS       17,721  327.9      291.0       197.9
FF       17,721  217.8      186.6       127.0
======== ======= ========== =========== ==========

The limit is 350 ps at SS. Release 2.0 (run E25) reached 312.8 ps at SS
and 214.1 ps at FF. The scheduled groups lie inside this spread. The tag
macros are planned 80 ps early (79.8 ps achieved at SS in run F23) and the
miss-file entries 35 ps late (41.5 ps achieved), as the RMC Slice Skew
Schedule lists them.

2.2 Balancing the top's clocks
------------------------------

The port budgets count from the mean clock arrival at the block's rising-edge
flip-flops of the port's clock, the macros and clock gates left out. The
block's constraints take the flip-flop nearest that mean as the reference,
with its late arrival for setup and its early arrival for hold. The mean and
the reference's late and early arrival are given below, measured from each
clock pin, for release 2.1's layout with the SPEF of ``make views`` (the
block's run of ``make views-compare`` at each corner in run F23). The
grade's run (``make views-compare-g1000``) reads the same arrivals, since
they do not depend on the period.

======== ======= =========== ============ ============
Clock    Corner  Mean (ps)   Late (ps)    Early (ps)
======== ======= =========== ============ ============
clk_core SS      270.8       289.7        251.6
clk_core FF      174.2       186.0        162.4
clk_host SS      263.1       282.5        243.7
clk_host FF      167.2       178.9        155.6
======== ======= =========== ============ ============

The NIC top balances its own port registers to these arrivals: the tree that
clocks the receive and transmit pipelines' registers next to the slice is
built so that they are clocked at the slice's clk_core pin arrival plus the
mean above, and the host-link controller's registers at the clk_host pin
arrival plus the clk_host mean. Both trees are of the same ASAP7 buffers as
the block's, so a top balanced at SS stays within a few picoseconds of the
mean at FF. Any difference left is taken from the port budgets of section 5.
The top must not balance to the Liberty clock-tree path delays, whose minimum
and maximum span every sink of the block and are far from the mean.

3. Divided Clock at the AXI Boundary
====================================

clk_cfg is made inside the block by a divide-by-2 flip-flop on the clk_core
root, and leaves on the cfg_aclk pin after the clk_cfg root mux and a BUFx4
buffer (u_clock_root/u_aclk_buf). cfg_aclk is a forwarded clock. The
AXI4-Lite master in the NIC top must be clocked from cfg_aclk, not from a
divider of its own, because the 1.07 ns input and output budgets of the cfg\_
ports are counted from cfg_aclk at the pin. cfg_aclk arrives at the pin the
delays below after clk_core at the slice's clk_core pin (release 2.1's
layout in run F23, as in section 2.2, and the same at both grades).

======== ============ =============
Corner   Late (ps)    Early (ps)
======== ============ =============
SS       658.0        574.0
FF       381.5        334.4
======== ============ =============

In flat timing the top defines cfg_aclk as a clock generated from clk_core,
divided by two, on the slice's cfg_aclk pin. The Liberty models have no arc to
cfg_aclk, and they time the AXI4-Lite pins against the rising edge of
clk_core, with the divider inside the arcs. A top that reads the model
therefore clocks the master by a virtual clock of twice the clk_core period
whose source latency is the delay above, and gives each AXI4-Lite path one
divided period: a multicycle of 2 for setup and 1 for hold, counted at the
slice for inputs and at the launching slice edge for outputs, because the
registers behind the pins run on every second clk_core edge. The model's
checks hold none of the uncertainty of the divided clock, so the top adds
3% of the divided period for setup (64 ps at 937.5 MHz, 60 ps at the grade)
and 8 ps for hold between clk_core and the master's clock, in both
directions. Such a setup serves estimates only. The models are optimistic on
the cfg\_ outputs (section 5.1), so the cfg\_ ports are signed off in flat
timing.

cfg_aclk runs through a reset of either the core or the cfg domain alone. It
stops while rst_core_n and rst_cfg_n are both asserted and starts again when
either is released. It is low from the second rising edge of clk_core after
the later of the two pins falls, plus its delay above (section 4). When that
pin falls just before a clk_core edge, the last high phase of cfg_aclk can be
short, so a master that is still running then must be reset with rst_cfg_n or
must tolerate that pulse. In shift it carries clk_scan, and the master's
flip-flops shift at the tester's clock like the block's.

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

The times from the release to a working host link, over the phases between
clk_core and clk_host, are listed below.

===================== =============== =============== =============== ===============
Reset released        link up in the  link up in the  host_fill_ready host_fill_ready
                      block, 937.5    block, 1,000    high, 937.5 MHz high, 1,000 MHz
                      MHz             MHz
===================== =============== =============== =============== ===============
all resets together   13.1 to 15.8 ns 12.9 to 15.1 ns 14.1 to 16.8 ns 13.9 to 16.1 ns
core alone            10.6 to 12.9 ns 10.0 to 13.0 ns 9.3 to 11.4 ns  8.9 to 11.1 ns
host alone            8.2 to 10.3 ns  7.9 to 10.1 ns  12.0 to 14.0 ns 11.0 to 14.0 ns
===================== =============== =============== =============== ===============

The NIC must treat a core reset as the end of all requests that the slice had
accepted and not answered. After a core reset req_ready stays low for the tag
walk, 64 clk_core cycles (about 68 ns, or 64 ns at the grade) after the
synchronized release, and
until the host link has been up at some time since that reset. When the link
is already up, req_ready rises 67 clk_core cycles after the release of
rst_core_n. A host reset
alone leaves req_ready as it is, and requests that hit are still served. Every
miss that was waiting for a fill, and every request that needs the host while
the link is down, is answered HOST_ERROR, also when its turn comes after the
link is up again. A miss whose victim is dirty waits until the link is up.
Dirty lines in the eviction buffer are kept through a host reset, and each is
written back in full once the link is up, so a host reset loses no dirty line.
A write-back of kind SNOOP can then come whose snoop the reset dropped, and
the host-link controller must take it as the line's data. After a core or host
reset the slice takes no snoop until every write-back that it held through the
outage has been taken.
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

The bound is shorter at the 1,000 MHz grade, where T is 1.000 ns for
clk_core and 2.000 ns for cfg_aclk. The outputs, their bounds at both grades
and the slowest path to each group at both corners are listed below. The
delays do not depend on the grade.

=========== ================================ ======== ======== ======== ========================== ==========================
Reset pin   Outputs                          Clock    Bound    Bound    SS                         FF
                                                      937.5    grade
=========== ================================ ======== ======== ======== ========================== ==========================
rst_core_n  req_ready                        clk_core 554.7 ps 490.0 ps 374.8 ps                   215.3 ps
rst_core_n  rsp_valid                        clk_core 504.7 ps 440.0 ps 338.8 ps                   189.9 ps
rst_host_n  host_req_valid, host_wb_valid,   clk_host 570.0 ps 570.0 ps 414.7 ps                   234.6 ps
            host_snp_rsp_valid,
            host_fill_ready, host_snp_ready
rst_cfg_n   every cfg\_ output but cfg_aclk  cfg_aclk 999.3 ps 870.0 ps 709.0 ps                   363.2 ps
            (42 bits)
=========== ================================ ======== ======== ======== ========================== ==========================

The delays are those of the finished layout of release 2.1 (run F23,
``make reset-clear`` and ``make reset-clear-g1000``), with the SPEF of
``make views`` in the func mode, from the pin's driver to the 5 fF load at
the output. The slowest paths are those to host_fill_ready and
cfg_rdata[14]. The least margin at SS is +155.3 ps (host_fill_ready) at
937.5 MHz and +101.2 ps (rsp_valid) at the grade. Release 2.0 (run F20)
took 367.1, 325.7, 443.7 and 731.0 ps at SS, with the least margin
+126.3 ps (host_snp_ready) at 937.5 MHz and +114.3 ps (rsp_valid) at the
grade. Release 1.5 (run F18) took 445.2, 376.3, 405.2 and 833.7 ps at SS,
with the least margin 109.5 ps at 937.5 MHz (req_ready) and 36.3 ps at the
grade (cfg_rdata[28]), and release 1.3 missed the grade's bound of the
cfg\_ outputs by 36.8 ps. The timer follows a path through a clear pin only
when its clear and preset arcs are enabled, which the sign-off run does not
do, so no sign-off figure covers
these paths. They are timed instead by ``make reset-clear`` at SS and at FF.
The layout flow enables the arcs and bounds the same paths by the same
formula (the functional constraints, section on the layout flow), so that
placement and repair see them.

The same check times the divider hold synchronizer (u_clock_root/u_hold_sync),
the one register pair that rst_core_n and rst_cfg_n clear only together. Its
path ends at the D pin of the divider flip-flop, against the bound of the RMC
Slice Specification, section 6 (0.97 of the clk_core period less the setup
time of that flip-flop). The figures of the same layout are listed below.

====== ========== ========== ========================= ========================= ===============================
Corner Bound      Bound      rst_core_n                rst_cfg_n                 Margin at the grade
       937.5      grade
====== ========== ========== ========================= ========================= ===============================
SS     1,011.8 ps 947.1 ps   480.7 ps                  483.5 ps                  +463.6 ps
FF     1,019.1 ps 954.4 ps   238.8 ps                  241.4 ps                  +713.1 ps
====== ========== ========== ========================= ========================= ===============================

At 937.5 MHz the margin at SS is +528.3 ps. The bounds follow from the
setup time of the divider flip-flop in this layout (22.9 ps at SS and
15.6 ps at FF). Release 2.0 (run F20) took 332.7 and 331.4 ps at SS, a
margin of +669.4 ps at 937.5 MHz, and release 1.5 took 426.0 and 575.8 ps,
a margin of 426.3 ps.

The check fails when an output or the divider exceeds its bound, when an
output driven by a cleared synchronizer is reached by no such path, and when
a register that the divider hold drives has no path from both pins through its
clear. A failing case of each kind of bound is run first: output budgets that
leave too little time, and parasitics in which the resistance and capacitance
of the net at the divider hold's clear pins are 300 times larger.

Release 1.5 places u_reset_cfg, the inverter between its flip-flops and
its scan bypass, and the gates that force the AXI4-Lite outputs low in a
window of gap rows right below the north port cells (RMC Slice
Specification, section 10.8), where in release 1.3 the clear ran about
90 um down the middle gap to u_reset_cfg and back up to the port cells. The
slowest clear of a cfg\_ output falls from 906.8 to 833.7 ps at SS, and its
margin at the 1,000 MHz grade's bound of 870.0 ps is +36.3 ps, where
release 1.3 misses by 36.8 ps. Releases 2.0 and 2.1 keep the window, and
their flow bounds the clears at the grade's period. The synchronizers of
rst_core_n and rst_host_n keep their regions at the nearest logic rows. The
clear of req_ready from rst_core_n runs through eight stages of the core
reset's distribution tree and took 445.2 ps in release 1.5, against
382.9 ps in release 1.3.

The divider hold's gate is one OR2x2 (_055305_ on the layout of release
2.1) that reads both spaced reset nets, behind the BUFx24 of rst_core_n and
of rst_cfg_n. It is held in the core reset's region, at y 84 um. In release
2.1 u_hold_sync stands about 44 um west of the gate, which drives its
clears through two buffers that the repair added (load_slew9620 and
load_slew20623) over 80.6 um of wire in three nets. The two buffers take
89.2 ps of the path at SS. In release 2.0 the gate drove the clears over
one net of 15.7 um. No inverter of the hold logic loads the spaced
rst_cfg_n net, and none of the hold logic stands in the window under the
north pins. The spaced rst_cfg_n net therefore serves its loads in the
window and also runs down the gap to that gate, 75.3 um of it on M7.

4.1 Crosstalk on the reset pins
-------------------------------

On the layout of release 1.0 (run F5) the router warns that switching
neighbours could pull two of the reset nets far enough to glitch an
asynchronous clear. After the clock tree it names
rst_cfg_n, at 0.69 of the supply, and rst_core_n. At global route it names
three nets that lead to set or reset pins or into the SRAM macros, and
rst_cfg_n, at 0.67 of the supply, is the one reset net among them. On the
routed layout of release 1.0 it still reads rst_cfg_n at 0.66 of the supply.
Both nets are pin nets, which run from the north edge down to their input
buffers (input1167 and input1168) next to the synchronizers in the logic
region. The nets are listed below with the coupling capacitance of the
extraction, as a share of the net's capacitance, and the router's figures as
fractions of the supply.

========== ======= ================ ===== ====== ====== ================
Net        Length  Coupling         Tree  Global Routed Effect of a
                                          route         glitch
========== ======= ================ ===== ====== ====== ================
rst_cfg_n  90.4 um 4.56 of 14.73 fF 0.69  0.67   0.66   cfg reset, and
                   (31%)                                the divider hold
                                                        while rst_core_n
                                                        is asserted
rst_core_n 89.8 um 2.82 of 12.26 fF named no     no     core reset
                   (23%)
========== ======= ================ ===== ====== ====== ================

The neighbours within four tracks that run beside these nets for more than
10 um are listed below. Spacing is from edge to edge, and 0.032 um on M7 is
the next track.

=========== ============= ===== ============ ========== ==========
Net         Neighbour     Layer Parallel run Spacing    Coupling
=========== ============= ===== ============ ========== ==========
rst_cfg_n   cfg_wdata[3]  M7    33.9 um      0.032 um   4.56 fF
                                52.2 um      0.160 um
rst_core_n  scan_in[1]    M7    30.9 um      0.096 um   1.12 fF
rst_core_n  scan_in[0]    M5    25.4 um      0.072 um   1.00 fF
rst_core_n  scan_in[13]   M5    25.4 um      0.168 um   none
rst_core_n  _020640_      M5    22.2 um      0.120 um   0.41 fF
rst_core_n  _020094_      M7    16.6 um      0.160 um   0.28 fF
=========== ============= ===== ============ ========== ==========

The lengths and runs were measured on release 1.0's final DEF, and the
coupling was taken from its extracted parasitics. The router gives its figure for the
worst net only. rst_core_n
was found by giving each pin in turn a stronger driver in a session of the
router on the database after the clock tree. The router's figure is its
estimate of the noise peak, which counts the drivers, and is larger than the
coupled share of the capacitance. The other reset nets are not named.
rst_host_n and the nets behind the input buffers, the clear net of the
divider hold among them, have a coupled share of 22% or less, except the
2.3 um net behind input1167 (0.20 of 0.55 fF). The tie nets at the set pins
of the synchronizers have no coupling in the extraction.

A low glitch on rst_cfg_n that passes input1167 clears both flip-flops of
u_reset_cfg. The cfg domain is then reset until two clk_cfg edges after the
glitch, as in a cfg reset (RMC Slice Specification, section 7.4). The
AXI4-Lite outputs fall at once, also in the middle of a transfer, the cfg
registers return to their reset values, and an armed injection is disarmed.
While rst_core_n is asserted, the glitch also clears u_hold_sync through the
gate that joins the two pins, and clk_cfg and cfg_aclk are held low for two
clk_core edges. A glitch that clears the synchronizer only in part can leave
it metastable, so that part of the cfg domain is reset and part is not. A
glitch on rst_core_n is a core reset, which loses every request in flight and
the cache contents with their dirty lines (section 4).

The neighbour of rst_cfg_n is an AXI4-Lite data input, which switches in
normal operation. Most of the coupling of rst_core_n (2.12 of 2.82 fF) is to
scan inputs, which are held low in func (section 7), and the router no longer
names it after global route.

Release 1.2 makes the repair in the block (RMC Slice Specification,
section 10.8). Each reset pin drives a BUFx24 fixed beside it, so that the
pin net is a few microns long, and the net from that buffer to its
synchronizer keeps twice the minimum spacing on M1 to M7. Its loads are
placed within 10 um of the logic row nearest the buffer, since the spaced
net takes no repeater. The NIC top may then drive the pins with the BUFx4
that the constraints assume. The router reads the placement and the clock
tree of release 1.2 with estimated wires and names, at 0.66 and 0.64 of the
supply, the short net behind the inverter that carries rst_core_n from the
spaced net towards the divider-hold gate of u_clock_root. At global route it
names no net ahead of a set or reset pin (it counts one net, which it does
not name, among those ahead of such pins or into the macros), and on the
extracted routed design in the ECO stage it finds none. On the layout of
release 1.3 (run F14) it names the same short net at placement, at 0.68 of
the supply, and after the clock tree the spaced net itself
(rst_core_n_port), at 0.64. At global route it counts two nets ahead of set
or reset pins or into the macros and names neither, and in the ECO stage it
finds none. The coupled share of each reset net in the extracted parasitics
of releases 1.1 to 1.3, 2.0 and 2.1 is listed below.

========== ======================== ======================= ======================= ======================= ======================= =======================
Reset      Net                      Release 1.1             Release 1.2             Release 1.3             Release 2.0             Release 2.1
========== ======================== ======================= ======================= ======================= ======================= =======================
rst_core_n pin net                  2.82 of 12.26 fF (23%)  0 of 0.47 fF            0.25 of 0.50 fF (50%)   0.20 of 0.41 fF (48%)   0.20 of 0.46 fF (43%)
           behind the input buffer  0.12 of 1.85 fF (7%)    0.85 of 12.56 fF (7%)   1.20 of 13.26 fF (9%)   1.12 of 12.66 fF (9%)   1.88 of 13.87 fF (14%)
rst_cfg_n  pin net                  4.56 of 14.73 fF (31%)  0.24 of 0.82 fF (30%)   0.42 of 0.85 fF (49%)   0.31 of 0.60 fF (51%)   0.56 of 0.89 fF (63%)
           behind the input buffer  0.20 of 0.55 fF (37%)   1.75 of 11.48 fF (15%)  3.33 of 11.44 fF (29%)  2.25 of 12.20 fF (18%)  5.78 of 14.01 fF (41%)
rst_host_n pin net                  0.49 of 2.41 fF (20%)   0 of 0.28 fF            0.04 of 0.26 fF (15%)   0.10 of 0.29 fF (35%)   0.04 of 0.26 fF (15%)
           behind the input buffer  0.58 of 2.68 fF (22%)   0 of 2.18 fF            0.54 of 2.18 fF (25%)   0.48 of 2.15 fF (22%)   0.31 of 2.32 fF (13%)
========== ======================== ======================= ======================= ======================= ======================= =======================

In release 1.2 the long runs of rst_core_n and rst_cfg_n lie behind the
BUFx24, whose drive holds them, and their coupled share is lower at double
spacing. The one neighbour of the rst_cfg_n run is the wire into the port
cell of cfg_rdata[28] down the middle gap, and the pin net of rst_cfg_n,
0.82 fF in all, couples 0.24 fF to one logic net. The figures of release 1.2
are those of its released layout.

Release 1.3's figures are those of run F14 and come from the sign-off
extraction (section 1.2), which reads more coupling than the router's own
extraction that gave release 1.2's figures. On release 1.2's layout it
reads 2.05 of 11.85 fF (17%) behind the rst_cfg_n buffer and 1.34 of
12.77 fF (10%) behind the rst_core_n buffer. In release 1.3 the spaced
rst_cfg_n net runs beside the wires from three hold buffers into the port
cells of cfg_rdata[30], cfg_rdata[5] and cfg_rdata[7] (1.72, 0.92 and
0.53 fF), so its share is 29%, against 17% on release 1.2's layout in the
same extraction. Its pin net couples 0.25 fF to a read-data net of a data
macro and 0.08 fF to the pin net of rst_core_n. The reset paths through the
synchronizer clears are checked with the added buffer by make reset-clear
(section 4).

In release 1.5 the loads of the spaced rst_cfg_n net that clear
u_reset_cfg stand in the window below its buffer, so that part of the net no
longer runs down the middle gap, and the spaced rst_core_n net still runs
from its buffer to its synchronizer at the nearest logic row. The coupled
share of each reset net was not extracted for release 1.5. After the tree
the router names two nets ahead of set or reset pins, rst_core_n_port at
0.63 of the supply and net1354, a buffered net that runs up from the gap's
mouth, at 0.64. On the global routes it names net1354 alone, at 0.62 and
0.67, and in the ECO stage it names none.

Release 2.0's figures are those of its finished layout (run E25), read by
``scripts/reset_coupling.py`` from the final DEF and the sign-off SPEF. The
spaced nets are 91.8 um long on rst_core_n, 92.8 um on rst_cfg_n, which
also runs down the gap to the divider hold's gate (section 4), and 18.9 um
on rst_host_n. The spaced rst_cfg_n net couples 18%, against 29% in release
1.3, and each pin net carries under 1 fF. The router reads the placement and
the clock tree with estimated wires and names one net ahead of a set or
reset pin, _027750_, at 0.65 of the supply both times. It is the 15.7 um
net from the divider hold's OR gate into the clears of u_hold_sync. At
global route, after detailed routing and in the ECO stage it names none.

Release 2.1's figures are those of its finished layout, read by
``scripts/reset_coupling.py`` from the final DEF and the SPEF of run F23,
which equals the sign-off run's (section 1.2). The spaced nets are 98.0 um
long on rst_core_n, 97.4 um on rst_cfg_n, which runs down the gap to the
divider hold's gate (section 4), and 19.5 um on rst_host_n. Each pin net
carries under 1 fF. The spaced rst_cfg_n net couples 41%, against 18% in
release 2.0, and its two largest neighbours are cfg_aclk (2.22 fF) and a
buffered logic net of the cfg unit (net2052, 2.23 fF). cfg_aclk toggles
whenever clk_core runs and either rst_core_n or rst_cfg_n is released, so a
glitch that it couples into this net has the effects given above for a
glitch on rst_cfg_n. The spaced rst_core_n net couples 14%, most of it
(0.79 fF) to the wire from a hold buffer into the port cell of
cfg_rdata[28]. The router's estimates of the noise peak were not taken on
this layout, so the router's figures in this section are those of earlier
releases, the latest those of release 2.0 (run E25) above.

5. Port Budgets
===============

The external delays that the NIC top must meet are listed below. Each is the
part of the clock period that the top uses outside the block, for input ports
from its launching edge to the block pin and for output ports from the block
pin to its capturing edge, counted from the mean clock arrival at the block's
flip-flops (section 2.2), and for the cfg\_ ports from cfg_aclk at its pin.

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

Each minimum delay is 0, so the top's port registers must not launch new data
into an input before their own clock edge, nor take an output before it. The
block is timed with a BUFx4_ASAP7_75t_R driving each input and a 5 fF load
on each output. Setup uncertainty is 3% of each period and hold uncertainty
8 ps. The top must keep its wire to each pin within these figures. The reset
pins have no budget; they are asynchronous (section 4).

5.1 Timing model against the block
----------------------------------

``make views-compare`` reads each timing model as the NIC top would. A
stand-in top (scripts/top_timing.v) instantiates rmc_slice as a black box,
read with its LEF and its Liberty model at one corner. Its clocks are defined
at the top's pins, its port registers are clocked at the block's reference
arrivals of section 2.2 (the AXI4-Lite master at the cfg_aclk delays of
section 3), and the budgets above, the driving buffer, the 5 fF load and the
block's 5% OCV are applied from outside. The worst setup and hold slack of
each port is then compared with the routed block's own at the same corner,
read from the DEF and the SPEF of ``make views`` with the grade's func.sdc
of section 1.2. The check fails when a port differs by more than 5.0 ps,
when a port has a check on one side only, or when a figure is missing or
unparsed, and it is seen to fail first on a copy of the SS model whose setup
arcs at req_valid are 40 ps longer (tests/cases/views/changed_arc.py).

The figures below come from ``make views-compare`` on the views of release
2.1 (run F23) at 937.5 MHz. Model and block are the worst slacks of the port
group, and the difference is the largest of any single port in it, model
minus block, with that port named in the report. The block's side reads the
SPEF of ``make views``, which is the sign-off run's extraction (section 1.2).

============== ====== ====== =========== =========== ===========
Ports          Corner Check  Model (ps)  Block (ps)  Diff. (ps)
============== ====== ====== =========== =========== ===========
req\_ inputs   SS     setup  99.1        97.8        +1.8
req\_ inputs   SS     hold   81.5        82.8        -1.6
req\_ inputs   FF     setup  294.7       293.1       +1.9
req\_ inputs   FF     hold   38.0        39.9        -2.0
req\_ outputs  SS     setup  266.7       267.1       -0.4
req\_ outputs  SS     hold   156.7       155.3       +1.4
req\_ outputs  FF     setup  388.1       389.8       -1.7
req\_ outputs  FF     hold   69.4        67.7        +1.6
rsp\_ inputs   SS     setup  87.3        85.9        +1.4
rsp\_ inputs   SS     hold   104.0       104.9       -0.9
rsp\_ inputs   FF     setup  250.0       248.2       +1.8
rsp\_ inputs   FF     hold   50.7        52.4        -1.7
rsp\_ outputs  SS     setup  182.2       183.8       -2.0
rsp\_ outputs  SS     hold   131.3       129.8       +1.7
rsp\_ outputs  FF     setup  339.6       341.7       -2.5
rsp\_ outputs  FF     hold   57.4        55.7        +1.9
host\_ inputs  SS     setup  83.6        82.1        +2.0
host\_ inputs  SS     hold   52.7        54.2        -1.7
host\_ inputs  FF     setup  311.4       309.2       +2.4
host\_ inputs  FF     hold   16.7        19.2        -2.6
host\_ outputs SS     setup  103.4       104.8       -2.2
host\_ outputs SS     hold   156.7       154.9       +2.0
host\_ outputs FF     setup  317.6       320.6       -3.1
host\_ outputs FF     hold   71.7        69.4        +2.4
cfg\_ inputs   SS     setup  184.5       253.9       -75.0
cfg\_ inputs   SS     hold   133.6       203.0       -76.2
cfg\_ inputs   FF     setup  589.0       626.1       -41.0
cfg\_ inputs   FF     hold   62.6        102.4       -44.2
cfg\_ outputs  SS     setup  382.3       369.2       +15.1
cfg\_ outputs  SS     hold   160.3       144.0       +16.6
cfg\_ outputs  FF     setup  681.9       675.0       +7.5
cfg\_ outputs  FF     hold   75.2        64.4        +10.8
============== ====== ====== =========== =========== ===========

The req\_, rsp\_ and host\_ ports follow the block within 3.1 ps (setup at
FF on host_wb_data[164]). Three things were needed for that. The top applies
the block's OCV, because the models' delays from a clock to an output are
nominal (section 1.2). Each data pin drives or is driven by a port cell next
to it (RMC Slice Specification, section 10.7), so that a Liberty pin's one
lumped capacitance is the port cell's, where in release 1.0 it was a net of
up to 107 um and the model read req\_ setup up to 21 ps pessimistic and hold
up to 19 ps optimistic. And the models are written with each gate input
timed alone, and with the path from an adder input through its carry to its
sum given to the sum arc, which the model writer otherwise leaves out
(10.3 ps on host_snp_rsp_ready at SS).

The AXI4-Lite pins still differ. cfg_aclk and the cfg registers share the
clock path from clk_core through the divider, which the block's timing
credits as a common path (69.0 ps at SS and 38.2 ps at FF on the cfg\_
output paths in the sign-off timing of run F23). The model cannot, since the
master's clock leaves through a pin without an arc. Its cfg\_ inputs
therefore read up to 76.2 ps pessimistic at SS and 44.2 ps at FF, and its
cfg\_ outputs optimistic by the figures below.

======= ====================== ======================
Corner  Setup optimism (ps)    Hold optimism (ps)
======= ====================== ======================
SS      15.1 (cfg_rdata[14])   16.6 (cfg_rdata[31])
FF      7.5 (cfg_rdata[27])    10.8 (cfg_rresp[0])
======= ====================== ======================

The optimism is the same at both grades and changes from layout to layout.
It reaches 16.6 ps at SS and 10.8 ps at FF on this layout, more than the
15 ps and 9 ps that release 1.3's layout needed, so no fixed margin on the
model covers it. The top must time the cfg\_ ports flat, with the routed
netlist and the SPEF (section 1.2), and must not sign them off on the
timing models.

``make views-compare-g1000`` makes the same comparison at the 1,000 MHz
grade, with func_g1000.sdc on the block and the grade's models at the top,
and its report gives the clock periods of both sides. On release 2.1's
layout (run F23) each of the 32 differences at the grade equals its figure
at 937.5 MHz above, and only the setup slacks move with the period. A top
that reads the grade's SS model sees the cfg\_ inputs at +55.1 ps of setup,
where the block itself keeps +124.5 ps. On release 1.5's layout the same
pessimism showed at the grade as a violation that the block did not have
(-51.8 ps on the model against +17.6 ps in the block). On release 2.0 (run
F20) the req\_, rsp\_ and host\_ figures agreed within 3.5 ps at both
clocks but for host_snp_rsp_ready setup at SS, where the model was 6.7 ps
pessimistic. On release 2.1 that port differs by 1.8 ps.

6. Power
========

The block's supply pins are the VDD and VSS stripes of its M8 and M9 mesh. The
NIC top connects its own grid to these stripes and routes no signal over the
block on M8 or M9. Inside the block, signals use M1 to M7.

Static IR drop inside the block is held to 3% of the supply on each rail, from
its feed points on the M9 stripes to the cells. The macro power assumed for
the analysis is listed below for each grade. It sits in the macro row along
the north edge, and at the grade it is scaled with the clock by 1,000/937.5.

====================== ===== =========== =========== =========== ===========
Macro                  Count Each,       Each,       Total,      Total,
                             937.5 MHz   grade       937.5 MHz   grade
====================== ===== =========== =========== =========== ===========
fakeram_256x128 (data) 8     5 mW        5.333 mW    40 mW       42.66 mW
fakeram7_64x256 (tag)  2     3 mW        3.2 mW      6 mW        6.4 mW
Total                  10                            46 mW       49.06 mW
====================== ===== =========== =========== =========== ===========

The standard-cell power is taken from the activity of the workload run at
each level's clocks, with get hits every cycle, and is reported with the
sign-off run of each level, at TT and with the macro power above. In run
F23 the block takes 98.5 mW at 937.5 MHz and 104.8 mW at the grade, of
which the standard cells take 52.5 and 55.7 mW (97.5 and 103.7 mW in all
on release 2.0's layout, run F20).

The analysis feeds each rail where the NIC top's bumps land on the block's
M9 stripes: one bump on every second M9 stripe of the rail, every 43.2 um
along it, with the two rails staggered by half that pitch, and each 16 um
pad feeding its stripe at three points. That gives 84 points on 7 VDD
stripes and 54 points on 6 VSS stripes. The points are generated from the
final DEF by ``scripts/power_sources`` into ``signoff/power_sources.toml``.
The top must feed the block's mesh at least this densely.

The drops of the two levels add, so the 3% that the specification allows on
each rail at the cells is shared between the block and the NIC top's supply
network up to those feed points. The top's share is 3% less the block's own
drop. The block's current, and with it its drop, rises with the clock, so
the share left to the top is smaller at the grade. The block's own drop and
the share left to the top are listed below for release 2.1, from sign-off's
ir check of each level in run F23.

====== ======================= ========================= ======================= =========================
Rail   Block drop, 937.5 MHz   Left to top, 937.5 MHz    Block drop, grade       Left to top, grade
====== ======================= ========================= ======================= =========================
VDD    1.09%                   1.91%                     1.13%                   1.87%
VSS    1.52%                   1.48%                     1.62%                   1.38%
====== ======================= ========================= ======================= =========================

The worst point on VSS is at data macro 3 of bank 1 at both clocks. On VDD
it is at a clock buffer near the south edge (clkbuf_2_1__f__021316_) at
937.5 MHz and at data macro 1 of bank 0 at the grade. Release 2.0 (run F20)
had 1.05% on VDD and 1.52% on VSS at 937.5 MHz, and 1.11% and 1.62% at
the grade, so release 2.1 leaves the top 0.04 points less on VDD at
937.5 MHz and 0.02 points less at the grade, and the same on VSS. Release
1.3 (run F14) had 1.05% on VDD and 1.53% on VSS, with the worst points at
data macro 1 of bank 0 and data macro 3 of bank 1, and left 1.95% and
1.47% to the top. Release 1.5 (run F18) had 1.06% and 1.52%. Scaled by the
clock, the plan estimated about 1.63% on VSS at the grade, so that a top
built to release 1.3's share of 1.47% would see about 3.10% in all. A top
that replaces an earlier release by release 2.1 must therefore hold its own
drop within the share above for its grade, at the same pins, outline and
feed points, and confirm it in its own analysis.

The top's share holds only with the feed points above. A sparser feed raises
the block's own drop, and the top's share shrinks by as much.

7. Scan
=======

The block is fully scanned, except its reset synchronizers and the
divider-hold synchronizer, whose eight flip-flops have an asynchronous
clear and no scan twin in the kit. Its 19,774 scan cells, 16 spare
flip-flops among them (section 12), are stitched by location
into 16 chains, from scan_in[i] to scan_out[i] on the north edge. Each chain
stays within one clock tree, so no chain needs a lockup latch. The chains of
release 2.1's final netlist, as the scan shift simulation of run F23 traced
them, are listed below.

========== ========= ============
Chains     Clock     Cells each
========== ========= ============
0 to 11    clk_core  1,363
12         clk_core  1,351
13, 14     clk_host  977, 976
15         clk_cfg   114
========== ========= ============

The longest chain takes 1,363 shifts, about 13.6 us at 100 MHz. The NIC's
test controller connects the 16 chains, drives scan_mode and scan_en from the
tester, and supplies clk_scan on the north edge. The chain order is fixed
only after placement and is read from the routed netlist.

The modes are listed below.

====== ========= ======= ====================================================
Mode   scan_mode scan_en Clocks and pins
====== ========= ======= ====================================================
func   0         0       clk_core, clk_host and the divided clock; clk_scan
                         and scan_in held low
shift  1         1       clk_scan at all three domain roots and on cfg_aclk;
                         every reset pin held released
====== ========= ======= ====================================================

In shift the tester drives every input within 4.0 ns after its clk_scan edge
and strobes every output 4.0 ns before the next one, counted from the mean
clk_scan arrival at the block's flip-flops, with a hold of 0 both ways. The
same budget applies to the functional pins, which the tester also drives and
strobes in this mode. cfg_aclk carries clk_scan straight from the cfg root
mux, at most 4.0 ns after the clk_scan pin, and is no data for the tester.
scan_mode and scan_en are static in each mode. The clock gates are enabled by
scan_en in shift. Shift leaves the macros' contents undefined, and all three
resets, asserted together as at power-up, must follow before functional use.

8. SRAM Views
=============

The data macros (fakeram_256x128) and the tag macros (fakeram7_64x256) have a
typical Liberty view only. Every corner of the block therefore times them
with that view and a derate of 10% early and late, in place of the 5% of the
cells. What rests on these views is an estimate:

- setup through the macros at SS, among them the cycle-2 lookup and the
  cycle-4 data access (in the sign-off timing of run F23 the worst path
  from a macro runs from the read data of tag macro 0 to
  u_lookup.corrected_count[8] with +114.7 ps, and the worst path of the
  block, +82.1 ps from host_req_ready, passes no macro);
- hold into the macros' pins at FF, with their 50 ps hold requirement (the
  worst hold between registers of clk_core in section 9 ends at a data
  macro);
- the macros' share of the power and of the IR drop.

No port path passes through a macro, since every port has a flip-flop or a
buffer between the pin and the macros, so the port figures of the timing
models do not rest on the SRAM views. The models' minimum period of clk_core
does.

9. Hold Margin in Flat Timing
=============================

Flat timing across a hierarchy in ASAP7 can read hold inside a block 4 to
6 ps worse than the block's own timing. No flat run of the NIC has been made.
The worst register-to-register hold of each clock at FF is listed below, from
release 2.1's finished layout in run F23, read from the final DEF and the
SPEF of ``make views`` with constraints/func.sdc and constraints/shift.sdc,
one corner per session (``make internal-hold``). Port paths are left out.
The clk_core path ends at a write-data pin of a data macro, so its figure
rests on the macro's typical view and is an estimate (section 8). The other
paths are scan links, whose hold the timer checks at the scan input in func
mode as well.

====== ========= ============ ==================================================
Mode   Clock     Hold (ps)    Worst path
====== ========= ============ ==================================================
func   clk_core  +11.4        cycle-6 write-data register of the data path to
                              the write-data pins of data macro 2 of bank 0
func   clk_host  +20.1        upper to lower half of the write-back data
                              register
func   clk_cfg   +21.1        spare flip-flop of the cfg group to the write
                              response register
shift  clk_scan  +20.0        entry 5 to entry 14 of the snoop answer FIFO
====== ========= ============ ==================================================

``make internal-hold-g1000`` gives the same figures at the grade, since hold
does not depend on the period. With 6 ps taken by the flat reading, the
worst path inside the slice keeps +5.4 ps in func and +14.0 ps in shift, so
flat timing at the top must still read every path inside the slice as met.
On the layout of release 2.0 (run E25) the func figures were +11.57 ps on
clk_core, +19.37 ps on clk_host and +18.55 ps on clk_cfg. The top keeps at
least 6 ps of hold margin in its own repair, and it repairs no path inside
the slice: the slice's cells are dont_touch at the top, and a miss read
inside it goes back to the block as an ECO. The cfg\_ ports are timed flat
at the top (section 5.1). On the other ports the timing models follow the
block within 3.1 ps at both grades.

10. Simulating the RTL
======================

In rmc_pipe_arb of release 1.0, the function blocked reads the row-write
state (s3_tag, s3_data, s3_bank, s3_set, s4_data and s4_bank) from the module
instead of through its arguments, and it is called in the continuous
assignments of pick_fill, pick_snoop, pick_replay and pick_req. A continuous
assignment is evaluated again only when an operand of its right-hand side
changes, and what a called function reads by itself is no operand (IEEE
Standard for SystemVerilog, IEEE Std 1800-2017, section 10.3.2, unlike
always_comb in section 9.2.2.2.2), while synthesis builds that state into the
logic. The project's simulator and Verilator evaluate these assignments again
on the row-write state, so the bench and the netlist agree, but Icarus
Verilog 13 follows the rule and keeps a stale hold. In a test of the module
alone it took a request into a bank whose tag port a tag write held. The
RTL of release 1.1 passes every signal that the function reads as an
argument, with no change in logic, and was proved equal to the module before
it, so that the RTL simulates alike in either kind of simulator.

11. Release 1.1
===============

Release 1.1 is a functional ECO of release 1.0 (the kept error status of
section 9.4 of its specification). Its pins, pin order, outline, placement
and clock tree are those of release 1.0, with two registers added as sinks
of the core clock tree, so a top that holds release 1.0 takes release 1.1
without a change of floorplan or pin assignment. Its views are written by
``make eco1-views`` into build/rmc_slice_eco1/views, with the content of
section 1.2, and its skew schedule by the layout checks into the patched
copy of this document set.

The other sections give the figures of release 2.1 (run F23) where they
name no earlier release. Release 1.1
was compared with release 1.0 (run F5), whose figures this document then
gave. On the layout of release 1.1 (run F9) the sign-off figures and the
own checks were those of release 1.0, the worst hold slacks and the
reset-clear margins included, except for the figures below, all inside the
block. The timing models of release
1.1 were not compared with its routed block (section 5.1).

=============================================== ================ ==============
Figure                                          Release 1.0      Release 1.1
=============================================== ================ ==============
worst setup slack, func, SS                     +50.3 ps         +44.0 ps
placed cells                                    61,218           61,238
one-cycle miss-file decision at SS              +51.2 ps         +49.6 ps
scheduled offset of the miss-file entries, SS   +7.1 ps          +7.0 ps
=============================================== ================ ==============

The host obligations H2 and H6 and the notes above hold for both releases.

12. Spare Cells
===============

Every layout from release 1.2 on places a group of spare cells with the base
layers in each unit that holds functional registers, so that a later change
can be made in metal alone. From release 1.5 on the groups are part of the
RTL, as eight instances of rmc_spare_group in rmc_slice, and synthesis keeps
every cell. The layout marks each spare cell and its tie net do-not-touch at
the start of the floorplan, moves each group to the median of its unit's
registers after the first global placement, stitches the chains, and fixes
each group near the median again after the second. No repair or ECO step of
the flow moves, resizes or removes a spare cell. The eight groups hold 260
cells, 56 of them ties, and 24.70 um2, which the size figures of this
document and the cell checks count apart from the logic.

Each spare flip-flop is a register of the RTL, so sign-off equivalence has a
counterpart for it and decides every register, the spare flip-flops included
(6 of 6 items passed on the first layout of release 1.5). On releases 1.2 and
1.3, whose layouts created the groups, one spare flip-flop of the cfg group
was left undecided.

12.1 Groups
-----------

The groups and their cells are listed below. As placed, the inputs of each
kind of cell are tied low through a TIELOx1 of that kind alone, and every
output but the flip-flops' QN is open. The cfg group is larger than the
others (section 12.3).

============ ====== ===== ======================================================
Cell         Each   cfg   Instance and connection
             group  group
============ ====== ===== ======================================================
SDFHx1       2      2     u_flop_0, u_flop_1: CLK on a leaf of the unit's clock
                          tree, D on u_flop_tie, SE on scan_en, SI and QN in a
                          scan chain
NAND2x1      4      14    g_nand2[i].u_cell: inputs on u_nand2_tie, output open
NOR2x1       4      4     g_nor2[i].u_cell: inputs on u_nor2_tie, output open
AO22x1       2      4     g_ao22[i].u_cell: inputs on u_ao22_tie, output open
OA22x2       2      2     g_oa22[i].u_cell: inputs on u_oa22_tie, output open
INVx2        4      12    g_inv[i].u_cell: input on u_inv_tie, output open
BUFx2        4      12    g_buf[i].u_cell: input on u_buf_tie, output open
TIELOx1      7      7     u_flop_tie, u_nand2_tie, u_nor2_tie, u_ao22_tie,
                          u_oa22_tie, u_inv_tie, u_buf_tie
Total        29     57
============ ====== ===== ======================================================

All cells are RVT, the flavour of the block's flip-flops. A group is named
spare_<unit>, with <unit> the unit's instance name without its u\_ prefix,
and a flat name joins the group and the cell, for example
spare_miss_file.g_nand2[3].u_cell, spare_cfg_regs.u_flop_0 or
spare_cfg_regs.u_inv_tie. No tie drives more than 28 pins (the 14 NAND2x1 of
the cfg group), against the fanout limit of 46 of the RMC Slice
Specification, section 11.7. The groups are listed below with the clocks of
their flip-flops.

================= =========== ================== =====
Group             Unit        Flip-flop clocks   Cells
================= =========== ================== =====
spare_req_in      u_req_in    clk_core, clk_core 29
spare_pipe_arb    u_pipe_arb  clk_core, clk_core 29
spare_lookup      u_lookup    clk_core, clk_core 29
spare_miss_file   u_miss_file clk_core, clk_core 29
spare_data_path   u_data_path clk_core, clk_core 29
spare_rsp_out     u_rsp_out   clk_core, clk_core 29
spare_host_link   u_host_link clk_core, clk_host 29
spare_cfg_regs    u_cfg_regs  clk_cfg, clk_cfg   57
================= =========== ================== =====

The placement log of the layout reports the centre of each group and the
share of its unit's registers within 40 um of it. Those of release 1.5's
layout (run F18) are listed below.

=============== ================ ===========================
Group           Centre (um)      Unit's registers in 40 um
=============== ================ ===========================
spare_req_in    122.5, 15.5      32.5%
spare_pipe_arb  118.9, 18.2      30.8%
spare_lookup    49.5, 95.4       94.3%
spare_miss_file 86.7, 38.5       45.7%
spare_data_path 157.5, 58.5      32.9%
spare_rsp_out   175.4, 45.0      48.9%
spare_host_link 143.8, 48.5      23.8%
spare_cfg_regs  162.8, 67.9      100.0%
=============== ================ ===========================

The large units spread their registers along most of the logic region, so a change far from a group
takes a longer wire or a group of a neighbouring unit in the same clock
domain. The clock root and the three reset synchronizers have no group of
their own, because their few registers are the clk_cfg divider and the
synchronizers, which a metal change must not alter.

The spare flip-flops are sinks of their domain's clock tree and take part in
its balancing. Each sits in a chain of its own clock like any other scan
cell, never at a chain end, so the 16 chains hold 16 more cells than
without spares (section 7). The final netlist gives each chain's order.

12.2 Use in a metal-only change
-------------------------------

A change takes its cells from the group of the unit that it alters, or from
the nearest group in the same clock domain. Each cell that it uses comes off
the tie of its kind. The cells stay where they are, so the base layers are
unchanged, and only the connections below are made in metal.

================== ============================================================
Pin                Reconnection
================== ============================================================
gate inputs        each used input moves from the net of the tie of its kind
                   (u_nand2_tie for a NAND2x1, for example) to a net of the
                   change
gate output        connected to the loads of the change
flip-flop D        moves from the net of u_flop_tie to the new logic
flip-flop QN       the new loads join its net, which keeps its chain load
================== ============================================================

An input that the change does not need may stay on its tie, where it is low.
Low leaves an AO22x1 as a two-input AND and an OA22x2 as a two-input AND of
its A1 and B1 inputs. A NAND2x1 or AO22x1 input that must be high takes it
from a tied INVx2.

A spare flip-flop keeps SE on scan_en, CLK on its leaf and SI and QN in its
chain. In shift it therefore still loads SI, and the chains keep their order
and length. In func it loads D, which the change now drives. The new loads
must join the QN net at the flip-flop's pin, ahead of any hold buffer that
the flow placed on the chain towards the next cell's SI. The register holds
the complement of its D at QN, as every scan cell of the block does. A change
that needs the true value takes it through a spare INVx2. The test patterns
must then be generated again, because the new register takes part in
capture.

The spare cells and their tie nets are marked do-not-touch in the database,
which refuses to reconnect such a cell or to take a pin off such a net. A
change script therefore lifts both marks for each connection and sets them
again, as the block's own scan stitching does. The cells stay fixed, so a
sign-off of the change can hold the base layers frozen.

12.3 Spares of release 1.5
--------------------------

Release 1.4 was made in metal alone on release 1.3's layout. It carried its
link-down interrupt on 40 of the 176 spare cells of that layout (both
flip-flops of the cfg group, 13 NAND2x1, 2 NOR2x1, 3 AO22x1, 11 INVx2 and 9
BUFx2). Of these, 18 came from the cfg group, 13 from the data_path group, 8
from the host_link group and 1 from the rsp_out group. The change left no
flip-flop on clk_cfg and no inverter, NAND2 or buffer in the cfg group.

The RTL now holds release 1.4's function, and release 1.5 is a new layout of
it, so every group is unused again. The cfg group is sized from release 1.4's
use. For each kind of gate that release 1.4 used, it holds at least one more
than that change took from all groups together. The spares of release 1.5 are
listed below by group and type, ties aside.

=========== ====== ======= ====== ====== ====== ===== ===== =====
Group       SDFHx1 NAND2x1 NOR2x1 AO22x1 OA22x2 INVx2 BUFx2 Total
=========== ====== ======= ====== ====== ====== ===== ===== =====
cfg_regs    2      14      4      4      2      12    12    50
data_path   2      4       4      2      2      4     4     22
host_link   2      4       4      2      2      4     4     22
rsp_out     2      4       4      2      2      4     4     22
req_in      2      4       4      2      2      4     4     22
pipe_arb    2      4       4      2      2      4     4     22
lookup      2      4       4      2      2      4     4     22
miss_file   2      4       4      2      2      4     4     22
Total       16     42      32     18     16     40    40    204
=========== ====== ======= ====== ====== ====== ===== ===== =====

By count, a change of the size of release 1.4 can therefore be carried by the
cfg group alone, with its two flip-flops on clk_cfg. A later change that needs
up to two new registers on clk_cfg can again be made in metal alone.

A change script finds the spares of a database by their tie. A spare is a
do-not-touch cell whose data inputs all sit on the net of a TIELOx1. A cell
that a change has connected no longer has all its inputs on its tie, so a
second change on a changed database is offered only the cells left. The
change names a home group (the cfg group in release 1.4), whose spare
flip-flops carry the new registers and must sit on an ungated leaf of
clk_cfg. The gates are taken in order, those that drive a changed endpoint
or a new register first, and each takes a free spare of its type in the home
group while one is left, else the free spare nearest its known connections.
``make metal CHANGE=NAME`` lists the cells that a change uses, with the
function that each carries and the nets that were routed again, in
spares_used.tsv in the change's build folder (for release 1.4, at commit
ae298e8, build/rmc_slice_eco2/change/spares_used.tsv). The floorplan and scan
check of a change reads that list (``make change-check-floorplan``), and it
fails when a spare off its tie is not in it.

12.4 Revision byte of ID
------------------------

Bits 7:0 of the ID register hold the revision (RMC Slice Interface
Specification, section 6), 0x01 in releases 1.0 to 2.1. They are built from
tie cells in u_cfg_regs.u_revision, so that a metal-only change can raise the
revision and software can tell that release from the layout it was made on.
The cells are listed below.

=========================================== ======== ===========================
Instance                                    Cell     Use
=========================================== ======== ===========================
u_cfg_regs.u_revision.g_bit[i].u_high       TIEHIx1  value 1 of bit i
u_cfg_regs.u_revision.g_bit[i].u_low        TIELOx1  value 0 of bit i
=========================================== ======== ===========================

There is one pair for each of the eight bits. Bit i of the byte is wired to
the tie of its pair that the value selects, so in releases 1.5 to 2.1 bit 0
reads g_bit[0].u_high and bits 1 to 7 read their u_low, and the tie of the
other value drives no load. The layout keeps both ties of every pair and
marks them do-not-touch, and they are placed beside the cfg read logic that
reads them.

A metal-only change raises the revision by moving the net of a bit from one
tie of its pair to the other. Revision 0x02, for example, moves bit 0 from
g_bit[0].u_high to g_bit[0].u_low and bit 1 from g_bit[1].u_low to
g_bit[1].u_high. The cells stay as they are, so the change is made on M1 and
the layers above and needs no base-layer mask. The masks that it needs are
those of the metal and via layers that its new and removed wiring touches,
which the change's mask comparison lists (``make change-check-masks
CHANGE=NAME``). Release 1.4, made before the byte existed, needed new masks
for M2 to M7 and V1 to V6.
