Verification
============

The top-level testbench ``a2a_pull_tb`` drives ``a2a_pull`` only at its ports and checks it only at its ports,
against its own model of what the interface specification says. It was written from that specification and not from
the RTL. It builds with Verilator (``--binary --timing``), uses no DPI and writes no file, and every run is one
``+test=NAME`` of the twelve listed in ``design.json``. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and a
reason, and every check that fails also raises ``$error``.

The stimulus added for coverage and mutants was chosen from the coverage report and the mutant list, which name RTL
lines. Every check that came with it is still a rule of the interface specification seen at the ports.

Testbench
---------

The bench is one module in ``tb/a2a_pull_tb.sv``. The clocks come from ``+period_ns`` (``clk``) and a fixed 5.0 ns
(``reg_clk``), with the ``reg_clk`` edges offset from the ``clk`` edges. Inputs change on falling edges and ports are
sampled on rising edges, so the same bench holds in RTL and in netlists without delays.

The resets are asynchronous and are driven at offsets that each run chooses, but never within 20 ps of an edge of
either clock. A reset dropped in the time step of a ``clk`` edge reaches the monitor at that edge while the outputs,
which the clamps zero through logic without delay, still show their values from before the edge. The monitor then
judges those values against the new reset, which is a race of the bench and not a fault of the block.

We model the parts around the block:

- a register master that keeps ``reg_req`` and its fields stable until ``reg_ack``, and can hold ``reg_req`` high into
  the next request;
- a remote responder that returns the beats of every accepted descriptor after a latency drawn per read, one beat per
  cycle at most, and interleaves the beats of up to a set number of ready reads. It can also hold back the last beat
  of every read and offer the held last beats as one bunch, back to back, once a set number of reads wait on theirs;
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
       isolation, never go below 0. The first claim after every engine reset comes after ``QUIET_TIME`` cycles with
       ``rsp_ready`` high and no beat accepted. While a run enables it, the hand-over order is checked against the
       scheduler walk. ``req_valid`` and ``req_desc`` hold until the transfer.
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
       low, from the fifth ``clk`` edge after ``reg_rst_n`` falls until ``pwr_req`` is low, and while a run knows
       the engine to be isolated (a power-up withdrawn before RELEASE). ``pwr_req`` is low by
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
       36,864 bytes, some not a multiple of 64. Four bases make the beat addresses carry far up: into bit 48, into
       bit 63, past 2^64 at the first 4 KiB boundary, and past 2^64 at a chunk boundary. Latency 150 to 250 cycles,
       4 reads interleaved, 8,192 credits, every ready high. The order of the opening burst is checked against the
       scheduler walk from ``ROTATION`` 100, and base reads run while the tags are first claimed. Prints the
       placement and issue figures. It is also the activity for power.
     - Performance, Scheduling, Host write
   * - ``latency``
     - 5 peers of 56 chunks with the cap at 255, every response held until all tags are in flight, with ``req_ready``
       high half the time while they are claimed. Then 20 times one read is returned, so its tag is the only free
       one, and the reuse of that tag is timed. A forced power-down with the window in flight ends it, then
       ``CREDITS`` and a short pull are checked.
     - Performance (tag reuse), Issue
   * - ``registers``
     - Reset values and masks of every register, ``BYTES`` of all 256 peers, ``BASE_HI`` of all 256 peers and
       ``BASE_LO`` on a walk of the peer bits, the staged low word, codes 0x05, 0x06 (with misaligned addresses in every
       region) and 0x07 with the engine off and with ``rst_n`` low, their precedence, the sticky code, back-to-back
       requests with ``reg_req`` held, the rules of ``POST``, ``ENG_STATUS`` fields, and the staging register cleared
       by ``rst_n``. Then every peer is pulled through the base written for it, with two reads each at
       ``INFLIGHT_CAP`` 1 and a latency of 150 to 250 cycles, so that a second read would leave while the first is out.
     - Register port, Resets, base table, O1 for every peer
   * - ``backpressure``
     - ``dma_ready`` low in stretches of up to 300 cycles at full input rate, then high nine cycles in ten, where the
       beats placed over 2,000 cycles must be at least 99% of the cycles with ``dma_ready`` high. Then ``req_ready``
       and ``cpl_ready`` low in stretches, on bases whose later chunks carry into bits 18, 30 and 42, two peers that
       claim back to back once ``req_ready`` rises, and a read of 64 beats held behind ``dma_ready`` low for 200
       cycles after its last beat. Last, four one-beat completions fill the completion queue while ``cpl_ready`` is
       low, and a peer with two reads ends both behind 0 to 3 other waiting updates. ``ENG_STATUS.IDLE`` must be 0
       while the completions wait. It ends with the bunched read ends (see below), where no offered beat may wait.
     - O3, O4, O5, L5, counterexample G, byte-count updates, Responses and placement
   * - ``one_peer``
     - One peer with caps 1, 2 and 3 and latencies from 0 to 120 cycles. With responses held, exactly ``INFLIGHT_CAP``
       chunks leave. Cap 0 stops issue, and a peer at or above ``PEER_COUNT`` is not scheduled.
     - O1, counterexamples E and F
   * - ``short_reads``
     - 256 peers of one-beat reads (lengths 1 to 64), every tag in flight before any response, then all beats back
       to back with 64 reads interleaved, with ``cpl_ready`` low until 1,000 cycles after the first beat. During the
       burst that follows, ``BYTES`` reads (0 or the posted length) and posts of finished peers. Every completion is
       checked. Then every peer is posted again with two reads and the cap at 0, ``PEER_COUNT`` 0 must hold them all,
       and the walk from ``ROTATION`` 77 is checked hand-over by hand-over, first with ``PEER_COUNT`` 255 and
       ``req_ready`` high half the time, then with 256 for peer 255.
     - O2, L5, Scheduling for every peer and pointer
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, with a ``ROTATION`` write crossing into ``clk`` when it falls (must end with
       0x07 and not be replayed). Accesses during the reset, one in the first ``reg_clk`` cycle after it, ``CREDITS``
       0 after it and the pool granted again, base table kept, old beats dropped. Then old beats that arrive with
       gaps below ``QUIET_TIME`` while a claim waits, and a 4-beat read from before ``rst_n`` whose beats return after
       a pool of 16 is granted again, which then carries exactly one 16-beat read.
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
       an engine write. After each reset an access in its first cycle, and a short post and pull. A ``BASE_HI`` write
       that ends with 0x07 must leave the old or the new base, whole.
     - L1, L4, Resets (minimum length), Errors
   * - ``power_cycle``
     - Random start. A drained power-down with reads in flight and an engine read right behind the command, the base
       table read while off, credits returned while off, power-ups withdrawn in WAIT_OK and in SETTLE, a power-up
       request right after a power-down with a 1.5 us / 1.2 us regulator, a quiet time of 3,000 cycles after
       power-up, and a forced power-down with reads in flight, staged beats and a descriptor waiting at ``req``. Its
       old beats are held back, half of them released in the quiet time and the rest after claims restart, on tags
       not in use.
     - L1, L2, L3, L4, S2, S3, S4, Power control
   * - ``stale_beats``
     - Beats of tags ``TAGS`` and above while idle, stray beats on 40 free tags among real reads with claims stopped,
       three beats of one tag that must be accepted in consecutive cycles, back-to-back beats of one tag, and one read
       answered after 3,000 idle cycles. Last, ``CREDITS`` is read from the idle engine once for every cycle that
       such a read holds ``rsp_ready`` high and once for each of the four cycles after them. Each read carries one
       beat of tag 380, offered from its own cycle until it is accepted or ``rsp_ready`` falls, so one beat is taken
       in the last cycle of ``rsp_ready``. ``ENG_STATUS`` must read 0x00000002 (IDLE) 300 cycles after each read.
     - Response beat, B3, counterexample D, root clock gate
   * - ``credits``
     - Credits returned while off and in idle gaps, a read that waits for its credits and resumes within 200 cycles
       of the last one, credits returned one per cycle through a burst of claims, single credits in long gaps, the
       credits of a waiting descriptor given back at a forced power-down, and the counter at 65,535.
     - L2, S4, counterexample C
   * - all
     - The checks of the previous section.
     - Streams, Clamps, Resets

