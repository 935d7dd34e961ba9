Ninebark-GLM integration notes
==============================

Ninebark-GLM is delivered as one hardened block, ``ninebark_glm``, that contains four hardened lanes. The chip sees
only the top: its LEF, its Liberty views, its netlist, its GDS and the constraints of its three modes. These notes
list what the chip has to provide and what it must keep in mind.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` after ``make signoff`` has extracted the parasitics:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``ninebark_glm.gds``, with the four lanes merged in
   * - abstract
     - ``ninebark_glm.lef``
   * - timing
     - ``ninebark_glm_slow.lib``, ``ninebark_glm_typ.lib``, ``ninebark_glm_fast.lib``, each written in a session of
       its own corner
   * - netlist
     - ``ninebark_glm.v`` and ``glm_lane.v``
   * - parasitics
     - ``ninebark_glm_CORNER.spef`` and ``glm_lane_CORNER.spef`` for the slow, typical and fast corners
   * - constraints
     - ``ninebark_glm_func.sdc``, ``ninebark_glm_shift.sdc``, ``ninebark_glm_mbist.sdc``

The timing views hold no derates, and the chip puts its own 5% of on-chip variation on their arcs. Their setup and
hold checks at the pins therefore leave out the variation of the clock tree inside the block. The views are timed
from the layout tool's extraction, which gives the clock nets about 9% more capacitance than sign-off's, and on the
lane's views the two cancel to within 0.01 ns: across the lanes' edges the top's hierarchical timing reads setup
within 0.002 ns and hold within 0.009 ns of flat timing, the hold on the optimistic side.

Outline and pins
----------------

The outline is a rectangle with its southeast corner notched for the chip's sensor receiver. The block has no
metal, cells or blockage in the notch, so the receiver can be placed there and route to the pixel pins. The pixel
input pins lie on the edge above the notch, facing the receiver. The result pins are on the west edge, toward the
packer. AHB-Lite, TAP and test pins are on the north edge.

Clocks and resets
-----------------

``clk_pix`` (125 MHz), ``hclk`` (50 MHz) and ``tck`` (10 MHz) are asynchronous to each other. The block has no
clock dividers, muxes or generated clocks. Each reset must be asserted asynchronously and released synchronously to
its own clock by the chip's reset controller. The block has no reset synchronizers, because they would drop the
first transfer after a release, which AHB-Lite and IEEE 1149.1 allow. The release is timed as recovery and removal
against the input delays in the constraints.

The pixel input budget is 2.8 ns of the 8 ns period, because the source abuts the block. The result output budget is
4.0 ns, because the packer is across the die. AHB-Lite inputs and outputs have 9 ns of the 20 ns period.

Power
-----

The block is fed on TopMetal2 at five taps per rail from the chip's ring: three on the north edge and two on the
west edge. Each tap is a pin on the outermost strap of its rail.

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

Every tap is 20 um long along its strap. At each north VSS tap a 20 um TopMetal2 bridge runs south through a gap in
the outermost VDD strap to the first VSS strap over the lanes. Each north VDD tap stands 32 um east of its VSS
tap, just past the gap. The chip's feed to a north VSS tap must
therefore come from the north and not cross the VDD strap. The grid is sized for a static drop of at most 1.6% at
the power of the sustained dense workload (2% at 1.25 times that power), shared as 1.0% in the top and 0.6% in
each lane.

Test
----

Scan uses 24 chains, one clock domain each: bits 5k+4 to 5k of ``scan_in`` and ``scan_out`` are the five chains of
lane k, bits 20 and 21 are the top's ``clk_pix`` chains, bit 22 is ``hclk`` and bit 23 is ``tck``. Shift runs at
20 MHz with ``scan_en`` high. ``test_mode`` is high during manufacturing test and forces every clock gate open
together with ``scan_en``.

Memory BIST runs from the AHB-Lite register ``BIST_CTRL`` or from the TAP's ``BIST`` instruction, as the interface
document describes. The IDCODE's manufacturer field is 0, which the chip team must replace with its own JEDEC code
before tape-out (one constant in ``rtl/top/glm_tap.sv``).
