Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised later from the plan and the requirements alone. Each finding below was checked against the plan and accepted. The last column names the test or run that covers it and its current result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by (result)
   * - R1
     - Two batches in flight could not be told apart: a fast user of batch n+1 returned before a slow user of batch n with the same tags, and late users of batch n were rated with batch n+1's layer powers.
     - high
     - batch number and result slot carried through the tiles and back; configuration copied per batch at dispatch start
     - top bench run ``batches`` (passes)
   * - R2
     - Single eight-user-group batches halved throughput, and the fixed frame gives 28.5 cycles per user, not 27.5.
     - high
     - eigenvector buffers as one ring of 256 result slots; several batches in flight; figures recomputed
     - top bench runs ``small`` and ``workload``: 34.8 and 38.0 cycles per user at twelve tiles, 29.8 at sixteen (passes)
   * - R3
     - Completion read from the last-in-group tag misses a user when the last user of a group finishes first.
     - medium
     - ingress records user counts; a group completes when its result count reaches them
     - top bench run ``lastfirst`` (passes)
   * - R4
     - Vectoring inputs beyond the CORDIC range (about 45% of phases) were not annihilated.
     - medium
     - quarter-turn fold for the phase; inner rotation on (abs(d), sign(d) x 2 abs(a_pq))
     - model tests over all four quadrants; tile bench run ``quadrants`` (pass)
   * - R5
     - A group table was reused while the group port stalled.
     - medium
     - 32 group entries allocated at dispatch and freed when the group word is taken
     - top bench run ``stalls``, which fills all 32 group entries (passes)
   * - R6
     - Batches beyond the group limits aliased or never closed.
     - medium
     - tag checks at ingress; a bad batch is closed, counted and flagged; the outcome is specified in the interface document
     - top bench run ``tagerr``; model tag-rule tests (pass)
   * - R7
     - A core reset during an APB transfer completed the wrong request.
     - medium
     - sequence bit echoed by the acknowledge; PSLVERR while the core is in reset; minimum ``rst_n`` pulse
     - top bench run ``apbreset`` (passes)
   * - R8
     - A slightly negative second eigenvalue of a rank-1 two-layer user was read as 3.99997 and capped at 8.0.
     - medium
     - negative eigenvalues clamped to zero before the SINR
     - model tests; top bench run ``rank1`` (pass)
   * - R9
     - A pass-through reset by ``rst_n`` would blank the equalizer's bus, and a control register behind a disabled clock gate would not reset.
     - medium
     - pass-through registers without reset; clock gates enabled during reset
     - top bench run ``corereset``; tile bench run ``reset`` (pass)
   * - R10
     - Three or four micro-rotations a stage do not fit at SS, and two a stage with serial vectoring take about 57 cycles a step.
     - high
     - two micro-rotations a stage, direction bits streamed to the lanes, cross block in one round by sum and difference angles, cycle-accurate schedule
     - step-length assertion in ``tile_core`` (holds in every run; not yet seen to fail on a bad schedule); tile bench latency bound (passes); placed tile at SS with ideal clocks, worst slack 0.0 ps (``runs/gre_tile_place_1.rst``). The critical chain is 44 cycles, not the 32 of the plan, because of the entry that is phase-rotated twice
   * - R11
     - Hold buffers at the 552 SRAM inputs would exceed 8% of the top's cell area.
     - medium
     - SRAM clock pins clocked about 50 ps early; hold-buffer share measured per level
     - hold-buffer share script after routing (not run yet)
   * - R12
     - One source point per bump gave 2.2% of drop at the top, over a 2% share.
     - medium
     - tile 0.5%, top 2.5%; bumps at most 40 um apart; sources over the bump footprint
     - ``signoff`` ir check at both levels (not run yet)
   * - R13
     - The tile area was underestimated, and the top's 52% is not sign-off's utilization figure.
     - medium
     - tile sized from the placed scan netlist; pitch rule for tile origins; top utilization measured over the strip
     - floorplan check script at both levels: tile 120.96 um square, strip 51.9% (passes)
   * - S1
     - The asynchronously cleared core-in-reset flag changed inside the setup window of live APB registers, so an access could end twice or without PSLVERR.
     - medium
     - the flag passes through an ordinary two-flop ``pclk`` synchronizer; ``rst_n`` low for at least five ``pclk`` cycles
     - top bench run ``apbreset`` (passes)
   * - S2
     - A batch number freed when all results were in could be reused while the batch's best-group word still waited on a stalled group port.
     - medium
     - a batch number frees only after its best-group word and its ``eig_last`` word are taken; eight numbers
     - top bench run ``stalls``, which holds every batch number on unsent eigenmodes (passes)
   * - S3
     - The best group depended on completion order when two sums were equal, which the 8.0 cap makes common.
     - medium
     - equal sums go to the lower group index
     - model tie-rule test; top bench run ``rank1`` (pass)
   * - S4
     - A batch could start between two configuration writes and use a setting that software never intended.
     - medium
     - shadow registers and an apply bit that moves the whole set in one core cycle
     - top bench run ``config`` (passes)
   * - S5
     - SRAMs turned a quarter turn put their gates across the die's in a FinFET process.
     - high
     - SRAMs only in R0, R180, MX or MY; control strip about 90 um tall, surplus fenced off
     - floorplan check script, macro orientation (passes; fails on a turned SRAM in ``tests/cases``)
   * - S6
     - The users after an offending tag could form a second batch or be discarded, with different outputs.
     - medium
     - the offending user and later words through last-in-batch are discarded; earlier users form the batch; with none, nothing is emitted
     - model tag-rule tests; top bench run ``tagerr`` (pass)

