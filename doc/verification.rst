Verification
============

The top-level testbench drives ``paroquet_rx`` only at its ports and judges it
only by what the interface specification says is seen there. It is written
from that specification and from the reference model's vectors, never from
the RTL. The design stands once as ``dut`` with its default ``LANES`` of 4.

The bench top ``paroquet_rx_tb`` (``tb/paroquet_rx_tb.sv``) holds the design
and the bench module ``prx_bench`` (``tb/prx_bench.sv``). The bench module
contains the clocks and resets, a sample stream source, a block stream sink,
a pipelined AHB-Lite master, the scoreboard and the protocol checks. It reads
files but writes none, uses no DPI and reaches no signal inside ``dut``.

Running the bench
-----------------

==========================  ==================================================
Command                     What it does
==========================  ==================================================
``make test-bench``         builds the bench once in Verilator and runs every
                            case, then runs every case in the four-state
                            simulator, and fails if any case fails
``make bench-verilator``    the Verilator half alone, with the time of each run
``make test-lanes6``        the same bench at ``LANES`` 6 (below)
==========================  ==================================================

Logs go to ``build/tb/``. You pick a case with ``+test=NAME`` and may add
``+seed=N`` (default 1) for the random gaps and ready patterns. Sign-off
appends ``+period_ns=`` with the core clock period, which the bench takes for
``core_clk``. ``+vectors=DIR`` reads the reference files from another folder,
which is how a broken expectation is tried. The random numbers come from the
bench's own generator, so both simulators see the same stimulus for a seed.

The last line of a passing run is ``BENCH PASS``. Every failed check prints a
line starting with ``ERROR`` that gives the time, the core cycle, the
expected value and the seen value, and the run then ends with ``BENCH FAIL``.
A watchdog ends a run that has not finished within a bound set by the case
(between 3 and 14 budget periods) with ``BENCH FAIL``.

Clocks, resets and timing
-------------------------

``core_clk`` runs at ``+period_ns`` (7.692 ns by default) and ``fabric_clk``
at 20 ns, started 3.37 ns late so that the two never keep a fixed phase.
Inputs change on the rising edge of their own clock and outputs are sampled
at the next rising edge.

Every run starts as at power-up, with both clocks running from time zero.
Both resets are high at time zero and fall at 0.1 ns, so that the pins give
an asserting edge. A reset synchronizer that starts at 0 passes no edge on,
and the registers behind it then take their reset values only at the first
edge of their own clock. The bench therefore judges nothing before the
first edge of both clocks (13.37 ns). Registers behind a clock gate that
stays closed in reset, such as a lane's before its first pass, would keep
their start values in simulation. To avoid this, each reset is released and
asserted again 0.3 periods after the second edge of its own clock, when its
synchronizer has just released, so the synchronized reset falls as an edge.
No clock edge sees either domain out of reset in between. Six core cycles
later the core reset is released between edges, and the fabric reset 2.9 ns
after it.

Reference vectors
-----------------

The vectors in ``tests/cases/top`` come from the system model and are
described in their own README. The bench reads:

* ``samples.hex``, the TDATA of four good bursts, to which the bench adds the
  hop index and TLAST, and from which it builds its own framing variants,
* ``blocks.hex``, the records of the blocks that each vector gives at a pass
  count, an LLR_SCALE and a stored length,
* ``malformed.beats`` and ``malformed.blocks``, the model's malformed stream
  and its six blocks,
* ``crafted.hex`` and ``crafted.blocks``, vector 4 and its three records,
  which ``tb/gen_extra.py`` writes from the model,
* ``sweep.hex`` and ``sweep.blocks``, the sweep bursts (vectors 5 to 8) and
  their records at PASSES 2, which the same script writes,
* ``soft.hex`` and ``soft.blocks``, vector 9 and its record at the reset
  configuration, which ``model/gen_cases.py`` writes.

Vector 4 is zero except in hop 0. Each of its eight symbols ties tones 0 and
8 for the largest metric, with a sample on the derotator's rounding edge and
tone 0's bin on the FFT's final rounding edge. Every other bit has an LLR of
zero, so the check messages are zero in the first pass and each bit 0 is
decided by the sign of its own channel LLR. An error of one LSB in the
derotator or the FFT of any lane then changes the block, which the four noisy
vectors hide because they decode correctly either way.

