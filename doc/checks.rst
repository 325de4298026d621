Project checks of ric_top
=========================

``ric_top`` is signed off by the installed ``signoff`` command and by seven short
scripts of our own. The scripts cover what the command does not measure: the scan
chains, unknown states after reset, and the targets of the specification that no
sign-off check reads (utilization at the outline, clock arrivals, idle power, RC
correlation and stage margins). They repeat none of the command's checks. The block is
flat, so there is no timing across a hierarchy to check.

Every script prints one result line and exits non-zero on a fail::

    CHECK <name> PASS|FAIL <figure> <limit> (<what was measured, on what>)

A script that cannot finish fails. A missing file or tool, a report without the
section that the script reads, an unparsed netlist line, a crash or a time-out gives
``FAIL`` with the reason in place of the figure. Scratch files and logs go to
``build/checks/``.

Running them
------------

``scripts/scripts.mk`` defines one target a check and ``make own-checks``, which runs
all seven, goes on past a failure and ends with ``N passed, N failed``. The final
database defaults to the ECO round's (``CHECK_FINAL``, ``build/flow/results/ihp-sg13g2/ric_top/eco``)
and the earlier stages to the base flow's (``CHECK_RESULTS``). The RC check is the
exception: it compares the global route with the base flow's own routed database,
because the ECO round adds nets that the global route never saw (run R08, where the
check first stopped on 168 such nets). Every input can be set
on the command line, and ``CHECK_LOGS`` and ``CHECK_WORK`` move the logs and scratch
files. Run A2, whose ECO round is not complete, was checked on its base variant::

    make own-checks CHECK_RESULTS=$PWD/build/pnr/a2/results/ihp-sg13g2/ric_top/base \
        CHECK_FINAL=$PWD/build/pnr/a2/results/ihp-sg13g2/ric_top/base CELL_AREA_UM2=1000000 \
        CHECK_LOGS=build/checks/a2_final CHECK_WORK=$PWD/build/checks/a2_final

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - target
     - script
     - reads (make variables)
     - limit
   * - ``check-scan``
     - ``scan_flush.py``
     - ``SCAN_NETLIST``: 6_final.v, or a database to write it from
     - every chain shifts by exactly its length, lengths within 1%
   * - ``check-reset``
     - ``reset_xcheck.py``
     - the RTL of design.json
     - no unknown control output
   * - ``check-util``
     - ``utilization.py``
     - ``UTIL_DB``: 6_final.odb, ``CELL_AREA_UM2``
     - 53 +- 1% planned at the outline
   * - ``check-clock``
     - ``clock_report.py``
     - ``CLOCK_DB``, ``CLOCK_SPEF``: 6_final.odb and .spef
     - no SRAM clock after its capture flops' clock
   * - ``check-power``
     - ``idle_power.py``
     - ``POWER_DB``, ``POWER_SPEF``: 6_final.odb and .spef, the bench
     - idle at most 15% of load
   * - ``check-rc``
     - ``rc_correlation.py``
     - ``RC_GLOBAL_ROUTE_DB``, ``RC_DB``, ``RC_SPEF``: 5_1_grt.odb, 6_final.odb and .spef
     - 90% of nets within 10%, each of 200 paths within 5%
   * - ``check-margins``
     - ``stage_margins.py``
     - ``MARGIN_RESULTS``: the results folder, ``scripts/stage_margins.csv``
     - no endpoint below an earlier slack less its margin

