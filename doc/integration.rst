Integration notes
=================

``a2a_pull`` is a flat ASAP7 block of 211.95 x 254.34 um with two supplies, two clocks and 1,486 signal pins. These
notes are for the chip that instantiates it. The interface specification is the binding text for the ports and
registers. This page gives what the surrounding logic, the package and the top-level flow must provide, and how the
hand-off views are used.

The figures come from run r36 (``make signoff THREADS=12`` of commit ``2a177ba`` from a clean checkout with an empty
build folder, record "Runs r35 and r36"), read by ``make handoff`` on r36's final database, unless a figure names
another run. Run r36's sign-off gave ``SIGNOFF PASS`` (README, section Status). Its RTL has the four-entry
byte-count update queue of the RTL before ``476ef4c``, so these views are of the last signed-off block and not of the
current RTL, whose layout has not finished.

Hand-off views
--------------

``make handoff`` writes every view of the final database into ``build/a2a_pull/handoff/``, with ``MANIFEST.tsv``
giving each file's producer, its SHA-256 and the commit. It reads ``final.odb``, ``final.gds`` and ``final.spef`` as
``make final`` left them, and sign-off's report and parasitics as ``make signoff`` left them, and rebuilds nothing.
The SPEF comes from sign-off when its report names the same ``final.odb``, and from the flow's extraction otherwise.
The reports need sign-off's report of that database. On r36's database ``make -j6 handoff THREADS=2`` wrote the 25
files in 173 s on the otherwise idle machine.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``a2a_pull.gds``
     - layout, the final GDS of the flow; the SRAM macros are empty cells (see Estimates)
   * - ``a2a_pull.lef``
     - abstract, written by ``write_abstract_lef -bloat_occupied_layers``
   * - ``a2a_pull_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - late timing models of the ``func`` mode, one OpenROAD session per corner
   * - ``a2a_pull_slow_early.lib``, ``_typical_early.lib``, ``_fast_early.lib``
     - early timing models, for hold (see Timing model)
   * - ``a2a_pull.v``, ``a2a_pull.pg.v``
     - final netlist without and with supply pins, fill and taps left out
   * - ``a2a_pull_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of each extraction corner (ASAP7 has one set of rules, so the three are equal)
   * - ``a2a_pull_func.sdc``, ``_eng_off.sdc``, ``_shift.sdc``
     - each mode as the timer reads it on the routed block at the typical corner, with every source resolved and
       the reference pins of the port budgets named
   * - ``a2a_pull.upf``
     - power intent, a copy of ``upf/a2a_pull.upf``
   * - ``pins.tsv``
     - every signal pin with its side, layer and centre
   * - ``bumps.tsv``, ``bumps.txt``
     - the bump sites and their feed points on the M9 straps, from ``flow/pdn.tcl``
   * - ``clock_insertion.tsv``
     - insertion delay and skew of each clock branch at each corner (see Clocks)
   * - ``report_func.txt``, ``_eng_off.txt``, ``_shift.txt``
     - setup, hold and the other slack checks with their worst paths, clock and electrical items at each corner,
       taken from sign-off's report
   * - ``report_layout.txt``
     - power, IR drop, DRC and LVS summaries from sign-off's report

Physical
--------

The die is a rectangle 1.2 times as high as wide. Responses enter on the west edge, host writes leave on the east
edge, and every other pin is on the south edge. Signals use M1 to M7, and M8 and M9 carry the two supply grids. The flow gives every port that
switches a buffer of its own: an input drives one buffer input, and an output is driven by one buffer, on ``VDD`` where
the output is clamped.

.. list-table::
   :header-rows: 1

   * - Side
     - Layers
     - Ports
     - Span in r36 (um)
   * - west
     - M4 and M6, alternating
     - ``rsp_data``, ``rsp_hdr``, ``rsp_valid`` (M4); ``rsp_ready`` (M4) at the south end
     - y 43.3 to 158.0; ``rsp_ready`` at 13.1
   * - east
     - M4 and M6, alternating
     - ``dma_data``, ``dma_be``, ``dma_addr``, ``dma_valid`` (M6), ``dma_ready`` (M4)
     - y 44.3 to 158.0
   * - south
     - M5
     - ``pwr_ok``, ``pwr_req``, ``reg_rst_n``, ``reg_clk``, ``reg_*`` west of ``clk``; ``rst_n`` and ``clk``
       (x 106.0) in the middle; ``req_*``, ``crd_count``, ``cpl_*`` east of ``clk``
     - x 3.7 to 183.7
   * - south
     - M7, over the M5 pins
     - ``scan_in``, ``scan_out`` (one pair beside its chain), ``scan_en``, ``scan_mode``
     - x 2.6 to 196.4