Vector 4 reaches the derotator at phase 0 alone, because the first pass
runs without correction. Each sweep burst (vector ``5 + k``) therefore holds
samples in the symbols of lane ``k`` alone and is decoded in two passes.
The re-estimator sets each hop's estimate from the first pass, and the
second pass derotates the lane's 1,024 samples at phases that reach all 128
entries of the quarter-wave table, with frequencies of 64 to 160 steps a
sample. In that pass every symbol ties two complementary tones, one with
its DFT sum on the edge where one LSB less lowers its bin and the other on
the edge where one LSB more raises it, so either change turns the block. In
two hops a strong tone 0 saturates its bin at 127 instead. The blocks are
all zero with no failing check, and the generator fails unless the model
shows every designed symbol turning the block on its one-LSB change and all
128 table entries reached. Their README gives the construction.

The bench frames every accepted beat by the rules of the interface
specification (section Sample stream) with a small model of its own. It
decides which beats are dropped, where each burst closes, its stored length
and its SHORT, LONG and HOP flags. At load time it frames the malformed
stream the same way and fails if it does not find the model's six bursts, 36
dropped beats and flags. The expected status beat is the record's bits 15 to
7 with SEQUENCE, the flags and PASSES filled in by the bench.

What every run checks
---------------------

=============================  ==============================================
Check                          Rule
=============================  ==============================================
blocks                         every block's nine beats equal the record for
                               its burst under a configuration that the
                               CONFIG bound allows (below), with SEQUENCE
                               counting from 0 after each core reset
block stream                   TLAST on beat 8 and only there; a stalled beat
                               and its TLAST never change and TVALID never
                               falls before the beat is taken; no unknown
                               TVALID, or TDATA while valid
sample ready                   low from a core reset's assertion (checked
                               0.5 ns after it) until the second core edge
                               after the release; high when at most one burst
                               is held and none closed in the last 4 cycles;
                               low when four bursts are held
reset values                   ``s_axis_tready``, ``m_axis_tvalid``,
                               ``m_axis_tlast``, ``ahb_hreadyout``,
                               ``ahb_hresp`` and ``ahb_hrdata`` are 0 from
                               the first edge of both clocks at power-up
                               while both resets are asserted
AHB-Lite                       ``ahb_hresp`` is 0 in every fabric cycle;
                               ``ahb_hreadyout`` is low from a fabric reset's
                               assertion to the second fabric edge after the
                               release and high from 440 ns after the later
                               release on; every read returns the register
                               model's value
registers                      CONFIG, ID and unmapped addresses exactly;
                               unused bits zero; counters and STATUS as below
budget                         in the workload, each block's status beat is
                               taken within 7 x 4096 / LANES + 1200 cycles of
                               its burst's last beat
=============================  ==============================================

A CONFIG write is used by a burst when its data phase ended at least 40 core
cycles before the burst's processing could start, and a write that ended
after the start is never used by it. In between either value is right, but
a later burst never goes back to an older value, and both fields always come
from the same write. The start is taken as the last beat plus 4 cycles when
the core is idle, and as the previous block's first beat plus 8 cycles
otherwise. A fabric reset counts as a write of the reset values at its
synchronized release.

Counter reads are judged at the end of the run, when every event time is
known. A read may return any value that the counter held in the last 45 core
cycles (one handshake round of 300 ns, plus the read itself). A block may be
counted from 30 cycles before its first beat shows until its status beat is
taken. Within 45 cycles after a core reset's release a read may still return
the value from before the reset.

STATUS reads must have bits 31 to 24, 15 to 12 and 7 to 2 clear. BUSY and
FULL must be low after 45 quiet cycles, FULL must be low while at most one
burst is held and none is being received, and FULL must be high while four
are held. A STATUS read taken well inside a burst's processing (45 cycles
after its latest start, 75 cycles before its first output beat) must show
BUSY and the burst's PASSES and LLR_SCALE.

Runs
----

Each run starts from both resets at once, as at power-up. Sign-off runs them
with the plusargs in the first column.

