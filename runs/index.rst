Runs
====

Each row is a run that decided something. The record beside it gives the
tool's lines, the diagnosis, the fix and the figures before and after. WNS and
TNS are setup at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps setup
uncertainty), hold at the fast corner; clocks are ideal before the tree.

The pictures are the stages' own 1,600-pixel images (``place.png`` and
``place_density.png`` from ``flow/place_images.tcl``, the M2 maps from
``flow/congestion_image.tcl``), reduced for the repository with ImageMagick
(``convert IMAGE -resize 640x -colors 16 PNG8:OUT``, 32 colours for the maps).
The stage's own 640-pixel ``place_small.png`` draws no cells at this die size.
The unit picture (``make unit-image``) is drawn at 640 pixels and reduced with
``convert IMAGE -dither None -colors 64 PNG8:OUT``, which keeps the legend's
colours flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 2350aaf
     - synthesis, 4 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,755
     - ``001_first_synthesis.rst``
   * - 002
     - 2350aaf
     - placement, 4 lanes
     - +1.4
     - 0
     - +2.4
     - n/a
     - n/a
     - 87,311 cells
     - ``002_first_placement.rst``
   * - 003
     - c2c9067
     - placement, 2 lanes
     - +2.7
     - 0
     - +3.0
     - n/a
     - n/a
     - 10,046
     - ``003_placement_two_lanes.rst``
   * - 004
     - cde4680
     - clock tree, chains grouped by clock branch
     - 0.0
     - 0
     - +5.8
     - n/a
     - n/a
     - 10,643
     - ``004_clock_tree.rst``
   * - 005
     - da3f4a9
     - detailed routing, stopped in the second pass
     - -33.8 (global route)
     - n/a
     - -6.1 (global route)
     - 0
     - 22,330 (router, first pass)
     - n/a
     - ``005_first_routing.rst``
   * - 006
     - fde1f0f
     - detailed routing, stopped in the second pass
     - -61.7 (global route)
     - n/a
     - -49.1 (global route)
     - 0
     - 18,259 (router, first pass)
     - n/a
     - ``006_second_routing.rst``
   * - 007
     - 8db27cf
     - clock tree at placement density 0.45, global-route map
     - +0.5
     - 0
     - +1.1
     - n/a
     - n/a
     - 10,782
     - ``007_spread_placement.rst``
   * - 007
     - c01ecc7
     - detailed routing of run 007's tree, stopped at 60% of the first pass
     - -112.8 (global route)
     - n/a
     - -87.5 (global route)
     - 0
     - 8,201 (router, 60% of the first pass)
     - n/a
     - ``007_spread_placement.rst``
   * - 008
     - 25f0964
     - detailed routing of run 007's tree to zero violations (nine iterations, 1 h 40 min)
     - -112.8 (global route); -63.6 extracted
     - -1,408.3 (extracted)
     - -87.9 (extracted, FF)
     - 0
     - 0
     - 10,846
     - ``008_first_routed_block.rst``
   * - 008
     - bb8e20c
     - ECO attempts; ``make signoff ECO=0``: SIGNOFF FAIL on slack, clocks, electrical, 25 checks pass
     - -63.6
     - -1,430 (55 endpoints)
     - -90.0 (func, FF); -148.7 (shift, SS)
     - 0
     - 0 (signoff drc, routing)
     - 10,846
     - ``008_first_routed_block.rst``
   * - 009
     - 64e2a19
     - ECO on run 008's routed database: repair on extracted wires, then every signal net routed again; cut off in the detailed route when the machine was replaced
     - +82.0 (global route, before the detailed route)
     - n/a
     - -31.1 (global route, FF)
     - 0
     - 18,677 (router, first iteration)
     - n/a
     - ``009_eco_reroute.rst``
   * - 010
     - 11e2945
     - synthesis to clock tree from an empty build, with tie fanout, port buffers, leaf split and ring delay; global route in a scratch copy
     - +1.2 (after the tree); -58.4 (global route, after repair)
     - 0 (after the tree)
     - +5.5 (FF, after the tree); -80.9 (global route)
     - 0
     - n/a
     - 10,012.8 (placed)
     - ``010_fixes_in_placement_and_tree.rst``
   * - 011
     - ff4d444
     - ``make signoff`` from an empty build with the rerouting ECO (a second invocation after the ECO's fix); SIGNOFF FAIL, 21 checks pass
     - -46.9 (sign-off)
     - -131.7 (sign-off, 6 endpoints)
     - -37.5 (FF, func); -65.1 (SS, shift)
     - 0
     - 1,684 open nets after the ECO; 22,380 V1.M2.EN.2 and 3 more rules
     - 11,393 (sign-off)
     - ``011_signoff_from_empty_build.rst``
   * - 012
     - d65c012
     - run 011's ECO swaps applied to the database before extraction (by hand); ``signoff --only routing,drc,lvs,parasitics``
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (routing, drc and lvs pass)
     - 11,393 (run 011)
     - ``012_eco_patches_kept.rst``
   * - 013
     - a9c222a
     - ``make signoff`` end to end from an empty build; SIGNOFF OPEN, 25 checks pass
     - -58.7
     - -162.6
     - -15.8 (func FF), -16.6 (shift FF)
     - 0
     - 0 (drc, lvs, routing pass)
     - 11,192
     - ``013_signoff_head.rst``
   * - 014
     - 29806ee
     - tree stage and global route on run 013's placement (scratch); skew at SS 171.8 to 86.2 ps on the estimate
     - -78.9 (global route)
     - n/a
     - +7.4 after the tree (FF)
     - 0
     - n/a
     - n/a
     - ``014_clock_balance.rst``
   * - 015
     - 0fa2d2f
     - ``make signoff`` from an empty build on the RTL after RC-1 to RC-3 and the balanced tree; the ECO stopped in its route, sign-off with ``ECO=0``; SIGNOFF FAIL (clock slew, which the ECO repairs), 24 checks pass, port skew met
     - -104.5
     - -3,681 (96 endpoints)
     - -44.7 (func FF)
     - 0
     - 0 (drc, lvs, routing pass)
     - 10,991
     - ``015_tree_on_new_rtl.rst``
   * - 016
     - fd78cdb
     - ``make signoff`` with two repair rounds on the global routes (stages up to scan from run 015); stopped in the ECO's detailed route, no sign-off verdict; setup met after routing, hold -139.6 ps from bank branches that arrive late once routed
     - +3.5 (route.spef)
     - 0
     - -139.6 (FF, route.spef)
     - 0
     - 0 after the route stage; ECO route not finished
     - n/a
     - ``016_two_round_route_repair.rst``
   * - 017
     - 131cd36
     - ``make signoff`` with hold also repaired on the global routes (RTL with RC-4); ECO killed for memory, then signed off with ``ECO=0``: SIGNOFF FAIL, 24 checks pass, setup and recovery met, hold, clock slew and signal slew open; tree trials at global route
     - +6.6
     - 0
     - -19.9 (FF)
     - 0
     - 0 (drc passes)
     - 11,176
     - ``017_hold_on_global_routes.rst``
   * - 018
     - bcde327
     - ``make signoff`` from an empty build with the smaller ECO (setup sizing under 5 ps only, tie cells kept, trunk drivers, repair after the structural changes in rounds); the ECO's incremental route stopped with DRT-1231 after three passes and the run was stopped in its fallback; no sign-off verdict
     - -1.9 (route.spef)
     - -3.6 (route.spef)
     - -19.6 (FF, route.spef)
     - 0
     - 0 after the route stage; ECO route stopped
     - n/a
     - ``018_incremental_eco.rst``
   * - 019
     - 052692c
     - ``make signoff`` on run 018's routed database (stages up to the route reused by their stamps) with the ECO in two phases; the structural phase's route (129 nets) stopped twice with DRT-1231 and the run was stopped after 3 hours 20 minutes; no sign-off verdict; the clock leaves over 60 ps are detoured nets in the macro row
     - -1.9 (route.spef)
     - -3.6 (route.spef)
     - -19.6 (FF, route.spef)
     - 0
     - 0 after the route stage; ECO route stopped
     - n/a
     - ``019_two_phase_eco.rst``
   * - 020
     - 4218556
     - ``make signoff`` with stages up to the tree reused from run 018 by their stamps; clock leaves split and trunks repeated on the global routes (new stage ``clock_routes``), hold repaired on the global routes with a 10 ps margin, no ECO: SIGNOFF OPEN, 24 checks pass, setup met, hold (-12.2 ps at FF, -17.6 ps at SS), clock slew (90.7 ps, 5 pins) and signal slew (9 pins) open
     - +0.17
     - 0
     - -12.2 (FF)
     - 0
     - 0 (drc passes)
     - 11,116
     - ``020_clock_nets_on_global_routes.rst``
   * - 021
     - c586c1f, b6b653d
     - ``make signoff`` from an empty build; the clock stage measured on fresh global routes each round (18 sink pins over 60 ps at TT after three rounds), hold margin 20 ps with the hold buffers capped at 52.7% utilization, slew margin 30%; stopped in the route stage's first hold repair (6,767 endpoints under the margin, -138.1 ps at SS from a bank trunk 350 ps late), no sign-off verdict; a clock-stage fix judged on the global routes
     - -30.5 (global route)
     - n/a
     - -65.4 (FF, global route)
     - 0
     - not routed
     - n/a
     - ``021_hold_margin_on_global_routes.rst``
   * - 022
     - af17de9 (layout), dfd8ca7 (checks)
     - ``make signoff`` from an empty build; the ring's two requests cleared asynchronously; clock stage of run 020, hold margin 10 ps and slew margin 30% on the global routes, no ECO: SIGNOFF FAIL, 24 checks pass, setup met, hold open (-11.5 ps at FF, -20.3 ps at SS), clock slew (152.8 ps, 13 pins) and a new port skew miss (one register, 0.4 ps at SS), signal slew met
     - +17.2
     - 0
     - -20.3 (SS)
     - 0
     - 0 (drc passes)
     - 11,315
     - ``022_ring_request_clears.rst``
   * - 023
     - fb6c20e
     - ``make signoff ECO=1 ECO_STRUCTURE=0`` on run 022's route (stages taken by their stamps): hold repaired on the extraction alone, 909 nets changed; the ECO's detailed route stopped with DRT-1231 on two untouched ``u_peak`` registers, and its second attempt stalled at 1,081 violations (691 clock-to-rail spacing on M1 and M2); stopped in the fallback full route, no sign-off verdict
     - +15.9 (route)
     - 0
     - -11.2 (FF, route)
     - 0
     - 1,081 (ECO route)
     - n/a
     - ``023_hold_eco_on_extraction.rst``
   * - 024
     - 8e6dee7
     - ``make signoff`` on run 022's route with the new targeted ECO (``flow/eco_fix.tcl``): two clock leaves back on the clock stage's guides, two clock buffers to SLVT for one late port register, 330 hold buffers, the changed nets routed again with the tree's non-default rules off: SIGNOFF FAIL only because the clocks' two pending rows matched nothing (clock slew and port skew met); hold open at -1.5 ps (SS, 1 endpoint) and -1.2 ps (FF, 5); setup met
     - +10.0
     - 0
     - -1.5 (SS)
     - 0
     - 0 (drc passes)
     - 11,339
     - ``024_targeted_eco.rst``
   * - 025
     - 14a6db4
     - ``make signoff`` on run 024's build with wider hold targets (6 ps between registers, 15 ps from input ports): 673 hold buffers; the ECO's detailed route stopped once with DRT-1231 and then stalled at 73 violations (41 shorts at new buffers' pins), FLW-152, no sign-off verdict; the targets went back to run 024's
     - +3.5 (stage)
     - n/a
     - n/a
     - 0
     - 73 (ECO route)
     - n/a
     - ``025_wider_hold_targets.rst``
   * - 026
     - 428b812
     - ``make signoff`` on run 024's build with a second hold round of the targeted ECO (``flow/eco_fix_hold.tcl``: 80 buffers beside 72 endpoints, the changed nets routed again, 0 violations) and an empty ``signoff/pending``: SIGNOFF FAIL, 26 checks pass; slack fails on one endpoint at FF by 0.13 ps; own checks stopped
     - +10.1
     - 0
     - -0.13 (FF)
     - 0
     - 0 (drc passes)
     - 11,345
     - ``026_second_hold_round.rst``
   * - 027
     - 85d6e3c
     - ``make signoff`` on run 026's build with the targeted ECO's last round (``flow/eco_fix_swap.tcl``: one SLVT inverter on the last short hold path to LVT, no route) and an empty ``signoff/pending``: SIGNOFF PASS, 27 checks pass; setup +10.1 ps at SS, hold +1.6 ps at FF, +9.8 at SS, +10.8 at TT
     - +10.1
     - 0
     - +1.6 (FF)
     - 0
     - 0 (drc passes)
     - 11,345
     - ``027_hold_threshold_swap.rst``
   * - 028
     - 2970f18
     - ``make signoff`` from an empty build folder on one commit, every stage and the targeted ECO's three rounds (490 and 122 hold buffers, 47 clock buffers to SLVT, no swap in the last round), with an empty ``signoff/pending``: SIGNOFF PASS, 27 checks pass, own checks pass; setup +4.8 ps at SS, hold +2.2 ps at FF, +12.3 at SS, +10.3 at TT; port skew 46.3 ps at FF. The release run: the block is signed off
     - +4.8
     - 0
     - +2.2 (FF)
     - 0
     - 0 (drc passes)
     - 11,325
     - ``028_signoff_from_empty_build.rst``