The flow places each 32-bit slice of ``dma_data`` with its four ``dma_be`` bits beside it. ``pins.tsv`` of the
hand-off gives every position.

Supplies and bumps
------------------

``VDD`` is the always-on supply, ``VDD_ENG`` the engine supply switched by the board regulator, and ``VSS`` is
shared. Both supplies are at 0.7 V. Each domain has its own grid of M8 and M9 straps, and the ``VSS`` straps of both
are joined in metal. The chip joins the grids at 20 bump sites on a 50 um array with 16 um pads. The two sites nearest
the always-on L are ``VDD``, and the others alternate ``VDD_ENG`` and ``VSS``. Each bump is fed at the M9 straps of its
net under its pad, and those feed points are sign-off's power sources.

.. csv-table:: Bump nets by centre (um)
   :header: "y / x", "43.87", "93.87", "143.87", "193.87"

   225.38, ``VSS``, ``VDD_ENG``, ``VSS``, ``VDD_ENG``
   175.38, ``VDD_ENG``, ``VSS``, ``VDD_ENG``, ``VSS``
   125.38, ``VSS``, ``VDD_ENG``, ``VSS``, ``VDD_ENG``
   75.38, ``VDD_ENG``, ``VSS``, ``VDD_ENG``, ``VSS``
   25.38, ``VSS``, ``VDD_ENG``, ``VDD``, ``VDD``

.. list-table:: Bumps and feed points by rail
   :header-rows: 1

   * - Rail
     - Bumps
     - Sign-off's feed points on M9
     - Static drop in r36 (sign-off, limit 2.4%)
     - Own analysis in r36 (1.25 times full-rate power, limit 3%)
   * - ``VDD``
     - 2
     - 39
     - 1.21%
     - 1.98%
   * - ``VDD_ENG``
     - 9
     - 281
     - 1.70% (at the tag macro)
     - 1.52%
   * - ``VSS``
     - 9
     - 245
     - 2.34% (at the base macro)
     - 1.56%

Sign-off's feed points tile every strap of the bump's net under its 16 um pad, and the own analysis feeds each pad
whole. Sign-off charges each macro its Liberty power plus the specification's estimate (6.1 mW for the tag macro), the
own analysis the estimate alone (2 mW a macro, 4 mW a staging macro), so sign-off's worst points are at macro supply
pins.

Power domains and sequencing
----------------------------

``PD_AON`` on ``VDD`` holds the register port, the power sequencer, the register crossing, the base table, the credit
counter, the root clock gate and the output clamps. ``PD_ENG`` on ``VDD_ENG`` is the instance ``u_engine``. The UPF
has two power states, ``engine_on`` and ``engine_off``, with ``VDD`` always on.

- Isolation is in the RTL. Every engine output passes an ``AND2x2_ASAP7_75t_R`` on ``VDD`` whose other input is its
  group's clamp enable (856 clamps, clamp value 0), so no isolation cell is to be inserted. No level shifter or
  retention is needed, since both rails are at one voltage and the engine is reset after every power-up.
- The regulator raises ``VDD_ENG`` when ``pwr_req`` rises and raises ``pwr_ok`` once the rail is good. It must drop
  ``pwr_ok`` when it cuts the rail after ``pwr_req`` falls. ``pwr_ok`` is synchronized on ``reg_clk`` and may change at
  any time, except that it must stay at 1 from its rise until ``pwr_req`` falls.
- Power-up: software sets ``PWR_CTRL.ON``, ``pwr_req`` rises, the sequencer waits for ``pwr_ok``, then ``PWR_SETTLE``
  ``reg_clk`` cycles (64 after reset), then releases the engine reset after at least 16 ``clk`` cycles in reset and
  opens the clamps.
- Power-down: software clears ``ON``. The engine drains (unless ``FORCE`` is set), the clamps close once no engine
  register access is pending, the engine reset is asserted, and ``pwr_req`` falls. The sequencer takes the next
  power-up only after it has sampled ``pwr_ok`` low, so a regulator that never drops ``pwr_ok`` stops further
  power-ups.
