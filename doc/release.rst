Release 1.0
===========

Release 1.0 stands for the RTL before ``2d87d5c``, which changed the always-on control (the clamps of the base
table's inputs and the root clock gate). The RTL from ``2d87d5c`` to before ``476ef4c`` is signed off by run r36
(record "Runs r35 and r36"): ``make signoff THREADS=12`` of ``2a177ba`` from a clean checkout with an empty build
folder gave ``SIGNOFF PASS a2a_pull: 27 passed`` with 12 of 12 steps of ``make signoff``, and the hand-off views that
the integration notes describe are ``make handoff`` of r36's final database, with the model check passing at each
corner. The current RTL, with the byte-count update queue of ``476ef4c``, has no finished layout and is not signed
off. The release bars (``signoff run ... --release``) have not been run on r36 or later, so no release covers the
current RTL. The rest of this note
describes release 1.0 as it was built and judged.

Release 1.0's GDS breaks the kit's M8.L.1 (minimum feature length of M8, 40 nm) at (187.226, 253.269) um: an M8
bridge of the power grid between two offset ``VDD_ENG`` straps leaves a 1 nm edge where it joins the second strap.
Sign-off's drc, which reads a sample of the die's 10 um windows, did not read that point, and its ``SIGNOFF PASS``
below does not cover it. The check of ``make check-grid-drc`` (the flow's deck from M7 to V9 on the whole die) found
this one marker on the shapes of ``84bfb69``'s power grid stage, rebuilt in a clean clone and written to GDS by a
script that is not committed; no later stage draws on M8. The grid of ``ab804f2`` and later keeps every bridge edge
either flush with both straps or at least the layer's minimum step inside them, and r36's layout passes the
check.

Release 1.0 of ``a2a_pull`` is commit ``84bfb69``, as built and judged by run r29 (record "Run r29"):
``make signoff THREADS=12`` in a fresh clone of ``3c9f27d`` with an empty build folder, pinned to 12 cores. Before its
final stage ended, the clone took in ``84bfb69``, which empties ``signoff/pending`` and changes only the README and
the run record besides. So every stage ran on the flow, RTL and constraints that ``3c9f27d`` and ``84bfb69`` share,
and sign-off and the release run read ``84bfb69``. A clean checkout of ``84bfb69`` runs the same stages and the same
checks. The commits after it change only the records, the documentation and ``runs/signoff.csv``.

What is signed off:

- ``make signoff``: ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record``, and 8 of 8 steps passed (the floorplan and SLVT checks on the final database, the own checks
  and their fault cases, the own IR check and its fault case);
- ``signoff run signoff/a2a_pull.toml -D flow_build=build/a2a_pull -j 12 --release --out build/signoff_release``
  on the same clone and final database, with nothing pending: ``SIGNOFF PASS a2a_pull: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults`` (the record check, 18 of 18 items, applies under the release bars),
  in 5,207 s on 12 cores.

Its figures (sign-off on r29's final database):

.. list-table::
   :header-rows: 1

   * - Item
     - r29
   * - timing, every mode and corner
     - setup +4.3 ps at SS (``func``, ``eng_off``), output setup +13.4 ps, hold +6.6 ps at FF
   * - slew, load
     - worst slew 0.306 ns at SS against 0.32 ns; worst load 15.4 fF against 23.0 fF
   * - static IR drop at workload power
     - ``VDD`` 1.21%, ``VDD_ENG`` 1.70%, ``VSS`` 2.33% against 2.4%
   * - clocks
     - slew 43.2 ps at TT against 60 ps; port-register spread 30.9 ps at SS against 55.6 ps
   * - routing, DRC, LVS
     - 0 shorts, 0 rule violations, 0 of 109,845 nets open; no judged DRC marker; 0 LVS shorts and opens
   * - power
     - 83.1 mW on the workload at TT
   * - area
     - die 53,907 um2, cells 17,991 um2, utilization 52.7%, SLVT 0.5% of 109,723 cells

Open items, which do not stop the release but are known: setup and hold margins are small (4.3 and 6.6 ps); the
ECO's first pass loses about 7.6 ps between its estimate and its route, which its second pass recovers by
threshold-voltage swaps; the ECO's route stops on DRT-1231 at scan-enable pins three times a run and starts again in
a new session; CI takes 27 minutes on the landing machine and 44 on 3 cores beside a run, against an aim of 20.

Release 1.0's hand-off views are those of r29 (``make -j2 handoff THREADS=2``, 25 files). The model check of its
timing views passed at all three corners, every arc within 0.39 ps, and its fault case failed on all four arcs. The
integration notes give the views of run r36, on the current RTL.

Known limits of the views, whatever the release: the SRAM macros are abstract (no layout, typical-only timing views),
and their power is an estimate (in sign-off the Liberty power plus the requirements' figure, in the own analysis the
requirements' figure); the timing models are approximate where the integration notes say so.

How each result is rebuilt, from a clean checkout with ``FLOW_HOME`` set to the flow's installation:

.. list-table::
   :header-rows: 1

   * - Result
     - Command
   * - final database, DEF, netlist, GDS
     - ``make final THREADS=12``
   * - sign-off and the own checks, with ``runs/signoff.csv``
     - ``make signoff THREADS=12``
   * - the release verdict
     - ``signoff run signoff/a2a_pull.toml -D flow_build=build/a2a_pull -j 12 --release --out build/signoff_release``
       after ``make signoff``
   * - hand-off views and their manifest
     - ``make handoff`` after ``make signoff``
   * - black-box timing model test and its fault case
     - ``make check-handoff-model``, ``make check-handoff-model-fault``
   * - CI
     - ``make ci`` (``.ci/run`` on a clean checkout)
