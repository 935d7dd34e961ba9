Lane routing
============

Run ``glm_lane/route`` and ``glm_lane/eco`` through ``make gds LEVEL=glm_lane``, on the lane RTL with five
scan chains. The run takes the lane from synthesis to GDS in about four minutes on 8 threads. Timing is
read with both the slow and the fast corner loaded, 5 % derate and the flow's extracted wires.

Results
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
synthesized cells                  35,398 (9,309 flip-flops)
placed and routed cells            48,525 and 7 SRAMs, 67,056 fill cells
cell area over the core            70 % (62 % at the start)
scan chains                        5 of 1,861 to 1,862 flops
clock tree                         3,930 buffers, latency 1.47 to 1.86 ns, 0.39 ns skew
worst setup slack                  +0.491 ns
total negative slack               0
worst hold slack                   +0.115 ns (fast corner, 0.1 ns repair margin)
global route                       no overflow; 1,891 gcell edges over the reduced capacity,
                                   all with free tracks
router markers                     0
antenna violations                 0 (27 diodes, 122 jumpers)
=================================  ===================================================

Scan chains
-----------

The RTL now has five scan inputs, so the flow stitches five chains along the Hilbert curve. The chains
went from four of 2,328 flops to five of 1,862, under the limit of about 2,000, and the floorplan check
passes on every item.

Clock tree
----------

The first tree, with the builder's own choice of skew, spent up to 0.85 ns of skew on the data paths
(latency 0.93 to 1.77 ns) and took 3,915 buffers. The tree is now built with a skew bound of 0.3 ns and
leaves of at most 8 sinks, which the Liberty fanout limit demands. The builder came out at 0.39 ns,
since its bound leaves room for routing.

Each SRAM's clock gate is clocked early, so the SRAM clock pin (after the gate) still arrives 0.3 to
0.4 ns before the capture registers of its read data. On the routed lane at the slow corner:

================================  ==============  =========================
SRAM                              ``A_CLK`` (ns)  capture registers (ns)
================================  ==============  =========================
``u_strip_buffer.g_memory[0]``    1.429           1.694 to 1.758
``u_strip_buffer.g_memory[1]``    1.427           1.751 to 1.845
``u_strip_buffer.g_memory[2]``    1.412           1.767 to 1.821
``u_strip_buffer.g_memory[3]``    1.482           1.782 to 1.821
================================  ==============  =========================

The 512x32 read into its capture register, the path of the review finding on the read margin, then
meets setup with +0.63 ns at the slow corner:

.. code-block:: text

   u_strip_buffer.g_memory[2].u_sram.rdata[30]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    9.02    8.40    0.63 (MET)

The capture registers sit in their own three-row region along the pin edge, so they share the SRAM's
part of the tree.

Hold is repaired at both corners with a margin of 0.1 ns, for the SRAM inputs. The clock stage added 517
hold buffers and the repair on extracted wires another 1,396, most of them on SRAM address and data pins.

Routing
-------

Global routing cuts capacity by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. The
tightest spot sits west of the strip buffer block at 122 % of what the detailed router can fill, and
only 0.6 % of the die is above 100 %. The detailed router finished with no marker, and antenna repair on
the global routes left none.

.. image:: glm_lane_route.png
   :width: 320

What failed or was not checked
------------------------------

- The skew bound of 0.3 ns was not reached (0.39 ns).
- The flow's extraction rules hold one nominal model, so the flow reads the same wires at both corners.
  The sign-off run scales them to its corners.

Routed repair against sign-off's extraction
===========================================

Run ``make gds abstract LEVEL=glm_lane`` at commit ``1a1cda6``, on the RTL with the lane's reset gate
(commit ``dd3c404``). The picture above is of this run.

On the first layout of that RTL the flow read +0.141 ns of setup slack, and sign-off's slack and
electrical checks read -0.174 ns and four drivers over the 300 fF limit. The worst path starts at
``u_sequencer.wr_valid``, a size-1 flop that drives four gates 480 um away. On the try below its net read
230 fF in the flow and 257 fF with a 1.62 ns slew in sign-off, which reads the slow corner's capacitance
at 1.12 times the extraction rules'.
The routed stages (route and ECO) now repair against that reading: every driver is held under
0.3 pF / 1.12 while they repair, and setup is aimed 0.4 ns beyond zero. A first try with a 0.15 ns setup
aim left the lane at -0.164 ns in sign-off with no capacitance fault.

=================================  ============================  ============================
Figure                             First layout of the RTL       Routed repair with margins
=================================  ============================  ============================
worst setup slack, flow            +0.141 ns                     +0.578 ns
worst hold slack, flow             +0.115 ns                     +0.116 ns
worst setup slack, sign-off        -0.174 ns (15 ends)           +0.283 ns
drivers over 300 fF, sign-off      4 (worst 313 fF)              0
synthesized, placed cells          35,643, not recorded          35,643, 48,869
cell area over the core            70 %                          70.3 % (sign-off)
global route                       no overflow                   no overflow; 87 tracks over
                                                                 the reduced capacity
router markers, antennas           0, 0                          0, 0
=================================  ============================  ============================

The lane's layout did not change when the flow's test-port handling moved into one procedure (commit
``1a1cda6``): the routed DEF and netlist are identical byte for byte.
