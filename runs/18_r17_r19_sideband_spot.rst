Runs r17 to r19: the east spot is the sideband register file
============================================================

Runs r17 to r19 start from run r14's synthesis, like r15 and r16, so that their figures compare with r16 on the same
netlist. The engine reset copies and the synthesis sort, which change the netlist, came later (run r20), and none of
the runs went past the detailed router.

What fills the spot
-------------------

We counted, on r16's global route, the route guides of every net inside the east spot (x = 155 to 180 um, y = 65 to
110 um) against the tracks of each layer there, with each net put in a group by its driver (a script outside the
repository, guide length along the layer's direction over track length). The spot's horizontal layers were 82 to
89% full and its vertical layers 2 to 67%:

.. list-table::
   :header-rows: 1

   * - Share of the spot's tracks
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Sideband register file, nets with a pin in the spot
     - 26%
     - 13%
     - 54%
     - 3%
     - 30%
     - 0%
   * - Sideband register file, nets passing through
     - 2%
     - 2%
     - 12%
     - 5%
     - 42%
     - 1%
   * - Clock nets
     - 15%
     - 20%
     - 14%
     - 14%
     - 3%
     - 1%
   * - Placement's repair buffers
     - 28%
     - 22%
     - 4%
     - 1%
     - 3%
     - 0%
   * - Other engine logic
     - 11%
     - 10%
     - 3%
     - 2%
     - 4%
     - 0%
   * - All
     - 82%
     - 67%
     - 89%
     - 25%
     - 82%
     - 2%

Bank 1's read and write data, the DMA output slices, the clamp enables and the port buffers each take under 1% of any
layer there, so turning bank 1 or moving the output slices would not relieve the spot. The spot is the middle of the
stage buffer's 128-entry sideband register file: 10,112 flops in 128 gated entries (``g_side``), its two 64-to-1 read
multiplexers, the buffer trees of its read selects and write data, and 128 small clock trees, one for each entry's
gate. The file reaches from x = 143 to 197 um and y = 56 to 141 um (5th to 95th percentile of the 5,184 flops that
keep their entry's name). The router's violations after iteration 6 in r16 stood in columns at x = 168, 174 and
179 um, about the 5.4 um pitch of the power grid's M5 straps, whose stacked vias from the M2 rails cut into M3 and
M4 in every row.

The neighbours have room in the horizontal direction, though their cell density is the same (55 to 61% in 10 um
bins after detailed placement):

.. list-table::
   :header-rows: 1

   * - Area (um)
     - Horizontal tracks used (M2, M4, M6)
     - Vertical tracks used (M3, M5, M7)
   * - spot, x 155 to 180, y 65 to 110
     - 85%
     - 37%
   * - west, x 120 to 150, y 65 to 110
     - 43%
     - 26%
   * - east, x 182 to 200, y 65 to 110
     - 58%
     - 33%
   * - north, x 155 to 180, y 110 to 150
     - 67%
     - 27%
   * - south, x 150 to 200, y 30 to 65
     - 49%
     - 24%

The placer's routability mode never sees this. Its estimate (RUDY) adds horizontal and vertical demand against both
directions' capacity, and the spot is at about 60% on that sum. In r14 its routability loop ran all of its 15
iterations, reached a weighted congestion of 1.056 at best against its target of 1.01, and inflated cell area by
1.5% in all. With the global router as its estimate (``-routability_use_grt``, a trial on r17's power grid at one
thread) the loop met its target at the fourth iteration, so it saw no congestion either, and the placer then stopped
with a floating-point exception (signal 8) in the repair of its second timing-driven iteration.

The tree stage adds to the spot too. Between detailed placement and the tree, the cell area in the spot rose from 658
to 758 um2 (58.5 to 67.4% of its area), 290 clock buffers and 88 of the tree builder's dummy loads among the new
cells.

Run r17: scan flops before global placement
-------------------------------------------

The flow swapped every DFFHQN for its SDFH after global placement, and the SDFH is 25% wider (1.350 against 1.080 um).
The placer so planned 1,700 um2 less than the legalizer had to place, most of it where the flops are densest. r17
swaps the flops first (``293e483``), at 8 threads to the global route. Its tree had a first form of the macro pin
buffer of ``0f5e05e``, with a limit of 30 um that no macro reached (bank 1 low at 29.9 um), and not yet the rule
that a split gate keeps its largest group:

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Setup after detailed placement (slow, placement estimates)
     - -0.4 ps
     - +3.5 ps
   * - Cell density in the spot's 10 um bins after detailed placement
     - 57 to 61%
     - 55 to 59%
   * - Tree stage: setup, hold
     - -3.3 ps, +7.1 ps
     - -16.5 ps, +4.1 ps
   * - Global route: overflow; setup; hold
     - 0; -15.7 ps; -11.8 ps
     - 0; -19.8 ps (TNS -310 ps); -6.4 ps
   * - Spot's tracks used at the global route (M2, M3, M4, M5, M6, M7)
     - 82, 67, 89, 25, 82, 2%
     - 81, 64, 91, 28, 83, 1%
   * - Router violations after iterations 0 to 6 (8 threads)
     - 83,640; 23,061; 20,188; 7,357; 5,743; 4,821; 4,489
     - 85,485; 23,672; 20,572; 7,230; 5,549; 4,584; 4,009
   * - Router violations after iterations 7, 8 and 9
     - not run
     - 3,622; 3,336; 2,831 (iteration 9 took 10 minutes; stopped in iteration 10)

The swap is right for the flow, since the placer now plans the area that it places, but it does not relieve the spot:
the file spreads by about 2 um and the demand there is unchanged.

Run r18: less track capacity in the spot at the global route
-------------------------------------------------------------

r18 routes r17's tree database globally with the horizontal layers' capacity cut in the spot (x = 155 to 185 um, y =
60 to 115 um; 15% on M2 and M6, 25% on M4), so that the router's guides leave room there:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Spot's tracks used (M2, M3, M4, M5, M6, M7)
     - 81, 64, 91, 28, 83, 1%
     - 70, 73, 65, 48, 33, 24%
   * - Horizontal; vertical
     - 85%; 37%
     - 59%; 53%
   * - Tracks used in the whole die
     - 26.1%
     - 28.4%
   * - Extra iterations of the global router
     - 3
     - 18 before the repair, 16 after it
   * - Setup; hold after the stage's repair
     - -19.8 ps; -6.4 ps
     - -123.8 ps; -48.8 ps
   * - Stage run time (4 threads against 8)
     - 800 s
     - 2,547 s

The guides leave the spot, and the file's own nets go round it: the worst path is a read select of the file through
five BUFx5 of about 120 ps each on the longer routes. The capacity cut moves the file's wires out of the spot but
makes them longer, so it is no fix on its own.

Run r19: the sideband file spread at placement
----------------------------------------------

r19 runs r17's power grid through global placement with a partial blockage at 45% over the middle of the file (x =
150 to 190 um, y = 55 to 110 um), under the blockage below bank 1 that r13 added, and then through the tree and the
global route at 3 threads (``45d1431`` with ``0f5e05e``'s clock tree). The file now reaches from x = 132 to 196 um
and y = 40 to 146 um, and the cell density under the blockage after detailed placement is 25 to 31%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
   * - Setup after detailed placement (slow)
     - +3.5 ps
     - +0.1 ps
   * - Tree stage: setup, hold
     - -16.5 ps, +4.1 ps
     - -1.4 ps, +7.8 ps
   * - Clock pins over 60 ps at the typical corner after the tree (own estimate); macro clock pins
     - 14, worst 112.2 ps (a register 51 um from its gate); not measured
     - none, worst 54.6 ps; 24 to 44 ps, bank 1 low 24.4 ps with its own buffer (28.9 um from its leaf)
   * - Latest ``clk`` port register against the mean at the slow corner after the tree
     - not measured
     - 51.3 ps (``u_aon_ctrl.clamp_copy[6]_reg``)
   * - Global route: overflow; setup (TNS); hold
     - 0; -19.8 ps (-310 ps); -6.4 ps
     - 0; -6.8 ps (-43.5 ps); -7.2 ps
   * - Spot's tracks used (M2, M3, M4, M5, M6, M7)
     - 81, 64, 91, 28, 83, 1%
     - 61, 44, 71, 21, 31, 1%
   * - Horizontal tracks used: spot; west; north-west (x 130 to 155, y 110 to 150); south
     - 85%; 43%; not measured; 49%
     - 57%; 47%; 63%; 48%
   * - Tracks used in the whole die
     - 26.1%
     - 26.8%
   * - Global-route bins over 90% of capacity
     - 71
     - 68

At the global route this looked like a fix: the file's wires stay short, the neighbours stay under two thirds of their
horizontal tracks, and timing is better than r17's. The detailed router showed otherwise (next section).

Detailed routing of r19
-----------------------

r19's global route went to the detailed router at 8 threads with no last iteration set (``9d60abe``), and was stopped
in iteration 8:

.. list-table::
   :header-rows: 1

   * - Iteration
     - r17
     - r19
   * - 0
     - 85,485
     - 89,747
   * - 1
     - 23,672
     - 25,832
   * - 2
     - 20,572
     - 21,515
   * - 3
     - 7,230
     - 8,270
   * - 4
     - 5,549
     - 6,542
   * - 5
     - 4,584
     - 5,435
   * - 6
     - 4,009
     - 4,693
   * - 7
     - 3,622
     - 4,354 (stopped in iteration 8)
   * - 8
     - 3,336
     - not run
   * - 9
     - 2,831 (stopped in iteration 10)
     - not run

Where the violations of iteration 5 lie, in 30 um squares:

.. list-table::
   :header-rows: 1

   * - Area (um)
     - r17
     - r19
   * - East spot and below bank 1 (x 150 to 180, y 60 to 150)
     - 3,424
     - 305
   * - North channel (x 60 to 120, y 210 to 254)
     - 728
     - 4,086
   * - West of the channel (x 30 to 90, y 150 to 180)
     - 0
     - 659
   * - Corner block (x 180 to 210, y 30 to 60)
     - 318
     - 371

.. image:: r17-route-violations-iter9.png

.. image:: r19-route-violations-iter7.png

The markers of r17 after iteration 9 and of r19 after iteration 7 (``scripts/violation_map.tcl``).

The blockage cleared the spot, but the logic that it moved filled the north channel, where the banks' pin edges and
the stage buffer's write registers and read buffer already were, and after iteration 5 r19 stood 19% above r17. So
this is the blockage of run r13 again with the trouble moved to the other crowded area, and ``363b5ba`` takes it
out. r17's own spot kept falling by 7 to 15% an iteration up to iteration 9, more slowly than the rest of the die.

Run r20: the new netlist to the global route
--------------------------------------------

r20 is ``make route-global THREADS=6`` in a fresh clone of ``cb6a142`` with an empty build folder: the engine reset
copies, the sorted synthesis, the scan flops before placement, the sideband blockage (since taken out) and the tree
changes together. It went no further than the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (r14's synthesis)
     - r20
   * - Synthesized cells
     - 99,165
     - 97,627 (23,654 flops)
   * - Setup after detailed placement (slow)
     - +0.1 ps
     - +4.6 ps (worst at the output ``dma_data[494]``)
   * - Tree stage: clock gates split, copies; setup; hold
     - 21, 22; -1.4 ps; +7.8 ps
     - 50, 52; -18.8 ps (TNS -18.8 ps); +4.2 ps
   * - Global route: overflow; setup (TNS); hold
     - 0; -6.8 ps (-43.5 ps); -7.2 ps
     - 0; -5.3 ps (-145.4 ps); -8.3 ps
   * - Spot's tracks used (M2, M3, M4, M5, M6, M7); horizontal
     - 61, 44, 71, 21, 31, 1%; 57%
     - 62, 46, 77, 17, 72, 1%; 69%
   * - Global-route bins over 90% of capacity
     - 68
     - 73
   * - Stage times (s): synthesis, floorplan, power grid, global placement, scan, detailed placement, tree, global route
     - not comparable (3 threads)
     - 103, 16, 127, 1,285, 31, 156, 364, 1,043

The engine reset no longer appears among the worst paths. The worst setup path at the global route runs from the
always-on reset synchronizer through a clamp enable (an AO21x2 of 180 ps) to the ``dma_data[5]`` output. The spot
takes more of M6 than in r19, since the new netlist's file routes more of its through-nets there, but the spot stays
under three quarters of its horizontal tracks.

Global placement time
---------------------

CI runs the flow through global placement, which took 1,308 and 1,310 s of CI's 2,088 and 2,094 s in the last
session. The stage's log has no times, so r17's log was read every 20 s. Of its 1,279 s at 8 threads, 900 s went
to the first timing-driven iteration, at an overflow of 0.63, and nearly all of that to the rebuffering that the
placer's timing-driven mode runs after its repair (the table of removed and inserted buffers, 90,003 driver pins),
on one thread. The 15 routability iterations took about 10 s each and the second timing-driven iteration about
2 minutes. We tried three ways round it:

.. list-table::
   :header-rows: 1

   * - Trial on r17's power grid
     - Global placement
     - Setup after detailed placement
   * - As the flow (r17, 8 threads)
     - 1,279 s
     - +3.5 ps
   * - ``set_opt_config -disable_buffer_pruning true`` (2 threads)
     - the rebuffering table ran as before; stopped
     - not run
   * - One timing-driven iteration at an overflow of 0.20 (2 threads)
     - 1,173 s
     - +0.7 ps
   * - No timing-driven mode (1 thread)
     - 163 s
     - -123 ps with a TNS of -16,061 ps, repair still running after 9 minutes; stopped

The rebuffering costs about as much wherever it first runs, and the timing that it buys is not recovered later,
so the placer keeps its two timing-driven iterations. CI now runs the bench and a second synthesis beside the flow
(``b7fe535``), which hides their 5 to 8 minutes. On 4 cores beside r19's routing, ``.ci/run`` in a clean clone of
``0d0440f`` passed 6 of 6 steps in 2,076 s, 1,312 s of it in global placement, and on 8 cores in a clean clone of
``f1ebef6`` (the same flow) in 1,821 s, 1,292 s of it in global placement. The aim of 20 minutes is not met.

Not done
--------

- None of r17 to r19 ran the ECO, the GDS or sign-off, and all three used r14's synthesis, not the netlist of the
  engine reset copies (``13599bc``, ``1e5be7f``) and the sorted synthesis (``2dc6202``).
- The density of the tree stage's clock buffers in the file (100 um2 in the spot) was not addressed.
- The spot is still open after three attempts (r17 to r19), and no layout routes clean. Left are the router's own
  iterations on r17's placement, which were still falling when stopped, and the sideband file itself: held in SRAM
  macros, most of its wiring would go, but that is an RTL and floorplan change that no run has tried.
