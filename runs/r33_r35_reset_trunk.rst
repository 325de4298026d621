R33 to R35: the pixel reset trunk's slew, and release build 1.4
=================================================================

R31, the first clean build of the flow with repair on a trial global route (commit
11dbe97, record ``r31_r32_flow_runs.rst``), failed sign-off's ``electrical`` item on one
pin, in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst pix_rst_n_buffer_4_0/A 0.7068 ns (at most 0.6)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst pix_rst_n_buffer_4_0/A 0.6161 ns (at most 0.6)

The pin is the one load of the pixel reset tree's trunk ``pix_rst_n_5_0``, which runs
from the sg13g2_buf_16 beside the bypass gate at the west edge to the tree's top buffer
at the sinks' centroid, 1,475 um away. The ECO round keeps every reset net out of
buffering, so that the trees keep their balance, and the trunk's driver was already
the largest buffer.

- **R33** is ``make signoff`` of commit cc76fa2, which put repeaters into the reset
  trees at placement. It stopped in the global-route stage.
- **R34** is ``make signoff`` of commit 2607007 (R31's flow) in a fresh clone. Its base
  flow rebuilt R31's up to the detailed route. The run was stopped in the finishing
  stage, and resumed with ``flow/eco_fixes.tcl`` of commit ffcb01c, so that its ECO
  round, sign-off and own checks are a trial of that commit on R31's base flow.
- **R35** is ``make signoff`` of commit ffcb01c, on 8 threads, in a fresh clone under
  ``/var/cache`` with an empty build folder and the locked files beside it, from one
  start to its end. It is release build 1.4.

R33: repeaters at placement
---------------------------

Commit cc76fa2 gave every level of the reset trees above the leaves whose farthest load
lay over 600 um from its buffer the same number of repeaters in front of each load. On
R31's global placement the pixel trunk took 2 repeaters (1,435 um span), level 4 took 4
(811 um), level 3 took 14 (892 um) and the APB trunk 3 (1,996 um), and every tree net
read 0.237 ns or less on placement estimates.

The repeaters change the placement from the reset tree on. R33's global-route stage
inserted 148 diodes in the diode-only antenna repair ahead of the full route
(``flow/post_global_route.tcl``) and then stayed in FastRoute's maze routing of the
changed nets (``grt::FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::repairAntennas``, read with gdb) for over an hour. R31 passed that step
in seconds. The run was stopped. The stall repeated, each time after the same 148
diodes:

- from R33's tree database, in the stage's recipe on 8 threads and on 4 threads;
- in a session of its own from the database saved just before the repair, after a full
  global route, with five congestion rounds and overflow allowed (the flow's setting),
  with no congestion rounds, and with overflow not allowed.

With the antenna repair moved after the stage's last full route instead, that route
ended with 16 overflows (GRT-0116). Commit 13b79fe reverts cc76fa2.

R34: the trunk on R31's base flow
---------------------------------

R34's base flow repeated R31's figures: at global route setup +0.595 ns and hold
-0.030 ns (slow) and -0.165 ns (fast). Its detailed route takes the trunk over
2,555 um (Metal5 1,261 um, Metal4 577 um, Metal3 505 um, Metal2 211 um), 1.7 times the
distance between its ends, and the top level's net ``pix_rst_n_4_0`` over 2,732 um.
The wire sets the trunk's slew, so no stronger driver mends it.

Commit ffcb01c buffers the trunk in the ECO round's last round only, after that round's
hold repair under the shift constraints: a reset net with a single load whose load
reads over 90% of the slew limit gets a ``sg13g2_buf_8`` in a free gap within 40 um of
its midpoint, and keeps its ``dont_touch``. The earlier rounds stay as they were. R32
had let such a trunk take a slew buffer in every round (commits ab9890a and 875c26c,
reverted at e36618c); its later rounds then diverged from R31's and sign-off failed on
11 pins of ``pix_rst_n_4_0``. R34's rounds 1 to 3 give R31's figures at every round start and the same counts of
rerouted nets and added cells, and the last round buffers the trunk (``r35/eco_rounds.txt`` holds R35's lines, which are the
same)::

    eco round 4 start: setup slow 0.516 fast 2.309, hold slow 0.178 fast 0.051, slew misses 1, capacitance misses 0
    eco: reset trunk pix_rst_n_5_0, 0.707 ns at its load, buffered halfway by eco_reset_trunk_buffer_0
    eco round 4: 48 nets rerouted, 26 cells added

R31's last round rerouted 46 nets and added 25 cells. R34's sign-off ended
``SIGNOFF PASS ric_top: 29 passed``.

The trunk's pins at the slow corner, from a timing session outside the flow on R34's
final database with sign-off's slow-corner SPEF and ``constraints/func.sdc``
(``r35/reset_trunk.txt`` has the same session on R35)::

    pix_rst_n_5_0                  752.89 um (Metal3 649.08, Metal2 103.81)
      pix_rst_n_buffer_5_0/X       0.0740 ns
      eco_reset_trunk_buffer_0/A   0.0936 ns
    eco_reset_trunk_buffer_0_net   747.86 um (Metal5 498.54, Metal3 143.40, Metal4 73.03, Metal2 32.89)
      eco_reset_trunk_buffer_0/X   0.1342 ns
      pix_rst_n_buffer_4_0/A       0.1685 ns
    pix_rst_n_4_0                  2,016.18 um, worst load pix_rst_n_buffer_3_3/A 0.2507 ns

The two halves are routed without the detour: 1,501 um in all.

R35: release build 1.4
----------------------

R35's stages repeat R34's: its base flow's databases are the same files, byte for byte,
up to the base flow's ``6_final.def``, and its ECO round's extractions at the starts of
rounds 2 to 4 differ from R34's only in their date line. Its last round's routing and the
decap and fill steps after it differ in places (110 hunks of the net section of
``6_final.def``, the same netlist), so R35's figures below are its own.

Sign-off ended (``r35/signoff_summary.txt``)::

    SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` reads not applicable because the run writes the record (``--record``). The
recorded figures are in ``runs/signoff.csv``, copied from the clone. The items, from
``r35/checks_detail.txt`` and ``r35/worst_slack.txt``:

- ``slack``: setup +0.516 ns (``func``, slow, ``u_row_buffer/pair_select`` to
  ``u_lane1/u_feed/stage[115]``). Hold +0.0504 ns at the fast corner in ``shift`` and
  +0.0508 ns in ``func``, +0.178 ns at the slow corner. Shift setup +6.002 ns. Recovery
  +3.450 ns in ``func`` and +34.67 ns in ``shift``.
- ``electrical``: no pin over a limit. The worst slew is 0.586 ns at the slow corner
  (``eco1_clock_buffer_3/A``) and the worst capacitance 57.08 fF (RB2's
  ``A_DOUT[26]``). The trunk's load ``pix_rst_n_buffer_4_0/A`` reads 0.169 ns
  (``r35/reset_trunk.txt``).
- ``clocks``: the worst of the 8,600 register clock pins reads 86.54 ps at the typical
  corner. The ``clk_pix`` port skew is 0.440 ns at the slow corner (limit 0.5 ns) and
  ``clk_apb``'s 0.308 ns (limit 0.6 ns).
- ``ir``: 1.62% on VDD and 0.81% on VSS. DRC: no marker in any deck; Activ 37.46%,
  Metal1 39.71%, Metal2 39.58%, Metal3 41.46% (``r35/drc_summary.txt``).
- ``antenna``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``mutants`` (100%
  and 90%) and ``coverage`` (lines 100%, branches 99.2%) pass.

Compared with R31, only ``electrical`` changed its verdict. Setup is the same, and hold
at the fast corner 0.5 ps lower in ``shift``.

The run took 2 h 41 min from its start to the end of sign-off, beside R34 on the same
machine.

The own checks on R35:

====================  ======  ====================================================================
check                 result  figure
====================  ======  ====================================================================
scan_flush            PASS    8 chains of 1,074 to 1,075 flops, each shifts by its length
reset_xcheck          PASS    no unknown control output in 864 samples
utilization           PASS    54.03% measured in the ECO round's ``6_final.odb``
clock_report          PASS    every SRAM clock ahead of its capture flops (26 ps at the closest)
idle_power            PASS    4.00% (4.684 mW against 117.212 mW)
rc_correlation        FAIL    39.5% of 8,889 nets within 10%; 200 of 200 paths within 5%
stage_margins         FAIL    159 pairs (11 placement, 1 tree, 147 global route)
====================  ======  ====================================================================

RC correlation reads as on R31 (``r35/rc_correlation.txt``): the 200 worst paths at
global route are routed at 0.954 to 1.013 of their estimated delay, and 39.5% of the
nets are within 10% of their extracted capacitance. The stage margins
(``r35/stage_margins.txt``) fail with 159 pairs. The worst is
``u_rst_apb_sync/stage1`` ``SCD``, 0.873 ns below its global-route bound. Fourteen pairs
end under 1.85 ns of extracted slack, all lane feed registers, at 0.878 to 1.836 ns and
up to 0.201 ns below their global-route bound (``runs/r35/near_critical.py`` on the
check's slack files). Both checks stay listed in ``signoff/pending``.

Views, integration top and strict antenna deck
----------------------------------------------

``make signoff`` runs these after the own checks. On R35 they had not finished when this
record was written. On R34 (``r34/``), whose final database differs from R35's in the
routes named above:

- **Views timing: FAIL.** No model figure is optimistic, but the hold of ``apb_addr[4]``
  on ``clk_apb`` reads 0.052 ns pessimistic (model 0.703 ns, flat 0.755 ns), over the
  50 ps that an unlisted figure may have. R31 read the same. It is not listed and was
  not traced.
- **Integration top: PASS.** 272 pins routed without overflow or violation, worst
  pessimism 0.238 ns on the listed ``pix_data[87]`` hold.
- **Strict antenna deck: FAIL.** 78 markers: 32 at the three pins listed in
  ``signoff/pending``, and 46 at 10 gates in the row-buffer stack, ratios 210.6 to
  263.2, as on R31. They were not traced to their nets, and none is listed.
