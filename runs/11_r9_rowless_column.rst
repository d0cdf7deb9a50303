Run r9: the rowless column as a blockage for global placement
=============================================================

Diagnosis
---------

The red bins of run r7's global-route congestion and of its detailed-routing violations (record "Run r8") lie in
front of bank 1's pin edge, below bank 1, and in the north channel. A script count of cell area per 4.32 um bin (cell
centres) on r7's databases showed where that density came from:

.. list-table::
   :header-rows: 1

   * - Bins
     - After global placement (``5_scan.odb``)
     - After detailed placement (``6_dplace.odb``)
   * - x = 142.6 to 146.9 um, y = 190 to 250 um (in front of bank 1's pins)
     - 26% to 40%
     - 103% to 112%
   * - x = 190 to 198 um, y = 181 to 246 um (the column between bank 1 and the east arm)
     - 52% to 56%
     - 0%
   * - Bins over 100%, whole core
     - 0
     - 19
   * - Bins over 80%, whole core
     - 1
     - 64

The column between bank 1 and the east arm has no rows (``floorplan.tcl``, since run r3), but it lies inside the
engine region's boxes. Within a region, OpenROAD's global placer starts from every site of the region's bounding box
as free and marks only blockages and the fixed cells of the region's group as taken; it reads no rows there (the
placer's site-grid set-up, read in its source). So r7's global placement put cells at about half density into the
column, and the legalizer moved them to the nearest rows, west of bank 1 in front of its pins and below it.

Fix (``0c21305``, ``12db4dc``): before global placement, every part of the engine region's boxes that no row covers
becomes a placement blockage, and the blockages are removed after it. On the r7 floorplan these are 9 rectangles over
11,294 um2: the column (17.8 x 93.4 um), the one-site seam strip at the west part's east edge, and the macro outlines
with the rows cut back round them. The engine region's utilization as the placer reads it went from 53.6% to 56.7%,
and the placer raised its target density from 0.50 to 0.57 (GPL-0302).

Run r9 took ``12db4dc`` with r7's synthesis, floorplan and grid (same content stamps), at 4 threads beside run r8,
through global routing (``make route-global THREADS=4``), and then detailed routing at 8 threads.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r9
   * - Cells over a macro after global placement
     - 1,092
     - 432
   * - Worst slack after global placement
     - -18.1 ps (TNS -607.0 ps)
     - -43.0 ps (TNS -7,965.7 ps)
   * - Last legalization of detailed placement: mean and largest move, wire length
     - 2.2 um, 67.8 um, +6%
     - 0.2 um, 43.1 um, +1.7%
   * - Detailed placement: time, setup WNS, utilization
     - 599 s (14 threads), +2.2 ps, 49.32%
     - 142 s (4 threads), +7.0 ps (TNS 0), 49.18%
   * - Bins over 100% and over 80% of cell area after detailed placement
     - 19 and 64
     - 0 and 8
   * - After the tree: setup, hold fast and slow, utilization
     - -18.1 ps (TNS -332.8 ps), +8.3 ps, +22.9 ps, 52.71%
     - 0.0 ps (TNS 0), +9.9 ps, +21.0 ps, 52.47%
   * - Global route: extra iterations to no overflow, overflow after five
     - 10, 30
     - 9, 2
   * - Global route: wire length
     - 1,758,496 um
     - 1,634,125 um
   * - Global route: setup and hold before the stage's repair
     - -82.9 ps, -17.7 ps
     - -74.2 ps, -13.9 ps
   * - After the repair, its legalization (largest move) and the incremental route
     - setup -140.5 ps (TNS -3,588.9 ps), hold -6.8 ps; 49.4 um
     - setup -5.8 ps (TNS -8.2 ps), hold +5.9 ps fast and +23.1 ps slow; 12.5 um

.. image:: r9-groute-congestion.png

r9's global-route congestion, from the stage's own picture drawn again at half size (same scale as r7's in record
"Run r6"): the strip in front of bank 1's pins is no longer red. The north channel between the banks and the DMA
output area below bank 1 are still over 90% of the tracks that the picture counts.

The worst setup paths at global route run from the stage buffer's ``odd_index`` registers to its ``even_side``
registers (-5.8 ps) and from ``lookup_tag`` to ``beat_free`` (-1.5 ps).

Detailed routing
----------------

``make route THREADS=8`` (the stage's limit of 1: iterations 0 and 1) took 3,120 s at 8 threads beside run r8's
sign-off, at 22 to 24 GB:

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (r7's route, 14 threads)
     - r9 (8 threads)
   * - Router violations after iteration 0
     - 172,679
     - 119,024
   * - Router violations after iteration 1
     - 121,796
     - 60,135 (shorts 7,746 on M2, 2,701 on M3, 5,575 on M4; end-of-line keep-outs 9,948, 4,743, 8,839)
   * - Wire length after iteration 1
     - 1,553,360 um
     - 1,423,542 um
   * - Markers in the router's last report; share in bins of 80 or more
     - 50,541; 76.9% in 144 bins
     - 38,481; 69.4% in 134 bins

.. image:: r9-route-violations.png

The markers of r9's last router report, drawn by ``scripts/violation_map.tcl`` as in record "Run r8". The strip in front
of bank 1's pins has gone. Two areas remain: the north channel between the staging banks, from about x = 55 to 105 um
and y = 175 um to the north edge, where the stage buffer sits, and an area below bank 1 at about x = 145 to 170 um and
y = 110 to 145 um, by the DMA output registers. r9 halves the router's count after iteration 1, and the flow now takes
the blockages (``037da66``). The layout is still far from clean: the remaining two areas are the next attempt's target.

ECO on r9's routed database
---------------------------

``make eco THREADS=8`` at ``037da66`` beside r8's sign-off: the extraction read setup at -93.8 ps (TNS -12,316.9 ps
at endpoints, 678 endpoints; r8: -303.4 ps), and the setup repair stopped at its first move with RSZ-0074 again, on
another net (``net11458``, route to 1 of 3 pins). The hold repair resized one cell and left -2.9 ps. The ECO route's
iteration 0 then filled the log with marker warnings, and the kernel's out-of-memory killer ended the ECO process at
27.5 GB. This was without any global-route call ahead of the repair, so the blow-up of r8's third ECO try (record "Run
r8") does not come from that call. The ECO stage on a routed database with tens of thousands of router violations is
open.
