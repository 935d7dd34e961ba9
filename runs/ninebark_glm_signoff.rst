Top sign-off, first whole run
=============================

Run ``signoff run signoff/ninebark_glm.toml --out build/signoff/ninebark_glm`` on the routed top of record
``ninebark_glm_route``, with the lane's views and GDS from record ``glm_lane_route``. It took 14 minutes,
11 of them in DRC. Verdict:

.. code-block:: text

   SIGNOFF FAIL ninebark_glm (not signed off): 25 passed; failed: mutants, structure, crossings, drc,
   levels, record; not applicable: frozen, rebuilt, faults

Timing, clocks, electrical, routing, antenna, LVS, power, IR, bench and gate simulation passed.

Figures
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
setup slack                        +1.173 ns
hold slack                         +0.081 ns
power                              20.4 mW, top cells only
static IR drop                     0.19 % on VDD from the five taps, top cells only
DRC markers                        4 (NW.b)
die, core                          17.0 mm2, 16.9 mm2
top cell area                      0.182 mm2
=================================  ===================================================

The power and IR figures leave out the lanes. The lane's own run had measured no power (its bench copy
was misnamed then), so the top counted each lane at 0 W. Both figures are therefore far from the unit's
and do not judge the top's grid yet.

Failures and fixes
------------------

structure
   Eight register bus inputs are never read: ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``. The
   slave answers every transfer alike, so these now stand under ``[[allow]]`` with that reason.

crossings
   1,539 crossings had no entry. The sign-off run's drafts match the plan's handshake, so three entries
   were added: the synchronized request, acknowledge, status and event bits, and the held data of
   both directions of the register handshake as qualified by those synchronizers. A run of
   ``--only crossings,structure`` then passed both (7 of 7 crossing items).

drc
   Four N-well markers, each two well edges 0.48 um apart across the supply rail of two rows:

   .. code-block:: text

      edge-pair: (90.48,1938.75;90.48,1939.922)|(90,1939.53;90,1938.358)
      edge-pair: (2756.4,2210.518;2756.4,2211.69)|(2755.92,2212.082;2755.92,2210.91)

   In one row a filled stretch ended at x, and in the neighbouring row one began at x + 0.48. Both ends
   came from the removal of long fill runs in the open rows, which had left row ends at any site. The
   removal now cuts each open gap back to lines 20 sites (9.6 um) apart and puts fill back up to them, so
   the ends of neighbouring rows either line up or stand at least 9.6 um apart.

levels
   The lane's run said FAIL (record ``glm_lane_signoff``).

mutants
   25 of 30 caught (83.3 %, at least 85 asked). This is the testbench's, and stands in
   ``signoff/pending``.

record
   The figures table of the runs folder gets its row from a run with ``--record``.

Second whole run
================

Run ``signoff run signoff/ninebark_glm.toml --out build/signoff/ninebark_glm --record`` after the fixes
above, on the top with the lanes named ``u_lane0`` to ``u_lane3`` and the ECO's antenna buffer (record
``ninebark_glm_route``), and with the lane's second run at OPEN. It took 14 minutes. Verdict:

.. code-block:: text

   SIGNOFF FAIL ninebark_glm (not signed off): 26 passed; failed: mutants, gatesim, ir; open: levels;
   not applicable: frozen, rebuilt, faults, record

=================================  =====================  =====================
Figure                             First run              Second run
=================================  =====================  =====================
setup slack                        +1.173 ns              +1.245 ns
hold slack                         +0.081 ns              +0.105 ns
clock latency, skew                                       3.35 ns, 0.266 ns
port skew, clock slew                                     0.181 ns, 49 ps
DRC markers                        4 (NW.b)               0
structure, crossings               fail                   pass
power                              20.4 mW (lanes at 0)   331 mW (311 mW lanes)
static IR drop, VDD                0.19 % (lanes at 0)    2.57 %, limit 1.0 %
=================================  =====================  =====================

The fill ends on the 20-site grid cleared the N-well markers, and the crossing and unread-input entries
cleared structure and crossings. The mutant check reached its bar at the top this time, so its
pending row had nothing left to cover and failed for that alone. The row is removed.

