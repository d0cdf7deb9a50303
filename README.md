# a2a_pull

`a2a_pull` is the all-to-all pull engine of one 400G AI-cluster SmartNIC port. For each peer of a collective it
issues 4 KiB one-sided reads from a software-posted cursor, lands every 64-byte response beat in host memory through
the DMA engine at one beat per cycle, and posts a 32-bit completion per peer. It is one flat ASAP7 block at 900 MHz
with ten SRAM macros (`TAGS` = 128) and a switchable engine supply. The register port, the base table, the power
sequencer, the credit counter and the output clamps stay on the always-on supply.

![Placed layout of run r7](runs/r7-placed.png)

Detailed placement of run r7, the latest layout (flow of commit `fc8a8e9`): staging banks at the north-west and
north-east corners of the engine with the stage buffer between them, tag macro west, cursor and byte-count row south
centre, and the always-on L along the south and east edges with the base macro upright in its corner. From r7 on the
engine's cells are spread over the whole engine region; until r6 global placement left about 16,000 of them over the
macros.

## Status

The design is not signed off. The flow runs from synthesis through global routing under make, and no layout has been
detailed-routed to the end yet, so no sign-off run of the whole configuration exists, and every layout, timing, power
and netlist check of sign-off is open. Global routing overflowed in every run up to r6: the global placer places each
power domain's region on its own and saw none of the macros, which belong to no domain group, so it left about 16,000
cells over them, and the legalizer packed them against the macro pin edges where routing then overflowed (records
"Run r5" and "Run r6" in `runs/`). Commit `a0195af` puts the macros in their groups for global placement. Run r7 on
that flow placed 1,092 cells over a macro instead of 15,744 and closed the tree at -18.1 ps, and with no reserve on
the horizontal layers (`b899812`) its global route ended without overflow, at -140.5 ps of setup (record "Run r6").
Its detailed routing did not converge: 121,796 violations after the second iteration and 121,638 after the third,
mostly shorts and end-of-line keep-outs on M2 to M4, where global routing kept no reserve; the next run puts a
reserve back on the horizontal layers.
The table gives each target against the latest measured figure and the run that made it. Open items stand in
`signoff/pending` with their figures, and the runs are in `runs/`.

RTL freeze is declared at commit `82748a1`: every run from r3 on used its RTL, and a later change to `rtl/` needs a
reason from a report, a review row or a failing test.

| Target | Value | Measured | Run |
|---|---|---|---|
| Bench on RTL | every run passes | 12 of 12 | signoff `--only lock,design,bench,coverage,mutants`, RTL of commit `82748a1` |
| Placement rate | at least 0.99 beat per cycle | 1.0 | same run, `bench_beats_per_cycle` |
| Read interval | at most 2 cycles | 2.0 | same run, `bench_read_interval_cycles` |
| Tag reuse latency | at most 9 cycles | 4 | same run, `bench_tag_reuse_cycles` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff `--only lock,design,bench,coverage,mutants`, RTL of commit `82748a1` |
| Coverage | 90% of lines and branches | 99.46% and 98.65% | same run; in CI |
| Murphi models | no error, no deadlock | 38,147 and 379,108 states, no error | `make model`, commit `bfc0d7d` |
| `clk` setup at SS, 5% OCV, after placement | at least -56 ps (5% of the period) | +2.2 ps (TNS 0) | run r7, detailed placement, flow of `fc8a8e9`, RTL of `82748a1` |
| `clk` setup and hold after the clock tree (flow's own timing) | no negative slack | setup -18.1 ps (TNS -332.8 ps, slow), hold +8.3 ps (fast) | run r7, tree stage |
| Global route | no overflow | 0 after 10 extra iterations, 0 congested guides after the repair route; setup -140.5 ps, hold -6.8 ps there | run r7, flow of `b899812` |
| `clk` and `reg_clk` setup and hold at sign-off, every mode | no negative slack | not run | no routed database yet |
| SLVT share | at most 25% of cells | 0.5% after the tree | run r7, tree stage report |
| Utilization | 53% on the final layout | 49.32% after detailed placement, 52.71% after the tree; final not measured | run r7 |
| Outline | height 1.2 times width | 1.2000 (211.95 x 254.34 um die) | run r2, floorplan check |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | own check at 1.25 times on an earlier placement: 2.50% (`VDD`), 2.46% (`VDD_ENG`), 2.39% (`VSS`) with the arm strap widened; sign-off not run | `scripts/ir_drop.tcl` run by hand on the 256-tag detailed placement of run place-2, with the strap widening applied to it |
| Idle standard-cell power | at most 15% of full load | 1.8% on the detailed-placement netlist of a 256-tag build; final not run | own check of commit `31a522d` |
| Power-down four-state simulation | no output or always-on input unknown, bases kept | passes: 0 unknown outputs, 0 unknown always-on inputs, 18 bases read back; final netlist not run | run r2, detailed-placement netlist |
| Reset X (four-state, Icarus) | no control output unknown after reset | passes on the synthesized and the detailed-placement netlists; final netlist not run | run r2 |
| DRC, LVS, routing, antennas | clean | detailed routing stopped at 121,638 router violations after three iterations; sign-off not run | run r7, flow of `72af597` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, the kit-cell and SRAM wrappers |
| `sim/macros/` | simulation models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi models of the tag protocol and the pipelines, and the Python reference model |
| `constraints/`, `upf/` | SDC for the modes `func`, `eng_off` and `shift`, and the UPF of both power domains |
| `flow/`, `mk/` | the Yosys and OpenROAD scripts, one per stage, and the make fragments that drive them |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the design plan, the interface specification, integration notes, the review table, model checking and the test plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. The flow uses Yosys (with `read_slang`), OpenROAD, KLayout, Verilator and Icarus Verilog, with the ASAP7
kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, sign-off's early checks on the placed database, and the floorplan and scan check with its fault cases |
| `make place` | synthesis, floorplan, power grid, global placement, scan and detailed placement into `build/a2a_pull/` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | the clock trees, global route, detailed route, the ECO repair on the routed database, and fill with the final database, DEF, netlist and GDS |
| `make signoff` | everything up to the GDS, then `signoff run signoff/a2a_pull.toml` and the project's own checks on the final database, each of which runs even when an earlier one fails |
| `make own-checks`, `make own-faults`, `make check-ir`, `make check-slvt-final`, `make check-floorplan-final` | the own checks alone: power-down four-state simulation, reset X, scan shift, idle power, IR drop at 1.25 times full-load power, SLVT share, and floorplan, utilization and scan targets, with the fault case of each |
| `make model` | both Murphi models |

Every stage saves its database in the build folder, and a stage runs again only when the content of its inputs or
settings changes. `THREADS` sets the thread count of every tool (CI uses 14), and `FLOW_BUILD` the build folder.
The detailed router runs its iterations 0 to `DROUTE_END_ITER` (default 1) in `make route` and 0 to
`ECO_DROUTE_END_ITER` (default 1) in the ECO. `ECO_TCL` names a file of ECO edits to run instead of the timing repair;
`flow/eco_none.tcl` makes no edit and hands the routed database on unchanged.

Two scripts draw a routed run: `scripts/violation_map.tcl` maps the markers of a router report in 4.32 um bins
(`VIOLATION_DB`, `VIOLATION_REPORT`, `VIOLATION_PNG`, run by `openroad`), and `scripts/routed_picture.py` draws M2 to
M7 of a GDS (`klayout -zz -r scripts/routed_picture.py -rd gds=... -rd lyp=... -rd png=...`).
