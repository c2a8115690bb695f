# The tool's first runs on the entropy coder

The entropy coder's baseline E10 (`baseline.md`) is the stock flow at 814 ps.
The block's settings file, `blocks/entropy_coder/settings.yaml`, holds the
user guide's defaults and was written before either run.

## First run: release 1.0, unchanged

`make full BLOCK=entropy_coder` on the clone of E10 (commit ddf607d) with
`src/` as at release 1.0 (commit 3a583a3). The stock flow of both branches
ran to routing (stage times in `baseline.md`). The close stopped in its
first reorder round, before any edit, with

    miskolc-scan: error: reorder round 1: element u_core.u_tables.tally[118]$_SDFFE_PP0P_ has no shift-mode arrival from test clock test_clk at corner slow

so no bar was judged. The same refusal had stopped the release's close on
attempt E9 (`attempts.md`, on `tally[129]`).

The refusal is a general fault, one that any block with a test-enabled clock
gate meets. The kit's ICG model has no rising CLK to GCLK arc that OpenSTA
keeps once the gate's test enable is held at 1 by case analysis, so the 426
registers behind the entropy coder's gate get no shift-mode arrival in the
tool's timing sessions, and reorder refuses the chain rather than guess. The
fix after release 1.0 (commit b88a388) gives the tool's timing sessions a
Liberty copy of the clock gate that keeps the arc, and refuses a gate whose
enable holds it closed. Its directed tests are in
`tests/unit/test_dev_clock_gate.py`. Nothing in the tool was tuned for this
block.

The tool's routed branch, as the flow's report stage read it before the
close, already stood apart from the baseline: functional setup WNS at SS of
-95.0 ps (against -48.7 ps for the baseline), shift hold at FF of -0.9 ps,
23,025 cells and 61 scan-only hold cells. Its global-route repair had
reached -28.7 ps and lost it when the repaired nets were routed again
(-110.6 ps, `attempts.md`, E9 to E11).

The first run's logs were on a machine that was later replaced. The
refusal and the figures above were read from them while the run stood; the
second run rebuilt the same branch and read the same figures (below).

Before the second run, the tool with the fix ran `close` and the scan checks
alone on E9's routed tool branch, as a trial of the fix, not as a run of
this record: it closed in 25 minutes with two ECOs, no hop missing shift
hold and no electrical violation on scan nets, took the hold cells on scan
hops from 68 to 16 and then 15, and its scan checks counted 44 and 9 with
trace, flush and count passing. Its logs went with the replaced machine.

## Second run: the tool after the fault's fix

`make full BLOCK=entropy_coder` ran in one piece from a clean clone of
commit f5c014e with build/ empty, on the machine's 15 cores, beside a CI
run for its first 15 minutes. It took 3 h 13 min (wall clock from `time`). The tool is that of
release 1.0 with the clock-gate fix and one fault of the netlist dump fixed
after it (commit 54cb56d); nothing else in `src/` changed, and nothing was
tuned for this block.

The baseline rebuilt to the frozen figures: sign-off of the rebuilt E10 read
the same slacks, cells, area, wirelength and checks as `baseline.md` (setup
WNS at SS -48.7 ps, 22,860 cells, 3,240.1 um2, 100,364 um). The tool's
branch read the same slacks as in the first run at each stage (-19.3 ps
after the tree, -110.6 ps at global route).

| step | minutes |
|---|---|
| synthesis, floorplan, global placement (shared) | 1.4, 1.0, 1.8 |
| tree stage, base and tool | 13.3 and 26.5 |
| global route, base and tool | 16.4 and 28.6 |
| detailed route, base and tool | 17.8 and 19.9 |
| close (two rounds, three ECOs) | 28.2 |
| ECO 1, ECO 2, local repair ECO | 7.5, 9.5, 7.3 |
| tool branch finish (final report, GDS, report) | 4.8 |
| empty-edit ECO of E10 | 65.4 |

### Bars (`make compare`)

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

    [compare] FAIL: 4 of 16 bars missed: shift hold, FF (ps), functional hold, SS (ps), functional hold, FF (ps), total wirelength (um)

