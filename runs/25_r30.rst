Run r30
=======

Run r30 takes two changes of ``c8919b5`` through a whole run: global placement removes the synthesis buffers before
it starts, to shorten CI (record "Global placement time"), and the global route reads the SDC after its first estimate
on the routes. This record gives the run, its sign-off, the cause of the setup that its first ECO pass lost between
estimate and route, and a trial of the fix for that on r30's own detailed route.

The changes
-----------

- Global placement. Synthesis leaves 8,659 buffers, and the first kept timing-driven iteration of global placement
  took them out one at a time before it buffered again (about 900 of the stage's 1,200 s in run r17). They are now
  removed in one ``remove_buffers`` before placement. The port buffers are added only at detailed placement, so they
  are untouched.
- Global route. The port budgets count from the register whose clock arrival is nearest the mean, and the SDC picks
  that register when it is read (record "Run r27"). The global-route stage read the SDC before any parasitics, so
  its budgets were off in the same way as the ECO's had been up to run r27: its worst path in run r29, -28.1 ps from
  ``dma_ready``, read positive at sign-off. The stage now reads the SDC after its first estimate on the routes.

Run r30
-------

``make signoff THREADS=12`` in a fresh clone of ``c8919b5`` with an empty build folder, pinned to 12 cores. CI ran on a
clean clone of the same commit on the other 3 cores from the start until the detailed route, and the trial below ran
there during sign-off. No stage ran twice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r30
     - r29
   * - synthesis, floorplan, grid
     - 172, 26, 215
     - the same netlist as r29 (checksum)
     - 109, 19, 139 s
   * - global placement, scan, detailed placement
     - 895, 67, 226
     - 8,659 buffers removed; 97,758 cells and 49.13% after detailed placement; setup +1.0 ps
     - 1,203, 36, 149 s; 98,230 cells, 49.18%, +4.5 ps
   * - clock trees
     - 488
     - setup -16.6 ps (TNS -47.2), hold +8.6 ps
     - -7.9 ps (TNS -11.5), hold +0.8 ps
   * - global route
     - 744
     - overflow 0; setup -12.3 ps (TNS -24.9), hold -8.2 ps, all setup misses from ``dma_ready`` to the output stage's
       clock gates
     - overflow 0; -28.1 ps (TNS -69.1) on the same paths with the earlier budgets, hold -3.9 ps
   * - detailed route
     - 3,000
     - 54,282 / 8,324 / 6,034 / 814 / 536 / 296 / 207 / 193 / 87 / 77 / 40 / 11 / 1 / 1 / 8 / 0 after iterations 0
       to 15
     - 2,158 s, 0 after iteration 8
   * - ECO, first pass
     - 42 + 357 + 1,169
     - setup -34.5 ps before, +5.4 on the repair's estimate, -17.4 ps after its route; hold -3.4 to +3.0 ps; slew
       repair 24 resized and 60 buffers, setup repair 2 buffers removed, 35 resized (31 between threshold voltages)
       and 1 inserted (one GRT-0703), 151 hold buffers; route clean in its second session after one DRT-1231
     - -36.7, +6.0, -1.6 ps; hold +6.6 ps; 349 hold buffers, three DRT-1231
   * - ECO, second pass
     - 49 + 215 + 176
     - five cells swapped to their faster threshold-voltage twin in one round, wires kept, router not run; setup -17.4
       to +3.4 ps, hold +3.0 ps
     - four swaps, -1.6 to +4.3 ps
   * - final stage
     - 490
     - utilization 52.59%; setup +3.4 ps (TNS 0), hold +3.0 ps at FF
     - 52.72%; +4.3 ps, +6.6 ps

The stages before the detailed route ran 1.3 to 1.6 times longer than r29's with CI beside them, so global placement's
895 s compare with about 620 s on the machine that ran r29; record "Global placement time" gives the CI figures. The
detailed route needed 16 iterations against r29's 9, and its last violations (87 to 0) took seven iterations.

With the budgets read after the estimate, the global route's worst setup path is 15.8 ps better than r29's and hold
4.3 ps worse. After the first ECO pass's route the setup misses were no longer on ``dma_ready`` paths but on the
scheduler's eligibility registers, and the second pass closed them.

Sign-off
--------

The verdict was ``SIGNOFF FAIL a2a_pull (not signed off): 26 passed; failed: clocks``. Every other check passed,
slack among them (63 of 63 items), and every own check of ``make signoff`` passed with its fault cases failing as
intended. Clock slew at the typical corner failed in all three modes:

.. code-block:: text

   clock slew 64.331 ps at access_wdata[16]_reg/CLK, limit 60 ps, 10 of 23,654 pins over (TT, func, eng_off, shift)
   port skew 42.1 ps at SS against 55.6 ps; clock arrival of clk 0.602 ns at SS

r29 had 43.2 ps. The pins over the limit are always-on registers along the south edge, on the ``clk_regs`` tree that
feeds the always-on logic without the root gate. In r30's final database the leaf nets of that tree span 44 to 78 um:
``clknet_4_2__leaf_clk_regs`` drives 14 loads between x 70.7 and 114.9 um from a buffer at (114.9, 19.2), and
``clknet_4_6__leaf_clk_regs`` 19 loads between x 70.7 and 148.4 um. The same leaves of r29 spanned 11 to 14 um with
16 loads each. With the synthesis buffers gone, global placement spread the always-on registers of the south arm
wider, and the tree builder clustered them over that width. A limit on the cluster diameter of the always-on tree
would address it; it was not tried.

Where the first pass lost 22.8 ps
---------------------------------

The first pass's estimate was +5.4 ps, and its routed layout read -17.4 ps at
``u_engine.u_sched.eligible_upper[139]_reg/D`` (six endpoints below zero, TNS -41 ps). Timed in a session of our own
(slow corner, SDC after the SPEF), the path runs from ``u_engine.inflight_cap[2]_reg`` through a chain of four
buffers, ``place18114`` to ``place18111``, into the fan-out of ``net18111``. Compared net by net between the SPEF of
r30's detailed route and that of the first pass:

- ``net18112`` (driven by ``place18112``) went from 18.3 to 25.0 fF, and its wire to ``place18111/A`` took 82 ps at a
  slew of 253 ps;
- ``net18111`` (driven by ``place18111``) went from 8.5 to 16.2 fF.

The setup repair had removed two buffers, ``place18109`` and ``place18110`` (``RSZ-0059 Removed 2 buffers``), whose
loads then joined these nets: ``net18112`` went from 3 to 19 loads and ``net18111`` from 11 to 20. The repair judged
the merged nets on placement estimates, and the router spread them over the two clusters of loads, about 10 um apart.
r29's first pass also removed two buffers, and its 7.6 ps loss was on a net of 32 loads (record "Run r29"); that one
was not traced to a removal.

Trial t1: the first pass without buffer removal
-----------------------------------------------

On r30's detailed route (its build folder copied up to ``9_droute``), ``c8919b5`` with ``-skip_buffer_removal`` added
to the first pass's setup repair, ``THREADS=3`` on the 3 cores that sign-off left free. The repair's estimate was the
same +5.4 ps, with 21 cells resized, 5 buffers inserted, no buffer removed and no GRT-0703; 151 hold buffers.

After the route, setup read -14.9 ps against r30's -17.4 ps, hold +3.0 ps. The route ended with no violation after
one DRT-1231, in 4,905 s on 3 threads. So the two removed buffers explain about 2.5 ps of the 22.8 ps lost, and most of
the loss from estimate to route is not explained. The trial's worst endpoint was not traced before its database was
lost with the machine.

What r30 leaves
---------------

- The flow went back to r29's global placement and global route, because r30 fails clock slew and r29 signs off.
  CI keeps the longer global placement (record "Global placement time").
- The clock-slew cause (spread always-on leaves) and a cluster limit for the always-on tree are untried.
- ``-skip_buffer_removal`` in the first ECO pass gained 2.5 ps in trial t1; it is not in the flow.
- Reading the SDC after the first estimate in the global route removes phantom ``dma_ready`` misses there. It stays
  justified but has not been judged through a whole run without the placement change.
