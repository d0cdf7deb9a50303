Run r25
=======

Run r24 (record "Run r24 and the ECO") left three classes open at sign-off: setup (-11.2 ps on 26 endpoints, where
RSZ-0074 had stopped the ECO's repair), slew (210 pins over 0.32 ns at SS, 161 of them scan-enable pins) and static
drop (``VSS`` 5.76%, ``VDD_ENG`` 2.97% against 2.4%). This record traces each to its cause on r24's layout, gives
the fixes, and follows run r25, the whole run with all of them.

Static drop: the east arm's ground
----------------------------------

Sign-off's IR check alone on r24's final layout, with the feed points tiled over every strap under each pad
(``dae110c``; ``signoff run --only ir`` in a folder of its own, 1,161 s), read 38.5 mV on ``VSS``. We binned its
pin voltages (``ir/VSS.voltage.csv``) by 20 um squares: the drop was 30 to 38.5 mV in every square of the east
arm (x over 200 um, y 43 to 254 um), 20 to 27 mV at the east end of the south arm, and at most 17.6 mV, mostly 3 to
10 mV, in the engine.

The layout's ``VSS`` shapes near the arm (``3_pdn.odb``, read in a session of our own) showed why. pdngen lays the
horizontal straps of each region from that region's own lower edge. The engine's east rectangle begins 43.5 um up and
the always-on core at 1.08 um, so the engine's M8 ``VSS`` straps end at x 199.21 um at heights 44.67 to 46.27 um and
so on, while the arm's start at 206.28 um at 44.28 to 45.88 um. ``join_straps`` bridges only ends that line up, and
so bridged none of them. The arm's ``VSS`` thus reached a bump only down the arm's one M9 strap and then west along
the south arm's M8 straps, to the single ``VSS`` bump over the south arm at x 43.9 um.

``b354327`` bridges ends of one net on M8 whose heights overlap by at least 0.5 um and whose gap is under 8 um, over
the shared height, where no other net's shape lies within 1.08 um (``bridge_offset_straps`` in ``flow/pdn.tcl``; M8
carries no signal wire). On r24's floorplan it made 73 ``VSS`` bridges (the arm, the corner block) and 35
``VDD_ENG`` bridges (between the engine's two rectangles), and ``check_power_grid`` found every net connected.

To judge it before a whole run, we added the same bridges to r24's final database (a session of our own) and ran
sign-off's IR check on it alone:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``VDD``
     - ``VDD_ENG``
     - ``VSS``
     - ``VSS`` worst in the east arm
   * - r24 final, tiled feed points
     - passes
     - 2.41%, 16.9 mV at the tag macro
     - 5.50%, 38.5 mV at ``output15961``
     - 38.5 mV
   * - r24 final with the M8 bridges
     - passes
     - 2.41%, 16.9 mV at the tag macro
     - 2.50%, 17.5 mV at the tag macro
     - 10.3 mV

On the bridged layout one pin per rail is over 16.8 mV: the supply pin of tag macro 0 at the west edge (21.5, 101 um),
which sign-off charges 6.1 mW. Sign-off counts each macro at its Liberty power under the workload plus the
requirements' figure (``macro_mw`` is added to each instance, ``signoff help layout``), 52.7 mW in all on r24, where
the requirements count 2 mW a macro and 4 mW a staging macro, 28 mW. The next pin on ``VSS`` is the base macro at
16.6 mV.

The own analysis and sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own analysis (``make check-ir``) had read at most 1.84% on r24 at 1.25 times full-rate power, and nothing on
the arm. It gave PDNSim a 16 um square round each feed point, and the square round a point on the engine's
easternmost ``VSS`` strap (x 198.4 um) reached x 206.4 um, over the arm's ``VSS`` strap at 206.28 um, outside the
pad. So it fed the arm at a place no bump reaches. ``b354327`` gives PDNSim each bump's own pad, a square round the
pad centre from ``bumps.txt``, for each bump that has a feed point in ``bumps.tsv``. On r24's layout (our session,
the script of ``b354327``) the own analysis then read 40.23 mV (5.75%) on ``VSS`` at ``output15684`` on the arm,
where sign-off read 38.5 mV at the next port buffer. The own figures of ``VDD`` and ``VDD_ENG`` moved from 12.72 to
13.58 mV and from 11.33 to 12.67 mV.

Slew: the scan enable
---------------------

Sign-off's slew report of r24 (``timing/func/SS/max_slew.rpt``) lists 211 pins over 0.32 ns: 161 ``SE`` pins, the
worst the test enables of output-stage clock gates and their copies (0.496 ns at
``u_engine.u_stage_buf.g_out[6].u_out_gate.u_cell_copy5/SE``), and 50 others up to 0.44 ns (``load_slew16787/A``),
most under 0.35 ns.

