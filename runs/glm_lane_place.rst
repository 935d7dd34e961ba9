Lane placement
==============

Run ``glm_lane/place`` on 2026-12-22 at 03:27 UTC, on the lane RTL of commit ``6bd6ecc`` with the working
tree as of 03:05 UTC. Its stage inputs have the digest ``build/glm_lane/place.hash``, and the floorplan,
pins and grid had been brought up before on a stand-in netlist with the lane's ports and SRAMs, which is
not kept.

Results
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
cells at first synthesis           58,390 (13,512 flip-flops, 2,679 clock gates), RTL of 01:45 UTC
cells of this run's synthesis      35,407 (9,309 flip-flops, 1,051 clock gates)
cell area after scan replacement   865,184 um2, SRAMs 556,846 um2
core                               1,299.84 x 1,765.26 um (467 rows), die 1,309.44 x 1,772.82 um
starting utilization               62.0 %
placed cells                       42,220 (5,765 buffers) and 7 SRAMs, utilization 64.2 %
worst setup slack                  +0.478 ns (slow corner, 5 % derate, 0.25 ns uncertainty)
total negative slack               0
worst hold slack                   -0.709 ns, with ideal clocks
scan chains                        4 of 2,325 to 2,328 flops
global routing trial               13 congested gcells
=================================  ===================================================

Timing is read after detailed placement on estimated wires with ideal clocks, so hold is not judged
here. The hold misses are the SRAM inputs, which need 0.8 to 1.1 ns, and the clock stage repairs them.

Worst paths
-----------

The worst paths are the strip buffer reads, from the 512x32 into its capture register:

.. code-block:: text

   Startpoint: u_strip_buffer.g_memory[2].u_sram.u_sram
   Endpoint: u_strip_buffer.g_memory[2].u_sram.rdata[20]$_DFF_PN0_
    0.000 0.000 ^ u_strip_buffer.g_memory[2].u_sram.u_sram/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    6.780 6.780 ^ u_strip_buffer.g_memory[2].u_sram.u_sram/A_DOUT[20] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    0.160 6.939 ^ rebuffer1373/X (sg13g2_buf_8)
    7.750 ^ u_strip_buffer.g_memory[2].u_sram.rdata[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.335 7.415 library setup time
    0.478 slack (MET)

The plan's margin of about 0.76 ns for this path assumed a plain flip-flop. The scan flop's setup takes
0.1 ns more, and the buffer in front of it 0.16 ns. The worst logic path follows at +0.611 ns, from
``u_fit.phase[0]`` to ``u_fit.u_solve.wide_product[37]``, 40 cells deep. The pixel reset reaches every
register with +0.975 ns of recovery slack.

Changes on the way
------------------

Three changes came out of earlier placements of this lane. All numbers are worst setup slack.

=======================================  ===========  ===========  ==================================
Change                                   Before       After        Netlist
=======================================  ===========  ===========  ==================================
edge ties budgeted 1.0 ns, not 4.0 ns    -0.049 ns    +0.647 ns    58,222 then 57,695 cells
setup repair after legal placement       -0.390 ns    +0.680 ns    34,211 cells, same placement
capture registers beside the 512x32      +0.388 ns    +0.478 ns    35,407 cells, this run
=======================================  ===========  ===========  ==================================

The edge ties ``edge_west`` and ``edge_east`` are read without a register by the classifier and the fit
engine. The top drives them from tie cells beside the pins, so they settle long before any edge and now
have the reset's budget. The second change moved the setup repair behind the first detailed placement,
because legalization had undone part of the repair on a corrector product path (from
``u_corrector.s3_product[1][13]`` to ``u_corrector.s4_predicted[1][12]``, 28 cells). The edge tie
numbers span a small RTL change between the two runs. The third holds each
512x32's read capture register in a strip of three rows along its pin edge. Before, the placer had
pulled some of them 0.7 mm away towards their readers, and a long wire stood between the SRAM and
the register.

Floorplan
---------

.. image:: glm_lane_place.png
   :width: 320

The 2P line buffer is in the middle of the north edge with its pins to the south, and leaves 299 and
298 um free in the north corners. The two moment banks sit on the south edge, mirrored, and the four
strip buffers form the 2 by 2 block in the middle, back to back. The 239 link slots take the north
206.6 um of the east and west edges at 0.84 um, and each link output stands at the height of the input
that it drives in the next lane.

What failed or was not checked
------------------------------

- The four chains are 2,328 flops long, over the limit of about 2,000, because the port list has four
  scan inputs for 9,309 flops. The floorplan check fails on this until the flop count or the number of
  scan ports changes.
- The core is 1.77 mm tall, not about 1.26 mm as planned, because the cell area at 62 % needs it. The
  width stays at 1.30 mm for the 2P and the free north corners.
- A first clock tree on this placement had 0.88 ns of skew (latency 0.90 to 1.78 ns) and met setup with
  +0.508 ns after repair. It is not tuned yet.
- Hold, routing, IR drop and antennas are not judged at this stage.
