Hand-off views against the layouts
==================================

The chip places and times the block through its views alone, so each view must say what the layout does. We
compared them with three checks of ``checks.mk``, all run on ``build/handoff`` as ``make handoff`` writes it:

- ``make -f checks.mk view-timing LEVEL=...`` times the level's routed netlist with the hand-off SPEF of each
  corner, and the same ports through the level's Liberty view on a netlist that holds only the view. Both sides
  get the level's clocks and case analysis, propagated clocks, no derate and no uncertainty, and a port delay of
  zero on each port's own clock. The layout side keeps the level's own exceptions, and the top's layout reads the
  lane's views, as at sign-off.
- ``make -f checks.mk view-ports LEVEL=...`` compares every port's name, direction, bus range and bit order in the
  LEF, the three Liberty files, the netlist's module header and the three SDC files.
- ``make -f checks.mk abstract-layout`` reads the top's cut LEF against its GDS: pins and labels, outline,
  obstructions over every drawn shape, nothing in the notch, and the pixel pins open to the notch.

Timing is compared at the integration notes' environment, with ``sg13g2_buf_4`` driving every input (clock pins
included) and 20 fF on every output, and again at the table points on each side of it: the view's slew index
points below and above the driver's slew on the clock pin, with each output at its own table's load points below
and above 20 fF. For an input the check gives the setup requirement (the period less the slack) and the hold
requirement (the negative of the hold slack). For an output it gives the arrival at the pin, latest and earliest.
Every time counts from the clock edge at the input of the clock pin's driver. An arc is optimistic where the view
gives a smaller setup or hold requirement, an earlier latest output or a later earliest output than the layout.

Results
-------

The views of release 1.4 (commit ``15a5134`` built again, its layouts byte for byte the release's) and those of
this release, at the notes' driver and load. Each cell gives the worst arc and its port, in ns.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Most optimistic, 1.4
     - Most pessimistic, 1.4
     - Most optimistic, 1.5
     - Most pessimistic, 1.5
   * - lane, slow
     - 0.053, earliest output of ``dist_out_data[30]``
     - 4.753, setup of ``rst_n`` (0.058 without it)
     - 0.003, setup of ``dist_in_abort``
     - 0.006, latest output of ``dist_out_guard[10]``
   * - lane, typical
     - 0.028, earliest output of ``dist_out_data[30]``
     - 2.944, setup of ``rst_n`` (0.034 without it)
     - 0.003, setup of ``res_in_bist_fail[3]``
     - 0.004, latest output of ``dist_out_guard[10]``
   * - lane, fast
     - 0.016, earliest output of ``dist_out_data[30]``
     - 1.944, setup of ``rst_n`` (0.019 without it)
     - 0.002, setup of ``scan_in[0]``
     - 0.003, latest output of ``res_out_sof``
   * - top, slow
     - 0.061, setup of ``ahb_hwdata[28]``
     - 0.065, setup of ``hresetn``
     - 0.006, hold of ``s_axis_pix_tdata[54]``
     - 0.009, latest output of ``scan_out[0]``
   * - top, typical
     - 0.038, setup of ``ahb_hwdata[28]``
     - 0.037, hold of ``scan_in[20]``
     - 0.004, hold of ``s_axis_pix_tdata[54]``
     - 0.004, latest output of ``scan_out[19]``
   * - top, fast
     - 0.030, setup of ``scan_in[20]``
     - 0.030, hold of ``scan_in[20]``
     - 0.004, hold of ``s_axis_pix_tdata[54]``
     - 0.004, latest output of ``scan_out[19]``

Release 1.4 had 477 lane arcs and 392 top arcs optimistic by more than 0.010 ns. Release 1.5 has none, and no arc
is pessimistic by more than 0.050 ns or 5% of the arc. At the table points beside the notes' environment the two
sides differ by at most 0.004 ns optimistic and 0.009 ns pessimistic, so the tables' indices add nothing
measurable. Every arc that the layout has, the view has too. Neither level's view has an arc from port to port.
The check fails on one, since it does not time such arcs, and did so on a lane view with one output's arc made
combinational by hand.

The worst arcs of release 1.5 by port group at the slow corner, with the notes' driver and load (the other
corners are smaller):