The tree stage buffers the scan-enable nets with the functional SDC's ``scan_en`` = 0 lifted, and only then makes
the clock gate copies (section "Clock gate copies" of ``flow/cts.tcl``). A copy joins its gate's test-enable net and
stands in the middle of its own group of registers, up to 100 um away, so those nets were never sized for it. The
global-route stage's ``repair_design`` ran under ``scan_en`` = 0, and passes over a constant net.

``9d16fa5`` repairs the scan-enable nets again after the copies, and lifts the case analysis for the global-route
stage's repair, which also takes a 10% slew margin for the other 50 pins. The ECO (below) runs a slew repair with
the same margin and ``scan_en`` lifted on the extracted layout first.

Setup: the ECO's repair source
------------------------------

OpenROAD's ``repair_timing`` sets the parasitics source to the detailed route whenever ``design_is_routed`` says
so (its Tcl body, read in this installation), and under that source the resizer builds a net's buffer tree from the
global route. RSZ-0074 is that tree reaching fewer loads than the net has. So the ``estimate_parasitics -placement``
that the ECO ran before reading the SPEF was overridden at each call, and keeping the named nets from the repair
(``dont_touch``) could not help: on r24, ``_39798_`` came back in the round that did no buffering.

``61e2994`` reports the design unrouted for the time of the repair (``design_is_routed`` is replaced by a procedure
that returns 0 and restored afterwards), so the source stays the placement estimate, and a net that the repair
changes is estimated from its Steiner tree, while every other net keeps the SPEF. The loop that keeps nets named by
RSZ-0074 stays in case it comes back.

Trials on r24's ``9_droute.odb`` and ``10_eco_routed.spef``, each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Setup WNS, slow (ps), own estimate
     - Hold WNS, fast (ps)
     - Edits
   * - r24's ECO (``f4f564a``)
     - setup stopped by RSZ-0074 three times, last round without buffering
     - -44.7 to -11.2
     - +9.3
     - 359 cells
   * - e5a (``61e2994`` without the slew repair), 4 threads
     - setup, then hold
     - -44.7 to +0.96, no RSZ-0074
     - +10.0
     - 26 resized, 4 buffers, 4 pin swaps; 256 hold buffers
   * - e5b (``61e2994``), 3 threads
     - slew (73 violations: 18 resized, 84 buffers on 67 nets), setup, hold
     - -44.7 to +0.96, no RSZ-0074
     - +10.0
     - 475 cells changed or new: 18 + 24 resized, 89 buffers, 4 pin swaps, 256 hold buffers; 927 nets rerouted

