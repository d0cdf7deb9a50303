# a2a_pull

`a2a_pull` is the all-to-all pull engine of one 400G AI-cluster SmartNIC port. For each peer of a collective it
issues 4 KiB one-sided reads from a software-posted cursor, lands every 64-byte response beat in host memory through
the DMA engine at one beat per cycle, and posts a 32-bit completion per peer. It is one flat ASAP7 block at 900 MHz
with ten SRAM macros (`TAGS` = 128) and a switchable engine supply. The register port, the base table, the power
sequencer, the credit counter and the output clamps stay on the always-on supply.

![Layout of run r14](runs/r14-layout.png)

Run r14's final database (`make signoff` at commit `462bf3a`), drawn by `make layout-picture` with
`scripts/layout_picture.py`. The engine domain `PD_ENG` (blue edge) holds the staging banks at its north-west and
north-east corners with the stage buffer's cells between them, the tag macro west and the cursor and byte-count row
south centre. The always-on L of `PD_AON` (orange edge) runs along the south and east edges with the base macro
upright in its corner. Cells are shaded by density and coloured by the unit in their instance name. ABC maps the
engine as one module, so its gates carry no unit name, and the engine's units show by their registers and clock
gates. The ticks outside the die are the ports: responses west, DMA writes east, and the register port, requests,
completions and scan south.

## Status

The design is not signed off. Run r14 is the latest `make signoff` from an empty build folder (a fresh clone of
commit `462bf3a`, `make signoff THREADS=11`, record "Run r14" in `runs/`): synthesis to GDS with the ECO's timing
repair and second route, the sign-off command in every mode (`func`, `eng_off`, `shift`) and the project's own
checks, in 4 hours 25 minutes. Its verdict line read `SIGNOFF OPEN`: 20 checks passed, and routing, DRC, LVS, IR
drop, slack, clock slew and electrical limits stay open with r14's figures in `signoff/pending`. Every own check
passed. The detailed router left 28,847 violations after the two iterations of the ECO's route, and the DRC, LVS and
routing misses come from them. Setup missed by 21.4 ps on 25 endpoints, and hold passed.

Since r14, each of these changes was judged up to the clock tree, the global route or the detailed route on r14's
synthesis (records "Runs r15 and r16" and "Runs r17 to r19"):

- each `dma_data` slice has its byte enables beside it on the east edge (`0722cac`), and an engine clock gate whose
  registers lie in groups far apart gets a copy for each group (`a34952a`), the gate keeping its largest group
  (`0f5e05e`): in run r19 no clock pin was over 60 ps at the typical corner after the tree (worst 54.6 ps), by the
  flow's own estimate, where r14's tree had 149;
- a buffer at every port that switches (`0be45dc`): 1,455 port buffers, where r14's sign-off found 998 ports
  without one;
- a macro far from its leaf buffer gets a clock buffer at its pins (`0f5e05e`): bank 1 low at 24 ps in r19, 113 ps
  in r16;
- every flop is swapped for its scan twin before global placement, so that the placer plans the area it places
  (`293e483`);
- the detailed router runs to its own end, and the ECO routes a clean layout incrementally (`9d60abe`);
- the engine reset is registered again in 81 copies by region inside the engine (`13599bc`, `1e5be7f`), the one RTL
  change since freeze, with r14's 25 setup misses at the peers' count gates as its reason: bench, coverage and the
  RTL check pass on it, and the reset paths to the count gates gained about 390 ps after detailed placement;
- synthesis writes the same netlist byte for byte on every run (`2dc6202`), checked in CI.

Run r21, a fresh clone of commit `580cb68` with `make signoff THREADS=12`, was the first whole run with all of
these. Its detailed router did not converge: 85,445 violations after iteration 0 and still 4,165 after iteration 10,
falling by 5 to 11% an iteration, nearly all of them in one spot below bank 1. We stopped it there, so its ECO, final
stage and sign-off did not run (record "Runs r21 to r23"). The spot was the odd half of the stage buffer's sideband
register file, 5,056 flops with their read multiplexers, which the placer had mixed so that every bit's nets crossed
the whole half. At r21's global route it used 83%, 95% and 88% of the M2, M4 and M6 tracks there. Three earlier
attempts on it (r17 to r19) had missed.

