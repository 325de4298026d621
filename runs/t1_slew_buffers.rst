T1: ECO trial with slew buffers in free gaps
============================================

The ECO round of R12 and R13 sizes every driver over the slew limit on extracted slew,
but buffers only macro outputs. On R09 the legalizer had moved buffers for standard
cells in the full row-buffer channels far from their drivers, so those nets kept their
strongest driver and 214 pins stayed over 0.6 ns at the slow corner. T1 is the third
attempt at this class, after repair on global-route estimates (R08) and sizing on
extraction (R12).

The trial fixes (``flow/eco_slew_trial.tcl``) differ from the release's in three ways:

- A net that is still over 90% of the limit with its driver at the strongest size gets
  a ``sg13g2_buf_8`` in a free row gap found before legalizing, within 40 um. A driver
  that is not a buffer gets the new buffer beside it, and the buffer takes every load.
  A buffer that still misses gets a second one near its loads over the limit, which
  takes those loads. Macros with their halos, placed cells and hard blockages count as
  taken, and the fillers are out at that point, so the legalizer has nothing to move.
- Register clock pins are read on every net, whatever its signal type, and the
  threshold is 0.15 ns at the slow corner instead of 0.17 ns.
- Each clock pin over the threshold is logged with its slew and net (FLW-0840).

It ran on 6 threads from R13's base database (``make eco
ECO_FIXES_FILE=flow/eco_slew_trial.tcl`` in a checkout of its own, the same two rounds
of fixes and the shift-hold round), beside R13's own ECO round and sign-off.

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

The trial's final database and its sign-off were not reached when this record was
written: in every round the antenna repair ran pass after pass on one net, and each
pass is a full detailed route on 6 threads. Its sign-off figures for ``slack``,
``electrical`` and ``clocks`` are therefore not known yet, and the trial is not part of
release 1.0.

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
