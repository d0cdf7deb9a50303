Run r8: detailed routing on r7's global route, and the first whole sign-off run
===============================================================================

Run r8 continues run r7 (record "Run r6: the placer does not see the macros"): it takes r7's global-route database,
made by ``route_global.tcl`` as committed in ``b899812`` and ``72af597`` (no reserve on M2, M4 and M6, 0.10 on the
vertical layers), through detailed routing, the ECO stage, fill, GDS and ``make signoff``. Every stage ran at 14
threads (``THREADS=14``) in a clean checkout whose build folder held r7's results up to the global route; the make
stamps compare the content of each stage's inputs, so only the stages from detailed routing on ran again.

How far the router gets
-----------------------

Run r7 stopped detailed routing in its fourth iteration, after iteration 2 had gone from 121,796 to 121,638
violations, and its record called that not converging. That judged the router too early. Its first three iterations
(0 to 2) rip up and route every net of each region again, without the cost of earlier violations; only from
iteration 3 on does it work on the regions that hold violations, with their cost raised each time (the iteration
table of OpenROAD's detailed router, read in its source). r8 therefore ran the same route again with the router's
own iteration limit and read iteration 3.

The router repeats itself exactly at a fixed thread count: iterations 0, 1 and 2 gave 172,679, 121,796 and
121,638 violations, the same figures as in r7, in 14.4, 14.1 and 12.8 minutes. The router's running count in
iteration 3 read 118,254 at 30% of its regions and 114,664 at 60% and 70%, 21.5 minutes into the iteration. It was
stopped there: at that rate the router's repair does not bring this route near clean within a few hours, so the stage got an iteration limit (``DROUTE_END_ITER``, ``9f4568f``). r8 ran with the limit at 1, which was
meant as one iteration; the router's option names the last iteration, so it ran iterations 0 and 1.

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r7-route-violations-iter2.png

The router's report after iteration 2 (``droute_drc.rpt-2.rpt``, 51,056 markers; the router's own count of 121,638
comes from its per-layer table), drawn by ``scripts/violation_map.tcl`` in 4.32 um bins: blue 1 to 4 markers,
yellow 5 to 19, orange 20 to 79, red 80 or more. 154 bins, 5.4% of the core, hold 40,747 markers (80%). They lie
in three places, the same as the red areas of r7's congestion picture:

- the north part of the channel between the staging banks, from about x = 60 to 110 um and y = 200 um to the north
  edge;
- a strip of about 20 um in front of bank 1's pin edge, over the bank's whole height;
- the area below bank 1, from about x = 150 to 190 um and y = 125 to 160 um, where the read data turn toward the DMA
  output registers and the east pins.

A script count on r7's global-route database (cells whose origin lies in the 125 red bins that hold cells) found
9,724 cells on 1,674 um2 of those bins, a cell density of 72% against 52.8% over the whole core. Most of them are
logic of the stage buffer's read side: 2,363 ``AO21x1``, 429 ``AND3x1``, 363 ``AND2x2``, 302 ``OA21x2``, with 482
taps and about 1,100 buffers; only 8 are flops. Global placement packs the read multiplexers densely where their
inputs and outputs meet, and M2 to M4 there cannot carry their pin access and their wires together. A reserve on the
global router's layers alone does not change this: the placement has to spread these cells. That is the next
attempt.

Detailed routing of r8
~~~~~~~~~~~~~~~~~~~~~~

``make route THREADS=14`` at ``9f4568f`` (limit 1, so iterations 0 and 1) took 1,971 s: 172,679 violations after
iteration 0 and 121,796 after iteration 1, as in r7, with no antenna violation found by ``check_antennas``. This is
the routed database that the rest of r8 uses.

ECO stage
---------

