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
starts no frame, takes no commit and is not counted in ``DISCARD_COUNT``. A beat with ``tuser`` and without ``tlast``
starts a frame wherever it falls, and inside a frame it counts as one stream error, on beat 127 too. During a memory
test every beat is discarded instead (see "Memory BIST").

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
response without wait states. ERROR responses are two cycles long, as AHB-Lite requires. ``hreadyout`` is high
whenever no transfer of this subordinate is in its data phase.

Registers in the hclk domain answer without wait states. The configuration, counters and BIST registers live in the
pixel domain. An access to one of them is passed to ``clk_pix`` through a request and acknowledge handshake with the
address and data held stable, and the subordinate holds ``hreadyout`` low until the answer returns. At the rated
clocks this takes four or five wait states, depending on the phase of the clocks. It takes five or six when the
access starts in the cycle after another pixel-domain access has completed, six or seven when it follows one back to
back, and five or six in the first cycle after ``hresetn`` is released.

An access to a pixel-domain register gets an ERROR response while ``STATUS.PIX_READY`` is 0. The response follows
one wait state, two when the access is in the first cycle after ``hresetn`` is released, and up to three when it
follows another pixel-domain access back to back.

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
an OKAY response. A write of any value clears a counter. When the clear meets an increment in the same ``clk_pix``
cycle, the clear wins and the counter reads 0.

``STATUS`` resets to 0 on ``hresetn``. PIX_RESET is set whenever the pixel domain leaves reset, and stays 0 after
``hresetn`` alone. After power-up it is set whichever of the two resets is released first, at most nine hclk cycles
after the later release. FRAME_ACTIVE is high while a frame is in progress at the input, from its first beat to its
last beat or to a stream error. BIST_BUSY and BIST_FAIL show BUSY and FAIL of ``BIST_CTRL``. The live bits are
synchronized from the pixel domain and lag it by up to three hclk cycles. For two hclk cycles after ``hresetn`` is
released, PIX_READY reads 1, even while the pixel side is not yet ready, and the other live bits read 0.

A STATUS event sets its sticky bit 45 to 70 ns after the ``clk_pix`` edge that causes it. An event that comes while
the report of an earlier event of the same kind is still being acknowledged is reported once that handshake has
closed, at most 230 ns after the event. Events never cancel each other, however close together they come.

``irq`` is registered. It is high one hclk cycle after any of STATUS bits 3 to 0 is set together with its
``IRQ_EN`` bit, and low one cycle after none is.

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

The BIST controller runs March C- on all 28 SRAMs in parallel, through each SRAM's BIST port, with one of its 5,120
operations per ``clk_pix`` cycle. Each lane compares its own read data and keeps one sticky fail bit per SRAM. A
start request comes from ``BIST_CTRL.START`` or from the TAP's ``BIST`` instruction.

A start request is accepted only when no test is running, no frame is in progress and the unit has drained, which
means that no beat has been taken into a frame for 2,048 cycles (or since ``rst_pix_n`` was released). Beats
discarded outside a frame do not restart the count. Otherwise the start is refused: REFUSED is set in ``BIST_CTRL``
and in ``STATUS.BIST_REFUSED``, and nothing else changes. When two requests reach the pixel domain in the same cycle
they count as one start. A request that arrives while a test runs is refused.

An accepted start clears ``BIST_FAIL``, DONE, FAIL and REFUSED and sets BUSY at the end of the cycle that accepts
it. While the test runs, every valid beat is discarded and counted, one with ``tuser`` and ``tlast`` too, and none is
a stream error. ``m_axis_res_tvalid`` stays low. DONE rises 5,208 ``clk_pix`` cycles after the cycle that accepts
the start. BUSY then falls, FAIL is the OR of ``BIST_FAIL``, and ``STATUS.BIST_DONE`` is set. The lanes clear their
strip state. The next frame starts with a ``tuser`` beat sampled at the ``clk_pix`` edge at which DONE rises, or
later. The configuration is unchanged by a test.

