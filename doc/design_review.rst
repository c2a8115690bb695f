Design review
=============

The plan was reviewed before any design work, with only the requirements and
the plan to hand. Each row below is a fault shown with a concrete case, the
change made to the plan, and the test or run that covers it. A second reading
of the plan added rows 14 to 19, and a reading of the changes after the first
full-size closes added rows 20 to 24. Rows 25 to 38 come from a reading of
the guard as built and rows 40 to 51 from a reading of the electrical checks
as built, each by an engineer who had no part in them, and row 39 from the
first full-size trial of the guard. Rows 52 to 56 come from the review of the
changes for the second release, and rows 57 to 65 from a reading of the
per-corner timing modes as built, by an engineer who had no part in them.
Rows 66 to 73 come from a reading of the stitch's isolating buffers on long
scan wires, and rows 74 to 83 from a reading of the scan-enable branches,
the isolation count and the ECO's new session after DRT-1231, each by an
engineer who had no part in them. A
row whose
test or run does not exist yet says so, and a row left open is also a known
issue in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A pixel-tree piece of 30 SDFL and 120 SDFH elements without a latch:
       a 2-opt reversal makes a rising-to-falling hop, so a bit passes two
       elements in one cycle, the chain shifts in N−1 cycles and reorder
       prices the hop at zero cells. A falling element on one tree ahead of
       a rising one on another made one piece span two trees.
     - high
     - Pieces split at every change of tree or edge, latch or not. Reorder
       refuses rising-to-falling hops and unlatched tree changes. The flush
       needs a shift depth equal to the traced element count.
     - ``tests/spec/test_spec_stitch.py``:
       ``test_mixed_edge_chain_puts_falling_elements_first``,
       ``test_pieces_split_at_every_change_of_tree_or_edge``;
       ``tests/spec/test_spec_reorder.py``:
       ``test_reorder_keeps_falling_elements_first_and_no_rising_to_falling_hop``;
       ``tests/checks/test_scanchecks.py``:
       ``test_rising_to_falling_hop_fails_trace_and_flush_depth``
   * - 2
     - The lockup latch was ORDERED with the last element of its piece, so
       Or-opt could move the pair into the middle of the piece, leaving an
       unlatched crossing at the piece end and a latch inside one tree.
     - high
     - The latch is the boundary: the piece stops at its D pin and the next
       starts at its Q pin.
     - ``tests/spec/test_spec_reorder.py``:
       ``test_reorder_keeps_the_lockup_latch_between_the_trees``;
       ``tests/spec/test_spec_stitch.py``:
       ``test_latch_is_the_boundary_between_pieces``
   * - 3
     - Removing a BUFx2 from a QN net adds about 3.2 fF, and SDFHx1 RVT at
       SS slows by about 7.3 ps/fF, so a +12 ps functional path went to
       about −11 ps. A move that shortened another SI wire by 25 um sped a
       flop by about 12 ps at FF and broke a +8 ps functional hold path.
     - high
     - Every edit is checked against functional setup at SS and functional
       hold at FF through the driver, at the new load (see row 14 for the
       acceptance rule). A functional loss after the ECO starts the second
       round.
     - ``tests/spec/test_spec_timing.py``: ``test_functional_guard``;
       ``tests/unit/test_dev_reorder.py``:
       ``test_guard_refuses_removal_that_breaks_a_tight_path``;
       ``tests/spec/test_spec_guard_load.py``; the second full-size close
       lost 2.8 ps of functional setup at SS on one path, because the guard
       priced only the driver's clock-to-output, and the third, with
       ``guard_slope_factor``, met functional setup at both corners
       (``runs/image_pipeline/tool_full.md``)
   * - 4
     - Noise taken from reruns with other placement seeds would pass a 25 ps
       functional setup loss against 2 ps of rerun noise. Global placement
       has no seed here; OR_SEED acts only in detailed routing.
     - high
     - Noise comes only from runs with no edits: the empty-edit ECO on the
       same nets and detailed-route reruns with two other OR_SEED values.
     - ``runs/image_pipeline/tool_full.md``: both OR_SEED reruns gave a
       database identical to the baseline's, so the allowance comes from
       the empty-edit ECO alone
   * - 5
     - One early and one late arrival per element cannot express clock
       reconvergence credit: neighbours sharing 150 ps of tree at FF get
       15 ps of credit under the 5% derate, a pair split at the root none.
     - medium
     - The snapshot keeps each clock path's nodes, and the credit comes from
       the last shared node. The prediction error is also measured on new
       pairs timed on trial connections and sets the hold margin.
     - ``tests/spec/test_spec_timing.py``:
       ``test_pair_credit_is_late_minus_early_at_the_last_shared_node``,
       ``test_pair_split_at_the_root_gets_no_credit``; the full-size
       prediction table is in ``runs/image_pipeline/tool_full.md``
   * - 6
     - The kit has no mux cell, so a synthesized clock mux became AO22 and
       inverter gates. Tracing to a mux found none, both trees traced to the
       test clock port and merged into one partition.
     - high
     - A tree is rooted at the first cell on the clock path that is neither
       a buffer, an inverter nor a clock gate, and the block builds its clock
       mux from explicit kit cells.
     - ``tests/spec/test_spec_stitch.py``:
       ``test_gate_built_clock_mux_roots_two_trees``; the lite block's stitch
       report lists two trees (``runs/image_pipeline_lite/tool_e2e.md``)
   * - 7
     - After the last allowed ECO the router pushed an untouched hop from
       +2 ps to −3 ps at FF. The unfixed report predated that ECO, so the
       miss had no reason.
     - medium
     - Misses left after the last round get a hold cell on that SI net alone
       in a local ECO (see row 19), and the hold margin comes from the
       measured prediction error.
     - ``tests/unit/test_dev_eco_flow.py``:
       ``test_repair_loop_clears_the_misses``; in the second full-size
       close the repair ECO fixed one of two misses and listed the other as
       blocked by the functional guard, and the third close left no miss
       (``runs/image_pipeline/tool_full.md``)
   * - 8
     - A shift SDC without a test clock left every hop unchecked, so every
       scan hold cell looked needless. A missing FF SPEF read as SS did the
       same more quietly.
     - high
     - Reorder refuses, before any decision, unless each corner has its own
       SPEF, no loaded net is unannotated, every element has a shift-mode
       arrival at both corners, every hop has a hold and a setup check, and
       the database matches the SCANDEF.
     - ``tests/spec/test_spec_refusals.py``:
       ``test_reorder_refuses_bad_input_before_any_decision`` (six cases, each
       with the input's bytes compared)
   * - 9
     - A drop adding 40 registers and removing 25 fits 30 chains of 250, but
       replay refused it: one chain lost 20, the added stage went into one
       chain, nothing rebalanced.
     - high
     - Replay carries only membership and order, skips edits of removed
       elements, rebalances across pieces of a partition, recomputes macro
       adjacency, gives a new tree a piece of its own, and reorder runs
       afresh after routing.
     - ``tests/unit/test_dev_replay.py``:
       ``test_drop_with_removed_and_added_registers_rebalances`` on a
       synthetic drop; ``tests/unit/test_replay_drop.py``:
       ``test_register_counts_the_fixed_lengths_cannot_take_are_refused``;
       ``tests/unit/test_replay_record.py``:
       ``test_drop_with_removed_and_added_registers``;
       ``tests/flow/test_replay_lite.py`` at the branch point with no
       register changed; the image pipeline's netlist drop is built (4,927
       scan flops against targets that take 4,907 to 4,955), and ``make full
       BLOCK=image_pipeline_drop`` replays it, not run yet
   * - 10
     - One full evaluation came to about 6.5 hours against a six-hour
       landing.
     - high
     - The baseline and its noise runs are built once when the block is
       frozen, with reroutes instead of full flows.
     - ``runs/image_pipeline/attempts.md`` and
       ``runs/image_pipeline/tool_full.md`` give each stage's time: the
       baseline 69 minutes, the tool's branch 73 from the split, close 27
       to 63, finish and sign-off 9 to 13, each noise reroute 36 and the
       empty-edit ECO 11 to 17
   * - 11
     - About 2,070 scan hold cells mean 620 removals or more and 1,000 to
       2,000 touched nets, close to a full detailed route.
     - medium
     - The ECO round is budgeted at 60 minutes until measured on the reduced
       block and scaled by nets touched.
     - the lite block's ECO took 3 to 4 minutes whatever the nets touched,
       about 80% of its full detailed route
       (``runs/image_pipeline_lite/tool_e2e.md``); at full size the ECOs
       took 10.8 to 31.4 minutes for 2 to 2,920 nets
       (``runs/image_pipeline/tool_full.md``)
   * - 12
     - Counted at synthesis, 45,000 cells plus macro hold buffers, scan hold
       cells and the tree reach 55,000 routed cells or more.
     - medium
     - Cell counts are of standard cells in the routed baseline, without
       fill, tap or decap.
     - ``runs/image_pipeline/attempts.md`` (52,791 standard cells in run
       F2, 49,229 in F4)
   * - 13
     - A planted fault in flow settings needs the reduced block reflowed,
       which the fault share of CI cannot hold.
     - medium
     - The reduced block is routed once per CI run and shared, and faults in
       constraints and settings are drawn from files read after routing.
     - ``tests/faults/catch.yaml`` reads only the shared routed lite block;
       CI times in ``runs/image_pipeline_lite/tool_e2e.md``
   * - 14
     - The guard as first planned dropped any edit that brought a slack
       below its first-snapshot value: +200 ps to +199 ps after a longer SI
       wire, +20 ps to +19.5 ps after a shorter one. Almost no edit
       survives.
     - high
     - An edit is accepted when each resulting slack, with all accepted
       edits applied, is at least the smaller of its first-snapshot value
       and the guard margin.
     - ``tests/spec/test_spec_timing.py``: ``test_functional_guard`` (the
       +200 to +199 ps and +20 to +19.5 ps cases)
   * - 15
     - A falling element F on the bus tree ahead of a rising element R on the
       pixel tree got a DHLx1 on F's clock. The latch opens on the rising
       edge that R captures on, so skew decides whether the chain gains a
       bit.
     - high
     - Lockup latches only between elements of one edge. Falling-to-rising
       hops are direct across trees too, and the rising piece's first
       element is the junction between the two pieces.
     - ``tests/spec/test_spec_stitch.py``:
       ``test_falling_to_rising_across_trees_has_no_latch``,
       ``test_boundary_without_latch_is_a_junction``
   * - 16
     - A netlist drop moves p2 of p1, p2, p3 to the bus clock, or makes it
       falling-edge. Replay keeps the old order, giving unlatched tree
       changes or a rising-to-falling hop inside one piece.
     - high
     - Replay recomputes the tree and edge of every surviving element, and
       one whose partition changed is removed from its piece and added anew.
     - ``tests/unit/test_replay_cases.py``:
       ``test_register_moved_to_another_clock_leaves_its_piece``,
       ``test_register_turned_falling_never_follows_a_rising_one``
   * - 17
     - A flop 4.9 um from a line buffer lands at 5.1 um after a drop, its
       macro segment loses a member, and replay refuses a valid drop.
     - medium
     - Macro-adjacent segments are rebuilt from the new placement. Only
       synchronizer and dont-touch segments refuse a drop that changes their
       members.
     - ``tests/unit/test_replay_cases.py``:
       ``test_flop_leaving_the_macro_distance_is_no_refusal``
   * - 18
     - The search moved 2 after 4 and then 5 before 2. The guard then
       dropped the first move, and the second move's connections left a ring
       2-3-4-5-2 with element 1 driving nothing.
     - high
     - The guard runs on each candidate during the search. The edits are the
       difference between the routed hops and the final complete order, so
       a rejected move leaves nothing behind.
     - ``tests/spec/test_spec_reorder.py``:
       ``test_edits_are_a_difference_never_a_log_of_moves``,
       ``test_edit_list_gives_one_complete_order_matching_the_scandef``
   * - 19
     - A hop misses by 3 ps after the second round with ample setup slack.
       Listing it as appearing after the final ECO says when, not that it is
       unfixable, and a local hold cell can disturb a neighbouring net.
     - medium
     - The local repair is one ECO of order-keeping fixes, followed by
       extraction and timing of the whole block, and that result is judged.
       A miss is listed with the evidence that no allowed edit fixes it, or
       as left after the final ECO.
     - ``tests/unit/test_dev_eco_flow.py``:
       ``test_one_repair_eco_repairs_and_lists_what_is_left``,
       ``test_misses_left_without_a_repair_eco_are_listed``
   * - 20
     - After a 2-opt turned A B C D E into A D C B E, putting only D.SI back
       on C leaves C and D driving each other and A driving no SI pin, and undoing
       the whole move unbalances a chain whose later moves reused its hops.
     - high
     - A driver below the guard's rule after round 1 is a constraint of round 2,
       which searches its pieces again into a complete, balanced order with a new
       SCANDEF. Edits are never undone one by one. After the last ECO only
       order-keeping fixes are made, in one local repair ECO.
     - ``tests/unit/test_dev_guard.py``:
       ``test_a_guard_miss_after_round_1_yields_a_complete_balanced_order_that_traces``;
       the full-size close's record of its repair ECO
   * - 21
     - The specification's count holds 264 setup-repair isolators, 71 long-wire
       buffers and 48 port buffers besides 190 hold-repair cells, so removing 174
       isolators meets 70% of 578 with every stock hold cell kept.
     - high
     - The bar is judged on two counts by one script on both results, each at
       most 70% of the baseline's: the specification's count, and the stock hold
       repair's scan-only cells plus every cell that the tool added plus any
       latch inside one tree.
     - ``tests/checks/test_scanchecks.py``:
       ``test_second_count_takes_stock_hold_and_tool_cells_by_name``;
       ``tests/unit/test_compare.py``: ``test_both_counts_are_bars``
   * - 22
     - The guard's margin was measured in one timing session without routing,
       while the ECO reroutes every edited driver's net, so a hop predicted to
       gain 1 ps loses 2 ps and a driver near the rule falls below it.
     - medium
     - Round 1's ECO measures the guard's error on every edited driver against
       extraction, reroute included, and round 2 and the repair price with its
       99th percentile.
     - ``tests/unit/test_dev_guard.py``:
       ``test_error_table_and_tail_from_predicted_and_extracted_change``; the
       full-size close's guard error table
   * - 23
     - A new hop predicted at 0.30 ns against a 0.32 ns limit is routed 10%
       longer beside an SRAM and reaches 0.34 ns, and a violation that the tool's
       branch already had was neither repaired nor judged.
     - medium
     - Predicted slew and capacitance are checked against the limit less a
       margin from the tail of the wire model's error, and the DRC bar counts
       sign-off's electrical violations against the baseline's figure.
     - ``tests/unit/test_dev_electrical.py``:
       ``test_removing_a_long_wire_buffer_leaves_a_slew_the_check_refuses``,
       ``test_margin_is_the_floor_or_the_measured_tail``;
       ``tests/unit/test_compare.py``; the full-size close's electrical figures
   * - 24
     - A hop missing hold by 6 ps keeps its order with one hold cell, or sends
       its driver 350 um away where hold closes but the slew needs a buffer. Both
       cost one cell, and the search took the second for its cell key alone.
     - medium
     - The search's first cost key counts every scan-only cell that an order
       needs, electrical buffers included, as the judging count does.
     - ``tests/unit/test_dev_electrical.py``:
       ``test_row_24_hold_cell_and_far_driver_cost_one_cell_each``,
       ``test_row_24_search_keeps_the_hold_cell_order``
   * - 25
     - A driver at 2 ps of slow setup (20 ps first) is given back its routed
       successor in round 2, shedding 0.4 fF. With a measured tail of 1 ps the
       guard charged the tail on a change predicted to gain, read 1 ps, and
       refused it, so no constrained driver could be restored and a hold cell
       that lightens such a driver was refused too.
     - high
     - The tail is charged against the predicted change, S = S_routed +
       min(d × s − m, 0), so a change predicted to gain more than the tail costs
       nothing.
     - ``tests/unit/test_dev_guard.py``:
       ``test_a_restore_for_a_driver_below_the_rule_passes_with_a_tail``,
       ``test_a_predicted_gain_is_not_credited``
   * - 26
     - A driver that lost functional hold after round 1 was barred from more
       load in round 2, the only order change that raises its hold, and the
       isolating buffer lowers its load further.
     - high
     - A driver below the rule on setup may not take more load, and one below
       the rule on hold may not take less. No order-keeping fix raises a
       driver's load in the repair ECO, so a hold loss that round 2 does not
       mend stays listed.
     - ``tests/unit/test_dev_guard.py``:
       ``test_a_constrained_driver_keeps_the_direction_that_helps_its_missed_check``;
       a load fix in the repair is open
   * - 27
     - The guard's first full-size trial predicted 382 ps of slew at
       ``u_filter.product[447]`` after four long-wire buffers ahead of
       ``port_buffer_35`` were removed, because the electrical checks were not yet
       part of close.
     - high
     - The electrical checks are part of reorder and close, and close stops
       when their inputs are missing.
     - ``tests/unit/test_dev_electrical.py``:
       ``test_missing_electrical_inputs_stop_reorder``; the full-size close's
       electrical figures
   * - 28
     - Gains that the guard never credits were measured against their raw
       prediction, so a driver predicted at +19.5 ps that read -7.5 ps set the
       hold tail at 13.2 ps where the change as priced gives 8.6 ps.
     - medium
     - The error is measured against the change as priced, with no gain
       credited.
     - ``tests/unit/test_dev_guard.py``:
       ``test_error_table_and_tail_from_predicted_and_extracted_change``
   * - 29
     - The tail is one flat figure in ps, set by two or three of 159 samples
       and charged alike on 0.01 fF and on 24 fF, and round 2's own error is not
       measured.
     - medium
     - Open: a noise term plus a term per fF, an upper confidence bound where
       samples are few, and a measurement after ECO 2.
     - not yet
   * - 30
     - Seven of nine drivers below the rule after an ECO had no edit on their
       hop and lost 0.01 to 0.35 ps to rerouting, and each became a constraint
       and an isolating buffer.
     - medium
     - Open: a tolerance taken from the measured reroute noise of drivers that
       no edit named.
     - ``flow/disturbance.py`` measures that noise per ECO; the rule is not yet changed
   * - 31
     - ``u_lines.window[4]`` lost 33.7 ps of slow setup in an ECO that named
       none of its nets, and such a driver is neither in the error table nor
       fixable.
     - medium
     - Open: drivers of nets the router moved without an edit join the error
       table, and the repair gets a fix for them.
     - the ECO disturbance record counts such nets and their worst slack change
   * - 32
     - On a net whose scan branch shares a trunk with functional loads, the
       star-distance share takes 0.9 fF as the routed branch where 0.14 fF is
       separate, so a driver predicted at 5.4 ps lands at -1.1 ps.
     - medium
     - Open: the routed branch is taken from the extracted tree or the Steiner
       length with and without the SI pin.
     - not yet
   * - 33
     - The trial loads every scan driver at once, so a driver whose own hold
       falls with load (-1.5 ps/fF) reads +1.5 ps/fF through its neighbours and a
       6 fF change passes. The trials of the first full-size close show 33
       drivers with such a sign.
     - medium
     - Open: group trials with each driver loaded in half of them, or a refusal
       of drivers whose figures are out of proportion.
     - not yet
   * - 34
     - A neighbour that takes 23.8 fF slows a gate shared with a driver whose
       load did not change, and that driver is never checked.
     - medium
     - Open: time the complete proposed order once before the edits are
       written.
     - not yet
   * - 35
     - A hop at +1.5 ps after ECO 2 is not repaired and reads -1 ps after the
       repair ECO rerouted its neighbours.
     - medium
     - Open: repair below a threshold taken from the reroute noise, and plan
       again from the pre-repair database if the repair's result misses.
     - not yet
   * - 36
     - The isolating buffer credits gains of the all-at-once trial, assumes a
       1 um input wire, and is placed even when the driver stays below its floor.
     - low
     - Open: require the floor to be reached and price the legalized
       distance.
     - not yet
   * - 37
     - A hop that takes a hold cell and an isolating buffer has each priced
       without the other's delay.
     - low
     - Open: price both cells together at both corners.
     - not yet
   * - 38
     - The isolating buffer's delay is learned only from buffers of its master
       left on hops, so with none left the fix is silently unavailable; round 2
       runs whenever round 1 made an edit.
     - low
     - Open: characterize the buffer from Liberty; round 2's condition is
       stated in the specification.
     - not yet
   * - 39
     - The first full-size trial of the guard sent the 3,904-element pixel
       partition back to its routed order, because three hold cells with
       functional loads would have lost their scan branches (``hold13635`` from
       8.7 to 2.2 ps of fast hold).
     - high
     - Before the search, every routed hop whose cell with functional loads the
       guard refuses to unload is kept, so the complete-order check no longer
       reverts a partition for it.
     - ``tests/unit/test_dev_guard.py``:
       ``test_a_hop_whose_shared_buffer_the_guard_refuses_to_unload_is_kept_from_the_start``
   * - 40
     - One wire-slew factor k is fitted through the origin on routed scan nets,
       so the longest nets set it: 39 short hops on M2 and M3 (k about 0.10) and
       one 120 um net on M4 and M5 gave k = 0.046 and a tail of 0.1 ps, and a new
       230 um segment predicted at 294 ps reaches about 450 ps if routed low
       beside an SRAM column.
     - high
     - Open: fit k by length, take an upper percentile for branches longer than
       the fitted nets, and make the margin proportional to the wire term.
     - not yet
   * - 41
     - The check takes Manhattan length, so a 150 um segment forced around SRAM
       pairs (192 um routed) reads 334 ps where 229 ps was predicted, and a
       midpoint buffer can fall inside a macro and be moved 21 um by legalization.
     - medium
     - Open: predict length around macro obstructions and snap buffers to legal
       rows before predicting.
     - not yet
   * - 42
     - The driver's slew is read from Liberty at the total capacitance, while
       the timer uses an effective capacitance about 0.75 to 0.8 of it, so direct
       branches of 145 to 170 um are refused or buffered at the driver without
       need, and no error tail covers the driver pin.
     - medium
     - Open: calibrate the driver's slew on routed nets and keep a separate tail
       for it.
     - not yet
   * - 43
     - Other pins on the driver's net are predicted as Liberty at the new load
       less the timer's routed slew, so a lighter branch reads +9 ps on a
       functional pin whose slew falls by 39 ps.
     - medium
     - Open: take the change from one model on both sides and add it to the
       timed value.
     - not yet
   * - 44
     - Splitting the first failing net at its midpoint favours the buffer over
       the weak scan flop: a 300 um hop takes two buffers where one at 64 um from
       the driver passes.
     - medium
     - Open: place each buffer at the farthest point where the net before it
       still passes.
     - not yet
   * - 45
     - A slew buffer of the repair ECO took 15 fF off a scan flop with +0.0 ps
       of functional hold at FF and made its hop 55 ps faster, with neither the
       guard nor the hop's shift timing asked.
     - high
     - A slew buffer on a driver's own net must pass the guard, and the hop's
       shift hold and setup, as measured and moved by the buffer's predicted
       change, must stay at least the smaller of their present value and the
       margins at both corners.
     - ``tests/unit/test_dev_electrical.py``:
       ``test_a_slew_buffer_that_the_guard_refuses_is_left_out``
   * - 46
     - The repair adds one buffer against the bare limit, so a buffer predicted
       at 318 ps passes and a net that needs two gets none.
     - medium
     - Open: plan repairs against the margin bound with as many buffers as
       reorder's check allows.
     - not yet
   * - 47
     - A pin over the limit in the first snapshot was never repaired, even when
       reorder gave it a new driver and it went from 330 to 340 ps.
     - medium
     - A pin over in the first snapshot is left alone only where it is no
       further over now.
     - ``tests/unit/test_dev_electrical.py``:
       ``test_violations_are_counted_repaired_and_reported``
   * - 48
     - The bar summed pins over modes and corners, so five new SI pins over at
       six states hid behind fifteen baseline scan-enable pins over at two, and a
       pin 2.4% over that flips with rerouting could fail the bar alone.
     - high
     - Each pin counts once however many states it fails in, and the tool's pins
       that the baseline does not have are named beside the bar. A rule on nets
       that the tool edited, and a noise allowance for pins near the limit, are
       open.
     - ``tests/unit/test_compare.py``:
       ``test_a_pin_over_in_several_modes_and_corners_counts_once``,
       ``test_pins_over_without_limit_reports_naming_them_is_unjudged``
   * - 49
     - The slew allowed at an SI pin (up to 304 ps) moves its setup time by
       about 43 ps and a buffer's delay by as much, which the hop prediction does
       not follow.
     - medium
     - Open: look up setup, hold and cell delay at the predicted input slew.
     - not yet
   * - 50
     - The search prices an electrical buffer as a hold cell near the load,
       which overcharges about 17 fF at 300 um and can make a good order look
       unfixable.
     - low
     - Open: price the guard with the first cell and position that the check
       returns.
     - not yet
   * - 51
     - Sign-off judges six states (SS, TT and FF in two modes) and close counts
       four, so close's totals cannot reproduce the judged figure.
     - low
     - Open: time TT in close, or report sign-off's count beside close's.
     - not yet
   * - 52
     - The drop adds a flop in front of a line buffer's data input. Replay
       recomputed macro adjacency and then refused every fixed segment that
       gained or lost a member, so the macro-adjacent segment refused the
       drop, and after the drop's own placement flops near the 12 SRAMs that
       did not change cross the distance limit too.
     - high
     - Macro-adjacent segments are rebuilt from the drop's own placement and
       ordered again. Only dont-touch and synchronizer segments refuse when
       their members change.
     - ``tests/spec/test_spec_refusals.py``:
       ``test_replay_rebuilds_the_macro_segment_around_a_flop_added_beside_the_sram``;
       ``tests/unit/test_replay_cases.py``:
       ``test_flop_leaving_the_macro_distance_is_no_refusal``; the full-size
       drop run is not made yet
   * - 53
     - With the tool's branch leaving the flow after detailed placement, each
       lockup latch would be a new sink at a new site, a larger change for the
       tree builder than the 1.9 um moves that hung a capture leaf 42 um from
       another parent, and no noise run rebuilds the tree.
     - high
     - The stitch leaves each latch's clock pin open and records its
       launching element. The tree stage joins the pin to that element's leaf
       net once the tree is built, so the tree builder sees exactly the
       baseline's sinks. The run records count the functional sinks whose leaf
       driver differs between the branches and give both branches' WNS and
       TNS after each stage.
     - ``tests/flow/test_branch_point_lite.py``; ``tests/unit/test_dev_branch_odb.py``;
       ``runs/image_pipeline_lite/branch_point.md`` (0 of 746 sinks changed);
       the full-size records are not made yet
   * - 54
     - Repairing one corner per session: a hold cell added at FF on an
       endpoint that also ends a path critical at SS delays both, and an
       FF-only session does not see the SS loss. A rebuilt entropy baseline
       kept at the old period could also leave the 5 to 10% window.
     - high
     - The repair keeps both corners in one session, with a timing mode for
       each corner so that the divided clock is timed at each corner as a
       session of that corner alone times it. The driver sets the modes' hold
       reading into the divided clock before the repair against such a
       session. The period is read again if the rebuilt baseline leaves the
       window.
     - ``tests/unit/test_corner_modes.py``; the rebuilt entropy baseline's
       record (``runs/entropy_coder/baseline_e13.md``)
   * - 55
     - The budget line for ``make full`` adds to about 5.4 hours, and two
       image-pipeline evaluations side by side put four detailed routes on 15
       cores in their ECO phases.
     - medium
     - The budget follows the measured runs (3 h 47 min and 3 h 13 min). An
       image-pipeline evaluation runs beside an entropy-coder one at most, and
       each new baseline is built and frozen in a run of its own.
     - the run records give each evaluation's time; the second release's
       evaluations are not run yet
   * - 56
     - The clock divider's flop is scan-replaced, so in shift mode the
       half-rate tree would be clocked by scan data and every chain with
       half-rate elements would fail the flush.
     - medium
     - Not taken. The entropy coder has a kit-cell mux in front of the
       half-rate tree that selects the test clock in shift mode, and its 18
       chains passed trace and flush at full size in the tool's first run.
     - ``runs/entropy_coder/tool_first_run.md`` (scan checks)
   * - 57
     - Once the scenes exist, ``set_mode`` and ``read_sdc -mode`` both act on
       the mode of the last scene defined. Constraints read after the tree
       therefore reached the fast mode twice and the slow mode never, which
       had been taken for a lost source path of a clock created late.
     - high
     - The command scene is switched with ``sta::set_cmd_scene`` before each
       read, and the post-tree repair stays in the tree stage.
     - ``tests/unit/test_corner_modes.py``:
       ``test_changed_constraints_read_again_reach_both_modes``,
       ``test_divided_clock_created_after_the_scenes_is_timed_in_both_modes``
   * - 58
     - A repair moved to the start of the routing stage ran before that
       stage's script applies the dont-use list, which the database does not
       keep, so it sized a scan flop from SDFHx1 to SDFHx4.
     - high
     - The repair runs in the tree stage again, where the list is applied.
     - ``runs/entropy_coder/baseline_e13.md`` (masters of the rebuilt
       baseline)
   * - 59
     - The check that a mode times the divided clock failed only when a mode
       timed no path at all. A mode holding older constraints (40 ps less hold
       uncertainty) passed, and nothing set the modes' reading against a
       session of one corner.
     - medium
     - Every mode's written constraints must be the same, reference pins of
       the port budgets aside (FLW-0954), and the driver stops when the modes'
       hold into a generated clock before the repair differs by more than 2 ps
       from that of each corner alone.
     - ``tests/unit/test_corner_modes.py``:
       ``test_a_mode_left_without_the_divided_clock_stops_the_session``;
       ``corner_check.json`` of the rebuilt entropy baseline
   * - 60
     - The tests read the same constraints again, so they passed although the
       slow mode never got the second read, and no test ran a repair in the
       modes.
     - medium
     - The tests read changed constraints and budgets against the mean clock
       arrival into both modes, and compare a hold repair in the modes with
       one under ``define_corners``.
     - ``tests/unit/test_corner_modes.py``:
       ``test_port_budgets_with_a_reference_pin_read_into_both_modes``,
       ``test_hold_repair_in_modes_pads_less_than_with_define_corners``
   * - 61
     - The per-stage timing of both branches loaded both corners with
       ``define_corners``, the session that the directed test shows 104 ps off
       at FF on a divided clock.
     - medium
     - Each stage is timed one corner a session.
     - ``flow/stage_timing.py``; the full-size records
   * - 62
     - The stock repair on every endpoint was not budgeted, and the tree
       stage's setup repair had run for hours on earlier attempts.
     - medium
     - The tree stage's time with the stock repair is measured on the rebuilt
       baseline, and the reduced repair is kept if it does not end in about an
       hour.
     - ``runs/entropy_coder/baseline_e13.md``
   * - 63
     - The modes link every cell to its slow Liberty, so the fast Liberty's
       extra arcs on XOR2, XNOR2 and HAxp5 are dropped (STA-1111). On a path
       through two XOR gates the modes read 30.63 ps of FF hold where the fast
       corner alone reads 29.33 ps.
     - low
     - Open: within the repair's hold margin, and the 2 ps tolerance of the
       driver's check is set by it.
     - not yet
   * - 64
     - The session's first mode, kept out of timing, raised a warning on the
       divided clock in every session that read like the failure the check
       guards against, and message FLW-0941 was already taken.
     - low
     - The extra mode is gone, and the modes' messages are FLW-0951 to 0954.
     - ``tests/unit/test_corner_modes.py``
   * - 65
     - The routing-stage repair hook was set in the block's settings for
       every routing stage, while the modes come from the driver, so a stage
       run without modes would stop on an undefined procedure.
     - low
     - The hook is gone with the move of the repair back to the tree stage.
     - ``blocks/entropy_coder/flow/config.mk``
   * - 66
     - The isolating buffers on long scan wires had no test of their own:
       the threshold, the dont-touch and unconnected-output cases, the name,
       latch hops and replay were unchecked.
     - high
     - Tests written from the specification by an engineer who did not write
       the code.
     - ``tests/spec/test_spec_scan_wire_isolation.py``
   * - 67
     - A long hop into a dont-touch element gets both the isolating buffer
       and the element's own SI buffer in series, although the isolating
       buffer's output carries no functional load. Reorder keeps a hop with
       a dont-touch end as routed, so both stay and both are counted.
     - medium
     - Open: the SI buffer can be left out when the hop is already isolated.
       Neither full-size stitch of commit 968fe11 has such a hop, which the
       edit lists show.
     - not yet
   * - 68
     - With no port buffer on a scan-out port, the isolating buffer drives the
       port net, so the close takes it for the port's buffer and never
       removes it, where the specification said the close may remove it.
     - low
     - The specification now says so. Both blocks have a buffer on every
       scan-out port, so it does not arise there.
     - ``doc/spec.rst``, section Stitch at the branch point
   * - 69
     - The close may remove an isolating buffer and hang up to 35 fF back on a
       functional output, and the guard prices that by scaling a 2 fF trial.
       A driver without guard figures passes.
     - medium
     - Open, as for the guard's flat error tail (row 29). The full-size
       records give the isolating buffers that each close removed.
     - the full-size records
   * - 70
     - A kept isolating buffer moves with its load to another hop but stays
       beside its first driver, and the order search's cost does not see it.
     - low
     - Open: the guard prices the new branch once the order is fixed.
     - not yet
   * - 71
     - The 30 um threshold was neither derived nor recorded, and the only
       evidence was the placed database's setup slack.
     - medium
     - The specification derives it from the extracted wire capacitance and
       the flop's delay slope, and the full-size records give the tree
       stage's and the final setup with the buffers.
     - ``doc/spec.rst``; the full-size records
   * - 72
     - The rule also runs on a stitch at global placement, where design
       repair follows, and in replay, which puts back buffers that the
       source's close removed. Dont-touch drivers keep long wires.
     - low
     - Open and listed.
     - not yet
   * - 73
     - A latch hop is measured to the latch's point before legalization,
       which can move it by up to ``site_search_um``. The stitch report does
       not count the buffers.
     - low
     - Open and listed.
     - not yet
   * - 74
     - An SE net one inverter below the port buffer was taken for a branch,
       so a new SE load and a dont-touch element's own SE buffer joined it
       with the wrong polarity, which only the flush would show.
     - medium
     - A branch must reach the port through buffers and an even number of
       inverters.
     - ``tests/spec/test_spec_enable_branch.py``
   * - 75
     - A block whose every SE pin comes through a gate (SE NAND test mode)
       has no branch, so every SE pin is moved onto the port's own net and
       the gate is left driving nothing, with no refusal.
     - high
     - Open: stitch should refuse an enable tree with logic other than
       buffers and inverters.
     - not yet
   * - 76
     - A dont-touch element's own SE buffer found on the port's net that is
       itself dont-touch moves onto a branch, which flows then hold as a net
       feeding a dont-touch cell (RSZ-3006 when the resizer buffers it).
     - medium
     - Open and listed.
     - not yet
   * - 77
     - A load joins the nearest element's branch whatever that branch's
       load and slew, and a hold delay cell counts as a buffer on the way.
     - low
     - Open and listed: the tree stage's design repair sees the branch.
     - not yet
   * - 78
     - Another chain's kept scan-out port buffer that still hangs on an old
       stock tail was counted as a functional load of that tail, so an
       element with no functional load got an isolating buffer (182 needless
       buffers in 400 random two-chain stock blocks).
     - medium
     - Inputs of kept scan-out port buffers are never functional loads.
     - ``tests/spec/test_spec_scan_wire_isolation.py``
   * - 79
     - After DRT-1231 on a pin of a cell that the edits add, the next
       attempt looked up the retried net before applying the edits and
       stopped with a missing net.
     - high
     - The retried nets are checked once the edits are applied.
     - ``tests/unit/test_eco_retry.py``; no run of the real step on such a
       pin
   * - 80
     - A pin on a net that the attempt had rerouted already was retried,
       which repeats a whole ECO of 20 to 60 minutes with the same inputs
       before it stops.
     - medium
     - Such a net is left out of the retried nets, so the ECO ends at once.
     - ``tests/unit/test_eco_retry.py``
   * - 81
     - A retried clock net was recorded as edited, and the disturbance
       record filed retried nets as rerouted by the step and never timed
       them; the noise run did not reroute them.
     - medium
     - The clock record lists a retried clock net as changed without an
       edit, the disturbance record times retried nets, and the noise run
       reroutes them.
     - ``tests/unit/test_disturbance.py``, ``tests/unit/test_finish_noise.py``
   * - 82
     - The reroute of violation nets still runs a second ``detailed_route``
       in the same session, the hazard that the new session avoids after a
       stop, and nothing bounds the nets it changes.
     - medium
     - Open and listed.
     - not yet
   * - 83
     - Each attempt is a whole ECO with no cap against the round's time,
       the summary gives the last attempt's steps only, and a router DRC
       report left from an earlier attempt could be read as current.
     - low
     - The DRC report is removed before each route and the summary gives
       the attempt number; the time cap is open.
     - ``tests/unit/test_eco_retry.py``
