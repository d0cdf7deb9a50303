Interface specification
=======================

The all-to-all pull engine reads one chunk of at most 4 KiB at a time from each peer of a collective and writes the
returning data to host memory. Software posts a cursor for each peer (remote address, length, key and queue pair) and a
destination base. The engine turns each cursor into a sequence of 128-bit read descriptors, each carrying a tag, and
writes every 64-byte response beat to the DMA engine at its host address. When all bytes of a peer have been accepted by
the DMA engine, the engine posts a 32-bit completion for that peer.

This document gives everything that is seen at the ports and registers. The figures a testbench needs are stated once,
here. ``TAGS`` is the tag window, 128 in this implementation (128 to 384 in steps of 128 are legal builds), and ``ID``
gives it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1111.1 ps), supported from 166.7 MHz (6.0 ns) to 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``rsp_valid``, ``rsp_hdr``, ``rsp_data``
     - in
     - 1, 32, 512
     - clk
     - response beats
   * - ``rsp_ready``
     - out
     - 1
     - clk
     - response beat accepted
   * - ``dma_valid``, ``dma_addr``, ``dma_data``, ``dma_be``
     - out
     - 1, 64, 512, 64
     - clk
     - host writes to the DMA engine
   * - ``dma_ready``
     - in
     - 1
     - clk
     - host write accepted
   * - ``req_valid``, ``req_desc``
     - out
     - 1, 128
     - clk
     - read descriptors
   * - ``req_ready``
     - in
     - 1
     - clk
     - descriptor accepted
   * - ``crd_count``
     - in
     - 8
     - clk
     - receive-buffer credits returned in this cycle
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 32
     - clk
     - completions
   * - ``cpl_ready``
     - in
     - 1
     - clk
     - completion accepted
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 14, 32
     - reg_clk
     - register request
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - 1, 1, 32
     - reg_clk
     - register acknowledge
   * - ``pwr_req``
     - out
     - 1
     - reg_clk
     - request to the board regulator to power the engine rail
   * - ``pwr_ok``
     - in
     - 1
     - async
     - the engine rail is up (synchronized to ``reg_clk``)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable, test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - clk, reg_clk
     - scan chains; ``scan_out`` is 0 in functional use

Streams
-------

``rsp``, ``dma``, ``req`` and ``cpl`` are valid/ready streams. A transfer happens at a rising edge of ``clk`` at which
valid and ready are both high. Once the engine raises ``dma_valid``, ``req_valid`` or ``cpl_valid``, the signal stays
high and the fields stay stable until the transfer. The engine's ready output ``rsp_ready`` may rise and fall in any
cycle, and the engine never depends on ``rsp_valid`` being held.

Read descriptor
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:119
     - tag
     - 0 to ``TAGS`` - 1
   * - 118:106
     - length
     - bytes to read, 1 to 4096
   * - 105:90
     - queue pair
     - the peer's queue pair
   * - 89:58
     - key
     - the peer's remote key
   * - 57:0
     - address
     - remote address bits 63:6

A peer's posted length ``L`` and remote address ``A`` give ``ceil(L / 4096)`` reads. Read ``k`` (from 0) has address
``A + 4096 k`` and length ``min(4096, L - 4096 k)``. The reads of one peer leave in order of ``k``. A read of length
``n`` takes ``ceil(n / 64)`` beats and as many credits.

Response beat
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``rsp_hdr[8:0]``
     - tag of the read that the beat belongs to
   * - ``rsp_hdr[31:9]``
     - reserved, sent as 0 and not read, because the engine counts the beats of each tag itself
   * - ``rsp_data[511:0]``
     - 64 bytes, byte ``i`` in bits ``8 i + 7`` to ``8 i``

The beats of one read arrive in order, and beats of different tags may interleave in any way. A read of ``b`` beats
ends with its ``b``-th beat, after which its tag is free. A beat whose tag is not in use, including a tag of
``TAGS`` or more, is accepted and dropped: it makes no host write and changes no count.

Host write
^^^^^^^^^^

