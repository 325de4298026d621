# ric_top: fixed-rate raw-Bayer compressor on IHP SG13G2

`ric_top` compresses the raw output of a stacked machine-vision sensor's 2048 x 1088
Bayer array (12-bit pixels, up to 450 frames per second) to a fixed 6 bits per pixel
on the sensor's logic die. It takes eight pixels per cycle at 137 MHz and emits
96-bit blocks of 16 pixels on a 64-bit valid/ready stream. Each block is coded with
the finest power-of-two quantizer step whose exponential-Golomb codes fit, from a left
or a vertical same-colour predictor, or truncated when none fits. Control is an APB
slave on its own 50 MHz clock. The block is flat, with about 37,500 logic cells and
eight RM_IHPSG13_1P_256x48_c2_bm_bist macros, built with OpenROAD-flow-scripts. It
also carries the technology set-up that later blocks on this kit inherit.

![Layout](runs/ric_top_layout.png)

The sign-off command signs the design off: **release 1.5** is the commit that brings
R40's record (`runs/r36_r41_sram_diodes.rst`). R40 is `make signoff` on 8 threads in a
clean clone of commit 94853ce with an empty build folder and the locked files beside it,
from one start to its end. Release 1.5 is built from that commit; the commits after it
change records and documents only. R40 ended `SIGNOFF PASS ric_top: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`:

- `slack`: setup +0.601 ns, hold +0.050 ns at worst, both modes at all three corners.
- `electrical`: no pin over a slew, capacitance or fanout limit; worst slew 0.544 ns at
  the slow corner.
- `clocks`: worst register clock pin 96.68 ps, `clk_pix` port skew 0.489 ns against
  0.5 ns.
- `antenna`, DRC with every deck and the density deck, LVS, IR drop, the netlist checks,
  bench, mutants and coverage.

The flow of release 1.5 puts a fixed antenna diode in front of every SRAM input right
after global placement, and each diode goes back to its pin's net after every repair
(implementation note, section Macros). It repairs setup to stage margins of 0.66, 1.05
and 0.63 ns, derived from run R35 of release 1.4's flow (implementation note, section
Stage margins). Every step that R40 needed runs in `make signoff`, and no ECO script or
metal patch stands outside the flow.

The rest of `make signoff` on R40: the views timing check passes (no model figure
optimistic, worst listed pessimism 0.111 ns on the `pix_data[87]` hold, the `apb_addr[4]`
hold 29 ps), and so does the integration top (worst 0.214 ns, the same listed hold). The
strict antenna deck marks four gates, none over 220: the delay cell on the port net
`pix_data[50]` (ratio 202.8) and the `SCD` input of the scan flop
`u_output/stage_data[303]` (ratio 202.2). Each is listed with its net, figure and cause in
`signoff/pending`; the second was listed after the run, so the run's own strict-deck
check ended on it as unlisted (`runs/r40/antenna_integration.txt`), and the check passes
on R40's report with the release commit's list (`runs/r40/antenna_strict_listed.txt`).

Two of the project's own checks fail on R40, and both are listed in `signoff/pending`.
On them and on the strict-deck gates listed after the run, R40's `make signoff` exited
with status 2:

- **RC correlation (requirement 4).** 199 of the 200 worst paths at global route are
  within 5% of their routed delay (0.955 to 1.053), and 40.0% of the 8,811 nets over
  100 um are within 10% of their extracted capacitance, against 200 paths and 90% of
  nets. The one path outside runs along the row buffer's `pair_select` tree to
  `u_lane1/u_feed/stage[110]`, 5.3% slower than estimated, and the long nets that carry
  over half their capacitance in coupling are 23.4% within 10%. Per-layer values cannot
  follow that coupling (technology note, section Per-layer RC; records
  `runs/r26_rc_trace.rst`, `runs/rc_correlation_attempts.rst` and
  `runs/t9_t17_rc_trials.rst`).
- **Stage margins (requirement 5).** 49 pairs of endpoint and stage fall below their
  bound (13 at placement, 10 after the tree, 26 at global route), at 27 endpoints, each
  of which loses 0.62 to 1.37 ns in the ECO round alone. Every one ends with
  1.859 ns of extracted slack or more, so no near-critical endpoint is below its bound.
  The worst is `u_rst_apb_sync/stage1` `SCD`, 0.835 ns below (implementation note,
  section The rule on the final run; `runs/r40/below_bound.txt`).

Release 1.4 (commit ffcb01c, build R35, record `runs/r33_r35_reset_trunk.rst`) signed
off with setup +0.516 ns and hold +0.050 ns, without diodes at the SRAM inputs. Its
strict antenna deck marked ten gates inside RB0 and RB1 at ratios up to 263.2, its
views check read the `apb_addr[4]` hold 52 ps pessimistic, and fourteen near-critical
lane feeds fell below their global-route bound. Release 1.3 (commit 8237cb4, build R30,
record `runs/r29_r30_release.rst`) had the flow before the trial global route after the
tree, and read 38.7% of nets and 188 of 200 paths for requirement 4.

