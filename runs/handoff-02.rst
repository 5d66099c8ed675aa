Hand-off run 02: both revisions from the release run
====================================================

``make handoff`` ran in the release run's clone (``runs/release-01.rst``) at
commit ``8571797``, on the routed databases and the passing whole sign-off
runs of the lane, the base and the ECO revision, and wrote both revisions'
views in 92 seconds. Each manifest records 31 files, the commit (clean) and
the sign-off run (PASS). Run 01 was a development run on an unsigned base.

The first attempt stopped at the manifest: a whole sign-off run of the top
records the lane's ``6_final.gds`` among its inputs, and the manifest had
matched the judged layout by file name alone, so it took the lane's
checksum and refused the base. It now matches the full path (commit
``8571797``).

From the run::

  handoff_manifest: base: sign-off run build/signoff/paroquet_rx says PASS, and read this build's 6_final.def, 6_final.gds, paroquet_rx.sdc, prx_fft_lane_slow.lib, prx_fft_lane_fast.lib
  handoff_manifest: base: lane sign-off run build/signoff/prx_fft_lane says PASS
  handoff_model: slow: hold and early clock-to-output, 466 figures, model at most 0.1 ps optimistic
  handoff_model: slow: 932 figures compared, worst difference 8.7 ps, 0 failures
  handoff_model: fast: hold and early clock-to-output, 466 figures, model at most 0.0 ps optimistic
  handoff_model: fast: 932 figures compared, worst difference 2.2 ps, 0 failures
  handoff_check: base: all passed
  handoff_manifest: base: 31 files, commit 85717975612f (clean), sign-off run build/signoff/paroquet_rx (PASS)
  handoff_check: eco: all passed
  handoff_manifest: eco: 31 files, commit 85717975612f (clean), sign-off run build/signoff/paroquet_rx_eco (PASS)
  handoff_check: eco against base: netlists: 96168 base cells, 219 added (160 ECO gates at 32 saturations, 59 repair buffers), 83 base cells rewired onto the ECO's nets
  handoff_check: eco against base: all passed

The ECO revision's model check gave the same worst differences (8.7 ps
slow, 2.2 ps fast, no failure).

Timing models against the block
-------------------------------

Each port's setup and hold (inputs) and late and early clock-to-output
(outputs) from the base's Liberty model, read at the pin's slew and load,
against the routed block's own timing at the same corner with sign-off's
parasitics and constraints, timed at the pins without drivers. The model's
delay arcs are derated by the constraints' 1.05 and 0.95, as the chip
derates the block's instances, and the block's figures are taken without
clock uncertainty. A difference over 20 ps fails. The worst figure of each
port group, in ns (Delta is the absolute difference of model and block):

Slow corner (slow_1p08V_125C):

==============  ==========  ====  =================  ========  ========  ========
Group           Figure      Bits  Worst port         Block     Model     Delta
==============  ==========  ====  =================  ========  ========  ========
ahb_haddr       hold          12  ahb_haddr[1]        -0.1497   -0.1497    0.0000
ahb_haddr       setup         12  ahb_haddr[6]         3.0785    3.0785    0.0031
ahb_hrdata      output_max    32  ahb_hrdata[10]       1.2605    1.2607    0.0009
ahb_hrdata      output_min    32  ahb_hrdata[26]       0.8694    0.8690    0.0008
ahb_hready      hold           1  ahb_hready          -0.1434   -0.1434    0.0000
ahb_hready      setup          1  ahb_hready           2.8227    2.8227    0.0000
ahb_hreadyout   output_max     1  ahb_hreadyout        1.1372    1.1378    0.0006
ahb_hreadyout   output_min     1  ahb_hreadyout        0.9928    0.9923    0.0005
ahb_hsel        hold           1  ahb_hsel            -0.3056   -0.3056    0.0000
ahb_hsel        setup          1  ahb_hsel             2.6205    2.6209    0.0004
ahb_hsize       hold           2  ahb_hsize[1]        -0.1555   -0.1555    0.0000
ahb_hsize       setup          2  ahb_hsize[0]         0.3817    0.3826    0.0010
ahb_htrans      hold           1  ahb_htrans[1]       -0.2969   -0.2969    0.0000
ahb_htrans      setup          1  ahb_htrans[1]        2.6111    2.6114    0.0003
ahb_hwdata      hold          12  ahb_hwdata[14]      -0.1582   -0.1582    0.0000
ahb_hwdata      setup         12  ahb_hwdata[1]        1.5240    1.5261    0.0033
ahb_hwrite      hold           1  ahb_hwrite          -0.2042   -0.2042    0.0000
ahb_hwrite      setup          1  ahb_hwrite           2.5612    2.5613    0.0000
m_axis_tdata    output_max    32  m_axis_tdata[31]     3.8480    3.8482    0.0007
m_axis_tdata    output_min    32  m_axis_tdata[1]      3.0871    3.0848    0.0029
m_axis_tlast    output_max     1  m_axis_tlast         3.7765    3.7769    0.0004
m_axis_tlast    output_min     1  m_axis_tlast         3.3528    3.3518    0.0009
m_axis_tready   hold           1  m_axis_tready        1.3902    1.3902    0.0000
m_axis_tready   setup          1  m_axis_tready        0.7701    0.7701    0.0000
m_axis_tvalid   output_max     1  m_axis_tvalid        3.6032    3.6037    0.0005
m_axis_tvalid   output_min     1  m_axis_tvalid        3.2283    3.2274    0.0008
s_axis_tdata    hold          64  s_axis_tdata[40]     1.7449    1.7449    0.0000
s_axis_tdata    setup         64  s_axis_tdata[8]     -0.7638   -0.7638    0.0000
s_axis_tlast    hold           1  s_axis_tlast         1.6594    1.6594    0.0000
s_axis_tlast    setup          1  s_axis_tlast        -1.1068   -1.1068    0.0000
s_axis_tready   output_max     1  s_axis_tready        4.6890    4.6890    0.0003
s_axis_tready   output_min     1  s_axis_tready        4.1934    4.1906    0.0037
s_axis_tuser    hold           4  s_axis_tuser[1]      1.7341    1.7341    0.0000
s_axis_tuser    setup          4  s_axis_tuser[0]     -1.1164   -1.1164    0.0000
s_axis_tvalid   hold           1  s_axis_tvalid        1.6358    1.6358    0.0000
s_axis_tvalid   setup          1  s_axis_tvalid       -1.1232   -1.1232    0.0000
scan_in         hold          32  scan_in[10]          1.9657    1.9657    0.0000
scan_in         setup         32  scan_in[6]           1.4736    1.4736    0.0000
scan_out        output_max    32  scan_out[6]          6.5471    6.5552    0.0087
scan_out        output_min    32  scan_out[31]         0.9202    0.9198    0.0031
==============  ==========  ====  =================  ========  ========  ========

