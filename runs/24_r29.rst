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