Release 1.2 (commit 117aece, build R18, record `runs/r18_release.rst`) has the flow
before the stage margins. It passed RC correlation's path part (200 of 200) and the
stage margins of that time (4.92, 2.45 and 2.17 ns), which judged no near-critical
endpoint.

Release 1.1 (commit d24a61c, build R16, record `runs/r16_release.rst`) had the same
sign-off figures, with models that left the derates out (up to 0.382 ns optimistic on
`apb_addr[9]`).

Release 1.0 (commit 67b2946, build R13, record `runs/r13_release.rst`) ended
`SIGNOFF OPEN` with `electrical` (214 pins over the 0.6 ns slew limit at the slow
corner) and `clocks` (2 register clock pins at 158.57 ps) open. Between the two releases
only the ECO round changed (`flow/eco.tcl`, `flow/eco_fixes.tcl`, `flow/eco_place.tcl`;
implementation note, section ECO round): every new cell goes into a free row gap found
before legalizing, drivers are sized only where the wider cell fits, antenna diodes go
beside the gate that they protect, resized cells that legalizing moved far keep their
old size, three rounds of fixes run before the shift round, and the shift round adds
delay cells for any hold endpoint that its repair leaves. The trials on the way are in
`runs/runs.rst` (R14, T1 to T5).

RTL freeze: the RTL is frozen at commit 81f9ce6, the last change to `rtl/`, made for
the sign-off `rtl` check (run R04). The outline is fixed from the first pass to GDS
(run A2, record R05): `CELL_AREA_UM2` = 1,000,000 um2 in `flow/config.mk` gives a die
of 2237.76 x 1398.60 um (1.6:1) and 52.8% planned utilization, and R12 used 53.7% of
the core after the ECO round. A die for exactly 53% (980,000 um2) did not route (run
R06) before the grid was moved out of the channels, and has not been tried since.

## Targets and measured results

