R19 and T6: stage margins from correlation data
===============================================

R19 is ``make finish eco`` of commit e5f149a (release 1.2's flow) in a clean clone on
8 threads, followed by ``make check-margins``. It is the data behind the margins in
``scripts/stage_margins.csv``. T6 is a trial of the mended flow on 6 threads, run with the
flow's make steps called directly in a scratch variant, through the tree and then on to
the ECO round.

Release 1.2's margins
---------------------

The margins of 4.92, 2.45 and 2.17 ns pass on R19, as they did on R09, whose data set
them (``r19/stage_margins_release12.txt``)::

    stage          endpoints   median      p99    worst   margin  below  worst endpoint (stage -> final)
    placement          26913   -0.698    0.842    4.190    4.920      0  u_apb_regs/apb_rdata[1]$_DFFE_PN0P_/D (7.980 -> 3.790)
    cts                26913    0.009    0.581    1.961    2.450      0  u_status_sync/u_sync_clear_request/stage1$_DFF_PN0_/D (4.310 -> 2.349)
    global_route       26918   -0.035    0.502    1.952    2.170      0  u_status_sync/u_sync_clear_request/stage1$_DFF_PN0_/D (4.301 -> 2.349)

No near-critical endpoint is judged by such margins. An endpoint under 4.92 ns after
placement meets the rule with any extracted slack above zero, and the worst endpoint of
the block, ``u_cg_output/u_cell/GATE``, read +3.579 ns after placement. The flow also
repaired global route to 0 ns, not to its margin.

Causes
------

We compared each stage with the tree, with the base flow's final database and with the
ECO round's (``r19/placement_to_tree_r19.txt``, ``r19/margin_basis.txt``). Losses over
about 0.5 ns fall into four groups, three of them visible between placement and the tree
(340 endpoints over 0.5 ns there):

- APB inputs, up to 4.32 ns to the tree (``apb_rdata[1]``, 7.980 to 3.665 ns). Hold
  repair after the tree strings delay cells on the paths from the APB inputs, whose
  minimum budget of 0 ns meets the 0.6 ns hold uncertainty of ``clk_apb``.
- Root clock gates, up to 3.81 ns (``u_cg_output/u_cell/GATE``, 3.579 to -0.228 ns).
  ``pre_cts.tcl`` moved the gates to the ``clk_pix`` pin after placement, and the enable
  of ``u_cg_output`` then reached it through ``u_input/_484_`` (sg13g2_nand3b_1) over
  0.275 pF at 3.7 ns of slew, against 0.002 pF at placement::

       1    0.275    3.698    2.962    6.791 v u_input/_484_/Y (sg13g2_nand3b_1)
                     3.702    0.112    6.903 v u_cg_output/u_cell/GATE (sg13g2_slgcp_1)

  The ideal clock also gave the gates the registers' 1.89 ns, while after R19's tree they
  see the clock at 0.27 to 0.88 ns.
- Scan bounds into the register file, about 2.0 ns (``SCE`` of the ``clk_apb`` flops,
  14.861 to 12.819 ns, and ``u_rst_apb_sync/stage1`` ``SCD``). The bounds ignore clock
  latency, but after the tree the budget's reference pin brings the pixel tree's
  latency in at launch.
- The ECO round's shift hold pass, 365 endpoints over 0.3 ns against the base flow's
  own final database, up to 1.95 ns (``u_status_sync/u_sync_clear_request/stage1`` ``D``,
  4.301 ns at global route, 2.349 ns final). In shift the two tester clocks are one
  domain, so the crossings get hold checks there that the flow's SDC cuts, and only that
  pass repairs them.

Fix
---

- ``flow/place_repair.tcl`` (``POST_RESIZE_TCL``) repairs setup to the placement margin
  and hold after placement, so the APB delay cells are in the placement's slack.
- ``flow/clock_gates.tcl`` (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) fixes the six gates at the
  pin before global placement. In the pre-tree clock model the gates' ``CLK`` pins get
  0.42 ns, the mean of R19's six, and their ``GCLK`` pins the registers' 1.89 ns, since
  under an ideal clock a pin latency passes on to the registers behind it. The post-tree
  reading unsets both.
- Before the tree, the scan bounds are 1.89 ns shorter (``flow.sdc``, ``scan.sdc``).
- The shift hold cause is not mended.

A first T6 placement set the register pin latencies from ``all_registers -clock_pins``
when the SDC was read at the floorplan. ``scan_replace`` then swapped those flops for
scan flops, and the written SDC carried the latencies on ``SCE`` pins, so the registers
behind each gate took the gate's 0.42 ns (hold -0.581 ns at ``out_data[46]``, 3,805
hold buffers). That version was dropped for the ``GCLK`` latency, and T6 was placed
again.

