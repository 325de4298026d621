RC correlation on R26: trace and trials T7 and T8
=================================================

Requirement 4 compares the global-route estimate with the extraction of the routed
block. On run R26 (``make signoff`` of commit 4304d57, clean clone, empty build folder)
the project's check reads::

    CHECK rc_correlation FAIL nets=38.7%,paths=188/200 nets>=90%,paths=200/200 (8884 nets over 100 um, paths under func.sdc, 5_1_grt.odb against 6_final.odb)

Release 1.2 (R18) read 41.5% of 9,032 nets and 200 of 200 paths. This record traces
the paths that miss, on R26's own databases (base variant ``5_1_grt.odb``,
``6_final.odb`` and ``6_final.spef``, slow corner, ``constraints/func.sdc``), and
gives two trials of a mend at global route. The scripts are in ``r26/scripts``
(``rc_arcs.tcl``, ``rc_upsize.tcl``, ``rc_split.py``) and the figures in
``r26/rc_trace.txt``. None of this changed the flow.

Which paths miss
----------------

All twelve paths over 5% start at ``u_row_buffer/pair_select`` and end at the lane
feeds' ``stage`` registers. Routed delay is 5.1% to 13.0% over the estimate, always
late, and none of the other 188 paths is more than 1.4% early or 5% late. Path 15
(into ``u_lane3/u_feed/stage[97]``) is 5.575 ns estimated and 6.259 ns routed. Stage by
stage, every net of the path carries more capacitance after routing, and the loss
gathers where weak cells drive long nets:

- ``place17192`` (sg13g2_buf_1) drives 812 um: 0.636 ns becomes 0.715 ns.
- ``_571_`` (sg13g2_a21oi_2) then sees 0.82 ns of slew in place of 0.72 ns and drives
  381 um: 0.654 ns becomes 0.812 ns.
- ``place18009`` (sg13g2_buf_8) drives a net of 2,226 um: its wire delay to
  ``place18002`` goes from 0.197 ns to 0.277 ns.

The nets of these paths are estimated at 0.72 to 0.92 of their extracted capacitance,
with 37% to 63% of it in coupling. The one exception is ``net16767``, at 1.20. Most of
their length is on Metal4 and Metal5, across the row-buffer stack. By unit, the row
buffer's long nets are the worst of the block:

===============  ==========  =============  ============  ==================
long nets        count       within 10%     median ratio  median coupling
===============  ==========  =============  ============  ==================
all              8,884       38.7%          0.983         0.37
row buffer       1,047       24.5%          0.831         0.50
lanes            3,842       42.5%          1.053         0.32
output unit      1,541       40.0%          0.946         0.39
top level        1,474       33.0%          0.918         0.41
clock            835         46.0%          1.012         0.35
===============  ==========  =============  ============  ==================

The per-layer values of ``tech/layer_rc.csv`` carry the block's average coupling, and
these nets run in the densest part of the layout. The same tree was already among the
misses on R09 (record ``rc_correlation_attempts.rst``, attempt 4), where ``pair_select``
paths into ``u_lane3/u_feed/stage[164]`` and ``[165]`` were off by more than 5%.

Why they are among the 200 now
------------------------------

At global route, R26's 200 worst paths have 0.61 ns to 1.13 ns of slack. The
``pair_select`` paths lead that list, still driven by the sg13g2_buf_1 and buf_2 stages
that placement gave them. Some of those stages are over the 0.6 ns slew limit even on
the estimate, at 0.87 ns for ``place17192/X``. The global route ends with 65 drivers
over the limit. Release 1.2 repaired setup after the tree to a margin of 2.45 ns, and
the flow now repairs to 1.41 ns there and to 0.42 ns at global route (commit 0ce1486,
the margins of requirement 5). Paths with 0.42 ns to 2.45 ns of slack are therefore no
longer strengthened before routing. R18's databases are not on this machine, so we
could not check that its 200 paths left the ``pair_select`` tree out. That part is
inferred from the margins and not measured.

Sizing does not move the ratio
------------------------------

``rc_upsize.tcl`` upsizes, in both sessions, every driver that reads over the slew
limit at global route and has a larger size: 25 of the 65. It then times the same 200
paths again. Path 15 became 0.60 ns faster on the estimate and 0.69 ns faster routed,
but its ratio stayed at 1.12. The count stayed at 188 of 200, with the same twelve
paths. The error sits in the wire capacitance of the coupled nets, not in the drivers,
so stronger cells on these nets would only take the paths out of the worst 200.

Trials T7 and T8: slew repair on the full route
-----------------------------------------------

Both trials started from R26's ``4_cts.odb`` and ran the flow's global-route stage
(ORFS ``do-5_1_grt`` with ``flow/config.mk``, 4 threads), each with one change to
``flow/post_global_route.tcl``:

- **T7** runs ``repair_design`` ahead of the setup and hold repair that follows the
  first full route. It found 57 slew violations and added 53 buffers in 61 nets. The
  last full route then ended with one track of overflow on Metal5, in the global-route
  cell (849.6, 828.0) to (856.8, 835.2), and the stage stopped (GRT-0116).
- **T8** keeps the committed steps and adds ``repair_design`` after the last full route,
  followed by a third full route. It found 53 slew violations and added 53 buffers in
  57 nets. The third route ended with 8 overflows: 3 on Metal3 and 5 on Metal5, at
  x = 850 um and x = 1,340 to 1,382 um, y = 828 to 928 um.

All of these cells lie in the 110 um channel between RB2 (top at y = 821.6 um) and
RB0 (bottom at y = 932.3 um), at its west end, just inside the stack's edge at
x = 820.9 um, and near its east end (x = 1,417.4 um). That channel's ends had no spare
track before. Neither trial reached detailed routing, so neither has an RC figure.

Outcome
-------

The misses come from coupled long nets of the row buffer's ``pair_select`` tree. The
estimate reads them 8% to 28% low. The lower repair margins since commit 0ce1486
leave them weakly driven, which puts them among the 200 worst paths at global route.
Upsizing their drivers leaves the ratio as it is. Buffering them at global route
overflows the channel between RB2 and RB0. No flow mend was found that stays within
the rules of the task: the check, its limits, its paths and nets, the layer table and
the stage margins stay unchanged. Requirement 4 stays a listed miss. On the run of
record R29 it reads the same figures as R26, because R29 keeps R26's stages up to the
base flow's final database.

Not done:

- A floorplan with more room at the ends of the RB2 to RB0 channel, and a non-default
  spacing rule on the tree's long nets. Either changes the floorplan or the routing of
  the densest channel, and needs a layout of its own.
- The fast corner and the shift mode.
