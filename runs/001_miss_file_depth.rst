..
   -----------------------------------------------------------------------------
   001_miss_file_depth.rst : first synthesis and the miss-file depth
   -----------------------------------------------------------------------------

=======================================
Run 001: first synthesis and depth
=======================================

The first synthesis of the whole RTL at the planned 16 miss-file entries
gave 58,943 cells with 25,285 registers, against a plan of about 50,000
placed cells. Placement then added repair buffers and taps, to 68,728 placed
cells (run T3). The miss file is the largest unit: each entry carries its line
address, way, host state, a 64-bit written-byte mask and four targets with
their atomic operands, and it costs about 1,740 cells after synthesis.

The depth was swept over the accepted range. The results are listed below.

======== ======================= ================
Entries  Cells after synthesis   Placed cells
======== ======================= ================
8        45,003                  52,356
16       58,917                  68,728
24       71,612                  not placed
======== ======================= ================

Eight entries come nearest the planned 50,000 placed cells, so
``MISS_ENTRIES`` was set to 8. This halves the number of outstanding host
misses. The bench passed at 8 (1.0 get hits per cycle, 7-cycle latency), and
the flow of that commit gave 45,557 cells after synthesis with 19,633
registers, and 53,806 placed standard cells (run T4). The host request ID
stays five bits wide, so the depth can still move within 8 to 24.

Not checked in this run: routing congestion, the clock tree, and timing at FF
after the tree.
