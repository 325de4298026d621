Integration notes for ric_top
=============================

``ric_top`` is a flat hard block for the logic die of the stacked sensor. It takes the
column readout on its north edge, sends the compressed stream south towards the
die-to-die serializer, and is controlled over APB from the same edge. The chip receives
the views that ``make views`` writes (implementation note, section Hand-off views): GDS,
abstract LEF, Liberty models of the ``func`` and ``shift`` modes at the slow, typical and
fast corners, netlist, SPEF and an SDC for each mode. Everything visible at the ports and
registers is specified in the interface note (Interface of ric_top).

Most tables below come from the release build R12, and keep its label. The release
builds since changed the ECO round, the metal fill, the repair margins and the antenna
diodes at the SRAM inputs. Where a figure moved, the text gives the later run. The clock
arrivals, the timing models, the integration top and the open items are from R40
(release 1.5).

Footprint
---------

The block is a rectangle of 2237.76 x 1398.60 um (1.6:1) with its origin at the lower
left corner. The LEF declares it ``CLASS BLOCK`` with ``FOREIGN ric_top 0 0`` and has no
``ORIGIN`` or ``SYMMETRY`` statement. The GDS top cell ``ric_top`` has the same
boundary. The core is inset by 22.56 um on the west and east edges and by 22.68 um on
the south and north edges.

The block was built, timed and checked in R0 only, and its pin edges assume that
orientation. The pixel input on the north edge faces the column readout with
``pix_data[0]`` at the west, and the stream and APB leave on the south edge. A mirrored
placement would reverse the order of the pixel pins along the readout.

Pins
----

Every signal pin is a 0.2 x 1.0 um rectangle at the die edge, on Metal2 on the north
and south edges and on Metal3 on the west edge. There are 272 signal pins. Buses run in
ascending bit order from west to east, and from south to north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 8 18 12

   * - interface
     - ports, in order along the edge
     - edge
     - layer
     - pin centres (um)
     - pitch (um)
   * - pixel input
     - ``pix_data[95:0]``, ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_eol``,
       ``pix_eof``
     - north
     - Metal2
     - x = 830.88 to 1406.88
     - 5.76
   * - output stream
     - ``out_data[63:0]``, ``out_valid``, ``out_sof``, ``out_eol``, ``out_ready``
     - south
     - Metal2
     - x = 795.36 to 1116.96
     - 4.8
   * - APB
     - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - south
     - Metal2
     - x = 1120.80 to 1504.80
     - 4.8
   * - scan, clocks, resets
     - ``scan_out[7:0]``, ``scan_mode``, ``rst_apb_n``, ``clk_apb``, ``clk_pix``,
       ``rst_pix_n``, ``scan_en``, ``scan_in[7:0]``
     - west
     - Metal3
     - y = 611.10 to 787.50
     - 8.4

Every input that the block reads goes to a buffer next to its pin. The 28 inputs that
it never reads (``apb_addr[1:0]`` and ``apb_wdata[31:6]``) connect to nothing inside.
Every output that switches is driven by a buffer, and the ten ``apb_rdata`` bits that
always read 0 come from tie cells. Sign-off drives each input, clocks included, with
sg13g2_buf_4, loads each output with 10 fF and holds every pin to 0.6 ns of slew.

Supply
------

``VDD`` (1.2 V) and ``VSS`` are the block's TopMetal1 straps. Each net has 29 vertical
straps, 2.2 um wide, running the height of the core (y = 22.46 to 1376.14 um) at a
pitch of 75.6 um. The straps stand symmetric about the centre line of the lower
row-buffer channel, x = 1119.13 um. The first ``VSS`` strap is centred at x = 41.83 um
and the first ``VDD`` strap at x = 79.63 um, so the nets alternate every 37.8 um and the
last straps are at x = 2158.63 um (``VSS``) and 2196.43 um (``VDD``). The 13 ``VSS``
straps from x = 646.63 to 1553.83 um reach 0.41 um further at each end (y = 22.05 to
1376.55 um). The SRAMs' ``VDD!`` and ``VDDARRAY!`` both join ``VDD`` inside the block.
The chip's grid is expected to land on the straps from above, through TopVia2.