From `9560c51` the flow places the file as two regular arrays before global placement, one a bank, each bit a band
of four rows with the bank's entries in index order, so that a bit's write net and read multiplexer tree stay inside
its band. In run r22 the spot fell to 55%, 54% and 2% of the same tracks, and the detailed router ran to its own end
in 38 minutes with 2 violations left (55,888, 7,868, 5,208, 256 and 13 after iterations 0 to 4). Both lay where the
upper staging bank of each column abutted the lower one, and `3a64894` parts them by two rows. In run r23 the router
then converged in its own iterations, with 54,462 violations after iteration 0 and none after iteration 5, in 37
minutes: the block's first clean detailed route. Setup at the global route is -29.7 ps on paths from `dma_ready` to
the output stage's clock gates. The ECO on r23's routed database did not get through: its setup repair stopped
at its first move (RSZ-0074), and its incremental route broke on wires that no edit had touched. No run has yet
taken the arrays through the ECO and sign-off.

`make handoff` builds the views for chip integration (integration notes), so far tried on r14's final database only.
Release 1.0 has not been made, since no commit has signed off.

The figures in the table are still r14's where they name it, since r14 is the latest run that reached sign-off.

The table gives each target against the latest measured figure and the run that made it. Open items stand in
`signoff/pending` with their figures, and the runs are in `runs/`.

RTL freeze is declared at commit `82748a1`: every run from r3 to r19 used its RTL, and a later change to `rtl/` needs
a reason from a report, a review row or a failing test. The engine reset copies are the one such change so far. Synthesis keeps the RTL's state encoding from `1d042f1`
(`synth -nofsm`), which the RTL checks of r10 and r14 confirmed.