===========================  ====================================================  ==========
Plusargs                     What it does                                          Review
===========================  ====================================================  ==========
``+test=workload``           four bursts (vectors 0 to 3), one every 7 x 4096 /    R1, R7
                             LANES + 1200 cycles at one beat a cycle, sink always
                             ready; prints ``FIGURE lanes`` and
                             ``FIGURE burst_cycles`` (the largest time from a
                             burst's last beat to its status beat); gives the
                             activity for power
``+test=core_reset_input``   a good burst, then a core reset alone at beat 500     R3, R8
                             of the next; hop 0 of a new burst is offered from
                             the first cycle after the release; three good
                             bursts decode; counters read in the first fabric
                             cycle after the release and 400 ns later
``+test=core_reset_output``  a core reset alone while the first block is half      R3, R8
                             sent and held by the sink, with the second burst
                             stored; 37 junk beats of hop 5 (one with TLAST)
                             ahead of hop 0; three good bursts; counters read
                             in the first fabric cycle after the release
``+test=fabric_reset``       nine fabric resets alone while a burst decodes, the   R4, R8
                             release moved from 0.4 to 19.6 ns after a fabric
                             edge; each is followed by a CONFIG write and
                             read-back issued in the first and second fabric
                             cycles and reads of BURSTS and DROPPED_BEATS; a
                             fabric reset during the next burst's input; a burst
                             whose CONFIG was set to PASSES 5 before a fabric
                             reset must run at the reset values
``+test=backpressure``       four bursts with 30% gaps on the input; the output    R3
                             held off for two budget periods so that both
                             buffers fill, then ready 40% of cycles
``+test=framing_short``      a burst of vector 0 closed by TLAST on beat 999,      R3
                             then three good bursts that must decode without
                             flags
``+test=malformed``          the model's malformed stream (junk before hop 0, a    R3
                             short, a long and a hop-index burst and good bursts
                             after each); then a burst whose first hop carries
                             index 1 and last hop index 0, a burst of 1,064
                             beats whose extra beats carry hop 0, 20 junk beats
                             and a good burst
``+test=config_sweep``       53 bursts of vector 2 with the core idle; CONFIG      R8
                             alternates between PASSES 1 at 0x40 and PASSES 2 at
                             0x20, written so that the last beat comes from 44
                             cycles after the write to 8 cycles before it, in
                             one-cycle steps
``+test=passes``             eleven bursts at PASSES 1 to 5, 7 and 8 and at        R8
                             LLR_SCALE 0x00, 0x20, 0x40 and 0xFF, written as 0,
                             9 and 15 where they saturate; every second write
                             lands 20 cycles before the last beat, so either
                             configuration is right but never a mix; STATUS read
                             inside each burst; then vectors 0 and 1 at PASSES
                             8 and LLR_SCALE 0xFF, where the a-priori of later
                             passes saturates at almost every position
``+test=registers``          every register and two unmapped addresses; writes     R4
                             and reads back to back; byte and halfword writes;
                             writes to read-only and unmapped addresses; writes
                             for another slave (HSEL low) with random wait
                             states and IDLE transfers to this slave, which
                             must change nothing; STATUS and BURSTS read every
                             100 cycles over one burst
``+test=crafted``            vectors 0 and 1 at PASSES 1, vector 4 at PASSES 2,    R3
                             then vector 4 at PASSES 1 whole and closed by TLAST
                             after 480 beats; the short burst's symbols 0 and 1
                             decide otherwise without their first beat, so a
                             first word that is not read from the macro shows;
                             then the four sweep bursts (vectors 5 to 8) at
                             PASSES 2; then the soft burst (vector 9) at PASSES
                             6, which decodes only when the re-estimator
                             weights each symbol's bins by its tone
                             probabilities
``+test=reset_release``      31 rounds of beats dropped with the fabric running,   R4, R8
                             a fabric reset, more beats dropped, a core reset,
                             and both releases with the fabric's moved from 60
                             ns before to 60 ns after the core's in 4 ns steps;
                             DROPPED_BEATS and STATUS are read in the first
                             fabric cycles after the release, so a status copy
                             from before the fabric reset shows as too old;
                             last, in test mode, a core reset pulse between
                             two fabric edges, which the fabric half must not
                             see, so BURSTS keeps its copy until the core's
                             first round after the reset
===========================  ====================================================  ==========

PASSES 6 at LLR_SCALE 0x40 is covered by every run but ``passes``.

Six lanes
---------