All figures are from R40, the build of release 1.5, unless the run column says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 7.299 ns, no negative slack | `func`: WNS +0.601 ns (`u_row_buffer/pair_select` into `u_lane1/u_feed/stage[109]`), no endpoint below zero | R40 |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.050 ns at the fast corner in both modes, +0.164 ns at the slow corner | R40 |
| Scan shift at 25 MHz | no negative slack | setup +6.040 ns, hold +0.050 ns, recovery +34.57 ns on the reset bypass under the 37.7 ns bound | R40 |
| APB clock 50 MHz, I/O budgets (pixel 2.6 ns, stream 3.6 ns, APB 9 ns) | as specified | `sdc`, `constrained` and `exceptions` pass: budgets as specified, every endpoint constrained | R40 |
| Slew, capacitance, fanout | Liberty and 0.6 ns | no pin over a limit at any corner in either mode; worst slew 0.544 ns at the slow corner (`u_row_buffer/u_rb1/_188_/A`), worst capacitance 56.23 fF (RB3's `A_DOUT[23]`, limit 64 fF); the ECO round found no reset trunk to buffer | R40 |
| Clock tree | 150 ps clock slew at the typical corner, SRAM clocks ahead of their capture flops | worst of 8,600 register clock pins 96.68 ps; `clk_pix` port skew 0.489 ns (limit 0.5 ns); every SRAM clock ahead of its capture flops (40 ps at the closest, lane 2's reconstruction SRAM at the fast corner) | R40 |
| Outline | 1.6:1 at 53% | 2237.76 x 1398.60 um, 52.8% planned, 54.15% after the ECO round | R40 |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | `routing` and `antenna` pass; no signal above Metal5 | R40 |
| Static IR drop | 2.5% per rail | 0.89% on VDD and 0.71% on VSS at the workload's 98.1 mW, fed at the TopMetal1 pins (`ir` passes) | R40 |
| DRC, LVS | kit decks, no waiver | every rule deck and the density deck without a marker (Metal1 39.66%, Metal2 39.56%, Metal3 41.56%, Activ 37.45%); LVS matches every pin, SRAMs as black boxes | R40 |
| Strict antenna deck (the kit's deck made stricter) | ratio 200, listed with cause | 18 markers at 4 gates, ratios 202.2 and 202.8, none over 220, each listed in `signoff/pending` with net and cause (listed after the run); none left inside the SRAMs | R40 |
| Hand-off models against flat timing | no optimistic figure; at most 50 ps pessimistic unless listed | none optimistic; no unlisted figure over 50 ps pessimistic (the `apb_addr[4]` hold on `clk_apb` 29 ps at the slow corner); worst listed 0.111 ns on `pix_data[87]` hold | R40 |
| Integration top | block placed from its LEF, pins reached, model no better than flat | 272 pins routed without overflow or violation; none optimistic; worst pessimism 0.214 ns (`pix_data[87]` hold, listed) | R40 |
| Idle power | at most 15% of load | 3.98% (4.650 mW idle against 116.755 mW, typical corner, extracted) | R40 |
| Scan | 8 chains within 1% | 8 chains of 1,074 to 1,075 flops (0.09% apart), each shifts by exactly its length on the final netlist | R40 |
| RC correlation (requirement 4) | 90% of nets over 100 um within 10%, 200 paths within 5% | **miss**: 40.0% of 8,811 nets; 199 of 200 paths (func), routed over estimated delay 0.955 to 1.053, the one miss a `pair_select` path 5.3% late | R40 |
| Stage margins (requirement 5) | no endpoint below its earlier slack less the margin | **miss**: margins 0.66, 1.05 and 0.63 ns from R35's correlation data, repaired to by the flow; 49 pairs below (13 placement, 10 tree, 26 global route), worst 0.835 ns below (`u_rst_apb_sync/stage1` `SCD`); every one with 1.859 ns or more of extracted slack | R35, R40 |
| Sustained rate | one row per 256 cycles | 256.0 cycles (`bench_row_cycles`) | R40 |
| Cell count | about 32,000 | 37,515 logic cells at STEP_COUNT 4 (the specification's planned size, corrected from the first synthesis) | R01 |
| Bench, mutants, coverage | 12 runs; 85% and 70% of mutants; 90% of lines and branches | 12 of 12 runs; mutants 100% and 90%, lines 100%, branches 99.2% (two survivors, caught by the white-box check, see Notes) | R40 |
| Netlist checks | pass | `equiv`, `rtl`, `structure`, `crossings` and gate-level runs pass on the final netlist | R40 |

Run records are in `runs/`, with the table of runs in `runs/runs.rst` and R40's report
excerpts in `runs/r40/`: worst slack per mode, corner and check; every timing,
electrical, clock and antenna item; DRC and density; the global route's congestion; the
check lines of sign-off and the own checks; the ECO rounds; the stage margins with the
slack files behind them; the views and integration timing; and the strict antenna
deck's listing.

The scripts under `runs/` are analysis sessions and trials of the run whose record holds
them, outside the build and CI. Each runs at that run's commit, as `runs/runs.rst` gives
it: `runs/r21/scripts/` at 5fef062, `runs/r24/scripts/` at 803cab9, `runs/r26/scripts/`
at 4304d57, `runs/t9_t17/` on R30's databases at 8237cb4, `runs/r35/` at ffcb01c and
`runs/r40/` at 94853ce. None of them is an ECO script or a metal patch.

## Test command

    make test

CI runs it through `.ci/run`. It runs the model's tests, checks the generated
platform and the committed bench cases, runs the white-box checks on the RTL and on
the two surviving mutants, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies and the floorplan targets), and runs `signoff run --early` on the placed
database. It took 7 min 32 s for commit 94853ce (a clean clone, empty HOME, beside two
flow runs in their last checks).

`make signoff` builds every stage to GDS, runs the ECO round, then the sign-off command
with `--record`, the project's own checks (`make own-checks`), the hand-off views
(`make views`: GDS, LEF, Liberty per mode and corner, netlist, SPEF and an SDC per mode
in `build/views`, read back and timed against flat timing), the integration top (`make
integration-floorplan integration-timing`) and the kit's strict antenna deck (`make
antenna-strict`). It took 2 h 20 min on 8 threads for R40, beside another run on the same
machine: synthesis to GDS 34 minutes, the ECO round 32, sign-off 39, and the own checks,
views, integration top and strict antenna deck 35. It runs outside CI.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/ric_top.toml`
  with the specification's limits in `signoff/ric_top.limits.toml`.
- OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with pytest and docutils (installed by `.ci/run`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, verification plan, technology set-up, implementation, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python encoder and decoder |
| `tb/`, `tests/` | self-checking testbench, case generator and cases, model tests |
| `tech/` | technology set-up: writes the platform copy into `build/platform` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration, hooks, floorplan script, ECO round, hand-off views and their checks |
| `integration/` | a small top with the block as a hard macro, its SDC per mode and floorplan script |
| `scripts/` | floorplan-target check and the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, report excerpts and `signoff.csv` |

## Notes

- The core grid has Metal5 straps only across the SRAMs. In the core, Metal5 straps
  would run along the Metal1 rails and reach no cell, and the grid generator stops on
  them. TopMetal1 straps feed the rails, placed around the row-buffer channels so that
  no via stack lands in them (technology note, section Power grid).
- The mutant draw leaves two survivors in the sign-off check (97, the output clock gate
  held open, and 100, the lane feed's mid-beat flag). Neither changes anything at the
  ports, and the sign-off bench may not reach inside the design. `make white-box-check`
  binds assertions on the gate enable and on `beat_mid` to the RTL, and `make
  white-box-mutants` applies both mutations to a copy of it and fails unless the
  assertions stop every run (verification plan, section Survivors 97 and 100). Both
  run in CI; sign-off still counts 97 and 100 as survivors, within its bar.