Over the two row-buffer channels, from x = 778.93 to 1459.33 um and at y = 470.06 to
580.78 um and 821.60 to 932.32 um, the straps have no via stack down to the rails. A
TopVia1 blockage in the database keeps these areas clear, so that the channels' buses
keep their tracks. The straps still cross the channels on TopMetal1 and can take the
chip's vias there as anywhere else. The channel rows are fed from the first stacks
beyond the keep-outs, and the block's drop peaks on them (section IR drop).

Nothing of the block is drawn on TopMetal2, which belongs to the die's bond-pad layer.
The GDS does carry TopMetal2 fill (layer 134, datatype 22) over the core, because the
kit's deck asks for 25% TopMetal2 over every layout (rule TM2.c). The chip must remove
that fill wherever its own TopMetal2 crosses the block, and then meet the density rule
over the die itself.

The block's Metal2 density in R13 is 39.73% and its Metal3 density 41.30%, inside the
35 to 60% global range of the kit's density deck (rules Mn.j and Mn.k). The rules are
judged over the whole layout, so on the die they apply to the chip's metal and the
block's together.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 with one rectangle per layer, from (0, 0) to
(2218.225, 1398.60) um. That leaves a strip of 19.535 um along the east edge free on
every layer. The core margin there is 22.56 um, but in R12 the scan input of chain 6,
which runs from a buffer at x = 436 um to the chain's first flop at the east edge of the
core, is routed through the margin on Metal3 to Metal5 at x = 2218.08 um. The
abstract's rectangles reach as far as any shape of the block. TopMetal2 is not
obstructed, and the TopVia1 blockages over the channels stay out of the abstract. The
abstract carries no halo.

Clocks at the ports
-------------------

Both clocks enter on the west edge. ``clk_pix`` reaches its six unit clock gates and the
ungated trunk next to the pin, and ``clk_apb`` has a tree of its own (implementation
note, section Clock tree). Sign-off timing gives the arrival at the registers' clock
pins, counted from the clock port, with sg13g2_buf_4 driving the port, extracted
parasitics and 5% OCV:

.. list-table:: Clock arrival at the register clock pins, ``func`` and ``shift`` alike (R40)
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - clock
     - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - farthest from the mean on a port path (ns)
   * - ``clk_pix``
     - slow
     - 1.774
     - 2.063
     - 2.552
     - 2.552
   * - ``clk_pix``
     - typical
     - 1.113
     - 1.321
     - 1.614
     - 1.607
   * - ``clk_pix``
     - fast
     - 0.744
     - 0.898
     - 1.130
     - 1.077
   * - ``clk_apb``
     - slow
     - 1.076
     - 1.144
     - 1.681
     - 1.440
   * - ``clk_apb``
     - typical
     - 0.664
     - 0.703
     - 1.080
     - 0.865
   * - ``clk_apb``
     - fast
     - 0.435
     - 0.460
     - 0.737
     - 0.555

The figures are the sign-off timing of release build R40 (``sink`` lines of its timing
tables for the first three columns, its port-skew items for the last, which name the
register on a port path farthest from the mean). The latest ``clk_pix`` arrivals are
registers of the pixel input (``u_input/write_data[19]`` at the slow corner), 0.489 ns
after the mean against the 0.5 ns that sign-off allows. The latest ``clk_apb`` arrivals
are the two flops of the reset synchronizer. The port paths that reach them (from
``rst_apb_n`` and ``scan_in[7]``) are bounded without clock latency.

The port budgets below count from the mean arrival. The chip's tree should therefore
deliver each clock to the block's pin earlier, by about the mean, than to the chip's
registers that talk to the block. Sign-off allows the registers on port paths 0.5 ns
from the mean on ``clk_pix`` and 0.6 ns on ``clk_apb``. The Liberty models carry the
latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin. They
leave out the 5% derates that the table includes (section Timing models).

The two clocks are asynchronous in operation. In scan shift both come from the tester
at 25 MHz, in phase.

Port budgets by mode
--------------------

