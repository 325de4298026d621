Verification
============

The top-level testbench ``ric_tb`` drives one instance of ``ric_top``, named
``dut``, at its ports only. It is written from the interface note (Interface of
ric_top) and the specification, not from the RTL, and it takes every expected
output beat from the reference model. The same bench runs on the RTL, on the
synthesized netlist and on the final netlist, so it overrides no parameter, looks
at nothing inside the design, writes no file and uses no DPI.

Testbench
---------

``clk_pix`` runs at the period given by ``+period_ns`` (7.299 ns) and ``clk_apb``
at 20 ns, with an offset so that the two edges drift against each other. Both
resets are asserted a nanosecond after time zero, so that the design sees a real
falling edge, and are released at times that fall between clock edges.

Four processes drive and watch the ports:

- The pixel sender drives frames from the case files. It can leave row gaps and
  invalid cycles (holes) inside rows, and it drives random data and random markers
  on every cycle with ``pix_valid`` low, since markers only count on valid beats.
  A frame's framing error is inserted by the sender from the frame table.
- The APB master runs one transfer at a time with a setup and an access phase. It
  fails a transfer that takes a wait state where the interface note allows none,
  and one that is not answered within 20 cycles. Between transfers ``apb_addr``,
  ``apb_wdata`` and ``apb_write`` carry random values with ``apb_sel`` low.
- The ready driver holds ``out_ready`` high or low, or runs a pattern of low and
  high periods of random length within set bounds. A frame table entry can also
  carry a fixed pattern, which the run starts with its low period a chosen number
  of cycles before the frame's ``pix_sof``.
- The output monitor checks every cycle that ``out_valid`` is low while
  ``rst_pix_n`` is asserted, that a beat offered while ``out_ready`` is low is held
  unchanged until it is taken, and hands every accepted beat to the output
  checker. A second monitor checks that ``apb_ready`` is low while ``rst_apb_n`` is
  asserted.

The output checker holds a queue of the frames the sender has started. Every
accepted beat, with its ``out_sof`` and ``out_eol``, must equal the next expected
beat. A frame may carry two alternative streams where the interface note leaves the
configuration open (the old or the new setting around a write). The checker keeps
the alternatives that still match, so a frame that mixes the two fails. A frame may
also be marked as optional (it may be ignored and send nothing), as one that may
be cut by an overflow, or as one that must be cut. A cut frame must be an exact
prefix of the whole frame that ends where the model's ``cut_frame_beats`` ends,
padded half beat included, and the next beat must be the next frame's ``out_sof``.
A pixel reset abandons the frames in the queue, and what was sent of the current
frame has already been checked beat by beat. Any beat with no frame expected fails,
and so does a frame that is not complete 4,000 cycles after the sender finished.

Decisions that depend on timing are taken by the bench from what it drove. A
configuration write that completes after the edge that samples ``pix_sof`` cannot
apply to that frame, so the frame must use the old setting. A frame started after
``CONFIG_BUSY`` has read 0 must use the new one. Frames in between may use either,
whole.

The first mismatch prints ``BENCH FAIL`` with the ``clk_pix`` cycle, the frame, its
row and beat, and the expected and received beats, and ends the run. Every run has
a watchdog on simulated time, and every wait in the bench has its own limit. The
last line of a passing run is ``BENCH PASS``.

Case files
----------

``tests/gen_cases.py`` builds the stimulus and the expected output with the model
(``encode_frame``, ``frame_beats`` and ``cut_frame_beats`` of model/ric_model.py).
It is deterministic, with fixed seeds, and writes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``rows.hex``
     - Input rows, 256 beats of 96 bits each, pixel 0 in bits 11:0. Every distinct
       sequence of rows is stored once.
   * - ``expected.hex``
     - Expected output rows, 192 beats each, as ``{sof, eol, data[63:0]}``. Frames
       with the same rows and setting share them.
   * - ``padded.hex``
     - For frames that may be cut, the last beat of the cut frame that ends at each
       beat, with a flag where no cut can end.
   * - ``<run>.frames``
     - The frame table of one run: first row, rows sent, framing error (kind, row,
       beat), the two settings, expected rows and where they start, flags, a
       spare setting that the run writes first and the ``out_ready`` pattern (low
       and high cycles). Each line ends with a comment.

