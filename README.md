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
The stitch runs on your stock flow's database after detailed placement, takes
the stock chains apart, and leaves each lockup latch for your tree stage to
join to the tree once it is built.

```
bin/miskolc-scan stitch --db 3_place.odb --chain-spec chains.yaml \
    --sdc shift.sdc --lib SEQ.lib ... --remove-stock-chains --defer-latch-clocks \
    --out build/stitch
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

It checks the freeze manifests of the three baselines (both blocks and the
netlist drop), runs the unit and specification
tests and both blocks' benches (the image pipeline's for its full top, its
reduced top and its netlist drop) beside the stock flow of the reduced image
pipeline (its baseline through the tree stage and its tool branch to the
end), and then runs `close`, the scan checks and sign-off's constraint checks
on the tool branch beside the planted faults and the comparison of both
branches' trees, and last the ECO's tests (a new cell on a clock wire, a
net retried after DRT-1231, and the nets that a retry takes after a stop on
a macro pin) beside the replay of the
tool branch's close onto the baseline's placed database. `.ci/run` on a
clean clone of commit c110bca with an empty HOME, with no full-size flow
beside it, passed in 52 min 51 s (both blocks' benches with the entropy
coder's 15 runs in each simulator, 1,001 tests passed and 2 expected
failures, the flow, the close, the scan checks, sign-off's constraint
checks, 4 of 4 planted faults caught, the tree comparison, the replay check
and 16 ECO tests). On commit de70b28 it took 47 min 26 s, and on commit
c5aa059, beside the start of the entropy coder's full-size run, 52 min 58 s. On commit 1c45edf, beside the entropy
coder's close on E14, it took 52 min 23 s. On commit c0ccacb, beside
the last stages of both full-size runs, it took 29 min 37 s. On commit febb3e1, with no full-size
flow beside it, it took 18 min 40 s. On commit 37e9fa4 it took 31 min 45 s beside
three full-size flows on the same 15 cores.

`make full BLOCK=image_pipeline` builds the full-size baseline, its sign-off
and scan checks, the tool's branch with its close, finish and sign-off, the
baseline's empty-edit ECO and its sign-off, and then compares them (`make
compare`). Each flow stage is redone only when the content of its inputs
changes. It runs outside CI. Release 1.0's run took 3 h 47 min in one piece
from a clean clone. `make full BLOCK=entropy_coder` does the same for the
second block. `make full BLOCK=image_pipeline_drop` does the same for the
image pipeline's netlist drop, whose tool branch replays the SCANDEF of the
full top's close (`build/image_pipeline/tool/close/scan.def`) instead of
stitching afresh, and first closes the full top's tool branch when that file
is missing.

## Status

Release 1.0 is commit 3a583a3. `make full BLOCK=image_pipeline` ran from a
clean clone of it with build/ empty in 3 h 47 min, and met 13 of the 16 bars
against the electrically clean baseline F6. It missed shift hold at FF by
0.2 ps, functional setup at FF and functional hold at SS (known issues 1 and
2). The record is `runs/image_pipeline/release_1_0.md`. All slacks are
sign-off's, in ps.

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold, SS (ps) | 15.8 | at least 0 | yes |
| shift hold, FF (ps) | -0.2 | at least 0 | no |
| hold cells on scan paths, every added scan-only cell | 112 against 585 | at most 409 | yes |
| hold cells on scan paths, hold repair and tool cells | 50 against 190 | at most 133 | yes |
| functional setup, SS (ps) | -57.8 | at least -58.9 | yes |
| functional setup, FF (ps) | 208.0 | at least 214.5 | no |
| functional hold, SS (ps) | 13.8 | at least 25.3 | no |
| functional hold, FF (ps) | 1.9 | at least 0.7 | yes |
| shift setup, SS (ps) | 145.9 | at least 140.8 | yes |
| shift setup, FF (ps) | 336.1 | at least 324.1 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 182,279 | at most 188,037 | yes |
| standard cell area (um2) | 6,452.5 | at most 6,628.7 | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The hold cells on scan paths fell from 585 to 112 on the specification's
count (19%) and from 190 to 50 on the second count (26%). The close made no
Vt swap.

Commits after 3a583a3 add the clock-gate Liberty copy to the tool's timing
sessions (a general fault found on the entropy coder, with directed tests),
a fix to the netlist dump, a stricter stock stitch check, the entropy
coder's bench in CI, its frozen baseline and run records.

The entropy coder's frozen baseline is E10 (settings frozen at commit
ddf607d, brought to the main line at 22be521): the stock flow at 814 ps
with functional setup WNS at SS of -48.7 ps (6.0% of the period), 22,860
cells, 3,240.1 um2, 100,364 um of wire, no DRC violation, sign-off's
electrical check passed, and 107 hold cells on scan paths (43 on the second
count). Its figures are in `runs/entropy_coder/baseline.md`. Release 1.0's
tool, unchanged, refused in its first reorder round on that block, because
the kit's clock gate left 426 registers without a shift-mode arrival, which
the clock-gate fix above mends. `make full BLOCK=entropy_coder` then ran in
one piece from a clean clone of commit f5c014e in 3 h 13 min, rebuilt E10
to its frozen figures, and met 12 of the 16 bars:

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold, SS (ps) | 19.8 | at least 0 | yes |
| shift hold, FF (ps) | -1.0 | at least 0 | no |
| hold cells on scan paths, every added scan-only cell | 46 against 107 | at most 74 | yes |
| hold cells on scan paths, hold repair and tool cells | 10 against 43 | at most 30 | yes |
| functional setup, SS (ps) | -41.5 | at least -48.7 | yes |
| functional setup, FF (ps) | 273.4 | at least 255.0 | yes |
| functional hold, SS (ps) | -30.8 | at least -3.7 | no |
| functional hold, FF (ps) | -22.4 | at least -8.0 | no |
| shift setup, SS (ps) | 278.4 | at least 218.7 | yes |
| shift setup, FF (ps) | 438.9 | at least 347.2 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 103,177 | at most 100,364 | no |
| standard cell area (um2) | 3,252.2 | at most 3,304.9 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The hold cells on scan paths fell by 57% and 77%. The misses are known
issue 21; both runs are recorded in `runs/entropy_coder/tool_first_run.md`.

### Second release

The second release changes the flow around the tool and is judged again on
both blocks at full size. Compare judges shift hold on scan-path endpoints
and on every other shift-mode endpoint in rows of their own, and gives WNS,
TNS and violating endpoints for every timing bar. Both blocks ran with the
tool at commit 31cef77, each from a clean clone with build/ empty, side by
side on the machine's 15 cores. Every later commit changes tests, documents
and records, or the tool after these runs (known issues 35 and 36).

`make full BLOCK=image_pipeline` ran in one piece in 3 h 46 min, rebuilt F6
to its figures, and met 14 of the 18 bars
(`runs/image_pipeline/second_release_run2.md`). The three bars that release
1.0 missed (functional hold at SS, functional setup at FF and shift hold at
FF on scan paths) are met, and sign-off's routing, drc and electrical
groups pass.

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 18.4, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 2.0, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 26.1, 0 violating | at least 26.5 | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS -0.6, TNS -0.6, 1 violating | at least 0.7 (F6: 0 violating) | no |
| hold cells on scan paths, every added scan-only cell | 113 against 585 | at most 409 | yes |
| hold cells on scan paths, hold repair and tool cells | 45 against 190 | at most 133 | yes |
| functional setup, SS (ps) | WNS -62.8, TNS -420.8, 12 violating | at least -59.1 (F6: TNS -371.1, 12 violating) | no |
| functional setup, FF (ps) | WNS 219.6, 0 violating | at least 214.4 | yes |
| functional hold, SS (ps) | WNS 25.3, 0 violating | at least 24.8 | yes |
| functional hold, FF (ps) | WNS -0.6, TNS -0.6, 1 violating | at least 0.7 | no |
| shift setup, SS (ps) | WNS 161.4, 0 violating | at least 140.8 | yes |
| shift setup, FF (ps) | WNS 344.0, 0 violating | at least 323.9 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 182,735 | at most 188,053 | yes |
| standard cell area (um2) | 6,470.5 | at most 6,628.7 | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The entropy coder's figures below are of the RTL before its fixes, and
its current result is the run on E17 further down. `make full BLOCK=entropy_coder` of the same commit
rebuilt E13 to its frozen figures and met 15 of the 18 bars
(`runs/entropy_coder/second_release_run2.md`). It was resumed in its clone
twice, after the corner modes' check stopped its tool branch's global route
on a time stamp (known issue 36) and after its tool branch's detailed route
was stopped by hand while four detailed routes shared the machine's memory.
The three misses are 0.1 ps each (known issue 33).

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 18.2, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.4, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 27.6, 0 violating | at least 27.7 | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS -2.0, TNS -8.5, 8 violating | at least -1.9 (E13: TNS -5.2, 7 violating) | no |
| hold cells on scan paths, every added scan-only cell | 55 against 107 | at most 74 | yes |
| hold cells on scan paths, hold repair and tool cells | 16 against 43 | at most 30 | yes |
| functional setup, SS (ps) | WNS -54.7, TNS -70,312, 2,164 violating | at least -66.5 (E13: TNS -76,599, 2,161 violating) | yes |
| functional setup, FF (ps) | WNS 257.0, 0 violating | at least 234.3 | yes |
| functional hold, SS (ps) | WNS 27.6, 0 violating | at least 27.7 | no |
| functional hold, FF (ps) | WNS 4.6, 0 violating | at least 3.0 | yes |
| shift setup, SS (ps) | WNS 276.1, 0 violating | at least 220.0 | yes |
| shift setup, FF (ps) | WNS 443.1, 0 violating | at least 348.3 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 96,587 | at most 98,166 | yes |
| standard cell area (um2) | 3,205.8 | at most 3,269.8 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

On both blocks every close ECO ended with no router violation, met no
DRT-1231 and held every clock net (563 and 396), and each baseline's
empty-edit ECO ended with no router violation. After the tree stage, no
functional sink of the entropy coder changed its leaf buffer; on the image
pipeline one sink of 4,943 did, and 19 more hung on leaf buffers that
legalization had moved by 0.5 and 1.8 um. No Vt swap was taken: the image
pipeline's close tried one on 282 hops and none saved a cell, and none of
the entropy coder's kept cells has a slower flavor.

The entropy coder's earlier run at commit 968fe11 met 15 of 18 bars with
misses of about 1 ps (`runs/entropy_coder/second_release.md`), and the image
pipeline's run of that commit did not finish
(`runs/image_pipeline/second_release_attempt.md`).

The parts of the second release:

| part | built | shown by |
|---|---|---|
| tool's branch from the baseline's database after detailed placement, lockup latches joined to the tree after it is built | yes | `tests/flow/test_branch_point_lite.py`, `runs/image_pipeline_lite/branch_point.md`; a full-size trial, below |
| each corner timed in a mode of its own in the flow's repair and report stages, checked against each corner alone | yes, entropy coder | `tests/unit/test_corner_modes.py`, `runs/entropy_coder/baseline_e13.md` |
| shift hold read on scan-path endpoints, with every other shift-mode endpoint in a row of its own | yes | `tests/unit/test_compare.py`, `tests/spec/test_spec_compare_rows.py` |
| clock nets held through every ECO, endpoints behind changed routes timed and repaired | yes | `tests/unit/test_eco_clock.py`, `make eco-clock`, `runs/image_pipeline_lite/eco_clock_hold.md` |
| Vt swaps taken where they save a cell, and recorded | yes | `tests/unit/test_vt_swaps.py`, `tests/spec/test_spec_vt_swaps.py` |
| the image pipeline's netlist drop (`DROP=1`), its replay at the branch point and `make full BLOCK=image_pipeline_drop` | yes | `runs/image_pipeline/drop_synthesis.md`, `make e2e-replay`, `tests/spec/test_spec_replay_drop.py`, `tests/spec/test_spec_replay_macro_dont_touch.py`; its baseline D1 in `runs/image_pipeline/drop_baseline.md` |
| long new scan wires on elements with functional loads buffered at stitch | yes | `tests/spec/test_spec_scan_wire_isolation.py`; both full-size stitches of commit 968fe11 |
| the netlist drop's baseline D1 frozen in a manifest of its own, checked by `make test` | yes | `blocks/image_pipeline/freeze_image_pipeline_drop.json`, `tests/unit/test_freeze.py` |
| new SE loads on the enable tree's branches | yes | `tests/spec/test_spec_enable_branch.py`; both full-size stitches of commit 31cef77 |
| an ECO started again in a new session after DRT-1231, with every signal net of a macro after a stop on one of its pins | yes | `tests/unit/test_eco_retry.py`, `tests/eco/test_retried_net.py`, `tests/eco/test_retry_nets.py`; each ECO of the entropy coder's close on E14 (`runs/entropy_coder/e14_tool_run.md`) |

The entropy coder's RTL has had three fixes since these runs. A command
written inside a block while `ENABLE` is 0 runs there, so a second
`COMMAND` write no longer stalls the bus for good, and one-symbol runs go at
one symbol a cycle (baseline E14). Such a command also runs inside the block
when `ENABLE` returns while the output is still stalled, which adds one flop
(3,543 scan flops).

E16, E14's flow on the current RTL at 814 ps (commit c5aa059), read
functional setup at SS of -87.6 ps, 10.8% of the period and outside the 5
to 10% window that a baseline must meet (`runs/entropy_coder/baseline_e16.md`),
so the coder period was moved to 830 ps. The block's baseline is now E17,
the same flow and netlist at 830 ps, frozen at commit 7f21af4 and built with
`make full BLOCK=entropy_coder` from a clean clone of that commit with
build/ empty (`runs/entropy_coder/baseline_e17.md`). Its sign-off reads
functional setup at SS of -54.1 ps (6.5% of 830 ps, TNS -74.5 ns on 2,107
endpoints), functional hold of +25.1 and +7.9 ps at SS and FF, shift hold
of +17.6 and +2.7 ps, 22,959 cells, 3,180.3 um2, 109,038 um of wire, no DRC
violation, the electrical check passed, and 122 and 68 hold cells on scan
paths, which set the hold-cell bars at 85 and 47. Setup at SS is the only
failing slack item.

The tool's branch of the same run met 12 of the 18 bars
(`runs/entropy_coder/e17_tool_run.md`). The run was stopped while the
baseline's empty-edit ECO was being finished. That finish, the sign-off of
the baseline and of the ECO, and `make compare` then ran by their own make
targets in the same clone at the same commit.

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 16.7, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.4, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 30.2, 0 violating | at least 34.2 | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS 1.5, 0 violating | at least 2.7 | no |
| hold cells on scan paths, every added scan-only cell | 56 against 122 | at most 85 | yes |
| hold cells on scan paths, hold repair and tool cells | 10 against 68 | at most 47 | yes |
| functional setup, SS (ps) | WNS -76.3, TNS -125,260, 2,407 violating | at least -54.3 (E17: TNS -74,468, 2,107 violating) | no |
| functional setup, FF (ps) | WNS 247.5, 0 violating | at least 250.7 | no |
| functional hold, SS (ps) | WNS 30.2, 0 violating | at least 23.9 | yes |
| functional hold, FF (ps) | WNS 6.7, 0 violating | at least 7.6 | no |
| shift setup, SS (ps) | WNS 306.7, 0 violating | at least 227.3 | yes |
| shift setup, FF (ps) | WNS 440.7, 0 violating | at least 359.2 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 49 | at most 0 | no |
| total wirelength (um) | 107,321 | at most 109,042 | yes |
| standard cell area (um2) | 3,165.5 | at most 3,243.9 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The hold cells on scan paths fell by 54% and 85%. Each of the six misses
was already a miss on the routed tool branch before its close, in a
sign-off run of its own, so the branch's stock stages after the stitch set
them (known issues 33, 38 and 40). The close moved each of them slightly
toward the baseline.

The commits after 7f21af4 change the replay, which the entropy coder's flow
does not run, add a record of macro runs to the dont-touch segments of the
SCANDEF that the stitch and reorder write, which changes no edit, and change
tests and documents. The tool's earlier run on E14
(commit bb45e72, with the RTL before the last fix) met 14 of the 18 bars
(`runs/entropy_coder/e14_tool_run.md`).

The entropy coder's baseline before the RTL fixes was E13, E10's flow with
each corner timed in a mode of its own, frozen at commit 37e9fa4
(`runs/entropy_coder/baseline_e13.md`). Sign-off reads functional setup at SS
of -66.4 ps (8.2% of 814 ps, TNS -76.6 ns on 2,161 endpoints), functional
hold of +27.7, +16.8 and +3.0 ps at SS, TT and FF (E10: -3.4, -3.6, -8.0),
22,517 cells, 3,205.7 um2, 98,146 um of wire, no DRC violation, the
electrical check passed and 107 and 43 hold cells on scan paths, which keeps
the hold-cell bars at 74 and 30. The stock setup repair on every endpoint
had not ended after an hour in its tree stage (E12), so the block keeps the
repair on the worst endpoint (`runs/entropy_coder/attempts.md`).

The image pipeline's baseline stays F6. Rebuilt with the second release's
flow files, it gave the same instances, wires and sign-off figures as a
rebuild with release 1.0's (`runs/image_pipeline/f6_check.md`).

A trial of the new branch point on the full image pipeline (tool's branch
at commit c1dd17a, from a baseline rebuilt with release 1.0's settings)
kept the baseline's tree on 4,935 of 4,943 functional sinks; the other 8
are the sinks of one leaf buffer that legalization put 1.3 um away beside
the stitch's new cells, and an SRAM whose clock pin the tree stage then hung
on that buffer. Before its close, that branch's flow report read functional
hold of +24.8 ps at SS and +0.7 ps at FF against the baseline's +24.7 and
+0.7, and setup of +227.4 ps at FF against +215.4, so the two functional
bars that release 1.0 missed read as met there; but it read setup at SS of -66.5 ps
against the baseline's -58.9 (known issue 28). Its close ran in 70.8 min
with 3 ECOs: each ECO held all 563 clock nets through detailed routing with
no clock net rerouted and no router violation, no hop was left missing shift
hold, and the scan checks passed with 113 and 42 hold cells on scan paths
against F6's 585 and 190. Reorder tried a Vt swap on 277 hops and took none,
because no swap saved a cell or the cell had no slower flavor. Four
endpoints behind changed routes lost at most 0.3 ps of setup at SS, which
no order-keeping fix mends. That result was neither finished nor signed
off, so none of its figures is a judged bar.

On the reduced block, `.ci/run` on a clean clone of commit 89eb52f passed in
25 minutes beside full-size runs (577 tests, the flow, the close, the scan
checks, sign-off's constraint checks and 4 of 4 planted faults caught), as
recorded in `runs/image_pipeline_lite/tool_e2e.md`. Its close left no hop
missing shift hold, read no electrical violation and counted 10 hold cells
on scan paths, 9 of them port buffers.

## Known issues

1. Shift hold at FF misses by 0.2 ps in release 1.0, on a functional D
   path timed in shift mode (`u_config_handshake.dst_data[212]` to
   `u_pixel.coef[212]`). The local repair ECO rerouted the clock net
   `bus_gclk` without an edit naming it, and close neither judges D paths in
   shift mode nor repairs a disturbed clock net. Functional setup at FF also
   misses (208.0 against 214.5 ps, from `bus_addr[0]`); the tool's routed
   branch read 208.9 ps before close, so the stock tree and port budget of
   that branch set it, as in known issue 2. Every ECO now holds the clock
   nets through detailed routing, and close times the endpoints of both
   modes behind every changed route and gives a hold loss a hold cell.
   In the run of commit 31cef77 every close ECO held all 563 clock nets, and
   shift hold at FF on scan paths reads +2.0 ps and functional setup at FF
   219.6 ps, both met.
2. Functional hold at SS misses at full size: +13.8 ps against F6's +25.3
   ps in release 1.0 (+13.7 against F5's +24.7 before), on the input path from `in_data[0]` to `u_pixel.stage_pixel[0]` in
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
   stays. In the run of commit 31cef77, whose tool branch starts from the
   baseline's placed database, functional hold at SS reads +25.3 ps,
   F6's own figure, and the bar is met.
3. F5, built with a 20% slew margin in the design repair after global
   route, had 15 scan-enable pins over the slew limit at FF. With 30% the
   baseline F6 of release 1.0 passed sign-off's electrical check.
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
   left with router violations after an ECO met its first full-size case on
   the entropy coder and did not mend it (known issue 25).
9. The full-size block routes to about 49,200 standard cells, above the
   estimate of about 45,000 and within the tool's limit of 55,000. It was
   not cut to the estimate.
10. The stock stitch leaves the 12 dont-touch synchronizer flops off its
    chains and makes chains of 32 to 217 elements against targets of 205
    and 206, because it keeps each tree and edge apart.
11. Lockup latches are never swapped to another Vt, because no trial times
    a latch of another flavor, so reorder has no delay to predict one with.
    The third close, the F5 close, release 1.0 and the entropy coder's run
    made no Vt swap at all. Two faults also kept reorder from swapping hold
    cells. A new cell of the preferred master closed a hop with as many
    cells as a swapped routed cell and won because it needed no swap, and a
    swapped first cell was priced as a new branch against the extracted
    cap. Both are mended and covered by directed unit tests, but no
    full-size close has run since, so it is not known whether either block
    now gets a swap. The 43 hold cells that the third close kept were
    already RVT, the slowest flavor, and the 22 LVT setup-repair buffers
    that it kept on scan hops are the cells that a swap could reach. Each
    round's `reorder_report.json` and the close report's Vt swaps section
    now give the swaps and the reason for every hop without one.
12. The synchronizer rule also takes a registered input pipeline (a port
    feeding a flop that alone feeds the next) as a synchronizer, which fixes
    more of the order than needed.
13. The flush simulation gives every flop and latch 0.1 ns of
    clock-to-output and no clock skew, so it cannot show a hold or lockup
    race. Those are judged by the trace's rules and by timing.
14. The ASAP7 extraction rules hold one RC model, so the slow and fast SPEF
    files have the same content, and the per-corner SPEF check can only see
    that two files were named.
15. Replay is tested on synthetic drops, small placed netlists and the
    reduced image pipeline's own close replayed onto its placed baseline
    (`make e2e-replay`), not on the image pipeline's netlist drop. With a SCANDEF that records no
    segment kinds, a dont-touch segment whose flag was dropped and whose
    members all lie beside one macro is taken as macro-adjacent and rebuilt,
    because nothing in the new drop tells the two apart. A dont-touch
    segment that took a run of macro-adjacent flops at stitch is refused
    when the drop's placement moves a member of that run out of the macro
    distance, although only the placement changed.
16. The flow's report stage, the stock stitch and the disturbance record
    read the kit's clock-gate Liberty unchanged, so their shift figures
    leave the registers behind a test-enabled gate untimed (426 on the
    entropy coder). The tool's sessions and sign-off read a copy.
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
21. The tool's run on the entropy coder (commit f5c014e) misses four bars.
    Shift hold at FF reads -1.0 ps on 5 functional D paths in shift mode
    (`u_status_crossing.dst_data[k]` to `u_bus.block_count[k]`), which the
    baseline misses too (-3.1 ps, 15 endpoints) and close does not judge,
    as in known issue 1. Functional hold reads -30.8 ps at SS and -22.4 ps
    at FF on `u_output.published_pointer[2]` to `u_output.held`, a path
    from the coder clock to the half-rate clock that the close read at the
    same slack before its first edit and never edited; the stock tree and
    hold repair of the tool's branch left it, as in known issue 2.
    Wirelength is 2.8% over the baseline's: the tool's routed branch had
    103,077 um before the close and the close added about 100 um, while
    the wire on nets that reach an SI pin is shorter than the baseline's.
    The excess lies on functional nets, where the stock hold repair of the
    tool's branch put 657 cells on paths into the half-rate register group
    against 480 on the baseline (known issue 23). The bars of that run are
    against E10; the block is judged against E13 from the second release on,
    and the fixes of the second release have not run on it at full size.
22. The image pipeline's netlist drop (configuration `image_pipeline_drop`)
    is built and synthesized, and its bench passes. Its baseline D1 is built
    (`runs/image_pipeline/drop_baseline.md`: functional setup at SS -54.6
    ps, 7.0% of 780 ps, and 650 and 176 hold cells on scan paths), but the
    replay of the full top's close SCANDEF onto it, its close and their
    sign-off and D1's noise run have not been run. `make full
    BLOCK=image_pipeline_drop` runs them all, and its replay step has run
    at reduced size only. `make full BLOCK=image_pipeline_drop` from a
    clean clone of commit 7f21af4 rebuilt D1 to its frozen setup reading
    (-54.6 ps at SS, sign-off failing only the intended slack item) and
    closed the full top's tool branch (89.5 min, 3 ECOs, no hop left
    missing shift hold). The replay of that close's SCANDEF onto the drop
    then refused: "dont-touch segment of
    u_config_handshake.dst_data\[125\]$_DFFE_PP_ to
    u_bus.frame_count\[13\]$_SDFFE_PN0P_ (8 members) has lost member
    u_config_handshake.dst_data\[125\]$_DFFE_PP_, which no dont-touch
    element of the new drop holds". That refusal was false. Every member
    survives with its dont-touch flag and its synchronizer, and only
    `dst_data[145]` moved from 2.37 to 3.12 um from its SRAM, past the
    3.0 um adjacency limit, so the macro run that the segment took at
    stitch split. The stitch and reorder now record such a run in the
    SCANDEF (`macro_ends`), and the replay keeps a segment whole when its
    record holds what the new grouping leaves out (`doc/spec.rst`, sections
    SCANDEF and Replay). The close of commit 7f21af4 wrote no record, so its
    SCANDEF still gives this refusal. With the record added by hand to that
    segment, the replay refuses on a genuine case, in a probe outside the
    flow: the segment of
    `u_bus.frame_count[31]`, the bus reset synchronizer and
    `u_bus.frame_count[28]` has lost `frame_count[31]`, because the drop
    narrows the frame counters from 32 to 24 bits. The replay's rules
    refuse such a drop, so the frozen drop cannot give the full-size replay
    that the second release judges. The drop must remove no flop that the full
    top's close puts into a dont-touch or synchronizer segment, and a
    change to its RTL makes D1 stale. The drop's tool branch, close and
    bars have not run. The record covers only the runs at a segment's two
    ends, so a drop that splits a macro run between two dont-touch
    elements is still refused, and the reader takes run lengths that add
    up to every member of the segment, which no stitch writes. D1 is frozen in its own manifest (known issue 29). Its RTL and flow changes are frozen files of both
    blocks, so both manifests were written again (known issue 29). With
    `DROP` at 0 the flow's synthesis gives release 1.0's netlist line for
    line, as `runs/image_pipeline/drop_synthesis.md` records.
23. The stock flow times both corners in one session, where a divided clock
    gets the slow corner's latency up to its divider at the fast corner
    too. Its hold repair then pads paths into the entropy coder's half-rate
    group that sign-off, one corner at a time, reads as met, and its report
    reads hold at FF of -215.1 ps (baseline) and -247.3 ps (tool's branch)
    where sign-off reads -8.0 and -22.4 ps. The tool's branch's report read
    functional setup at SS of -95.0 ps on a half-rate path where sign-off
    reads -41.5 ps. The entropy coder's tree, routing and report stages now
    time each corner in a mode of its own, and its baseline is E13
    (`runs/entropy_coder/baseline_e13.md`), whose modes read the same hold
    into the half-rate clock before the repair as each corner alone. Global
    placement's timing-driven weights and the stock final report still time
    both corners in one mode. The modes link every cell to its slow Liberty,
    which drops the fast Liberty's extra arcs on XOR2, XNOR2 and HAxp5
    (STA-1111, about 1.3 ps of FF hold on a path through two XOR gates),
    and the driver's check of the modes against each corner alone allows
    2 ps for it. The installed OpenROAD also limits how the modes can be
    set up: scenes added after the wire parasitics are set stop the
    estimator, a scene beside those of `define_corners` stops the hold
    repair, and the stock metrics report refuses several scenes, so those
    stages load without `define_corners` and skip the metrics report.
24. The entropy coder's baselines E10 and E13 failed sign-off by more than
    their setup miss: shift hold at FF (-3.1 and -1.9 ps, on D paths of the
    status crossing in shift mode) and the test clock's port skew at SS
    (84.6 and 83.9 ps against a limit of 81.4 ps). The stock flow left them.
    On E14 both passed (+0.6 ps and 77.3 ps), and its sign-off failed only
    the intended setup miss at SS and the trace of the stock chains.
    On E16 the port skew passed (70.6 ps), and shift hold at FF missed
    again, by 0.1 ps on one D path of the status crossing in shift mode.
    On the baseline E17 both pass (+2.7 ps and 69.1 ps against 83.0 ps),
    and so they do on the tool's result on E17 (+1.5 ps and 69.4 ps).
25. The empty-edit ECO of the entropy coder's baseline ended with 81 router
    violations on M1 to M3 (spacing and shorts), 50 of them between clock
    nets, which carry the tree's non-default rule, and a supply rail or
    another net. Two rounds of routing the 45 signal nets that they name
    again left the count unchanged, so the reroute of violation nets does
    not mend them. Sign-off's routing check, which runs the router's checker
    afresh but holds nets with a non-default rule to the LEF's spacing,
    found no marker on that run, and its drc group passed on the 36 of 64
    windows that it samples; no full-die deck was run on it. The tool's own
    three ECOs on that block ended with none. The ECO now keeps clock nets
    as fixed metal, so the router must mend such a violation on the other
    net. In the second release's run (commit 968fe11) the baseline's
    empty-edit ECO ended with no router violation and served as the noise
    sample. Compare takes a noise run that ended with router violations as
    no noise sample.
26. The tool branch now starts from the baseline's placed database, and on
    the reduced block its tree matched the baseline's on every functional
    sink (`runs/image_pipeline_lite/branch_point.md`). Both full-size blocks
    have been judged with it at commit 31cef77. The entropy coder changed no
    sink's leaf buffer. The image pipeline hung 1 of 4,943 sinks on another
    leaf buffer, and `flow/branch_diff.py` also counts 19 sinks whose leaf
    buffer legalization moved by 0.5 and 1.8 um beside the stitch's new
    cells. Known issue 5 stays open. No design
    repair runs between the stitch and the tree stage's timing repair, so
    a long new scan hop is first repaired there. Stock chains with
    inverters are not handled. Replay at this branch point takes the stock
    chains apart as the stitch does, and has run on the reduced block only. Any change to `flow/post_cts.tcl` redoes the baseline from its
    tree stage, and any change to `flow/driver.py` its report stage.
27. The ECO's and close's clock and endpoint checks have open points. A new
    cell is kept off clock metal on its pins' own layer and the routing
    layer above only, and within 30 um; one with no clear site stays on the
    wire and is only reported. The endpoint hold cell's delay comes from
    the snapshot's cell model at its default load, not at the endpoint
    pin's capacitance. A setup loss behind a changed route gets no fix. A
    rerouted net's noise of a few hundredths of a ps is enough to make an
    endpoint near its floor a loss, and every endpoint hold cell counts in
    the second hold-cell count. The directed test's two-net ECO moves no
    clock net even without the hold, so the test shows the placement rule
    but not the hold itself.
28. Functional setup at SS on the image pipeline misses after three
    attempts on the tool's branch from the baseline's placed database: the
    trial of commit c1dd17a read -66.5 ps before its close, the run of
    commit 968fe11 -63.1 ps after it, and the run of commit 31cef77 -62.8
    ps after it (the best figure), against F6's -58.9 ps and a bar of -59.1
    ps. In the last run both branches read the same after the tree stage
    (TNS -447 against -471 ps) and global route (-26.3 against -26.1 ps),
    and the tool's branch lost 6.4 ps at detailed routing on the filter's
    adder paths in `u_pixel.g_plane[1]`, which the close mended by 2.5 ps.
    The stitched scan nets' routes change the extracted wires of those
    paths, and the close only guards against a loss from its own edits. The
    stitch's isolating buffers and the SE buffers on the enable branches
    took the tree stage's repair back to the baseline's figures. On the
    entropy coder the tool's branch reads -54.7 ps against E13's -66.4 ps.
29. Both freeze manifests were written again for the second release: the
    entropy coder's for E13, the image pipeline's because the netlist drop's
    parameter, its configuration, the corner modes, the branch point and the
    replay stage changed frozen files (RTL, `block.yaml`, `config.mk`,
    `flow/driver.py`, `flow/post_cts.tcl`, `flow/report_timing.tcl`). With
    `DROP` at 0 synthesis gives release 1.0's netlist, and F6 was rebuilt
    with the changed files to check that its figures stand
    (`runs/image_pipeline/f6_check.md`). The drop's baseline D1 has its own
    manifest (`blocks/image_pipeline/freeze_image_pipeline_drop.json`),
    written at commit d27432f; of its 35 files only `block.yaml`'s replay
    key and `flow/driver.py`'s replay stage differ from the commit that
    built D1 (debf218), and with them the driver redid D1's report stage
    alone, which ended without error.
30. Replay of a SCANDEF that records no segment kinds takes the lone first
    stage left of a synchronizer segment for a stage, so it refuses that
    drop naming the lost member rather than the missing kind. The refusal
    still leaves the design untouched. The spec test stays in as an expected
    failure (`tests/spec/test_spec_replay_drop.py`, `kindless_synchronizer`).
31. `make test` now also builds the reduced block's baseline through the
    tree stage and runs both blocks' benches, the replay check and the ECO's
    clock test. On an idle machine it now takes about 19 minutes, and
    beside full-size flows past the budget of about 20 minutes (see Tests).
32. The stitch's isolating buffers on long scan wires (`doc/spec.rst`,
    section Stitch at the branch point) have open points. A long hop into a
    dont-touch element gets that element's SI buffer in series with the
    isolating buffer. The close can remove an isolating buffer and hang the
    wire back on the functional output, which the guard prices by scaling
    a 2 fF trial; a kept buffer that moves to another hop stays beside its
    first driver. The rule also runs on a stitch at global placement and in
    replay, leaves dont-touch drivers out, and measures a latch hop to the
    latch's point before legalization. Design review rows 66 to 73 hold
    these findings. Kept scan-out port buffers on a QN net were counted as
    functional loads until commit 3c24308 (the tail of a chain, and an old
    stock tail that still held another chain's port buffer, got a needless
    buffer), so the full-size runs of commit 31cef77 still count another
    chain's port buffer; their own tails no longer get one.
33. Shift hold on shift-mode endpoints off the scan paths misses on the
    tool's result on E17: +30.2 against +34.2 ps at SS and +1.5 against
    +2.7 ps at FF. These endpoints are functional D paths timed in shift
    mode, which the close does not edit, and the routed tool branch read
    +29.7 and +1.1 ps there before its close (`runs/entropy_coder/e17_tool_run.md`),
    so the stock tree and hold repair of the tool branch set them. The
    tool's runs on E13 and E14 missed the row at SS too, by 0.1 and 0.9
    ps. On E13 the worst functional hold path lost slack because the
    tool's hop from its launching flop is shorter, so the QN carries a
    lighter SI load and switches sooner. The guard holds only slacks below
    5 ps, and no cell is added to a functional path to raise a positive
    slack.
34. The image pipeline misses functional hold at FF in the run of commit
    31cef77: -0.6 ps on `u_pixel.g_plane[2].u_lines.g_line[3].ram_addr[4]`
    to its SRAM's address pin, against F6's +0.7 ps, and the same endpoint
    sets the shift-mode row at FF. The tool's branch read -0.3 ps there
    before its close, and the close lost 0.3 ps more by the scan branch of
    that driver. Its guard named the driver and had no order-keeping fix,
    because an isolating buffer lowers the load and so the hold, and the
    endpoint check behind changed routes did not take the SRAM pin as a
    hold loss, for a reason not yet found. The shift-mode row at SS misses
    too (+26.1 against +26.5 ps, no allowance). These are first attempts.
    The run of commit 968fe11 did not end: the out-of-memory killer stopped
    its baseline's detailed route while the test command shared the
    machine, and every close ECO met DRT-1231, whose retry in the same
    session rerouted most of the block
    (`runs/image_pipeline/second_release_attempt.md`). An ECO now starts
    again from its input database in a new session after DRT-1231
    (`doc/spec.rst`, section ECO round), with unit tests and a test of the
    real step with a retried net. The entropy coder's close on E14 met it
    (known issue 39).
35. A reading of the enable branches, the isolation count and the ECO's
    new session (design review rows 74 to 83) left these open. A block
    whose every SE pin comes through a gate has no branch, so the stitch
    moves every SE pin onto the port's own net and leaves the gate driving
    nothing, where it should refuse. A dont-touch element's own SE buffer
    that is itself dont-touch can move onto a branch, which flows then hold.
    A load joins the nearest branch whatever that branch's load and slew.
    The reroute of violation nets still runs a second `detailed_route` in
    the same session, and the empty-edit ECO does not reroute the nets that
    a tool ECO's violation retry rerouted. Each attempt after DRT-1231 is a
    whole ECO with no cap against the round's time, and a third attempt
    that stops on a net rerouted already names the attempts rather than the
    net. The fixes of that reading (rows 74 and 78 to 81, 83) came after
    commit 31cef77 and have not run at full size.
36. The check that every corner mode holds the same constraints compared
    `write_sdc`'s header too, so a time stamp one second apart stopped the
    entropy coder's global route in the run of commit 31cef77. The check
    now leaves comment lines out, and the three freeze manifests were
    written again for that file alone.
37. The entropy coder's baseline E17, like E13, E14 and E16 before it, does not
    run the stock setup repair, so it misses the requirement that a
    baseline be the best that the stock flow gives with its own repair
    steps on, never weakened. Its flow sets
    `TNS_END_PERCENT = 0`, so that `repair_timing` works on the worst
    failing endpoint alone, and `SKIP_LAST_GASP = 1`, which skips the
    repair's last-gasp phase; the stock values are 100 and 0. With the stock
    values the tree stage's setup repair had not ended after 98 minutes
    (E2, 840 ps), about three hours (E4, 822 ps) and an hour (E12, 814 ps),
    each on more than 2,000 failing endpoints, and E15, on the netlist of
    the fixed RTL, was stopped by hand after 62 minutes to give its cores to
    E14's run (`runs/entropy_coder/attempts.md`). The tool's branch runs the same
    settings as the baseline, so both branches are judged alike, but the
    bars are against a weaker baseline than the stock flow's own.
38. The tool's result on E17 (commit 7f21af4) misses functional setup at
    SS (-76.3 against -54.3 ps) and at FF (247.5 against 250.7 ps) and
    functional hold at FF (6.7 against 7.6 ps). Sign-off's timing group on
    the routed tool branch before its close read -77.7, 246.9 and 6.6 ps,
    so the branch's stock stages after the stitch set all three, and the
    close moved each toward the baseline. The setup gap at SS follows the
    tree stage's repair on the worst endpoint, which ended at -27.2 ps on
    the baseline and at -61.5 ps on the tool branch, from 2,893 and 2,896
    failing endpoints, after 844 iterations in 135 minutes and 495 in 65
    minutes. The global-route repair took 73 and 78 minutes and ended at
    -40.7 and -60.0 ps. The worst path runs from
    `u_core.u_tables.state[3]` into the histogram's counters on both
    branches. The close repairs no functional path that its edits did not
    disturb. Functional setup at SS missed on E14 in the same way (-63.2
    against -50.0 ps, set before the close) and was met on E13. What in the
    stitch moves the stock repair's end point by this much was not found.
    The tree stage's setup repair took 198 minutes on E14's baseline and
    132 on its tool branch, against about 15 on E13. A 25 s perf sample of
    E16's baseline repair found most of its time in OpenSTA's arrival
    search (tag matching, CRPR pruning and tag-group building) and about
    18% in worker threads yielding, so each iteration is bound by a timing
    update over many clock tags. On E17 the whole run up to the finished
    tool result took about five hours.
39. Every ECO of the entropy coder's close on E14 stops once with DRT-1231
    on the left-edge pins of `u_core.u_tables.u_aux_ram`, in the router's
    first optimization iteration, and ends in a second session that
    reroutes the macro's 74 signal nets. Before that rule, one net a session
    was retried, and the first ECO stopped three times on successive pins
    of the same edge. The nets that a session routes afresh stop the next
    session on the same pins, so each ECO pays one more session (about 14
    minutes here), and the cause inside the router is not fixed.
    Neither ECO of the close on E17 stopped (1,277 and 34 nets, none
    retried).
40. The tool's result on E17 (commit 7f21af4) fails sign-off's slew limit
    on 32 pins at SS and 49 at FF, all loads of `net4119`, which the
    placement's `BUFx24` buffer `place4120` drives into 113 loads. Sign-off's
    electrical check of the routed tool branch before its close fails on
    the same pins, and neither reorder ECO touched the net. The stitch made
    no edit on it and moved none of its loads. A probe outside the flow ran
    each branch's global route and design repair again from its tree-stage
    database. The net's slew estimated from global routing was 0.234 ns on
    the baseline and 0.214 ns on the tool branch, on either side of the
    0.224 ns target of the second design repair in `flow/post_grt.tcl`, so
    that repair buffered it on the baseline alone. The global routes in that
    window differ, most likely because the stitch rewired 622 SI pins
    nearby. After detailed routing the tool branch's net reaches the loads
    near the driver through 3.35 kOhm against about 1.15 kOhm in the
    estimate, which gives 0.383 ns at FF against 0.32 ns. The probe timed
    both corners in one session, not in the flow's corner modes. The close
    repairs no functional net that its edits did not disturb. This is the
    electrical bar's miss in `runs/entropy_coder/e17_tool_run.md`.
41. The tool's close is now skipped when the content of what it reads is
    unchanged (a stamp in the branch's `stamps/close.json`), but the
    disturbance report and the scan checks still run again on every call.
    Before that stamp, `make full` in E17's kept build folder ran the close
    again, and the close removes its earlier results before its first
    round. It was stopped within two minutes, and its `final.odb` and
    `scan.def` were restored from the last ECO and round
    (`runs/entropy_coder/e17_tool_run.md`). `make test` closes the reduced
    block once. After CI's run of commit c110bca, `flow/post_route.py
    --steps close` called again on that block reported the close up to
    date. The skip has not run at full size.
