Parasitics 01: the flow's layer and via RC against sign-off's
==============================================================

The flow's own extraction of the routed top read the core clock 0.25 to
0.3 ns earlier than sign-off's parasitics did (``runs/netcheck-04.rst``),
and sign-off read setup up to 1.1 ns worse than the flow, so the top needed
three repair rounds on sign-off's parasitics before it passed. This run
extracted one routed database both ways, found where the two differ, and
derived flow settings that match sign-off.

The database is the base top that was built just before this run with the
tree's settings of that time (``make top-finish top-repair``), after its
three repair rounds (``6_final.odb`` and ``6_final.def``), and, for the
check before repair, the routed top that the first round started from
(``6_routed_1.odb``). Its repair report read setup at -0.697 ns on
sign-off's parasitics before the first round and +0.233 ns before the
third. Sign-off's side is one run of ``signoff run
signoff/paroquet_rx.toml --only parasitics -j 1`` on one CPU, which took
573 s, of which 54 s were the extraction itself and the rest its timing
sessions of both modes. The flow's side is the router's extraction with the
platform's rules in a session of its own on one thread, 16 to 20 s each.
Nets were compared with ``scripts/spef_compare.py`` (``make rc-compare``)
and timing was read in sessions of the router that load one corner each,
with the project's constraints in the functional mode, as sign-off loads
them.

Cause
-----

Both sides read the same rules file: the platform's ``rcx_patterns.rules``
is a link to ``IHP_rcx_patterns.rules``, which has the same content as the
kit's file that sign-off names. Wire resistance agrees, 0.44 ohm/um on
Metal2 to Metal5 on both sides. Two settings differ.

* Via resistance. The platform's ``setRC.tcl`` sets every via layer to 2
  ohm a cut (``set_layer_rc -via Via1 -resistance 2.0E-3``), and the router
  writes that value into the database's cut layers, where its extraction
  reads it. Sign-off sets every cut layer back to the technology LEF's
  value (20 ohm for Via1 to Via4) before it extracts. The flow therefore
  read a net's resistance 1.2 to 9.6 times lower than sign-off, most on
  short nets and on clock nets, which reach their Metal4 and Metal5 wires
  through stacks of vias.
* Corner spread. Sign-off scales every capacitance by 1.12 at the slow
  corner and by 0.88 at the fast one. The flow extracts once at the rules'
  nominal values and reads that one file at both corners.

Lines from the two sides::

  sign-off, parasitics/slow_1p08V_125C.tcl:
    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
  sign-off, slow_1p08V_125C.spef:    *C_UNIT 1.12 PF
  sign-off, fast_1p32V_m40C.spef:    *C_UNIT 0.88 PF
  flow session on 6_final.odb:       rc: Via1 in the database as read 2.0

A smaller difference remains between the two extractors. At nominal
values the router's engine reads 1.8% more capacitance than sign-off's
OpenROAD extraction over all signal nets, 5% more over the clock nets, and
up to a fifth more on short nets (sign-off over flow 0.807 at the median
of the short Metal2 nets).
It errs on the safe side for setup and was left as it is.

Correlation
-----------

The sample holds 64 nets, chosen by ``spef_compare.py`` from the routed
layout: the project's clock trunk nets (named ``clock_*``) and the tree's
nets that reach register clock pins, eight of each at evenly spaced ranks
of routed length, and for each of Metal2 to Metal5 the signal nets with at
least 80% of their routed length on that layer, six at evenly spaced ranks
in the shorter half and the six longest. "Before" is the flow's extraction
as the flow runs it, "after" is the extraction with ``flow/common/rc.tcl``
and the rules scaled to the slow corner, and both are compared with
sign-off's slow-corner file. Ratios are sign-off over flow.

By class, median ratio over the class:

==============  ====  ========  ========  ========  ========
Class           Nets  C before  C after   R before  R after
==============  ====  ========  ========  ========  ========
clock trunk     8     1.105     0.986     2.762     1.003
clock leaf      8     1.030     0.920     5.482     1.004
Metal2 short    6     0.904     0.807     7.938     1.007
Metal2 long     6     1.028     0.918     1.272     1.001
Metal3 short    6     0.970     0.866     8.389     1.003
Metal3 long     6     1.121     1.000     1.669     1.003
Metal4 short    6     1.121     1.001     4.714     1.004
Metal4 long     6     1.126     1.005     1.719     1.004
Metal5 short    6     1.099     0.982     2.293     1.004
Metal5 long     6     1.086     0.970     1.607     1.004
==============  ====  ========  ========  ========  ========

Over every routed net that both files hold, with each sum divided by the
routed length of those nets:

================  ======  ==========  =======  =======  ========  ========  ========  ========
Nets              Count   Length      C ratio  R ratio  Flow C    Flow R    Sign-off  Sign-off
                          (um)                          (fF/um)   (ohm/um)  C         R
================  ======  ==========  =======  =======  ========  ========  ========  ========
signal, before    92,722  10,811,405  1.100    3.456    0.200     0.600     0.220     2.072
signal, after     92,722  10,811,405  0.982    1.005    0.224     2.062     0.220     2.072
clock, before     3,284   397,722     1.064    4.611    0.148     0.727     0.158     3.353
clock, after      3,284   397,722     0.950    1.004    0.166     3.340     0.158     3.353
================  ======  ==========  =======  =======  ========  ========  ========  ========

The fast corner gives the same ratios with the rules scaled by 0.88 against
sign-off's fast-corner file. Each net:

============  ==========================================  ======  ====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Class         Net                                         Length  Vias  C       C       C       C       C       R       R       R       R       R
                                                          (um)          before  after   sign-   ratio   ratio   before  after   sign-   ratio   ratio
                                                                        (fF)    (fF)    off     before  after   (ohm)   (ohm)   off     before  after
============  ==========================================  ======  ====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
clock trunk   clock_block_port_delay_0_net                   9.5     4    1.02    1.15    1.00   0.976   0.871    12.1    84.1    84.4    6.98   1.004
clock trunk   clock_split_7_net                            239.9    32   27.51   30.82   29.69   1.079   0.964   169.1   745.1   747.4    4.42   1.003
clock trunk   clock_mainwwe_1_net                          321.4    12   42.31   47.39   45.83   1.083   0.967   165.0   381.0   382.5    2.32   1.004
clock trunk   clock_northeee_1_net                         417.5    27   60.12   67.34   65.87   1.096   0.978   237.2   723.2   725.7    3.06   1.003
clock trunk   clock_decoderwwee_1_net                      495.5    31   64.03   71.71   71.57   1.118   0.998   279.5   837.5   839.9    3.01   1.003
clock trunk   clock_maineeww_1_net                         694.8    15   89.48  100.22  105.02   1.174   1.048   335.4   605.4   593.7    1.77   0.981
clock trunk   clock_maineeew_1_net                        1015.0    45  111.30  124.66  123.97   1.114   0.994   535.8  1345.8  1349.5    2.52   1.003
clock trunk   clock_maine_1_net                           3173.5    35  423.40  474.21  476.38   1.125   1.005  1464.5  2094.5  2101.5    1.43   1.003
clock leaf    clknet_leaf_2__001439__copy1                   4.0     2    0.58    0.65    0.48   0.816   0.729     5.6    41.6    42.0    7.50   1.010
clock leaf    clknet_leaf_36_clock_decoderwwee_1_net        64.3    16   10.21   11.43   10.01   0.981   0.876    59.9   347.9   349.1    5.83   1.003
clock leaf    clknet_leaf_2__001442_                        72.1    14   10.18   11.40   10.24   1.007   0.899    59.5   311.5   312.6    5.25   1.004
clock leaf    clknet_leaf_44_clock_decoderewew_1_net        78.7    18   15.23   17.05   15.57   1.022   0.913    70.1   394.1   396.2    5.65   1.005
clock leaf    clknet_leaf_61_clock_decoderwwee_1_net        85.4    18   17.57   19.68   18.36   1.045   0.933    73.2   397.2   399.1    5.45   1.005
clock leaf    clknet_leaf_3__001474_                        96.7    11   11.43   12.80   12.00   1.050   0.937    64.3   262.3   263.3    4.09   1.004
clock leaf    clknet_leaf_22_clock_decoderweew_1_net       124.3    27   24.21   27.12   25.14   1.038   0.927   108.2   594.2   596.3    5.51   1.004
clock leaf    clknet_leaf_2__001358__copy3                 756.8    19   78.92   88.39   89.33   1.132   1.011   370.6   712.6   714.4    1.93   1.003
Metal2 short  u_demapper.word_register[7]                    0.9     2    0.15    0.17    0.11   0.702   0.627     4.4    40.4    40.5    9.20   1.002
Metal2 short  _057015_                                       2.6     2    0.56    0.63    0.62   1.109   0.990     5.1    41.1    41.3    8.10   1.005
Metal2 short  _046616_                                       2.9     2    0.52    0.58    0.36   0.695   0.621     5.2    41.2    41.5    7.98   1.007
Metal2 short  _036786_                                       3.2     2    0.48    0.54    0.40   0.831   0.742     5.3    41.3    41.7    7.87   1.010
Metal2 short  _025058_                                       3.9     2    0.73    0.81    0.77   1.055   0.942     5.6    41.6    41.9    7.48   1.007
Metal2 short  _047237_                                       5.0     2    0.69    0.77    0.67   0.978   0.873     6.1    42.1    42.5    6.97   1.010
Metal2 long   scan_buffer_scan_out_29_out                  285.6     2   28.03   31.39   28.44   1.015   0.906   129.9   165.9   166.2    1.28   1.002
Metal2 long   net39862                                     290.3     1   42.14   47.20   42.48   1.008   0.900   128.8   146.8   149.5    1.16   1.018
Metal2 long   u_demapper.llr_buffer[287]                   309.6     7   45.36   50.81   49.67   1.095   0.978   149.7   275.7   274.6    1.83   0.996
Metal2 long   scan_buffer_scan_out_20_out                  342.7     2   33.88   37.94   34.29   1.012   0.904   155.0   191.0   191.3    1.23   1.002
Metal2 long   scan_in[12]                                  601.7     4   55.93   62.64   58.23   1.041   0.930   273.1   345.1   345.1    1.26   1.000
Metal2 long   net56776                                     638.4    12  118.84  133.11  136.43   1.148   1.025   304.1   520.1   516.6    1.70   0.993
Metal3 short  _003586_                                       1.0     4    0.72    0.81    0.38   0.531   0.474     8.4    80.4    80.5    9.58   1.001
Metal3 short  _016382_                                       3.5     4    0.99    1.11    0.86   0.867   0.774     9.5    81.5    81.7    8.60   1.002
Metal3 short  _015595_                                       4.6     4    1.34    1.50    1.38   1.026   0.917     9.9    81.9    82.3    8.31   1.005
Metal3 short  _014606_                                       6.1     6    1.67    1.87    1.61   0.967   0.864    14.5   122.5   123.2    8.50   1.006
Metal3 short  _040566_                                       8.3     4    2.42    2.71    2.45   1.010   0.902    11.6    83.6    83.8    7.22   1.002
Metal3 short  _023731_                                      12.9     4    2.18    2.44    2.12   0.973   0.869    13.6    85.6    85.8    6.31   1.002
Metal3 long   net43971                                    1527.0    29  354.17  396.67  399.86   1.129   1.008   728.5  1250.5  1255.5    1.72   1.004
Metal3 long   net56826                                    1899.8    14  226.32  253.48  248.83   1.099   0.982   863.0  1115.0  1118.4    1.30   1.003
Metal3 long   net48914                                    2042.6    18  402.05  450.30  452.40   1.125   1.005   933.8  1257.8  1261.6    1.35   1.003
Metal3 long   net38101                                    2073.8    42  383.24  429.23  428.35   1.118   0.998   994.6  1750.6  1754.5    1.76   1.002
Metal3 long   net38306                                    2093.7    48  399.95  447.94  445.97   1.115   0.996  1015.1  1879.1  1886.2    1.86   1.004
Metal3 long   net45457                                    2140.2    34  515.67  577.55  579.21   1.123   1.003  1007.6  1619.6  1627.5    1.62   1.005
Metal4 short  _014981_                                       6.7     6    1.55    1.74    1.38   0.888   0.793    14.8   122.8   123.4    8.34   1.005
Metal4 short  _005943_                                      26.9    10    5.26    5.89    5.19   0.986   0.881    31.7   211.7   212.3    6.70   1.003
Metal4 short  _019599_                                      38.5     6    8.18    9.16    9.35   1.144   1.021    28.8   136.8   137.4    4.77   1.004
Metal4 short  _051647_                                      54.2     8    9.80   10.97   11.21   1.145   1.022    39.6   183.6   184.6    4.66   1.005
Metal4 short  _036076_                                      71.0     8   13.29   14.88   14.59   1.098   0.981    47.0   191.0   191.8    4.08   1.004
Metal4 short  u_demapper.llr_buffer[221]                    94.2     8   18.03   20.20   20.64   1.144   1.022    57.2   201.2   201.9    3.53   1.003
Metal4 long   u_regs.config_llr_scale[0]                   678.6    15   95.82  107.32  107.89   1.126   1.005   327.9   597.9   600.6    1.83   1.005
Metal4 long   net53053                                     703.5    29   91.54  102.52  103.64   1.132   1.011   366.5   888.5   892.7    2.44   1.005
Metal4 long   m_axis_tdata[19]                             711.3     7   85.86   96.16   93.71   1.092   0.975   327.1   453.1   453.8    1.39   1.002
Metal4 long   u_regs.config_llr_scale[2]                   738.3    21   96.85  108.48  108.08   1.116   0.996   365.9   743.9   747.7    2.04   1.005
Metal4 long   scan_in[31]                                  841.6     6  159.96  179.16  180.04   1.126   1.005   382.5   490.5   491.0    1.28   1.001
Metal4 long   net22430                                     893.9    14  126.08  141.21  142.21   1.128   1.007   420.7   672.7   675.1    1.60   1.004
Metal5 short  net62364                                      20.5     8    6.08    6.81    6.28   1.032   0.922    24.9   168.9   169.6    6.81   1.004
Metal5 short  _037887_                                     199.6     8   20.50   22.97   21.85   1.065   0.951   103.6   247.6   248.3    2.40   1.003
Metal5 short  _032692_                                     300.1    10   43.06   48.22   47.07   1.093   0.976   151.8   331.8   332.7    2.19   1.003
Metal5 short  u_ldpc.g_lane[26].u_lane.final_state[12]     391.4    17   76.96   86.19   85.11   1.106   0.988   205.5   511.5   514.1    2.50   1.005
Metal5 short  u_ldpc.g_lane[2].u_lane.difference[3]        470.1    10   87.39   97.88   97.11   1.111   0.992   226.4   406.4   408.2    1.80   1.004
Metal5 short  net51308                                     589.7    16  128.37  143.78  143.29   1.116   0.997   290.5   578.5   582.1    2.00   1.006
Metal5 long   net54606                                    2546.8    16  446.99  500.62  496.68   1.111   0.992  1151.2  1439.2  1444.3    1.25   1.004
Metal5 long   net19928                                    2558.9    44  422.11  472.76  464.03   1.099   0.982  1211.7  2003.7  2012.2    1.66   1.004
Metal5 long   net56869                                    2577.6    45  409.32  458.44  440.26   1.076   0.960  1221.5  2031.5  2041.5    1.67   1.005
Metal5 long   u_sample_store.u_sram_1.rdata[23]           2608.2    37  391.05  437.97  421.47   1.078   0.962  1219.8  1885.8  1893.0    1.55   1.004
Metal5 long   net26590                                    2680.5    50  395.15  442.56  427.77   1.083   0.967  1277.0  2177.0  2185.3    1.71   1.004
Metal5 long   net54517                                    2878.7    24  436.48  488.85  475.43   1.089   0.973  1313.7  1745.7  1749.3    1.33   1.002
============  ==========================================  ======  ====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Settings
--------

