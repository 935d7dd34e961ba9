SRAM models with faults
=======================

The three SRAM macros are simulated by the project's own models in ``tb/sram/``, one file per macro under the
kit's module name and ports. The two single-port macros differ only in size and share one parameterized model
(``sram_single_port``), and all three take their faults from one module (``sram_fault``). With no fault selected
they behave as the kit's behavioural models: the BIST enable selects every input of its port (clock included), a
write takes the bit mask, a read updates the output at the clock edge, a read with a write gives the written word,
and the output holds the last read until the next one. On the two-port macro each port has its own clock and BIST
enable, and a read beside a write to the same word gives the old word. A fault is selected at run time with
``+sram_fault=INSTANCE:KIND:N[:FROM_NS:TO_NS]``, several separated by commas. A model takes a setting whose
INSTANCE occurs in its own ``%m`` and prints one line for it (``sram fault: PATH KIND N``). A setting that cannot
be read, an unknown kind, or a bit or word beyond the macro stops the run.

The fault module sits one level below the macro (two in the single-port model), and ``%m`` there ends in its own
instance names (``u_fault``, ``u_core.u_fault``). It drops those levels before it matches and prints, so names and
messages are those of the macro, as before. A write asks the fault module at the clock edge whether it is lost,
so a window is judged at the edge itself, while the stuck bits come out as two masks.

