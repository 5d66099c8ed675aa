Runs
====

Each row is one run that decided something. Slacks are sign-off's where the
run reached it (setup at the slow corner, hold at the fast corner), else the
flow's. Overflow is the final global route's, DRC counts router and deck
markers, and area is the cell area.

=========  =======  =======  ==========  ==========  ===========  ==========  =====  ============
Run        Level    Stage    WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Area (um2)
=========  =======  =======  ==========  ==========  ===========  ==========  =====  ============
lane-01    lane     GDS      +1.136      0           +0.061       0           0      138,150
lane-02    lane     GDS      +1.553      0           +0.056       0           0      150,490
=========  =======  =======  ==========  ==========  ===========  ==========  =====  ============