Counterexamples
---------------

Each counterexample of the model-checking note is replayed as a directed step of a run. Where the note's scenario is
larger than a run can afford, the step keeps its cause at a smaller size.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Case
     - Run
     - Step
   * - A
     - ``reset_clk``, ``power_cycle``
     - Eight two-beat reads in flight and held, ``rst_n`` for 20 ns, ``QUIET_TIME`` 700 and a new post. The old
       beats of one read come 500 cycles after the release and the rest at 1,000, so a count from the release would
       end while old beats are still due. The first claim came after 703 quiet cycles. ``power_cycle`` does the same
       after a forced power-down, which is the model trace itself.
   * - B
     - ``reset_clk``
     - A 4-beat read accepted, ``rst_n``, a pool of 16 granted again with no credit for the old beats, the old beats
       dropped, ``CREDITS`` 16, then one 16-beat read issued on exactly those credits.
   * - C
     - ``credits``
     - A 4-beat descriptor waiting at ``req`` with ``req_ready`` low, a forced power-down, ``CREDITS`` back at the
       tally, then a 16-beat read issued.
   * - D
     - ``stale_beats``
     - Three beats of one read, which must be accepted in three consecutive cycles with ``dma_ready`` high, written
       at ``D``, ``D + 64`` and ``D + 128``, with the tag free and one completion of 192 bytes after them.
   * - E
     - ``one_peer``
     - One peer of three chunks at cap 2 with responses held until two descriptors have left, then returned in order.
       The remote addresses of the three descriptors are checked.
   * - F
     - ``one_peer``
     - Caps 1 and 2 with no response until ``req_valid`` has been low for 50 cycles. Exactly ``INFLIGHT_CAP``
       descriptors must leave.
   * - G
     - ``backpressure``
     - Two peers of three chunks at cap 2, ``req_ready`` low for the first 30 cycles and responses held. No tag may
       be carried by two reads in flight. The run prints how many descriptors were accepted at the edge after another.

Bunched read ends
-----------------

With ``dma_ready`` and ``cpl_ready`` held high, the engine must accept and place one beat per cycle while every read
has two beats or more (interface specification, Responses and placement). Every read end makes a byte-count update,
and updates leave at most one per two cycles, so read ends that come back to back are the hardest case for the update
queue. ``backpressure`` ends with two steps that make them. In both, every ready is high, the credit source has
granted the whole pool of 65,535, and the responder holds back the last beat of every read. Once a set number of
reads wait on their last beat, it offers those last beats on consecutive edges and goes on at once with the beats of
other reads. When it has had nothing else to offer for 32 cycles, it lets the waiting last beats go as a smaller
bunch, so that the last reads of a post are not held for good.

