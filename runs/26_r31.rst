Run r31
=======

Run r31 takes the always-on control of ``2d87d5c`` (the last clamp group closes at ``clk`` edges, the register
crossing's ``clk`` half takes the aligned resets, and the root gate holds for a beat taken at its last edge) through a
whole layout, on r29's flow (``f89c54f`` took r30's placement change back out). It missed sign-off on clock slew and
on signal slew. Setup, hold, IR drop, routing, DRC, LVS and every own check passed.

The run
-------

``make final THREADS=12`` in a fresh clone of ``db17f97`` with an empty build folder, pinned to 12 cores. After the
second ECO pass ended at -12.8 ps, the clone took in ``7145860`` (the clock gate stage, below) and the later commits,
which change only the bench, records and documents, and ``make signoff THREADS=12`` ran the new stage, the final stage
and sign-off. No other stage ran twice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r31
   * - synthesis, floorplan, grid
     - 88, 17, 108
     - 97,757 cells after synthesis (r29: 97,767 with the old RTL)
   * - global placement, scan, detailed placement
     - 917, 30, 132
     - setup +2.0 ps after detailed placement
   * - clock trees
     - 300
     - setup -4.6 ps, hold +4.7 ps
   * - global route
     - 567
     - overflow 0; setup -15.0 ps (TNS -1,174), hold -2.7 ps, the misses from ``credit_count`` to the tag field gates
   * - detailed route
     - 2,037
     - 53,685 / 7,207 / 5,436 / 244 / 70 / 16 / 15 / 0 violations after iterations 0 to 7
   * - ECO, first pass
     - 56 + 306 + 920
     - setup -28.4 ps before, -4.7 ps on the repair's estimate (after one GRT-0703), -19.8 ps after its route;
       hold -5.0 to +9.0 ps; 422 cells changed or added (271 hold buffers), 832 nets rerouted, no DRT-1231
   * - ECO, second pass
     - 53 + 423 + 151
     - five threshold-voltage swaps, -19.8 to -12.8 ps, wires kept; four rounds left six spare gates of the stage
       buffer at -14.0 to -6.3 ps
   * - clock gates (``7145860``)
     - 119
     - six ``ICGx1_ASAP7_75t_R`` to ``_SL``; setup -12.8 to +4.5 ps, hold +9.0 ps
   * - final stage
     - 416
     - utilization 52.7%; 109,427 cells, 0.4% SLVT

The second pass could not reach the spare gates because the repair leaves clock gates alone. Their enables come from
``dma_ready`` through a path that was all SLVT already, into an ``ICGx1_ASAP7_75t_R`` whose enable setup was 68 to 69
ps. ``flow/eco_gates.tcl`` now swaps every clock gate whose enable is below the second pass's 3 ps aim to its SLVT twin,
which has the same LEF apart from its implant layers, so no wire moves.

Sign-off
--------

``SIGNOFF FAIL a2a_pull (not signed off): 25 passed; failed: clocks, electrical`` in 4,439 s for ``make signoff``.

.. code-block:: text

   slack        setup +5.4 ps at SS (credit_count[5]_reg to the field gate of tag 82), output setup +5.6 ps,
                hold +9.0 ps at FF, every mode
   clocks       slew 81.553 ps at TT at u_aon_ctrl.clamp_copy[9]_reg/CLK (at most 60), 5 of 23655 pins over;
                port skew 60.6 ps at SS (at most 55.6), 3 of 1509 port registers over
   electrical   slew 0.3639 ns at SS at u_engine._52891_/A (at most 0.32), 38 pins over in each mode
   ir           VDD 1.19%, VDD_ENG 1.70%, VSS 2.34% (at most 2.4%)

Every own check of ``make signoff`` passed, each fault case failed as intended, and the reset reach check passed on
the final database. The power-down simulation counted 856 clamps, 0 unknown outputs and 24 bases read back, the
idle power was 2.1% of full load, the own IR check 1.96% at 1.25 times full power, and 18 of 18 scan chains
delivered.

Causes
------

- Signal slew. The 38 pins sit on three nets, driven by ``u_engine._2477_`` and ``u_engine._8767_`` (``BUFx2``, ten
  loads each) and ``place11512`` (``BUFx6f``, 107 loads). Sign-off's extraction gives each cut layer the platform's
  via resistance (17.2 ohm for V1 to V3 down to 6.3 ohm for V8 and V9; the platform's RC file gives V1 to V8, and
  signals route on M2 to M7). The flow's extractions in the ECO and the
  final stage left the cuts at 0, so the repairs saw these nets below the limit. With the same resistances, an
  extraction of r31's final database in a session of our own read 363.9 ps at ``u_engine._52891_/A``, as sign-off
  did. ``2098ad1`` sets them in every extraction of the flow. Swapping the three drivers to SLVT in place left six pins
  at up to 328 ps, so a resize with a route is needed, which the ECO's repair does once it sees the slew.
- Clock slew and port skew. The always-on leaf ``clknet_4_7__leaf_clk_regs`` drives ``drained_ack`` and
  ``drain_count[0]`` at x 96 um, y 24 um and three clamp-enable copies (7, 9 and 12) at x 203 to 206 um, y 70 um, from a
  buffer at (159.8, 24.6). The clamp copies are placed beside their clamp groups on the east arm, far from every other
  always-on register, and the tree builder clustered them with the south arm. r30 failed on the same tree for the same
  reason with other registers.

Trial t2 ran the tree stage on r31's detailed placement with ``-sink_clustering_max_diameter 40`` added to
``clock_tree_synthesis`` (``THREADS=8``, a folder of its own). It left ``clknet_4_7__leaf_clk_regs`` as it was (6
loads, 156.9 um from the lowest to the highest sink in x plus y), because that net is a level of the always-on tree's
top, not a sink cluster. It changed only the engine tree: 1,393 fewer buffers, setup -4.7 ps and hold +0.5 ps at the
tree stage against -4.6 and +4.7 ps. So the limit does not address the cause, and the clamp copies of the east arm
need a branch of their own.

What r31 leaves
---------------

- The layout has to be run again: from the ECO for the extraction fix, and from the tree stage once the always-on
  tree gives the east-arm clamp copies a branch of their own, which is not written yet. Both together need a run
  from the tree stage and a sign-off, about two and a half hours on this machine.
- The pending list has rows for the clock slew, port skew and signal slew items.
- The clock gate stage is in the flow and was judged on this run only.