A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers. The ``-min`` budget is 0 on every port, so data must not change
before that edge. Clock uncertainty and derates are the specification's (section
Clocks and modes). The constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the hand-off SDC is the ``func`` mode written flat on the
final database.

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 20 18

   * - ports
     - clock
     - ``func`` (7.299 ns, 20 ns)
     - ``shift`` (40 ns)
     - direction
   * - ``pix_*``
     - ``clk_pix``
     - 2.6 ns
     - 2.6 ns
     - in
   * - ``out_ready``
     - ``clk_pix``
     - 3.6 ns
     - 3.6 ns
     - in
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_eol``
     - ``clk_pix``
     - 3.6 ns
     - 3.6 ns
     - out
   * - ``apb_*`` inputs and outputs
     - ``clk_apb``
     - 9.0 ns
     - 9.0 ns
     - in, out
   * - ``scan_in``, ``scan_out``
     - ``clk_pix``
     - 1.825 ns
     - 10.0 ns
     - in, out
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1
     - in
   * - ``rst_pix_n``, ``rst_apb_n``
     - none
     - at most 5.0 ns to any register, no hold check
     - at most 37.7 ns to any register, no hold check
     - in

The scan budget is a quarter of the ``clk_pix`` period, the tester's board delay. The
reset ports are asynchronous and need no timing relation to either clock. Their bound
covers the path inside the block and leaves clock latency out. It is the mode's
``clk_pix`` period less 2.3 ns, so 5.0 ns in ``func`` and 37.7 ns in ``shift``.

What R12 leaves of each budget, the worst setup slack at the slow corner and the worst
hold slack at the fast corner in ``func``:

.. list-table:: Slack on the port budgets in ``func`` (R12)
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``pix_*``
     - +3.000
     - +0.060
   * - ``out_ready``
     - +0.843
     - +0.179
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_eol``
     - +2.751
     - +0.109
   * - ``apb_*`` inputs
     - +3.578
     - +0.067
   * - ``apb_*`` outputs
     - +7.594
     - +0.074
   * - ``scan_in``
     - +3.711
     - +0.063
   * - ``scan_out``
     - +3.446
     - +0.124
   * - ``rst_pix_n``, ``rst_apb_n`` (recovery)
     - +4.343
     -

``out_ready`` has the least, because it fans out to the output data flops within the
cycle. In ``shift`` the reset ports keep +34.365 ns of recovery slack against their
37.7 ns bound at the slow corner.

Timing models
-------------

There is one Liberty model for each mode and corner: ``ric_top_slow.lib``,
``ric_top_typ.lib`` and ``ric_top_fast.lib`` for ``func``, and ``ric_top_shift_*.lib`` for
``shift``, with ``ric_top.sdc`` and ``ric_top_shift.sdc`` as the block's own constraints
of each mode. A top reads the model of the mode and corner that it times, one corner a
session. The models were made as the implementation note (section Hand-off views)
describes, and a top uses them as follows:

- Every setup and hold arc holds sign-off's 5% derates (late data against early clock
  for setup, the reverse for hold) and 2 ps for interpolation. The top applies its own
  5% derates on cells and nets, which then reach its own paths and the models'
  clock-to-output arcs but no check arc. It must not derate checks
  (``-cell_check``), or the models' derates count twice.
- The clock-to-output arcs and the clock tree paths are nominal, for the top's derates.
- The models hold no clock uncertainty. The top sets its own, at least the
  specification's: 0.22 ns (setup) and 0.05 ns (hold) on ``clk_pix`` and 0.6 ns and
  0.6 ns on ``clk_apb`` in ``func``, and the same in ``shift`` at 40 ns.
- The clock pins must be driven with the transition of sg13g2_buf_4 at the pin (0.1 to
  0.3 ns at the slow corner), since the clock-to-output and clock tree arcs hold it.
- The data pins may be driven by cells from sg13g2_buf_2 to sg13g2_buf_8 in strength.
  Their capacitance ranges are fitted to these two drivers on the block's own port
  nets, so a driver in that range gives no optimistic figure. Outside it, the top must
  time the block flat.
- The SPEF view is the flow's nominal extraction. The top must scale its capacitance as
  sign-off does, by 1.12 at the slow corner and 0.88 at the fast one.

The port budgets count from the mean register clock arrival of each clock, which a
Liberty model has no pin for. A top therefore references each budget to the clock at the
block's pin plus the mean arrival of the corner (section Clocks at the ports): an input
arrives at most budget + mean after the edge at the pin, and an output is needed at
most budget - mean before the next one. ``integration/func.sdc`` and
``integration/shift.sdc`` write it so, with the mean as a variable per clock.

