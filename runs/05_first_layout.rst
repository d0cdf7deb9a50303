First layout: the staging columns at the engine edges
=====================================================

This run (r2) took the RTL of ``f4b9974`` (one clock gate per 32 bits of the stage buffer's spare and output
registers) through the new floorplan of ``232df25`` and the widened ``VDD`` strap along the east arm. Synthesis,
floorplan, power grid, global placement and scan ran under ``make place FLOW_BUILD=build/r2 THREADS=8``. Detailed
placement stopped once (DPL-0036, 23 cells over bank 0), and the stages from detailed placement on were then run one
by one with the scripts of ``3073b82`` and later, at 8 threads, on that scan database. A second make had meanwhile
synthesized the same RTL again and got a netlist with the same cells in another order (synthesis is not
reproducible byte for byte, an open item), so the synthesized netlist of the first make was put back to stay the
reference of this layout.

Placement
---------

::

    global placement:   worst slack max -66.7   tns max -2112.8
    detailed placement: worst slack max 0.1     tns max 0.0

The slow-corner setup target after placement (at least -56 ps) is met. A global route of the scan database alone
(two extra iterations, congestion allowed) overflowed by 9,513, against 97,372 for the pilot's tree database:

::

    M2             1117944        431810           38.63%             6 /  1 / 1123
    M4             1171168        442823           37.81%             8 /  0 / 2741
    M6              931897        352000           37.77%             6 /  0 / 4502
    Total          6877157       2194899           31.92%            22 / 12 / 9513

.. figure:: r2-placed-congestion.png

   Routed demand over track supply after that global route, with the macro outlines (staging columns north-west and
   north-east, tag macro west, cursor and byte-count row south, base macro in the south-east corner).

What is left lies in the stage buffer's cluster in the middle of the north channel and in the DMA output stage below
bank 1, next to the east pins.

Clock tree
----------

The tree stage took 343 s.

::

    worst slack max -373.1
    worst slack min -100.5
    [INFO RSZ-0094] Found 676 endpoints with setup violations.
    [INFO RSZ-0046] Found 2318 endpoints with hold violations.

After repair the worst setup slack is -17.7 ps (TNS -81.4 ps) and the worst hold slack +6.2 ps at the fast corner.
Utilization is 52.40%. The stage buffer's clock-gating misses of the pilot are gone. The worst setup paths now run
from ``spare_valid``, which selects the spare or the head beat for all 591 bits of the output register, over five
placement buffers of 95 to 160 ps each to the ``dma_data`` flops next to the east pins (-17.7, -9.8 and -9.5 ps), and
from ``dma_ready`` to one of the new output-register gates (-16.1 ps).

Global route
------------

Pin access took 8 minutes. The router then needed all of its 30 extra iterations, at 30 s to 1.6 minutes each, and
ended with an overflow of 204, which the stage of ``d9298ea`` refused:

::

    M2             1070560        531208           49.62%             3 /  0 / 52
    M4             1171168        562358           48.02%             3 /  0 / 88
    M6              931897        299610           32.15%             2 /  0 / 50
    Total          6829773       2878959           42.15%            10 /  2 / 204
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 2%
    [ERROR GRT-0116] Global routing finished with congestion.

An overflow of 204 out of 2.9 million used tracks is left to the detailed router, and ``ad76363`` lets the stage go on
below 500. A second session of the same stage with congestion allowed had been started on the tree database when the
first passed its twentieth iteration. It reached the same overflow of 204 after 40 minutes, and then read the timing
with the global routes' parasitics:

::

    worst slack max -844.7
    worst slack min -247.2

A third session routed the tree database globally with no extra iterations (more overflow, fewer detours) and read
-84.1 ps of setup and -5.3 ps of hold, the worst paths again from ``spare_valid`` to ``dma_data`` flops. So the detours
that the 30 iterations took around the stage buffer's cluster cost about 760 ps on the worst path. The second session's
``repair_design`` on the detoured routes had not finished its first pass after 20 minutes and was stopped, so this
layout was not detailed-routed.

Gate-level checks on the placed netlist
---------------------------------------

``make check-powerdown check-reset-x`` on the detailed-placement database of this run (netlist written without taps
and fill):

::

    powerdown: 0 output bits unknown in 0 samples, 0 always-on inputs unknown while isolated in 0 samples, 18 bases read back, build 61 s, run 34 s
    POWERDOWN PASS
    reset_x: .../reset_x_final/netlist.v: 96794 cells
    RESET X PASS

Both faults of the earlier placed netlists are gone: each ``scan_out`` is now 0 while ``scan_mode`` is 0, and the
buffers that synthesis adds after flattening sit in the domain of the logic they serve. These are placed netlists,
not final ones.

What follows
------------

The paths after the tree and at global route point at the stage buffer's beat selects, and the remaining congestion
at the stage buffer's cluster. Commit ``82748a1`` gives each 32-bit slice its own copies of ``spare_valid`` and
``head`` and places at a density of 0.5. Its run (r3) has its own record. Not done in this run: detailed routing, the
ECO stage, fill, GDS and a sign-off run.
