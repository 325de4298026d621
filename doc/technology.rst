Technology set-up for IHP SG13G2
================================

Every block on this kit is built with OpenROAD-flow-scripts from a copy of the flow's
IHP SG13G2 platform. ``make platform`` writes that copy to ``build/platform/ihp-sg13g2``
from the installed kit and the scripts and tables in ``tech/``. It links the kit's views
and decks unchanged and writes the files that a block on this kit needs in another
form: tracks, routing limits, the grid template, metal fill, the cell lists and the
per-layer RC. The set-up only tightens or removes, so the kit's DRC and LVS decks apply
as they are. Nothing in it names a design. The next block takes the scripts unchanged
and derives a few values again from its own runs (section What each block derives
again).

The folder carries ``inputs.sha256``, a hash of ``tech/`` and of the kit files that the
scripts read. ``make platform`` rewrites the folder only when that hash changes, so
rules that depend on the stamp (``$(TECH_PLATFORM_STAMP)``) rerun only then.
``make platform-check`` holds the written folder to the rules below.

Taking up the set-up
--------------------

A new block on this kit copies ``tech/`` and includes ``tech/tech.mk`` from its Makefile,
which must set ``ROOT`` and ``BUILD``. ``make platform`` then writes the platform copy
from ``platforms/ihp-sg13g2`` under ``$FLOW_HOME`` and the SRAM views under
``$PDK_ROOT``, and ``make platform-check`` belongs in the block's CI. The flow is pointed
at the copy as the next section shows. The platform does not place decaps. The block's
own flow must insert ``TECH_DECAP_CELLS`` before detailed routing (section Taps and
fill), as the ECO round of ``ric_top`` does.

``make platform`` writes the files below and links the other 15 entries of the stock
platform, among them ``lib``, ``lef``, ``gds``, ``cdl``, ``drc``, ``lvs`` and the OpenRCX
rules. Only the stock ``Readme.md`` and ``sg13g2_update.py`` are left out.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - file
     - contents
     - written from
   * - ``config.mk``
     - the flow settings of the next section
     - ``tech/platform_config.mk``, copied
   * - ``dont_use.tsv``, ``clock_cells.tsv``, ``physical_cells.tsv``
     - one row a cell, with its use and its reason
     - ``tech/cell_lists.py`` on the kit's Liberty at three corners, the cell LEF and
       the pad Liberty
   * - ``cells.mk``
     - the ``TECH_*`` cell lists, the fanout limit and the slew bar
     - the three tables
   * - ``make_tracks.tcl``
     - tracks on the cell grid
     - the kit's technology and cell LEF
   * - ``fastroute.tcl``
     - global-route layer adjustments and routing layers
     - ``tech/fastroute.tcl``, copied
   * - ``setRC.tcl``
     - per-layer and per-via RC for estimates
     - ``tech/layer_rc.csv``
   * - ``pdn.tcl``
     - the grid template
     - ``tech/pdn.tcl``, copied
   * - ``fill.json``
     - metal fill shapes and spacings
     - the kit's ``fill.json``, with Metal1 to Metal5 changed
   * - ``sg13g2.lyt``
     - KLayout technology
     - the kit's, with the layer properties named by absolute path
   * - ``inputs.sha256``
     - the input hash
     - ``tech/make_platform.py``

Clean build
~~~~~~~~~~~

We cloned commit df1ea1a, the first with the per-layer table measured on run R09, into
an empty folder and ran ``make platform`` and then ``make platform-check``. The copy was
written in about a second, the second call found it up to date, and the check printed
``264 passed, 0 failed``. Each written file read back as follows:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - read back
   * - ``config.mk``, ``fastroute.tcl``, ``pdn.tcl``
     - byte for byte the files in ``tech/``
   * - ``dont_use.tsv``
     - 26 rows, 15 of scope ``never``, 1 ``instance`` and 10 ``pads``, each with its
       reason, as in section Cell lists
   * - ``clock_cells.tsv``
     - 15 rows, 2 ``tree``, 1 ``trunk``, 4 ``inverter``, 1 ``gate``, 1 ``lockup`` and 6
       ``no``, the three delay cells among them
   * - ``physical_cells.tsv``
     - 9 rows, 4 ``fill``, 2 ``decap``, 1 ``antenna`` and 2 ``tie``
   * - ``cells.mk``
     - the same cells as the tables, fanout 8 and a slew bar of 0.6 ns
   * - ``make_tracks.tcl``
     - Metal1 to Metal5 at 0.48 by 0.42 um from the first row, TopMetal1 at its LEF
       pitch, no TopMetal2 tracks
   * - ``setRC.tcl``
     - every row of ``tech/layer_rc.csv`` in kohm and pF, and placement estimates from
       the mean of Metal2 to Metal5
   * - ``fill.json``
     - Metal1 to Metal5 as in section Taps and fill, TopMetal1 and TopMetal2 as the kit's
   * - ``sg13g2.lyt``
     - the kit's file with only the layer properties path changed
   * - the whole folder
     - the same as the platform of the release build R09, except the hash, the layer
       properties path, ``setRC.tcl`` on Metal2 to Metal5, and the loads and slews in
       the cell tables with sg13g2_o21ai_1 now on the don't-use list. R09 was built
       with the pattern table.

