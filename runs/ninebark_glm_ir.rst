Top static IR drop
==================

Runs ``signoff run signoff/ninebark_glm.toml --only power,ir`` on the routed top after each grid change, at the
workload's power of 331 mW, of which 311 mW is drawn by the four lanes (77.9 mW each, from the lane's own run).
Each rail is fed at the plan's five taps, three on the north edge and two on the west, as single points on the
outermost strap of the rail.

The first whole run of the top read 2.57% on VDD and 2.56% on VSS against the top's share of 1.0%, worst inside
``u_lane3`` at the inside corner of the L. The TopMetal2 straps were 10 um wide at a 60 um pitch, and the north
taps stood at 15%, 45% and 80% of the width, the last one over the lightly loaded east arm.

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
     - Worst place
   * - first grid: TopMetal2 10 um at 60 um, north taps at 15/45/80%, west taps at 30/70%
     - 2.57%
     - 2.56%
     - ``u_lane3`` (2092, 908)
   * - TopMetal2 20 um (67% of the die, the rule allows 70%), north taps at 10/30/50%
     - 1.85%
     - 1.85%
     - ``u_lane3``
   * - 30 um TopMetal1 pair in the west strip, west taps at 20/45%
     - 0.65%
     - 1.97%
     - a clock buffer in the vertical channel (1423, 2707)
   * - channel TopMetal1 pair back to 4 um
     - 0.66%
     - 1.62%
     - ``u_lane0`` (750, 2710)
   * - north taps over the west strip, the vertical channel and the east arm's west end (1, 30.5 and 61%)
     - 0.66%
     - 1.24%
     - ``u_lane0``
   * - west taps at 25 and 72%, one facing each row
     - 0.68%
     - 1.12%
     - ``u_lane3`` (2084, 909)
   * - a 20 um TopMetal2 bridge from each north VSS tap through a gap in the outermost VDD strap to the first
       VSS strap over the lanes; north VDD taps 32 um east of the VSS taps; lanes at 79.6 mW each, 338 mW in all
     - 0.70%
     - 1.09%
     - ``u_lane3`` (2084, 909)
   * - the same bridges 60 um wide (trial with ``--only power,ir``, not kept)
     - 0.70%
     - 1.08%
     - ``u_lane3`` (2084, 909)

VSS stays above its share. Its outermost north strap lies in the 50 um corridor above the lanes, so it touches no
lane's TopMetal1 and reaches the straps over the lanes only through the top's own TopMetal1 in the west strip, the
vertical channel and the east arm. VDD's outermost strap overlaps the lanes' edge and feeds them directly. Adding
the lane's own 0.055%, the worst path from a tap to a lane cell drops 1.18%, inside the requirement's 1.6% at
workload power, but the share that the plan gives the top is not met, and the item stays open in
``signoff/pending``.

