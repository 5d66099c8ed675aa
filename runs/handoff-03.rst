Hand-off run 03: both revisions from release run 02
===================================================

``make handoff`` ran in the clean clone of release run 02
(``runs/release-02.rst``) at commit ``038524e``, on the routed databases
and the passing whole sign-off runs of the lane, the base and the ECO
revision that its ``make signoff`` had made, and wrote and checked both
revisions' views in 70 seconds. Each manifest records 31 files, the commit
(clean) and the sign-off run (PASS). The scripts are those of run 02.

From the run::

  handoff_manifest: base: sign-off run build/signoff/paroquet_rx says PASS, and read this build's 6_final.def, 6_final.gds, paroquet_rx.sdc, prx_fft_lane_slow.lib, prx_fft_lane_fast.lib
  handoff_manifest: base: lane sign-off run build/signoff/prx_fft_lane says PASS
  handoff_model: slow: hold and early clock-to-output, 466 figures, model at most 0.2 ps optimistic
  handoff_model: slow: 932 figures compared, worst difference 7.2 ps, 0 failures
  handoff_model: fast: hold and early clock-to-output, 466 figures, model at most 0.0 ps optimistic
  handoff_model: fast: 932 figures compared, worst difference 2.2 ps, 0 failures
  handoff_check: base: 262 signal pins compared across LEF, paroquet_rx_slow.lib, paroquet_rx_fast.lib, paroquet_rx.v, paroquet_rx.pg.v, pin order
  handoff_check: base: 32 scan chains, 20323 flops, each from its scan_in to its scan_out
  handoff_check: base: 4 resolved constraint files load the ports with [0.015, 0.04] pF as committed
  handoff_check: base: all passed
  handoff_manifest: base: 31 files, commit 038524e98216 (clean), sign-off run build/signoff/paroquet_rx (PASS)
  handoff_manifest: eco: sign-off run build/signoff/paroquet_rx_eco says PASS, and read this build's 6_final.def, 6_final.gds, paroquet_rx.sdc, prx_fft_lane_slow.lib, prx_fft_lane_fast.lib
  handoff_manifest: eco: lane sign-off run build/signoff/prx_fft_lane says PASS
  handoff_model: slow: hold and early clock-to-output, 466 figures, model at most 0.2 ps optimistic
  handoff_model: slow: 932 figures compared, worst difference 7.3 ps, 0 failures
  handoff_model: fast: hold and early clock-to-output, 466 figures, model at most 0.0 ps optimistic
  handoff_model: fast: 932 figures compared, worst difference 2.2 ps, 0 failures
  handoff_check: eco: 262 signal pins compared across LEF, paroquet_rx_slow.lib, paroquet_rx_fast.lib, paroquet_rx.v, paroquet_rx.pg.v, pin order
  handoff_check: eco: 32 scan chains, 20323 flops, each from its scan_in to its scan_out
  handoff_check: eco: 4 resolved constraint files load the ports with [0.015, 0.04] pF as committed
  handoff_check: eco: all passed
  handoff_manifest: eco: 31 files, commit 038524e98216 (clean), sign-off run build/signoff/paroquet_rx_eco (PASS)
  handoff_check: eco against base: abstract, scan chains and constraints are the same in both revisions; antenna figures differ at 0 pins
  handoff_check: eco against base: 262 signal pins compared across base slow model, ECO slow model
  handoff_check: eco against base: 262 signal pins compared across base fast model, ECO fast model
  handoff_check: eco against base: netlists: 96104 base cells, 182 added (160 ECO gates at 32 saturations, 22 repair buffers), 53 base cells rewired onto the ECO's nets
  handoff_check: eco against base: all passed

Timing models against the block
-------------------------------

Each port's setup and hold (inputs) and late and early clock-to-output
(outputs) from each revision's Liberty model, read at the pin's slew and
load, against the routed block's own timing at the same corner with
sign-off's parasitics and constraints, timed at the pins without drivers,
as in run 02. A difference over 20 ps fails. The worst figure of each port
group of the base, in ns, as the check writes it (``checks/timing_model_slow.rpt``
and ``checks/timing_model_fast.rpt`` of the hand-off folder):