What each block derives again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whenever ``make platform`` writes the copy, it reads the kit's facts afresh. The values
below were set on ``ric_top`` and fit it only, so a new block derives them from its own
runs:

- The per-layer RC. ``tech/layer_rc.csv`` is the table of section Per-layer RC, with
  the capacitances of ``ric_top``. ``make tech-rc`` writes it again from the block's
  own first full pass, and its correlation with extraction is checked on the same pass
  (project checks note, section RC correlation).
- The stage margins. ``scripts/stage_margins.csv`` holds those of ``ric_top`` from its
  run R19 (1.18, 1.41 and 0.42 ns for placement, the tree and global route) and is not
  part of the platform. They come from the correlation of each stage's setup slack with
  the extracted slack over every endpoint, less the endpoints whose losses have other
  causes (implementation note, section Stage margins). A block takes them as a start,
  runs ``stage_margins.py`` and ``margin_basis.py`` on its own first full pass and sets
  its repair settings to its own margins (project checks note, section Stage margins).
- The grid's strap pitch and positions. ``topmetal1_pitch`` and ``topmetal1_offset``
  suit the rows and floorplan of ``ric_top``, where a smaller die put two strap columns
  inside a row-buffer channel and stopped global routing (run R06). ``sram_metal5_pitch``
  follows the 256x48 macro. The drop estimate in section Power grid must be redone with
  the block's own power.
- The fill density. The denser Metal2 and Metal3 fill and the decaps were tuned on
  the densities of ``ric_top``, whose Metal5 came close to the deck's maximum (section
  Taps and fill). A block with more Metal5 wiring may need sparser fill there.
- The SRAM views. ``TECH_SRAM`` in ``tech/tech.mk`` names the macro of ``ric_top``, and
  the grid's Metal5 straps were checked on that macro only.
- The global-route layer adjustments, which were judged on the congestion of
  ``ric_top``.

Using the platform
------------------

The flow names the platform, its folder and the macro views. The platform's
``config.mk`` sets the rest, with ``?=`` wherever a block may choose otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - variable
     - value
     - set by
   * - ``PLATFORM``
     - ``ihp-sg13g2`` (the flow finds the layer map by this name)
     - flow
   * - ``PLATFORM_DIR``
     - ``$(TECH_PLATFORM_DIR)``
     - flow
   * - ``ADDITIONAL_LEFS``
     - ``$(TECH_SRAM_LEF)``
     - flow
   * - ``ADDITIONAL_GDS``
     - ``$(TECH_SRAM_GDS)``
     - flow
   * - ``ADDITIONAL_SLOW_LIBS``, ``ADDITIONAL_TYP_LIBS``, ``ADDITIONAL_FAST_LIBS``
     - ``$(TECH_SRAM_LIB_SLOW)``, ``$(TECH_SRAM_LIB_TYP)``, ``$(TECH_SRAM_LIB_FAST)``
     - flow
   * - ``DONT_USE_CELLS``
     - ``+= $(TECH_DONT_USE_CELLS)``, and the pad cells too when ``FOOTPRINT_TCL`` is set
     - platform
   * - ``FILL_CELLS``
     - ``$(TECH_FILL_CELLS)``
     - platform
   * - ``CTS_BUF_LIST``
     - ``$(TECH_CTS_BUF_LIST)``
     - platform
   * - ``CTS_CLUSTER_SIZE``
     - 8, the Liberty fanout limit
     - platform
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - ``Metal2``, ``Metal5``
     - platform
   * - ``FASTROUTE_TCL``
     - ``$(PLATFORM_DIR)/fastroute.tcl``
     - platform
   * - ``PDN_TCL``
     - ``$(PLATFORM_DIR)/pdn.tcl``
     - platform
   * - ``FILL_CONFIG``
     - ``$(PLATFORM_DIR)/fill.json``
     - platform
   * - ``RCX_RULES``
     - the kit's ``IHP_rcx_patterns.rules``
     - platform

