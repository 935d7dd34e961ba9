Ninebark-GLM design review
==========================

The plan went through two reviews against the requirements. Each row gives the failing
case that was shown, its severity, the change made to the plan or the reason for none, and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``). Assertions named here are in the RTL and
fire in every run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Centre line 2 is labelled during line 3, but its test bytes sit in a single-port memory that is being written
       with line 3 in every cycle, so the moment unit cannot read them.
     - serious
     - Strip-buffer word (line n, pair j) goes to memory (n + j + r) mod 4, so the write and the moment read use
       neighbouring memories. The corrector's read is prefetched into the free memories (see R2-1).
     - ``random`` with gaps between frames and 8-line frames, and the strip-buffer conflict assertions: pass
   * - DR-2
     - A threshold write at the start of frame F+1 changes about 12,000 of frame F's pixels, and the chains switch at
       different times.
     - serious
     - Shadow and active sets. The active set is loaded at ``tuser`` (with commit, R2-6) and travels with the frame
       start marker. Each lane unit switches when it reaches the new frame.
     - ``commit``: pass
   * - DR-3
     - A BIST start from the TAP in mid-frame raises ``A_BIST_EN`` for about 5,120 cycles while results stay valid.
     - serious
     - Starts are refused unless the unit is idle and drained, beats are discarded during the test, ``A_BIST_EN``
       changes with the SRAM clocks gated off, and strip state is cleared at the end.
     - ``bist``: pass. BIST passes every SRAM in gate simulation of the routed lane and the routed top, 16 of 16
       runs at each level in the fourth sign-off runs ``glm_lane_signoff`` and ``ninebark_glm_signoff``, and in
       simulation of the routed top with the routed lane in every instance (run ``ninebark_glm_bist``)
   * - DR-4
     - A two-stage reset synchronizer drops an AHB transfer or a frame start in the first cycle after a reset.
     - serious
     - Resets are released by the chip in step with their clocks and drive the flops directly. The pixel reset
       release reaches each lane ahead of the data.
     - ``reset``: pass
   * - DR-5
     - After ``rst_pix_n`` alone the pixel copy of ``HEIGHT`` clears while the bus side still reads the old value.
     - serious
     - The configuration lives only in the pixel domain and is read back through the handshake. A sticky
       ``STATUS.PIX_RESET`` and the interrupt ask software to program again.
     - ``reset``: pass
   * - DR-6
     - A frame cut after line 13 followed by a new frame mixes the two frames and loses the next.
     - serious
     - The strip in progress is aborted at once and never output. A ``tuser`` that caused the error starts the next
       frame.
     - ``stream``: pass
   * - DR-7
     - The seven SRAMs are 3,562 um wide in all against 2,600 um of north and south edge.
     - serious
     - The two-port memory alone on the north edge, both banks on the south edge, the four strip buffers as a 2 by 2
       block in the middle.
     - run ``glm_lane_place`` and its picture, and the floorplan check
   * - DR-8
     - With SRAMs in the lane's north corners, about 160 boundary pins have only 9 to 81 um of logic edge.
     - serious
     - Both north corners are free of SRAM by the arrangement of DR-7.
     - run ``glm_lane_place``: corners of 299 and 298 um, 239 link pins on the north 207 um of each side
   * - DR-9
     - Seven intensity thresholds and a gradient test give sixteen regions against eight tables.
     - minor
     - Three intensity thresholds and one gradient threshold, label {edge, bin}.
     - ``edges``, thresholds at their boundary values: pass
   * - DR-10
     - At four fit reads per window the last entry is read at about 1,426, too late for the corrector at 1,504.
     - minor
     - Fit reads take every bank slot that flushes and labels leave free (at least eight a window), regions are
       fitted in order from partial pools, and the solver takes one fit every four cycles. The last fit is written
       by cycle 1,409 in the four-lane test plans.
     - the fit-before-use assertion in every run, and ``workload``: pass
   * - DR-11
     - The east swath-edge lane waits for a guard that is its own column 255, which arrives at beat 127.
     - minor
     - ``edge_west`` and ``edge_east`` ties from ``LANES``, and the lane replicates its own edge column.
     - ``edges``: pass
   * - DR-12
     - The lane array runs past the notch's west edge.
     - minor
     - A die of about 4.6 mm with at least 50 um between the lane array and the notch.
     - run ``ninebark_glm_place``, 52 um from the array to the notch, and the floorplan check
   * - DR-13
     - SRAM inputs need 0.8 to 1.1 ns of hold at the slow corner, about one delay cell per driven pin.
     - minor
     - Hold buffers added to the lane estimate and area.
     - sign-off run ``glm_lane_signoff``, fourth: hold +0.078 ns at the fast corner
   * - DR-14
     - The 512x32's read margin is 0.76 ns with the 5% derate, not 1 ns.
     - minor
     - The capture flop sits beside the pins on the SRAM's own gated clock branch.
     - sign-off run ``glm_lane_signoff``, fourth, with its slow-corner parasitics: each 512x32 read meets setup
       with at least +0.73 ns, and +0.55 ns on the tree of run ``glm_lane_clock``
   * - DR-15
     - The link from stripe 1 to stripe 2 is about 3.8 mm.
     - minor
     - Pipeline flops in the east arm and the west strip. The link now runs in a corridor along the north edge,
       about 5 mm, because the horizontal channel lacked the tracks.
     - sign-off run ``ninebark_glm_signoff``, fourth, with its slow-corner parasitics: the corridor's link
       stages meet setup with at least 4.15 ns to spare on a scan input and 5.1 ns on data

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - 8-line frames start at 0, 1,074 and 2,148. The third frame's writes overlap the corrector of the first and of
       the second, whose memory phases differ, and every rotation collides with one of them.
     - serious
     - The corrector no longer reads at a fixed phase. Its words are prefetched from the two memories that the write
       and the moment read leave free in each cycle, through a reorder buffer, at a fixed latency.
     - ``random`` with this frame sequence, and the strip-buffer conflict and prefetch assertions: pass
   * - R2-2
     - A flatness test on N² times the variance treats a 16-pixel region of real contrast as flatter than a
       1,536-pixel region with one count of noise.
     - serious
     - The flatness threshold is a variance: 16 D < N² FLAT_TH, and a zero denominator is always flat.
     - ``edges`` with flat and gained regions side by side and a one-pixel region: pass
   * - R2-3
     - ``hresetn`` during a crossing write clears the held data just before the pixel side captures it.
     - serious
     - The held address and data flops have no reset. After ``hresetn`` no new request starts until the old
       acknowledge has fallen. A cut write lands whole or not at all.
     - ``reset``, a write cut at several points: pass
   * - R2-4
     - Three 8-line frames back to back need three live configuration sets, and the plan keeps two.
     - serious
     - Each lane queues the sets of its live frames and each unit takes its set when it processes its own part of
       the frame. The corrector keeps its own copy for the strip in progress, so two queue entries cover three live
       frames.
     - ``commit`` with three short frames of different thresholds: pass
   * - R2-5
     - A stream error in the first line of a strip leaves the labels of the strip above undefined for the columns
       whose line below did not arrive.
     - serious
     - The lane finishes the line with internally timed beats, keeps the pixels that arrived and replaces the rest
       (and the west guard) by the line above.
     - ``stream``: pass
   * - R2-6
     - Software updates three thresholds with three writes and a frame starts after the first, so it runs with a
       mixture of the old and new sets.
     - serious
     - A commit bit: a ``tuser`` copies the shadow set only when ``CTRL.COMMIT`` is set, and clears it.
     - ``commit``: pass

