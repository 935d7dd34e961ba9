Memory BIST on the routed netlists
==================================

The requirements accept the unit only when memory BIST passes every SRAM in simulation of the final netlist.
Sign-off's gate simulation does not show that on its own. At the top it runs the routed top with the lanes as RTL,
and at the lane it runs the routed lane under the top's RTL. This run puts both routed netlists together.

Set-up
------

The routed top (``build/ninebark_glm/final.v``) keeps its four lanes as instances of ``glm_lane`` and does not
define the module. The routed lane (``build/glm_lane/final.v``) defines it once, so all four instances run the same
routed lane. The kit's cell models and the three SRAM models with their behavioural cores complete the design. The
simulation is four-state from an unknown start, with the models' functional view, no specify blocks and no delays.
``scan_en`` and ``test_mode`` are held low. The check reads the lane instances from the top netlist and the seven
SRAMs from the lane netlist, and maps each SRAM to its ``BIST_FAIL`` bit (7k + i for SRAM i of lane k). It fails
unless it finds exactly four lanes and seven SRAMs a lane. The top has no SRAMs of its own.

The bench (``tb/glm_bist_netlist_tb.sv``) clocks and resets the unit as the top-level testbench does and uses its
AHB-Lite and TAP controllers. It starts the test twice:

1. From the bus, by writing ``BIST_CTRL.START``. It then reads ``BIST_CTRL`` until DONE is set and BUSY is clear,
   and reads ``BIST_FAIL`` and ``STATUS`` (``STATUS.BIST_DONE`` must be set).
2. From the TAP, by an Update-DR with bit 0 set under the ``BIST`` instruction, after IDCODE has been read. It then
   shifts the ``BIST`` data register until DONE is set and BUSY is clear, and takes the fail bits from its capture.
   The bus must then read the same DONE, FAIL and fail bits.

Each start passes only when BUSY was seen, REFUSED stayed clear, DONE was seen at least 5,120 cycles after the
start, FAIL equals the OR of the fail bits, and every fail bit reads 0. A missing file, a simulator error, a
time-out (120 minutes) or a result that cannot be parsed, unknown bits included, fails the check.

The fault target adds one line to the bench that holds one read data bit of one SRAM at 0 (``A_DOUT``, or
``B_DOUT`` for the two-port line buffer, which the test reads on port B). It passes only when that SRAM's fail bit
is set from both starts and no other.

Commands
--------

The netlists are those of commit ``a217de9``, the same as the main build's. The check and bench are at commit
``b8c11c9``, and each run took 4 simulator threads::

    make -f checks.mk bist-netlist THREADS=4
    make -f checks.mk bist-netlist-fault THREADS=4 BIST_FAULT=1/3 BIST_FAULT_BIT=0
    make -f checks.mk bist-netlist-fault THREADS=4 BIST_FAULT=2/0 BIST_FAULT_BIT=31

The sweep over every SRAM took a different bit each time::

    for lane in 0 1 2 3; do for index in 0 1 2 3 4 5 6; do
        width=32; [ $index = 1 -o $index = 2 ] && width=48
        make -f checks.mk bist-netlist-fault THREADS=4 BIST_FAULT=$lane/$index \
            BIST_FAULT_BIT=$(( (11 * lane + 13 * index) % width ))
    done; done

Later layouts need only the first command again. ``BUILD_ROOT``, ``BIST_TOP_NETLIST`` and ``BIST_LANE_NETLIST``
point it at other netlists.

Results
-------

From ``build/checks/bist_netlist`` (the lines of the other lanes are alike):

.. code-block:: text

   bist netlist: lanes u_lane0, u_lane1, g_stripe2.u_lane2, g_stripe3.u_lane3, each with 7 SRAMs, 28 in all
   bist netlist: bus start: BIST_CTRL 2, BIST_FAIL 0000000, done after 5237 cycles
   bist netlist: TAP start: BIST_CTRL 2, BIST_FAIL 0000000, done after 6013 cycles
   bist netlist: lane 0 SRAM 0 (bit  0) u_classifier.u_line_buffer.u_sram 2P 256x32: bus pass, TAP pass
   bist netlist: lane 0 SRAM 1 (bit  1) u_moment.u_bank.g_bank[0].u_sram.u_sram 1P 256x48: bus pass, TAP pass
   bist netlist: lane 0 SRAM 2 (bit  2) u_moment.u_bank.g_bank[1].u_sram.u_sram 1P 256x48: bus pass, TAP pass
   bist netlist: lane 0 SRAM 3 (bit  3) u_strip_buffer.g_memory[0].u_sram.u_sram 1P 512x32: bus pass, TAP pass
   bist netlist: lane 0 SRAM 4 (bit  4) u_strip_buffer.g_memory[1].u_sram.u_sram 1P 512x32: bus pass, TAP pass
   bist netlist: lane 0 SRAM 5 (bit  5) u_strip_buffer.g_memory[2].u_sram.u_sram 1P 512x32: bus pass, TAP pass
   bist netlist: lane 0 SRAM 6 (bit  6) u_strip_buffer.g_memory[3].u_sram.u_sram 1P 512x32: bus pass, TAP pass
   ...
   bist netlist: lane 3 SRAM 6 (bit 27) u_strip_buffer.g_memory[3].u_sram.u_sram 1P 512x32: bus pass, TAP pass
   bist netlist: PASS, 28 of 28 SRAMs pass from the bus and from the TAP (0.2 min, log build/checks/bist_netlist/simulation.log)

