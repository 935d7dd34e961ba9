Ninebark-GLM integration notes
==============================

Ninebark-GLM is delivered as one hardened block, ``ninebark_glm``, that contains four copies of the hardened lane
``glm_lane``. The chip places only the top. The lane's views come along for flat timing and for debugging, since
the top's netlist instantiates the lane by name. The lane's ports are specified in the interface document,
section "Lane ports", and a bench of its own checks it there.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``. Release 1.6 has new layouts of both
levels from the RTL of that release, those of the whole sign-off runs at commit ``6a20cd9``. Its views are timed
on sign-off's own extraction, and the top's abstract opens the pixel pins to the notch. Pins, outlines and the
power grid are those of release 1.4. Record ``views`` compares every view with the layout that it stands for.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``ninebark_glm.gds``
     - the top with the four lanes merged in, cell for cell
     - the flow's GDS stage of the top, then a check that the lane cell in it equals the lane's own GDS in every
       cell, instance count and shape count
   * - ``glm_lane.gds``
     - the lane
     - the flow's GDS stage of the lane
   * - ``ninebark_glm.lef``, ``glm_lane.lef``
     - abstracts with pins, supply taps and obstructions
     - the flow's abstract stage. The top's obstructions are then cut to its notched outline, which is also given
       on the OVERLAP layer, and kept 0.21 um clear of the pixel pins on the notch's edge.
   * - ``ninebark_glm_slow.lib``, ``_typ.lib``, ``_fast.lib``, and the same for ``glm_lane``
     - timing views at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and −40 C
     - the flow's abstract stage, one corner per session (see below)
   * - ``ninebark_glm.v``, ``glm_lane.v``
     - the routed netlists, with scan stitched
     - the flow's ECO stage
   * - ``ninebark_glm_CORNER.spef``, ``glm_lane_CORNER.spef``
     - parasitics at the slow, typical and fast corners
     - sign-off's extraction (``signoff run ... --only parasitics``), which the abstract stage runs on each level
       for its timing views
   * - ``ninebark_glm_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``, and the same for ``glm_lane``
     - the constraints of each mode, written out whole with the port budgets resolved against the routed clock tree
     - one session a mode on the routed level

The project's own checks hold the views to the layouts: ``make -f checks.mk view-timing``, ``view-ports`` and
``abstract-layout`` (record ``views``).

Outline and pins
----------------

The die is 4,660 um by 3,650 um with its southeast corner notched for the chip's sensor receiver. The notch is
1,864 um wide and 1,460 um high, so its west edge stands at x = 2,796 um and its north edge at y = 1,460 um. The GDS
has no shape in the notch, and its outline is drawn on prBoundary.boundary (189/4) as the L-shaped polygon. The
abstract blocks only the L, so the receiver can be placed in the notch and wired to the pixel pins above it. The
block keeps its cells 4.8 um inside every edge, and the lane array stands 52 um west of the notch.

Signal pins are 1.0 um by 0.2 um on the die edge, on Metal3 at a 0.84 um pitch on the west edge, and on Metal2 at a
0.96 um pitch on the north edge and on the notch's north edge. The pixel pins therefore stand inside the block's
bounding box, on the L's inner edge at y = 1,460 um, and are reached from the notch. Coordinates are pin centres from
the block's origin at its southwest corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Span (um)
   * - pixel stream, with ``clk_pix`` and ``rst_pix_n`` among them (133 pins)
     - notch's north edge, Metal2
     - x 2,835.8 to 2,962.6
   * - results (83 pins)
     - west edge, Metal3
     - y 2,552.8 to 2,621.6
   * - AHB-Lite with ``hclk``, ``hresetn`` and ``irq`` (96 pins)
     - north edge, Metal2
     - x 2,833.9 to 2,925.1
   * - TAP (5 pins)
     - north edge, Metal2
     - x 2,926.1 to 2,929.9
   * - ``scan_in`` and ``scan_out`` bits 20 to 23
     - north edge, Metal2
     - x 2,940.5 to 2,947.2
   * - scan bits of lanes 0 and 2
     - north edge, Metal2
     - x 6.7 to 25.0
   * - ``scan_en``, ``test_mode`` and the scan bits of lanes 1 and 3
     - north edge, Metal2
     - x 1,411.2 to 1,431.4

Power
-----

The block is fed on TopMetal2 at five taps per rail from the chip's ring, three on the north edge and two on the
west edge. Each tap is a 20 um square pin on the outermost strap of its rail, named after its edge
(``VDD_north_0`` and so on).

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD centre (um)
     - VSS centre (um)
   * - north 0, over the west strip
     - (88.6, 3593.6)
     - (56.6, 3627.6)
   * - north 1, over the vertical channel
     - (1463.3, 3593.6)
     - (1431.3, 3627.6)
   * - north 2, at the west end of the east arm
     - (2904.6, 3593.6)
     - (2872.6, 3627.6)
   * - west 0, facing the south row
     - (35.8, 893.6)
     - (27.8, 927.6)
   * - west 1, facing the north row
     - (35.8, 2633.6)
     - (27.8, 2667.6)

