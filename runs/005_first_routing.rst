Run 005: first detailed routing, stopped
========================================

The tree of run 004 (chains grouped by clock branch) went through ``make
route`` at commit da3f4a9 with ``NUM_THREADS=8``: global routing with a 15%
capacity cut on M2 to M7, setup repair on the global routes, decap and filler
in every free site, then detailed routing.

.. code-block:: text

   route: 29 M7 bands reserved
   route: global route overflow 0
   route: at global route, setup WNS -124.8 ps at ss, hold WNS -7.2 ps at ff
   route: after repair, setup WNS -33.8 ps at ss, hold WNS -6.1 ps at ff
       Completing 100% with 17832 violations.
       elapsed time = 00:50:17, memory = 32272.91 (MB).
   [INFO DRT-0199]   Number of violations = 22330.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      0    160      0    123      0     15      0      1
   EOL                  0      0   1736      0    194      0     78      0      5      0      1      0
   Metal Spacing      125      0    651      0   1279      0    270      0     81      0      3      0
   Recheck             14      0   2424      0   1447      0    519      0     89      0      5      0
   Short                0      2   2339     54    404     12    162     20     57      4     24      0
   eolKeepOut           0      0   8937      0    688      0    368      0     33      0      6      0

The router's first pass took 50 minutes and 33 GB and left 22,330
violations; the second pass had reached 20% after another 17 minutes with
none removed. The run was stopped there.

Diagnosis
---------

Most violations are on M2 (18,087 of 22,330), and half of those are
end-of-line keep-outs. M2 carries the cells' pin access and, with a cut of
only 15%, also most of the global routes that the guides hand to the detailed
router: 175 mm of the 559 mm of wire after the first pass is on M2 and 198 mm
on M3, against 25 mm on M5. The 15% cut had been chosen on the 61.7% outline of
run 003, where the platform's 25% overflowed at one place. At 51% on the
present outline that reason no longer holds. The 420,000 decap and filler
instances placed before routing also add to the router's memory.

Fix
---

The next run cuts the global-route capacity by 50% on M2, 35% on M3 and 25%
on M4 to M7, so that the guides move wires up before the detailed router
sees them, and places filler after routing, without decap. The thread count
is 12 of the machine's 15 cores.

Not checked: whether the stopped pass would have converged; its database was
not kept.