- ``reg_rst_n`` alone powers the engine down: the clamps close within 4 ``clk`` cycles and ``pwr_req`` falls within
  16 ``reg_clk`` cycles.

The power-state table of the interface specification gives each state and its exits.

Clocks
------

``clk`` is 900 MHz (1111.1 ps) and ``reg_clk`` 200 MHz (5.0 ns), asynchronous to each other. Every crossing between
them is inside the block. ``clk`` enters at the middle of the south edge and feeds the always-on registers directly.
The root clock gate in the south arm feeds the whole engine tree, behind which the local gates of the engine stand.
The chip tree therefore ends at the ``clk`` pin. The SRAM clock pins hang on leaves of the register tree.

``scripts/clock_insertion.tcl`` measures each branch on the final layout at each corner, one corner per OpenROAD
session, with the SPEF of that corner and the ``func`` SDC (``make clock-insertion``). The arrival of a sink counts from
the clock edge at the port, which the SDC drives through a ``BUFx4_ASAP7_75t_R``, and lies midway between its early
and late arrival under the SDC's 5% derates, as sign-off takes it. Skew is the spread of these arrivals over the
branch. The earliest early and the latest late arrival bound the insertion delay for hold and setup.

.. csv-table:: Insertion delay and skew in run r36 (ps)
   :header: "Corner", "Clock, branch", "Sinks", "Min", "Mean", "Max", "Skew", "Earliest early", "Latest late"

   slow, "``clk``, ungated", "194", 615.6, 667.9, 684.4, 68.8, 580.1, 725.2
   slow, "``clk``, gated", "23,316", 593.8, 635.7, 671.6, 77.8, 554.0, 714.8
   slow, "``clk``, SRAM clock pins", "10", 646.4, 670.3, 723.0, 76.6, 607.5, 766.4
   slow, "``reg_clk``", "145", 127.7, 129.7, 131.9, 4.2, 118.5, 141.6
   typical, "``clk``, ungated", "194", 454.0, 493.9, 507.3, 53.3, 428.1, 537.2
   typical, "``clk``, gated", "23,316", 435.8, 465.3, 491.7, 56.0, 407.3, 523.0
   typical, "``clk``, SRAM clock pins", "10", 469.3, 489.2, 528.3, 59.0, 441.2, 560.0
   typical, "``reg_clk``", "145", 89.1, 91.3, 93.4, 4.3, 82.7, 100.3
   fast, "``clk``, ungated", "194", 363.6, 396.4, 407.8, 44.2, 343.0, 431.6
   fast, "``clk``, gated", "23,316", 346.8, 370.5, 391.6, 44.8, 324.6, 416.0
   fast, "``clk``, SRAM clock pins", "10", 371.7, 389.1, 420.3, 48.6, 349.5, 445.4
   fast, "``reg_clk``", "145", 68.6, 71.0, 73.1, 4.4, 63.9, 78.3

