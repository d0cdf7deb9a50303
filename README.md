# a2a_pull

`a2a_pull` is the all-to-all pull engine of one 400G AI-cluster SmartNIC port. For each peer of a collective it
issues 4 KiB one-sided reads from a software-posted cursor, lands every 64-byte response beat in host memory through
the DMA engine at one beat per cycle, and posts a 32-bit completion per peer. It is one flat ASAP7 block at 900 MHz
with ten SRAM macros (`TAGS` = 128) and a switchable engine supply. The register port, the base table, the power
sequencer, the credit counter and the output clamps stay on the always-on supply.

![Layout of run r36](runs/r36-layout.png)

Run r36's final database (`make signoff` of the RTL of `2d87d5c`), drawn by `make layout-picture` with
`scripts/layout_picture.py`. The engine domain `PD_ENG` (blue edge) holds the staging banks at its north-west and
north-east corners with the stage buffer's cells between them, among them the sideband register file in its two
regular arrays (green bands), the tag macro west and the cursor and byte-count row south centre. The always-on L of
`PD_AON` (orange edge) runs along the south and east edges with the base macro upright in its corner. Cells are
shaded by density and coloured by the unit in their instance name. ABC maps the engine as one module, so its gates
carry no unit name, and the engine's units show by their registers and clock gates. The ticks outside the die are
the ports: responses west, DMA writes east, and the register port, requests, completions and scan south.

## Status

The current RTL, with the byte-count update queue of `476ef4c`, is not signed off. Run r37 (`make signoff` of
`1f7f464` from a clean checkout, record "Update queue from the tag window") reached the GDS with setup +4.4 ps and
hold +5.4 ps in the flow's final report and 53.03% utilization, and was stopped during sign-off.
The last finished layout is run r36 (record "Runs r35 and r36"), `make signoff THREADS=12` in a fresh clone of
`2a177ba`, whose RTL has the four-entry update queue. It gave `SIGNOFF PASS a2a_pull: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`, and 12 of 12 steps of `make signoff` passed, among them `make
check-grid-drc` on the final GDS. Sign-off figures of r36: setup +3.1 ps at SS, hold +9.0 ps at FF, clock slew 59.8 ps
at TT (limit 60 ps), port skew 48.4 ps at SS, IR drop 2.34%, 83.1 mW at TT, 109,398 cells. The hand-off views that the
integration notes describe are `make handoff` of r36's final database, and `make check-handoff-model` passed on them
at each corner, with its fault case failing. Every layout figure in the table below is of r36 and so of the RTL before
`476ef4c`. No release covers the current RTL: the release bars (`signoff run ... --release`) have not been run on
it. Release 1.0 (commit `84bfb69`, run r29, release notes) stands for the RTL before `2d87d5c`, and its GDS breaks the
kit's M8.L.1 at one point of the power grid (release notes).

In `476ef4c` byte-count updates carry the peer and a bit for a read shorter than 4 KiB and wait in a queue of
`TAGS`/2 + 8 entries, and the posted length of the next update is read ahead, so updates leave one per two cycles
however hand-overs fall. The four-entry queue before it lowered `rsp_ready` when the last beats of reads of different
tags came back to back, and the bench run `backpressure` now ends reads in bunches of up to `TAGS` and fails on any
offered beat that waits. `make bench-tags` runs it at `TAGS` = 256 and 384.

In `2d87d5c` the clamp group of the base table, register and status outputs closes at a `clk` edge, the `clk` half of
the register crossing takes the edge-aligned resets, so no input of the base macro follows `rst_n` between edges, and
the root clock gate holds for a beat taken at its last edge.

The open items stand in `signoff/pending`. Sign-off's crossings check ends each reset at its synchronizer flops and
cannot see what the synchronizer outputs reach between edges, so that item stays open as a `tool:` row, and `make
check-reset-reach` stands in for it, in CI and in `make signoff`. Sign-off's drc runs the flow's deck on a sample of
the die's 10 um windows (115 of 572 in r36), so a fault between them goes unread; that item is open as a `tool:` row
too, and `make check-grid-drc` stands in for the grid's layers, the deck's rules from M7 to V9 on the whole die, in
`make signoff`, with its cases in CI. Below M7 the deck reads only sign-off's windows. CI's 20-minute aim is still
open: 1,246 s for `a625961` with the machine otherwise idle, 2,534 s for `1f7f464` (9 of 9 steps, with the bench at
the other tag windows) on 3 cores beside another run.

