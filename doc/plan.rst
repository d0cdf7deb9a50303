Design plan
===========

``a2a_pull`` is the all-to-all pull engine of one 400G SmartNIC port. For every peer of a collective it reads 4 KiB
chunks with one-sided reads and writes the returning data to host memory through the DMA engine. It is one flat ASAP7
block at 900 MHz with about 99,000 synthesized cells, ten SRAM macros and 128 tags. The engine has its own supply,
which the board regulator cuts while collective offload is unused. The register port, the base table, the power
sequencer, the credit counter and the output clamps stay on the always-on supply.

What is seen at the ports and registers is specified in the interface specification. This plan gives the units, the
pipelines, the sizes and margins, the clocking, the power intent and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Clock
     - Job
   * - ``reg_port``
     - PD_AON
     - reg_clk
     - handshake, address decode, error codes, ``ID``, ``STATUS``, ``PWR_CTRL``, ``PWR_SETTLE``
   * - ``pwr_seq``
     - PD_AON
     - reg_clk
     - power sequencer, ``pwr_req`` and ``pwr_ok``, clamp and engine-reset requests
   * - ``reg_cdc``
     - PD_AON
     - both
     - request and acknowledge crossing, address and data held while a toggle is in flight
   * - ``aon_ctrl``
     - PD_AON
     - clk
     - routes register accesses to the base table or the engine, clamp-enable flop, engine reset, root clock gate
   * - ``base_table``
     - PD_AON
     - clk
     - base SRAM shared by register accesses and the engine's reads
   * - ``credit``
     - PD_AON
     - clk
     - receive-buffer credit counter and the credits of a waiting descriptor
   * - ``iso_clamp``
     - PD_AON
     - none
     - an AND2 on every engine output
   * - ``eng_regs``
     - PD_ENG
     - gated clk
     - engine registers, posting
   * - ``sched``
     - PD_ENG
     - gated clk
     - per-peer state and the rotated round-robin walk
   * - ``cursor``
     - PD_ENG
     - gated clk
     - cursor macros, descriptor preparation, claim
   * - ``tag_alloc``
     - PD_ENG
     - gated clk
     - free-tag vector, next-free candidate, quiet time
   * - ``tag_table``
     - PD_ENG
     - gated clk
     - per-tag flops and tag macros
   * - ``rsp_pipe``
     - PD_ENG
     - gated clk
     - response pipeline R0 to R2
   * - ``stage_buf``
     - PD_ENG
     - gated clk
     - staging banks, drain and DMA output register
   * - ``byte_count``
     - PD_ENG
     - gated clk
     - byte-count macro, update queue, completion FIFO

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Domain
   * - Cursors
     - ``fakeram_256x64``
     - 3
     - remote address; key and remaining length; queue pair and posted length
     - PD_ENG
   * - Bases
     - ``fakeram_256x64``
     - 1
     - destination base
     - PD_AON
   * - Byte counts
     - ``fakeram7_256x32``
     - 1
     - bytes placed
     - PD_ENG
   * - Tags
     - ``fakeregfile_128x64``
     - TAGS / 128
     - destination address bits 63:6 and bytes in the last beat
     - PD_ENG
   * - Staging
     - ``fakeram7_64x256``
     - 4
     - beat data, two banks of 64 x 512 bits
     - PD_ENG

The kit's views of these macros are typical-only abstracts. Every figure that rests on them is an estimate, and
timing takes a 10% derate on them. Each macro sits behind a wrapper (``sram_256x64``, ``sram_256x32``,
``regfile_128x64``, ``sram_64x256``). The simulation models in ``sim/macros`` follow the LEF pins and give unknown read
data after a cycle without an enable, so the RTL captures read data in the cycle after the read.

Main sizes
----------

