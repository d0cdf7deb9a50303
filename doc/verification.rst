Verification
============

The top-level testbench ``a2a_pull_tb`` drives ``a2a_pull`` only at its ports and checks it only at its ports,
against its own model of what the interface specification says. It was written from that specification and not from
the RTL. It builds with Verilator (``--binary --timing``), uses no DPI and writes no file, and every run is one
``+test=NAME`` of the twelve listed in ``design.json``. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and a
reason, and every check that fails also raises ``$error``.

Testbench
---------

The bench is one module in ``tb/a2a_pull_tb.sv``. The clocks come from ``+period_ns`` (``clk``) and a fixed 5.0 ns
(``reg_clk``), with the ``reg_clk`` edges offset from the ``clk`` edges. Inputs change on falling edges and ports are
sampled on rising edges, so the same bench holds in RTL and in netlists without delays.

We model the parts around the block:

- a register master that keeps ``reg_req`` and its fields stable until ``reg_ack``, and can hold ``reg_req`` high into
  the next request;
- a remote responder that returns the beats of every accepted descriptor after a latency drawn per read, one beat per
  cycle at most, and interleaves the beats of up to a set number of ready reads;
- a DMA sink and a completion sink whose ready signals follow a pattern per run (always, never, a random share, long
  stretches, or high nine cycles in ten);
- a credit source that grants a pool and returns one credit per accepted beat after a delay, never more than 255 in a
  cycle and never during ``rst_n`` or the 16 cycles after it. After ``rst_n`` it grants its pool again and returns no
  credit for beats of reads issued before the reset;
- a regulator whose ``pwr_ok`` follows ``pwr_req`` after a rise and a fall time, away from both clock edges.

The model of the engine follows every post and every descriptor. It holds, for each peer, the cursor, the reads
offered and the reads in flight, and for each tag the read that holds it. The following checks run in every cycle of
every run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Check
   * - ``req``
     - Each descriptor is the next read of an active peer, with its address, length, key and queue pair. Its tag is
       below ``TAGS`` and not in use. The peer's reads offered or in flight never exceed ``INFLIGHT_CAP``. The credits
       returned since the last ``rst_n``, less the beats of the descriptors offered, plus the credits given back at
       isolation, never go below 0. The first claim after an engine reset comes after ``QUIET_TIME`` cycles with
       ``rsp_ready`` high and no beat accepted (see the limits below). ``req_valid`` and ``req_desc`` hold until the
       transfer.
   * - ``rsp``
     - A beat of the current read of its tag gives one expected host write, with its address, data and byte enables.
       A beat of a free tag, or of a tag of ``TAGS`` or more, gives none.
   * - ``dma``
     - Host writes match the expected ones exactly and in order. ``dma_*`` hold until the transfer.
   * - ``cpl``
     - Each completion belongs to a peer with a post outstanding, carries its posted length, and appears only after the
       DMA engine has accepted the last beat of every read of that peer. One completion per post.
   * - clamps and resets
     - Every engine output and field is 0 while ``rst_n`` is low, while ``pwr_req`` or the regulator's ``pwr_ok`` is
       low, and from the fifth ``clk`` edge after ``reg_rst_n`` falls until ``pwr_req`` is low. ``pwr_req`` is low by
       the 17th ``reg_clk`` edge after ``reg_rst_n`` falls, and rises only after ``pwr_ok`` was seen low since the
       last power-down or ``reg_rst_n``. ``scan_out`` is 0.
   * - register port
     - ``reg_ack`` lasts one cycle and only ends a request in progress, ``reg_rdata`` is 0 on writes and on errors, and
       the register outputs are 0 while ``reg_rst_n`` is low. An access completes within 64 cycles, a failed one within
       4. Each access of known outcome checks its error, its code and its read data under a mask, and every read of
       ``STATUS`` checks the code left by the access before it.

Checks at quiet points complete this: ``CREDITS`` against the bench's tally, ``BYTES[p]`` against the posted length,
and ``ENG_STATUS`` idle with no tags or active peers at the end of a run. A watchdog ends each run at a simulated time
limit, and every wait in a run has its own timeout.

