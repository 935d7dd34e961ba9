Lane mutants against tests through the ports
============================================

The lane's sign-off was open on its mutant score alone until release 1.2, whose check passes with 27 of 30 (last
section). At first 23 of the 30 mutants of the main draw were caught, against the 26 that sign-off asks for, while
the control draw passed with 14 of 20. The lane is tested only through the
top's ports, so we took each of the 13 survivors back to the RTL, looked for a port sequence that brings its change
to an output, and tried three groups of tests built for them.

How the attempts were run
-------------------------

We built the bench against the mutated lane of the sign-off run (its mutants folder, where a plusarg switches one
mutant on) and ran each attempt with no mutant switched on and then with each survivor. The first two attempts ran
together as one bench run of 293 us.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Attempt
     - Stimulus
     - No mutant
     - Survivors caught
   * - 1
     - A frame, then a BIST run cut by ``rst_pix_n`` 300 cycles in (element 0), a frame, a run cut 2,900 cycles in
       (element 3), a frame, and a whole run, with ``BIST_FAIL``, ``BIST_CTRL``, ``STATUS`` and the TAP's BIST
       register read after each
     - pass
     - none of 13
   * - 2
     - Six one-strip frames back to back on the flatness panels, each committed with a new ``FLAT_TH``, then
       two-strip frames cut at beats 0 to 2 of line 8 and frames cut within their first eight beats, each followed
       at once by the next frame
     - pass
     - none of 13
   * - 3
     - Twelve one-strip frames with gaps of 0 to 3, 120 to 129 and 460 to 510 cycles, which move the next strip's
       arrival across the corrector's prefetch window, then two-strip frames cut at every 17th beat of line 8
     - pass
     - none of 0, 10, 22, 91, 93, 95, 98

Since no attempt caught a mutant, none of them was added to the bench. The first two would have added about
4 seconds to a bench whose runs already take 30.3 of their 40 seconds. The first attempt also showed that
the reference model kept the DONE change of a test that a pixel reset had ended. That fix was left out with the
test that needed it.

Sign-off run ``signoff run signoff/glm_lane.toml --only bench,coverage,mutants -j 4 --out
build/signoff/mutants_1`` on the unchanged bench repeats the sign-off run's draw and verdicts:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 851 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  bench        11 of 11 items passed, 269 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (lane sign-off, fifth run)
     - After (``mutants_1``)
     - Bar
   * - all
     - 23 of 30 (76.7%)
     - 23 of 30 (76.7%)
     - 26 of 30
   * - control
     - 14 of 20 (70%)
     - 14 of 20 (70%)
     - 14 of 20

Survivors
---------

