Area and power recovery
=======================

We classified every cell that layout added to the release 1.3 layouts (commit ``f13c6c0``, rebuilt byte for byte
from ``4d39672``) with ``make -f checks.mk cell-breakdown BREAKDOWN_FLAGS=--detail``, measured the flow against
sign-off's extraction with ``scripts/extraction_gap.tcl`` and ``scripts/extraction_gap.py``, and changed the flow
at the causes. The RTL, the testbench, the synthesis script and both outlines are unchanged. Trial layouts were
judged with ``signoff run ... --only parasitics,slack,power`` on their routed database, and the figures of release
1.4 come from the whole sign-off runs ``glm_lane_signoff`` and ``ninebark_glm_signoff`` of commit ``eb6454b``.

Cause
-----

In the release 1.3 lane, layout added 11,892 cells to 34,415 of synthesized logic, the tie cells counted apart.
Traced back to their drivers, the repair buffers fall into a few trees:

==================  =====  ======  =========  ==================
Repair buffers      Trees  Cells   End loads  Floor at fanout 8
==================  =====  ======  =========  ==================
scan enable         2      1,845   10,378     1,485
register reset      1      1,550   8,797      1,259
constant (tie)      2      146     548        81
port                413    624     968        279
SRAM pins           49     300     460        39
data fanout         1,371  2,762   17,149     2,104
all                 1,838  7,227   38,300     5,247
==================  =====  ======  =========  ==================

The kit's Liberty allows a fanout of 8, and sign-off holds every net to it, so the scan enable and the lane reset
with about 9,000 to 10,400 loads each need at least 2,744 buffers between them. The names of the steps mislead
here. The timing-driven placer built most of these trees on rough places, with ``rebuffer`` names, and kept them,
so the specification counted them as setup repair (6,426). With the placer's repairs not kept, the placed lane
had 42,712 cells against 42,392, so those buffers served fanout, not setup. One of the kept trees was 138 buffers
on the tie-high net to 529 reset pins, and the top had two such trees on its tie cells.

Hold took 1,794 cells: 707 on scan inputs, 377 on register data and 640 on SRAM inputs. The routed repair
padded every end that met its 0.1 ns margin narrowly as well as the 116 that missed it, which added 1,289
``sg13g2_buf_1`` cells in one round. The clock tree had 2,213 buffers for 9,324 registers (4.2 a buffer), because
1,009 of the 1,051 clock gates drive exactly one buffer for their four or five registers. The lane's clock
buffers took 12.16 mW of its 70.69 mW, the registers 27.02 mW and the SRAMs 18.12 mW.

The flow timed the routed lane on the platform's extraction rules and the technology LEF's cut resistances.
Sign-off uses the kit's cut resistances, ten times higher, and reads the rules' capacitance 1.12 times at the slow
corner and 0.88 times at the fast one. On all 29,368 endpoints of the release 1.3 lane:

=====================================  =============================  =============================
Flow minus sign-off slack              Setup, slow: mean, largest     Hold, fast: mean, largest
=====================================  =============================  =============================
extraction of release 1.3              +0.069 ns, +0.506 ns           +0.001 ns, +0.183 ns
kit cuts and the corner's capacitance  -0.012 ns, +0.059 ns           +0.002 ns, +0.018 ns
=====================================  =============================  =============================

At the worst setup end (``u_strip_buffer.request_addr[0][5]``) the old extraction read +0.591 ns against sign-off's
+0.352 ns, which is why the lane had been repaired to 0.5 ns. One session holds both corners on one extraction,
and timed on the slow corner's capacitance, hold at the SRAM inputs read up to 0.07 ns better than sign-off. At
the top the old flow read the worst paths 0.09 ns better than sign-off (record ``ninebark_glm_clock``), and its
routed repair aimed at 1.2 ns.

The top's 1,362 antenna diodes were a precaution, one at every lane input pin and at every gate that a lane
output drives. The lane's abstract carries the gate areas for every layer, so the router's own antenna repair
sees those wires.

Fix
---

All changes are in ``flow/``, found by query:

- The routed stages and the timing views extract with the kit's cut resistances and the corner's capacitance.
  Setup and limits are repaired on the slow corner's extraction and hold then on the fast corner's. Routed setup
  aims at 0.4 ns in the lane (0.5 before) and 0.6 ns at the top (1.2), and hold at 0.1 ns at both (0.13 at the
  top), at the ends that miss it only.
- The placer keeps none of its rough repairs, and repair_design buffers on legal places.
- Synthesis's buffers on constant nets are removed at the floorplan, and each constant load gets its own tie cell
  at placement. The scan output step no longer takes the other loads off a shared tie net.
- Scan enable and test mode get six cycles for setup in the flow, since every mode holds them by case analysis.
- The top drops the blanket diodes and keeps its area price of 10, because without it the repair of the pixel
  reset stopped at +0.28 ns (RSZ-9933). The clock gates that serve only the input stage stand in its region.

Trials
------