The ECO stage had never run on a routed database. On r8's it met these faults, each fixed or worked round in the
commit named:

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - What happened
   * - 1
     - ``e636401``
     - The extraction (1,545,054 wires, 109,717 nets) read setup at -303.4 ps (TNS -31,243 ps, 429 endpoints) on the
       routed layout, against -140.5 ps at global route. ``repair_timing -setup`` stopped at its first move:
       ``RSZ-0074 Failed to build tree from global routes for pin 'place13222/Y' and net 'net13222' ... found route to
       1 pins, expected 37``.
   * - 2
     - ``e017bc8``
     - The same without rebuffering (``-skip_buffering``): the same error on the same net.
   * - 3
     - ``d167c57``
     - A call of ``global_route`` ahead of the repair (it printed no routing report), and each repair inside
       ``catch``. The setup repair stopped with the same error; the hold repair found 207 endpoints (-19.1 ps), added
       one buffer and left -19.6 ps (RSZ-0064). The ECO route's iteration 0 then counted 3,453,182 violations at 30% of
       its regions and 5,564,195 at 60%, at 38 GB, and stopped on ``checkConnectivity break`` on many nets, from
       ``_00000_`` to ``dma_data[51]``. The cause is not found; ``14a0113`` takes the ``global_route`` call out again
       and keeps the ``catch``.
   * - 4
     - ``1551a95``
     - ``ECO_TCL=flow/eco_none.tcl``, an edit file with no edits: the routed database goes on unchanged.

So r8's layout reaches fill, GDS and sign-off without any repair after routing, at the routed timing that the
extraction read. The ECO repair on a routed database stays open: RSZ-0074 on ``net13222`` and the ECO route's
connectivity stop are both unexplained.

Fill, GDS and sign-off
----------------------

``make signoff THREADS=14 ECO_TCL=flow/eco_none.tcl`` at ``1551a95`` in a clean checkout (``/var/cache`` work tree,
whose build folder held r7's results to the global route and r8's routed database). The final stage took 425 s: fill
(785,533 filler cells), ``final.odb``, DEF, netlist and a 248 MB GDS of 182 cells, and its own extraction read setup
-303.4 ps (TNS -21,763.8 ps) and hold -19.1 ps at the fast corner. Utilization by the plan's definition: 52.82%.

.. image:: r8-routed.png

M2 to M7 of r8's GDS, drawn by ``scripts/routed_picture.py`` (400 x 480).

``signoff run`` inside ``make signoff`` judged each check against the pending rows of ``1551a95``. Its lines, with
seconds since the run began:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r8's layout
   * - lock, rebuilt, frozen
     - N/A (the lock check had no locked limits to compare against in that work tree; nothing is listed to rebuild or freeze)
   * - size, bench (16 of 16), design, coverage, mutants
     - pass
   * - structure, antenna, equiv, crossings, placement, gatesim, grid, power, parasitics, corners, constrained,
       exceptions, sdc, macros
     - every item passes; each failed only on its pending row, which had nothing left under it ("remove the row"),
       and the rows are removed
   * - drc (1,366 s)
     - 2 of 25 items: on 115 of the die's 572 windows, corner spacing 1,202 on M2 and 4,841 on M3, M4 bends 1,424, M4
       spacing 1,125 and 2,259, M5 spacing 923, and more; 138 wires, vias or pins of the database missing from the
       GDS (all on M2; cause not found); 92,576 markers lie in rules that stock blocks break too and are not judged
   * - rtl (1,804 s)
     - 4 of 6 items: 1,443 of 23,580 registers' next states and 24 of 1,549 macro inputs differ from the RTL in the
       check's proof; the RTL's ``u_eng_regs.state[1]`` and ``state[2]`` have no partner, and six registers of the
       netlist have none either (among them ``u_eng_regs.state[3]`` and ``state[4]``), which points at a re-encoded
       state machine in synthesis (not yet checked)
   * - lvs (3,346 s)
     - 5 of 7 items: 972 shorts, among them ``VDD_ENG`` to ``VSS`` and supplies to signal nets, and the same 138
       missing shapes
   * - electrical (3,643 s)
     - 0 of 19 items: slew over 0.32 ns on 1,196 pins at SS (worst 0.837 ns), 276 at TT and 221 at FF; one
       stage-buffer QN at 51.8 fF of 46.08 fF
   * - slack (3,646 s)
     - 54 of 63 items: setup -303.4 ps at SS in ``func`` and ``eng_off`` (428 endpoints, ``u_stage_buf.odd_index`` to
       ``odd_side``), output setup -34.9 ps on ``dma_data[72]``, hold -19.1 ps at FF (18 endpoints) and -4.3 ps at TT
       in every mode; ``shift`` meets setup
   * - ir (4,758 s)
     - 1 of 3 items: ``VDD`` passes; ``VDD_ENG`` 6.01% (42.1 mV at the tag macro) and ``VSS`` 8.74% (61.2 mV at a
       ``dma_data`` clamp in the east arm), against 2.4%
   * - clocks (6,542 s)
     - 21 of 24 items: clock slew at TT up to 209.5 ps against 60 ps on 1,799 of 23,576 clock pins in every mode
   * - routing (7,123 s)
     - 4 of 50 items: 34,592 shorts and 148,730 rule violations by the router's own check (min area 38,533, corner
       spacing 31,156, end-of-line keep-out 25,096, short 22,431, and more); 0 of 109,716 signal nets open
   * - goals
     - pass (3 of 3: placement rate, read interval, tag reuse from the bench)
   * - levels, faults
     - N/A (no hardened block; no fault listed)
   * - record
     - error: ``runs/signoff.csv`` has no row for a2a_pull; sign-off writes it with ``--record``, which r8 did not use