The flow reads ``setRC.tcl`` and ``make_tracks.tcl`` from ``PLATFORM_DIR`` by name.
``TECH_MAX_SLEW_NS`` (0.6 ns) is the signal slew bar behind the don't-use list, and the
SDC should set ``set_max_transition`` no looser. ``CTS_ARGS``, if a block sets it,
replaces every other tree setting and must repeat the buffer list and cluster size.

Views
-----

The standard-cell views are the flow's platform copy, revision 0.1.3, because sign-off
reads that copy too, so the flow and sign-off time the same Liberty. The kit under
``$PDK_ROOT`` holds revision 0.1.4, with recharacterised Liberty, renamed TopMetal via
rules and a TopMetal1 pitch of 3.28 um. We will move when sign-off does.

The SRAM views come from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`` and are named
by ``TECH_SRAM_*`` in ``tech/tech.mk``. The flow's copy of the Liberty gives
``A_DOUT`` a ``max_capacitance`` of ``"6.4e-14"`` pF, which every load breaks, while the
kit gives 0.064 pF. The kit's GDS also carries the macro's full boundary. The LEF is the
same in both. Nothing had to be changed, so no run-time copy is made.

Note that the SRAM's fast view is characterised at 1.32 V and -55 C, while the standard
cells' fast corner is 1.32 V and -40 C. The kit has no -40 C view of the macro, so the
fast corner mixes the two temperatures.

Layers and routing
------------------

=============  =========  ============  =================================================
layer          direction  track pitch   use
=============  =========  ============  =================================================
Metal1         H          0.42 um       cell pins and rails
Metal2         V          0.48 um       signals
Metal3         H          0.42 um       signals
Metal4         V          0.48 um       signals, SRAM supply pins
Metal5         H          0.42 um       signals, straps across the SRAMs
TopMetal1      V          LEF           grid straps, which are the block's supply pins
TopMetal2      H          none          left to the die's bond-pad layer, fill only
=============  =========  ============  =================================================

The tracks follow the cells' grid. A site is 0.48 um wide and a row 3.78 um high, nine
times 0.42 um, and the cells' pins sit on that grid. ``make_tracks.tcl`` reads both
pitches from the kit's LEF and starts the tracks on the first row. The stock tracks
(0.42 um in x on Metal2, 3.48 um on Metal5) missed it.

``fastroute.tcl`` reserves part of each layer in global routing, since the global
router sees neither pin access nor via landings and both crowd the lowest layers:

=======  ==========
layer    adjustment
=======  ==========
Metal2   0.65
Metal3   0.5
Metal4   0.15
Metal5   0.15
=======  ==========

The sign-off command's notes "tool traps between a stock flow and sign-off" (section
"ihp-sg13g2, at size") report under half the detailed-route time of a flat 0.2 with
these values. The placer's routability mode reads the same adjustments, so a block
that overflows in placement should judge changes at global route.

Taps and fill
-------------

The kit's cells carry their own well ties, so there are no tap or end-cap cells. The
tap step only cuts the rows under macros, as the stock platform does.

``FILL_CELLS`` holds the fill cells alone. Decaps placed as fill after routing break
rule M1.b, so a block inserts them before detailed routing, where they stay clean.
``TECH_DECAP_CELLS`` names them. They also matter for density. Fill cells carry 28% Activ
and decaps 34 to 38%, and the flow adds no Activ fill, so on the first full block
(``ric_top`` run A2) fill cells alone left Activ at 32.1% of the die, under the deck's
35%. With the free row space taken by decaps first, a trial on the same database came
to 37.5%.

The metal fill keeps the kit's TopMetal1 and TopMetal2 settings and changes Metal1 to
Metal5. The kit's ``fill.json`` uses 2 x 5 um shapes kept 1.0 um from other metal,
which cannot fit between two rails (3.34 um apart), so Metal1 gets no fill at all. We
use shapes of 1 to 5 um, 0.6 um apart and from other metal, which stays inside the
kit's filler rules (MxFil.a1 and a2, 1 to 5 um, MxFil.b and c, 0.42 um). Metal2 and
Metal3 go down to 0.42 um and also take 1 um squares, because a block's own wiring
covers little of them. On ``ric_top`` run A2 the 0.6 um fill left Metal2 at 31.8% of
the die, and the denser rule gave 38.1% in a trial on the same database.

