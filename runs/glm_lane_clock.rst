Lane clock tree
===============

Run ``make gds abstract LEVEL=glm_lane THREADS=8`` from the placement of record ``glm_lane_route`` (routed repair
with margins), with the new tree settings of ``flow/glm_lane/clock.tcl``, then
``signoff run signoff/glm_lane.toml --only parasitics,slack,electrical,clocks -j 4 --out build/signoff/cts_1`` and
``make -f checks.mk clock-tree`` on that run's parasitics. The figures before the change come from the same checks on
the layout of the fifth lane sign-off run and its parasitics.

Cause
-----

The old tree had 4,066 buffers for 9,310 flip-flops and 16 SRAM clock pins, where leaves of at most 8 sinks need
about 1,300. Synthesis infers 1,051 clock gates, and the tree builder makes a tree of its own under every gate. Most
gates are small: 679 have five registers and 207 have four, spread over 50 to 80 um. The builder's leaves were
limited to a span of 60 um, so a gate whose five registers spread over 82 um got two leaves, and every gate's tree
got an ``sg13g2_buf_16`` root because ``-root_buf`` names one. A hundred gates of the fit table, the solver and the
neighbour links have 9 to 256 registers spread over 500 to 800 um, and there the 60 um span left one or two
registers a leaf: the four ``u_corr_row`` gates of 256 registers had 130 buffers each. The clock gates themselves
sit within 10 to 25 um of the mean of their registers, so their placement was not the cause, and the slew aim was
not either (a try at 120 ps gave 2,369 buffers against 2,459 at the default).

The census of the old tree, by what the buffers drive:

================================  =======  =======================  =======================
Branch                            Gates    Buffers before           Buffers after
================================  =======  =======================  =======================
ungated tree (1,207 registers,             628                      427
1,051 gates)
gates of 2 to 6 registers         951      1,462                    999
gates of 9 to 16 registers        67       886                      307
gates of 17 to 64 registers       18       225                      99
gates of 65 to 256 registers      15       865                      328
all                                        4,066 (902 ``buf_16``,   2,160 (60 ``buf_16``,
                                           3,164 ``buf_8``)         703 ``buf_8``, 1,397
                                                                    ``buf_4``)
================================  =======  =======================  =======================

By level below each gate, the old tree had 1,178 buffers at the gate (its root), 674 one level down, 1,149 two
levels down and 437 three levels down. The new one has 1,015, 450 and 268, and no third level. The ungated tree kept
its ten levels, with 427 buffers in place of 628.

Fix
---

The leaves may now span 250 um, so that one leaf serves a small gate, and the spread gates fill their leaves up to
the fanout limit of 8. No root cell is named, so each gate's first buffer is sized to its load, and
``sg13g2_buf_4`` joins the buffer list. The builder passes its own skew bound by the reserve that it keeps for
routing (it built 0.353 ns against 0.3 ns before), so it now aims at 0.2 ns, which it met at 0.223 ns with 0.054 ns
set aside for routing. The floorplan, placement and every other stage are unchanged.

