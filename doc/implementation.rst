Implementation of ric_top
=========================

``ric_top`` is built flat with OpenROAD-flow-scripts from the platform copy that the
technology set-up writes. The flow's own files are ``flow/config.mk`` (settings by
stage), ``flow/floorplan.py`` (outline, macros, pins, keep-outs), the Tcl hooks that
stitch the scan chains, build the clock root and join the SRAM clocks, the ECO script
and the make fragment ``flow/flow.mk``. Constraints are in ``constraints/``, one SDC a
mode. This note gives the sizes and the reasons behind them. The specification
(section Floorplan) gives the plan that they implement.

The flow described here is that of release 1.5. Its build is run R40 (``make signoff`` of
commit 94853ce, record ``runs/r36_r41_sram_diodes.rst``). A figure that names an earlier
run is that run's, and is kept where it gave the reason for a setting.

Outline
-------

The die is a 1.6:1 landscape rectangle, and the core holds standard cells plus macros
at 53% utilization. Both follow from one figure, ``CELL_AREA_UM2`` in
``flow/config.mk``, the cell area expected after scan, tree and repair.
``flow/floorplan.py outline`` turns it into ``DIE_AREA`` and ``CORE_AREA``:

- The core must hold (``CELL_AREA_UM2`` + 566,799 um2 of macros) / 0.53.
- The core is a whole number of 3.78 um rows high, and the die adds 22.68 um (six
  rows) above and below. The floorplan tool snaps the core's lower edge to a row
  multiple, so a smaller margin would move it.
- The die width is 1.6 times its height, rounded to the 0.48 um site, and the core is
  22.56 um (47 sites) in from each side.
- The smallest row count that holds the target wins.

The figure was fixed at RTL freeze from run A2, the first pass to GDS, which routed
986,903 um2 of cells:

======================  ==========================
quantity                value
======================  ==========================
cell area (planned)     1,000,000 um2
macro area              566,799 um2
core needed             2,956,225 um2
die                     2237.76 x 1398.60 um (1.6:1)
core                    2192.64 x 1353.24 um (358 rows)
utilization, planned    52.8%
utilization, A2 routed  52.4%
======================  ==========================