Slow corner (slow_1p08V_125C)::

  group            figure      bits worst port            block    model  |delta|
  ahb_haddr        hold          12 ahb_haddr[8]        -0.1568  -0.1568   0.0000
  ahb_haddr        setup         12 ahb_haddr[6]         2.7712   2.7713   0.0031
  ahb_hrdata       output_max    32 ahb_hrdata[2]        1.2373   1.2376   0.0006
  ahb_hrdata       output_min    32 ahb_hrdata[26]       0.8752   0.8748   0.0008
  ahb_hready       hold           1 ahb_hready          -0.1430  -0.1430   0.0000
  ahb_hready       setup          1 ahb_hready           2.7306   2.7306   0.0000
  ahb_hreadyout    output_max     1 ahb_hreadyout        1.1266   1.1272   0.0006
  ahb_hreadyout    output_min     1 ahb_hreadyout        0.9840   0.9835   0.0005
  ahb_hsel         hold           1 ahb_hsel            -0.3112  -0.3112   0.0000
  ahb_hsel         setup          1 ahb_hsel             2.5323   2.5327   0.0004
  ahb_hsize        hold           2 ahb_hsize[1]        -0.1559  -0.1559   0.0000
  ahb_hsize        setup          2 ahb_hsize[0]         0.3746   0.3755   0.0009
  ahb_htrans       hold           1 ahb_htrans[1]       -0.3024  -0.3024   0.0000
  ahb_htrans       setup          1 ahb_htrans[1]        2.5230   2.5232   0.0003
  ahb_hwdata       hold          12 ahb_hwdata[14]      -0.1613  -0.1613   0.0000
  ahb_hwdata       setup         12 ahb_hwdata[1]        1.5263   1.5285   0.0033
  ahb_hwrite       hold           1 ahb_hwrite          -0.2049  -0.2049   0.0000
  ahb_hwrite       setup          1 ahb_hwrite           2.4689   2.4689   0.0000
  m_axis_tdata     output_max    32 m_axis_tdata[31]     3.7697   3.7699   0.0006
  m_axis_tdata     output_min    32 m_axis_tdata[11]     2.9688   2.9661   0.0027
  m_axis_tlast     output_max     1 m_axis_tlast         3.6488   3.6491   0.0004
  m_axis_tlast     output_min     1 m_axis_tlast         3.2396   3.2385   0.0010
  m_axis_tready    hold           1 m_axis_tready        1.4679   1.4679   0.0000
  m_axis_tready    setup          1 m_axis_tready        0.4014   0.4013   0.0000
  m_axis_tvalid    output_max     1 m_axis_tvalid        3.5859   3.5860   0.0004
  m_axis_tvalid    output_min     1 m_axis_tvalid        3.1891   3.1877   0.0014
  s_axis_tdata     hold          64 s_axis_tdata[61]     1.7225   1.7225   0.0000
  s_axis_tdata     setup         64 s_axis_tdata[13]    -0.8353  -0.8354   0.0000
  s_axis_tlast     hold           1 s_axis_tlast         1.5831   1.5831   0.0000
  s_axis_tlast     setup          1 s_axis_tlast        -1.0406  -1.0406   0.0000
  s_axis_tready    output_max     1 s_axis_tready        4.5633   4.5633   0.0000
  s_axis_tready    output_min     1 s_axis_tready        4.1163   4.1123   0.0041
  s_axis_tuser     hold           4 s_axis_tuser[1]      1.6136   1.6136   0.0000
  s_axis_tuser     setup          4 s_axis_tuser[3]     -0.9416  -0.9416   0.0000
  s_axis_tvalid    hold           1 s_axis_tvalid        1.5970   1.5970   0.0000
  s_axis_tvalid    setup          1 s_axis_tvalid       -1.0925  -1.0925   0.0000
  scan_in          hold          32 scan_in[10]          1.9933   1.9933   0.0000
  scan_in          setup         32 scan_in[3]           1.2274   1.2274   0.0000
  scan_out         output_max    32 scan_out[7]          6.4248   6.4299   0.0072
  scan_out         output_min    32 scan_out[31]         0.8979   0.8977   0.0037

