Ninebark-GLM interface
======================

Ninebark-GLM takes a stream of reference and test pixel pairs, corrects the reference by a gain and offset fitted
per region, and returns for every pixel the residual against the test pixel and a defect flag. This document gives
what is seen at the ports and registers of ``ninebark_glm``. The arithmetic that produces labels, fits and residuals
is in the specification, section "Arithmetic". Numbers below are for ``LANES`` = 4. With fewer lanes the missing
stripes' input bits are ignored and their output bits are zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_pix``
     - in
     -
     - pixel clock, 125 MHz
   * - ``rst_pix_n``
     - in
     - clk_pix
     - pixel-domain reset, asserted asynchronously, released in step with ``clk_pix``
   * - ``s_axis_pix_tdata[127:0]``
     - in
     - clk_pix
     - one column pair per stripe (format below)
   * - ``s_axis_pix_tvalid``
     - in
     - clk_pix
     - beat valid; there is no ``tready``, every valid beat is taken
   * - ``s_axis_pix_tlast``
     - in
     - clk_pix
     - last beat of a line
   * - ``s_axis_pix_tuser``
     - in
     - clk_pix
     - first beat of a frame
   * - ``m_axis_res_tdata[79:0]``
     - out
     - clk_pix
     - eight results a beat (format below)
   * - ``m_axis_res_tvalid``
     - out
     - clk_pix
     - result beat valid; the receiver has no ``tready``
   * - ``m_axis_res_tlast``
     - out
     - clk_pix
     - last beat of a line
   * - ``m_axis_res_tuser``
     - out
     - clk_pix
     - first beat of a frame
   * - ``hclk``
     - in
     -
     - register bus clock, 50 MHz, asynchronous to ``clk_pix``
   * - ``hresetn``
     - in
     - hclk
     - register bus reset, asserted asynchronously, released in step with ``hclk``
   * - ``ahb_*``
     - in/out
     - hclk
     - AHB-Lite subordinate: ``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hwdata``, ``hready`` in; ``hrdata``, ``hreadyout``, ``hresp`` out
   * - ``irq``
     - out
     - hclk
     - interrupt, active high, level
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - in/out
     - tck
     - IEEE 1149.1 test access port, 10 MHz
   * - ``test_mode``
     - in
     -
     - low in functional use; high during manufacturing test
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional use
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in/out
     -
     - scan chains; bits 5k+4 to 5k belong to lane k, bits 21 and 20 to the top's pixel domain, bit 22 to hclk and
       bit 23 to tck

Pixel input
-----------

The swath is 1,024 columns wide and is cut into four stripes of 256 columns. Stripe k holds swath columns 256k to
256k+255. Beat j of a line (j = 0 to 127) carries column pair j of every stripe, that is stripe columns 2j and 2j+1.
For stripe k the word ``tdata[32k+31:32k]`` holds:

.. list-table::
   :header-rows: 1

   * - Bits of the word
     - Content
   * - 7:0
     - reference pixel of column 2j
   * - 15:8
     - test pixel of column 2j
   * - 23:16
     - reference pixel of column 2j+1
   * - 31:24
     - test pixel of column 2j+1

A frame is H lines of 128 beats, where H is set by the ``HEIGHT`` register (8 to 4,096 lines in steps of 8).
``tuser`` is high on beat 0 of line 0 only, ``tlast`` on beat 127 of every line, and ``tvalid`` stays high from the
first beat of a frame to its last. Between frames ``tvalid`` may be low for any number of cycles, including none.
Valid beats outside a frame are discarded and counted in ``DISCARD_COUNT``.

A frame is cut into strips of 8 lines. Each strip is processed as a unit, so a frame is always a whole number of
strips.

Stream errors
~~~~~~~~~~~~~

Any of these ends the frame in progress with a stream error:

* ``tvalid`` low in a cycle inside a frame (a gap)
* ``tlast`` on a beat other than beat 127, or ``tlast`` low on beat 127 (a short or long line)
* ``tuser`` on any beat of a frame after beat 0 of line 0 (a frame start inside a frame)

An error increments ``ERR_COUNT`` and sets ``STATUS.STREAM_ERR``. The strip in progress, that is the strip of the
beat at which the error is seen, is aborted at once and none of its results are output. Strips of the frame that had
all their beats accepted complete normally, and their results are output. The beat that caused a short or long line
error is discarded without being counted in ``DISCARD_COUNT``. A beat with ``tuser`` that caused the error starts the
next frame normally. Every other beat up to the next ``tuser`` is discarded and counted in ``DISCARD_COUNT``.

A beat with both ``tuser`` and ``tlast`` is a short line. It counts as one stream error, aborts a frame in progress,
starts no frame, takes no commit and is not counted in ``DISCARD_COUNT``.

A completed strip needs the line below its last line for its labels. When that line is the one that was cut, the
pixels of it that were accepted before the error are used, and every pixel that did not arrive is replaced by the
pixel above it. The specification's section "Arithmetic" gives this rule with the labels.

Results
-------

