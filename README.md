# miskolc-scan

miskolc-scan is a scan stitcher for ASAP7 blocks of up to 55,000 standard
cells, written in Python and Tcl on OpenROAD. At placement it cuts the scan
flops into chains of balanced length, crosses clock trees only through lockup
latches, and writes the netlist edits and a SCANDEF. After routing and
extraction it reorders the chains within the SCANDEF's freedoms, removes hold
cells that are no longer needed, and writes a replayable edit list for an ECO
route.

The commands, file formats and rules are in `doc/spec.rst`, and the user
guide is `doc/user_guide.rst`. The test blocks are described in
`doc/image_pipeline.rst` and `doc/entropy_coder.rst`, and the review of the
plan and of the design as built in `doc/design_review.rst`.

## Running it

You need OpenROAD (with `openroad -python`), OpenSTA, Yosys, Icarus Verilog,
Verilator and OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`.
`doc/user_guide.rst` takes a block owner through the inputs, the settings,
both steps, the outputs and every refusal, on the reduced image pipeline.

```
bin/miskolc-scan stitch --db 3_3_place_gp.odb --chain-spec chains.yaml \
    --sdc shift.sdc --lib SEQ.lib ... --out build/stitch
bin/miskolc-scan close --db 6_final.odb --scandef build/stitch/scan.def \
    --chain-spec chains.yaml --func-sdc func.sdc --shift-sdc shift.sdc \
    --spef slow=slow.spef --spef fast=fast.spef --lib slow=... --lib fast=... \
    --settings settings.yaml --out build/close
