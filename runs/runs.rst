Runs
====

Each row is one run that decided something. Slacks are sign-off's where the
run reached it (setup at the slow corner, hold at the fast corner), else the
flow's, and for synthesis its own estimate. Overflow is the final global
route's, except in rows top-10, release-01, top-11, release-02,
release-03 and top-12, which give the first route's (final 2,441, 2,441,
444, 444, 444 and 1,343). DRC counts
router and deck markers, and area is the cell area.

===============  =====  ==========  ========  ========  =========  ========  ===  ==========
Run              Level  Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===============  =====  ==========  ========  ========  =========  ========  ===  ==========
lane-01          lane   GDS         +1.136    0         +0.061     0         0    138,150
lane-02          lane   GDS         +1.553    0         +0.056     0         0    150,490
lane-03          lane   GDS         +1.341    0         +0.086     32        0    150,167
lane-04          lane   GDS         +1.33     0         n/a        27        0    149,980
synth-01         top    synthesis   -0.70     n/a       n/a        n/a       n/a  5,485,685
synth-01         lane   synthesis   +0.59     n/a       n/a        n/a       n/a  124,156
rtl-timing-01    top    synthesis   +0.09     n/a       n/a        n/a       n/a  2,893,257
top-01           top    floorplan   n/a       n/a       n/a        n/a       n/a  n/a
top-02           top    placement   -7.008    -49397    -0.469     n/a       n/a  2,638,499
top-03           top    placement   n/a       n/a       n/a        n/a       n/a  n/a
decoder-loop-01  top    clock tree  -1.11     -328      +0.10      n/a       n/a  1,880,930
gatesim-01       lane   gate sim    n/a       n/a       n/a        n/a       n/a  n/a
eco-01           top    placement   -10.639   -15354    -0.622     n/a       n/a  1,671,460
top-04           top    placement   -7.863    -13351    -0.630     n/a       n/a  1,698,244
top-05           top    clock tree  -0.96     -475      +0.02      n/a       n/a  n/a
top-06           top    global      -1.268    -609      +0.094     428,001   n/a  1,629,752
lane-05          lane   GDS         +1.783    0         +0.062     0         0    149,955
top-07           top    GDS         -2.269    -267.8    +0.049     1,141     0    1,772,466
eco-02           top    ECO, GDS    -2.277    n/a       +0.048     n/a       0    1,773,915
top-08           top    GDS         +0.257    0         +0.101     4,668     0    1,740,700
eco-03           top    ECO, GDS    +0.060    0         +0.101     n/a       0    1,742,300
top-09           top    GDS         +0.230    0         +0.098     1,787     0    1,725,357
eco-04           top    ECO, GDS    +0.060    0         +0.098     n/a       0    1,726,957
rc-01            top    extraction  +0.231    0         +0.098     n/a       n/a  n/a
top-10           top    GDS         +0.364    0         +0.088     3,206     0    1,740,500
eco-05           top    ECO, GDS    +0.364    0         +0.088     n/a       0    1,742,400
release-01       top    GDS         +0.364    0         +0.088     3,206     0    1,740,500
top-11           top    GDS         +0.381    0         +0.089     315       0    1,739,230
eco-06           top    ECO, GDS    +0.381    0         +0.089     n/a       0    1,740,840
release-02       top    GDS         +0.381    0         +0.089     315       0    1,739,230
eco-07           top    ECO, GDS    +0.381    0         +0.089     n/a       0    1,740,840
release-03       top    GDS         +0.381    0         +0.089     315       0    1,739,230
lane-06          lane   GDS         +1.867    0         +0.059     0         0    149,770
top-12           top    GDS         +0.516    0         +0.100     1,580     0    1,745,600
eco-08           top    ECO, GDS    +0.464    0         +0.100     n/a       0    1,747,900
top-13           top    GDS         +0.180    0         +0.101     96        0    1,734,100
eco-09           top    ECO, GDS    +0.308    0         +0.102     n/a       0    1,736,200
top-14           top    GDS         +0.141    0         +0.098     459       0    1,796,000
top-15           top    GDS         n/a       n/a       n/a        439       0    n/a
top-16           top    GDS         +0.466    0         +0.101     n/a       0    n/a
top-17           top    GDS         +0.196    0         +0.095     787       0    1,799,500
eco-10           top    ECO, GDS    +0.305    0         +0.095     n/a       0    1,801,700
===============  =====  ==========  ========  ========  =========  ========  ===  ==========
