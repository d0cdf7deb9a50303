First synthesis and the tag window
==================================

We synthesized the full RTL at commit ``2cca743`` twice with ``make synth`` (``flow/synth.tcl``, Yosys with
``read_slang``, ASAP7 LVT and RVT at the slow corner), once with ``TAGS`` = 256 and once with 128. Both builds held
every unit and macro at full size.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAGS = 256
     - TAGS = 128
   * - Standard cells
     - 100,015
     - 90,455
   * - Logic cells (no buffers, no ties)
     - 90,416
     - 81,302
   * - Flops
     - 24,967
     - 22,150
   * - Standard-cell area (um2)
     - 14,603.6
     - 13,132.3
   * - Macros (area, um2)
     - 11 (9,715.9)
     - 10 (9,440.7)
   * - SLVT share of cells
     - 0.0%
     - 0.0%

The macro areas are those of the kit's Liberty. The LEF outlines give 9,946 um2 for the eleven macros.

Both counts are far above the planned 50,000 instances. The largest parts, from unit synthesis of the RTL, are the
staging sideband flops in ``stage_buf`` (about 10,100 flops, 38,000 cells), the per-peer state of ``sched`` (27,800
cells, of which about 4,000 are its two 256-way count reads and 2,500 its cap comparators) and the per-tag state of
``tag_table`` (18,900 cells at 256 tags). Each is the structure that the plan asks for.

The tag window is the one size that the requirements leave open between 128 and 384, so we set ``TAGS`` to 128, the
legal size nearest the planned count. The window then covers a 9.1 us round trip at full rate. The quiet time after an
engine reset keeps its 18.2 us reset value, since it bounds how long old responses can still arrive, whatever the
window.

Not checked in this run: timing (the first placed run judges it), and the count after scan and repair.
