Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults that
they could show. A second reading of the plan and the requirements gave four more
cases (S1 to S4), which were settled in the specification before the RTL was
written. Each finding below held for the plan, and each has a test or a run that
covers it. Bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reconstruction writes trail their reads by about 14 cycles, so the last
       words of row r land during row r+1. Taken with the current row's parity
       they overwrite row r-1, and with a one-cycle row gap row r+1's reads take
       the slots row r still needs. Vertical references are then wrong for the
       rest of the frame.
     - high
     - Each write carries its own row parity and word address. Read and write slots
       follow a free-running cycle parity, with a one-word holding register.
     - Bench run ``gaps`` (row gaps of 0, 1, 2 and up to 24 cycles, every block
       checked against the model). The macro wrapper asserts that a read and a
       write never meet.
   * - R2
     - The row-buffer turnaround has no slack. With rows back to back the next but
       one row writes address 0 of a pair in the cycle after its last read.
     - medium
     - The read starts exactly one cycle after the row's last write and runs 256
       cycles without a gap. A read-side stage delays the writes equally.
     - Bench run ``workload`` with no blanking. The macro wrapper's assertion.
   * - R3
     - Configuration bits through separate synchronizers can resolve in different
       cycles, so a frame can run with a mixture of old and new settings.
     - medium
     - The configuration crosses as one held word, sampled on a synchronized
       request into a staging copy. The active copy loads at frame start.
     - Bench run ``config`` (writes around ``pix_sof``, each frame whole under one
       setting). Crossings check with the qualified scheme.
   * - R4
     - A clock gate on the input stage, opened from the registered ``pix_valid``,
       misses beat 0 after every blanking interval.
     - high
     - The pixel port register is on the ungated clock. Gating starts after it.
     - Bench run ``gaps`` (1 to 24 cycles of blanking, beat 0 of every row
       checked). Idle power from the workload run.
   * - R5
     - Dropping one block on overflow shifts every later block of the row and
       corrupts the decoder's vertical references for the rest of the frame.
     - high
     - A lost block cuts the frame. The output sends what it holds, pads an open
       half beat and counts a dropped frame.
     - Bench runs ``overflow`` (exact prefix, nothing more of that frame, next
       frame exact, counter 1) and ``backpressure`` (the stated gap loses
       nothing).
   * - R6
     - A reset of one domain alone fires false status events, and a counter read
       during a pixel reset waits for an acknowledge that never comes.
     - medium
     - Reset states cross with a held flag and an acknowledge. Counter reads are
       answered from the last snapshot.
     - Bench runs ``reset_pix`` and ``reset_apb`` (each reset alone in mid-traffic,
       an APB access in the first cycle after it ends).
   * - R7
     - Two drop events within one APB sample toggle the status line twice, so the
       sticky bit stays clear.
     - medium
     - Sticky status is held in the pixel domain, crosses as a level and is
       cleared by a handshake.
     - Bench run ``overflow`` (two cut frames in a row).
   * - R8
     - In shift mode a 0 shifted into a reset synchronizer clears its whole domain,
       so the chains read back zeros.
     - high
     - With ``scan_mode`` at 1 the reset synchronizer passes the port through.
     - Scan flush simulation on the final netlist. Crossings check in both modes.
   * - R9
     - The reset ports had no timing bound, so the synchronizers' reset pins were
       unconstrained endpoints.
     - high
     - Both resets get ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` with a reason.
     - The CI flow's unconstrained-endpoint check and ``signoff run --early``.
   * - R10
     - 80 um channels in the row-buffer stack hold about 15,000 um2 of cells each,
       which the default 40 um halo leaves no rows for. The plan also quoted the
       address hold time for the data pins.
     - medium
     - Channels of about 110 um with 10 um halos. Both hold figures stated.
     - Placement run (channel density, global-route overflow at the channel
       mouths) and hold at both corners on the SRAM pins.
   * - S1
     - A second configuration write waits for an acknowledge that the pixel domain
       gives only at frame start. With no frames, a stopped pixel clock or a pixel
       domain in reset, the APB bus hangs.
     - high
     - Writes complete at once. A background transfer fills a pixel-side staging
       copy. Only the staging-to-active load waits for frame start.
     - Bench run ``registers`` (writes with no frames and with ``clk_pix``
       stopped).
   * - S2
     - A pixel reset alone clears the pending request and the pixel copy of the
       configuration. The next request is never seen, and the pixel side runs on
       reset values while APB reads programmed ones.
     - high
     - The pixel reset state is held until APB acknowledges it. APB then sends its
       configuration again, and no frame is accepted until it has arrived.
     - Bench run ``reset_pix``.
   * - S3
     - An early ``pix_sof`` or ``pix_eol`` makes the next row write the pair that
       is still being read, so one single-port macro is asked to read and write.
     - high
     - The partial row is discarded and its pair is reused. The damaged frame ends
       after its last complete row. Input is ignored until ``pix_sof``.
     - Bench run ``framing``. The macro wrapper's assertion.
   * - S4
     - After an APB reset a load still pending in the pixel domain can sample the
       configuration bus while software rewrites it.
     - medium
     - The transfer register has no reset and changes only with no transfer in
       flight. After an APB reset the APB side waits until the pixel side confirms
       that no request is seen and no acknowledge is driven.
     - Bench run ``reset_apb``.
   * - C1
     - Both row-buffer channels form one placement region. The placer can put a
       macro's capture registers and read mux in the other channel, so the read
       path crosses the stack: RB0's ``A_DOUT[25]`` carried 104 fF against its
       64 fF limit and missed setup by 0.136 ns (run R08).
     - high
     - One exclusive region per channel, holding the two macros whose pins face
       it. Shared row-buffer cells join the channel that their nets reach most.
     - Floorplan check (members of each channel by macro), slack and electrical
       sign-off on the release build.
   * - C2
     - The reset bound of 5.0 ns is derived from the functional period but also
       binds in ``shift``, where the tester holds both resets high and the clock
       period is 40 ns. Shift-mode recovery then fails on reset trees that meet
       every functional need (run R08, -0.517 ns).
     - medium
     - Each mode's bound is its pixel period less 2.3 ns of clock latency: 5.0 ns
       in ``func`` and 37.7 ns in ``shift``. The flow keeps 5.0 ns.
     - Slack sign-off in both modes on the release build.
   * - C3
     - The core grid's TopMetal1 straps land at fixed offsets, so their via stacks down
       to the Metal1 rails fall inside the row-buffer channels (184 in each) and take
       the horizontal tracks at the channel ends. A 53.0% die did not route there (run
       R06), nor did a slew margin in the base flow (run R07).
     - high
     - Straps placed symmetric about the channels found by query, a TopVia1 keep-out
       over each channel and 20 um past its ends, channel rails fed from outside.
     - Global route without overflow (run R10, release build R12), static IR drop at
       sign-off.
   * - C4
     - Each reset net is buffered by generic repair, which split it unevenly (depth 1
       to 6) and, in the ECO round, with sg13g2_buf_1 cells that missed the reset
       bound in ``shift`` (run R08).
     - medium
     - A designed tree per domain after global placement, with sized drivers, kept out
       of repair (``dont_touch``). Antenna diodes are still allowed on it.
     - Run R11, slack sign-off on the release build R12.
   * - C5
     - The hand-off timing models leave the 5% derates out, because
       ``write_timing_model`` puts them aside. A top closed on them reads an input's
       setup as 1.00 D - 1.00 C where sign-off reads 1.05 D - 0.95 C, up to 0.382 ns
       optimistic at the slow corner (``apb_addr[9]``, release 1.1). A top's derates
       cannot repair it, since they do not reach check arcs, and a library scaled by one
       factor stays 0.10 C optimistic. A lumped pin load also misreads the long port nets
       (``clk_apb``, 164 fF), which put the APB outputs up to 40 ps late in the model, so
       optimistic for hold.
     - high
     - Every setup and hold arc is measured again with sign-off's derates, checked
       against the model's own value without them, and written as a table over the
       input transition. Pin loads are fitted to the first-stage arrivals of the block's
       own timing behind the strongest and weakest allowed drivers. Delay arcs and clock
       insertion stay nominal for the top's derates (implementation note, section
       Hand-off views).
     - ``make views-timing-check`` (both modes, three corners, no figure optimistic) and
       ``make integration-timing`` on the integration top, release builds R18 and R30.