The images are synthetic: a Bayer scene with gradients, stripes, a checker
texture, a saturated highlight, a dark area clipped at 0 and shot noise; a mosaic
that gives every block one of 16 patterns (flat 0 and 4095, alternating extremes,
ramps, edges inside the block, noise from 2 to 200 codes, uniform noise, values
near both clip limits); block and lane edges; a ladder of noise levels for the
configuration runs; flat, alternating, sawtooth and uniform rows; scene rows whose
last block in each lane is noise around mid-scale; flat levels with the three low
bits set followed by dark noise. Over all runs the blocks take every mode: left
steps 0 to 3 (36%), vertical steps 0 to 3 (8%) and truncation (56%). The workload
alone has 51% truncation.

The generator also checks its own cases. For a frame that may use either of two
settings, every mixture of the changed ``CONFIG`` bits must give a stream that
differs from both, so a frame run on a mixture cannot pass (mixtures that mean the
same setting, such as ``MAX_STEP`` values of S and above, are skipped). A frame that
may send nothing must start with a beat that no later candidate starts with, so the
checker can tell it was skipped. A cut frame is checked to be a prefix of the whole
frame for every cut point.

Two checks make sure that cases reach the places where the closed loops and the
frame boundaries can go wrong:

- A frame followed by the next with no blanking and another setting must end in a
  row whose last block in every lane is coded differently under the next setting,
  and under each of its changed fields (``MAX_STEP``, ``LEFT_EN``, ``VERT_EN``)
  alone. A lane that takes any field of the next frame's setting early then sends a
  wrong block.
- The dark-noise frame must contain, in every lane and phase and for every step
  from 2 up, a left-coded pixel before the last of its phase whose unclipped
  reconstruction P + q * 2^s is below 0. Steps 0 and 1 can never fall below 0.

Two more hold the ``out_ready`` patterns to the limits below. A frame that must
arrive whole must run within the stated limit, and a frame that must be cut must be
long enough for the cut to be certain.

Runs
----

Each entry of ``bench.plusargs`` in design.json is one run, twelve in all. Frames
are a few rows long, and rows are always 2048 pixels.