A smaller die of 980,000 um2 (52.95% with A2's cells) did not route, because two
TopMetal1 strap columns then fell inside channel B (run R06). ``scripts/check_floorplan.py``
fails when the planned utilization leaves 53% by more than one point, and when the
cells already placed use more than 54% of the core, since the tree and repair are
still to come.

Macros
------

The eight RM_IHPSG13_1P_256x48_c2_bm_bist macros are found by master and instance
name (``u_row_buffer/u_rbN/u_macro`` and ``u_laneN/u_recon_store/u_sram/u_macro``,
with ``.`` or ``/`` between the levels), never by a fixed full name.

The row buffers form a stack in the centre column. From the north: RB0 (R0, pins
down), channel A, RB2 (MX, pins up), RB1 (R0, pins down), channel B, RB3 (MX, pins
up). Each channel is 24 rows (90.72 um) between two 10 um halos, 110.72 um in all.
The channels' rows line up with the core rows, which leaves 3.26 um between RB2 and
RB1, too little for a row. The stack is 700.82 um high and is centred on the core, so
each side column is 725.6 um wide.

The reconstruction stores sit in the outer corners, pins towards their lane: RC0
(lane 0) north-west in R0, RC1 south-west in MX, RC2 north-east in R0, RC3 south-east
in MX. They are flush with the core's top or bottom edge and within one track step of
its side, so no row narrower than a site is left beside them.

=========  ======  ============================  ============================
macro      orient  lower left (um)               pin edge faces
=========  ======  ============================  ============================
RB0        R0      748.41, 886.96                channel A
RB2        MX      748.41, 657.46                channel A
RB1        R0      748.41, 535.42                channel B
RB3        MX      748.41, 305.92                channel B
RC0        R0      22.65, 1166.42                lane 0, south
RC1        MX      22.65, 22.68                  lane 1, north
RC2        R0      1473.75, 1166.42              lane 2, south
RC3        MX      1473.75, 22.68                lane 3, north
=========  ======  ============================  ============================

The macro's Metal2 pins are 0.26 um wide and their x positions do not follow the
0.48 um track pitch. We shift each macro by up to one track step to the x that centres
the most connected pins on a track, which is 40 of 264 for this pin pattern. The
router reaches the others off-centre. Every position is on the 5 nm manufacturing
grid.

The database keeps a halo as an ordered box, so a macro cannot have 10 um on its
bottom edge and none on its top. Every macro therefore gets 10 um on both its top and
bottom edges. The extra halo faces the core edge or the next macro in the stack, where
there are no rows to lose except 10 um above RB0 and below RB3.

The short sides get 8 um, one global-route cell (7.2 um). Without it, cells abutting
the east side of the stack put their pins into the last global-route cell over the
macros, which the macro covers to 86% and which has no capacity left after the layer
adjustments. Global routing then ended with 27 cells of overflow, every one in that
column (run A2, first attempt).

Every SRAM input with a signal net gets an antenna diode (``sg13g2_antennanp``) in front
of its pin, 1,736 in all. ``flow/sram_diodes.tcl`` runs right after global placement,
puts each diode in the nearest free gap within 40 um of its pin and fixes it there, so
the placement's repair and legalization place the other cells around it. Added at
global route instead, the diodes met full channels, and the legalizer left half of them
over 20 um from their pins. ``check_antennas`` passes an SRAM input once a driver or
diode joins its net on any layer. The strict antenna deck counts each layer's metal
until a diffusion joins on that layer or below, and it marked address pins whose nets
ran 160 to 190 um on Metal3 from the pin before a Metal4 hop to their tie cell or
driver. A diode at the pin joins the net on Metal2. Hold repair puts delay cells in
front of SRAM inputs, often far from the pin, and leaves the diode on the net before
them, so each diode carries its pin's name and goes back to that pin's net after every
repair: after the placement's repair, after each repair of the tree and global-route
stages, and in each ECO round before its reroute (``reconnect_sram_diodes``, FLW-0862).
A cell with one input and one output that is then left driving nothing is taken out,
because the router cannot reach a pin that no net needs (DRT-0222). In R40, 392 diodes
went back after the placement's repair, and none later.

Channels
--------

Each channel has a soft placement blockage over its rows, which keeps lane logic out,
and each channel is an exclusive region of its own for the two macros whose pins face
it: ``row_buffer_channel_a`` (group ``row_buffer_a``) holds the cells of ``u_rb0`` and
``u_rb2``, and ``row_buffer_channel_b`` (group ``row_buffer_b``) those of ``u_rb1`` and
``u_rb3``. The shared cells of ``u_row_buffer`` join the channel that their nets reach
most, ties going to the smaller group. On the RTL at freeze that is 1,090 and 1,089
cells. Each region's box reaches over both facing macros, since the global placer
counts 108,254 um2 of fixed cells against every region, and on a channel's 54,113 um2
alone it diverged (GPL-0305, first start of run R12). The macros leave rows only in the
channel, so the region holds the same rows.

Up to run R09 both channels formed one region. The placer then put part of RB0's read
mux and its capture flops in channel B, across the stack from RB0's pins, and the read
path of ``A_DOUT[25]`` crossed RB1 and RB2 through three buffers: 104 fF on the macro
pin against its 64 fF limit and -0.136 ns of setup at sign-off (run R08). With a region
per channel, the capture registers sit in front of their own macro's pins.

Repair, tree and hold buffers join no group, and the legalizer would push those in the
channels out of the exclusive regions. ``flow/channel_group.tcl`` adds every ungrouped
cell whose centre lies in a channel to that channel's group before each legalization,
so buffers on the channels' own nets stay there. The flow legalizes several times within the
clock-tree and global-route stages with no hook in between, so the script wraps the
``detailed_placement`` command itself. It is sourced by ``PRE_DETAIL_PLACE_TCL``,
``PRE_CTS_TCL`` and ``PRE_GLOBAL_ROUTE_TCL``. Before the wrapper, the tree's leaf
buffers for the row buffer's capture flops were legalized beside the stack, as far as
half its width from their flops, and those flops' clocks arrived 0.3 ns after the rest of
the tree (run A2, first attempt).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - interface
     - ports
     - edge
     - layer
     - arrangement
   * - pixel input
     - ``pix_data[95:0]``, ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_eol``, ``pix_eof``
     - north
     - Metal2
     - over the stack at a 5.76 um pitch, ``pix_data[0]`` westmost, markers east of the data
   * - output stream
     - ``out_data[63:0]``, ``out_valid``, ``out_sof``, ``out_eol``, ``out_ready``
     - south
     - Metal2
     - west of the centre line at a 4.8 um pitch
   * - APB
     - ``apb_*``
     - south
     - Metal2
     - east of the centre line at a 4.8 um pitch
   * - clocks, resets, scan
     - ``clk_pix``, ``clk_apb``, ``rst_pix_n``, ``rst_apb_n``, ``scan_*``
     - west
     - Metal3
     - clocks at mid-height, 8.4 um pitch

Pins are placed with ``place_pin`` on tracks at the die edge, so the flow's own pin
placer finds nothing left to place.

Power grid
----------

The grid is the platform's template (technology set-up, section Power grid): Metal1
rails, TopMetal1 straps that are the block's supply pins, and Metal5 straps across each
macro that join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Nothing is drawn on
TopMetal2. Both macro supplies ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

The template finds channels A and B by query, as the same boxes as the floorplan's
channel regions, and builds the core grid around them:

- The TopMetal1 straps alternate between ``VDD`` and ``VSS`` every 37.8 um and stand
  symmetric about the centre line of channel B, the lower one, at x = 1119.13 um.
  Channel A shares that line.
- Each channel has a via keep-out from x = 778.93 to 1459.33 um over its rows, 41.96 um
  past each end, with a TopVia1 routing blockage over it. No via stack lands in either
  channel.
- The straps still cross the stack on TopMetal1 and feed the Metal5 straps over the
  row buffers. The channel rails are fed from the first stacks beyond the keep-out.

pdngen prints the keep-outs at the floorplan::

    pdn: no via stacks from x 778.93 to 1459.33 um, y 470.06 to 580.78 um
    pdn: no via stacks from x 778.93 to 1459.33 um, y 821.60 to 932.32 um

Up to run R09 a strap crossed each channel every 37.8 um, with 184 stacks in it and the
outermost 9.07 um inside the west end. Each stack takes Metal2 to Metal5 tracks where the
channel's buses leave it. Runs R06 and R07 stopped at global route with most of their
overflow in these columns, and R09 cleared it only after 49 extra rounds. Run R10 took
the new grid through global route on 4 threads:

=====================================================  ==============  ================
quantity                                               R09             R10
=====================================================  ==============  ================
Metal1 to TopMetal1 stacks in channel A, B             184, 184        0, 0
nearest stack to a channel end, on the channel rows    9.07 um inside  60.86 um outside
rail span between two feeds of one net, channel rows   75.6 um         756.0 um
Metal1 to TopMetal1 stacks on the die                  8,139           7,713
first full route, extra rounds to no overflow          49              13
global-route cells over capacity after 10 rounds       20              3
final overflow                                         0               0
static drop, ``VDD`` (estimate)                        2.10 mV         4.99 mV
static drop, ``VSS`` (estimate)                        2.79 mV         4.76 mV
=====================================================  ==============  ================

The drop was estimated with ``analyze_power_grid`` on each run's global-route database,
fed at the TopMetal1 pins, with R09's workload power set on each instance by name. In R10
only 88.40 of R09's 93.46 mW found an instance, because repair buffers are named by the
run. The drop now peaks on channel A's rows, at (946, 842) um on ``VDD``.

With R09's power per instance the rows of channel A draw 0.041 W/mm2 and those of
channel B 0.035 W/mm2. That is far below the 0.21 W/mm2 that the channel rule of the
technology set-up allows under the whole 2.5% limit, but slightly above the 0.034 W/mm2
that it allowed for the 0.4% share that the integration notes first kept. Sign-off
measured 0.91% on ``VDD`` and 0.42% on ``VSS`` at the workload on R12, and the
integration notes (section IR drop) now keep 1.8% (21.6 mV) as the block's share, which
covers rows streaming at about 1.6 times the workload average.

Not checked on the new grid: detailed routing, DRC, LVS and the sign-off ``ir`` check,
which needs the workload on the final netlist. The hand-off abstract has not been
written from a database with the blockages.

Scan chains
-----------

Every flop is swapped for its scan twin (sg13g2_sdfrbpq) at the floorplan, before the
grid exists. ``flow/scan_stitch.tcl`` stitches them into eight chains right after
global placement (``POST_GLOBAL_PLACE_TCL``), when every flop has a place and before
placement repair buffers the new wires. The script works on the database alone:

- Every cell with ``SCD`` and ``SCE`` joins a chain. Any other register stops the
  script, as does a flop whose clock does not lead back to ``clk_pix`` or ``clk_apb``
  through buffers, inverters and clock gates.
- The stages of each ``ric_sync`` and ``ric_reset_sync`` stay together and in order,
  found by connection (a flop whose output feeds the data input of another flop of the
  same synchronizer instance). No chain can then end on a first stage, and none hands
  a first stage to the lockup latch.
- The chains share the flops equally. Chain 7 counts its ``clk_apb`` flops in its
  share.
- The die is cut in two along its longer side, again and again, with each side sized
  by the chains that it serves, until each chain has a compact region of its own. At
  each cut, the side nearer the register file takes chain 7.
- Within its region a chain runs as a serpentine along the longer side, in an even
  number of bands, so that it starts and ends on the same side. The band height is
  sqrt(3 A / n) for n flops in an area A, which balances the step along a band against
  the step across it. Of the four ways through the bands, the one nearest the chain's
  pins wins. A 2-opt pass over a window of ten flops then shortens the chain by about
  10%.
- ``scan_in[i]`` reaches the first flop's ``SCD`` through an input buffer at its pin,
  and the last flop's ``Q`` drives ``scan_out[i]`` through an output buffer. The RTL
  ties ``scan_out`` low, and those tie cells are removed. ``scan_en`` drives every
  ``SCE`` from the net behind its port buffer, which also serves the clock gates' test
  enables, and placement repair builds its tree. The port buffer moves beside its pin
  first: global placement put it by its few loads before stitching, 1.45 mm from the
  pin in run R24, where sign-off read 0.727 ns of slew on the port's wire.

The 108 ``clk_apb`` flops (``u_apb_regs``, the APB side of ``u_status_sync`` and
``u_rst_apb_sync``) lead chain 7. A lockup latch ``scan_lockup`` (sg13g2_dllrq_1, with
``RESET_B`` tied high by ``scan_lockup_tie``) follows them, and then the chain's
``clk_pix`` flops. ``GATE_N`` is on ``clk_apb``, so the latch is open while ``clk_apb`` is
low. In shift both clocks come from the tester in phase. Data that the last ``clk_apb``
flop launches on a rising edge leaves the latch only after the falling edge, half a
period clear of the rising edge at which the first ``clk_pix`` flop captures, whatever
the difference between the two trees' latencies.

In run A2 below the chains came out as follows (wire is the sum of the Manhattan steps,
pins included, before routing):

=====  =====  ================  =========
chain  flops  ``clk_apb`` head  wire (mm)
=====  =====  ================  =========
0      1,075  0                 18.3
1      1,075  0                 22.3
2      1,075  0                 21.7
3      1,075  0                 23.8
4      1,075  0                 25.1
5      1,075  0                 26.0
6      1,075  0                 21.6
7      1,074  108               22.8
=====  =====  ================  =========

The script writes ``scan_chains.txt`` (lengths and wire estimate) and ``scan_chains.tsv``
(every position of every chain) into the reports folder. It stops on any of these:
a register without scan, an unknown clock root, more ``clk_apb`` flops than chain 7 holds,
a ``scan_out`` driven by anything but a tie, a flop left out, chains that differ by more
than 1%, or a ``SCD`` or ``SCE`` left unconnected.

Reset distribution
------------------

Each clock domain has one reset net, driven by the scan bypass gate after its
synchronizer: ``pix_rst_n`` from ``u_rst_pix_sync`` and ``apb_rst_n`` from
``u_rst_apb_sync``. In ``func`` the net is timed as recovery and removal against its own
clock. In ``shift`` the reset port reaches every flop of the domain through the bypass,
under the bound of the interface constraints. Flops whose reset the RTL ties have their
own sg13g2_tiehi and are not part of either net.

``flow/reset_tree.tcl`` builds both distributions as balanced buffer trees. It runs as
``PRE_RESIZE_TCL``, after global placement has placed every flop and before placement
repair:

- Every ``RESET_B`` pin is traced up through buffers to the gate that drives it. Tied
  pins and the synchronizer stages, which hang on the port buffer, are left alone.
- The buffers that timing-driven global placement put on the net are removed.
- The sinks are split by recursive bisection across the longer side into groups of at
  most eight, the Liberty fanout limit, with a leaf buffer at each group's centroid.
  Every level above groups up to four buffers of the level below, which keeps the long
  upper nets short. A top buffer at the centroid of the last level drives it, and a
  trunk buffer beside the bypass gate feeds the top buffer. Every flop is therefore the
  same number of buffers from its gate.
- A buffer that falls on a macro or its halo moves to the nearest point clear of every
  halo. The detailed placer legalizes the buffers with the rest.
- Buffers start as sg13g2_buf_2 and go up one size at a time, to sg13g2_buf_16 at most,
  while any of their loads sees more than 0.24 ns of slew on placement estimates. That
  is the 0.6 ns limit over 2.5, because sign-off reads these nets up to 2.38 times their
  estimate (run R24, the pixel tree's level 4: 0.648 ns against 0.272 ns, a buf_8
  driving a net across the row-buffer stack, under the target of 0.30 ns then).
- Every net of the tree, the root net included, is marked dont_touch in the database.
  Repair at placement, after the clock tree, at global route and in the ECO round leaves
  these nets unbuffered, although it can still resize their buffers.

The script writes ``reset_tree.txt`` (buffers, fanout, cells and worst slew by level)
into the reports folder. In run R11 the trees came out as follows (slow corner,
placement estimates after legalization):

==============  =====  ======  ================================  ==========
net             sinks  levels  buffers, leaves first             worst slew
==============  =====  ======  ================================  ==========
``pix_rst_n``   434    5       55, 14, 4, 1, 1                   0.290 ns
``apb_rst_n``   97     4       13, 4, 1, 1                       0.238 ns
==============  =====  ======  ================================  ==========

Clock tree
----------

The pixel clock enters at the middle of the west edge. The six unit clock gates
(``u_cg_lane0`` to ``u_cg_lane3``, ``u_cg_rowbuf`` and ``u_cg_output``, each an
sg13g2_slgcp_1 inside ``ric_clock_gate``) are fixed next to that pin by
``flow/clock_gates.tcl`` once global placement has placed the logic, so that the repair
at placement already buffers the long enable nets that reach them there. Fixed at the
pin during global placement, each gate drew its enable logic and the registers next to
it toward the pin, across the row-buffer stack, and the lanes' trees then crossed the
stack to reach them. sg13g2_slgcp_1 comes in one size only, too weak
for a tree, so ``flow/pre_cts.tcl`` gives each gate a trunk buffer (sg13g2_buf_16, the
platform's trunk cell) beside it, and the tree of that unit is built from the buffer's
net. The free-running flops, among them
the pixel port register, hang on a trunk buffer of their own, ``clk_pix_ungated``. The
pin's net then has seven loads within 20 um of the pin.

The tree builder handled the root badly without this. It made the gates leaves of an
H-tree over the whole die, 1.4 ns from the pin, the gates drove their trees' first
wires at 1.6 ns of slew, and its balancing put up to 25 delay buffers ahead of the
free-running flops. The trials below were on the same placement, with the SRAM clocks
as the tree builder left them except in the last row. Latency is the late arrival at
the flops' clock pins, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - root
     - ``clk_pix`` latency (ns)
     - branch means (ns)
     - tree cells
   * - gates as sinks of the pin's net, buffers every 100 um
     - 3.32 to 4.48
     - 3.46 to 4.36
     - 2,711
   * - the same, buffers every 200 um
     - 2.99 to 4.08
     - 3.12 to 3.94
     - 2,566
   * - gates and trunk buffers at the pin, 200 um
     - 1.94 to 2.42
     - 2.07 to 2.29
     - 2,566
   * - the same, SRAM clocks joined by ``sram_clocks.tcl``
     - 1.72 to 2.14
     - 1.93 to 2.04
     - 2,550

The tree builder balanced each SRAM against its register tree with a chain of delay
buffers of its own, and the row buffer's macros came out 0.1 ns after their capture
flops. The SRAM read path leaves about 1.0 ns at the slow corner, so a late macro clock
eats directly into it. ``pre_cts.tcl`` therefore takes the macros' ``A_CLK`` pins out of
the tree, and ``flow/sram_clocks.tcl`` joins them again after it. Each macro gets a tree
buffer beside its clock pin. Its input goes on the tree net above the leaf buffers of
most of the macro's capture flops (the first flops that ``A_DOUT`` reaches, through the
enable multiplexer), and then one level higher at a time, until the macro's clock
arrives at least 50 ps ahead of the earliest of its capture flops on placement
estimates. A level is skipped when it already has eight loads. Joined with no margin,
RB2's clock came 5 ps after its first capture flop once extracted (run R08), so the
margin covers the change from estimates to extraction. ``scripts/clock_report.py``
checks the order on the extracted database.

The read path's budget at the slow corner, with sign-off's 5% late derate:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock period
     - 7.299
   * - setup uncertainty
     - -0.22
   * - capture flop setup (sg13g2_sdfrbpq_1 at these slews)
     - -0.30 to -0.34
   * - macro clock to ``A_DOUT``, 5.26 to 5.57 ns with load in the Liberty, derated
     - -5.52 to -5.85
   * - macro clock ahead of its capture flops
     - +0.05 at least
   * - left for the wire, the enable multiplexer (two NAND2) and buffers
     - 0.94 to 1.31

The multiplexer alone takes about 0.4 ns, so the capture flop must sit in front of its
macro's pins. In run R08 the path of RB0's ``A_DOUT[25]`` took 1.64 ns from the pin to
the flop across the stack, and a 104 fF load on the pin lengthened the clock-to-output
to 5.74 ns. The write side has more room: addresses and data leave flops in the same
channel and are captured at the macro's clock edge with the macro's setup, about 5 ns
to spare in run A2.

Settings and what follows the tree:

- ``CTS_CLUSTER_SIZE`` is 8, because the kit's Liberty limits fanout to 8 on clock nets
  too. ``CTS_BUF_DISTANCE`` is 200 um. At 100 um every branch carried 0.3 ns more
  insertion delay.
- ``SKIP_CTS_REPAIR_TIMING`` is 1. ``flow/post_cts.tcl`` sets ``::clock_tree_built``,
  sources the flow's SDC again (its path is ``CONSTRAINTS_SDC``, since ``SDC_FILE`` is
  unset in this stage), so that port budgets count from the mean clock arrival, joins
  the SRAM clocks, runs ``repair_timing`` for setup and hold at both corners with a hold
  margin of 0.03 ns (``HOLD_SLACK_MARGIN``), and legalizes. It then takes the tree's
  non-default rule off the clock nets, routes the design globally as a trial (30 rounds,
  overflow allowed), and on that route's parasitics repairs slew and capacitance, then
  setup to the tree's stage margin and hold, legalizing after each. Placement estimates
  miss the detours of the long nets across the row-buffer stack: on run R26 the global
  route found 65 drivers over the slew limit in the row buffer's ``pair_select`` tree and
  elsewhere, and those paths, the only long-wire paths among the 200 worst at global
  route, missed requirement 4 (record ``runs/t9_t17_rc_trials.rst``). The global-route stage
  routes afresh from the repaired placement.