``tests/lanes6/prx_lanes6_tb.sv`` holds the design and the same bench module
at ``LANES`` 6, which does not divide 128, so that every sample macro holds
symbols of two lanes (review finding R2). ``make test-lanes6`` runs its
workload and framing_short cases. It is a project test outside the sign-off
bench, which never overrides the design's parameters.

Review findings
---------------

========  ===================================================================
Finding   Coverage here
========  ===================================================================
R1        every block bit-exact in every run; the per-layer posterior
          comparison and the schedule script are unit tests of the decoder
R2        ``make test-lanes6``, a full burst at LANES 6 bit-exact
R3        ``framing_short``, ``malformed``, ``core_reset_input``,
          ``core_reset_output`` and the burst of ``crafted`` closed after
          480 beats
R4        ``fabric_reset`` (release swept across the fabric period),
          ``reset_release`` and ``registers``
R5        not a bench item (power grid of the lane)
R6        the posterior array's own assertion, which the four-state
          simulator evaluates in every run; the bench runs LANES 4 and 6
R7        every block bit-exact; the check-state comparison is a unit test
R8        ``config_sweep``, ``passes``, and the counter reads after each
          reset in ``core_reset_input``, ``core_reset_output``,
          ``fabric_reset`` and ``reset_release``
R9 - R11  not bench items (ECO, utilization, placement)
========  ===================================================================

Checks seen to fail
-------------------

Each check below was run once on a bad input and failed as it should. The
broken copies sit in ``build/tb`` and are never committed, except the bad
sweep record.

============================================  ==============  ==========================================
Bad input                                     Run             First error
============================================  ==============  ==========================================
one bit flipped in a record of vector 0       workload        beat 3 expected b53e0dfc seen b53e0dec
``ahb_hreadyout`` high at once after a        fabric_reset    CONFIG read 0x00000000, expected
fabric reset                                                  0x00004005
ID register changed                           registers       ID read 0x50520002, expected 0x50520001
block beat changed while stalled              backpressure    stalled beat changed from 09f324cf
                                                              to 09f324ce
BURSTS never counting                         workload        BURSTS read 0x00000000, expected 3 to 4
CONFIG read without the write in the data     registers       CONFIG read 0x00004006, expected
phase before it                                               0x00002a03
bit 4 of beat 0 flipped in the record of      crafted         beat 0 expected 00000010 seen 00000000
vector 4 closed after 480 beats
status copy taken only while the request is   reset_release   DROPPED_BEATS read 0x00000008 at cycle
low (a sign-off mutant)                                       6840, expected 0 to 0
+127 limit of the a-priori left out at        passes          block 11, beat 0 expected 896db6ce seen
position 10 (a sign-off mutant, replayed)                     09f324ff
bit 0 of beat 3 set in the record of vector   crafted         block 5 (input 0 burst 5) matches no
5 (``tests/cases/sweep_bad``)                                 allowed configuration, beat 3 expected
                                                              00000001 seen 00000000
no ``sweep.hex`` or ``sweep.blocks`` in the   crafted         no record of sweep vector 5 was read
vector folder
the re-estimator of commit d218245, which     crafted         block 9 (input 0 burst 9) matches no
adds each symbol's decided bin alone                          allowed configuration, beat 0 expected
                                                              bf2ca373 seen 15ae2350
============================================  ==============  ==========================================

The bad sweep record is kept in ``tests/cases/sweep_bad``, and ``make
bench-sweep-bad`` (part of ``make test-bench``) requires ``crafted`` to fail
on it at vector 5.

Results
-------

At the RTL of commit 3ef502c every run passes in both simulators, with no
assertion failing, and the two LANES 6 cases pass in Verilator. All twelve
runs together take 6 to 9 s in Verilator (config_sweep up to 1.9 s, crafted
and reset_release up to 0.4 s each), and the whole ``make test-bench`` about
60 to 70 s with both builds. ``signoff run signoff/paroquet_rx.toml --only bench`` passes
(16 of 16 items in 22 s) and reads the figures ``bench_lanes`` 4 and
``bench_burst_cycles`` 7,591.

