Demapper area at eight lanes
============================

The demapper was the largest unit of the top. Synthesized alone at LANES 8
(``make synth-demapper``, slow corner, every port 2 ns from the clock) it
gave 53,262 cells and 0.83 mm2, about half of the top's logic budget. An
earlier figure of 41,263 cells and 0.71 mm2 came from the same RTL with
1 ns port delays and no derating, so the table compares both versions at
the settings of the make target.

Cause
-----

Half of the area was registers, and most of them sat in the lanes. Every
lane held its bin word twice (512 flops), so that the next symbol could
start while the finished word waited for the write port. Synthesis has no
enable flop, so each register that loads only sometimes got an ``a22oi``
and an inverter in front of it, which gave 12,920 ``a22oi`` cells and 8,866
inverters. The a-priori and LLR selections were full 24-to-1 and 8-to-1
multiplexers, because the symbol number of a lane was a register whose
constant bits synthesis keeps. Each lane also formed four 12-bit
candidates a bin.

Fix
---

* One bin word a lane, taken by the write port in place. Bins of the next
  symbol that arrive before the take wait in a queue of the lane, ``k``
  entries for lane ``k``, because a word waits behind at most one word of
  each lower lane.
* One value a tone (scaled metric plus the a-priori of the zero bits) in
  place of four candidates, with each bit's own a-priori subtracted once
  from its LLR. The results are those of the model.
* Symbol numbers formed from per-lane counts, so that at eight lanes the
  a-priori selection is a choice of three buffers and the LLR buffer has one
  source a position.
* Clock gates (``prx_clock_gate``) for every tone of a bin word, every
  maximum, queue entry, a-priori register, a-priori buffer and LLR buffer
  word, 247 gates at eight lanes. The write register loads in every cycle.
* Bins captured in a register before any logic, and ``LLR_SCALE`` kept in
  every lane so that no register drives all eight multipliers.

Results
-------

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Cells                    53,262      25,729
Registers                8,546       5,957
Area (um2)               832,789     484,689
Slack, layout estimate   +0.03 ns    +0.07 ns
Slack before repair      -1.11 ns    -1.30 ns
=======================  ==========  ==========

Lines from the synthesis log and unit report after the change::

  25729 cells, 5957 of them registers, area 484689.2; the clock
  of 7.69 ns is met with 0.07 ns to spare, by an estimate of the layout
  unit                            cells    flops  unreset     area_um2
  (top)                            7069      777      776     101602.8
  gen_lane\[0\]                    2116      565      537      42462.4
  gen_lane\[7\]                    2418      716      678      51645.1

and before::

  53262 cells, 8546 of them registers, area 832789.3; the clock
  of 7.69 ns is met with 0.03 ns to spare, by an estimate of the layout
  unit                            cells    flops  unreset     area_um2
  (top)                            8415      777      776     114183.8
  gen_lane\[0\]                    7857     1142     1095     116551.6
  gen_lane\[7\]                    4767      882      851      79307.4

A lane is now about 2,300 cells, of which 256 flops are its bin word. Cells
fell to 48% and area to 58%. Registers are 60% of the area, and the bin
words alone (2,048 flops) cannot shrink while eight lanes may finish their
symbols in the same cycle.

The unit test passes in the simulator at LANES 8, 6 and 7 and in Verilator
at the same three. Every LANES from 2 to 8 with each of the three bin
spacings of the testbench, at a lane latency of 33, also passed once in
the simulator. ``pass_written`` now comes 13 cycles after the last bin at
eight lanes, one cycle earlier than before.

Unchecked
---------

* The slack before repair is -1.30 ns on the stage that multiplies the
  metric by ``LLR_SCALE`` and adds the a-priori, against -1.11 ns before on
  the multiplier path from the ``llr_scale`` port. Only the layout estimate says the stage closes. If
  placement does not confirm it, the product should get its own stage.
* The top was not synthesized or placed with the new demapper, so the 247
  clock gates have not been through the clock tree.
* The release of an a-priori buffer now comes three cycles after the first
  bin of a hop's last symbol instead of one. The posterior slot table
  script still models one cycle. A copy with three cycles passed at every
  LANES and alignment.
* Not tried: one buffer for each hop that holds the a-priori and then the
  LLRs (about 512 fewer flops, with a new fetch rule), and keeping the
  largest value with its tone in place of two maxima a bit (256 fewer).