- Tag window. At one 64-byte beat per cycle the engine places 57.6 GB/s, so each 128 tags of 4 KiB (512 KiB) cover
  9.1 us of round trip at full rate, and 256 tags the 18.2 us of the plan. The first synthesis at full size gave
  90,416 logic cells at ``TAGS`` = 256 and 81,302 at 128, against the 50,000 instances first planned. The largest
  parts are structures that the plan asks for: the staging sideband flops of ``stage_buf`` (about 38,000 cells), the
  per-peer state of ``sched`` (27,800 cells) and the per-tag state of ``tag_table`` (18,900 cells at 256 tags). The
  tag window is the one size that the requirements leave open (128 to 384), so ``TAGS`` is 128, the legal size
  nearest the plan, and the design has ten macros (run record "First synthesis and the tag window"). At 128 the
  engine keeps full rate up to a 9.1 us round trip, and above that its rate falls as 9.1 us over the round trip.
- Cell count. The frozen RTL, with the timing fixes made after the first synthesis, synthesizes to about 99,000
  cells. Sign-off counted 99,165 synthesized cells in run r14.
- Credits. A full window of 128 reads holds 8,192 beats of receive buffer, and 384 tags 24,576, so the 16-bit counter
  has room for the largest pool any legal build can use.
- Quiet time. The reset value of ``QUIET_TIME`` is 16,384 cycles, 18.2 us at 1111.1 ps. The count runs only while
  ``rsp_ready`` is open and restarts on every beat accepted before claims are allowed, so a held-back window that drains
  after a power-up (16,384 beats, 18.2 us) cannot outlast it.
- Descriptor. The tag needs 9 bits for up to 384 tags, the length 13 bits for 4096, and the address 58 bits, since
  remote addresses are 64-byte aligned.
- Tag reuse. The last beat is accepted at cycle 0, R2 frees the tag at cycle 2, the candidate register holds it and
  the claim is made at cycle 3, and ``req_valid`` shows the tag at cycle 4, so with ``req_ready`` high the descriptor
  is accepted at the end of cycle 4. The limit is 9 cycles.
- Resets. Each reset must be low for 4 ``reg_clk`` cycles (20 ns, 18 ``clk`` cycles) with both clocks running. The
  reset synchronizers assert at once and release on their second edge.

Response path
-------------

One beat moves through the response path per cycle. R0 takes the beat at the west edge. R1 reads the tag's beat
count, last-beat index and peer from the per-tag flops and starts the tag macro read, with a bypass from R2 for
back-to-back beats of one tag. R2 forms the host address (destination plus 64 times the beat count) and the byte
enables, writes the count back and, on the last beat, frees the tag and lowers the peer's in-flight count. R3 writes
the beat into staging.

- Staging holds 128 entries of 512 bits in two banks. Even entries go to bank 0 and odd entries to bank 1, so one bank
  is written while the other is read. When a stall brings a write and a read to one bank, the write wins. Each entry
  carries its host address, byte-enable count, beat index, last flag and peer in flops beside it, since the tag can
  be reused before the beat leaves. The length of a read is formed again at the DMA output register.
- ``rsp_ready`` is a register and R0 to R2 never stall, so no skid buffer is needed. It stays high only while five
  staging entries are free: one each for the beats in R0, R1 and R2, one for the beat taken in this cycle and one for
  the beat that the registered ready still admits. A long ``dma_ready`` stall then fills staging to exactly 128.
- The drain reads staging into a two-entry buffer, one entry per bank, ahead of the DMA output register. In a cycle
  without a staging write both banks may be read, which keeps placement at the offered rate after bank conflicts.
- A spare register of one beat and its sideband stands behind the DMA output register. The head beat leaves the
  buffer exactly when the spare is empty, so the staging read is decided on registered state alone, and ``dma_ready``
  (445 ps of its cycle gone at the pin) only loads the output and spare registers. A read decided on a registered
  count of the output stage alone would have placed 0.80 beats per cycle at a 90% offered rate.
- A beat is taken at cycle 0, frees its tag and reports its read's end at cycle 2, is written into staging at cycle 3
  and shows ``dma_valid`` at cycle 6 when nothing is queued.
- The DMA acceptance of a last beat becomes a byte-count update one cycle later. Two update registers hold these, and a
  last beat waits only while both are full, so the drain keeps one beat per cycle through 64-beat reads.

