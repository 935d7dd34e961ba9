Runs
====

One row a run that decided something. Slack is in ns at the slow corner with 5 % derate, hold at the
fast corner once a tree stands, and area is the level's design area (cells, SRAMs and lanes) with its
share of the core. Overflow is the global router's, in tracks beyond the full capacity of a layer.

=================================  ===========  =======  ======  ============  ==============  =====  ====================
Run                                Stage        WNS      TNS     Hold          Overflow        DRC    Area
=================================  ===========  =======  ======  ============  ==============  =====  ====================
``glm_lane_place``                 placement    +0.478   0       ideal clocks  13 gcells over  n/a    1.47 mm2, 64 %
                                                                               (trial)
``ninebark_glm_place``             placement    +1.062   0       ideal clocks  1,013 gcells    n/a    top cells
                                                                               over (trial)           0.157 mm2
``glm_lane_route``                 GDS          +0.491   0       +0.115        0               0      1.61 mm2, 70 %
``ninebark_glm_route``, west       global       +0.162   0       +0.100        2,257           n/a    9.46 mm2, 56 %
strip of 60 um                     route        (tree)
``ninebark_glm_route``             GDS          +1.153   0       +0.093        0               0      9.49 mm2, 56 %
``ninebark_glm_route``, lanes      GDS, ECO     +0.998   0       +0.113        0               0      9.49 mm2, 56 %
renamed, fill ends on grid
``glm_lane_signoff``, first        sign-off     +0.343   0       +0.095        n/a             0      1.61 mm2, 70 %
(FAIL: bench, power, ir, gatesim,
mutants, record)
``glm_lane_signoff``, second       sign-off     +0.343   0       +0.095        n/a             0      1.61 mm2, 70 %
(OPEN: mutants)
``ninebark_glm_signoff``, first    sign-off     +1.173   0       +0.081        n/a             4      17.0 mm2 die, 56 %
(FAIL: structure, crossings, drc,
levels, mutants, record)
``ninebark_glm_signoff``, second   sign-off     +1.245   0       +0.105        n/a             0      17.0 mm2 die, 56 %
(FAIL: gatesim, ir 2.57 %)
``ninebark_glm_ir``, five grid     IR           n/a      n/a     n/a           n/a             n/a    VSS 2.56 to 1.12 %,
changes (see its record)                                                                                      VDD 2.57 to 0.68 %
``ninebark_glm_signoff``, third    sign-off     +1.340   0       +0.107        n/a             0      17.0 mm2 die, 56 %
(FAIL: gatesim, antenna; OPEN:
ir, levels)
``ninebark_glm_flat``              flat timing  +0.343   0       +0.032        n/a             n/a    all modes and corners
``glm_lane_signoff``, third, lane  sign-off     -0.174   -0.913  n/a           n/a             n/a    1.62 mm2, 70 %
reset gate (stopped; FAIL: slack,
electrical)
``glm_lane_route``, routed repair  GDS          +0.578   0       +0.116        0               0      1.62 mm2, 70 %
with margins
``glm_lane_signoff``, fourth       sign-off     +0.283   0       +0.078        n/a             0      1.62 mm2, 70 %
(FAIL: record; OPEN: mutants)
``ninebark_glm_route``, VSS        GDS, ECO     +0.529   0       +0.135        0               0      9.49 mm2, 56 %
bridges
``ninebark_glm_signoff``, fourth   sign-off     +0.501   0       +0.126        n/a             0      17.0 mm2 die, 56 %
(FAIL: antenna row, levels; OPEN:
ir)
``ninebark_glm_ir``, 60 um         IR           n/a      n/a     n/a           n/a             n/a    VSS 1.08 %, VDD 0.70 %
bridges (trial)
``ninebark_glm_flat``, second      flat timing  +0.253   0       +0.077        n/a             n/a    all modes and corners
``glm_lane_signoff``, fifth        sign-off     +0.283   0       +0.078        n/a             0      1.62 mm2, 70 %
(OPEN: mutants)
``ninebark_glm_signoff``, fifth    sign-off     +0.501   0       +0.126        n/a             0      17.0 mm2 die, 56 %
(OPEN: ir, levels)
``glm_lane_clock``, leaf span      GDS, timing  +0.471   0       +0.079        0               0      1.54 mm2, 67 %
250 um (sign-off slack and                                                                            (flow)
clocks checks only)
``ninebark_glm_ir``, west-strip    IR           n/a      n/a     n/a           n/a             n/a    VSS 1.09 to 0.83 %,
pair                                                                                                  VDD 0.70 to 0.90 %
``ninebark_glm_route``, long nets  GDS, ECO     +0.432   0       +0.128        0               0      9.50 mm2, 56 %
at 0.8 ns
``ninebark_glm_flat``, timing      flat timing  +0.282   0       +0.078        n/a             n/a    views within 0.01 ns
views read back from SPEF                                                                             of flat at the edge
``glm_lane_signoff``, sixth        sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die
(OPEN: mutants)
``glm_lane_signoff``, release      sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die
bars (FAIL: mutants)
``ninebark_glm_route``, pixel      GDS, ECO     +1.312   0       +0.110        0               0      9.50 mm2, 56 %
reset tree built again
``ninebark_glm_ir``, third bridge  IR           +1.244   0       +0.110        n/a             n/a    VDD 0.756 %, VSS
with VDD plate                                                                                        0.705 %, density 66.8 %
``ninebark_glm_signoff``, sixth    sign-off     n/a      n/a     n/a           n/a             n/a    gatesim 8 of 16
(stopped: gatesim at 0 ns)
``glm_lane_signoff``, seventh      sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die
(OPEN: mutants)
``ninebark_glm_signoff``, seventh  sign-off     +1.244   0       +0.110        n/a             0      17.0 mm2 die, goal met
(OPEN: levels)
``ninebark_glm_ir125``, both       IR at 1.25   n/a      n/a     n/a           n/a             n/a    VDD 0.998 %, VSS
seventh runs scaled                times                                                              0.940 %, density
                                                                                                      46.8 % of limit
