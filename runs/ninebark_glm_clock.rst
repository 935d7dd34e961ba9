Top pixel clock: routed tree repair
===================================

Run ``ninebark_glm_clock``, commit 18a7172. The clock tree check (``make -f checks.mk clock-tree
LEVEL=ninebark_glm``) read sign-off's extraction of the routed top from a run of the slack item alone
(``signoff run signoff/ninebark_glm.toml --only slack``, 6 cores). Each lane counts at its clock pin's arrival plus
the longest insertion delay of its timing view.

Cause
-----

On the layout of the top's seventh sign-off run, the pixel clock spread over 0.319 ns at the slow corner, against
the bound of 0.3 ns in the specification's clocking section::

    clock tree: FAIL ninebark_glm slow clk_pix, insertion 2.967 to 3.286 ns, skew 0.319 ns (bound 0.300)
    earliest g_south_pipe[0].g_stage.u_stage.out_data[2]$_DFF_PN0_/CLK (register)
    latest u_lane0/clk_pix (block)

The early end is the input stage and the two pipes (192 registers at 2.97 to 3.00 ns). The late end is lanes 0, 1
and 2 at 3.25 to 3.29 ns, and the fail registers and stripe link beside them at up to 3.26 ns. The lanes' branch
of the tree has nine levels to lane 0, 1 and 2 and eight to lane 3, which arrives at 3.06 ns. At the clock stage
the tree builder balanced against its placement estimate, which put the registers 0.4 ns later than sign-off reads
them and the lane pins only 0.24 ns later. Relative to the lanes, the estimate priced the registers' branches
0.16 ns higher than the extraction does, so the tree came out balanced on the estimate and early at the registers
once routed.

Fix
---

The top's ECO stage evens out the routed tree on the flow's extraction (``repair_clock_tree -max_skew 0.2``),
before the routed timing repair. The repair kept its first round and undid its second. It changed only drive
strengths: 38 clock gates' first buffers and 8 buffers of the tree went from size 16 to size 8, and one from size
8 to size 16, which delays the branches of the input stage and the pipes. No cell was added and the tree keeps 511
buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (seventh sign-off layout)
     - After
   * - clock tree check, ``clk_pix`` slow
     - 0.319 ns (2.967 to 3.286 ns)
     - 0.233 ns (3.056 to 3.289 ns)
   * - clock tree check, ``clk_pix`` fast
     - 0.287 ns (1.361 to 1.648 ns)
     - 0.269 ns (1.377 to 1.646 ns)
   * - registers only, slow
     - 2.967 to 3.258 ns
     - 3.056 to 3.236 ns
   * - lane pins with view insertion, slow
     - 3.058 to 3.286 ns
     - 3.117 to 3.289 ns
   * - sign-off setup and hold (slack item)
     - +1.244 ns, +0.110 ns
     - +1.302 ns, +0.110 ns
   * - ``hclk`` and ``tck``, slow
     - 0.022 and 0.025 ns
     - 0.022 and 0.025 ns

The repair's own report counts skew differently and read 523 ps before and 465 ps after its first round. The
layout was built twice, in two checkouts, with byte-identical DEFs.

Not checked here
----------------

The whole sign-off of this layout is a run of its own (``ninebark_glm_signoff``). The slack item alone does not
check electrical limits, antennas, DRC or the clocks item. The fast corner keeps 31 ps to the bound and the slow
corner 67 ps. A bound under 0.2 ns was not tried, since the lanes' own pins already spread by 0.17 ns at the slow
corner.

Release 1.3: pins at the notch, lane pins balanced
--------------------------------------------------

Release 1.2 missed the bound at both corners on its clean clone: 0.314 ns slow and 0.367 ns fast. The tree was
listed cell by cell on sign-off's extraction of releases 1.1 and 1.2 (``scripts/clock_paths.tcl``).

