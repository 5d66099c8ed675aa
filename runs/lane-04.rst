Lane run 04: placement density 0.68
====================================

Run 03 left global routing 32 tracks over the adjusted capacity, all of it
on Metal3 in the stage 2 twiddle multiplier, the densest unit of the lane.
The placer's target density was 0.72 against a core at 65%, so the
multiplier could pack more tightly than the rest. This run set
``PLACE_DENSITY`` to 0.68, with the netlist and every other setting of
run 03, to spread that cluster.

The overflow barely moved, and the tightest area got no better:

.. code-block:: text

   run 03  Tightest area (403.2, 86.4) (432.0, 115.2) um: 122% of what detailed routing can fill; 16.1% of the die is above 100%.
   run 04  Tightest area (417.6, 115.2) (446.4, 144.0) um: 123% of what detailed routing can fill; 16.9% of the die is above 100%.

=================================  ==========  ==========
Figure (flow)                      Run 03      Run 04
=================================  ==========  ==========
Global route overflow (tracks)     32          27
Metal3 use after global route      62.0%       63.3%
Global route wire length (um)      587,091     595,487
Router violations, first pass      280         338
Router violations, final           0           0
Setup slack, slow corner           +1.37 ns    +1.33 ns
=================================  ==========  ==========

The demand is set by the lane's shape, not by local packing. The pipeline
runs from the sample pins at the west end to the bin pins at the east end,
and Metal3 is the lane's only horizontal signal layer, so every bus of the
pipeline crosses the multiplier on Metal3. The density went back to 0.72
and run 03's database was rebuilt unchanged (same DEF). The detailed router
clears the overflow in both runs.
