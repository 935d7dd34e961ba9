Flat timing of the top
======================

Run ``make -f checks.mk flat-timing`` on the routed top and lane of the whole sign-off runs ``glm_lane_signoff``
and ``ninebark_glm_signoff``, with each lane's extracted parasitics read under its instance path, one session a
mode and corner. The hierarchical columns time the same top with the lanes as their Liberty views.

.. code-block:: text

   mode   corner  setup flat  setup hier  hold flat  hold hier  TNS flat  THS flat
   func   slow         0.343       1.340      0.267      0.381     0.000     0.000
   func   fast         3.156       3.113      0.095      0.109     0.000     0.000
   shift  slow         2.957       2.957      0.267      0.381     0.000     0.000
   shift  fast         4.440       4.440      0.032      0.109     0.000     0.000
   mbist  slow         0.343       1.340      0.267      0.381     0.000     0.000
   mbist  fast         3.156       3.113      0.095      0.109     0.000     0.000

Every mode and corner meets setup and hold flat. The flat setup slack is the lane's own worst path (+0.343 ns,
the same as the lane's sign-off), which the lane's view hides from the top. The least hold, +0.032 ns in shift
mode at the fast corner, is a scan path inside a lane. Top registers reach their clock between 0.04 ns before and
0.18 ns after the lanes' mean, so the skew across the hierarchy stays inside the lane's own 0.374 ns.

Before the lane got its own reset release register, the first flat run (on placed layouts with estimated wires)
read -0.267 ns on the recovery path from the top's reset pipeline into the lane's reset tree, which the lane's view
does not show. That path now ends at one register inside the lane.

Second run
==========

Run ``make -f checks.mk flat-timing`` at commit ``5eeb4a4`` on the lane of record ``glm_lane_route`` (routed
repair with margins) and the top of run ``ninebark_glm_signoff`` (fourth), with the parasitics of the lane's
fourth and the top's fourth sign-off runs. The script now finds sign-off's parasitics under their corner names
(``slow_1p08V_125C.spef``). The first try failed all twelve sessions for want of ``slow.spef``. The flat netlist
carries the lane's one exception in each lane: the rising path from the lane's ``rst_n`` through its reset gate.

.. code-block:: text

   mode   corner  setup flat  setup hier  hold flat  hold hier  TNS flat  THS flat
   func   slow         0.253       0.239      0.264      0.400     0.000     0.000
   func   fast         3.284       3.138      0.077      0.126     0.000     0.000
   shift  slow         2.834       2.834      0.264      0.400     0.000     0.000
   shift  fast         4.435       4.435      0.077      0.126     0.000     0.000
   mbist  slow         0.253       0.239      0.264      0.400     0.000     0.000
   mbist  fast         3.284       3.138      0.077      0.126     0.000     0.000

Every mode and corner meets setup and hold flat. Where the two differ:

- Setup, func and mbist at the slow corner: both worst paths run from lane 2's last scan flop to ``scan_out[14]``
  (+0.253 flat, +0.239 through the view). The lane's own worst path (+0.283 ns alone) stays above it flat.
- Hold at the fast corner: +0.077 ns flat against +0.126 ns through the view, on the path from the top's
  ``g_link_12`` register into ``u_lane1``'s ``nbr_e_data`` register. The view reads this hold 0.11 ns better than
  the flat netlist does, and the margin of the top's hold repair (0.1 ns) is what keeps it positive.
- Top registers reach their clock between 0.04 and 0.29 ns before the mean of the lanes' registers at the slow
  corner. The spread of all pixel-clock register arrivals is 1.16 ns, most of it inside the lanes.

Timing views against flat timing
================================

The second run's hold into ``u_lane1`` read better through the lane's view than flat. On the path from
``g_link_12.u_arm0_westward.out_data[15]`` to the lane pin ``nbr_e_in_data[15]`` at the fast corner, the view's
hold check was 0.534 ns where the flat netlist needs 0.640 ns (capture clock 0.795 ns from the lane pin with the
late derate, input buffer 0.059 ns, register hold -0.096 ns). The fast view was written again with one change at a
time, on the fifth runs' routed lane, and the same path timed through it with the fifth runs' top and parasitics:

