Release 1.2
===========

Release 1.2 replaces release 1.1's RTL and layouts of both revisions of
``paroquet_rx``. The outline, the pins, the ECO patch and the limits are
those of release 1.1. What changed:

* The register crossing brings each reset into the other clock domain, so
  a reset of one side can no longer hand the other side a word that was
  never written, and the AHB-Lite slave answers while the core is held in
  reset (``ahb_hreadyout`` within 20 fabric cycles of the fabric reset's
  release, whatever the core reset does). STATUS and the counters read the
  core's reset values during a core reset.
* The hop re-estimator weights each symbol's bins by the tone
  probabilities of its final posteriors instead of using hard decisions.
  Hop 0's update comes 30 cycles after a pass starts; the six-pass burst
  latency stays 7,611 cycles at four lanes.
* The interface specification is corrected where it was false or silent
  (counter timing, the beat after a TLAST, FULL, the latency of seven and
  eight passes, CONFIG after a core reset and across a fabric reset).
* The clock tree gives a gate two copies where its registers stand in two
  bands, and clocks the small gates' branches from one trunk level higher.

What ships
----------

``make handoff`` writes each revision's views from its routed database and
its passing sign-off run, as in release 1.0 (see the integration notes).
The views' checks passed on runs top-17 and eco-10 at commit ``fe12ec8`` (``runs/release-05.rst``).

Status
------

The figures are those of the main tree's runs lane-06, top-17 and eco-10
(``runs/top-17.rst``, ``runs/eco-10.rst``). Sign-off's release bars
passed on the lane (28 checks), the base (31) and the ECO revision
(32). No release run from a clean clone was made for this release.

=================================  ===============  ===============  ============
Figure                             Base             ECO revision     Limit
=================================  ===============  ===============  ============
Setup slack, slow corner           +0.196 ns        +0.305 ns        0
Hold slack, fast corner            +0.095 ns        +0.095 ns        0
Latest clock pin, slow corner      2.975 ns         2.977 ns         3.0 ns
Port register arrival, slow        2.721, 2.636 ns  2.721, 2.638 ns  2.7 +/- 0.3
Port register arrival, fast        1.251, 1.262 ns  1.251, 1.263 ns  1.25 +/- 0.15
Core clock port skew, slow         0.306 ns         0.305 ns         0.5 ns
Static IR drop, worst rail         0.230%           0.230%           2.4%
Power on the workload, typical     127.4 mW         127.2 mW
=================================  ===============  ===============  ============

Port register arrivals are the means of the sample and the block port
registers. The ECO revision adds 265 cells to the base and moves or
resizes none; it is proved equivalent to the patched RTL.

Open items
----------

- The global router overflows before detailed routing (802 tracks at the
  first route of run top-17, 787 after its repairs); detailed routing ends
  with no violation.
- The latest clock pin has 25 ps to spare against 3.0 ns.
- The kit's extra DRC rules and the strict antenna deck have not run on
  this release's layouts. The extra rules were started on run top-17's
  GDS and stopped after two hours to leave memory to the sign-off runs.
- The soft re-estimator leaves out the tones two or more bits from the
  decided one.