Most Metal2 and Metal3 fill stands in the strips between a block's own wires, and with
short sides of 2, 1.5 and 1 um a strip loses what is left over the next smaller side.
Run R12 of ``ric_top`` placed as many Metal2 fill shapes as R09 but a fifth less area,
and Metal2 fell to 34.01%, under the 35% minimum. These two layers now take short sides
of 2.32, 2.0, 1.84, 1.36 and 1.0 um, each with lengths of 5, 3 and 2 um (and a 1 um
square): 1.36, 1.84 and 2.32 um fill the strip between two 0.2 um wires 5 to 7 tracks
apart on Metal2's 0.48 um grid, less 0.42 um on each side, and come within 0.12 um of
the strips on Metal3's 0.42 um grid. ``density_fill`` pairs the width and height lists
entry by entry and tries the pairs in order, largest first. The release build R13 is
the first run with these shapes; its record gives the densities. Metal1, Metal4 and
Metal5 take 5 x 2, 3 x 1.5, 2 x 1 and 1 x 1 um shapes. Up to release 1.1 (run R16)
their side list had three entries against four lengths, so on Metal1 and Metal5
``density_fill``, which pairs as many entries as the width list holds, read one entry
past the end of the height list, and on Metal4 it left the 1 um length out. The
platform check now fails on lists of unequal length (seen failing on a copy of the
platform with Metal1's height list cut to three entries). The kit's density deck gave
the figures below on the test block, with 0.6 um on every layer, on the release build
R09 of ``ric_top``, with the denser Metal2 and Metal3 fill and the decaps, and on the
release build R40 (release 1.5), with the matched lists. R09 had Activ at 37.48% and
R40 at 37.45% (35 to 55%), and neither had a DRC marker.

==========  ================  =================  ==============  ==============  =============
layer       test block,       test block,        ``ric_top``,    ``ric_top``,    deck's range
            kit's fill.json   platform fill      R09             R40
==========  ================  =================  ==============  ==============  =============
Metal1      19.1%             40.5%              39.82%          39.66%          35 to 60%
Metal2      28.4%             39.7%              37.92%          39.56%          35 to 60%
Metal3      30.8%             40.9%              41.23%          41.56%          35 to 60%
Metal4      34.4%             45.9%              47.63%          47.90%          35 to 60%
Metal5      33.8%             49.7%              54.30%          53.46%          35 to 60%
TopMetal1   29.1%             29.1%              34.43%          34.43%          25 to 70%
TopMetal2   38.4%             38.4%              45.36%          45.36%          25 to 70%
==========  ================  =================  ==============  ==============  =============

TopMetal2 carries fill only, because rule TM2.c asks for 25% over the whole layout.
The die may replace it with its own TopMetal2. Fill near a signal adds coupling that
neither the pre-route RC nor the flow's extraction sees: extraction of ``ric_top``
before and after fill gave the same total on every net.

Power grid
----------

``pdn.tcl`` is a template that a block's flow sources, after setting any
``::pdn(NAME)`` it wants to change. It builds:

- Metal1 rails along the rows,
- vertical TopMetal1 straps, joined to the rails by via stacks, which are the block's
  supply pins,
- for each ``RM_IHPSG13_1P_*`` macro, a grid of horizontal Metal5 straps across the
  macro, joined to its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and to the
  TopMetal1 straps above,
- a via keep-out over every channel between two stacked macros.

``VDD!`` and ``VDDARRAY!`` share the macro's Metal4 straps, so both join ``VDD``.
Nothing is drawn on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - setting
     - default
     - meaning
   * - ``rail_width``
     - 0.44 um
     - Metal1 rail, as drawn in the cells
   * - ``topmetal1_width``
     - 2.2 um
     - TopMetal1 strap
   * - ``topmetal1_pitch``
     - 75.6 um
     - 20 rows, one VDD and one VSS strap each
   * - ``topmetal1_offset``
     - 13.6 um
     - first strap from the core edge, used only when no channel is found
   * - ``channel_gap``
     - 200 um
     - tallest gap between two stacked macros that counts as a channel
   * - ``channel_margin``
     - 20 um
     - least reach of a via keep-out past each end of a channel
   * - ``sram_pattern``
     - ``RM_IHPSG13_1P_*``
     - macros that get the Metal5 grid
   * - ``sram_metal5_width``
     - 1.6 um
     - Metal5 strap across a macro
   * - ``sram_metal5_pitch``
     - 37.8 um
     - three VDD and three VSS straps over the 118.78 um macro
   * - ``sram_metal5_offset``
     - 8.0 um
     - first strap from the macro edge

We left Metal5 straps out of the core. They would run along the rails, so they would
reach no cell, and pdngen then leaves the rails under them unconnected
(PDN-0179, "Unable to repair all channels").

Channels
~~~~~~~~

The buses of a channel between two stacked macros leave it at both ends. A via stack
from a TopMetal1 strap down to the rails takes Metal2 to Metal5 tracks on its way, so
stacks in a channel or near its ends take the tracks that those buses need. On
``ric_top`` the straps put 184 stacks into each row-buffer channel, and global route
cleared the overflow in those columns only after 49 extra rounds (run R09).

The template therefore finds the channels in the floorplan database. A channel is the
gap between two macros that overlap in x, one above the other, at most ``channel_gap``
high, with at least one row in it and no macro between them. For the channels found:

- The TopMetal1 straps keep their width and pitch and are placed symmetric about the
  centre line of the lowest channel, so its rails are fed from the same distance at
  both ends.
- Each channel gets a via keep-out over its rows that reaches at least
  ``channel_margin`` past both ends and finishes halfway between two straps, so no stack
  is left just outside it.
- A TopVia1 routing blockage over the keep-out stops pdngen from placing a stack there.
  Signals never reach TopVia1, so the blockage stays in the database.
- Each keep-out is printed as a ``pdn: no via stacks from x ... to ... um`` line.

The straps still cross the channels on TopMetal1 and join the Metal5 straps over the
macros. The rails in a channel are fed only from the first stacks beyond its keep-out,
so a rail's span between two feeds of one net is the keep-out's width plus one strap
pitch. On ``ric_top`` that is 756 um (run R10).

Static drop
~~~~~~~~~~~

The limit is 2.5% static drop per rail, 30 mV at 1.2 V, with the block fed on its
TopMetal1 pins. Outside the channels the drop comes from the rail between two straps of
one net and from the stack at each crossing. A stack holds 5 cuts a level on Via1 to
Via4 (20 ohm a cut) and 2 TopVia1 cuts (4 ohm), 18 ohm in all. A rail feeds the rows on
both sides of it, so at 0.5 W/mm2 a rail span of 75.6 um draws 0.24 mA, which gives
4.3 mV in the stack and 0.7 mV along the 0.44 um rail, under a fifth of the limit. An
SRAM written every cycle at 150 MHz (55 pJ a write) draws 6.9 mA through 52 VDD pins
and three Metal5 straps, which adds under 1 mV. The widths therefore follow the via
arrays, and the Metal5 pitch over a macro the tracks it takes from signals there, about
12%. A block whose supply reaches the TopMetal1 straps at a few points only must add the
drop along them.

A channel rail is fed from its two ends only. Over a span L its middle drops
i r L\ :sup:`2` / 8, with r = 0.31 ohm/um for the rail and i = 6.3 uA/um for each W/mm2
of the rows beside it. A span of 760 um therefore stays within 30 mV only while the
channel's rows draw less than 0.21 W/mm2. That rule spends the whole limit in the
channel. In a hierarchy the block keeps only its share of the drop, and the allowed
density falls in proportion: to about 0.15 W/mm2 over the same span for this block's
share of 1.8% (21.6 mV, integration notes, section IR drop).

Trial
~~~~~

The template was tried on a test block in ``build/tech_scratch`` (not kept): one
RM_IHPSG13_1P_256x48_c2_bm_bist macro and 74 flip-flops on a 720 x 320 um die, run to
GDS. With one macro it has no channel. The keep-outs were tried on ``ric_top`` alone,
through global route (run R10, implementation note, section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - result
   * - ``check_power_grid -net VDD`` and ``-net VSS``
     - all shapes connected (PSM-0040)
   * - ``VDD!`` pin shapes reached by Via4
     - 52 of 52
   * - ``VDDARRAY!`` pin shapes reached by Via4
     - 48 of 48
   * - ``VSS!`` pin shapes reached by Via4
     - 52 of 52
   * - TopMetal2 shapes in the grid
     - none
   * - detailed routing
     - 0 violations
   * - kit's main deck, back end
     - only ``metal1_pin_Offgrid``, on 192 pin shapes inside the kit's own SRAM GDS, which
       sign-off takes as a black box
   * - kit's maximal deck, the filler rules included
     - 0 errors

Taking the grid over
~~~~~~~~~~~~~~~~~~~~

A new block takes ``pdn.tcl`` as it stands. The channel query, the symmetric straps and
the keep-outs follow its own macros and rows, and nothing in the file names an instance.
The block must derive these again:

- ``channel_gap``. 200 um takes in the 110.72 um channels of ``ric_top`` and excludes
  its other macro pairs. Only gaps between macros one above the other are found, so a
  channel between macros side by side gets no keep-out.
- ``channel_margin``. The 20 um was not varied. Moving each end out to the next point
  halfway between two straps took the keep-outs of ``ric_top`` 41.96 um past each end,
  and the last global-route cells over capacity lay 42 to 49 um inside the east ends
  (run R10). A block sets the margin from where its own congestion lies at the channel
  ends.
- The span limit. A block computes its channel span from its keep-out and checks the
  power density of its channel rows against the rule above, with its own share of the
  drop. Only the lowest channel is centred between the straps. The channels of
  ``ric_top`` share one centre line, and a block whose channels do not must check each
  span.

Cell lists
----------

``tech/cell_lists.py`` reads the kit's slow, typical and fast Liberty, the cell LEF and
the pad Liberty, and writes three tables into the platform, each row with the fact that
put it there: ``dont_use.tsv``, ``clock_cells.tsv`` and ``physical_cells.tsv``.
``cells.mk`` turns them into the ``TECH_*`` lists. The stock platform's own don't-use
entries must all survive, or the script stops.

Don't-use rules:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - rule
     - fact read
     - cells
   * - clock gate without test enable
     - ``clock_gating_integrated_cell`` and no ``clock_gate_test_pin``
     - sg13g2_lgcp_1
   * - metal above Metal1 inside a cell
     - LEF shapes on Metal2
     - sg13g2_sdfbbp_1
   * - bus keeper
     - ``driver_type : bus_hold``
     - sg13g2_sighold
   * - tri-state output
     - ``three_state`` on the output
     - sg13g2_ebufn_2, _4, _8, sg13g2_einvn_2, _4, _8
   * - weak drive
     - output slew above 0.6 ns at the slow corner, driven at 0.6 ns into 8 median loads
       with 10 um of wire each (33.3 fF)
     - sg13g2_a221oi_1, sg13g2_nand4_1, sg13g2_nor3_1, sg13g2_nor4_1, sg13g2_o21ai_1
   * - no scan twin
     - no scan cell with the same reset, outputs and drive
     - none
   * - stock entry
     - slower than the smallest cell of its footprint below 36.5 fF
     - sg13g2_dfrbp_2
   * - pad cell, with a pad ring only
     - ``is_pad``
     - the ten signal pads sg13g2_IOPad*

sg13g2_slgcp_1 is listed with scope ``instance``. It is the clock gate with test
enable that the clock-gate wrapper places. Listing it keeps ABC and the resizer from
choosing it, and repair keeps the wrapper's instances, because no other cell shares its
footprint and it is no buffer. The kit's Liberty also marks it ``dont_touch``.
sg13g2_dllrq_1 stays usable, since the scan script places it as the lockup latch
between clock domains, with ``RESET_B`` tied high.

The wire in both loads takes the mean Metal2 to Metal5 capacitance of
``tech/layer_rc.csv``, so the lists move with the RC table. With the table measured on
R09 the weak-drive load rose from 32.7 to 33.3 fF and the clock load from 35.2 to
35.7 fF. sg13g2_o21ai_1 then reaches 0.601 ns, just over the bar, where it was usable
under the pattern table that built R09. The don't-use and clock-cell figures in this
section come from the clean build of commit df1ea1a (section Clean build).

A clock-tree cell must drive 8 clock pins and 10 um of wire each (35.7 fF) with at most
150 ps slew at the typical corner, the sign-off clock-pin limit, and keep its rise and
fall delays within 10% of each other at the typical and slow corners, so that levels
do not distort the duty cycle. A tree buffer must also drive at least three times its
own input at that load:

==============  ==========  =========  ==========  ==================================
cell            slew (ps)   mismatch   use         note
==============  ==========  =========  ==========  ==================================
sg13g2_buf_1    154         7%         no          slew over the limit
sg13g2_buf_2    85          2%         tree
sg13g2_buf_4    57          13%        no          mismatch over 10%
sg13g2_buf_8    37          4%         tree
sg13g2_buf_16   29          5%         trunk       input is 48% of the leaf load
sg13g2_inv_1    167         8%         no          slew over the limit
sg13g2_inv_2    100         5%         inverter    for hand-built trunks
sg13g2_inv_4    65          3%         inverter
sg13g2_inv_8    47          1%         inverter
sg13g2_inv_16   39          2%         inverter
==============  ==========  =========  ==========  ==================================

The tree builder takes buffers only, and it put the largest listed buffer at every
level of the test block's tree, whatever root and leaf buffers it was given. Leaving
sg13g2_buf_16 off the list cut the tree's power by 43% for 10 ps more skew (typical
corner, placement parasitics):

=========================================  ============  ===========  ======
``CTS_BUF_LIST``                           buffers       tree power   skew
=========================================  ============  ===========  ======
sg13g2_buf_16 sg13g2_buf_2 sg13g2_buf_8    31 x buf_16   0.601 mW     10 ps
sg13g2_buf_2 sg13g2_buf_8                  31 x buf_8    0.342 mW     20 ps
=========================================  ============  ===========  ======

Per-layer RC
------------

``tech/layer_rc.csv`` is the single input of ``setRC.tcl``. ``tech/derive_layer_rc.py``
writes it with OpenRCX and the kit's ``IHP_rcx_patterns.rules``, the rules that sign-off
uses, in two steps:

- Straight-wire patterns give every resistance and the first capacitances. Each victim
  is a minimum-width wire with neighbours on every second track of its layer and
  crossing wires on every second track of the layers below and above. The difference
  between a 100 um and a 200 um victim gives the value per um, free of end effects. A
  stub pair with one cut gives each via's resistance.
- A routed block gives the Metal2 to Metal5 capacitances. Its routed database is
  extracted with each metal at a sheet resistance six decades from the next, so each
  segment's layer and length can be read from its resistance. Each node's ground and
  coupling capacitance is shared among its wire segments by length. Over the nets longer
  than 100 um, the capacitance found on a layer is divided by the length that the
  global-route estimate gives those nets on that layer. The estimate then carries, layer
  by layer, what extraction finds on the same wires.

``make tech-rc`` runs both steps and rewrites ``tech/layer_rc.csv``. The second step
reads ``5_1_grt.odb`` and ``6_final.odb`` from the results folder named by
``RC_RESULTS``, which has no default. The target stops with a message when it is not
given or lacks either database. The estimate session reads the typical Liberty of the
standard cells and the SRAM. The committed table is written from the base variant of a
release build:

::

    make tech-rc RC_RESULTS=build/flow/results/ihp-sg13g2/ric_top/base

``TECH_RC_OUTPUT`` and ``TECH_RC_WORK`` move the table and the scratch files.
``make tech-rc-patterns`` runs the first step alone and writes the pattern table to
``build/tech_scratch/layer_rc_patterns.csv``, leaving the committed table as it is. It
serves a new release of the kit or its extraction rules before any block is routed.

We ran ``make tech-rc`` on the base results of R09 with the output in a scratch folder.
It took 58 seconds and wrote a file identical to the committed
``tech/layer_rc.csv``. ``make tech-rc-patterns`` gave the resistances and the
every-second-track capacitances of the table below. The committed capacitances come from ``ric_top`` run R09:

==========  ===========  ===========================  ==========  ==========  ===============
layer       R (ohm/um)   C committed (fF/um),         C, routed   C, pattern  C, pattern
                         from R09                     wire, R09   every 2nd   none / all
==========  ===========  ===========================  ==========  ==========  ===============
Metal1      0.6875       0.1270 (pattern)                         0.1270      0.0857 / 0.2260
Metal2      0.44         0.0985                       0.1290      0.1212      0.0815 / 0.2500
Metal3      0.44         0.1609                       0.1547      0.1511      0.0781 / 0.2759
Metal4      0.44         0.1415                       0.1448      0.1415      0.0755 / 0.2507
Metal5      0.44         0.1771                       0.1817      0.1364      0.0744 / 0.2639
Via1 to 4   20.2 a cut
==========  ===========  ===========================  ==========  ==========  ===============

Metal2 is low because the estimate draws a Metal2 stub from every pin to the centre of
its global-route cell. On R09 the estimate put 422 mm of Metal2 on the long nets, which
were routed with 312 mm. Metal1 keeps its pattern value, since routing starts at Metal2
and the estimate never uses it. Metal5 carries the dense buses of the block and comes
out 30% above the pattern value.

``setRC.tcl`` converts the values to the Liberty units (kohm and pF per um) for
``set_layer_rc``, and placement takes the mean of Metal2 to Metal5
(``set_wire_rc -layers``). There are no separate clock values, because
``set_wire_rc -clock`` and ``-signal`` feed placement estimates only. On R09 the
global-route estimate wrote the same SPEF with and without them. The cell lists take
the same mean for their wire load (section Cell lists), so a new table can move them.
The stock ``setRC.tcl`` came from a correlation on other designs and used 2.5 ohm/um on
Metal2, with vias at 2 ohm.

On R09 the table puts 38.6% of the 7,473 nets over 100 um within 10% of extraction and
193 of the 200 worst paths within 5%, against the specification's 90% and 200. The
capacitance per um on one layer spans a factor of two to three with the coupling of
each wire, and a search over per-layer tables found none above 43.4% of those nets on
R09. The record of the RC correlation attempts on R09 gives the figures.

On the release build R40 (release 1.5), which this table built, 40.0% of the 8,811 nets
over 100 um are within 10% and 199 of the 200 worst paths within 5% (routed over
estimated delay 0.955 to 1.053). The one miss, 5.3% late, runs along the row buffer's
``pair_select`` tree to ``u_lane1/u_feed/stage[110]``. The estimate puts the 12 nets of
that path up to the lane 8% to 29% below their extraction, since such nets carry much
of their capacitance in coupling (record ``runs/r26_rc_trace.rst``). The flow repairs
those paths on a trial global route after the tree, and repairs to the stage margins at
each stage, so whether they reach the 200 worst at global route depends on those
margins. Of the long nets with over half their capacitance in coupling, 23.4% are
within 10% (records ``runs/t9_t17_rc_trials.rst`` and ``runs/r36_r41_sram_diodes.rst``).

Checks
------

``make platform-check`` runs ``tech/check_platform.py`` on the written folder. It fails
when a file is missing, when the routing layers are not Metal2 and Metal5, when a track
pitch on Metal1 to Metal5 is not 0.48 by 0.42 um, when the global-route adjustments
differ from the table above, when ``pdn.tcl`` names TopMetal2 outside a comment, when
fill leaves the kit's filler rules or TopMetal fill differs from the kit's, when a table
row has no reason or names a cell that one of the three Liberty files lacks, when a
tree buffer is on the don't-use list, when ``cells.mk`` differs from the tables, or when
``setRC.tcl`` differs from ``layer_rc.csv``. On a copy of the folder with a TopMetal2
stripe added to ``pdn.tcl``, one reason emptied, a made-up cell added and a Metal3 pitch
of 0.42 um, it printed five failures and exited with 1.

Open points
-----------

- The plan puts the grid on Metal5 and TopMetal1. Metal5 now carries straps only over
  the SRAMs, for the reason given above.
- The fill differs from the kit's ``fill.json`` on Metal1 to Metal5, as measured above.
- The 0.6 ns slew bar, the 10% mismatch rule and the leaf fanout of three are our
  choices. sg13g2_dfrbp_2 stays barred because the stock platform bars it, with no
  reason given there.
- The test block was not run through the front-end part of the kit's main deck or
  through LVS, since the set-up changes neither the cells nor the devices.
- The drop figures above are hand estimates. On ``ric_top`` sign-off measured the drop
  itself (integration notes, section IR drop).
- The pad cells and the pad-ring settings have not been used, because ``ric_top`` has no
  pad ring.
- No SRAM of the kit other than RM_IHPSG13_1P_256x48_c2_bm_bist has been tried with the
  grid template.
- The set-up has not been built against another release of the flow or the kit. A
  changed stock platform changes the hash, so the copy is written again, and
  ``make platform-check`` and the rule on the stock don't-use entries would catch a
  lost entry. No such change has been tried.
- The table measured on R09 has built every release since. No per-layer table meets
  the specification's net criterion on R09, and on the release build R40 the table
  misses the path criterion by one path too (section Per-layer RC).