Beat ``j`` (from 0) of read ``k`` of a peer with destination base ``D`` is written with
``dma_addr = D + 4096 k + 64 j`` (modulo 2^64), ``dma_data = rsp_data`` of that beat, and ``dma_be`` with bit ``i``
enabling byte ``i``. ``dma_be`` is all ones, except on the last beat of a read whose length ``n`` is not a multiple
of 64, where only the low ``n mod 64`` bits are set. Host writes leave in exactly the order in which their beats were
accepted at ``rsp``, less the dropped beats.

Credits
^^^^^^^

``crd_count`` is the number of receive-buffer credits returned in that cycle, one credit for one 64-byte beat of
receive buffer. It has no handshake. The engine keeps the count in a 16-bit counter on the always-on side that is 0
after ``rst_n`` and that counts while the engine clock is gated or the engine is off. The credit source must grant its
whole pool again after ``rst_n`` and return no credit for beats of reads issued before the reset, and the pool must
not exceed 65,535. The pool must hold at least the beats of the longest read posted (64 for a 4 KiB read). A read is
issued only while the counter holds at least its beats. The credits of a read leave the counter in the first cycle
that ``req_valid`` offers its descriptor. ``crd_count`` is registered at the input, so credits returned in cycle
``c`` are in the counter from cycle ``c + 2``, and credits returned in a claim cycle can be used from the next claim
on. If the engine is isolated (power-down or ``reg_rst_n``) while a claimed descriptor still waits at ``req``
unaccepted, its credits are returned to the counter.

Completion
^^^^^^^^^^

``cpl_data[31:24]`` is the peer and ``cpl_data[23:0]`` the bytes placed, which equal the posted length. Exactly one
completion is posted for each post that is taken, once the DMA engine has accepted every byte of that peer, so a
completion never runs ahead of its data. The order of completions of different peers is free.

Operation
---------

Software writes the peers' bases to the base table, then posts each peer by writing the ``POST_*`` registers and then
``POST`` with the peer number. A post that is taken makes the peer active, with bytes placed 0.

Scheduling
^^^^^^^^^^

A peer is eligible while it is active, has reads left to hand over, is below ``PEER_COUNT``, and has fewer reads in
flight than ``INFLIGHT_CAP``. The scheduler keeps a pointer, set to ``ROTATION`` at engine reset and whenever
``ROTATION`` is written. Each hand-over goes to the first eligible peer at or after the pointer, counting upwards and
wrapping from 255 to 0, and moves the pointer to the peer after it. One read is handed over per visit, at most one
every two cycles.

A read is in flight from its hand-over until its last beat is accepted at ``rsp``. The scheduler counts a read as
ended for hand-overs from the fifth ``clk`` edge after the edge that accepts its last beat. A peer held back by
``INFLIGHT_CAP`` therefore raises ``req_valid`` for its next read at the eighth edge after that edge at the earliest.
At the ports, for every peer and at every cycle, the reads whose descriptor has been accepted or is being offered at
``req``, less those whose last beat has been accepted, never exceed ``INFLIGHT_CAP``. A write that lowers
``INFLIGHT_CAP`` below a peer's reads in flight holds the peer's hand-overs until its reads in flight fall below the
new value. The rule at the ports applies to reads handed over after that write is acknowledged.

Issue
^^^^^

The engine offers a descriptor at ``req`` once a tag is free, the quiet time is over and the credit counter holds the
read's beats. Descriptors leave at ``req`` in the order of their hand-overs. With no descriptor waiting at ``req``,
``req_valid`` rises at most 3 cycles after the cycle in which ``crd_count`` returns the credit that completes the
read's beats, 4 cycles after the cycle that accepts the last beat freeing a tag, and 4 cycles after the last cycle of
the quiet time. ``req_valid`` is low for at least one cycle after each accepted descriptor. Tags are claimed one at a
time. A tag freed by a last beat accepted at edge ``e`` can be carried by a descriptor accepted at edge ``e + 9`` at
the latest, if ``req_ready`` is high and no other claim competes for it. The engine issues a read every two cycles
while tags and credits last.

Responses and placement
^^^^^^^^^^^^^^^^^^^^^^^