Tries on the placed lane, clock stage only (the builder's own estimates):

==========================================  ========  ==================  =======
Settings                                    Buffers   Latency (ns)        Skew
==========================================  ========  ==================  =======
old: span 60 um, ``buf_16`` root             4,066     1.529 to 1.882      0.353
span 150 um, ``buf_16`` root                 2,421     1.478 to 1.873      0.395
span 150 um, sized roots, ``buf_4`` added    2,459     1.320 to 1.649      0.329
as above with a 120 ps slew aim              2,369     1.471 to 1.819      0.348
span 250 um, sized roots                     2,153     1.231 to 1.575      0.345
span 250 um, sized roots, skew aim 0.2 ns    2,160     1.452 to 1.674      0.223
==========================================  ========  ==================  =======

Results
-------

Skew and insertion delay are the project's clock tree check (``scripts/clock_tree.tcl``), taken over the 9,310
registers on sign-off's extraction without derates, in ``build/checks/glm_lane/clock_tree_cts_1`` (after, on
``build/signoff/cts_1/parasitics``) and ``clock_tree_before`` (on the fifth sign-off run's parasitics). The SRAM
clock pins are reported beside them. Setup, hold, skew and slew of sign-off are from its slack and clocks checks in
``build/signoff/cts_1``.

====================================  ===========================  ===========================
Figure                                Before (fifth sign-off run)  After (``cts_1``)
====================================  ===========================  ===========================
clock buffers                         4,066                        2,160
hold buffers                          2,119                        1,814
insertion delay, slow corner          1.686 to 2.105 ns            1.567 to 1.859 ns
skew, slow corner                     0.420 ns                     0.293 ns
insertion delay, fast corner          0.753 to 1.024 ns            0.712 to 0.870 ns
skew, fast corner                     0.272 ns                     0.158 ns
sign-off clock skew, latency          0.419 ns, 1.868 ns           0.292 ns, 1.681 ns
sign-off port skew, clock slew        0.237 ns, 66 ps              0.177 ns, 66 ps
setup slack, slow corner              +0.283 ns                    +0.471 ns
hold slack, fast corner               +0.078 ns                    +0.079 ns
electrical (slew, cap, fanout)        pass                         pass (28 of 28)
design area, utilization (flow)       1.616 mm2, 70 %              1.538 mm2, 67 %
die                                   1,309.44 by 1,776.60 um      unchanged
router markers, antennas              0, 0                         0, 0
lane power at the workload            79.6 mW                      67.3 mW (``cts_2_power``)
clock tree power (buffers and gates)  27.4 mW, 34 %                15.3 mW, 23 %
clock buffers, clock gates            22.9 mW, 4.4 mW              11.9 mW, 3.3 mW
====================================  ===========================  ===========================

.. code-block:: text

   clock tree: PASS glm_lane slow clk_pix, insertion 1.567 to 1.859 ns, skew 0.293 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.712 to 0.870 ns, skew 0.158 ns (bound 0.300)

Before the change the same check read:

.. code-block:: text

   clock tree: FAIL glm_lane slow clk_pix, insertion 1.686 to 2.105 ns, skew 0.420 ns (bound 0.300)
   clock tree: PASS glm_lane fast clk_pix, insertion 0.753 to 1.024 ns, skew 0.272 ns (bound 0.300)

In the fifth sign-off run's power report the tree took 27.4 mW of the lane's 79.6 mW: 9.8 mW in the 902
``buf_16``, 13.1 mW in the 3,164 ``buf_8`` and 4.4 mW in the clock gates, 34 % of the lane. The flip-flops took
another 25.1 mW, most of it at their clock pins. On the new layout
(``signoff run ... --only power -j 4 --out build/signoff/cts_2_power``, the same workload window) the buffers take
1.7 mW in ``buf_16``, 4.5 mW in ``buf_8`` and 5.8 mW in ``buf_4``, the gates 3.3 mW, and the flip-flops 25.0 mW.
The lane then draws 67.3 mW, 12.3 mW less.

The check must fail on a bad tree. With the first leaf buffer of the new netlist made a delay cell
(``make -f checks.mk check-clock-tree-leaf-fails``), and with the bound set to 0.1 ns
(``check-clock-tree-fails``), it failed as expected:

.. code-block:: text

   clock tree: FAIL glm_lane slow clk_pix, insertion 1.567 to 2.318 ns, skew 0.751 ns (bound 0.300)
   clock tree: FAIL glm_lane slow clk_pix, insertion 1.567 to 1.859 ns, skew 0.293 ns (bound 0.100)

SRAM clock advance and hold buffers
-----------------------------------

The old tree clocked the SRAMs 0.15 ns ahead of the earliest register and 0.3 to 0.4 ns ahead of their capture
registers. Nothing in the scripts asked for it. Before acting on it we counted where the hold buffers go, by the
pins that each chain of hold cells ends on:

==============================  ==========  ==========
Hold buffers ending on          Before      After
==============================  ==========  ==========
scan inputs of flip-flops       967         523
data inputs of flip-flops       368         451
both                            162         217
SRAM inputs                     527         544
other                           95          79
all                             2,119       1,814
==============================  ==========  ==========

A quarter of them sit on SRAM pins, and half sat on scan inputs, where the skew between neighbours on a chain
decides. The smaller skew took 444 of those away, while 138 more went to data inputs. The SRAM pins need their own
hold time at the fast corner (0.34 to 0.36 ns for the 512x32) beyond a clock-to-output of about 0.15 ns, so they are
padded whatever the tree does. A later SRAM clock can only lower their hold slack, since the launching registers do
not move with it.

The new tree gives the SRAMs less advance by itself: their clocks now arrive 1.51 to 1.63 ns at the slow corner,
within 0.06 ns of the earliest register. The 512x32 reads into their capture registers lost margin accordingly,
and the SRAM pins kept about the same number of hold buffers (544 against 527). Each SRAM's worst read and input hold
paths, timed on sign-off's parasitics with 5 % derates:

======================================  ==============  ==============
Path                                    Before          After
======================================  ==============  ==============
512x32 read, worst of four, slow        +0.725 ns       +0.546 ns
512x32 read, best of four, slow         +0.855 ns       +0.700 ns
SRAM input hold, worst, fast            +0.105 ns       +0.100 ns
SRAM input hold, worst, slow            +0.264 ns       +0.298 ns
======================================  ==============  ==============

So a smaller advance does not remove hold buffers here, and we made no further change to it. The reads keep
+0.55 ns at the slow corner, over the 0.25 ns setup uncertainty already taken.

What failed or was not checked
------------------------------

- No whole sign-off run was made on the new layout: DRC, LVS, gate simulation, equivalence, the IR drop and the
  project's current-density check still have to run. The record check will fail on the moved figures (power,
  skew, latency) until a run with ``--record`` writes them.
