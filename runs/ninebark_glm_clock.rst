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
