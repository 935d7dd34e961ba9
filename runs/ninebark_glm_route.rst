Top routing
===========

Run ``ninebark_glm/route`` and ``ninebark_glm/eco`` through ``make gds LEVEL=ninebark_glm``, first on the top
RTL with generated lane names and then, for the last column of figures, on the RTL with the lanes named
``u_lane0`` to ``u_lane3`` and with the fill ends of record ``ninebark_glm_signoff``. The four lanes
are hard blocks from the abstract of the routed lane (record ``glm_lane_route``), with one timing view
per corner, each written in its own session from constraints without the slow library's driving cells.
Lane figures inside this run rest on those views.

Results
-------

=================================  ============================  ============================
Figure                             First run                     Last run
=================================  ============================  ============================
die                                4,660 x 3,650 um, notch       the same
                                   1,864 x 1,460 um
channels                           24.96 um (vertical), 24.78    the same
                                   um (horizontal)
west strip, north corridor         100 um, 50 um                 the same
top cells (placed, decap, fill)    7,627, 11,646, 6,258          8,211, 11,506, 18,172
scan chains                        848 and 847 (clk_pix), 119    the same
                                   (hclk), 114 (tck)
clk_pix top registers              3.30 to 3.60 ns               about the same
lane clock pins                    1.54 to 1.70 ns               not recorded
largest register clock slew        98 ps                         74 ps
worst setup slack                  +1.153 ns                     +0.998 ns
total negative slack               0                             0
worst hold slack                   +0.093 ns                     +0.113 ns
global route overflow              0 (253 edges over the         0 (462 edges over the
                                   reduced capacity)             reduced capacity)
router markers                     0                             0
antenna violations                 0 (1,335 boundary diodes)     1 after routing, 0 after
                                                                 the ECO (1,397 diodes)
=================================  ============================  ============================

Long link and BIST return
-------------------------

The trial global route of the previous placement found about 1,013 congested gcells, up to twice their
capacity, nearly all in the horizontal channel. That channel carried the stripe 1 to 2 link, lane 2's
BIST fail bits and the clock, reset and test wiring. The channels must stay at 25 um, so these wires
now run in a corridor along the north edge instead. The north margin grew from 20 to 50 um and keeps its
rows for the repeaters, and three placement regions fix the route of the pipeline stages:

===================  ==========================================  ==========================================
Region               Contents                                    Place
===================  ==========================================  ==========================================
``link_arm``         ``u_arm0_*``, ``u_arm1_*``, ``u_fail_arm``  north end of the east arm, beside
                                                                 ``u_lane1``'s link pins
``link_corridor``    ``u_west0_*``, ``u_fail_west``              west end of the north corridor
``link_west``        ``u_west1_*``                               west strip, beside ``u_lane2``'s link pins
===================  ==========================================  ==========================================

The long stage from the arm to the corridor's west end is about 3.6 mm and meets setup with 4.0 to
4.4 ns to spare:

