Top run 03: capture cells fenced beside their SRAMs
===================================================

Run 02 left every SRAM's capture registers 56 to 1,368 um (mean) from the
read data pins. ``flow/top/capture.tcl`` now puts each macro's capture cells
(the cells from a read data pin up to its first register) into a region in
the band that faces the macro's pins, from the halo to 20 um beyond it. The
netlist, outline and all other settings are those of run 02.

===============================  ==============  ==============
SRAM                             Mean um, 02     Mean um, 03
===============================  ==============  ==============
``u_sample_store.u_sram_1``      1172.6          170.0
``u_ldpc.u_check_sram_2``        1368.1          222.9
``u_post_array.u_sram_4``        301.5           231.8
Worst read slack, sample (ns)    -1.084          -0.634
Worst read slack, two-port (ns)  -0.604          +0.668
===============================  ==============  ==============

The two-port macros now meet their read path. The sample macros still miss
by up to 0.63 ns, and the farthest register of a macro is still up to
596 um from its pin, because a band spans the whole macro and the placer
moves a register to the end nearest its loads. Each band is to be cut into
slices over the pins that feed it. Every bit also fails the direct-capture
rule, because the SRAM wrappers hold the read data with an enable
multiplexer in front of the register.
