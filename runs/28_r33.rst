Run r33
=======

Run r33 repeats run r32 from the ECO with the second pass's slew step (``43b190c``, ``eaf13f9``): each driver of a
signal net with a load over 300 ps on the layout's own extraction takes the next larger cell of its kind, and a
driver that is already the largest has its loads split, the far half on a copy of it (record "Run r32").

The run
-------

A fresh clone of ``eaf13f9``, pinned to cores 0 to 11, with the build folder seeded by r32's results up to the
detailed route and their content stamps (the same RTL, constraints and stage scripts up to there). ``make final
THREADS=12`` stopped in the first ECO pass's routing session: the kernel ended the router at 21.9 GB, with r32's
sign-off and trial t6 running beside it on the 48 GB machine. The run script went on to ``make signoff THREADS=12``,
whose ``final`` prerequisite ran the ECO again from its start. Before that reached sign-off, the clone took in
``f55961c``, which changes only ``signoff/pending`` (the rows that r32 no longer needs, and the signal slew row, so that
r33's sign-off judges it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r33
   * - synthesis to detailed route
     - as r32
     - r32's results
   * - ECO, first pass
     - 72 + 432 + 1,258
     - as r32: setup -44.8 ps before, -26.9 ps after its route; hold +9.0 ps; 387 cells changed or added, 761 nets
       rerouted
   * - ECO, second pass
     - 69 + 818 + 1,037
     - four threshold-voltage swaps (-26.9 to -13.7 ps); the slew step sized ``u_engine._2477_`` and ``_8767_`` from
       ``BUFx2`` to ``BUFx3`` and ``place11512`` from ``BUFx6f`` to ``BUFx10``, and split 37 of the 74 scan-enable
       loads of ``load_slew20260`` (``BUFx24``) onto a copy; 9 nets routed, 211, 20, 9 and 0 violations after
       iterations 0 to 3
   * - clock gates
     - 102
     - six spare gates to SLVT; setup -13.7 to +3.2 ps, hold +9.0 ps
   * - final stage
     - 481
     - 109,398 cells, 0.5% SLVT, utilization 52.7%; setup +3.4 ps, hold +9.0 ps; no pin over the slew limit in the
       flow's own report (extraction with via resistance)

Sign-off
--------

``make signoff THREADS=12``: ``SIGNOFF PASS a2a_pull: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``, and 10 of 10 steps passed. Figures: setup +3.1 ps at SS, hold +9.0 ps at FF, clock slew 59.8 ps at TT, port skew 48.4 ps at SS, IR drop 2.34%, 83.1 mW at TT, 109,398 cells. Items as sign-off printed them, in the order they ended:

.. code-block:: text

   passed       size, structure, bench, placement, design, equiv, coverage, crossings, gatesim, rtl, power, mutants,
                drc, grid, lvs, parasitics, electrical (19 of 19), slack (63 of 63), corners, macros, ir,
                clocks (24 of 24), constrained, exceptions, sdc, routing (6 of 6), goals

The clock slew that sign-off's typical-corner parasitics give, read in a session of our own on r33's final database,
is 59.8 ps at ``u_engine.u_tag_table.g_tag[89].fields[12]_reg/CLK`` against 60 ps, as in r32: the leaf of that
register's field gate reaches 52 um from its buffer. The margin is 0.2 ps.

Own checks of ``make signoff``: the floorplan check, SLVT share, reset reach, power-down simulation, reset X on both
netlists, scan shift, idle power and the own IR check (1.98% at 1.25 times full-rate power) passed, and the fault
cases failed as intended.

What r33 leaves
---------------

- The release bars (``--release``) and ``make handoff`` on r33's database have not been run; the release notes and
  integration notes say so.
- Clock slew passes by 0.2 ps on one engine leaf (tag 89's field registers, 52 um from their leaf buffer).
- The second ECO pass spends its four threshold-voltage rounds without a gain (-13.7 ps each time, about 7 minutes),
  since the misses left are clock gate enables, which the clock gate stage then swaps.
- The tool row for the reset crossing stays, tried again with signoff 1.6d.
