Top run 05: the clock tree and repair after it
==============================================

The placement of run 04 got its clock tree from ``flow/top/cts.tcl``, run
before the tree builder, and timing repair from ``flow/top/repair.tcl``
after it, with the SDC read again once the tree is built. The tree was
built about ten times on the same netlist, each time with the fixes that
the previous tree's arrivals called for, the last ones on the floorplan of
run 06. ``make
top-clock-check`` measures every register, SRAM and lane clock pin at the
slow corner, and the stream port registers at both corners.

Design of the tree
------------------

``core_clk`` enters on the west edge at the middle of the decoder band. A
root buffer there feeds three trunks of ``sg13g2_buf_16``:

=========  ===============================================  ======================
Trunk      Path                                             Sinks
=========  ===============================================  ======================
main       along the decoder band to the middle of the      every other sink, the
           core, then split four times into 16 leaves       gates, block ports
decoder    the same shape, behind the decoder's clock       7,088 decoder
           gate, which stands at the root                   datapath registers
north      up the free strip at the west end, along the     capture band, lanes,
           capture band over the lane row, 8 leaves         sample macros, ports
=========  ===============================================  ======================

The tree builder then clusters the sinks under each leaf (fanout 8). Each
skew choice is written in the script: the lanes and the sample macros are
taken from the north nodes two levels above the leaves, so the lanes' own
trees (0.83 ns inside) end about with the top's registers and the sample
macros are clocked early for their 6.4 ns read. The other clock gates are
taken three levels above the leaves, and the stream port registers get
branches of their own with delay cells.

Cause and fix
-------------

==  ===============================================  ============================================
#   Seen                                             Fix
==  ===============================================  ============================================
1   North trunk buffers legalized out of the         Capture fences 12 um deep, which leaves the
    fenced capture band into the channel; latest     capture band's two lowest rows free
    register 8.21 ns
2   Every leaf 2.0 ns from the root on 16            Clock nets on Metal4 and Metal5, estimated
    buffers of 400 um; decoder registers 3.2 ns      on Metal5; buffers every 1.25 mm
3   Demapper registers, behind two gates, at         Gates from the nodes three levels above the
    4.16 ns                                          leaves
4   Decoder gate 0.45 ns driving its trunk           A buffer beside the gate
5   Port registers 2.11 and 2.33 ns, under the       Port branches with delay cells (see below)
    neighbours' 2.4 ns
6   Reset recovery missed by 0.97 ns at the east     Synchronizer placed at the middle of the
    end, with the synchronizer at the west end       decoder band. The recovery misses left
                                                     start at ``scan_mode`` (see below)
==  ===============================================  ============================================

The slow corner's late arrivals before and after, from ``make
top-clock-check TOP_STAGE=cts``. The last column is the floorplan of run
06, which the flow now builds.

===========================  ===========  ===========  ===========
Pins (ns)                    First tree   Fixes 1, 2   Fixes 1-6,
                                                       run 06
===========================  ===========  ===========  ===========
Registers, mean              3.61         3.21         2.28
Registers, latest            4.45         4.16         2.93
Lanes' registers             2.67-3.17    2.34-2.37    1.86-1.89
Sample macros                2.09-3.11    1.77-1.84    1.04-1.09
Posterior and check macros   2.36-2.46    2.24-2.69    1.57-1.91
Sample port registers        3.36         2.66         2.58
Block port registers         2.84         2.63         2.60
Port registers, fast corner  n/a          1.23-1.29    1.25-1.27
===========================  ===========  ===========  ===========

The port branches first hung from a leaf, and their arrival moved by up to
0.6 ns between placements with the depth of the leaf's own tree. They now
start at a trunk node one level above the leaves, with
``dlygate4sd3``, ``dlygate4sd2`` and ``dlygate4sd1`` (samples) and
``dlygate4sd3`` and ``dlygate4sd1`` (blocks). The check passes::

  clock_check: PASS every pin within 3.0 ns, the latest 2.934 ns at u_demapper.apriori_buffer\[539\]$_DFF_P_/CLK
  clock_check: PASS samples port registers, slow corner: 71 pins, 2.581 to 2.588 ns, mean 2.584 ns, within 2.7 +/- 0.3 ns
  clock_check: PASS blocks port registers, slow corner: 306 pins, 2.597 to 2.605 ns, mean 2.601 ns, within 2.7 +/- 0.3 ns

It was seen to fail on the placement without a tree (``make
top-clock-check-selftest``), where every register's arrival is over 3.0 ns.