- ``make cts`` ends with ``flow/report_timing.tcl``. It fails when a clock net has more
  than eight loads, and it reports slack by corner, latency and skew by clock, and
  each SRAM's clock against the capture flop on its worst read path.

Routing and finishing
---------------------

Global routing uses the platform's layer adjustments (``FASTROUTE_TCL``: 0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) on Metal2 to Metal5, with up to 100
congestion rounds. Thirty rounds, the flow's default, left three cells at the ends of
the channels one Metal5 track over, Metal5 being the only layer that crosses the stack.

The flow's own repair at this stage did not finish. Each net that ``repair_design``
changed was routed again with the full 100 rounds, and after 25 minutes it had not
moved past 22,000 of 55,000 nets. Its antenna repair stalled the same way. Both are
switched off (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``), and
``flow/post_global_route.tcl`` does the work with the stage's own parasitics:

1. ``repair_design`` and ``repair_timing`` (setup and hold, both corners), with five
   congestion rounds for each incremental route and overflow allowed meanwhile,
2. legalization and an incremental route of the moved nets,
3. antenna diodes (``repair_antennas -diode_only``, 5 rounds). Jumpers are left out
   because they live in the routes that the next step replaces,
4. a second full global route, which stops on any overflow as the first one does,
5. hold repair on that route's parasitics with the stage's setup margin, legalization
   and a third full route, which also stops on any overflow. The full route gives the
   clock nets other routes than the short rounds of step 1 did, and with them other
   arrivals. An incremental route of only the changed nets detoured them around the
   channel mouths instead (setup -1.361 ns in run R22),
6. the antenna check, the guides and the same report as ``make cts``.

The clock nets reach this stage without the tree's non-default rule, which
``flow/post_cts.tcl`` takes off the 54 nets that carry one. When a route that allows
overflow ends with some, the router drops those rules one net at a time and repeats its
rounds after each, and one overflowing GCell at a channel mouth kept run R21 in that loop
for over two hours.

Without any repair at this stage, setup was -1.70 ns at the slow corner and hold
-0.21 ns at the fast corner (run A2). The worst path ran from the row buffer's
``pair_select`` through its fan-out tree to the lane feeds, and the tree's buffers drove
their detoured global routes at slews of 1.2 to 1.3 ns, twice the 0.6 ns limit.

Detailed routing starts only when the global route has no overflow and setup at the
slow corner is no worse than ``ROUTE_MIN_SETUP_WNS`` (-0.10 ns). ``make grt`` checks the
second condition from the report and stops otherwise. The detailed router runs up to
64 iterations, then repairs antennas and routes again as the flow does by default.
Filler cells are the platform's ``FILL_CELLS``, which holds no decap. Metal fill is the
platform's ``fill.json`` (``USE_FILL``). The final stage writes ``6_final.odb``,
extracts with the platform's OpenRCX rules, writes the final reports and streams
``6_final.gds`` with KLayout.

ECO round
---------

``flow/eco.tcl`` (``make eco``) takes the routed ``6_final.odb`` with its SDC and SPEF,
removes filler cells and metal fill, opens an incremental global route and sources
``flow/eco_fixes.tcl``, which lists the round's edits as plain commands (timing repair,
driver sizing and buffers on the nets that the extraction shows over their limits). Cells that the
edits left alone are locked while the new and resized ones are legalized. The wires of
every net whose pins changed or moved are destroyed, the incremental global route is
closed, and the detailed router connects those nets again. Antennas are repaired as in
the routing stage, then filler cells, metal fill and the supply connections follow.
The result is written as the flow variant ``eco``, whose final report and GDS the flow
then makes as usual, so the base variant stays as make built it.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``constraints/func.sdc``
     - clocks at 7.299 and 20 ns, ``scan_en`` and ``scan_mode`` held at 0, interfaces,
       crossings, scan ports
   * - ``constraints/shift.sdc``
     - both clocks at 40 ns in phase, ``scan_en`` and ``scan_mode`` held at 1,
       interfaces, scan ports
   * - ``constraints/flow.sdc``
     - the flow's SDC: the ``func`` clocks, with ``scan_en`` and ``scan_mode`` free and
       given the scan budget
   * - ``constraints/interface.sdc``
     - derates, drivers, loads, slew limit, port budgets, reset bounds
   * - ``constraints/crossings.sdc``
     - bounds between ``clk_pix`` and ``clk_apb``
   * - ``constraints/scan.sdc``
     - scan data budgets, the bound from ``scan_in[7]`` into the register file

- Port budgets count from the mean clock arrival (``at_mean_arrival``), so the files
  can be read again after the tree with ``::clock_tree_built`` set to 1. Each mode
  file then marks its clocks propagated.
- Crossings and both reset ports are bounded at 5.0 ns with ``set_max_delay
  -ignore_clock_latency`` and have hold cut. Every crossing is synchronized or is a
  held bus sampled after a synchronized request, so the bus must settle within one
  destination cycle. 5.0 ns is below the 7.299 ns pixel period and leaves 2.3 ns for
  the clock latency that the bound leaves out.
- The scan data budget is a quarter of the pixel clock period each way, 10 ns in
  ``shift``. ``func`` keeps it too (1.8 ns), because after stitching the last flop of a
  chain still drives ``scan_out`` in functional operation.
- ``flow.sdc`` leaves ``scan_en`` and ``scan_mode`` free so that the flow repairs hold
  on the shift paths. With both free, the reset bound also covers the bypass to every
  flop.
