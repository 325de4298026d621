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

The sign-off command signs the design off: **release 1.2** is commit 117aece, which
brings R18's record (`runs/r18_release.rst`). Commit 0ce1486 and later change the flow
(see below), so release 1.2 is built from its own commit. R18 is `make signoff` on 8 threads in a clean
clone of commit 562c2d5, with an empty build folder and the locked files beside it,
which ended `SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`, with R16's figures: `slack` (setup +0.526 ns, hold +0.044 ns at
worst, both modes at all three corners), `electrical` (no pin over a slew, capacitance
or fanout limit), `clocks` (worst register clock pin 83.73 ps), antenna, DRC with every
deck and the density deck, LVS, IR drop, the netlist checks, bench, mutants and
coverage. Its layout equals release 1.1's but for the metal fill of Metal1, Metal4 and
Metal5, whose shape lists now match (technology note, section Taps and fill). The hand-off
views, their timing checks and the integration top were then made again on R18's
database at the release commit, as `runs/r18_release.rst` records.

The hand-off timing models now carry sign-off's derates in every setup and hold arc, as
tables over the input transition, with pin loads fitted to the block's own port nets,
for both modes at all three corners (implementation note, section Hand-off views). The
views timing check compares each model with flat timing of the block under a top's
uncertainty and derates and finds no optimistic figure. A small integration top
(`integration/`) places the block from its LEF, reaches every pin and times the top with
the models and flat, with other drivers and loads. The kit's strict antenna deck marks
five pins on the final GDS (48 markers, ratios 200.5 to 245.6 against 200), each listed
with its cause in `signoff/pending`.

The flow after release 1.2 repairs setup to the stage margins of requirement 5 at
placement, after the tree and at global route, with margins taken from the correlation
data of run R19 (1.18, 1.41 and 0.42 ns; implementation note, section Stage margins).
No layout of it is signed off yet. Its first, run R20 (commit 0ce1486, record
`runs/r20_margin_run.rst`), missed hold, clock-tree slew and `clk_pix` port skew; the
causes are traced and mended in `runs/r21_r23_clock_gates.rst`. Run R26 (`make
signoff` of commit 4304d57 in a clean clone with an empty build folder, record
`runs/r24_r27_signoff.rst`) passes all three and every other sign-off item but one:
`antenna` fails on one clock net, `clknet_4_9_0_clk_pix_ungated_out`, at ratio 212.5
against 200 on Metal3. The ECO round placed that net's diodes beside the wrong pins,
because it read every pin of a violating net as a gate to protect; commit 559c67d
keeps the violating pins only, and no run of it has been made yet. The commits after
4304d57 change the ECO round's diode placement, records and documents only (48dbc34
and its revert 4ec72c8 cancel out). Release
1.2 therefore stays the signed-off design, built from its own commit.

One of the project's own checks stays open, and `make signoff` exits with status 2 on
it: RC correlation (requirement 4), 41.5% of the 9,032 nets over 100 um within 10% of
their extracted capacitance against the 90% asked, while all 200 worst paths are within
5%. Per-layer values cannot follow the coupling of the dense nets, and five tables of
three kinds were tried (record `runs/rc_correlation_attempts.rst`). On run R26 of the current
flow the figures are 38.7% of 8,884 nets and 188 of 200 paths, so the path part fails
too there; that change was not traced.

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

