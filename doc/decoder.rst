Decoder
=======

``prx_ldpc`` decodes the 512-bit codeword that the posterior array holds,
with two iterations of layered offset min-sum, and in the last pass checks
every parity of the result. It has 32 decoder lanes, one for each check
row of the current layer, and takes one block column of the posterior
array a cycle. A layer of eight columns takes eight cycles, and layers
follow each other without a stall. Posteriors written by one layer reach
the next layer's subtraction through a forward around the posterior
memory. The check state of every check lives in three two-port macros
inside the unit.

The bit-exact model is ``model/ldpc.py``. The RTL matches it on every
posterior write, every check-state write and the parity result.

Code
----

The code is quasi-cyclic with rate 1/2, 512 bits, 16 block columns of 32
bits and 8 block rows of 32 checks. Block columns 0 to 7 carry the 256
information bits, and codeword bit ``32c + p`` is position ``p`` of block
column ``c``. Each entry of the base matrix below is a circulant offset,
and -1 is a zero block. An offset ``o`` at block row ``r`` and column
``c`` connects check ``i`` of that row (0 to 31) to position
``(i + o) mod 32`` of column ``c``.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Row      0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0        5   20   15   28   24   -1   28   13    0   -1   -1   -1   -1   -1   -1   -1
1       12   25    5    5   26   29   -1   -1    0    0   -1   -1   -1   -1   -1   -1
2       -1   -1   19   25    3   19    9   16   -1    0    0   -1   -1   -1   -1   -1
3       -1    1   -1   15   14    4    2   29   -1   -1    0    0   -1   -1   -1   -1
4       26   21   -1   -1   30   22   30    6   -1   -1   -1    0    0   -1   -1   -1
5       17    5   11   25   -1   20   -1   23   -1   -1   -1   -1    0    0   -1   -1
6       21    6   13    5   -1   -1   20    7   -1   -1   -1   -1   -1    0    0   -1
7       12   -1    3   -1   18   25   27   21   -1   -1   -1   -1   -1   -1    0    0
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Every row has weight 8. The parity part is dual-diagonal with identity
circulants: row 0 uses parity column 8 and seven information columns, and
row ``r`` of 1 to 7 uses parity columns ``7 + r`` and ``8 + r`` and six
information columns. Information columns 0 to 6 have weight 6 and column 7
has weight 7. The base matrix has no 4-cycle, so the girth is 6.

The encoder works row by row. With ``s_r`` the XOR over the information
columns of row ``r`` of each column rotated by its offset (bit ``i`` of
the rotated column is bit ``(i + o) mod 32``), the parity columns are
``p_8 = s_0`` and ``p_(8+r) = p_(7+r) XOR s_r`` for ``r`` from 1 to 7.

Layers
------

The decoder takes the block rows in the order 0, 2, 4, 6, 1, 3, 5, 7, and
layer ``L`` in this guide means the ``L``-th row of that order. Rows that
follow each other in this order share no parity column, so neighbouring
layers share at most five block columns, which is what a depth of five can
serve (see `Forward`_). In the natural row order, rows 0 and 1 share six.

Each layer has its own read order and write order. Every lane keeps the
differences of a layer until they are written, so the write order is free of
the read order. Columns shared with the next layer are written first, and
columns shared with the previous layer are read last.

=====  ===  ========================  ====================
Layer  Row  Read order (slot 0 to 7)  Write order (0 to 7)
=====  ===  ========================  ====================
0      0    1 3 8 6 7 4 2 0           6 7 2 3 4 1 8 0
1      2    9 10 5 6 7 2 3 4          5 7 4 6 2 3 9 10
2      4    12 11 0 1 5 7 4 6         7 6 1 0 12 4 11 5
3      6    3 14 13 2 7 6 1 0         0 2 3 1 7 6 14 13
4      1    9 8 4 5 0 2 3 1           1 5 4 3 9 8 2 0
5      3    6 11 10 7 1 5 4 3         1 3 5 7 6 4 10 11
6      5    12 2 0 13 1 3 5 7         7 5 2 0 1 13 3 12
7      7    14 4 15 6 7 5 2 0         6 7 4 2 0 14 5 15
=====  ===  ========================  ====================

