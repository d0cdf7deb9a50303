Model checking
==============

The tag protocol and the two pipelines that read and write its state are checked with two Murphi models before their
RTL is written. ``model/tag_protocol.m`` follows the messages between the engine, the link and the credit source,
across engine resets. ``model/pipeline.m`` follows the issue path and the response path cycle by cycle, with every
table they read and write. Both are checked with rumur, and ``make model`` runs them.

Every rule below that is marked as decided is a rule for the specification. Every counterexample is written as a
scenario that the testbench can replay at full size (``TAGS`` = 256).

Tag protocol model
------------------

The model is a set of independent steps that can fire in any order. One step is one message or one decision:

- hand-over of a peer by the scheduler, which raises the peer's in-flight count;
- claim of a free tag for the handed-over read, when the credit counter holds its beats, which takes the credits and
  loads the descriptor output register;
- acceptance of the descriptor at ``req``, after which the read is on the link;
- delivery of the next beat of a read into the receive buffer, in order per read, in any interleaving across reads and
  after any delay;
- acceptance of a beat by the engine, which returns one credit and, on the last beat, frees the tag and lowers the
  in-flight count;
- arrival of a returned credit at the always-on counter, one per step, in any state of the engine;
- ``rst_n``, a forced power-down (which also stands for ``reg_rst_n``) and a power-up, each at any time;
- the end of the quiet time.

Each engine reset reposts the same work, so new reads follow the old ones onto the same tags. Reads issued before the
last reset are kept apart from the current ones, so that a beat can be told to belong to an older read.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Value
     - Collision it gives
   * - Peers
     - 2
     - two peers compete for tags and credits
   * - Tags
     - 3
     - four reads can be wanted at once (cap 2 x 2 peers)
   * - Reads per peer
     - 3, of 2, 2 and 1 beats
     - each peer has more reads than its cap, and tags hold different beat counts
   * - Credit pool
     - 5
     - three 2-beat reads need 6
   * - Per-peer cap
     - 2
     - a peer waits for its own reads

Properties:

- Ownership: a read that waits at ``req`` or is on the link holds its tag in the table, and no two reads hold one tag.
- Data: a beat is written only at the address of its own read, and a beat of a read issued before the last reset is
  never written.
- Order: each beat is written at the offset of its own index, so no count is lost or doubled.
- Credits: the counter, the credits of a claimed descriptor not yet accepted, the credits of the beats still on the
  link, and the credits on their way back always add up to the pool.
- In-flight count: each peer's count equals its handed-over and claimed reads.
- Unexpected messages: a beat of a current read that finds its tag free, and a credit that would take the counter above
  the pool, are errors.
- No deadlock: from every reachable state a state can be reached in which all posted work is written, every tag is
  free, nothing is on the link and the counter holds the whole pool (a rumur ``liveness`` property), besides rumur's own
  deadlock check.

Decided while writing the tag protocol model:

- After any engine reset, a beat whose tag is not in use is accepted and dropped. A beat of a read issued since the
  last reset always finds its tag in use.
- No tag is claimed while a beat of a read issued before the last reset can still arrive. The model takes this
  condition exactly. The hardware meets it with a count that runs only while ``rsp_ready`` is high and restarts on each
  beat accepted before claims are allowed, so the count cannot end while old beats wait behind a low ``rsp_ready``. A
  count that starts at the reset release fails (counterexample A).
- Hand-over goes on during the quiet time. Only the claim waits.
- The in-flight count rises at hand-over, falls with the last beat, and is cleared by every engine reset.
- After ``rst_n`` the counter is 0 and the credit source grants its whole pool once. The source must then return no
  credit for a beat of a read issued before the reset, because that credit is already part of the pool that it granted
  again (counterexample B). This is a rule for the credit source and belongs in the integration notes.
- A forced power-down or ``reg_rst_n`` keeps the counter. The credits of a descriptor that was claimed but not accepted
  at ``req`` are added back when the clamps close (counterexample C). Credits of reads already accepted come back with
  their beats, which are dropped after the power-up.
- ``rst_n`` while the engine is off leaves it off, and the counter is still cleared and granted again.

Left out of the tag protocol model:

- Cycle timing. Every step is atomic, and pipeline hazards are the job of the pipeline model.
- The length of the quiet count. The model checks the condition that the count must guarantee, not the count itself.
- Staging, the drain, byte counts and completions.
- The register port and the sequencer's states. They appear only as the three reset and power steps.
- A drained power-down, which is a forced power-down from an idle state.
- Two reads of one tag from before the last reset. The correct protocol never gets there, because no claim is made
  until the older reads are gone, and the model reports it as an error.