Each row is one routed layout, judged on sign-off's extraction and workload unless it names the flow. The lane's
cell counts give every constant load its own tie cell from trial 6 on (1,195 tie cells, against 654 before).

=================================================  =======  ========  =======  =======  ====================================
Lane trial                                         Cells    Power     Setup    Hold     Outcome
=================================================  =======  ========  =======  =======  ====================================
release 1.3                                        46,307   70.69 mW  +0.352   +0.098
1 placer's repairs not kept, clock gates of up to  44,633   69.53 mW  +0.501   +0.058   hold missed at the SRAM inputs,
8 registers within 80 um as leaves, chains by                                           timed on the slow capacitance
clock leaf, both corners on the slow capacitance,
hold 0.12 ns only where missed
2 setup repair on failing paths only               n/a      n/a       -2.03    n/a      nothing repaired, stopped at the
(``-few_cells``)                                                      placed            placement
3 setup and hold each on its corner's extraction,  44,499   70.88 mW  +0.542   +0.094   132 SRAM pins of the line buffer
hold 0.1 ns                                                                             left open by the scan output step,
                                                                                        1.05 mW more in that SRAM
4 clock leaves of ``sg13g2_buf_2`` at a 0.15 ns    n/a      n/a       +0.003   +0.042   1,617 clock buffers, SRAM read paths
slew aim                                                              routed   routed   lost their slack
5 trial 3 with the scan output step mended         45,102   70.13 mW  +0.431   +0.097   kept
6 trial 5 with a tie cell for each constant load   45,279   69.66 mW  n/a      n/a      clock skew 0.327 ns slow (own check)
7 trial 6, the routed tree evened out in the ECO   n/a      n/a       n/a      n/a      skew 0.312 ns on the flow's
                                                                                        extraction
8 trial 6 with gates of 50 um as leaves            45,350   n/a       n/a      n/a      skew 0.264 ns on the flow's
                                                                                        extraction
9 trial 8, early leaf gates behind a buffer        45,884   n/a       n/a      n/a      skew 0.250 ns, more cells
10 trial 6 with the clock tree of release 1.3      45,686   70.94 mW  +0.573   +0.093   skew 0.219 ns, 0.152 ns
11 trial 10, power recovered in the clock stage    45,686   71.00 mW  +0.514   +0.098   no gain
12 trial 10, placement pricing the clocks' power   45,959   71.79 mW  +0.564   +0.097   more clock power
13 trial 10, tie cells shared by up to 8 loads     46,130   n/a       n/a      n/a      the next repair split them again
within 20 um                                                                            (922 tie cells), hold cells doubled
14 trial 10, fanout trees of the scan enable and   46,204   n/a       +0.372   +0.077   repairs added back what the trees
reset built by place                                                  flow     flow     saved, setup missed before the ECO
15 trial 10, routed repair giving slack for area   45,684   70.92 mW  +0.521   +0.093   no gain
16 trial 10, chains by leaf and along the curve    45,646   71.03 mW  +0.578   +0.090   chain links 426 mm
17 trial 10, chains by leaf in windows of 32       45,870   70.82 mW  +0.537   +0.097   chain links 269 mm
18 trial 10 with the chains as first stitched      45,628   70.82 mW  +0.590   +0.099   release 1.4
=================================================  =======  ========  =======  =======  ====================================

Ordering the chains by leaf saved only 54 hold cells once hold was repaired where it misses (19 against 73 on scan
inputs), and it lengthened the chains' links from 202 to 373 mm, so the release keeps the first stitching. Clock
gates as leaves took about 650 buffers and 1.2 mW out of the clock network, but the builder hangs leaf gates where
their registers come up to 0.15 ns early and slow gate edges make others late, and no form of it that we tried
came under the 0.25 ns that the release keeps. The top's trials:

=================================================  =======  ========  ========  ===================================
Top trial                                          Cells    Setup     Hold      Outcome
=================================================  =======  ========  ========  ===================================
release 1.3                                        8,923    +1.273    +0.118
1 the lane's changes, routed margin 0.6 ns, no     n/a      -1.32     n/a       test mode into the lanes' reset
blanket diodes, area price of 1.2                           placed              timed at 8 ns, stopped
2 trial 1 with scan enable and test mode at six    7,343    +0.283    n/a       reset repair stopped (RSZ-9933)
cycles                                                      flow
3 trial 2 with the area price of 10                7,516    +0.932    +0.091    kept
                                                            flow      flow
4 trial 3 on the lane of trial 10                  7,404    +0.881    +0.002    port skew 0.84 ns, pixel clock skew
                                                                                1.127 ns: an input stage gate's
                                                                                buffer 630 um out of its region
5 trial 4 with the input stage's gates and clock   7,229    +1.380    +0.063    pixel input hold under 0.08 ns
buffers in its region
6 trial 5 with hold repaired to 0.14 ns            7,349    n/a       n/a       pixel clock skew 0.266 ns on the
                                                                                flow's sign-off extraction
