Synthesis 01: both levels at full size
======================================

Both levels were synthesized at the slow corner with ``make synth-lane
synth-top``, on the RTL of commit 408a3cc (LANES = 8). The lane is a black box
in the top, and its row counts each lane by its die area from run lane-02.
Gates of a flat netlist carry no unit name, so each gate is counted in the
unit of the registers that it feeds. Unreset flops have their reset pin on a
tie cell, and the layout gives each of them a tie cell of its own.

Lane
----

=============  ======  ======  ========  =========
Unit           Cells   Flops   Unreset   Area (um2)
=============  ======  ======  ========  =========
u_derotator    1,989   175     172       26,198
u_twiddle32    2,365   169     162       29,444
u_twiddle8     887     136     128       13,731
u_stage1       572     348     340       19,294
u_stage2       490     207     198       12,861
u_stage3       408     128     120       9,059
u_stage4       429     87      78        7,523
u_output       298     80      62        6,000
other          3       0       0         45
total          7,441   1,330   1,260     124,156
=============  ======  ======  ========  =========

The estimate meets the core clock with 0.59 ns to spare.

Top
---

====================  =======  ======  ========  ===========
Unit                  Cells    Flops   Unreset   Area (um2)
====================  =======  ======  ========  ===========
u_ldpc                50,153   10,258  10,067    1,150,585
u_demapper            54,508   8,546   8,256     838,567
u_post_array          1,518    264     264       793,473
u_sample_store        4,780    1,228   1,123     692,142
u_hop_table           2,664    544     512       45,284
u_reestimator         3,320    267     255       42,219
u_regs                1,148    328     184       23,438
u_output              1,116    327     296       22,691
u_input               636      178     158       12,596
u_control             515      134     0         9,825
reset synchronizers   5        4       0         203
lanes (8)             9        0       0         1,854,538
other                 17       0       0         123
total                 120,389  22,078  21,115    5,485,685
====================  =======  ======  ========  ===========

The areas of ``u_post_array`` and ``u_sample_store`` include their SRAMs. The
top holds 120,389 cells against a planned 96,000, which is within the 1.5
times that the synthesized netlist may hold. With 21,115 tie cells added by
the layout (7.26 um2 each) the top's own logic grows by about 153,000 um2.

The estimate misses the core clock by 0.70 ns. The latest path runs from
``u_reestimator.step[2]`` to ``u_reestimator.u_second_cordic.y[15]``, which
must be pipelined or restructured in the RTL before the top can close.

Not checked here: the top's layout, and equivalence of the top netlist.