.. code-block:: text

   g_link_12.u_west0_eastward.out_data[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.59    6.18    4.41 (MET)
   g_link_12.u_arm1_westward.out_data[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.42    6.41    4.01 (MET)
   u_fail_arm.out_data[13]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.39    6.25    4.14 (MET)

West strip
----------

The first global route with the corridor failed in the west strip, which now takes the link's way
down to ``u_lane2`` as well as the lane 0 results on their way to the merge register:

.. code-block:: text

   [WARNING GRT-1285] 286 nets must cross the edge of the area from (0.0, 0.0) to (64.8, 3146.4) um,
   but at these settings the router counts 264 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Repair buffers that found no room in the strip had also gone into the mouth of the horizontal channel
(251 % there). The strip is a margin of the die, not a channel between partitions, so it was widened
from 60 to 100 um. The die grew by 70 um in width and the notch stays at 40 % of each side.

=====================  =====================================  =====================================
Figure                 West strip 60 um                       West strip 100 um
=====================  =====================================  =====================================
global route           failed, 2,257 tracks over on 1,477     routed, no overflow
                       edges, 507 short of tracks
tightest spot          251 % (strip at the channel mouth)     91 %
worst setup slack      +0.162 ns after the tree               +1.153 ns routed
=====================  =====================================  =====================================

Clock tree
----------

The earlier top tree had 4.0 to 5.3 ns of latency and a slew of 3.3 ns at the lane clock pins. The
cause was the lane's view from the placed lane, whose ``clk_pix`` pin carried the 8.2 pF of all
9,300 lane clock pins. The view of the routed lane has 0.028 pF there, the root buffer of the lane's
own tree. With the same skew bound and leaf size as the lane, the top's registers now sit at 3.30 to
3.60 ns at the slow corner, and the tree reaches the lane pins at 1.54 to 1.70 ns, since the lane views
carry 1.5 to 1.9 ns of their own tree. The reset release into ``u_fail_arm``, which missed recovery by
0.06 ns on a trial tree, meets it now with +1.25 ns.

Antennas and decap
------------------

The lane's abstract has no antenna areas, so an ``sg13g2_antennanp`` stands beside each lane input pin
and beside each gate that a lane output drives, 1,335 in all, placed before global routing. Decap fills
the gaps of up to 60 um between the top's cells in the east arm (11,506 cells in the last run), before detailed routing.
Fill cells close the smaller gaps in all rows, and longer runs of empty row stay open, which spares about
300,000 filler instances in the open rows.

.. image:: ninebark_glm_route.png
   :width: 400

ECO
---

In the last run one net from the arm into ``u_lane3`` (``dist_in_cfg_data[15]``) came out of routing just
over the cumulative Metal3 ratio, and neither a diode nor a jumper cured it:

.. code-block:: text

   Pin:   g_stripe3.u_lane3/dist_in_cfg_data[15] (glm_lane)
     Layer: Metal3
       Cumulative area ratio:  200.38
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The rule gives no credit for the diode beside the pin. The top's ECO stage now reads the antenna
report of the routed database and puts a buffer beside each lane input that is listed, so that the long
wire ends at a cell of the kit. It then routes the touched nets again and lays the fill anew. The run
left no antenna violation and no router marker, and slack did not move (+0.998 ns, hold +0.113 ns).

What failed or was not checked
------------------------------

- Hold in the first run (+0.093 ns) was under the 0.1 ns repair margin, but positive at both corners.
- The stricter antenna deck of the kit was not run on the top's GDS of this run (see the last section).
- The decap amount is not derived from a current figure. It fills the gaps near the logic only.

VSS bridges and lane views with gate areas
==========================================

Run ``make gds LEVEL=ninebark_glm`` at commit ``160bf44``, on the lane of record ``glm_lane_route`` (routed repair
with margins). The picture above is of this run.

- Grid: a 20 um TopMetal2 bridge joins each north VSS tap to the first VSS strap over the lanes through a gap in
  the outermost VDD strap, and the north VDD taps stand 32 um east of the VSS taps (record ``ninebark_glm_ir``).
- Antennas: the lane's abstract gives its 220 input gate areas without a layer, so the router's check counts them
  on every layer. The 1,333 boundary diodes and the repair after global routing (35 diodes, then 20, then three
  jumpers) left no violation, and the ECO found none, so it added no buffer.
- Flow timing: with ``test_mode`` free, the flow had timed the reset pin into each lane's reset pin through the test
  bypass mux in one 8 ns cycle, a path that exists only in shift mode at 50 ns, and its repair strung about 40
  buffers along it (-1.54 ns at the ECO). The flow now leaves out that path's setup check at the top.
- Routed repair keeps drivers under 0.3 pF / 1.12 and aims setup 0.4 ns beyond zero, as in the lane.

=================================  ===================================================
Figure                             Value
=================================  ===================================================
worst setup slack, flow            +0.529 ns (sign-off +0.501 ns)
worst hold slack, flow             +0.135 ns (sign-off +0.126 ns)
global route                       no overflow; 2,048 tracks over the reduced capacity on
                                   1,494 gcell edges, all with free tracks
router markers                     0
antenna violations, flow           0
design area                        9.49 mm2, 56 %
=================================  ===================================================

A stricter copy of the kit's antenna deck, as the sign-off command's notes on closing give it (section
ihp-sg13g2), was run on this GDS (``klayout -b -r`` on a run-time copy outside the repository, 43 minutes on one
core) and reported no marker. That run has not been seen to fail on a damaged layout, and it is not part of the
project's checks.

Long top nets buffered for slew
===============================

Run ``make gds LEVEL=ninebark_glm`` at commit ``1182f58``, on the grid with both halves of the west-strip pair
(record ``ninebark_glm_ir``). Wires across the die, such as those of the stripe 1 to 2 link and the scan
outputs, were driven by small buffers at well over a nanosecond of slew. The worst was a size-1 buffer
(``max_cap4025``, ``sg13g2_buf_1``) that drove 281.8 fF into a west-strip link stage at 1.807 ns. The cells' own
limit of 2.5 ns allows that, so no repair touched these wires. Sign-off on the grid change alone read::

    slew/func/slow_1p08V_125C 0 pins over; worst g_link_12.u_west1_eastward.out_data[16]$_DFF_PN0_/D 1.807 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C 0 pins over; worst max_cap4025/X 281.8 fF (at most 300)

The route stage now sets a transition target of 0.8 ns, a tenth of the clock period, on the whole top, and runs
the electrical repair on the placed and clocked design before global routing. It found 36 nets over the target,
resized 623 cells and added 506 buffers. Those buffers lengthened the reset paths from ``rst_pix_n`` across the
die, which then read -2.32 ns of recovery on the placement's wire estimate, so setup repair runs right after it.
It reached -0.83 ns on that estimate. On the extracted wires the same paths read +0.12 ns, and the routed repair
took them to +0.41 ns. The routed repair does not hold the slew target, and the routed wires come out at up to
0.95 ns.

A first try set a target of 0.75 ns at placement, through the script that every stage runs after reading the
constraints. The timing-driven placement then grew its repair from 15% to 23% of the cell area, setup missed by
0.60 ns after placement and 1.05 ns after the tree, and global routing failed with 304 nets against 263 tracks across the west strip. It was
not kept.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func, slow corner)
     - Before (``build/signoff/slack_0``)
     - After (``build/signoff/slack_1``)
   * - worst slew on a top net
     - 1.807 ns
     - 0.948 ns
   * - largest load on a top driver
     - 281.8 fF
     - 104.6 fF
   * - setup, worst of every mode and corner
     - +0.804 ns
     - +0.155 ns (recovery from ``rst_pix_n``)
   * - setup, register paths
     - +0.804 ns
     - +1.646 ns
   * - recovery from ``rst_pix_n``
     - +1.449 ns
     - +0.155 ns
   * - hold, fast corner
     - +0.119 ns
     - +0.122 ns
   * - flow after the ECO
     - +0.515 ns setup, +0.126 ns hold
     - +0.432 ns setup, +0.128 ns hold, no router marker or antenna violation
   * - design area
     - 9.49 mm2, 56%
     - 9.50 mm2, 56%

Both sign-off runs were ``--only slack,electrical``. The worst slew still comes out 0.15 ns over the target
after routing, since the routed repair works only on setup, hold and capacitance. The recovery path from
``rst_pix_n`` keeps 0.155 ns, much less than before. The IR run on this layout (``build/signoff/ir_2``) read the
same drops as before the buffering, and sign-off's DRC passed on its GDS (``build/signoff/drc_1``, density not
checked). LVS, antennas at sign-off, gate simulation and flat timing were not run on it.

