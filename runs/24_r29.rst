Run r29
=======

Run r27 (record "Run r27") missed only setup, and run r28, its layout taken through both ECO passes of ``323fa72``,
missed by 3.6 ps on one endpoint that the second pass's route had made. This record traces the gap between the ECO's
estimate and its routed layout on r28's databases, gives the change to the second pass and its trials on r28's
first-pass layout, and run r29, the whole run with it.

Where the routed layout loses what the repair estimated
-------------------------------------------------------

Timed in a session of our own (slow corner, SDC read after the SPEF) on r28's databases, each with its own SPEF:

- Second pass. ``u_engine.u_tag_table.g_tag[10].u_field_gate.u_cell/ENA`` read +2.46 ps on the first pass's layout
  and -3.58 ps on the second's. Every stage of the path is the same to within 0.01 ps up to ``place9170/Y`` (BUFx5,
  64 loads), whose wire to ``u_engine._66461_/A3`` went from 50.7 to 55.4 ps (slew 175 to 186 ps) while the net's
  total capacitance fell from 17.3 to 16.5 fF. The only edit on the net was a load, ``u_engine._65841_``, swapped from
  ``AND3x1_ASAP7_75t_R`` to ``AND3x1_ASAP7_75t_SL``. The swap keeps every pin, but the ECO took up the wires of every
  net on a changed cell, so the router routed the 64-load net again, with another tree. The repair had estimated the
  net from its placement and put the endpoint above its 5 ps aim.
- First pass. ``u_engine.read_done_peer[4]_reg/D`` read +2.00 ps on the detailed route and -1.59 ps after the pass.
  Here the loss is on ``place14624``'s net (32 loads): its wire to ``place14623/A`` went from 76.6 to 79.8 ps. The pass
  changed 470 cells: 349 hold buffers, 73 other buffers, 22 resized and 26 swapped between threshold voltages.
- Of the 108,630 nets that the first pass's layout shares with the detailed route, 1,685 changed their extracted
  capacitance by more than 0.1 fF, 177 by more than 1 fF (the SPEFs compared net by net). After the second pass, which
  took up the wires of 61 nets, 113 changed. So the router disturbs few nets beyond those whose wires were taken up,
  and the loss comes from long nets routed again with another tree.

An ECO of our own on r28's first-pass layout then showed that taking the wires up is not only the ECO's doing: a cell
swapped by ``odb`` keeps the wires on its pins, but the end of an incremental global route (``global_route
-end_incremental``) takes up the wires of every net on a cell that changed while it ran.

The second pass: threshold-voltage swaps in place
-------------------------------------------------

``3c9f27d`` changes the second ECO pass. It no longer runs the whole repair with an incremental global route and a
route. It runs the setup repair with threshold-voltage swaps alone (``repair_timing -sequence vt_swap`` with the
other moves off), aiming 3 ps above zero, and no incremental global route. The ASAP7 RVT, LVT and SLVT twins of a cell
have the same outline and the same pin and obstruction shapes on every routing and cut layer (they differ in their
implant layers only), so each swap keeps its wires, and the ECO leaves them in place. After each round of the repair
the routed layout's SPEF is read again, and another round runs while setup is below zero. The routing session counts
the nets of two or more pins that have no wire; with none, and a clean input layout, the router does not run. The
first pass is unchanged: its incremental global route takes up the wires of every changed cell's nets in any case.

