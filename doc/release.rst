Release 1.0
===========

Release 1.0 of ``a2a_pull`` has not been made, and no commit is signed off. A release needs a commit whose
``make signoff`` from a clean checkout with an empty build folder gives ``SIGNOFF PASS``, or leaves only misses that
each have three recorded attempts, and then ``signoff run signoff/a2a_pull.toml --release`` on that commit. Neither
has happened, so ``--release`` has not been run.

The latest whole run is r25 (record "Run r25"): ``make signoff THREADS=12`` in a fresh clone, with the stages up to
the detailed route at commit ``61e2994`` and the ECO, final stage and sign-off at ``c59650d`` (the two differ only in
``flow/eco.tcl``). Its verdict was ``SIGNOFF FAIL`` with 23 checks passed. What it left:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in r25
     - State
   * - ``structure``
     - 2 undriven input pins, on two cells that the ECO's repair left with no signal pin connected
     - fixed in the flow by ``5d2caba``, not yet through a whole run
   * - ``electrical``
     - slew over 0.32 ns on 75 pins at SS (worst 0.508 ns), nearly all on one scan-enable net that the ECO's slew
       repair built
     - open, on the pending list
   * - ``ir``
     - ``VDD_ENG`` 2.41% and ``VSS`` 2.50% against 2.4%, both at tag macro 0's supply pin alone
     - open as a ``tool:`` row: sign-off adds the requirements' macro power to the Liberty power and cannot count
       the macros as the requirements do; the own IR check stands in (2.01% at 1.25 times full-rate power against 3%)

Setup and hold passed at sign-off in every mode at every corner (setup +0.9 ps, hold +0.013 ps), and so did routing,
DRC, LVS, clocks, power, the bench and gate-level simulation, the RTL and equivalence checks, mutants and coverage.
Every own check passed.

Known limits of the views, whatever the release: the SRAM macros are abstract (no layout, typical-only timing views),
and their power is an estimate (in sign-off the Liberty power plus the requirements' figure, in the own analysis the
requirements' figure); the timing models are approximate where the integration notes say so.

How each result is rebuilt, from a clean checkout with ``FLOW_HOME`` set to the flow's installation:

.. list-table::
   :header-rows: 1

   * - Result
     - Command
   * - final database, DEF, netlist, GDS
     - ``make final THREADS=12``
   * - sign-off and the own checks, with ``runs/signoff.csv``
     - ``make signoff THREADS=12``
   * - hand-off views and their manifest
     - ``make handoff`` after ``make signoff``
   * - black-box timing model test and its fault case
     - ``make check-handoff-model``, ``make check-handoff-model-fault``
   * - CI
     - ``make ci`` (``.ci/run`` on a clean checkout)
