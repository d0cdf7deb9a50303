Run r32
=======

Run r32 takes the RTL of ``2d87d5c`` through the layout again, from the clock trees, with two flow changes made after
run r31 (record "Run r31"): the flow's extractions give each cut layer the platform's via resistance (``2098ad1``),
and the tree stage splits always-on leaves by sink group and feeds far always-on leaves through a repeater from higher
up the branch (``8381093``).

The tree stage change
---------------------

Run r31 missed clock slew (81.6 ps at TT against 60 ps) and port register skew (60.6 ps at SS against 55.6 ps) on
three clamp-enable copies of the east arm. Their leaf buffer also drove ``drained_ack`` and ``drain_count[0]`` on the
south arm, 157 um away, and its own input hung 137 um of wire from a level-3 buffer on the south arm, where the delay
chain that balances the always-on branch with the engine's gated tree ends: 106 ps of slew at the leaf inputs and
70 ps of wire delay at the slow corner (placement estimates).

Two trials ran the tree stage on r31's detailed placement (``THREADS=8``, a folder each), judged on placement
estimates with an OpenSTA session of our own (clock pin slew at the typical corner, clock arrival at the slow corner):

- t3, the leaf split alone: each always-on leaf whose sinks fall into groups more than 20 um apart keeps its largest
  group, and each further group gets a buffer of the same cell on the same input net (five copies). The clamp
  copies' clock pins went from 74.6 ps to under 50 ps of slew at TT, but their clock still came 61 to 68 ps after the
  mean of the ``clk`` clock pins (r31's tree: 59 to 62 ps), so the port skew would stand.
- t4, the split and a repeater for each always-on leaf more than 60 um from its driver, halfway between them, fed
  from the net on the path to the root at which the far leaves' clock comes nearest to that of the other always-on
  leaves of the same clock. Two repeaters took the clock two and three levels up. The clamp copies' clock pins came
  at -6.6 to +18.6 ps from the mean, the other always-on registers about 8 ps later than on r31's tree (the taps
  load the upper nets), and setup and hold at the tree stage were +0.1 and +4.7 ps (r31: -4.6 and +4.7 ps).

``8381093`` is t4's tree stage, with the search for the tap stopped at the first tap that comes earlier than the
other leaves.

The run
-------

``make final THREADS=12`` and then ``make signoff THREADS=12`` in a fresh clone of ``8381093``, pinned to cores 0 to
11. The build folder was seeded with run r31's synthesis, floorplan, grid and placement results and their content
stamps, which ``8381093`` leaves unchanged (the same RTL, constraints and stage scripts), so ``make`` started at the
tree stage; the first two rows of the table are r31's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r32
   * - synthesis, floorplan, grid
     - 88, 17, 108 (r31)
     - 97,757 cells after synthesis
   * - global placement, scan, detailed placement
     - 917, 30, 132 (r31)
     - setup +2.0 ps after detailed placement
   * - clock trees
     - 486
     - 16 engine gate copies, five always-on leaf copies, two repeaters; setup +0.1 ps, hold +4.7 ps
   * - global route
     - 614
     - overflow 0; setup -25.0 ps (TNS -398), hold -5.1 ps, the misses from ``credit_count`` to the tag field gates
   * - detailed route
     - 2,341
     - 54,515 / 7,422 / 5,650 / 269 / 8 / 1 / 1 / 0 violations after iterations 0 to 7
   * - ECO, first pass
     - 71 + 399 + 1,205
     - 32 slew repairs (47 buffers) on the extraction with via resistance; setup -44.8 ps before, -9.9 ps on the
       repair's estimate (after one GRT-0703), -26.9 ps after its route; hold -11.0 to +9.0 ps; 387 cells changed or
       added (296 hold buffers), 761 nets rerouted, no DRT-1231
   * - ECO, second pass
     - 78 + 564 + 170
     - four threshold-voltage swaps, -26.9 to -13.7 ps, wires kept; six spare gates of the stage buffer left
   * - clock gates
     - 103
     - six ``ICGx1_ASAP7_75t_R`` to ``_SL`` (the spare gates 2 to 7); setup -13.7 to +3.2 ps, hold +9.0 ps
   * - final stage
     - 543
     - utilization 52.7%; 109,397 cells, 0.5% SLVT; setup +3.4 ps, hold +9.0 ps