Run r36's ``make handoff`` read these with ``scripts/clock_insertion.tcl`` on the final database at each corner. The
SRAM clock pins form their own row (the base table's on the ungated branch, the others behind the root gate), and
``clock_insertion.tsv`` lists each of them: at the slow corner from 646.4 ps (staging bank 1 high) to 723.0 ps
(staging bank 0 low). The ungated branch holds the always-on registers, among them the clamp copies at the east
edge, which the tree feeds through repeaters tapped higher up its branches; its skew is 68.8 ps at the slow corner.
Over the 23,510 ``clk`` registers the branch means weighted by their sinks give 636.0, 465.5 and 370.7 ps at the
slow, typical and fast corners, and over the ``reg_clk`` registers the means are 129.7, 91.3 and 71.0 ps; sign-off's
mean clock arrival of r36 reads 636.0, 465.5 and 370.7 ps, and 129.7, 91.3 and 71.0 ps.

A chip register that talks to the block should be clocked near the block's mean arrival at that corner, because the
port budgets count from it. In shift both clocks run at 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain it clears
     - Minimum low time
   * - ``rst_n``
     - the ``clk`` domain: engine, credit counter, base staging register; the output clamps close at once
     - 4 ``reg_clk`` cycles (20 ns) and 18 ``clk`` cycles, with both clocks running
   * - ``reg_rst_n``
     - the register port and the power sequencer; powers the engine down
     - 4 ``reg_clk`` cycles (20 ns) and 18 ``clk`` cycles, with both clocks running

Both may be asserted asynchronously, alone or together, and are released through a synchronizer in each domain they
clear. The base table keeps its contents through both, and no input of its macro follows a reset between ``clk``
edges. The design itself needs ``rst_n`` low for 2 ``reg_clk`` cycles and ``reg_rst_n`` for one ``reg_clk`` edge, so
the specification's 4 cycles leave a factor of two. ``rst_n`` must also reset the DMA engine, the request sink, the
completion sink and the credit source, because the block clamps its ``clk`` outputs at once on it. After ``rst_n`` the
credit source grants its whole pool again, from the fourth ``clk`` edge after the release on, and returns no credit
for reads issued before the reset. The SDC bounds each reset from its port to one ``clk`` period, with no hold check.

Port budgets
------------

The SDC of ``func`` gives each port the time outside the block, against the block's mean clock arrival at its
registers (``at_mean_arrival``, resolved to a reference pin in the hand-off SDC). Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, and every minimum delay is 0. The clock uncertainty is 33 ps for setup
on ``clk``, 150 ps on ``reg_clk`` and 8 ps for hold on both.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ps)
   * - ``rsp_valid``, ``rsp_hdr``, ``rsp_data`` in, ``rsp_ready`` out
     - ``clk``
     - 500
   * - ``dma_ready`` in, ``dma_valid``, ``dma_addr``, ``dma_data``, ``dma_be`` out
     - ``clk``
     - 445
   * - ``req_ready`` in, ``req_valid``, ``req_desc`` out
     - ``clk``
     - 500
   * - ``crd_count`` in
     - ``clk``
     - 390
   * - ``cpl_ready`` in, ``cpl_valid``, ``cpl_data`` out
     - ``clk``
     - 450
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``, ``pwr_ok`` in, ``reg_ack``, ``reg_err``, ``reg_rdata``,
       ``pwr_req`` out
     - ``reg_clk``
     - 2000
   * - ``scan_en``, ``scan_mode``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
     - ``clk``
     - 500
   * - ``scan_in[17]`` in, ``scan_out[17]`` out
     - ``reg_clk``
     - 500

In ``shift`` every port has 3000 ps outside, on the clock of the logic behind it. ``eng_off`` keeps the budgets of
``func`` with every clamp held closed.

Test
----

There are 18 scan chains, stitched after global placement by location. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and each ``scan_out`` is an always-on AND2 of the chain end and ``scan_mode``, so it reads 0 in
functional use and while the engine is off. The kit's scan flop has only an inverted output, so a chain inverts at
every flop. Synchronizer flops are on no chain.

.. list-table:: Scan chains in run r36
   :header-rows: 1

   * - Chains
     - Clock
     - Domain
     - Flops per chain
   * - 0 to 15
     - ``clk``, behind the root gate
     - ``PD_ENG``
     - 1,260 to 1,576
   * - 16
     - ``clk``
     - ``PD_AON``
     - 178
   * - 17
     - ``reg_clk``
     - ``PD_AON``
     - 129

.. list-table:: Test-mode settings
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - SDC
   * - functional, engine on or off
     - 0
     - 0
     - 900 and 200 MHz
     - ``func``, ``eng_off``
   * - scan shift
     - 1
     - 1
     - both 100 MHz
     - ``shift``

In shift every clock gate is open through its test enable, the clamps are held open and the engine reset is
released, so the engine rail must be up. No capture mode is constrained yet.

Timing model
------------

``a2a_pull_CORNER.lib`` is written by ``write_timing_model`` from the routed database, with the sign-off SPEF of that
corner and the ``func`` SDC read without its driving cells, one corner per session (``flow/views.tcl``). A session
with several corners loaded would give the fast model the slow clock-to-output. The model holds:

- for ``clk`` and ``reg_clk``, ``min_clock_tree_path`` and ``max_clock_tree_path``, the block's early and late
  insertion delay (535.6 and 681.0 ps for a rising ``clk`` at the slow corner of r36, without driving cell or
  derates, so not the figures of the Clocks section);
- for each input, scalar setup and hold constraints against ``clk`` or ``reg_clk``, which include the insertion delay
  inside the block;
- for each output, clock-to-output delay and transition tables over the load, which include it too.

