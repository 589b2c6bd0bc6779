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