.. list-table::
   :header-rows: 1

   * - Level, group
     - Arcs
     - Setup
     - Hold
     - Output latest
     - Output earliest
   * - lane, clock and reset
     - 2
     - +0.002
     - −0.002
     -
     -
   * - lane, configuration
     - 72
     - +0.003
     - −0.001
     - −0.003
     - +0.003
   * - lane, memory test
     - 98
     - +0.003
     - −0.002
     - −0.003
     - +0.003
   * - lane, pixels
     - 308
     - +0.003
     - −0.001
     - −0.003
     - +0.003
   * - lane, results
     - 126
     - +0.003
     - −0.003
     - −0.003
     - +0.003
   * - lane, stripe links
     - 200
     - +0.003
     - −0.001
     - −0.003
     - +0.003
   * - lane, scan and test
     - 20
     - +0.003
     - −0.003
     - −0.003
     - +0.003
   * - top, clocks and resets
     - 6
     - +0.003
     - +0.001
     -
     -
   * - top, pixels
     - 262
     - +0.004
     - +0.006
     -
     -
   * - top, results
     - 166
     -
     -
     - −0.004
     - +0.004
   * - top, AHB-Lite
     - 172
     - +0.002
     - +0.000
     - −0.002
     - +0.002
   * - top, JTAG
     - 6
     - +0.003
     - −0.002
     - −0.004
     - +0.003
   * - top, scan and test
     - 96
     - +0.003
     - +0.001
     - −0.002
     - +0.003

Each figure is the largest optimism of the group's arcs of that kind (negative where every arc is pessimistic).
The full tables are in ``build/checks/LEVEL/view_timing``.

Causes and fixes
----------------

Extraction. The abstract stage timed each view on the flow's own extraction, which since release 1.4 takes the
kit's cut resistances and sign-off's corner capacitance, but is still another extractor than sign-off's. On the
lane it gave a clock-to-output up to 0.058 ns later and an earliest output up to 0.053 ns later than sign-off's
SPEF at the slow corner, and on the top a setup requirement up to 0.061 ns smaller. The abstract stage now runs
sign-off's parasitics item on the level (about two minutes for the lane) and times each corner's view on that
SPEF, which the hand-off also takes. The lane's worst optimism fell to 0.012 ns and the top's to 0.055 ns.

Wire behind a pin. The arcs left over were holds of inputs with a long wire between the pin and the port buffer:
``dist_in_data[38]`` and ``dist_in_guard[26]`` in the lane (0.113 and 0.108 pF of pin capacitance, 0.012 ns
optimistic) and ``scan_in[14]``, ``[18]`` and ``[19]`` at the top (up to 0.196 pF, 0.055 ns). A view holds such a
wire as a lumped pin capacitance, so the parent's driver comes out slower than on the real RC wire, where the far
end's capacitance is shielded:

.. code-block:: text

   scan_in[14], hold at the slow corner     layout     view
   sg13g2_buf_4 driving the pin             0.128      0.200 ns
   hold requirement                        -0.186     -0.241 ns

The placer had pulled these port buffers towards their loads. The placement stage now moves each port buffer that
stands more than 100 um from its pin to the core's edge beside it, and the repair buffers the wire behind it. That
moved 114 of the lane's 415 port buffers and 130 of the top's 356, and the largest input pin capacitance fell
from 0.113 to 0.024 pF in the lane and from 0.196 to 0.063 pF at the top. Moving all of them removed the optimism
too, but took the lane's pixel clock skew to 0.328 ns and the top's to 0.354 ns at the slow corner (project's clock
tree check), above the 0.3 ns limit. With the 100 um rule they are 0.244 and 0.232 ns.

Exceptions. The lane's view gave ``rst_n`` a setup requirement of 3.55 ns at the slow corner, where the layout
needs −1.18 ns: the timing model leaves out exceptions with ``-through`` (the layout tool warns of it), so the
release of ``rst_n`` through the reset gate, which the constraints make a false path, put the recovery check of
every register behind the gate into the arc. The lane's abstract script (``flow/glm_lane/abstract.tcl``) disables
the gate's arc from ``rst_n`` in the view's session instead. That arc carries only the reset's assertion, which
no check times, and the view now agrees with the layout within 0.003 ns.

Notch edge. The abstract check failed on all 133 pixel pins: the tool's abstract covers every layer over the
whole die, and the cut to the L kept the upper band's Metal2 obstruction from y = 1,460 um, over the pins, so the
chip could not reach them from the notch. The cut now keeps each obstruction of a pin's layer 0.21 um (Metal2's
spacing) clear of each pin on an inner edge of the outline. The views of release 1.4 had the same fault.

Two causes named in earlier notes were checked and hold no error now. Each view is written in a session with its
own corner alone and with no driving cell on any port, and the timing model's clock tree arcs give the view's
insertion delay separately from its check and clock-to-output arcs, which already include it.

Clock insertion
---------------

The timing views give each clock pin a shortest and a longest tree delay (``min_clock_tree_path`` and
``max_clock_tree_path``). The check adds the driver's delay to the pin and sets them beside the layout's arrivals,
at the slow corner:

.. code-block:: text

   lane clk_pix   view shortest 1.440 (rise), longest 1.728 (rise), 1.790 (fall)
                  layout: 9,324 registers 1.543 to 1.787, 16 SRAM clock pins 1.458 to 1.502,
                          1,051 clock gates 0.814 to 1.469
   top  clk_pix   view shortest 2.792, longest 3.226 (rise), 3.333 (fall)
                  layout: 1,691 registers 2.990 to 3.222, 4 lane clock pins 1.368 to 1.414,
                          46 clock gates 2.526 to 2.782
   top  hclk      view shortest 0.954, longest 1.007 (rise); 119 registers 0.980 to 1.005
   top  tck       view 1.003 (rise); 114 registers 0.999 to 1.058

