Lane sign-off, first whole run
==============================

Run ``signoff run signoff/glm_lane.toml --out build/signoff/glm_lane`` on the routed lane of record
``glm_lane_route``. It took 26 minutes, most of it in DRC (8.5 minutes of LVS before it). Verdict:

.. code-block:: text

   SIGNOFF FAIL glm_lane (not signed off): 23 passed; failed: bench, mutants, gatesim, power, ir, record;
   not applicable: frozen, rebuilt, levels, goals, faults

Every layout and timing check passed: placement, grid, routing, antenna, DRC, LVS, macros, parasitics,
slack, clocks, electrical, equivalence and the RTL check.

Figures
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
setup slack                        +0.343 ns (func and mbist, slow corner, max RC)
hold slack                         +0.095 ns (fast corner, min RC)
clock latency, skew                1.77 ns, 0.374 ns
port skew                          0.250 ns, within the 300 ps bound
clock slew                         68 ps
router markers, DRC markers        0, 0
cell area, utilisation             1.052 mm2 of cells and 0.557 mm2 of SRAM, 70.0 %
wire length                        3.29 m
=================================  ===================================================

The setup slack is 0.15 ns below the flow's own figure (+0.491 ns), because sign-off reads the slow
corner with the capacitance of the extraction rules raised by 12 %.

Failures
--------

None of the six failures is in the layout. Each stands in ``signoff/pending``.

- bench: the lane's design description names its bench copy ``dut.u_lane0``, while the top's generate
  loop names it ``dut.g_lane[0].g_present.u_lane``. All eight bench runs pass.
- power and ir: the workload cannot be taken onto the lane for the same reason, so neither power nor
  drop was measured.

  .. code-block:: text

     error run: the workload test=workload fails on the final netlist: it is not in the bench

- gatesim: each test on the synthesized netlist with a random start state fails at 4 ns, before reset
  releases, on the result merge's alignment assertion. The routed netlist passes all eight.

  .. code-block:: text

     [4000] %Error: glm_result_merge.sv:48: Assertion failed in glm_tb.dut.u_result_merge.g_south_check:
     result chains out of step

- mutants: 23 of 30 caught (76.7 %, at least 85 asked), such as ``in_valid`` stuck at 1 in the lane top.
- record: the figures table of the runs folder has no lane row yet. It comes from a run with
  ``--record``.

What was not checked
--------------------

Static IR drop and current density of the lane were not measured, because the power check did not run.

Second whole run
================

Run ``signoff run signoff/glm_lane.toml --out build/signoff/glm_lane --record`` on the same routed lane,
streamed again without time stamps, after the RTL named the lane copies ``u_lane0`` to ``u_lane3`` and
took the merge's alignment check out of reset. It took 30 minutes. Verdict:

.. code-block:: text

   SIGNOFF OPEN glm_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt,
   levels, goals, faults, record

=================================  =====================  =====================
Figure                             First run              Second run
=================================  =====================  =====================
failed checks                      6                      0 (mutants open)
setup, hold slack                  +0.343, +0.095 ns      +0.343, +0.095 ns
power at the workload              not run                77.9 mW (25.8 mW clock,
                                                          18.1 mW SRAM)
static IR drop, VDD                not run                0.055 % (0.66 mV)
DRC markers                        0                      0
=================================  =====================  =====================

The drop is far under the lane's 0.6 % share, because the block is fed over all 22 of its TopMetal1
strap pins. The run wrote the lane's figures to ``runs/signoff.csv``. The mutants stay open in
``signoff/pending``, and ``pending`` lost the rows that no longer fail.

Third whole run
===============