- Ends of eight. Peers 0 to 15 are posted with 12 KiB each, three reads of 64 beats, at ``INFLIGHT_CAP`` 1. No beat
  is offered until the sixteen first reads have been accepted. The responder then serves eight reads at a time, in
  any order, so every bunch of eight read ends is followed by the beats of the next eight reads.
- Sweep. Bunches of 16, 32 and so on, doubling, and last one of ``TAGS`` read ends. Each size has its own posts, and
  every response is held until their reads are in flight. A bunch is made of two-beat reads, from peers posted with
  128 bytes. Above 248 reads, the first peers are posted with 4,224 bytes at ``INFLIGHT_CAP`` 2, so each holds a
  read of 64 beats and a short one. Eight more peers with reads of 32 beats give the beats that follow the bunch.
  When the bunch holds every tag, they claim the tags that it frees.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Offered beat
     - A beat offered with ``dma_ready`` and ``cpl_ready`` high is accepted in the cycle it is offered. The first
       cycle of a step in which it is not fails with that cycle, the beat's tag and the edge ``e + k``, counted from
       the edge ``e`` at which the first last beat of the latest bunch was offered. Each stretch of ``rsp_ready`` low
       is printed when it ends.
   * - Bunch size
     - Each step reaches its bunch size, eight in the first step and every size up to ``TAGS`` in the sweep.
   * - Data and counts
     - The checks of every run on each host write and completion, then ``BYTES`` of the peers, ``CREDITS`` against
       the bench's tally and ``ENG_STATUS`` idle at the end.

Each step prints a ``bunched_ends:`` line with its bunches, the largest bunch, the beats accepted, the cycles in which
a beat was offered, the placement rate (beats accepted over cycles offered), the beats that waited and the cycles
without a beat between the first offer and the last. The sweep ends with a line that gives the rate over all its
sizes and the largest bunch against ``TAGS``.

Other tag windows
^^^^^^^^^^^^^^^^^

The bench runs the top as it stands, with ``TAGS`` = 128. ``make bench-tags`` runs ``backpressure`` at ``TAGS`` =
256 and 384. For each size it writes, under ``build/a2a_pull/bench_tags/``, a copy of the top with the parameter
set, a copy of ``design.json`` that names that copy and keeps ``backpressure`` as its only run, and a sign-off
configuration that reads that ``design.json``. It then runs ``signoff run --only design,bench`` on that
configuration, and it fails unless both checks pass at both sizes. It also fails when the top has no line
``parameter TAGS = 128`` or the configuration no ``design =`` line to replace.

Its fault case, ``make bench-tags-fault``, runs the same at ``TAGS`` = 256 with a copy of ``rtl/byte_count.v`` whose
update queue has four entries. It passes only when the bench fails with ``rsp_ready`` low while a beat is offered.
CI runs both targets beside the bench, and ``make signoff`` runs both among its own steps.

Results
^^^^^^^

We ran the steps on the RTL of commit ``b46ce4d``, whose update queue has four entries and lowers ``rsp_ready`` when
it fills, and on the RTL of ``476ef4c``, which gives the queue ``TAGS`` / 2 + 8 entries and lets one update leave
every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Queue of four entries
     - Queue of ``TAGS`` / 2 + 8 entries
   * - ``backpressure`` (``TAGS`` = 128)
     - FAIL at cycle 22,881, ``rsp_ready`` low with a beat of tag 9 offered, edge ``e + 15`` after the first of 8
       read ends
     - PASS, rate 1.0000 in every step, largest bunch 128
   * - ``make bench-tags`` (256, 384)
     - FAIL at both sizes, at the same cycle and edge
     - PASS at both sizes, rate 1.0000 in every step, largest bunches 256 and 384
   * - ``make bench-tags-fault``
     - the bad input fails as expected (its copy of ``byte_count.v`` is the same as the original), at cycle 22,881
       with tag 9, edge ``e + 15``
     - the bad input fails as expected, at cycle 22,886 with tag 12, edge ``e + 15``
   * - the other eleven runs
     - PASS
     - PASS

The bench stops at its first failure. We therefore also ran ``backpressure`` once with Verilator's error limit
raised, so that the run went on past it, at ``TAGS`` = 128. With the queue of four entries, ``rsp_ready`` was low at
edges ``e + 15`` to ``e + 21`` after each of the five bunches of eight read ends that other beats followed. In the
sweep it was low for 21 cycles at a time, from edge ``e + 14`` or ``e + 15`` on, with 15 cycles between stretches.

.. list-table::
   :header-rows: 1

   * - Step
     - Beats
     - Cycles offered
     - Beats that waited
     - Rate, four entries
     - Rate, ``TAGS`` / 2 + 8 entries
   * - Ends of eight
     - 3,072
     - 3,107
     - 35
     - 0.9887
     - 1.0000
   * - Bunches of 16
     - 288
     - 309
     - 21
     - 0.9320
     - 1.0000
   * - Bunches of 32
     - 320
     - 362
     - 42
     - 0.8840
     - 1.0000
   * - Bunches of 64
     - 384
     - 468
     - 84
     - 0.8205
     - 1.0000
   * - Bunches of 128
     - 512
     - 689
     - 177
     - 0.7431
     - 1.0000

