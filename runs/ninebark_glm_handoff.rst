Hand-off views
==============

Run ``make handoff THREADS=3`` with the target of commit ``b3a6b40``, on the layouts of the seventh whole sign-off
runs of both levels (commit ``3cb1cbc``), once with those runs' parasitics in place and once without them.

Cause
-----

The hand-off target wrote only the top's GDS, LEF and Liberty and the netlists, and stopped unless a whole
sign-off run had left its SPEF. The lane's GDS, LEF and Liberty and its constraints were missing. The top's LEF,
as the layout tool writes it, also blocks the whole bounding box on every layer, the notch included:

.. code-block:: text

   OBS
     LAYER Metal1 ;
      RECT  0 0 4660 3650 ;

A chip that reads this abstract can place nothing in the notch and route nothing through it, which is where the
sensor receiver goes. The GDS itself has no shape there but its outline polygon.

Fix
---

The target now copies the views of both levels and writes the constraints of both levels in all three modes. The
top's LEF is cut to the die outline of its DEF, into two rectangles a layer, and the outline is added on the
OVERLAP layer. The SPEF of a level comes from its whole sign-off run when that is newer than the level's DEF, and
otherwise from sign-off's parasitics check run alone into ``build/signoff/handoff_LEVEL``. The merged top GDS is
compared cell by cell with the lane's GDS before anything is copied.

.. code-block:: text

   merged gds: build/ninebark_glm/final.gds holds 4 instances of glm_lane, 526 cells compared, 0 missing, 0 differing
   outline lef: build/handoff/ninebark_glm.lef, outline of 6 corners in 2 rectangles, 11 obstructions clipped
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  parasitics   3 of 3 items passed, 96 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - views written
     - 16, the lane's netlist and SPEF the only lane views
     - 24, both levels
   * - top LEF obstruction on each layer
     - the box of 4,660 by 3,650 um, 17.01 mm², notch included
     - the L, 14.29 mm²
   * - needs a whole sign-off run
     - yes
     - no
   * - time with the whole runs' parasitics
     - not measured
     - 23 s
   * - time with sign-off's extraction alone
     - not possible
     - 8 min 55 s, 414 s of it for the lane

With the parasitics check alone, the SPEF of every level and corner equals the whole run's byte for byte, apart
from the date line. The merged GDS check failed, as it must, on two damaged copies of the top's GDS, one with the
lane cell's instances removed and one with a single shape of the lane cell deleted. A stand-in build folder,
whose levels linked to the real ones and which held no parasitics, stopped the target with "sign-off extracts the
layouts in build/", since the sign-off configuration reads the layouts there.

What was not checked
--------------------

The cut LEF was read back by OpenROAD's LEF reader, which found both rectangles on every layer, but no chip
placement was tried against it. The top's Liberty views were not compared with a flat run of the chip. The lane's
and the top's stages were up to date, so no layout was rebuilt in this run.

Release views
-------------

``make handoff THREADS=4`` at commit ``6482939`` wrote the 24 views of the release in 33 seconds, from the lane of
the seventh and the top of the eighth whole sign-off run (``build/handoff.log``)::

    merged gds: build/ninebark_glm/final.gds holds 4 instances of glm_lane, 526 cells compared, 0 missing, 0 differing
    outline lef: build/handoff/ninebark_glm.lef, outline of 6 corners in 2 rectangles, 11 obstructions clipped
    handoff: glm_lane parasitics from build/signoff/glm_lane/parasitics
    handoff: ninebark_glm parasitics from build/signoff/ninebark_glm/parasitics

Release 1.5
-----------

The views of release 1.5 are timed on sign-off's extraction, and the top's abstract keeps its obstructions clear of
the pixel pins, which the cut above had left covered on Metal2 (record ``views``).
