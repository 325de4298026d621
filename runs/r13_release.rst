R13: release build 1.0
======================

R13 is ``make signoff`` on 8 threads in a fresh clone of commit 76e87e6 under
``/var/cache``, with an empty build folder and the locked files beside it, from one
start to its end with no stop. Its only stage input that differs from R12's is the
metal fill of Metal2 and Metal3 (technology note, section Taps and fill). The run began
at 13:30 and the base database reached GDS after 91 minutes. A CI run at low priority
shared the machine during global placement and routing, and the ECO trial T1 (record
``t1_slew_buffers.rst``) ran beside the ECO round and sign-off on 6 threads, so the
wall times below are longer than R12's.

Stages
------

=====================  ========  ===========================================================
stage                  minutes   result
=====================  ========  ===========================================================
global placement       9.2       as R12
placement repair       4.7       reset trees as R12
clock tree             11.6      SRAM clocks joined as in R12
global route           19.5      no overflow; setup +0.239, hold -0.079 ns (fast), as R12
detailed route         32.1      0 violations
final report           6.4       setup +0.064, hold -0.088 ns (flow SDC, nominal SPEF)
ECO round              103       three rounds, the same lines as R12
=====================  ========  ===========================================================

Every stage up to the fill gave R12's figures, line for line: the global route's
timing table, the ECO round's start lines (setup -0.215, -0.027 and +0.017 ns, slew
misses 697, 204 and 214) and the sign-off slack, electrical and clocks figures. At a
fixed thread count the flow repeats exactly, and R12's continued clone built the same
databases as a clean one.

Metal fill
----------

The ECO round's fill placed fewer but larger Metal2 shapes than R12's. A trial on R13's
routed database (``5_route.odb``, before the ECO round) filled it once with the old
rules and once with the new ones:

==========  ===================  ===================  ==================
layer       old rules, 5_route   new rules, 5_route   R13 final (ECO)
==========  ===================  ===================  ==================
Metal2      663,076 um2          842,223 um2          834,997 um2
Metal3      612,402 um2          772,540 um2          764,756 um2
==========  ===================  ===================  ==================

The density deck then read:

==========  ==========  ==========  ============
layer       R12         R13         deck's range
==========  ==========  ==========  ============
Metal1      39.70%      39.70%      35 to 60%
Metal2      34.01%      39.73%      35 to 60%
Metal3      36.23%      41.30%      35 to 60%
Metal4      45.95%      45.95%      35 to 60%
Metal5      51.93%      51.93%      35 to 60%
Activ       37.47%      37.47%      35 to 55%
==========  ==========  ==========  ============

Only the two changed layers moved. The Metal2 and Metal3 fill now reaches 26.7% and
24.4% of the die on its own, and the global maximum of 60% is far off on both.

Sign-off
--------

The command ended::

    PASS  drc          3 of 3 items passed, 5508 s
    SIGNOFF OPEN ric_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` and ``clocks`` read as in R12, with the same pins and figures, and both
stand in the pending list that the run read, so they are open rather than failed. The
18 figures that ``--record`` wrote to ``runs/signoff.csv`` equal R12's, and the
excerpts in ``runs/r13/`` (worst slack per mode, corner and check, and the global
route's congestion) equal those in ``runs/r12/`` line for line. Sign-off took 92
minutes, as long as its DRC decks (5,508 s, against 4,223 s in R12 without the trial
beside it).

Own checks and views
--------------------

``make own-checks`` gave 6 of 7, the same figures as R12: scan flush, four-state reset,
utilization (53.67%), SRAM clock order (29 ps ahead at the closest), idle power
(4.09%) and stage margins (no pair below) pass, and RC correlation fails on nets
(41.5% of 9,032 within 10%; 200 of 200 paths pass). Both figures of requirements 4
and 5 come from this run's own databases: RC correlation compares the per-layer values
of ``tech/layer_rc.csv`` (measured on R09's extraction, ``make tech-rc``) at R13's global
route with R13's final extraction, and the stage margins of
``scripts/stage_margins.csv`` (4.92 ns at placement, 2.45 ns after the tree and
2.17 ns at global route, derived from R09) are checked against every endpoint of R13's
final database (worst losses 4.322, 1.963 and 1.954 ns, as in R12). The repair after
the tree used its margin of 2.45 ns; repair at global route works to zero slack
(implementation note, section Stage margins).
``make views`` wrote the eight hand-off views from R13's database and sign-off's
parasitics, one session per corner, and read each back. The timing check fails as in
R12 (``CHECK views_timing FAIL 0.398ns``, setup of ``apb_addr[11]`` at the slow corner,
5.305 ns in the model against 5.703 ns in sign-off), because ``write_timing_model``
drops the derates. ``make signoff`` ran 316 minutes and exited with status 2 on these
two checks, both in the pending list.

Before and after
----------------

=========================================  ====================  ======================
item                                       R12                   R13
=========================================  ====================  ======================
build                                      continued clone       clean clone, one start
Metal2 density (35 to 60%)                 34.01%                39.73%
Metal3 density (35 to 60%)                 36.23%                41.30%
DRC markers                                1 (density)           0
setup / hold, worst                        +0.018 / +0.013 ns    +0.018 / +0.013 ns
pins over the slew limit, slow corner      214                   214
register clock pins over 150 ps            2 (158.57 ps)         2 (158.57 ps)
verdict                                    FAIL: drc; OPEN:      OPEN: clocks,
                                           clocks, electrical    electrical
=========================================  ====================  ======================

What stays open
---------------

- ``electrical``: 214 pins over 0.6 ns at the slow corner (worst RB1's ``A_REN`` at
  1.121 ns), as in R12. The trial T1 buffers the nets whose strongest driver still
  misses, in free row gaps found before legalizing.
- ``clocks``: 2 register clock pins at 158.57 ps at the typical corner
  (``u_apb_regs/apb_rdata[1]`` and ``[2]``). The ECO log shows the cause: both pins were
  over 0.17 ns at the slow corner and got a clock buffer in rounds 1 and 2, and both
  times legalizing moved the buffer over 60 um and the round took it out again. A
  clock buffer placed in a free gap, as T1 places its slew buffers, is the next fix.
- RC correlation on nets and the views' timing check, as in R12.

Not checked in this run: the strict antenna deck, and the hand-off views on a top.
