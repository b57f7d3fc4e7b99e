Run 009: the ECO that routes every signal net again, cut off in its detailed route
===================================================================================

``make eco NUM_THREADS=12`` with the ``flow/eco.tcl`` landed in commit
64e2a19, on run 008's routed database (``route.odb`` of the ``route.tcl`` of
commit 25f0964, 0 violations). The clock tree database under it had been
written again by the committed ``cts.tcl`` of run 008 before this run; the
placement was byte-identical and the tree's report figures identical (1,536
clock buffers, setup +0.5 ps, hold +1.1 ps), and the routing stamp was
pointed at that database by hand so that run 008's routed database was used
as it stood.

Steps and figures before the detailed route
-------------------------------------------

From the stage's log. Setup is at SS, hold at FF; "extracted" is the flow's
own extraction read back as SPEF, "global route" the estimate.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Setup repair by sizing and threshold voltage, margin 15 ps (extracted)
     - +15.6 ps; 202 cells changed (31 sized up, 171 to another threshold voltage), 35 pin swaps
   * - Hold repair, margin 15 ps (extracted)
     - -12.8 ps; setup +2.1 ps; +1.5% cell area
   * - Tie fanout
     - 8 tie cells before, 393 after
   * - Port buffers
     - 75 port nets that met logic got a buffer (among them ``res_data``, ``scan_out[0,1,2,4]``, ``code_ready``, ``res_valid``, ``ring_si``, ``ring_so``, ``rst_n``, ``smp_ready``, ``test_mode``)
   * - Clock nets with a sink over 50 ps of slew
     - 59 nets split into clusters of at most 24 um, 115 buffers added
   * - Ring clock delay at the port
     - 7 BUFx4; ring to core gap 7.7 ps at SS, 5.2 ps at FF
   * - Global route again (incremental, overflow 0), global-route estimate
     - setup +96.6 ps; hold -67.7 ps (TNS -30,801 ps)
   * - Second hold repair, margin 5 ps (global route)
     - hold -31.1 ps (TNS -237 ps); setup +82.0 ps

Then every signal wire was destroyed and the detailed router started again
from the new global routes. The last count read from its first iteration
was 18,677 violations, against 13,973 at the end of run 008's first
iteration. The machine was replaced during the detailed route, and the run
died with it: no routed ECO database, extraction or sign-off exists from it.

One point a bump on the routed database
---------------------------------------

The same session ran ``signoff run --only ir`` on run 008's routed
database with the configuration that ``flow/one_point_sources.py`` writes,
in which each bump is fed at one node (1,150 s). ``flow/ir_one_point.py``
read:

.. code-block:: text

   one point a bump: VDD 3.38% (23.7 mV, worst at u_spectrum_0/u_macro), VSS 3.08% (21.6 mV)
   signed off (fed over the straps under each pad): VDD 1.52%, VSS 2.00%

Both one-point figures are over the 2.4% target. The floorplan estimate had
given 3.24% and 2.57%.

Conclusions
-----------

* Repair on extracted wires followed by a complete signal reroute is the
  ECO that is in the flow now; whether it routes to 0 violations with these
  additions, and what slack the extraction then gives, is not known.
* Tie fanout, port buffers, the clock leaf split and the ring clock delay
  were moved into placement and the clock tree (run 010), so that the ECO
  is left with timing alone.
* The one-point-a-bump drop stands in ``signoff/pending`` with the figures
  above.
