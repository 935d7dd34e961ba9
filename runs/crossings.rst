Crossings and frame starts of release 1.6
=========================================

Release 1.6 mends four faults seen at the ports of ``ninebark_glm`` and adds a bench run for each: two in the
register handshake across ``rst_pix_n``, one in the crossing of the STATUS events, and one in the lane's line record
ring when frames start during its internal line. Both levels were laid out again from the mended RTL.

Frame starts during the internal line
-------------------------------------

Every frame start took the next entry of the classifier's four-entry line record ring. The internal line that
labels a completed strip's last line reads three of these records until its late column-0 pixel, five cycles after
its last pair, so the ring had one record to spare. A second frame start in that time took the record of the
internal line's top line, and its column-0 write overwrote the guard and column 0 and 1 bytes that the late pixel
still read. A strip that completed normally was then output with wrong residuals and flags around column 0 of one
lane. Each frame that starts while the internal line runs, or in the cycle after it, now takes the record after the
line's bottom record (``glm_lane_sequencer``). A frame cut there needs no record afterwards, so any number of
starts leave the three records alone.

Bench run ``cuts`` drives 16-line frames cut on line 8 after m beats (m from 0 to 127, cut by a second start or a
gap) and followed by one to three frames of 1 to 12 beats, and 8-line frames that end normally and are followed at
several phases by two or three cut frames. Every result beat is checked against the model. The lane's own bench
has a short case of the same kind in its random runs.

Crossings of the register bus
-----------------------------

Each STATUS event was a toggle, so two events within one ``hclk`` sample cancelled, and the bus side masked every
toggle for four cycles after ``hresetn``, so an event just after the release was dropped with the change that the
reset caused. Each event is now a request level that the bus side acknowledges, with a pending bit for events that
come while a request or its acknowledge is up (``glm_pixel_events``, ``glm_status_sync``).

After a short ``rst_pix_n`` pulse the pixel side became ready again as soon as it had seen the request low, while
the bus side still saw the ready level from before the reset and raised a request on it. The pixel side executed
the write, and the bus side answered ERROR when it saw the low pulse of the ready level. The pixel side now raises
an arm request after a reset and becomes ready only once the bus side has acknowledged it, which the bus side does
with no request up and after a not-ready sample taken after the arm request (``glm_regfile``,
``glm_ahb_slave``). The read data register lost its reset, so a read whose acknowledge was already crossing
returned 0x0000_0000. It now has no reset and holds the value read until the next request.

Bench run ``crossings`` drives stream errors one or two cycles apart, a stream error 8 to 30 ns after ``hresetn``
is released, a refused BIST start from the bus and one from the TAP a few cycles apart, and pixel-register writes
and reads whose address phase meets a ``rst_pix_n`` pulse of 1 to 12 cycles. It runs ``hclk`` at 20.13 ns, so
that the phase against ``clk_pix`` and ``tck`` drifts from try to try.

Runs before and after
---------------------

Each new run was made on the RTL of release 1.5 (commit ``77a771e``) with the new testbench, and on the mended
RTL, in the simulator that sign-off uses:

.. code-block:: text

   release 1.5 RTL, test=cuts
   fail run/test=cuts: BENCH FAIL 1881 errors, after: MISMATCH frame 2 line 0 swath column 61: res -2 flag 0, expected res -3 flag 0
   release 1.5 RTL, test=crossings
   INFO close stream errors: 68 errors
   INFO stream errors after hresetn: 2 errors
   INFO close BIST refusals: 85 errors
   INFO writes across rst_pix_n: 24 errors
   INFO reads across rst_pix_n: 27 errors
   BENCH FAIL 206 errors
   release 1.6 RTL, test=crossings
   INFO writes across rst_pix_n: 0 OKAY, 48 ERROR
   INFO reads across rst_pix_n: 33 OKAY, 3 ERROR
   BENCH PASS

On release 1.5's RTL the lane bench's four ``random`` runs fail too, on their new case of cut frames. With the
mended RTL, ``cuts`` passes at seeds 1 to 10, and also with three and two lanes in a local copy of the bench that
is not kept. Both levels' whole sign-off passes on the new layouts (records ``glm_lane_signoff`` and
``ninebark_glm_signoff``):

.. code-block:: text

   SIGNOFF PASS glm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ninebark_glm: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  =====================  =====================
Figure                     Release 1.5            Release 1.6
=========================  =====================  =====================
lane setup, hold           +0.505 ns, +0.097 ns   +0.601 ns, +0.096 ns
top setup, hold            +1.173 ns, +0.100 ns   +1.934 ns, +0.100 ns
lane synthesized, placed   35,642, 45,668         35,740, 46,408
top synthesized, placed    3,607, 7,214           3,622, 7,349
lane hold cells            560                    1,312
lane power, drop           70.90 mW, 0.053 %      69.82 mW, 0.060 %
top power, drop            304.2 mW, 0.811 %      299.3 mW, 0.797 %
top pixel clock skew       0.232 ns, 0.187 ns     0.299 ns, 0.177 ns
top mutants, all, control  28 of 30, 19 of 20     28 of 30, 19 of 20
bench simulation time      25.9 s (9 runs)        29.3 s (11 runs)
=========================  =====================  =====================

The mend adds one register to the sequencer of each lane, and ten registers at the top, synchronizer stages
included. The lane's placement moved with its netlist, and 740 more cells were placed, most of them hold cells on
register data and scan inputs. The top's pixel pin buffers now join the input stage region (flow change of commit
``6a20cd9``), because the first build of the mended top left the buffer of ``s_axis_pix_tdata[46]`` 256 um from its
pin and its timing view 0.0105 ns optimistic on that pin's hold. With the buffers beside their pins the view is
within 0.004 ns, but the pixel clock's skew rose from 0.237 to 0.299 ns, 1 ps inside its limit. The bench's
simulation time is the sum over its runs in the top's sign-off, within the 40 s that sign-off allows.

Not checked
-----------

The lane's record hold rests on two pipeline depths, the record write four cycles after a start's beat and the late
pixel read five cycles after the internal line's last pair. No assertion in the RTL guards them, so a change of the
classifier's pipeline must be checked against ``cuts`` again. The crossings run covers one clock ratio, with
``hclk`` a little off 20 ns for phase drift; the bounds in the interface document come from the RTL and from a
sweep of phases at the rated clocks.
