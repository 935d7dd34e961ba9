Top placement
=============

Run ``ninebark_glm/place`` on 2026-12-22 at 03:27 UTC, on the top RTL of commit ``6bd6ecc``. The four lanes
are hard blocks from the abstract of run ``glm_lane/place`` of the same time, with one timing view per
corner written in its own session. All lane figures here therefore rest on that placement-stage abstract
with ideal clocks, and are estimates.

Outline
-------

The outline follows from the lane. The array is the 60 um west strip, two lanes of 1,309.44 um and a
25 um channel, so it ends at 2,703.9 um. With at least 50 um to the notch and the notch at 40 % of the
width, the die is 4,590 um wide and the notch starts at 2,754 um. The height is two lanes of 1,772.82 um,
the channel and 20 um margins north and south, rounded up to 3,620 um, so the notch is 1,836 by
1,448 um. With the lane of about 1.26 mm that the plan assumed, the same rule gives about 4.6 by
2.6 mm and a notch of 1.84 by 1.04 mm.

The die is a true rectilinear outline of six corners. The placer, the grid generator and the DEF reader
of the picture and check scripts all take it, so no blockage stands in for the notch. The sign-off
command's early run also reads the DEF as it is.

Results
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
cells at first synthesis           3,596 (1,928 flip-flops, 72 clock gates), lanes aside
placed cells                       5,595 (1,913 buffers) and 4 lanes, top cell area 157,443 um2
channels                           24.96 um (vertical), 24.78 um (horizontal)
gap to the notch                   50.1 um
worst setup slack                  +1.062 ns on clk_pix
crossings (bounded paths)          +2.533 ns against the 8.0 ns bound
worst hold slack                   +0.294 ns, with ideal clocks
scan chains                        848 and 847 (clk_pix), 119 (hclk), 114 (tck)
global routing trial               1,013 congested gcells, up to 2.0 times capacity
=================================  ===================================================

Worst paths
-----------

=================================  ===========================================  =====  ========
Start                              End                                          Cells  Slack ns
=================================  ===========================================  =====  ========
``u_reset_pipe.release_shift[3]``  ``u_lane2 rst_n``                            1      +1.062
``u_ahb_slave.held_index[3]``      ``u_input_stage.discard_count[30]``          17     +2.533
``g_link_12.u_arm1_eastward``      ``g_link_12.u_west0_eastward.out_data[19]``  3      +3.22
``u_lane2 nbr_e_out_data[13]``     ``u_lane3 nbr_w_in_data[13]``                1      +3.86
``u_ahb_slave.access_index[2]``    ``ahb_hrdata[2]``                            7      +8.557
=================================  ===========================================  =====  ========

The first path is the lane's reset release. It reaches ``u_lane2`` 1.15 ns after the clock, and the
lane's view asks for 5.54 ns inside for its reset tree and recovery, which matches the lane's 1.0 ns
budget for ``rst_n``. The long stage of the stripe 1 to 2 link runs 2.7 mm along the horizontal channel
through three buffers and arrives after 3.83 ns.

Link registers
--------------

The first placements put all 200 registers of the stripe 1 to 2 link into the vertical channel between
``u_lane0`` and ``u_lane1``. By wire length that is the shortest place between the two lanes, but the
lanes close every routing layer over themselves, so the global routing trial found 205 % demand
there. Two placement regions now hold the arm stages in a 40 um strip beside ``u_lane1`` and the west
stages in the west strip beside ``u_lane2``'s link pins. The scan chains were then stitched along a
Hilbert curve instead of in stripes, since the stripes had sent chain wires back and forth between the
west strip and the east arm. The lanes' scan pins moved to the north edge above the edges where each
lane has them.

==================================  =====================  ==========================
Step                                Congested gcells       Worst setup slack
==================================  =====================  ==========================
link in the vertical channel        about 5,800            +0.837 ns
link held in arm and west strip     1,957                  +0.965 ns
chains along a Hilbert curve        1,327                  +1.293 ns
lane scan pins by lane edge         874                    +1.230 ns
==================================  =====================  ==========================

