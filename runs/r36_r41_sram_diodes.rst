R36 to R41: antenna diodes at the SRAM inputs, and release build 1.5
======================================================================

Release 1.4 (run R35, commit ffcb01c) ended ``SIGNOFF PASS``, but three further parts of
``make signoff`` failed on items that no listing covered (figures of R34, which rebuilt
R31's base flow with R35's ECO round; R35's own views and strict deck had not finished
when its record was written):

- the strict antenna deck put 46 markers at 10 gates inside the row-buffer macros RB0
  and RB1, ratios 210.6 to 263.2, eight gates over 220;
- the views timing check read the slow-corner hold of ``apb_addr[4]`` on ``clk_apb``
  52 ps pessimistic (model 0.703 ns, flat 0.755 ns), unlisted;
- requirement 5: fourteen lane feed registers with 0.878 to 1.836 ns of extracted slack
  fell up to 0.201 ns below their global-route bound.

This record traces each cause, gives the flow changes (commits 4b0550c to 94853ce) and
the runs that laid them out. R40 is ``make signoff`` of commit 94853ce and is release
build 1.5.

Traces on R35's database
------------------------

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

Each marked gate was traced with a flood fill from the gate through GatPoly, Cont,
Metal1, Via1 and Metal2 of the SRAM's own GDS to its pin labels, at the macro's origin
and orientation in R35's database. Every marked pair is one input inverter of
0.2009 um2, the gate area that the SRAM's LEF gives its inputs:

===================  =====  ==================  ==================  ===========================
gate (um)            macro  pin                 net                 top-level route from the pin
===================  =====  ==================  ==================  ===========================
(1101.280, 615.997)  RB1    ``A_ADDR[3]``       ``u_rb1/net22259``  Metal3 175 um, Metal4 18, Metal5 93
(1113.010, 607.598)  RB1    ``A_ADDR[1]``       ``u_rb1/net22271``  Metal3 479, Metal4 244, Metal5 186, 2 diodes
(1102.810, 975.938)  RB0    ``A_BIST_ADDR[7]``  ``net465`` (tie)    Metal3 158 um, Metal4 20
(1114.540, 963.090)  RB0    ``A_BIST_ADDR[0]``  ``net458`` (tie)    Metal3 189 um, Metal4 34
(1122.700, 975.938)  RB0    ``A_BIST_ADDR[5]``  ``net463`` (tie)    Metal3 188 um, Metal4 25
===================  =====  ==================  ==================  ===========================

The tie nets run from the pin on Metal3 and reach their tie cells only after a Metal4
hop, and the two address nets reach their drivers and diodes only over Metal4 and
Metal5. ``check_antennas``, sign-off's ``antenna`` check and the kit's deck pass a net
once any diffusion joins it on any layer. The strict deck counts each layer's metal
until a diffusion joins on that layer or below. The flow's SRAM pins had no diode of
their own: the antenna repair adds one only where ``check_antennas`` fails.

Views timing
~~~~~~~~~~~~

The views check was run again on R35's database, and the flat and model harnesses of
the ``apb_addr[4]`` hold were compared stage by stage:

- About 21 ps, common to all 19 APB inputs, is on the clock side. The ``clk_apb`` port
  net runs 1,145 um from the pin to ``clkbuf_0_clk_apb`` (129 fF at the slow corner),
  and an antenna diode (``ANTENNA_5``) sits beside that buffer. ``stage_arrivals`` in
  ``scripts/model_constraints.tcl`` took the diode's pin as a first stage; behind
  sg13g2_buf_4 it arrives at 0.1474 ns against 0.1307 ns at the buffer, and
  the late fit took the larger, so the clock pin's late load was 122.3 fF instead of
  107.1 fF.
- About 29 ps is the intended driver-range pessimism on the data pin (early load
  fitted to sg13g2_buf_8), largest on ``apb_addr[4]``'s 14.7 fF port net.

Commit 9b9a585 skips the load pins of cells without timing arcs. Rebuilt on R35's slow
corner, the only change in each model was the ``clk_apb`` late capacitance (0.122270 to
0.107120 pF), and the views check passed on those two models, worst APB input hold
pessimism 35 ps (``apb_addr[4]``, 0.720 against 0.755 ns). The fast and typical models
were not rebuilt in that test.

Stage margins
~~~~~~~~~~~~~

The margins of release 1.4 (1.18, 1.41 and 0.42 ns) came from R19 of release 1.2's flow,
which had no trial global route after the tree. That route (commit 11dbe97) repairs the
row buffer's ``pair_select`` paths before the global-route stage, so their loss to the
extraction now falls against the global-route margin. Commit 94853ce derives the margins
again by the implementation note's method from R35, a clean run of the committed flow
(``runs/r35/margin_basis.txt``): 0.66, 1.05 and 0.63 ns.

Flow changes
------------

