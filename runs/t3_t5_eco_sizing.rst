T3 to T5: ECO trials on sizing room, wire splitting, kept sizes and rounds
==========================================================================

R14 (record ``r14_eco_free_gaps.rst``) left 26 slow-corner slew pins on eight nets.
Its ECO lines showed cells undone after legalizing in every round. Three trials
changed the ECO code step by step. Each ran from a copy of R13's base database in a
checkout of its own, with the ECO stage's recipe run directly. They ran beside R14 and
a CI run, on 7 or 8 threads, so their wall times are not comparable with each other.

======  =========  =======  ===================================================================
trial   commit     threads  change against the one before
======  =========  =======  ===================================================================
T3      c266eb9    7        a driver is sized only where the wider cell fits into the free
                            span of its row; without room its net gets a slew buffer in a
                            free gap; every undone cell is logged by name (FLW-0852)
T4      35e090a    7        a buffer driver's second buffer goes halfway to its loads over
                            the limit instead of at them
T5      4ea163e    8        an undone resized cell keeps its old size for the rest of the ECO
                            (``dont_touch``); three rounds of fixes before the shift round
======  =========  =======  ===================================================================

T3 was stopped after the start of its round 2, once its slew misses showed the cause
that T4 addresses. T4 and T5 ran to GDS.

ECO lines
---------

The round starts, each timed on the extraction of the database that the round before
left, with sign-off's corner scaling (slew misses are the ECO round's own count):

======  ======================================  ======================================  ======================================  ======================================
trial   round 1 start                           round 2 start                           round 3 start                           round 4 start
======  ======================================  ======================================  ======================================  ======================================
R14     setup -0.215, 697 slew misses           setup +0.149, hold -0.005, 23 misses    shift round: setup +0.108, 26 misses    -
T3      setup -0.215, 697 slew misses           setup +0.064, hold -0.015, 33 misses    -                                       -
T4      setup -0.215, 697 slew misses           setup -0.029, hold -0.027, 16 misses    shift round: setup -0.012, 8 misses     -
T5      setup -0.215, 697 slew misses           setup -0.029, hold -0.027, 16 misses    setup -0.013, hold +0.011, 0 misses     shift round: setup +0.032, hold +0.044, 0 misses
======  ======================================  ======================================  ======================================  ======================================

Round 1 of T3, T4 and T5::

    [INFO FLW-0837] eco: 155 driver size steps, 74 drivers without room to grow, 3 macro outputs to buffer
    [INFO FLW-0836] eco: 26 of 26 register clock pins buffered
    [INFO FLW-0851] eco: 3 of 3 macro outputs buffered
    [INFO FLW-0852] eco round 1: sg13g2_inv_2 u_row_buffer/_274_ moved 108.4 um by legalizing, back to its old size and place
    [INFO FLW-0852] eco round 1: sg13g2_buf_2 fanout20029 moved 110.4 um by legalizing, back to its old size and place
    [INFO FLW-0852] eco round 1: sg13g2_dlygate4sd3_1 hold22856 moved 101.5 um by legalizing, taken out
    [INFO FLW-0838] eco round 1: 3 cells moved over 60 um by legalizing were undone

T3 placed 159 slew buffers in round 1 (R14: 87). Its round 2 started with 33 slew misses,
most of them the flow's own buffers driving the input of their new buffer, for example
``u_row_buffer/place17371`` at 0.91 ns (a timing session outside the flow on T3's
round-2 database and extraction): a buffer that still missed got its second buffer at
its loads, so the whole wire stayed on the first one. T4 puts it halfway.

In T4 the same two cells, ``u_row_buffer/_274_`` and ``fanout20029``, were resized by
the setup repair and undone again in round 2, and fanout20266 with them. Their nets are
the 8 pins that T4's sign-off finds. T5 keeps an undone cell at its size from then on;
in its round 2 only ``fanout20266`` and a hold buffer were undone, and in round 3 one
``rebuffer`` cell. T5's round 3 log line::

    [INFO FLW-0837] eco: 0 driver size steps, 1 drivers without room to grow, 0 macro outputs to buffer

Sign-off of T4
--------------

``signoff run --only slack,electrical,clocks,antenna -j 6`` on its own folder::

    PASS  antenna      1 of 1 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_row_buffer/_279_/A1 0.9323 ns (at most 0.6), u_row_buffer/_274_/Y 0.9278 ns (at most 0.6)
    FAIL  slack        36 of 39 items passed
            fail hold/shift/slow_1p08V_125C: -0.35491 ns (at least 0), u_status_sync/pix_reset_acknowledge$_DFF_PN0_/Q to u_status_sync/u_sync_pix_reset_acknowledge/stage1$_DFF_PN0_/D; 4 of 17674 endpoints miss, by 1.141 ns in all
            fail hold/shift/typ_1p20V_25C: -0.28376 ns ...
            fail hold/shift/fast_1p32V_m40C: -0.23098 ns ...
    PASS  clocks       16 of 16 items passed