A decoder start runs 16 layer visits, two iterations of layers 0 to 7. In
a last pass eight more visits follow, the parity sweep, which read in the
same order and write nothing. The tables in ``rtl/prx_ldpc_code.sv`` are
generated from the model (``model/ldpc.py table``). They give one row a
layer for the reads and the writes, and one row a visit for the stored
difference entries (see `Pipeline`_).

Arithmetic
----------

All values are two's complement. A positive LLR means bit 0, and the hard
decision is the sign bit of the posterior.

=================  =====  ==============  ===================================================
Value              Bits   Range           Rule
=================  =====  ==============  ===================================================
Posterior ``P``    8      -128 to 127     as read, rotated onto the lanes
Old message        7      -62 to 62       from the check state, zero in the first iteration
Difference ``Q``   9      -190 to 190     ``P`` minus the old message, not saturated
Magnitude          6      0 to 62         ``min(|Q|, 63) - 1``, floored at 0
Sum                9      -252 to 252     ``Q`` plus the new message
New posterior      8      -128 to 127     the sum clamped by ``prx_post_sat``
=================  =====  ==============  ===================================================

The offset of the min-sum is 1. It is taken off each magnitude before the
search rather than off the minimum afterwards, which gives the same
messages, since ``max(min - 1, 0)`` equals the minimum of ``max(m - 1,
0)``. For negative ``Q`` the one's complement of ``Q`` is ``|Q| - 1``
already, so the magnitude needs no negation.

The search runs over the layer in read order. Slot 0 sets the minimum to
its magnitude, the second minimum to 62 and the index to 0. A later slot
``k`` whose magnitude is strictly below the minimum moves the minimum to
the second minimum and becomes the minimum with index ``k``; otherwise a
magnitude strictly below the second minimum replaces it. Ties therefore
keep the earlier slot. The sign of each edge is the sign bit of its ``Q``,
and the sign product is the XOR of the eight.

The message to the edge in slot ``k`` has the second minimum as magnitude
when the index is ``k`` and the minimum otherwise. It is negative when the
sign product XOR the sign of edge ``k`` is 1. The new posterior is
``prx_post_sat(Q + message)``, and the old message of the next iteration
is computed by the same rule from the stored state.

In the first layer visit of each start the old message is taken as zero,
so the macros are never cleared, and the state that a previous start left
in them is never used.

Check state
-----------

The state of one check is 24 bits. A 96-bit word holds four checks, so a
layer's 32 checks take eight words, at addresses ``8L`` to ``8L + 7``.
Word ``w`` of a layer holds lanes ``4w`` to ``4w + 3``, lane ``4w + i`` in
bits ``24i + 23`` to ``24i``. Word bits ``32m + 31`` to ``32m`` sit in
``u_check_sram_m``.

==========  ====================================================
Bits        Field
==========  ====================================================
5:0         minimum magnitude (after the offset)
11:6        second minimum magnitude
14:12       read slot of the minimum
22:15       edge signs, bit ``15 + k`` for read slot ``k``
23          sign product
==========  ====================================================

The state is written in the first iteration only, because the second
iteration's state is never read. Every lane needs its old state from its
first column on, so the eight words of a layer are read ten cycles ahead
of the layer's first read, one a cycle, into a prefetch register in each
lane. The lane takes the prefetched state over in the cycle of the layer's
first read.

Pipeline
--------

Cycles count from the cycle after ``start``. Visit ``v`` reads slot ``k``
in cycle ``8v + k``, and its write in position ``j`` happens in cycle
``8v + 12 + j``.

===========================  ====================  ===============================================
Stage                        Cycle                 Work
===========================  ====================  ===============================================
Read                         ``8v + k``            ``post_rd_en`` with the column of slot ``k``
Macro and capture            ``8v + k + 1``        macro access, capture register in the array
Subtract                     ``8v + k + 2``        forward select, rotate by the offset, ``P - R``
Search                       ``8v + k + 3``        magnitude, minimum and second minimum, signs,
                                                   ``Q`` stored in its entry
Select                       ``8v + 10 + j``       stored ``Q`` of the column written at ``j``
Message and add              ``8v + 11 + j``       message, ``Q + R``, ``prx_post_sat``
Rotate back and write        ``8v + 12 + j``       rotate by minus the offset, ``post_wr_en``
===========================  ====================  ===============================================