The two bursts at the end of ``passes`` were added at the RTL of commit
6b67c35, where ``make test-bench`` passes every run in both simulators and
the twelve Verilator runs take 6.8 s (passes 1.0 s). ``passes`` grows from
55,364 to 75,548 core cycles. Sign-off's bench passes 16 of 16 items in 18
s with them, against 17 s in a run just before they were added, and the
simulation time of its twelve runs grows from 4.1 to 4.4 s of CPU.
``passes`` also passes on the RTL from random starts 1 to 6 and from all
ones. The LANES 6 cases and the other runs from random starts were not run
again.

The sweep bursts lengthen ``crafted`` from 11,138 to 22,470 core cycles.
With them ``make bench-verilator`` passes all twelve runs in 6.6 s
(crafted 0.3 s), and ``make bench-sim`` passes ``crafted`` in the four-state
simulator. Sign-off's bench of the top (run top-bench-01) passes 16 of 16
items with 4.3 s of simulation for the twelve runs, against 5.4 s in the
release run on a busier machine (crafted 0.30 s against 0.18 s), and its
coverage passes with 98.9% of lines and 97.6% of branches, against 98.7%
and 97.5% before. The lane's bench (run lane-bench-01, ``workload`` and
``crafted``) passes with 0.65 s of simulation, against 0.35 s for
``workload`` alone in the release run. Gate simulation and the LANES 6
cases were not run again.

Sign-off's gate simulation runs every case from three random starts and from
all ones, which also fill the bench's own uninitialised variables. The same
starts can be given to the RTL with Verilator's ``--x-initial unique`` and
the run options ``+verilator+rand+reset+2 +verilator+seed+N`` (or
``+verilator+rand+reset+1`` for all ones). The twelve runs pass on the RTL
from seeds 1 to 40 and from all ones. Gate simulation run 01 gives the
faults that these starts found.

The re-estimator that weights the bins by the tone probabilities updates
hop 0 five cycles later, 30 cycles after ``pass_start``. With it, the
whole sign-off run of run top-17 passes its bench, gate simulation,
coverage (98.9% of lines, 97.8% of branches) and mutants checks, ``make
smoke`` passes every run in both simulators and ``make test-lanes6``
passes. The figures below come from the bench and ``make
test-lanes6``. The random starts of the RTL (seeds 1 to 40) were not run
again.

==========================  ===============  ==========  =========
Figure                      Core cycles      Budget      LANES
==========================  ===============  ==========  =========
``FIGURE burst_cycles``     7,611            8,368       4
``FIGURE burst_cycles``     5,679            5,978       6
==========================  ===============  ==========  =========

Mutants
-------

The mutants check of sign-off passes with 26 of 30 mutants caught over all
modules and 17 of 20 in control logic. Before ``crafted`` and
``reset_release`` the bench caught 24 of 30, which is under the bar of 26.
The three mutants that those runs catch are listed below with the run that
catches each.

=============================================  ===============  ==============================================
Mutant                                         Caught by        How it shows
=============================================  ===============  ==============================================
derotator of lane 1, bit 0 of the sine term    crafted          symbols 1 and 5 of vector 4 decide bit 0 as 1,
inverted (an LSB error in every sample)                         and UNSATISFIED rises from 0 to 12
status copy taken while the request is low     reset_release    the first read after a fabric release returns
instead of on each toggle                                       the copy from before the fabric reset
pair 0's stored-length flags loaded except     crafted          the first words of symbols 0 and 1 of the short
at the round start                                              burst come from an earlier read, which turns
                                                                both bit 0 decisions
=============================================  ===============  ==============================================

The same 26 and 17 hold at the RTL of commit 6b67c35, in which the
demapper's inner clock gates take the free clock, with the bench that ends
``passes`` with the two bursts at LLR_SCALE 0xFF. Four runs of the check
on that RTL, one of them with the bench before those bursts, drew the same
50 mutants with the same verdicts, and the same seven survive as before.

The RTL of the register crossing mend and the soft re-estimator draws
another set. On run top-14 the check caught 25 of 30, under the bar: the
test-mode bypass of the core reset's new synchronizer in the fabric
domain, stuck off, survived, because no run set ``scan_mode``. The
test-mode check at the end of ``reset_release`` catches it, and the whole
sign-off run of run top-17 catches 26 of 30 over all modules and 18 of 20
in control logic. Six survive, each with its argument below: the
re-estimator's ``running`` in its clock gate enable, ``hit_ahead`` of
parity 0 at position 6, the two parking space mutants, lane 1's clock
enable held on and ``first_1`` without reset. The argument for the copy of
the old estimate is kept, though that mutant is not in the new draw.

