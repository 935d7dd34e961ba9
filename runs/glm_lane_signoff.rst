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