The depth ``D`` from a layer's last read (cycle ``8v + 7``) to its first
write is 5 cycles, against the limit of 7. The old message for the
subtraction is computed in the capture cycle from the lane's old state.
The final state of a layer is latched in the search cycle of its slot 7
and feeds the eight messages and the check-state writes.

Each lane stores the differences in eight entries. A difference is stored
from the subtraction's register at the end of its search cycle. In the
first visit of a start slot ``k`` goes to entry ``k``. In every later visit
slot ``k`` goes to the entry that the previous layer's write position ``k``
read in the cycle before, so the two layers' differences share the eight
entries. The select stage takes each write position's entry from a table
of one row a visit, which the model derives by the same rule. A layer's
slot 7 is stored at the end of the cycle in which its write position 0 is
selected, so when position 0 writes slot 7 the select stage takes the
subtraction's register instead of the entry. The schedule script replays
every store and select of the two iterations and fails on an entry that is
read after it was overwritten, or before it was stored.

Forward
-------

A read of a column must see the newest posterior of that column. The
memory supplies it when the write happened at least one cycle before the
read, because a read of the address being written in the same cycle
returns undefined data. The forward supplies the writes of the read cycle
and of the cycle after it, which are the last two writes before the
subtraction. Write position ``j`` of layer ``L`` therefore reaches read
slot ``k`` of layer ``L + 1`` only when ``k >= j + D - 2``, and read slot
``k`` of layer ``L + 2`` when ``k >= j + D - 10``.

The forward holds two entries, each the 256-bit word as written and its
column. In the capture cycle the read's column is compared with the write
of the current cycle and with the entry written a cycle before, and the
choice between the newer entry, the older entry and the memory is
registered as three one-hot flags. The flags are registered once for each
macro's 32 bits, so that each copy sits beside its macro and drives only
the select of those bits. In the subtraction cycle each macro's 32 bits
take the newer entry, the older one or the memory, and the whole word goes
through the read rotator. The entries hold saturated posteriors, so the
forward needs no saturation of its own.

``scripts/ldpc_schedule.py`` checks the code and the orders. It rejects a
4-cycle, a row that is not dual-diagonal, an encoded word that fails a
parity, and any read of the 24 visits that neither the memory nor the
forward can serve, against every earlier write of its column. This covers
the 16 layer boundaries of two iterations, the boundary into the parity
sweep and every pair of layers two apart. It also checks that no read
needs a write older than the two that the forward holds. The pass
boundary needs no forward: ``done`` follows the last write, and the next
start reads at the earliest two cycles later. The script must fail on the
orders in ``tests/cases/ldpc/bad_order.txt``, in which every layer is
written in its read order, and ``make schedule`` fails if it does not.

Rotators
--------

Both rotators give byte ``p`` of their output the input byte
``(p + s) mod 32``. The read rotator's shift ``s`` is the circulant offset
and the write rotator's is minus the offset. They are built for the
floorplan rather than as five logarithmic stages, in which a bit could
cross the band in several stages. The eight bytes of a macro column form a
group: group ``x`` (0 to 3) holds bytes ``4x`` to ``4x + 3`` of macro ``x``
and bytes ``16 + 4x`` to ``16 + 4x + 3`` of macro ``x + 4`` above it. With
``s = 16 s4 + 4a + b``, every output byte of group ``x`` comes from group
``(x + a) mod 4`` (the near group) or group ``(x + a + 1) mod 4`` (the far
group).

A rotation then takes two selects:

#. Each output group takes its near and far groups, a 4:1 select of
   64 bits each. This is the only select whose inputs lie in other
   columns, so every bit crosses the band once.
#. Output byte ``j`` of row ``h`` in the group takes byte ``(j + b) mod 4``
   of the near group, or of the far group when ``j + b`` is 4 or more. It
   takes it from the other row where ``x + a`` (or ``x + a + 1``) passes 3,
   and once more with ``s4``.

The selects are decoded from the next shift a cycle ahead and registered
once for each output group:

=================  =====  ===========================================================
Register           Bits   Meaning for output group ``x``
=================  =====  ===========================================================
``near_select``    4      one-hot, group ``(x + a) mod 4``
``far_select``     4      one-hot, group ``(x + a + 1) mod 4``
``row_swap``       2      take the other row, for the near group (bit 0) and far (bit 1)
``byte_select``    4      one-hot, ``b``
=================  =====  ===========================================================