At ``TAGS`` = 128 the two steps add 27,823 ``clk`` cycles to ``backpressure``, which then simulates 53.2 us instead
of 22.2 us. With the queue of ``TAGS`` / 2 + 8 entries and four runs at a time, ``backpressure`` took 4.8 s and
6.4 s in two sign-off runs, and the twelve runs took 26.8 s and 31.2 s together (sign-off's ``rtl_simulation_s``).
Before the steps, on the RTL of ``b46ce4d``, they took 3.2 s and 28.2 s. At ``TAGS`` = 384 the run simulates
102.6 us, most of it in the 136 reads of 64 beats that the largest bunch needs.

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

We ran ``signoff run --only design,bench``, ``--only coverage`` and ``--only mutants`` (each with 6 threads) on the
RTL of commit ``533ee47`` (``TAGS`` = 128), with no change to the RTL in the working tree. The SHA-256 over the
contents of the 29 files of ``design.json``, in list order, begins ``4194142887992871``. All twelve runs pass, and
together they took 19.7 s of simulation, the longest being ``short_reads`` (5.5 s) and ``registers`` (4.1 s).

``reset_min`` had failed at 1,347.2 ns with "engine output not 0 while clamped or in reset (rst_n 0 ...)". The bench
dropped ``rst_n`` right after a wait for a host write, which returns at a ``clk`` edge, so the reset fell in the time
step of that edge. The clamps close at once on ``rst_n``, and that is what the specification asks for, but the outputs
at that edge were still the values from before it. The resets are now driven clear of the clock edges (see
Testbench). With that fixed, the same run stopped at 4,380.7 ns on a ``BASE_HI[9]`` write that ended with 0x07 and
still reached the table. The Errors section of the interface specification allows exactly this for a write crossing
into ``clk`` when ``rst_n`` falls, so the check was stricter than the specification, and it now accepts the old or
the new base, read back whole. ``ID`` now reads 0xA2A0_0080, as the register map gives for ``TAGS`` = 128.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_min``
     - fail at 1,347.2 ns (bench race at ``rst_n``)
     - pass
   * - other eleven runs
     - pass
     - pass

The faults that this note listed on the first RTL (outputs kept for 3 edges after ``rst_n``, ``BYTES`` kept over a
reset, the quiet time counted behind closed clamps, ``reg_ack`` after ``reg_rst_n`` fell) no longer show in any run. The quiet-time check
now runs in every run, and it passes.

Coverage
--------

All runs together reach 99.47% of the RTL's lines and 98.91% of its branches on the RTL of ``476ef4c`` with the bench
of ``1f7f464`` (sign-off's coverage check in CI of ``1f7f464``). Earlier stimulus reached a base access that waits for
an engine read of the table, a ``BYTES`` read that waits for a byte-count write and the power-ups withdrawn in WAIT_OK
and SETTLE. Since ``476ef4c`` a byte-count update can start in the cycle of a post's cursor write, because its posted
length was read ahead, so the CLEAR that follows can wait for the update's write, and the bench reaches that branch.
No input can reach what is left, and we propose these as coverage exclusions:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Why no input reaches it
   * - ``eng_regs.v:191`` (default)
     - Writes of ``ENG_STATUS``, ``CREDITS`` and ``BYTES`` end with 0x05 and unmapped words with 0x06 in the register
       port, so no other word reaches the write decode.
   * - ``pwr_seq.v:137`` (else)
     - The register port runs one access at a time and the power-down command is itself an access, and an engine
       access started after it fails with 0x07. So no engine access is pending in ISOLATE.
   * - ``pwr_seq.v:150``, ``151`` (both arms)
     - WAIT_LOW with ``pwr_req`` still high follows only a ``reg_rst_n`` shorter than the clamp and reset
       acknowledges take to reach ``reg_clk`` (about 14 ns). The specification's minimum of 20 ns always lets
       ``pwr_req`` fall inside the reset.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control logic. The latest draw is from sign-off's
mutants check on the RTL of ``476ef4c`` with the bench of ``1f7f464``, in CI of ``1f7f464``. It caught 27 of 30 and 16
of 20, after one mutant (14, the reset of a queued length in the cursor) proved equivalent and was drawn again. The
bench of ``b46ce4d`` gave the same counts on that RTL, so the bunched read ends catch no further mutant of this draw.

The stimulus listed below was chosen on an earlier draw, and the list gives that draw's mutant numbers. On its RTL and
bench that draw gave 28 of 30 and 18 of 20 caught, after one mutant proved equivalent and one set aside by the
check's rule were drawn again. Before the new stimulus the same draw gave 21 of 30 and 12 of 20. Every figure here
comes from the ``signoff run --only mutants`` on the final bench, apart from the "before" column, which comes from the
same check on the bench with only the fixes described under Status on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutants drawn
     - Earlier draw, before
     - Earlier draw, after
     - Latest draw
     - Bar
   * - 30 over all modules
     - 21 of 30
     - 28 of 30
     - 27 of 30
     - 26
   * - 20 in control logic
     - 12 of 20
     - 18 of 20
     - 16 of 20
     - 14

The new steps catch these mutants of the earlier draw at the ports:

- scheduler walk in ``short_reads``: the pointer mask (14), the ``active`` and ``last`` flags of one peer (31, 5),
  a stray next-is-last update (100), a count that updates every cycle (103) and a peer held out of range (28), each
  as a hand-over out of order;
- every peer at cap 1 in ``registers``: two in-flight counts that never change (99, 109), as a second read in
  flight at cap 1;
- ``backpressure``: the merge of a waiting update (90) and its adder in the second entry (8) of the merging update
  queue that ``476ef4c`` replaced, as a completion that never comes, ``IDLE`` ignoring the completion queue (22), and
  the carried base of a queued read (93), as a wrong host address;
- the carried bases of ``workload``: one node of the beat-address carry tree (19).

The survivors of the latest draw are below, all 7 named by the check. Mutants 7, 18, 97, 105 and 106 change the
same places as the survivors 8, 19, 98, 105 and 106 of the draw on ``2d87d5c``, and 20 and 100 are in the new
byte-count logic. For 20 and 100 the reason below is worked through the RTL and was not simulated.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why no port check sees it
   * - 7
     - inverted clock into the field gate of tag 121
     - The fields are clocked half a cycle early. Their data and the gate's enable (the claim, from
       ``head_valid``, ``tag_ready``, the credit compare and ``req_valid``) all come from flops, so in a simulation
       without delays the early edge loads the values that the next rising edge would. The mutant is a timing fault
       that only the layout's timing can see. A copy of the RTL with this change (as mutant 8 of the draw on
       ``2d87d5c``) gave the same value at every output in every cycle of all twelve runs.
   * - 18
     - engine reset taken out of the enable of the R2 clock gate in the response path
     - The R2 data flops (beat data, host address, byte-enable count, last flag, peer and beat index) keep the last
       beat before a reset, while ``write_valid`` is cleared. They feed only the staging macros and the sideband
       entries, which take them only in a cycle with ``write_valid`` high, after R2 has loaded a new beat. During the
       reset the sideband word is forced to 0 ahead of the entries. A copy of the RTL with this change (as mutant 19
       of the draw on ``2d87d5c``) gave the same value at every output in every cycle of all twelve runs.
   * - 20
     - one group propagate term of the byte-count adder inverted, at bit 21 of its fifth level
     - The term matters only with a carry out of bits 5 to 0 of the addition. An update adds 4096 or the low 12 bits
       of the posted length, and only a peer's last read adds a length with low bits, once per post, to a count that
       the post cleared. The two operands therefore never both have bits set below bit 6, and no carry leaves bit 5.
   * - 97
     - read enable of tag macro 0 stuck on for the upper tag bits
     - Only beats of tags of ``TAGS`` or more read the macro in addition, and their data are replaced by the zero word
       of the tag window, so nothing that leaves the block changes.
   * - 100
     - engine reset taken out of the clock gate of update queue entry 50
     - The entry keeps its word over an engine reset instead of clearing it. An entry is read only between its write
       and the start of its update, because the queue count and both pointers are cleared by the reset, so the old
       word never reaches the count macro or the posted-length port.
   * - 105
     - ``BYTES`` decode taken for writes
     - Writes of ``BYTES`` end with 0x05 in the register port and never reach the engine registers.
   * - 106
     - copy 1 of the slice reset in ``stage_buf`` held released
     - Slice 1 of the spare and output registers (``dma_data[63:32]`` and ``dma_be[7:4]``) is not cleared by an engine
       reset, and its select copies agree with the shared flops again from the second edge of the reset. After the
       reset, these two fields keep the values of the last beat loaded before it (or the start values after the
       first reset) while ``dma_valid`` is low, and the first host write loads every slice. The interface
       specification asks for 0 at the outputs only during a reset or isolation, where the clamps hold them, and
       binds the ``dma`` fields only while ``dma_valid`` is high. The difference is therefore allowed, and no check
       of the specification can see it. In a copy of the RTL with this change (on ``2d87d5c``), every run showed these
       fields not 0 between a reset and the next host write, and every run passed.

