R20: a new layout with the margins of R19
=========================================

R20 is ``make signoff`` of commit 0ce1486 in a clean clone with the locked files beside
it, on 8 threads from an empty build folder. The commit mends the three placement causes
of record R19 and repairs each stage to its margin (1.18, 1.41 and 0.42 ns). The run
started at 07:57 and reached the sign-off command's results at about 11:20. The session
ended before the own checks, the hand-off views, the integration top and the strict
antenna deck had run, so none of them has a figure for R20. The margin check was run
beside it on the same databases (``runs/r20/stage_margins.txt``).

Sign-off
--------

The sign-off command's items as they stood (``r20/signoff_summary_partial.txt``, the
command had not ended, DRC was still running): every item that had finished passed
except three, among them LVS, IR drop, antenna, gate-level simulation and mutants.

- ``slack``: hold misses at 4 endpoints, worst -0.104 ns at the fast corner in both
  modes, ``u_row_buffer/u_rb1/read_data[42]`` to ``u_lane1/u_feed/stage[186]`` ``D``
  (-0.017 ns at the typical corner). Setup is +0.571 ns at the slow corner
  (``u_row_buffer/u_rb3/read_data[1]``), against +0.526 ns in release 1.2, where the
  output clock gate's enable was the worst path (``r20/worst_slack.txt``).
- ``electrical``: 20 pins over the 0.6 ns slew limit at the slow corner, all in the
  lane 3 trunk tree, worst ``clkbuf_leaf_5_clk_lane3_trunk_out/A`` at 0.925 ns.
- ``clocks``: port skew on ``clk_pix`` 0.838 ns at the slow corner against 0.5 ns
  (``u_rst_pix_sync/stage2`` at 2.961 ns, mean 2.123 ns) and 0.565 ns at the typical
  corner.

None of the three was traced. The hold that global route left (-0.304 ns at the fast
corner, 212 endpoints, one buffer inserted, RSZ-0064) is the first place to look for
the first. The second and third are new with the clock gates fixed at the pin before
placement. R20 is not a release, and release 1.2 stays at commit 117aece.

Stages
------

==============  ==================  ======================  ======================
stage           R19 (release 1.2)   R20                     note
==============  ==================  ======================  ======================
after the tree  setup -0.236        setup +0.648            flow SDC, estimates
global route    setup +0.239        setup +0.334            hold -0.304 in R20
base final      setup +0.064        setup +0.607            hold -0.264 in R20
ECO final       setup +0.295        not read                flow SDC, nominal RC
sign-off        not run             setup +0.571, hold      hold -0.104 (fast)
==============  ==================  ======================  ======================

The rule
--------

::

    stage          endpoints   median      p99    worst   margin  below  worst endpoint (stage -> final)
    placement          26913   -0.581    0.823    2.765    1.180     12  u_status_sync/u_sync_clear_request/stage1$_DFF_PN0_/D (4.318 -> 1.554)
    cts                26913    0.029    1.322    2.660    1.410    115  u_status_sync/u_sync_clear_request/stage1$_DFF_PN0_/D (4.213 -> 1.554)
    global_route       26921   -0.012    0.673    2.649    0.420    701  u_status_sync/u_sync_clear_request/stage1$_DFF_PN0_/D (4.203 -> 1.554)
    CHECK stage_margins FAIL 828 0

Split by cause against the base flow's own final database (``r20/rule_by_cause.txt``):
825 of the 828 pairs are on endpoints that the ECO round costs over 0.3 ns (759 such
endpoints, against 365 in R19), the group that the margins set apart. The other 3 are
lane feeds at global route, up to 0.074 ns below their bound. From placement to the
tree R20 lost at most 0.245 ns (``SCE`` of the register file), against 4.316 ns in R19.

Requirement 5 is a miss on R20 and stands in ``signoff/pending``. The ECO round's hold
repair has to move ahead of global route (shift crossings with the shift constraints,
and the hold that global route leaves) before the rule can pass.

Not done or not checked
-----------------------

- The own checks, the hand-off views and their timing checks, the integration top and
  the strict antenna deck were not run on R20. ``runs/signoff.csv`` still holds
  release 1.2's figures.
- The sign-off command had not printed its final line when the record was written.
- The three sign-off misses were not traced, and no ECO was tried on them.