Test access port
----------------

The TAP follows the IEEE 1149.1 controller and instruction register, which is 4 bits wide, but has no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not provided and their codes select BYPASS. Test-Logic-Reset selects
IDCODE. The instruction register captures 0b0001.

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
and 0 in every other state. ``trst_n`` sets ``tdo`` to 0 at once. The BIST status captured in Capture-DR is
synchronized from the pixel domain and may lag it by three ``tck`` cycles.

An Update-DR of the ``BIST`` instruction with bit 0 set sends its start request at the rising ``tck`` edge that
leaves Update-DR. The pixel domain accepts or refuses it by the rules of "Memory BIST" and sets BUSY or REFUSED 16 to
24 ns after that edge. A start is lost when ``rst_pix_n`` is asserted in that time. When ``rst_pix_n`` was asserted
less than two ``tck`` cycles before the edge, the start may be lost; if it is not, BUSY or REFUSED is set by 350 ns
after the later of the edge and the release. Any other start made while ``rst_pix_n`` is asserted, or up to 230 ns
after its release, waits: BUSY or REFUSED is set 240 to 350 ns after the release, by the same rules.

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
reset configuration. After the release the register handshake re-arms, and ``STATUS.PIX_READY`` rises within 170 ns
of the release, or of the release of ``hresetn`` where that comes later, as at power-up. ``STATUS.PIX_RESET`` is
set, so software knows to program the unit again. A STATUS event whose report has not reached the bus side when
``rst_pix_n`` is asserted may be lost.

A pixel-domain access that is in progress when ``rst_pix_n`` is asserted ends with an ERROR response, and a write
that ends with ERROR has not taken effect after the release. An access whose answer has already left the pixel side,
in its last three hclk cycles, may still end OKAY. A read then returns the value from before the reset, and a write
took effect before the reset cleared it. A request raised before the release is never executed after it.

An event during ``hresetn`` sets its STATUS bit after the release, and so does every event after it. One whose
report is crossing when ``hresetn`` is asserted may or may not set it.

A transfer in the first hclk cycle after ``hresetn`` is released is accepted, with wait states where its register
needs them. A pixel-domain write that ``hresetn`` cuts takes effect either completely or not at all. A read that it
cuts returns nothing. A transfer after ``hresetn`` waits until the pixel side has closed the cut handshake. A TAP
sequence that starts in the first ``tck`` cycle after ``trst_n`` is released is taken.

Lane ports
----------

``glm_lane`` processes one 256-column stripe and is hardened once, so every copy has the same ports and timing. What
follows is seen at its boundary, for a testbench of the lane alone and for the top. All ports belong to
``clk_pix``. Cycle numbers count rising edges of ``clk_pix``. An input is taken at the edge that
samples it, and an output changes just after the edge that launches it. Every input is registered at the lane's edge,
except ``rst_n``, ``test_mode``, ``scan_en`` and the edge ties, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_pix``
     - in
     - pixel clock, 125 MHz
   * - ``rst_n``
     - in
     - lane reset, asserted asynchronously, released in step with ``clk_pix``
   * - ``dist_in_valid``, ``_sof``, ``_eol``, ``_eof``, ``_abort``
     - in
     - beat valid and frame markers
   * - ``dist_in_data[63:0]``, ``dist_in_guard[31:0]``
     - in
     - this stripe's word and guards in bits 31:0 and 15:0, the next lane's above them
   * - ``dist_in_cfg_valid``, ``dist_in_cfg_data[15:0]``
     - in
     - configuration words of a starting frame
   * - ``dist_in_bist_mode``, ``_valid``, ``_write``, ``_data``, ``_addr[8:0]``, ``_clear``
     - in
     - memory BIST commands
   * - ``dist_out_*``
     - out
     - the ``dist_in_*`` fields one cycle later, with ``data[63:32]`` as ``dist_out_data[31:0]`` and
       ``guard[31:16]`` as ``dist_out_guard[15:0]``
   * - ``res_in_data[19:0]``, ``res_in_bist_fail[6:0]``
     - in
     - the upstream lane's results and fail bits
   * - ``res_out_valid``, ``res_out_sof``, ``res_out_eol``
     - out
     - this lane's result beat valid, first beat of a frame, last beat of a line
   * - ``res_out_data[39:0]``, ``res_out_bist_fail[13:0]``
     - out
     - {upstream, own} results and fail bits
   * - ``nbr_w_in_valid``, ``nbr_w_in_data[23:0]``, ``nbr_e_in_*``
     - in
     - edge-group sums from the west and east stripe neighbours
   * - ``nbr_w_out_valid``, ``nbr_w_out_data[23:0]``, ``nbr_e_out_*``
     - out
     - this lane's group 0 sums to the west neighbour and group 3 sums to the east neighbour
   * - ``edge_west``, ``edge_east``
     - in
     - static ties, high when the stripe is at that edge of the swath
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in/out
     - scan shift enable, test mode and five scan chains

