Top run 01: floorplan and grid on the macros alone
==================================================

The top's floorplan, pins and power grid were first built on a netlist that
holds only the 15 SRAMs, the lanes and a few registers, with the lane first
as a stand-in abstract and then as the lane run's own LEF
(362.88 x 638.82 um). The flow ran to ``2_floorplan`` and
``make check-floorplan TOP_STAGE=floorplan`` was run on its DEF.

Cause and fix
-------------

The grid builder stopped with PDN-0179 (Metal1 rails that reach no strap).
Core Metal5 straps ran parallel to the rails and blocked the via stacks up
to TopMetal1, and row pieces in the gaps between neighbouring macros crossed
no strap. The core grid now joins the rails straight to TopMetal1, Metal5
carries supply only over the SRAMs, and ``cut_rows`` drops row pieces
shorter than the strap pitch.

The lanes stayed cut off from both supplies (PSM-9098), because the grid
builder makes no via between the lanes' vertical Metal5 straps and the
top's vertical TopMetal1 straps above them. ``flow/top/lane_vias.tcl`` adds
TopVia1 blocks along every overlap of the same net, and the grid check then
reports every shape of VDD and VSS connected.

The floorplan check failed on its first run, because the pins straddled the
die edge. They are now placed inside it. ``make check-floorplan-selftest``
turns posterior macro 0 to R0 and moves ``s_axis_tdata[5]`` to the west
edge, and the check fails on both::

  check_floorplan: FAIL macros       23 macros where the floorplan puts them {u_post_array.u_sram_0.u_macro (R0 at 249.6 11.34)}
  check_floorplan: FAIL pins         every port on its edge in pin order {s_axis_tdata[5] off its side (Metal2)}

========================  =====================  ===========================
Figure                    Stand-in lane          Lane run's LEF
========================  =====================  ===========================
Core (um)                 4929.12 x 1232.28      5896.80 x 1474.20
Set by                    area at 57%            height of the five bands
Lane pitch (um)           403.20                 362.88 (lanes abut)
Channel under the lanes   105.0 um               48.3 um
Grid                      connected              connected, 3712 via blocks
========================  =====================  ===========================

The lane is 639 um high against the plan's 410 um or so, because it is four
pitches (362.88 um) wide. The five bands then need a core 1,474 um high
before any logic is counted. A lane six pitches wide (544.32 um) would be
about 430 um high and keep the planned 1,232 um.
