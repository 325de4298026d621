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

The sign-off command signs the design off: **release 1.4** is the commit that brings
R35's record (`runs/r33_r35_reset_trunk.rst`). R35 is `make signoff` on 8 threads in a
clean clone of commit ffcb01c with an empty build folder and the locked files beside it.
Release 1.4 is built from that commit; the commits after it change records and documents
only. R35 ended `SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`:

- `slack`: setup +0.516 ns, hold +0.050 ns at worst, both modes at all three corners.
- `electrical`: no pin over a slew, capacitance or fanout limit; worst slew 0.586 ns at
  the slow corner.
- `clocks`: worst register clock pin 86.54 ps, `clk_pix` port skew 0.440 ns.
- `antenna`, DRC with every deck and the density deck, LVS, IR drop, the netlist checks,
  bench, mutants and coverage.

R34, a trial of the same ECO round on a rebuilt copy of R31's base flow, also ended
`SIGNOFF PASS`; its slack figures are within 0.5 ps of R35's. The flow of release 1.4
repairs slew, setup and hold on a trial global route after the tree (commit 11dbe97,
trials T9 to T17, `runs/t9_t17_rc_trials.rst`). The ECO round's last round buffers a
reset trunk with a single load halfway when that load reads over 90% of the slew limit
(commit ffcb01c; implementation note, section ECO round). On R35 it buffered the pixel
reset trunk `pix_rst_n_5_0`, whose load read 0.707 ns, and the two halves read 0.094
and 0.169 ns at their loads (own timing session on sign-off's slow-corner SPEF,
`runs/r35/reset_trunk.txt`).

The flow repairs setup to the stage margins of requirement 5 at placement, after the
tree and at global route. The margins are 1.18, 1.41 and 0.42 ns, from the correlation
data of run R19 (implementation note, section Stage margins). Their first layout, R20
(commit 0ce1486, record `runs/r20_margin_run.rst`), missed hold, clock-tree slew and
`clk_pix` port skew. The causes were traced and mended in
`runs/r21_r23_clock_gates.rst` and `runs/r24_r27_signoff.rst`. The clock net whose
antenna R26 missed was mended at commit 559c67d: the ECO round now puts diodes beside
the violating pins only. No ECO script or metal patch stands outside the flow. Every
step that R35 needed runs in `make signoff`.

Release 1.3 (commit 8237cb4, build R30, record `runs/r29_r30_release.rst`) had the flow
before the trial global route. It signed off with setup +0.380 ns and hold +0.051 ns,
and read 38.7% of nets and 188 of 200 paths for requirement 4.

Two of the project's own checks fail on R35, and `make signoff` exits with status 2 on
them. Both are listed in `signoff/pending`:

- **RC correlation (requirement 4).** All 200 of the worst paths at global route are
  within 5% of their routed delay (0.954 to 1.013), but only 39.5% of the 8,889 nets
  over 100 um are within 10% of their extracted capacitance, against the 90% asked.
  Release 1.2 read 41.5%, and release 1.3 38.7% with 188 of 200 paths. The row buffer's
  long nets are 25.1% within 10% (median ratio 0.850, half their capacitance in
  coupling), which per-layer values cannot follow. The path part was mended by the trial
  global route after the tree (`runs/t9_t17_rc_trials.rst`); no trial reached the net
  part. The trace is in `runs/r26_rc_trace.rst`; earlier layer tables are in
  `runs/rc_correlation_attempts.rst`.
- **Stage margins (requirement 5).** 159 pairs of endpoint and stage fall below their
  bound (11 at placement, 1 after the tree, 147 at global route). The worst is
  `u_rst_apb_sync/stage1` `SCD`, 0.873 ns below. Fourteen lane feed registers end with
  0.878 to 1.836 ns of extracted slack, up to 0.201 ns below their global-route bound;
  the worst, `u_lane1/u_feed/stage[115]`, ends the row buffer's `pair_select` path.

Two further parts of `make signoff` fail on R34, whose database differs from R35's in a
few routes only; on R35 they had not finished when this was written. Both are misses,
not traced (record `runs/r33_r35_reset_trunk.rst`):

- **Views timing.** No model figure is optimistic, but the hold of `apb_addr[4]` on
  `clk_apb` reads 52 ps pessimistic (model 0.703 ns, flat 0.755 ns), over the 50 ps
  that an unlisted figure may have. R31 read the same.
- **Strict antenna deck.** 78 markers: 32 at the three listed pins, and 46 at 10 gates
  in the row-buffer stack with ratios 210.6 to 263.2, eight of the gates over 220. R31
  read the same.
- The integration top passes (worst pessimism 0.238 ns on the listed `pix_data[87]`
  hold).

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