Timing sessions read the platform copy's Liberty (standard cells) and the kit's SRAM
Liberty of one corner at a time, the database, the SDC that the flow wrote beside it
(the RC check reads the functional mode's SDC instead), and the platform's
``setRC.tcl``.

Scan flush
----------

``scan_flush.py`` reads a flat netlist and walks back from each ``scan_out[i]``
through buffers, inverters and lockup latches to the ``SCD`` pin of the scan flop that
drives it, and on from flop to flop until it reaches ``scan_in[i]``. A chain that
starts at another input, breaks, loops or meets other logic fails the check. So does
a scan flop off the chains with ``SCD`` or ``SCE`` left open.

It then simulates the netlist in Verilator in shift mode: ``scan_en`` and
``scan_mode`` at 1, both resets held high, and both clocks from one 25 MHz tester clock,
in phase. The cells are Yosys ``read_liberty`` models of the kit's typical Liberty. The
clock gate sg13g2_slgcp_1, which ``read_liberty`` leaves out, has a latch model of our
own. The
SRAM is the kit's model with ``FUNCTIONAL``. The testbench
(``scripts/scan_flush_tb.sv``) shifts a random pattern of four chain lengths into all
eight chains and prints ``scan_out`` every cycle. For each chain the script looks for
every shift at which the output repeats the input once the chain has filled. It must
find exactly one, equal to the traced flop count. The chains' lengths must agree to
within 1% of the longest.

Limits: the simulation has no delays, so it cannot see a hold race between the two
clock domains, which is what the lockup latch is for. It flushes the chains and checks
no capture.

Reset check
-----------

``reset_xcheck.py`` builds the RTL of design.json in Icarus (four-state) with the
kit's SRAM model under ``FUNCTIONAL`` and the same clock gate model. The testbench
``scripts/reset_xcheck_tb.sv`` drives every input to an idle value, runs ``clk_pix`` at
7.299 ns and ``clk_apb`` at 20 ns with drifting edges, and asserts both resets 1 ns
after time zero. ``rst_pix_n`` is released about 10 APB cycles later and ``rst_apb_n``
46 ns after it, both between clock edges. From 5 ns after the assertion to 600
``clk_pix`` cycles after the release, it samples ``out_valid``, ``out_sof``,
``out_eol``, ``apb_ready``, ``apb_slverr`` and ``scan_out`` in the middle of every cycle
of both clocks. Any X or Z fails the check.

Limits: the inputs stay idle, so state that only traffic reaches is not tried, and
the netlist is not run. The four-state RTL simulation is optimistic where an ``if`` on
an unknown takes the ``else`` branch.

Utilization
-----------

``utilization.py`` reads a database and sums the standard cells (fill and decap cells
left out) and the macros. The figure judged is the utilization that the outline gives
for the cell area it was sized from (``CELL_AREA_UM2``, from the environment or
``flow/config.mk``): 53% +- 1%, as the specification fixes it. The utilization
measured in the database is printed beside it. A run sized with another cell area must
pass that figure as ``CELL_AREA_UM2`` to the check too.

Clock report
------------

``clock_report.py`` reads the routed database and its SPEF once for each corner
(slow, typical, fast), marks the clocks propagated and removes the OCV derates, so
that the figures are the tree's own. For each clock it reports the earliest, mean and
latest arrival over the register clock pins, and the skew between them. For each of
the eight SRAMs it finds the flops that capture its read data (the endpoints of the
paths from the macro) and compares the macro's clock arrival with theirs.

The judged figure is the specification's rule for the SRAM read path: the macro clock
must not arrive later than the earliest of its capture flops, at any corner. Skew and
insertion delay are reported only, since the command judges the skew at port
registers.

Limits: every corner reads the same nominal SPEF unless sign-off's per-corner files
are given. ``--estimate`` replaces the SPEF by placement estimates for trials on a
database before routing. Its figures mean little.

Idle power
----------

``idle_power.py`` takes the workload run of the testbench (the design.json run named
``workload``, with ``+period_ns`` of ``clk_pix``) and runs it on the netlist of the
database in Verilator. The testbench writes no file, so a generated wrapper
(``build/checks/power/ric_power_tb.sv``) instantiates it and dumps a VCD of ``dut``
between two times. The script runs the workload three times: once whole, where it
must end with ``BENCH PASS`` and print ``FIGURE load_start_ns``, ``load_end_ns``,
``idle_start_ns`` and ``idle_end_ns``, and once for each window. OpenROAD then reads
each VCD (``read_vcd -scope``) and reports power at the typical corner with the SPEF.
At least 95% of the signal pins must get their activity from the VCD. The bench's real
variables are dropped from each VCD first, because ``read_vcd`` takes an identifier
that starts with ``#`` after a real value for a time stamp and stops.

The figure is standard-cell power (total less macros) in the idle window over that in
the load window. The limit is the specification's 15%.

Limits: before the final run the check can take a placed or tree database with
placement estimates (``POWER_SPEF`` empty). Without a tree the clock is ideal, with no
buffers and no slew, so the flops' internal power and the tree's own are far too low
in both windows.

RC correlation
--------------

``rc_correlation.py`` reads the global-route database with the flow's pre-route RC
(``estimate_parasitics -global_routing``, written out as a SPEF) and the final database
with its OpenRCX SPEF, and measures:

- the estimated against the extracted capacitance of every net whose routed length
  exceeds 100 um. At least 90% must lie within 10%.
- the data delay, from the launching clock pin to the endpoint, of the worst path to
  each of the 200 worst endpoints at global route, against the same pins after routing.
  Each must lie within 5%, and a path that is no longer found fails. The endpoints are
  the 200 with the least slack over all path groups. A path from an input port counts
  from the port's arrival.

Both sessions read ``constraints/func.sdc`` with ``::clock_tree_built`` set, as
sign-off times the functional mode, so the paths are those that sign-off judges.
``--sdc`` names another file, and ``--sdc flow`` takes the SDC that the flow wrote
beside each database. The flow's SDC leaves ``scan_en`` free, and on run A2 181 of its
200 worst paths started at that port, which both sign-off modes hold constant.

The script then splits the net error in two. The first figure is the estimate over the
layer values of ``setRC.tcl`` applied to the routed length of each layer, which shows
what the global-route lengths and pin stubs add. The second is those values on the
routed lengths over the extracted capacitance, which shows how far the capacitance per
um of the routed wires departs from the table. It also prints the estimate's error
separately for nets with more and less than half of their extracted capacitance in
coupling. These lines are reported only.

Finally it fits the resistance and capacitance of each layer to the extracted totals of
the long nets, from their routed length per layer and their cuts per via layer, and
writes the table as a candidate for ``tech/layer_rc.csv`` to
``build/checks/rc/layer_rc_fitted.csv``. A metal with under 1% of the routing, or one
that fits below zero, keeps the committed value. The fit uses routed lengths, while the
estimate uses global-route guides, so the candidate corrects the layer values and not
the detours that the guides leave out. The committed table is not this fit. It is
measured by ``make tech-rc`` (technology note, section Per-layer RC).

On the release build R09 the pattern table gave 33.1% of the 7,473 long nets and 192 of
the 200 paths, as on A2. The table now committed was measured on R09's extraction and
gives 38.6% of the nets and 193 of 200 paths on the same databases. The record of the
RC correlation attempts on R09 compares five tables, and none passes both criteria. A
search over per-layer tables stayed far below 90% of the nets (technology note, section
Per-layer RC), so no table that ``setRC.tcl`` can hold is expected to meet the net
criterion. Every figure here comes from databases that the pattern table built.

Stage margins
-------------

``stage_margins.py`` records the setup slack of every constrained endpoint at the slow
corner in four sessions: after placement (placement estimates, ideal clocks), after the
tree (placement estimates, propagated clocks), at global route (global-route estimates)
and on the final database with its extracted SPEF. The earlier stages come from the base
flow's results (``MARGIN_RESULTS``). The final database is the ``6_final.odb`` that lies
beside the SPEF (``MARGIN_SPEF``, the ECO round's by default), because the round's SPEF
names nets that the base database lacks. Each session reads the parasitics first and
then the SDC that the flow wrote beside that database, with the tree flag that the flow
had at that stage. ``--sdc`` reads one SDC of the checkout at every stage instead.

The check counts every pair of endpoint and stage where the extracted slack falls below
the slack at that stage less its margin, and passes at zero. For each stage it prints
the median, 99th percentile and worst of ``slack_stage - slack_final``, the count below
the margin and the endpoint at the worst, and then the ten pairs furthest below. It also
writes a proposal, ``build/checks/margins/stage_margins_proposed.csv``, in which a
stage's margin is its worst loss over all endpoints, rounded up to 10 ps. That proposal
is a figure of the run, not a margin. The margins in ``scripts/stage_margins.csv`` (0.66,
1.05 and 0.63 ns, and 0 at sign-off) come from run R35 by ``scripts/margin_basis.py``,
which reads the check's slack files and sets apart the endpoints whose losses have known
causes other than estimation. The ``source`` column names the run, the endpoints left
out and the endpoint that sets each margin. The implementation note (section Stage
margins) derives them.

Before any timing the check fails when:

- the table lacks a stage, gives sign-off a margin other than 0 or has a negative margin,
- ``flow/config.mk`` does not set ``PLACE_SETUP_SLACK_MARGIN``,
  ``CTS_SETUP_SLACK_MARGIN`` or ``GRT_SETUP_SLACK_MARGIN``, or sets one to a value other
  than its stage's margin.

While timing, it fails when ``read_spef`` names a net or pin that the final database
lacks (STA-1648 to STA-1650), or when a session gives no endpoint slack.

On run R40, the build of release 1.5, which repairs to these margins, the check fails
with 49 pairs, every one of them with 1.859 ns of extracted slack or more
(implementation note, section Stage margins).

Limits: the margins rest on one run, and only the slow corner is judged.

Views timing
------------

``views_ports.py`` compares each hand-off timing model with sign-off's own timing of the
final database at the block's ports, one corner at a time. It runs under ``make views``
(``views-timing-check``) rather than ``make own-checks``, because it reads the views and,
from sign-off's output (``VIEWS_SIGNOFF``), the SPEF of each corner and the worst slacks
of the ``func`` mode.

- The block is read flat in OpenROAD with sign-off's SPEF of the corner and
  ``constraints/func.sdc`` in sign-off's order, with propagated clocks and OCV. Its worst
  setup and hold slack must match sign-off's to 0.5 ps, or the check stops.
- The model is read in OpenSTA as one instance in a harness with the block's ports,
  under the mode's clocks, drivers, loads and derates, with a zero budget on every data
  port.
- Both sides give, for each port and clock, the setup and hold of an input as
  ``write_timing_model`` computes them (the data delay from the port with its driver,
  against the capture clock's latency and the register's own check) and the earliest
  and latest arrival of an output after the launching edge. Only paths launched and
  captured by one clock count. Each side is timed with and without derates.
- The earliest and latest clock arrival at the sinks are compared without derates,
  because the model's clock tree paths carry none and only the top's tree builder reads
  them.

Uncertainty, budgets and the reconvergence credit belong to the path around the block
and are left out on both sides. The figure is the largest difference, model minus
sign-off, over the derated port figures and the clock arrivals of every corner. The
limit is 20 ps, 40% of the 50 ps hold uncertainty, so a model within it leaves the top
most of its hold margin. A port figure that sign-off has and the model lacks fails the
check too. The table of differences by port group goes to
``build/views/work/views_timing/comparison.txt``.

On R09 the check fails at 0.398 ns, on the setup of ``apb_addr[7]`` at the slow corner,
because the models carry no derate (implementation note, section On-chip variation at
the top).

Limits: rise and fall are compared as the worst of the two at each port. The 12 model
figures that ``func`` does not time are listed and not compared, inputs that reach no
register have no figure, and the ``shift`` mode is not compared.

Seen to fail
------------

Each script was run once on a bad input. The inputs were made in ``build/checks/``
and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - bad input
     - result
   * - scan flush
     - the placed database of the first RTL, before stitching
     - ``FAIL - 1% (no stitched chain found)``
   * - scan flush
     - a hand-made netlist of eight 52-flop chains, one of them a flop short
     - ``FAIL 1.92% 1%``
   * - scan flush
     - the same netlist with ``SCE`` of one flop tied low, which the trace does not see
     - ``FAIL``, the pattern out of step on chain 5
   * - reset check
     - ``ric_output.sv`` without the reset of ``out_valid``
     - ``FAIL 40 0``, ``out_valid`` unknown through the reset and the first cycle after it
   * - utilization
     - the placed database of the first RTL with ``CELL_AREA_UM2=1150000``
     - ``FAIL 66.41% 53+-1%``
   * - clock report
     - that database with a delay cell ahead of the clock pin of RB0
     - ``FAIL 1.577ns 0.000ns`` (placement estimates)
   * - clock report
     - an arrival query that crashed OpenROAD (signal 11), before the script was fixed
     - ``FAIL``, with the exit code
   * - clock report
     - the tree of the run ``build/pnr/a1`` (``4_cts.odb``, placement estimates)
     - ``FAIL 0.294ns 0.000ns``: seven of the eight SRAMs clocked after their earliest
       capture flop at the slow corner, RB2 by 0.294 ns
   * - idle power
     - the placed database of the first RTL with the six clock gates held open
     - ``FAIL 44.97% 15%``
   * - RC correlation
     - the flow's gcd example, routed on this platform, with 50 paths
     - ``FAIL nets=12.5%,paths=0/50``
   * - RC correlation
     - run R09 with ``*C_UNIT 1 FF`` in place of ``1 PF`` in the SPEF
     - ``FAIL nets=0.0%,paths=53/200``
   * - RC correlation
     - run A2 with ``--sdc`` naming a file that does not exist
     - ``FAIL -``, with the missing SDC as the reason
   * - stage margins
     - run R09 with every margin at zero
     - ``FAIL 19057 0``
   * - stage margins
     - R09's base ``6_final.odb`` with the ECO round's SPEF beside it
     - ``FAIL - 0``, the SPEF ``names 1722 nets or pins that 6_final.odb lacks``
   * - stage margins
     - a copy of ``flow/config.mk`` with ``PLACE_SETUP_SLACK_MARGIN = 1.10``, on R19
     - ``FAIL - 0``, ``repairs placement to PLACE_SETUP_SLACK_MARGIN = 1.10 ns, the table
       has 1.18 ns``
   * - stage margins
     - a copy of ``flow/config.mk`` without ``GRT_SETUP_SLACK_MARGIN``
     - ``FAIL - 0``, ``does not set GRT_SETUP_SLACK_MARGIN``
   * - views timing
     - the new slow model of R09 with the setup arcs of ``pix_data[10]`` 0.5 ns smaller
     - ``FAIL 0.594ns 0.020ns``, setup of ``pix_data[10]`` optimistic
   * - views timing
     - the new slow model of R09 without the clock-to-output arc of ``out_valid``
     - ``2 port figures in sign-off but not in the model``, then ``FAIL``
   * - views timing
     - ``constraints/shift.sdc`` given as the mode's SDC
     - ``FAIL - 0.020ns``, worst setup slack -0.517 ns in the session against sign-off's
       -0.136 ns
   * - every check
     - ``make own-checks`` before the final run
     - each database check fails on its missing file, ``1 passed, 6 failed``

Results on run A2
-----------------

Run A2 (``build/pnr/a2``) is the first to reach GDS. Its ECO round is not complete, so
every check took the base variant's ``6_final.odb``, ``6_final.v`` and the flow's
one-corner OpenRCX ``6_final.spef`` as the final stage, with ``CELL_AREA_UM2=1000000``
as the run was sized. The record of the own checks on A2 keeps the lines and the
diagnosis.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - check
     - result
     - figures
   * - scan flush
     - ``PASS 0.09% 1%``
     - 8 chains of 1,074 to 1,075 flops, 8,599 scan flops, one lockup latch in chain 7,
       every chain out after exactly its length
   * - reset check
     - ``PASS 0 0``
     - 864 samples, on the RTL
   * - utilization
     - ``PASS 52.80% 53+-1%``
     - measured 52.36%: 986,903 um2 of cells and 566,799 um2 of macros in a core of
       2,967,168 um2
   * - clock report
     - ``FAIL 0.017ns 0.000ns``
     - RB2's clock arrives at 1.891 ns at the slow corner, its earliest capture flop
       (``read_data[47]``) at 1.874 ns. Five more of its 48 capture flops are clocked
       before the macro. The typical corner gives +0.004 ns and the fast corner -0.003 ns.
       ``clk_pix`` reaches its 8,491 registers from 1.588 to 2.314 ns at the slow
       corner, ``clk_apb`` its 109 from 0.924 to 1.060 ns.
   * - idle power
     - ``PASS 3.65% 15%``
     - 4.038 mW idle against 110.710 mW under load (standard cells, typical corner),
       of which the clock network is 2.040 and 36.730 mW
   * - RC correlation
     - ``FAIL nets=33.1%,paths=192/200``
     - 7,473 nets over 100 um, estimated over extracted capacitance from 0.657 to 1.448
       (5% to 95%). Paths under ``func.sdc``, routed over estimated delay from 0.937 to
       1.046, with the 8 misses all from ``out_ready``. The pass of ``make own-checks``
       read the flow's SDC and gave 136 of 200. The figure here is from the script run
       alone on the same files after its SDC changed.
   * - stage margins
     - ``FAIL 1592 0``
     - 1,205 endpoints, each with at least 1.006 ns at the earlier stage and +0.398 ns
       after extraction

None of the three failures comes from the scripts:

- The SRAM clocks were joined to the tree on placement estimates, and RB2's join came
  out 17 ps late after routing.
- Extraction loads each net by its neighbours, and the per-layer values cannot follow
  that. The layer values on the routed lengths put only 34.7% of the long nets within
  10% of extraction, and no per-layer table tried on A2 passed 42.4%. The 8 paths out
  of 5% run through short nets that the estimate charges for whole 7.2 um global-route
  cells and pin stubs.
- The margins cover the endpoints below 1.0 ns. Endpoints with more slack lose up to
  5.15 ns between placement and extraction, and the specification's rule counts them
  too.

Not run yet
-----------

- The ECO round's database, which does not exist yet.
- Extraction at each corner. Every corner of the clock report and the margins read
  the one SPEF of the flow.
- The margins in the flow's repair, and a run that shows them holding.