At each north VSS tap a 20 um TopMetal2 bridge runs south through a gap in the outermost VDD strap to the first VSS
strap over the lanes. Each north VDD tap stands 32 um east of its VSS tap, just past the gap. The chip's feed to a
north VSS tap must therefore come from the north and not cross the VDD strap.

The static drop is held to 2% per rail at 1.25 times the power of the sustained dense workload, which is 1.6% at
that power. The specification shares it as 1.0% for the top and 0.6% for each lane, since the two drops add along
the path from a tap to a lane cell. Sign-off takes the five taps of each rail as ideal sources at the supply, so the
chip's ring must hold the taps at the supply. Whatever the ring itself drops up to a tap is outside the figures below
and adds to them. Most of the current enters at the west taps. On an earlier layout of the same grid, at 338 mW,
they carried 204 mA of VSS and 208 mA of VDD out of about 282 mA a rail (record ``ninebark_glm_ir``, west-strip
pair).

.. list-table::
   :header-rows: 1

   * - Figure, at the workload's power
     - Value
     - Run
   * - power of the unit at 1.2 V
     - 299.3 mW, so about 0.25 A in each rail (0.31 A at 1.25 times)
     - ``ninebark_glm_signoff``, release 1.6
   * - drop in the top
     - 0.797% (9.6 mV)
     - ``ninebark_glm_signoff``, release 1.6
   * - drop in the lane
     - 0.060% at 69.8 mW a lane, the lane bench's workload
     - ``glm_lane_signoff``, release 1.6
   * - worst path from a tap to a lane cell
     - 0.86%, against 1.6%
     - ``make -f checks.mk ir-report`` on the sign-off runs of release 1.6
   * - worst current density at 1.25 times the power
     - 45.4% of the technology limit, against 70%, on a lane's TopMetal1 supply pin at (127, 905) um
     - ``make -f checks.mk ir-report`` on the sign-off runs of release 1.6

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
   * - ``clk_pix``
     - 8 ns
     - 0.25 ns, 0.05 ns
   * - ``hclk``
     - 20 ns
     - 0.25 ns, 0.05 ns
   * - ``tck``
     - 100 ns
     - 0.25 ns, 0.05 ns

The three clocks are asynchronous to each other, and the block has no clock dividers, muxes or generated clocks.
Every crossing is a two-stage synchronizer or a handshake whose data is held until it is acknowledged, and the
constraints bound each crossing path to 8 ns with no hold check.

The chip balances each clock pin by the insertion delay that the top's timing view gives, its shortest and longest
tree path (``min_clock_tree_path`` and ``max_clock_tree_path``). The view holds each as a rise and a fall column,
and the chip should take the larger. The table gives them from the input of an ``sg13g2_buf_4`` that drives the
pin, beside the arrivals at the registers of the routed layout timed on sign-off's SPEF with no derate (record
``views``).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - View, shortest
     - View, longest
     - Layout, registers and lanes
   * - ``clk_pix``, slow
     - 2.41 ns
     - 2.98 ns
     - 2.43 to 2.86 ns
   * - ``clk_pix``, typical
     - 1.56 ns
     - 1.96 ns
     - 1.57 to 1.86 ns
   * - ``clk_pix``, fast
     - 1.08 ns
     - 1.36 ns
     - 1.08 to 1.30 ns
   * - ``hclk``, slow, typical, fast
     - 0.94, 0.61 and 0.42 ns
     - 0.99, 0.65 and 0.45 ns
     - 0.94 to 0.98, 0.61 to 0.64 and 0.42 to 0.44 ns
   * - ``tck``, slow, typical, fast
     - 0.99, 0.65 and 0.44 ns
     - 0.99, 0.65 and 0.44 ns
     - 0.94 to 0.99, 0.60 to 0.63 and 0.41 to 0.43 ns

For ``clk_pix`` the registers inside the lanes count, at each lane's clock pin plus the lane's own arrival. The
view's shortest path ends at the earliest SRAM clock pin of a lane, and its longest at the latest register, at
the top or in a lane. Clock gates are not counted. The view gives ``tck`` one figure, within the spread of its
registers. The pixel clock's skew over the whole unit, each lane counted at its clock pin plus its view's longest
insertion delay, is 0.299 ns at the slow corner and 0.177 ns at the fast corner by the project's clock tree
check, within the specification's 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func``
     - as above
     - 0, 0
   * - ``shift``
     - all three at 50 ns (20 MHz) from the tester
     - 1, 1
   * - ``mbist``
     - as above, with the BIST controller driving the SRAMs' BIST ports at 8 ns
     - 0, 0

