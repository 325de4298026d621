R16: release build 1.1
======================

R16 is ``make signoff`` on 8 threads in a fresh clone of commit be395af under
``/var/cache``, with an empty build folder and the locked files beside it, from one
start to its end with no stop. Its stage inputs differ from R13's (release 1.0) only in
the ECO round (``flow/eco.tcl``, ``flow/eco_fixes.tcl``, ``flow/eco_place.tcl``, three
rounds of fixes; records ``t2_eco_free_gaps.rst``, ``r14_eco_free_gaps.rst`` and
``t3_t5_eco_sizing.rst``). The commits after be395af change records and documents only.
A CI run at low priority shared the machine for its first 20 minutes, and timing
sessions on one thread ran beside it for a few minutes; nothing else ran.

The run began at 02:23 and ended at 06:24 (241 minutes), with exit status 2 from the two
own checks that stand in ``signoff/pending`` (below).

Stages
------

=====================  ========  ===========================================================
stage                  minutes   result
=====================  ========  ===========================================================
synthesis, floorplan   1.5       as R13
global placement       7.0       as R13
placement repair       5.3       reset trees as R13 (repair 3.5, detailed placement 1.8)
clock tree             6.5       SRAM clocks joined as in R13
global route           13.8      no overflow; setup +0.239, hold -0.079 ns (fast), as R13
detailed route         21.6      0 violations
final report           4.0       setup +0.064, hold -0.088 ns (flow SDC, nominal SPEF), as R13
ECO round              74        three rounds and the shift round, the same lines as T5
sign-off               86        ``SIGNOFF PASS``; DRC decks 4,873 s
own checks, views      18        6 of 7 own checks pass; 8 views written and read back
=====================  ========  ===========================================================

The base database reached GDS after 61 minutes (R13: 91, with a CI run and a trial
beside it). The global route's timing table and the final report equal R13's, and the
ECO round's lines equal T5's line for line::

    [INFO FLW-0834] eco round 1 start: setup slow -0.215 fast 2.449, hold slow 0.019 fast -0.074, slew misses 697, capacitance misses 0
    [INFO FLW-0834] eco round 2 start: setup slow -0.029 fast 2.526, hold slow 0.081 fast -0.027, slew misses 16, capacitance misses 0
    [INFO FLW-0834] eco round 3 start: setup slow -0.013 fast 2.527, hold slow 0.155 fast 0.011, slew misses 0, capacitance misses 0
    [INFO FLW-0834] eco round 4 start: setup slow 0.032 fast 2.527, hold slow 0.155 fast 0.044, slew misses 0, capacitance misses 0
    [INFO FLW-0855] eco: 0 delay cells for the hold left by the repair