IR drop
   With the lanes' own power the drop is 2.57 % on VDD and 2.56 % on VSS, against 1.0 % for the top:

   .. code-block:: text

      fail drop/VDD: 2.5661 % (at most 1), 30.8 mV at g_stripe3.u_lane3 (2092.04, 908.46)
      fail drop/VSS: 2.5592 % (at most 1), 30.7 mV at g_stripe3.u_lane3 (2084.04, 908.534)

   The worst point is inside ``u_lane3``, at the inside corner of the L, farthest from the three north
   and two west taps, as the plan expected. The top's TopMetal2 straps are 10 um wide at a 60 um pitch,
   and current from the north taps reaches the south row only through the lanes' own 4 um TopMetal1
   straps. The grid has to be rebuilt for about a 2.6 times lower resistance, for example TopMetal2 straps
   twice as wide or at half the pitch, with the channel strap pair moved clear of them. That was not
   tried in this run.

gatesim
   With a random start state (seed 3) every test, on both netlists, trips the fit queue's assertion in
   ``u_lane1``:

   .. code-block:: text

      %Error: glm_fit_queue.sv:59: Assertion failed in glm_tb.dut.u_u_lane1.u_fit.u_west_partials:
      glm_fit_queue: push into a full queue

   The lane's own run passes all 16, so this comes from the RTL and the testbench, not the layout.

levels
   Open because the lane is open (its mutants).

The project's own scan shift check passed on the same layouts: 5 lane chains of 1,862 flops and the top's
24 chains (846, 845, 119 and 114 flops for its own).

Fourth whole run
================

Run ``signoff run signoff/ninebark_glm.toml --out build/signoff/ninebark_glm --record`` at commit ``1866e03``
with the north VSS bridges of the grid (committed in ``160bf44``), on the top of ``make gds LEVEL=ninebark_glm``
and the lane of record ``glm_lane_route`` (routed repair with margins) with that lane's fourth sign-off run. It
took 21 minutes. Verdict:

.. code-block:: text

   SIGNOFF FAIL ninebark_glm (not signed off): 27 passed; failed: antenna, levels; open: ir; not applicable:
   frozen, rebuilt, faults, record

=================================  =====================  =====================
Figure                             Third run              Fourth run
=================================  =====================  =====================
setup slack                        +1.340 ns              +0.501 ns
hold slack                         +0.107 ns              +0.126 ns
clock latency, skew                                       3.05 ns, 0.280 ns
port skew, clock slew                                     0.198 ns, 60 ps
power                              331 mW                 338 mW (318 mW lanes)
static IR drop, VDD and VSS        0.68 %, 1.12 %         0.70 %, 1.09 %, limit 1.0 %
antenna                            1 net at 215.6         none over its ratio
gate simulation                    1 start failed         16 of 16
mutants                                                   27 of 30 (90 %), control 95 %
DRC markers, LVS                   0, clean               0, clean
=================================  =====================  =====================

antenna
   No net is over its ratio any more, so the check failed only on its pending row, which has nothing left to
   cover; the row is removed. The lane's abstract now gives its pins' gate areas without a layer, and the router's
   antenna repair sees the long wires into the lane inputs.

levels
   The lane's fourth run said FAIL, on its record check alone.

ir
   VSS 1.09 % against 1.0 %, worst in ``u_lane3`` at (2084.04, 908.53) um; see record ``ninebark_glm_ir``.

gatesim
   The lane's reset gate (commit ``dd3c404``) closed the last item: every test passes from all four starts on
   both netlists.

The worst setup path is now the end of lane 2's last scan chain to the ``scan_out[14]`` port, which func mode
times against the 2 ns output budget. It crosses the die on size-1 and size-2 buffers, one of which drives 259 fF
with a 1.63 ns slew, and meets setup with 0.50 ns to spare. The record of this run went to ``runs/signoff.csv``. The
project's current-density check passes on this run (62.8 % of the allowed 70 % at worst, none unplaced), and
its scan shift check passes on all 24 chains.

Fifth whole run
===============

Run ``signoff run signoff/ninebark_glm.toml --out build/signoff/ninebark_glm --record`` on the same top as the
fourth run, after the lane's fifth run (OPEN), with the antenna and current-density rows gone from
``signoff/pending``. It took 25 minutes. Verdict:

.. code-block:: text

   SIGNOFF OPEN ninebark_glm (not signed off): 28 passed; open: ir, levels; not applicable: frozen, rebuilt,
   faults, record

Every figure equals the fourth run's, so ``runs/signoff.csv`` did not change. Both open items are listed: the VSS
drop of 1.09 % against 1.0 %, and the lane's open mutant score, which ``levels`` carries up.