With ``dma_ready`` and ``cpl_ready`` held high the engine accepts and places one beat per cycle without a gap while
every read has two beats or more, however the ends of reads of different tags bunch together, as long as no more than
four ``BYTES`` reads and posts come while byte-count updates wait. Each read end makes a byte-count update. Updates
leave one per two cycles, and those that come faster wait in a queue of ``TAGS``/2 + 8 entries. Reads of two beats or
more leave at most ``TAGS``/2 + 2 updates waiting, and each ``BYTES`` read and each post in that time can add one
more, because it takes the count macro for a cycle. ``rsp_ready`` falls two cycles after the queue reaches
``TAGS``/2 + 7 updates and rises two cycles after it drops below that. One-beat reads of different peers answered
back to back fill the queue. From an empty queue at ``TAGS`` = 128 the engine takes 150 or 151 of them at full rate,
depending on whether a hand-over holds the cursor macro when the first update starts, and then runs of 21 with
``rsp_ready`` low for 21 cycles between runs. ``rsp_ready`` is also held low while three or more completions wait at ``cpl``.

When ``dma_ready`` is low, ``rsp_ready`` falls early enough that no accepted beat is lost or reordered. With
``dma_ready`` high nine cycles in ten, beats are placed at the rate offered.

After a reset of the engine (``rst_n``, or a power-up), responses to reads issued before it may still arrive. They are
dropped as beats of tags not in use. No tag is claimed until ``QUIET_TIME`` consecutive cycles have passed in which
``rsp_ready`` was high and no beat was accepted. The reset value, 16,384 cycles (18.2 us), covers an 18 us round trip.

Register port
-------------

Handshake
^^^^^^^^^

A request is ``reg_req`` held high with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack`` is high
for one ``reg_clk`` cycle, which carries ``reg_rdata`` and ``reg_err``. ``reg_req`` is sampled at each rising edge of
``reg_clk`` at which ``reg_ack`` is low, and a request begins when it is sampled high with no request in progress. The
master may keep ``reg_req`` high after the acknowledge to start its next request, with the new address and data from
the cycle after ``reg_ack``. ``reg_rdata`` is 0 for writes and for failed accesses. ``reg_ack`` comes within 64
``reg_clk`` cycles of the start of a request at any ``clk`` rate in the supported range.

Errors
^^^^^^

The register port follows the error convention of "Evaluación de un sistema de adquisición de datos para uso en espacio
basado en la tecnología Zynq UltraScale+ MPSoC" (section 3.1.2.1 for the error response and section 4.2.1.6 for the
exception codes). A failed access completes with ``reg_err`` high and leaves an 8-bit code in ``STATUS.CODE``. The code
stays until the next good access, which sets it to 0x00. A read of ``STATUS`` is a good access: it returns the code
left by the access before it, and then the code is 0x00.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - normal
   * - 0x05
     - write to a read-only register
   * - 0x06
     - read or write of an unmapped address, including one with ``reg_addr[1:0]`` not 0
   * - 0x07
     - access that needs the engine while it is not on, or the ``clk`` domain while it is in reset

When several apply, 0x06 wins over 0x05, and 0x05 over 0x07. An access that fails with 0x05, 0x06 or 0x07 has no
effect and is acknowledged within 4 ``reg_clk`` cycles of its start, except an access already crossing into the
``clk`` domain when ``rst_n`` falls, which ends with 0x07 within 64 cycles. Such an access never waits for the engine.
An access that starts after ``rst_n`` falls but before ``STATUS.CLK_UP`` reads 0 (up to 3 ``clk`` cycles and 2
``reg_clk`` cycles later) may still cross, and it ends with 0x07 within 4 cycles of its start.
A ``BASE_HI`` write that ends so may have reached the base table before the reset, because only its acknowledge is
lost, so that base then holds either its old or its new value. An engine register write that ends so has no lasting
effect, since the reset clears the engine.

Register map
^^^^^^^^^^^^