The last line is the shift round's delay-cell step (commit 2425033), which ran inside an
ECO stage here for the first time. The hold repair before it met every endpoint (worst
+0.050 ns in the round's own timing), so it added nothing, as on T5. The round's setup
figure (+0.032 ns) is lower than sign-off's because the flow's SDC also times
``scan_en`` into the ``SCE`` pins (record ``t3_t5_eco_sizing.rst``, section Why the
ECO's setup figure is lower).

Sign-off
--------

The command ended (``r16/signoff_summary.txt``, every timing, electrical, clock and
antenna item in ``r16/checks_detail.txt``)::

    PASS  drc          3 of 3 items passed, 4873 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. ``record`` wrote the run's figures to ``runs/signoff.csv``, which
this record's commit carries; the next run compares against them.

======================================  ===================  ===================  ===================
sign-off                                R13 (release 1.0)    T5 (trial)           R16
======================================  ===================  ===================  ===================
verdict                                 OPEN: clocks,        FAIL: record         PASS
                                        electrical
setup, ``func`` slow                    +0.018 ns            +0.526 ns            +0.526 ns
hold, fast corner, both modes           +0.013 ns            +0.044 ns            +0.044 ns
hold, ``shift`` slow                    +0.160 ns            +0.155 ns            +0.155 ns
slew pins over the limit, slow corner   214 (1.121 ns)       0 (0.549 ns worst)   0 (0.549 ns worst)
capacitance pins over the limit         0                    0 (56.24 fF worst)   0 (56.24 fF worst)
register clock pins over 150 ps         2 (158.57 ps)        0 (83.73 ps)         0 (83.73 ps)
antenna                                 pass                 pass                 pass
DRC markers, every deck and density     0                    0                    0
LVS                                     pass                 pass                 pass
static IR drop, VDD / VSS               0.91% / 0.42%        0.99% / 0.44%        0.99% / 0.44%
cell area                               1,025,600 um2        1,030,942 um2        1,030,942 um2
utilization after the ECO round         53.7%                53.85%               53.85%
======================================  ===================  ===================  ===================

The worst slack per mode, corner and check is in ``r16/worst_slack.txt``. The worst
setup endpoint in ``func`` at the slow corner is the output unit's clock-gate enable
(+0.526 ns); the SRAM read paths into ``read_data`` follow at +0.640 ns. The worst
slow-corner slew is on the pixel reset tree (``pix_rst_n_buffer_3_0/A``, 0.549 ns against
0.6 ns), whose nets are kept out of buffering; no margin was designed there. The density
deck read Activ 37.48%, Metal1 39.70%, Metal2 39.60%, Metal3 41.15%, Metal4 46.04% and
Metal5 52.06% (``r16/drc_summary.txt``). The global route's congestion report equals
R13's (``r16/global_route_congestion.txt``).

Own checks and views
--------------------

``make own-checks`` gave 6 of 7:

- scan flush: 8 chains of 1,074 to 1,075 flops, each shifts by exactly its length;
- four-state reset: no unknown control output in 864 samples;
- utilization: 52.80% planned, 53.85% measured;
- SRAM clock order: every SRAM clock ahead of its earliest capture flop, 31 ps at the
  closest (``u_lane2/u_recon_store/u_sram/u_macro``, fast corner; R13: 29 ps);
- idle power: 4.03% (4.728 mW against 117.342 mW, typical corner, extracted);
- stage margins: no endpoint below its earlier slack less the margin; worst losses
  4.190, 1.961 and 1.952 ns against margins 4.92, 2.45 and 2.17 ns at placement, after
  the tree and at global route;
- RC correlation fails on nets: 41.5% of 9,032 nets over 100 um within 10% of their
  extracted capacitance (90% asked); 200 of 200 paths within 5%. The base stages are
  R13's, so the figure is R13's.

``make views`` wrote the eight hand-off views from R16's database and sign-off's
parasitics, one session per corner, and read each back. The timing check fails
(``r16/views_timing.txt``)::

    CHECK views_timing FAIL 0.382ns 0.020ns (setup of apb_addr[9] at the slow corner, model 5.353 ns against 5.734 ns, optimistic)

The derated input figures are optimistic by up to 0.382 ns (slow), 0.175 ns (fast),
because ``write_timing_model`` drops the derates; without derates the models agree with
sign-off within 51 ps, and the derated outputs within 39 ps. Both misses stand in
``signoff/pending`` with their causes, and ``make signoff`` exits with status 2 on them.

Sign-off at the release commit
------------------------------

A second ``signoff run -j 7`` on R16's layout, in the same clone brought to commit
dae8b92 (records and documents only since be395af), on a folder of its own, 06:30 to
07:50 (check lines in ``r16/release_check_summary.txt``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ric_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with those that R16 wrote to ``runs/signoff.csv``
and every item passed. A CI run shared the machine for its first 25 minutes.

What stays open
---------------

- RC correlation on nets (requirement 4) and the views' timing check, as in R13.
- The worst slow-corner slew (pixel reset tree, 0.549 ns) and the worst hold slack
  (+0.044 ns at the fast corner) carry little margin.

Not checked in this run: the strict antenna deck, and the hand-off views on a top.
