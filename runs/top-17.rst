Top runs 14 to 17: register crossing mend and soft re-estimator, clock gate branches
==================================================================================

Runs top-14 to top-17 rebuild the top from synthesis on the lane of run
lane-06, with the RTL of the register crossing mend (commit ``cfde25d``)
and the soft re-estimator (``e872a62``), in the main tree, eight threads
on the flow's cores. Synthesis counts 74,919 cells against 71,747 before,
about 2,500 of them in the re-estimator. Its first netlist missed the
clock by an estimated 0.31 ns on the re-estimator's last adder, whose
variable shift and 14-bit sum shared a cycle; a pipeline stage of its own
for the shift (hop 0's update at 30 cycles instead of 29) took the
estimate to +0.15 ns, with the decoder lanes' known paths the worst.

Runs
----

* **top-14** routed clean, and sign-off failed mutants (25 of 30 caught,
  83%, against 85%) on a new survivor, the test-mode bypass of the new
  fabric-domain reset synchronizer of the core reset, which no bench run
  exercised. The bench's ``reset_release`` now ends with a test-mode check
  of that bypass. The clock check failed too: 70 pins over 3.0 ns, the
  latest 3.671 ns, behind a copy of an a-priori buffer's gate whose 34
  registers stood 9 at the south edge and 25 in the capture band, with
  the copy between them.
* **top-15** split a node's loads of one gate at the widest gap in y above
  250 um (``TOP_GATE_SPLIT_GAP``), each part with its own copy. That
  copy's registers came in, but the 127 gates on the east node's branch
  got their clock at 2.4 to 2.5 ns, 0.25 ns later than on run top-14, and
  500 registers behind them came over 3.0 ns (latest 3.146 ns).
* **top-16** hung that branch on the trunk node one level up. The gates
  came earlier, but the wire to the branch loaded the trunk, every register
  below it came about 0.2 ns later (239 pins over, latest 3.009 ns) and
  the block port registers moved to 2.86 ns slow and 1.39 ns fast.
* **top-17** drives that wire from a buffer beside the upper node. It is
  the run that the figures below and the hand-off describe.

The clock checks of runs top-15 to top-17 above read sign-off's extraction
of the layout before its repair round (``make top-clock-check`` with the
repair's parasitics folder); that of run top-17 below reads its sign-off
run.

Results of run top-17
---------------------

=========================================  ===============  ===============
Figure (sign-off, slow corner)             top-13           top-17
=========================================  ===============  ===============
setup slack                                +0.180 ns        +0.196 ns
hold slack (fast corner)                   +0.101 ns        +0.095 ns
core clock port skew (limit 0.5 ns)        0.220 ns         0.306 ns
IR drop VDD / VSS (limit 2.4%)             0.238% / 0.164%  0.230% / 0.219%
power                                      124.7 mW         127.4 mW
wire length                                10.56 m          10.80 m
synthesized cells                          71,747           74,919
global-route overflow, first / final       104 / 96         802 / 787
share of the die above what detailed       15.1%            15.8%
routing can fill, first route
detailed-route violations                  0                0
latest clock pin (limit 3.0 ns)            2.904 ns         2.975 ns
=========================================  ===============  ===============

``signoff run signoff/paroquet_rx.toml -j 8 --record`` passed all 30
checks that apply and wrote the moved figures (synthesized cells, cell
area, timed and excepted endpoints, wire length, the burst budget's
margin) to ``runs/signoff.csv``: SIGNOFF PASS. Coverage reads 98.9% of
lines and 97.8% of branches; the mutants check catches 26 of 30 over all
modules (86.7%) and 18 of 20 in control logic. The lane's own whole run
(``signoff run signoff/prx_fft_lane.toml``, after the last bench change)
passed its 28 checks with the figures of run lane-06.

The worst setup path runs from the read register of posterior macro 7 to
``u_ldpc.g_lane[24].u_lane.difference[8]``, the decoder's forward, which
the requirements name as the known risk. The repair round on sign-off's
parasitics began at setup +0.196 ns and hold +0.020 ns, and ended at hold
+0.095 ns.

The global route overflows more than on run top-13, in the same places:
the capture band between sample macros 2 and 3 (tightest gcell 131% of
what detailed routing can fill, at x = 2,736 um) and the vertical tracks
of the decoder band at the gaps of the posterior rows. Run top-14, with
the same placement and the clock tree before the two changes, read 450
and 459. Every overflowing gcell edge has free tracks, and detailed
routing ends with no violation.

Own checks (``make signoff-own``), all passing: scan shift (32 chains,
20,698 flops with the lanes'), reset sequences, flat timing (setup
+0.196 ns, hold +0.093 ns in the functional mode), summed IR drop (0.266%
VDD, 0.259% VSS against 3.0%), the trace comparison (0 of 33,855 cycles,
with both functional changes carried into the unrestructured copy as
patches), the flow result checks (placed setup +0.223 ns), the floorplan
checks at placement and after routing, the reset reach check (each
other-domain reset synchronizer cleared 2.082 ns and 0.079 ns before its
request) and the clock check on sign-off's parasitics: every pin within
3.0 ns, the latest 2.975 ns (``u_demapper.word_register[202]``), only
25 ps inside the limit, sample port registers 2.710 to 2.731 ns slow and
1.245 to 1.256 ns fast, block port registers 2.630 to 2.644 ns slow and
1.255 to 1.270 ns fast.

Not run on run top-17: a release run from a clean clone, sign-off's
release bars, ``make handoff`` and the strict antenna deck. The kit's
extra DRC rules were started on its GDS beside the other runs
(``--only drc`` with ``signoff/paroquet_rx_extra.toml``, two threads).

Picture: ``runs/top-17.png``; the overflow after the repairs over it in
``runs/top-17-congestion.png``.