Issue path
----------

The scheduler registers the eligible vector and searches it in the next cycle, so each 256-way search has a cycle of
its own. A hand-over is decoded into a flop of its peer, and each peer adds one to or takes one from its own count, so
no 256-way read lies on the update path. The count and flags therefore take a hand-over one cycle late, and a peer
that the hand-over made ineligible is marked closing and masked out of the next search, so a single peer is still
handed over every two cycles and never on state that the claim has not yet written (review row O1). The cursor captures the three cursor words and the base, computes the read, and writes the cursor back in the
next cycle that the macros are free. A read of a peer whose write-back is pending takes the forwarded value. A register
post holds the scheduler until the cursor grants it the macros. Cursor macro 2 (queue pair and posted length) is never
written back, so the byte-count unit reads the posted length from it in any cycle without a hand-over read or a post.

The claim cycle pulses ``tag_claim`` when a tag is ready, the credit counter holds the read's beats and the
descriptor output register is empty. ``req_ready`` is not part of the claim, since it arrives 500 ps into the cycle,
and a claim every other cycle loses no rate. The claim writes the per-tag flops and loads the descriptor register.
It adds the low base bits to the read's offset into a store register, and the next cycle carries into the upper bits
and writes the tag macro, which is no later than the descriptor can leave, so no response reads a stale destination.
``credit_take`` follows one cycle later, in the first cycle that ``req_valid`` offers the descriptor, which is the
cycle the always-on credit unit starts to hold those credits.

Byte counts and completions
---------------------------

Each update adds a read's length to its peer's bytes placed, which takes a read and a write of the single-port
256x32 macro, so updates leave at most one per two cycles. Every read but a peer's last is 4 KiB, so an update is its
peer and one bit that marks a shorter read. The write cycle takes the length of a shorter read from the low 12 bits of
the posted length, which the update reads from cursor macro 2 for its completion test anyway.

A hand-over or a post may hold cursor macro 2 in any one cycle. The byte-count unit therefore reads the posted length
of the update at the head of its queue as soon as the port is free, normally in the write cycle of the update before,
and keeps it in a register. Hand-overs are never in consecutive cycles, so while updates wait they leave exactly one
per two cycles. Each register access to the count macro (a ``BYTES`` read or the clear of a post) costs one cycle, and
a post can cost a second one by holding the port.

Beats of different tags interleave freely, so the ends of many reads can come on consecutive cycles even when every
read is 4 KiB. The queue is sized from the tag window:

- A read that ends at the DMA output in a span of ``c`` cycles either had a beat placed before the span or places two
  beats or more in it. At most ``TAGS`` reads are open at a time, because a tag freed by a last beat carries its next
  read only behind that beat. So at most (``c`` + ``TAGS``)/2 reads of two beats or more end in the span.
- From an empty queue, (``c`` - 1)/2 updates leave in the same span. At most ``TAGS``/2 + 2 updates wait, with the
  rounding of both counts, and each register access in the span can add one more.
- The queue holds ``TAGS``/2 + 8 entries (72 at 128 tags, 200 at 384) in clock-gated flops, written at a write
  pointer and read through a mux tree at a read pointer. An arrival register in front of it keeps ``update_ready`` and
  the entry writes on flops.
- The queue raises ``hold_responses`` at ``TAGS``/2 + 7 entries, one short of full, because the hold is registered
  here and again in the response path, and at most one more entry fills in those two cycles. This leaves room for four
  register accesses while updates wait. A full queue only holds the drain, so the depth sets throughput and not
  safety.