All figures are from R35, the build of release 1.4, unless the run column says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 7.299 ns, no negative slack | `func`: WNS +0.516 ns (`u_row_buffer/pair_select` into `u_lane1/u_feed/stage[115]`), no endpoint below zero | R35 |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.050 ns at the fast corner (`shift`; +0.051 ns in `func`), +0.178 ns at the slow corner | R35 |
| Scan shift at 25 MHz | no negative slack | setup +6.002 ns, hold +0.050 ns, recovery +34.67 ns on the reset bypass under the 37.7 ns bound | R35 |
| APB clock 50 MHz, I/O budgets (pixel 2.6 ns, stream 3.6 ns, APB 9 ns) | as specified | `sdc`, `constrained` and `exceptions` pass: budgets as specified, every endpoint constrained | R35 |
| Slew, capacitance, fanout | Liberty and 0.6 ns | no pin over a limit at any corner in either mode; worst slew 0.586 ns at the slow corner (`eco1_clock_buffer_3/A`), worst capacitance 57.08 fF (RB2's `A_DOUT[26]`, limit 64 fF); the pixel reset trunk's load `pix_rst_n_buffer_4_0/A` at 0.169 ns behind the ECO round's trunk buffer (0.707 ns on R31) | R35 |
| Clock tree | 150 ps clock slew at the typical corner, SRAM clocks ahead of their capture flops | worst of 8,600 register clock pins 86.54 ps; `clk_pix` port skew 0.440 ns (limit 0.5 ns); every SRAM clock ahead of its capture flops (26 ps at the closest, RB3 at the fast corner) | R35 |
| Outline | 1.6:1 at 53% | 2237.76 x 1398.60 um, 52.8% planned, 54.03% after the ECO round | R35 |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | `routing` and `antenna` pass; no signal above Metal5 | R35 |
| Static IR drop | 2.5% per rail | 1.62% on VDD and 0.81% on VSS at the workload's 98.4 mW, fed at the TopMetal1 pins (`ir` passes) | R35 |
| DRC, LVS | kit decks, no waiver | every rule deck and the density deck without a marker (Metal1 39.71%, Metal2 39.58%, Metal3 41.46%, Activ 37.46%); LVS matches every pin, SRAMs as black boxes | R35 |
| Strict antenna deck (the kit's deck made stricter) | ratio 200, listed with cause | **miss** on R34 (R35's deck had not finished when this was written): 78 markers, 32 of them at the 6 gates of the 3 pins listed in `signoff/pending` (ratios 201.9 to 207.8), and 46 at 10 gates in the row-buffer stack (x 1,101 to 1,123 um), ratios 210.6 to 263.2 (eight of the gates over 220), not traced and not listed, as on R31 | R34 |
| Hand-off models against flat timing | no optimistic figure; at most 50 ps pessimistic unless listed | **miss** on R34 (R35's views had not finished when this was written): none optimistic; one unlisted figure 52 ps pessimistic, the `apb_addr[4]` hold on `clk_apb` (model 0.703 ns, flat 0.755 ns), not traced, as on R31; worst listed pessimism on `pix_data[87]` hold | R34 |
| Integration top | block placed from its LEF, pins reached, model no better than flat | 272 pins routed without overflow or violation; none optimistic; worst pessimism 0.238 ns (`pix_data[87]` hold, listed) | R34 |
| Idle power | at most 15% of load | 4.00% (4.684 mW idle against 117.212 mW, typical corner, extracted) | R35 |
| Scan | 8 chains within 1% | 8 chains of 1,074 to 1,075 flops (0.09% apart), each shifts by exactly its length on the final netlist | R35 |
| RC correlation (requirement 4) | 90% of nets over 100 um within 10%, 200 paths within 5% | **miss**: 39.5% of 8,889 nets; 200 of 200 paths (func), routed over estimated delay 0.954 to 1.013 | R35 |
| Stage margins (requirement 5) | no endpoint below its earlier slack less the margin | **miss**: margins 1.18, 1.41 and 0.42 ns from R19's correlation data, repaired to by the flow; 159 pairs below (11 placement, 1 tree, 147 global route), worst 0.873 ns below (`u_rst_apb_sync/stage1` `SCD`); 14 lane feed registers end with 0.878 to 1.836 ns of extracted slack | R19, R35 |
| Sustained rate | one row per 256 cycles | 256.0 cycles (`bench_row_cycles`) | R35 |
| Cell count | about 32,000 | 37,515 logic cells at STEP_COUNT 4 (the specification's planned size, corrected from the first synthesis) | R01 |
| Bench, mutants, coverage | 12 runs; 85% and 70% of mutants; 90% of lines and branches | 12 of 12 runs; mutants 100% and 90%, lines 100%, branches 99.2% (two survivors, caught by the white-box check, see Notes) | R35 |
| Netlist checks | pass | `equiv`, `rtl`, `structure`, `crossings` and gate-level runs pass on the final netlist | R35 |

Run records are in `runs/`, with the table of runs in `runs/runs.rst` and R35's report
excerpts in `runs/r35/`: worst slack per mode, corner and check; every timing,
electrical, clock and antenna item; DRC and density; the global route's congestion; the
check lines of sign-off and the own checks; the ECO rounds; the stage margins; and the
reset trunk's slews. R34's views, integration top and strict antenna deck are in
`runs/r34/`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the model's tests, checks the generated
platform and the committed bench cases, runs the white-box checks on the RTL and on
the two surviving mutants, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies and the floorplan targets), and runs `signoff run --early` on the placed
database. It took about 20 minutes for commit 0ce1486 (a clean clone, empty HOME, at low
priority beside two flow runs), and 10 minutes on 15 cores for commit c536232.

`make signoff` builds every stage to GDS, runs the ECO round, then the sign-off command
with `--record`, the project's own checks (`make own-checks`), the hand-off views
(`make views`: GDS, LEF, Liberty per mode and corner, netlist, SPEF and an SDC per mode
in `build/views`, read back and timed against flat timing), the integration top (`make
integration-floorplan integration-timing`) and the kit's strict antenna deck (`make
antenna-strict`). It took 2 h 39 min on 8 threads for R30: synthesis to GDS 42 minutes, the ECO
round 38, sign-off 37, and the own checks, views, integration top and strict antenna
deck 42. R35 took 2 h 41 min to the end of sign-off, beside another run on the same
machine. R16 took four hours on another machine. It runs outside CI.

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