- ``scan_in[7]`` feeds the ``clk_apb`` flops at the head of chain 7, and in ``flow.sdc``
  ``scan_en`` and ``scan_mode`` reach every ``clk_apb`` flop too. Their budgets refer to
  ``clk_pix``, so these paths are crossings, and the 5.0 ns crossing bound would count
  the scan budget and, once the tree exists, the pixel tree's mean latency as well. After
  the first tree the enable missed it by up to 2.4 ns (run A1). They get one ``clk_apb``
  period (20 ns) instead, with ``set_max_delay -ignore_clock_latency``, in ``scan.sdc``
  for ``scan_in[7]`` and in ``flow.sdc`` for the two controls. The budget's reference
  pin brings the pixel latency in at launch after the tree, so before the tree the flow
  shortens both bounds by the clock model's 1.89 ns (section Clock model before the
  tree).
- ``set_max_transition`` is 0.6 ns, the slew that the don't-use list assumes.
- The SRAM has slow, typical and fast Liberty, so it needs no extra derate for a
  typical-only view.

Flow settings by stage
----------------------

==========  ==================================  ============  =======================================================
stage       setting                             value         reason
==========  ==================================  ============  =======================================================
all         ``CORNERS``                         slow fast     repair sees setup and hold corners at once
all         ``NUM_CORES``                       8             runs repeat exactly
synthesis   ``LIB_FILES``                       slow          ABC maps against the corner where setup is signed off
synthesis   ``SYNTH_HIERARCHICAL``              1             keeps each lane's registers in its own module
synthesis   ``ABC_AREA``                        1             the kit's delay script gave slower logic
synthesis   ``ABC_CLOCK_PERIOD_IN_PS``          7299          the flow SDC sources its clocks from other files
floorplan   ``REMOVE_ABC_BUFFERS``              1             ABC's buffers are removed, repair buffers afresh
floorplan   ``POST_FLOORPLAN_TCL``              scan_replace  scan flops before the grid, which scan_replace
                                                              cannot follow on this kit
floorplan   macros, pins, region                floorplan.py  the plan's floorplan, found by query
placement   ``PLACE_DENSITY``                   0.60          lanes stay compact, whitespace left for tree and hold
placement   ``GPL_ROUTABILITY_DRIVEN``          1             the read buses crowd the channel mouths
placement   ``ENABLE_DPO``                      0             the detailed improver ignores the region (DPL-0008)
placement   ``PRE_DETAIL_PLACE_TCL``            channel hook  buffers in a channel join its group
placement   ``POST_GLOBAL_PLACE_TCL``           global_place  chains by location, root clock gates fixed at the
                                                              pin, diodes fixed at the SRAM inputs, all before
                                                              repair buffers
placement   ``POST_RESIZE_TCL``                 place_repair  hold repair, setup repair to the stage margin
placement   ``PLACE_SETUP_SLACK_MARGIN``        0.66 ns       the placement's stage margin
placement   ``PLACE_HOLD_SLACK_MARGIN``         0.03 ns       as after the tree
routing     ``MIN/MAX_ROUTING_LAYER``           Metal2/5      signals stay below TopMetal1
tree        ``PRE_CTS_TCL``                     pre_cts       trunk buffers at the pin, SRAM clocks taken out
tree        ``CTS_CLUSTER_SIZE``                8             the Liberty fanout limit binds clock nets too
tree        ``CTS_BUF_DISTANCE``                200 um        100 um added 0.3 ns of insertion delay
tree        ``SKIP_CTS_REPAIR_TIMING``          1             repair follows the SDC read with the tree built
tree        ``POST_CTS_TCL``                    post_cts      SDC again, SRAM clocks, repair, clock rules off,
                                                              repair on a trial global route
tree        ``HOLD_SLACK_MARGIN``               0.03 ns       a small margin for extraction after routing
tree        ``CTS_SETUP_SLACK_MARGIN``          1.05 ns       the tree's stage margin
global      ``PRE_GLOBAL_ROUTE_TCL``            channel hook  buffers in a channel join its group
global      ``GLOBAL_ROUTE_ARGS``               100 rounds    30 left three cells of Metal5 overflow
global      ``SKIP_INCREMENTAL_REPAIR``         1             the flow's repair stalled on incremental routes
global      ``SKIP_ANTENNA_REPAIR``             1             the same, for its antenna repair
global      ``POST_GLOBAL_ROUTE_TCL``           post_global   repair, diodes, a second full route, setup and hold, report
global      ``MAX_REPAIR_ANTENNAS_ITER_GRT``    5             rounds of diodes in that hook
global      ``GRT_SETUP_SLACK_MARGIN``          0.63 ns       the global route's stage margin
detailed    ``DETAILED_ROUTE_END_ITERATION``    64            the router's own limit, stated
finishing   ``USE_FILL``                        1             metal fill from the platform's ``fill.json``
==========  ==================================  ============  =======================================================

Stage margins
-------------

Placement, the clock tree and global route each have a setup margin, and sign-off has
none. On the final run no endpoint's extracted slack may fall below its slack at an
earlier stage less that stage's margin. The margins are in ``scripts/stage_margins.csv``,
and the flow repairs setup at each stage to its stage's margin.

==============  ======  ============================  ===============================================  ==================
stage           margin  repair setting                endpoint that sets it                            stage -> extracted
==============  ======  ============================  ===============================================  ==================
placement       0.66    ``PLACE_SETUP_SLACK_MARGIN``  ``u_output/stage_data[243]$_DFF_P_/SCD``         5.606 -> 4.947
clock tree      1.05    ``CTS_SETUP_SLACK_MARGIN``    ``u_output/stage_data[230]$_DFF_P_/SCD``         6.091 -> 5.050
global route    0.63    ``GRT_SETUP_SLACK_MARGIN``    ``u_lane3/u_feed/stage[113]$_DFF_P_/D``          1.882 -> 1.261
sign-off        0
==============  ======  ============================  ===============================================  ==================

We derived them from run R35, the clean ``make signoff`` of release 1.4's flow on 8
threads:

- Every constrained endpoint was timed at the slow corner in the SDC that the flow wrote
  beside each stage's database, on the base flow's placement, tree and global-route
  databases and on the ECO round's final database with its own extraction, which is the
  database that sign-off reads (``stage_slacks.tcl``, as in the margin check). The base
  flow's routed database was timed the same way with its own extraction.
- A stage's margin is its worst ``slack_stage - slack_final``, rounded up to 10 ps, over
  every endpoint whose loss comes from estimation. ``scripts/margin_basis.py`` sets two
  groups apart, whose losses have other causes, and computes the margins from the
  slacks (``runs/r35/margin_basis.txt``).
- The worst loss is used rather than a percentile, because the rule holds for every
  endpoint.

================  =========  ======  ======  ======  ======
R35, ns           endpoints  median  p99     p99.9   worst
================  =========  ======  ======  ======  ======
placement, all    26,913     -0.642  0.141   0.505   1.701
placement, kept   26,792     -0.643  0.120   0.493   0.659
tree, all         26,913     0.016   0.701   0.948   1.550
tree, kept        26,793     0.016   0.688   0.941   1.041
global, all       26,920     -0.024  0.284   0.722   1.293
global, kept      26,800     -0.024  0.210   0.440   0.621
================  =========  ======  ======  ======  ======

The groups set apart:

- At every stage, 120 endpoints that the ECO round costs over 0.3 ns, against the base
  flow's routed database. In shift both tester clocks are one domain, so the paths
  between the domains get hold checks there that the flow's SDC cuts, and only the ECO
  round's last pass repairs them. Its delay cells cost the stream outputs (37 of the
  120), the status synchronizer and scan inputs of the lanes up to 1.30 ns
  (``u_status_sync/u_sync_config_request/stage1``, 4.301 to 3.003 ns). Every one of
  them ends with 1.85 ns of extracted slack or more. This cause is not mended, so these endpoints stay in the rule
  (section The rule on the final run).
- At placement, one endpoint that loses over 0.5 ns between placement and the tree
  (``u_lane3/u_feed/stage[168]`` ``SCD``, 5.615 to 5.100 ns).

What sets the margins:

- Placement and the clock tree. Scan inputs and data of the output unit's stage
  registers, on nets that the tree and routing load more than the placement estimate.
- Global route. The lane feeds behind the row buffer's ``pair_select`` tree, up to
  0.62 ns. The trial global route after the tree (section Clock tree) repairs these
  paths before the global-route stage, so their loss to the extraction shows against
  this stage.

Clock model before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the tree, ``at_mean_arrival`` gives only ``-clock``, and OpenSTA adds an ideal
clock's latency to the port delays. With the latency of each clock set to its mean
register latency, the port budgets therefore count from the same time before and after
the tree. The pre-tree branch of ``constraints/flow.sdc`` sets:

==============================  ===========  ===========
setting                         ``clk_pix``  ``clk_apb``
==============================  ===========  ===========
latency (ns)                    1.89         0.95
setup uncertainty added (ns)    0.72         0.23
root clock gates' latency (ns)  0.42
==============================  ===========  ===========

- The latencies are the mean register latencies of R09's final database at the slow
  corner, 1.892 and 0.951 ns, as ``mean_clock_arrival`` measures them.
- For the uncertainty we timed the same database twice, with ideal clocks at these
  latencies and with the propagated tree. The difference at an endpoint is the model's
  error. The worst over register and port paths is 0.715 ns for ``clk_pix`` (the pixel
  input into ``u_input/write_data[57]``, where the derate makes the reference pin late and
  the capture flop early) and 0.227 ns for ``clk_apb``. The median is 0.08 ns.
- The gates' latency is the mean clock arrival at their ``CLK`` pins after R19's tree,
  0.27 to 0.88 ns. Under an ideal clock a pin latency passes on to every register
  behind the pin, so each gate's ``GCLK`` gets the registers' 1.89 ns back.
- The scan bounds from ``scan_en``, ``scan_mode`` and ``scan_in[7]`` into the register
  file are shorter by 1.89 ns, the latency that the budget's reference pin brings in
  once the tree exists.
- The post-tree reading of the SDC creates the clocks afresh, which drops the clock
  latencies, sets the uncertainties back to the specification's and unsets the pin
  latencies, which would otherwise survive and override the propagated arrival.

Repair to the margins
~~~~~~~~~~~~~~~~~~~~~

