Run 012: the ECO's swaps applied to the database written before extraction
==========================================================================

Run 011's layout failures (routing, drc, lvs, parasitics) came from the
ECO's database, not from its routing. ``eco.tcl`` wrote ``eco.odb`` after
``extract_parasitics``, which drops the detailed router's patches from the
database in memory. A count of the patch rectangles in each database
(a scratch script that walks every signal wire) shows this:

.. code-block:: text

   patches: eco_routed.odb: 140600 patch rectangles on 63478 nets
   patches: final.odb (run 011): 0 patch rectangles on 0 nets

Commit d65c012 makes ``eco.tcl`` write its threshold swaps to
``eco_swaps.txt`` and adds ``flow/eco_apply.tcl``, which applies them to
``eco_routed.odb`` and writes ``eco.odb``. This run tried it on run 011's
databases without running the ECO again. The 639 swaps were taken by
comparing run 011's ``eco.odb`` with its ``eco_routed.odb``, and
``flow/eco_apply.tcl``, ``flow/finish.tcl`` and ``flow/stream_gds.py`` were
then run by hand with the flow's settings. The new ``final.odb`` has all
140,600 patches.

``signoff run signoff/nantong_acq.toml --only routing,drc,lvs,parasitics``
on that database:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011
     - Run 012
   * - lvs
     - 1,684 opens; 12 wires missing from the GDS
     - pass (the rows in ``signoff/pending`` were reported as empty)
   * - drc
     - V1.M2.EN.2 22,380, M3.S.6 1,131, M2.S.6 212, V1.S.3 9; 12 wires missing from the GDS
     - pass
   * - parasitics
     - 1,684 nets with no or partial parasitics at each corner
     - pass
   * - routing
     - 1,684 opens; M2 Min_Area 22,636, M3 Corner_Spacing 4,016 and more
     - pass

``check_floorplan.py`` on the new final database passes too, where on run
011's it found ECO wires on M7 inside the reserved bands. Why the dropped
patches made that check fail was not traced.

Timing, clocks, electrical and IR were not run again on this database. Run
011's slack figures were measured on the database without patches, with
1,684 nets only partly annotated, so they are not final for this layout
either.