``write_timing_model`` writes one clock-to-output table for each output, taken from the late arrival, and a timer
uses it for hold as well. On r36's slow views the early arrival of ``req_valid`` comes up to 203.3 ps before its
late one, and of any output at most 456.3 ps (``dma_addr[55]``), so with the late model alone hold at the chip on the
block's outputs would read that much better than it is. The same session therefore measures the early and the late arrival of every output once the model is
written, and ``scripts/early_liberty.py`` writes ``a2a_pull_CORNER_early.lib``, the model with each clock-to-output
table moved by that output's early less late arrival. Its transitions and input constraints are those of the late
model.

To use the views, read the LEF, the late model of each analysis corner as the max library and the early model as the
min library (in OpenSTA ``read_liberty -max`` and ``read_liberty -min``), and propagate the chip's clocks into
``clk`` and ``reg_clk``. With an ideal clock, OpenSTA takes the model's clock tree path off every arc: the input
setup slack of ``crd_count[0]`` below reads 935.3 ps on r36's slow views with an ideal clock against 1470.9 ps with a
propagated one.

``make check-handoff-model`` links the LEF and both slow models as the only cell of a wrapper top
(``tests/cases/handoff_wrapper.v``) and times an input (``crd_count[0]``, port to its first register) and an output
(``req_valid``) for setup and hold, each with a delay of 0 against the clock edge at the pin. It times the same paths
flat, on the routed database with the slow SPEF, under the same clock and load and without derates, and fails if any
slack differs by more than 5 ps, or if the LEF's size or signal pins differ from the layout's or the Liberty's.
``make check-handoff-model-fault`` presents the fast models as the slow ones and passes only if the check fails on
the input setup arc.

.. csv-table:: Model check on r36's views, slack (ps)
   :header: "Arc", "Slow, flat", "Slow, model", "Typical, flat", "Typical, model", "Fast, flat", "Fast, model", "Fault case"

   "``crd_count[0]`` setup", 1470.89, 1470.89, 1394.49, 1394.49, 1349.89, 1349.89, 1349.89
   "``crd_count[0]`` hold", -407.08, -407.08, -315.90, -315.90, -263.75, -263.75, -263.75
   "``req_valid`` setup", 51.82, 52.18, 325.61, 325.97, 478.91, 479.27, 479.27
   "``req_valid`` hold", 845.86, 845.44, 614.49, 614.10, 485.09, 484.69, 484.69

On r36's views the check passed at each corner (``make check-handoff-model MODEL_CORNER=slow``, ``typical``,
``fast``), every arc within 0.42 ps, and its fault case, the fast models against the slow flat figures, failed on all
four arcs, as it must.

The model is approximate in these ways:

- ``write_timing_model`` leaves the SDC's derates out, so its arcs are nominal. The input arcs above equal flat timing
  without derates to 0.01 ps, while flat timing with 5% derates read 42.6 ps less setup slack and 41.9 ps less hold
  slack on ``crd_count[0]`` at r36's slow corner. The chip must derate the block's arcs itself.
- The early model moves each output's table by one figure for each edge, measured at one load. Far from that load
  the early and late paths may differ by more or less, as the slew into the last stage differs between them.
- It is of the ``func`` mode. ``scan_en`` and ``scan_mode`` are held at 0, so they have no arcs and ``scan_out`` is
  constant. The ``eng_off`` and ``shift`` modes have no model, and are timed flat with their SDC.
- The input constraints are scalar. They do not follow the transition at the pin or at the clock pin, so a slow
  chip driver is not seen inside the block.
- No driving cell was set when the model was written, because ``write_timing_model`` would count the clock port's
  driver into every arc. The chip's own driver and its wire come on top, from the pin capacitances.
- The crossings and the resets keep the bounds of the SDC (``set_max_delay -ignore_clock_latency``) inside the block,
  where the model does not show them.

Estimates
---------

These figures rest on views that the kit gives only in part. They are estimates until real macros replace them.

- The SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_128x64``, ``fakeram7_64x256``) have a
  typical Liberty view only, which serves every corner with a 10% derate each way.
- They are abstracts with no layout. The GDS holds them as empty cells, and DRC and LVS take them as their LEF pins.
- Their Liberty views carry internal power. Sign-off's power and IR drop add the specification's estimate to it (2 mW
  for each macro and 4 mW for each staging macro), and the own IR analysis counts the estimate alone.
- The SPEF of the three corners comes from one set of extraction rules.