Completions enter a four-entry FIFO, which raises ``hold_responses`` at three entries for the same two-cycle reason.
An update starts only while the FIFO has a place for its completion. A per-peer flag, set at each post and cleared by
the engine reset, makes ``BYTES[p]`` of a peer not posted since the reset read 0, since the macro itself is not
cleared.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge and feeds the always-on logic directly. The root clock gate in the south
arm gates the whole engine tree. Its registered enable is high during the engine reset release, while the clamps
open, while the engine reports busy, while a register access to the engine is pending, and through a drain. Busy
covers the quiet time, active peers, tags in use, a prepared or waiting descriptor, and anything in the response path,
staging or the completion path. ``rsp_ready`` at the pin is the engine's ready AND the registered enable, so no beat
is taken while the engine clock is stopped. A beat reaches busy two engine edges after it is taken, so the enable
also holds for the edge that takes a beat and for the next one. That term is ``rsp_valid`` AND the engine's ready
through the status clamp AND the enable, and it reaches the gate only through the enable register (review row B3).
Local clock gates on the per-tag and per-peer banks and on the staging sideband include the reset in their enables.

Each reset passes a synchronizer that asserts at once and releases on its second edge. On ``clk``, a second
synchronizer stage aligns each reset to the clock edges before it reaches the clamp, engine-reset and routing flops
and the ``clk`` half of the register crossing. The output that asserts at once reaches only the port clamps, the
credit counter and the engine's quiet-cycle flop, so no input of the base macro changes between ``clk`` edges.
``make check-reset-reach`` checks this on the netlist.

The engine reset leaves ``aon_ctrl`` from one flop, and inside the engine it is registered again for each region on
the engine clock. There are 81 copies:

.. list-table::
   :header-rows: 1

   * - Copies
     - Serve
   * - 8
     - one unit each: engine registers with busy and idle, ``sched``, ``cursor``, ``tag_alloc``, ``tag_table``,
       ``rsp_pipe``, ``stage_buf``, ``byte_count``
   * - 32
     - 8 peers each of ``sched`` (count and flag gates, selects, count and flags)
   * - 16
     - 8 tags each of ``tag_table`` (count and field gates, active flag)
   * - 17
     - one 32-bit slice each of the spare and output registers of ``stage_buf``, with its select copies, and one for
       the side fields of both registers
   * - 8
     - 16 sideband entries each of ``stage_buf`` (their gates)

Run r14 missed setup by 21.4 ps on 25 count gates of ``sched``, all on the one net from ``engine_reset`` in
``aon_ctrl`` to every gate enable. A copy drives only the gates and flops of its region, and it is a kit flop, since
Yosys merges equal registers. All copies take the same edge and hold the same value in every cycle, so the engine
takes the reset one engine clock edge later than before, both when it is asserted and when it is released. The
engine clock runs through the release, so the engine still has at least 15 edges in reset after every power-up or
reset, as before, and runs 15 cycles before the clamps open instead of 16. Ports see no change, because the clamps are
closed throughout. ``scan_mode`` is ORed in after each copy, so the reset stays released through a scan shift
whatever the chain has left in the copy.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect, from the RTL bench runs of the always-on units
   * - ``rst_n`` falls
     - port clamps close at once (``rst_n`` resets the DMA engine too) and those outputs read 0; the clamps of the
       base, register and status outputs close at the third ``clk`` edge
   * - ``rst_n`` rises
     - ``crd_count`` sampled from the third ``clk`` edge and added at the fourth, ``clk`` side out of reset at the
       fourth, ``CLK_UP`` at the fifth;
       the engine reset releases 16 cycles later, the engine leaves reset one cycle after that, and the clamps open
       16 cycles after the release
   * - ``reg_rst_n`` falls
     - clamps close and the engine reset asserts at the third ``clk`` edge (at most 3.3 ns); ``pwr_req`` falls at most
       17.5 ns after ``reg_rst_n``
   * - ``reg_rst_n`` rises
     - a request held through the reset is taken at the third ``reg_clk`` edge

The design needs ``rst_n`` low for at least 2 ``reg_clk`` cycles, so that the clear of the request toggle on
``reg_clk`` reaches the ``clk`` half before that half leaves reset, and ``reg_rst_n`` low for one ``reg_clk`` edge. The
specification asks for 4 ``reg_clk`` cycles (20 ns, 18 ``clk`` edges) of each, which leaves a factor of two.