Two survivors change an output only with a faulty SRAM. The other eleven change nothing that reaches an output
under any port sequence that we could find, because the change is masked by a fixed schedule, by a signal that is
never seen alone, or by logic that only saves power. Those eleven stand as findings in the design review's table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Mutant
     - Where its change goes, and why no port sequence shows it
   * - 2, 26
     - BIST compare of strip-buffer memory 2 stuck at pass
     - The change reaches the memory's bit of ``BIST_FAIL`` only when a BIST read returns data that
       differs from the March pattern. Every path by which the two could part was checked. Each test starts with
       w0 on every address. The functional ports are muxed away while ``A_BIST_EN`` is high, and beats are
       discarded for the whole test. A second start while busy is refused. ``rst_pix_n`` ends a test and clears the
       fail bits, and the next test writes every word again before it reads. Data left by functional traffic is
       overwritten by that first element. With fault-free memory models every read therefore matches. A bench that
       plants a stuck cell must reach inside the SRAM model, which the sign-off's design check refuses.
   * - 0
     - strip buffer, ``candidate_older[2]`` stuck at 0
     - The change reaches only the order in which the corrector prefetch fetches the words of its 16-word window,
       and only while word 2 is still unfetched in the window's first three positions. That happens only in the
       first fill after a strip becomes due, which starts 477 cycles before its first word is delivered, so the
       word lands long before it is used. The corrector data are the same.
   * - 10
     - fit solver, ``clear`` stuck at 0 in stage 4's valid
     - Stage 4 may keep a valid bit while the lane is cleared for a BIST run, but stage 5 takes it only with
       ``!clear``, and the clear lasts about 5,200 cycles, long enough for stage 4 to take a zero again. A test
       cannot start while fits are in flight anyway, since it waits for 2,048 quiet cycles.
   * - 17
     - line buffer, ``~bist_write`` stuck at 1
     - Port B also reads on every BIST write cycle. In the read and write pairs of the March it reads the word that
       the read before it just returned, and in the first element no compare is made. The last element reads every
       word, so the read register ends a test as it would have. The classifier reads the port afresh before it uses
       it.
   * - 18
     - moment bank 1, clock-gate enable stuck at 1
     - The bank gets every clock edge, but its ``A_MEN`` still follows the request, so the extra edges neither read
       nor write. Only power changes.
   * - 22
     - classifier, ``late_line == 3'd7`` inverted for ``strip_flat_th``
     - The flatness threshold is taken at the late pixel of line 6 instead of line 7. Both read the same entry of the
       same frame, and a frame start writes its set only into an entry that no frame with a completed strip holds,
       so the value is the same. The fit engine takes it in the cycle that ``strip_labelled`` rises.
   * - 91
     - corrector, ``next_sof`` inverted
     - The held bit flips in every cycle after ``corr_start`` loads it. The strip's first beat comes a fixed 32
       cycles later, after 31 flips, and so reads the loaded value. Output ``tuser`` is unchanged.
   * - 93
     - lane input register, ``in_valid`` stuck at 1
     - The input stage sends a frame start, line end and frame end only with a valid beat, and inside a frame every
       cycle without a beat carries the abort. The sequencer ignores valid outside a frame, so its decisions do not
       change.
   * - 95
     - fit table, ``gain_write`` inverted for group 0, region 0
     - The gain of group 0, region 0 is also loaded whenever the solver's result tag is 0 outside a write cycle.
       Tag 0 stands only during that entry's own fit, whose last load is its correct gain, and after a reset,
       before the next strip's fits write it.
   * - 97
     - strip buffer, ``route`` never reset
     - The pixel reset is released to the lane through two or three pipeline stages and then the lane's own release
       register, so the lane's logic sees at least three clock edges in reset. The route pipeline is three deep and
       its inputs are held at zero in reset, so it is empty at release.
   * - 98
     - moment unit, ``tag_addr == addr`` stuck at 1 in the first-line flush write
     - A first-line flush write waits while any read-modify-write is in flight, not only one to its own entry. The
       write is delayed by a few cycles inside a group window that has slack, so every entry gets the same
       sum and the fits do not change.
   * - 106
     - line buffer BIST collar, ``in_range`` inverted
     - The collar runs the March on controller addresses 256 to 511, which map onto the same 256 words in the same
       order. The test is still complete, and its result and length are unchanged.

What remains open
-----------------

The score stays at 23 of 30 after three attempts, under the bar of 26. No port sequence can lift it with
fault-free SRAM models, because the eleven survivors above change no output and the two BIST compare mutants need
a memory fault. The ``glm_lane:mutants`` row of ``signoff/pending`` keeps the figure and points here. We did not
check the survivors with a formal proof, so the equivalence of 0, 91, 97 and 98 rests on the fixed schedules and
reset lengths given above. The top's mutants were not run again, because the bench did not change.

Fourth attempt: the lane's own bench and SRAM faults
----------------------------------------------------

The first three attempts drove the lane through the top's ports. The fourth changes how the lane is verified: the
lane has a bench of its own at its ports (record ``glm_lane_bench``), written from the interface document's
section "Lane ports", and the SRAM macros are simulated by the project's models, which take faults by plusarg
(record ``sram_models``). No RTL, seed or draw changed for a mutant. The one RTL change of this attempt is the
lane's corrector-schedule check, an assertion that synthesis does not read, fixed because it fired on a short
reset. The draw is the same 30 and 20 mutants. Verdicts are from the lane's whole sign-off run on commit
``df26473`` (``build/signoff/glm_lane/mutants/mutants.csv``).

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - No.
     - Verdict
     - Run, or the sequences tried and why they cannot show it
   * - 2, 26
     - caught
     - ``test=bitwalk``: a stuck-at-one read bit walked over every bit of every SRAM. The mutants drop the
       compare of single bits of strip-buffer memory 2, so only a fault on one of those bits shows them.
   * - 93
     - caught
     - ``test=workload``: the held valid reaches ``dist_out_valid``, which the lane bench checks in every cycle.
   * - 106
     - caught
     - ``test=bist,stripe=1,seed=1``: the collar tests the other address half first, so the first failing read of
       a stuck bit comes later than the fail-bit timing of the lane's ports allows.
   * - 10
     - not caught
     - Clears of 5 to 1,000 cycles during flushes, fits and corrections. Stage 4 is emptied by the second cycle of
       a clear, so only a clear of one cycle shows the mutant. The lane's ports now ask for five cycles at least,
       since a clear of one cycle leaves a sampled fit in the unchanged solver too.
   * - 97
     - not caught
     - Resets of one, two, three, five and eight edges during flushes, fits and corrections, each followed by a
       frame start at the second edge after the release. A reset of one or two edges can leave a stale entry in
       the route pipeline, but no run brought it to an output. Whether some sequence can was not settled.
   * - 0, 22, 91, 98
     - not caught
     - Random frames with gaps, cuts and back-to-back starts on all four stripe positions. Each changes only the
       order or time of an internal step (prefetch order, the cycle the flatness threshold is taken, a flag that
       flips back before use, a flush write that waits longer), as the table above explains.
   * - 17, 18
     - not caught
     - Every BIST run, with and without faults. 17 adds port B reads that land after the compare has sampled,
       and 18 gives a bank clock edges without a request, which only costs power.
   * - 95
     - not caught
     - Random fits over all regions and groups. The extra loads of the first entry are always overwritten by its
       own fit or by the next strip's fits before the corrector copies the table.

