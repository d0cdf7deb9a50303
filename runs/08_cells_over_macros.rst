Run r5: hard keep-outs, and cells left over the macros
======================================================

Run r5 took commit ``0d62688`` (the column between bank 1 and the east arm without rows, as in r4, and a hard 10 um
blockage in front of each staging bank's pin edge) from synthesis through ``make cts THREADS=14``. It stopped in
detailed placement.

What the tools printed
----------------------

Global placement (1,139 s) ended with a worst slack of -3.5 ps and a routability congestion of 1.10 (PD_AON) and
1.09 (PD_ENG). Detailed placement then:

- ``repair_design`` added 1,289 buffers on 101 nets, and the legalizer moved the first 1,901 cells into their domain's
  region.
- The legalization of the engine moved 95,564 cells, 5.8 um on average and 99.9 um at most, and the wire length grew
  from 1,113,391 um to 1,299,620 um (+17%).
- ``repair_timing`` started at -877.9 ps (315 failing endpoints, all in the stage buffer's ``odd_side`` registers and
  ``dma_data``) and stopped at -115.9 ps with 5 endpoints left.
- ``check_placement`` failed on 694 end caps (DPL-0004, "Placed in rows check failed", then DPL-0033). Tapcell had put
  them at the ends of rows that run into the hard blockages, and the detailed placer does not count a site under a
  hard blockage as part of a row.

Diagnosis
---------

A script read ``5_scan.odb`` (global placement with the chains stitched) and counted the cells whose centre lies
inside a macro's outline: 15,944, from 424 over the base macro to 2,612 over one staging bank (2,450, 2,612, 2,414
and 2,545 over the four staging banks, 1,294, 1,269 and 1,486 over the cursor macros, 738 over the byte-count macro
and 712 over the tag macro). The same count on the CI run of the next commit, whose flow is the same, gave the same picture (2,375 to 2,481
over each staging bank). Global placement stops at an overflow of 0.1 by default, and the first reading was that
these cells are that overflow. Run r6 tested it and found it wrong: at an overflow of 0.05 as many cells (15,744) lay
over the macros (see "Run r6"). Whatever leaves them there, the legalizer moves them to the nearest free sites, which
are the rows along the macro edges, the pin edges among them. That is where global routing overflowed most in r3 and r4 (see "Global-route trials on r3 and run r4").
747 cells also lay inside the hard blockages after global placement, so the hard blockage did not keep global
placement out either.

Fixes that followed
-------------------

- ``cf3b638``: the staging banks' keep-outs are soft 5 um blockages again, as for the other macros.
- ``9e240e2``: global placement stops at an overflow of 0.05.

Both went into the next run, r6, and a second run of ``cf3b638`` alone (default overflow, its own synthesis) ran
beside it on the other half of the machine.

Not run: the tree, routing and sign-off on r5's database, which was not written.
