R29 and R30: release build 1.3
==============================

Both runs are ``make signoff`` of commit 8237cb4 on 8 threads, with the locked files
beside the clone.

- **R30**, the release build, ran in a fresh clone under ``/var/cache`` with an empty
  build folder, from one start to its end.
- **R29** ran first, in R26's clone brought to 8237cb4 with ``git pull``. Since 4304d57,
  only the ECO round's antenna step changed among the flow's inputs (commit 559c67d,
  ``flow/eco_place.tcl``). The stage stamps therefore kept R26's stages up to the base
  flow's final database, and R29 began with the ECO round.

R30 repeated R29 in every line of the ECO round, in every sign-off item and in every own
check. Its base flow's ``6_final.odb`` is the same file, byte for byte, as R26's. The
release commit changes records, documents and ``signoff/pending`` only.

R28, a clean build of commit 559c67d, was stopped in its floorplan stage when the
session ended. It gave no figure.

Stages
------

R30's base flow repeats R26's (``r24_r27_signoff.rst``; ``r30/stages.txt``). Global
route has no overflow, setup is +0.613 ns and fast-corner hold -0.094 ns. The base
final database reads setup +0.022 ns and hold -0.090 ns. The ECO round
(``r30/eco_rounds.txt``)::

    eco round 1 start: setup slow -0.460 fast 2.552, hold slow 0.035 fast -0.057, slew misses 688, capacitance misses 1
    eco round 2 start: setup slow 0.117 fast 2.501, hold slow 0.169 fast -0.025, slew misses 21, capacitance misses 0
    eco round 3 start: setup slow 0.382 fast 2.500, hold slow 0.184 fast 0.049, slew misses 2, capacitance misses 0
    eco round 4 start: setup slow 0.380 fast 2.500, hold slow 0.184 fast 0.050, slew misses 0, capacitance misses 0

The antenna repair of rounds 1 and 2 inserted 19 and 4 diodes, and put every one beside
its gate within 30 um. R26 had put 29 diodes on ``clknet_4_9_0_clk_pix_ungated_out``
beside pins 1.1 mm from the violating one. The rounds then differ slightly from R26's
(round 2 rerouted 165 nets where R26 rerouted 157).

Sign-off
--------

::

    SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` reads not applicable because the run writes the record (``--record``). The
recorded figures are in ``runs/signoff.csv``, copied from the clone. The items, from
``r30/checks_detail.txt`` and ``r30/worst_slack.txt``:

- ``slack``: setup +0.380 ns (``func``, slow, ``u_row_buffer/pair_select`` to
  ``u_lane1/u_feed/stage[115]``). Hold +0.0507 ns at the fast corner in ``shift`` and
  +0.0528 ns in ``func``, +0.184 ns at the slow corner. Shift setup +5.988 ns. Recovery
  +3.378 ns in ``func`` and +34.62 ns in ``shift``. The SRAM read paths have +0.786 ns
  or more.
- ``electrical``: no pin over a limit. The worst slew is 0.579 ns at the slow corner
  (``eco3_slew_buffer_1/A``) and the worst capacitance 55.08 fF (RB0's
  ``A_DOUT[20]``).
- ``clocks``: the worst of the 8,600 register clock pins reads 89.14 ps at the typical
  corner. The ``clk_pix`` port skew is 0.472 ns at the slow corner (limit 0.5 ns) and
  ``clk_apb``'s 0.321 ns (limit 0.6 ns).
- ``antenna``: no net breaks a rule. R26 had failed here on one clock net.
- DRC: no marker with any deck. LVS matches 193,872 instances, 58,811 nets and 274
  ports. Static drop is 1.28% on VDD and 0.67% on VSS at 98.3 mW.
- Cells: 38,394, buffers and ties aside, with 1,030,833 um2 of standard cells. The bench
  passes 12 of 12 runs, mutants 100% and 90%, lines 100% and branches 99.2%.

Densities (``r30/drc_summary.txt``): Activ 37.47%, Metal1 39.73%, Metal2 39.63%, Metal3
41.43%, Metal4 47.97%, Metal5 53.52%, TopMetal1 34.43% and TopMetal2 45.36%.

Own checks
----------

Five pass and two fail (``r30/signoff_summary.txt``):

- Scan flush passes: 8 chains of 1,074 to 1,075 flops, each shifting by its length.
- The reset check passes.
- Utilization reads 53.84%.
- SRAM clock order passes: RB2 is 37 ps ahead of its first capture flop at the fast
  corner.
- Idle power reads 4.00%, 4.677 mW against 117.059 mW.
- **RC correlation fails** at 38.7% of 8,884 nets and 188 of 200 paths. These are R26's
  figures, because both databases are R26's. The trace is in ``r26_rc_trace.rst``:
  the 12 paths over 5% all run along the row buffer's ``pair_select`` tree, and no
  mend within the rules was found.
- **The stage margins fail** with 196 pairs: 11 at placement, 1 after the tree and 184
  at global route (``r30/stage_margins.txt``). Every one of them ends with 1.850 ns or
  more of extracted slack. The worst is ``u_rst_apb_sync/stage1`` ``SCD``, 0.951 ns
  below its bound (15.369 ns at global route, 13.998 ns extracted). 105 of the pairs are
  output-unit flops and 29 the status synchronizer's. R26 had 193 pairs. The three more
  come from the ECO round's slightly other final database.

Requirement 5 is therefore missed on the release build, as on R26. The pairs are listed
in ``signoff/pending`` with these figures.

Views, integration top, strict antenna deck
-------------------------------------------

The views were written in one session per mode and corner and read back. Their checks
against flat timing passed (``r30/views_timing.txt``, ``r30/integration_timing.txt``)::

    CHECK views_timing PASS -0.115ns 0.000ns/-0.050ns (hold of pix_data[87] on clk_pix in func at slow, model -1.700 ns against flat -1.586 ns; 2745 figures compared, 34 listed)
    CHECK integration_timing PASS -0.230ns 0.000ns/-0.050ns (hold of pix_data[87] on clk_pix in func at slow, model 0.358 ns against flat 0.588 ns; 2745 figures compared, 98 listed)

The integration top placed the block from its LEF and routed its 272 signal nets without
overflow or violation.

The strict antenna deck marks 32 markers at six gates, in pairs at three pins
(``r30/antenna_integration.txt``). The ratios are 201.9, 203.5 and 207.8 against 200, all
under the 220 that the sign-off notes let stand for this deck:

- two inside the delay cell ``u_output/hold22742``, on ``block_data[94]``;
- two inside the delay cell ``hold22486``, on the port net ``pix_data[50]``;
- two inside lane 3's reconstruction SRAM, nearest ``A_DIN[34]``.

None of the five pins that release 1.2 listed is marked now. In ``make signoff`` the
check failed, because ``signoff/pending`` at 8237cb4 still named release 1.2's pins. The
release commit lists the three new pins with their causes and drops the five old ones.
``scripts/antenna_strict.py`` was then run alone on R30's report and gave ``CHECK
antenna_strict PASS 0 unlisted`` (``r30/antenna_strict_listed.txt``).

``make signoff`` exited with status 2, on RC correlation, the stage margins and the strict
antenna deck's unlisted markers.

Time
----

R30 took 2 h 39 min on this machine from one start. Synthesis to global route took 26
minutes, detailed route 12, finishing 4, the ECO round 38 and sign-off 37. The own
checks, the views, the integration top and the strict antenna deck took the last
42 minutes. R29 started at the ECO round and took 1 h 50 min.