- After placement, ``flow/place_repair.tcl`` (``POST_RESIZE_TCL``, before legalization)
  repairs setup to the placement margin and hold with a margin of 0.03 ns, at both
  corners in one call.
- ``flow/post_cts.tcl`` and ``flow/post_global_route.tcl`` set ``SETUP_SLACK_MARGIN`` to
  their stage's margin before the flow's repair call, which repairs setup and then hold
  at both corners.
- ``stage_margins.py`` fails when a repair setting is unset or differs from its stage's
  margin.

Repair in run R20 (``make signoff`` of commit 0ce1486, 8 threads), slow corner in the
flow's SDC:

==============  ==============  ================================  ================
stage           setup margin    repair                            worst after
==============  ==============  ================================  ================
placement       1.18            479 resized, 8 buffers, 798 hold  setup -0.104 (model), hold +0.030
clock tree      1.41            143 resized, 1 buffer, 45 hold    setup +0.648, hold +0.032
global route    0.42            no setup miss, 1 hold buffer      setup +0.334, hold -0.304 (fast)
==============  ==============  ================================  ================

At global route the hold repair found 212 endpoints and ended at +0.026 ns (RSZ-0064
for the margin of 0.03 ns), and the stage's full route then routed the clock nets
otherwise and left the fast corner at -0.304 ns for the ECO round. The stage now repairs
setup to its margin and hold again after the full route and routes the design in full
once more. In run R23
(commit c6d8de4) the two hold repairs inserted 322 and 286 buffers, and the stage ended
at setup +0.080 ns at the slow corner and hold -0.039 ns at the fast corner; without the
second repair the same database ended at hold -0.158 ns (trial G4, record R21 to R23).

The rule on the final run
~~~~~~~~~~~~~~~~~~~~~~~~~

Run R40, the build of release 1.5 (commit 94853ce), fails the rule with 49 pairs of
endpoint and stage below their bound, at 27 endpoints: 13 pairs at placement, 10 after
the tree and 26 at global route (``runs/r40/stage_margins.txt``). Every one of them
ends with 1.859 ns of extracted slack or more, so none is near-critical. They are the
status synchronizer's flops, the reset synchronizer's scan input, a pixel input
register, and at global route also lane feeds, SRAM data inputs of the reconstruction
stores and row-buffer and packer registers. The worst is ``u_rst_apb_sync/stage1``
``SCD``, 15.782 ns at placement and 14.288 ns extracted, 0.835 ns below its bound.
Each of the 27 endpoints loses 0.62 to 1.37 ns in the ECO round alone (its slack on the
base flow's routed database, timed as in the check, against the final one), the group
that the derivation sets apart. Requirement 5 stays a miss, listed in
``signoff/pending``. The mend that this group needs still stands: repair hold in shift
before global route, so that the stages see the delay cells.

Not checked
~~~~~~~~~~~

- The margins rest on one run, R35, of release 1.4's flow, and the flow that repairs to
  them also differs from R35's by the SRAM input diodes.
- The fast corner and the sign-off modes were not compared for R35.
- R35's slack files are not kept, since the machine that ran it was replaced.
  ``runs/r35/margin_basis.txt`` holds what ``margin_basis.py`` printed on them. The
  slack files of R40, the first run that repairs to these margins, are in ``runs/r40/``.
- The check and the flow read the nominal extraction. Sign-off's slow corner carries
  12% more capacitance.
- The clock model's latencies and uncertainties follow R09's tree, and the gates'
  latency R19's.

Running the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - what it does
   * - ``make synth``
     - synthesis, then a cell count in ``1_synth_cells.txt``
   * - ``make floorplan``
     - floorplan and scan flops, ``floorplan.py``, row cuts, grid
   * - ``make place``
     - global and detailed placement, timing reports after each, the placement
       picture ``build/flow/ric_top_place.png`` and ``check_floorplan.py --legal``
   * - ``make cts``
     - clock root, tree, SRAM clocks and repair, then ``4_cts_timing.txt``
   * - ``make grt``
     - global route with repair and antenna repair, ``5_1_grt_timing.txt`` and the
       congestion table ``5_1_grt_congestion.txt``, and the check that setup allows
       detailed routing
   * - ``make route``
     - detailed route, antenna repair, filler cells, the routing picture
       ``build/flow/ric_top_route.png`` and the router's violation count
   * - ``make finish``
     - metal fill, ``6_final.odb``, extraction, the final reports, ``6_final.gds`` and
       ``6_final_timing.txt``
   * - ``make eco``
     - the ECO round on ``6_final.odb``, written as the flow variant ``eco``, with its own
       final report and GDS
   * - ``make ci-flow``
     - synthesis to global placement, ``flow/ci_checks.tcl`` in the ``flow``, ``func``
       and ``shift`` modes, then ``check_floorplan.py``

Databases, logs and reports are under ``build/flow`` in ORFS's layout, or under
``FLOW_WORK`` when that is given on the command line. A stage reruns when the hash of
its own inputs changes or when the stage before it has run again. Each stage hashes
only its own section of ``flow/config.mk``, from its heading to the next one, so a
routing setting reruns routing alone. Synthesis takes every section above the clock
tree.

``flow/ci_checks.tcl`` fails on any of these:

- a warning while the SDC is read, such as a name that matches nothing
- a ``SCD`` or ``SCE`` pin without a net, or an unconstrained endpoint
- an input with neither a delay nor a ``set_max_delay`` that times its paths
- a missing output delay, an unclocked register, a loop
- ``check_power_grid`` on ``VDD`` or ``VSS``, a macro supply pin off its net, or a
  Metal4 strap of a macro supply pin with no via from its grid
- a macro that is not fixed, lies outside the core, is off the manufacturing grid, is
  turned by 90 degrees or overlaps another

Standard cells are not on rows after global placement, so the grid check counts the
macros alone. Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - what failed
   * - SDC with a false path from a port that does not exist
     - ``[WARNING STA-0366] port 'out_strobe' not found``
   * - SDC without the output delays of ``out_*``
     - 67 unconstrained endpoints and 67 outputs without a delay
   * - RB0 moved 1 nm off the grid and onto RB2
     - off grid, overlap, not fixed
   * - RC0 turned to R90, RC2 moved 50 um, RC1 ``VSS!`` disconnected
     - orientation, outside the core, straps with no via, ``VSS!`` off its net,
       ``PSM-0069``
   * - the same database, with ``MAX_ROUTING_LAYER`` set to TopMetal1, in
       ``check_floorplan.py``
     - 12 targets, among them orientation, stack order, corners, keep-outs and
       routing layers
   * - a stitched database with one flop's ``SCD`` and ``SCE`` disconnected
     - both pins unconnected, and both unconstrained in ``func``

The flow's own scripts stop on bad input as well. Each of these was seen once:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - what failed
   * - an unstitched database with an sg13g2_dfrbpq_1 added on ``clk_pix``
     - ``FLW-0801``, a register without scan
   * - one scan flop clocked from a NAND gate
     - ``FLW-0802``, clocked from no clock port
   * - ``scan_out[2]`` driven by a buffer
     - ``FLW-0805``, driven by something other than a tie
   * - 25 scan flops left, one of them on ``clk_apb``
     - ``FLW-0807``, chains of 3 and 4 flops
   * - 20 scan flops left, three of them on ``clk_apb``
     - ``FLW-0803``, chain 7 too short for its head
   * - a tree built with the SRAM clock pins connected
     - ``FLW-0841`` in ``sram_clocks.tcl``
   * - the placed database before the tree, in ``report_timing.tcl``
     - ``FLW-0821``, eight clock nets with more than eight loads
   * - global-route reports with setup at -0.25 ns, and with no slow-corner line
     - ``make grt`` stopped on both

Trial on the first RTL
----------------------

We ran ``make ci-flow`` and ``make place`` on the RTL as it stood before its first
commit, with the plan's cell area. The figures below are from that run. They are at
the slow corner with placement-estimated parasitics and ideal clocks, and change with
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after synthesis
     - cells
     - area (um2)
   * - flops
     - 9,342
     - 457,653
   * - clock gates
     - 6
     - 185
   * - combinational
     - 35,574
     - 313,269
   * - buffers (ABC)
     - 1,753
     - 23,212
   * - ties
     - 145
     - 1,052
   * - logic cells, without buffers and ties
     - 44,922
     - 771,107
   * - all cells
     - 46,820
     - 795,371

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after placement
     - global
     - detailed
   * - cell area (um2), scan flops included
     - 1,009,300
     - 1,009,821
   * - utilization
     - 60.97%
     - 60.99%
   * - worst setup slack
     - +0.703 ns
     - +0.147 ns
   * - total negative slack
     - 0
     - 0

The ten worst endpoints after detailed placement are the input pipeline of each lane
feed (``u_laneN/u_feed/stage[1][75]`` and ``[77]``, +0.147 to +0.574 ns) and the
capture flops of RB0 (``u_row_buffer/u_rb0/read_data[*]``, from +0.596 ns). Every
check of ``flow/ci_checks.tcl`` passed in all three modes, and ``signoff run --early``
on the globally placed database passed its lock, sdc, constrained and exceptions
checks. ``check_floorplan.py`` passed every target except the placed utilization,
which failed at 61%.

The cell count is 40% over the plan's 32,000, and scan flops alone take 0.59 mm2, so
the plan's 0.8 mm2 is too small before the tree and hold repair are added. With about
15% for those, ``CELL_AREA_UM2`` would be near 1,150,000 um2, which gives a die of
about 2.31 x 1.44 mm. We keep the plan's figure until the first full pass, as the
specification asks, so ``make ci-flow`` fails on utilization until then.

First full pass
---------------

The runs below are on the RTL with ``STEP_COUNT`` at 4, each in a work folder of its
own (``FLOW_WORK``), with ``CELL_AREA_UM2`` given on the command line. The RTL changed
twice while they ran (the lane feed's shift register, and the names of the SRAM clock
buffers), and each time make ran the flow again from synthesis. The figures are from
the last pass.

Run A1 used 1,150,000 um2, the estimate above, and went as far as the tree. With the
gates as plain sinks of the pin's net and buffers every 100 um, ``clk_pix`` arrived 3.0
to 4.8 ns after the pin at the slow corner, and the scan enable missed the crossing
bound into the register file by 2.4 ns. Repair gave up on 206 endpoints there. The
clock root, the SRAM clocks and the scan bounds described above come from this run and
from the tree trials on its placement. After the tree and repair the cells took
970,240 um2, so run A2 used 1,000,000 um2. That gives a die of 2237.76 x 1398.60 um, a
planned utilization of 52.8%, and 52.4% after routing with 986,903 um2 of cells.

Run A2 needed four attempts at the global route:

- The tree's leaf buffers for the row buffer's capture flops were legalized out of the
  channels, and those flops' clocks arrived 0.3 ns after the rest of the tree. The
  wrapped legalization cured it.
- Global routing stopped with 27 cells of overflow along the east side of the stack,
  every one between x = 1404 and 1418 um, where the stack's side (1417.37 um) cuts the
  last global-route column, with a capacity of 0 and a usage of 1 or 2. The side
  halos of 8 um cured it.
- Three cells at the ends of the channels stayed one Metal5 track over after 30
  rounds. 100 rounds cleared them.
- The flow's repair at global route then stalled on its incremental routes, and
  without it setup was -1.70 ns. The post-route hook cured both.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          228579         90563           39.62%             1 /  1 / 10
   Metal3          396355        153487           38.72%             2 /  0 / 16
   Metal4          563036         53352            9.48%             0 /  1 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion map of a fresh global route on the tree's database (``make
congestion-picture``) shows a ring of high demand around the stack, where every
north-south net has to pass beside it and the channels' buses leave it. It is highest
at the corners of the stack and along its sides.