``flow/common/rc.tcl`` replaces the platform's ``setRC.tcl`` and holds:

* every via layer at the technology LEF's resistance (Via1 to Via4 20 ohm,
  TopVia1 4 ohm, TopVia2 2.2 ohm). These are set without a corner, so they
  also go into the database, where every later extraction of the flow
  reads them;
* for estimates, each layer's resistance and capacitance per um and the
  signal and clock wire values, with capacitance scaled by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales it.

The extraction after routing needs no other rules file, only the kit's own
file scaled to sign-off's corner. ``make rc-rules`` writes
``build/rc/rules/max.rules`` and ``min.rules`` from the platform's file,
with the coupling and ground columns of every capacitance table scaled by
1.12 and 0.88 and the resistance tables unchanged. The router's extraction
scaled with them exactly, so every capacitance ratio above is the same with
the scaled rules as with sign-off's unit applied to a nominal extraction.
The flow extracts once and reads that file at both corners, so it takes the
slow corner's file, since its repairs chase setup there. Read at the fast
corner, that file gave the same worst hold slack as sign-off (below).

The layer values were fitted to sign-off's typical-corner file of the
repaired top by least squares over all 96,006 routed nets: resistance over
the routed length on each layer and the cuts of each via layer, and
capacitance over the routed length on each layer and the pin count. The
fit gave 0.439 to 0.441 ohm/um and 20.05 to 20.14 ohm a cut, which are the
rules' and the LEF's values. The capacitance per layer from that fit
(0.112, 0.251, 0.152 and 0.196 fF/um on Metal2 to Metal5) made the
estimate from the global routes read 27% more capacitance than sign-off, so
each layer's value was scaled once by sign-off's fitted value over the
estimate's. The wire values started from the sums over all routed signal
and clock nets and were scaled once the same way against the estimate from
the placement. Metal1 carries no routed wire, and its values are the rules'
resistance and Metal2's capacitance.