The run's last line: ``SIGNOFF FAIL a2a_pull (not signed off): 6 passed; failed: gatesim, equiv, structure, crossings,
placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, routing,
ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults``. Every failed check
but ``record`` failed only on its own pending row, which had nothing left under it; ``a876333`` and the commits after
it remove those rows and add one for ``record``, so that on the same layout the open checks are the eight named. The
worst setup and hold path of each mode and corner are in ``r8-worst-paths.txt`` (``scripts/worst_paths.py`` on the
run's timing reports).

Own checks on r8's final database
---------------------------------

``make signoff`` runs the project's own checks after ``signoff run``. The same targets were also run by hand on the
final database, with ``OWN_BUILD`` in a folder of their own, while sign-off ran:

- ``check-floorplan-final``: 17 of 17 pass; utilization 52.8% (window 52.5 to 53.5%).
- ``check-slvt-final``: 0.5% of 109,630 cells are SLVT (limit 25%).
- ``check-powerdown``: pass, 0 output bits and 0 always-on inputs unknown while isolated, 18 bases read back.
- ``check-reset-x``: pass on the synthesized and the final netlists (1,315 samples each).
- ``check-scan-shift``: the simulation delivered all 18 chains, but the check failed on its own trace, which stopped at
  the AND gate that the flow puts in front of each ``scan_out`` port since ``0e12e3c``. ``828ee9a`` teaches the trace
  that gate; with it, 18 of 18 chains pass on r8's final netlist, and the fault case (flop 700 of chain 5 bypassed)
  still fails as it should: "chain 5 delivers after 1265 cycles, inverted, not 1266".
- ``check-idle-power``: the hand run was stopped, because the target's make chain reached the ECO stage without the
  run's ``ECO_TCL`` and began to run it again in the shared build folder (stopped before it wrote anything; the stage's
  stamp was restored). It runs inside ``make signoff``.

What ``make signoff`` itself reported for its own steps is in the next section.

``make signoff``'s own steps
----------------------------

After ``signoff run`` (which failed, as above), ``make signoff`` at ``1551a95`` ran its own steps on the same final
database:

- ``check-floorplan-final`` and ``check-slvt-final``: pass, as in the hand runs.
- ``own-checks``: power-down and reset X pass; the scan-shift check failed on its old trace (all 18 chains delivered in
  the simulation, 462 s), and make stopped that step there, so idle power was not reached.
- ``check-ir``: fails. The full and idle activity were simulated (148 s), and the own drop at 1.25 times full-rate
  power (88.95 mW: 53.95 mW of cells, 35 mW of macros) on the extracted final layout read 1.09% on ``VDD``, 3.51% on
  ``VDD_ENG`` (24.6 mV at staging bank 0) and 2.98% on ``VSS`` against 3%. Sign-off's figures at workload power on
  the same layout: ``VDD`` passes, ``VDD_ENG`` 6.01%, ``VSS`` 8.74%.
- ``own-faults``: the fault cases of power-down, reset X, scan shift and idle power (197.2% of full load) fail as
  they should; so do ``check-ir-fault`` and ``check-slvt-fault``.

``make signoff`` ended with ``signoff: 5 steps passed, 3 failed`` (``signoff-run``, ``own-checks``, ``check-ir``)
after 173 minutes from the ECO stage on.
