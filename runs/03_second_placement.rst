Second placement: the byte-count adder
======================================

``make synth floorplan place THREADS=8`` ran from synthesis through detailed placement (with ``repair_design``) on the
working-tree RTL of 09:09, which held part of the timing fixes of commit ``cca40b9``, still at ``TAGS`` = 256 and
``CORE_GROWTH`` = 1.2. It took 43.6 minutes, 26.5 of them in global placement on a loaded machine.

::

    worst slack max -180.3
    tns max -9385.0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS (ps)
     - -239.7 (before repair)
     - -180.3
   * - TNS (ns)
     - -299.5
     - -9.4
   * - Standard cells
     - 98,904
     - 105,419 (10,207 taps)
   * - Utilization
     - 51.3%
     - 51.47%

The worst paths now start at the byte-count macro's read data and end at its write data (-180 ps) or at the
completion register: a 24-bit add between a macro read (240 ps) and a macro write (50 ps setup) in one cycle.
``prefix_adder`` is written as a Kogge-Stone tree, but ABC had mapped it back into a chain of 17 OA31 and OA221
gates. Keeping the level nets of the tree (``keep`` on them, in the commit of this record) took the path in a wire-less
check of the synthesized netlist from 98 to 359 ps of slack. The next worst endpoints, about -80 ps, are the
``dma_data`` and ``ereg_rdata`` output registers and the staging sideband, which the later RTL fixes of
``cca40b9`` also touch.

Not done: a placed run of the RTL with all fixes at ``TAGS`` = 128 and ``CORE_GROWTH`` = 1.3, and timing repair at
placement. The target of -56 ps after placement is still not shown.
