Static drop and current density at 1.25 times power
===================================================

The requirements hold both levels to a static drop of 2% per rail and a DC current density of 70% of the kit's
limit, at 1.25 times the peak workload's power. Sign-off's IR check runs at the workload's power itself. Its load
is the power check's, taken from the testbench's sustained dense run (``test=workload``), which gives 67.27 mW for
the lane and 289.4 mW for the top, where each lane draws the lane's 67.27 mW. We run
``make -f checks.mk ir-report`` on the IR folders of those runs. It writes the static drop of both levels and
from tap to lane cell (``scripts/static_drop.py``), and the current density of both levels
(``scripts/current_density.py``), into ``build/checks/ir_report``.

The IR run solves a resistive network with fixed currents at the cells and fixed voltages at the taps, so every
current and every drop is proportional to the load. At 1.25 times the power each one is exactly 1.25 times the
run's figure, and no new run is needed. The check takes the worst drop of each rail from ``NET.voltage.csv``,
holds it against the worst drop printed in ``NET.log`` (a difference means the two files come from different
runs), and multiplies it by 1.25. The current-density check multiplies each segment of ``NET.current.csv`` the
same way.

Drop from tap to lane cell
--------------------------

The top's run draws each lane's current at one supply terminal per rail. We pick the lane whose terminal drops
most in the top's voltage file, which is ``g_stripe3.u_lane3`` on both rails. That terminal is also the top's
worst node, the one that the solver's log reports, so no node on that lane's supply pins drops more. The lane's
own run holds all its pins at the supply, and by superposition a lane cell can then drop at most the top's drop
at the terminal plus the lane's worst drop. Where the worst lane's terminal is not the top's worst node, the
check takes the top's worst drop instead and says so.

Runs and results
----------------

The inputs are the IR folders and routed DEFs of the seventh whole sign-off runs of both levels
(``glm_lane_signoff`` and ``ninebark_glm_signoff``, seventh), on the layouts of commit ``3cb1cbc``. The top's
current density also reads the lane's LEF, which comes from the same build as the lane's DEF. The check ran at
commit ``ea39c65``:

.. code-block:: text

   static drop: glm_lane VDD 0.043% (0.513 mV) at 67.3 mW, 0.053% at 1.25 times (within 2%), worst at clkbuf_leaf_150_clk_pix (890.86, 1096.69)
   static drop: glm_lane VSS 0.047% (0.567 mV) at 67.3 mW, 0.059% at 1.25 times (within 2%), worst at FILLER_173_1503 (728.16, 661.50)
   static drop: ninebark_glm VDD 0.756% (9.070 mV) at 289 mW, 0.945% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2092.04, 908.46)
   static drop: ninebark_glm VSS 0.705% (8.457 mV) at 289 mW, 0.881% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2084.04, 908.53)
   static drop: tap to lane cell VDD 0.799% = 0.756% at g_stripe3.u_lane3 + 0.043% inside glm_lane, 0.998% at 1.25 times (within 2%)
   static drop: tap to lane cell VSS 0.752% = 0.705% at g_stripe3.u_lane3 + 0.047% inside glm_lane, 0.940% at 1.25 times (within 2%)
   static drop: PASS, VDD VSS of both levels and from tap to lane cell within 2% at 1.25 times the runs' power

   current density: VDD  21.6% of the limit (within 70%), Metal1 0.26 um wide (cell pins) at (973.95, 1096.37): 0.2156 mA/um, limit 1 mA/um
   current density: VSS  17.5% of the limit (within 70%), Metal1 0.18 um wide (cell pins) at (680.13, 661.38): 0.1751 mA/um, limit 1 mA/um
   current density: PASS, VDD VSS within 70% of the limit at 1.25 times the run's current

   current density: VDD  46.8% of the limit (within 70%), Metal1 0.26 um wide (cell pins) at (2840.90, 3632.92): 0.4675 mA/um, limit 1 mA/um
   current density: VDD  43.2% of the limit (within 70%), TopMetal1 4.00 um wide (pins of glm_lane) at (127.15, 905.42): 6.4812 mA/um, limit 15 mA/um
   current density: VDD  35.8% of the limit (within 70%), TopMetal2 20.00 um wide (special wire) at (45.80, 893.56): 5.7219 mA/um, limit 16 mA/um
   current density: VDD  12.3% of the limit (within 70%), TopVia2 via6_7_4000_20000_10_2_1960_1960 (20 cuts) at (127.64, 893.56): 1.2296 mA per cut, limit 10 mA
   current density: VSS  28.8% of the limit (within 70%), TopMetal1 4.00 um wide (pins of glm_lane) at (119.15, 922.52): 4.3188 mA/um, limit 15 mA/um
   current density: PASS, VDD VSS within 70% of the limit at 1.25 times the run's current

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - VDD, workload
     - VDD, 1.25 times
     - VSS, workload
     - VSS, 1.25 times
   * - lane static drop
     - 2%
     - 0.043%
     - 0.053%
     - 0.047%
     - 0.059%
   * - top static drop
     - 2%
     - 0.756%
     - 0.945%
     - 0.705%
     - 0.881%
   * - tap to lane cell
     - 2%
     - 0.799%
     - 0.998%
     - 0.752%
     - 0.940%
   * - lane current density, worst segment
     - 70% of the limit
     - 17.3%
     - 21.6%
     - 14.0%
     - 17.5%
   * - top current density, worst segment
     - 70% of the limit
     - 37.4%
     - 46.8%
     - 23.0%
     - 28.8%

