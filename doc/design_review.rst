Design review
=============

The plan was reviewed before any design work by reading it against the requirements and working concrete cases
through it. Each row gives the failing case, its severity, the fix that the plan now carries, and the test or run that
covers it. A second round of cases (S1 to S5) came after the first; they changed the floorplan and the power sequencing.
A third round (Q1) came with the update queue sized from the tag window, and worked cases through the new queue, its
bound and its read of the posted length.

Status, as run. Every bench run named under "Covered by" passed in sign-off's bench check of run r29, and sign-off's
gate-level simulation in the same run passed the bench runs on the synthesized and the final netlists. The Murphi
models of commit ``bfc0d7d`` found no error. Runs r8, r10, r14, r24, r25, r27 and r29 took the layout through detailed
routing, the GDS and sign-off. On each final database the floorplan check passed every item and the four-state
power-down simulation passed, with no unknown output or always-on input while the engine was off and the bases read
back. In runs r24, r25, r27 and r29 the detailed router converged in its own iterations, and sign-off found no short, open
or judged DRC marker. Sign-off timed every mode on the routed layouts of r25, r27 and r29. On r25 setup and hold passed in
every mode at every corner (setup +0.9 ps at SS, hold +0.013 ps at FF). On r27 hold passed (+0.13 ps at FF) and setup
missed by 1.7 ps on two internal endpoints and by 0.6 ps at one output (record "Run r27"). Run r29, a whole
``make signoff`` of ``3c9f27d`` from an empty build folder, gave ``SIGNOFF PASS``: setup +4.3 ps at SS, output setup
+13.4 ps, hold +6.6 ps at FF, in every mode (record "Run r29"). The last column gives each row's status.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 17 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - The only eligible peer is handed over at cycle 0 and again at cycle 2. The second cursor read meets the first
       write-back, so a chunk is read twice or the cursor is stale, and a third read can pass a cap of 2.
     - serious
     - In-flight count and last-chunk flag change with the hand-over (one cycle after it, with the peer masked from the
       next search meanwhile). A read of a peer with a write-back pending takes the written-back value by forwarding.
     - bench run ``one_peer`` (caps 1 and 2); Murphi pipeline model
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation); pipeline model without error at ``bfc0d7d``
   * - O2
     - 256 one-beat reads end in 256 consecutive cycles, but the single-port byte-count macro takes one update per two
       cycles. 128 updates queue up, one is lost and a completion never posts.
     - serious
     - A full update queue holds the drain, so no update is lost, and ``hold_responses`` lowers ``rsp_ready`` one
       entry short of full.
     - bench run ``short_reads`` with ``cpl_ready`` low
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - O3
     - With ``dma_ready`` low for 200 cycles the completion of a 4 KiB read leaves before any host write.
     - serious
     - The byte count is updated when the DMA engine accepts a read's last beat.
     - bench run ``backpressure`` (completion after all of its peer's bytes)
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - O4
     - Staging fills at edge c and the registered ready falls at c+2, so the beats in R1 to R3 have no entry.
     - serious
     - ``rsp_ready`` falls while the free entries are no more than the beats that can still arrive.
     - bench run ``backpressure`` (long ``dma_ready`` stalls at full input rate)
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - O5
     - After one ``dma_ready`` stall the staging write and read meet in one bank, and placement drops to 0.825 beats
       per cycle against 0.90 offered.
     - moderate
     - The write wins a bank conflict, and a two-entry buffer after the staging read hides the lost read cycles.
     - bench run ``backpressure`` (``dma_ready`` high nine cycles in ten)
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - L1
     - Scan flops have synchronous resets only, but the root gate's enable terms are behind closed clamps at
       power-up, so the engine gets no clock edge during its reset.
     - serious
     - Every clock gate's enable includes the reset, and each reset's minimum length is stated in clock edges.
     - four-state power-down simulation of the final netlist; bench runs ``power_cycle`` and ``reset_min``
     - passes, runs r14, r24, r25, r27 and r29: power-down simulation and reset X check on the final netlist, bench and gate-level
       simulation. Run r16's clock gate copies, on their gate's enable nets, are in r24, whose sign-off RTL,
       equivalence and structure checks passed
   * - L2
     - Credits returned while the engine clock is gated or off are dropped, and the pool shrinks until no read issues.
     - serious
     - The credit counter is always-on on the ungated clock, and the credit source grants its pool again after
       ``rst_n``.
     - bench run ``credits``; bench run ``power_cycle``
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - L3
     - With 200 reads in flight ``rst_n`` frees every tag, and late beats land at a wrong offset or in a new read.
       ``reg_rst_n`` alone dropped ``pwr_req`` before the clamps closed, with no drain.
     - serious
     - Beats of tags not in use are dropped, and no tag is claimed for a quiet time. ``reg_rst_n`` closes the clamps
       and asserts the engine reset ahead of ``pwr_req`` falling.
     - bench runs ``reset_clk``, ``reset_reg`` and ``stale_beats``; four-state power-down simulation
     - passes, runs r14, r24, r25, r27 and r29: bench, gate-level simulation and power-down simulation on the final netlist
   * - L4
     - After ``rst_n`` alone the ``clk`` half of the register crossing sees a stale toggle and repeats the last write.
       An engine read between clamp close and engine reset is never acknowledged.
     - serious
     - Either reset clears both halves of ``reg_cdc``. A pending access ends with 0x07 when the ``clk`` half enters
       reset. Every sequencer state but ON counts as off, and the clamps close only with no engine access pending.
     - bench runs ``reset_clk``, ``reset_min`` and ``power_cycle``
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - L5
     - The byte-count queue, the completion FIFO with ``cpl_ready`` low, and staging near full all lose data.
     - serious
     - An almost-full mark on each holds ``rsp_ready``.
     - bench runs ``short_reads`` and ``backpressure``
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation)
   * - B1
     - Four staging macros stacked in one 187 um column collide with the cursor row in a 198 um engine.
     - serious
     - The staging macros are two columns of two in the north centre, with the cursor row below them.
     - floorplan check in CI; first placed run
     - floorplan check passes on the final databases of runs r10, r14, r24, r25, r27 and r29. Since run r2 the columns stand at the
       engine's west and east edges, not in the north centre (run record "First layout: the staging columns at the
       engine edges")
   * - B2
     - A core sized on synthesized cells reads about 56.5% once scan, hold buffers and the tree are in.
     - serious
     - Utilization is defined on the final placed cells plus macros, and the core is sized from the synthesized area
       times 1.2 or more.
     - utilization in the floorplan check on each placed run
     - utilization 52.7% on r29's final database (window 52.5 to 53.5%). The outline is now frozen at r14's die
       (Design plan, section Floorplan), not sized from the synthesized area
   * - B3
     - ``rsp_valid`` arrives 500 ps after the mean clock but the root gate samples about 300 ps earlier, a slack of
       about -150 ps.
     - serious
     - ``rsp_valid`` never reaches the gate directly, since a legal response always has its tag in use, and
       ``rsp_ready`` is held low while the gate is closed. It enters only the enable register, as the term of a beat
       taken at the pin, which holds the clock until busy follows the beat.
     - placed and routed timing of the gate's enable; bench run ``stale_beats``
     - bench passes, runs r14, r24, r25, r27 and r29. Sign-off's routed timing of r25 and of r29 passes setup and
       hold in every mode (records "Run r25" and "Run r29"); r24 had missed setup by 11.2 ps on 26 endpoints and r27
       by 1.7 ps on two, none at the root gate (record "Run r27")
   * - B4
     - The base macro turned R90 faces the die edge, with the cursor unit behind 42 um of macro.
     - moderate
     - Superseded by S5: the base macro is upright.
     - floorplan check (macro orientation)
     - superseded; macro orientation passes in the floorplan check on the final databases of r14, r24, r25, r27 and
       r29
   * - B5
     - The byte-count macro serves one update per two cycles, and staging banks meet after a one-cycle stall.
     - moderate
     - As O2 and O5.
     - as O2 and O5
     - as O2 and O5
   * - S1
     - ``reg_rst_n`` falls 200 ps before a ``clk`` edge and closes the clamps asynchronously. Some ``dma_addr`` bits are
       already 0 while ``dma_valid`` is still 1, and 64 bytes land at a wrong host address.
     - serious
     - The assertion of ``reg_rst_n`` is synchronized into ``clk``, and the clamps close from a ``clk`` flop whose path
       is timed to one cycle. The engine reset follows, and only then ``pwr_req`` falls.
     - bench run ``reset_reg``; timing of the clamp-enable paths in every mode
     - bench passes, runs r14, r24, r25, r27 and r29. Sign-off timed every mode on r25's routed layout: setup and hold
       passed (record "Run r25"); on r24, none of the five worst setup paths was a clamp-enable path. On r27 the
       output setup miss (-0.6 ps at ``dma_data[507]``) ran from ``u_aon_ctrl.u_clk_reset_sync.u_stage2`` through
       the clamp of that bit (record "Run r27"). On r29 the clamp paths pass: the worst output setup, +13.4 ps at SS,
       runs from the same register to ``req_desc[64]`` (record "Run r29")
   * - S2
     - After a forced power-down with 256 reads in flight the 16,384 held-back beats take 18.2 us to drain, and a
       quiet time that starts at reset release ends while about 184 old beats remain. They land in new reads.
     - serious
     - The quiet count runs only while ``rsp_ready`` is open and restarts on every beat accepted before claims are
       allowed.
     - bench run ``power_cycle`` (beats held back during power-off); Murphi tag-protocol model
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation); tag-protocol model without error at ``bfc0d7d``
   * - S3
     - A quick power-up sees the old ``pwr_ok`` still high and opens the clamps on a collapsing rail.
     - serious
     - After ``pwr_req`` falls, and after ``reg_rst_n``, a power-up waits until ``pwr_ok`` has been sampled 0.
     - bench run ``power_cycle`` with a slow regulator model; four-state power-down simulation of the final
       netlist (quick power-ups after a power-down and after ``reg_rst_n``)
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation). The power-down simulation of ``327e6dc`` passes on
       the final databases of r14, r24, r25, r27 and r29 (Verification, section Power-down simulation of the netlist)
   * - S4
     - A forced power-down loses the credits of a claimed descriptor that ``req_ready`` has not yet taken, and issue
       stops after enough such events.
     - serious
     - The always-on credit unit holds the credits of the waiting descriptor and adds them back if the clamps close
       before it is accepted.
     - bench run ``power_cycle`` (forced power-down with ``req_ready`` low); four-state power-down simulation
       of the final netlist (three forced power-downs with a descriptor waiting)
     - passes, runs r14, r24, r25, r27 and r29 (bench and gate-level simulation). The power-down simulation of ``327e6dc`` passes on
       the final databases of r14, r24, r25, r27 and r29
   * - S5
     - The base SRAM turned R270 is not manufacturable in a FinFET process, because its gates would run across those
       of every other cell.
     - serious
     - Macros take only R0, R180, MX and MY. The base macro stands upright in a widened corner of the always-on L.
     - floorplan check in CI (macro orientation)
     - macro orientation passes in the floorplan check on the final databases of runs r10, r14, r24, r25, r27 and r29
   * - Q1
     - Sixteen peers have 4 KiB reads in flight, and the last beats of eight of them come on eight consecutive edges
       with other beats behind them. The four-entry update queue fills, since updates leave one per two cycles, and
       ``rsp_ready`` is low for seven cycles with a beat offered. Bunches of up to ``TAGS`` read ends leave up to
       ``TAGS``/2 updates waiting.
     - serious
     - Updates carry the peer and a bit for a read shorter than 4 KiB, and wait in a queue of ``TAGS``/2 + 8 entries
       that holds the responses at ``TAGS``/2 + 7. The posted length of the next update is read in the write cycle of
       the one before, so hand-overs do not slow the updates. The review found no fault in the bound, the read ahead
       or the length of a shorter read, and two figures of the interface that it corrected (150 or 151 beats, and the
       two-cycle lag of ``rsp_ready``).
     - bench run ``backpressure`` (bunched read ends), ``make bench-tags`` at ``TAGS`` = 256 and 384
     - passes on the RTL of ``476ef4c``; fails on the RTL before it
