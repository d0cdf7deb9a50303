Runs r35 and r36
================

Run r35 is ``make signoff`` of the grid fix ``ab804f2`` from a clean checkout with an empty build folder, with
nothing seeded, with the grid-layer DRC of ``2a177ba`` run on its GDS and ``make handoff`` with the model check on its
final database. Run r36 is ``make signoff`` of ``2a177ba``, whose ``make signoff`` runs the grid-layer DRC on the
final GDS as one of its steps, in the same way, with ``make handoff`` and the model check on its final database. Run
r36 is the signed-off run.

The fault
---------

Run r34's GDS broke the kit's M8.L.1 (minimum feature length of M8, 40 nm) at (187.226, 253.269) um, a point that
sign-off's drc, which reads a sample of the die's 10 um windows, did not read. The grid script bridged the
``VDD_ENG`` strap of one engine rectangle, which ends at x = 180.88 um, to the strap of the other, which begins at
x = 187.226 um, over their shared height. The first strap's top is 253.269 um and the second's 253.270 um, so the
merged shape had a 1 nm edge where the bridge enters the second strap. From ``ab804f2`` a bridge's long edge either
lines up with both straps' edges or lies at least the layer's minimum step (MINSTEP, 40 nm) inside both; this bridge
now tops out at 253.229 um. The grid stage's DEF of ``ab804f2`` differs from that of ``fb86fdd`` in this one shape.

``python3 scripts/grid_drc.py`` of ``2a177ba`` (the flow's deck, cut to its rules from M7 to V9, as ``make
check-grid-drc`` runs it) on GDS files of the grid stage's shapes alone, written from each grid stage's database by a
script that is not committed:

.. code-block:: text

   grid stage of fb86fdd (r34's grid)   FAIL: M8.L.1, 1 marker, edge (187.226,253.269;187.226,253.27)
   grid stage of 84bfb69 (release 1.0)  FAIL: the same marker
   grid stage of ab804f2                PASS, in 70 s
   each: 28 V6.M7.AUX.2 and 399 V7.M8.AUX.2 markers, not judged

The grid stage of ``84bfb69`` was rebuilt in a clean clone for this. No later stage draws on M8, so release 1.0's
GDS holds the same edge.

Run r35
-------

``make signoff THREADS=12`` in a fresh clone of ``ab804f2`` with no build folder, pinned to cores 0 to 11, started at
03:18 and ended at 07:28 (15,023 s). CI of ``2a177ba`` ran beside it on cores 12 to 14 in its first 36 minutes
(placement and the trees), and the later checks below ran on the same three cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r35
   * - synthesis, floorplan, grid
     - 86, 18, 128
     - the netlist of r31 to r34 (SHA-256 ``2e83a630...``); the grid with the one bridge changed
   * - global placement, scan, detailed placement
     - 1,011, 36, 162
     - iteration 812, overflow 0.192, HPWL 756,739,375, as r34
   * - clock trees
     - 537
     - setup +0.1 ps, hold +4.7 ps, as r34
   * - global route
     - 658
     - overflow 0, setup -25.0 ps (TNS -398.3 ps), hold -5.1 ps, as r34
   * - detailed route
     - 2,637
     - 54,515 / 7,422 / 5,650 / 269 / 8 / 1 / 1 / 0 after iterations 0 to 7, as r34
   * - ECO, first pass
     - 55 + 383 + 1,176
     - setup -44.8 to -26.9 ps, hold -11.0 to +9.0 ps, 387 cells changed or added, 761 nets rerouted, no DRT-1231,
       as r34
   * - ECO, second pass
     - 59 + 741 + 1,180
     - threshold-voltage rounds at -13.7 ps, 8 nets rerouted, 0 violations, as r34
   * - clock gates
     - 121
     - six spare gates to SLVT; setup -13.7 to +3.2 ps, hold +9.0 ps, as r34
   * - final stage
     - 489
     - 109,398 cells, 0.5% SLVT, utilization 52.69%, cell area 17,976.1 um2; setup +3.4 ps, hold +9.0 ps, as r34
   * - sign-off and own checks
     - 5,503 (sign-off, its routing check last)
     - ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``;
       10 of 10 steps of ``make signoff``

The stages to the GDS took 9,477 s. The detailed router peaked at 22.1 GB (resident size sampled every 20 s). Run
r34's build folder is gone, so r35 is compared with r34's records only: every stage figure above equals r34's, and
``runs/signoff.csv`` as sign-off rewrote it equals r34's. The final DEF holds the changed bridge.

``python3 scripts/grid_drc.py`` of ``2a177ba`` on r35's ``final.gds``, with its output in a scratch folder, on cores
12 to 14 beside sign-off: ``PASS: 0 judged markers, 427 not judged, 60 rules`` (28 V6.M7.AUX.2 and 399 V7.M8.AUX.2,
as on the grid stage alone) in 466 s.

``make -j6 handoff THREADS=2`` on r35's final database, then ``make check-handoff-model`` at each corner and ``make
check-handoff-model-fault``, on cores 12 to 14 beside run r36's first stages: the model check passed at each corner
with the slacks of r34 (largest difference 0.42, 0.39 and 0.40 ps), and the fault case failed on all four
arcs. The clock insertion table, the port spans and the early arrivals of the outputs equal the integration notes'
r34 figures.

Run r36
-------

``make signoff THREADS=12`` in a fresh clone of ``2a177ba`` with no build folder, nothing seeded, pinned to cores 0
to 11, started at 14:28 and ended at 17:46 (11,903 s). Beside it, cores 12 to 14 ran only r35's hand-off and model
checks (its first 10 minutes) and the layout picture.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r36
   * - synthesis, floorplan, grid
     - 101, 21, 104
     - netlist, grid stage's database and final DEF and netlist byte for byte equal to r35's
   * - global placement, scan, detailed placement
     - 856, 30, 120
     - iteration 812, overflow 0.192, HPWL 756,739,375
   * - clock trees
     - 402
     - setup +0.1 ps, hold +4.7 ps
   * - global route
     - 507
     - overflow 0, setup -25.0 ps (TNS -398.3 ps), hold -5.1 ps
   * - detailed route
     - 1,832
     - 54,515 / 7,422 / 5,650 / 269 / 8 / 1 / 1 / 0 after iterations 0 to 7
   * - ECO, first pass
     - 57 + 292 + 773
     - setup -44.8 to -26.9 ps, hold -11.0 to +9.0 ps, 387 cells changed or added, 761 nets rerouted, no DRT-1231
   * - ECO, second pass
     - 148 + 636 + 818
     - threshold-voltage rounds at -13.7 ps, 8 nets rerouted, 0 violations
   * - clock gates
     - 193
     - six spare gates to SLVT; setup -13.7 to +3.2 ps, hold +9.0 ps
   * - final stage
     - 350
     - 109,398 cells, 0.5% SLVT, utilization 52.69%, cell area 17,976.1 um2; setup +3.4 ps, hold +9.0 ps
   * - sign-off and own checks
     - 4,663 (sign-off 4,553, its routing check last)
     - ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``;
       ``signoff: 12 steps passed, 0 failed``

Stage times are the differences between the ends of the stages' logs. The stages to the GDS took 7,240 s, against
r35's 9,477 s, which shared the machine with CI for its first 36 minutes; the detailed router peaked at 21.9 GB
(resident size sampled every 20 s). The final GDS equals r35's apart from the dates in its library and cell headers,
and the final SPEF apart from its date line. Sign-off's report of r36 gives every figure, item and note of r35's
report, apart from the paths of its build folder; the own checks printed the same lines as in r35.

``make check-grid-drc`` on the final GDS, the step of ``make signoff`` that r35 did not have:

.. code-block:: text

   grid-drc: build/a2a_pull/final.gds, 60 rules of M7 to V9 (deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc)
     V6.M7.AUX.2            28 markers  not judged
     V7.M8.AUX.2           399 markers  not judged
   grid-drc: PASS: 0 judged markers, 427 not judged, 60 rules

``make check-grid-drc-cases`` in the same run: the flush straps passed, and the 1 nm step failed on one M8.L.1 marker
alone, as it must. Sign-off's drc ran on 115 of the die's 572 windows, as in r35.

``make -j6 handoff THREADS=2`` on r36's final database, pinned to cores 0 to 14 with the machine otherwise idle,
wrote the 25 files in 173 s (commit ``2a177ba`` in ``MANIFEST.tsv``). Against r35's views, the LEF, netlists, UPF,
the six timing models, ``pins.tsv``, ``clock_insertion.tsv`` and the bump files are byte for byte the same; the GDS,
the SPEF files and the SDC differ only in their dates, and the reports in the database's hash and folder paths.
``make check-handoff-model`` passed at each corner and ``make check-handoff-model-fault`` failed on all four arcs:

.. code-block:: text

   corner    crd_count[0] setup / hold      req_valid setup / hold        largest difference
   slow      1470.89 / -407.08, equal       51.82 / 845.86 flat           0.42 ps
   typical   1394.49 / -315.90, equal       325.61 / 614.49 flat          0.39 ps
   fast      1349.89 / -263.75, equal       478.91 / 485.09 flat          0.40 ps

A scratch script (not committed) of the model check's set-up read, on r36's slow views, 1428.30 ps of setup and
-449.02 ps of hold slack on ``crd_count[0]`` flat with 5% cell and net derates, and 935.28 ps of setup slack on the
model with an ideal clock; the views' ``outputs_slow.tsv`` gives ``req_valid`` 203.3 ps and ``dma_addr[55]`` 456.3 ps
between early and late arrival. These are the integration notes' figures.

Figures before and after
------------------------

Sign-off's figures of r34 (its record) and r36 (this run) are the same:

.. code-block:: text

   item                          r34                          r36
   verdict                       SIGNOFF PASS, 27 passed      SIGNOFF PASS, 27 passed
   make signoff steps            10 of 10                     12 of 12
   setup at SS / hold at FF      +3.1 / +9.0 ps               +3.1 / +9.0 ps
   clock slew at TT              59.784 ps (limit 60)         59.784 ps
   port skew at SS               48.4 ps (limit 55.6)         48.4 ps
   signal slew at SS             0.2975 ns (limit 0.32)       0.2975 ns
   IR drop VDD / VDD_ENG / VSS   1.21 / 1.70 / 2.34%          1.21 / 1.70 / 2.34%
   power at TT                   83.1 mW                      83.1 mW
   cells, utilization            109,398, 52.7%               109,398, 52.7%
   sign-off drc                  0 judged, 115 of 572 windows 0 judged, 115 of 572 windows
   grid-layer DRC, whole die     not run (1 M8.L.1 marker)    0 judged markers, 60 rules

The r34 grid-layer DRC figure is that of its grid stage, rebuilt at ``fb86fdd``, as told above; r34's final GDS is
no longer on the machine.