.. code-block:: text

   fail drop/VSS: 1.0895 % (at most 1), 13.1 mV at g_stripe3.u_lane3 (2084.04, 908.534)
   fail glm_lane: build/signoff/glm_lane/report.json says OPEN [open: listed at the block's level]

Sixth whole run (stopped)
=========================

Run ``signoff run signoff/ninebark_glm.toml --record`` at commit ``cedbc24``: the lane of record ``glm_lane_clock``
with views read back from SPEF, the pixel reset tree built again and the third north bridge with its VDD plate.
Gate simulation of the routed top failed every test at 0 ns:

.. code-block:: text

   fail final/test=workload: fails from seed1, seed2: %Error: glm_lane.sv:93: Assertion failed in
   glm_tb.dut.u_u_lane1: lane reset released by its pin

The lane's reset assertion fired at 0 ns, before the bench drives any reset, so the rising edge it saw is the
simulator settling its random initial values. In this netlist ``u_lane1``'s reset pin is driven through two hold
buffers behind the test mux, and the RTL run and the fifth run's netlist happened not to show such an edge. The assertion now skips time zero (commit ``3cb1cbc``, no logic change, the lane's layout rebuilt byte for
byte). ``signoff run signoff/ninebark_glm.toml --only gatesim`` on the same top then passed 16 of 16
(``build/signoff/top_gatesim_fix``). The run was stopped once the lane's RTL changed, and the lane was signed off
again before the top.

Seventh whole run
=================

Run ``signoff run signoff/ninebark_glm.toml --record`` at commit ``3cb1cbc``, after the lane's seventh run. A
first try started while the lane's run still held its folder, and the checks that read the lane's report (drc,
lvs, power, ir and levels) stopped with "there is no file build/signoff/glm_lane/report.json". Every other check
passed there. The run was then made again on its own. Verdict:

.. code-block:: text

   SIGNOFF OPEN ninebark_glm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - Seventh run
   * - setup, worst of every mode (slow)
     - +0.501 ns
     - +1.244 ns
   * - hold, worst of every mode (fast)
     - +0.126 ns
     - +0.110 ns
   * - static drop, VDD and VSS, at the workload's power
     - 0.70 % and 1.09 % at 338 mW
     - 0.756 % and 0.705 % at 289.4 mW
   * - die area (goal at most 17,010,000 um2)
     - 17,009,000 um2
     - 17,009,000 um2, goal met
   * - mutants
     - 27 of 30, control 19 of 20
     - 27 of 30, control 19 of 20

The project's checks on the same layout: scan shift passes on all 24 chains, the four-state reset simulation
passes, current density is at most 66.8 % of the allowed 70 % (``build/signoff/top_ir_final6``, the same
layout), and the clock tree check misses on the pixel clock at the slow corner (0.319 ns against 0.3 ns, listed).
The top's release bars were not run to the end (see the README).

Eighth whole run and release bars
=================================

Run ``signoff run signoff/ninebark_glm.toml --record -j 7`` at commit ``0867e18`` on the top with the routed clock
tree repair (record ``ninebark_glm_clock``), reading the lane's seventh run. Then ``signoff run
signoff/ninebark_glm.toml --release -j 7`` on the same layout (``build/signoff/ninebark_glm_release``), and
``make signoff`` on a clean clone of commit ``ee55a07``, which rebuilt the same top byte for byte. Verdicts:

