Lane run 02: straps at 45.36 um
===============================

The lane RTL had grown to 7,441 cells and 1,330 registers. The run restarted
from the floorplan after the power grid script changed, with straps every
45.36 um (VDD centered at 11.34 um, VSS at 34.02 um). The die is 362.88 um by
638.82 um, and the core is at 66% after scan, tie cells, the clock tree and
repair.

Sign-off (timing, layout, equivalence, structure, DRC, LVS) passed on the
routed lane with the lane's port entries given as 30% of the period on the
sample inputs, 65% on the bin outputs, and 50% on the reset and scan ports:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          8 of 8 items passed
   setup_slack_func_slow_1p08V_125C_ns=1.553
   hold_slack_func_fast_1p32V_m40C_ns=0.055866
   clock_latency_ns=0.88993 clock_skew_ns=0.044589

=============================  ============  ============
Figure                         Placed        Routed
=============================  ============  ============
Setup slack, slow corner       +1.00 ns      +1.553 ns
Hold slack, fast corner        n/a           +0.056 ns
Clock latency, slow corner     ideal         0.89 ns
Global route overflow          n/a           0
Router and DRC violations      n/a           0
Cell area                      147,282 um2   150,490 um2
=============================  ============  ============

Both chains hold 665 flops, traced from ``scan_in`` to ``scan_out`` on the
routed database. The timing views give a clock tree path of 0.78 to 0.84 ns
at the slow corner and 0.35 to 0.36 ns at the fast corner for a sharp edge at
``core_clk``, rising to 1.19 ns and 0.54 ns at the slowest edge in the tables.

Not checked: power and IR in sign-off (they need the top's workload on a lane
instance), gate simulation, the RTL comparison and the crossings check. The
lane's sign-off configuration and design file are not yet in the
repository, so this run used an equivalent private configuration.