Estimates of the same routed database against sign-off's typical file, as
sign-off over estimate, summed over all nets of each kind:

=========================  ===========  ===========  ==========  ==========
Estimate                   Signal C     Signal R     Clock C     Clock R
=========================  ===========  ===========  ==========  ==========
placement, setRC.tcl       1.288        1.080        1.030       1.940
placement, rc.tcl          1.000        0.962        0.808       1.184
global routes, setRC.tcl   1.146        1.570        0.873       2.094
global routes, rc.tcl      0.984        1.022        0.808       0.934
=========================  ===========  ===========  ==========  ==========

The clock nets' estimate kept reading about a fifth more capacitance than
sign-off. Their non-default spacing lowers their capacitance per um, which
one value per layer cannot hold, and the placement estimate of the clock
nets did not follow ``set_wire_rc -clock``: the totals were the same with
and without the ``set_wire_rc -clock -layer Metal5`` line of the clock
scripts.

Timing before and after
-----------------------

Each figure comes from a session with one corner loaded, on the repaired
top's ``6_final.odb``. Arrival is the late arrival of the rising core clock
at the clock pins of all 14,839 registers on ``core_clk``, and at the first
sample port register (``u_input.beat_data[0]``) and block port register
(``u_output.beat_data[0]``).

====================================  =======  =======  ================  =============  =============
Parasitics                            Setup    Hold     Registers, mean   Sample port    Block port
                                      (ns)     (ns)     and latest (ns)   register (ns)  register (ns)
