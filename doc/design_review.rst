Quillback-DFE design review
===========================

The plan was reviewed before design work by engineers who had no part in it and
worked only from the requirements and the plan. A second reading of the plan
against the requirements followed. Each row gives the failing case, its
severity, the fix taken into the specification (the Quillback-DFE plan and
interface note), and the bench run or run record that covers it. Bench runs are
named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A channel that follows itself, or returns after one other burst (A, B,
       A) after an output stall, reads its context from the banks before the
       previous burst's state is written back. CIC, halfband, Farrow and NCO
       state step back 16 samples.
     - high
     - Repeat flag on the burst token keeps the live state; within a frame
       every state word is written back before the same word is read for the
       next channel.
     - ``repeat`` (one channel alone, two channels alternating, 2 us
       ``outN_ready`` stall), bit-exact against the model
   * - 2
     - Burst slot pointers kept in swapped context cannot follow six channels
       that each need a slot look-up about every 1.14 cycles.
     - high
     - Write index, write slot, read slot and full flags of every channel are
       flip-flops in ``lane_input``.
     - ``workload``: ``lane_msps`` at least 120 and ``burst_cycles`` at most 18
   * - 3
     - Timing step and carrier frequency sampled at burst start act on the
       previous burst's tail, so an Annex B channel after a DVB-C2 channel
       gains about two strobes a burst.
     - high
     - Step and frequency travel in the incoming shadow set and are taken at
       the token, in the same edge as the first sample.
     - ``alternate``, strobe counts and outputs bit-exact
   * - 4
     - A settings access while ``dsp_rst_n`` is held raises a request that no
       synchronizer acknowledges, and the bus hangs.
     - high
     - ``dsp_ready`` synchronized into ``hclk`` and cleared at once by the
       reset; ERROR while it is low; a request in flight ends with ERROR.
     - ``settings_in_reset``, ``reset_dsp``
   * - 5
     - A one-cycle ``hresetn`` leaves a stale acknowledge that completes the
       first access after the reset unserved.
     - high
     - The ``hclk`` side's acknowledge synchronizer resets to 1; no request is
       raised until it reads 0; the ``clk_dsp`` side returns to idle from any
       phase.
     - ``reset_hclk``, read-back after each reset
   * - 6
     - A 32-bit settings write rewrites the other register of its 64-bit bank
       word, and byte writes are allowed.
     - high
     - Bank bit masks follow the AHB byte lanes on settings writes.
     - ``byte_lanes``
   * - 7
     - A lock-loss flag defined on the AND of the enabled lock bits misses a
       loss while another channel is unlocked and sets when an unlocked channel
       is enabled.
     - high
     - ``STATUS`` reads a held copy of each synchronized lock bit; stepping B
       sets the flag on enable, held 1 and synchronized 0.
     - ``lock_status`` (stepping A); the stepping B bench run
   * - 8
     - An asynchronous ``dsp_rst_n`` can cut a bank write inside its hold
       window and corrupt a kept setting.
     - medium
     - Registers that drive macro inputs have no asynchronous reset; the lane's
       control takes a synchronous reset from a register after the
       synchronizer.
     - ``reset_writeback``; conformance script (no asynchronous reset on a
       macro-input driver)
   * - 9
     - Read data of a macro cannot reach a capture flop 700 um away within its
       64 fF drive limit.
     - medium
     - Capture flops are the first flops after ``DOUT``, placed within 150 um
       of the pin.
     - conformance script, run 09: farthest of 632 capture flops 32.3 um;
       largest load on any of the 768 SRAM outputs 10.9 fF at slow, against
       64 fF (``6_final`` report, run 09); ``electrical`` at sign-off still
       fails on other nets (8 outputs over 300 fF in ``func``, run 09)
   * - 10
     - The flop, cell and area estimates were low, and the die was computed
       from the core area.
     - high
     - Core sized from the first synthesis as (cells after scan replacement +
       macros) / 0.52, die = core + 12 um inset, at 4:1; ``HB_TAPS`` chosen
       from the synthesized cell count.
     - first synthesis run record; conformance script
   * - 11
     - SRAM input hold at the slow corner cannot be met by early clocking
       alone across a 3.8 mm trunk.
     - medium
     - Every SRAM is clocked about 1 ns ahead of the mean register arrival,
       through a buffer of its own fed from an early net of the tree; hold
       buffers repair the rest, and hold is judged at every corner.
     - runs 05, 07, 08 and 09: no SRAM hold miss; on run 09 an SRAM lead of
       0.64 to 1.07 ns at slow, hold buffers 1,130 after the tree, 774 at
       global route and 114 in the repair on the routed design, and sign-off
       ``slack`` meets hold at every corner in both modes (+0.036 ns worst)
   * - 12
     - A 74 um spare grid leaves points 52.5 um from a spare, and the macro
       channels need their own clusters.
     - medium
     - Grid of at most 70 um plus a row of clusters in every macro channel and
       gap.
     - spare coverage script, runs 07, 08 and 09: worst cell 41.7 um from a
       spare of each kind on the placed and on the routed design
   * - 13
     - The round-half-even increment of change (a) does not fit in half a
       period on a 3.6 ns base stage.
     - medium
     - The ``KP_T`` shift is done ahead of the error register, so the stage
       from it to the proportional register holds no logic and keeps at least
       4.5 ns of routed slack; a spare group sits beside each proportional
       register.
     - slack script, run 09: 4.89 and 4.82 ns routed, with the slow corner's
       extracted parasitics; trial stepping B not built yet
   * - 14
     - The block claimed the whole 3% IR-drop limit although the top level's
       drop adds to it.
     - medium
     - Partly taken: the block keeps the 3% limit of the requirements, and the
       grid is designed for 2% with feed points at the assumed TopMetal2
       crossings, stated in the integration notes.
     - ``ir`` at sign-off, runs 07 and 09: 0.10% at the typical corner with
       the bench workload, fed at the assumed TopMetal2 crossings, against the
       2% design target

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - With one channel alone, every burst is a repeat that keeps the live set,
       so new settings and loop corrections, which arrive only through the
       shadow, never take effect.
     - high
     - On a repeat only the state registers keep their values; settings, step
       and frequency are taken from the incoming context at every burst.
     - ``repeat`` (settings write and loop correction with one channel alone)
   * - 16
     - ``dsp_rst_n`` asserting just before an edge can leave a macro's write
       enable set while some address bits have already cleared, writing state
       data over a setting.
     - high
     - Every register whose value reaches a macro input, and the whole context
       engine, resets synchronously from a register after the synchronizer, so
       enable and address change together.
     - ``reset_writeback`` and the single-edge test-mode reset in
       ``reset_dsp``; conformance script. RTL simulation clears every source
       together, so the glitch itself cannot be shown there.
   * - 17
     - Samples of a disabled channel fill its slots and block the input queue,
       stopping every channel of the lane.
     - high
     - ``lane_input`` accepts and discards samples of disabled channels and of
       tags 6 and 7; disabling a channel empties its slots once any burst of it
       has ended.
     - ``disabled_channels``
   * - 18
     - A release synchronizer on ``hresetn`` holds the registers in reset for
       two cycles after the port rises, while the AHB master may start a
       transfer in the first cycle; the transfer is lost.
     - high
     - ``hresetn``, released synchronously by the AHB system, is the direct
       asynchronous reset of the ``hclk`` logic; recovery and removal are
       timed from the 10 ns port budget.
     - ``reset_hclk`` (access in the first cycle after release)
   * - 19
     - Round-half-even with variable shifts needs a bit select and a sticky OR
       for each shift, which the reserved 16 XOR and 16 NAND spares do not
       cover.
     - medium
     - The proportional term shifts a 14-bit error that is first scaled by
       2^10, so only shifts 11 to 14 discard nonzero bits. The patch is a
       4-way select of the round bit and of the result's low bit, a sticky OR
       of at most three bits and a 14-bit increment; the group beside each
       proportional register is sized for it.
     - trial stepping B on the routed database; slack script

