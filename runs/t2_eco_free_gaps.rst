T2: ECO trial with diodes at the gate and every new cell in a free gap
======================================================================

T1 (record ``t1_slew_buffers.rst``) cut the slow-corner slew pins from 214 to 40 but
left three things open or new: an antenna net into RB0's ``A_ADDR[5]`` (ratio 311),
RB1's ``A_DOUT[24]`` at 66.2 fF, and the two ``clk_apb`` register clock pins of
``apb_rdata[1]`` and ``[2]`` at 158.51 ps. T2 ran the fixes of commit 574a30f, where
T1's fixes became the ECO round's default (``flow/eco_fixes.tcl``) with these changes,
each from a line of T1's logs or sign-off:

- Antenna diodes. ``repair_antennas`` legalizes its diodes itself, outside every group,
  so a diode for a gate in a row-buffer channel is pushed out of the channel's
  exclusive region. The diodes for RB0's ``A_ADDR[5]`` sat above RB0, at y = 1062 um,
  130 um from the pin at (1124.5, 932.3) on the far side of the macro: six of them in
  R13's final database and seventeen in T1's, one more from each antenna pass. The
  net's Metal3 from the pin never reached them. Each new diode now goes into the
  nearest free gap within 30 um of the pin that ``check_antennas`` names, joins that
  place's channel group, and its net loses its wires and is routed again
  (``flow/eco_place.tcl``). On T1's final database one pass of this cleared the net:
  the diode went to (1124.16, 918.54), 13.8 um below the pin, and ``check_antennas``
  then found no violation (a test script outside the flow, 9.7 minutes on 7 threads, not kept in the repository).
- Register clock-pin buffers are ``sg13g2_buf_8``, a tree cell, in a free gap within
  20 um of the flop (40 um where nothing is nearer), instead of ``sg13g2_buf_16`` on the
  flop left to the legalizer, which moved those of ``apb_rdata[1]`` and ``[2]`` over
  60 um in both rounds of R12 and R13.
- SRAM outputs within 10% of the 64 fF limit of the SRAM's slow Liberty count as over,
  since the ECO round's scaled extraction read ``A_DOUT[24]`` under the limit where
  sign-off read 66.2 fF. Their buffers take a free gap within 40 um of the pin.
- A slew net with no free gap within 40 um of its driver gets its buffer on the line
  from the driver to its loads over the limit, 40, 80 or 120 um from the driver.

It ran from a copy of R13's base database on 7 threads in a checkout of its own, with
the ECO stage's recipe run directly (the stage stamps hash the platform's absolute
path, so a copied build folder reruns synthesis).

ECO lines
---------

::

    [INFO FLW-0834] eco round 1 start: setup slow -0.215 fast 2.449, hold slow 0.019 fast -0.074, slew misses 697, capacitance misses 0
    [INFO FLW-0837] eco: 237 driver size steps, 3 macro outputs to buffer
    [INFO FLW-0836] eco: 26 of 26 register clock pins buffered
    [INFO FLW-0851] eco: 3 of 3 macro outputs buffered
    [INFO FLW-0841] eco: 83 slew buffers placed in free gaps (6 of them on the line to the loads), 4 nets without a gap in reach
    [INFO FLW-0838] eco round 1: 7 cells moved over 60 um by legalizing were undone
    [INFO ANT-0002] Found 15 net violations.
    [INFO GRT-0015] Inserted 33 diodes.
    [INFO FLW-0842] eco: 33 new diodes moved beside their gates within 30.0 um, 0 left in place
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0834] eco round 2 start: setup slow 0.136 fast 2.451, hold slow 0.123 fast -0.013, slew misses 37, capacitance misses 0
    [INFO FLW-0836] eco: 0 of 0 register clock pins buffered
    [INFO FLW-0841] eco: 2 slew buffers placed in free gaps (0 of them on the line to the loads), 5 nets without a gap in reach

======================================  ===================  ===================
at the start of round 2                 T1                   T2
======================================  ===================  ===================
setup, slow corner                      +0.103 ns            +0.136 ns
hold, fast corner                       -0.034 ns            -0.013 ns
slew misses (ECO's own count)           45                   37
capacitance misses                      1                    0
register clock pins over 0.15 ns        2                    0
antenna passes in round 1               5 (1 net left)       1 (none left)
======================================  ===================  ===================

Round 1 with its antenna pass took 29 minutes against about 90 in T1.

Stop in round 2
---------------

Round 2 stopped in its placement check::

    [WARNING DPL-0008] Region placement check failed (1).
     ANTENNA_260
    [ERROR DPL-0033] detailed placement checks failed.

``ANTENNA_260`` spanned x = 820.32 to 821.76 um, across the west edge of channel A's
region at 820.89 um; the free-gap search knew rows, cells, halos and blockages but not
the regions. Commit 7c87839 makes the regions' upright edges split the gaps and closes
a row that a level edge cuts, so a new cell lies wholly inside or wholly outside a
region. The same diode target then gives a gap at x = 819.36 um, west of the edge.

The five nets without a gap are driven by ``sg13g2_nor2_2`` cells of the row buffer's
shared logic, for example ``u_row_buffer/_311_`` in channel B with its load in channel
A: the line between them crosses RB1 and RB2, where there are no rows. The nearest gap
to ``_311_`` is 47 um away, so the same commit gives such a net a buffer within 100 um of
its driver when the line has none.

T2 was not run further. Its fixes with both changes are those of the build R14.
