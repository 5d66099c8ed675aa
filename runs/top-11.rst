Top run 11: scan chain ends brought to the mean clock arrival
=============================================================

Run top-10 passed sign-off with a core clock port skew of 0.495 ns against
a limit of 0.5 ns. Sign-off counts the first and last register of each
scan chain as port registers, and the head of chain 30
(``u_input.sample_wr_data[45]``) arrived at 1.928 ns against a mean
register arrival of 2.423 ns. Run 11 adds ``flow/top/scan_ends.tcl`` after
the clock tree: every chain end more than 0.25 ns before the mean gets the
delay cell that brings it nearest the mean. Two ends took one, and
everything before the tree is run 10's placement. The build ran ``make
top-finish top-repair TOP_CORES=8`` from run 10's placement.

=========================================  ============  ============
Figure (sign-off, slow corner)             top-10        top-11
=========================================  ============  ============
core clock port skew (limit 0.5 ns)        0.495 ns      0.320 ns
setup slack                                +0.364 ns     +0.381 ns
hold slack (fast corner)                   +0.088 ns     +0.089 ns
power                                      125.9 mW      125.7 mW
global-route overflow, first / final       3,206 / 2,441  315 / 444
=========================================  ============  ============

Sign-off (``build/signoff/top-08``): SIGNOFF PASS, 30 passed. The widest
port register is now a sample port register at 2.705 ns (fast corner
0.138 ns). The clock check on sign-off's parasitics passed (sample port
registers 1.247 to 1.257 ns fast, block port registers 2.549 to 2.565 ns
slow), as did the floorplan checks at placement and after routing, flat
timing, the trace comparison and the flow result checks. The repair round
on sign-off's parasitics added 278 cells and resized 98.

The kit's extra DRC rules passed on this GDS (``runs/drc-extra-01.rst``).
The overflow change is not a result of the delay cells themselves, see
``runs/grt-01.rst``. Picture: ``runs/top-11.png``, overflow after the
repairs over it in ``runs/top-11-congestion.png``.

The ECO revision was rebuilt on this base (160 cells added, 0 moved or
resized, 22 hold cells in its repair round, equivalence proved), but its
sign-off run (``build/signoff/eco-06``) read the bench while the new
sweep scenario was being added and failed bench, gatesim, mutants,
coverage, power, ir and goals on missing sweep vectors of the ECO's own
case folder (``make eco-vectors`` had not run again). No valid sign-off of
the ECO revision on run 11 exists yet.