Setup in ``func`` at the slow corner is +0.532 ns and the worst register clock pin
83.70 ps. The 8 slew pins are the nets of ``_274_`` and ``fanout20029``.

The shift hold miss comes from the shift round's hold repair. On T4's round-3 database,
timed the same way in a session outside the flow, ``repair_timing -hold -hold_margin
0.05 -verbose`` reached -0.478 ns after 10 iterations with 14 buffers, and its final
line reported -0.345 ns. The synchronizer input needs about 0.94 ns more. R14's shift
round met every endpoint with 28 buffers. Commit 2425033 therefore gives each endpoint
that the repair leaves under 0.03 ns a ``sg13g2_dlygate4sd3_1`` in a free gap within
20 um of its pin, where its shift setup slack exceeds 5 ns, in up to four passes. In
the same session on T4's round-3 database, with the threshold at zero, it added 4 delay
cells and the worst hold slack became +0.010 ns; the committed step takes endpoints
under 0.03 ns, and has not yet run inside an ECO stage.

Sign-off of T5
--------------

``signoff run --only slack,electrical,clocks,antenna -j 12`` on its own folder, with the
pending list of the commit after R14 (``t5/signoff_only_summary.txt``, every item in
``t5/checks_detail.txt``)::

    PASS  antenna      1 of 1 items passed, 86 s
    FAIL  electrical   19 of 20 items passed, 159 s
            fail pending/*: nothing fails under the pending row ric_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 275 s
    figures: period_ns=7.299 setup_slack_ns=0.52643 hold_slack_ns=0.044192

Every slew, capacitance and fanout item passes in both modes at all three corners, and
the only failing item is the pending row itself, under which nothing fails any more, so
the row leaves the list.

======================================  ===================  ===================  ===================
sign-off                                R13                  R14                  T5
======================================  ===================  ===================  ===================
setup, ``func`` slow                    +0.018 ns            +0.500 ns            +0.526 ns
hold, fast corner, both modes           +0.013 ns            +0.051 ns            +0.044 ns
hold, ``shift`` slow                    +0.160 ns            +0.166 ns            +0.155 ns
slew pins over the limit, slow corner   214 (1.121 ns)       26 (0.916 ns)        0 (0.549 ns worst)
slew pins, typical / fast corner        12 / 1               1 / 0                0 / 0
capacitance pins over the limit         0                    0                    0 (56.24 fF worst)
register clock pins over 150 ps         2 (158.57 ps)        0 (85.54 ps)         0 (83.73 ps)
antenna                                 pass                 pass                 pass
======================================  ===================  ===================  ===================

The worst slow-corner slew is on the pixel reset tree (``pix_rst_n_buffer_3_0/A``,
0.549 ns), whose nets are kept out of buffering. T5's ECO stage ran 89 minutes on 8
threads (23:25 to 00:54).

A full ``signoff run -j 14`` on T5's layout then ran on a folder of its own (00:59 to
02:05, summary in ``t5/signoff_full_summary.txt``)::

    SIGNOFF FAIL ric_top (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1242, recorded as 1244 (within 0.02)
            fail setup_slack_ns: 0.52643, recorded as 0.017681 (within 0.146)

Every check passes but ``record``, DRC with every deck and the density deck (3,926 s),
LVS, IR drop, the netlist checks, lock, bench, coverage and mutants included. ``record``
compares the run's figures with ``runs/signoff.csv``, which holds R13's, and that run
was made without ``--record``, so the file was left as it was. ``make signoff`` runs
sign-off with ``--record``. The project's own checks and the hand-off views were not run
on T5. T5 is not a
release: its ECO ran from a copied base database, and the commit after it (2425033)
adds the shift round's delay cells, which find nothing to do on a database where the
hold repair meets every endpoint, as T5's did (+0.050 ns in the ECO's own timing).

Why the ECO's setup figure is lower
-----------------------------------

The ECO's last round start read setup +0.032 ns, sign-off +0.526 ns on the same layout. A
timing session outside the flow loaded T5's final database with the slow Liberty that
sign-off reads and compared constraints and parasitics two by two (worst setup, ns):

===================================================  ==========================  ===========================
parasitics                                           ``constraints/func.sdc``    flow's ``6_final.sdc``
===================================================  ==========================  ===========================
sign-off's slow SPEF                                 +0.526                      +0.032
flow's final extraction, capacitance scaled 1.12     +0.526                      +0.032
===================================================  ==========================  ===========================

The parasitics agree; the constraints make the difference. The flow's SDC leaves
``scan_en`` and ``scan_mode`` free with the scan budget, and its worst setup endpoints
are ``SCE`` pins in ``u_lane0`` (``delayed_pixels[9][4]``, ``u_feed/stage[179]``,
+0.03 ns), which ``func`` holds at 0. Under both SDCs the worst hold slack was
+0.155 ns at the slow corner. A first comparison read the file ``6_final_slow.spef`` of
the ECO folder, which is the scaled extraction of the base database that round 1 read,
not of the final one; on the final database it gave -0.046 ns, because its nets do not
carry the ECO's buffers.