The mutants check of the earlier draw took 4 min (237 s) with 6 threads, the bench check 34 s and the coverage check
47 s. The latest draw took 1,113 s on 3 cores beside a layout run.

Engine reset copies
-------------------

Commit ``13599bc`` registers the engine reset again for each region of the engine, and ``1e5be7f`` gives the side
fields of the stage buffer's output registers a copy of their own (see the Clocks and resets section of the design
plan). Every figure here is from ``1e5be7f`` unless the text names ``13599bc``. We reran the CI checks on it,
``signoff run signoff/a2a_pull.toml --only lock,design,bench,coverage,mutants -j 3``, with the bench unchanged.
``lock`` was not applicable, since the checkout it ran in has no lock folder beside it. ``13599bc`` gave the same
figures and the same survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r14 (RTL of ``82748a1``)
     - With the copies
   * - ``design``
     - pass
     - 14 of 14 items
   * - ``bench``
     - 16 of 16 items, every run passes
     - 16 of 16 items, every run passes
   * - ``coverage``
     - 99.46% of lines, 98.65% of branches
     - 99.46% of lines (919 of 924), 98.65% of branches (440 of 446), uncovered only where the Coverage table says
   * - ``mutants``, all modules
     - 29 of 30
     - 28 of 30, one more proved equivalent and drawn again
   * - ``mutants``, control logic
     - 17 of 20
     - 17 of 20

The five survivors are 8 (inverted clock into the field gate of tag 121, as mutant 7 above), 99 (tag macro 0 read
for the upper tag bits, as 98), 106 (``BYTES`` decode taken for writes, as 104) and two new ones. Mutant 19 takes the
reset out of the enable of the R2 clock gate in the response path, and mutant 107 holds the copy of output slice 1
released. Each leaves only data flops uncleared behind a valid flag that is reset. Mutant 19 changes no output, and
mutant 107 leaves ``dma_data[63:32]`` and ``dma_be[7:4]`` at their values from before the reset while ``dma_valid``
is low, which the specification allows (section Mutants, where the same two mutants are 19 and 106).