The reset ports carry no setup or hold arc that a top could close on in ``func``: their
bound is a maximum delay of 5.0 ns (37.7 ns in ``shift``) from the port to every
register, without clock latency. The model gives the reset arcs that
``write_timing_model`` derives from that bound, and the top must keep its own reset
net within the bound less the delay inside the block (implementation note, section
Hand-off views, gives the figures).

The models were compared with flat timing of the block (the netlist view with sign-off's
SPEF, the same derates and uncertainty, sign-off's drivers and loads) in both modes at
all three corners, and in the integration top with other drivers and loads (section
Integration top). The implementation note gives the tables.

Resets
------

Each reset port is active low, may be asserted at any time, and is released through a
two-flop synchronizer in its own domain, so the chip need not synchronize either one.
The interface note (section Resets) states what each reset alone does. At the ports:

- ``rst_pix_n`` alone drops ``out_valid`` at once, without padding a partly sent beat,
  and the frame in progress is lost. The pixel input takes no frame until the register
  domain has sent its configuration again, which needs no software. APB stays
  available, and ``STATUS.PIX_RESET`` reads 1 from 3 ``clk_apb`` cycles after the
  assertion until then.
- ``rst_apb_n`` alone holds ``apb_ready`` low during the reset and its release. A
  transfer that meets it completes when ``apb_ready`` rises, on the register values
  after the reset. The pixel side finishes its current frame. The reset value of
  ``CTRL.ENABLE`` (0) then reaches the pixel side, so later frames are ignored until
  software sets it again.

In scan, ``scan_mode`` at 1 passes the reset ports straight to every flop of their
domain, so the tester must hold both resets high throughout shift.

Scan
----

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In
``shift`` both are held at 1, both clocks run at 25 MHz from the tester in phase, and
both resets are held high. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and a
chain shifts on the rising edge of its clock.

.. list-table:: Scan chains (R12)
   :header-rows: 1
   :widths: 12 14 74

   * - chain
     - flops
     - clocks
   * - 0 to 6
     - 1,075 each
     - ``clk_pix``
   * - 7
     - 1,074
     - 108 ``clk_apb`` flops first, then the lockup latch ``scan_lockup``
       (sg13g2_dllrq_1), then ``clk_pix`` flops

Every scan flop is on a chain. On the final netlist every chain passed a pattern through
in exactly its length. Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is neither
constrained nor simulated, and no test patterns have been generated.

IR drop
-------

The specification limits static drop to 2.5% per rail, and a drop inside the block adds
to the drop of the chip's grid in front of its pins. Sign-off fed every TopMetal1 strap
as an ideal supply and measured:

.. list-table:: Static drop inside the block (R12, typical corner)
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - workload average, 98.5 mW
     - rows streaming, 152.9 mW (estimate)
   * - ``VDD``
     - 0.91% (10.9 mV)
     - 1.41% (17.0 mV)
   * - ``VSS``
     - 0.42% (5.1 mV)
     - 0.66% (7.9 mV)

The drop peaks on the rows of the row-buffer channels, on ``VDD`` at (1122, 835) um in
the upper channel and on ``VSS`` at (1007, 491) um in the lower one. These rails are fed
only from the first via stacks beyond the keep-outs (section Supply), 756 um apart.

The second column scales the measured drop by the power while rows stream (117.3 mW
of cells and 35.6 mW of SRAMs), from the idle-power check of the same build. It assumes
that the current keeps its spread across the block. The 0.4% share given for R09 does
not hold on this grid. We take 1.8% (21.6 mV) per rail as the block's share, 4.6 mV
above the estimate for ``VDD`` while rows stream, which leaves 0.7% (8.4 mV) per rail for
the chip's grid up to the block's TopMetal1 straps. The share holds only if the chip
feeds every strap along its length. A chip that reaches the straps at a few points only
must count the drop along them in its own share.

SRAM views
----------

The block holds eight RM_IHPSG13_1P_256x48_c2_bm_bist macros, and its views were made
with the kit's SRAM views (technology set-up, section Views). Three caveats follow:

- DRC and LVS take the macros as black boxes. The block's GDS contains the kit's SRAM
  layout, which chip-level DRC will check inside. On the test block of the technology
  set-up the kit's main deck flagged off-grid Metal1 pin shapes inside the SRAM's own
  GDS (technology set-up, section Power grid).
- The SRAM's fast Liberty is characterized at 1.32 V and -55 C, and the standard cells'
  at 1.32 V and -40 C. The fast corner and the fast models therefore mix temperatures,
  and this is a limit of the fast corner. At -55 C the SRAM is faster than at -40 C, so
  its own hold requirements and its clock-to-output are somewhat smaller than at the
  corner's temperature. The SRAM pins' hold is therefore less certain than the figures
  say. The closest is ``u_rb0``'s ``A_ADDR[2]`` at +0.051 ns in ``func`` at the fast
  corner, with a library hold time of 0.257 ns, and every SRAM clock arrives at least
  31 ps before its earliest capture flop there (``u_lane2``'s reconstruction SRAM, own
  clock-order check). Both are from run R17. A hold requirement a few picoseconds larger
  at -40 C would still leave margin on the closest pin, but this has not been
  characterized.
- The SRAM's power, and the IR drop that it causes, come from its Liberty and abstract
  only, with its current taken at its pins. The power and IR figures of this note rest
  on them and are estimates. The SRAM's inside is not part of the static drop.

Integration top
---------------

``integration/`` holds a small top that an integrator would write: one instance of
``ric_top`` (``u_ric``) with every port on a top pin of the same name, and an SDC for each
mode. Its drivers and loads differ from sign-off's: sg13g2_buf_2 on the pixel inputs,
``out_ready``, the scan inputs and the resets, sg13g2_buf_8 on the APB inputs,
sg13g2_buf_4 on the clocks, 25 fF on the stream outputs, 15 fF on ``scan_out`` and 5 fF
on the APB outputs. Two targets use it:

- ``make integration-floorplan`` reads the block's LEF into OpenROAD, places the block
  FIXED on the grid of a 2318.40 x 1481.76 um die, places the 272 top pins, and shows
  every block pin reached: each has an access point, and every top net is routed
  globally without overflow and in detail without a violation. ``check_placement``
  passes. It takes under 5 s.
- ``make integration-timing`` times the top in OpenSTA twice in each mode and corner,
  with the block's model and flat (``ric_top.v`` with sign-off's SPEF), and compares the
  slack at every block pin as the views timing check does.