A2 by stage, with the flow's SDC (``scan_en`` and ``scan_mode`` free). Slack is in ns;
the final column uses the extraction of the final stage, which has one corner, so both
corners there share the same parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - after the tree
     - global route
     - final
   * - setup WNS, slow
     - -0.012
     - +0.102
     - -0.067
   * - setup TNS, slow
     - -0.033
     - 0
     - -0.514
   * - hold WNS, slow
     - +0.055
     - -0.003
     - +0.011
   * - hold WNS, fast
     - +0.030
     - -0.041
     - -0.055
   * - global-route overflow
     -
     - 0
     -
   * - router violations
     -
     -
     - 0
   * - stage time (min)
     - 5.9
     - 24.2
     - 29.4 to route, 4.5 to finish

Synthesis took 1.2 minutes, the floorplan 0.4, placement 8.8, and the whole pass
74 minutes on 8 threads. The detailed router reached 0 violations in its fourth
iteration, then two rounds of antenna repair added 86 and 3 diodes, and it ended with
no antenna violation.

The tree after repair (slow corner, placement parasitics):

===============================  ==============  ==============
figure                           slow            fast
===============================  ==============  ==============
``clk_pix`` latency at flops     1.53 to 2.18    0.67 to 0.97
``clk_pix`` spread               0.65            0.30
``clk_apb`` latency at flops     0.96 to 1.25
clock nets above fanout 8        0
===============================  ==============  ==============

``report_clock_skew`` gives 2.07 ns for ``clk_pix``, because it pairs a register with
the clock pin of a root gate, which sits at the pin on purpose. The spread above is
taken over the registers alone. Every SRAM clock arrives 0.07 to 0.57 ns before the
capture flop of its worst read path after routing, and the read paths keep 0.09 to
1.10 ns at the slow corner, the least on RB2.

The violations that remain after routing are all on scan paths of the flow's SDC:
setup on the ``SCE`` pins of ``u_output`` (the ``scan_en`` tree, which both sign-off
modes hold constant) and hold on ``SCD`` pins of shift paths, which the ``shift`` mode
does time. They are for the ECO round.

Hand-off views
--------------

``make views`` writes the views that chip integration needs into ``build/views``. All of
them come from one finished database, the ECO round's unless ``VIEWS_RESULTS`` names
another results folder. The timing models also take sign-off's output for that database
(``VIEWS_SIGNOFF``, by default ``build/signoff/ric_top``), so ``make signoff`` builds the
views after the sign-off command. ``VIEWS_OUT`` moves the output, for example::

    make views VIEWS_RESULTS=<results folder> VIEWS_SIGNOFF=<sign-off output> VIEWS_OUT=build/views_other

The rules are in ``flow/views.mk``:

.. list-table::
   :header-rows: 1
   :widths: 14 24 44 18

   * - view
     - file
     - how it is made
     - corner
   * - layout
     - ``ric_top.gds``
     - the final stage's ``6_final.gds``, copied
     - none
   * - abstract
     - ``ric_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the flow's abstract step
       (``do-generate_abstract``)
     - none
   * - timing models
     - ``ric_top_{slow,fast,typ}.lib`` (``func``),
       ``ric_top_shift_{slow,fast,typ}.lib``
     - ``write_timing_model``, one session a mode and corner, then every setup and hold
       arc replaced by sign-off's derated values and the pin loads fitted (below)
     - slow, fast, typical
   * - netlist
     - ``ric_top.v``
     - ``write_verilog`` on the final database, without supply pins and without the
       cells that have no signal pin (fill)
     - none
   * - parasitics
     - ``ric_top.spef``
     - the final stage's OpenRCX extraction (``6_final.spef``), copied
     - nominal
   * - constraints
     - ``ric_top.sdc``, ``ric_top_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` read on the final database
       with the tree built, then ``write_sdc``
     - slow, which picks the reference pins

Timing models
~~~~~~~~~~~~~

Each mode (``func`` and ``shift``) and corner gets its own model, written in a session
of its own: ``ric_top_slow.lib``, ``ric_top_fast.lib`` and ``ric_top_typ.lib`` for
``func``, and ``ric_top_shift_*.lib`` for ``shift``. A model is built in three steps.

1. ``write_timing_model`` on the final database, with sign-off's SPEF of the corner,
   the mode's hand-off SDC and the input transitions below. This gives the pins, their
   capacitance, the clock-to-output arcs (tables over the output load) and the clock tree
   paths, all nominal. These stay as written, because a top applies its own 5% cell and
   net derates to them, as sign-off does to the block's cells.
2. ``scripts/model_constraints.tcl`` measures every setup and hold arc again in the same
   session, the way ``write_timing_model`` measures them (an unclocked zero arrival at
   the port, and for each path end that a clock captures, data delay less clock latency
   plus the register's check for setup, the reverse for hold, the worst end per data
   edge, clock edge and check). It does so twice. Without derates, at the transitions the
   model was written with, every value must equal the model's own within 0.1 ps, which
   proves that the two measure the same arcs (they agreed within 0.005 ps on all 518
   arcs of every model of R17). With the mode's derates (late data against early clock
   for setup, late clock against early data for hold, 5% on cells and nets), it measures
   each arc at ten input transitions from 0.01 to 0.6 ns.
3. ``scripts/model_liberty.py`` replaces each scalar setup and hold arc by the derated
   table over ``constrained_pin_transition``, with 2 ps added to every value for the
   interpolation between points, and gives each input pin a capacitance range (below).
   The Liberty says that it is generated, and by what.

The method holds for every arc, not only for the worst, for these reasons:

- A setup or hold arc of the model is what the top adds to its own data arrival at the
  pin and compares with its own clock arrival at the clock pin. With the derated value in
  the arc, the top's check is sign-off's check of the same path (1.05 times the data
  delay inside the block less 0.95 times the clock latency inside it, plus the
  register's check) once the top adds its own path to the pins. The top's derates do not
  reach a check arc (``set_timing_derate -cell_check`` is not among sign-off's
  derates), so nothing is counted twice.
- A library scaled by one factor would give 1.05 D - 1.05 C, still 0.10 C optimistic,
  and no net derate. The derates therefore go only into the check arcs.
- The arc is the worst over every register that the input reaches and over both data
  edges, as in ``write_timing_model``. Clock reconvergence credit does not arise, since
  the data starts at a port.
- Arcs from inputs whose bound is a maximum delay without clock latency (the resets and
  ``scan_in[7]``) leave the clock latency out of the derated value (1.05 times the data
  delay plus the register's recovery or setup). A top applies the same bound without
  latency, so an arc that kept the latency would be optimistic by it (2.150 ns on
  ``rst_pix_n`` at the slow corner, before this was changed).
- The clock uncertainty stays out of the models. A top sets its own (integration note,
  section Timing models).

A top computes its driver's delay into a model pin as one lumped load. Several input
nets of the block are long (``clk_apb`` 164 fF, ``pix_data[67]`` 214 fF), and on them the
lumped delay and the ideal edge that the model starts from differed from the block's
own timing by up to 40 ps (``clk_apb`` on the base database of R17, clock-to-output of
the APB outputs too late in the model, which is optimistic for hold). The model session
therefore measures, without derates, the arrival after the first
stage of every input net (the outputs of each gate on the net, or the register or SRAM
pin itself), once from the model's ideal edge and once behind each reference driver.
Antenna diodes are left out, because no path passes them. A diode at the far end of a
long port net arrives later than the gate beside it and would otherwise set the pin's
late load.
The Liberty writer turns the differences into lumped loads by a sweep of each driver in
OpenSTA, and writes them as ``rise_capacitance_range`` and ``fall_capacitance_range``:

- Data pins take their early load from ``sg13g2_buf_8``, the strongest driver allowed,
  and their late load from ``sg13g2_buf_2``, the weakest. A stronger driver sees less
  of a long net, so a top with any driver in that range reads every first stage no
  later in early analysis, and no earlier in late analysis, than the block's own timing.
- Clock pins take both ends from ``sg13g2_buf_4``, whose transition the clock-to-output
  and clock tree arcs already hold. ``write_timing_model`` keeps only the late
  clock-to-output delay, which a top also uses in early analysis, where the block's own
  early arrival is up to a few picoseconds smaller (9 ps on ``out_data[55]`` at the slow
  corner). The largest such gap over all outputs therefore comes off the clock pins'
  early delay before the fit, so that output hold is never read optimistic.
- Every fit takes 1 ps more delay at the late end and 1 ps less at the early end.
- The ``capacitance`` attribute keeps ``write_timing_model``'s value, the pin's whole
  net.

Further points:

- With several corners loaded in one session, the fast model would get the slow
  corner's clock-to-output and hide hold misses at the top. Each mode and corner runs in
  a folder of its own under ``build/views/work/staged``.
- Each model reads sign-off's SPEF of its corner, in which the extracted capacitance is
  scaled by 1.12 at the slow corner and 0.88 at the fast one. Sign-off writes ``|`` as
  the hierarchy divider, so the rule changes only that header line to ``/``.
- ``write_timing_model`` counts the SDC's input driver into the arcs. On the fast model
  of run A2, keeping ``set_driving_cell`` made the clock-to-output arcs 17 to 75 ps longer
  and moved the setup and hold constraints by up to 69 ps. The driver is therefore left
  out, and so are the port delays and loads, which ``write_timing_model`` puts aside
  anyway (their reference pins stopped the later measurement with ORD-2018).
- Without a driver the model sees an ideal edge at every input. Each model gets a
  ``set_input_transition`` at every input, the slew that sg13g2_buf_4 gives there at
  that corner, measured in a session of its own on the same SPEF.
- The ``shift`` models come from ``ric_top_shift.sdc`` (both clocks at 40 ns,
  ``scan_en`` and ``scan_mode`` held at 1). Their setup and hold arcs cover the same
  registers as in ``func``, since the scan flops' data and scan pins are both checked
  whatever ``scan_en`` holds, with the shift period's reset bound.

Figures outside the check's limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views timing check (``make views-timing-check``, below) fails on any model figure
better than flat timing and on any more than 50 ps worse, except the figures listed
here. Each is pessimistic, because a pin's load range must serve every driver from
sg13g2_buf_8 to sg13g2_buf_2, and on a long port net these two see very different
loads (section Timing models). The net's capacitance is given at the slow corner. On
these nets the top may time the block flat instead of with the model, or buffer them
at the top with a driver close to sg13g2_buf_4.

.. list-table:: Port figures listed for the views timing check
   :header-rows: 1
   :widths: 10 10 18 10 52

   * - mode
     - corner
     - port
     - check
     - reason
   * - ``*``
     - ``*``
     - ``pix_data[*]``
     - hold
     - port nets of 20 to 223 fF (``pix_data[67]``), load range fitted to sg13g2_buf_8
       and sg13g2_buf_2, so a weaker driver reads hold early by up to 0.32 ns on
       ``pix_data[72]`` (sg13g2_buf_2 in the integration top)
   * - ``*``
     - ``*``
     - ``pix_data[*]``
     - setup
     - as for hold, up to 0.08 ns on ``pix_data[67]`` and ``pix_data[72]``
   * - ``*``
     - ``*``
     - ``pix_sol``
     - ``*``
     - port net of 143 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``pix_eol``
     - ``*``
     - port net of 130 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``pix_sof``
     - ``*``
     - port net of 120 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``pix_valid``
     - ``*``
     - port net of 120 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``pix_eof``
     - ``*``
     - port net of 93 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``apb_addr[2]``
     - hold
     - port net of 15 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``apb_addr[3]``
     - hold
     - port net of 26 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2
   * - ``*``
     - ``*``
     - ``apb_wdata[1]``
     - hold
     - port net of 16 fF, load range fitted to sg13g2_buf_8 and sg13g2_buf_2

Other views
~~~~~~~~~~~

- The SDC that the flow writes beside its database is the flow's own mode, with
  ``scan_en`` and ``scan_mode`` free, and ``constraints/func.sdc`` sources three more files
  and the sign-off library. Neither can be handed over as it stands. ``ric_top.sdc`` is the
  ``func`` mode in one file, so it is the integration SDC. Its port budgets refer to the
  register clock pin at the mean clock arrival of the extracted database, so it is read
  with ``ric_top.v``.
- The netlist keeps the antenna diodes (388 in run A2), because they load their nets and
  the SPEF names them. The flow's own ``6_final.v`` leaves them out with the fill. Read
  with the SPEF in OpenSTA, it gave 2,379 warnings and 23 drivers with partial
  parasitics.
- ``ric_top.spef`` stays the final stage's nominal extraction, which is all that the
  platform's one set of OpenRCX rules gives. Timed with the netlist at the slow corner it
  gave a worst setup slack of -0.034 ns on R09, where sign-off gave -0.136 ns on its
  scaled SPEF. The top must scale it as sign-off does.

Read-back check
~~~~~~~~~~~~~~~

``make views`` runs ``views-check``, which reads every view back and fails on any of
these:

- a view that is missing or empty
- a GDS whose top cell is not ``ric_top`` alone (KLayout)
- a LEF, Liberty or netlist whose ports differ from the database's signal ports. The LEF
  is read into OpenROAD after the technology LEF, each Liberty into OpenSTA with
  ``read_liberty``, and the netlist is linked in OpenSTA against the slow Liberty.
- a driver with a load but no parasitics once the SPEF is read onto the netlist
- a warning or error in the log of any session of the target, which covers an SDC name
  that matches nothing

Each was seen to fail once, on copies of run A2's views in ``build/views_scratch``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - what failed
   * - ``VIEWS_RESULTS`` at run A2's ECO folder, where the round had written only
       ``6_1_fill.odb``
     - make, with no rule for ``6_final.gds``
   * - ``ric_top.sdc`` emptied
     - ``ric_top.sdc is missing or empty``
   * - the LEF without ``scan_out[7]``
     - ``271 ports, 272 expected, missing {scan_out[7]}``
   * - the fast Liberty with ``out_valid`` renamed
     - ``missing out_valid, extra out_strobe``
   * - the SPEF without one net
     - ``1 wholly without parasitics, among them input9362/X``
   * - the SDC with a false path from a port that does not exist
     - ``Warning 366: ric_top.sdc line 851, port 'out_strobe' not found``
   * - the SRAM's GDS as ``ric_top.gds``
     - ``top cells ['RM_IHPSG13_1P_256x48_c2_bm_bist']``
   * - the abstract step with no SPEF in its folder
     - no ``read_spef`` in the log, after the step had used placement estimates and
       exited with 0

Run A2's ECO round had not finished, so we first tried the target on its base database,
with the models still on the nominal SPEF and without input transitions. It wrote all
eight views in 3.1 minutes on 4 threads, and a second call only read them back
(0.5 minutes):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - run A2
   * - GDS
     - top cell ``ric_top``, 2237.76 x 1398.60 um
   * - LEF
     - 272 signal pins (250 on Metal2, 22 on Metal3), ``VDD`` and ``VSS`` on TopMetal1,
       obstructions over the whole block on Metal1 to TopMetal1, TopMetal2 free
   * - Liberty
     - per corner 135 setup, 133 hold and 99 clock-to-output arcs (the reset ports have
       no hold arc). ``clk_pix`` to ``out_valid`` at 1 fF takes 2.358 ns slow, 1.550 ns
       typical and 1.087 ns fast.
   * - netlist
     - 272 ports, 388 antenna diodes
   * - SPEF
     - every driver with a load annotated. 641 drive nothing (unused APB inputs and the
       tree's dummy loads).
   * - SDC
     - read onto the netlist and SPEF in OpenSTA at the slow corner, setup +0.085 ns and
       hold +0.011 ns in ``func``

The present rules ran on R09's ECO database and sign-off output into a scratch folder
(7.8 minutes on 2 threads, about 5 of them in the timing check below). Every view read
back without a warning.

Timing check against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` also runs ``views-timing-check`` (``flow/views_check.mk``,
``scripts/views_ports.py`` and ``scripts/boundary_timing.tcl``). For each mode and corner
it times one harness top three times in OpenSTA, one corner and one session each:

- the netlist view alone with sign-off's SPEF of the corner and the mode's own SDC. Its
  worst setup and hold slack must equal sign-off's within 0.5 ps, which shows that the
  netlist and SPEF are read as sign-off reads them.
- the harness with the netlist view and sign-off's SPEF under the block's instance
  (flat), and the harness with the mode's model. Both get the SDC that a top applies:
  the mode's clocks at the harness ports, propagated, with the specification's
  uncertainty, 5% derates on cells and nets, sign-off's drivers (sg13g2_buf_4) and loads
  (10 fF), the mode's case analysis and reset bounds, and zero input and output delays
  on every data port against its clock.

At every block pin it takes the worst setup and hold slack on each side. It fails on any
figure where the model's slack is better than flat (optimistic), on any more than 50 ps
worse (pessimistic) unless the table in section Figures outside the check's limits lists
it, on a figure on one side only, and on a listed row that matches no figure.
``make integration-timing`` runs the same comparison on the integration top with its own
SDCs (integration note, section Integration top).

On the models written the old way (release 1.1's method, on R17's database) the check
fails at +1.396 ns (``scan_in[7]``) and +0.382 ns on ``apb_addr[9]`` at the slow corner,
the figure that release 1.1's own check gave. The figures of the present models, per port
group, mode and corner, are in ``runs/r40/views_timing.txt`` and
``runs/r40/integration_timing.txt`` (release build R40).

Not checked
~~~~~~~~~~~

- The models give ``VDD`` and ``VSS`` as plain inputs without capacitance, not as supply
  pins.
- The clock pins' transition. The clock-to-output arcs and the clock tree paths hold
  sg13g2_buf_4's, and no other driver of the clock pins was timed.
- LEF pin positions against the GDS, and DRC or LVS of the copied GDS. Sign-off runs
  both on the flow's GDS.
- The guards on the clock pins (12 ps early, 2 ps late) are set from what flat timing
  gave on R17, not derived. The 9 ps by which three outputs' hold read worse in flat
  timing than in the model with exactly fitted clock pins is not explained.