- **4b0550c.** ``flow/sram_diodes.tcl``, sourced after the clock gates in
  ``POST_GLOBAL_PLACE_TCL``, gives every SRAM input with a signal net an
  sg13g2_antennanp in the nearest free gap within 40 um, FIRM (FLW-0860). On R35's
  global placement all 1,736 diodes found a gap 10 to 20 um from their pins. Placed
  at global route and legalized instead, 838 of them ended over 20 um away, up to
  230 um, in the full row-buffer channels.
- **9b9a585.** The views' stage arrivals skip cells without timing arcs (above).
- **dc668f7 and 80cd785.** Each diode carries its pin's name (property ``sram_pin``).
  ``reconnect_sram_diodes`` moves a diode whose pin has changed net back to the pin's
  net, and takes out any cell with one input and one output whose output net then has
  no other pin and no port (FLW-0862). It runs after every repair: after the
  placement's repair, after each repair of the tree stage, after the first repair at
  global route and before its last route, and in every ECO round before the reroute.
- **94853ce.** Stage margins 0.66, 1.05 and 0.63 ns, and the flow's repair settings
  with them.

Stopped runs
------------

Each was ``make signoff`` in a fresh clone with an empty build folder, 8 threads.

- **R36** (the diodes alone, at a commit that was later rewritten as
  4b0550c) and **R37** (9b9a585) were stopped after the tree.
  After the placement's hold repair, 392 SRAM inputs (mostly ``A_DIN`` of the
  reconstruction stores and the row buffers) were driven by sg13g2_dlygate4sd3_1 cells
  10 to 550 um from the pin, and the diode of each stayed on the net before the delay
  cell, so those pins were as unprotected as before.
- **R38** (an earlier form of dc668f7, the same flow up to the detailed route) was
  stopped at global route, since R39 ran that flow.
- **R39** (dc668f7) moved 392 diodes back before the last global route and stopped in
  detailed routing with DRT-0222 (pin not visited by any guide) on seven sg13g2_buf_8
  wire buffers (``wire22372`` to ``wire22381``): repair had buffered the long way from
  the row buffer's address registers to the cut-off diodes, and once the diodes went
  back these buffers drove nothing. Commit 80cd785 takes out such cells. On R39's
  global-route database it took out exactly those seven buffers, and on R35's placement
  and final databases it changed nothing.

The logs of R36 to R39 were on a machine that was shut down, and are not kept; their
figures here are from the commit messages of 4b0550c to 80cd785.

R40 and R41
-----------

Both are ``make signoff`` on 8 threads in a fresh clone under ``/var/cache`` with an empty
build folder and the locked files beside it, started together on the same machine, from
one start to their end. **R40** is commit 94853ce, with all the changes above, and is
release build 1.5. **R41** is commit 80cd785, the same flow with release 1.4's margins,
run at lower priority as a fallback. Neither was stopped or resumed. A first start of
both ended in detailed routing when the machine was shut down; the runs recorded here
are the second starts, from new clones.

R40 took 2 h 20 min: synthesis to the base flow's GDS 34 minutes (detailed routing 10),
the ECO round 32, sign-off 39, the own checks 6, the views and integration top 17, and
the strict antenna deck 12.

Diodes and repair
~~~~~~~~~~~~~~~~~

In both runs all 1,736 diodes were fixed after global placement, the placement's repair
cut 392 of them off their pins with delay cells, and ``reconnect_sram_diodes`` moved
those 392 back at once. No later repair moved a diode, and no cell was left without a
load (``r40/stages.txt``). At global route, in the flow's SDC:

======  ==================  ===================  =================================
run     global route setup  global route hold    base flow's final database
======  ==================  ===================  =================================
R35     +0.595 (slow)       -0.030 slow, -0.165  setup +0.566, hold -0.188 (fast)
R40     +0.822 (slow)       +0.088 slow, +0.026  setup +0.714, hold +0.003 (fast)
R41     +0.781 (slow)       +0.089 slow, +0.026  not read
======  ==================  ===================  =================================

The ECO round of R40 started from setup +0.483 ns and hold +0.019 ns (fast) with 552 slew
misses, and its last round found no reset trunk to buffer (``r40/eco_rounds.txt``).

Sign-off
~~~~~~~~

Both ended ``SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. R40's items (``r40/checks_detail.txt``, ``r40/worst_slack.txt``):

- ``slack``: setup +0.601 ns (``func``, slow, ``u_row_buffer/pair_select`` to
  ``u_lane1/u_feed/stage[109]``). Hold +0.050 ns at the fast corner in both modes,
  +0.164 ns at the slow corner. Shift setup +6.040 ns. Recovery +3.398 ns in ``func`` and
  +34.57 ns in ``shift``.