We routed e5b's edit database with the route loop of the flow (``flow/eco_route.tcl``, 3 threads) beside run r25.
The first session stopped on DRT-1231 at ``u_engine.u_sched.g_peer[65].count[2]_reg/D`` (net ``_31617_``, the same
pin as in r24's ECO) with 171 violations at 40% of its first iteration, took that net's wires off and ended. We
stopped the second session at half its first iteration (1,022 violations), when it held 20.8 GB beside r25's
detailed router at 22.8 GB and 4 GB of the machine was left. So e5b has no routed figure; r25's ECO below is the
first.

Run r25
-------

``make signoff THREADS=12`` in a fresh clone of ``61e2994`` with an empty build folder, pinned to 12 cores
(``taskset``), started at 12:44. Its ECO's setup repair stopped with GRT-0703 (below), so we stopped the run in the
ECO's route session, fixed the ECO (``c59650d``), pulled that commit into the same clone and ran ``make signoff``
again: every stage before the ECO was found up to date by its content stamps and did not run again, and the ECO ran
from its extraction. The run is thus one clone in two invocations, stages to the detailed route at ``61e2994`` and
the ECO onwards at ``c59650d``; the two commits differ only in ``flow/eco.tcl``.

Stages to the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - r25
     - r24
   * - synthesis, floorplan, grid
     - 111, 19, 168
     - the grid with 73 ``VSS`` and 35 ``VDD_ENG`` M8 bridges
     - 
   * - global placement, scan, detailed placement
     - 1,611, 74, 207
     - setup +0.9 ps
     - +0.9 ps
   * - clock trees
     - 478
     - setup -13.4 ps (TNS -38.5), hold +8.3 ps; 24 scan-enable buffers (6, then 18 on 7 nets after the gate copies)
     - -6.2 ps (TNS -6.5), hold +6.6 ps
   * - global route
     - 674
     - overflow 0; slew repair 30 violations, 44 buffers on 28 nets; setup -27.8 ps (TNS -134.0), hold -6.0 ps
     - overflow 0; 5 violations, 8 buffers; -29.7 ps (TNS -197.6), hold -6.4 ps
   * - detailed route
     - 2,397
     - 54,769 / 7,760 / 5,923 / 210 / 18 / 1 / 1 / 0 after iterations 0 to 7
     - 54,462 / 7,421 / 5,750 / 297 / 33 / 0 after iterations 0 to 5

The ECO
~~~~~~~

The first ECO (``61e2994``) read setup -45.1 ps (110 endpoints) and hold -12.4 ps on the extracted layout. Its slew
repair found 62 violations (17 resized, 65 buffers on 56 nets). The setup repair then stopped at its first move:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Under the placement source the incremental global route leaves a changed net unrouted until the incremental route
ends, and a move that merges two nets (a removed buffer) then finds no route at the pin. Trial e5b on r24's layout
had not met it. ``c59650d`` routes the changed nets between the two repairs and, on GRT-0703, routes them again and
repeats the setup repair, three times at most. In r25's second ECO session GRT-0703 came twice more, each time after
the repair had made progress, and the third round ended:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at start (ps)
     - Failing endpoints
     - End
   * - 1
     - -45.1
     - 110
     - GRT-0703
   * - 2
     - -42.6
     - 34
     - GRT-0703
   * - 3
     - -27.7
     - 17
     - -1.1 ps on 1 endpoint (own estimate), 2 buffers removed, 2 resized, 1 inserted, 4 pin swaps

The hold repair added 414 buffers and met +10.0 ps on the ECO's estimate.

The route loop then took the edit database to a clean layout in three sessions: the first and second ended on
DRT-1231 (``net10018``, then ``net16652`` at the scan-enable pin of ``u_engine.u_tag_table.g_tag[79].count[3]_reg``),
each net's wires were taken off, and the third session's router read 3,372 / 174 / 99 / 2 / 2 / 0 violations after
iterations 0 to 5. On the layout extracted again, the ECO's report reads:

.. list-table::
   :header-rows: 1

   * - ECO report
     - r25
     - r24
   * - Changed or new cells
     - 529
     - 359
   * - Repair stopped by
     - nothing
     - setup: RSZ-0074
   * - Rerouted nets
     - 1,037
     - 722
   * - Setup WNS before / after, slow (ps)
     - -45.1 / -8.4
     - -44.7 / -11.2
   * - Hold WNS before / after, fast (ps)
     - -12.4 / +8.4
     - -7.2 / +9.3
   * - Router violations
     - 0
     - 60
   * - Both sessions (s)
     - 2,478
     - 1,990

The repair's own estimate had read -1.1 ps, and the ECO's extraction of the routed layout reads 7.3 ps less, on
``dma_ready`` paths to the output stage's spare-valid flops. The estimate takes each changed net from its Steiner
tree at the placement wire RC; how much of the 7.3 ps the hold buffers and how much the routed wires account for was
not traced.

Final stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The final stage (728 s) read setup -8.4 ps (TNS -40.5 ps) and hold +8.4 ps on its own extraction, the five worst
paths all from ``dma_ready`` to ``u_engine.u_stage_buf.g_copy[*].u_spare_valid.u_flop``. The constraints count that
port's 445 ps budget from the clock's mean arrival (``at_mean_arrival`` in ``constraints/func.sdc``); in the final
report it is taken at a register clock pin at 693.1 ps, while sign-off's mean clock arrival at SS is 637.0 ps. We did
not reconcile the two further.

Sign-off (``signoff run signoff/a2a_pull.toml --record``, beside the own checks) gave ``SIGNOFF FAIL``:

.. list-table::
   :header-rows: 1

   * - Check
     - r25
     - r24
   * - setup, SS, ``func`` and ``eng_off``
     - +0.9 ps, ``u_engine.inflight_cap[1]_reg`` to ``u_engine.u_sched.eligible_upper[51]_reg``
     - -11.2 ps, 26 endpoints
   * - hold, FF
     - +0.013 ps, ``scan_in[2]`` to ``u_engine.u_tag_table.g_tag[117].fields[13]_reg/SI``
     - +2.2 ps
   * - ``slack`` check
     - failed only on its pending row, which had nothing under it (row removed)
     - open
   * - ``structure``
     - failed: undriven inputs ``hold19110.A`` and ``wire16837.A``
     - passed
   * - slew over 0.32 ns, SS / TT / FF
     - 75 / 59 / 60 pins, worst 0.508 ns at ``load_slew16787/A``
     - 210 / 166 / 197, worst 0.496 ns at a gate copy's ``SE``
   * - static drop ``VDD`` / ``VDD_ENG`` / ``VSS``
     - 1.21% / 2.41% / 2.50%, both misses at tag macro 0
     - 1.39% / 2.97% / 5.76%
   * - routing, DRC, LVS
     - 0 shorts, 0 rule violations, 0 of 109,386 nets open; 0 judged markers; 0 shorts, 0 opens
     - the same on 109,212 nets
   * - clocks
     - slew 42.9 ps at TT, port-register spread 31.5 ps at SS
     - 42.1 ps, 34.9 ps
   * - power
     - 83.1 mW, of it 52.7 mW in the macros
     - 83.07 mW
   * - checks passed
     - 23
     - 20

The two undriven cells have no signal pin connected at all (a session of our own on ``final.odb``): GRT-0703 stopped
two buffer removals of the setup repair after the cells had been taken off their nets and before they were deleted.
``5d2caba`` deletes any cell with no signal pin connected after the ECO's repair; run on r25's final database its test
finds exactly these two, and on r24's none. It has not been through a whole run.

The slew misses sit almost all on one net, ``net19974`` (a session of our own on ``final.odb`` with the flow's slow
libraries and ``final.spef``, which also read 75 pins over): its driver ``wire19974``, a BUFx24 that the ECO's slew
repair added to a scan-enable net, joined ``PD_AON`` and stands in the south arm's top row at (156.2, 24.8) um,
driving 61 loads up to 50 um north and east (81 fF), among them the buffer ``load_slew16787`` on the east arm. A new
cell joins ``PD_ENG`` only when every load it serves is in the engine (``new_cell_domain`` in ``flow/common.tcl``), and
``wire19974`` serves ``load_slew16787``, which stands in ``PD_AON``, besides 59 engine pins; so it joined ``PD_AON``,
and the legalizer keeps such a cell in always-on rows. Where the repair had first put it was not read. A net of the
scan enable that serves both domains from one buffer is the pattern to remove. r24's scan-enable misses at the output-stage gate copies are not among r25's.

The IR misses are both at the supply pin of tag macro 0 (the next pins read 13.5 mV on ``VDD_ENG`` and 16.6 mV on
``VSS``). Sign-off charges that macro 4.12 mW of Liberty power plus the requirements' 2 mW; the requirements count it at
2 mW. Sign-off's ``macro_mw`` can only add, so it cannot count the macros as the requirements do: the pending row is a
``tool:`` row, and the own IR check, which does so, stands in for it. The own check read at most 2.01% (``VSS``) at
1.25 times full-rate power on r25's layout, against 3%.

Every own check passed: floorplan and utilization (52.6%), SLVT (0.5% of 109,269 cells), power-down simulation,
reset X on both netlists, scan shift (18 chains), idle power (2.1%), own IR drop; and every fault case failed as
intended.

A second ECO pass
~~~~~~~~~~~~~~~~~

To see how far the ECO's estimate gap closes with a second pass, trial e6 ran the ECO's three sessions of
``c59650d`` again on r25's ECO database as its routed input (a build folder of its own, 3 threads, beside r25's
sign-off). Its slew repair found 7 violations (5 buffers); its setup repair met GRT-0703 once and then went from
-8.4 ps to +0.9 ps on its estimate with one buffer and one pin swap; the hold repair added 10 buffers. The route loop
took it to 0 violations in one session (211 / 18 / 7 / 0), and the extraction read setup -2.1 ps and hold +10.0 ps, in
3,234 s. So a pass closes about two thirds of what its estimate promises. A setup margin in the ECO's repair, or a
second pass in the flow, is the next step; neither is in the flow yet, and sign-off did not read e6.