Release 1.1 plan
----------------

The plan for power and area recovery in the physical design (shared tie
cells, a clock tree sized for its loads, gated branches balanced and scan
chains ordered by clock net, the outline derived again at 52%, stepping B
rebuilt on the new stepping A) was read by one reviewer against the
requirements and the released implementation.

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The outline is sized for shared ties while the floorplan database, on
       which the conformance check measures utilization, still holds one tie
       per pin: with release 1.0's 2.496e6 um2 of cells and macros on the
       smaller core the check reads about 54%, outside 52 +/- 2.
     - high
     - Ties are shared in the floorplan stage before the core is sized, so the
       sizing, the ties built and the utilization measured on
       ``2_floorplan.odb`` agree.
     - conformance check on the floorplan and placed databases (CI, ``make
       conformance``); run 17
   * - 21
     - A release whose pending list keeps a failing check of a specification
       target (utilization, spare reach on A, scan shift, front-end XOR) as a
       listed item, since the locked row ``*`` allows any item.
     - high
     - Release 1.1 needs every own check of a specification target to pass;
       only the release's own recovery targets may stay listed, after three
       attempts.
     - one clean ``make signoff`` of the release commit (run 22 did not
       finish); on run 21 every own check of a specification target passed
   * - 22
     - The twelve SRAM clock buffers tap a built tree net. On a tree of
       ``buf_4`` leaves a tap 300 um away takes the net from 51 fF to 98 fF
       and adds about 0.17 ns of slew at slow; a 1.8 mm tap costs more wire
       delay than the 0.4 ns lead window.
     - medium
     - After the hook-up every tree net over the slow-corner slew target,
       tapped nets included, gets its driver sized up; the lead at every SRAM
       clock pin is reported at slow and fast before hold repair.
     - tree stage reports ``4_cts.tree`` and ``4_cts.clock``; runs 17 and 19
   * - 23
     - Chains restitched after the tree leave the placed database, which CI
       and the placed spare check judge, with an order that is thrown away.
     - medium
     - Chains are ordered by clock net in leaf-sized clusters in the
       stitching stage before the tree.
     - CI conformance and placed spare check on the stitched database; scan
       shift on the routed netlist (run 21: 16 chains pass)
   * - 24
     - The tie target of 2,500 did not say whether the spare clusters' own
       ties (three a cluster, already at the fanout floor) count.
     - low
     - The target counts ties outside the spare clusters; spare ties are
       counted apart.
     - area breakdown (``make area-breakdown``) on the tree and final
       databases (run 21: 2,411 ties, 3,013 spare ties)