- ``electrical``: no pin over a limit; worst slew 0.544 ns at the slow corner
  (``u_row_buffer/u_rb1/_188_/A``), worst capacitance 56.23 fF (RB3's ``A_DOUT[23]``).
- ``clocks``: worst register clock pin 96.68 ps at the typical corner. ``clk_pix`` port
  skew 0.489 ns at the slow corner against 0.5 ns (``u_input/write_data[19]``, R35:
  0.440 ns), ``clk_apb`` 0.296 ns against 0.6 ns.
- ``ir``: 0.89% on VDD and 0.71% on VSS. DRC: no marker in any deck; Activ 37.45%,
  Metal1 39.66%, Metal2 39.56%, Metal3 41.56% (``r40/drc_summary.txt``).
- ``antenna``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``mutants`` (100%
  and 90%) and ``coverage`` (lines 100%, branches 99.2%) pass.

R41 read setup +0.632 ns and hold +0.050 ns.

Own checks, views, integration top and strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =======================================  ==========================================
check                   R40 (94853ce)                            R41 (80cd785)
======================  =======================================  ==========================================
scan_flush              PASS                                     PASS
reset_xcheck            PASS                                     PASS
utilization             PASS, 54.15%                             PASS, 54.13%
clock_report            PASS, 40 ps at the closest               PASS, 41 ps
idle_power              PASS, 3.98%                              PASS, 3.98%
rc_correlation          FAIL, 40.0% of 8,811 nets, 199 of 200    FAIL, 39.7% of 8,840 nets, 200 of 200
stage_margins           FAIL, 49 pairs, none under 1.85 ns       FAIL, 185 pairs, 7 under 1.85 ns
views_timing            PASS, worst -0.111 ns (listed)           FAIL, the netlist view's typical-corner
                                                                 setup 2.1760 ns against sign-off's 2.1753
integration_timing      PASS, worst -0.214 ns (listed)           FAIL, ``out_ready`` hold 64 ps pessimistic
antenna_strict          18 markers at 4 gates, 8 of them         10 markers at 2 gates, all at a listed
                        unlisted when the run ended              gate
======================  =======================================  ==========================================

R41 was not traced further. It shows what the margins of 94853ce changed: with the
margins of release 1.4, seven lane feeds with 1.243 to 1.848 ns of extracted slack fell
up to 0.153 ns below their global-route bound, as fourteen did on R35.

**Strict antenna deck.** None of R35's 46 markers inside RB0 and RB1 is left, and
neither are the listed markers of the delay cell on ``block_data[94]`` and of lane 3's
reconstruction SRAM. R40's deck marks two gates at the port net ``pix_data[50]``'s delay
cell (now ``hold21937``, ratio 202.8, at the place that the pending list gave) and two
new gates at (891.765, 333.600) and (892.650, 335.200), ratio 202.2 from Metal4 up. These
lie in the scan flop ``u_output/stage_data[303]`` (sg13g2_sdfrbpq_1), and the LEF's
``SCD`` shapes cover both places. Its net ``u_row_buffer/capture_rb3[9]`` runs from the
pin 73 um on Metal3 to a 151 um Metal4 run (179 um of Metal4 in all), and its driver
``u_row_buffer/u_rb3/read_data[9]`` joins it only over Metal5 (45.6 um). Both are under
the 220 that the sign-off notes let stand, and after the run they were listed in
``signoff/pending`` with their nets, figures and causes; ``scripts/antenna_strict.py``
then passes on R40's report with every marker listed (``r40/antenna_strict_listed.txt``).
``r40/antenna_integration.txt`` holds the check's log as the run wrote it, before the
listing.

**Views.** The ``apb_addr[4]`` hold reads 29 ps pessimistic at the slow corner (model
0.671 ns, flat 0.700 ns), and the APB input holds' median is -0.018 ns.

**RC correlation.** The one path outside 5% (``r40/rc_correlation.txt``) runs from
``u_row_buffer/pair_select`` to ``u_lane1/u_feed/stage[110]``, 5.218 ns estimated and
5.496 ns routed. The margins of 94853ce repair less at the tree (1.05 ns against 1.41 ns),
and the ``pair_select`` paths are among the 200 worst at global route again, near its
worst slack of +0.822 ns. The 12 nets of that path up to the lane are estimated 8% to
29% below their extraction, and the lane's two short nets 1.9 and 2.2 times above it
(``r40/rc_path194.txt``, by ``r40/path_nets.py``). This is the coupling on the row
buffer's select tree that ``r26_rc_trace.rst`` found. It was not mended.

**Stage margins.** The 49 pairs are at 27 endpoints, and each of them loses 0.62 to
1.37 ns in the ECO round alone: its slack on the base flow's routed database (timed as
the check times the others) less its final slack (``r40/below_bound.txt``, by
``r40/below_bound.py`` from the slack files in ``r40/``). The least extracted slack among
them is 1.859 ns (``u_status_sync/staging_enable`` ``D`` at placement).

Outcome
-------

R40 is release build 1.5. Against the aims of this work:

- ``SIGNOFF PASS``: met.
- Strict antenna deck: no gate over 220 (the highest 202.8); all four marked gates
  listed with net, figure and cause after the run. Met once listed.
- Views timing check: passes.
- Requirement 4: 199 of 200 paths and 40.0% of nets, against 200 and 41.5%. Missed,
  both parts.
- Requirement 5: no endpoint under 1.85 ns of extracted slack below its bound. Met; the
  rule itself stays a listed miss on 49 pairs.