Placement to the tree
---------------------

===============================  ======  ======  ======  ======
loss from placement to the tree  median  p99     p99.9   worst
===============================  ======  ======  ======  ======
R19                              -0.702  0.715   2.392   4.316
T6                               -0.706  -0.123  0.035   0.213
===============================  ======  ======  ======  ======

T6's worst is ``u_status_sync/u_sync_sticky/stage1[1]`` ``SCD`` (17.140 to 16.926 ns,
``r19/placement_to_tree_t6.txt``). After its tree T6 read setup +0.649 ns and hold
+0.033 ns in the flow's SDC, where R19 read -0.236 ns on ``u_cg_output/u_cell/GATE``.
Placement repair on T6, at 1.10 ns: 798 hold buffers, 475 resized cells, worst setup
-0.104 ns against the clock model (the model adds 0.72 ns of uncertainty).

Margins
-------

``scripts/margin_basis.py`` reads the check's slack files of R19 and the base flow's
final slacks, sets apart the 340 endpoints above and the 365 of the shift hold pass,
and takes the worst loss of the rest (``r19/margin_basis.txt``)::

    stage          set        count   median      p99    p99.9    worst
    placement      all        26913   -0.698    0.842    2.231    4.190
    placement      kept       26229   -0.699    0.120    0.595    1.178
    cts            all        26913    0.009    0.581    0.968    1.961
    cts            kept       26548    0.008    0.534    0.893    1.409
    global_route   all        26918   -0.035    0.502    0.660    1.952
    global_route   kept       26553   -0.038    0.145    0.266    0.414

==============  =========  ============  ==============================================
stage           release    now           set by
==============  =========  ============  ==============================================
placement       4.92       1.18          RB1 ``A_DIN[45]``, 6.687 -> 5.509
clock tree      2.45       1.41          ``u_row_buffer/address_b[7]``, 3.486 -> 2.077
global route    2.17 (0)   0.42          ``u_lane3/u_feed/stage[147]``, 3.453 -> 3.039
==============  =========  ============  ==============================================

The figure in brackets is the margin that the flow repaired to. The flow now repairs to
each table value, and the check fails on any other value. Seen on R19 with a copy of the
configuration that repairs placement to 1.10 ns (``r19/stage_margins_bad_config.txt``)::

    CHECK stage_margins FAIL - 0 (bad_config.mk repairs placement to PLACE_SETUP_SLACK_MARGIN = 1.10 ns, the table has 1.18 ns)

``margin_basis.py`` stops on a slack file with a line that is not an endpoint and a
number (seen on a one-line file, ``x`` and a tab).

The slack files are in ``r19/`` (gzip): the check's four of R19, the base flow's final
database (``slack_base_6_final``) and T6's placement and tree.

Not done or not checked
-----------------------

- The placement margin comes from R19, whose placement lacked the three mends. The
  endpoints set apart are judged again on the next run of the mended flow.
- T6 ran on 6 threads, in a scratch variant with provisional margins (1.10 ns after
  placement, 2.45 after the tree, 0 at global route). It was stopped in its ECO round
  to free the cores for R20, so it gives no final figures.
- The shift hold cause is not mended. Its endpoints stay in the rule.
- The losses of RB1's and RB3's write data at placement were not traced.
- Only the slow corner in the flow's SDC was compared.
