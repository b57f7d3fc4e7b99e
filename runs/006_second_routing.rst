Run 006: second detailed routing, stopped in its second pass
============================================================

The tree of run 004 went through ``make route`` at commit fde1f0f with
``NUM_THREADS=12``: global routing with the capacity cut at 50% on M2, 35% on
M3 and 25% on M4 to M7, setup repair on the global routes, and detailed
routing with no fill in the rows.

.. code-block:: text

   route: 29 M7 bands reserved
   route: global route overflow 0
   route: at global route, setup WNS -85.9 ps at ss, hold WNS -60.5 ps at ff
   route: after repair, setup WNS -61.7 ps at ss, hold WNS -49.1 ps at ff
   [INFO DRT-0199]   Number of violations = 18259.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    150      0    201      0     25      0      1      0
   EOL                  0      0   1155      0    100      0     70      0     10      0      0      0      0
   Metal Spacing      131      0    455      0    935      0    356      0    126      0     13      0      0
   Recheck             16      0   2349      0   1378      0    458      0    120      0     38      0      7
   Short                0      2   1257     32    228     15    196     31    101      3     24      4      0
   eolKeepOut           0      0   7453      0    394      0    392      0     33      0      0      0      0
   [INFO DRT-0267] cpu time = 07:15:01, elapsed time = 00:39:36, memory = 30226.88 (MB), peak = 32587.56 (MB)

Diagnosis
---------

The heavier cut moved 37 mm of wire off M2 (138 mm against 175 mm in run 005)
and 25 mm onto M5, and the first pass took 40 minutes instead of 50. It left
18,259 violations against 22,330, still 12,669 of them on M2 and 7,453 of
those end-of-line keep-outs. The second pass brought the count to 9,761 at
60% of its work after 28 minutes.

The map of M2 use on the global routes (below, against the capacity left
after the cut) shows why. The placer packed the logic to its target density
of 0.60 in the north band and the row slots, and left the north-west corner
and the south-east slot nearly empty, so M2 runs at 80 to 100% over the whole
packed area while a fifth of the die carries almost nothing. The block is at
51% overall, so a placement density of 0.60 leaves the placer free to crowd.

.. image:: images/006_congestion_m2.png

The global-route cut alone therefore does not cure the M2 misses. The
stock flow calls ``pin_access`` ahead of global routing, so that the guides
know each pin's access points, and route.tcl does not. The macro channels are
the other suspect: each SRAM has all its pins on one edge on M4, and the 12 um
and 8 um channels hold their port registers and hold buffers. The router
writes its violation report only at its end, so where the misses lie was not
seen.

The next run lowers the placement density to 0.45, calls ``pin_access``
ahead of global routing, and is judged by this map at global routing before
detailed routing starts. The map comes from ``flow/congestion_image.tcl``,
which routes a database globally with route.tcl's settings (here the tree's
database of run 004, without ``pin_access``, which was added with the script).

The run was stopped in its second pass, at 9,761 violations, to place again
at the lower density. There is therefore no routed database, no ECO, no GDS
and no whole sign-off run. The setup and hold figures above are on global
routes.