Pipeline model
--------------

One rule of the model is one ``clk`` cycle. Each cycle chooses its inputs freely: a beat of any read on the link, a
returned credit, ``req_ready``, and the next-free candidate among the tags the search may return. The stages are
those of the design plan, with only its stalls and bypasses.

.. list-table:: Issue path
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - h
     - hand-over
     - the scheduler picks the next eligible peer round-robin, raises its in-flight count and lowers its chunks left
   * - h + 1
     - cursor read
     - the cursor macro is read for that peer, or the value is forwarded, into the fetched register
   * - h + 2
     - prepare
     - the descriptor and the next cursor are formed into the prepared register
   * - h + 3 or later
     - claim
     - tag table and tag macro written, credits taken, descriptor register loaded, write-back register loaded
   * - claim + 1
     - write-back
     - the cursor macro is written

.. list-table:: Response path
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - R0
     - the beat is accepted at ``rsp`` into the input register
   * - 1
     - R1
     - beat count and expected beats from the flops, or from R2 for the same tag, tag macro read
   * - 2
     - R2
     - host address from the destination and the count, count write-back, on the last beat the tag is freed and the
       peer's in-flight count falls
   * - 3
     - candidate
     - the next-free search sees the freed tag and loads the candidate register
   * - 4
     - claim
     - the freed tag is claimed
   * - 5
     - ``req``
     - ``req_valid`` is high with the tag

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Value
     - Collision it gives
   * - Peers
     - 2, or 1 alone (two start states)
     - round-robin between peers, and a single peer handed over on every slot
   * - Tags
     - 3
     - four reads can be wanted at once
   * - Reads per peer
     - 3, of 3, 3 and 2 beats
     - back-to-back beats of one tag, more reads than the cap, two beat counts
   * - Credit pool
     - 7
     - a waiting descriptor, a prepared read and a fetched read fit (3 + 2 + 2), so claims can fall in consecutive
       cycles
   * - Per-peer cap
     - 2
     - a peer is handed over again while its first read is still in the cursor unit

With a pool of 6, the three reads in the cursor unit and at ``req`` never fit together, claims are never in consecutive
cycles, and the candidate hazard of counterexample G stays hidden. We took 7 for that reason.

Properties:

- Count: the beat count that R2 uses is the beat's own index, so no increment is lost or doubled, and the destination
  is that of the beat's own read.
- Issue: every chunk of a peer is offered at ``req`` exactly once, in address order, and never past the last chunk.
- Cap: for every peer, the reads whose descriptor is offered or accepted, less those whose last beat is accepted, never
  exceed the cap. The engine's own in-flight count never exceeds it either.
- Tags: a tag is never claimed while its flop says in use or its read is on the link, and a beat never finds its tag
  free.
- Credits: the counter, the returning credits, the waiting descriptor and the beats still on the link add up to the
  pool.
- Tag reuse: a tag is never claimed sooner than cycle 4 after its last beat was accepted (``req_valid`` at cycle 5), and
  a rumur ``cover`` property shows that the claim at cycle 4 is reached.
- No deadlock: from every state all posted work can finish, as in the tag protocol model.

Decided while writing the pipeline model:

- The scheduler hands over at most one peer every two cycles, on alternate cycles, and only while the cursor's
  hand-over register is empty. It keeps a count of chunks not yet handed over for each peer (posted length over 4096,
  rounded up), so the last-chunk flag is known at hand-over without a cursor read. The in-flight count and the chunks
  left change at hand-over (counterexample F).
- The cursor macros have one port. The claim loads a write-back register, which writes the macros in the next cycle,
  and a cursor read that would fall in that cycle waits one cycle. In the steady state reads and claims fall in the
  same cycles and write-backs in the others, so one read every two cycles is kept. With the read first instead, a
  write-back can wait behind a read while the next claim brings another, and one register is not enough.
- A cursor read of a peer takes the next cursor of that peer's youngest read still in the cursor unit (the fetched
  register, then the prepared one), and the macro value only when there is none (counterexample E). Since a pending
  write-back always goes first, no read meets a write-back that is still in its register.