The checks start 12 ns into the first reset, once it has acted, so no output is judged from its start values. Adding
``+verbose`` to a run prints every register access with its result, every change of ``rsp_ready`` and the quiet count
at each first claim after an engine reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 12 peers posted with the cap at 0 and then released, 8 more posted during the traffic. Lengths from 12,365 to
       36,864 bytes, some not a multiple of 64, one base that wraps at 2^64. Latency 150 to 250 cycles, 4 reads
       interleaved, 8,192 credits, every ready high. The order of the opening burst is checked against the scheduler
       walk from ``ROTATION`` 100. Prints the placement and issue figures. It is also the activity for power.
     - Performance, Scheduling, Host write
   * - ``latency``
     - 5 peers of 56 chunks with the cap at 255, every response held until all tags are in flight. Then 20 times one
       read is returned, so its tag is the only free one, and the reuse of that tag is timed. A forced power-down with
       the window in flight ends it, then ``CREDITS`` and a short pull are checked.
     - Performance (tag reuse), Issue
   * - ``registers``
     - Reset values and masks of every register, ``BYTES`` of all 256 peers, ``BASE_HI`` of all 256 peers and
       ``BASE_LO`` on a walk of the peer bits, the staged low word, codes 0x05, 0x06 (with misaligned addresses in every
       region) and 0x07 with the engine off and with ``rst_n`` low, their precedence, the sticky code, back-to-back
       requests with ``reg_req`` held, the rules of ``POST``, ``ENG_STATUS`` fields, and the staging register cleared
       by ``rst_n``.
     - Register port, Resets
   * - ``backpressure``
     - ``dma_ready`` low in stretches of up to 300 cycles at full input rate, then high nine cycles in ten, where the
       beats placed over 2,000 cycles must be at least 99% of the cycles with ``dma_ready`` high. Then ``req_ready``
       and ``cpl_ready`` low in stretches, two peers that claim back to back once ``req_ready`` rises, and a read of
       64 beats held behind ``dma_ready`` low for 200 cycles after its last beat.
     - O3, O4, O5, L5, counterexample G
   * - ``one_peer``
     - One peer with caps 1, 2 and 3 and latencies from 0 to 120 cycles. With responses held, exactly ``INFLIGHT_CAP``
       chunks leave. Cap 0 stops issue, and a peer at or above ``PEER_COUNT`` is not scheduled.
     - O1, counterexamples E and F
   * - ``short_reads``
     - 256 peers of one-beat reads (lengths 1 to 64), every tag in flight before any response, then all 256 beats
       back to back with 64 reads interleaved, with ``cpl_ready`` low until 1,000 cycles after the first beat. Every
       completion is checked.
     - O2, L5
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, with a ``ROTATION`` write crossing into ``clk`` when it falls (must end with
       0x07 and not be replayed). Accesses during the reset, one in the first ``reg_clk`` cycle after it, ``CREDITS``
       0 after it and the pool granted again, base table kept, old beats dropped. Then old beats that arrive with
       gaps below ``QUIET_TIME`` while a claim waits, and a 4-beat read from before ``rst_n`` whose beats return after
       the pool is granted again.
     - L3, L4, L2, counterexamples A and B
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, falling 0.25 ns before a ``clk`` edge, with a descriptor waiting at ``req``
       and a request raised during the reset and held through it. Clamps by the fifth ``clk`` edge, ``pwr_req`` by the
       17th ``reg_clk`` edge, no partial host write, engine off afterwards, the waiting descriptor's credits back. A
       second ``reg_rst_n`` while completions wait.
     - L3, L4, S1, S4
   * - ``reset_min``
     - Random inputs with both resets high, then both resets for exactly 20 ns, then each alone for 20 ns in
       mid-traffic. Then ``rst_n`` in each of 31 ``clk`` cycles of a register write crossing into ``clk`` (a
       ``ROTATION`` or a ``BASE_HI`` write), and ``reg_rst_n``, alone and with ``rst_n``, in each ``reg_clk`` cycle of
       an engine write. After each reset an access in its first cycle, and a short post and pull.
     - L1, L4, Resets (minimum length)
   * - ``power_cycle``
     - Random start. A drained power-down with reads in flight and an engine read right behind the command, the base
       table read while off, credits returned while off, a power-up request right after a power-down with a
       1.5 us / 1.2 us regulator, a quiet time of 3,000 cycles after power-up, and a forced power-down with reads in
       flight, staged beats and a descriptor waiting at ``req``. Its old beats are held back, half of them released
       in the quiet time and the rest after claims restart, on tags not in use.
     - L1, L2, L3, L4, S2, S3, S4
   * - ``stale_beats``
     - Beats of tags ``TAGS`` and above while idle, stray beats on 40 free tags among real reads with claims stopped,
       three beats of one tag in consecutive cycles, back-to-back beats of one tag, and one read answered after 3,000
       idle cycles.
     - Response beat, B3, counterexample D
   * - ``credits``
     - Credits returned while off and in idle gaps, a read that waits for its credits and resumes within 200 cycles
       of the last one, credits returned one per cycle through a burst of claims, single credits in long gaps, the
       credits of a waiting descriptor given back at a forced power-down, and the counter at 65,535.
     - L2, S4, counterexample C
   * - all
     - The checks of the previous section.
     - Streams, Clamps, Resets

Figures
-------

The runs print ``FIGURE`` lines for the goals. They are measured, and the goals judge them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Value on the RTL
   * - ``beats_per_cycle``
     - ``workload``
     - host writes over cycles between the 10th and the 90th percentile of the host writes, ``dma_ready`` high
     - 1.0000
   * - ``read_interval_cycles``
     - ``workload``
     - cycles from the first to the 48th descriptor accepted, over 47, with tags and credits to spare
     - 2.000
   * - ``tag_reuse_cycles``
     - ``latency``
     - worst of 20 counts of ``clk`` edges from a last beat accepted at ``rsp`` to the acceptance of the next
       descriptor, which must carry that tag
     - 4

