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
layer's density limit, and more taps would depart from the plan's five a rail; neither was tried.

The current density check of the project (``make current-density``) passed on the lane's run: the worst segment
is a VSS Metal1 rail at 30.1% of the allowed 70% of the limit at 1.25 times the workload's current.

On the runs ``glm_lane_signoff`` (fourth) and ``ninebark_glm_signoff`` (fourth), after the check learned to
place every segment of the IR runs' current files, it passed at both levels with no segment unplaced: the lane's
worst is a VDD Metal1 cell rail at 27.5% of the allowed 70%, the top's a lane TopMetal1 pin beside the lower west
VSS tap at 62.8%, then its 20 um TopMetal2 west VSS strap at 49.5%.