.. list-table::
   :header-rows: 1
   :widths: 13 45 42

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Three frames of six scene rows, rows and frames back to back, ``out_ready``
       high. Then 1,500 idle cycles with both clocks running and a fourth frame.
       Prints ``FIGURE row_cycles``, the mean cycles between the ``out_eol`` beats of
       the 18 rows, and the load window (first row out to last input beat) and the
       idle window as ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and
       ``idle_end_ns``. Counters at the end.
     - Sustained rate of 256 cycles a row, R2, activity for the idle-power check
       (R4)
   * - ``pixels``
     - Fourteen frames of extreme and random content: flat 0 and 4095,
       alternating extremes, uniform noise, the mosaic, block and lane edges, a
       sawtooth, noise of every scale near both clip limits, and dark noise under
       references whose three low bits are set. The setting changes between frames
       while the previous frame is still in the pipeline: ``MAX_STEP`` 0, 1, 2, 3,
       5, 6 and 15, left only, vertical only, both predictors off.
     - Block format, mode selection, truncation, left reconstructions clipped at 0
       in every lane and phase, ``MAX_STEP`` from S to 15 acting as S - 1,
       per-frame configuration
   * - ``gaps``
     - Five frames with row gaps of 0, 1, 2, 24 and random up to 24 cycles, holes
       of 1 to 5 cycles inside rows (up to one beat in five), blanking of 1, 2, 7,
       13 and 24 cycles between frames, random markers on invalid cycles. Every beat
       of every row, so every vertical reference, is checked.
     - R1, R4, markers read only on valid beats
   * - ``framing``
     - Beats outside a frame, then one frame for each framing error: row without
       ``pix_sol``, ``pix_sol`` on beats 100 and 255, ``pix_sof`` on row 2 beat 37
       and on row 1 beat 0 (restarts), ``pix_eol`` on beats 200 and 0 followed
       directly by the next row, beat 255 without ``pix_eol``, ``pix_eof`` on beat
       128, ``pix_sof`` without ``pix_sol`` and with ``pix_eol``. The damaged
       frame's output is exactly its complete rows, the restarted and the next
       frames are exact. ``STATUS.FRAMING`` within 12 APB cycles of the first
       error, ``ERROR_COUNT`` after each damaged frame, W1C, and the bit set again
       by an error after the clear.
     - Framing errors, S3 (review case 3)
   * - ``backpressure``
     - ``out_ready`` low for 8 cycles and high for 24, repeated, rows back to back,
       then random low periods of 1 to 8 cycles and high periods of 24 to 40 with
       the next frame following directly. Then 8 low and 24 high over eight frames
       of four rows, the pattern one cycle later against ``pix_sof`` each time, and
       single 8-cycle gaps 41 cycles apart over a frame of four rows. Nothing is
       lost, the stream is exact, the output holds while ``out_ready`` is low.
     - Output buffering at the stated limits, R5 (the stated gap loses nothing)
   * - ``overflow``
     - A frame cut in its second row: an exact prefix ending as ``cut_frame_beats``
       does, at least the 8 blocks of the full FIFO sent after ``out_ready`` fell,
       nothing more of it, the next frame exact, ``DROP_COUNT`` 1,
       ``STATUS.OVERFLOW`` set and cleared by W1C. Then two cut frames back to back,
       the second finding 9 blocks still waiting and sending nothing, a cut frame
       that also has a framing error (both counters), and four one-row frames cut
       0 to 3 cycles after the same output beat, so that the cuts fall at
       different points of the gearbox. The run prints how many cuts ended on a
       padded half beat. ``DROP_COUNT`` reads 8. Two W1C writes with no idle
       cycle between them, so that the second arrives before the first clear is
       acknowledged, leave ``STATUS`` clear. Then, one cycle beyond the stated
       limits with rows back to back: single 9-cycle gaps 40 cycles apart over four
       rows (whole or cut), 9 low and 24 high over six rows and 8 low and 23 high
       over twelve rows (both must be cut), and an exact frame. ``DROP_COUNT``
       must count every cut.
     - R5, R7, output buffering just beyond the stated limits
   * - ``config``
     - ``CONFIG`` written 40, 10, 8 down to 1 cycles before ``pix_sof`` and 100 and
       300 cycles after it, one frame each. Every frame must match the old or the
       new setting whole, and a write after ``pix_sof`` leaves the old one. Two
       writes before delivery (the second is used), ``CTRL.ENABLE`` cleared and set
       5 cycles before ``pix_sof`` (the frame is sent or ignored whole), a frame
       while disabled. Frames after ``CONFIG_BUSY`` reads 0 use the new setting.
     - R3, configuration transfer, where requests meet
   * - ``reset_pix``
     - Two ``CONFIG`` writes, then ``rst_pix_n`` alone in the third row of a frame.
       ``out_valid`` falls at once without padding, a write during the reset
       completes without wait states, ``PIX_RESET`` and ``CONFIG_BUSY`` read 1,
       counter reads return the last snapshot at once. After release, a ``STATUS``
       read and a ``pix_sof`` in the first cycle (that frame is ignored, since the
       pixel domain holds no configuration yet). Then status and counters read 0,
       and the next frame uses the value written during the reset. A pulse of 2 ns
       also resets the pixel domain, and the configuration is sent again. Then
       sixteen resets of 6 ``clk_apb`` cycles, each after a frame start without
       ``pix_sol`` has counted an error, with their start moved by 0.75 cycles
       each time. ``ERROR_COUNT`` read at the twelfth ``clk_apb`` edge after each
       release must be 0.
     - R6, S2 (review case 2), Resets, counter snapshot after a pixel reset
   * - ``reset_apb``
     - A ``CONFIG`` write, then ``rst_apb_n`` alone while its transfer is in flight,
       30 cycles before the end of a frame. That frame completes exactly with its
       setting. An ID read starts in the first cycle after the release and waits for
       ``apb_ready``. Registers read reset values, ``FRAMING`` and ``ERROR_COUNT``
       survive. The frame that starts next uses the old or the in-flight setting
       whole, or is ignored. Frames after the defaults are delivered are ignored
       until the block is enabled again.
     - R6, S4 (review case 4), Resets
   * - ``registers``
     - Reset values, byte addresses with bits 1:0 set, 11 unmapped offsets (read and
       write: ``apb_slverr``, read data 0, nothing changes), writes to read-only
       registers and fields, read-write fields, ``CONFIG_BUSY`` after a write.
       Back-to-back writes with no frames, then writes with ``clk_pix`` stopped: all
       complete at once, ``CONFIG_BUSY`` stays 1 and counter reads answer at once.
       After the clock restarts the next frame uses the last value. ``FRAMING`` is
       cleared only by writing 1 to its own bit, and the next read shows it clear.
     - Registers, S1 (review case 1)
   * - ``frames``
     - One-row and two-row frames back to back with no blanking, each with another
       setting that was delivered during the frame before (``CONFIG`` 0x33, 0x13,
       0x12, 0x21). The last block of every lane before each change is coded
       differently under the next setting. The same frame twice
       (vertical references restart at every frame), a frame while disabled,
       valid beats with every marker but ``pix_sof`` outside frames, a five-row
       frame right after them. ``ERROR_COUNT`` stays 0.
     - Pixel input, frame acceptance
   * - ``mixed``
     - Frames of eight and six rows with row gaps of 0 to 3 cycles, holes in rows,
       ``out_ready`` low for 1 to 8 cycles and high for 24 to 40, and the next
       frame's setting delivered during the frame before, all at once.
     - R1 over a longer frame, the runs above combined