Both ran on the views of release build R40 (``runs/r36_r41_sram_diodes.rst``). The worst
pessimism of the models against flat timing is 0.111 ns in the views check and 0.214 ns
in the integration top, both on the hold of ``pix_data[87]``, a listed long port net.
No model figure is optimistic.

Open items at hand-off
----------------------

Sign-off passes (``SIGNOFF PASS``, release build R40). What stays open:

.. list-table:: Open items (R40)
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - item
     - figure
   * - own ``rc_correlation``
     - nets over 100 um whose estimated capacitance is within 10% of extracted,
       against 90%, and the 200 worst paths within 5% of their extracted delay; the
       one path outside runs along the row buffer's ``pair_select`` tree
     - 40.0% of 8,811; 199 of 200
   * - own ``stage_margins``
     - endpoints whose extracted slack falls below an earlier stage's slack less that
       stage's margin (requirement 5), every one with 1.859 ns or more of slack
     - 49 pairs
   * - own ``antenna_strict``
     - the kit's antenna deck made stricter as the sign-off notes give it marks two
       gates at each of two pins: the delay cell on the port net ``pix_data[50]`` and
       the ``SCD`` input of the scan flop ``u_output/stage_data[303]``. Each is listed
       with its cause in ``signoff/pending``, and both are under the 220 that those
       notes let stand.
     - 18 markers, ratio up to 202.8 against 200
   * - ``clocks`` (passes)
     - the ``clk_pix`` port skew is close to its limit
     - 0.489 ns against 0.5 ns

Not checked
-----------

- The block inside a real chip. The integration top has no logic of its own and no
  clock tree, so the chip's tree has not met the latencies above, and top-level wires
  were not extracted.
- Drivers outside sg13g2_buf_2 to sg13g2_buf_8 on the data pins, and clock pins driven
  with another transition than sg13g2_buf_4's.
- The views with the TopMetal2 fill removed, and chip-level DRC of the merged GDS.
- ``scan_en`` and ``scan_mode`` in ``func``, and ``scan_en`` and ``scan_mode`` in
  ``shift``, which each mode holds constant. They have no arc in the models and no
  figure in flat timing.
- The drop while rows stream, which is scaled from the workload and not simulated.
- Drop along the TopMetal1 straps from a chip grid that does not reach every strap.
