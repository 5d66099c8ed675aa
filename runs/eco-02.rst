ECO run 02: symmetric saturation on the routed base
===================================================

The saturation ECO ran on the routed base of top run 07 (``make eco``,
then ``make eco-final`` and ``make eco-equiv``) at commit 1e0df1a.

Cause and fix
-------------

The first attempt stopped before any edit::

  [ERROR ODB-0370] Attempt to disconnect term Y of dont_touch instance u_ldpc.g_lane\[31\].u_lane.u_sat/_13_

The base now keeps every ``prx_post_sat`` cell and the nets on its ports
out of repair, so that the ECO finds each saturation as synthesized. The
script therefore releases those cells and nets just before its edit, since
the ECO is the one change meant for them. It then ran through.

Result
------

From the script's report::

  prx_post_sat instances: 32
  outputs mapped: 256, sum inputs mapped: 288
  saturation cells released for the edit: 544
  cells added: 160, 5 an instance, flops added: 0
  cells moved: 0, resized: 0, removed: 0, changed: 0 of at most 300
  new gates from the gate of their bit 0: 6.1 um on average, 17.6 um at most
  router markers: 0, antenna violations: 0

=============================  ==============  ==============
Figure (flow estimate)         Base            ECO
=============================  ==============  ==============
Saturation setup slack         +3.286 ns       +3.082 ns
Saturation hold slack          +0.248 ns       +0.286 ns
Design setup WNS               -0.060 ns       -0.060 ns
Design hold WNS                -0.538 ns       -0.538 ns
Cell area                      1,772,464 um2   1,773,915 um2
=============================  ==============  ==============

The equivalence check proved the ECO netlist equal to the patched RTL::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
  the run starts from a reset ... boxes, compared at their pins alone: 19

The design figures are the flow's, read in one session with both corners,
and are not sign-off's. The ECO revision's own sign-off run is recorded
separately.