Fast corner (fast_1p32V_m40C)::

  group            figure      bits worst port            block    model  |delta|
  ahb_haddr        hold          12 ahb_haddr[8]        -0.0427  -0.0427   0.0000
  ahb_haddr        setup         12 ahb_haddr[6]         1.0240   1.0242   0.0016
  ahb_hrdata       output_max    32 ahb_hrdata[2]        0.5092   0.5096   0.0004
  ahb_hrdata       output_min    32 ahb_hrdata[26]       0.3851   0.3848   0.0004
  ahb_hready       hold           1 ahb_hready          -0.0331  -0.0331   0.0000
  ahb_hready       setup          1 ahb_hready           1.0436   1.0436   0.0000
  ahb_hreadyout    output_max     1 ahb_hreadyout        0.4785   0.4789   0.0003
  ahb_hreadyout    output_min     1 ahb_hreadyout        0.4185   0.4182   0.0004
  ahb_hsel         hold           1 ahb_hsel            -0.0997  -0.0997   0.0000
  ahb_hsel         setup          1 ahb_hsel             0.9636   0.9640   0.0004
  ahb_hsize        hold           2 ahb_hsize[1]        -0.0461  -0.0461   0.0000
  ahb_hsize        setup          2 ahb_hsize[0]         0.1241   0.1257   0.0015
  ahb_htrans       hold           1 ahb_htrans[1]       -0.0962  -0.0962   0.0000
  ahb_htrans       setup          1 ahb_htrans[1]        0.9598   0.9600   0.0003
  ahb_hwdata       hold          12 ahb_hwdata[14]      -0.0399  -0.0399   0.0000
  ahb_hwdata       setup         12 ahb_hwdata[1]        0.5609   0.5625   0.0022
  ahb_hwrite       hold           1 ahb_hwrite          -0.0541  -0.0541   0.0000
  ahb_hwrite       setup          1 ahb_hwrite           0.9363   0.9363   0.0000
  m_axis_tdata     output_max    32 m_axis_tdata[31]     1.6730   1.6734   0.0005
  m_axis_tdata     output_min    32 m_axis_tdata[11]     1.3712   1.3702   0.0014
  m_axis_tlast     output_max     1 m_axis_tlast         1.6369   1.6374   0.0005
  m_axis_tlast     output_min     1 m_axis_tlast         1.4602   1.4592   0.0009
  m_axis_tready    hold           1 m_axis_tready        0.7984   0.7984   0.0000
  m_axis_tready    setup          1 m_axis_tready       -0.0387  -0.0387   0.0000
  m_axis_tvalid    output_max     1 m_axis_tvalid        1.6188   1.6189   0.0001
  m_axis_tvalid    output_min     1 m_axis_tvalid        1.4463   1.4450   0.0013
  s_axis_tdata     hold          64 s_axis_tdata[61]     0.8557   0.8557   0.0000
  s_axis_tdata     setup         64 s_axis_tdata[13]    -0.5271  -0.5271   0.0000
  s_axis_tlast     hold           1 s_axis_tlast         0.8017   0.8017   0.0000
  s_axis_tlast     setup          1 s_axis_tlast        -0.5832  -0.5832   0.0000
  s_axis_tready    output_max     1 s_axis_tready        1.9878   1.9878   0.0001
  s_axis_tready    output_min     1 s_axis_tready        1.7890   1.7877   0.0019
  s_axis_tuser     hold           4 s_axis_tuser[0]      0.8085   0.8085   0.0000
  s_axis_tuser     setup          4 s_axis_tuser[3]     -0.5478  -0.5477   0.0000
  s_axis_tvalid    hold           1 s_axis_tvalid        0.8021   0.8021   0.0000
  s_axis_tvalid    setup          1 s_axis_tvalid       -0.5958  -0.5958   0.0000
  scan_in          hold          32 scan_in[8]           0.9117   0.9117   0.0000
  scan_in          setup         32 scan_in[7]           0.2587   0.2587   0.0000
  scan_out         output_max    32 scan_out[7]          2.7178   2.7182   0.0015
  scan_out         output_min    32 scan_out[31]         0.3810   0.3808   0.0014

The ECO revision's model check gave worst differences of 7.3 ps slow and
2.2 ps fast, with no failure. No hold or early clock-to-output figure of
either model is more than 0.2 ps optimistic.

Self-tests
----------

``make handoff-check-selftest handoff-model-selftest`` ran in the same
clone after the hand-off and passed: the consistency check failed on the
bad views as it must (among them an ECO netlist with a base pin rewired
away from the ECO's cells), and the model check failed on a model whose
``s_axis_tvalid`` hold arcs were edited 100 ps optimistic.
