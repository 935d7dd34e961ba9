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
