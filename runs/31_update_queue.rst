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
