First placement of the real RTL
===============================

The first run of ``make place`` on the full RTL (the RTL of commit ``533ee47``, still synthesized with ``TAGS`` = 256,
so 11 macros) reached the scan-swapped placed database. We read its timing with OpenSTA at the slow corner in
``func`` mode, with placement parasitics, the 33 ps uncertainty and the 5% derates, before any timing repair.

::

    worst slack max -239.73
    tns max -299540.12

Over 3,000 endpoints failed. We grouped the 3,000 worst by start and end register:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From
     - To
     - Cause read from the path
   * - 1,188
     - cursor base-read peer
     - sched per-peer counts
     - the hand-over count is read through a 256-way mux and the shared result fans out to 2,048 count flops
   * - about 1,900
     - ``req_ready`` (500 ps budget)
     - tag table, tag allocator, per-tag clock-gate enables, cursor queue, ``req_desc``
     - the claim waited for "descriptor register empty or being accepted", so the input drove the whole claim
   * - 228
     - cursor last-read peer
     - sched per-peer flags
     - a decode across the core into clock-gate enables
   * - 200
     - clamp-enable flop
     - ``dma_data``, ``req_desc``, ``cpl_data``
     - one flop for 855 clamps, about 500 ps of buffer tree along both arms
   * - 14
     - ``dma_ready`` (445 ps budget)
     - staging count, bank index, staging macro enables
     - fifteen levels of drain-control logic behind the input
   * - 7
     - ``crd_count`` (390 ps budget)
     - credit counter
     - a 16-bit add and subtract straight behind the input

None of these is a placement problem, so each was fixed in the RTL (commit ``cca40b9``): the claim waits for an
empty descriptor register, each peer updates its own count, the drain decides its staging read on registered state
with a spare register behind the DMA output, the clamp enable has 14 copies, and ``crd_count`` is registered. In a
wire-less check of the synthesized netlist, ``dma_ready`` paths went from 0 to 296 ps of slack, the credit path from
-140 to 612 ps, and the clamp-enable paths from about -1,050 ps to 130 to 313 ps. The bench passed all 12 runs after
the change, and mutants 29 of 30 and 17 of 20.

Not done in this run: timing repair, the clock tree, and a placed run of the fixed RTL. The target at placement
(worst setup slack of -56 ps or better) was not met by this run.