Both sign-off configurations name the models under ``[[macro]]`` with ``model = [...]``, beside the limits'
``[[macro]] name = ...`` entries, which are not changed. Each list names every file of its model, so
``sram_fault.sv`` stands under all three macros and ``sram_single_port.sv`` under both single-port ones.
``signoff run signoff/ninebark_glm.toml -j 3 --only design,bench --out build/so_bench`` accepted the form and
compiled the models: its ``bench/models.sv`` includes each of the five files of ``tb/sram/`` once and no kit
model. The bench passed there (13 of 13 items, 123 s, latency 1,516 cycles, BIST 5,242 cycles, the same figures
as on the kit's models and as before the models were shared).

Instance names
--------------

The simulator prints an escaped name without its backslash and closing space, so the netlist's
``\u_strip_buffer.g_memory[2].u_sram.u_sram`` gives the same ``%m`` as the RTL. A bench that holds the lane's
seven SRAM instances as ``build/glm_lane/synth.v`` and ``final.v`` name them (the netlists cut down to the SRAM
instances, under an instance ``u_lane2``) matched all seven settings and no setting for ``u_lane3``::

    sram fault: names_tb.u_lane2.u_classifier.u_line_buffer.u_sram stuck0 0
    sram fault: names_tb.u_lane2.u_moment.u_bank.g_bank[0].u_sram.u_sram stuck0 1
    sram fault: names_tb.u_lane2.u_strip_buffer.g_memory[2].u_sram.u_sram stuck0 5 from 10 ns to 20 ns

The line buffer is ``u_classifier.u_line_buffer.u_sram`` in the RTL and in both netlists, one level shorter than
the strip buffers and moment banks. The sign-off command's gate simulation flattens the netlist and gives every
cell a ``u_`` prefix (``\u_u_strip_buffer.g_memory[0].u_sram.u_sram``, ``\u_g_stripe2.u_lane2``). The models drop
that prefix from a name part that starts with ``u_u_`` or ``u_g_``, which no RTL name does, so the same setting
selects the same SRAM there. BIST_FAIL bit 7k+i is SRAM i of lane k, as the RTL chains the lanes' fail bits
(lanes 0 and 1 in bits 0 to 13, lanes 2 and 3 in bits 14 to 27): 0 the line buffer, 1 and 2 the moment banks
``g_bank[0]`` and ``g_bank[1]``, 3 to 6 the strip buffers ``g_memory[0]`` to ``g_memory[3]``.

Equality with the kit's models
------------------------------

``make -f checks.mk sram-models`` builds the bench of ``designs/ninebark_glm.json`` twice, on the kit's models
and on the project's, with the same options as sign-off's bench (``-DFUNCTIONAL``, unique X values, seed 1). A
monitor bound into each macro type folds all of its inputs and outputs into a 64-bit digest at every edge of
either clock and prints it at the end of the run. Every bench run must print the same lines on both builds, end
with the same exit code, and give the same digest and edge count for every SRAM. Both builds run with no fault
selected, since the kit's models take none: a run's ``+sram_fault`` setting is left out, and a run that then
fails, such as the top's ``faults`` run, must fail in the same way on both. ``SRAM_DESIGN`` names another design
description, whose bench is then compared, and ``make -f checks.mk checks`` compares the benches of both levels.

=====================  ======  =====================  =============================
Run                    Lines   SRAM digests           Seconds (kit / project)
=====================  ======  =====================  =============================
test=workload          12      28 identical           3 / 4
test=random seed=1     8       28 identical           13 / 16
test=random seed=2     8       28 identical           10 / 9
test=commit            8       28 identical           17 / 19
test=bist              9       28 identical           7 / 8
test=reset             8       28 identical           5 / 5
test=stream            8       28 identical           33 / 27
test=edges             8       28 identical           5 / 5
=====================  ======  =====================  =============================

::

    sram models: PASS, 8 runs of glm_tb with identical output and 224 identical SRAM digests (5.2 min, 3 threads)

The table and this line are from the run on the shared models (``build/checks/sram_models/ninebark_glm``), which
started from nothing. Each build takes about 2 minutes on three jobs (kit 1.9 min, project 2.1 min), and the
eight runs take 1.2 min three at a time. Before the models were shared, the builds took 2.7 and 2.0 min, and the
check took 68 s on built benches. Lines and digests are the same as then. With
``SRAM_DESIGN=designs/glm_lane.json``, whose bench is today the same top bench with the lane's RTL among the
design files, the check passed in the same way from nothing in 334 s (224 identical digests), on the models as
they were before they were shared. That run was not repeated on the shared models. The first run failed
on the order of the digest lines, which final blocks print in an order of the simulator's choosing, so digests
are now compared by instance and left out of the line comparison.

The benches as they stand at release 1.1, each on builds of its own (``build/checks/sram_models/``):

::

    sram models: PASS, 9 runs of glm_tb with identical output and 252 identical SRAM digests (4.8 min, 3 threads)
    sram models: PASS, 12 runs of glm_lane_tb with identical output and 84 identical SRAM digests (0.9 min, 3 threads)

The top's ninth run is ``faults``, which fails on both builds with its faults left out. The lane's twelve runs
are the lane bench's. A first run on the lane bench reused a build whose RTL had since changed and changed back,
because builds were kept by the files' dates. It reported a difference that was the RTL's, and builds are now
kept by the content of their files.

Four negative tests in ``tests/checks.mk`` fail as expected, with the same figures on the shared models as
before (3.2 min for the four, on built benches of the top):

- ``check-sram-models-fault-fails``: the BIST run with ``u_lane1.u_strip_buffer.g_memory[2]:stuck1:7`` on the
  project's models. Three digests differ, and so does the output.
- ``check-sram-models-damaged-fails``: a 512x32 model that clears its output on a write instead of holding the
  last read, on the commit run. The damage is made in a renamed copy of the single-port model that the 512x32
  alone takes, so the 256x48 stays as it is. The bench passes on it with the same output, but 16 of 28 digests
  differ.
- ``check-sram-fault-kit-fails``: the fault bench on the kit's models, which take no faults. Every case with a
  fault fails (768 wrong reads for stuck0).
- ``check-sram-fault-match-fails``: a fault module that applies every setting to every instance. The case
  ``other`` fails with 2,881 wrong reads.

One fault core
--------------

The fault selection, the name matching and the window logic were first written into each of the three models,
and the two single-port models were the same file but for their sizes. ``duplicates --change --base 173c8cc``
listed the three as its largest pairs::

    D1 tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv:52-216 ~ tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv:99-264
    D2 tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv:52-216 ~ tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv:99-264
    D3 tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv:3-216 ~ tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv:3-216

The fault selection is now ``sram_fault`` with WIDTH and WORDS parameters, and the single-port macros are port
lists around ``sram_single_port``. The models went from 696 lines to 428. What ``duplicates`` still pairs is the
port list of a single-port macro with port A of the two-port macro, which the kit's ports fix, and a port's write
and read block in the two-port model with the one of the single-port model, since the two-port model keeps its
two port blocks on one array.

=========================  ====================  ====================
Figure                     Three copies          Shared
=========================  ====================  ====================
Model lines                696                   428
Largest duplicate pair     165 lines (D1)        13 lines, port list
sram-fault cases           6 of 6 pass           6 of 6 pass
sram-models runs           8 identical           8 identical
Sign-off bench             13 of 13 items        13 of 13 items
=========================  ====================  ====================

Fault behaviour
---------------

``make -f checks.mk sram-fault`` drives one macro of each kind directly (``tests/cases/sram_fault_tb.sv``), the
512x32 under the escaped name of the netlist. Each of three passes writes every word and reads it back, through
the functional ports, through the BIST ports, and with the two-port macro read on port A. The bench keeps the
expected contents with the case's faults applied and counts the reads that the faults change, so a case whose
fault never shows fails as well.

===========  =================================================================  =====================
Case         Setting                                                            Result
===========  =================================================================  =====================
none         (none)                                                             3,841 reads, 0 wrong
stuck0       ``u_strip_buffer.g_memory[2]:stuck0:5``                            768 stuck reads
stuck1       ``u_classifier.u_line_buffer:stuck1:31`` (ports A and B)           383 stuck reads
lostwrite    ``g_bank[1]:lostwrite:17`` (functional and BIST writes)            3 lost writes
window       stuck0 bit 5 from 6,000 to 8,000 ns, lostwrite word 150 from       104 stuck reads,
             1,000 to 3,000 ns                                                  1 lost write
other        three settings that name no instance of the bench                  0 wrong
===========  =================================================================  =====================

A window acts from FROM_NS up to, not including, TO_NS. On a read with a write to a word whose write is lost, the
output gives the word as it stays. The design never reads and writes one port in the same cycle.

What was not covered
--------------------

The comparison with the kit's models runs on the simulator of sign-off's bench alone. The kit's models have
``specify`` blocks with 1 ns clock-to-output and setup and hold checks, which the simulator ignores under
``-DFUNCTIONAL``, so the project's models have none. Initial contents were compared only as the bench runs them,
all zero. Under ``+verilator+rand+reset+2``, as sign-off's gate simulation runs some seeds, the simulator draws
initial values from each variable's hierarchical name, so the two models start from different random contents,
which the design must not depend on in either case. Two writes to one word on the same edge through both ports
of the two-port macro are now a usage error in the project's model. The models' own check of instance
names ran on the netlists cut down to their SRAMs. The lane's whole netlists run on the models in sign-off's gate
simulation, with the lane bench's fault runs (run record ``glm_lane_bench``).

Usage checks
------------

The kit's datasheet of the two-port macro says that both ports operate independently with no conflict handling,
so a read of a word that the other port writes at the same edge returns undefined data on silicon. The model
returned the old word there, as the kit's does, and no bench could see such an access. All three datasheets also
ask for ``*_DLY`` tied to 1 and for no access one cycle before and after ``*_BIST_EN`` changes, and no model
checked either. The models now check every rule that the datasheets state and the pins show, in one module per
port (``sram_port_rules``) and, for conflicts, in the two-port model itself. A broken rule is an ``$error`` that
names the macro instance, the port, the address and the time, and fails the run.

- Conflict: an edge of both ports at the same simulation time on the same word, with at least one of them
  writing. The port whose edge runs second finds the other's access of that time, whatever the order of the two
  clocks' events, and reports it. The reading port's output is then X, or in the two-state simulator the old word
  with every bit inverted, as the model's header states. A word that both ports write is left the same way.
- Delay setting: ``*_DLY`` is 1 at every access, that is at every edge of the port's clock with the selected
  memory enable high.
- BIST enable: no edge with ``*_MEN`` or ``*_BIST_MEN`` high less than one cycle before or after ``*_BIST_EN``
  changes between 0 and 1. The macros see only their gated clocks, so the rule is judged in time, with the
  cycle taken as the shortest of the intervals between rising edges of the port's clock and twice its high
  times seen so far.

Two rules are not shown by the pins in a functional simulation and are left to sign-off's timing: setup and hold
of every input, and the minimum clock pulse width (``tCKH``, 0.12 to 0.4 ns over the corners). The datasheets
state no rule on unknown inputs, which the models do not check.

``make -f checks.mk sram-usage`` runs a bench of one two-port and one single-port macro
(``tests/cases/sram_usage_tb.sv``) in the sign-off simulator and in the project's four-state simulator. Two cases
use the macros as the datasheets allow. In ``legal`` both ports read one word at one edge, one port reads a word
beside a write of another, and the BIST enable changes twice with a free cycle on each side. In ``gated`` the
clock rises once with an access, the BIST enable changes a whole cycle later, and the clock stays low for 20
cycles before a BIST read. Seven cases each break one rule.
The bench raises the second port's clock from a process that the first clock's edge starts, which orders the two
edges within one time step. The two-state simulator loses port A's write when port B's clock follows it that way,
so it runs with port B first only, and the four-state simulator runs both orders.

================  =======================================  =================================================
Case              Two states, port B first                 Four states, each order
================  =======================================  =================================================
legal             passes                                   passes
gated             passes                                   passes
a_write_b_read    fails, port B reads ``fffffffa``         fails, port B reads X
b_write_a_read    fails, port A reads ``fffffff9``         fails, port A reads X
both_write        fails, the word holds ``fffffffa``       fails, the word holds X
delay_a           fails (``A_DLY at 0``, both macros)      fails
delay_b           fails (``B_DLY at 0``)                   fails
bist_before       fails, 5 ns after an access              fails
bist_after        fails, 3 ns before an access             fails
================  =======================================  =================================================

Each failing case must end with a non-zero exit and the model's message, and a conflict's message must name the
port whose edge came second (port A with port B first, port B with port A first). In two states a conflict case
also runs with ``+verilator+error+limit+10``, past the error, so that the bench can show that the read did not
give the old word.

The fault bench changed the BIST enable in the cycle after an access, which the new check reports. It now
leaves two free cycles on each side of each change, and its six cases give the figures of the table above.

Usage in the design
-------------------

With the new models, ``make -f checks.mk sram-models`` on the RTL of release 1.1 (commit ``7555abb`` with the
new models) failed five runs, every one on the BIST enable rule and none on a conflict or a delay pin:

=================================  ==============================================================================
Run                                Report
=================================  ==============================================================================
lane ``clear stripe=1 seed=1``     line buffer port A: ``A_BIST_EN`` changed 0.000 ns after an access (address 157)
lane ``clear stripe=3 seed=2``     line buffer port A: 0.000 ns after an access (address 171)
lane ``bist stripe=1 seed=1``      strip buffer 0: 1.370 ns after an access (address 498)
lane ``bist stripe=2 seed=2``      line buffer port A: 1.370 ns after an access (address 251)
top ``faults``                     lane 0 strip buffer 0: 1.370 ns after an access (address 268)
=================================  ==============================================================================

A clear that the lane's contract allows during traffic raised ``A_BIST_EN`` at the edge of a functional access,
and a reset in the middle of a test (the lane bench's ``bist`` runs and the top's ``faults`` run) dropped it
1.37 ns after a BIST access, since ``bist_mode`` is reset at once. Each SRAM wrapper now keeps the rule itself
(``glm_sram_bist_select``): ``A_BIST_EN`` follows ``bist_mode`` one edge later from a register without reset,
functional accesses are held off while either is high and for one edge after, and BIST accesses wait until the
enable has been high for a whole cycle. The top's controller already left seven idle cycles on each side, so its
whole tests were never affected. On the fixed RTL the check passes at both levels:

::

    sram models: PASS, 12 runs of glm_lane_tb with identical output and 84 identical SRAM digests (1.6 min, 4 threads)
    sram models: PASS, 9 runs of glm_tb with identical output and 252 identical SRAM digests (6.0 min, 4 threads)

Identical digests of every SRAM's pins on the kit's models and on the project's show that no run of either bench
makes a conflicting access, leaves a delay pin low or moves the BIST enable next to an access, since any of these
would fail the run on the project's models alone.

The first form of the BIST enable check took the cycle from rising edges alone. The top's gate simulation in
sign-off, which starts the netlists from random values, then failed every run: a line buffer's gated clock rose
at 4 ns with a random access, its BIST enable settled at 12 ns, and the clock next rose at 2,316 ns, so the check
judged the legal 8 ns against a cycle of 2,312 ns. Twice the high time gives the cycle from the first pulse. The
case ``gated`` repeats that sequence, and it fails on the first form of the check.

Four-state checks
-----------------

The project's four-state checks on netlists and RTL (``scan-shift`` at both levels, ``reset-x`` and
``bist-netlist``) took the kit's models until now. The four-state simulator compiles the project's models as they
are, so ``CHECK_MODELS`` in ``checks.mk`` now names them, and the kit's SRAM models serve only as the reference of
``sram-models``. The usage bench above shows that a conflict reads X there.

On the project's models the lane's shift check failed with 137 usage errors, all on the BIST enable rule: while
the chains shift, the BIST enable registers and the request registers take chain data, so ``A_BIST_EN`` moves
beside random accesses at every shift edge. The wrappers now hold every access off while ``scan_en`` is high.
After that, every four-state check passes on the routed netlists of the fixed RTL with no usage error in its
log:

::

    scan shift: PASS, 5 chains of glm_lane (0.1 min)
    scan shift: PASS, 24 chains of ninebark_glm (0.2 min)
    reset x: PASS, power-on and three resets alone (0.0 min)
    bist netlist: PASS, 28 of 28 SRAMs pass from the bus and from the TAP (0.1 min, log build/checks/bist_netlist/simulation.log)