- The next-free search works on the free vector at the start of the cycle and skips the tag claimed in that cycle
  (counterexample G). A tag freed by R2 in cycle c enters the candidate at the end of c + 1 and can be claimed in
  c + 2.
- A claim needs the prepared descriptor, a valid candidate, a credit count before this cycle's returns of at least the
  read's beats, and a descriptor register that is empty or being accepted in that cycle. Claims can fall in consecutive
  cycles.
- R1 takes the count from R2, plus one, when R2 holds a beat of the same tag (counterexample D). A hand-over and a last
  beat of one peer in the same cycle both change the in-flight count.
- R1 must treat a tag whose last beat is in R2 as free, so that a beat right behind a last beat is dropped like any beat
  of a free tag. The model's link never sends more beats than a read has, so this rule is stated but not checked.

Left out of the pipeline model:

- Resets and the quiet time, which the tag protocol model covers.
- ``rsp_ready`` and the R0 skid buffer. No stage after R0 stalls in the design plan, so the skid buffer never holds a
  beat, and a cycle without a beat stands for ``rsp_ready`` low.
- R3, staging and the drain. R3 reads no per-tag state, and the host address travels with the staging entry.
- Byte counts, completions and the base table. The destination of a read is its peer and chunk.
- The macro's read latency. The cursor read and its capture register are one stage of the model.
- More than one credit per cycle, a rotation offset other than 0, and reposting.
- The upper bound of the tag reuse latency (9 cycles), which the bench figure ``tag_reuse_cycles`` measures.

Running the models
------------------

``make model`` builds and runs both models and fails on any error, deadlock or liveness failure, on a run longer than
five minutes, on a missing rumur or C compiler, and on a verifier output that it cannot read. Each model is translated
with ``rumur --threads 4`` and compiled with ``cc -O2 -mcx16 ... -lpthread``, and its log is kept in ``build/model``.

rumur v2025.02.02 has no command-line option that clears idle fields. The models do it themselves with ``undefine``:
a free tag, an empty pipeline register and a finished read have every field undefined. Each idle register then has a
single state, and a read of a stale field is an error of the checker.

``make model-broken`` builds each failing variant from the committed models in ``build/model/broken``, with one switch
changed, and runs it. It is expected to fail. It ends with make's ``Error 1`` when every variant found an error, and
with ``Error 2`` when a variant passed, which would mean that the model misses the fault.

.. list-table:: Switches of the failing variants
   :header-rows: 1

   * - Model
     - Switch
     - Broken rule
     - Error reported
   * - tag protocol
     - ``EARLY_QUIET_END`` true
     - quiet time counted from the reset release
     - beat of a read issued before the reset is placed in a new read
   * - tag protocol
     - ``OLD_BEAT_CREDITS`` true
     - source returns credits for old beats after ``rst_n``
     - invariant "credits conserved" failed
   * - tag protocol
     - ``HELD_CREDITS_DROPPED`` true
     - credits of a waiting descriptor lost at isolation
     - invariant "credits conserved" failed
   * - pipeline
     - ``BYPASS`` false
     - no R2 to R1 bypass
     - beat is placed at the wrong offset (lost or doubled count)
   * - pipeline
     - ``FORWARD`` false
     - no cursor forwarding
     - chunk issued out of order or twice
   * - pipeline
     - ``HANDOVER_COUNTS`` false
     - in-flight count and chunks left change at the claim
     - invariant "cap never exceeded" failed
   * - pipeline
     - ``MASK_CLAIMED`` false
     - next-free search does not skip the tag being claimed
     - tag claimed while in use

Results
-------

Figures from ``make model`` on this checkout (rumur v2025.02.02, 4 threads, a shared machine). Times are rumur's own.
The pipeline model explores its states in about 7 s, and the rest of its time goes to proving the liveness property.
Its ``cover`` property for the 5-cycle tag reuse was hit 12,613 times.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - tag protocol
     - 38,147
     - 227,381
     - 1 s
     - no error found
   * - pipeline
     - 379,108
     - 2,353,577
     - 39 s
     - no error found

Every variant of ``make model-broken`` ended with the error in the table above. The cycle numbers of the
counterexamples below come from the shortest traces, which we took from the same variants translated with one thread,
because with four threads rumur does not always report the shortest trace.

Counterexamples
---------------

Each scenario gives the cycles of the model trace and then the testbench run that replays it. Host addresses are
written as the destination ``D`` plus an offset, and remote addresses as ``A`` plus an offset.