The engine reset is held 16 ``clk`` cycles after its last request. That is longer than the two ``reg_clk`` periods of
the acknowledge synchronizer, so an acknowledge seen on ``reg_clk`` means that the reset, and with it the clamps, still
hold. ``pwr_req`` falls only when the clamps are closed and that acknowledge is high, during the reset or after it.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Into
     - Instance
     - From
     - Scheme
   * - reg_clk
     - ``u_reg_port.u_reg_reset_sync``, ``u_reg_cdc.u_clk_reset_sync``
     - ``reg_rst_n``, ``rst_n``
     - reset synchronizer
   * - reg_clk
     - ``u_reg_port.u_clk_up_sync``, ``u_pwr_seq.u_pwr_ok_sync``, ``u_pwr_seq.u_clamp_sync``,
       ``u_pwr_seq.u_reset_ack_sync``, ``u_pwr_seq.u_drained_ack_sync``, ``u_reg_cdc.u_ack_sync``
     - ``clk_up``, ``pwr_ok``, clamp state, reset and drain acknowledges, acknowledge toggle
     - two-stage synchronizer
   * - clk
     - ``u_aon_ctrl.u_clk_reset_sync``, ``u_aon_ctrl.u_reg_reset_sync``
     - ``rst_n``, ``reg_rst_n``
     - reset synchronizer, then a two-stage alignment stage
   * - clk
     - ``u_aon_ctrl.u_isolate_sync``, ``u_aon_ctrl.u_reset_request_sync``, ``u_aon_ctrl.u_stop_sync``,
       ``u_reg_cdc.u_request_sync``
     - sequencer requests, request toggle
     - two-stage synchronizer
   * - clk
     - ``u_reg_cdc`` access registers
     - request address, write flag and data
     - held data, enabled from the request synchronizer
   * - reg_clk
     - ``u_reg_port`` read data
     - ``u_aon_ctrl`` read data
     - held data, enabled from the acknowledge synchronizer

Modes
-----

- ``func``: both clocks at their periods, ``scan_en`` and ``scan_mode`` at 0.
- ``eng_off``: as ``func`` with the engine isolated. The clamp enables are held at 0 by case analysis, so only the
  always-on logic and the clamps' always-on side are timed toward the ports.
- ``shift``: both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1. Every clock gate is open through its test
  enable, the clamps are held open and the engine reset is released, so every chain shifts.

Floorplan
---------

The floorplan follows the data flow. Responses enter on the west edge and host writes leave on the east edge, so the
512-bit path runs west to east through the middle of the engine. Requests, credits, completions, the register port,
the power control and the clocks are on the south edge, over the always-on arm.

- Outline. The die is frozen at 211.95 x 254.34 um (53,907 um2), 1.2 times as high as wide. It is the die of run
  r14, whose routed layout filled it to 53% (52.67% on its final database). The floorplan therefore sets fixed numbers
  in ``flow/floorplan.tcl`` rather than sizing the core from the synthesized area, a core of 3,885 sites by 467 row
  pairs inside a margin of four rows (1.08 um).
- Always-on L. A south arm of 24.3 um (45 row pairs) across the full width and an east arm of 8.1 um along the full
  height. The plan turned the base macro to lie flat in the south arm, but a macro in a FinFET process may only be R0,
  R180, MX or MY (review row S5), so the base macro stands upright in a corner block of 25.9 x 43.2 um where the arms
  meet, flush with the south and east core edges. Its pins face west toward the cursor logic. Pdngen takes only
  rectangles, so each domain is a set of them: the arm, the corner block and the east arm for ``PD_AON``, and a west
  part and a column above the corner block for ``PD_ENG``. A band of one row pair (or ten sites) without rows lies
  between the domains, so no rail, well or row is shared by ``VDD`` and ``VDD_ENG``.
- West third. The tag macros stand at mid height between the corner block and the staging banks, with their pins
  facing east toward the response pipeline, and the R0 registers sit in the strip between them and the pins.