Clock and reset
~~~~~~~~~~~~~~~

``rst_n`` clears every register of the lane at once when it falls, at any time, except the 16 words of the strip
buffer's fetch buffer, which the corrector reads only after they are filled. Its release goes through one
register of the lane, so the lane leaves reset just after the first edge at which ``rst_n`` is high. Inputs sampled
at that edge are lost, and the first beat can be taken at the second edge. While ``test_mode`` is high, ``rst_n``
drives the reset tree directly without that register. Every output is low during reset and up to the second edge
after the release. The SRAM contents survive a reset but are never read before the lane writes them again.

Distribution bus
~~~~~~~~~~~~~~~~

A frame at the lane is a sequence of beats in consecutive cycles. Its first beat has ``valid`` and ``sof``, and
every beat has ``valid``. ``eol`` is high on beat 127 of every line, and ``eof`` is high together with ``eol`` on
the last beat of the frame, which ends line 7 of a strip. The lane does not know the frame height, so ``eof`` alone
ends a frame. A new frame may start in the cycle after ``eof``. ``dist_in_data[31:0]`` carries column pair j of the
stripe in the byte order of the pixel input above. ``dist_in_guard[7:0]`` is the reference pixel of column 2j of the
east stripe and ``dist_in_guard[15:8]`` the reference pixel of column 2j+1 of the west stripe. The lane uses the east
guard of beat 0 and the west guard of beat 127 only.

``abort`` ends the frame in progress. It comes alone with ``valid`` low, or with the ``sof`` beat of the next frame,
in which case the abort applies first. The strip in progress is dropped and produces no results. Strips that
completed before it are processed normally. When the abort falls in line 0 of a strip and an earlier strip of the
frame completed, the lane uses the beats of the cut line that arrived and replaces the others, as the specification's
section "Labels" gives. The lane labels the last line of the completed strip in an internal line of 128 cycles
after ``eof``, or in the rest of the cut line after such an abort, and a new frame may start meanwhile.

The ``sof`` beat carries configuration word 0 on ``cfg_data`` with ``cfg_valid`` high. Words 1 to 7 follow in later
cycles with ``cfg_valid`` high. The top sends them in the seven cycles right after the ``sof`` beat, and the lane
takes them with gaps too. Word w carries bits 16w+15 to 16w of the frame's set, and word 7 carries bits 114 to 112 in
its bits 2 to 0.

.. list-table::
   :header-rows: 1

   * - Set bits
     - Field
   * - 23:0
     - ``INT_TH2``, ``INT_TH1``, ``INT_TH0``, eight bits each, ``INT_TH0`` lowest
   * - 34:24
     - ``GRAD_TH``
   * - 50:35
     - ``FLAT_TH``
   * - 114:51
     - ``RES_TH`` of regions 7 to 0, eight bits each, region 0 lowest