==============  ===================================================================================================
Case            Earliest and latest sink (arrival with a lane's longest view insertion, tree level)
==============  ===================================================================================================
slow, 1.1       ``u_input_stage.in_data[124]`` and ``g_stripe2.u_lane2/clk_pix``, 0.233 ns apart
slow, 1.2       3.243 ns ``u_input_stage.line[0]``, level 22 behind ``clockgate$_50``, 15 um from it. 3.557 ns
                ``u_lane0/clk_pix``, pin at 1.713 ns on level 10, 666 um from its leaf buffer
fast, 1.1       ``u_input_stage.in_data[124]`` and ``u_lane0/clk_pix``, 0.269 ns apart
fast, 1.2       1.436 ns ``u_input_stage.line[0]``. 1.803 ns ``u_lane0/clk_pix``, pin at 0.817 ns
==============  ===================================================================================================

Two parts of the tree set these figures. The lanes count at their view's longest insertion, which grew with the
lane's own spread from 1.859 to 1.955 ns at the slow corner (record ``glm_lane_clock``, release 1.3), so every
lane came 0.1 ns later against the top's registers. Among the lanes, ``u_lane3``'s branch has eight levels and the
others ten, and its pin sees the clock 0.21 to 0.26 ns ahead of the others at the slow corner (1.452 against 1.655
to 1.713 ns). At the fast corner the lanes come last, 0.07 to 0.2 ns after the latest register.

With the pixel pins on the notch's north edge the tree's root moved to the notch's inside corner. Built again, the
builder left ``u_lane3``, the lane nearest the root, two levels shallower than the others, 0.22 ns ahead of them on
its own placement estimate. It reports that tree as within its aim, so a tighter ``-max_skew`` (0.2 ns) only
moved the spread to the registers (0.345 ns slow on the flow's extraction) and was not kept.

Fix
~~~

- Lane pins: after the tree, the clock stage puts ``sg13g2_buf_8`` cells ahead of any lane clock pin that
  sees the clock more than 0.08 ns before the latest lane pin at the slow corner, and legalises them. Two
  buffers went ahead of ``u_lane3``, and the four pins then lie within 0.065 ns on the estimate.
- Trunks: the route stage holds the clock nets that drive tree cells near their estimated length, as in the lane.
- Repair: the east arm is mostly empty, and setup repair had stopped where 1 % of the period cost 2.4 % of area,
  with the pixel reset's recovery into the west corridor at +0.163 ns by sign-off. Repairs at the route and ECO
  stages may now spend ten times more area for period. The routed setup margin is 1.2 ns and the hold margin
  0.13 ns, since sign-off read the top's worst setup 0.09 ns and the pixel inputs' hold 3 ps under the flow.

Each step was judged on sign-off's extraction (``signoff run ... --only parasitics,slack`` and the clock tree check)
on a build of its own:

==========================================  =================  ==============  ===============
Top built on the new lane views             Skew slow / fast   Setup (ns)      Hold (ns)
==========================================  =================  ==============  ===============
pins at the notch, tree as in release 1.2   0.315 / 0.152      +0.163          +0.125
with held trunks                            0.275 / 0.172      +0.285          +0.125
with held trunks and repair price           0.275 / 0.152 (1)  +0.999          +0.125
as above and lane pins balanced             0.225 / 0.163      +1.053          +0.097
as above, margins 1.2 and 0.13 ns           0.222 / 0.169      +1.273          +0.118
==========================================  =================  ==============  ===============

(1) Skew on the flow's own extraction, setup and hold on sign-off's.

Results on the top's whole sign-off run of release 1.3 (record ``ninebark_glm_signoff``), against the release 1.2
clone, with the lane of release 1.3 in the release 1.3 column:

==================================  ========================  ========================
Figure                              Release 1.2               Release 1.3
==================================  ========================  ========================
pixel clock skew, slow corner       0.314 ns (3.243 to        0.222 ns (2.642 to
                                    3.557 ns)                 2.864 ns)
pixel clock skew, fast corner       0.367 ns                  0.169 ns
margin to the 0.3 ns bound          none                      0.078 ns slow, 0.131 ns
                                                              fast
setup slack, slow corner            +1.082 ns                 +1.273 ns
hold slack, fast corner             +0.116 ns                 +0.118 ns
pixel inputs, setup slow and hold   +2.506 ns, +0.130 ns      +3.384 ns, +0.179 ns
fast
clock buffers                       530                       506, with the lane
                                                              pins' two
clock gates                         72                        72
hold buffers                        198                       146
clock buffers' power (top cells)    6.62 mW                   6.35 mW
unit power at the workload          303.3 mW                  302.7 mW
==================================  ========================  ========================

``hclk`` and ``tck`` stay within 0.052 ns. The run gives ``SIGNOFF PASS`` with 30 checks. Its DRC is clean although
the flow's router reports 133 markers, one a pixel pin, where each pin's shape meets the notch: the router counts
the notch as an obstruction (DRT-9950), and no wire can mend that.
