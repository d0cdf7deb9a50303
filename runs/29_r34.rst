Run r34
=======

Run r34 is ``make signoff`` of the current RTL (the always-on control of ``2d87d5c``) from a clean checkout with an
empty build folder, with nothing seeded, and ``make handoff`` with the model check on its final database.

The run
-------

``make signoff THREADS=12`` in a fresh clone of ``0039ad0`` with no build folder, pinned to cores 0 to 11, started at
14:31 and ended at 18:38 (14,806 s). No other run shared the machine. Every stage ran once, at ``0039ad0``; the later commit
``92fa594`` changes two documents only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r34
   * - synthesis, floorplan, grid
     - 105, 18, 123
     - the netlist of r31 to r33 (same SHA-256)
   * - global placement, scan, detailed placement
     - 1,121, 37, 141
     - iteration 812, overflow 0.192, HPWL 756,739,375, as r31; setup +2.0 ps after detailed placement
   * - clock trees
     - 468
     - report equal to r32's: setup +0.1 ps, hold +4.7 ps
   * - global route
     - 545
     - report equal to r32's but for the run time: overflow 0, setup -25.0 ps (TNS -398.3 ps), hold -5.1 ps
   * - detailed route
     - 2,431
     - 54,515 / 7,422 / 5,650 / 269 / 8 / 1 / 1 / 0 after iterations 0 to 7, as r32
   * - ECO, first pass
     - 60 + 357 + 1,095
     - report equal to r33's but for the run time: setup -44.8 to -26.9 ps, hold -11.0 to +9.0 ps, 387 cells changed or
       added, 761 nets rerouted, no DRT-1231
   * - ECO, second pass
     - 56 + 855 + 1,232
     - report equal to r33's but for the run time: four threshold-voltage swaps (-26.9 to -13.7 ps), the slew step's
       edits, 8 nets rerouted, 0 violations
   * - clock gates
     - 141
     - six spare gates to SLVT; setup -13.7 to +3.2 ps, hold +9.0 ps
   * - final stage
     - 653
     - 109,398 cells, 0.5% SLVT, utilization 52.69%; setup +3.4 ps, hold +9.0 ps
   * - sign-off and own checks
     - 5,368 (sign-off)
     - ``SIGNOFF PASS``, 10 of 10 steps passed

The detailed router peaked at 22.9 GB (resident size sampled every 20 s).

The rebuild against the runs it replaces
----------------------------------------

Run r33's final database was put together from the stages of runs r31 (to detailed placement), r32 (the trees and
both routes) and r33 (the ECO and later stages). r34 rebuilt every stage and gave the same layout: its final netlist
and DEF are byte for byte those of r33, its final SPEF differs from r33's in the header's date alone, and its GDS,
compared record by record, differs only in the creation dates of the library and its structures (23,554,374
records). Every stage report above equals that of the run it repeats but for its run time.

Sign-off
--------

``make signoff THREADS=12``: ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``, and 10 of 10 steps passed (the floorplan, SLVT and reset reach checks on the final
database, the own checks, the own IR check and the fault case of each). The figures are those of r33: setup +3.1 ps at
SS, hold +9.0 ps at FF, clock slew 59.784 ps at TT at ``u_engine.u_tag_table.g_tag[89].fields[12]_reg/CLK`` (limit
60 ps), port skew 48.4 ps at SS (limit 55.6 ps), signal slew 0.2975 ns at SS (limit 0.32 ns), IR drop 1.21%, 1.70% and
2.34% on ``VDD``, ``VDD_ENG`` and ``VSS``, 83.1 mW at TT, 109,398 cells. ``runs/signoff.csv``, which the run
recorded, equals r33's. Items as sign-off printed them, in the order they ended:

.. code-block:: text

   passed       size, structure, bench, placement, design, equiv, grid, crossings, coverage, mutants, rtl, gatesim,
                drc, lvs, power, macros, parasitics, electrical (19 of 19), slack (63 of 63), corners, ir,
                exceptions, constrained, clocks (24 of 24), sdc, routing (6 of 6), goals

Own checks: utilization 52.7%, SLVT 0.5% of 109,398 cells, the reset reach check passing, the power-down four-state
simulation passing (856 clamps, 0 unknown outputs, 24 bases read back), reset X on both netlists, 18 of 18 scan chains,
idle power 2.2% (0.927 of 42.140 mW), own IR drop at 1.25 times full-rate power 1.98%, 1.52% and 1.56%; each fault
case failed as intended.

The reset crossing stays open as the ``tool:`` row of ``signoff/pending``: the crossings check passed 11 of 11 items
on this netlist, and ``make check-reset-reach`` stands in for it. The sign-off command is still version 1.6d, with
which the row was last tried.

Hand-off views
--------------

``make -j6 handoff THREADS=2`` on r34's final database wrote the 25 files of the manifest in 180 s (commit
``0039ad0`` in ``MANIFEST.tsv``), the SPEF of each corner taken from sign-off's parasitics of this ``final.odb``.
``make check-handoff-model`` passed at each corner and ``make check-handoff-model-fault`` failed on all four arcs:

.. code-block:: text

   corner    crd_count[0] setup / hold      req_valid setup / hold        largest difference
   slow      1470.89 / -407.08, equal       51.82 / 845.86 flat           0.42 ps
   typical   1394.49 / -315.90, equal       325.61 / 614.49 flat          0.39 ps
   fast      1349.89 / -263.75, equal       478.91 / 485.09 flat          0.40 ps

Three sessions of our own on the same views and database gave the other figures of the integration notes: with 5%
derates the flat ``crd_count[0]`` slack at the slow corner reads 1428.30 ps for setup and -449.02 ps for hold, and the
slow model with an ideal clock reads 935.28 ps of setup slack. ``make layout-picture`` drew ``runs/r34-layout.png``.