Pixel reset tree built again
============================

Run ``make gds LEVEL=ninebark_glm`` at commit ``0e27b4b``, on the lane of record ``glm_lane_clock`` (the tree
with 250 um leaves) and its timing views read back from SPEF (record ``ninebark_glm_flat``). On those views the
same top flow missed setup at every stage: -0.113 ns after placement, -0.384 ns after the tree and -0.492 ns
after the ECO, all on recovery from ``rst_pix_n`` into the west-strip link registers::

    input external delay 2.000 ... 50 buffers of about 0.11 ns ... g_link_12.u_west0_westward.out_data[22]/RESET_B
    -0.492   slack (VIOLATED)

The pixel reset drives the asynchronous reset of 1,695 top registers over the whole die. After placement its
tree held 427 buffers in up to 38 levels (341 in 24 levels on the previous lane views), most of them
``rebuffer`` cells that setup repair had strung along the tree. Those chains do not come apart in later repair.
The route stage now takes the 426 repair buffers of that tree out before the long-net repair, which builds it
again at the 0.8 ns transition target, and setup repair follows as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tree from placement)
     - After (tree built again)
   * - flow after the ECO, setup and hold
     - -0.492 ns, +0.111 ns
     - +1.312 ns, +0.110 ns
   * - sign-off setup and hold (``build/signoff/top_final_slack``)
     - not run
     - +1.244 ns, +0.110 ns
   * - worst slew on a top net
     - not run
     - 1.486 ns (``rebuffer4634``, ``sg13g2_inv_1``, 1.1 mm)

Two variants were tried in throwaway checkouts. Without the long-net repair the ECO read +0.438 ns. A second
electrical repair after the route stage's setup repair, meant to pull the worst slew back under the target,
missed setup by 0.81 ns after the ECO and raised the worst slew to 1.69 ns, so it was not kept. The slew target
still does not hold after routing, and the worst top net comes out at 1.49 ns, under the 1.81 ns of the
fifth sign-off run but over the 0.8 ns aimed at.

A later trace of that net on the layout of commit 18a7172 found it constant. ``rebuffer4634`` passes on the output
of a tie-high cell, through repair buffers, to ``u_reset_pipe1.release_shift[0]/D``, the first stage of a reset
pipe, whose D input is held at one. The flow's timer propagates no slew along a constant, so neither the route
stage's target nor the ECO's repair sees that net, while sign-off's slew check computes it. The net never switches.
An ECO transition target of 0.8 ns was tried on that layout, and the flow's timer found no driver over it. The
worst slew on a switching net was not read out of sign-off on its own.