Addresses are byte addresses of 32-bit registers. Reserved bits read 0 and ignore writes. Access ``RO`` is read-only,
``RW`` read and write. The "Needs" column tells which part must be up: ``-`` always (the register port alone),
``clk`` the ``clk`` domain out of reset, ``engine`` the engine on (power state ON) and the ``clk`` domain out of reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Needs
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - ``-``
     - 0xA2A0_0080
     - [31:16] 0xA2A0, [15:0] ``TAGS``
   * - 0x0004
     - ``STATUS``
     - RO
     - ``-``
     - 0x0000_0000
     - [7:0] CODE, [10:8] PSTATE, [11] CLK_UP, [12] PWR_OK
   * - 0x0008
     - ``PWR_CTRL``
     - RW
     - ``-``
     - 0x0000_0000
     - [0] ON, [1] FORCE
   * - 0x000C
     - ``PWR_SETTLE``
     - RW
     - ``-``
     - 0x0000_0040
     - [15:0] settling time after ``pwr_ok``, in ``reg_clk`` cycles
   * - 0x1000
     - ``PEER_COUNT``
     - RW
     - engine
     - 0x0000_0100
     - [8:0] peers 0 to ``PEER_COUNT`` - 1 are scheduled
   * - 0x1004
     - ``ROTATION``
     - RW
     - engine
     - 0x0000_0000
     - [7:0] first peer of the walk
   * - 0x1008
     - ``INFLIGHT_CAP``
     - RW
     - engine
     - 0x0000_0010
     - [7:0] reads in flight per peer; 0 stops issue
   * - 0x100C
     - ``QUIET_TIME``
     - RW
     - engine
     - 0x0000_4000
     - [15:0] quiet time in ``clk`` cycles
   * - 0x1010
     - ``ENG_STATUS``
     - RO
     - engine
     - see fields
     - [0] QUIET, [1] IDLE, [2] STOPPING, [12:4] TAGS_IN_USE, [24:16] ACTIVE_PEERS
   * - 0x1014
     - ``CREDITS``
     - RO
     - engine
     - 0x0000_0000
     - [15:0] credit counter
   * - 0x1020
     - ``POST_ADDR_LO``
     - RW
     - engine
     - 0x0000_0000
     - [31:6] remote address bits 31:6
   * - 0x1024
     - ``POST_ADDR_HI``
     - RW
     - engine
     - 0x0000_0000
     - [31:0] remote address bits 63:32
   * - 0x1028
     - ``POST_KEY``
     - RW
     - engine
     - 0x0000_0000
     - [31:0] remote key
   * - 0x102C
     - ``POST_LENGTH``
     - RW
     - engine
     - 0x0000_0000
     - [23:0] bytes to pull, 1 to 2^24 - 1
   * - 0x1030
     - ``POST_QP``
     - RW
     - engine
     - 0x0000_0000
     - [15:0] queue pair
   * - 0x1034
     - ``POST``
     - RW
     - engine
     - 0x0000_0000
     - write [7:0] peer: post it; read [7:0] peer of the last write, taken or not, [8] REJECTED
   * - 0x1400 + 4p
     - ``BYTES[p]``
     - RO
     - engine
     - 0x0000_0000
     - [23:0] bytes of peer ``p`` accepted by the DMA engine since its post; 0 for a peer not posted since the
       engine reset
   * - 0x2000 + 8p
     - ``BASE_LO[p]``
     - RW
     - clk
     - not reset
     - [31:6] destination base bits 31:6 of peer ``p``
   * - 0x2004 + 8p
     - ``BASE_HI[p]``
     - RW
     - clk
     - not reset
     - [31:0] destination base bits 63:32 of peer ``p``

``p`` is 0 to 255. Every other address is unmapped: 0x0010 to 0x0FFF, 0x1018 to 0x101F, 0x1038 to 0x13FF, 0x1800 to
0x1FFF and 0x2800 to 0x3FFF.

- ``STATUS.PSTATE`` is the power state (see below), ``CLK_UP`` is 1 when the ``clk`` domain is out of reset as seen by
  the register port, and ``PWR_OK`` is ``pwr_ok`` after its synchronizer.
- ``ENG_STATUS.QUIET`` is 1 while the quiet time holds claims. ``IDLE`` is 1 when no tag is in use, no descriptor is
  waiting and the response path, staging and completion queues are empty. ``STOPPING`` reads 0, because it is 1 only
  while a power-down drains the engine and ``ENG_STATUS`` can be read only in ON. ``ACTIVE_PEERS`` counts the active
  peers.
