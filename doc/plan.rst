Design plan
===========

``a2a_pull`` is the all-to-all pull engine of one 400G SmartNIC port. For every peer of a collective it reads 4 KiB
chunks with one-sided reads and writes the returning data to host memory through the DMA engine. It is one flat ASAP7
block at 900 MHz with about 50,000 instances and eleven SRAM macros. The engine has its own supply, which the board
regulator cuts while collective offload is unused. The register port, the base table, the power sequencer, the credit
counter and the output clamps stay on the always-on supply.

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

- Tag window. At one 64-byte beat per cycle the engine places 57.6 GB/s. 256 reads of 4 KiB are 1 MiB, which covers
  1 MiB / 57.6 GB/s = 18.2 us of round trip, above the 18 us required. ``TAGS`` is 256.
- Credits. A full window holds 256 x 64 = 16,384 beats of receive buffer, so the 16-bit counter has room for the
  largest pool the engine can use.
- Quiet time. The reset value of ``QUIET_TIME`` is 16,384 cycles, 18.2 us at 1111.1 ps. The count runs only while
  ``rsp_ready`` is open and restarts on every beat accepted before claims are allowed, so a held-back window that drains
  after a power-up (16,384 beats, 18.2 us) cannot outlast it.
- Descriptor. The tag needs 9 bits for up to 384 tags, the length 13 bits for 4096, and the address 58 bits, since
  remote addresses are 64-byte aligned.
- Tag reuse. The last beat is accepted at cycle 0, R2 frees the tag at cycle 2, the candidate register holds it at
  cycle 3, the claim is at cycle 4 and ``req_valid`` shows the tag at cycle 5. The limit is 9 cycles.
- Resets. Each reset must be low for 4 ``reg_clk`` cycles (20 ns, 18 ``clk`` cycles) with both clocks running. The
  reset synchronizers assert at once and release on their second edge.
