R24 to R27: clean builds of the mended flow
===========================================

R24 is ``make signoff`` of commit 803cab9 (the flow of record ``r21_r23_clock_gates.rst``)
on 8 threads in a fresh clone under ``/var/cache`` with an empty build folder. The
locked files were not beside that clone, so sign-off's ``lock`` item read not
applicable. R25 is commit c8b5910 (the global route's setup repair, below) in the same
way, stopped in its ECO round once R24 had shown the electrical causes. R26 and R27 are
``make signoff`` of commits 4304d57 and 48dbc34, each in a fresh clone with an empty
build folder and the locked files beside it. R27 was stopped after global route.

R24
---

R24 repeats R23 to the last digit up to the base flow's final database: global route
with no overflow, setup +0.080 ns and fast-corner hold -0.039 ns, then setup -0.334 ns
and hold -0.082 ns after extraction. The ECO round closed setup and hold
(``r24/eco_rounds.txt``)::

    eco round 1 start: setup slow -0.853 fast 2.606, hold slow 0.102 fast -0.060, slew misses 698, capacitance misses 1
    eco round 2 start: setup slow -0.589 fast 2.594, hold slow 0.193 fast -0.026, slew misses 37, capacitance misses 0
    eco round 3 start: setup slow 0.106 fast 2.594, hold slow 0.206 fast 0.053, slew misses 8, capacitance misses 0
    eco round 4 start: setup slow 0.383 fast 2.594, hold slow 0.206 fast 0.053, slew misses 3, capacitance misses 0

Sign-off passed 27 items and failed ``electrical`` alone (``r24/signoff_summary.txt``).
The three misses of R20 are met:

==============================  ===================  ===================
item                            R20                  R24
==============================  ===================  ===================
hold, fast corner               -0.104 ns            +0.053 ns
clock-tree slew                 20 pins, 0.925 ns    none over, 87.9 ps
                                                     at the typical corner
``clk_pix`` port skew, slow     0.838 ns             0.496 ns (limit 0.5)
setup, slow corner              +0.571 ns            +0.383 ns
==============================  ===================  ===================

The electrical item failed on three pins at the slow corner in both modes
(``r24/slew_misses.txt``)::

    input9485/A                             0.600000    0.726548   -0.126548 (VIOLATED)
    ANTENNA_52/A                            0.600000    0.725986   -0.125986 (VIOLATED)
    pix_rst_n_buffer_3_0/A                  0.600000    0.647547   -0.047547 (VIOLATED)

Of the own checks, scan flush, reset check, utilization and idle power passed. Three
failed: the SRAM clock order (RB2's clock 17 ps after its first capture flop at the fast
corner, ``r24/clock_report.txt``), RC correlation (39.5% of nets, 136 of 200 paths) and
the stage margins (164 pairs, 152 of them at global route, ``r24/stage_margins.txt``).
The run was stopped while it wrote the hand-off views.

Causes and mends
----------------

- ``input9485`` is the port buffer of ``scan_en``. Scan stitching, after global
  placement, gives it every ``SCE`` pin, but global placement had already put it by its
  few functional loads, 1.45 mm from the pin on the west edge. The port's wire (0.34 pF
  at the slow corner) behind the interface's sg13g2_buf_4 driving cell read 0.727 ns.
  No other input port's loads read over 0.30 ns. Commit 4304d57 moves the buffer beside
  its pin at stitching, as the scan_in buffers are placed, and placement repair buffers
  the net behind it.
- ``pix_rst_n_buffer_3_0/A`` hangs on the pixel reset tree's level 4, an sg13g2_buf_8
  at (1321, 480) um driving four buffers up to 700 um away across the row-buffer stack
  (0.45 pF). The tree sizing read it at 0.272 ns on placement estimates, under its
  target of 0.30 ns. Sign-off read the tree's levels at 1.0 to 2.38 times their
  estimates (``r24/scripts/slews.tcl``). Commit 4304d57 sizes to 0.24 ns (0.6 ns over
  2.5); on R26's placement level 4 became an sg13g2_buf_16 at 0.161 ns.
- Setup at global route. The stage's setup repair runs before its routes and found no
  endpoint under the margin of 0.42 ns. After the full route the worst was 0.080 ns,
  and the ``pair_select`` path into ``u_lane2/u_feed/stage[97]`` read 0.370 ns through
  sg13g2_buf_1 stages (``r24/grt_pair_select.txt``) and lost 0.70 ns to extraction.
  Commit c8b5910 (a2f28c3 on the main line) repairs setup to the margin again with the
  second hold repair. R25 ended global route at setup +0.462 ns and fast-corner hold
  -0.050 ns with three cells resized.
- SRAM clock order. RB0 and RB2 hung on the row-buffer tree's level-2 net
  ``clknet_2_1_0_clk_rowbuf_trunk_out`` (0.30 pF at the slow corner) and were joined
  143 and 142 ps ahead at the slow corner on estimates (57 and 58 ps at the fast
  corner, ``r24/scripts/sramest.tcl``). Extraction took 108 and 75 ps, and both came
  16 to 17 ps late at the fast corner. The six other macros lost nothing. Commit 48dbc34
  checked the join at both corners, with margins of 110 and 80 ps. Its run R27 joined
  RB2 to the row-buffer trunk net, 446 ps ahead at the slow corner, and ended global
  route at setup -0.800 ns on scan-enable paths (``u_lane3/u_packer/payload[88]``
  ``SCE``) after the stage's last full route, which had found no setup miss before it.
  R27 was stopped there, since R26, built without the change on another placement,
  passes the check, and commit 4ec72c8 reverts it.