Both levels stay within 2% with a margin of about half, and the worst current density is under half of the
kit's limit on every layer and via. Earlier records and the check's earlier output gave current density as a
share of the allowed 70% rather than of the limit, so their 66.8% is the same 46.8% of the limit as here.

Checked and not checked
-----------------------

Four damaged pairs of hand-made IR runs (``make -f checks.mk negative-tests``) each fail the drop check: a lane
whose drop puts the sum from tap to lane cell at 2.03% while the top alone stays at 1.98%, a voltage that is not
a number, a missing voltage file, and a log whose worst drop the voltage file does not hold. On a copy of the
top's real IR folder with one voltage made unreadable, ``make -f checks.mk ir-report`` printed
``static drop: FAIL, ...VDD.voltage.csv:34465: not a number`` and exited with an error, while both
current-density reports still passed. The negative tests of the scan, reset and clock checks need the layouts
and were not run.

The lane's own run holds its TopMetal1 straps at the supply, so they carry no current there and read 0.0%. Their
current shows in the top's run, where they are the lane's pins and reach 43.2% beside the lower west VDD tap. The
drop check does not read the power per lane from the top's run. It was read by hand from the run's inputs as the
lane's 67.27 mW for each of the four lanes. The check scales the sign-off power run, so it covers the workload
that run measures and no other activity.

Final layouts
-------------

``make signoff`` on a clean clone of commit ``ee55a07`` ran ``make -f checks.mk ir-report`` on the IR runs of its
own whole sign-off runs, whose top carries the routed clock tree repair (record ``ninebark_glm_clock``)::

    static drop: ninebark_glm VDD 0.756% (9.067 mV) at 289 mW, 0.944% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2092.04, 908.46)
    static drop: ninebark_glm VSS 0.705% (8.455 mV) at 289 mW, 0.881% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2084.04, 908.53)
    static drop: tap to lane cell VDD 0.798% = 0.756% at g_stripe3.u_lane3 + 0.043% inside glm_lane, 0.998% at 1.25 times (within 2%)
    static drop: tap to lane cell VSS 0.752% = 0.705% at g_stripe3.u_lane3 + 0.047% inside glm_lane, 0.940% at 1.25 times (within 2%)
    current density: VDD  46.7% of the limit (within 70%), Metal1 0.26 um wide (cell pins) at (2840.90, 3632.92): 0.4672 mA/um, limit 1 mA/um
    current density: VSS  28.8% of the limit (within 70%), TopMetal1 4.00 um wide (pins of glm_lane) at (119.15, 922.52): 4.3156 mA/um, limit 15 mA/um

The lane's figures are unchanged (worst 21.6% of the limit on VDD, 17.5% on VSS). The top's power fell from
289.4 to 289.2 mW with the smaller clock buffers, and its drop at 1.25 times from 0.945 to 0.944% on VDD.

Release 1.1
-----------

``make signoff`` on a clean clone of commit ``404e572`` ran the same checks on the same layouts. The lane's power in
its sign-off now comes from the lane's own bench, 70.3 mW against 67.27 mW, and the top's from 289.2 to 301.4 mW,
so every figure rises a little::

    static drop: ninebark_glm VDD 0.789% (9.467 mV) at 301 mW, 0.986% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2092.04, 908.46)
    static drop: ninebark_glm VSS 0.736% (8.829 mV) at 301 mW, 0.920% at 1.25 times (within 2%), worst at g_stripe3.u_lane3 (2084.04, 908.53)
    static drop: tap to lane cell VDD 0.832% = 0.789% at g_stripe3.u_lane3 + 0.043% inside glm_lane, 1.040% at 1.25 times (within 2%)
    static drop: tap to lane cell VSS 0.789% = 0.736% at g_stripe3.u_lane3 + 0.053% inside glm_lane, 0.986% at 1.25 times (within 2%)
    current density: VDD  48.2% of the limit (within 70%), Metal1 0.26 um wide (cell pins) at (2840.90, 3632.92): 0.4822 mA/um, limit 1 mA/um
    current density: VSS  30.1% of the limit (within 70%), TopMetal1 4.00 um wide (pins of glm_lane) at (119.15, 922.52): 4.3156 mA/um, limit 15 mA/um

Inside the lane the worst current density is 21.7% of the limit on VDD and 19.5% on VSS, and the drop at 1.25
times 0.054% on VDD and 0.067% on VSS.