ECO round
---------

``make eco`` runs ``flow/eco.tcl`` on the routed database of the base flow and writes
the result as the flow variant ``eco``, which sign-off reads. The base stays as make
built it. The round's edits are in ``flow/eco_fixes.tcl``.

The round times the routed nets as sign-off does. It reads the flow's nominal
extraction with the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast
one, the scaling of sign-off's corner SPEFs, and both corners are loaded at once. With
sign-off's own SPEFs read this way, the session reproduced sign-off's worst setup and
hold slack of run R09 to the picosecond (-0.136 and -0.050 ns). The rounds before R12
repaired on global-route estimates, which read the coupled nets of the centre column at
about 0.74 of their extracted capacitance. They left 344 slew misses, and the hold miss
on the ``SCD`` pin read as +0.005 ns there.

The round's setup figure is lower than sign-off's by design, not by its parasitics. On
T5's final database, in a timing session outside the flow with the slow Liberty that
sign-off reads, the flow's final extraction scaled by 1.12 gave +0.526 ns under
``constraints/func.sdc``, sign-off's figure to the picosecond, and +0.032 ns under the
flow's SDC, the figure that the round's log shows. The flow's SDC leaves ``scan_en`` and
``scan_mode`` free with the scan budget against ``clk_pix``, and its worst setup
endpoints are ``SCE`` pins in ``u_lane0`` (+0.03 ns), which ``func`` holds constant.
The round therefore repairs a superset of sign-off's ``func`` paths.

Up to three rounds of fixes and a last round for shift follow (two rounds up to R14, whose
second round left 26 slew pins, some of them on nets that its own antenna diodes made
slow). Each round starts from a
fresh extraction of the database that the round before left (``flow/eco_extract.tcl``,
in a session of its own, because extraction drops the router's patches):

- The reset trees' nets are kept out of buffering (``set_dont_touch``).
- Setup repair with 0.05 ns of margin and no buffer removal. After a buffer removal the
  incremental global route failed in the hold repair that followed (GRT-0228).
- Hold repair with 0.05 ns of margin under the flow's SDC, which leaves ``scan_en`` free
  and so covers the ``SCD`` pins that sign-off times in ``func``.
- Register clock pins over 0.15 ns of slew at the slow corner, on any net, are
  collected. Sign-off limits clock-pin slew to 150 ps at the typical corner; on a net
  whose slew comes from its wire, the slow corner reads only about 1.1 times the typical
  figure, and R12 left 2 pins at 158.57 ps under a threshold of 0.17 ns.
- The free row space is read once (``flow/eco_place.tcl``): the rows, less the placed
  cells, the macros with their halos and the hard blockages, with the channel regions'
  edges splitting the gaps, so that a new cell lies wholly inside or outside a region.
  Fillers and decaps are out at this point.
- Every net over 90% of the slew limit by its extraction, or over the capacitance limit,
  gets a stronger driver, one drive step at a time, but only where the wider cell fits
  into the free span of its row around it. Without that test the legalizer moved some
  resized cells over 60 um, and the round then put them back (R14: 8 and 7 cells in its
  first two rounds). The flow's ``repair_design`` is not used, because it estimates
  every net that it visits.
- Each collected clock pin gets a ``sg13g2_buf_8``, a tree cell, in a free gap within
  20 um of its flop (40 um where nothing is nearer).
- An SRAM output over its limits, or within 10% of the 64 fF capacitance limit of the
  SRAM's slow Liberty, gets a ``sg13g2_buf_8`` in a free gap within 40 um of the pin,
  which takes every load. The round's scaled extraction read RB1's ``A_DOUT[24]`` under
  the limit where sign-off read 66.2 fF (trial T1).
- A standard-cell net still over 90% of the limit gets a ``sg13g2_buf_8`` in a free gap.
  A driver that is not a buffer gets it within 40 um of itself, and it takes every load;
  a buffer gets a second one within 40 um of the point halfway to its loads over the
  limit, which takes those, so that the wire is split. Where no gap is in reach, the buffer goes on the line from the driver to those
  loads, 40, 80 or 120 um from the driver, or else within 100 um of the driver: a net
  from one channel to the other crosses the macro stack, where that line has no rows.

These edits change the database directly, so they run after the timing repair, and
the next round times their effect. A round that finds nothing to repair goes straight
to the last round, which repairs hold under the shift constraints with the cuts
between the clocks lifted. In ``shift`` the tester clocks run in phase, and A2 missed
hold by up to 0.62 ns on the synchronizer inputs there. The shift constraints cannot be
unloaded from the session: read over them, the flow's SDC kept shift's 10 ns scan output
delay, and the first trial on R09's database then read -4.8 ns at ``scan_out``.

After its hold repair, the last round also mends the reset trunks. A reset net with a
single load whose load reads over 90% of the slew limit gets a ``sg13g2_buf_8`` in a
free gap within 40 um of the point halfway along it (FLW-0856), and the buffer's net
keeps the trunk's ``dont_touch``. A buffer on a trunk delays the whole tree below it
alike, so the tree keeps its balance. A stronger driver does not mend such a net,
because its wire sets the slew: on run R31 the pixel trunk ``pix_rst_n_5_0`` ran from
one sg13g2_buf_16 beside the bypass gate at the west edge to the next at the sinks'
centroid, 1,475 um apart and routed over 2,555 um (run R34, which rebuilt R31's base
flow), and its load read 0.707 ns at the slow corner. The earlier rounds leave every
reset net unbuffered, since a buffer there changes their later repairs and routes.

Cells that the edits leave alone are locked while the new and resized ones are
legalized. A resized cell that the legalizer moved over 60 um goes back to its old size
and place, and keeps that size for the rest of the ECO (``dont_touch``, cleared before
the database is written), because timing repair sized the same cells again in every
round (trial T3: ``u_row_buffer/_274_`` and ``fanout20029``). A new buffer that far is
taken out again, and each undone cell is logged (FLW-0852). In the first trial on R09 a
buffer for a standard cell in channel A was legalized into channel B, 350 um away, and
its input net took 5.4 ns of slew. Every net whose pins changed loses its wires, and the
router connects it again. Antenna repair follows, with the diodes allowed on the kept
reset nets (``flow/antenna_kept_nets.tcl``). ``repair_antennas`` legalizes its diodes
itself, outside every group, so a diode for a gate in a channel is pushed out of the
channel's exclusive region: in R13 and T1 the diodes for RB0's ``A_ADDR[5]`` sat above
RB0, 130 um from the pin, which the net's Metal3 never reached, and each antenna pass
added one more without clearing the net. Each new diode is therefore moved into the
nearest free gap within 30 um of the pin that ``check_antennas`` names, and its net is
routed again (trial T2: 15 nets cleared in one pass). Only pins whose section of the
report reads VIOLATED count. Run R26 took every pin of a violating net. It put the
29 diodes of the clock net ``clknet_4_9_0_clk_pix_ungated_out`` beside pins up to
1.1 mm from the violating one, and failed sign-off's ``antenna`` item on that net. In
R30 the rounds inserted 19 and 4 diodes, each beside its gate, and ``antenna`` passes. Decap cells then take every free row gap of
four sites and more, are locked, and the router runs once more around them. Fill cells
and metal fill come last.

A first trial also buffered every clock net over 300 um (``repair_clock_nets``). It
put 127 buffers into 53 clock nets, trunks included, and skewed ``clk_apb`` by 1.4 ns,
so that step was dropped (run R05).

Open items
----------

- After routing, the flow's SDC still shows setup misses on the ``scan_en`` tree into
  ``u_output``. Both sign-off modes hold ``scan_en`` constant, so sign-off does not
  time these paths.
- The final stage extracts one nominal corner. Sign-off scales its capacitance by 1.12
  and 0.88 for the slow and fast corners. The ECO round applies the same scaling.
- The flow's own repair and antenna repair at global route are replaced by the
  post-route hook, because their incremental routes stalled in the congestion around
  the stack.
- The smaller die of R06 (980,000 um2) has not been tried again with the grid that
  keeps its via stacks out of the channels (run R10).
- Clock tree branches still cross the stack, for example lane 1's level-6 buffer west of
  the stack with its leaves east of it (700 um, 414 ps at the typical corner in R08).
  The ECO round buffers the register clock pins that such nets leave over the limit;
  the tree builder itself is not told about the two sides of the stack.
- The SRAM's fast view is at -55 C, the cells' at -40 C (technology set-up, section
  Views), so the fast corner mixes temperatures.
- The detailed improver is off because it breaks the regions, which costs about 4% of
  wire length on the stand-in design used to set up the flow.
- Up to release 1.0 the ECO round buffered only macro outputs and put register clock-pin
  buffers on their flop for the legalizer, which left 214 slew pins and 2 clock pins
  (R12, R13). The ECO code described above closed both classes on trial T5 (records
  R14 and T3 to T5): no slew, capacitance or fanout miss and a worst register clock pin
  of 83.73 ps. The release build R16 (``make signoff`` of be395af from an empty folder)
  repeated T5's ECO lines and figures and ended ``SIGNOFF PASS``.
- The pixel reset tree's nets are kept out of buffering. Its worst pin was the
  slow-corner slew worst on T5 and R16 (``pix_rst_n_buffer_3_0/A``, 0.549 ns against
  0.6 ns). Since the tree is sized to 0.24 ns on estimates, it read 0.441 ns at worst
  on R26.
- Two margins of the release build R40 are small: the ``clk_pix`` port skew is
  0.489 ns against 0.5 ns at the slow corner (``u_input/write_data[19]``), and the
  worst slow-corner slew 0.544 ns against 0.6 ns (``u_row_buffer/u_rb1/_188_/A``).
- The shift round's delay cells for hold endpoints that the repair leaves (commit
  2425033) have added cells only in a session outside the flow on T4's round-3
  database. In R16 the step ran inside the ECO stage and found nothing to do, since the
  hold repair met every endpoint.