The classifier reads the set when it labels line 0 of the frame, during line 1, so all eight words must have arrived
by beat 0 of line 1. The lane keeps two sets. A frame holds its set until its last strip starts in the corrector, and
a frame that was cut before its first strip completed hands its set to the next frame.

The BIST fields drive all seven SRAMs of the lane at once through their BIST ports. ``bist_mode`` selects the BIST
ports and holds the lane clear while it is high. Each cycle with ``bist_valid`` and ``bist_mode`` high is one March
operation. A write fills the word at ``bist_addr`` with ``bist_data``, and a read compares the whole word with it. The
512-word memories use all nine address bits, and the 256-word memories skip addresses with bit 8 set. A miscompare
sets the SRAM's sticky fail bit, which appears on ``res_out_bist_fail`` by the sixth edge after the read's command
was sampled (the fifth for the 256-word memories). ``bist_clear`` clears the seven fail bits in any mode and wins over
a miscompare in the same cycle. Own fail bit i is SRAM i in the numbering of the register ``BIST_FAIL``.

The SRAMs' datasheets allow no access within a cycle of a change of ``A_BIST_EN``, and the lane keeps that rule
itself for any timing of ``bist_mode`` and ``rst_n``. Each SRAM's ``A_BIST_EN`` follows the sampled ``bist_mode`` one
edge later. Functional accesses are held off from the edge after the one that samples ``bist_mode`` high until two
edges after the one that samples it low, and BIST accesses until ``A_BIST_EN`` has been high for a whole cycle. No
SRAM is accessed while ``scan_en`` is high. At the pins, ``bist_mode`` rises only when no beat was taken in the 2,048 cycles before, which covers
the lane's own traffic of about 1,510 cycles after a frame's last beat. Once high, ``bist_mode`` stays high for at
least five cycles. The fit solver samples its input in one cycle of each four-cycle frame and keeps the sample
through a clear that misses that cycle, so a shorter clear can leave a fit in the solver, which then writes a wrong
gain or offset after the clear. The top holds ``bist_mode`` for a whole test. ``bist_valid`` stays low from six cycles
before each change of ``bist_mode`` to three cycles after it. The first ``sof`` after the test is sampled no earlier
than the second edge after the one that samples ``bist_mode`` low. When ``bist_mode`` falls, the lane has no frame,
and the next frame starts with ``sof``. The fields pass on to ``dist_out`` in every mode.

Result chain
~~~~~~~~~~~~

A beat taken at edge n gives its result on ``res_out`` at edge n + 1,509, so a testbench that samples ``res_out``
sees it at edge n + 1,510. The latency is the same for every pixel of every completed strip. ``res_out_data[19:0]``
holds the lane's own two results, column 2j in bits 9:0 and column 2j+1 in bits 19:10, each a 9-bit residual in two's
complement with the flag above it. The 1,024 beats of a strip leave in consecutive cycles. ``res_out_sof`` is high on
beat 0 of the first strip of a frame and ``res_out_eol`` on beat 127 of every line. Both count only with
``res_out_valid``. Between beats the own data holds its last value, except that a clear can load one new value
in its first two cycles.

``res_in_data`` and ``res_in_bist_fail`` have no valid. They are registered in every cycle into
``res_out_data[39:20]`` and ``res_out_bist_fail[13:7]``, one cycle later, beside the lane's own results and fail
bits. ``res_out_valid``, ``_sof`` and ``_eol`` describe the lane's own results only. The upstream results therefore
line up only when the upstream lane takes every beat exactly one cycle earlier than this lane.

Neighbour links
~~~~~~~~~~~~~~~