- A write of ``QUIET_TIME`` applies at once to a quiet time that is running.
- ``CREDITS`` is the credit counter, sampled when the read reaches the ``clk`` domain.
- A write of ``POST`` takes the post when the peer is below ``PEER_COUNT``, is not active, and ``POST_LENGTH`` is not 0.
  The peer's cursor is then the ``POST_*`` values, its bytes placed are 0, and it is active until its completion enters
  the completion queue. Otherwise the post is rejected and changes nothing but ``POST.REJECTED``. Either way the write
  itself is a good access. ``POST_*`` keep their values, so the next post needs only the fields that differ.
- ``BYTES[p]`` counts bytes of reads whose last beat the DMA engine has accepted. A read of ``BYTES[p]`` while an update
  of the same peer is in progress returns the count before or after that update, whole.
- A write of ``BASE_LO[p]`` is held in one staging register shared by all peers. A write of ``BASE_HI[p]`` writes
  the base of peer ``p`` as ``{BASE_HI, staged BASE_LO}`` in one step. A read returns that half of the stored base, not
  the staged value. The base table is on the always-on supply and keeps its contents while the engine is off. Its
  contents are not reset.
- Each read takes the base of its peer whole, at some cycle between its hand-over and its claim. A base written
  while its peer is active is taken by the reads that take their base after the write, and the order against a read
  taking its base in the same cycle is free. Software should write a base only while its peer is not active.

Power control
-------------

The engine rail is switched by the board regulator, driven by ``pwr_req`` and answered by ``pwr_ok``. The power
sequencer runs on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - PSTATE
     - Name
     - ``pwr_req``
     - Engine
     - Leaves when
   * - 0
     - OFF
     - 0
     - isolated, reset
     - ``PWR_CTRL.ON`` is 1
   * - 1
     - WAIT_OK
     - 1
     - isolated, reset
     - ``pwr_ok`` is sampled 1 (to SETTLE), or ON is 0 (to WAIT_LOW)
   * - 2
     - SETTLE
     - 1
     - isolated, reset
     - ``PWR_SETTLE`` cycles have passed (to RELEASE), or ON is 0 (to ISOLATE)
   * - 3
     - RELEASE
     - 1
     - isolated, reset released
     - the engine has been in reset for at least 16 ``clk`` cycles and is released; then the clamps open (to ON)
   * - 4
     - ON
     - 1
     - running
     - ON is 0 (to DRAIN, or to ISOLATE if FORCE is 1)
   * - 5
     - DRAIN
     - 1
     - no new hand-over
     - the engine is idle, or FORCE is 1 (to ISOLATE)
   * - 6
     - ISOLATE
     - 1
     - clamps closing, then reset
     - no engine register access is pending, the clamps are closed and the engine reset is asserted (to WAIT_LOW)
   * - 7
     - WAIT_LOW
     - 0
     - isolated, reset
     - ``pwr_ok`` is sampled 0 (to OFF)

- Every state other than ON counts as off for registers that need the engine.
- A ``PWR_CTRL`` write that sets ON in OFF raises ``pwr_req`` in the ``reg_clk`` cycle after its acknowledge. A write
  that clears ON in ON moves the state out of ON in the cycle after its acknowledge. No read is handed over after the
  third ``clk`` edge that follows this change, and reads already handed over are still issued in DRAIN.
- The regulator must hold ``pwr_ok`` at 1 from its rise until ``pwr_req`` falls, because the sequencer samples it only
  in WAIT_OK and WAIT_LOW.
- The clamps hold every engine output at 0: ``rsp_ready``, ``dma_valid``, ``req_valid``, ``cpl_valid`` and their fields
  read 0 while the engine is isolated. They close and open at a ``clk`` edge, so a transfer at the ports happens whole
  or not at all.
- A power-up is taken only with ``pwr_ok`` sampled 0 since the last power-down or ``reg_rst_n``, so the sequencer never
  acts on a ``pwr_ok`` that belongs to an earlier request.
- After a power-up, all peers are inactive, the engine registers hold their reset values, the quiet time runs, and the
  base table holds what was written before.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a synchronizer in their own domain. Each
must be held low for at least 4 ``reg_clk`` cycles (20 ns) and at least 18 ``clk`` cycles, with both clocks running.
They may be asserted alone or together, at any time.