- The slow-corner skew, 0.293 ns, is only 7 ps inside the plan's bound.
- The top was not rebuilt on the new lane views. The clock tree check was tried at the top only on the layout
  and views of the fifth sign-off runs, where it counts each lane by its view's longest insertion delay. It failed
  there on ``clk_pix`` with 0.482 ns at the slow corner (3.002 ns at a register of the input stage, 3.485 ns
  through ``u_lane2``) and 0.449 ns at the fast corner, while ``hclk`` and ``tck`` passed with 0.030 and 0.155 ns.
  Those top parasitics also missed 607 nets of that netlist.
- The ungated tree still has ten levels and 427 buffers, and the gates of the fit table still spread their
  registers over 500 to 800 um. Neither was changed.

Whole runs and the top
----------------------

The lane's sixth whole sign-off run (record ``glm_lane_signoff``) confirms the new tree: 0.292 ns of skew and
1.681 ns of mean insertion in its clocks check, setup +0.471 ns, hold +0.079 ns, 67.3 mW, DRC and LVS clean. The
top was built again on the new lane's views (record ``ninebark_glm_route``, pixel reset tree) and its clock tree
check run with the parasitics of ``build/signoff/top_ir_final6``, the layout of the top's sixth sign-off run::

    clock tree: FAIL ninebark_glm slow clk_pix, insertion 2.967 to 3.286 ns, skew 0.319 ns (bound 0.300)
    clock tree: PASS ninebark_glm slow hclk, insertion 0.652 to 0.674 ns, skew 0.022 ns (bound 0.300)
    clock tree: PASS ninebark_glm slow tck, insertion 0.647 to 0.672 ns, skew 0.025 ns (bound 0.300)
    clock tree: PASS ninebark_glm fast clk_pix, insertion 1.361 to 1.648 ns, skew 0.287 ns (bound 0.300)
    clock tree: PASS ninebark_glm fast hclk, insertion 0.280 to 0.289 ns, skew 0.009 ns (bound 0.300)
    clock tree: PASS ninebark_glm fast tck, insertion 0.276 to 0.288 ns, skew 0.012 ns (bound 0.300)

With each lane counted at its view's longest insertion, the pixel clock's spread over the whole unit is 0.319 ns
at the slow corner, against 0.482 ns before the lane's new tree. Most of it is the lanes' own 0.29 ns. A top tree
aimed at 0.2 ns instead of 0.3 (in a throwaway checkout) gave 0.317 ns slow and 0.323 ns fast and lowered the top's
setup from +1.244 to +0.680 ns, so it was not kept. The miss stands in ``signoff/pending`` as ``clock-tree``. Flat
timing of the same layouts puts the mean of the top's registers between 0.127 ns before and 0.102 ns after the mean
of each lane's at the slow corner.

Release 1.3: clock trunks round the strip buffer block
------------------------------------------------------

Release 1.2 laid the lane out again with the same clock settings, and the clock tree check of its clean clone read
0.514 ns at the slow corner and 0.322 ns at the fast one. The tree was listed cell by cell on sign-off's extraction
of release 1.1 and 1.2 (``scripts/clock_paths.tcl``, summed up by ``scripts/clock_paths.py``), and on the clock
stage's own placement estimate of release 1.2.

==============  ===================================================================================================
Case            Earliest and latest register (arrival, tree level, clock gate, distance from the gate)
==============  ===================================================================================================
slow, 1.1       1.567 ns ``u_fit.u_solve`` divider, level 9, ungated. 1.859 ns ``u_classifier.late_line[0]``,
                level 8, gate ``clockgate$_389`` at level 6 with 2 buffers below it, 476 um from the gate