Run ``signoff run signoff/glm_lane.toml --out build/signoff/glm_lane`` on the first layout of the RTL with the
lane's reset gate (commit ``dd3c404``). It was stopped after 45 minutes, before DRC, once its timing had shown
the fault that the next layout mends (record ``glm_lane_route``, routed repair against sign-off's extraction):

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_strip_buffer.g_memory[2].u_sram.rdata[26]$_DFF_PP0_/Q 313 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.1736 ns (at least 0), u_sequencer.wr_valid$_DFF_PP0_/Q to clockgate$_507/GATE; 15 of 20346 endpoints miss

Every other check that it reached passed, gate simulation (16 of 16) and IR among them.

Fourth whole run
================

Run ``signoff run signoff/glm_lane.toml --out build/signoff/glm_lane`` on the lane of record ``glm_lane_route``
(routed repair with margins), commit ``1866e03``. It took 49 minutes. Verdict:

.. code-block:: text

   SIGNOFF FAIL glm_lane (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen,
   rebuilt, levels, goals, faults

=================================  ===================================================
Figure                             Value
=================================  ===================================================
setup slack                        +0.283 ns (func and mbist, slow corner)
hold slack                         +0.078 ns (fast corner)
clock latency, skew                1.87 ns, 0.419 ns
port skew, clock slew              0.237 ns, 66 ps
power at the workload              79.6 mW (27.4 mW clock, 18.1 mW SRAM)
static IR drop                     0.058 % (0.70 mV)
DRC markers, LVS                   0, clean
cell area, utilisation             1.059 mm2 of cells and 0.557 mm2 of SRAM, 70.3 %
synthesized, placed cells          35,643, 48,869
line and branch coverage           99.7 %, 99.2 %
mutants                            23 of 30 (76.7 %), control 14 of 20 (70 %)
=================================  ===================================================

The record check failed on three figures that moved from the recorded ones: power (79.6 against 77.9 mW),
and the new exception with the 17,594 endpoints that it covers (the rising path from ``rst_n`` through the reset
gate). The next run writes them with ``--record``. The mutants stay open in ``signoff/pending``. The survivors
of the main draw, from the run's mutants table:

.. code-block:: text

   glm_strip_buffer.sv:122  u_strip_buffer.candidate_older[2] stuck at 0
   glm_bist_check.sv:87     'sram_rdata[i] ^ expected[i]' stuck at 0 (a strip buffer's BIST compare)
   glm_bist_check.sv:87     'group_mismatch[i / 8] | (sram_rdata[i] ^ expected[i])' stuck at 0
   glm_fit_solve.sv:100     u_fit.u_east_link.clear stuck at 0 in '!clear'
   glm_sram_2p256x32.sv:27  '~bist_write' stuck at 1 in 'bist_req & ~bist_write' (extra BIST reads)
   glm_sram_1p256x48.sv:21  a moment bank's clock-gate enable stuck at 1
   glm_classifier.sv:581    'late_line == 3'd7' inverted, in the logic of strip_flat_th

Both BIST compare mutants show only with a faulty SRAM. A bench that plants stuck cells in the SRAM models was
tried, but sign-off's design check refuses it, since a bench may not reach inside the design (``bind`` into the
kit's SRAM model), so it is not part of the bench and its effect on the mutants was not measured. The strip-flatness mutant loads the same
threshold one line earlier in every strip, and the configuration cannot change within a strip.

The project's own checks on this lane: scan shift passes on all five chains of 1,862 flops, and the current
density is at most 27.5 % of the allowed 70 % of the limit (a VDD Metal1 cell rail), with every segment of the IR
run placed.

Fifth whole run
===============

Run ``signoff run signoff/glm_lane.toml --out build/signoff/glm_lane --record`` on the same lane as the fourth run.
It took 45 minutes. Verdict:

.. code-block:: text

   SIGNOFF OPEN glm_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   goals, faults, record

Every figure equals the fourth run's, and the run wrote them to ``runs/signoff.csv``. The mutant score is the one
open item, as ``signoff/pending`` states.

Sixth whole run
===============

Run ``signoff run signoff/glm_lane.toml --record -j 8`` on the lane of record ``glm_lane_clock`` (leaves of up to
250 um, 2,160 clock buffers), with the timing views read back from SPEF (record ``ninebark_glm_flat``), at commit
``0c586e0`` for the lane's layout. It took 62 minutes beside other runs. Verdict:

.. code-block:: text

   SIGNOFF OPEN glm_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - Sixth run
   * - setup, worst of every mode (slow)
     - +0.283 ns
     - +0.471 ns
   * - hold, worst of every mode (fast)
     - +0.078 ns
     - +0.079 ns
   * - clock skew, mean insertion (slow)
     - 0.419 ns, 1.868 ns
     - 0.292 ns, 1.681 ns
   * - power on the workload, clock share
     - 79.6 mW, 27.4 mW
     - 67.3 mW, 15.3 mW
   * - static drop, worst rail
     - 0.058 %
     - 0.047 % (VSS)
   * - cell area, wire length
     - 1.059 mm2, 3.25 m
     - 0.982 mm2, 3.24 m
   * - die area (goal at most 2,330,000 um2)
     - 2,326,350 um2
     - 2,326,350 um2, goal met
   * - mutants
     - 23 of 30, control 14 of 20
     - 23 of 30, control 14 of 20

DRC, LVS, antennas, equivalence, gate simulation (16 of 16) and every timing check pass. The mutant score is the
one open item, with the reasons for each survivor in record ``glm_lane_mutants``, and the run wrote its figures to
``runs/signoff.csv``.

Seventh whole run
=================

Run ``signoff run signoff/glm_lane.toml --record -j 7`` at commit ``3cb1cbc``, whose lane RTL differs from the
sixth run's only in the reset assertion, which now skips time zero (record ``ninebark_glm_signoff``, sixth run).
The lane's layout is byte for byte the sixth run's. It took 73 minutes beside the continuous-integration run.
Verdict:

.. code-block:: text

   SIGNOFF OPEN glm_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

Every figure equals the sixth run's: setup +0.471 ns, hold +0.079 ns, 67.27 mW, gate simulation 16 of 16 and the
same mutant draw with the same 13 survivors (23 of 30, control 14 of 20).

The release bars (``signoff run signoff/glm_lane.toml --release``, ``build/signoff/glm_lane_release``) were run
on the sixth run's state and give ``SIGNOFF FAIL glm_lane (not signed off): 29 passed; failed: mutants``, since a
release allows no open item. Every other check passes there, record included.

Release runs
============

Two runs judged the lane of the release. Both used the layout of the seventh run, which no later commit changed.

- ``signoff run signoff/glm_lane.toml --release -j 5`` on the build of this repository, started at commit
  ``6ea620e`` (``build/signoff/glm_lane_release``, 75 minutes beside a second run). Its lane inputs are those of
  the release commit.
- ``make signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on a clean clone of commit ``ee55a07``, which
  built both levels from nothing before signing each off. The clone's routed DEF and GDS of the lane were byte for
  byte those of the seventh run.

.. code-block:: text

   release: SIGNOFF FAIL glm_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
            levels, faults
   clone:   SIGNOFF OPEN glm_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt,
            levels, faults, record

The clone has no copy of the locked limits beside it, so its lock check does not apply, and its record check only
wrote figures. Both runs read setup +0.471 ns, hold +0.079 ns, 67.27 mW, 35,643 synthesized cells and a die of
2,326,350 um2, and both find the same 13 mutant survivors (23 of 30, control 14 of 20). The mutant score is the
lane's one open item, and a release allows none.

Eighth run: the lane's own bench
================================

Run ``signoff run signoff/glm_lane.toml -j 7 --record`` at commit ``df26473``, 43 minutes beside other runs.
Since the seventh run, the lane's design description names the lane's own bench (record ``glm_lane_bench``) in
place of the top's, the SRAM macros are simulated by the project's models with faults (record ``sram_models``),
the power window is the lane bench's dense run, and the lane's corrector-schedule assertion no longer looks back
across a reset. Synthesis reads no assertion, and the rebuilt lane gives the same netlist, DEF, GDS, LEF and
Liberty views byte for byte as release 1.0 (``cmp`` against the release clone's build). Verdict:

.. code-block:: text

   SIGNOFF OPEN glm_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run (top's bench on ``u_lane0``)
     - Eighth run (lane bench)
   * - setup, hold
     - +0.471 ns, +0.079 ns
     - +0.471 ns, +0.079 ns
   * - power in the workload window
     - 67.27 mW (14,316 to 100,484 ns of the top's run)
     - 70.31 mW (12,132 to 98,348 ns of the lane's run)
   * - static drop
     - 0.047 %
     - 0.053 %
   * - bench runs, simulation
     - 8, 40.1 s
     - 12, 7.6 s
   * - gate simulation
     - 16 of 16
     - 24 of 24, the lane's netlists alone
   * - lines, branches
     - 99.7 %, 99.2 %
     - 99.9 %, 99.4 %
   * - mutants, all and control
     - 23 of 30, 14 of 20
     - 25 of 30, 16 of 20

Power rises because the lane bench keeps the lane busy through the whole window, where the top's window also held
the start and end of its frames. The mutant score is the lane's one open item (record ``glm_lane_mutants``,
fourth attempt).

Release 1.1
-----------

Two runs judged the lane of release 1.1, both on the layout of the eighth run.

- ``signoff run signoff/glm_lane.toml -j 4 --release`` on the build of this repository
  (``build/signoff/glm_lane_release``), with the lane inputs of commit ``404e572``, after the eighth run had
  recorded its figures.
- ``make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a clean clone of commit ``404e572``. Its
  routed netlist, DEF, GDS, LEF and Liberty views of the lane were byte for byte those of the build.

.. code-block:: text

   release: SIGNOFF FAIL glm_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
            levels, faults
   clone:   SIGNOFF OPEN glm_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt,
            levels, faults, record

Both read the eighth run's figures (setup +0.471 ns, hold +0.079 ns, 70.31 mW, 25 of 30 and 16 of 20 mutants with
the same survivors). The clone has no locked limits beside it, so its lock check does not apply, and its record
check only wrote figures. The mutant score is still the lane's one open item, and a release allows none.

Release 1.2
-----------

The SRAM wrappers changed (BIST enable timing and scan gating, record ``sram_models``) and routed repair now holds
slews to the cells' limit over sign-off's capacitance factor, so the lane was laid out again. A whole run on commit
``91b3699`` failed electrical on one driver (``_46229_/Y`` at 2.668 ns against 2.507 ns) and listed the mutant row
of ``signoff/pending`` as no longer needed. On the fixed flow, ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``a671e58`` gave:

.. code-block:: text

   SIGNOFF PASS glm_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=======================  =====================  =====================
Figure                   Release 1.1            Release 1.2
=======================  =====================  =====================
setup, hold              +0.471 ns, +0.079 ns   +0.247 ns, +0.062 ns
power in the window      70.31 mW               70.76 mW
static drop              0.053 %                0.046 %
lines, branches          99.9 %, 99.4 %         99.9 %, 99.4 %
mutants, all, control    25 of 30, 16 of 20     27 of 30, 15 of 20
synthesized cells        35,643                 35,642
=======================  =====================  =====================

The clone's netlists, DEF, GDS, LEF and Liberty views of the lane equal the build's byte for byte (``cmp``). The
release bar ``signoff run signoff/glm_lane.toml -j 5 --release`` ran on the build after the clone's figures were
copied into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's clock tree check on the clone's lane reads 0.514 ns of skew at the slow corner and 0.322 ns at the
fast one, over the 0.3 ns target that release 1.1 met (0.293 and 0.158 ns). Sign-off has no bound on it, and the
tree was not rebuilt for this release.

Release 1.3
-----------

The route stage holds the clock trunks near their estimated length, and routed setup is aimed at 0.5 ns (record
``glm_lane_clock``, release 1.3). ``signoff run signoff/glm_lane.toml -j 8 --record`` on the build of commit
``95c9e10`` gave:

.. code-block:: text

   SIGNOFF PASS glm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================  =====================  =====================
Figure                   Release 1.2            Release 1.3
=======================  =====================  =====================
setup, hold              +0.247 ns, +0.062 ns   +0.352 ns, +0.098 ns
power in the window      70.76 mW               70.69 mW
static drop              0.046 %                0.045 %
clock skew (own check)   0.514 ns, 0.322 ns     0.204 ns, 0.118 ns
lines, branches          99.9 %, 99.4 %         99.9 %, 99.4 %
mutants, all, control    27 of 30, 15 of 20     27 of 30, 15 of 20
synthesized cells        35,642                 35,642
=======================  =====================  =====================

The lock check compared the locked limits (``0 of 2 locked files are missing or changed``). The mutant draw and its
survivors (main 0, 10 and 23; control 91, 95, 96, 98 and 100) are those of release 1.2, since the RTL is unchanged.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``f13c6c0``, with the locked limits beside it. Its lane layout equals the build's byte for byte
(DEF, GDS, slow Liberty view):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS glm_lane slow clk_pix, insertion 1.453 to 1.657 ns, skew 0.204 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.628 to 0.746 ns, skew 0.118 ns (bound 0.300)

Release 1.4
-----------

The routed stages time on sign-off's extraction, hold is repaired only where it misses, and each constant load
has its own tie cell (record ``recovery``). ``signoff run signoff/glm_lane.toml -j 10 --record`` on the build of
commit ``eb6454b`` gave:

.. code-block:: text

   SIGNOFF PASS glm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================  =====================  =====================
Figure                   Release 1.3            Release 1.4
=======================  =====================  =====================
setup, hold              +0.352 ns, +0.098 ns   +0.590 ns, +0.099 ns
power in the window      70.69 mW               70.82 mW
static drop              0.045 %                0.056 %
clock skew (own check)   0.204 ns, 0.118 ns     0.178 ns, 0.135 ns
placed cells             46,307                 45,628
lines, branches          99.9 %, 99.4 %         99.9 %, 99.4 %
mutants, all, control    27 of 30, 15 of 20     27 of 30, 15 of 20
synthesized cells        35,642                 35,642
=======================  =====================  =====================

The lock check compared the locked limits and the locked testbench. The wire grew from 3.18 to 3.25 m.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``948c0fa``, with the locked limits and testbench beside it. Its lane layout equals the build's byte
for byte (DEF, GDS, slow Liberty view):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS glm_lane slow clk_pix, insertion 1.553 to 1.731 ns, skew 0.178 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.674 to 0.809 ns, skew 0.135 ns (bound 0.300)
   constant nets: PASS, 1195 constant nets, 1195 tie cells, 0 buffered constant nets, 0 repeaters carrying a constant

Release 1.5
-----------

Port buffers that stood more than 100 um from their pins stand beside them, so that the timing view holds no long
wire behind a pin (record ``views``). ``signoff run signoff/glm_lane.toml -j 7 --record`` on the build of commit
``c728ef7`` gave:

.. code-block:: text

   SIGNOFF PASS glm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================  =====================  =====================
Figure                   Release 1.4            Release 1.5
=======================  =====================  =====================
setup, hold              +0.590 ns, +0.099 ns   +0.505 ns, +0.097 ns
power in the window      70.82 mW               70.90 mW
static drop              0.056 %                0.053 %
clock skew (own check)   0.178 ns, 0.135 ns     0.244 ns, 0.142 ns
placed cells             45,628                 45,668
lines, branches          99.9 %, 99.4 %         99.9 %, 99.4 %
mutants, all, control    27 of 30, 15 of 20     27 of 30, 15 of 20
synthesized cells        35,642                 35,642
=======================  =====================  =====================

The lock check compared the locked limits and the locked testbench. Moving 114 of the 415 port buffers changed
the placement around them, and the clock tree built on it has 0.066 ns more skew at the slow corner, within the
0.3 ns limit. The largest input pin capacitance of the lane's view fell from 0.113 to 0.024 pF.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``d88ee44``, with the locked limits and testbench beside it. Its lane layout equals the build's byte
for byte (DEF, GDS, the three Liberty views and the LEF):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS glm_lane slow clk_pix, insertion 1.543 to 1.787 ns, skew 0.244 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.711 to 0.854 ns, skew 0.142 ns (bound 0.300)
   view timing: PASS glm_lane, 7434 arcs at 3 corners, none optimistic beyond 10 ps at the notes' slew and load
   view ports: PASS glm_lane, 5 views and 3 SDC files agree on 53 ports (18 buses, 416 bits) and 2 supplies

Release 1.6
-----------

The lane's line records no longer let a second frame start during the internal line overwrite the records that
the line still reads (record ``crossings``), and the lane was laid out again from that RTL. ``signoff run
signoff/glm_lane.toml -j 8 --record`` on the build of commit ``2fff57f`` gave:

.. code-block:: text

   SIGNOFF PASS glm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================  =====================  =====================
Figure                   Release 1.5            Release 1.6
=======================  =====================  =====================
setup, hold              +0.505 ns, +0.097 ns   +0.601 ns, +0.096 ns
power in the window      70.90 mW               69.82 mW
static drop              0.053 %                0.060 %
clock skew (own check)   0.244 ns, 0.142 ns     0.249 ns, 0.144 ns
placed cells             45,668                 46,408
lines, branches          99.9 %, 99.4 %         99.9 %, 99.4 %
mutants, all, control    27 of 30, 15 of 20     27 of 30, 15 of 20
synthesized cells        35,642                 35,740
=======================  =====================  =====================

The lock check compared the locked limits and the locked testbench. The sequencer's new register and the lane
bench's new case of cut frames changed the netlist and the workload, so the placement and the power window moved
with them. The layout of commit ``6a20cd9``, whose flow change concerns only the top, is byte for byte this one.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``6bf423e``, with the locked limits beside it. Its lane layout equals the build's byte for byte (DEF,
GDS, the three Liberty views and the LEF):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS glm_lane slow clk_pix, insertion 1.412 to 1.661 ns, skew 0.249 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.620 to 0.764 ns, skew 0.144 ns (bound 0.300)
   view timing: PASS glm_lane, 7434 arcs at 3 corners, none optimistic beyond 10 ps at the notes' slew and load