For every pixel of every completed strip, one result of 10 bits leaves on the output stream, in the input order.
Output beat j of a line carries column pair j of every stripe. Pixel p = 2k + i (stripe k, stripe column 2j + i)
occupies ``m_axis_res_tdata[10p+9:10p]``:

.. list-table::
   :header-rows: 1

   * - Bits of the pixel field
     - Content
   * - 8:0
     - residual, two's complement, -256 to 255
   * - 9
     - flag: the magnitude of the residual exceeds the threshold of the pixel's region

The 1,024 beats of a strip leave in 1,024 consecutive cycles, and the strips of a frame follow each other without a
gap. ``tlast`` is high on beat 127 of every line and ``tuser`` on beat 0 of the first line of strip 0. Both are low
whenever ``tvalid`` is low. A frame whose strip 0 was aborted produces no output, and so has no ``tuser`` beat.

Every pixel leaves the same number of cycles after its input beat was accepted. That latency is fixed by the
implementation, must not exceed 1,800 cycles, and is measured by the testbench, which reads 1,516 cycles.
``m_axis_res_tvalid`` is low at every other time, during memory BIST and while ``rst_pix_n`` is asserted.

Register bus
------------

The subordinate accepts single word transfers (``hsize`` = 2) at word-aligned addresses. ``hburst`` and ``hprot``
are ignored, and bursts are taken as a sequence of single transfers. IDLE and BUSY transfers get a zero-wait OKAY
response. Any transfer of another size, and any transfer to an address that is not in the map, gets an ERROR
response. ERROR responses are two cycles long, as AHB-Lite requires.

Registers in the hclk domain answer without wait states. The configuration, counters and BIST registers live in the
pixel domain. An access to one of them is passed to ``clk_pix`` through a request and acknowledge handshake with the
address and data held stable, and the subordinate holds ``hreadyout`` low until the answer returns, which takes
about six hclk cycles. An access to a pixel-domain register gets an ERROR response while ``STATUS.PIX_READY`` is 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x4E47_0100
     - identification
   * - 0x004
     - ``CTRL``
     - pixel
     - RW
     - 0
     - [0] COMMIT
   * - 0x008
     - ``STATUS``
     - hclk
     - RO, W1C
     - see below
     - [0] STREAM_ERR, [1] PIX_RESET, [2] BIST_DONE, [3] BIST_REFUSED (sticky, write 1 to clear); [8] PIX_READY,
       [9] FRAME_ACTIVE, [10] BIST_BUSY, [11] BIST_FAIL (live)
   * - 0x00C
     - ``IRQ_EN``
     - hclk
     - RW
     - 0
     - [3:0] enables for STATUS bits 3 to 0
   * - 0x010
     - ``HEIGHT``
     - pixel
     - RW, shadow
     - 0
     - [8:0] STRIPS_M1: a frame has 8 × (STRIPS_M1 + 1) lines
   * - 0x014
     - ``INT_TH``
     - pixel
     - RW, shadow
     - 0x00C0_8040
     - [7:0] INT_TH0, [15:8] INT_TH1, [23:16] INT_TH2
   * - 0x018
     - ``GRAD_TH``
     - pixel
     - RW, shadow
     - 0x100
     - [10:0] GRAD_TH
   * - 0x01C
     - ``FLAT_TH``
     - pixel
     - RW, shadow
     - 0x10
     - [15:0] FLAT_TH, variance threshold in 1/16 gray level squared
   * - 0x020
     - ``RES_TH_LO``
     - pixel
     - RW, shadow
     - 0x1010_1010
     - RES_TH of regions 0 to 3, region k in [8k+7:8k]
   * - 0x024
     - ``RES_TH_HI``
     - pixel
     - RW, shadow
     - 0x1010_1010
     - RES_TH of regions 4 to 7, region k in [8(k-4)+7:8(k-4)]
   * - 0x028
     - ``ERR_COUNT``
     - pixel
     - RO, write clears
     - 0
     - [15:0] stream errors, saturating
   * - 0x02C
     - ``DISCARD_COUNT``
     - pixel
     - RO, write clears
     - 0
     - [31:0] discarded valid beats, saturating
   * - 0x030
     - ``FRAME_COUNT``
     - pixel
     - RO, write clears
     - 0
     - [15:0] frames started, wrapping
   * - 0x034
     - ``BIST_CTRL``
     - pixel
     - RW
     - 0
     - write [0] START; read [0] BUSY, [1] DONE, [2] FAIL, [3] REFUSED
   * - 0x038
     - ``BIST_FAIL``
     - pixel
     - RO
     - 0
     - [27:0] one bit per SRAM, bit 7k + i for SRAM i of lane k

Unused bits read as zero and ignore writes. Writes to read-only registers other than the counters are ignored with
an OKAY response.

``STATUS`` resets to 0 on ``hresetn``. PIX_RESET is set whenever the pixel domain leaves reset, so it is normally 1
after power-up, and stays 0 after ``hresetn`` alone. FRAME_ACTIVE is high while a frame is in progress at the input,
from its first beat to its last beat or to a stream error. BIST_BUSY and BIST_FAIL show BUSY and FAIL of
``BIST_CTRL``. The live bits are synchronized from the pixel domain and lag it by up to three hclk cycles.
``irq`` is high while any of STATUS bits 3 to 0 is set together with its ``IRQ_EN`` bit.