The score rose from 23 to 25 of 30 (83.3 %, against 85) and the control draw from 14 to 16 of 20. The remaining
five main-draw survivors change no output under any sequence that the lane's ports allow, so no further port test
can lift the score, and the ``glm_lane:mutants`` row of ``signoff/pending`` keeps the new figure. At the top, the
new ``faults`` run raised the score from 27 to 28 of 30 (19 of 20 in control, ``build/so_top_func``).


Fifth attempt: SRAM usage checks (release 1.2)
----------------------------------------------

Two survivors of the fourth attempt, 17 and 18, sat in the SRAM wrappers, and 17 was called "power only". Read
against the two-port macro's datasheet, 17 (``~bist_write`` held at 1 in ``bist_req & ~bist_write`` of the line
buffer) makes port B read every word that port A writes at the same edge of a BIST test, which the macro leaves
undefined. The SRAM models now report such a conflict and other breaks of the datasheets' usage rules (record
``sram_models``). The same checks found that the released wrappers moved ``A_BIST_EN`` next to accesses on a
clear, a reset in mid-test and in scan shift, and the wrappers were fixed (review row SU-3). No RTL changed for a
mutant.

The fix adds the BIST selection (``glm_sram_bist_select``) and gates the wrappers' requests. It was written so
that every expression of the wrappers that the former draw held keeps its text, but the new expressions enter
the candidates, so the draw is not the same: four mutants of the main draw and three of the control draw now sit
in the new selection logic or the gated requests, and 17 and 18 are no longer drawn. Both were therefore run by
hand on the lane bench, with the mutation written into a copy of the wrapper and the project's SRAM models:

- 17: ``test=bist,stripe=1,seed=1`` fails with ``sram usage: ... port B reads and port A writes word 0 at
  28764.000 ns``, while ``test=workload`` passes, as the mutation touches only BIST reads. The conflict check
  catches it.
- 18 (the 256x48 wrapper's clock gate enable held at 1): ``test=bist,stripe=1,seed=1``, ``test=workload``,
  ``test=clear,stripe=1,seed=1`` and ``test=reset,stripe=2,seed=1`` pass. The extra edges come with every enable
  low, which breaks no usage rule, so this one still shows only in power.

Verdicts are from the lane's whole sign-off in the clean clone of release 1.2 (commit ``b2e164a``,
``build/signoff/glm_lane/mutants/mutants.csv``), which agree verdict for verdict with the run on commit
``91b3699`` before the last model and flow changes. The score is 27 of 30 (90 %) in the main draw and 15 of 20 in
the control draw, so the check passes and ``signoff/pending`` holds no row. Mutants 20, 90, 101 and 111 were
replaced after a proof that they change no output. No survivor has such a proof: "no run" below means that no
run of the lane bench failed, and what follows it is from reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - No.
     - Draw
     - Verdict
   * - 0
     - main
     - No run. As in the fourth attempt, the strip buffer's prefetch takes its candidates in another order, which
       by reading changes the order of internal fetches and no output.
   * - 10
     - main
     - No run, with clears of 5 to 1,000 cycles. By reading, stage 4 of the solver is emptied by the second cycle
       of a clear, so only a clear of one cycle, which the lane's ports exclude, could show it.
   * - 23
     - main
     - No run. The flatness threshold of a strip is loaded on every beat but line 7's instead of on line 7's,
       from the same configuration set, which by reading gives the same value at the time it is used.
   * - 91, 95, 98
     - control
     - No run, as in the fourth attempt (the corrector's next-frame flag, extra loads of the first fit entry that
       are always overwritten, and the strip buffer's route register without reset).
   * - 96
     - control
     - No run. A strip buffer's BIST accesses are let through before its BIST enable has been high a whole cycle.
       By reading, that matters only for ``bist_valid`` within three cycles of a rise of ``bist_mode``, which the
       lane's ports exclude, and the lane bench keeps to that rule.
   * - 100
     - control
     - No run. A moment-bank flush write waits for any pending modify instead of one to its own address. By
       reading this delays the write without changing it; whether a delay can ever reach the next read of that
       word was not settled.
