Ninebark-GLM specification
==========================

Ninebark-GLM is the gray-level matching unit of a die-to-die wafer-inspection image processor. It compares each
test-die pixel with the same spot on a reference die after correcting the reference by a gain and an offset that are
fitted separately for each pattern region. It is built in IHP SG13G2 and runs at 125 MHz.

The 1,024-pixel swath is cut into four 256-column stripes, one per lane, and every lane takes two reference and test
pairs per cycle, so the unit handles 1.0 Gpixel/s. A lane labels each reference pixel into one of eight regions,
accumulates moments per region over 64-column groups and 8-line strips, fits gain and offset per region and group,
and then corrects and thresholds the strip that it has buffered. The top splits the stream, merges the results and
holds the registers, the memory BIST controller and the TAP. What is seen at the ports and registers is given in the
interface document.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Size as placed
   * - lane, hardened
     - ``glm_lane``
     - ``u_lane0`` to ``u_lane3``, stripe index = number
     - 45,700 cells, 7 SRAMs
   * - top
     - ``ninebark_glm``
     -
     - 7,214 cells besides the lanes

``LANES`` on ``ninebark_glm`` sets the number of stripes (planned 4, accepted 2 to 4). The swath is 256 × ``LANES``
columns and the throughput scales with it. The lane has no parameters, because every copy is the same hardened
block. The lane's edge ties ``edge_west`` and ``edge_east`` tell it that its stripe is at a swath edge.

Size
~~~~

The first plan estimated 25,000 cells a lane and 22,000 at the top, about 122,000 in all. As built, the unit
places 192,981 cells and 28 SRAMs. The lane count stays at four, because 1.0 Gpixel/s at 125 MHz needs eight
pixels a cycle and each lane takes two. The table counts placed cells of the routed levels by the step of the flow
that added them (``make -f checks.mk cell-breakdown``, on the layouts of the sign-off runs named in the README).

.. list-table::
   :header-rows: 1

   * - Cells
     - Lane
     - Top
   * - synthesized logic, scan flops swapped in
     - 34,863
     - 3,536
   * - setup repair
     - 1,991
     - 1,104
   * - port and electrical repair buffers
     - 4,940
     - 1,838
   * - clock tree
     - 2,106
     - 526
   * - tie cells, one for each constant load
     - 1,195
     - 298
   * - hold repair
     - 1,312
     - 44
   * - antenna diodes
     - 1
     - 3
   * - placed
     - 46,408
     - 7,349

The lane's logic is 40% above the estimate, mostly in the fit engine and the moment unit, whose arithmetic and
registers came out larger than planned. About a fifth of the lane's placed cells are buffers that layout adds.
Most of them are fanout trees, because the kit's cells take a fanout of at most 8: the scan enable and the lane
reset, with 10,378 and 8,798 loads, take 1,920 and 1,513 buffers. The names of the setup and electrical repairs
only tell which step last rebuilt a tree. The clock tree has one buffer under each of about 1,000 small clock
gates. Of the 1,312 hold cells, 841 sit on register data and scan inputs and 429 on the SRAMs' inputs, most of
them delay cells (record ``recovery``). The top's own logic is far below the estimate of 22,000.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_pix``
     - 8 ns
     - input stage, lanes, merge, configuration, BIST controller, all 28 SRAMs
   * - ``hclk``
     - 20 ns
     - AHB-Lite subordinate, ``STATUS``, ``IRQ_EN``
   * - ``tck``
     - 100 ns
     - TAP