The hold cells on scan paths fell from 107 to 46 on the specification's
count (43%) and from 43 to 10 on the second count (23%). Of the 46, 36 are
the stock flow's port buffers on `scan_in`, 8 are stock hold cells and 2 are
the tool's. The close made no Vt swap. Sign-off of the tool's result passed
every group that it ran except slack, including electrical (13 of 13 items),
drc, clocks (port skew at SS 79.6 ps against the limit of 81.4 ps, which the
baseline misses at 84.6 ps) and equivalence. Sign-off's drc checks 36 of the die's 64
windows; two more draws (`signoff run signoff/entropy_coder_tool.toml
--only drc --seed 1`, then `--seed 2`) passed on the tool's result too. How
far the three draws overlap was not read.

### Close

| step | edits | nets rerouted | DRC | minutes |
|---|---|---|---|---|
| reorder 1 | 1,424 | | | 1.0 |
| ECO 1 | | 1,248 | 0 | 7.5 |
| reorder 2 | 265 | | | 1.2 |
| ECO 2 | | 262 | 0 | 9.5 |
| local repair ECO | 5 | 2 | 0 | 7.3 |

Hold cells on scan hops, by the close's own reading: 76 before, 17 after
round 1 (60 removed, 1 added), 16 after round 2, 17 after the local repair
ECO, which put one hold cell on the single hop that missed shift hold after
ECO 2. The functional guard refused 296 new hops in round 1 and 162 in
round 2; 14 drivers were below its rule after ECO 1. The close's unfixed
report lists no hop that misses shift hold, and 12 drivers below the guard's
rule after the last reorder ECO, none of which an order-keeping fix could
raise: 4 `u_core.u_tables.state` drivers at -40.5 to -41.6 ps of setup at
slow behind rebuffer cells with functional loads, 3 `count_index` and
`sum_length` drivers at -6.4 to -7.7 ps, `token_symbol[0]` and the
rebuffer cell that drives its scan branch at -2.8 ps, and the 3
`u_output.published_pointer` drivers at -19.5 to -22.4 ps of hold at fast.
The worst of those last three read -22.3 ps in the close's first snapshot,
before any edit.

### Causes of the misses

- Shift hold at FF, -1.0 ps on 5 functional D paths timed in shift mode,
  from `u_status_crossing.dst_data[k]` to `u_bus.block_count[k]`. The
  baseline misses on the same paths (-3.1 ps, 15 endpoints). The tool's
  branch read -0.9 ps there in the flow's report before the close. Close
  judges scan hops, not D paths in shift mode, as in release 1.0's run of
  the image pipeline.
- Functional hold at SS and FF, -30.8 and -22.4 ps, on
  `u_output.published_pointer[2]` to `u_output.held`, a path from the coder
  clock to the half-rate clock. The close's first timing snapshot read
  -30.8 ps at slow through that driver before any edit, and the same after
  the last ECO; no edit names the path. The stock hold repair of the tool's
  branch left it (RSZ-0064 on both branches); the baseline's stock tree and
  repair left the same endpoint at -3.4 and -8.0 ps.
- Total wirelength, 103,177 um against 100,364 um (+2.8%). The tool's
  routed branch had 103,077 um before the close (the router's last count),
  so the close added about 100 um. The wire on nets that reach an SI pin is
  shorter on the tool's side (12,641 um against 13,545 um, read from the
  final databases), so the excess lies on functional nets. The stock hold
  repair of the tool's branch found 199 hold endpoints after the tree (147
  on the baseline) and inserted 663 hold buffers there. The tool's final
  database holds 730 cells named by the stock hold repair against the
  baseline's 586; traced forward to their flops, 657 of them feed the half-rate
  register group `u_output.out_data` against 480 on the baseline. The flow
  times both corners in one session, where a divided clock gets the slow
  corner's latency up to its divider at the fast corner too, so the stock
  repair pads paths into the half-rate group that sign-off, one corner at a
  time, reads as met. How much it pads depends on the tree that each branch
  builds.

### Noise

The empty-edit ECO of E10 rerouted the 1,248 nets of the close's ECOs. Its
router reported 81 violations (M1 to M3 spacing and shorts) after one
DRT-1231 retry, and two rounds of routing the 45 nets named in them again
left the count at 81; 50 of them lie between a clock net, which carries the
tree's non-default rule, and a supply rail or another net. Sign-off's
routing check of that run, which holds nets with a non-default rule to the
LEF's spacing, found no marker, and its drc passed (36 of the die's 64
windows); the allowances that `make compare`
took from it are 0.0 to 0.4 ps and 0.3 um. The tool's own three ECOs ended
with no router violation.

## Pictures

`e10_base_placement.png` and `e10_tool_placement.png`: scan flops blue, hold
cells on scan paths red, lockup latches green.