.. code-block:: text

   eighth:  SIGNOFF OPEN ninebark_glm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt,
            faults, record
   release: SIGNOFF FAIL ninebark_glm (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt,
            faults
   clone:   SIGNOFF OPEN ninebark_glm (not signed off): 28 passed; open: levels; not applicable: lock, frozen,
            rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - Eighth run
   * - setup, worst of every mode (slow)
     - +1.244 ns
     - +1.302 ns
   * - hold, worst of every mode (fast)
     - +0.110 ns
     - +0.110 ns
   * - power of the unit
     - 289.4 mW
     - 289.2 mW
   * - static drop, VDD and VSS
     - 0.756 % and 0.705 %
     - 0.756 % and 0.705 %
   * - port skew of ``clk_pix`` (slow)
     - not read
     - 0.112 ns, against 0.5 ns
   * - mutants
     - 27 of 30, control 19 of 20
     - 27 of 30, control 19 of 20

The one open item is the lane's mutant score, which the levels check carries up. The release bars fail on it
alone, and the record check passes there against the eighth run's figures. In the clean clone the lock check does
not apply, since the clone has no copy of the locked limits beside it. The project's checks in ``make signoff``
all pass on the clone: scan shift on all 24 chains, the four-state reset simulation, memory BIST on the whole
routed netlist, flat timing in every mode and corner (setup +0.471 ns, hold +0.079 ns, both inside a lane), the
clock tree check (0.233 ns slow and 0.269 ns fast at the top), static drop and current density at 1.25 times power.

Ninth run: the fault runs and the lane's own bench
==================================================

Run ``signoff run signoff/ninebark_glm.toml -j 5 --record`` at commit ``df26473``, after the lane's eighth run,
38 minutes beside other runs. Since the eighth run, the top's bench has a ninth run, ``faults``, which cuts two
BIST tests by ``rst_pix_n`` and then reads back planted SRAM faults of three lanes from the bus and the TAP; the
reference model drops the BIST status changes of a test that the pixel reset ended; and the SRAM macros are
simulated by the project's models. The top's layout is byte for byte that of release 1.0. Verdict:

.. code-block:: text

   SIGNOFF OPEN ninebark_glm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults,
   record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run
     - Ninth run
   * - setup, hold
     - +1.302 ns, +0.110 ns
     - +1.302 ns, +0.110 ns
   * - power
     - 289.2 mW
     - 301.4 mW
   * - static drop, VDD and VSS
     - 0.756 %, 0.705 %
     - 0.789 %, 0.736 %
   * - bench runs, simulation
     - 8, 40 s
     - 9, 38.0 s
   * - gate simulation
     - 16 of 16
     - 18 of 18
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

Power and drop rise because each lane now counts 70.31 mW, the lane bench's workload, against 67.27 mW before;
four lanes account for the 12.2 mW. The ``faults`` run catches mutant 14, a BIST start that leaves the lanes'
fail bits set. The levels check carries the lane's open mutant score up, which is the top's only open item.

Release 1.1
-----------

``signoff run signoff/ninebark_glm.toml -j 4 --release`` on the build (``build/signoff/ninebark_glm_release``),
after the ninth run had recorded its figures, and ``make signoff`` on a clean clone of commit ``404e572``, whose
top netlist, DEF and GDS were byte for byte the build's:

.. code-block:: text

   release: SIGNOFF FAIL ninebark_glm (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt,
            faults
   clone:   SIGNOFF OPEN ninebark_glm (not signed off): 28 passed; open: levels; not applicable: lock, frozen,
            rebuilt, faults, record

Both read the ninth run's figures. The levels item fails because the lane's report is OPEN on its mutant score.

Release 1.2
-----------

The top was laid out again on the new lane views. The lane's reset pin asks 0.57 ns more setup, and the route
stage's reset repair first ended at -1.95 ns, then, with a second pass, at +0.022 ns in the flow, which
sign-off read as -0.198 ns on the recovery path from ``rst_pix_n`` to ``u_result_merge`` (continuous integration's
layout check). With the rebuilt reset tree on Metal3 to Metal5 the flow read +0.581 ns and sign-off +1.082 ns.
A gate simulation from random values first failed on the SRAM models' BIST enable check, which took the random
level at time 0 and a gated clock's first long gap for real (record ``sram_models``); both were corrected in the
models. ``make signoff`` on a clean clone of commit ``a671e58`` gave:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   Release 1.1            Release 1.2
=======================  =====================  =====================
setup, hold              +1.302 ns, +0.110 ns   +1.082 ns, +0.116 ns
power                    301.4 mW               303.3 mW
static drop              0.789 %                0.795 %
mutants, all, control    28 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches          99.8 %, 99.4 %         99.8 %, 99.4 %
=======================  =====================  =====================

Survivors at the top are 12 and 25 of the main draw and 99 of the control draw. The release bar
``signoff run signoff/ninebark_glm.toml -j 6 --release`` ran on the build with the clone's lane report and
figures:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 31 passed; not applicable: frozen, rebuilt, faults

The project's clock tree check reads 0.314 ns of skew on the whole pixel clock at the slow corner and 0.367 ns
at the fast one, over the 0.3 ns target that release 1.1 met.

Release 1.3
-----------

The pixel pins stand on the notch's north edge, the input stage in a region above them, and the clock stage
balances the lane pins (record ``ninebark_glm_clock``, release 1.3). With the lane of release 1.3 signed off,
``signoff run signoff/ninebark_glm.toml -j 12 --record`` on the build of commit ``95c9e10`` gave:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   Release 1.2            Release 1.3
=======================  =====================  =====================
setup, hold              +1.082 ns, +0.116 ns   +1.273 ns, +0.118 ns
pixel inputs             +2.506 ns, +0.130 ns   +3.384 ns, +0.179 ns
power                    303.3 mW               302.7 mW
static drop              0.795 %                0.807 %
clock skew (own check)   0.314 ns, 0.367 ns     0.222 ns, 0.169 ns
mutants, all, control    28 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches          99.8 %, 99.4 %         99.8 %, 99.4 %
=======================  =====================  =====================

The worst setup path lies inside the input stage, from ``u_input_stage.beat[1]`` to ``error_count[14]``
(+1.273 ns), and the reset's worst recovery, from ``rst_pix_n`` into the north pipe, is +1.876 ns. Sign-off raised nothing about pins on the L's inner
edge: its routing check reads 0 violations and 0 shorts. The flow's router marks each pixel pin where its shape
meets the notch (133 markers, DRT-9950), which sign-off's DRC does not.

The release bar ran in the same ``make signoff`` on a clean clone of the release commit ``f13c6c0``, after the
lane's, on a top layout equal to the build's byte for byte (DEF, GDS). ``make signoff`` then ran every own check
and exited 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ninebark_glm: 31 passed; not applicable: frozen, rebuilt, faults
   clock tree: PASS ninebark_glm slow clk_pix, insertion 2.642 to 2.864 ns, skew 0.222 ns (bound 0.300)
   clock tree: PASS ninebark_glm fast clk_pix, insertion 1.169 to 1.338 ns, skew 0.169 ns (bound 0.300)
   static drop: PASS, VDD VSS of both levels and from tap to lane cell within 2% at 1.25 times the runs' power
   current density: PASS, VDD VSS within 70% of the limit at 1.25 times the run's current

Release 1.4
-----------

The top drops its blanket antenna diodes, keeps hold 0.14 ns in hand, and holds the clock gates and buffers of the
input stage in its region (record ``recovery``). With the lane of release 1.4 signed off,
``signoff run signoff/ninebark_glm.toml -j 14 --record`` on the build of commit ``eb6454b`` gave:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   Release 1.3            Release 1.4
=======================  =====================  =====================
setup, hold              +1.273 ns, +0.118 ns   +1.004 ns, +0.121 ns
pixel inputs             +3.384 ns, +0.179 ns   +3.070 ns, +0.147 ns
power                    302.7 mW               303.4 mW
static drop              0.807 %                0.810 %
clock skew (own check)   0.222 ns, 0.169 ns     0.236 ns, 0.187 ns
placed cells             8,923                  7,374
mutants, all, control    28 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches          99.8 %, 99.4 %         99.8 %, 99.4 %
=======================  =====================  =====================

The worst setup path is the pixel reset's recovery into the result merge (``rst_pix_n`` to
``u_result_merge.res_data[22]``, +1.004 ns), and the worst hold end is inside the input stage
(``active_set[46]`` to ``active_set[51]``, +0.121 ns). The pixel input figures are the sign-off extraction timed in
the layout tool's timer, which read the same +0.063 ns as sign-off on a trial layout. Before the input stage's
clock gates and buffers stood in its region, the same run failed its port skew check (0.84 ns, at most 0.5 ns).

The release bar ran in the same ``make signoff`` on a clean clone of the release commit ``948c0fa``, after the
lane's, on a top layout equal to the build's byte for byte (DEF, GDS). ``make signoff`` then ran every own check
and exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ninebark_glm: 31 passed; not applicable: frozen, rebuilt, faults
   clock tree: PASS ninebark_glm slow clk_pix, insertion 2.651 to 2.887 ns, skew 0.236 ns (bound 0.300)
   clock tree: PASS ninebark_glm fast clk_pix, insertion 1.167 to 1.354 ns, skew 0.187 ns (bound 0.300)
   constant nets: PASS, 266 constant nets, 266 tie cells, 0 buffered constant nets, 0 repeaters carrying a constant
   static drop: PASS, VDD VSS of both levels and from tap to lane cell within 2% at 1.25 times the runs' power
   current density: PASS, VDD VSS within 70% of the limit at 1.25 times the run's current

Release 1.5
-----------

Port buffers that stood more than 100 um from their pins stand beside them, and the top is built on the lane views
of release 1.5, which are timed on sign-off's extraction (record ``views``). With the lane of release 1.5 signed
off, ``signoff run signoff/ninebark_glm.toml -j 14 --record`` on the build of commit ``c728ef7`` gave:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   Release 1.4            Release 1.5
=======================  =====================  =====================
setup, hold              +1.004 ns, +0.121 ns   +1.173 ns, +0.100 ns
pixel inputs             +3.070 ns, +0.147 ns   +3.294 ns, +0.168 ns
power                    303.4 mW               304.2 mW
static drop              0.810 %                0.811 %
clock skew (own check)   0.236 ns, 0.187 ns     0.232 ns, 0.187 ns
placed cells             7,374                  7,214
mutants, all, control    28 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches          99.8 %, 99.4 %         99.8 %, 99.4 %
=======================  =====================  =====================

The worst setup path is in the shift mode, from ``trst_n`` to the TAP's ``tdo`` register (+1.173 ns), and the
worst hold end is inside the input stage (``active_set[58]`` to ``active_set[43]``, +0.100 ns). The pixel input
figures are the sign-off extraction timed in the layout tool's timer, as for release 1.4, where the same session
gives +3.070 ns and +0.147 ns.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``d88ee44``, with the locked limits and testbench beside it. It ran after the lane's, on a top
layout equal to the build's byte for byte (DEF, GDS, the three Liberty views and the cut LEF):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ninebark_glm: 31 passed; not applicable: frozen, rebuilt, faults
   clock tree: PASS ninebark_glm slow clk_pix, insertion 2.990 to 3.222 ns, skew 0.232 ns (bound 0.300)
   clock tree: PASS ninebark_glm fast clk_pix, insertion 1.314 to 1.501 ns, skew 0.187 ns (bound 0.300)
   view timing: PASS ninebark_glm, 6372 arcs at 3 corners, none optimistic beyond 10 ps at the notes' slew and load
   abstract layout: PASS, 377 pins compared, 7 layers compared, 0 shapes uncovered, 133 of 133 pixel pins on the
   notch edge, 0 of 5 checks failed, 2 s

Release 1.6
-----------

The register handshake is armed again after ``rst_pix_n`` only once the bus side has seen the pixel side not
ready, the STATUS events cross as requests with an acknowledge, and the read data has no reset (record
``crossings``). The top was laid out again from that RTL on the lane of release 1.6, and its pixel pins' port
buffers now join the input stage region beside their pins. With the lane of release 1.6 signed off, ``signoff run
signoff/ninebark_glm.toml -j 12 --record`` on the build of commit ``6a20cd9`` gave:

.. code-block:: text

   SIGNOFF PASS ninebark_glm: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   Release 1.5            Release 1.6
=======================  =====================  =====================
setup, hold              +1.173 ns, +0.100 ns   +1.934 ns, +0.100 ns
pixel inputs             +3.294 ns, +0.168 ns   +3.540 ns, +0.164 ns
power                    304.2 mW               299.3 mW
static drop              0.811 %                0.797 %
clock skew (own check)   0.232 ns, 0.187 ns     0.299 ns, 0.177 ns
placed cells             7,214                  7,349
mutants, all, control    28 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches          99.8 %, 99.4 %         99.8 %, 99.4 %
=======================  =====================  =====================

The pixel input figures of release 1.6 are sign-off's own timing of the func mode (setup at the slow corner, hold
at the fast one); those of release 1.5 came from the layout tool's timer on the sign-off extraction. The pixel
clock's skew over the whole unit is 1 ps inside the 0.3 ns limit at the slow corner, with arrivals from 2.566 to
2.864 ns by the clock tree check. Sign-off's port skew item names the west fail-bit register
``u_fail_west.out_data[10]`` as the latest port register (2.865 ns).
A first build of this release without the region for the port buffers had 0.237 ns of skew, but its timing view
was 0.0105 ns optimistic on the hold of ``s_axis_pix_tdata[46]``, whose buffer stood 256 um from its pin. The
own checks all pass on these layouts, view timing at 0.004 ns of worst optimism.

The release bar ran in ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit ``6bf423e``, with the locked limits beside it, on a top layout equal to the build's byte for byte
(DEF, GDS, the three Liberty views and the cut LEF):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ninebark_glm: 31 passed; not applicable: frozen, rebuilt, faults
   clock tree: PASS ninebark_glm slow clk_pix, insertion 2.566 to 2.864 ns, skew 0.299 ns (bound 0.300)
   clock tree: PASS ninebark_glm fast clk_pix, insertion 1.127 to 1.304 ns, skew 0.177 ns (bound 0.300)
   view timing: PASS ninebark_glm, 6372 arcs at 3 corners, none optimistic beyond 10 ps at the notes' slew and load
   abstract layout: PASS, 377 pins compared, 7 layers compared, 0 shapes uncovered, 133 of 133 pixel pins on the
   notch edge, 0 of 5 checks failed
