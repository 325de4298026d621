R14: ECO round with every new cell in a free gap, on R13's base stages
======================================================================

R14 is ``make signoff`` on 8 threads at commit 7c87839, whose only stage inputs that
differ from R13's are the ECO round's (``flow/eco.tcl``, ``flow/eco_fixes.tcl``,
``flow/eco_place.tcl``; records T1 and T2 give their reasons). It ran in a fresh clone
at the path of R13's build, with R13's build folder copied in beside it, so that the
stage stamps, which hash the stage inputs and the platform's path, matched and make
reran only the base's final timing report, the ECO stage and what follows. It is not a
build from an empty folder; a clean build of the same commit (R15) was started beside
it, reached the ECO round with the same first line as R14's (setup -0.215 ns, 697 slew
misses) and was stopped there, because R14's sign-off showed that the pending list of
7c87839 still carries the clock row that R14 clears, so its sign-off would fail on that
row.

The ECO stage ran from 21:22 to 23:06 (104 minutes on 8 threads, with up to 23
threads of other runs on the 15 cores). ``make signoff`` was stopped once the sign-off
run had started, and ``signoff run --only slack,electrical,clocks,antenna -j 4`` on a
folder of its own then read the ECO variant (6 minutes). The other sign-off checks
(DRC, LVS, IR drop, netlist checks, own checks, views) were not run on R14.

ECO lines
---------

::

    [INFO FLW-0834] eco round 1 start: setup slow -0.215 fast 2.449, hold slow 0.019 fast -0.074, slew misses 697, capacitance misses 0
    [INFO FLW-0837] eco: 237 driver size steps, 3 macro outputs to buffer
    [INFO FLW-0836] eco: 26 of 26 register clock pins buffered
    [INFO FLW-0851] eco: 3 of 3 macro outputs buffered
    [INFO FLW-0841] eco: 87 slew buffers placed in free gaps (10 of them on the line to the loads), 0 nets without a gap in reach
    [INFO FLW-0838] eco round 1: 8 cells moved over 60 um by legalizing were undone
    [INFO ANT-0002] Found 10 net violations.
    [INFO FLW-0842] eco: 34 new diodes moved beside their gates within 30.0 um, 0 left in place
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0834] eco round 2 start: setup slow 0.149 fast 2.452, hold slow 0.128 fast -0.005, slew misses 23, capacitance misses 0
    [INFO FLW-0837] eco: 22 driver size steps, 1 macro outputs to buffer
    [INFO FLW-0841] eco: 1 slew buffers placed in free gaps (0 of them on the line to the loads), 0 nets without a gap in reach
    [INFO FLW-0838] eco round 2: 7 cells moved over 60 um by legalizing were undone
    [INFO ANT-0002] Found 3 net violations.
    [INFO FLW-0842] eco: 4 new diodes moved beside their gates within 30.0 um, 0 left in place
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0842] eco: 2 new diodes moved beside their gates within 30.0 um, 0 left in place
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0845] eco: diode ANTENNA_294 on u_row_buffer/address_a[0] stays where antenna repair put it
    [INFO FLW-0842] eco: 1 new diodes moved beside their gates within 30.0 um, 1 left in place
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0834] eco round 3 start: setup slow 0.108 fast 2.452, hold slow 0.166 fast 0.049, slew misses 26, capacitance misses 0

Sign-off
--------

Summary in ``r14/signoff_only_summary.txt``, the slow-corner slew list in
``r14/max_slew_func_slow.txt``.

======================================  ===================  ===================
sign-off                                R13                  R14
======================================  ===================  ===================
setup, ``func`` slow                    +0.018 ns            +0.500 ns
hold, fast corner, both modes           +0.013 ns            +0.051 ns
slew pins over the limit, slow corner   214 (1.121 ns)       26 (0.916 ns)
slew pins, typical / fast corner        12 / 1               1 / 0
capacitance pins over the limit         0                    0 (54.41 fF worst)
register clock pins over 150 ps         2 (158.57 ps)        0 (85.54 ps worst)
antenna                                 pass                 pass
======================================  ===================  ===================

The clock class is closed: the 26 clock buffers of round 1 stayed where the free-gap
search put them, and the worst register clock pin is at 85.54 ps. Sign-off therefore
fails the pending row ``ric_top:clocks``, under which nothing fails any more, and the
row leaves the list. The antenna repair now ends with no net left in every round.

The 26 slow-corner pins lie on eight nets. What R14's final database and logs show of
them (7c87839 does not log the undone cells by name, so which cells went back is not
known for R14):

- ``u_row_buffer/_112_`` and ``_117_`` (0.86 and 0.80 ns): ``sg13g2_inv_1`` drivers in
  channel B (``_406_``, ``_413_``) with their one load in channel A, 325 and 352 um
  apart across the macro stack. Both drivers are still at their smallest size and the
  nets have no new buffer. Rounds 1 and 2 undid 8 and 7 cells that legalizing had moved
  over 60 um.
- RB1's ``A_ADDR[0]`` (0.916 ns on its limit of 0.5952 ns) and the other pins of
  ``u_row_buffer/address_a[0]`` (0.69 ns): a ``sg13g2_sdfrbpq_2`` with three loads and
  the diodes that round 2's three antenna passes added.
- ``fanout20029`` into five fanout buffers (0.72 ns): on trial T3, which logs the undone
  cells by name, timing repair resized ``fanout20029`` in every round and legalizing
  moved it 110 um each time.
- ``u_output/entry[529]`` and ``u_row_buffer/u_rb3/read_data[14]`` (0.62 ns).

The next ECO code (commits c266eb9, 35e090a and 4ea163e) sizes a driver only where the
wider cell fits in its row, keeps an undone cell at its old size for the rest of the
ECO, splits a buffer's wire halfway, and runs three rounds of fixes; trials T4 and T5
run it.