The bus start counts from its write to the read that saw DONE. The TAP start counts from its Update-DR to the
Update-DR of the shift that saw DONE, about 525 cycles a shift, so it is coarse.

From ``build/checks/bist_fault_lane2_sram0_bit31``:

.. code-block:: text

   bist netlist: fault: dut.\g_stripe2.u_lane2 .\u_classifier.u_line_buffer.u_sram .B_DOUT[31] held at 0, BIST_FAIL bit 14
   bist netlist: bus start: BIST_CTRL 6, BIST_FAIL 0004000, done after 5237 cycles
   bist netlist: TAP start: BIST_CTRL 6, BIST_FAIL 0004000, done after 6013 cycles
   bist netlist: lane 2 SRAM 0 (bit 14) u_classifier.u_line_buffer.u_sram 2P 256x32: bus fail, TAP fail, forced
   bist netlist: PASS, the forced SRAM 2/0 (bit 14) alone fails, 0 of 28 SRAMs other than expected (0.2 min, ...)

.. list-table::
   :header-rows: 1

   * - Simulation
     - Top
     - Lanes
     - SRAMs that pass
   * - sign-off gate simulation of the top (``ninebark_glm_signoff``, seventh)
     - routed netlist
     - RTL
     - every SRAM in the ``bist`` test, gate simulation passed
   * - sign-off gate simulation of the lane (``glm_lane_signoff``, seventh)
     - RTL
     - routed netlist
     - every SRAM in the ``bist`` test, gate simulation 16 of 16
   * - this run, ``build/checks/bist_netlist``
     - routed netlist
     - routed netlist, all four
     - 28 of 28 from the bus and from the TAP

.. list-table::
   :header-rows: 1

   * - Fault
     - Folder under ``build/checks``
     - Fail bits read
     - Verdict
   * - none
     - ``bist_netlist``
     - 0000000 from both starts
     - PASS, 11 s
   * - lane 1, SRAM 3, ``A_DOUT[0]``
     - ``bist_fault_lane1_sram3_bit0``
     - 0000400 (bit 10) from both starts
     - PASS, 8 s
   * - lane 2, SRAM 0, ``B_DOUT[31]``
     - ``bist_fault_lane2_sram0_bit31``
     - 0004000 (bit 14) from both starts
     - PASS, 10 s
   * - each of the 28 SRAMs in turn, bit (11k + 13i) mod width
     - ``bist_fault_laneK_sramI_bitB``
     - only bit 7k + i each time
     - 28 of 28 PASS, 295 s in all

The sweep over all 28 SRAMs also confirms that the name and bit printed on each line of the fault-free run belong
together. ``make -f checks.mk check-bist-netlist-fails`` runs the fault-free check with bit 5 of lane 2's SRAM 3
held at 0 and expects a FAIL. It gave ``FAIL, 27 of 28 SRAMs pass`` with bit 17 failing from both starts.

What was not checked
--------------------

The simulation has no delays, so it shows the function of the routed netlists and not their timing, which the
``mbist`` mode of the timing sign-off covers. It starts from unknown values in every flop and memory word. A random
start state was not tried. The held read data bit is a stuck-at-0 fault on one output bit. Stuck-at-1 faults,
address faults and coupling between bits were not planted. The check was also tried with a missing netlist, an
instance path that the netlist lacks and a time-out of three seconds, and each gave FAIL. None of these is kept
as a test.

Final netlists
--------------

``make signoff`` on a clean clone of commit ``ee55a07`` runs this check after both sign-off runs, on the netlists
that it has just built, with the top's routed clock tree repair in them (``build/checks/bist_netlist`` of that
clone)::

    bist netlist: bus start: BIST_CTRL 2, BIST_FAIL 0000000, done after 5237 cycles
    bist netlist: TAP start: BIST_CTRL 2, BIST_FAIL 0000000, done after 6013 cycles
    bist netlist: PASS, 28 of 28 SRAMs pass from the bus and from the TAP (0.2 min, log build/checks/bist_netlist/simulation.log)

The fault runs were not repeated on these netlists, whose lane is the same and whose top differs only in clock
buffer sizes.