Output stream limits
~~~~~~~~~~~~~~~~~~~~

The interface note (Output stream, Output buffering and overflow) gives one limit
for ``out_ready`` with rows back to back: a low period of up to 8 cycles loses
nothing when every such period is followed by at least 24 high cycles. It names no
longer single gap, so 8 cycles is also the longest single gap that must be
absorbed. Beyond the limit the note only says that longer gaps may be absorbed, and
a block that arrives while 9 blocks are waiting cuts the frame by the rules given
there.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Low, high
     - Frames
     - Run
     - Expected
   * - 8, 24
     - 8 frames of 4 rows, one for each alignment with the block bursts
     - ``backpressure``
     - whole
   * - 8, 41
     - 1 frame of 4 rows, single gaps
     - ``backpressure``
     - whole
   * - 9, 40
     - 1 frame of 4 rows, single gaps
     - ``overflow``
     - whole, or cut by the rules
   * - 9, 24
     - 1 frame of 6 rows
     - ``overflow``
     - cut
   * - 8, 23
     - 1 frame of 12 rows
     - ``overflow``
     - cut

Blocks reach the FIFO in bursts of four every 8 cycles. A period of 32 cycles
divides the 256-cycle row, so within a frame every low period of the stated pattern
meets the bursts at the same point, and every row sees the same pattern. The eight
frames move that point through all eight cycles of a burst period. The single gaps
are 49 cycles apart, which leaves the FIFO 41 cycles to settle after each gap
(24 are needed) and moves the next gap one cycle against the bursts.