A throwaway monitor bound into the bench (not kept) counted the engine clock edges in each engine reset of
``reset_clk``, ``reset_reg``, ``reset_min`` and ``power_cycle``. The copies were in reset for at least 15 edges, as
many as the reset from ``aon_ctrl``, all 81 copies were equal at every edge, and the clamps opened 15 ``clk`` edges
after the copies released.

``make synth THREADS=3`` kept all 81 copies as separate flops. Sign-off's RTL check on that netlist (``--only rtl``,
with the netlist loaded into a database without placement, since the check reads a database) passed all 7 items:
23,664 of 23,665 register next states proved, 839 outputs, every clock, reset and macro input, and 1 of 73,365
compare points (``u_engine.u_eng_regs.word[9]``, as in run r14) rests on 64 random runs of 20,000 cycles with no
difference. The own reset-X check passed on the same netlist (1,315 samples), and its fault case failed as expected.

.. list-table::
   :header-rows: 1

   * - Synthesis figure
     - ``aadbc5f``, synthesized again here
     - With the copies
   * - Standard cells
     - 99,165
     - 97,627
   * - Flops
     - 23,570
     - 23,654
   * - Buffers
     - 9,313
     - 8,659
   * - Standard-cell area (um2)
     - 14,081.6
     - 14,021.1

The synthesis of ``aadbc5f`` gave run r14's ``synth_cells`` of 99,165 exactly. The flops grow by the 81 copies and by
three registers that synthesis had merged with equal ones and now keeps, since their resets come from different
copies (``u_tag_alloc.claimed``, which equals the cursor's ``store_valid``, and the two bits of
``u_tag_table.read_macro``). Buffers fell by 654 and other logic cells by 884. We did not trace which nets they came
from.

We placed ``aadbc5f`` and both commits with ``make place THREADS=3`` and timed the reset paths on each
``6_dplace.odb`` with the flow's functional SDC, the slow corner and placement parasitics. The clocks are ideal
there, so the gates' earlier clock after the tree, which made run r14 miss, is not in these figures.

.. list-table::
   :header-rows: 1

   * - After detailed placement (ps)
     - ``aadbc5f``
     - ``13599bc``
     - ``1e5be7f``
   * - Setup WNS of the design (TNS 0 in each)
     - +1.0
     - +3.9
     - +2.0
   * - Worst count-gate enable of ``sched``: arrival and slack
     - 940.8, +75.4
     - 515.8, +501.4
     - 547.6, +469.8
   * - Worst gate enable reached from the engine reset
     - +75.4 (count gate of peer 157)
     - +132.9 (output side gate of ``stage_buf``)
     - +409.7 (buffer 1 gate of ``stage_buf``)
   * - Worst flop input reached from the engine reset
     - +37.4 (``u_sched.eligible_upper[234]``)
     - +65.9 (``u_byte_count.counted[55]``)
     - +119.9 (a sideband word of ``stage_buf``)
   * - ``engine_reset`` to the worst copy
     - no copies
     - not timed
     - +452.9 (arrival 556.9)

In ``aadbc5f`` the count-gate path ran from ``engine_reset`` through the OR with ``scan_mode``, an inverter and six
buffers to the AO21 pair at the gate. With the copies, the gate is fed from the copy of its peer group through an AND
with ``scan_mode`` and two buffers, and the copies themselves are reached from ``engine_reset`` with more than 450 ps
to spare. The 393 ps gained at the worst count gate is well above the 21.4 ps that run r14 missed by, but the clock
tree, routing and extraction of a whole run are still to show it.

On ``13599bc`` the stage buffer's shared copy served about 1,650 flops and gates, and its buffer chain left the
output side gate at +132.9 ps, the only gate enable below +347 ps. ``1e5be7f`` moved that gate and the spare side
gate, with their registers, to a copy of their own. The flow swapped every copy for a scan flop and stitched it into
an engine chain (none is in ``scan_excluded.tsv``). On the placed database of each commit the own power-down check
passed (no unknown output, no unknown always-on input while isolated, 18 bases read back) and the scan shift check
delivered on 18 of 18 chains. These checks normally read ``final.odb``, which we did not build. Run on the
synthesized netlist, the power-down check takes each cell's domain from its name. It then counts engine cells whose
names lack the ``u_engine`` prefix as always-on, and it reports 224 of their inputs as unknown, on ``aadbc5f``'s
netlist as on ``13599bc``'s.

Power-down simulation of the netlist
------------------------------------

``make check-powerdown`` simulates the final netlist in four states with Icarus. The netlist is written from the
final database without taps, fill and decaps, and each cell takes its domain from the supply that the database
connects. From the first power-down on, every fall of ``pwr_req`` turns the rail off: every engine net is forced
unknown and the engine macros are cleared. The nets are released when ``pwr_ok`` rises again, the engine flops
at the first edge of their clock. The regulator model raises ``pwr_ok`` 1.5 us after ``pwr_req`` rises and drops it
1.2 us after ``pwr_req`` falls, so a ``pwr_req`` that rises again before that leaves ``pwr_ok`` high. The credit
source grants a pool of 72 credits and returns one credit for every beat accepted at ``rsp``.

The bench runs these steps in one simulation:

- both resets, an ``ID`` read, a power-up, six bases, and a pull of 320 bytes;
- a power-down with a drain, the bases read while the engine is off, one base written again, and a power-up with a
  pull of 192 bytes;
- a quick power-up after a power-down, with ``ON`` written 0 and at once 1 again while ``pwr_ok`` is still high, and
  a pull of 4,226 bytes (two reads, the last of two bytes);
- a quick power-up after ``reg_rst_n``, with ``ON`` written 1 right after a 40 ns reset, the bases read back, and a
  pull of 300 bytes;