A. Quiet time counted from the reset release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Model trace (11 steps): a peer is handed over, its first read claims tag T and its descriptor is accepted. Both beats
reach the receive buffer. A forced power-down follows, then a power-up. The peer is handed over again, the quiet time
ends because no old beat is still on its way, and the new read claims T. The old beat waiting in the receive buffer is
then accepted and written into the new read.

Bench run ``quiet_restart``, with a credit source of 1,024 credits:

1. Set ``PEER_COUNT`` to 256 and post every peer with length 128 (two beats) and its own destination. Let all 256
   descriptors be accepted, so that every tag has a read on the link. Hold every response.
2. Assert ``rst_n`` for 20 ns. Call the release cycle r.
3. Offer beat 0 of one tag at r + 1,000, and the other 511 old beats one per cycle from r + 17,000, in order per
   tag. Both gaps are below ``QUIET_TIME`` (16,384), and every tag still has an old beat to come.
4. Post peer 0 again with length 64 and destination ``E`` as soon as the register port allows. Return the new read's
   beat only after the last old beat has been offered.

Expected: every old beat is accepted and dropped, with no host write. No descriptor is offered before
r + 17,510 + 16,384, and the new read's beat is written at ``E`` with its own data. A count from the release would end
at r + 16,384. The new read would then take a tag whose old beat is still to come, and that beat would be written at
``E``. The same run with a forced power-down in place of ``rst_n`` replays the model trace itself.

B. Credits returned for old beats after ``rst_n``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Model trace (4 steps): a read of 2 beats is claimed (counter 3 of 5) and its descriptor accepted. ``rst_n`` clears the
counter and the source grants all 5 again, while the read's 2 beats are still on the link. If the source also returns
their credits, the counter reaches 7 with a pool of 5.

Bench run ``credit_reset``, with a credit source of 16 credits that follows the rule:

1. Post peer 0 with length 256 (4 beats). After the claim ``CREDITS`` reads 12. Let the descriptor be accepted.
2. Assert ``rst_n``. After the release the source grants 16.
3. Return the 4 beats of the old read. The engine drops them and the source returns no credit for them.

Expected: ``CREDITS`` reads 16 after the old beats, and the beats of the reads in flight never exceed 16. A source
that returns credits for the old beats makes ``CREDITS`` read 20, and the engine can then issue reads that need 20
beats of a 16-beat receive buffer.

C. Credits of a waiting descriptor lost at isolation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Model trace (3 steps): a read of 2 beats is claimed (counter 3 of 5, 2 held), and a forced power-down closes the
clamps before ``req`` accepts the descriptor. Without the add-back the pool is 3 for good.

Bench run ``credit_isolate``, with a credit source of 16 credits:

1. Post peer 0 with length 256 (4 beats) and hold ``req_ready`` low. After the claim ``CREDITS`` reads 12 and the
   descriptor waits at ``req``.
2. Write ``PWR_CTRL`` with ON 0 and FORCE 1, and let the engine reach OFF. Power it up again.
3. Read ``CREDITS``, then post peer 0 with length 1024 (16 beats) and raise ``req_ready``.

Expected: ``CREDITS`` reads 16, and the 16-beat read is issued once the quiet time has passed. Without the add-back
``CREDITS`` reads 12 and the read is never issued.

D. No R2 to R1 bypass
^^^^^^^^^^^^^^^^^^^^^

Model trace (9 cycles): one peer, a read of 3 beats on tag T. Its beats are accepted in cycles 5 and 6. In cycle 7
beat 1 is in R1 while beat 0 is in R2, which writes the count 1 only at the end of that cycle. R1 reads 0 from the
flop, and in cycle 8 R2 writes beat 1 at offset 0.

Bench run ``back_to_back``:

1. Post peer 0 with length 192 (3 beats), destination ``D``.
2. Return the three beats of its tag in three consecutive cycles with ``dma_ready`` high.

Expected: host writes at ``D``, ``D + 64`` and ``D + 128`` in that order, the tag free afterwards
(``ENG_STATUS.TAGS_IN_USE`` 0) and one completion of 192 bytes. Without the bypass the writes go to ``D``, ``D`` and
``D + 64``, the count stops at 2 of 3, and the tag is never freed.

E. No cursor forwarding
^^^^^^^^^^^^^^^^^^^^^^^