``ninebark_glm_clock``, routed     GDS, ECO     +1.302   0       +0.110        0               0      pixel clock skew
tree repair (sign-off slack                                                                           0.233 ns slow,
item only)                                                                                            0.269 ns fast
``ninebark_glm_bist``, routed      BIST         n/a      n/a     n/a           n/a             n/a    28 of 28 SRAMs pass
top and lanes                      simulation
``ninebark_glm_handoff``           hand-off     n/a      n/a     n/a           n/a             n/a    views of both levels
``ninebark_glm_signoff``, eighth   sign-off     +1.302   0       +0.110        n/a             0      17.0 mm2 die, goal met
(OPEN: levels)
``ninebark_glm_signoff``, release  sign-off     +1.302   0       +0.110        n/a             0      17.0 mm2 die, goal met
bars of release 1.0 (FAIL:
levels)
``glm_lane_signoff``, release      sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die
bars of release 1.0 (FAIL:
mutants)
``make signoff``, clean clone of   sign-off     +0.471,  0       +0.079,       n/a             0      both levels; every
``ee55a07`` (OPEN: mutants;                     +1.302           +0.110                               own check passes
OPEN: levels)
``glm_lane_bench``, the lane's     bench,       n/a      n/a     n/a           n/a             n/a    25 of 30 mutants,
own bench (OPEN: mutants)          coverage,                                                          lines 99.9 %,
                                   mutants                                                            branches 99.4 %
``glm_lane_signoff``, eighth, on   sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die, 70.3 mW
the lane bench (OPEN: mutants)
``ninebark_glm_signoff``, ninth    sign-off     +1.302   0       +0.110        n/a             0      17.0 mm2 die, 301 mW
(OPEN: levels)
``glm_lane_signoff``, release      sign-off     +0.471   0       +0.079        n/a             0      2.33 mm2 die
bars of release 1.1 (FAIL:
mutants)
``ninebark_glm_signoff``, release  sign-off     +1.302   0       +0.110        n/a             0      17.0 mm2 die
bars of release 1.1 (FAIL:
levels)
``make signoff``, clean clone of   sign-off     +0.471,  0       +0.079,       n/a             0      both levels; every
``404e572`` (OPEN: mutants;                     +1.302           +0.110                               own check passes
OPEN: levels)
``make signoff``, clean clone of   sign-off     +0.247,  0       +0.062,       n/a             0      both levels PASS;
``a671e58`` (PASS: both levels)                 +1.082           +0.116                               own checks after
``glm_lane_clock``, clock trunks   GDS, timing  +0.352   0       +0.098        0               0      lane skew 0.204 ns
held (parasitics and slack only)                                                                      slow, 0.118 ns fast
``ninebark_glm_clock``, pins at    GDS, timing  +1.273   0       +0.118        0               0      top skew 0.222 ns
the notch, lane pins balanced                                                                         slow, 0.169 ns fast
(five trial builds)
``glm_lane_signoff``, release 1.3  sign-off     +0.352   0       +0.098        n/a             0      2.33 mm2 die, 70.7 mW
(PASS)
``ninebark_glm_signoff``, release  sign-off     +1.273   0       +0.118        n/a             0      17.0 mm2 die, 303 mW
1.3 (PASS)
``make signoff --release``, clean  sign-off     +0.352,  0       +0.098,       n/a             0      both levels PASS,
clone of ``f13c6c0`` (PASS)                     +1.273           +0.118                               lock compared; every
                                                                                                      own check passes