Trials on r28's first-pass layout (``10_eco.odb`` with its SPEF, 4 threads, folders of their own):

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - v0
     - the swap-only repair at a 2 ps aim, the design reported unrouted to the repair as in the first pass
     - 2 cells swapped (``u_engine._43735_`` AO222x2 and ``place14620`` BUFx5, RVT to SLVT); setup -1.59 to +2.03 ps
       with the SPEF read again, limited by an untouched endpoint; hold +6.63 ps unchanged
   * - v1
     - the same with the design reported routed
     - the session ended at the first swap, in the global router's callback (``GRouteDbCbk::instItermsDirty``)
   * - p2
     - ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of the change, with the incremental global route still started
     - 4 cells swapped, +4.35 ps in the edit session; but the written layout had 18 nets without a wire (those of the
       four cells), its new extraction had no entry for them, and the routing session read +5.3 ps on it. This is
       how the incremental global route was found to take the wires up
   * - p3
     - ``3c9f27d``: no incremental global route, the router run only when a net has no wire
     - 4 cells swapped, 0 nets without a wire, the router not run; setup -1.6 to +4.3 ps both in the edit session and
       on the layout extracted again (its SPEF equal net by net to the input's), hold +6.6 ps; 405 s

Run r29
-------

``make signoff THREADS=12`` in a fresh clone of ``3c9f27d`` with an empty build folder, pinned to 12 cores, started at
00:30. When the second ECO pass had reported, and before the final stage ended, we pulled ``84bfb69`` into the clone,
which empties ``signoff/pending`` (the setup row) and changes only the README and this record besides. So every stage
ran at ``3c9f27d`` and sign-off read the empty pending list of ``84bfb69``. No stage ran twice.

Up to the detailed route, r29 repeated r27 exactly: the same synthesized netlist (checksum), the same global placement
(iteration 827, overflow 0.194, HPWL 758,773,957) and the same router counts. The first ECO pass repeated r28's
(-36.7 ps before, 470 cells, the same three DRT-1231 stops at scan-enable pins, -1.6 ps and hold +6.6 ps after its
route), although r28 ran it at 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r29
   * - synthesis, floorplan, grid
     - 109, 19, 139
     - as r27
   * - global placement, scan, detailed placement
     - 1,203, 36, 149
     - as r27
   * - clock trees
     - 356
     - setup -7.9 ps (TNS -11.5), hold +0.8 ps
   * - global route
     - 567
     - setup -28.1 ps (TNS -69.1), hold -3.9 ps
   * - detailed route
     - 2,158
     - 55,415 / 7,860 / 6,248 / 613 / 133 / 15 / 9 / 9 / 0 after iterations 0 to 8
   * - ECO, first pass
     - 56 + 296 + 2,612
     - setup -36.7 to -1.6 ps, hold -9.9 to +6.6 ps; slew repair 20 resized and 71 buffers, setup 2 buffers
       removed, 22 resized and 1 inserted (one GRT-0703), 349 hold buffers, ``rebuffer20424`` deleted unconnected;
       route clean in its fourth session after three DRT-1231 stops
   * - ECO, second pass
     - 66 + 256 + 213
     - four cells swapped to SLVT in one round, wires kept, router not run; setup -1.6 to +4.3 ps, hold +6.6 ps
   * - final stage
     - 539
     - utilization 52.72%; setup +4.3 ps (TNS 0), hold +6.6 ps at FF
   * - sign-off and own checks
     - 4,776 (sign-off)
     - ``SIGNOFF PASS``, every own check passed

Sign-off
~~~~~~~~

The sign-off command's verdict was ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. ``make signoff`` ended with 8 steps passed and 0 failed, and ``runs/signoff.csv``
is this run's. Its timing equals the flow's last report: the same worst setup endpoint at +4.347 ps and hold at
+6.629 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - r29
     - r27
   * - ``slack``
     - passes: setup +4.3 ps at SS in ``func`` and ``eng_off`` (``credit_count[0]_reg`` to
       ``u_engine.u_tag_table.g_tag[21].u_field_gate.u_cell/ENA``), output setup +13.4 ps at SS (to ``req_desc[64]``);
       hold +6.6 ps at FF (``u_engine.u_cursor.writeback_address[7]_reg`` to the cursor macro's ``wd_in[7]``), +27.5 ps
       at SS; ``shift`` setup +918 ps
     - setup -1.7 ps, output setup -0.6 ps, hold +0.13 ps
   * - ``electrical``
     - passes: worst slew 0.306 ns at SS (``u_engine._46022_/A``), 0.286 ns at FF; worst load 15.4 fF of 23.0
     - the same slew
   * - ``ir``
     - passes: ``VDD`` 1.21%, ``VDD_ENG`` 1.70% (11.9 mV at the tag macro), ``VSS`` 2.33% (16.3 mV at the base macro)
     - the same
   * - ``clocks``
     - passes: slew 43.2 ps at TT, port-register spread 30.9 ps at SS (limit 55.6 ps)
     - 43.1 ps, 30.8 ps
   * - ``routing``, ``drc``, ``lvs``
     - pass: 0 shorts, 0 rule violations, 0 of 109,845 nets open; 258 deck rules on 115 of 572 windows, no judged
       marker; 0 LVS shorts and opens
     - the same
   * - ``power``
     - passes: 83.14 mW on the workload at TT (macros 52.7 mW)
     - 83.1 mW

The own checks of ``make signoff`` on the final database: floorplan 17 of 17, SLVT 0.5% of 109,723 cells (limit 25%),
power-down simulation passed (0 output bits and 0 always-on inputs unknown, 24 bases read back, 6 rail cycles with
the quick power-ups), reset X on the synthesized and the final netlist, scan shift (18 of 18 chains deliver, 129 to
1,531 flops), idle power 2.1% of full load (limit 15%), own IR drop 1.96% at 1.25 times full-rate power; each fault
case failed as intended.

What r29 leaves
~~~~~~~~~~~~~~~

- Setup is met by 4.3 ps and hold at FF by 6.6 ps: small margins, on sign-off's own extraction, with the
  uncertainty and derates of the specification unchanged.
- The first ECO pass still loses 7.6 ps between its estimate and its route (+6.0 to -1.6 ps, as in r28); the second
  pass recovers it with four swaps. A layout whose first pass left a miss that threshold-voltage swaps cannot close
  (paths already in SLVT) would need the first pass again.
- The ECO's route stops on DRT-1231 at scan-enable pins three times a run; the route loop handles it.
- CI's time aim of 20 minutes stays open (record "Global placement time").