Port budgets and timing views
-----------------------------

The budgets are counted from the mean clock arrival at the registers of the block, which the hand-off SDC gives as
a reference pin on each delay. Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max and min
   * - ``s_axis_pix_*``
     - ``clk_pix``
     - input 2.8 ns and 0 ns, since the source abuts
   * - ``m_axis_res_*``
     - ``clk_pix``
     - output 4.0 ns and 0 ns, since the packer is across the die
   * - ``rst_pix_n``
     - ``clk_pix``
     - input 2.0 ns and 0 ns
   * - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 9.0 ns and 0 ns
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 20.0 ns and 0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0 to 21
     - ``clk_pix``
     - 2.0 ns and 0 ns
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``hclk``
     - 2.0 ns and 0 ns
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``tck``
     - 2.0 ns and 0 ns

Each Liberty view is written in a session that has loaded only its own corner, because with several corners loaded
the fast view took the slow clock-to-output, and is timed on sign-off's SPEF of that corner, the one handed off.
The views hold no derates and no driving cells. Against the routed layout on the same SPEF, with an
``sg13g2_buf_4`` on every input and 20 fF on every output, no arc of either level's view is more than 0.006 ns
optimistic or 0.009 ns pessimistic at any corner (``make -f checks.mk view-timing``, record ``views``).

A derate that the chip puts on cell and net delays does not reach the views' setup and hold arcs, which hold the
block's clock tree and its paths from the pins. A chip that times with 5% of on-chip variation should therefore
derate those checks too, or add 5% of the clock insertion above to each hold and setup requirement. Inside the
unit the same gap made the top's hold into a lane read 0.039 ns better through the lane's view than flat at the
fast corner (+0.169 ns against +0.130 ns on the worst path), which the top's hold margin of 0.14 ns covers.

The ports' timing in the top's views, at the worst bit of each port, with an ``sg13g2_buf_4`` on every input and
clock pin and 20 fF on every output, counted from the clock edge at the input of the clock pin's driver: the setup
and hold requirements of each input, and the latest and earliest arrival of each output. The inputs that the
functional mode holds constant or leaves unused (``scan_en``, ``test_mode``, ``ahb_hburst`` and ``ahb_hprot``) have
no arc and are not listed.

.. include:: port_timing.rst

Resets
------

``rst_pix_n``, ``hresetn`` and ``trst_n`` must each be asserted asynchronously and released in step with their
own clocks by the chip's reset controller. The block has no reset synchronizers, because they would drop the first
transfer after a release, which AHB-Lite and IEEE 1149.1 allow. The release is timed as recovery and removal
against the input budgets above. Each reset may be applied alone. What it clears, and what happens to a transfer
that it cuts, is given in the interface document, section "Resets".

Test
----

Scan uses 24 chains, one clock domain each. The project's scan shift check passed every chain on the layouts above.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops per chain
   * - 5k to 5k + 4, the five chains of lane k
     - ``clk_pix``
     - 1,865
   * - 20 and 21
     - ``clk_pix``
     - 850 and 850
   * - 22
     - ``hclk``
     - 120
   * - 23
     - ``tck``
     - 114

Shift runs at 20 MHz with ``scan_en`` high. ``scan_en`` is also the test enable of every clock gate, at the top
and in the lanes, so the gates are open while it is high, and it holds every SRAM access off, so the SRAMs'
contents survive shifting. ``test_mode`` is high during manufacturing test and only
bypasses the release registers of each lane's reset, in the top's reset pipelines and in the lane, so that shifting
cannot reset a lane. Both must be held low in functional use.

Memory BIST runs March C- on all 28 SRAMs in parallel. It is started by writing 1 to bit 0 of ``BIST_CTRL``
(0x034), or by the TAP's ``BIST`` instruction (0b1000) with bit 0 set in Update-DR. A start is accepted only when no
test runs, no frame is in progress and no beat has been taken into a frame for 2,048 cycles, and is otherwise
refused with REFUSED set. DONE in ``BIST_CTRL`` rises 5,208 ``clk_pix`` cycles (41.7 us) after the cycle that
accepts the start and sets ``STATUS.BIST_DONE``, which raises ``irq`` when ``IRQ_EN`` bit 2 is set. FAIL is then
the OR of ``BIST_FAIL`` (0x038), which has one bit per SRAM, bit 7k + i for SRAM i of lane k. Over the TAP,
Capture-DR of the same instruction returns {BIST_FAIL, REFUSED, FAIL, DONE, BUSY} with BUSY in bit 0. Input beats are
discarded while the test runs, and the next frame must start with ``tuser``.

The IDCODE's manufacturer field is 0. The chip team must replace it with its own JEDEC code before tape-out, which
is one constant in the TAP's RTL.