Mutant survivors
----------------

These rows come from the lane's mutant runs rather than from a review of the plan. Each is a change of the RTL that
no port sequence brings to an output, so it survives every test of the bench. None needs a fix, and the RTL stays
as frozen. The run record ``glm_lane_mutants`` gives the reasoning and the tests that were tried. The lane's own
bench later caught MS-6 and the collar's address half of MS-2, as the run record ``glm_lane_bench`` shows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MS-1
     - A moment bank's clock-gate enable held high gives the bank every clock edge, which changes no output because
       the bank's select still follows the request.
     - none
     - None. The gate only saves power.
     - run ``glm_lane_mutants``, survivor 18
   * - MS-2
     - The line buffer's port B reading on BIST write cycles leaves every BIST compare as it was.
     - none
     - None. The extra reads land after the compare has taken the read before them.
     - run ``glm_lane_mutants``, survivor 17. The collar's other address half (106) delays the first failing
       read, which the fail-bit timing of run ``glm_lane_bench`` catches.
   * - MS-3
     - The fit solver's stage 4 keeps its valid bit through the lane clear, which stage 5 masks, and the clear
       outlasts it.
     - none
     - None. The term only makes the stage clean one cycle earlier. Only a clear of one cycle would show it, and
       the lane's ports exclude that, since the unchanged solver then keeps its sampled fit too (LB-3).
     - run ``glm_lane_mutants``, survivor 10; run ``glm_lane_bench``, clears of 5 to 1,000 cycles
   * - MS-4
     - The strip's flatness threshold taken at the late pixel of line 6 instead of line 7 is the same value, since
       both read the same frame's set.
     - none
     - None.
     - run ``glm_lane_mutants``, survivor 22
   * - MS-5
     - The corrector's held frame-start bit flipping in every cycle reads back unchanged at the strip's first beat,
       which always comes 32 cycles after it is loaded.
     - none
     - None.
     - run ``glm_lane_mutants``, survivor 91
   * - MS-6
     - The lane's input valid held high changes no decision, because the input stage never marks a beat without
       valid and every empty cycle inside a frame carries the abort.
     - none
     - None. The held valid still reaches ``dist_out_valid``.
     - caught in run ``glm_lane_bench``, whose bench checks ``dist_out`` in each cycle (survivor 93 of
       ``glm_lane_mutants``)
   * - MS-7
     - The fit table's entry for group 0, region 0 also loading outside write cycles whenever the result tag is 0
       ends every strip's fits with the correct gain.
     - none
     - None.
     - run ``glm_lane_mutants``, survivor 95
   * - MS-8
     - The strip buffer's three-deep read route without a reset is emptied by the three or more clock edges that
       the lane always spends in reset.
     - none
     - None.
     - run ``glm_lane_mutants``, survivor 97
   * - MS-9
     - A different prefetch order in the corrector's first window fill, or a first-line flush write that waits for
       any read-modify-write in flight, changes only the order of memory accesses, inside windows with slack.
     - none
     - None.
     - run ``glm_lane_mutants``, survivors 0 and 98