Repair after the tree
---------------------

=============================  ===========  ===========  ===========  ===========
Flow's figures after repair    First tree   Fixes 1, 2   Fixes 1-6    Run 06
=============================  ===========  ===========  ===========  ===========
Setup WNS (ns)                 -1.57        -1.19        -0.96        -1.27
Setup TNS (ns)                 -1,339       -831         -475         -609
Hold WNS (ns)                  -0.57        +0.10        +0.02        +0.09
Forward path slack (ns)        n/a          -0.31        +0.10        -0.67
=============================  ===========  ===========  ===========  ===========

The flow's worst paths are not all real: ``scan_en`` and ``scan_mode`` are
free in the flow with half a period of input delay, so paths from
``scan_mode`` through the reset bypass to every reset pin (the lanes'
``core_rst_n`` at -0.75 to -1.27 ns) and from ``scan_en`` to the scan
multiplexers count among them. Sign-off holds both constant in ``func`` and
shifts at 40 ns. With the floorplan of run 04 every other path of core_clk
met after the tree, the forward's at +0.10 ns. The forward moved between
-1.02 and +0.10 ns over the repairs of the same floorplan.

Decoder forward
---------------

In the floorplan of run 06 the forward's worst path starts at
``u_post_array.u_sram_1.rd_data[17]``, the capture register at posterior
macro 1, and ends at ``u_ldpc.g_lane[17].u_lane.difference[7]``. Its main
steps (``make top-paths TOP_STAGE=cts``, arrival, step, kind, length)::

   2.283   0.323 cell     0.0 rebuffer32266/Y sg13g2_inv_2
   2.370   0.087 wire   662.4 rebuffer32268/A sg13g2_inv_2
   2.835   0.051 wire   499.1 rebuffer32270/A sg13g2_inv_2
   3.523   0.161 wire   924.5 rebuffer32271/A sg13g2_inv_2
   4.316   0.154 wire   907.1 _080048_/B1 sg13g2_a22oi_1
   8.706   0.469 cell     0.0 _105897_/Y sg13g2_xnor2_1
   9.499   0.279 wire  1311.8 u_ldpc.g_lane[17].u_lane.difference[7]$_DFF_P_/D sg13g2_sdfrbpq_1
  Forward path: slack -0.674 ns, cells 6.783 ns, wires 0.757 ns over 5097 um

The captured word runs 3.0 mm east to where the placer drew the decoder,
through four inverting repeaters (2.0 ns with their wires). The forward
select, the five rotation stages and the 9-bit subtraction then take 20
levels of AOI and OAI gates (4.4 ns, with no wire over 180 um), and the
difference goes 1.3 mm to lane 17's register (0.8 ns). The logic alone,
4.4 ns, leaves about 1.3 ns for distance in the 7.46 ns that the
uncertainty leaves, so the path closes only where the rotation stands
within about 1 mm of both the posterior macros and the lane. The plan's
first remedy (the order of the column positions) shortens the rotation's
own wires, not these two runs; the second and fourth (a crossbar for the
long stages, a carry-save subtraction) cut the 20 levels, which is where
most of the time goes.

SRAM capture
------------

``make top-sram-capture TOP_STAGE=cts`` on the floorplan of run 06 finds
every read data bit captured by one register with nothing in front of it,
as the wrappers now have it. The two-port macros' reads meet with 0.79 to
1.54 ns. The sample macros, clocked early, meet by 0.06 to 0.45 ns except
macro 0, whose capture registers drifted up to 695 um from its pins once
the fences were released, and whose read misses by 0.23 ns::

  u_sample_store.u_sram_0.u_macro           64      64     299.0     694.8     -0.23
  u_sample_store.u_sram_2.u_macro           64      64      40.8      72.9     0.451

The check's 100 um rule fails for 12 of the 15 macros for the same reason.
Keeping the capture fences through repair held the repair buffers of the
registers' outputs at the macros (run 04). Keeping only the sample macros'
fences was tried too: macro 0's registers still stood up to 677 um from
its pins, since a fence spans the macro's whole width, and the global
route's overflow rose to 463,935, so that was dropped. The fences need
slices over the pins that feed them, as run 03 found.

Not checked
-----------

The fast corner's port arrival (1.25 to 1.27 ns) is reported, not judged,
since the interface specification sets the target at the slow corner. The
clock check reads placement parasitics with clock wires on Metal5, not
routed wires, and the tree has not been routed. Sign-off's clock checks
(slew, port skew) and the early sign-off run were not run on these trees.