.. list-table::
   :header-rows: 1

   * - Lane view
     - Hold check at the pin
     - Hold slack through the view
   * - as written for the fifth runs (``extract_parasitics -for_timing``)
     - 0.534 ns
     - +0.186 ns
   * - with the lane's derates
     - 0.569 ns
     - +0.148 ns
   * - with the derates, timed from sign-off's own SPEF of the lane
     - 0.642 ns
     - +0.075 ns
   * - with the derates, the flow's extraction written to SPEF and read back
     - 0.674 ns
     - +0.043 ns
   * - flat netlist
     - 0.640 ns
     - +0.077 ns

Timed straight from ``extract_parasitics -for_timing``, the view's clock tree ran 0.07 ns faster than the same
extraction written to SPEF and read back, which is the main cause. The views also hold no derates, so their checks
leave out the variation of the tree inside the lane (0.035 ns here). The flow's extraction read back from SPEF gives
clock nets about 9% more capacitance than sign-off's, which makes up for the missing derate.

Views with derates were tried and dropped. The top must then not derate the views' arcs again, and a derate of 1 on
the lane's Liberty cell fails sign-off's sdc check ("glm_lane -early, glm_lane -late: under 5%"). The abstract step
now reads its extraction back from SPEF and keeps the views without derates. The top was built again on these
views and its parasitics extracted by ``signoff run signoff/ninebark_glm.toml --only parasitics,slack,sdc``
(``build/signoff/top_views_par``), and the flat timing run on that top and the fifth lane gives:

.. code-block:: text

   mode   corner  setup flat  setup hier  hold flat  hold hier  TNS flat  THS flat
   func   slow         0.282       0.406      0.264      0.377     0.000     0.000
   func   fast         3.098       3.129      0.078      0.116     0.000     0.000

Across the lane's edge the two agree: hold into ``u_lane1`` ``nbr_e_data[8]`` is +0.184 ns flat and +0.193 ns
through the view, and setup from lane 2's scan out to ``scan_out[13]`` +0.404 ns flat and +0.406 ns through the
view. The worst flat setup, +0.282 ns, is inside a lane, and the worst flat hold, +0.078 ns, is too. Paths from a
top port into a lane still differ by up to 0.2 ns (``scan_in[13]``, +0.626 ns flat, +0.821 ns hierarchical),
because the port budgets count from the mean clock arrival of the registers that the session sees, and the lanes'
registers are only seen flat.

Final layouts
=============

Run ``make -f checks.mk flat-timing`` on the lane of the sixth lane sign-off run and the top of commit
``cedbc24`` (third north bridge with its VDD plate), with the lane's parasitics from ``glm_lane_signoff`` (sixth)
and the top's from ``build/signoff/top_ir_final6`` (the same top layout):

.. code-block:: text

   mode   corner  setup flat  setup hier  hold flat  hold hier  TNS flat  THS flat
   func   slow         0.471       1.267      0.298      0.345     0.000     0.000
   func   fast         3.307       3.236      0.079      0.107     0.000     0.000
   shift  slow         2.726       2.726      0.298      0.345     0.000     0.000
   shift  fast         4.455       4.455      0.079      0.107     0.000     0.000
   mbist  slow         0.471       1.267      0.298      0.345     0.000     0.000
   mbist  fast         3.307       3.236      0.079      0.107     0.000     0.000

Every mode and corner meets setup and hold flat. The worst flat setup (+0.471 ns) and hold (+0.079 ns) are inside
the lanes and equal the lane's own sign-off. Across the lanes' edges the views now read on the safe side: hold
into ``u_lane1`` ``nbr_e_in_data[5]`` is +0.184 ns through the view, while the least flat hold from the top into a
lane is +0.262 ns. The mean clock arrival of the top's registers lies between 0.127 ns before and 0.102 ns after
that of each lane at the slow corner.
