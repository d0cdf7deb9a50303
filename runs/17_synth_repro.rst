Synthesis reproducibility
=========================

Synthesis of unchanged RTL and scripts wrote a netlist with the same cells in another order on a second run. Every
stage of the flow is stamped by the content of its inputs, so such a netlist makes ``make`` rerun the whole backend.
We ran ``make synth THREADS=1`` twice side by side at commit ``aadbc5f``, each into a build folder of its own
(``FLOW_BUILD``) and pinned to one core. The two netlists differed in 1,646 lines, while the synthesis reports were
the same (99,165 cells, 14,081.6 um2). Of the 585 buffers that ``insbuf`` adds where one net drives another directly,
567 had other names and places in the file. In a second pair, 132 of the 150 buffers fed by tie cells also took their
input from another tie cell.

Cause
-----

We bisected with a copy of ``flow/synth.tcl`` that writes the design as RTLIL after every step, and ran it twice side
by side. The dumps after elaboration and after the generic synthesis were identical. The first difference came right
after the first ``splitnets`` (85,184 lines), and every later dump differed too. Sorted line by line, each pair up to
the second ``splitnets`` held the same lines, so only the order had changed. The cells kept one order through mapping
and the second ``splitnets``, and ABC wrote the same cells with the same names in both runs. What moved were the wire
declarations and the module's connections, which ``opt_clean`` rebuilds in wire order. ``hilomap`` and ``insbuf`` then
add and name the tie cells and buffers in that order.

In the public copy of the Yosys source that we read (older than the installed 0.69), ``splitnets`` keeps the wires to
split in a ``std::map`` keyed by the wire's pointer and adds the new one-bit wires in that order, which is the order
of their addresses in memory. We did not read the source of 0.69 itself, and the dumps are what show the change of
order.

The other suspects did not show:

- Elaboration with ``read_slang --threads`` wrote the same RTLIL in both runs, and after the fix one, two and eight
  threads gave the same netlist.
- ABC's output was the same in every pair. One run of the first pair built ABC's cached merged library in ``/tmp``
  and the other read it, and the mapped cells did not change.
- Nothing that reads the time, a process id or a temporary path made a difference before ``splitnets``, and no
  later step made one once the order was fixed.

Fix
---

``flow/synth.tcl`` sorts the design by name (``sort``) after the second ``splitnets``, before ``opt_clean``,
``hilomap`` and ``insbuf``. We also tried a sort after the first ``splitnets``. That pair was identical too, but ABC
then read the cells in name order and mapped the design to 99,658 cells instead of 99,165 (the same 23,570 flops), so
the sort stays after mapping.

The fixed netlist has the same report as before the fix (99,165 cells, 9,313 buffers, 284 tie cells, 23,570 flops,
14,081.6 um2). Against a netlist from before the fix, with every tie net replaced by its constant, all 89,578
instances other than buffers and tie cells have the same names and connections, and the 9,313 buffers make the same
connections. Only the names and places of the ``insbuf`` buffers and the pairing of tie cells with their loads differ.

Runs
----

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - sha256 of ``1_synth.v`` (first 12 digits)
     - Lines of difference
   * - Before the fix, ``make synth`` twice
     - 1 and 1
     - ``098391504f60``, ``41a645c52b69``
     - 1,646
   * - Before the fix, the RTLIL dump script twice
     - 1 and 1
     - ``44dbea0236c4``, ``867fd5c62c25``
     - 2,248
   * - Before the fix, ``make check-synth-repro``
     - 1 and 2
     - ``a26aa13de71d``, ``520734c5a58a``
     - 2,248 (``SYNTH REPRO FAIL``)
   * - After the fix, ``make synth`` twice
     - 1 and 8
     - ``490a0e73e3d6`` both
     - 0
   * - After the fix, ``make check-synth-repro`` twice
     - 1 and 2
     - ``490a0e73e3d6`` all four
     - 0 (``SYNTH REPRO PASS``)
   * - After the fix, ``make synth`` into the flow's folder
     - 1
     - ``490a0e73e3d6``
     -

The two ``make synth`` runs at 1 and 8 threads and the first ``make check-synth-repro`` ran the same commands as
commit ``2dc6202`` with an earlier comment or none, and the later runs ran that commit's script. The open item's
figure of 2,938 lines came from an earlier pair that we did not run again.

Check
-----

``make check-synth-repro`` runs two syntheses side by side from empty folders under ``checks/synth_repro``, the first
at one thread and the second at ``THREADS``, and fails unless the netlists are the same byte for byte. A netlist that
is missing or empty fails too. At ``THREADS=2`` on two cores it took 2 min 40 s, and 3 min 22 s with the old script,
while each synthesis took 114 to 202 s on the shared machine. ``make check-synth-repro-fault`` compares the flow's
netlist with a copy in which its first two cell instances trade lines (``tests/cases/cells_swapped.awk``) and passes
only on the failure::

    SYNTH REPRO FAIL 4 lines differ
    check-synth-repro-fault: the bad input fails as expected

Both run in CI as the step ``ci-synth-repro``, which took 3 min 1 s at two threads. The fault case takes under a
second once the flow's netlist exists.

Not checked
-----------

- A changed ``TMPDIR``, because the flow sets it to ``/tmp``.
- Whether the order before mapping, which still changes from run to run, can change ABC's result for other RTL. In
  every pair here ABC read its cells in one order.
- Another version of Yosys.
- The backend on the fixed netlist, which was not run.
