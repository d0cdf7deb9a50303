Runs r21 to r23: the sideband file in arrays
============================================

Run r21 is ``make signoff THREADS=12`` of commit ``580cb68`` in a fresh clone with an empty build folder, the first
whole run with the engine reset copies, the sorted synthesis, the scan flops before placement, the clock-tree changes
and the router run to its own end. Its detailed router did not converge, and we stopped it after iteration 10. Runs
r22 and r23 place the stage buffer's sideband register file as two regular arrays (``9560c51``), and r23 also parts
the stacked staging banks (``3a64894``). Both start from r21's synthesis, which is the same netlist byte for byte.

Run r21
-------

Placement, the tree and the global route went as in run r20, without the blockage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - Synthesis
     - 106
     -
     -
   * - Global placement
     - 1,158
     -
     -
   * - Detailed placement
     - 160
     - -2.0
     -
   * - Clock tree
     - 351
     - -2.7
     - +5.2
   * - Global route
     - 656
     - -4.7 (TNS -14.8)
     - -19.3

The global route had no overflow and a utilization of 52.51%. The east spot below bank 1 was as before, and on r21's
global route we counted the route guides in it (x = 155 to 180 um, y = 65 to 110 um) against the tracks of each layer,
as in the record "Runs r17 to r19": M2 83%, M3 67%, M4 95%, M5 34%, M6 88%. The router's violations after each
iteration, with run r17 (r14's synthesis) beside them:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - r21
     - 85,445
     - 26,048
     - 22,638
     - 10,522
     - 8,554
     - 7,744
     - 7,089
     - 6,770
     - 6,265
     - 5,577
     - 4,165
   * - r17
     - 85,485
     - 23,672
     - 20,572
     - 7,230
     - 5,549
     - 4,584
     - 4,009
     - 3,622
     - 3,336
     - 2,831
     - stopped

From iteration 4 on, the count fell by 5 to 11% an iteration while an iteration took 5 to 18 minutes on 12 threads,
and the spot held nearly all of what was left (``runs/r21-route-violations-iter10.png``, drawn by
``scripts/violation_map.tcl``). We stopped r21 after iteration 10, two hours into the router, as not converging. The
ECO, the final stage and sign-off did not run.

Cause
-----

About half of the spot's load is the odd half of the sideband register file, which the placer had put below bank 1
(x = 130 to 200 um, y = 50 to 145 um), with the even half in the north channel. Left to the placer, the 5,056 flops of
one bank, their two read multiplexer trees, their write nets and their 64 entry clocks are mixed at random, so each
bit's multiplexer tree and write net wander over the whole half and cross every other bit's. A register file has a
regular structure in which a bit's nets need not leave a strip of the file, and no placer finds it.

Fix
---

``flow/place_global.tcl`` now places the file's flops before global placement, as one array a bank, and holds them
there while the placer places the rest (``9560c51``). Each bit is a band of four rows that holds the bank's 64 entries
in index order, in 16 columns 84 sites apart, so the flops fill 30% of the band and the multiplexers, placed by the
placer, find room beside their flops. A bit's write net and its multiplexer tree stay inside its band, and the entry
clocks and the read selects run across the bands. The even array lies in the north channel (x = 40.5 to 113.1 um,
y = 166.0 to 251.3 um) and the odd one below bank 1 (x = 111.4 to 184.0 um, y = 70.2 to 155.5 um), where the placer
had put each bank's flops. The arrays are legal by construction: their rows are found by query, each flop takes the
row's orientation, and a flop that would cover a tap moves past it.

Run r22
-------

Run r22 is the array change on r21's synthesis, ``make route-global THREADS=3`` and then ``make route THREADS=12`` in a
worktree of ``9560c51``'s parent with the change applied. Guide demand at the global route, by layer, against r21:

.. list-table::
   :header-rows: 1

   * - Area
     - Run
     - M2
     - M3
     - M4
     - M5
     - M6
   * - East spot (x 155 to 180, y 65 to 110)
     - r21
     - 83%
     - 67%
     - 95%
     - 34%
     - 88%
   * -
     - r22
     - 55%
     - 65%
     - 54%
     - 8%
     - 2%
   * - Odd array (x 111 to 184, y 70 to 155)
     - r21
     - 70%
     - 51%
     - 56%
     - 14%
     - 37%
   * -
     - r22
     - 51%
     - 63%
     - 60%
     - 11%
     - 16%
   * - Even array (x 40 to 113, y 166 to 251)
     - r21
     - 63%
     - 48%
     - 66%
     - 12%
     - 56%
   * -
     - r22
     - 42%
     - 50%
     - 53%
     - 12%
     - 22%

Of the global router's 4.32 um bins, 68 were over 90% used in r21 and 4 in r22, and 173 and 17 over 80%. The mean
use fell from 41.7% to 36.0%, so the arrays also shortened the wiring (``runs/r21-groute-congestion.png`` and
``runs/r22-groute-congestion.png``, drawn by the global-route stage). The cost is setup at the global route: -22.7 ps
(TNS -80.3 ps) against r21's -4.7 ps, on paths from ``dma_ready`` to the enables of the output stage's clock gates.
Hold at the fast corner improved from -19.3 to -7.8 ps. Placement read +3.3 ps against -2.0 ps, and utilization at
the global route was 52.60%.

The detailed router ran to its own end in 2,295 s:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 63
   * - Violations
     - 55,888
     - 7,868
     - 5,208
     - 256
     - 13
     - 3
     - 3
     - 2
   * - Minutes
     - 11.3
     - 9.5
     - 6.8
     - 3.0
     - 0.4
     - 0.2
     - 0.3
     - under 1 each

After iteration 2 the violations lay spread over the engine with no spot (``runs/r22-route-violations-iter2.png``).
The last two are M4 spacing between the lowest read-data pin of each upper staging bank (``bank0_lo_data[0]``,
``bank1_lo_data[0]``) and the obstruction of the bank below it, which abutted it::

  violation type: Metal Spacing
    srcs: inst:u_engine.u_stage_buf.u_bank0_hi.u_macro net:u_engine.u_stage_buf.bank0_lo_data\[0\]
    bbox = (34.2940, 206.4480) - (34.3300, 206.4960) on Layer M4

The lower bank of each column now stands two rows (0.576 um after rounding to the M4 tracks) below the upper one
(``3a64894``).

Run r23
-------

Run r23 is commit ``3a64894`` (the arrays and the parted banks) on r21's synthesis, ``make route THREADS=12`` in a
worktree, every stage from the floorplan on run again. The lower banks now stand at y = 159.072 um, 0.576 um below the
upper ones at 206.448 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Result
   * - Global placement
     - 1,299
     -
   * - Detailed placement
     - 159
     - setup +0.9 ps
   * - Clock tree
     - 359
     - setup -6.2 ps (TNS -6.5 ps), hold +6.6 ps
   * - Global route
     - 585
     - no overflow, setup -29.7 ps (TNS -197.6 ps), hold -6.4 ps, utilization 52.52%, 6 bins over 90%
   * - Detailed route
     - 2,201
     - 54,462, 7,421, 5,750, 297, 33 and 0 violations after iterations 0 to 5

The router converged in its normal iterations, with no violation left after iteration 5, in 37 minutes. This is the
first layout of the block that the detailed router leaves clean. The worst setup paths at the global route run from
``dma_ready`` to the enables of the spare register's clock gates, and the last cell of the worst one (an ``AO21x1``
driving the gate's enable) takes 131 ps. The input budget counts from the mean register clock arrival (700 ps), and
the gate's clock arrives 171 ps before that, as a gate sits above its registers in the tree. These paths are the
ones to watch after the ECO.

We then ran the ECO stage on r23's routed database (``make eco THREADS=14``), its first run on a clean layout:

- On its own extraction, setup read -44.7 ps on 133 endpoints (the ``dma_ready`` paths above) and hold -7.2 ps.
- The setup repair stopped at its first move with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_engine._66709_/Y' and net '_39798_' ... found route to 1 pins, expected 2``, the error of runs r8 and r9, though
  the route stage keeps the global router's guides.
- The hold repair inserted 254 buffers and reached +10.0 ps. With the repair's other cells that made 357 edits, no
  unchanged cell moved, and the wires of 718 nets were taken off.
- The incremental route stopped in its iteration 0 with ``Error: checkConnectivity break`` on 7,753 nets, among them
  nets that no edit touched (``_00000_``, ``rsp_data[174]``), and the stage failed (exit 2).

So the incremental ECO has been seen to fail on a clean layout, on wires that it did not edit. The ECO session
extracts the layout and then writes the database that the routing session reads, and sign-off's own note says that
extraction drops the router's patches, so that is the first cause to test. The setup misses are the other open
point: the guides of some nets repaired at the global route no longer form a tree. Neither has been fixed, and no
run has reached the final stage or sign-off with the arrays.

What was not run
----------------

No run here reached the final stage or sign-off, so the array change has not been through sign-off's timing, DRC or
LVS. Runs r22 and r23 were made in worktrees with the build folder seeded from r21's synthesis, not
from a clean clone.