- three forced power-downs, each with a 4 KiB descriptor claimed and held at ``req`` by ``req_ready`` low, each
  followed by a power-up;
- a pull of 12,288 bytes, three reads of 64 beats against the pool of 72, so that each read can leave only with the
  credits returned by the read before it.

Each pull must end with one completion. The checks below run on the whole simulation, and the rows marked S3 and S4
are those rows of the Design review.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Unknown outputs
     - No output bit is unknown at any ``clk`` or ``reg_clk`` edge after the first reset.
   * - Always-on inputs
     - No input of an always-on cell is unknown at a ``clk`` edge while the clamps are closed, except the engine side
       of a clamp, the chain end at each ``scan_out`` gate and the logic behind a macro read port.
   * - Base table
     - Every base reads back as written, while the engine is off and after each power-up.
   * - Regulator (S3)
     - The clamps open only once ``pwr_ok`` has been 0 and then 1 since they last closed, and ``pwr_req`` never rises
       while ``pwr_ok`` is high.
   * - Reference model
     - Every register access, descriptor, beat, host write, completion and credit grant at the ports is replayed
       into the reference model (``model/a2a_ref.py``), which is built for the ``TAGS`` that ``ID`` reads. It
       judges every descriptor, host write, completion and register read, and every post must have completed at the
       end. The model follows the power state that ``STATUS`` reads, and it places a register write at its request
       and a read at its acknowledge.
   * - Credits (S4)
     - ``CREDITS`` is read with no credit moving, and must equal the model's count (grants and returns less the
       beats of accepted descriptors), less the beats of a descriptor still waiting. Every descriptor dropped by the
       clamps must be followed by such a read, and at least one must be dropped.

The check fails on any of these, on a bench failure, and when the bench does not reach its end. A failing run ends
2 us after its first failure.