The three clocks are asynchronous to each other, and there are no divided or generated clocks. Three modes are
timed: ``func``, ``shift`` (every clock at 50 ns with ``scan_en`` high) and ``mbist`` (functional clocking with the
BIST controller driving the SRAMs' BIST ports at 8 ns).

In the lane, synthesis gates the clock of almost every register group, which gives about 1,050 integrated clock
gates, most with four or five registers. The lane's tree balances the registers behind the gates against the 1,200
ungated ones. A leaf may span 250 um, so most gates drive a single leaf buffer, and those whose registers spread
further get more (the fit table's gates spread over 500 to 800 um). No leaf drives more than 8 sinks, the Liberty
fanout limit, which binds clock nets too. The skew between registers is bounded by 0.3 ns at each corner. The SRAM
clocks arrive with the earliest registers, so each 512x32 read keeps at least 0.55 ns of setup at the slow corner
into its capture register. A later SRAM clock would only lower the SRAMs' input hold slack, which their hold time of
up to 0.36 ns at the fast corner already pads with delay cells.

At the top, each lane's clock pin is one sink of the pixel clock's tree, which allows for the insertion delay of
the lane's timing view. The same 0.3 ns bound holds there over the top's registers and the lanes,
each lane counted at its clock pin plus its view's longest insertion delay. The tree builder balances on a placement estimate that does not hold
once routed, so the routed tree is evened out again on the extracted wires.

Each reset is asserted asynchronously and released by the chip in step with its own clock, as AHB-Lite and IEEE
1149.1 expect. It drives its domain's flops directly, and its release is timed as recovery and removal against an
input delay. A synchronizer would drop the first transfer after the release, which both bus standards allow the
initiator to send. In the pixel domain the top passes the release to each lane through a short flop pipeline that is
shorter than the data path, so no lane is still in reset when an accepted beat reaches it. Inside the lane the
release comes from one register, and the lane's reset pin is ANDed with it, so the lane's reset tree falls with the
pin even while that register still holds a one. The gate never releases the tree, since the register is cleared
while the pin is low, which an assertion in the RTL checks at each rising edge of the pin. Its rising path is
therefore a false path in the lane's constraints.

Arithmetic
----------

Pixels are unsigned 8-bit. Swath column x = 256k + c for stripe k and stripe column c. Frame line y runs from 0 to
H − 1, where H is a multiple of 8.

Labels
~~~~~~

Every pixel is labelled from reference values only. Let R(dy, dx) be the reference pixel at line y + dy and column
x + dx, for dy and dx in {−1, 0, 1}. At the frame's top and bottom, line −1 reads line 0 and line H reads line H − 1.
At the swath's west and east edges, the missing column reads the edge column itself. Between stripes the window reads
the neighbouring stripe's column, which the top passes to the lane as a guard pixel.

.. code-block:: text

   gx    = (R(-1,+1) + 2 R(0,+1) + R(+1,+1)) - (R(-1,-1) + 2 R(0,-1) + R(+1,-1))
   gy    = (R(+1,-1) + 2 R(+1,0) + R(+1,+1)) - (R(-1,-1) + 2 R(-1,0) + R(-1,+1))
   mag   = |gx| + |gy|                                   0 to 2,040
   edge  = mag > GRAD_TH
   bin   = (r >= INT_TH0) + (r >= INT_TH1) + (r >= INT_TH2)    r = R(0,0)
   label = 4 edge + bin                                  0 to 7

The three intensity thresholds give four bins whatever their order, and the gradient threshold splits each bin into
flat and edge pixels, so there are exactly eight regions.

When a frame is cut by a stream error in the first line of a strip, the strip above still completes and needs that
line for its last line's labels. A pixel of the cut line that was accepted before the error is used as it is. A pixel
that did not arrive is replaced by the pixel above it, in the strip's last line. The west guard of the cut line comes
only with its beat 127, so it is always replaced by the last line's own west guard. A frame that ends normally is the
case in which no pixel of the line below arrived.

Moments
~~~~~~~

For each strip, each 64-column group of a stripe (g = c / 64) and each region, the unit sums over the pixels of that
label:

.. list-table::
   :header-rows: 1

   * - Sum
     - Width
     - Largest value
   * - n, the count
     - 10 bits
     - 512
   * - Sr = Σ r
     - 17 bits
     - 130,560
   * - St = Σ t
     - 17 bits
     - 130,560
   * - Srr = Σ r²
     - 25 bits
     - 33,292,800
   * - Srt = Σ r t
     - 25 bits
     - 33,292,800

Fits
~~~~

A group is fitted from its own sums pooled with those of its two neighbouring groups along the swath. Group 3 of
stripe k − 1 is the neighbour of group 0 of stripe k. At a swath edge the missing neighbour is left out. The pooled
sums N, SR, ST, SRR and SRT are at most 1,536, 391,680, 391,680, 99,878,400 and 99,878,400.

.. code-block:: text

   D   = N SRR - SR SR                  unsigned, up to 38 bits (N squared times the reference variance)
   NG  = N SRT - SR ST                  signed, 39 bits
   if N == 0:                             G = 4096, O = 0
   else if D == 0 or 16 D < N N FLAT_TH:  G = 4096                       (flat: offset only)
   else:                                  G = sat16(sign(NG) floor((|NG| 4096 + floor(D/2)) / D))
   for N > 0:  NUM = ST 4096 - G SR     signed, 36 bits
               O   = sat16(sign(NUM) floor((|NUM| + 128 N) / (256 N)))

The gain G is signed 16-bit with 12 fractional bits, so 4,096 is a gain of one, and sat16 clamps to −32,768 to
32,767. The offset O is signed 16-bit with 4 fractional bits. Both divisions round to nearest with halves away from
zero.

The flatness test compares the reference variance D / N² with FLAT_TH / 16, in gray levels squared. It does not
depend on the pixel count. A test of D alone against a threshold would scale with N², so a large region with one
count of noise would look busier than a small region with a real contrast. A zero denominator is always flat, which
covers a region of one pixel and a region of one gray value.

Residuals
~~~~~~~~~

Every pixel of a completed strip is corrected with the G and O of its own strip, group and label:

.. code-block:: text

   P    = G r + 256 O                   Q.12
   pr   = (P + 2048) >>> 12             round half up
   res  = sat9(t - pr)                  -256 to 255
   flag = |res| > RES_TH[label]

Lane data flow
--------------

A line is 128 cycles and a strip 1,024. Each beat's 32-bit word is written straight into the strip buffer and into
the classifier. All timings below count cycles from the first beat of strip s at the lane's input register.

Classifier
~~~~~~~~~~

The two-port 256x32 line buffer holds the two previous reference lines. Word j holds column pair j of lines c − 1
and c, so one read and one write per cycle move the window down a line. Centre line c is labelled while line c + 1
arrives, pair j one cycle after pair j + 1 has arrived. The east guard of a line arrives with its beat 0, but the west
guard only with beat 127, so column 0 of each line is labelled at the end of the next line and reaches the moment unit
late. After the last beat of a frame, and after a stream error in the first line of a strip, the lane runs one
internally timed line to label the last line with the replacement rule. New frames may start during that line, one
after another when they are cut short. Their writes use the other port and reach each word after the line has read
it, and they never overwrite the guard and column-0 bytes of the three lines that it still reads.

Moment unit
~~~~~~~~~~~

The test bytes of centre line c arrived a line before its labels, so the moment unit reads them back from the strip
buffer. A pre-add stage forms n, r, t, r² and rt for both pixels of a pair and, when they share a label, their sum.
The accumulate loop is therefore one adder per field per cycle, and two pixels of one label in every cycle never
stall it. Accumulators are double-buffered. One set of eight regions fills during a 64-column group while the other
is added into the group's entry in the moment banks by read-modify-write. Line 0 of a strip writes, so a slot left by
an aborted strip needs no clearing.

An entry is {n 10, Sr 17, St 17, Srr 25, Srt 25}, 94 bits, split over the two 256x48 banks at the same address. The
banks hold 2 strips × 4 groups × 8 regions = 64 entries, and their spare words hold the labels, 16 three-bit labels a
word and 64 words per bank per strip, until the corrector reads them. Both banks work in step as one 96-bit memory.
Each 32-cycle group window needs at most 16 flush accesses, 3 label writes, 3 label reads and 2 accesses for the late
column-0 update, which leaves at least 8 slots for fit reads. An arbiter reserves the write of every read-modify-write
three cycles after its read and then serves label writes, label reads, the late update, flushes and fit reads in that
order. It has no fixed phase, so frames can start in any cycle.

Fit engine
~~~~~~~~~~

Once strip s is labelled (about cycle 1,160), the engine fits the eight regions in order. For each region it reads
groups 0 to 2 to fit group 1 and groups 1 to 3 to fit group 2, six reads in all, and keeps the partial pools g0 + g1
and g2 + g3. As it reads its own group 0 and group 3 entries it sends them to the stripe neighbours over
``nbr_w_out`` and ``nbr_e_out``, one region's 94 bits in four 24-bit beats. Group 0 is then the partial pool g0 + g1
plus the west neighbour's group 3 of the same region, and group 3 is g2 + g3 plus the east neighbour's group 0. The
fit reads have the lowest priority at the banks and take the slots that flushes and labels leave free, 48 reads a
strip. The interface document, section "Lane ports", gives the link's beats and what a lane relies on at its ports.

Both neighbours run the same schedule a few cycles apart, so a neighbour is never more than two regions ahead. The
received sums wait in three-entry queues in arrival order and the partial pools in two-entry queues, and the engine
holds back its own reads when a partial queue is full. The solver takes one fit every four cycles. Two multipliers
are shared over a four-cycle frame, two radix-4 dividers form the gains and one radix-16 divider the offsets.
Results go into a table of 32 gain and offset pairs in flops, which is copied to a second table for the corrector at
beat 0 of the strip, so strip s + 1 can be fitted while strip s is corrected. The corrector looks up the group first,
because it changes only every 32 beats, and then the two pixels' labels.

Strip buffer and corrector
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four single-port 512x32 memories hold two strips, one word per beat, ping-pong by strip slot. Three streams use
them at once: the write of line n, the moment unit's read of line n − 1 in the same column, and the corrector's read
of an older strip. Word (line n, pair j) of a strip goes to memory (n + j + r) mod 4, at address {slot, n, j / 4}.
The write and the moment read then always use neighbouring memories. The rotation r is picked at each frame start so
that the new frame's writes also stay beside the moment read of the previous frame's internal last line.

The corrector's read cannot keep a fixed memory phase against the writes. With short frames and gaps between them,
one frame's writes can overlap the corrector of two earlier frames whose phases differ, and no rotation avoids both.
The corrector's words are therefore prefetched. Each cycle, up to two reads go to the memories that the write and the
moment read leave free, in stream order within a small window, and a reorder buffer hands the corrector exactly one
word per cycle. Two memories are free in every cycle, so the prefetch always runs ahead of the corrector's demand.
Strip s + 2 overwrites strip s from cycle 2,048, long after the corrector has read it.

The corrector starts strip s at cycle 1,503, so every fit of the strip is written about 100 cycles before it is needed,
and its labels are fetched from the banks ahead of use. It computes the residual and flag of the arithmetic above for
both pixels of each pair.

.. list-table::
   :header-rows: 1

   * - Event, cycles from the first beat of strip s
     - Cycle
   * - last beat of strip s
     - 1,023
   * - centre line 7 labelled, column 0 included
     - about 1,159
   * - first entry read by the fit engine
     - about 1,175
   * - last fit written
     - 1,327 to 1,409 in the four-lane test plans
   * - corrector starts strip s
     - 1,503
   * - result at the top's output
     - about 1,511

The latency from the input pins to the output pins is the same for every pixel, 1,516 cycles against the limit of
1,800. At most three frames are live at once in a lane, because 8-line frames can follow each other every 1,024
cycles and a strip's results leave 1,516 cycles after its first beat.

Configuration in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage sends the active set down the chains with the frame-start marker, as eight 16-bit words. Each lane
queues the sets of the frames that it holds. The classifier switches when it labels the new frame's first line, the
fit engine takes the flatness threshold with each strip, and the corrector takes the residual thresholds when it
starts each strip. A set is dropped from the queue when the frame's last strip has started in the corrector, which
keeps its own copy for the strip in progress. A queue of two sets and the corrector's copy therefore cover three
8-line frames back to back, the most that can be live at once.

Top
---

The input stage registers the stream beside its pins, checks framing against the active ``HEIGHT``, picks the guard
pixels and feeds two distribution chains. The north chain enters ``u_lane1`` and goes on to ``u_lane0``, and the
south chain enters ``u_lane3`` and goes on to ``u_lane2``. Each lane takes the low 32-bit slot of the chain and passes
the rest one slot down. Results come back the same way to the merge register at the west edge. The downstream lane
of a chain receives every beat one cycle later, and the upstream lane's results reach it one cycle later too, so the
two stripes of a chain leave in the same beat.

The configuration lives only in the pixel domain. AHB accesses to it cross between ``hclk`` and ``clk_pix`` through a
four-phase request and acknowledge handshake with the address and data held stable, and the subordinate inserts wait
states until the answer returns. The held address and data are not reset by ``hresetn``, so a write that the reset
cuts lands whole or not at all. After ``rst_pix_n`` the pixel side stays not ready until the bus side has answered an
arm request of its own, which the bus side does only with no request up and after it has seen the pixel side not
ready in a sample taken after the arm request rose. A request raised before the reset, even one raised on the old
ready level just after it, is therefore dropped with an ERROR answer and never executed. The read data register has
no reset, so it stays stable until the bus side has taken it. After ``hresetn`` the bus side starts no request until
the acknowledge of the cut handshake has fallen.

Each sticky STATUS event crosses to ``hclk`` as a request level of its own, which the bus side acknowledges and which
falls again before the next one rises. An event that comes while a request or its acknowledge is up waits in a pending
bit, so events close together are never lost.

The BIST controller runs March C- on all 28 SRAMs in parallel, through each SRAM's own BIST port, and each lane
compares its read data locally. The SRAMs' datasheets allow no access within a cycle of a change of ``A_BIST_EN``.
Each SRAM wrapper therefore moves ``A_BIST_EN`` one edge after the lane's ``bist_mode``, holds functional accesses
off from the edge that samples ``bist_mode`` high until the second edge after the one that samples it low, and lets
BIST accesses through only once ``A_BIST_EN`` has been high for a whole cycle. The two registers behind this have
no reset, so a reset in the middle of a test moves ``A_BIST_EN`` at the next edge, a cycle after the last access.
Every access is held off while ``scan_en`` is high, since those registers and the request registers then shift
chain data. The controller also leaves seven idle cycles on each side of a change of ``bist_mode``.

Test structure
--------------

Every register is on a scan chain, with chains of at most about 2,000 flops and one clock domain each. Each lane has
five chains and the top four: two in ``clk_pix``, one in ``hclk`` and one in ``tck``. Clock gates are the kit's
integrated gate with a test enable, behind a wrapper, with the test enable driven by ``scan_en``. An SRAM's
``A_BIST_CLK`` and ``A_CLK`` (and port B's) share one gated clock. ``A_DLY`` and ``B_DLY`` are tied to 1.

Floorplan
---------

The outline is a rectangle with its southeast 40% by 40% cut away for the chip's sensor receiver. The four lanes sit in
a 2 by 2 array in the west 60% of the die, all in R0, with 25 um channels between them: stripe 0 northwest, 1
northeast, 2 southwest and 3 southeast. This puts both chains in the order above and each row's stripes west to east.
The links between stripes 0 and 1 and between 2 and 3 cross a vertical channel. The link between stripes 1 and 2 runs
from the east edge of ``u_lane1`` up the east arm, west along the north corridor above the north lanes and down the
west strip to the west edge of ``u_lane2``, about 5 mm, with pipeline flops at the arm end of the corridor, at its
west end and beside ``u_lane2``. The horizontal channel, which the plan gave this link, has too few tracks for it
beside the clock, reset and test wiring of the south lanes.

Pixels enter on the edge above the notch, facing the receiver. Their pins stand on the notch's north edge from 40 um
east of its inside corner, with stripes 3 and 2 nearest the corner, where the south chain turns west to ``u_lane3``,
and stripes 1 and 0 beyond the clock, reset and framing pins. Results leave on the west edge toward the packer, from
a strip 100 um wide that holds the merge register. AHB-Lite, the TAP and the test pins are on the north edge. The
east arm above the notch holds the input stage along the notch edge, in a 300 um by 235 um placement region over its
pins, then the register file and TAP under their north pins, the BIST controller, and the top's decap. Without the
region the placer draws the input stage up the arm toward the register file and ``u_lane1``, and some pin registers
end up 1.5 mm from their pins. Held beside the pins, the input stage leaves the way to the lanes to the chains'
pipeline flops. The pins' input buffers stand in the region too, since the placer keeps every other cell out of it.

Lane
~~~~

A lane contains 0.557 mm² of SRAM and, as synthesized, 35,600 cells of 0.866 mm² after the scan flops are swapped
in. At the starting utilization of 62% the core is 2.30 mm². The core keeps the planned width of 1,299.84 um, which
the 703 um two-port memory and the two 300 um north corners need, and takes its height from the area: 468 rows,
1,769.04 um. The die of the lane is 1,309.44 um by 1,776.60 um. The plan's 1.26 mm height assumed 25,000 cells, and
the fit engine and the moment unit came out larger.

SRAM signal pins are all on Metal2 along one long edge, so a macro takes its whole width on the side its pins face.
The two-port 256x32 sits alone in the middle of the north edge with its pins facing south, which leaves both north
corners (about 300 um each) free for the boundary pins. The two 256x48 banks sit on the south edge, flipped so their
pins face north. The four 512x32 memories form a 2 by 2 block in the middle, back to back in flipped pairs so their
pins face the two logic bands above and below, and a placement region keeps each memory's capture registers beside
its pins. Inputs come in on the north 207 um of the east edge and outputs leave on the north 207 um of the west
edge, at the same heights, so the pins of neighbouring lanes face each other across the channel.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - west strip
     - merge register, result pins, and the stripe 1 to 2 link on its way down to ``u_lane2``
     - 100 um
   * - lane array width
     - west strip + 2 lanes of 1,309.44 um + 25 um channel
     - 2,744 um
   * - die width
     - array + at least 50 um to the notch, notch 40% of the width
     - 4,660 um (notch west edge at 2,796 um, 52 um from the array)
   * - north corridor
     - the stripe 1 to 2 link and the BIST fail bits, which would crowd the horizontal channel
     - 50 um
   * - die height
     - 20 um south margin + 2 lanes of 1,776.60 um + 25 um channel + north corridor
     - 3,650 um
   * - notch
     - 40% by 40%
     - 1,864 um by 1,460 um
   * - east arm
     - above the notch
     - 1,864 um by 2,190 um

The first top route with a 60 um west strip overflowed there, where 286 nets met 264 tracks, so the strip is 100 um
wide. The channels between lanes stay at 25 um. Because the notch fixes the east arm, the top's logic fills only a
small part of it, and the top's decap stands there.

Power
-----

Lanes route Metal1 to Metal5 and build their grid on Metal5 (horizontal, crossing the SRAMs' Metal4 supply pins) and
TopMetal1 (vertical). The top adds TopMetal2 horizontal straps over the whole die, with TopMetal1 in the east arm and
the channels. Supply enters at five taps per rail on TopMetal2, three on the north edge and two on the west.

The limit on static IR drop is 2% per rail at 1.25 times peak power. Drop scales with current, so the limit is 1.6%
at the workload's power. The lane gets 0.6% and the top 1.0%, and the two add up along any path from a tap to a lane
cell. ``u_lane3``, at the inside corner of the L, is farthest from the taps and sets the top's strap pitch. Current
density must stay under 70% of the technology's DCCURRENTDENSITY on every power wire and via at 1.25 times the
workload's power. Peak power is measured on the workload run: all lanes streaming a dense memory-array image whose
labels change almost every pixel while fits run.

Sign-off's IR check runs at the workload's power. The grid is a static resistive network fed by fixed currents,
so every current and drop is proportional to the load, and at 1.25 times the power each is exactly 1.25 times the
run's figure. We therefore scale the IR runs' voltage and current files rather than run again
(``make -f checks.mk ir-report``). The drop from tap to lane cell is the top's drop at the worst lane's supply
terminal, or the top's worst drop where that is larger, plus the lane's own worst drop with its pins held at the
supply. The sum bounds the drop of every lane cell.