One earlier check read an intermediate state of that clock gate change and
drew a different set, with a mutant that every run passed: the +127 limit
of the demapper's a-priori left out at position 10 (bit 2 of symbol 2 of a
hop), so that a posterior more than 127 above its channel LLR gives a
negative a-priori. A copy of the reference model with one such limit left
out, which is not kept in the project, gives the same blocks at LLR_SCALE
0x40 for every vector and pass count, because the a-priori saturates there
only a few times a burst. At PASSES 8 and LLR_SCALE 0xFF it saturates at
almost every position, and vectors 0 and 1 there change their blocks for
59 of the 64 limits (vector 0 alone for 54, position 10 among them). The
two bursts at the end of ``passes`` come from this. A replay of that
check's mutated design with the new bench fails ``passes`` at block 11
(vector 0, beat 0 expected 896db6ce, seen 09f324ff). The mutant is not in
the draw of the committed RTL, so no mutants check has shown it caught.

The survivors below change nothing that the ports can show at LANES 4.
The check cannot prove that within its time, because each rests on an
invariant of the reachable states, so each stays a listed miss. None of
output backpressure, a reset of either domain in mid-pass, CONFIG
sequences, bursts back to back or random input gaps moves the cycle
relations given below. A probe outside the bench watched the named
signals in all twelve runs at seeds 1 to 5 and saw no parked bin, no
cycle with ``running`` high and ``armed`` low outside a pass start, no
change of the running hop's estimate between steps 22 and 23, positions
6 and 7 always announced in the same cycle, and lane 1's first butterfly
and output stage idle whenever its enable fell.

* The demapper lane's parking space (``tail`` of lane 1 stuck at 1, and
  bit 6 of the second entry of lane 3 stuck at 1). A lane writes an entry
  only when ``park`` is high, which needs a bin in stage 1 while the lane's
  finished word is full and not granted. Each lane sends its bins at the
  odd positions of its 32-cycle symbol, so the last bin of a symbol and the
  first bin of its next one are at least two cycles apart, because rounds
  start at least 32 cycles apart (``round_go`` needs ``round_timer`` at 31
  after it restarts at 0, and ``hops_ready`` can only delay it). A word is
  full in the cycle after its last bin is stored. The lanes of a pair
  finish together and pair 1 starts 2 cycles after pair 0, and the grant
  goes to the lowest full lane, so lanes 1 and 3 are granted one cycle
  after their word fills. That is the cycle in which their next bin
  reaches stage 1, and ``open`` is then high. The posterior array takes a
  demapper write in every cycle and bin words go ahead of hop words, so
  nothing else delays the grant. The sample stream, the block stream, the
  registers and the resets only move whole passes, never the lanes against
  each other, and a core reset clears ``count``, ``head`` and ``tail``. So
  ``park`` stays low at LANES 4, ``tail`` never moves and no entry is read.
  The space is used at LANES 6 and 8.
* ``hit_ahead`` of parity 0, position 6 matching position 2 of the same
  parity. ``llr_done[0][6]`` is then set when symbol 2 of an even hop is
  announced, one round early, instead of with symbol 6. At LANES 4 symbols 6
  and 7 of a hop come from lanes 2 and 3 of one pair in the same cycle, so
  ``llr_done[0][7]`` rises in the cycle in which position 6 would have, and
  ``hop_ready`` rises in the same cycle as without the mutant. The early
  flag is not lost, because the flags of the previous even hop were cleared
  when its second word was written, a few cycles after its own
  ``hop_ready`` and more than two rounds before this announce. The LLRs
  themselves are loaded by ``hit``, which is unchanged.
* ``running`` stuck at 0 in the re-estimator's clock gate enable. The
  enable differs only in a cycle with ``running`` high and ``armed`` low
  outside ``pass_start``. A hop starts only with ``armed``, or in the
  ``pass_start`` cycle of a later pass, where ``armed`` is set on the same
  edge. ``running`` falls at step 30 of every hop, and ``armed`` falls at
  step 30 of hop 15 on the same edge, or at the pass start of a new burst.
  That needs the control's idle state, which follows the decoding of the
  last pass, and the last round of that pass could start only after
  ``hops_ready`` reached 16, which is after hop 15's update. A core reset
  clears both.
