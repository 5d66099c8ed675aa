Design review
=============

The plan's review worked concrete cases through it before design work
(R1 to R11). A second reading of the plan and the requirements added cases
S1 to S3, and the layout runs found F1 to F5. The table keeps each fault
that held, its fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With row weight 8, a seven-cycle depth and writes in read order, a layer's write reaches the next layer only for three shared columns, but a dual-diagonal parity part shares at least four.
     - high
     - Stored differences are addressed by column, so the write order is free. The code, the layer orders and a depth of five are chosen together so that the schedule script passes.
     - ``make schedule`` (the schedule script, with its self-test on a bad order) and the decoder unit test, which compares every layer's posteriors with the model
   * - R2
     - Giving each macro the symbols of its lanes puts 65 symbols (520 words) in one macro at six lanes.
     - high
     - Even symbols go to the western macro and odd ones to the eastern, 64 each at every LANES.
     - Elaboration assertion in ``prx_sample_store`` and ``make test-lanes6`` (a whole burst at six lanes)
   * - R3
     - Counting 1,024 beats as a burst keeps a 24-beat offset after one short burst, and a 500-beat offset after a core reset in mid-burst.
     - high
     - A burst ends at TLAST or beat 1,024, short bursts are padded and flagged, long ones are dropped to TLAST, and after a reset or a dropped run a burst starts at hop index 0.
     - Bench runs ``test=malformed``, ``test=core_reset_input`` and ``test=core_reset_output``
   * - R4
     - A write in the first fabric cycle after reset completes OKAY while the slave's flops are still in reset, so it is lost.
     - high
     - ``ahb_hreadyout`` is low from reset until the synchronized reset releases and the first status copy arrives.
     - Bench runs ``test=fabric_reset`` (write and read-back in the first and second cycles, the release moved across the fabric period) and ``test=reset_release``
   * - R5
     - Horizontal Metal5 pins over horizontal Metal1 rails never cross, so most lane rows have no supply path.
     - high
     - The lane's straps and pins are vertical Metal5 on the top's TopMetal1 pitch, joined to the rails by via stacks.
     - The lane's sign-off grid and IR checks (0.6%) and the top's grid check with the lane's abstract
   * - R6
     - At eight lanes the re-estimator and the demapper both need the posterior read port in one hop.
     - medium
     - A fixed slot table in each 32-cycle round: nine slots for the re-estimator and two for the demapper, fetched one hop ahead.
     - Assertion in ``prx_post_array`` in every bench run, and ``scripts/slot_table.py`` at LANES 2 to 8
   * - R7
     - Seven-bit magnitudes need 800 bits of check state a layer, but three macros give 768 in eight cycles.
     - medium
     - Six-bit message magnitudes, 24 bits a check.
     - Decoder unit test, which compares every check state word with the model
   * - R8
     - The free-running copy resets the counters with the fabric, lets a late write miss a burst and can mix a new PASSES with an old LLR_SCALE.
     - medium
     - CONFIG holds both fields in one word, the counters are core state, and a bound in core cycles is stated with the order free inside.
     - Bench run ``test=config_sweep`` and the counter reads after each reset
   * - R9
     - The ECO adds gate delays on the saturated sum, and a carry-save merge of the forward could remove the instance that the ECO searches for.
     - medium
     - Every saturation stays a ``prx_post_sat`` instance with a resolved sum, kept out of repair, and the patched RTL is placed as a timing probe.
     - The ECO dry runs and the ECO on the routed base, which report instances found, cells changed and the slack of both revisions (``runs/eco-01.rst``, ``runs/eco-02.rst``)
   * - R10
     - Sizing the core from flat cells while the top counts lanes by their outlines gives 66% instead of 57%.
     - medium
     - Utilization is defined flat and the script reports both figures side by side.
     - The utilization script and the floorplan check in CI on the placed top
   * - R11
     - Blockages over every channel also covered the band under the sample macros, leaving capture flops 0.8 mm from their pins.
     - medium
     - Blockages only in the gaps between macros of one row; the bands facing macro pins stay open.
     - The SRAM capture report at each placement (distance from each output pin to its register, and the read-path slack)
   * - S1
     - A check sends -4 to a bit whose channel LLR stays +10. With the a-priori added back and the check state cleared, pass 3 ends at -2, a wrong bit.
     - high
     - The channel LLR of a bit excludes its own a-priori, and the initial posterior equals it, so each message is counted once a pass.
     - The demapper unit test's multi-pass case and the model's pass-over-pass test
   * - S2
     - A fabric reset falls while the core captures the holding register, so the core can capture 0000, 1110 or a metastable PASSES and never end its passes.
     - high
     - The holding registers have no reset, and a source reloads its holding register only once its request is acknowledged. Each reset also reaches the other domain through a reset synchronizer and a two-flop synchronizer, and a destination copies only while it sees the source out of reset. The request passes three flops, one more than that path, so a reset that leaves the holding register half reloaded, and forces a toggle, has closed the capture before the toggle arrives. The destination re-arms without copying once the source is out of reset.
     - The register unit test, which gives each holding register a mixed word at the other side's reset and requires the destination to keep a word that was written, and the crossing check in sign-off
   * - S3
     - With only an upper bound on insertion delay, a 1.8 ns tree beside a 3.0 ns neighbour fails hold on the chip after a clean block sign-off.
     - medium
     - The arrival at the port registers is a target agreed with the neighbours: 2.7 ns with 0.3 ns tolerance at the slow corner, 1.25 ns with 0.15 ns at the fast corner.
     - The clock check script (``make top-clock-check``), which holds both bounds at both corners and fails outside the band; on sign-off's parasitics of the signed-off top, means of 2.696 and 2.559 ns slow, 1.252 and 1.215 ns fast (release run 02, ``runs/release-02.rst``)
   * - F1
     - The decoder's registers were fenced into the band alone. A placement fence holds only its own group, so after global placement the band held 6,258 registers and 227 other cells, the decoder's logic stood north of the posterior row and in the west strip, and 14,946 nets had to cross the row's line over 4,874 tracks (428,001 gcell edges over capacity).
     - high
     - The decoder, the posterior array and the output unit are fenced with every cell whose fan-out reaches only their registers and macros, over the band and the area east of the northern row. Check-state macro 0 moves from the northern row to the east edge, level with the lane row, so that area is open from the southern row to the north edge.
     - Run top-07 (global route without overflow)
   * - F2
     - With all lane pins on the north edge, the capture band over the lanes carries the sample buses, the phases and the bins, and at 60 um and at 80 um its horizontal tracks ran out.
     - high
     - The lane is eighteen strap pitches wide (287 um high), and the capture band is 118.12 um: two rows of the channel under the lanes, which keeps 21.8 um, and since run top-13 two rows of the decoder band (``runs/grt-02.rst``). The gaps within each pair of sample macros are 100 um, so that routes reach Metal5 over the macros.
     - Runs top-07 and top-10 and the lane's sign-off at eighteen pitches; the global router's overflow there is still open (``runs/top-10.rst``)
   * - F3
     - A capture fence spans the whole SRAM, so capture registers stood up to 695 um from their pins, 12 of 15 macros broke the 100 um rule and sample macro 0 missed its read by 0.23 ns.
     - medium
     - After global placement each capture register is placed over the read data pin that it captures.
     - ``make top-sram-capture`` in run top-07
   * - F4
     - The placed top missed the period by 5.72 ns before the tree: the scan enable and reset trees were buffered as chains, the reset bypass stood 2 mm from its synchronizer, and long wires hung behind weak gates. Placement was not held to its 5% limit, so only the repair after the tree closed these.
     - medium
     - Setup repair on the placement in two passes, the reset bypass fenced with its synchronizer, and CI fails a level whose placed setup is below -0.385 ns.
     - Run top-09 and ``make flow-result-top`` with its self-test
   * - F5
     - Sample port registers and their input buffers placed up to 1.8 mm from their pins spread the port branch of the tree, and sign-off's port skew reached 0.559 ns against 0.5.
     - medium
     - After global placement the registers on the s_axis ports and the cells between them and their pins, searched eight cells deep past the ports' input buffers, stand under the pins.
     - Runs top-09 to top-11, the sign-off ``clocks`` item (port skew 0.320 ns in release run 02, 0.211 ns in run top-12) and ``make top-clock-check``
   * - F6
     - The demapper's 126 inner clock gates stood behind its own gate, so 230 registers passed two gates and two trees and arrived up to 3.074 ns on sign-off's parasitics, over the 3.0 ns insertion limit.
     - high
     - Each inner gate takes the free clock with the demapper's enable in its own. Gate copies take their clock three levels above the trunk's leaves, and the small gates of a crowded node share a buffer of their own.
     - ``make top-clock-check`` on sign-off's parasitics: latest pin 2.841 ns (release run 02, ``runs/release-02.rst``), 2.952 ns on run top-12 (``runs/top-12.rst``)
   * - F7
     - The flow read every cut at 2 ohm and extracted at nominal, where sign-off reads 20 ohm and scales capacitance by 1.12 at the slow corner, so the flow read setup up to 1.1 ns better than sign-off and the routed top needed three repair rounds on sign-off's parasitics.
     - medium
     - The flow takes the technology LEF's cut resistance, layer values measured against sign-off and the kit's rules scaled to the slow corner, and repairs once on sign-off's parasitics.
     - Run rc-01 (``make rc-compare`` with its self-test) and run top-10: the flow's routed setup and hold within 0.05 ns of sign-off's
   * - F8
     - The kit's antenna deck counts a lane's output driver even where only a higher metal joins it, so a top wire across a lane's edge could break the rule in the GDS while the flow's check passed.
     - medium
     - A diode stands beside each lane input pin and each gate that a lane output drives, and a strict copy of the deck runs on both revisions' GDS.
     - ``make antenna-strict`` (``runs/antenna-01.rst``)
   * - F9
     - The global router overflows the capture band before detailed routing, since the band is the only horizontal route north of the lanes and the sample read buses of macros 2 and 3 meet at the gap between them.
     - medium
     - The capture band and the sample macro gaps were widened, and since run top-12 each lane's staging and phase registers are fenced over the lane; detailed routing ends with no violation. The overflow is not closed and is listed.
     - Runs top-10 to top-12 and trials 13a to 16i (``runs/grt-01.rst``; open)