====================================  =======  =======  ================  =============  =============
slow, sign-off                        +0.231   +0.280   2.627, 3.074      2.952          2.888
slow, flow before                     +0.466   +0.171   2.366, 2.741      2.622          2.593
slow, flow, vias only                 +0.473   +0.229   2.509, 2.926      2.812          2.756
slow, flow after (max rules)          +0.165   +0.282   2.630, 3.075      2.938          2.889
fast, sign-off                        +2.743   +0.098   1.246, 1.475      1.443          1.371
fast, flow before                     +2.701   +0.096   1.141, 1.347      1.278          1.250
fast, flow after (min rules)          +2.731   +0.100   1.243, 1.472      1.426          1.367
fast, flow after (max rules)          +2.653   +0.098   1.380, 1.648      1.576          1.524
====================================  =======  =======  ================  =============  =============

With the settings the flow reads the slow corner's clock within 3 ps of
sign-off at the mean and 1 ps at the latest register, where it read 0.26
and 0.33 ns early before. Its setup reading is 0.066 ns below sign-off's,
from the extractor's higher capacitance, where it was 0.235 ns above.
Sign-off's own timing reports of the same run read +0.230 ns setup at the
slow corner and +0.098 ns hold at the fast one.

The routed top before repair tells the same. Sign-off's first repair round
read it at setup -0.697 ns (TNS -25.34 ns) and hold +0.046 ns
(``signoff_repair.rpt``, round 1), while the flow's own extraction of that
database reads +0.098 ns and +0.066 ns, so the flow's repair after routing
saw nothing to repair. With the settings the flow reads -0.715 ns (TNS
-31.85 ns) at the slow corner and +0.045 ns hold at the fast one.

Where the settings go
---------------------

The flow files are unchanged by this run. The change asked of them:

* ``flow/top/config.mk``: ``export LAYER_PARASITICS_FILE =
  $(PROJECT_DIR)/flow/common/rc.tcl`` and ``export RCX_RULES =
  $(PROJECT_DIR)/build/rc/rules/max.rules``. The flow sources
  ``LAYER_PARASITICS_FILE`` in every stage's design load in place of the
  platform's ``setRC.tcl``. ``SET_RC_TCL`` is named among the flow's
  variables, but none of its scripts reads it.
* ``mk/flow_top.mk``: ``top-netlist: rc-rules``, so that the scaled rules
  exist before the flow reads them.

The flow's final report, its repair after detailed routing and the ECO
script then extract with sign-off's vias and the slow corner's
capacitance.

Not measured
------------

* No flow was run with the settings, so it is not known how many repair
  rounds on sign-off's parasitics the top then needs, nor how the clock
  tree and the repairs before routing change with the new estimates.
* The estimates were checked on the routed database only, not at the
  clock tree or global routing stage of a run.
* The lane uses the same platform file and has the same via fault. It was
  not measured.
* TopVia1, TopVia2 and Metal1 values are the LEF's and the rules', not
  measured, since no signal net uses those layers.
* The functional mode alone was timed in the sessions. Sign-off's own run
  read the shift mode at +24.996 ns setup and +0.098 ns hold.
* The typical corner was not timed.
* The extraction, estimate and timing sessions ran from short scripts of
  this run that the repository does not keep. Each read the database and
  the settings and then ran ``extract_parasitics`` and ``write_spef``,
  ``estimate_parasitics -spef_file``, or ``read_spef``, the constraints and
  the slack and arrival reports.