A reset of ``rst_n`` alone clears the engine and the ``clk`` side of the always-on logic: the credit counter is 0, the
base staging register is cleared, and the base table keeps its contents. While ``clk`` is in reset, accesses that need
``clk`` or the engine complete with 0x07, and an access that was crossing into ``clk`` when ``rst_n`` fell ends with
0x07. No access is replayed or acknowledged twice. The power state is kept: if it was ON, the engine runs again after
``rst_n`` is released, with all peers inactive and the quiet time running.

A reset of ``reg_rst_n`` alone clears the register port and the power sequencer. Within 4 ``clk`` cycles of
``reg_rst_n`` falling, the clamps are closed and the engine reset is asserted. ``pwr_req`` falls after that, within 16
``reg_clk`` cycles of ``reg_rst_n`` falling. After the release, the engine is off (WAIT_LOW, then OFF once ``pwr_ok`` is
sampled 0), ``STATUS.CODE`` is 0x00 and ``PWR_CTRL`` is 0. The credit counter keeps counting, and the base staging
register keeps its value.

No port accepts a transfer while the logic behind it is in reset: ``rsp_ready`` is 0 while the engine is in reset or
isolated, ``reg_ack`` is 0 while the register port is in reset, and ``crd_count`` is ignored while ``rst_n`` holds the
``clk`` domain in reset. Every output is 0 during a reset of its domain, except ``pwr_req``, which falls as stated
above. A request held on ``reg_req`` through a ``reg_rst_n`` reset is taken at the third ``reg_clk`` edge after
``reg_rst_n`` rises, once the release has passed the synchronizer.

After ``rst_n`` rises, ``crd_count`` is counted from the fourth ``clk`` edge on, so the credit source starts its grant
no earlier than that. ``STATUS.CLK_UP`` rises within 8 ``reg_clk`` cycles of ``rst_n`` rising.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Meaning
   * - functional
     - 0
     - 0
     - normal operation, engine on or off
   * - engine off
     - 0
     - 0
     - engine rail off, clamps closed, always-on logic running
   * - scan shift
     - 1
     - 1
     - both clocks at 100 MHz; every clock gate is open, the clamps are held open and the engine reset released

There are 18 scan chains: 16 in the engine on ``clk``, one in the always-on logic on ``clk`` and one on ``reg_clk``.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Synchronizer flops are not on any chain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A tag freed and claimed in one cycle
     - A tag freed by R2 in cycle ``c`` can be claimed from cycle ``c + 1``; a claim in cycle ``c`` takes another tag
   * - Credits returned in a claim cycle
     - Added one cycle later; the claim is decided on the count before them
   * - A register write of ``POST_*`` or ``POST`` while the engine reads that peer's cursor
     - A post of an active peer is rejected, so a cursor is never written while its peer is read
   * - A register write of a base while the engine reads it
     - Each read takes the old or the new base whole; the order is free
   * - A byte-count update against a register read of the same peer
     - The read returns the count before or after the update, whole; the order is free
   * - A power-down command with a register access pending
     - Cannot occur at the ports, because the register port runs one access at a time
   * - A register access to the engine while the power state leaves ON
     - Cannot occur at the ports, because an engine access started after the power-down write ends with 0x07
   * - Two response beats of one tag in consecutive cycles
     - Both are placed, at consecutive host addresses
   * - A last beat and a hand-over of the same peer in one cycle
     - The in-flight count drops and rises in the same cycle; the count stays exact

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Measured as
   * - Placement
     - 1 beat per cycle
     - ``FIGURE beats_per_cycle``: host writes accepted per cycle over a sustained window with ``dma_ready`` high
   * - Issue
     - 1 read per 2 cycles
     - ``FIGURE read_interval_cycles``: mean cycles between descriptors accepted over the opening burst, while tags and
       credits last
   * - Tag reuse
     - at most 9 cycles
     - ``FIGURE tag_reuse_cycles``: the worst count of cycles from a last beat accepted at ``rsp`` to the acceptance at
       ``req`` of a descriptor carrying that tag, with ``req_ready`` high and that tag the only free one

.. end of interface