* The re-estimator's copy of the old estimate loaded in every cycle but
  step 28 (the condition ``running && step == 5'd28`` inverted). The copy
  is read only at step 29, so it now holds the estimate seen in step 27
  instead of step 28. ``estimate_hop`` is ``hop``, which changes only at
  step 30, and the hop table's entry changes only with ``update_en``, which
  is high only in step 30, or with ``burst_start``, which comes only while
  the re-estimator is idle. Both loads therefore see the same value.
* Lane 1's clock enable held on after the lane phase (``lane_enable[1]``
  no longer cleared at the end of the tail). A core reset still clears it,
  so lane 1 is clocked from its first pass until the next core reset. The
  tail of 44 cycles after ``lanes_fed`` drains the lane first, so every
  stage's ``busy`` and ``bin_valid`` are low, and they stay low without
  ``sample_first``. Only the position counters and the data registers
  move. At the next pass the counters restart at ``start_in``, the
  derotator loads its phase at ``sample_first`` and its sample at
  ``sample_valid``, and each delay line is refilled with the new symbol's
  first half before its butterfly pairs, so every valid bin is the same.
* ``first_1`` of demapper lane 0 left without reset. It differs only
  between a core reset and the demapper's next clock edge, which is the
  next ``pass_start``, because the demapper's clock is gated off until
  then. At that edge ``first_1`` reloads from ``bin_count == 0`` and its
  old value moves on as ``first_2``, ``first_3`` and ``first_4`` with
  ``valid_2`` to ``valid_4`` low. Only ``first_2`` acts without a valid,
  by choosing the a-priori source of ``zero_3`` for a bin that does not
  exist. The a-priori register, the maxima and the LLRs load only with a
  valid, and the first bin of the pass comes tens of cycles later.

FFT lane mutants
~~~~~~~~~~~~~~~~

The lane is signed off with this bench as its main bench, and its mutants
are drawn in ``prx_fft_lane``, so every lane of the design carries the
mutant. Its unit bench checks every bin bit for bit, but at a release only
the main bench counts. With ``workload`` alone the main bench caught 19 of
the lane's 30 mutants over all modules, under the bar of 26, and 18 of 20
in control logic (the release run). The survivors change bins, but the
decoder corrects them at the workload's noise level, so its blocks stay
the same.

The lane's design description now lists ``crafted`` beside ``workload``,
and ``crafted`` ends with the sweep bursts. Run lane-mut-01
(``signoff run signoff/prx_fft_lane.toml --only mutants -j 4 --out
build/lane-mut-01``) draws the same 50 mutants and gives 28 of 30 over all
modules and 18 of 20 in control logic by the main bench alone, the figures
that bind at a release. The lane's whole ``--release`` run in release run
02 (``runs/release-02.rst``) gave the same figures, 28 of 30 and 18 of 20,
and passed. The top's own check (run top-mut-01) draws the
same 50 mutants as the release run and gives the same verdicts, 26 of 30
and 17 of 20. Only mutant 3 of the re-estimator's CORDIC is now first
caught by ``crafted`` instead of ``passes``.

The nine mutants below were caught in lane-mut-01. The first failing block
comes from a replay of each mutant in that check's mutated design, built
with this bench.

===============================================  =====================================
Mutant                                           First failing block in ``crafted``
===============================================  =====================================
bit 1 of the cosine table stuck at 1             vector 5, then 6, 7 and 8
bit 0 of the sine magnitude register stuck at 0  vector 5, then 6, 7 and 8
bit 2 of the stage 2 twiddle's imaginary sum     vector 5, then 7
stuck at 1
positive saturation of ``bin_i`` left out        vector 5, then 6, 7 and 8
bit 7 of the stage 2 twiddle table's imaginary   vector 0 at PASSES 1
weight stuck at 0
bit 11 of ``phase_start`` inverted as it is      vector 0 at PASSES 1
loaded
bit 7 of stage 4's held real part inverted in    vector 0 at PASSES 1
its difference
the constant 176 of the 8-point twiddle as 177   vector 0 at PASSES 1
bit 3 of the sine term's sign mask inverted      vector 0 at PASSES 1
===============================================  =====================================