All figures are from R18, the build of release 1.2, unless the run column says
otherwise. R18 repeated R16's sign-off figures, and its ECO round repeated trial T5's
lines. The flow at later commits gives R20 to R27, described above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 7.299 ns, no negative slack | `func`: WNS +0.526 ns (the output unit's clock-gate enable), no endpoint below zero; the SRAM read paths at +0.640 ns or more (R08: -0.136 ns) | R18 |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.044 ns at the fast corner, +0.155 ns at the slow corner, both modes | R18 |
| Scan shift at 25 MHz | no negative slack | setup +5.539 ns, hold +0.044 ns, recovery +34.2 ns on the reset bypass under the 37.7 ns bound | R18 |
| APB clock 50 MHz, I/O budgets (pixel 2.6 ns, stream 3.6 ns, APB 9 ns) | as specified | `sdc`, `constrained` and `exceptions` pass: budgets as specified, every endpoint constrained | R18 |
| Slew, capacitance, fanout | Liberty and 0.6 ns | no pin over a limit at any corner in either mode; worst slew 0.549 ns at the slow corner (pixel reset tree), worst capacitance 56.24 fF (RB0's `A_DOUT[25]`, limit 64 fF) | R18 |
| Clock tree | 150 ps clock slew at the typical corner, SRAM clocks ahead of their capture flops | worst of 8,600 register clock pins 83.73 ps; every SRAM clock ahead of its capture flops (31 ps at the closest, fast corner) | R18 |
| Outline | 1.6:1 at 53% | 2237.76 x 1398.60 um, 52.8% planned, 53.85% after the ECO round | R18 |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | `routing` and `antenna` pass; no signal above Metal5 | R18 |
| Static IR drop | 2.5% per rail | 0.99% on VDD and 0.44% on VSS at the workload's 98.5 mW, fed at the TopMetal1 pins (`ir` passes) | R18 |
| DRC, LVS | kit decks, no waiver | every rule deck and the density deck without a marker (Metal1 39.75%, Metal2 39.60%, Metal3 41.15%, Activ 37.48%); LVS matches every pin, SRAMs as black boxes | R18 |
| Strict antenna deck (the kit's deck made stricter) | ratio 200, listed with cause | 48 markers at 10 gates of 5 pins, ratios 200.5 to 245.6, each pin listed in `signoff/pending` (two over 220) | R18 |
| Hand-off models against flat timing | no optimistic figure; at most 50 ps pessimistic unless listed | none optimistic in either mode at any corner; worst pessimism 0.159 ns (`pix_data[72]` hold, a listed long port net) | R18 |
| Integration top | block placed from its LEF, pins reached, model no better than flat | 272 pins routed without overflow or violation; none optimistic with sg13g2_buf_2 and buf_8 drivers and 5 to 25 fF loads; worst pessimism 0.320 ns (`pix_data[72]` hold, listed) | R18 |
| Idle power | at most 15% of load | 4.03% (4.728 mW idle against 117.342 mW, typical corner, extracted) | R18 |
| Scan | 8 chains within 1% | 8 chains of 1,074 to 1,075 flops (0.09% apart), each shifts by exactly its length on the final netlist | R18 |
| RC correlation (requirement 4) | 90% of nets over 100 um within 10%, 200 paths within 5% | 41.5% of 9,032 nets (open); 200 of 200 paths (func) | R18 |
| Stage margins (requirement 5) | no endpoint below its earlier slack less the margin | **miss**: margins 1.18, 1.41 and 0.42 ns from R19's correlation data, repaired to by the flow; 193 pairs below on R26, every one with 1.85 ns or more of extracted slack, worst 0.956 ns below (`u_rst_apb_sync/stage1` `SCD`). Release 1.2's margins (4.92, 2.45, 2.17 ns) passed on R18 but judged no near-critical endpoint | R19, R26 |
| Sustained rate | one row per 256 cycles | 256.0 cycles (`bench_row_cycles`) | R18 |
| Cell count | about 32,000 | 37,515 logic cells at STEP_COUNT 4 (the specification's planned size, corrected from the first synthesis) | R01 |
| Bench, mutants, coverage | 12 runs; 85% and 70% of mutants; 90% of lines and branches | 12 of 12 runs; mutants 100% and 90%, lines 100%, branches 99.2% (two survivors, caught by the white-box check, see Notes) | R18 |
| Netlist checks | pass | `equiv`, `rtl`, `structure`, `crossings` and gate-level runs pass on the final netlist | R18 |

Run records are in `runs/`, with the table of runs in `runs/runs.rst` and R18's report
excerpts in `runs/r18/` (worst slack per mode, corner and check; every timing,
electrical, clock and antenna item; DRC and density; the global route's congestion; the
check lines of sign-off and the own checks; the views' and the integration top's timing
against flat timing, and the same check on models written the old way).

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
antenna-strict`). It took 112 minutes on 8 threads for R17 (synthesis to sign-off 68
minutes, sign-off 38), and four hours for R16 on another machine. It runs outside CI.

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