| Target | Value | Measured | Run |
|---|---|---|---|
| Bench on RTL | every run passes | 16 of 16 items | run r14, sign-off `bench` |
| Placement rate | at least 0.99 beat per cycle | 1.0 | run r14, `bench_beats_per_cycle` |
| Read interval | at most 2 cycles | 2.0 | run r14, `bench_read_interval_cycles` |
| Tag reuse latency | at most 9 cycles | 4 | run r14, `bench_tag_reuse_cycles` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run r14, sign-off `mutants` (RTL of commit `82748a1`) |
| Coverage | 90% of lines and branches | 99.46% and 98.65% | run r14, sign-off `coverage`; in CI |
| Murphi models | no error, no deadlock | 38,147 and 379,108 states, no error | `make model`, commit `bfc0d7d` |
| `clk` setup at SS, 5% OCV, after placement | at least -56 ps (5% of the period) | +3.4 ps (TNS 0) | run r14, detailed placement |
| `clk` setup and hold after the clock tree (flow's own timing) | no negative slack | setup +0.3 ps (TNS 0.0 ps, slow), hold +1.8 ps (fast) | run r14, tree stage |
| Global route | no overflow | 0 after 2 extra iterations; setup -14.2 ps, hold -0.8 ps after the stage's repair, which the ECO repairs after routing | run r14 |
| `clk` and `reg_clk` setup and hold at sign-off, every mode | no negative slack | setup -21.4 ps at SS in `func` and `eng_off` (25 endpoints, 0.125 ns in all), hold passes (+7.4 ps at FF) | run r14, `make signoff` at `462bf3a` |
| RTL match | every register and output proved | all proved (1 of 73,122 compare points on 20,000 random cycles) | run r14, sign-off `rtl` |
| SLVT share | at most 25% of cells | 0.6% of 108,843 cells | run r14, `make check-slvt-final` |
| Utilization | 53% on the final layout | 52.7% (window 52.5 to 53.5%) | run r14, `make check-floorplan-final` |
| Outline | height 1.2 times width | 1.2000 (211.95 x 254.34 um die) | run r14, floorplan check |
| Die area | at most 53,910 um2 (frozen with the RTL) | 53,907 um2, fixed in the floorplan from `aadbc5f` | floorplan of run r19 and of CI at `0d0440f` |
| Clock slew at the typical corner | at most 60 ps at register clock pins | sign-off on r14: 155.5 ps on 189 of 23,570 pins; own estimate after the tree in r19: none over 60 ps (54.6 ps), macro clock pins 24 to 44 ps | runs r14 and r19 |
| Synthesis reproducibility | the same netlist from the same commit | five syntheses at 1, 2 and 8 threads, one sha256; `make check-synth-repro` in CI | record "Synthesis reproducibility", `2dc6202` |
| CI time | aim of 20 minutes | 1,821 s on 8 cores (6 of 6 steps passed), 1,292 s of it in global placement | `.ci/run` in a clean clone of `f1ebef6` |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | sign-off on r14: `VDD` passes, `VDD_ENG` 2.89%, `VSS` 5.39% (LVS finds `VDD_ENG` shorted to `VSS`); own check at 1.25 times: 1.52% (`VDD`), 1.80% (`VDD_ENG`), 1.78% (`VSS`) | run r14, `make signoff` at `462bf3a` |
| Idle standard-cell power | at most 15% of full load | 2.2% (0.894 of 41.020 mW, typical, extracted) | run r14, `make signoff` |
| Power-down four-state simulation | no output or always-on input unknown, bases kept, traffic again after power-up, quick power-up on a slow regulator (S3), forced power-down with a waiting descriptor (S4) | passes: 0 unknown outputs and always-on inputs, 24 bases read back, 8 descriptors and 272 beats against the reference model over 6 rail cycles, credits of 3 dropped descriptors given back | check of `327e6dc` on run r14's final database (the `make signoff` of r14 ran the earlier check: 18 bases) |
| Reset X (four-state, Icarus) | no control output unknown after reset | passes on the synthesized and the final netlists (1,315 samples) | run r14, `make signoff` |
| Scan shift | every chain delivers its pattern | 18 of 18 chains on the final netlist | run r14, `make signoff` |
| DRC, LVS, routing, antennas | clean | sign-off on r14: 5,524 shorts and 87,629 rule violations in routing, 30,896 DRC markers, 1,108 LVS shorts, every database shape in the GDS, antennas not applicable (the kit has no antenna rules); the router left 28,847 violations after two iterations in r14; with the sideband arrays it converged to 0 after iteration 5 in r23 (`3a64894`), not yet through sign-off | runs r14 and r23 |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, sign-off's early checks on the placed database, the floorplan and scan check with its fault cases, and the synthesis reproducibility check with its fault case; the bench and a second synthesis run beside the flow |
| `make place` | synthesis, floorplan, power grid, global placement, scan and detailed placement into `build/a2a_pull/` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | the clock trees, global route, detailed route, the ECO (timing repair on the extracted routed database, then an incremental route of a clean layout, or a whole second route of one that the route stage left with violations, in a session of its own), and fill with the final database, DEF, netlist and GDS |
| `make signoff` | everything up to the GDS, then `signoff run signoff/a2a_pull.toml --record` (its figures go to `runs/signoff.csv`) in the background, beside the project's own checks on the final database, each of which runs even when an earlier one fails |
| `make own-checks`, `make own-faults`, `make check-ir`, `make check-slvt-final`, `make check-floorplan-final` | the own checks alone: power-down four-state simulation, reset X, scan shift, idle power, IR drop at 1.25 times full-load power, SLVT share, and floorplan, utilization and scan targets, with the fault case of each |
| `make model` | both Murphi models |
| `make handoff` | the hand-off views of the final database in `build/a2a_pull/handoff/` with a manifest (see the integration notes) |
| `make check-handoff-model`, `make check-handoff-model-fault` | the timing model in a wrapper top against flat timing of the routed database, and its fault case |
| `make check-synth-repro`, `make check-synth-repro-fault` | two syntheses side by side, which must write the same netlist, and its fault case |
| `make layout-picture` | the layout picture of a final database (`LAYOUT_DB`, `LAYOUT_PNG`) |

Every stage saves its database in the build folder, and a stage runs again only when the content of its inputs or
settings changes. `THREADS` sets the thread count of every tool (CI uses 14), and `FLOW_BUILD` the build folder.
The detailed router runs to its own end, no violation left or 64 iterations, in `make route` and in the ECO.
`DROUTE_END_ITER` and `ECO_DROUTE_END_ITER` name a last iteration for trials. A clean routed layout is routed
incrementally in the ECO, and one that the route stage left with violations is routed whole again. `ECO_TCL` names a file of ECO edits to run instead of the timing repair;
`flow/eco_none.tcl` makes no edit and hands the routed database on unchanged. With the ECO's second detailed route, the
flow from an empty build to the GDS took 2 hours 9 minutes at 11 threads and up to 22 GB in run r14, with two
iterations in the ECO's route, and `make signoff` about two hours and 15 minutes more. The ECO's route with
iterations 0 to 6 adds about an hour (run r16).

Two scripts draw a routed run: `scripts/violation_map.tcl` maps the markers of a router report in 4.32 um bins
(`VIOLATION_DB`, `VIOLATION_REPORT`, `VIOLATION_PNG`, run by `openroad`), and `scripts/routed_picture.py` draws M2 to
M7 of a GDS (`klayout -zz -r scripts/routed_picture.py -rd gds=... -rd lyp=... -rd png=...`).
