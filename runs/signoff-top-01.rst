Sign-off run: the routed top
============================

The top was judged whole with ``signoff run signoff/paroquet_rx.toml -j 8``
on the routed base of run top-07, with the lane of run lane-05 as its
hardened block. The run took about 95 minutes, most of it in the kit's extra
DRC rules, which later runs leave to a release (``[decks] extra_rules =
false``).

The verdict was SIGNOFF FAIL. Function, equivalence, layout and decks pass.
Setup timing, the clock checks at the port registers, the electrical limits,
the structure and crossing lists and the record fail::

  PASS  bench, coverage, mutants, gatesim, size, equiv, rtl
  PASS  placement, macros, grid, routing, antenna, power, ir, drc, lvs
  PASS  corners, parasitics, sdc, constrained, exceptions, levels, goals
  FAIL  slack  setup/func/slow_1p08V_125C: -2.2687 ns, u_post_array.u_sram_5.rd_data[31]
        to u_ldpc.g_lane[31].u_lane.difference[7]; 502 of 31196 endpoints miss
  FAIL  slack  recovery/func/slow_1p08V_125C: -0.042128 ns; 15 of 1205 endpoints miss
  FAIL  slack  output_setup/func/slow_1p08V_125C: -1.0507 ns to scan_out[24]
  FAIL  clocks port_skew/func/slow_1p08V_125C/core_clk: 0.99614 ns (at most 0.5)
  FAIL  electrical  fanout 20 on clock_northwew_1/X (at most 8); slew 3.488 ns; 651.3 fF
  FAIL  structure   ahb_hresp constant; 22 unread AHB inputs not listed
  FAIL  crossings   98 crossings with no [[crossing]] entry
  ERROR record      runs/signoff.csv has no row for paroquet_rx

=============================  ===============  ================
Figure                         Value            Limit
=============================  ===============  ================
Setup slack, slow corner       -2.269 ns        0
Hold slack, fast corner        +0.049 ns        0
Static IR drop, worst rail     0.065%           2.4%
Power on the workload          122.6 mW
Mean clock latency             2.71 ns          3.0 ns at every pin
Utilization                    70.6%            57% at the start
Cells, all levels              93,765
Router violations, DRC, LVS    0, pass, pass
=============================  ===============  ================

The structure and crossing failures were missing entries, not faults: the
slave answers every transfer with OKAY, the unread AHB bits have no register,
and the handshake toggles, holding registers and reset pins are now listed
with their schemes. A run of those two checks alone on the same layout
passed after the entries were added.

The setup miss is the decoder forward, the plan's known risk. The capture
register at the posterior macro's pins drives the rotator across the decoder
band to a decoder lane, and the layout leaves 2.3 ns too little for the
select, rotation and subtraction with the wire. The remaining paths and the
electrical misses are listed in ``signoff/pending`` with their figures.