A sustained pattern beyond the limit must cut a frame that is long enough. With
rows back to back a frame's blocks all arrive within 256 cycles a row, 12,288 bits
a row, and only the beats of the high cycles in that time can leave. When the bits
not yet sent exceed what the FIFO (8 blocks), the gearbox's half block and the
output register can hold, 864 bits in all, some block must have arrived while 9
blocks were waiting. This takes 5 rows at 9 low and 24 high and 11 rows at 8 low
and 23 high. At 8 low and 24 high the high cycles carry exactly the 192 beats of a
row in every 256 cycles, so no frame length makes a cut certain. The single 9-cycle
gap is allowed either outcome. The bench checks a cut frame against the model's cut
stream and counts the cuts in ``DROP_COUNT``.

A frame of the full 1,088 rows is not run. It takes about 280,000 cycles, about
8 s on the RTL at the speed of the workload run, and the mutants check repeats
every run for each mutant.

Running it
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Does
   * - ``make cases``
     - Regenerates tests/cases from the model.
   * - ``make cases-check``
     - Regenerates into build/tb/cases-check and fails if the committed cases
       differ.
   * - ``make bench``
     - Builds the bench with Verilator (``--binary --timing``) into build/tb and
       runs every run with ``+period_ns=7.299``. ``RUNS=gaps,config`` picks runs.
   * - ``signoff run signoff/ric_top.toml --only design,bench``
     - The sign-off check of the same runs.
   * - ``make white-box-check``
     - Builds the bench with the white-box assertions into build/white_box and
       runs ``workload`` and ``gaps`` (Survivors 97 and 100).
   * - ``make white-box-mutants``
     - Applies mutants 97 and 100 to copies of the RTL and fails unless the
       assertions stop every run of each.

``make bench`` uses the kit's behavioural model of the SRAM macro with
``FUNCTIONAL`` defined and a latch model of sg13g2_slgcp_1, as the kit's cell
Verilog relies on timing checks that Verilator does not run.

Results on the RTL
------------------

``signoff run signoff/ric_top.toml --only lock,design,bench,coverage,mutants -j 4``
passes every check, and every run on the RTL built with S = 4. The times are
Verilator's CPU time for each run in that check, 3.1 s in all, against the 40 s
that the runs may take together. The command took 4 minutes 41 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``workload``
     - pass
     - 0.26
     - ``row_cycles`` 256.00. Load window 4,807 to 34,474 ns, idle window 38,044
       to 48,994 ns.
   * - ``pixels``
     - pass
     - 0.41
     -
   * - ``gaps``
     - pass
     - 0.27
     -
   * - ``framing``
     - pass
     - 0.31
     -
   * - ``backpressure``
     - pass
     - 0.39
     - Every frame whole, 8,832 beats checked. Each of the eight aligned frames
       and the single-gap frame is exact.
   * - ``overflow``
     - pass
     - 0.36
     - Cuts after 246, 35, 0, 44, 74, 74, 74 and 75 beats. Five of them end on a
       padded half beat. The single 9-cycle gaps left their frame whole. The
       frame at 9 low and 24 high was cut after 131 beats, the one at 8 low and 23
       high after 425 beats, and ``DROP_COUNT`` read 10.
   * - ``config``
     - pass
     - 0.25
     - Writes that completed 4 or more cycles before ``pix_sof`` reached the
       frame, writes 3 and 1 cycles before did not.
   * - ``reset_pix``
     - pass
     - 0.21
     -
   * - ``reset_apb``
     - pass
     - 0.17
     - The frame after the register reset used the setting whose transfer was in
       flight.
   * - ``registers``
     - pass
     - 0.10
     -
   * - ``frames``
     - pass
     - 0.15
     -
   * - ``mixed``
     - pass
     - 0.23
     -

Checking the checks
-------------------

A bench that passes a faulty design is no use, so the checks were run against
faulty inputs:

- A behavioural model of the block, kept out of the repository, passes every run.
  With its vertical reference taken from the row above instead of two rows up,
  seven of the eleven runs of that time fail at row 2, beat 0 of their first frame
  of three rows or more. With a 5-block FIFO the ``overflow`` run fails on the
  number of beats sent after ``out_ready`` fell. Without the half-beat padding the
  ``overflow`` run fails. With ``CTRL.ENABLE`` reset to 1 the ``registers`` and
  ``reset_apb`` runs fail on the reset value. An earlier version of that model
  dropped a W1C that arrived while a clear was in flight, and the ``overflow`` run
  failed on ``STATUS`` reading 0x00000001.
- The ``out_ready`` checks were run with edited frame tables in a scratch copy.
  At 16 low and 24 high, twice the stated gap, the first aligned frame of
  ``backpressure`` fails at row 0, beat 25 on a padded half beat
  (``got ... data a5294c8000000000, expected ... data a5294c80728c8320``).
  Single gaps of 16 cycles fail that run at row 0, beat 40 of the single-gap
  frame. With the 9/24 frame of ``overflow`` set to 8 low and 24 high, the run
  fails with ``frame 12 (table entry 12) must be cut by its out_ready pattern, but
  was whole``. The generator refuses a frame expected whole at 9 low and 24 high
  (``out_ready 9 low 24 high is beyond the stated limit``), the 8/23 frame cut
  to 10 rows (``a cut needs 11 rows, the frame has 10``) and a frame that must be
  cut at 8 low and 24 high (``need not cut any frame``).
- ``make cases-check`` fails with one edited field of ``gaps.frames``
  (``Files tests/cases/gaps.frames and build/tb/cases-check/gaps.frames differ``).
- ``signoff run signoff/ric_top.toml --only mutants`` is described under Mutants
  below. Each new check there was first seen to fail on the mutant it answers.