Faults after the RTL freeze
---------------------------

Three faults of the frozen RTL broke rules of the interface note in both
steppings. Each was mended at its cause (the plan, section RTL freeze) and
the design laid out again (run 23).

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - A ``CONTROL`` disable of 1 to 6 ``hclk`` cycles, or one cycle of
       ``hresetn``, while two bursts of the channel wait for output room: the
       discard ran only at a frame end, so the waiting bursts ran after the
       enable in about half of the rounds.
     - high
     - A disabled channel's partial burst and every full slot that no picked
       or running burst holds are cleared in every cycle of the disable.
     - bench run ``short_events`` (``disable_short``), both steppings
   * - 26
     - A sample of a disabled channel queued behind a blocked head when the
       channel is enabled became the first word of its next burst.
     - medium
     - A sample is kept only if its channel was enabled at the edge that took
       it and in every cycle until it leaves the queue head.
     - bench run ``short_events`` (``enable_queued``), both steppings
   * - 27
     - A ``dsp_rst_n`` pulse between two ``clk_dsp`` edges released the
       ``hclk`` ready synchronizer on the edge where the lane's sweep-done
       level fell. With 3 ns of wire on that level ``DSP_READY`` read 1 in
       the sweep, and a request dropped by the sweeping lane held every later
       settings access to that lane in wait states.
     - high
     - The synchronizer takes a ``clk_dsp`` register that the reset clears at
       once and ``srst`` holds at 0; the bridge clears its pending flag when
       the lane drops a request.
     - ``make ready-race`` (3 ns wire model) and bench run ``short_events``
       (``dsp_pulse_short``, no delay)
