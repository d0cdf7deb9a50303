Runs
====

Each row is one run of the flow. Figures are from that run's own reports. WNS and TNS are setup slack at the slow
corner in ``func`` mode, hold the worst hold slack at the fast corner, overflow the global-route overflow, and area the
standard-cell area.

RTL freeze is at commit ``82748a1``: runs r3 to r19 all used its RTL, and a later change to ``rtl/`` needs a reason
from a report, a review row or a failing test. The engine reset copies (``13599bc``, ``1e5be7f``) are such a change,
with run r14's setup misses as the reason; runs r20 and later use them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-256
     - ``2cca743``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,603.6
     - First synthesis and the tag window
   * - synth-128
     - ``2cca743``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,132.3
     - First synthesis and the tag window
   * - place-1
     - ``533ee47`` (``TAGS`` = 256)
     - scan swap after global placement
     - -239.7
     - -299.5
     - not run
     - not run
     - not run
     - not read
     - First placement of the real RTL
   * - place-2
     - working tree of 09:09 (``TAGS`` = 256)
     - detailed placement
     - -180.3
     - -9.4
     - not run
     - not run
     - not run
     - not read
     - Second placement: the byte-count adder
   * - ci-1
     - ``578986f`` (``TAGS`` = 128, with ``mk/checks.mk`` of ``4542fee``)
     - scan swap after global placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 15,904 (placed cells, taps included)
     - none; CI of a clean checkout: 48.3% utilization, 1.2000 outline, 18 chains of 23,512 flops
   * - pilot
     - ``0e12e3c`` without the widened arm strap (RTL of ``31a522d``, ``TAGS`` = 128)
     - clock tree; global route stopped on overflow
     - +2.1 after placement, -40.7 after the tree
     - 0.0 after placement, -0.07 after the tree
     - +9.2 after the tree
     - 97,372 (two extra iterations)
     - not run
     - 16,162 placed, 18,015 after the tree
     - Pilot: placement and clock tree of the 128-tag build
   * - r2
     - RTL of ``f4b9974``, flow of ``232df25`` (detailed placement and later by hand with ``3073b82``)
     - global route (overflow 204); its repair stopped, no database saved
     - +0.1 after placement, -17.7 after the tree, -844.7 at global route before repair
     - 0.0 after placement, -0.08 after the tree
     - +6.2 after the tree
     - 204 (30 extra iterations)
     - not run
     - 16,081 placed, 17,805 after the tree
     - First layout: the staging columns at the engine edges
   * - r3
     - ``82748a1``
     - clock tree; global route stopped in its extra iterations
     - +1.4 after placement, -27.9 after the tree
     - 0.0 after placement, -0.11 after the tree
     - +4.5 after the tree
     - not reached
     - not run
     - 16,199 placed, 17,969 after the tree
     - Select copies and a lower placement density
   * - r3 trials
     - tree database of r3
     - global route only, outside make
     - -273 (0.25, 3 iterations) to -1,023, before repair
     - not read
     - not run
     - 17,057 (0.25, 3 iterations); 0 (0.10, 30 iterations)
     - not run
     - not read
     - Global-route trials on r3 and run r4
   * - r4
     - RTL and synthesis of r3, flow of the column clearing (working tree, later ``0d62688``)
     - clock tree; global route stopped at its sixth extra iteration
     - -3.1 after placement, -46.9 after the tree
     - not read
     - +1.8 after the tree
     - 45,285 after five extra iterations
     - not run
     - utilization 49.34% placed, 52.54% after the tree
     - Global-route trials on r3 and run r4
   * - r5
     - ``0d62688``
     - detailed placement, stopped by its row check
     - -3.5 after global placement, -877.9 after legalization, -115.9 after repair
     - not read
     - not run
     - not run
     - not run
     - not read
     - Run r5: hard keep-outs, and cells left over the macros
   * - r6
     - ``9e240e2``
     - clock tree; global route stopped in its extra iterations
     - -3.6 after placement, -40.1 after the tree
     - 0.0 after placement, -1.9 after the tree
     - -5.5 after the tree
     - 69,604 (0.25, 5 iterations); 7,783 (no reserve on M2, M4, M6; 20 iterations)
     - not run
     - utilization 49.41% placed
     - Run r6: the placer does not see the macros
   * - r6b
     - ``cf3b638``
     - clock tree, stopped by a script fault
     - -47.4 after placement
     - -0.1 after placement
     - not run
     - not run
     - not run
     - utilization 49.36% placed
     - Run r6: the placer does not see the macros
   * - r7
     - ``fc8a8e9`` to the tree, ``b899812`` global route, ``72af597`` detailed route
     - detailed routing, stopped in its fourth iteration, the router's first repair iteration (record "Run r8")
     - +2.2 after placement, -18.1 after the tree, -140.5 at global route
     - 0.0 after placement, -0.3 after the tree
     - +8.3 after the tree
     - 0 (10 extra iterations); setup -140.5 and hold -6.8 after the stage's repair
     - 121,638 router violations after three iterations
     - utilization 49.32% placed, 52.71% after the tree
     - Run r6: the placer does not see the macros
   * - r8
     - ``9f4568f`` detailed route on r7's global route, ``1551a95`` ECO (``ECO_TCL=flow/eco_none.tcl``), fill, GDS and
       ``make signoff``
     - sign-off, every mode (see the record)
     - -303.4 extracted (sign-off: -303.4 in ``func`` and ``eng_off`` at SS)
     - -21.8 (sign-off: 428 endpoints)
     - -19.1 (sign-off, FF, every mode)
     - as r7
     - 121,796 router violations after iterations 0 and 1; sign-off: 972 shorts in LVS
     - utilization 52.82% final
     - Run r8: detailed routing on r7's global route, and the first whole sign-off run
   * - r9
     - ``12db4dc`` (rowless column blocked for global placement), r7's synthesis and grid
     - detailed routing (iterations 0 and 1); ECO killed by the kernel for memory
     - +7.0 after placement, 0.0 after the tree, -5.8 at global route, -93.8 extracted after routing
     - 0.0 after placement and after the tree, -0.008 at global route
     - +9.9 after the tree, +5.9 at global route
     - 0 (9 extra iterations; 2 after five)
     - 119,024 and 60,135 router violations after iterations 0 and 1
     - utilization 49.18% placed, 52.47% after the tree
     - Run r9: the rowless column as a blockage for global placement
   * - r10
     - ``a7595f7``, ``make signoff THREADS=11 ECO_TCL=flow/eco_none.tcl`` from an empty build
     - sign-off, every mode (see the record)
     - +2.1 after placement, +0.8 after the tree, +1.3 at global route, -85.1 extracted (sign-off: -85.1 in
       ``func`` and ``eng_off`` at SS)
     - 0.0 after placement and the tree; -2.04 extracted (sign-off: 133 endpoints, 2.07 ns)
     - +9.9 after the tree, +8.6 at global route, -1.6 extracted (sign-off: -1.55 at FF, 2 endpoints)
     - 0 (3 extra iterations)
     - 92,481 and 34,204 router violations after iterations 0 and 1; sign-off: 1,159 shorts in LVS
     - utilization 49.29% placed, 52.66% after the tree, 52.73% final
     - Run r10: make signoff from an empty build
   * - r10-eco
     - r10's routed database, ECO of ``a7595f7`` with the two sessions and the full route of ``ea09b44``
     - ECO (repair, full detailed route iterations 0 and 1, extraction)
     - -85.1 before, +1.0 on the repair's estimate, -2.7 extracted after the route
     - not read
     - -1.6 before, +10.0 on the repair's estimate, +6.6 extracted after the route
     - as r10
     - 92,458 and 33,714 router violations after iterations 0 and 1
     - 255 changed or new cells
     - Run r10: make signoff from an empty build
   * - r11
     - r9's tree with the global router's reserve at 0.25 on every layer
     - global route
     - -243.7 before the stage's repair, -28.4 after it
     - -0.06 after the repair
     - -77.5 after the repair (fast)
     - 0 (14 extra iterations, 15 min 18 s); wire length +15%
     - not run
     - as r9
     - Runs r11 to r13: the crowded channel, three ways
   * - r12
     - r9's synthesis, the placer's own estimate at a reserve of 0.5
     - global route
     - -193.6 after global placement, -15.5 at global route
     - -1.0 after global placement
     - +9.9 at global route
     - 0 (5 extra iterations)
     - not run
     - channel cell density 51.9% (r9 52.5%)
     - Runs r11 to r13: the crowded channel, three ways
   * - r13
     - r9's synthesis, partial blockages at 70% over the channel and below bank 1 (``082aa8b``)
     - detailed routing (iterations 0 and 1)
     - -48.7 after global placement, -4.6 at global route
     - -0.28 after global placement, -0.03 at global route
     - -20.2 at global route (fast; hold repaired on placement estimates, GRT-0228)
     - 0 (2 extra iterations, 52 s)
     - 88,058 and 27,302 router violations after iterations 0 and 1
     - channel cell density 31.9% after global placement (r9 40.1%)
     - Runs r11 to r13: the crowded channel, three ways
   * - r14
     - ``462bf3a``, ``make signoff THREADS=11`` from an empty build
     - sign-off, every mode (see the record)
     - +3.4 after placement, +0.3 after the tree, -14.2 at global route, -90.4 extracted before the ECO, -21.4 after
       it (sign-off: -21.4 in ``func`` and ``eng_off`` at SS)
     - 0.0 after placement and the tree, -0.045 at global route, -0.125 after the ECO (sign-off: 25 endpoints,
       0.125 ns)
     - +1.8 after the tree, -0.8 at global route, -17.9 before the ECO, +7.1 after it (sign-off: no hold miss)
     - 0 (2 extra iterations)
     - 88,031 and 28,879 router violations after iterations 0 and 1, 28,847 after the ECO's route; sign-off: 1,108
       shorts in LVS
     - utilization 49.25% placed, 52.60% after the tree, 52.67% final
     - Run r14: make signoff with the ECO's repair
   * - r15
     - r14's synthesis; ``0722cac`` and ``0be45dc`` (east pins by slice, port buffers), ``THREADS=4``
     - global route
     - -0.4 after placement, -4.4 after the tree, -8.1 at global route
     - -0.116 at global route
     - +5.4 after the tree, -8.2 at global route
     - 0
     - not run
     - 1,455 port buffers
     - Runs r15 and r16: port buffers, east pin order and clock gate copies
   * - r16
     - r15 with ``a34952a`` (clock gate copies), ``THREADS=4``; detailed route at 8 threads
     - detailed routing (iterations 0 to 6, stopped)
     - -3.3 after the tree, -15.7 at global route
     - -0.021 at global route
     - +7.1 after the tree, -11.8 at global route
     - 0
     - 83,640, 23,061, 20,188, 7,357, 5,743, 4,821 and 4,489 router violations after iterations 0 to 6
     - 37 clock gate copies
     - Runs r15 and r16: port buffers, east pin order and clock gate copies
   * - r17
     - r14's synthesis; ``293e483`` and ``0f5e05e`` (scan flops before placement, macro clock buffer), ``THREADS=8``
     - detailed routing (iterations 0 to 9, stopped)
     - +3.5 after placement, -16.5 after the tree, -19.8 at global route
     - -0.310 at global route
     - +4.1 after the tree, -6.4 at global route
     - 0
     - 85,485, 23,672, 20,572, 7,230, 5,549, 4,584, 4,009, 3,622, 3,336 and 2,831 router violations after iterations
       0 to 9
     - utilization 52.54% after the tree
     - Runs r17 to r19: the east spot is the sideband register file
   * - r18
     - r17's tree; horizontal capacity cut in the east spot at the global route, ``THREADS=4``
     - global route
     - -123.8 at global route
     - -0.503 at global route
     - -48.8 at global route
     - 0 (18 extra iterations, 16 after the repair)
     - not run
     - spot's horizontal tracks 59% used
     - Runs r17 to r19: the east spot is the sideband register file
   * - r19
     - r17's power grid; ``45d1431`` (sideband blockage, taken out in ``363b5ba``), ``THREADS=3``; detailed route at 8 threads
     - detailed routing (iterations 0 to 7, stopped)
     - +0.1 after placement, -1.4 after the tree, -6.8 at global route
     - -0.044 at global route
     - +7.8 after the tree, -7.2 at global route
     - 0 (2 extra iterations)
     - 89,747, 25,832, 21,515, 8,270, 6,542, 5,435, 4,693 and 4,354 router violations after iterations 0 to 7 (r17: 3,622), stopped
     - utilization 52.56% after the tree; spot's horizontal tracks 57% used
     - Runs r17 to r19: the east spot is the sideband register file
   * - r20
     - ``cb6a142``, ``make route-global THREADS=6`` from an empty build (engine reset copies, sorted synthesis)
     - global route
     - +4.6 after placement, -18.8 after the tree, -5.3 at global route
     - -0.145 at global route
     - +4.2 after the tree, -8.3 at global route
     - 0
     - not run
     - utilization 49.08% placed, 52.54% at global route; 97,627 synthesized cells
     - Runs r17 to r19: the east spot is the sideband register file
   * - r21
     - ``580cb68``, ``make signoff THREADS=12`` in a fresh clone with an empty build folder
     - detailed routing (iterations 0 to 10, stopped as not converging)
     - -2.0 after placement, -2.7 after the tree, -4.7 at global route
     - -0.015 at global route
     - +5.2 after the tree, -19.3 at global route
     - 0
     - 85,445, 26,048, 22,638, 10,522, 8,554, 7,744, 7,089, 6,770, 6,265, 5,577 and 4,165 router violations after
       iterations 0 to 10
     - utilization 52.51% at global route; east spot's M2, M4 and M6 tracks 83%, 95% and 88% used
     - Runs r21 to r23: the sideband file in arrays
   * - r22
     - r21's synthesis; sideband arrays (``9560c51``); ``THREADS=3`` to global route, detailed route at 12 threads
     - detailed routing (to the router's own end)
     - +3.3 after placement, -22.7 at global route
     - -0.080 at global route
     - -7.8 at global route
     - 0
     - 55,888, 7,868, 5,208, 256, 13 and 3 after iterations 0 to 5, 2 at the end (abutted staging banks)
     - utilization 52.60% at global route; east spot's M2, M4 and M6 tracks 55%, 54% and 2% used
     - Runs r21 to r23: the sideband file in arrays
   * - r23
     - ``3a64894`` (arrays, staging banks parted) on r21's synthesis, ``make route THREADS=12`` in a worktree
     - detailed routing (converged); the ECO's incremental route failed (checkConnectivity on 7,753 nets)
     - +0.9 after placement, -6.2 after the tree, -29.7 at global route
     - -0.198 at global route
     - +6.6 after the tree, -6.4 at global route
     - 0
     - 54,462, 7,421, 5,750, 297, 33 and 0 router violations after iterations 0 to 5
     - utilization 52.52% at global route
     - Runs r21 to r23: the sideband file in arrays
   * - g0 to g3
     - r21's synthesis, ``THREADS=3``: the flow as it stands, ``-keep_resize_below_overflow 0``, ``remove_buffers``,
       and the arrays with ``remove_buffers``
     - global route (g1 global placement only)
     - see the record
     - see the record
     - see the record
     - 0
     - not run
     - global placement 1,243, 2,135, 513 and 410 s
     - Global placement time
   * - e2b, e2d, e2e
     - r23's routed database; the ECO in three sessions (``f58f0de`` and its trials), ``THREADS=3``, route at 8
     - ECO (e2b through its route)
     - -44.7 before the ECO; e2d and e2e's repair -10.5 before RSZ-0074; e2b -11.2 after its route (hold repair only)
     - -0.200 after e2b's route
     - -7.2 before, +8.7 after e2b's route
     - not run
     - e2b's route: 1,254, 2 and 0 router violations after iterations 0 to 2
     - 284 hold buffers (e2b)
     - Run r24 and the ECO
   * - r24
     - ``make signoff THREADS=12`` in a fresh clone: stages to the detailed route at ``b22e632``, ECO, final stage
       and sign-off at ``f4f564a`` (four invocations, see the record)
     - sign-off
     - -6.2 after the tree, -29.7 at global route, -44.7 before the ECO, -11.2 after it and at sign-off
     - -0.171 after the ECO, -0.148 at sign-off (26 endpoints)
     - +6.6 after the tree, -6.4 at global route, +9.3 after the ECO; passes at sign-off
     - 0
     - detailed route 54,462, 7,421, 5,750, 297, 33 and 0 after iterations 0 to 5; the ECO's route left 60; sign-off
       DRC and LVS pass
     - utilization 52.52% at global route; 359 cells changed or added by the ECO
     - Run r24 and the ECO
   * - e3, e3b
     - r24's ECO edit database, the DRT-1231 net's wires taken off beforehand, route in a session of its own,
       ``THREADS=3`` (e3) and 12 (e3b)
     - ECO route: e3 stopped in iteration 1 when free memory fell to 1 GB beside r24's sign-off; e3b to its end
     - not run
     - not run
     - not run
     - not run
     - e3b 1,244, 68, 52, 8, 2 and 0 after iterations 0 to 5
     -
     - Run r24 and the ECO
   * - e4
     - r24's ECO edit database, the route loop of ``4b7f144`` (a new session after DRT-1231), ``THREADS=12``
     - ECO route, two sessions, to the router's end
     - -11.2 after the ECO
     - not read
     - +8.6 after the ECO
     - not run
     - first session stopped on DRT-1231 (1,244 and 69); second 1,244, 68, 52, 8, 2 and 0
     -
     - Run r24 and the ECO
   * - h6, h7
     - r24's commit with the output-stage gate enables changed on branches that are not merged: kept wires (h6),
       a kit selection cell at each gate (h7); ``THREADS=2`` and 3
     - h6 global route (stopped); h7 global route
     - h6 -37.7 after the tree; h7 +0.1 after the tree
     - h6 -0.213 after the tree; h7 0.0 after the tree
     - h6 +6.4, h7 +1.6 after the tree
     - see the record
     - not run
     - synthesis 14,046.3 um2 (h6) and 14,058.0 um2 (h7), r24 14,021.1 um2
     - Run r24 and the ECO
   * - irb, own-ir
     - r24's final database; irb with the M8 bridges of ``b354327`` added in a session of our own, sign-off's IR
       check alone; own-ir the own analysis of ``b354327`` (pad squares) on r24's database as it was
     - IR drop
     - not run
     - not run
     - not run
     - not run
     - not run
     - irb: ``VSS`` 2.50% and ``VDD_ENG`` 2.41%, both at tag macro 0 (r24: 5.50% and 2.41%); own-ir: ``VSS``
       40.23 mV (5.75%) on the east arm at 1.25 times
     - Run r25
   * - e5a, e5b
     - r24's routed database and SPEF; the ECO of ``61e2994`` without (e5a, ``THREADS=4``) and with (e5b, 3) its
       slew repair
     - ECO edit session; e5b's route stopped in its second session for memory
     - -44.7 before, +0.96 on the repair's own estimate, no RSZ-0074
     - not read
     - -7.2 before, +10.0 on the estimate
     - not run
     - e5b's first route session ended on DRT-1231 (171 at 40% of iteration 0)
     - e5b: 84 slew buffers, 5 setup buffers, 256 hold buffers
     - Run r25
   * - r25
     - ``make signoff THREADS=12`` in a fresh clone: stages to the detailed route at ``61e2994``, ECO, final stage
       and sign-off at ``c59650d`` (two invocations, see the record)
     - sign-off
     - -13.4 after the tree, -27.8 at global route, -45.1 before the ECO, -8.4 after it (flow's report); +0.9 at sign-off
     - -0.039 after the tree, -0.134 at global route, -0.041 after the ECO; 0 at sign-off
     - +8.3 after the tree, -6.0 at global route, +8.4 after the ECO; +0.013 at sign-off (FF)
     - 0
     - detailed route 54,769, 7,760, 5,923, 210, 18, 1, 1 and 0 after iterations 0 to 7; the ECO's route 3,372,
       174, 99, 2, 2 and 0 in its third session; sign-off routing, DRC and LVS pass
     - utilization 52.53% after the detailed route; 529 cells changed or added by the ECO
     - Run r25
   * - e6
     - r25's ECO database as the routed input of a second ECO pass (``c59650d``), ``THREADS=3``
     - ECO, through its route
     - -8.4 before, +0.9 on the repair's estimate, -2.1 after its route
     - not read
     - +8.4 before, +10.0 after
     - not run
     - one route session, 211, 18, 7 and 0
     - 17 cells changed or added
     - Run r25
   * - e7
     - r25's routed database; the ECO of ``ecf58d9`` (buffers serving both domains split, setup margin 5 ps),
       ``THREADS=3``
     - ECO edit session; route stopped in its third session to leave memory for r27's detailed router
     - not read after the route
     - not read
     - +10.0 on the repair's estimate
     - not run
     - first two route sessions ended on DRT-1231, as in r25
     - 2 buffers split (``wire19974``, ``wire19975``), 3 unconnected cells deleted
     - Run r27
   * - irA
     - r25's final database with the supply grid of ``205a1cc`` (engine M6 pairs every 5.4 um) put in its place;
       sign-off's IR check alone
     - IR check
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``VDD`` 1.21%, ``VDD_ENG`` 1.70%, ``VSS`` 2.34% (r25: 2.41% and 2.50%)
     - Run r27
   * - r26
     - ``make signoff THREADS=12`` in a fresh clone of ``ecf58d9``
     - stopped in global placement when irA passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Run r27
   * - r27
     - ``make signoff THREADS=12`` in a fresh clone of ``205a1cc`` with an empty build folder; sign-off read the
       pending list of ``985d7fc`` (pulled before the final stage ended)
     - sign-off
     - +4.5 after placement, -7.9 after the tree, -28.1 at global route, -38.9 before the ECO, -13.7 after it
       (flow's report, port budgets off, see the record); -1.7 at sign-off
     - -0.012 after the tree, -0.069 at global route, -0.041 after the ECO
     - +0.8 after the tree, -3.9 at global route, +6.7 after the ECO; +0.13 at sign-off (FF)
     - 0
     - detailed route 55,415, 7,860, 6,248, 613, 133, 15, 9, 9 and 0 after iterations 0 to 8; the ECO's route
       3,169, 129, 78, 4, 4 and 0 in its third session; sign-off routing, DRC and LVS pass
     - 17,990 (sign-off); utilization 52.63% after the final stage; 468 cells changed or added by the ECO
     - Run r27
   * - r28
     - r27's build up to the detailed route (copied with its content stamps) in a fresh clone of ``323fa72``;
       ``make signoff THREADS=10``: both ECO passes, final stage and sign-off
     - sign-off (not ended when recorded)
     - -36.7 before the ECO, +6.0 on the first pass's estimate, -1.6 after its route; +5.5 on the second pass's
       estimate, -3.6 after its route (flow's report, SDC after the SPEF);
       -3.58 at sign-off (one endpoint; output setup passes)
     - not read
     - +6.6 after the first pass, +9.7 after the second; +9.7 at sign-off (FF)
     - 0 (r27's)
     - first pass route clean in its fourth session (three DRT-1231), second pass in one; sign-off DRC passes, routing and
       LVS not ended when recorded
     - 470 cells changed or added by the first pass, 31 by the second
     - Run r27
   * - p2
     - r28's first-pass layout (``10_eco.odb``, its SPEF); the second pass of the change to ``3c9f27d`` with the
       incremental global route still started, ``THREADS=4``
     - ECO second pass, both sessions
     - -1.6 before, +4.35 in the edit session; +5.3 read on its layout, which had lost the wires of 18 nets
     - not read
     - +6.6 before and after
     - not run
     - router not run; 18 nets without a wire, found by comparing the SPEFs
     - 4 cells swapped to SLVT
     - Run r29
   * - p3
     - as p2 at ``3c9f27d`` (no incremental global route; the router runs only when a net has no wire)
     - ECO second pass, both sessions
     - -1.6 before, +4.3 after, in the edit session and on the layout extracted again
     - not read
     - +6.6 before and after
     - not run
     - router not run; 0 nets without a wire, SPEF equal net by net to the input's
     - 4 cells swapped to SLVT, wires kept; 405 s
     - Run r29
   * - r29
     - ``make signoff THREADS=12`` in a fresh clone of ``3c9f27d`` with an empty build folder; sign-off read the
       empty pending list of ``84bfb69`` (pulled before the final stage ended)
     - sign-off: ``SIGNOFF PASS``
     - +4.5 after placement, -7.9 after the tree, -28.1 at global route, -36.7 before the ECO, -1.6 after its first
       pass, +4.3 after its second (flow's report); +4.3 at sign-off (SS, ``func`` and ``eng_off``)
     - 0.0 after the ECO and at sign-off
     - +0.8 after the tree, -3.9 at global route, +6.6 after the ECO; +6.6 at sign-off (FF)
     - 0
     - detailed route as r27 (0 after iteration 8); the ECO's first route clean in its fourth session (three
       DRT-1231), its second pass needed no route; sign-off routing, DRC and LVS pass
     - 17,990.8 (sign-off); utilization 52.72% after the final stage; 470 cells changed or added by the first pass,
       4 swapped by the second
     - Run r29
   * - r30
     - ``make signoff THREADS=12`` in a fresh clone of ``c8919b5`` (synthesis buffers removed before global placement,
       SDC read after the first estimate in the global route) with an empty build folder
     - sign-off: ``SIGNOFF FAIL`` on clocks (slew 64.3 ps at TT against 60 ps)
     - +1.0 after placement, -16.6 after the tree, -12.3 at global route, -34.5 before the ECO, +5.4 on the first
       pass's estimate, -17.4 after its route, +3.4 after the second pass; slack passes at sign-off
     - 0.0 after the ECO
     - +8.6 after the tree, -8.2 at global route, +3.0 after the ECO
     - 0
     - detailed route 0 after iteration 15; the ECO's first route clean after one DRT-1231, its second pass needed no
       route
     - utilization 52.59% after the final stage; 151 hold buffers in the first pass, 5 cells swapped by the second
     - Run r30
   * - t1
     - r30's build up to ``9_droute``; the first ECO pass of ``c8919b5`` with ``-skip_buffer_removal``, ``THREADS=3``
     - ECO first pass, route
     - +5.4 on the estimate, -14.9 after the route
     - not read
     - +3.0
     - not run
     - route clean after one DRT-1231; 4,905 s
     - 21 resized, 5 inserted, no buffer removed, 151 hold buffers
     - Run r30
   * - r31
     - ``make final THREADS=12`` in a fresh clone of ``db17f97`` (always-on control of ``2d87d5c``, r29's flow) with an
       empty build folder; then ``make signoff`` at ``7145860`` (clock gate stage added)
     - sign-off: ``SIGNOFF FAIL`` on clocks (slew 81.6 ps at TT, port skew 60.6 ps) and electrical (slew 0.364 ns at SS)
     - +2.0 after placement, -4.6 after the tree, -15.0 at global route, -28.4 before the ECO, -19.8 after its first
       pass, -12.8 after its second, +4.5 after the clock gate swaps (flow's report); +5.4 at sign-off (SS)
     - 0.0 at sign-off
     - +4.7 after the tree, -2.7 at global route, +9.0 after the ECO; +9.0 at sign-off (FF)
     - 0
     - detailed route 0 after iteration 7; the ECO's first route clean with no DRT-1231; sign-off routing, DRC and LVS
       pass
     - 17,977 (sign-off); utilization 52.7%; 422 cells changed or added by the first pass, 5 swapped by the second, 6
       clock gates swapped to SLVT
     - Run r31
   * - t2
     - r31's ``6_dplace.odb``; the tree stage with ``-sink_clustering_max_diameter 40``, ``THREADS=8``
     - clock trees
     - -4.7 after the tree
     - -0.0049
     - +0.5 after the tree
     - not run
     - not run
     - 1,393 fewer buffers; the always-on leaf ``clknet_4_7__leaf_clk_regs`` unchanged (156.9 um)
     - Run r31
   * - t3
     - r31's ``6_dplace.odb``; the tree stage with the always-on leaf split of ``8381093`` only, ``THREADS=8``
     - clock trees
     - +0.1 after the tree
     - 0.0
     - +4.7 after the tree
     - not run
     - not run
     - five leaf copies; the clamp copies' clock slew under 50 ps at TT (74.6 ps on r31's tree), their arrival 60 ps
       after the mean of the ``clk`` clock pins as before (placement estimates)
     - Run r32
   * - t4
     - r31's ``6_dplace.odb``; the tree stage of ``8381093`` (leaf split and repeaters for far always-on leaves),
       ``THREADS=8``
     - clock trees
     - +0.1 after the tree
     - 0.0
     - +4.7 after the tree
     - not run
     - not run
     - two repeaters, fed two and three levels up; the clamp copies' clock pins at -6.6 to +18.6 ps from the mean of the
       ``clk`` clock pins (r31's tree: +29.7 to +62.4 ps), the other always-on registers about 8 ps later (placement
       estimates, slow corner)
     - Run r32
   * - r32
     - ``make final THREADS=12`` and ``make signoff THREADS=12`` in a fresh clone of ``8381093``, the build seeded
       with r31's results up to detailed placement
     - sign-off: electrical open (slew 0.3555 ns at SS, 77 pins); slack passes
     - +0.1 after the tree, -25.0 at global route, -44.8 before the ECO, -26.9 after its first pass, -13.7 after its
       second, +3.2 after the clock gate swaps, +3.4 after the final stage (flow's report)
     - 0.0 after the final stage
     - +4.7 after the tree, -5.1 at global route, +9.0 after the ECO and at the final stage
     - 0
     - detailed route 0 after iteration 7; the ECO's first route clean with no DRT-1231; sign-off routing, DRC and
       LVS pass
     - 17,975.6 (final stage); utilization 52.7%; 387 cells changed or added by the first pass, 4 swapped by the
       second, 6 clock gates swapped to SLVT
     - Run r32
   * - t5
     - r32's ``10_eco.odb`` and its extraction; the second ECO pass of ``43b190c``, ``THREADS=3``
     - second ECO pass (route session not ended when recorded)
     - -13.7 after the threshold-voltage rounds
     - not read
     - not read
     - not run
     - not read
     - three drivers sized up by the slew step (``BUFx2`` to ``BUFx3`` twice, ``BUFx6f`` to ``BUFx10``), six nets
       left to the router; the scan-enable nets on a ``BUFx24`` left
     - Run r32
   * - t6
     - r32's ``10_eco.odb`` and its extraction; the second ECO pass of ``eaf13f9`` (``eco.tcl`` only), ``THREADS=3``
     - second ECO pass, edit session
     - -13.7 after the threshold-voltage rounds
     - not read
     - not read
     - not run
     - not run
     - the three resizes of t5 and one load split (37 of the 74 scan-enable loads on a copy of the ``BUFx24``); no pin
       over 300 ps after two rounds, the split nets judged without wires
     - Run r32
   * - r33
     - a fresh clone of ``eaf13f9`` (then ``f55961c``, pending list only), the build seeded with r32's results up to
       the detailed route; ``make final`` and ``make signoff THREADS=12`` from the ECO
     - sign-off: ``SIGNOFF PASS`` (27 passed), 10 of 10 steps
     - -26.9 after the ECO's first pass, -13.7 after its second, +3.2 after the clock gate swaps, +3.4 after the final
       stage (flow's report)
     - 0.0 after the final stage
     - +9.0 after the ECO and at the final stage
     - as r32
     - the ECO's two routes clean with no DRT-1231; sign-off routing, DRC and LVS pass
     - 17,976.1 (final stage); utilization 52.7%; three drivers sized up and one load split by the slew step
     - Run r33
   * - r34
     - ``make signoff THREADS=12`` in a fresh clone of ``0039ad0`` with an empty build folder, nothing seeded; then
       ``make handoff`` and the model check
     - sign-off: ``SIGNOFF PASS`` (27 passed), 10 of 10 steps; hand-off views and model check pass
     - +2.0 after placement, +0.1 after the tree, -25.0 at global route, -44.8 before the ECO, -26.9 after its first
       pass, -13.7 after its second, +3.2 after the clock gate swaps, +3.4 after the final stage (flow's report);
       +3.1 at sign-off (SS)
     - 0.0 after the final stage
     - +4.7 after the tree, -5.1 at global route, +9.0 after the ECO and at the final stage; +9.0 at sign-off (FF)
     - 0
     - detailed route 0 after iteration 7; the ECO's two routes clean with no DRT-1231; sign-off routing, DRC and LVS pass
     - 17,976.1 (final stage); utilization 52.7%; final netlist and DEF equal to r33's
     - Run r34
   * - r35
     - ``make signoff THREADS=12`` in a fresh clone of ``ab804f2`` (the grid fix) with an empty build folder, nothing
       seeded; then the grid-layer DRC of ``2a177ba`` on its GDS, ``make handoff`` and the model check
     - sign-off: ``SIGNOFF PASS`` (27 passed), 10 of 10 steps; grid-layer DRC 0 judged markers; hand-off views and
       model check pass
     - as r34 at every stage; +3.4 after the final stage (flow's report); +3.1 at sign-off (SS)
     - 0.0 after the final stage
     - as r34; +9.0 at sign-off (FF)
     - 0
     - as r34; sign-off routing, DRC and LVS pass; grid-layer DRC (M7 to V9, whole die) 0 judged markers
     - 17,976.1 (final stage); utilization 52.7%; the grid stage's DEF differs from that of ``fb86fdd`` in one M8
       bridge
     - Runs r35 and r36
   * - r36
     - ``make signoff THREADS=12`` in a fresh clone of ``2a177ba`` with an empty build folder, nothing seeded; then
       ``make handoff`` and the model check
     - sign-off: ``SIGNOFF PASS`` (27 passed), 12 of 12 steps, the grid-layer DRC among them; hand-off views and model
       check pass
     - as r35 at every stage; +3.4 after the final stage (flow's report); +3.1 at sign-off (SS)
     - 0.0 after the final stage
     - as r35; +9.0 at sign-off (FF)
     - 0
     - as r35; sign-off routing, DRC and LVS pass; grid-layer DRC (M7 to V9, whole die) 0 judged markers
     - 17,976.1 (final stage); utilization 52.7%; netlist, final DEF and GDS equal to r35's (GDS apart from dates)
     - Runs r35 and r36
   * - q1
     - ``476ef4c`` (working tree), ``make route-global THREADS=8`` in the kept build folder
     - global route
     - +0.6 placed, -1.9 after the trees, -13.6 after global route
     - -0.014 after global route
     - +8.6 after the trees, -7.0 after global route
     - 0
     - not run
     - 16,251.0 placed, 18,085.8 after global route; utilization 52.90%
     - Update queue from the tag window
   * - r37
     - ``make signoff THREADS=12`` in a fresh clone of ``1f7f464`` with an empty build folder, nothing seeded
     - GDS; stopped in sign-off and the own checks by the end of the working session, no sign-off verdict
     - -13.6 after global route, -57.1 to -15.8 in the ECO's first pass, +4.4 after the final stage
     - -0.014 after global route
     - +8.6 after the trees, -7.0 after global route, -5.8 to +5.4 in the ECO's first pass
     - 0
     - router 0 after iteration 14; ECO route 0
     - 18,156.3 (final stage); utilization 53.03%
     - Update queue from the tag window