The first row used a lane of 2.37 mm and the others one of 1.73 mm, and the trial used routing
adjustments of 0.5 on Metal2 and 0.3 on Metal3 to Metal5. This run, with the final lane and 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, has 1,013 congested gcells.

Floorplan
---------

.. image:: ninebark_glm_place.png
   :width: 420

The pixel pins are in the middle of the east arm's east edge with ``clk_pix`` and ``rst_pix_n`` among
them, the result pins on the west edge halfway between the result outputs of stripes 0 and 2, and the
bus, TAP and test pins on the north edge. Each rail has five TopMetal2 taps, three on the northmost
strap and two at the west ends of straps at 30 % and 70 % of the height.

What failed or was not checked
------------------------------

- The horizontal channel is short of routing tracks. It carries the 50 wires of the stripe 1 to 2 link,
  the 14 BIST fail bits of ``u_lane2`` and the lanes' clock, reset and test wiring, against about 70 to
  95 tracks in 25 um. The global routing trial finds the remaining congestion there. If the router cannot
  close it, the link needs another way (the north margin, widened), which is a change of the plan.
- A first clock tree on this placement gave clk_pix a latency of 4.0 to 5.3 ns, a slew of 3.3 ns at one
  register and -1.259 ns of setup slack. The tree from the east edge to the lanes and the west strip is
  the next work.
- The die is 3.62 mm tall, not 2.6 mm, because the lanes are 1.77 mm tall.
- The decap of the east arm is not placed yet. It goes in ahead of detailed routing, once the clock
  tree and timing repair have taken their room.
- Hold, routing, IR drop and antennas are not judged at this stage.

Release 1.3: pixel pins at the notch
------------------------------------

The pixel pins, with ``clk_pix`` and ``rst_pix_n``, moved from the east edge (y = 2,499 to 2,610 um) to the
notch's north edge, which faces the receiver in the notch. They stand on Metal2 at a 0.96 um pitch from 40 um east
of the notch's inside corner (x = 2,835.8 to 2,962.6 um): stripes 3 and 2 nearest the corner, where the south chain
turns west to ``u_lane3``, then the clock, reset and framing pins, then stripes 1 and 0. The pin shapes span
y = 1,460 to 1,461 um, inside the die, and the floorplan places them from the outline's corner.

Without a region the placer drew the input stage up the arm toward the register file and ``u_lane1`` (cells at
y = 1,516 to 3,625 um, pin registers up to 1,500 um from their pins). A 300 by 235 um region above the pins now
holds all 558 of its cells, including the 131 pin registers. The figures below are from a build on the lane views
of release 1.2, placed and routed with the pins moved, against the build of release 1.2, both read from the flow's
reports and the flow's own timing:

==========================================  ======================  ======================
Figure                                      East edge (1.2)         Notch edge
==========================================  ======================  ======================
placement setup, hold                       -1.484, +0.300 ns       +0.194, +0.288 ns
pixel inputs at placement, setup slow       +2.161 ns               +4.216 ns
global route setup, hold                    +0.247, +0.034 ns       +0.567, +0.087 ns
congestion markers within 300 um of the     0                       2 (excess 1)
notch's inside corner
detailed route wire length                  1,405,198 um            1,542,671 um
==========================================  ======================  ======================

The wire grows by 10 %, mostly where the north chain and the register wiring run from the notch up the arm. On the
released top (release 1.3 lane views and clock changes), global routing leaves 1,772 gcell edges over the adjusted
capacity, all with free tracks, against 1,100 in release 1.2, and its tightest area is the west strip at
(101, 1,771) um, 137 % of what detailed routing can fill (105 % in release 1.2), not the notch's corner. The
floorplan check (``make check LEVEL=ninebark_glm``) now asks for the pixel pins on the notch's north edge within its
span. On the placement of release 1.2 it fails with ``FAIL 133 pixel pins on the notch's north edge at y 1460.00
um, x 2796.00 to 4660.00 um (133 not, such as clk_pix)``, and it passes on the new one. Sign-off's routing check
reads no violation at the pins; the flow's router marks each pin where it meets the notch (record
``ninebark_glm_clock``, release 1.3). The timing of the released layout is in record ``ninebark_glm_signoff``,
release 1.3.