We ran the check of commit ``327e6dc`` on run r14's final database (commit ``462bf3a``), read only, on one core. It
passed. ``make signoff`` of runs r24, r25, r27 and r29 ran the same check on their final databases, where it passed
again, and its four fault cases failed as intended (run r25: 109,279 cells, 105,066 of them on the engine supply, 855
clamps; run r27: 109,729 cells, 105,508 on the engine supply, 855 clamps, 0 output bits and 0 always-on inputs
unknown, 24 bases read back, 8 descriptors, 272 beats and 6 rail cycles; run r29, the run that signs off: 109,733
cells, 105,511 on the engine supply, 855 clamps, 0 output bits and 0 always-on inputs unknown, 24 bases read back,
8 descriptors, 272 beats, 5 completions, 7 clamp openings and 6 rail cycles, among them the quick power-ups of review
row S3 at 7.29 and 10.71 us, built in 98 s and run in 133 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14, final database
     - Run r24, final database
   * - Cells, of which on the engine supply
     - 108,853, 105,687
     - 109,105, 104,894
   * - Unknown output bits, unknown always-on inputs while isolated
     - 0, 0
     - 0, 0
   * - Bases read back
     - 24 (six bases at four points)
     - 24
   * - Rail cycles, clamp openings
     - 6, 7
     - 6, 7
   * - Descriptors, beats, host writes, completions checked by the model
     - 8, 272, 272, 5
     - 8, 272, 272, 5
   * - Register accesses, of which ``CREDITS`` reads
     - 500, 7
     - 500, 7
   * - Descriptors dropped by the clamps and their credits read back
     - 3, 3
     - 3, 3
   * - Simulated time
     - 26.0 us
     - last step at 25.96 us
   * - Netlist export and parse, Icarus build, simulation
     - 17 s, 121 s, 108 s
     - parse 4 s, build 93 s, simulation 99 s
   * - Wall time of ``make check-powerdown`` on one core
     - 246 s
     - not taken (run among the own checks of ``make signoff``)

The reset-X, scan-shift and idle-power checks share the script's netlist and simulation code. With the scripts of
commit ``969af3b`` all three passed again on the same database, next to this check: reset X on 1,315 samples of
both netlists, 18 of 18 chains delivered (677 s of simulation), and idle power at 2.2% of full load.

Before the new steps, the check of commit ``cb6a142`` took 144 s on the same database, with a build of 90 s and
7.3 us simulated in 36 s. The new steps add about 19 us of simulated time, mostly power-ups with an idle engine.

Each part has a fault case that runs the same bench on a changed copy of the netlist. All four failed as expected on
run r14's final database with commit ``eb63a84``, and the regulator and credit cases again with ``327e6dc``, which
moved their patterns into variables. Each took 167 to 279 s.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Change to the netlist
     - Failure
   * - ``check-powerdown-fault``
     - one clamp of ``req_valid`` held open
     - unknown output ``req_valid`` at 20.6 ns, and the always-on inputs behind it
   * - ``check-powerdown-model-fault``
     - ``dma_addr`` bit 6 held at 0 ahead of its clamp
     - model: host write address 0x4000010000, expected 0x4000010040 at 2885.8 ns (second beat of the first pull)
   * - ``check-powerdown-regulator-fault``
     - the inverted ``pwr_ok`` after its synchronizer tied to 1, so WAIT_LOW ends without ``pwr_ok`` low
     - ``pwr_req`` rose with ``pwr_ok`` still high at 3537.8 ns, clamps opened before ``pwr_ok`` had been 0 and then
       1 at 3665.7 ns, and unknown outputs from then on
   * - ``check-powerdown-credit-fault``
     - the held credits of a waiting descriptor tied to 0
     - model: ``CREDITS`` reads 8, expected 72 after a descriptor was dropped at 18192.8 ns, then no descriptor
       waiting at ``req`` at 20666.3 ns

With the regulator fault the sequencer reaches OFF as soon as ``pwr_req`` falls, so the power-up after the first
power-down, which follows the reads of the bases while the engine is off, already comes while ``pwr_ok`` is high.

The extension first failed on the good netlist. After the second rail cycle every engine flop stayed unknown, and
the clamps opened on unknown outputs. The forces of the bench were at fault: they released the engine flops only
in the first rail cycle, which was the only one the earlier bench ran. They now release the flops in every rail
cycle.

The check does not cover these cases:

- Reads in flight at a forced power-down. Each forced power-down here holds only the waiting descriptor, so the
  beats that S2 is about are not sent.
- A rail that collapses slowly. The rail model makes every engine net unknown at once, when ``pwr_req`` falls.
- ``rst_n`` alone, scan mode, and ``reg_rst_n`` during a register access.
- The S3 rule watches one clamp enable, the copy that drives the most clamps. The other copies equal it in the RTL,
  and at gate level they are covered only through the unknown-output check.

Early resets
------------

A reset that asserts between ``clk`` edges cannot be shown by a simulation without delays, and sign-off's crossing
check ends ``rst_n`` and ``reg_rst_n`` at the flops of their synchronizers. ``make check-reset-reach``
(``scripts/reset_reach.tcl``) therefore follows each synchronizer output that asserts at once through the logic to
the registers, macros and ports that it reaches. Each output may reach only the registers listed for it, all of which
its reset clears. The ``rst_n`` output on ``clk`` reaches the port clamps, the credit counter, the engine's
quiet-cycle flop and the first flop of its alignment stage, and never the base macro, the register read data or
the fields of the register crossing. CI runs the check on the placed database and ``make signoff`` on the final one.

On the floorplanned netlist of the RTL before ``2d87d5c`` the check failed on 143 pins, among them the base macro's
address, enable and write pins, the register read data and the fields of the register crossing. Its fault case
(``tests/cases/reset_into_base.tcl``) gives the clamp of the engine's base read the ``rst_n`` synchronizer output as
its enable, and the check must then fail on the base macro.

Grid-layer DRC
--------------

Sign-off's ASAP7 drc runs the flow's KLayout deck on a sample of the die's 10 um windows. The grid's straps, via
arrays and bridges are drawn by ``flow/pdn.tcl`` outside the router, and M8 and M9 carry no signal wire.
``make check-grid-drc`` (``scripts/grid_drc.py``) therefore takes the deck from ``$FLOW_HOME`` at run time, cuts it
to its header and its rules from M7 to V9 (60 rules), and runs it on the whole die of the final GDS. Every marker
fails the check, except those of V6.M7.AUX.2 and V7.M8.AUX.2, which ask a via to be exactly as wide as the wire
above it and which every via array of a strap wider than one cut breaks: these are counted and printed. The check
also fails when the deck, its sections, KLayout or its report are missing or fail, and when the report does not
hold one category for each rule of the cut deck.

Its cases (``make check-grid-drc-cases``, in CI) draw two 1.6 um M8 straps that meet end to end
(``tests/cases/grid_drc_step.py``): flush, they pass; with the second strap 1 nm higher, the check must fail with
one M8.L.1 marker and no other.

The layers below M7 are read by sign-off's drc in its windows only.

Limits
------

- A beat of a free tag is offered only while no claim can take that tag: no peer is posted, the quiet time still
  holds claims, or the run has stopped claims. A claim of the same tag in that cycle would make the beat legal.
- ``rsp_ready`` may stay low while the engine is idle, so stray beats sent then are accepted once work is posted,
  and a beat of a read from before a reset that is held past the quiet time can wait until then.
- ``CREDITS`` and ``BYTES[p]`` are compared exactly only when no credit and no update are moving.
- ``ENG_STATUS.STOPPING`` is not read: a read needs the power state ON, and STOPPING is 1 only while draining.
- Every run uses ``clk`` at 900 MHz. Below it, within the supported range, the bench itself does not hold: at 6.0 ns
  ``short_reads`` passes its time limit, ``reset_clk`` drives a 20 ns ``rst_n`` that is shorter than 18 ``clk``
  cycles, and ``reset_reg`` finds its traffic already done when it waits for a descriptor. These were seen in probe
  simulations with the bench of ``c8919b5``, and the lower rates are not covered.
- Scan mode is not driven. ``scan_en`` and ``scan_mode`` stay 0 and ``scan_in`` is random.
- The bunched read ends sweep sizes that double from 16, and ``TAGS``, and their bunches are of two-beat reads,
  apart from the reads of 64 beats above 248. Bunches of long reads are run at eight only.
- The hand-over order is checked only while ``INFLIGHT_CAP`` is above the reads of every peer (the opening burst of
  ``workload`` and the walk of ``short_reads``). With a binding cap a peer becomes eligible again at some cycle after
  its last beat that the specification does not fix, so the bench cannot tell which peers were eligible at a
  hand-over.
- A ``BASE_HI`` write that ends with 0x07 is allowed to land whatever ``clk`` cycle ``rst_n`` fell in, because the
  ports do not show when the write started to cross.
- The RTL simulates at about 10 us of ``clk`` time per second on one thread. The twelve runs took 19.7 s together in
  the sign-off run above, under the 40 s that the mutant and netlist checks allow. We kept peers, lengths and quiet
  times small for that reason.