The first four need the sweep bursts. The cosine table's bit 1 is already
1 at phase 0 and the sine magnitude there is even, so vector 4 cannot show
the two table mutants, and the noisy vectors decode to the same blocks
with any of the four. The last five were already caught by the earlier
part of ``crafted``, which the lane's description did not list.

Four mutants survive, two of them in control logic. None of them changes
a bin that the lane sends while the lane is used as the lane's
specification requires, which is how the top uses it.

* The clock gate's test enable inverted (all). In functional operation
  ``scan_en`` is low, so the mutant keeps the lane's clock running in every
  cycle. The enable only saves power: the sample store raises it at
  ``pass_start`` and drops it after a tail that drains every stage, so
  while it is low the lane's stages are idle and ``bin_valid`` stays low
  without ``sample_first``. Each delay line is refilled with the next
  symbol's first half before its butterfly pairs, as for lane 1's enable
  held on above. With ``scan_en`` high the mutant closes the gate while
  ``lane_enable`` is low, which only a scan shift through stitched chains
  can show, and the RTL has no chains (``scan_out`` is tied low).
* Bit 5 of the derotator's held sample ``input_i`` stuck at 0 (all), and
  ``input_q`` loaded in every cycle instead of with ``sample_valid``
  (control). Both change the captured sample only in a cycle without a
  sample. The lane takes the 32 samples of a symbol in 32 consecutive
  cycles, and the sample store sends each lane its symbol as eight words
  of four samples that follow each other without a gap. Stage 1 takes
  exactly 32 positions after each start pulse, so a value captured in a
  cycle without a sample never enters a symbol, and the next sample
  overwrites it.
* The output stage's ``position`` left without reset (control). It selects
  ``pair``, ``rotate`` and the tone of a sum, and every one of these acts
  only while ``busy`` is high. ``busy`` is reset, and the first start
  pulse after a reset loads ``position`` with 0.

The bench found three faults in earlier RTL, all since fixed:

* While the input waited for the last beat of a burst (1,023 beats taken)
  with TVALID low, ``s_axis_tready`` toggled every cycle although the other
  buffer was free. In ``passes`` it was low at cycles 1096, 1098 and 1100 and
  high at 1097, 1099 and 1101. It failed backpressure, config_sweep and
  passes in Verilator.
* In the four-state simulator, registers, passes and config_sweep gave
  blocks whose status beat was 0x00000000 and whose data beats were wrong
  after a history of CONFIG writes, with the posterior array's
  ``read_port_single`` assertion failing about 50 cycles before each block.
  The same runs were bit-exact in Verilator.
* From random starts, the demapper's a-priori assertions failed at the
  first clock edge in reset (seeds 8 and 9, at 4 ns), because they read
  registers that still held their power-up values. The immediate
  assertions of the demapper, its lanes and the re-estimator are now held
  off while their reset is asserted.

Assumptions
-----------

Where the specification leaves a detail open, the bench assumes:

* A write of PASSES outside 1 to 8 reads back as the saturated value.
* The input may take up to 4 cycles after a core reset's release, or after
  a burst closes, to raise its ready.
* A core reset alone leaves the AHB slave ready (``ahb_hreadyout`` high),
  since neither side ever waits for the other.
* BURSTS counts a block at some point between 30 cycles before its first
  beat shows and the moment its status beat is taken.
* A burst that starts on a junk beat, or mixes beats of two bursts, has no
  reference and fails.

What is not checked
-------------------

* ``scan_out``, which the stitched netlist drives from its chains. Scan is
  held off (``scan_en``, ``scan_mode`` and ``scan_in`` at 0).
* ``m_axis_tdata`` and ``m_axis_tlast`` while TVALID is low, and
  ``ahb_hrdata`` outside a read's data phase, which the specification
  leaves free.
* The first processing start within 4 cycles, which cannot be seen at the
  ports. It is used only to bound the CONFIG outcome.
* STATUS PASSES and LLR_SCALE while the core is idle, and BUSY after a
  block has formed but before it is sent.
* LANES 2 and 8, and a burst at PASSES 6 with LLR_SCALE other than 0x40,
  for which there is no record.
* Scan shift, clock gating and the posterior array's internal schedule,
  which belong to the unit tests and to sign-off.