- The generator's two new checks fail on a bad input. With the dark levels at
  multiples of 8 the dark-noise frame has no reconstruction below 0 in any lane
  (``no left reconstruction below 0 at (lane, phase, step) [(0, 0, 2), ...``).
  With the last lane blocks at a noise of 2 codes the first frame of ``frames``
  fails (``one row: lane 2 last block is the same under 0x13``).
- ``signoff run signoff/ric_top.toml --only coverage`` gives 601 of 601 lines and
  260 of 262 branches (bars 90%). The two branches left are the lane's drain
  counter at zero and the reset synchronizer's ``scan_mode`` path, which only the
  scan flush simulation drives.

Mutants
-------

``signoff run signoff/ric_top.toml --only mutants,coverage -j 6`` draws the same
mutants as long as the RTL is unchanged. With the previous cases and checks it
caught 28 of 30 drawn mutants and 16 of 20 in control logic, against bars of 26
and 14. We answered four of the six survivors with new stimulus or checks. The
other two change nothing that the interface note lets a testbench see.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Now
     - Answer
   * - 2
     - Snapshot acknowledge raised without a serve while the pixel-side reset
       flag is still set
     - caught, ``reset_pix``
     - After a pixel reset that meets a snapshot request, the first snapshot
       copied is the one from before the reset, so the counters read zero about
       one handshake later (about 12 to 16 ``clk_apb`` cycles after the release
       instead of 6 to 10). The new reset loop reads ``ERROR_COUNT`` at the
       twelfth edge.
   * - 29
     - Clip test of the step-3 left trial, lane 2, phase 1, inverted
     - caught, ``pixels``
     - The trial's reconstruction of a dark pixel after a prediction whose low
       bits are 5 to 7 becomes 4093 to 4095 instead of 0, so the trial's cost
       and the chosen mode change. The dark-noise frame gives that case in every
       lane and phase.
   * - 97
     - Output unit's busy flag held high
     - survives
     - The white-box check, see below.
   * - 100
     - Next value of lane 1's mid-scale flag inverted, so that it toggles
       between beats
     - survives
     - The white-box check, see below.
   * - 108
     - Lane-side ``MAX_STEP`` loaded on every cycle
     - caught, ``frames``
     - With frames back to back, lanes 2 and 3 took their last beat with the next
       frame's ``MAX_STEP``. The old content chose the same mode either way. The
       last lane blocks now change under each changed field.
   * - 109
     - A status clear started while the previous one is still requested
     - caught, ``overflow``
     - A W1C that follows another with no idle cycle overwrote the held clear
       mask before the pixel side took it, and the bit read set again. The run
       now writes the second W1C back to back.

With the new cases and checks the same draw gives:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 28 of 30
     - 30 of 30
     - 26
   * - Control logic
     - 16 of 20
     - 18 of 20
     - 14

The first version of the new ``frames`` content only made ``MAX_STEP`` matter in
the last lane blocks, and mutant 90 (lane 0's ``LEFT_EN`` for the selector loaded
on every cycle), caught before by the old content, survived. The generator now
asks for a change under every changed field alone, and 90 is caught again.
``coverage`` stays at 601 of 601 lines and 260 of 262 branches. In the same run
the coverage check fails only on its pending row, because nothing under it fails
any more. With the ``out_ready`` runs added, the run given under Results on the RTL
draws the same mutants and gives the same 30 of 30 and 18 of 20, with 97 and 100
surviving.

Survivors 97 and 100
~~~~~~~~~~~~~~~~~~~~

The mutants check reports the two survivors as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Place and change
   * - 97
     - rtl/ric_output.sv line 200: ``u_output.empty`` stuck at 0 in ``~empty``, in
       the logic of ``u_output.busy``
   * - 100
     - rtl/ric_lane_feed.sv line 46: the value after ``if (read_valid) begin``
       inverted, in the logic of ``u_lane1.u_feed.beat_mid``

Neither can be caught at the ports.

- Mutant 97 holds ``busy`` of ``ric_output`` high, so the output unit's clock gate
  stays open while the unit is idle. The unit's state does not change in those
  cycles, except that the output register loads ``out_data`` from the FIFO entry at
  the read pointer while ``out_valid`` is low. After a pixel reset, for example,
  ``out_data`` then shows a stale entry instead of its reset value. The interface
  note leaves ``out_data`` undefined while ``out_valid`` is low, so a check there
  would test the RTL and not the note. What the mutant costs is idle power, which
  the idle-power check from the workload run measures.
- Mutant 100 inverts the whole next value of lane 1's ``beat_mid``. The flag takes
  the inverse of its row's tag in the cycle after the beat and toggles on every
  edge of the lane clock from then on. The feed reads it only two and four cycles
  after the beat, when it holds the right value again. The row buffer gives each
  lane a beat every fourth cycle of a row, so no input sequence, legal or not, has
  it read at another distance. The mutant is equivalent at the ports, but the proof
  in the mutants check stops at its limit of timeframes without a decision.

An assertion on the internal signal is not open to the sign-off bench. The
``design`` check fails a bench that names anything inside ``dut`` or uses ``bind``
(``bench/inside``), because the same bench runs on both netlists. The mutants
check also runs each mutant as a flattened netlist, in which ``busy`` and
``beat_mid`` have no names, and it leaves out assertions of the RTL. Both stay as
survivors of that check in control logic, within the bar of 14 of 20.

We answer them with a white-box check of our own, outside the sign-off bench. Its
assertions (tb/white_box/ric_white_box.sv) are bound into ``ric_top`` and
``ric_lane_feed`` and built together with the unchanged ``ric_tb`` by Verilator
(``--binary --timing --assert``) into build/white_box. They state intended
behaviour, not the RTL's expressions:

- Output clock gate. The specification (Clocks and modes) closes a gate whenever
  its unit holds no data. On every ``clk_pix`` edge after the pixel reset,
  ``output_clock_enable`` must be low when the output unit is idle: no lane is
  busy, no lane offers a block, the lane boundary registers and the FIFO are empty,
  ``out_valid`` is low and the gearbox holds no half block. Busy lanes count as
  work for the output unit because the RTL opens the gate ahead of their blocks.
- Mid-scale flag of every lane feed. The specification (Lane) gives the row tag
  as valid with every beat, and ``beat_mid`` keeps the tag's mid-scale flag for
  the feed's reads after the beat. On every edge of the lane clock the flag must take
  ``row_mid_reference`` when a beat arrives and keep its value when none does.

A failed assertion prints ``WHITE BOX FAIL`` with the instance and stops the run.
The check uses the ``workload`` run, whose idle window follows the load, and the
``gaps`` run, whose row gaps and holes vary the spacing of beats. A run passes with
``BENCH PASS`` and a count from each of the five checkers, every count above zero.
``make white-box-mutants`` applies each survivor to a copy of the RTL in
build/white_box, as the mutants check reports it, and fails unless every run of
each copy stops on the assertion that answers it. The edit script stops when a text
to replace is not found exactly once. Mutant 100 touches lane 1 alone, so its copy
gives lane 1 renamed lane and feed modules, and the feed check is bound to the
renamed feed as well.

Results with Verilator 5.046:

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Design
     - Run
     - Result
     - Notes
   * - RTL
     - ``workload``
     - pass
     - 2,360 idle cycles of the output unit. Every lane 1,408 beats and 4,264 lane
       clock edges between beats.
   * - RTL
     - ``gaps``
     - pass
     - 575 idle cycles. Every lane 1,408 beats and 4,497 edges between beats.
   * - Mutant 97
     - ``workload``, ``gaps``
     - caught
     - ``output clock gate open while the output unit is idle``, at 142 ns in
       ``workload``, the first idle cycle after the reset
   * - Mutant 100
     - ``workload``, ``gaps``
     - caught
     - ``u_lane1.u_feed.u_feed_check: beat_mid differs from the mid-scale tag of
       the beat that loaded it``

From an empty build folder the two make targets took 89 s together at ``-j 4``,
nearly all of it three Verilator builds of about 30 s each. The C++ is compiled at
``-O0``, which halves the build time against ``-O1``, and each run then takes
about a second. Both targets run in ``make test``.

We also ran two variants of the check outside the repository. With the load
assertion removed, the hold assertion alone stops both runs of mutant 100 (``beat_mid changed
between beats``). With every assertion turned into a message, both runs of each
mutant end in ``BENCH PASS``, as in the mutants check.

Not covered
-----------

- A status event and the W1C of that bit in the same ``clk_pix`` cycle, and a
  counter increment in the snapshot's cycle. The ports give no hold on those
  cycles.
- Two drop events within one APB sample. Cut frames are at least a row apart at
  the ports, so the run checks the sticky bit after two cuts in a row instead.
- Counter wrap at 16 bits, which needs 65,536 frames.
- ``STEP_COUNT`` other than 4 (the bench checks ``ID`` for S = 4) and the scan
  mode, which the scan flush simulation covers.
- Mutants 97 and 100 in the sign-off mutants check, whose bench cannot see them.
  The white-box check catches both on the RTL in two runs, and it does not run on
  the netlists (Survivors 97 and 100).
- Only the output clock gate is held to the idle rule. The row buffer and lane
  gates have no such assertion, and the idle-power check measures them only
  together.
- A frame of the full 1,088 rows under an ``out_ready`` pattern (Output stream
  limits).
- The counter check after a pixel reset has a margin of about 2 ``clk_apb``
  cycles. Over the sixteen resets the counters are zero 5.8 to 9.8 cycles after the
  release, and the read is taken at 11.8 cycles. The interface note bounds a
  snapshot's age from an event and not from a reset release, so a design change
  that adds a synchronizer stage to the snapshot handshake may need the note and
  the check revised together.
- That no macro reads and writes in one cycle (R1, R2, S3) is asserted in the RTL
  macro wrapper. The bench checks the outcome.