```

## Tests

The test command, which `.ci/run` calls, is

```
make test
```

It checks the baseline's freeze manifest, runs the unit and specification
tests beside the stock flow of the reduced image pipeline's tool branch, and
then runs `close`, the scan checks and sign-off's constraint checks on that
branch beside the planted faults.

`make full BLOCK=image_pipeline` builds the full-size baseline, its sign-off
and scan checks, the tool's branch with its close, finish and sign-off, the
baseline's empty-edit ECO and its sign-off, and then compares them (`make
compare`). Each flow stage is redone only when the content of its inputs
changes. It runs outside CI. Its parts took about 4.5 hours on this machine
when run side by side; it has not yet run in one piece from a clean checkout.

## Status

Release 1.0 is not made yet: its bars are met but one, and its full-size
run has not yet been made in one piece from a clean checkout (known issue 1).

The tool's four steps are built: `stitch`, `reorder`, `eco` (with the
`close` command that runs the rounds and one local repair ECO) and `replay`.
They run end to end on the reduced image pipeline in CI. The functional
guard prices every edit with sensitivities that the timer measures on the
block at each corner, round 2 prices with the guard error measured after the
first ECO, and reorder and close check slew, capacitance and fanout limits
on every scan net that they create or change. `doc/user_guide.rst` was
followed from a clean checkout on the reduced block, and the gaps that it
showed were fixed in the guide.

On the full-size image pipeline, the fourth close met 15 of the 16 bars
against the frozen baseline F5 and missed functional hold at SS. The figures
come from the runs recorded in `runs/image_pipeline/tool_full.md` (tool
branch) and `runs/image_pipeline/attempts.md` (F5): F5 from commit a09bf19,
the tool's flow from commit a09bf19, its close at commit ebf79de, sign-off
of each result, the empty-edit ECO of F5 at commit 89eb52f, and `make
compare` at commit 557c3f7. All slacks are sign-off's, in ps.

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold, SS (ps) | 16.7 | at least 0 | yes |
| shift hold, FF (ps) | 0.4 | at least 0 | yes |
| hold cells on scan paths, every added scan-only cell | 111 against 578 | at most 404 | yes |
| hold cells on scan paths, hold repair and tool cells | 47 against 190 | at most 133 | yes |
| functional setup, SS (ps) | -55.4 | at least -61.9 (base -61.9, noise 0.0) | yes |
| functional setup, FF (ps) | 222.3 | at least 213.3 (base 213.3, noise 0.0) | yes |
| functional hold, SS (ps) | 13.7 | at least 24.7 (base 24.7, noise 0.0) | no |
| functional hold, FF (ps) | 2.6 | at least 0.0 (base 0.0, noise 0.0) | yes |
| shift setup, SS (ps) | 155.3 | at least 146.7 (base 146.7, noise 0.0) | yes |
| shift setup, FF (ps) | 336.2 | at least 324.9 (base 324.9, noise 0.0) | yes |
| DRC violations | 0.0 | at most 0.0 (base 0.0, noise 0.0) | yes |
| electrical violations (distinct pins) | 0, 0 not over in the baseline | at most 15 (base) | yes |
| total wirelength (um) | 182283.7 | at most 187968.3 (base 187967.7, noise 0.6) | yes |
| standard cell area (um2) | 6450.1 | at most 6624.6 (base 6494.7) | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass, within one | yes |
| logic equivalence | pass | pass | yes |

The hold cells on scan paths fell from F5's 578 to 111 on the
specification's count (19%), and from 190 to 47 on the count of the stock
hold repair's scan-only cells and the tool's own (25%). The tool's result
has no pin over a slew, capacitance or fanout limit, where F5 has 15
scan-enable pins over at FF, 3.0% less wire and 0.7% less cell area than
F5, and its sign-off passed every check it ran except the intended setup
miss. The close made no Vt swap. Beside the bars, `make compare` gives
WNS, TNS and the violating endpoints of both results:

| mode | check | corner | base WNS / TNS (ps), violating | tool WNS / TNS (ps), violating |
|---|---|---|---|---|
| func | setup | SS | -61.9 / -388.1, 18 | -55.4 / -287.8, 11 |
| func | setup | FF | 213.3 / 0.0, 0 | 222.3 / 0.0, 0 |
| func | hold | SS | 24.7 / 0.0, 0 | 13.7 / 0.0, 0 |
| func | hold | FF | 0.0 / 0.0, 0 | 2.6 / 0.0, 0 |
| shift | setup | SS | 146.7 / 0.0, 0 | 155.3 / 0.0, 0 |
| shift | setup | FF | 324.9 / 0.0, 0 | 336.2 / 0.0, 0 |
| shift | hold | SS | 21.2 / 0.0, 0 | 16.7 / 0.0, 0 |
| shift | hold | FF | 0.0 / 0.0, 0 | 0.4 / 0.0, 0 |

On the reduced block, `.ci/run` on a clean clone of commit 89eb52f passed in
25 minutes beside full-size runs (577 tests, the flow, the close, the scan
checks, sign-off's constraint checks and 4 of 4 planted faults caught), as
recorded in `runs/image_pipeline_lite/tool_e2e.md`. Its close left no hop
missing shift hold, read no electrical violation and counted 10 hold cells
on scan paths, 9 of them port buffers.

## Known issues

1. Release 1.0 is not made. `make full BLOCK=image_pipeline` has not yet run
   at one commit from a clean checkout with build/ empty. The full-size
   figures above come from stage-by-stage runs of the same targets at the
   commits named, on a build folder that kept the earlier stages.
2. Functional hold at SS misses at full size: +13.7 ps against F5's +24.7
   ps, on the input path from `in_data[0]` to `u_pixel.stage_pixel[0]` in
   both. The tool never edits that path; the loss comes from the stock clock
   tree that the flow built on the tool's branch.
   The input budget is relative to the clock pin nearest the pixel tree's
   mean arrival, so hold there depends on where the capture flop's clock
   sits against that mean. In F5 the capture leaf buffer hangs 3.5 um from
   its parent and arrives 9.6 ps before the mean; in the tool's branch the
   stock tree, built over a placement that the stitch had moved by at most
   1.9 um, hangs the same leaf 42 um from another parent, and it arrives 1.0
   ps before the mean (8.5 ps of the loss, the rest a wider early-to-late
   spread). Close reads +14.7 ps there before its edits and +14.6 ps after
   them in the third close. The stock flow's report had read +2.0 ps,
   because it read the SDC before the SPEF and chose its reference pin from
   a tree without wire delay; it now reads them the other way round. No
   cell is added to a functional path to raise a positive slack, so the miss
   stays.
3. The stock flow's own commands left F5 with 15 scan-enable pins over the
   slew limit at FF (up to 0.328 ns against 0.32 ns), because the routed
   scan-enable branch is more resistive than the global-route estimate that
   the design repair works on. With a slew margin of 30% in that repair
   alone the baseline passed sign-off's electrical check (variant
   `base-m30`), so the flow now sets `POST_GRT_SLEW_MARGIN = 30`. The tool
   has so far been judged only against F5, built with 20%. Its branch was
   rebuilt at 30% too (variant `tool-m30`), and a close of it was running
   when this was written; `make full` from a clean checkout builds both
   branches at 30%.
4. The flow's tree stage sources the SDC before the placement parasitics
   exist (`flow/post_cts.tcl`), so the port budgets' reference pin is chosen
   from a tree without wire delay, as the report stage did before it read
   the SPEF first. Both branches share this, and sign-off reads the budgets
   from the routed tree.
5. The noise allowance never samples a change of clock-tree topology. Both
   OR_SEED reruns of F4's detailed routing wrote F4's database bit for bit,
   so every allowance rests on the empty-edit ECO, which keeps the tree. On
   the input paths `in_data[k]` the tree alone moved hold by tens of ps
   between the two branches.
6. Open findings on the functional guard (design review rows 29 to 38): the
   error tail is one flat figure charged alike on small and large load
   changes; reroute noise of a few tenths of a ps makes a driver a
   constraint; drivers whose nets the router moved without an edit are
   neither measured nor fixed; the routed branch of a net that shares a
   trunk with functional loads is taken from a star model; the all-at-once
   load trial can hide a driver's own hold sensitivity (33 drivers of the
   first full-size trial show a sign against it); a neighbour's large load
   change is not checked on drivers whose load is unchanged; the repair ECO
   fixes hops below 0 ps only, so a hop near 0 ps can miss after it; the
   isolating buffer's gain is weakly justified; no order-keeping fix raises
   a driver's load, so a hold loss that round 2 does not mend stays.
7. Open findings on the electrical checks (design review rows 40 to 44, 46
   and 49 to 51): the wire-slew factor is fitted on short routed nets and
   extrapolated to long ones; branch length is Manhattan, with no detour
   around the SRAMs; the driver's slew is taken at total rather than
   effective capacitance; other pins of the driver's net mix two models;
   buffers split a net at its midpoint rather than where the weak driver
   needs them; the repair adds one buffer against the bare limit; the slew
   at an SI pin does not move the hop's setup and hold prediction; TT is
   not timed in close. Fanout limits are untested on real data, because
   neither Liberty nor the SDC sets one here.
8. At full size an ECO took about 20 minutes whatever the nets touched (4
   nets or 2,570), and 72 minutes when DRT-1231 made it route again (F5's
   empty-edit ECO, which then ended with no violation). The reroute of nets
   left with router violations after an ECO has not met a case at full
   size.
9. The full-size block routes to about 49,200 standard cells, above the
   estimate of about 45,000 and within the tool's limit of 55,000. It was
   not cut to the estimate.
10. The stock stitch leaves the 12 dont-touch synchronizer flops off its
    chains and makes chains of 32 to 217 elements against targets of 205
    and 206, because it keeps each tree and edge apart.
11. Lockup latches are never swapped to another Vt, because an uninstanced
    master gives reorder no delay to predict with. The third close and the
    F5 close made no Vt swap at all.
12. The synchronizer rule also takes a registered input pipeline (a port
    feeding a flop that alone feeds the next) as a synchronizer, which fixes
    more of the order than needed.
13. The flush simulation gives every flop and latch 0.1 ns of
    clock-to-output and no clock skew, so it cannot show a hold or lockup
    race. Those are judged by the trace's rules and by timing.
14. The ASAP7 extraction rules hold one RC model, so the slow and fast SPEF
    files have the same content, and the per-corner SPEF check can only see
    that two files were named.
15. Replay is tested on synthetic drops only. A SCANDEF written before the
    segment kinds were recorded makes replay guess a segment's kind from the
    new drop; a dont-touch segment that holds a synchronizer is not checked
    for a stage that stopped being one; a member that turned dont-touch
    inside a group at a segment's edge is not caught.
16. The flow's stitch stage passes no settings file to `stitch`, so a stitch
    key changed in a block's settings would not reach it. The image
    pipeline's stitch keys equal the defaults.
17. Reorder's own unfixed report can give a hold reason to a hop that only
    the electrical check blocked.
18. The ECO disturbance record compares wire encodings, so a net re-encoded
    with the same shapes counts as disturbed, and nets found in only one of
    the two databases are not sorted.
19. The lite block's baseline has only a handful of hold cells on scan
    paths, so its figures say little about the 30% bar.
20. The image pipeline's sign-off groups coverage, mutants and gate
    simulation have not been run. The minimum reset length (8 cycles of the
    slower clock) is not checked in hardware, and the bench does not cover a
    bus reset during a pending commit.
21. The entropy coder test block has its RTL, testbench with a reference
    model (`make entropy-smoke`, not in CI yet), document, chain spec and
    flow settings (22,783 cells after synthesis), but no frozen baseline.
    Its first stock-flow run at 700 ps was stopped in the tree stage's
    setup repair at -199 ps, and the second, at 840 ps, was still in that
    repair at -26.2 ps (3.1% of the period, below the window of 5 to 10%)
    after 98 minutes, as recorded in `runs/entropy_coder/attempts.md`. The
    tool has not run on it. With scan
    enable held at 1 in shift mode, its ICG passes no rising edge in
    OpenSTA, so the 426 gated registers have no shift-mode timing, and
    reorder refuses a scan element without a shift-mode arrival.
22. The netlist drop of the image pipeline (second release) is not built.