For each strip the fit engine sends eight words on each link that is not at a swath edge, one per region in order 0
to 7. A word on ``nbr_w_out`` is the lane's group 0 entry of that region, and a word on ``nbr_e_out`` its group 3
entry. A word is four beats on consecutive cycles with ``valid`` high, bits 23:0, 47:24 and 71:48 of the entry, then
bits 93:72 with two zero bits above them. The entry is {Srt 25, Srr 25, St 17, Sr 17, n 10} with n lowest. The first
word of strip s leaves about 1,180 cycles after the lane took the strip's beat 0, and the others follow as the engine
reads its entries. The data pins also change while ``valid`` is low.

``nbr_w_in`` takes the west neighbour's group 3 words and ``nbr_e_in`` the east neighbour's group 0 words, in region
order. The lane counts beats four to a word without framing, so beats may come with gaps between them. Each input
keeps up to three words that the engine has not used. A fit of group 0 or 3 waits for its word, and the engine then
stops its own reads when two partial pools are waiting, so a late word only delays the fits and never changes them.
The fits of strip s must all be written before the corrector takes the table, at edge n + 1,503 when the lane took
the strip's beat 0 at edge n. In the four-lane test plans the last fit is written between cycles 1,327 and 1,409. In
the top, two neighbours take each beat at most one cycle apart, and the link between them has at most four
registers.

Edge ties, scan and test
~~~~~~~~~~~~~~~~~~~~~~~~

With ``edge_west`` high the lane ignores ``nbr_w_in``, sends nothing on ``nbr_w_out``, replaces the west guard with
its own column 0 and fits group 0 from groups 0 and 1 alone. ``edge_east`` works alike on the east side with column
255 and group 3. Both ties are read without a register and may change only while ``rst_n`` is low.

``scan_in`` and ``scan_out`` are the lane's five chains in ``clk_pix``, of 1,865 flops each. The layout
flow puts in the scan flops and stitches the chains, so in the RTL ``scan_out`` is tied low and ``scan_in`` is
unused. ``scan_en`` is the shift enable and the test enable of every clock gate. ``test_mode`` bypasses the reset
release register, so that shifting cannot reset the lane. Both are held low in functional use.

Port timing
~~~~~~~~~~~