Later changes
-------------

Changes made after the plan was fixed are listed here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-1
     - The lane's tree has 4,066 buffers for 9,310 registers, where leaves of 8 need about 1,300, and 0.42 ns of
       skew against the plan's 0.3 ns. Its leaves span at most 60 um, so a gate of five registers over 82 um gets
       a root and two leaves, and the fit table's gates, whose registers spread over 500 um, get a leaf for every
       one or two registers.
     - minor
     - Leaves span up to 250 um, each gate's first buffer is sized to its load, and the builder aims at 0.2 ns
       of skew to leave room for routing. The SRAM clocks get no advance of their own, which the read paths do not
       need, and a later SRAM clock would only add hold buffers.
     - run ``glm_lane_clock``: 2,160 buffers, skew 0.293 ns slow and 0.158 ns fast by the clock tree check,
       0.292 ns in sign-off's clocks check, setup +0.471 ns and hold +0.079 ns
   * - G-1
     - The top's worst VSS drop is 1.09% against its share of 1.0%, while VDD reads 0.70% with the same taps and
       load. The wide TopMetal1 pair of the west strip has only its VDD half, because the VSS half overlapped a
       VDD strap of the core grid and was never placed. The two west VSS taps, which carry two thirds of the
       current, reach the lanes through 4 um straps.
     - serious
     - Both halves are placed one net at a time between the core grid's straps, 18 um each, VSS on the side of
       its taps. VDD rises to 0.90% because its taps now stand 20 um from its half.
     - ``ninebark_glm_ir``, west-strip pair: VSS 0.83%, VDD 0.90%, and 0.95% from tap to lane cell. The
       current-density check then failed beside the third north VDD tap, see G-2.
   * - G-2
     - The outermost VDD strap is cut for the third north VSS bridge, and the third VDD tap feeds both sides of
       the cut. The current that crosses it runs on the Metal1 rails of the corridor rows under the gap, at up to
       119% of their allowed current density.
     - serious
     - The bridge stands between two pairs of the core's TopMetal1 straps, and a TopMetal1 VDD plate as tall as
       the strap carries the current across the gap. The third north taps move 20 um east.
     - ``ninebark_glm_ir``, current density: worst 46.8% of the kit's limit, against 70%; VDD 0.756%, VSS 0.705%
   * - RT-1
     - The pixel reset drives the asynchronous reset of 1,695 top registers over the whole die. Setup repair
       at placement strings its buffers into chains up to 38 deep, and recovery from ``rst_pix_n`` into the
       west-strip link registers missed by 0.49 ns.
     - serious
     - The route stage takes the tree's 426 repair buffers out and builds it again with the long-net repair
       at the 0.8 ns transition target, before setup repair.
     - ``ninebark_glm_route``, pixel reset tree: setup +1.244 ns and hold +0.110 ns in sign-off
   * - CT-2
     - The top's pixel clock spreads over 0.319 ns at the slow corner, with each lane counted at its view's
       longest insertion. The input stage and the pipes come 0.2 ns ahead of lanes 0 to 2, whose branch has one
       level more than lane 3's, since the tree was balanced on a placement estimate that prices the registers'
       branches higher than the extraction does.
     - minor
     - The ECO stage evens out the routed tree on the extracted wires. It changes only drive strengths, which
       delays the early branches.
     - run ``ninebark_glm_clock``: 0.233 ns slow and 0.269 ns fast by the clock tree check, setup +1.302 ns and
       hold +0.110 ns by sign-off's slack item
   * - FM-1
     - No bench shows that memory BIST reports a faulty memory. Every SRAM model in the benches is fault-free, and a
       bench may not reach inside the design to plant a fault, so the compare of strip-buffer memory 2 held at pass
       survived every run (mutants 2 and 26).
     - serious
     - The project's own models of the three SRAM macros stand as the macros' models in both levels' sign-off
       configurations. A plusarg selects faults by instance: a read bit stuck at 0 or 1 and a word whose writes
       are lost, each for the whole run or a window of it. With no fault selected they behave as the kit's
       models.
     - ``make -f checks.mk sram-models`` (every run of both benches with identical output and SRAM pin digests
       on the kit's models and on the project's) and ``sram-fault``, record ``sram_models``; the top's run
       ``faults`` and the lane bench's runs ``bist`` and ``bitwalk``, which catch mutants 2 and 26
   * - FM-2
     - The reference model kept the BIST DONE change of a test that ``rst_pix_n`` ended, so no test could cut a
       BIST run by the pixel reset and then read the status.
     - minor
     - A pixel reset drops the BUSY, DONE and BIST_FAIL changes that the cut test would still have made.
     - the top's run ``faults``: two tests cut in the first and the fourth March element, then whole tests from
       the bus and the TAP; without the fix it fails with 1,077 errors
   * - LB-1
     - The lane is hardened with its own views, but its ports were not specified and it had no bench of its own.
       Its sign-off ran the top's bench with mutants in ``u_lane0`` only, so the east edge, the pass-through
       outputs and every port sequence that the top never presents went untested.
     - serious
     - The interface document's section "Lane ports" specifies every port group and the outcome of requests that
       meet. The lane bench ``glm_lane_tb`` is written from it and the reference model and stands in the lane's
       design description in place of the top's bench.
     - run ``glm_lane_bench``: 12 runs, 99.9% of lines and 99.4% of branches, 25 of 30 mutants, gate simulation
       of the lane's netlists 24 of 24
   * - LB-2
     - Read port by port against the RTL, the section said that the reset clears every register (the strip
       buffer's fetch buffer has none), and listed configuration words outside a frame start and a beat without
       ``sof`` outside a frame as ignored, while RTL checks report both. The integration notes said that
       ``test_mode`` opens the clock gates, where ``scan_en`` alone does.
     - minor
     - The section and the notes now say what the RTL does. The 1,051 clock gates of the lane's final netlist
       and the 72 of the top's were traced to ``scan_en``.
     - the lane bench sends neither sequence; its runs pass on the RTL and on both netlists
   * - LB-3
     - A reset of fewer than five edges during a correction fired the lane's check that every corrector beat
       gives a result, whose history reached back across the reset, though the results were right. A clear of
       one cycle left a sampled fit in the solver, which wrote a wrong fit into the next frame's first strip.
     - minor
     - The check looks back only over edges after the last reset or clear (synthesis reads no assertion, so the
       netlists do not change). The section asks that ``bist_mode`` stay high for at least five cycles, as the
       top's tests do.
     - lane bench run ``test=reset,stripe=0,seed=2`` (resets of one to eight edges), which fails on the former
       check; runs ``test=clear`` with clears of 5 to 1,000 cycles
   * - SU-1
     - The two-port SRAM model gave the old word to a read of a word that the other port wrote at the same edge,
       where the datasheet has no conflict handling and silicon returns undefined data, so no run could see such
       an access. Mutant 17 (``~bist_write`` held at 1 in the line buffer's wrapper) reads on port B every word
       that port A writes during a BIST test.
     - serious
     - The model reports an edge of both ports at one simulation time on one word, with either writing, as an
       error, in either order of the two clocks' events, and the read gives X (the inverted old word in two
       states). No run of the unchanged design makes such an access.
     - ``make -f checks.mk sram-usage``: cases ``a_write_b_read``, ``b_write_a_read`` and ``both_write`` fail in
       both orders; ``sram-models`` at both levels, every run with identical pin digests on the kit's models.
       The lane bench's ``test=bist,stripe=1,seed=1`` fails on mutant 17 applied by hand (record
       ``glm_lane_mutants``, fifth attempt)
   * - SU-2
     - No SRAM model checked the ``*_DLY`` pins, which every datasheet asks to be tied to 1.
     - minor
     - Every model reports an access with its port's ``*_DLY`` not at 1. The wrappers tie both pins to 1.
     - ``sram-usage`` cases ``delay_a`` (both macros) and ``delay_b`` fail; no bench run reports one
   * - SU-3
     - With the usage checks, the datasheets' rule of no access one cycle before or after a change of
       ``*_BIST_EN`` failed five runs on the released RTL: a clear during traffic raised ``A_BIST_EN`` at the edge
       of a functional access (lane bench ``clear``, both runs), and a reset in mid-test dropped it 1.37 ns after
       a BIST access (lane bench ``bist``, both runs, and the top's ``faults``). Scan shift moved it beside
       random accesses in the four-state shift check.
     - serious
     - Each SRAM wrapper keeps the rule itself. ``A_BIST_EN`` follows ``bist_mode`` one edge later from a register
       without reset, functional accesses are held off while either is high and for one edge after, BIST
       accesses until the enable has been high for a whole cycle, and every access while ``scan_en`` is high.
     - ``sram-usage`` cases ``bist_before`` and ``bist_after`` fail, and ``gated`` passes on a clock that stays
       low after its first edge; the five runs pass on the fixed RTL and fail on the former one (run record
       ``sram_models``, usage in the design); ``scan-shift`` on the project's models
   * - PN-1
     - The requirements put the pixel stream on the edge above the notch, facing the receiver, which sits in the
       notch. The pins stood on the die's east edge at y = 2,499 to 2,610 um, about 1,040 um above the notch and
       facing away from it, while the specification and the integration notes described the notch edge.
     - serious
     - The 133 pins, with ``clk_pix`` and ``rst_pix_n``, stand on the notch's north edge on Metal2, placed from
       the outline, and the input stage is held in a region above them. The floorplan check requires them there.
       The pixel reset now crosses the die from the notch's inside corner, so the top's repairs may spend more
       area for period and aim further beyond zero.
     - the floorplan check fails on the east-edge placement and passes on the new one; run
       ``ninebark_glm_signoff``, release 1.3: pixel inputs +3.384 ns setup and +0.179 ns hold, the top's
       abstract with the pins on the L's inner edge
   * - CT-3
     - Release 1.2 laid both levels out again with the same clock settings and missed the 0.3 ns skew bound:
       lane 0.514 ns slow and 0.322 ns fast, the top's pixel clock 0.314 and 0.367 ns. In the lane a clock trunk
       ran round the 512x32 block at twice its estimated length and clocked the south half 0.25 ns late. At the
       top the lanes came later with the lane's larger insertion, and ``u_lane3`` two levels ahead of the others.
     - serious
     - Clock trunks are held near their estimated length at both levels. The top's clock stage puts buffers
       ahead of a lane clock pin that sees the clock more than 0.08 ns before the latest lane pin.
     - records ``glm_lane_clock`` and ``ninebark_glm_clock``, release 1.3; clock tree check on the release's
       sign-off extraction: lane 0.204 and 0.118 ns, top 0.222 and 0.169 ns
   * - LR-1
     - A strip that completed normally is output with wrong residuals and flags around column 0 of one lane when
       two frames start during the internal line that labels its last line. Every start took the next of the
       classifier's four line records, so the second took the record of the internal line's top line, and its
       column-0 write overwrote the guard and column-0 bytes that the late column-0 pixel still read.
     - serious
     - A frame that starts while the internal line runs, or in the cycle after it, takes the record after the
       internal line's bottom record. A frame cut there needs no record afterwards.
     - ``cuts`` (16-line frames cut on line 8 after 0 to 127 beats and 8-line frames, each followed by one to
       three cut frames) and the lane bench's ``random`` runs: fail before the fix, pass after
   * - XC-1
     - Two STATUS events within one ``hclk`` sample, or one in the first four ``hclk`` cycles after ``hresetn``, set
       no sticky bit and no ``irq``. Each event was a toggle, so two flips cancelled, and the bus side masked every
       toggle after ``hresetn`` until its synchronizers held real samples.
     - serious
     - Each event is a request level that the bus side acknowledges, with a pending bit for events that come
       while a request or its acknowledge is up. The bus side takes every request from the release on.
     - ``crossings`` (stream errors one or two cycles apart, errors 8 to 30 ns after ``hresetn``, a bus and a TAP
       start of memory BIST refused a few cycles apart): fails before the fix, passes after
   * - XC-2
     - A pixel-register write that meets a short ``rst_pix_n`` pulse ends with ERROR, yet takes effect after the
       release. The pixel side re-armed once it had seen the request low, before the bus side had seen it not
       ready, and executed a request raised on the ready level from before the reset.
     - serious
     - After a reset the pixel side becomes ready only once the bus side has acknowledged its arm request, which
       it does with no request up and after a not-ready sample taken after the arm request rose.
     - ``crossings``, writes of six registers with pulses from 56 ns before to 3 ns after their address phase:
       fails before the fix, passes after
   * - XC-3
     - A pixel-register read that ``rst_pix_n`` overtakes in its last ``hclk`` cycles ends OKAY with 0x0000_0000,
       because the reset cleared the read data that the bus side was about to take.
     - serious
     - The read data register has no reset, so it holds the value read until the next request.
     - ``crossings``, reads of two registers with pulses of 1 to 12 cycles 56 to 110 ns after their address phase:
       fails before the fix, passes after