After a reset they hold the decode of shift 0, as the offset registers
that they replace did. The write rotator's output groups are the macro
columns. The read rotator's output group ``x`` is lanes ``4x`` to
``4x + 3`` and ``16 + 4x`` to ``16 + 4x + 3``.

Parity sweep
------------

In a last pass the decoder reads all eight layers once more after the
second iteration, with the old message at zero, so ``Q`` is the final
posterior and the sign product of each check is its parity. One cycle
after each sweep layer's search ends, its 32 parities are counted in four
groups of eight, and in the next cycle added to the count of unsatisfied
checks. The sweep writes nothing.

Latency
-------

===================================  =========================
Event                                Cycles after ``start``
===================================  =========================
First read                           1
First write                          13
Last write of the second iteration   140
``done`` without the sweep           141
``done`` with the parity sweep       198
===================================  =========================

The parity sweep therefore adds 57 cycles to the last pass.

Interface
---------

=====================  =====  ===  ==========================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==========================================================
``core_clk``           1      in   core clock
``core_rst_n``         1      in   synchronized core reset, active low
``scan_en``            1      in   test enable of the datapath clock gate
``start``              1      in   pulse: decode the posteriors now in the array
``last_pass``          1      in   sampled with ``start``: run the parity sweep
``busy``               1      out  high from the cycle after ``start`` to the cycle before ``done``
``done``               1      out  pulse after the last write, and in a last pass the parity count
``parity_fail``        1      out  any check unsatisfied, from ``done`` to the next ``start``
``unsatisfied``        8      out  unsatisfied checks, saturating at 255, same validity
``post_rd_en``         1      out  read request, data two cycles later
``post_rd_addr``       8      out  read address, 0 to 15
``post_rd_data``       256    in   read data, valid two cycles after ``post_rd_en``
``post_wr_en``         1      out  write, at the end of the cycle
``post_wr_addr``       8      out  write address, 0 to 15
``post_wr_data``       256    out  write data
=====================  =====  ===  ==========================================================

A ``start`` is taken when ``busy`` is low, which includes the cycle of
``done``. A ``start`` while ``busy`` is high is a protocol error and trips
an assertion. The decoder reads and writes addresses 0 to 15 only, and
only while ``busy`` is high. ``parity_fail`` and ``unsatisfied`` are
cleared by ``start`` and stay 0 after a start without ``last_pass``. A
core reset in the middle of a decode stops it at once, and ``start`` is
taken in the first cycle after the reset ends. The posterior columns then
hold a mix of old and new values, so the pass must be rerun from the
demapper.

The datapath runs on a clock gated by ``busy`` through ``prx_clock_gate``
(``u_clock_gate``). Control registers, the tables and the check-state
macros run on ``core_clk``.

Timing
------

The loop has three stages that cross the decoder band.

The subtraction stage is the known risk. It starts at the capture
registers at the posterior macros and at the forward entries beside them.
Each macro's 32 bits are selected by that macro's own copy of the forward
flags, the word crosses the band once in the read rotator's group select,
the byte is picked inside the group, and the registered old message is
added at 9 bits. Every select, the old message and the rotator's controls
are registered a cycle earlier, so only data bits cross the band in this
cycle. The sum goes to the difference register alone. The stored copies
are written from that register a cycle later.

Both 9-bit sums of a lane (``Q`` and the write-back sum) are formed in two
halves. The lower four bits are added with the carry in, the upper five
bits are added twice, with and without a carry, and the lower carry picks
one. Synthesis sizes a plain sum by its own estimate, which does not see
the band, and built each as a ripple chain of about 3 ns.

The minimum search needs no decrement on its comparison path. For negative
``Q`` the complement is ``|Q| - 1``. For positive ``Q`` the comparison
``Q - 1 < M`` is made as ``Q <= M``, with a zero ``Q`` counted as 1, and
the decrement only forms the magnitude that a new minimum stores.