The table gives each target against the latest measured figure and the run that made it. Open items stand in
`signoff/pending` with their figures, and the runs are in `runs/`.

RTL freeze is declared at commit `82748a1`: every run from r3 to r19 used its RTL, and a later change to `rtl/` needs
a reason from a report, a review row or a failing test. Three such changes have been made: the engine reset copies, after run r14's setup misses, the always-on control of `2d87d5c`, after two faults found by working cases through the RTL, and the byte-count update queue of `476ef4c`, after `rsp_ready` fell on bunched read ends. Before that change the reset reach check failed on the base macro and the bench run `stale_beats` failed on a beat taken at the last edge of an engine access. Synthesis keeps the RTL's state encoding from `1d042f1`
(`synth -nofsm`), which the RTL checks of r10 and r14 confirmed.

| Target | Value | Measured | Run |
|---|---|---|---|
| Bench on RTL | every run passes | 16 of 16 items, with the bunched read ends in `backpressure`; `make bench-tags` passes at `TAGS` = 256 and 384 | CI of `1f7f464`, sign-off `bench` |
| Placement rate | at least 0.99 beat per cycle | 1.0; 1.0 with bunched read ends of up to `TAGS` at 128, 256 and 384 tags | CI of `1f7f464`, `bench_beats_per_cycle` and the `bunched_ends` lines |
| Read interval | at most 2 cycles | 2.0 | CI of `1f7f464`, `bench_read_interval_cycles` |
| Tag reuse latency | at most 9 cycles | 4 | CI of `1f7f464`, `bench_tag_reuse_cycles` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (1 more proved equivalent), 16 of 20; the seven survivors are traced at the ports in the test plan | CI of `1f7f464`, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.47% and 98.91% | CI of `1f7f464`, sign-off `coverage` |
| Murphi models | no error, no deadlock | 38,147 and 379,108 states, no error | `make model`, commit `bfc0d7d` |
| `clk` setup at SS, 5% OCV, after placement | at least -56 ps (5% of the period) | +2.0 ps | run r36, detailed placement |
| `clk` setup and hold after the clock tree (flow's own timing) | no negative slack | setup +0.1 ps (slow), hold +4.7 ps (fast) | run r36, tree stage |
| Global route | no overflow | 0; setup -25.0 ps (TNS -398 ps), hold -5.1 ps after the stage's repair, which the ECO repairs after routing | run r36 |
| `clk` and `reg_clk` setup and hold at sign-off, every mode | no negative slack | passes: 63 of 63 slack items, setup +3.1 ps at SS, hold +9.0 ps at FF; the flow's final report reads setup +3.4 ps and hold +9.0 ps after the clock gate stage took the second ECO pass's -13.7 ps to +3.2 ps | run r36, sign-off `slack` and the flow's reports |
| RTL match | every register and output proved | 839 of 839 outputs and 23,665 of 23,666 registers proved, 0 differences in 64 random runs of 20,000 cycles | run r36, sign-off `rtl` |
| SLVT share | at most 25% of cells | 0.5% of 109,398 cells | run r36, `make check-slvt-final` |
| Utilization | 53% on the final layout | 52.7% (window 52.5 to 53.5%) | run r36, `make check-floorplan-final` |
| Outline | height 1.2 times width | 1.2000 (211.95 x 254.34 um die) | run r14, floorplan check |
| Die area | at most 53,910 um2 (frozen with the RTL) | 53,907 um2, fixed in the floorplan from `aadbc5f` | floorplan of run r19 and of CI at `0d0440f` |
| Clock slew at the typical corner | at most 60 ps at register clock pins | passes (clocks 24 of 24 items); 59.784 ps at `u_engine.u_tag_table.g_tag[89].fields[12]_reg/CLK`, a margin of 0.2 ps; port-register spread 48.4 ps against 55.6 ps at SS | run r36, sign-off `clocks` |
| Synthesis reproducibility | the same netlist from the same commit | five syntheses at 1, 2 and 8 threads, one sha256; `make check-synth-repro` in CI | record "Synthesis reproducibility", `2dc6202` |
| CI time | aim of 20 minutes | 1,821 s on 8 cores (6 of 6 steps passed), 1,292 s of it in global placement; 6 of 6 passed again in clean clones of `4b7f144` (2,688 s) and `61e2994` (2,771 s), each pinned to 3 cores beside other runs, and of `6fe7a89` (1,557 s, 1,125 s of it in global placement, the machine otherwise idle); 6 of 6 in clean clones of `5d5c5ac` (2,137 s), `985d7fc` (2,141 s) and `1c89998` (2,152 s), pinned to 3 cores beside runs r27 and r28; 6 of 6 in a clean clone of `fa7855d` (2,626 s, pinned to 3 cores beside the release run of r29); 6 of 6 in a clean clone of `ad9e98f` (1,767 s, pinned to 3 cores beside run r31) and of `a625961` (1,246 s, 14 threads, the machine otherwise idle); 9 of 9 in a clean clone of `1f7f464` (2,534 s, pinned to 3 cores beside run r37) | `.ci/run` in clean clones of `f1ebef6`, `6fe7a89`, `5d5c5ac`, `985d7fc`, `1c89998` `fa7855d`, `ad9e98f`, `a625961` and `1f7f464` |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | sign-off: `VDD` 1.21%, `VDD_ENG` 1.70% (tag macro), `VSS` 2.34% (base macro); own check at 1.25 times: 1.98% (`VDD`), 1.52% (`VDD_ENG`), 1.56% (`VSS`) | run r36, `make signoff` |
| Idle standard-cell power | at most 15% of full load | 2.2% (0.927 of 42.140 mW, typical, extracted) | run r36, `make signoff` |
| Power-down four-state simulation | no output or always-on input unknown, bases kept, traffic again after power-up, quick power-up on a slow regulator (S3), forced power-down with a waiting descriptor (S4) | passes (856 clamps, 0 unknown outputs, 24 bases read back), with its four fault cases failing as intended | run r36, `make signoff`; figures of earlier runs in the verification plan |
| Reset X (four-state, Icarus) | no control output unknown after reset | passes on the synthesized and the final netlists | run r36, `make signoff` |
| Scan shift | every chain delivers its pattern | 18 of 18 chains on the final netlist | run r36, `make signoff` |
| Signal slew | at most 0.32 ns at SS | passes: electrical 19 of 19 items, worst 0.2975 ns at SS, after the second ECO pass's slew step sized up three drivers and split the loads of one scan-enable net | run r36, sign-off `electrical` |
| Early resets | no synchronizer output that asserts at once reaches the base macro or state kept through its reset | passes on the final database; fault case fails; 143 pins on the RTL before `2d87d5c` | run r36, `make check-reset-reach` |
| DRC, LVS, routing, antennas | clean | sign-off: routing 0 shorts, 0 rule violations, 0 of 109,499 nets open; DRC 0 judged markers (258 rules); LVS 0 shorts, 0 opens; antennas not applicable (the kit has no antenna rules); `make check-grid-drc` 0 judged markers on the whole die (60 rules from M7 to V9; 28 V6.M7.AUX.2 and 399 V7.M8.AUX.2 markers of via arrays not judged); the detailed router converged (0 after iteration 7), and both ECO routes ended at 0 with no DRT-1231 | run r36 |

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
| `doc/` | the design plan, the interface specification, integration notes, the review table, model checking, the test plan and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. The flow uses Yosys (with `read_slang`), OpenROAD, KLayout, Verilator and Icarus Verilog, with the ASAP7
kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the bench at `TAGS` = 256 and 384 with its fault case, the flow through global placement, sign-off's early checks on the placed database, the floorplan and scan check and the reset reach check with their fault cases, the synthesis reproducibility check with its fault case, and the grid-layer DRC's cases; the bench, a second synthesis and the grid-layer DRC's cases run beside the flow |
| `make place` | synthesis, floorplan, power grid, global placement, scan and detailed placement into `build/a2a_pull/` |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | the clock trees, global route, detailed route, the ECO (extraction of the routed layout in a session of its own, timing repair on its SPEF, then an incremental route of a clean layout, or a whole second route of one that the route stage left with violations, in a third session; then a second pass on the first pass's routed layout that swaps cells for their faster threshold-voltage twins in place, keeps every wire and needs no route, then clock gates whose enable still misses the second pass's aim swapped to their SLVT twins in place), and fill with the final database, DEF, netlist and GDS |
| `make signoff` | everything up to the GDS, then `signoff run signoff/a2a_pull.toml --record` (its figures go to `runs/signoff.csv`) in the background, beside the project's own checks on the final database, each of which runs even when an earlier one fails |
| `make own-checks`, `make own-faults`, `make check-ir`, `make check-slvt-final`, `make check-floorplan-final` | the own checks alone: power-down four-state simulation, reset X, scan shift, idle power, IR drop at 1.25 times full-load power, SLVT share, and floorplan, utilization and scan targets, with the fault case of each |
| `make check-reset-reach`, `make check-reset-reach-fault` | what each reset synchronizer output that asserts at once reaches through logic, on the placed database (`RESET_REACH_DB`), and its fault case; it stands in for sign-off's crossings check, which stops at the synchronizer flops (`signoff/pending`) |
| `make check-grid-drc`, `make check-grid-drc-cases` | the flow's KLayout deck, cut to its rules from M7 to V9, on the whole die of the final GDS (`GRID_DRC_GDS`), and its cases: two M8 straps that meet end to end pass, and the same with a 1 nm step fail on M8.L.1; it stands in for sign-off's drc, which reads a sample of the die's windows (`signoff/pending`) |
| `make bench-tags`, `make bench-tags-fault` | the bench run `backpressure` on copies of the top at `TAGS` = 256 and 384, and its fault case with a four-entry update queue; the bench itself runs the top at `TAGS` = 128 |
| `make model` | both Murphi models |
| `make handoff` | the hand-off views of the final database in `build/a2a_pull/handoff/` with a manifest (see the integration notes) |
| `make check-handoff-model`, `make check-handoff-model-fault` | the timing model in a wrapper top against flat timing of the routed database, and its fault case |
| `make check-synth-repro`, `make check-synth-repro-fault` | two syntheses side by side, which must write the same netlist, and its fault case |
| `make layout-picture` | the layout picture of a final database (`LAYOUT_DB`, `LAYOUT_PNG`) |

Every stage saves its database in the build folder, and a stage runs again only when the content of its inputs or
settings changes. `THREADS` sets the thread count of every tool (CI uses 14), and `FLOW_BUILD` the build folder.
The detailed router runs to its own end, no violation left or 64 iterations, in `make route` and in the ECO.
`DROUTE_END_ITER` and `ECO_DROUTE_END_ITER` name a last iteration for trials. A clean routed layout is routed
incrementally in the ECO, and one that the route stage left with violations is routed whole again. `ECO_TCL` names a file of ECO edits to run instead of the timing repair in the first pass;
`flow/eco_none.tcl` makes no edit and hands the routed database on unchanged. In run r36 (12 threads, `2a177ba`, from an empty
build folder, the machine otherwise nearly idle) the stages to the GDS took 2 hours 1 minute (7,240 s: 31 minutes in
the detailed router, 19 in the ECO's first pass, 27 in its second, 14 in global placement), the detailed router at up
to 21.9 GB, and sign-off with the own checks 4,663 s more, its routing check ending last.

Two scripts draw a routed run: `scripts/violation_map.tcl` maps the markers of a router report in 4.32 um bins
(`VIOLATION_DB`, `VIOLATION_REPORT`, `VIOLATION_PNG`, run by `openroad`), and `scripts/routed_picture.py` draws M2 to
M7 of a GDS (`klayout -zz -r scripts/routed_picture.py -rd gds=... -rd lyp=... -rd png=...`).