Taken over its rise and fall columns, the longest path of each view is the latest register: in the lane 1.790 ns
against 1.787 ns, and at the top 3.226 and 3.333 ns against 3.222 ns on the clock's rise and 3.32 ns on its fall.
The lane's view holds it in its fall column, and its rise column (1.728 ns) is the latest register's arrival on the
clock's fall (1.715 ns), so a parent that balances on one column should take the larger. The shortest path is the
earliest SRAM clock pin (the SRAMs' clocks are drawn early to give their inputs hold). At the top, the lanes'
registers and SRAMs stand behind the lane pins: adding the lane's own arrivals to its pins gives registers at 2.88
to 3.17 ns and SRAM clock pins at 2.80 to 2.89 ns, so the view's shortest path runs through a lane to its earliest
SRAM clock pin. Clock gates are not counted, since they only pass the clock on. The integration notes give these
figures at all three corners.

Flat timing and the lane's view
-------------------------------

The integration notes of release 1.4 read the lane's view as 0.077 ns pessimistic for hold at the fast corner
(+0.214 ns through the view against +0.291 ns flat). Those two figures were the worst holds from the top into a
lane of two different paths. On the same path, from ``g_link_12.u_arm0_westward.out_data[17]`` into ``u_lane1``,
the flat run gives +0.177 ns, so the view was 0.037 ns optimistic there. Timed again with the derates taken off,
the same path gives +0.271 ns flat and +0.267 ns through the view. The difference is the 5% of on-chip variation:
the top's constraints derate cell and net delays, which reach neither the view's setup and hold arcs nor the
clock tree and input path inside the lane that those arcs hold. On the layouts of this release, the worst path
from the top into a lane (``g_south_pipe[1]`` into ``g_stripe3.u_lane3`` ``in_data[15]``) gives:

.. code-block:: text

   hold at the fast corner       flat      through the view
   with the 5% derates          +0.130     +0.169 ns
   without derates              +0.245     +0.244 ns

So the view itself agrees with the layout within 0.001 ns, and the gap that remains comes from the derate, not
from the view's generation. The top's hold repair keeps 0.14 ns beyond the limit at such ends, and the project's
flat timing check derates the lanes' insides, so the top meets hold flat (+0.097 ns at worst, inside a lane). A
parent that derates the top's view meets the same gap, which the integration notes state.

Ports and abstract
------------------

Both levels pass the port check: 53 ports (18 buses, 416 bits) and 2 supplies in the lane, 34 ports (11 buses,
367 bits) and 10 supplies at the top, the same in the LEF, the three Liberty files, the netlist and the three SDC
files, every SDC port in the right direction and every functional port constrained. The abstract check passes on
the top: 377 pins equal to their GDS shapes and labels, the outline and OVERLAP polygon equal to prBoundary, no
drawn shape of Metal1 to TopMetal2 outside the obstructions but 146 pieces of the pins' own access, nothing in
the notch, and 133 of 133 pixel pins open on the notch's north edge.

Each check fails on its bad inputs (``make -f checks.mk negative-tests``):

.. code-block:: text

   check-view-timing-corner-fails: failed as expected (optimistic beyond 10 ps)
   check-view-timing-parasitics-fails: failed as expected (layout session at slow did not finish)
   check-view-ports-renamed-fails: failed as expected (port edge_west: in .*; missing in glm_lane_typ.lib$)
   check-view-ports-reversed-fails: failed as expected (port nbr_w_in_data range: .*; \[0:23\] in glm_lane.v$)
   check-view-ports-unconstrained-fails: failed as expected (outputs without output delay: res_out_valid$)
   check-abstract-layout-pin-fails: failed as expected (pixel pin clk_pix at [0-9. ]*: south edge)
   check-abstract-layout-obstruction-fails: failed as expected (uncovered. largest on Metal3)
   check-abstract-layout-notch-fails: failed as expected (GDS 8/0 shape inside the notch)

The timing check's bad inputs are the lane's fast view handed off as its slow one, and a missing SPEF. The port
check's are a typical view with ``edge_west`` renamed, a netlist with ``nbr_w_in_data`` declared ``[0:23]``, and
functional constraints without the output delays of ``res_out_valid``. The abstract check's are a pixel pin moved
0.5 um, a Metal3 obstruction removed over drawn shapes, and a 10 um square of Metal1 in the notch.

Not checked
-----------

The views are written from the functional constraints alone, so the shift and BIST modes have no views of their
own. The comparison covers the arcs at one driver and one load and the table points beside them, not the whole
tables. The lane's LEF is judged by sign-off's macro check in the top's run and was not compared with its GDS
here. The top's view against a chip's flat timing was not run, since no chip exists.