slow, 1.2       1.441 ns ``u_fit.u_queued_flat_th.q[11]``, level 8, its own gate 20 um away. 1.955 ns
                ``u_classifier.late_grad_ref[6]``, level 9, gate ``clockgate$_398`` at level 7 with 2 buffers
                below it, 443 um from the gate
fast, 1.1       0.712 ns and 0.870 ns, the same two registers as at the slow corner
fast, 1.2       0.624 ns and 0.946 ns, the same two registers as at the slow corner
==============  ===================================================================================================

The ends are single registers, but the spread lies between halves of the ungated tree. The four 512x32
memories in the middle close Metal1 to Metal4 over 843 by 383 um and leave a 10 um channel between their columns.
In release 1.2 the builder put the first branch point north of the block, at (685, 1117) um, with one of its three
branches south of it at (571, 595) um. The estimate runs that net straight across the block. Routed, it went round
the block's west end to x = 16 um and came out 2,573 um long against a span of 1,377 um. The south branch then
came 0.15 ns late at its first buffer and 0.25 ns late at the next level, so the moment unit (2,327 sinks, mean
1.830 ns), the strip buffer (1.791 ns) and the corrector (1.710 ns) came late, while the north branch came
0.04 ns early, with the fit engine's 4,142 sinks at 1.618 ns. On the placement estimate the same tree spread only
0.158 ns (1.533 to 1.691 ns), and each level's inputs lay within 0.07 ns of each other. In release 1.1 the same
net was routed through the channel, within its estimate. The latest register adds 0.2 ns of its own:
``clockgate$_398`` drives registers 443 um away through a net routed at 1,154 um against a span of 519 um.

The worst setup path of release 1.2 ran from ``u_strip_buffer.word[1]`` to ``u_strip_buffer.request_addr[0][8]``
at +0.247 ns. Its launch register sat in the late south half, clocked 0.201 ns after the capture register with
derates, and 0.082 ns of that stayed after reconvergence pessimism. The same endpoint had +0.771 ns in release 1.1,
from ``u_sequencer.wr_mem[0]``. So skew took 0.082 ns of the 0.224 ns that setup lost, and a longer data path took
the rest (6.92 ns from clock to data, ending in a 180 fF wire).

Fix
~~~

The route stage now holds every clock net that drives tree cells over more than 100 um near its estimated length
(``hold_clock_trunks`` in the flow library, called from ``flow/glm_lane/route.tcl``). Each such net is allowed
1.25 times its span plus 20 um, and the router takes these nets first, through the channel. 409 nets are held. The
tree, its cells and its placement are unchanged. The routed setup margin of the lane goes from 0.4 to 0.5 ns, since
the flow read the worst path's 180 fF wire 0.22 ns better than sign-off (+0.407 ns against +0.190 ns in the first
trial). A try of the routed tree repair in the ECO stage (``repair_clock_tree -max_skew 0.2``) was run before this
and left the spread at 0.446 ns on the flow's extraction (0.469 ns before), so it was not kept.

After the change the trunk into the south half is 1,515 um long against its span of 1,377 um, the net of
``clockgate$_398`` is 817 um long, and each level's inputs lie within 0.13 ns of each other again. The remaining ends
are the classifier's spread gates at the late end and ``u_fit.u_queued_flat_th`` at the early end.

Results on the lane's whole sign-off run of release 1.3 (record ``glm_lane_signoff``), against the release 1.2
clone. Skew is the project's clock tree check on each run's extraction, and power the sign-off power check's
instance listing.

==================================  ========================  ========================
Figure                              Release 1.2               Release 1.3
==================================  ========================  ========================
skew, slow corner                   0.514 ns (1.441 to        0.204 ns (1.453 to
                                    1.955 ns)                 1.657 ns)
skew, fast corner                   0.322 ns                  0.118 ns
margin to the 0.3 ns bound          none                      0.096 ns slow, 0.182 ns
                                                              fast
setup slack, slow corner            +0.247 ns                 +0.352 ns
hold slack, fast corner             +0.062 ns                 +0.098 ns
clock buffers, clock gates          2,213, 1,051              2,213, 1,051
hold buffers                        1,965                     1,794
clock buffers' and gates' power     12.17 and 3.35 mW         12.16 and 3.35 mW
lane power at the workload          70.76 mW                  70.69 mW
==================================  ========================  ========================

The margin kept after routing is 0.096 ns at the slow corner. The run gives ``SIGNOFF PASS`` with 29 checks.
