Global-route trials on r3 and run r4: where the overflow sits
=============================================================

Run r3 ended without a global-route figure (see "Select copies and a lower placement density"). Its tree database
(``7_cts.odb`` of ``82748a1``) was routed again outside make, four times, by a copy of the global-route stage that
differed only in the layer adjustment and the number of extra iterations, at 4 threads. These trial scripts and their
logs were scratch files and were lost with the machine that ran them; the figures below are the ones read from their
logs at the time. Then run r4 took the same synthesis through a changed floorplan.

Trials on the r3 tree
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustment
     - Extra iterations
     - Overflow
     - Setup WNS at global route, before repair (ps)
   * - A
     - 0.25 on M2 to M7 (the stage's setting)
     - 3
     - 17,057 (M4 7,970, M6 5,424, M2 3,372; all on horizontal layers)
     - -273
   * - B
     - 0.10 on M2 to M7
     - 30, in 833 s
     - 0
     - -864.6
   * - C
     - M2 0.20, M3 0.15, M4 to M7 0.05
     - 30
     - 41
     - -1,023
   * - D
     - the stage's setting, with the CUGR router
     - its own
     - 77,256
     - -2,876

Trial D was dropped at once. In B the worst path ran from the stage buffer's ``buffer1_valid`` select into
``dma_data[176]`` over high-fanout select nets, with about 1,400 ps of wire delay: the nets that the router detoured
to remove overflow. None of the trials ran the stage's repair, so these slacks are before ``repair_design``.
Guides read back with ``read_guides`` give no parasitics (GRT-0008), so a repair could not be tried on them.

The overflow maps of A showed two hot spots, both horizontal: the 12 um in front of bank 0's pin edge (bank 0 is
mirrored, its pins face east at x = 34.3 um), and the strip over bank 1 (x = 151 to 184 um), crossed on M6 by the
nets of about 1,700 stage-buffer cells and 130 DMA output flops that global placement had put in the 17.8 um column
between bank 1 and the east arm.

Run r4: no rows in that column
------------------------------

``flow/floorplan.tcl`` was changed to take the rows out of the column between bank 1 and the east arm, above the
bottom of the banks. r4 reused r3's synthesis (the RTL and synthesis script were unchanged) and ran placement and the
tree under make at 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Setup WNS after global placement (ps)
     - -9.2
     - -37.7
   * - Setup WNS after detailed placement (ps)
     - +1.4
     - -3.1
   * - Utilization after detailed placement
     - 49.37%
     - 49.34%
   * - Setup WNS after the tree, slow (ps)
     - -27.9
     - -46.9
   * - Hold WNS after the tree, fast (ps)
     - +4.5
     - +1.8
   * - Utilization after the tree
     - 52.71%
     - 52.54%

The worst path after the tree ran from ``lookup_tag[2]`` to ``beat_free`` (-46.9 ps), then ``read_done_peer``
(-40.4 ps) and ``r1_count_next`` (-28.4 ps). ``lookup_tag`` drives the 128-way word select of the tag table through
three placement buffers, about 300 ps.

``make route-global`` on r4 (adjustment 0.25) was stopped during its sixth extra iteration. Its report after the fifth
(``congestion-5.rpt``) counted 45,285 overflowing edges. The column was clear, and the overflow had moved: 1,000 to
2,000 an 4.32 um bin in the 25 um in front of bank 1's pin edge (x = 126 to 150 um), the same at bank 0's pin edge
(x = 36 to 48 um), and a band below bank 1 (y = 136 to 152 um, x = 168 to 210 um) where the read data runs to the DMA
output flops and the east pins.

What followed
-------------

The staging banks have a pin on every M4 track of two 12.3 um spans, read data and write data, and placement packed
the stage buffer's cells right against them. Commit ``0d62688`` gives each staging bank a hard 10 um blockage in front
of its pin edge (the other macros keep the soft 5 um one), so that the escapes fan out in a channel free of cell pins,
and the finish stage removes the blockages before fill. That floorplan is the next run's.

Not run here: a global route to its end with the stage's repair on any of these databases, detailed routing, fill,
GDS and sign-off.