The bridges from the north VSS taps to the VSS strap over the lanes took VSS only from 1.12% to 1.09% (run
``ninebark_glm_signoff``, fourth), and bridges three times as wide gained another 0.005%, so the bridges are not
what limits the drop. The current-density check shows most VSS current entering at the two west taps (the worst
wire is a lane's TopMetal1 pin beside the lower west tap, at 62.8% of the allowed 70%), so the remaining drop lies
along the TopMetal2 straps from the west edge to the east end of the south row, about 2 mm away. With the lane's
own 0.058% the path from tap to lane cell drops 1.15%. Wider or denser TopMetal2 is not possible within the
layer's density limit, and more taps would depart from the plan's five a rail. Neither was tried.

The current density check of the project (``make -f checks.mk current-density``) passed on the lane's run: the worst segment
is a VSS Metal1 rail at 30.1% of the allowed 70% of the limit at 1.25 times the workload's current.

On the runs ``glm_lane_signoff`` (fourth) and ``ninebark_glm_signoff`` (fourth), after the check learned to
place every segment of the IR runs' current files, it passed at both levels with no segment unplaced: the lane's
worst is a VDD Metal1 cell rail at 27.5% of the allowed 70%, the top's a lane TopMetal1 pin beside the lower west
VSS tap at 62.8%, then its 20 um TopMetal2 west VSS strap at 49.5%.

VSS half of the west-strip pair
===============================

VSS read 1.09% and VDD 0.70% with the same taps, strap widths and load, so we broke the worst drop of each rail
into its parts before changing the grid again. The IR run's current files give the current in every resistor of
the grid, and OpenROAD's ``write_pg_spice`` on the same layout, with the layer resistances of the IR run, gives
each resistor's value. The voltage of a node is then the smallest sum of current times resistance over any path
from a tap, which gave 13.071 mV for the worst VSS node against the run's 13.1 mV. From the worst node we followed
the resistor that carries the most current towards a tap, back to the tap, and added up its drops by part. Where
currents split, another path gives another split, but the parts always add up to the worst drop. This analysis
was a one-off and is not part of the repository.

The table is for the worst node of each rail, in ``u_lane3``. The lane's TopMetal1 straps are pins in the top's
model, and the top's analysis uses them as wires between its TopMetal2 straps. The lane's own 0.058% below them
comes from the lane's run. The vertical channel pair lay on neither worst path.

.. list-table::
   :header-rows: 1

   * - Part of the worst path
     - VSS before
     - VDD before
     - VSS after
     - VDD after
   * - tap and north bridge (TopMetal2 within 60 um of the tap)
     - 0.215%
     - 0.017%
     - 0.032%
     - 0.178%
   * - TopMetal2 straps
     - 0.103%
     - 0.158%
     - 0.148%
     - 0.144%
   * - TopMetal2 to TopMetal1 vias at the lane pins
     - 0.020%
     - 0.013%
     - 0.016%
     - 0.013%
   * - TopMetal1 in the channels
     - 0
     - 0
     - 0
     - 0
   * - west strip and east arm TopMetal1 with their vias
     - 0.408%
     - 0.299%
     - 0.213%
     - 0.182%
   * - lane TopMetal1 straps in the top's model
     - 0.344%
     - 0.195%
     - 0.417%
     - 0.378%
   * - cell rails and via stacks of the top
     - 0
     - 0.021%
     - 0.004%
     - 0
   * - top in all (sign-off's figure)
     - 1.090%
     - 0.703%
     - 0.830%
     - 0.895%
   * - lane's own grid (lane run)
     - 0.058%
     - 0.058%
     - 0.058%
     - 0.058%
   * - tap to lane cell
     - 1.148%
     - 0.761%
     - 0.888%
     - 0.953%

VSS lost to VDD at its west taps, which carry 186 of the 282 mA. The 30 um TopMetal1 strap in the west strip
existed only on VDD. The grid script drew the pair at one offset, VSS first, and the VSS half (2.4 to 32.4 um)
overlapped the core grid's VDD strap at 25.8 um, so pdngen left it out without an error. The west VSS taps then
reached the strip only through the core grid's 4 um straps. All 88.7 mA of the lower west tap ran 40 um along
its TopMetal2 strap (2.6 mV), went down through the vias into a 4 um strap (1.8 mV) and along it
(3.1 mV) before it reached the straps over ``u_lane2``.

The fix draws the pair one net at a time in the 48 um between the core grid's straps at 29.8 and 77.8 um, each
18 um wide at 4 um from its neighbours. pdngen leaves out a strap that overlaps another or stands 2 um from it,
so the pair cannot widen the core straps. VSS goes west, next to its taps, which stand 8 um west of the VDD
taps. VDD's tap leg now costs it 0.18%, which is why VDD rose.

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
     - Worst place
     - Out folder
   * - none, the fifth sign-off's layout again
     - 0.70%
     - 1.0895%
     - ``u_lane3`` (2084, 909)
     - ``build/signoff/ir_0``
   * - VSS and VDD halves of the west-strip pair, 18 um each, VSS west
     - 0.895%
     - 0.831%
     - ``u_lane3`` (2092, 908) and (2084, 909)
     - ``build/signoff/ir_1``
   * - the same grid after the long-net buffering of the route stage
     - 0.896%
     - 0.831%
     - ``u_lane3``
     - ``build/signoff/ir_2``

The last run read, at 338.4 mW::

    fail pending/*: nothing fails under the pending row ninebark_glm:ir: remove the row
    0.89567 % (at most 1), 10.7 mV at g_stripe3.u_lane3 (2092.04, 908.46)
    0.83092 % (at most 1), 9.97 mV at g_stripe3.u_lane3 (2084.04, 908.534)

Both rails now meet the top's share of 1.0%, and the row is gone from ``signoff/pending``. From tap to lane cell
the worst rail (VDD) drops 0.95%, against the requirement's 1.6% at workload power, or 1.19% against 2% at
1.25 times that power. The west taps now carry 204 mA on VSS and 208 mA on VDD.

Timing on the new grid (``--only slack,electrical``, ``build/signoff/slack_0``) met setup by +0.804 ns and hold
by +0.119 ns. The other candidates (the line-up of the top's VSS straps with the TopMetal1 of ``u_lane3``, the
channel pair and the via arrays at the lane pins) cost little on either path and were not changed.

The project's current-density check (``make -f checks.mk current-density`` with each run's current files and
layout) fails on the new grid, on Metal1 cell pins in the rows beside the third north VDD tap::

    ir_0  VDD   93.7% of the allowed 70% (within), Metal1 0.26 um wide (cell pins) at (2877.46, 3602.68): 0.6558 mA/um
    ir_1  VDD  133.4% of the allowed 70% (over), Metal1 0.26 um wide (cell pins) at (2891.20, 3609.54): 0.9341 mA/um
    ir_2  VDD  110.2% of the allowed 70% (over), Metal1 0.20 um wide (cell pins) at (2842.00, 3632.21): 0.7713 mA/um

That tap stands just east of the gap cut in the outermost VDD strap for the VSS bridge, so part of its current
crosses the gap on the Metal1 rails of the corridor rows. With VDD's west feed weaker, the tap now carries 26 mA
instead of 21 mA, and the spot was already at 94% before. Every other segment is within the limit. The worst
TopMetal1 is the ``u_lane2`` VDD pin beside the lower west tap at 73% of the allowed 70% (63% before), and the
worst VSS segment is at 48%. We did not fix this in time. Candidates are a VSS bridge that passes under the VDD
strap on TopMetal1 instead of a gap, so that the VDD strap stays whole, or the VDD half next to its taps and the
VSS half farther east, which would give VDD its old feed back and cost VSS its tap leg. The item stands in
``signoff/pending``.

Sign-off's DRC passed on the GDS of the last layout (``--only drc``, ``build/signoff/drc_1``), with the note
that density was not checked. By hand, the widest 200 um window of TopMetal1 around the strip holds about 34%
against the 70% limit. The whole sign-off run was not made. The figures rest on the lane's
abstract and the lane's own run for its power.

Current density beside the third north tap
==========================================

The west-strip pair left the project's current-density check failing on Metal1 cell pins in the corridor rows
under the third north bridge. The outermost VDD strap is cut there for the VSS bridge, and the third VDD tap feeds
both sides of the cut, so part of its current crossed the gap on the rows' Metal1 rails. Each change was judged
with ``signoff run signoff/ninebark_glm.toml --only power,ir,slack,electrical`` on the routed top and
``make -f checks.mk current-density`` on that run, all on the lane of record ``glm_lane_clock`` (67.3 mW a lane,
289.4 mW in all):

.. list-table::
   :header-rows: 1

   * - Layout (run folder)
     - Worst segment, share of the allowed 70%
     - VDD drop
     - VSS drop
   * - west-strip pair, bridge at x 2842.6 um, VDD tap east of the gap (``top_ir_final``)
     - 106.9%, Metal1 rail in the gap at (2864.5, 3594.6)
     - 0.760%
     - 0.705%
   * - VDD tap west of the gap (``top_ir_final2``)
     - 112.2%, Metal1 rail at (2799.5, 3602.6)
     - 0.762%
     - 0.705%
   * - one more TopMetal1 pair under that tap (``top_ir_final3``)
     - 100.1%, Metal1 rail at (2831.3, 3617.1)
     - 0.758%
     - 0.703%
   * - bridge moved between two core pairs, to x 2862.64 um, tap east (``top_ir_final4``)
     - 117.4%, Metal1 rail in the gap
     - not read
     - not read
   * - the same, tap west (``top_ir_final5``)
     - 119.5%, Metal1 rail in the gap
     - not read
     - not read
   * - bridge between the pairs, tap east, TopMetal1 VDD plate across the gap (``top_ir_final6``, kept)
     - 66.8%, Metal1 rail at (2840.9, 3632.9)
     - 0.756%
     - 0.705%

Moving the tap or adding straps only moved the hot rail, since the current still had to cross the cut. The kept
layout gives it a path of its own: a TopMetal1 plate as tall as the strap, from the VDD strap of the core pair
west of the gap to a via stack just east of it. The bridge now stands between two core pairs, so the plate crosses
no VSS strap, and the third north taps moved 20 um east (VSS centre x 2872.6 um, VDD 2904.6 um). The third
layout's extra pair changed the placement and the top then missed recovery from ``rst_pix_n`` by 0.217 ns in
sign-off, so it was dropped. In the kept layout setup is +1.244 ns and hold +0.110 ns.

From tap to lane cell the worst rail now drops 0.756% + 0.047% = 0.80%, against the requirement's 1.6% at
workload power (1.0% against 2% at 1.25 times that power). The worst current density of the top is 66.8% of the
allowed 70%, on a Metal1 rail west of the plate, and of the lane 30.8%.