Model trace (7 cycles): one peer, cap 2. Chunk 0 is handed over in cycle 0, read in 1 and prepared in 2, and chunk 1
is handed over in 2. In cycle 3 chunk 0 is claimed and chunk 1 reads the cursor macro, whose write-back comes only in
cycle 4. Chunk 1 takes the old cursor, and in cycle 5 a second descriptor for chunk 0 is claimed.

Bench run ``one_peer``:

1. Post peer 0 alone with length 12,288 (three chunks), remote ``A``, ``INFLIGHT_CAP`` 2, ``req_ready`` high.
2. Hold every response until two descriptors have been accepted, then return the reads in order.

Expected: descriptors with remote addresses ``A`` and ``A + 4096``, then ``A + 8192`` after the first read's last
beat, each of length 4096. Without forwarding the second descriptor carries ``A`` again.

F. In-flight count and chunks left changed at the claim
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Model trace (8 cycles): one peer, cap 2. The scheduler hands the peer over in cycles 0, 2 and 4, each time on a count
that the claim has not yet raised. The claims in cycles 3, 5 and 7 offer a third descriptor while the first two reads
are still in flight.

Bench run ``one_peer``, as in E, with ``INFLIGHT_CAP`` 1 and then 2, and no response until ``req_valid`` has been low
for 50 cycles.

Expected: exactly ``INFLIGHT_CAP`` descriptors are accepted before the first last beat, and the cap holds at every
cycle. With the counts changed at the claim, a third descriptor is offered at cap 2 (a second at cap 1).

G. Next-free search that does not skip the claimed tag
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Model trace (18 cycles): two peers. The descriptor register is full while a prepared and a fetched read wait behind
it. The descriptor is accepted in cycle 16 and the prepared read claims tag T in that cycle. The search of cycle 16
sees T still free and loads it into the candidate, so in cycle 17 the next read claims T a second time.

Bench run ``claim_burst``, with a credit source of 1,024 credits:

1. Post peers 0 and 1, each with length 12,288, ``INFLIGHT_CAP`` 2, and hold ``req_ready`` low for the first 30
   cycles. One descriptor then waits at ``req``, and two more reads wait in the cursor unit.
2. Raise ``req_ready`` and keep it high. Hold every response.

Expected: the descriptors accepted at consecutive edges carry different tags, and no tag is carried by two reads in
flight. Without the skip, two consecutive descriptors carry the same tag.

Reference model
---------------

``model/a2a_ref.py`` is a transaction-level model of what the interface specification says is seen at the ports and
registers. It was written from that specification alone, and it uses only the Python standard library. A testbench
feeds it the transfers that it observes, in order, and the model checks each one or returns what must follow:

- register accesses, with ``reg_err``, the code and the read data, the sticky ``STATUS.CODE`` and the rule that a read
  of ``STATUS`` returns the code left before it and then clears it;
- posts, and the descriptors that each peer must issue, in order (address, length, key, queue pair);
- descriptors accepted at ``req``, each checked against the next read of its peer, the cap, the tags in use and the
  credits returned so far;
- beats accepted at ``rsp``, each giving its host write (address, byte enables, data) or nothing for a beat of a free
  tag;
- host writes accepted by the DMA engine, checked in order, and the completions that they release;
- ``rst_n``, ``reg_rst_n``, power states and returned credits.

The model does not predict what depends on timing: ``ENG_STATUS`` fields and ``CREDITS`` are returned with a mask of
the bits it predicts (the reserved bits only), and ``BYTES[p]`` is the value once its update has settled. The quiet
time and the order of descriptors between peers are left to the testbench.

Where the specification reads two ways, the model takes one and we list it here:

- A rejected post changes only ``POST.REJECTED``, so ``POST[7:0]`` keeps the peer of the last post that was taken.
- A read takes its peer's base when its descriptor is accepted. The specification allows any moment from the post to
  the preparation of the read, which matters only for a base written while its peer is active.

``make model-ref`` runs ``python3 model/a2a_ref.py --self-test``. The self-test covers the error codes and their
priority, the sticky code, posting and its rejections, the base staging register, a two-read peer with a short last
read and interleaved tags, a dropped beat, the cap, ``rst_n``, and the hand-written case
``tests/cases/ref_two_peers.json`` (two peers, a 130-byte read with a 2-byte last beat and a one-beat read), which
``python3 model/a2a_ref.py --case FILE`` also prints. The self-test was seen to fail on that case with one byte-enable
value changed, and on a missing case file.
