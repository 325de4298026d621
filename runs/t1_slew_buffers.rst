T1: ECO trial with slew buffers in free gaps
============================================

The ECO round of R12 and R13 sizes every driver over the slew limit on extracted slew,
but buffers only macro outputs. On R09 the legalizer had moved buffers for standard
cells in the full row-buffer channels far from their drivers, so those nets kept their
strongest driver and 214 pins stayed over 0.6 ns at the slow corner. T1 is the third
attempt at this class, after repair on global-route estimates (R08) and sizing on
extraction (R12).

The trial fixes (``flow/eco_slew_trial.tcl`` at commit 201322a, which became
``flow/eco_fixes.tcl`` at 574a30f) differ from the release's in three ways:

- A net that is still over 90% of the limit with its driver at the strongest size gets
  a ``sg13g2_buf_8`` in a free row gap found before legalizing, within 40 um. A driver
  that is not a buffer gets the new buffer beside it, and the buffer takes every load.
  A buffer that still misses gets a second one near its loads over the limit, which
  takes those loads. Macros with their halos, placed cells and hard blockages count as
  taken, and the fillers are out at that point, so the legalizer has nothing to move.
- Register clock pins are read on every net, whatever its signal type, and the
  threshold is 0.15 ns at the slow corner instead of 0.17 ns.
- Each clock pin over the threshold is logged with its slew and net (FLW-0840).

It ran on 6 threads from a copy of R13's base database, beside R13's own ECO round and
sign-off, with the same two rounds of fixes and the shift-hold round. The ECO stage's
two recipe lines of ``flow/flow.mk`` were run directly in a checkout of their own,
because the stage stamps hash the platform's absolute path and a copied build folder
reruns synthesis. ``make eco ECO_FIXES_FILE=flow/eco_slew_trial.tcl NUM_CORES=6`` runs
the same commands in a clean checkout.

ECO lines
---------

Each line is the round's start, timed on the extraction of the database that the round
before left, with sign-off's corner scaling::

    [INFO FLW-0834] eco round 1 start: setup slow -0.215 fast 2.449, hold slow 0.019 fast -0.074, slew misses 697, capacitance misses 0
    [INFO FLW-0836] eco: 26 register clock pins buffered
    [INFO FLW-0837] eco: 237 driver size steps, 0 drivers buffered
    [INFO FLW-0841] eco: 81 slew buffers placed in free gaps, 11 nets without a gap in reach
    [INFO FLW-0838] eco round 1: 10 cells moved over 60 um by legalizing were undone
    [INFO FLW-0834] eco round 2 start: setup slow 0.103 fast 2.448, hold slow 0.059 fast -0.034, slew misses 45, capacitance misses 1
    [INFO FLW-0836] eco: 2 register clock pins buffered
    [INFO FLW-0837] eco: 21 driver size steps, 0 drivers buffered
    [INFO FLW-0841] eco: 1 slew buffers placed in free gaps, 10 nets without a gap in reach
    [INFO FLW-0838] eco round 2: 12 cells moved over 60 um by legalizing were undone
    [INFO FLW-0834] eco round 3 start: setup slow 0.063 fast 2.450, hold slow 0.159 fast 0.012, slew misses 40, capacitance misses 1

Against the release's ECO round on the same database (R13, lines in its record):

======================================  ===================  ===================
at the start of the shift-hold round    R13                  T1
======================================  ===================  ===================
setup, slow corner                      +0.017 ns            +0.063 ns
hold, fast corner                       +0.004 ns            +0.012 ns
slew misses (ECO's own count)           214                  40
capacitance misses                      0                    1
======================================  ===================  ===================

These are the ECO round's own figures, on the flow's extraction with sign-off's corner
scaling, which reproduced sign-off's slack and slew counts in R12 and R13 (214 slew
pins in both). The buffers cut the slew misses to a fifth and left more setup slack,
because the slow nets also carried slow paths. One net went over its capacitance limit,
and 10 nets found no free gap within 40 um.

The ECO stage ended at 19:41 (about 4.6 hours on 6 threads, most of it antenna
passes: in every round the repair ran pass after pass on one net, and each pass is a
full detailed route). ``signoff run --only slack,electrical,clocks,antenna -j 12`` on
its own folder then gave::

    FAIL  antenna      0 of 1 items passed, 64 s
            fail nets: 1 nets break an antenna rule: u_row_buffer/u_rb0/net18173 on Metal3 at u_row_buffer/u_rb0/u_macro/A_ADDR[5] (ratio 311.20, at most 200.00)
    OPEN  electrical   13 of 19 items passed, 110 s
            fail slew/func/slow_1p08V_125C: 40 pins over; worst ANTENNA_13/A 0.9904 ns (at most 0.6), place16912/A 0.9904 ns (at most 0.6)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_row_buffer/u_rb1/u_macro/A_DOUT[24] 66.2 fF (at most 64)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_row_buffer/u_rb1/u_macro/A_DIN[23] 0.505 ns (at most 0.476)
    PASS  slack        39 of 39 items passed, 111 s
    OPEN  clocks       14 of 16 items passed, 221 s
            fail slew/func/typ_1p20V_25C: 158.51 ps (at most 150), u_apb_regs/apb_rdata[1]$_DFFE_PN0P_/CLK; 2 of 8600 pins over

======================================  ===================  ===================
sign-off                                R13                  T1
======================================  ===================  ===================
setup, ``func`` slow                    +0.018 ns            +0.473 ns
hold, fast corner, both modes           +0.013 ns            +0.012 ns
slew pins over the limit, slow corner   214 (1.121 ns)       40 (0.990 ns)
slew pins, typical / fast corner        12 / 1               1 / 0
capacitance pins over the limit         0                    1 (66.2 fF on 64)
register clock pins over 150 ps         2 (158.57 ps)        2 (158.51 ps)
antenna                                 pass                 1 net (ratio 311)
======================================  ===================  ===================

The free-gap buffers cut the slew misses to a fifth and left more setup slack. They
did not clear the class, and the trial broke two things that R13 passes. Sign-off finds
one antenna net, ``u_row_buffer/u_rb0/net18173`` into RB0's ``A_ADDR[5]``, and the
ECO round's own check found one net after each of its passes (its log does not name
the net). RB1's ``A_DOUT[24]`` now carries 66.2 fF. The other
sign-off checks (DRC, LVS, IR drop, the netlist checks) were not run on T1, so it is
not a candidate for a release as it stands.

Cause of the clock pins
-----------------------

The new log lines show the two register clock pins that sign-off still finds in R12 and
R13. ``u_apb_regs/apb_rdata[1]`` and ``[2]`` are at 0.226 and 0.224 ns at the slow corner
at the start of round 1, over either threshold, and at 0.283 and 0.281 ns at the start
of round 2. Both rounds gave them a clock buffer, and in R13's final database both flops
hang on ``clknet_4_9__leaf_clk_apb`` again, while 23 other clock buffers stayed. The
round had taken the two buffers out after legalizing moved them over 60 um. The clock
buffers are placed on their flop and left to the legalizer, unlike the slew buffers of
this trial. Placing them in a free gap as well is the next step, and lowering the
threshold does not reach these two pins.