Fast corner (fast_1p32V_m40C):

==============  ==========  ====  =================  ========  ========  ========
Group           Figure      Bits  Worst port         Block     Model     Delta
==============  ==========  ====  =================  ========  ========  ========
ahb_haddr       hold          12  ahb_haddr[1]        -0.0379   -0.0379    0.0000
ahb_haddr       setup         12  ahb_haddr[6]         1.1372    1.1374    0.0016
ahb_hrdata      output_max    32  ahb_hrdata[3]        0.5170    0.5174    0.0004
ahb_hrdata      output_min    32  ahb_hrdata[26]       0.3833    0.3831    0.0004
ahb_hready      hold           1  ahb_hready          -0.0332   -0.0332    0.0000
ahb_hready      setup          1  ahb_hready           1.0712    1.0712    0.0000
ahb_hreadyout   output_max     1  ahb_hreadyout        0.4820    0.4824    0.0004
ahb_hreadyout   output_min     1  ahb_hreadyout        0.4211    0.4208    0.0004
ahb_hsel        hold           1  ahb_hsel            -0.0983   -0.0983    0.0000
ahb_hsel        setup          1  ahb_hsel             0.9901    0.9905    0.0004
ahb_hsize       hold           2  ahb_hsize[1]        -0.0462   -0.0462    0.0000
ahb_hsize       setup          2  ahb_hsize[0]         0.1264    0.1279    0.0015
ahb_htrans      hold           1  ahb_htrans[1]       -0.0948   -0.0948    0.0000
ahb_htrans      setup          1  ahb_htrans[1]        0.9863    0.9866    0.0003
ahb_hwdata      hold          12  ahb_hwdata[14]      -0.0380   -0.0380    0.0000
ahb_hwdata      setup         12  ahb_hwdata[1]        0.5592    0.5607    0.0022
ahb_hwrite      hold           1  ahb_hwrite          -0.0540   -0.0540    0.0000
ahb_hwrite      setup          1  ahb_hwrite           0.9642    0.9642    0.0000
m_axis_tdata    output_max    32  m_axis_tdata[31]     1.7315    1.7318    0.0005
m_axis_tdata    output_min    32  m_axis_tdata[1]      1.4410    1.4397    0.0014
m_axis_tlast    output_max     1  m_axis_tlast         1.7117    1.7121    0.0005
m_axis_tlast    output_min     1  m_axis_tlast         1.5270    1.5261    0.0009
m_axis_tready   hold           1  m_axis_tready        0.7720    0.7720    0.0000
m_axis_tready   setup          1  m_axis_tready        0.1033    0.1033    0.0000
m_axis_tvalid   output_max     1  m_axis_tvalid        1.6646    1.6649    0.0002
m_axis_tvalid   output_min     1  m_axis_tvalid        1.4926    1.4912    0.0014
s_axis_tdata    hold          64  s_axis_tdata[40]     0.8648    0.8648    0.0000
s_axis_tdata    setup         64  s_axis_tdata[8]     -0.5011   -0.5011    0.0000
s_axis_tlast    hold           1  s_axis_tlast         0.8389    0.8389    0.0000
s_axis_tlast    setup          1  s_axis_tlast        -0.6168   -0.6168    0.0000
s_axis_tready   output_max     1  s_axis_tready        2.0182    2.0183    0.0001
s_axis_tready   output_min     1  s_axis_tready        1.8055    1.8041    0.0017
s_axis_tuser    hold           4  s_axis_tuser[1]      0.8600    0.8600    0.0000
s_axis_tuser    setup          4  s_axis_tuser[0]     -0.6192   -0.6192    0.0000
s_axis_tvalid   hold           1  s_axis_tvalid        0.8168    0.8168    0.0000
s_axis_tvalid   setup          1  s_axis_tvalid       -0.6085   -0.6085    0.0000
scan_in         hold          32  scan_in[8]           0.8990    0.8990    0.0000
scan_in         setup         32  scan_in[6]           0.3018    0.3018    0.0000
scan_out        output_max    32  scan_out[7]          2.6572    2.6585    0.0016
scan_out        output_min    32  scan_out[31]         0.3882    0.3879    0.0021
==============  ==========  ====  =================  ========  ========  ========

The largest difference, 8.7 ps, is the late clock-to-output of
``scan_out[6]`` at the slow corner. No hold or early clock-to-output figure
of the model is more than 0.1 ps optimistic.