SRAM index i within a lane is 0 for the line buffer, 1 and 2 for the moment banks, and 3 to 6 for the strip buffers.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

``HEIGHT``, ``INT_TH``, ``GRAD_TH``, ``FLAT_TH``, ``RES_TH_LO`` and ``RES_TH_HI`` form the configuration. Software
writes and reads their shadow copies. Each frame uses the active set, which changes only at a frame start:

1. Software writes any of the shadow registers, then writes ``CTRL.COMMIT`` = 1.
2. The next accepted ``tuser`` beat with COMMIT set copies every shadow register into the active set and clears
   COMMIT. That frame and every later one use the new set until the next commit.

A frame therefore never runs with part of a new set, and software may write at any time, because frames start only
from committed sets. Writing COMMIT = 0 withdraws a pending commit. Reading ``CTRL`` tells whether a commit is still
pending.

A commit takes effect at the first ``tuser`` accepted after the ``CTRL`` write has completed on the bus. A ``tuser``
accepted while that write is still in progress may or may not take it, and ``CTRL.COMMIT`` shows which. A shadow
write that completes before the ``tuser`` that takes the commit is included in the copy, and one that completes
after it is not. One in progress at that moment may fall on either side.

Each frame keeps its own set to the end of its processing, including the fits and corrections of its last strip,
however short the frames and however closely they follow each other.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all 28 SRAMs in parallel, through each SRAM's BIST port, in 5,120 cycles of
``clk_pix`` plus a few for setup and drain. Each lane compares its own read data and keeps one sticky fail bit per
SRAM. A start request comes from ``BIST_CTRL.START`` or from the TAP's ``BIST`` instruction.

A start request is accepted only when no test is running, no frame is in progress and the unit has drained, which
means that no beat has been accepted for 2,048 cycles (or since ``rst_pix_n`` was released). Otherwise it is refused:
REFUSED is set in ``BIST_CTRL`` and in ``STATUS.BIST_REFUSED``, and nothing else changes. When two requests reach the
pixel domain in the same cycle they count as one start. A request that arrives while a test runs is refused.

An accepted start clears ``BIST_FAIL``, DONE, FAIL and REFUSED and sets BUSY. While the test runs, valid input beats
are discarded and counted, and ``m_axis_res_tvalid`` stays low. At the end BUSY falls, DONE rises, FAIL is the OR of
``BIST_FAIL``, and ``STATUS.BIST_DONE`` is set. The lanes clear their strip state, and beats are then discarded up to
the next ``tuser``. The configuration is unchanged by a test.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects IDCODE. The instruction
register captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0010
     - 32 bits, 0x14E4_7001 (version 1, part 0x4E47, manufacturer field 0, bit 0 set)
   * - BIST
     - 0b1000
     - 32 bits: capture {BIST_FAIL[27:0], REFUSED, FAIL, DONE, BUSY} (BUSY in bit 0); Update-DR with bit 0 set
       sends a start request
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit, captures 0

Data is shifted in on ``tdi`` at the rising edge of ``tck`` and out on ``tdo`` at the falling edge, least
significant bit first. ``tdo`` is driven at all times and is the shift register's output in Shift-IR and Shift-DR,
and 0 in every other state. The BIST status captured in Capture-DR is synchronized from the pixel domain and may lag
it by three ``tck`` cycles.

Resets
------

Each reset is asserted asynchronously and released by the chip in step with its own clock. Its release is timed as
recovery and removal, with no synchronizer in the way, so the first clock edge after release can already carry a
transfer, and it is taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What stays
   * - ``rst_pix_n``
     - the input stage, the lanes, the merge, the configuration (shadow and active, to the reset values above), the
       counters, the BIST controller and ``BIST_FAIL``
     - the hclk domain and the TAP
   * - ``hresetn``
     - the AHB interface, ``STATUS`` and ``IRQ_EN``
     - the configuration, counters and everything else in the pixel domain, and the TAP
   * - ``trst_n``
     - the TAP (Test-Logic-Reset, IDCODE selected)
     - everything else

While ``rst_pix_n`` is asserted, beats are ignored, ``m_axis_res_tvalid`` is low and pixel-domain register accesses
get an ERROR response. A beat with ``tuser`` in the first cycle after release is accepted and starts a frame with the
reset configuration. After the release the register handshake re-arms within about six hclk cycles, and
``STATUS.PIX_READY`` then rises. ``STATUS.PIX_RESET`` is set, so software knows to program the unit again.

A pixel-domain access that is in progress when ``rst_pix_n`` is asserted ends with an ERROR response, and a write
in it may or may not have taken effect before the reset. A transfer in the first hclk cycle after ``hresetn`` is
released is accepted, with wait states where its register needs them. A pixel-domain write that ``hresetn`` cuts
takes effect either completely or not at all. A read that it cuts returns nothing. A transfer after ``hresetn``
waits until the pixel side has closed the cut handshake. A TAP sequence that starts in the first ``tck`` cycle after
``trst_n`` is released is taken.
