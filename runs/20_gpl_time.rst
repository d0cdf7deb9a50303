Global placement time
=====================

Global placement takes most of CI's time (1,292 s of 1,821 s on 8 cores at ``f1ebef6``) and about 20 minutes of each
whole run. Run r17's log, sampled every 20 s, put 900 s of it in the first timing-driven iteration, where the resizer
rebuffers every net on one thread, and about 100 s in the second. The trials below ran on 3 threads each from r21's
synthesis and floorplan (``make route-global THREADS=3`` in a worktree), so that their times compare with each other.
Run g0 is the flow as it stands, and it gave the same figures at the global route as r21 on 12 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change in ``flow/place_global.tcl``
     - Global placement (s)
     - First timing-driven iteration (s)
     - Setup after placement (ps)
     - Setup at global route (ps)
     - Bins over 90% / 80%
   * - g0
     - none
     - 1,243
     - about 900
     - -2.0
     - -4.7
     - 68 / 173
   * - g1
     - ``-keep_resize_below_overflow 0``
     - 2,135
     - not measured
     - not run
     - not run
     - not run
   * - g2
     - ``remove_buffers`` before placement
     - 513
     - about 120
     - +1.0
     - -11.4
     - 98 / 261
   * - g3
     - sideband arrays and ``remove_buffers``
     - 410
     - not measured
     - +0.7
     - -60.5
     - 5 / 13
   * - r22
     - sideband arrays
     - 1,106
     - not measured
     - +3.3
     - -22.7
     - 4 / 17

- g1 makes both timing-driven iterations virtual. Its log shows the same rebuffering table in each, so the resizer
  still does the work and only throws it away, and the run was stopped after global placement.
- Synthesis leaves 8,659 ``BUFx2`` in the netlist, and the first kept timing-driven iteration removes about 10,800
  buffers one at a time before it buffers again. g2 removes them in one command before placement, as the stock flow
  does, and the first iteration then takes 120 s. Setup after placement and hold at the global route (-13.8 ps
  against -19.3 ps) are no worse, but without the arrays the north channel filled: 98 bins over 90% against 68.
- With the arrays (g3 against r22) the congestion is the same, but setup at the global route is 38 ps worse, on the
  same paths from ``dma_ready`` to the enables of the output stage's clock gates.

We keep the flow as it is for now. ``remove_buffers`` would bring CI near 20 minutes, but it has been judged only at
the global route, and its setup cost on the ``dma_ready`` paths has to be seen after the detailed route and the ECO
first. CI's 20-minute aim stays open.