Review of the clock distribution and the reset stage
----------------------------------------------------

The new top clock distribution, the tile reset stage and the output stages were reviewed once more by a reviewer who had only the requirements and the changed plan, and who worked the budgets, the reset sequences and the stage counts through by hand. No finding breaks either change. The findings below were accepted and the plan was changed as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by (result)
   * - T1
     - The reset clear passes three tiles' ``rst_in_n`` to ``rst_out_n`` gates, which are false paths in the tile, so no level bounds the path from the strip's reset synchronizer through a column to the reset tree of the top tile (about 600 to 870 ps against about 920).
     - medium
     - the path through the gates is timed at no level, because the top's constraints repeat the tile's exception through every tile (the tile's timing model keeps the arc). That suffices. A falling ``rst_in_n`` is an asynchronous clear, whose delay up the column only decides whether an upper tile enters reset at the first edge after the fall or at the next one. A rising ``rst_in_n`` cannot pass the gate, because the stage stays cleared until the edge after the rise, so the release advances one stage a cycle. Each of those hops is timed: flat timing from the strip's synchronizer or a tile's reset stage into the next tile, and the tile's own leg from ``rst_in_n`` to its registers (370 ps), with recovery and removal at the stage
     - ``make flat-timing`` (passes on the eleventh top); tile sign-off
   * - T2
     - The SRAM clock pins lead the register mean by 90 ps, so against the latest register they lie about 100 to 120 ps early, beyond the 100 ps skew target, and the plan did not say whether they count.
     - medium
     - the SRAM clock pins are a scheduled offset outside the register skew group (plan, Clocks and reset and Constraints); the skew check leaves them out
     - ``make clock-skew`` (leaves the SRAM pins out); SRAM leads of 70 to 110 ps at the third top's clock tree
   * - T3
     - The plan gave the SRAM lead as about 50 ps in one section and 90 ps in another; 50 ps at SS leaves -16 ps of hold at FF on every SRAM input.
     - low
     - one value with its corner: 90 ps at SS, about 54 ps at FF
     - plan text
   * - T4
     - The lead takes 0.95 L from the hold slack of the SRAM read paths, which the plan did not derive.
     - low
     - the plan states the condition on the SRAM's clock-to-output at FF
     - sign-off hold at FF (not run on the third top)
   * - T5
     - Recovery and removal at the reset stage's clear were not named as checked, and a minimum input delay of -50 ps lets ``rst_in_n`` release before the stage's own edge.
     - low
     - the plan states that recovery and removal are timed in both modes and repaired with hold
     - sign-off slack at the tile (recovery and removal items)
   * - T6
     - Two sentences said that every tile enters reset at the same edge as the strip, which does not hold when the core reset falls within the clear delay of a column before an edge.
     - low
     - reworded to the first edge after the fall, or the next one
     - plan text; tile bench ``reset`` and unit bench ``reset`` (pass)
   * - T7
     - With the output stages, the plan did not say where a word counts as taken for the counters and for freeing group entries, batch numbers and result slots, nor where the valid gates sit.
     - low
     - a word counts as taken when the output stage takes it; the counters can run two words ahead of the port; the valid gates sit at the stage outputs
     - top bench run ``stalls``, which checks the counters against the port and the frees against the stage (passes)
   * - T8
     - The constraints still spoke of the middle vertical channel, and the clock layers read as if no other net used M6 and M7.
     - low
     - wording corrected: the spine runs over the middle tile column, and the tile tree is the only clock net guided on M6 and M7
     - plan text
   * - T9
     - The strip's registers are padded to within the skew allowance of the latest register, so a port register can sit up to about 100 ps before the mean from which the port budgets count.
     - low
     - open: the pad target for port registers is not yet set apart; the third top's registers lie 455 to 505 ps at SS against a mean of 476 ps
     - sign-off port timing (not run on the third top)