The write stage runs from the lanes' posterior registers through the
write rotator and the array's write select to the macro inputs. The
message and add stage stays inside each lane. The slot arrives one-hot
from a register copy for every four lanes, and it picks the magnitude
(minimum or second minimum, by the state's index) and the edge sign. A
negative message is added as the complement of the magnitude with a carry
into the 9-bit sum, so no negation stands in front of the adder, and the
sum goes to ``prx_post_sat``. The ECO adds two or three gate delays to
``prx_post_sat``, and this stage must keep that slack.

``make synth-ldpc`` synthesizes ``prx_ldpc`` alone at the slow corner,
with 2.0 ns outside the unit on every input and output. The figures rest on
the synthesis wire estimate, not on a placement. The first three rows were
run with 1.5 ns of input delay on ``post_rd_data`` and 1.0 ns of output
delay.

==========================================  ===================================  ==========  ======  =========
RTL                                         Worst path                           Slack (ns)  Cells   Registers
==========================================  ===================================  ==========  ======  =========
first version                               ``start`` through the read table     -0.92       45,174  9,580
tables looked up a cycle ahead              minimum search                       -0.11       43,975  9,609
``Q - 1`` from a second adder               read table to ``post_rd_addr``       -1.27       45,965  10,249
same, 2.0 ns ports                          read data to a stored difference     -0.81       44,604  10,249
table rows registered by layer              read data to a stored difference     -0.75       45,853  10,417
differences stored a cycle later, 8 each    read data to ``Q - 1``               -0.20       37,393  8,144
no second adder                             rotation amount to the difference    -0.01       36,376  7,568
loop restructured (current)                 table row to ``select_entries``      -0.03       40,537  7,750
==========================================  ===================================  ==========  ======  =========

Synthesis flattens a 64-entry table into some 25 gate levels, so each
table gives one row of eight entries for a layer (or a visit), and that
row is registered before the slot or position is picked from it. The first
read of a start and its row are constants, so ``start`` reaches no table.
Synthesis builds every path just fast enough for its worst one, so the
worst path of a run moves by some 0.3 ns between runs of similar RTL, and
only a placement shows the loop's wires.

The loop is therefore judged on the placed top after timing repair
(``runs/decoder-loop-01.rst``). The registered copies of every select, the
crossbar and the split sums are the remedies in use. The order of the
macro columns along the band cannot shorten the crossing, because each
output group needs every column for one shift or another. Moving the
rotation past the subtraction, or a carry-save form of the forward's add
and subtract, would keep the crossing and the adder in the same cycle, so
neither is used. The loop's paths stay inside a lane or cross the band
once only if placement keeps each lane group and its rotator controls
beside its macro column.

Saturation instances
--------------------

Every posterior saturation is an instance of ``prx_post_sat``, with the
9-bit resolved sum at its input. Today there are 32, one a lane, named
``g_lane[i].u_lane.u_sat`` for ``i`` from 0 to 31. Synthesis keeps the
module as a level of hierarchy, so the ECO to symmetric saturation
(-127 to 127) finds its cells by these names. A restructuring that
forwards an unsaturated sum must give each such copy its own
``prx_post_sat`` instance (``u_forward_sat``).

Verification
------------

``make schedule`` runs the schedule check, the replay of the stored
differences and its self-test on the bad order. ``make test-ldpc`` regenerates the code table and the cases aside
and requires the committed ones to match, then runs
``tests/unit/prx_ldpc_tb.sv`` in the four-state simulator and in
Verilator. The testbench has a posterior memory that returns unknown data
(a fixed garbage pattern in two-state simulation) on a read of the address
being written and outside the two-cycle read window. It compares every
posterior write and check-state write with the model in order, then the
final posteriors, the parity result and the latency.

=================  ========  =====  =========  ===========================================
Case               Eb/N0 dB  Scale  Last pass  Purpose
=================  ========  =====  =========  ===========================================
``clean``          5.0       2      yes        converges, no unsatisfied check
``moderate``       2.5       2      yes        partial convergence
``weak``           1.5       2      yes        many unsatisfied checks
``failing``        0.0       2      yes        decoder far from a codeword
``saturating``     3.0       24     yes        channel LLRs and sums at -128 and 127
``middle_pass``    2.0       2      no         no parity sweep
=================  ========  =====  =========  ===========================================

The channel is BPSK in Gaussian noise with LLRs of ``2y / sigma^2`` times
the scale, rounded and clamped to -128 to 127. The cases run back to back,
each started in the cycle of the previous ``done``, then again after a gap
with stale state in the check-state macros, and once after a core reset in
the middle of a decode. Note that the ``saturating`` case decodes worse
than its channel: once most posteriors sit at the limits, the 6-bit
messages carry no reliability, so the demapper's scale should keep typical
LLRs well inside the range.