7 trial 6 with early clock gates delayed in the    7,374    +1.004    +0.121    release 1.4
ECO
=================================================  =======  ========  ========  ===================================

Results
-------

Cells by class on the routed layouts (``make -f checks.mk cell-breakdown``), tie cells counted apart from
synthesized logic:

===============================  ============  ============  ============  ============
Cells                            Lane 1.3      Lane 1.4      Top 1.3       Top 1.4
===============================  ============  ============  ============  ============
synthesized logic                34,415        34,746        3,520         3,523
setup repair (names)             6,426         1,979         1,751         924
electrical repair (names)        387           4,433         868           1,699
clock tree                       2,213         2,224         502           510
hold repair                      1,794         626           146           70
port buffers                     414           414           356           344
tie cells                        654           1,195         418           266
antenna diodes                   4             11            1,362         38
placed                           46,307        45,628        8,923         7,374
added by layout, ties apart      11,238        9,687         4,985         3,585
===============================  ============  ============  ============  ============

Setup and electrical repair are one pool of buffers, mostly the fanout trees, which carry setup or electrical
names by the step that last rebuilt them: 6,813 before and 6,412 after in the lane. The repair trees of the lane
after the change:

==================  =====  ======  =========  ==================
Repair buffers      Trees  Cells   End loads  Floor at fanout 8
==================  =====  ======  =========  ==================
scan enable         2      1,816   10,378     1,485
register reset      1      1,562   8,797      1,259
port                414    552     959        275
SRAM pins           53     299     472        39
data fanout         1,333  2,597   16,246     1,864
all                 1,803  6,826   36,852     4,922
==================  =====  ======  =========  ==================

``make -f checks.mk constant-nets`` fails on both layouts of release 1.3 (lane: 2 buffered constant nets with 151
repeaters; top: 2 with 24 repeaters, a tie cell 394.8 um from a load) and passes on release 1.4 (1,195 and 266
constant nets, none through a repeater, tie cells at most 40.7 and 61.5 um from their loads).

Hold cells in the lane fell from 1,794 to 626: scan inputs 707 to 73, register data 377 to 27, SRAM inputs 640 to
480, of which 373 are delay cells. At the top, hold cells fell from 146 to 70 and antenna diodes from 1,362 to 38,
with no antenna violation in the flow or at sign-off.

=====================================  ==================  ==================  ==================  ==================
Figure (sign-off)                      Lane 1.3            Lane 1.4            Top 1.3             Top 1.4
=====================================  ==================  ==================  ==================  ==================
workload power (top: the unit)         70.69 mW            70.82 mW            302.7 mW            303.4 mW
clock buffers, gates (top's own)       12.16, 3.35 mW      12.14, 3.34 mW      6.35 mW, n/a        6.67, 0.12 mW
registers, SRAMs                       27.02, 18.12 mW     27.08, 18.12 mW     n/a                 n/a
setup                                  +0.352 ns           +0.590 ns           +1.273 ns           +1.004 ns
hold                                   +0.098 ns           +0.099 ns           +0.118 ns           +0.121 ns
clock skew, slow and fast (own check)  0.204, 0.118 ns     0.178, 0.135 ns     0.222, 0.169 ns     0.236, 0.187 ns
static drop                            0.045 %             0.056 %             0.807 %             0.810 %
=====================================  ==================  ==================  ==================  ==================

The lane misses both of its figures. Its placed cells are 45,628 against 42,000 and its workload power 70.82 mW
against 67.0 mW. Most of what stays is set by the netlist and the kit: the scan enable and the reset need 2,744
buffers at a fanout of 8 and have 3,378, the clock tree needs about 1,170 leaf buffers for 9,324 registers and
1,003 gates each drive one, every one of the 1,195 constant loads has its own tie cell, and the SRAM inputs need
480 hold cells. Of the power, 27.1 mW goes to the registers, most of it at their clock pins, 18.1 mW to the SRAMs
and 15.5 mW to the clock tree and gates, and none of the changes that we tried at placement, in the tree or in the
repairs took more than 1.2 mW off it while keeping the skew under 0.25 ns.

What is open
------------

- The lane's cell and power figures are missed, with the trials above as the attempts. RTL ideas for area and
  power, not tried here: fewer reset flops (529 registers without reset take a tie cell each and the rest a
  1,562-buffer reset tree), a narrower scan enable that clock gates alone take, and clock gates with fewer than
  four registers merged.
- The flow still loads both corners in one session: setup and hold are repaired in two passes, on the slow and on
  the fast corner's extraction, and the at-mean-arrival reference of the port budgets is taken at one corner, which
  is why the top keeps 0.14 ns of hold margin.
- The top's early clock gates are found on the flow's extraction, with its 5 % derate, not on sign-off's.
- Trials 13 and 14 were stopped at their cell counts, and trials 7 to 9 were judged by the flow's sign-off
  extraction only.
- The router's 133 markers at the notch pins (DRT-9950) stand as in release 1.3.
