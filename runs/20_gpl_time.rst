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

The buffers removed in a whole run
----------------------------------

``c8919b5`` puts ``remove_buffers`` before global placement in the flow (8,659 buffers removed), together with a
change to the global route that reads the SDC after its first estimate on the routes (record "Run r30"). Run r30 took
the whole flow with it, and CI ran on a clean clone of the same commit beside it:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement (s)
     - Its share
     - Whole
   * - r29, ``make signoff THREADS=12`` of ``3c9f27d``
     - 1,203
     - 3.4 times the tree stage (356 s)
     - 8,774 s to the final database
   * - r30, ``make signoff THREADS=12`` of ``c8919b5``, CI beside it on 3 other cores up to the detailed route
     - 895
     - 1.8 times the tree stage (488 s)
     - see record "Run r30"
   * - CI of ``fa7855d`` (``.ci/run``, 3 cores, beside r29's release run)
     - 1,491
     - 57% of CI
     - 2,626 s, 6 of 6 passed
   * - CI of ``c8919b5`` (``.ci/run``, 3 cores, beside r30)
     - 934
     - 42% of CI
     - 2,214 s, 6 of 6 passed

Every other stage before the detailed route also ran 1.3 to 1.6 times longer in r30 than in r29 (synthesis 172 s
against 109, the tree 488 against 356), so the machine was slower with CI beside it; measured against the tree stage,
global placement takes about half its former time. In CI the stage fell from 1,491 to 934 s and CI from 2,626 to
2,214 s under the same load. Synthesis is now CI's second-largest part: 701 s on 3 cores in this CI run (459 s in the
one before), shared with the bench and the single-thread synthesis of the reproducibility check. CI's aim of 20
minutes is still not met on 3 cores (37 minutes). On the landing machine CI took 2,338 s before this change and
1,267 s with it.

Run r30 then failed sign-off on clock slew at the typical corner (64.3 ps against 60 ps), on the always-on registers
along the south edge, whose tree leaves the placement had spread (record "Run r30"). ``f89c54f`` takes both changes of
``c8919b5`` back out, so the flow is r29's again and CI's 20-minute aim stays open.