R26
---

R26 builds commit 4304d57 (the mends of ``scan_en`` and the reset tree on top of
a2f28c3) from synthesis. The scan enable's port buffer now stands at (22.6, 718.2) um
beside its pin, and the pixel reset tree's levels 4 and 5 came out as sg13g2_buf_16 at
0.161 and 0.186 ns on estimates (``r26/stages.txt``). By stage, flow SDC, slow corner
setup and fast corner hold:

======================================  ==========  ==========
stage                                   R24         R26
======================================  ==========  ==========
global route, setup                     +0.080      +0.613
global route, hold (fast)               -0.039      -0.094
base final (extracted), setup           -0.334      +0.022
base final (extracted), hold (fast)     -0.082      -0.090
ECO round 1 start, setup (ECO reading)  -0.853      -0.460
ECO round 4 start, setup / hold (fast)  +0.383 /    +0.418 /
                                        +0.053      +0.045
======================================  ==========  ==========

At global route the setup repair after the full route found 9 endpoints under the
margin and resized 2 cells. The ECO round ended its third round with no slew or
capacitance miss (``r26/eco_rounds.txt``).

Sign-off: every item but ``antenna`` passed, with the locked files compared
(``r26/signoff_summary.txt``, every item in ``r26/checks_detail.txt``)::

    SIGNOFF FAIL ric_top (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===================  ===================
item                            R20                  R26
==============================  ===================  ===================
hold, fast corner               -0.104 ns            +0.052 ns
clock-tree slew                 20 pins, 0.925 ns    none over, 89.1 ps
                                                     at the typical corner
``clk_pix`` port skew, slow     0.838 ns             0.473 ns (limit 0.5)
setup, slow corner              +0.571 ns            +0.419 ns
worst slew, slow corner         0.925 ns             0.586 ns (an ``SCE``
                                                     pin of the scan
                                                     enable's tree)
==============================  ===================  ===================

The ``scan_en`` port buffer's input now reads 0.043 ns and the pixel reset tree 0.441 ns
at worst (``r26/slews.txt``). DRC has no marker with any deck, LVS matches, cell area is
1,030,742 um2 and power 98.3 mW. Of the own checks, scan flush, reset check,
utilization, SRAM clock order (RB2 35 ps ahead at the fast corner) and idle power
(4.01%) pass. RC correlation fails at 38.7% of nets and 188 of 200 paths, and the stage
margins fail with 193 pairs, every one with 1.85 ns or more of extracted slack
(``r26/stage_margins.txt``). The run was stopped while it wrote the hand-off views, so
the views, their timing checks, the integration top and the strict antenna deck did not
run on it.

``antenna`` failed on one net (``r26/antenna.txt``)::

    fail nets: 1 nets break an antenna rule: clknet_4_9_0_clk_pix_ungated_out on Metal3
      at clkbuf_leaf_71_clk_pix_ungated_out/A (ratio 212.50, at most 200.00)

The net is a branch of the free-running ``clk_pix`` tree. Its driver stands at
(1095, 480) um, one load at (40, 684) um and the three others near (1290, 60) um. The
ECO round's own check found the same pin in every pass, but the diode placement read
every pin listed under the net as a gate to protect, so each pass put its two diodes
beside the first pins of the list. The net ended with 29 diodes, all between (1276, 22)
and (1314, 121) um, and the violation where it was. Commit 559c67d keeps only the pins
whose section of the report reads VIOLATED (on R26's round-1 report,
``clkbuf_leaf_71_clk_pix_ungated_out/A`` alone). No run of it has been made.

R27
---

R27 builds commit 48dbc34, which checked the SRAM clock joins at both corners. RB2's
clock went to the row-buffer trunk net, 446 ps ahead of its capture flops at the slow
corner on estimates. Global route ended at setup -0.800 ns (TNS -10.5 ns) on
scan-enable paths into ``SCE`` pins (``u_lane3/u_packer/payload[88]`` first), after the
stage's last full route; the setup repair before that route had found no endpoint under
the margin. R26, built without the change, passes the SRAM clock check
(``r26/clock_report.txt``: RB2 35 ps ahead at the fast corner), so R27 was stopped and
commit 4ec72c8 reverts 48dbc34.

What failed or went unchecked
-----------------------------

- R24 and R25 ran without the locked files beside the clone, so their ``lock`` item is
  not applicable. Neither is a candidate for release.
- R24's hand-off views, integration top and strict antenna deck did not run.
- The ECO round's diode placement of commit 559c67d has not run on any layout.
- R27's loss of setup in the last full route at global route was not traced.
- The stage stamps hash ``sha256sum`` output, which names ``design.json`` and the
  stamp files by absolute path. A clone at another path with R26's build folder copied
  in got another synthesis stamp and began again from synthesis, so an ECO-only rerun
  of R26 under commit 559c67d was not made. Later sessions in the same checkout path
  are not affected.