``recovery``, lane trials 1 to 18  sign-off     +0.431   0       +0.097        n/a             n/a    45,102 cells,
(trial 5)                          slack                                                              70.13 mW
``glm_lane_signoff``, release 1.4  sign-off     +0.590   0       +0.099        n/a             0      45,628 cells,
(PASS)                                                                                                70.8 mW
``ninebark_glm_signoff``, release  sign-off     +1.004   0       +0.121        n/a             0      7,374 cells, 303 mW
1.4 (PASS)
``make signoff --release``, clean  sign-off     +0.590,  0       +0.099,       n/a             0      both levels PASS,
clone of ``948c0fa`` (PASS)                     +1.004           +0.121                               lock compared; every
                                                                                                      own check passes
``views``, the views of releases   view timing  n/a      n/a     n/a           n/a             n/a    optimistic 0.061 ns
1.4 and 1.5 against their layouts                                                                     in 1.4, 0.006 ns now
``glm_lane_signoff``, release 1.5  sign-off     +0.505   0       +0.097        n/a             0      45,668 cells,
(PASS)                                                                                                70.9 mW
``ninebark_glm_signoff``, release  sign-off     +1.173   0       +0.100        n/a             0      7,214 cells, 304 mW
1.5 (PASS)
``make signoff --release``, clean  sign-off     +0.505,  0       +0.097,       n/a             0      both levels PASS,
clone of ``d88ee44`` (PASS)                     +1.173           +0.100                               lock compared; every
                                                                                                      own check passes
``crossings``, runs ``cuts`` and   bench        n/a      n/a     n/a           n/a             n/a    both fail on the RTL
``crossings``                                                                                         of 1.5, pass on 1.6
``glm_lane_signoff``, release 1.6  sign-off     +0.601   0       +0.096        n/a             0      46,408 cells,
(PASS)                                                                                                69.8 mW
``ninebark_glm_signoff``, first    sign-off     +1.415   0       +0.137        n/a             0      own view timing FAIL,
build of release 1.6 (PASS)                                                                           0.0105 ns optimistic
``ninebark_glm_signoff``, release  sign-off     +1.934   0       +0.100        n/a             0      7,349 cells, 299 mW,
1.6 (PASS)                                                                                            skew 0.299 ns
``make signoff --release``, clean  sign-off     +0.601,  0       +0.096,       n/a             0      both levels PASS,
clone of ``6bf423e`` (PASS)                     +1.934           +0.100                               lock compared; every
                                                                                                      own check passes
=================================  ===========  =======  ======  ============  ==============  =====  ====================

Records
-------

- ``glm_lane_place.rst``, ``ninebark_glm_place.rst``: floorplans and placement of both levels.
- ``glm_lane_route.rst``: five scan chains, the lane's clock tree and routing.
- ``ninebark_glm_route.rst``: the north corridor of the long link, the wider west strip, the top's tree,
  antenna diodes, decap and the antenna ECO.
- ``glm_lane_signoff.rst``, ``ninebark_glm_signoff.rst``: the whole sign-off runs of both levels.
- ``glm_lane_clock.rst``: the lane's clock tree, its buffers, skew and hold buffers, and the SRAM clock advance.
- ``ninebark_glm_clock.rst``: the top's pixel clock tree evened out after routing.
- ``ninebark_glm_ir.rst``: the grid changes of the top against its share of the static drop.
- ``ninebark_glm_ir125.rst``: static drop and current density of both levels at 1.25 times the workload's power.
- ``ninebark_glm_flat.rst``: flat timing of the top with the lanes' parasitics.
- ``ninebark_glm_bist.rst``: memory BIST in simulation of the routed top with the routed lane in every instance,
  and the SRAM faults that it was shown to catch.
- ``glm_lane_mutants.rst``: the lane's mutant survivors, the port tests tried against them and why none is
  caught.
- ``glm_lane_bench.rst``: the lane's own bench, its coverage and mutants, and where the lane differs from its port
  section.
- ``ninebark_glm_handoff.rst``: the hand-off views of both levels, the top's abstract cut to its notched outline.
- ``sram_models.rst``: the project's SRAM models against the kit's, the faults that they take, and their checks of
  the datasheets' usage rules.
- ``recovery.rst``: the cells that layout added at both levels by cause, the flow against sign-off's extraction,
  the fixes of release 1.4 and their trials.
- ``views.rst``: the hand-off views of both levels against their layouts, ports and abstract, the causes of their
  differences and the fixes of release 1.5.
- ``crossings.rst``: the faults of release 1.5 at the unit's ports, in the lane's line records and in the register
  bus crossings, their mends and the bench runs that show them.
- ``signoff.csv``: the figures that the sign-off runs recorded.
