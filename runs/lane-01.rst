Lane run 01: first run to GDS
=============================

The FFT lane (``prx_fft_lane`` as first committed, 6,988 cells and 1,203
registers after synthesis) was taken through the whole flow with
``make synth-lane lane-final lane-views``. The die was 362.88 um by
589.68 um at 67% density, with Metal5 supply straps every 90.72 um.

Timing closed with margin at every stage, the router left no violation, and
sign-off's timing, layout, equivalence, structure, DRC and LVS checks passed
on the routed lane. The flow's own drop estimate at the slow corner failed the
lane's share of the IR limit:

.. code-block:: text

   Net              : VDD
   Percentage drop  : 0.53 %
   Net              : VSS
   Percentage drop  : 0.78 %

The VDD straps were centered at 22.68 um and the VSS straps at 68.04 um within
each pitch, so the Metal1 rails ran 68 um past the outermost strap of each net
at one side of the die. A rail fed from one end drops four times as much over
its length as a rail fed from both ends, so those outer stretches set the
worst case. The pitch was halved to 45.36 um (eight pitches across the die),
which leaves at most 34 um of rail beyond an outer strap. Run 02 has the
result.

======================  ==========  ===========
Figure                  Run 01      Run 02
======================  ==========  ===========
Strap pitch             90.72 um    45.36 um
VDD drop (flow)         0.53%       0.22%
VSS drop (flow)         0.78%       0.24%
======================  ==========  ===========

Sign-off's own power and IR checks did not run, because they need the top's
workload on the lane's instance. The drop figures above rest on the flow's
default switching activity.
