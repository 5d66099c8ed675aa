Verification
============

The top-level testbench drives ``paroquet_rx`` only at its ports and judges it
only by what the interface specification says is seen there. It is written
from that specification and from the reference model's vectors, never from
the RTL. The design stands once as ``dut`` with its default ``LANES`` of 8.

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
at 20 ns, started 3.37 ns late so that the two never keep a fixed phase. Both
resets are asserted at time zero and released between clock edges, the core
first. Inputs change on the rising edge of their own clock and outputs are
sampled at the next rising edge.

Reference vectors
-----------------

The vectors in ``tests/cases/top`` come from the system model and are
described in their own README. The bench reads:

* ``samples.hex``, the TDATA of four good bursts, to which the bench adds the
  hop index and TLAST, and from which it builds its own framing variants,
* ``blocks.hex``, the records of the blocks that each vector gives at a pass
  count, an LLR_SCALE and a stored length,
* ``malformed.beats`` and ``malformed.blocks``, the model's malformed stream
  and its six blocks.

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
                               ``ahb_hresp`` and ``ahb_hrdata`` are 0 while
                               both resets are asserted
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

=========================  ====================================================  ==========
Plusargs                   What it does                                          Review
=========================  ====================================================  ==========
``+test=workload``         four bursts (vectors 0 to 3), one every 7 x 4096 /    R1, R7
                           LANES + 1200 cycles at one beat a cycle, sink always
                           ready; prints ``FIGURE lanes`` and
                           ``FIGURE burst_cycles`` (the largest time from a
                           burst's last beat to its status beat); gives the
                           activity for power
``+test=core_reset_input`` a good burst, then a core reset alone at beat 500     R3, R8
                           of the next; hop 0 of a new burst is offered from
                           the first cycle after the release; three good
                           bursts decode; counters read in the first fabric
                           cycle after the release and 400 ns later
``+test=core_reset_output`` a core reset alone while the first block is half     R3, R8
                           sent and held by the sink, with the second burst
                           stored; 37 junk beats of hop 5 (one with TLAST)
                           ahead of hop 0; three good bursts; counters read
                           in the first fabric cycle after the release
``+test=fabric_reset``     nine fabric resets alone while a burst decodes, the   R4, R8
                           release moved from 0.4 to 19.6 ns after a fabric
                           edge; each is followed by a CONFIG write and
                           read-back issued in the first and second fabric
                           cycles and reads of BURSTS and DROPPED_BEATS; a
                           fabric reset during the next burst's input; a burst
                           whose CONFIG was set to PASSES 5 before a fabric
                           reset must run at the reset values
``+test=backpressure``     four bursts with 30% gaps on the input; the output    R3
                           held off for two budget periods so that both
                           buffers fill, then ready 40% of cycles
``+test=framing_short``    a burst of vector 0 closed by TLAST on beat 999,      R3
                           then three good bursts that must decode without
                           flags
``+test=malformed``        the model's malformed stream (junk before hop 0, a    R3
                           short, a long and a hop-index burst and good bursts
                           after each); then a burst whose first hop carries
                           index 1 and last hop index 0, a burst of 1,064
                           beats whose extra beats carry hop 0, 20 junk beats
                           and a good burst
``+test=config_sweep``     53 bursts of vector 2 with the core idle; CONFIG      R8
                           alternates between PASSES 1 at 0x40 and PASSES 2 at
                           0x20, written so that the last beat comes from 44
                           cycles after the write to 8 cycles before it, in
                           one-cycle steps
``+test=passes``           eleven bursts at PASSES 1 to 5, 7 and 8 and at        R8
                           LLR_SCALE 0x00, 0x20, 0x40 and 0xFF, written as 0,
                           9 and 15 where they saturate; every second write
                           lands 20 cycles before the last beat, so either
                           configuration is right but never a mix; STATUS read
                           inside each burst
``+test=registers``        every register and two unmapped addresses; writes     R4
                           and reads back to back; byte and halfword writes;
                           writes to read-only and unmapped addresses; writes
                           for another slave (HSEL low) with random wait
                           states and IDLE transfers to this slave, which
                           must change nothing; STATUS and BURSTS read every
                           100 cycles over one burst
=========================  ====================================================  ==========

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
R3        ``framing_short``, ``malformed``, ``core_reset_input`` and
          ``core_reset_output``
R4        ``fabric_reset`` (release swept across the fabric period) and
          ``registers``
R5        not a bench item (power grid of the lane)
R6        the posterior array's own assertion, which the four-state
          simulator evaluates in every run; the bench runs LANES 8 and 6
R7        every block bit-exact; the check-state comparison is a unit test
R8        ``config_sweep``, ``passes``, and the counter reads after each
          reset in ``core_reset_input``, ``core_reset_output`` and
          ``fabric_reset``
R9 - R11  not bench items (ECO, utilization, placement)
========  ===================================================================

Checks seen to fail
-------------------

Each check below was run once on a bad input and failed as it should. The
broken copies sit in ``build/tb`` and are never committed.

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
============================================  ==============  ==========================================

Results
-------

At the RTL of commit 408a3cc every run passes in both simulators, with no
assertion failing, and the two LANES 6 cases pass in Verilator. All ten runs
together take about 2.1 s of CPU time in Verilator (config_sweep 0.53 s, the
workload 0.18 s), and the whole ``make test-bench`` about 35 s with both
builds. ``signoff run signoff/paroquet_rx.toml --only design,bench`` passes
its bench check (14 of 14 items in 15 s) and reads the figures
``bench_lanes`` 8 and ``bench_burst_cycles`` 4,561.

==========================  ===============  ==========  =========
Figure                      Core cycles      Budget      LANES
==========================  ===============  ==========  =========
``FIGURE burst_cycles``     4,561            4,784       8
``FIGURE burst_cycles``     5,671            5,978       6
==========================  ===============  ==========  =========

The bench found two faults in earlier RTL, both since fixed:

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
* LANES 2 and 4, and a burst at PASSES 6 with LLR_SCALE other than 0x40,
  for which there is no record.
* Scan shift, clock gating and the posterior array's internal schedule,
  which belong to the unit tests and to sign-off.