- North. The staging banks stand as two columns of two along the north edge, bank 0 mirrored at the west core edge
  and bank 1 at the east edge of the engine's west part, so every pin edge faces the 117 um channel between the
  columns, which holds the stage buffer. The fakeram pins all lie on the left edge, so R0 faces them west and MY east.
  The plan put the columns in the north centre with a narrow channel, so that the write data from the west and the
  read data to the east each crossed one bank on M6. In the pilot run the stage buffer's 4,400 um2 of cells did not
  fit the 21.6 um channel and spread round the columns, and global routing overflowed by 97,000 on M2, M4 and M6,
  nearly all of it over the banks and beside them (see the run record of the pilot, section Global route).
- Sideband arrays. The stage buffer's sideband register file (128 entries of 79 bits) is placed by script before
  global placement, as one array a bank. Each bit is a band of four rows that holds the bank's 64 entries in index
  order, 16 columns at a pitch of 84 sites, so that the flops fill 30% of the band and a bit's write net and its read
  multiplexer tree stay inside it. The entry clocks run across the 79 bands. The even entries sit in the north channel
  (x = 40.5 to 113.1 um, y = 166.0 to 251.3 um) and the odd entries below bank 1 (x = 111.4 to 184.0 um, y = 70.2 to
  155.5 um), where the placer had put each bank's flops. Placed freely, the file filled 83 to 95% of the horizontal
  tracks below bank 1 at the global route, and the detailed router did not converge there (record "Runs r21 to
  r23").
- South centre. The three cursor macros and the byte-count macro stand in one row on top of the south arm, two pairs
  facing each other across 13 um channels.
- Keep-outs. A soft blockage in front of each macro's pin edge keeps global placement out, so that the hold buffers of
  the macro inputs (about five each) find room there later.
- Pins. The response pins are spread down the west edge between the corner block and the staging banks, with the
  header at mid height beside the tag macros, and ``rsp_ready`` at the west end of the south arm, where it is clamped.
  The host-write pins run along the east arm between the corner block and the staging banks, so no bus crosses a
  bank. Each 32-bit slice of ``dma_data`` has its four ``dma_be`` bits beside it, because one clock gate serves both. On the south edge ``clk`` is at the middle, the register port
  west of it and requests, credits and completions east of it. Signals use M1 to M7.
- Taps. A tap every 50 um in each row, offset by half that in the next row, keeps every cell within 25 um of one, inside
  the kit's 30 um.

Power grid
----------

Each domain has its own grid of M8 and M9 straps over the M1 and M2 rails, ``VDD`` over the L and ``VDD_ENG`` over
the engine, and the ``VSS`` straps of both are joined in metal. pdngen lays each region's straps from that region's own
edges, so the horizontal straps of neighbouring regions end at heights up to 0.4 um apart. The flow bridges such ends
on M8, which carries no signal wire: ``VSS`` from the engine's east rectangle into the east arm and from the engine
into the corner block, and both engine nets between the engine's two rectangles. A bridge's long edges line up with
those of the straps it joins or lie at least 40 nm (M8's minimum step) inside them. Before these bridges the east arm's
``VSS`` reached a bump only along the arm's one M9 strap and the south arm, and sign-off read 38.5 mV (5.5%) all along
the arm on run r24's layout. The bumps sit on a 50 um array over the die. The two
bump sites nearest the L are ``VDD`` and the others alternate ``VDD_ENG`` and ``VSS``. The flow writes each bump's feed
points on the M9 straps under its pad to ``build/a2a_pull/reports/bumps.tsv``, and ``make power-sources`` turns them
into sign-off's power sources. In the trial placed run of the 256-tag build, the base macro stood 9.2 um from the
nearer ``VDD`` bump, inside the 60 um that its drop allows.

The drop limit is 3% per rail at 1.25 times full-rate placement power. Static drop scales with current, so at the
workload's power it is 3% / 1.25 = 2.4%, the figure that sign-off judges. The requirements count the macros at 2 mW
each and the staging macros at 4 mW. The kit's Liberty views of the macros do carry internal power, and sign-off adds
the requirements' figure to it (its ``macro_mw``), so it charges each macro 4.1 to 6.5 mW under the workload, 52.7 mW
in all on run r24 against the requirements' 28 mW. The own analysis counts the requirements' figures alone.

Below M8 each grid has M5 straps every 5.4 um and M6 and M7 straps over them. A macro takes its supply from its M4
rails through the M5 straps that cross it, and an M5 strap meets the grid above only where an M6 pair crosses it. With
the M6 pairs 10.8 um apart, sign-off read 17.5 mV on ``VSS`` at the tag macro on run r25's layout against 11.5 mV in
the rows beside it, nearly all of the difference along the 0.12 um M5 straps. The engine's M6 pairs therefore repeat
every 5.4 um. Sign-off's IR check on r25's layout with this grid in place read 11.9 mV (1.70%) on ``VDD_ENG`` at the
tag macro and 16.4 mV (2.34%) on ``VSS`` at the base macro, whose always-on grid keeps the 10.8 um pitch. M6 carried
9.7% of its capacity in r25's global route. Run r27, the first whole run with this grid, read 1.70% on ``VDD_ENG``
and 2.33% on ``VSS``, and its detailed router converged in nine iterations.

Both ``VDD`` bumps sit at the south end of the L, so the north end of the 8.1 um east arm is fed along the whole arm.
pdngen leaves one ``VDD`` strap of M9 along it, and the project's own drop analysis of an earlier placed database
(256 tags, a 1.6 um strap) read 6.6% at the arm's north end at 1.25 times full-rate power. The flow widens that strap
as far as the 1.0 um spacing of wide M9 wires from the ``VSS`` straps on either side allows, which took the earlier
database's strap to 5.7 um and its drop to 2.5%. In the present floorplan the strap goes from 0.8 to 4.9 um. ``make check-ir`` repeats it on the final database (``scripts/ir_drop.tcl``, OpenROAD's PDNSim with the
bench's full-load activity, the macro estimates above and each bump's 16 um pad as a source, of which PDNSim takes
the part on the net's M9 straps).

Test
----

Scan flops replace the plain flops after global placement, by an odb script, since the kit's scan flop has no
asynchronous reset. The reset and crossing synchronizers stay off the chains and are listed in
``build/a2a_pull/reports/scan_excluded.tsv``. The engine reset copies are scan flops on the engine chains. There are
18 chains, stitched by location: 16 in the engine on the engine clock and one each on ``clk`` and ``reg_clk`` along
the always-on arm. No chain crosses a domain or a clock. The kit's scan flop has only an inverted output, so a chain
inverts at every flop.

The engine chains are built from pieces of at most 256 flops that share one clock gate. A shift path between two
gates crosses two branches of the tree, and a trial tree with chains stitched by location alone left 18,900 shift
paths short of their hold time at the fast corner. The pieces are dealt to 16 vertical strips, and each chain runs
up the west half of its strip and down the east half.

Each ``scan_out`` is driven by an always-on AND2 of the chain end and ``scan_mode``, added by the stitching. The
port therefore reads 0 in functional use and while the engine is off.

Clamps
------

Every engine output passes an AND2 clamp on the always-on supply, 856 in all (the engine's ``rsp_ready`` has two). One flop cannot drive them in time:
its buffer tree along a 200 um south arm and a 245 um east arm took about 500 ps in the first placed run, and the
AND2 into the 10 fF port load another 117 ps at the slow corner, against 578 ps for ``req_desc``. The clamp-enable flop
``clamp_open`` therefore has 14 copies, one for each group of at most 65 clamps: ``dma_data`` in eight groups of 64,
``dma_be``, ``dma_valid`` with ``dma_addr``, two groups of ``req``, ``cpl``, and the base, register and status outputs.
Each copy keeps its own state, which Yosys would otherwise merge. The enable of each port group is its copy AND the
``rst_n`` synchronizer, OR ``scan_mode``, so the ports go quiet at once with ``rst_n``. The base, register and status
group feeds the base macro and the register read data, which keep their contents through ``rst_n``, so its enable is
its copy OR ``scan_mode`` and closes at a ``clk`` edge. Every copy equals the master in every cycle.
