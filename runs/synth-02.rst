Synthesis 02: choosing LANES from the cell count
===============================================

The first synthesis of both levels (``synth-01``) at LANES 8 gave 120,389
cells in the top and 7,441 in each lane, about 180,000 cells over all
levels against the requirement's 100,000. The top was then synthesized at
LANES 4 (``make synth-top`` into a separate build folder, on a copy of the
top with the parameter changed), with the decoder's timing and size fixes
in and the demapper's area work partly in.

================  =======  ======  ===========
Unit (LANES 4)    Cells    Flops   Area (um2)
================  =======  ======  ===========
u_ldpc            38,808   7,565   946,979
u_demapper        15,528   3,587   292,659
u_reestimator     3,371    275     43,054
u_hop_table       2,639    544     45,024
u_sample_store    2,429    771     652,541
u_regs            1,143    328     23,480
u_output          1,117    327     22,684
u_post_array      914      256     788,121
u_input           640      178     12,655
u_control         506      134     9,725
other             30       4       385
top total         67,130   13,969  3,764,585
================  =======  ======  ===========

The areas of ``u_post_array`` and ``u_sample_store`` include their SRAMs,
and the total includes the four lane outlines.

================  ===========  ===========  ===========
LANES             Top cells    Lane cells   All levels
================  ===========  ===========  ===========
8 (synth-01)      120,389      59,528       about 180,000
4                 67,130       29,764       96,894
================  ===========  ===========  ===========

Each further lane adds one lane (7,441 cells) and about 4,000 cells of
demapper and sample store, so LANES 5 would come to about 108,000. LANES 4
comes nearest to 100,000 and is the block's value from here on. The
testbench's sustained workload at LANES 4 gives ``FIGURE burst_cycles``
7,603 against the budget of 7 x 4096 / 4 + 1200 = 8,368 cycles.
