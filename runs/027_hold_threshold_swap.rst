Run 027: a threshold swap for the last hold endpoint
======================================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` on commit 85d6e3c in a
fresh clone whose build folder was a copy of run 026's. Both hold rounds of the
targeted ECO were taken by their stamps; the new stage ``eco_fix_swap``, the
finish, the views, every ``signoff`` check and the own checks ran. As in run
026, the clone's ``signoff/pending`` was emptied before the run; the commit
after this run empties it in the repository too. The make was stopped once by
mistake during the views and started again; the views then ran from their
first step.

The layout is run 022's (commit af17de9, from an empty build) up to the route,
then the three rounds of the targeted ECO of runs 024, 026 and this run.

What changed, and why
---------------------

Run 026 missed hold at FF by 0.13 ps on one endpoint,
``u_fft/pk_data[104]_reg`` to ``u_work_b_1/port_wdata[104]_reg/D``, whose
path runs through the SLVT inverter ``u_fft/_10062_``. The new stage
``flow/eco_fix_swap.tcl`` swaps SLVT cells on the worst hold path of each
endpoint under 2 ps in its session to LVT, from the endpoint back, while setup
at SS stays met. A swap keeps the footprint and the pins, so no wire changes.

.. code-block:: text

   before    setup at ss 3.3 ps; hold at ss 12.2, tt 9.9, ff 0.1 ps (extraction of eco_fix_hold.odb)
   swap      u_fft/_10062_ to INVx3_ASAP7_75t_L for u_work_b_1/port_wdata[104]_reg/D at ff: 1.8 ps, setup at ss 3.3 ps
   swaps     1 cells to LVT; 1 endpoints left under 2.0 ps: u_work_b_1/port_wdata[104]_reg/D at ff (1.8 ps)
   after     setup at ss 3.3 ps; hold at ss 12.2, tt 9.9, ff 1.8 ps

Sign-off's timing
-----------------

.. code-block:: text

   setup   +10.1 ps at SS, met at every corner (scan_in[2] to u_peak/s1_carry[20]_reg/SI)
   hold    SS +9.8 ps, TT +10.8 ps, FF +1.6 ps, func and shift alike
           (FF: u_fft/pk_data[104]_reg/QN to u_work_b_1/port_wdata[104]_reg/D)
   slack   48 of 48 items pass; recovery +659.6 ps at SS, removal +51.8 ps at FF
   clocks  16 of 16; clock slew 43.3 ps at worst at TT; port skew of u_peak/s1_carry[20]_reg
           36.1 ps (SS), 42.1 ps (TT), 47.8 ps (FF) from the mean, against 48.8 ps

The verdict
-----------

.. code-block:: text

   SIGNOFF PASS nantong_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ir (one point a bump): VDD 1.07% fed under the pads, 2.03% one point a bump; VSS 1.20% and 1.96%
   power: workload 95.817 mW, idle 69.326 mW, capture 69.322 mW in all; standard cells 29.811,
          3.503 and 3.500 mW (flow/power_ratios.py: 11.8% and 11.7%, pass)

The lock check is not applicable in the clone, which has no lock beside it;
CI runs it.

The own checks (``make own-checks``, part of ``make signoff``): utilization
52.7%, SLVT 17.7% (15,198 of 85,782 cells), gated flip-flops 96.6%, 85,792
placed instances without taps, fill and decap, no metal on reserved M7 tracks
or signal metal on M8 and M9, 4,715 of 4,715 M7 shapes under the abstract's
obstruction, timing models within 2.0 ps of flat timing at SS, TT and FF,
power ratios 11.8% and 11.7%, 16 chains flushed, the four-state run passes.
The guide's tables, its power table and the specification's placed instances
were written from this run's build.

.. image:: images/027_units.png