Hand-off
~~~~~~~~

``make -j2 handoff THREADS=4`` in r25's clone after its sign-off wrote 25 files (``MANIFEST.tsv`` names commit
``c59650d`` with uncommitted changes: the clone's ``runs/signoff.csv``, which ``--record`` had rewritten). The clock
insertion figures are in the integration notes; over the ``clk`` registers the script's mean arrival is 636.9, 466.0
and 371.0 ps at the slow, typical and fast corners, where sign-off's mean clock arrival reads 637.0, 466.0 and
371.0 ps. ``make check-handoff-model`` passed at the slow corner, every arc within 0.38 ps of flat timing
(``crd_count[0]`` setup 1,544.90 and hold -475.33 ps, equal; ``req_valid`` setup 49.96 flat against 50.30 ps, hold
919.22 against 918.84 ps), and its fault case (the fast view read as the slow one) failed as intended. At the
typical and fast corners (``MODEL_CORNER``) it passed too, every arc within 0.39 ps.

What remains open
~~~~~~~~~~~~~~~~~

- ``structure``: the fix of ``5d2caba`` needs a whole run.
- ``electrical``: the scan-enable net that the ECO's slew repair built across the domains.
- ``ir``: a ``tool:`` row, as above. The tag macro sits 22 um west of the nearest bump column.
- Hold at FF passes by 0.013 ps.
- The gap between the ECO's estimate and the routed layout, and between the flow's final report and sign-off on
  the ``dma_ready`` budget.