Every link is registered on both sides. Of the 8 ns cycle, the sender takes 3.7 ns from its register to its pin, the
channel and the skew between partitions 0.3 ns, and the receiver 3.75 ns from its pin to its register, with 0.25 ns
of uncertainty. The lane's sign-off holds its constraints to the budgets below, against the mean clock arrival at the
lane's registers, with an ``sg13g2_buf_4`` driving each input and 10 fF on each output. The sign-off limits ask
for at least these delays, except on the test inputs, whose limit is the 1.0 ns of the other inputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max and min
     - Output delay, max and min
   * - ``dist_in_*``, ``res_in_*``, ``nbr_w_in_*``, ``nbr_e_in_*``
     - 4.0 ns, 0.1 ns
     -
   * - ``rst_n`` (recovery and removal), ``edge_west``, ``edge_east``
     - 1.0 ns, 0.1 ns
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 4.0 ns, 0.1 ns
     -
   * - every output
     -
     - 4.3 ns, −0.1 ns

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sequence at the lane's ports
     - Outcome
   * - ``sof`` beat at the second edge after ``rst_n`` rises
     - Taken, and the frame runs with the set that comes with it. At the first edge it is lost, which is outside the
       contract.
   * - ``rst_n`` falls during a fit, a flush, a correction or a BIST test, for any number of edges
     - Everything stops at once and the outputs fall. Every frame in the lane, its sets and the fail bits are lost.
   * - ``rst_n`` of one lane alone while its neighbours run
     - Outside the contract. The neighbours wait for words that never come and stop fitting.
   * - ``bist_mode`` rises while a frame or its results are in the lane
     - The logic clears. ``res_out_valid`` falls at the second edge, and every frame in the lane, its sets and the
       waiting neighbour words are dropped. A frame that starts after the clear runs normally, since the lane writes
       every SRAM word before it reads it. Functional SRAM accesses stop a cycle before ``A_BIST_EN`` rises, so the
       SRAMs' usage rules hold. The top raises ``bist_mode`` only in a drained lane.
   * - ``bist_mode`` high for fewer than five cycles
     - Outside the contract. A fit in flight can survive the clear and write a wrong gain or offset, which the
       next frame's first strip may use.
   * - neighbour beats while ``bist_mode`` is high
     - Dropped, with every word and part of a word that was waiting. Words start again at beat 0 after the clear.
       Beats of one word on both sides of a change of ``bist_mode`` are outside the contract.
   * - neighbour beat while three whole words wait on that input
     - Outside the contract. It overwrites a waiting word.
   * - neighbour word later than the lane's own schedule
     - The fits wait and are unchanged. A word so late that a fit misses edge n + 1,503 is outside the contract.
       The strip is then corrected with stale fits, and a word that never comes stops the engine until the next
       clear or reset.
   * - ``sof`` beat in the first cycle after ``bist_mode`` falls
     - Outside the contract, and not run by the lane's testbench. The logic takes it, and its first SRAM write
       comes two cycles after ``A_BIST_EN`` falls.
   * - configuration words without a frame start, after all eight were taken
     - Outside the contract. The lane ignores them, but an assertion in its RTL reports each one.
   * - ``sof`` with ``abort`` within eight cycles of the previous ``sof``
     - The new word 0 restarts the set in the same entry, since the cut frame has no completed strip.
   * - ``sof`` without ``cfg_valid``
     - Outside the contract. The frame runs with whatever set its entry held.
   * - ``sof`` inside a frame without ``abort``, or ``valid`` low inside a frame
     - Outside the contract. The top turns both into an abort.
   * - ``abort`` outside a frame
     - Ignored.
   * - ``valid`` without ``sof`` outside a frame
     - Outside the contract. The lane ignores the beat, but an assertion in its RTL reports it. The top discards
       such beats at its input.
   * - ``edge_west`` and ``edge_east`` both high
     - The lane works as a swath of one stripe, with both guards replaced by its own edge columns and no neighbour
       traffic. The top never builds it.

Reference integration
~~~~~~~~~~~~~~~~~~~~~

``ninebark_glm`` feeds two chains from its input stage through two pipeline registers. The north chain enters
``u_lane1`` and goes on to ``u_lane0``, and the south chain enters ``u_lane3`` and goes on to ``u_lane2``. The
first lane of a chain takes stripe k + 1 in the low half and passes stripe k on. The second lane's upper halves of
``dist_in_data`` and ``dist_in_guard`` are tied low, and its ``dist_out`` leads nowhere. With three lanes a register
of the top stands in for ``u_lane3``'s pass-through. ``u_lane1``'s and ``u_lane3``'s own results enter
``res_in`` of ``u_lane0`` and ``u_lane2``, whose ``res_out`` goes to the merge register, and ``res_in`` of the first
lanes is tied low. The fail bits of ``u_lane0`` and ``u_lane2`` reach the BIST controller through two registers.

``u_lane0`` and ``u_lane1``, and ``u_lane2`` and ``u_lane3``, link directly across a channel. The link between
``u_lane1`` and ``u_lane2`` has four registers in each direction, and the open links at the swath edges are tied
low. ``edge_west`` is high on ``u_lane0``, and ``edge_east`` on the lane of stripe ``LANES`` − 1. Each lane's
``rst_n`` comes from a reset pipeline of its own, two registers for ``u_lane1`` and ``u_lane3`` and three for
``u_lane0`` and ``u_lane2``, bypassed in test mode, so each lane leaves reset one cycle before the first beat can
reach it. A beat taken at the pixel pins at edge p reaches the first lanes at edge p + 4 and the second at p + 5,
and its results leave the merge register at edge p + 1,515.