Status on the RTL
-----------------

We ran the bench with ``signoff run --only design,bench`` on the RTL in the working tree on top of commit ``bfc0d7d``,
before that RTL was committed. The SHA-256 over the contents of the 24 files of ``design.json``, in list order, begins
``64a66985f3b1021d``, and it was the same before and after the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First failure
   * - ``workload``
     - pass
     -
   * - ``latency``
     - pass
     -
   * - ``registers``
     - fail
     - fault 1 at 32,521 ns
   * - ``backpressure``
     - pass
     -
   * - ``one_peer``
     - pass
     -
   * - ``short_reads``
     - pass
     -
   * - ``reset_clk``
     - fail
     - fault 1 at 2,095.6 ns
   * - ``reset_reg``
     - pass
     -
   * - ``reset_min``
     - fail
     - fault 1 at 1,347.2 ns
   * - ``power_cycle``
     - fail
     - fault 3 at 11,644.3 ns
   * - ``stale_beats``
     - pass
     -
   * - ``credits``
     - pass
     -

A failing run stops at its first error, so we also ran a copy of the bench with the checks of the faults
already found relaxed, to find the faults behind them. Faults 2, 4 and 5 were found that way, and no run showed
anything else. Every fault below breaks a rule of the interface specification:

1. For 3 ``clk`` edges after ``rst_n`` falls, the engine outputs keep their values. In ``registers`` the valid
   signals are 0 but ``dma_addr`` (0x0000_7000_0000_0080), ``dma_be``, ``dma_data`` and ``req_desc`` are not, from
   32,521 ns. In ``reset_clk`` ``rsp_ready`` and ``dma_valid`` are high, and 3 host writes are accepted while
   ``rst_n`` is low, from 2,095.6 ns. Resets: every output is 0 during a reset of its domain, and no port accepts a
   transfer while the logic behind it is in reset.
2. ``BYTES[p]`` keeps its count over ``rst_n`` (``BYTES[3]`` reads 0xC0 after a 192-byte post, ``registers``) and over a
   power cycle (``BYTES[10]`` to ``BYTES[13]`` read 0x3040, ``power_cycle``). Register map: the reset value is 0, and
   after a power-up the engine registers hold their reset values.
3. The first claim after a power-up comes after only 2,988 cycles with ``rsp_ready`` high and no beat accepted, with
   ``QUIET_TIME`` 3,000 (``power_cycle``, 11,644.3 ns). The count appears to run while the clamps are still closed and
   ``rsp_ready`` reads 0 at the port. Responses and placement: no tag is claimed until ``QUIET_TIME`` consecutive
   cycles have passed in which ``rsp_ready`` was high. After ``rst_n``, where the clamps stay open, the same check
   passes (703 cycles with ``QUIET_TIME`` 700 in ``reset_clk``).
4. ``reg_ack`` is still high at the first ``reg_clk`` edge after ``reg_rst_n`` falls, when the reset falls in the
   cycle of an acknowledge (``reset_min``, engine writes of ``QUIET_TIME`` acknowledged after 5 cycles, at 15,058 ns
   and 19,883 ns). Resets: ``reg_ack`` is 0 while the register port is in reset.
5. A ``BASE_HI[9]`` write crossing into ``clk`` when ``rst_n`` falls, 5 to 15 ``clk`` cycles after the request is
   driven, ends with ``reg_err``, yet ``BASE_HI[9]`` reads the written value after the reset (``reset_min``, first at
   4,380.7 ns). Errors: an access that fails with 0x07 has no effect.

The failing runs are listed in ``tb/pending`` with these faults.

Limits
------

- The quiet-time rule of the first claim is checked in ``reset_clk`` (from its mid-traffic ``rst_n``) and in
  ``power_cycle`` (from its quiet-time step), and not in the other runs. Because of fault 3 it would fail at the
  first power-up of every run and hide everything behind it.
- A beat of a free tag is offered only while no claim can take that tag: no peer is posted, the quiet time still
  holds claims, or the run has stopped claims. A claim of the same tag in that cycle would make the beat legal.
- ``rsp_ready`` may stay low while the engine is idle, so stray beats sent then are accepted once work is posted,
  and a beat of a read from before a reset that is held past the quiet time can wait until then.
- ``CREDITS`` and ``BYTES[p]`` are compared exactly only when no credit and no update are moving.
- ``ENG_STATUS.STOPPING`` is not read: a read needs the power state ON, and STOPPING is 1 only while draining.
- Scan mode is not driven. ``scan_en`` and ``scan_mode`` stay 0 and ``scan_in`` is random.
- The RTL simulates at about 7 us of ``clk`` time per second on one thread. Run one after another to their end, with
  the checks of the faults above relaxed, the twelve runs took 24.5 s together, the longest being ``registers``
  (4.8 s) and ``short_reads`` (4.2 s). In the sign-off run above, where four runs stop at their first failure, the
  runs took 14.0 s. We kept peers, lengths and quiet times small for that reason.
