Update queue from the tag window
================================

The fault
---------

With ``dma_ready`` and ``cpl_ready`` high and every read 64 beats long, the engine lowered ``rsp_ready`` for seven
cycles with a beat offered whenever the last beats of several reads of different peers came close together. The
byte-count update queue had four entries and raised ``hold_responses`` at three. Updates leave one per two cycles,
and its sizing assumed that full reads end at most once per 64 cycles, which the interleaving of beats of different
tags does not give. The new steps at the end of the bench run ``backpressure`` show it on the RTL of ``b46ce4d``::

  BENCH FAIL rsp_ready low at cycle 22881 with a beat of tag 9 offered, edge e+15 after the first of 8 read ends,
  dma_ready and cpl_ready high

The sweep of bunches placed 0.9887 beat per cycle with bunches of 8 and 0.7431 with bunches of 128.

The fix
-------

In ``476ef4c`` an update carries its peer and a bit for a read shorter than 4 KiB, whose length is the low 12 bits of
the posted length. Updates wait in a ring of ``TAGS``/2 + 8 entries of 9 bits in clock-gated flops (72 at 128 tags),
and ``hold_responses`` rises at ``TAGS``/2 + 7. The posted length of the head is read in the write cycle of the update
before, so a hand-over no longer delays a start, and updates leave exactly one per two cycles while they wait. The
plan derives the size. The merging queue, its four 24-bit adders and the 13-bit lengths of the drain's update
registers are gone.

Trial q1
--------

We placed and routed the working tree of ``476ef4c`` to global route in the kept build folder with 8 threads
(``make route-global THREADS=8``), beside the bench and mutant checks, to judge the change before a whole run.

.. list-table::
   :header-rows: 1

   * - Stage
     - r36 (RTL before ``476ef4c``)
     - q1
   * - synthesis
     - not in r36's record (14,021.1 um2 in r24)
     - 14,089.4 um2, 97,112 cells in the two domains
   * - detailed placement
     - setup +2.0 ps
     - setup +0.6 ps, utilization 49.43%, 24,148 flops
   * - clock trees
     - setup +0.1 ps, hold +4.7 ps
     - setup -1.9 ps (one endpoint), hold +8.6 ps
   * - global route
     - overflow 0, setup -25.0 ps (TNS -398.3 ps), hold -5.1 ps
     - overflow 0, setup -13.6 ps (one endpoint), hold -7.0 ps, utilization 52.90%

The worst setup path after global route runs from ``u_engine.u_stage_buf.odd_index[2]_reg`` to
``u_engine.u_stage_buf.odd_side[5]_reg``, in the sideband spot of earlier runs, and no path of the byte-count unit
is among the worst. The congestion map after global route (``runs/q1-groute-congestion.png``) shows the same spots
as r36's. Both misses lie within what the ECO repaired in r36, so we started a whole ``make signoff`` from a clean
checkout. The trial was not taken further.

Run r37
-------

``make signoff THREADS=12`` of ``1f7f464`` in a fresh clone with an empty build folder, nothing seeded, pinned to
cores 0 to 11, from 02:11 UTC, beside CI of the same commit on three cores. Every stage up to global route gave the
figures of trial q1 exactly. The stages reached the GDS at 05:00 UTC (final stage: setup +4.4 ps at the slow corner,
hold +5.4 ps at the fast corner, 109,349 cells, utilization 53.03%, SLVT 0.6%), and the routed floorplan check
passed (utilization 53.0% in the window of 52.5 to 53.5%). The end of the working session stopped the run during
sign-off and the own checks, so it has no sign-off verdict, and the current RTL is not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r37
     - r36
   * - global placement, scan, detailed placement
     - 1,082, 40, 157
     - setup +0.6 ps after detailed placement, utilization 49.43%, as q1
     - iteration 812, overflow 0.192
   * - clock trees
     - 563
     - setup -1.9 ps, hold +8.6 ps
     - setup +0.1 ps, hold +4.7 ps
   * - global route
     - 638
     - overflow 0, setup -13.6 ps (one endpoint), hold -7.0 ps
     - overflow 0, setup -25.0 ps (TNS -398.3 ps), hold -5.1 ps
   * - detailed route
     - 2,547
     - 58,566 / 9,589 / 6,581 / 429 / 165 / 116 / 65 / 30 / 4 / 4 / 2 / 2 / 1 / 1 / 0 after iterations 0 to 14
     - 0 after iteration 7
   * - ECO, first pass
     - 60 + 368 + 2,082
     - setup -57.1 to -15.8 ps, hold -5.8 to +5.4 ps, 680 cells changed or added, 1,330 nets rerouted, one net
       taken off after DRT-1231, 0 router violations
     - setup -44.8 to -26.9 ps, hold -11.0 to +9.0 ps, 387 cells, 761 nets, no DRT-1231

The detailed router needed 14 iterations against r36's 7, and the first ECO pass started from a worse setup
(-57.1 ps against -44.8 ps) and ended better (-15.8 ps against -26.9 ps). The second pass (24 cells swapped, 6 nets
rerouted) reached -10.5 ps, and seven clock gates swapped to SLVT took the final stage to +4.4 ps, with hold +5.4 ps
(r36: +3.4 ps and +9.0 ps). Sign-off's own timing of r37 was not read. The next run is the same ``make
signoff`` of the current tree from a clean checkout, with the hours it needs (about 3.5 at 12 threads).