Sign-off
--------

``make signoff THREADS=12`` in the same clone, 5,335 s: ``SIGNOFF FAIL a2a_pull (not signed off): 25 passed;
failed: clocks; open: electrical``, and 9 of 9 own steps passed. Items as sign-off printed them:

.. code-block:: text

   slack        63 of 63 items passed
   electrical   10 of 19 items passed; slew 77 pins over at SS, worst u_engine._11713_/A 0.3555 ns (at most 0.32);
                24 pins over at TT and 28 at FF, worst u_engine.u_tag_table.g_tag[64].u_field_gate.u_cell/SE
                0.3351 and 0.3511 ns
   passed       size, structure, bench, design, equiv, crossings, coverage, lvs, placement, rtl, gatesim, drc,
                mutants, power, grid, parasitics, corners
   clocks       24 of 26 items passed; the two failures are the pending rows for clock slew and port skew, under
                which nothing failed; clock slew 59.784 ps at TT at u_engine.u_tag_table.g_tag[89].fields[12]_reg/CLK
                (at most 60), port skew 48.4 ps at SS at u_aon_ctrl.gate_enable_reg/CLK (at most 55.6)
   passed       macros, ir, exceptions, constrained, sdc

Sign-off's figures: setup +3.3 ps at SS in ``func`` and +4.5 ps in ``eng_off``, hold +9.0 ps at FF, IR drop 2.34%,
83.1 mW at TT, 109,397 cells, utilization 52.7%.

Own checks of ``make signoff`` on r32's final database: the floorplan check, the SLVT share (0.5% of 109,397
cells), reset reach, the power-down simulation (856 clamps), reset X on both netlists, scan shift, idle power (2.2%)
and the own IR check (1.98% at 1.25 times full-rate power) passed, and each fault case failed as intended.

Causes
------

- Signal slew at SS, nets of r31. The loads of ``u_engine._2477_`` and ``_8767_`` (``BUFx2``) and ``place11512``
  (``BUFx6f``) read 0.3555 ns, as in r31 (0.364 ns). The flow's extraction now has the via resistance, and the
  flow's own final report lists the same pins, but the ECO's design repair judges slew on placement estimates,
  which have no vias, so it never saw them. ``43b190c`` adds a step to the second ECO pass that judges slew on the
  layout's own SPEF and sizes the drivers up. Trial t5 ran that pass on r32's first-pass layout (``THREADS=3``): in
  three rounds it took ``_2477_`` and ``_8767_`` to ``BUFx3`` and ``place11512`` to ``BUFx10``, and kept the wires
  of the threshold-voltage swaps; six nets were left to the router.
- Signal slew on scan-enable pins. The scan-enable pins of the field and count gates of tags 64 to 78 and of some
  count registers read up to 0.3511 ns at FF (more than at SS, 0.332 ns in our session on sign-off's SS
  parasitics). Their net (75 loads in a box of 14 by 26 um) is driven by a ``BUFx24``, the largest buffer, so the
  step of ``43b190c`` leaves it; r31's sign-off did not list these pins. In r31 one ``BUFx24`` drove all 76 loads of
  that net from the bottom of its box; in r32 the first ECO pass's repair, which lifts the case analysis on
  ``scan_en``, put a second ``BUFx24`` below it for 74 of them, and the router's tree for that net reads 7.6 kOhm in
  all in sign-off's SS parasitics, with the driver's own output slew at 12 ps. ``eaf13f9`` splits the loads of a
  driver that is already the largest cell, the far half on a copy of the driver. Trial t6 ran the second pass of
  ``eaf13f9`` on the same layout (``THREADS=3``): the three resizes of t5 and a split of 37 loads, and no pin over
  300 ps after two rounds (the split nets judged without wires, since the SPEF has none for them).

What r32 leaves
---------------

- Signal slew: a new run from the second ECO pass with ``43b190c`` for the nets of r31, and a mend for the
  scan-enable nets, found from their cause.
- The tool row for the reset crossing was tried again with signoff 1.6d (the narrowed entry on the floorplanned
  netlist of the RTL before ``2d87d5c``): ``PASS crossings 13 of 13``, as before, so it stays.
