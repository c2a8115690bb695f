# Full-size image pipeline, tool branch

The tool's branch is split from the baseline's global placement, stitched by
`miskolc-scan stitch`, taken through the same stock flow to GDS, closed by
`miskolc-scan close`, finished through the flow's final report and GDS
(`make tool-finish`), and judged by sign-off and the scan checks against the
frozen baseline and its empty-edit ECO (`make compare`). The fourth close,
against F5, is the result below. The three closes against F4 follow under
Closes against F4.

## Fourth close, against F5

| step | commit | command | minutes |
|---|---|---|---|
| stitch, flow from global route to GDS (routing section changed) | a09bf19 | `make tool-flow BLOCK=image_pipeline FLOW_ARGS="--cores 7"` | 78 |
| close, ECO disturbance and scan checks | ebf79de | `make tool-close-full BLOCK=image_pipeline FINISH_CORES=6` | 68 + 3 + 5 |
| final report, GDS | ebf79de | `make tool-finish BLOCK=image_pipeline FINISH_CORES=4` | 7 |
| sign-off | | `make tool-signoff BLOCK=image_pipeline SIGNOFF_CORES=4` | 12 |
| empty-edit ECO of F5 and its sign-off | 89eb52f | `flow/noise.py --runs eco --baseline-as-built`, `make noise-signoff` | 72 + 8 + 17 |
| comparison | 557c3f7 | `make compare BLOCK=image_pipeline` | 0.1 |

The tool's code did not change between ebf79de and the comparison. Every
step ran beside other work on the machine, so the times are long.

### Close

| step | edits | nets rerouted | router DRC | minutes |
|---|---|---|---|---|
| reorder round 1 | 4,375 | | | 2.3 |
| ECO 1 | | 2,570 | 0 | 20.9 |
| reorder round 2 | 303 | | | 2.1 |
| ECO 2 | | 251 | 0 | 19.3 |
| local repair ECO | 10 | 4 | 0 | 19.8 |

Round 1 kept 8 routed hops from the start, each through a stock hold cell
with functional loads that the guard would not unload, removed 624
scan-only cells and added 16 (6 of them electrical buffers), and changed
1,547 of 4,956 hops. Before that rule, the first full-size trial of the new
guard had sent the whole 3,904-element pixel partition back to its routed
order for three such cells. Round 2 priced with the guard error measured
after ECO 1 and changed 215 hops. The local repair ECO put one HB1xp67 on the
one hop that missed shift hold after ECO 2 (-2.6 ps at FF) and one slew
buffer on a scan net. No driver below the guard's rule could take an
isolating buffer, because each lost setup, where a lighter load helps, or
starts its branch at a cell with functional loads.

Functional load trials, in ps of slack per fF, over 6,196 scan drivers:

| corner | figure | p1 | p50 | p99 |
|---|---|---|---|---|
| slow | setup, more load | -25.40 | -8.60 | -5.76 |
| slow | hold, less load | 1.70 | 8.61 | 18.74 |
| fast | setup, more load | -11.77 | -3.81 | -2.43 |
| fast | hold, less load | 0.61 | 3.65 | 6.57 |

Setting the routed pi models back moved no slack (0.00 ps). Four drivers'
slews did not move with the trial load.

Guard error after ECO 1, predicted less extracted change of functional
slack in ps, over the 1,754 drivers whose branch round 1 changed, the
reroute of each driver's net included:

| corner | check | p1 | p50 | p99 | max |
|---|---|---|---|---|---|
| slow | setup | -30.69 | -0.37 | 5.92 | 33.09 |
| slow | hold | -29.94 | -0.99 | 7.49 | 18.71 |
| fast | setup | -13.79 | -0.07 | 3.25 | 16.75 |
| fast | hold | -11.75 | -0.40 | 3.96 | 13.31 |

Round 2 and the repair charged the 99th percentile. Seven drivers were below
the rule after ECO 1 and became constraints of round 2, and none got its
first successor back. After the repair, 9 functional slacks through scan
drivers are below the smaller of their first value and 5 ps, the worst at
-20.7 ps of slow setup against a first figure of -19.9 ps. Close's own
figures, first snapshot against the judged state:

| figure (ps) | first | final |
|---|---|---|
| worst shift hold, SS / FF | 17.1 / 3.5 | 16.7 / 1.6 |
| worst shift setup, SS | 285.6 | 284.1 |
| worst functional setup through scan drivers, SS | -57.6 | -55.4 |
| worst functional hold through scan drivers, FF | 5.1 | 2.6 |

Electrical violations read by close on every state were 0, except 4 slew
pins at SS in each mode after ECO 2, which the repair ECO cleared.

ECO disturbance (`tool/disturbance/disturbance.txt`), nets whose wire
changed although no edit named them:

| ECO | nets changed | named by an edit | disturbed | of them clock nets | worst change on a disturbed signal net |
|---|---|---|---|---|---|
| ECO 1 | 1,951 | 1,930 | 21 | 10 | -6.4 ps functional hold at SS (`_07630_`, +139.1 to +132.7) |
| ECO 2 | 251 | 231 | 20 | 9 | -11.5 ps functional hold at SS (`net11872`, +304.7 to +293.2) |
| repair ECO | 8 | 2 | 6 | 6 | none timed worse than 1 ps |

On clock nets, ECO 2 moved shift hold at FF through `clknet_2_3_0_pix_gclk`
from +1.3 to -2.7 ps, which the repair ECO's hold cell closed.

### Bars

Sign-off ran timing, layout, crossings, structure, drc and equiv on the
finished result, and timing, layout, crossings, structure and drc on F5 and
on its empty-edit ECO, which rerouted the 2,051 nets of all three ECOs of
the close (1,946 of ECO 1, 240 of ECO 2 and 4 of the repair ECO, in their
union). That ECO met DRT-1231 on one pin, destroyed that net's wires and
routed again, and ended with no router violation, the first time the retry
ran at full size. `make compare` gave:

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

Fifteen of the 16 bars are met. The noise allowances are 0.0 ps on every
slack and 0.6 um of wire, the spread between F5 and its empty-edit ECO. The
hold cells on scan paths fell from 578 to 111 on the specification's count
(19%) and from 190 to 47 on the second count (25%): 26 of the stock hold
repair's cells and 21 that the tool added. The result has no pin over a
limit, where F5 has 15. The close made no Vt swap. Sign-off failed only the
intended setup miss; equiv proved every output, register, clock, reset and
macro input equal to the synthesized netlist.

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

The one miss is functional hold at SS, +13.7 ps against +24.7 ps, on the
input path `in_data[0]` to `u_pixel.stage_pixel[0]` in both, which no edit
touches. The input budget is set on the clock pin nearest the pixel tree's
mean arrival, so hold on this path follows where the capture flop's clock
sits against that mean. Sign-off's clock paths of F4 and of the tool's
branch before close (the same trees as F5's and this branch's, since both
kept their tree stage) show the cause:

| SS (ps) | baseline | tool's branch |
|---|---|---|
| capture leaf's parent | `clkbuf_5_9__f`, 3.5 um away | `clkbuf_5_19__f`, 42 um away |
| capture latency, early / late | 231.4 / 270.7 | 254.3 / 296.0 |
| capture mid-point less the tree mean | -9.6 | -0.8 |
| slack | 25.0 | 14.7 |

    F4:   0.0420 0.2329 ^ clkbuf_5_9__f_pix_gclk/Y
          0.0018 0.2347 ^ clkbuf_leaf_76_pix_gclk/A
    tool: 0.0396 0.2487 ^ clkbuf_5_19__f_pix_gclk/Y
          0.0094 0.2581 ^ clkbuf_leaf_76_pix_gclk/A   (slew 43.8 against 35.6 ps)

The stock tree of the tool's branch, built over a placement that the stitch
had moved by at most 1.9 um, hangs the same leaf from another parent, so the
capture flop lost 8.5 ps against the mean and 1.9 ps more to a wider
early-to-late spread. Close read +14.7 ps before its edits in the third
close and +14.6 after them. The flow's report stage had read +2.0 ps
there, because it read the SDC before the SPEF and chose its reference pin
from a tree without wire delay; it now reads the SPEF first. All eleven
endpoints of the tool's result below the bar are such input paths. The stitch
cannot be said to cause it, no cell is added to a functional path to raise a
positive slack, and the bar is not redefined, so the miss stays.

`runs/image_pipeline/f5_tool_placement.png` is the finished result's
placement, drawn by `flow/placement_picture.py`, with the 111 counted cells
in red and the one lockup latch in green.

## Closes against F4

The three closes below ran at commits 3ecfca9 to 1c3720d against F4, the
first frozen baseline, before the guard was measured by the timer and
before the electrical checks.

### Starting figures after stitching

| figure | stock stitch (F4) | miskolc-scan stitch |
|---|---|---|
| scan elements on chains | 4,919 of 4,931 | 4,931 of 4,931 |
| chain lengths (target 205 or 206) | 32 to 217 | 205 and 206 |
| chains that mix trees | 0 | 1, through one DLLx1 |
| dont-touch synchronizer flops left off | 12 | 0 |
| time | 0.4 min | 0.3 min |

The stock stitch keeps each tree and edge apart, so the 32 falling-edge bus
flops take a chain of their own and the pixel tree's chains grow to 217. The
tool's stitch fills 24 chains within one of their targets, with one chain
crossing from the pixel tree to the bus tree through a lockup latch and 154
fixed segments (synchronizers, dont-touch flops and flops beside the SRAMs).

### Routed branches before close

| figure (driver's report stage) | F4 | tool branch, routed |
|---|---|---|
| functional setup WNS / TNS at SS (ps) | -60.7 / -380 | -57.6 / -303 |
| functional hold WNS at FF (ps) | +0.5 | -3.5 |
| shift hold WNS at FF (ps) | +0.5 | +3.5 |
| shift setup WNS at SS (ps) | +146.6 | +155.7 |
| standard cells | 49,229 | 49,678 |
| hold buffers inserted (tree + global route) | 752 + 35 | 857 + 42 |
| hold cells on scan paths (scan checks' count) | 578 | 719 |

The tool's short hops leave less data delay against the clock skew, so the
flow's hold repair put more cells on them (293 `hold*` cells against 190).
The functional hold miss at FF is an input path (`in_data[13]` to
`u_pixel.stage_pixel[13]`), whose capture leaf buffer has 59.7 ps of delay
against about 22 ps for its neighbours. It is no scan path, and close does
not repair it.

### Close

| step | edits | nets rerouted | router DRC | minutes |
|---|---|---|---|---|
| reorder round 1 | 4,378 | | | 1.2 |
| ECO 1 | | 2,649 | 0 | 13.2 |
| reorder round 2 | 534 | | | 1.2 |
| ECO 2 | | 444 | 0 | 10.8 |
| timing after ECO 2 | | | | 1.0 |

Round 1 removed 612 scan-only cells and added 13 HB1xp67 cells; round 2
removed 20 and added 13. The guard, which now prices a load change at four
times the driver's slope, refused 4,294 new hops in round 1 and 3,996 in
round 2. No hop was left below zero shift hold, so no repair ECO ran. Close
read its own final figures against the first snapshot as follows:

| figure (ps) | first | final |
|---|---|---|
| worst shift hold, SS | 17.1 | 16.4 |
| worst shift hold, FF | 3.5 | 1.5 |
| worst shift setup, SS | 285.6 | 291.8 |
| worst functional setup through scan drivers, SS | -57.6 | -56.2 |
| worst functional hold through scan drivers, FF | 5.1 | 5.2 |

Nine functional slacks through scan drivers ended below the smaller of their
first value and the 5 ps guard margin.

The prediction error of round 1, predicted less timed slack in ps over the
4,956 routed hops and 208 trial pairs (`close/round1/prediction.txt`):

| corner | set | check | p1 | p50 | p99 | max |
|---|---|---|---|---|---|---|
| slow | routed | hold | -0.67 | -0.04 | 1.56 | 16.00 |
| slow | trial | hold | -2.51 | -0.11 | 4.52 | 5.10 |
| fast | routed | hold | -0.73 | -0.03 | 1.50 | 15.71 |
| fast | trial | hold | -2.31 | -0.05 | 0.94 | 2.29 |
| slow | trial | setup | -6.46 | 1.31 | 9.11 | 10.81 |

The hold margin stayed at the 5 ps setting, above every 99th percentile.

### Bars

Sign-off ran timing, layout, crossings, structure, drc and equiv on the
finished result, and timing, layout, crossings, structure and drc on F4, its
two OR_SEED reruns and its empty-edit ECO (2,152 nets of the tool's two
reorder ECOs, 0 router violations). Both reruns wrote a database identical to F4's, so each
allowance below is the spread between F4 and the empty-edit ECO. `make
compare` gave:

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold, SS (ps) | 16.4 | at least 0 | yes |
| shift hold, FF (ps) | 1.5 | at least 0 | yes |
| hold cells on scan paths | 113 against 578 | at most 404 | yes |
| functional setup, SS (ps) | -56.2 | at least -60.8 (base -60.7, noise 0.1) | yes |
| functional setup, FF (ps) | 222.8 | at least 219.0 (base 219.2, noise 0.2) | yes |
| functional hold, SS (ps) | 14.6 | at least 24.7 (base 25.0, noise 0.3) | no |
| functional hold, FF (ps) | 5.2 | at least 0.5 (base 0.5, noise 0.0) | yes |
| shift setup, SS (ps) | 154.4 | at least 146.6 (base 146.6, noise 0.1) | yes |
| shift setup, FF (ps) | 342.0 | at least 322.3 (base 323.2, noise 0.8) | yes |
| DRC violations | 0.0 | at most 0.0 (base 0.0, noise 0.0) | yes |
| total wirelength (um) | 182287.9 | at most 187986.4 (base 187944.9, noise 41.5) | yes |
| standard cell area (um2) | 6450.3 | at most 6623.3 (base 6493.5) | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass, within one | yes |
| logic equivalence | pass | pass | yes |

Thirteen of the 14 bars are met. The count of hold cells on scan paths fell
from F4's 578 to 113: 48 scan port buffers, 24 of the stock hold repair's
cells, 18 rebuffering cells of the setup repair that isolate tight
functional nets, 4 long-wire buffers and 19 HB1xp67 cells that reorder
added. That is 20% of the baseline, against the bar's 70%. The tool's result
also has 3.0% less wire and 0.7% less cell area than F4, and its sign-off
passed equiv, drc, routing, crossings and structure (with the one lockup
latch listed).

The one miss is functional hold at SS, +14.6 ps against F4's +25.0 ps, on the
same input path in both (`in_data[0]` to `u_pixel.stage_pixel[0]`). It is no
scan path and close changes nothing on it: the tool's branch left the stock
flow with a later capture clock there (the driver's report read +2.0 ps
against F4's +22.6 ps at SS before close, on the worst such input path). Both
slacks are positive, but the bar compares worst slacks.

No bar reads sign-off's electrical check, which fails on both results. On
the tool's result 7 pins exceed the slew limit at SS, the worst at the input
of a scan-out port buffer (0.42 ns against 0.32 ns), because reorder removed
the long-wire buffers of some chains' last hops and checks no transition
limit on a new branch. F4 fails it at 236 scan-enable pins.

    fail slew/func/SS: 7 pins over; worst port_buffer_36/A 0.4183 ns (at most 0.32), port_buffer_44/A 0.3724 ns (at most 0.32)

`runs/image_pipeline/f4_tool_placement.png` is the tool's final placement,
drawn by `flow/placement_picture.py`, with the 113 counted cells in red.

### Second hold-cell count, Vt swaps and ECO disturbance

After the third close the scan checks' count got a second reading, which
keeps only the stock hold repair's cells (`hold*`), the tool's cells
(`miskolc_*`) and same-tree latches, because 383 of F4's 578 cells are the
setup repair's isolating, long-wire, slew and port buffers. `python3 -m
scanchecks count` was run again on F4's final database and on the third
close's finished database (`6_1_fill.odb` of `tool-final`), each against its
own stitched database, and `flow/compare.py` judged both bars with the
sign-off reports above:

| bar | F4 | third close | pass when | met |
|---|---|---|---|---|
| hold cells, every added scan-only cell | 578 | 113 | at most 404 | yes |
| hold cells, hold repair and tool cells | 190 | 43 | at most 133 | yes |

The 43 are 24 stock hold cells (`HB4xp67_ASAP7_75t_R`) and 19 cells that
reorder added (`HB1xp67_ASAP7_75t_R`), the figure found by hand from the
close's record. As a bad input, F4's count with its 264 `rebuffer*` cells
struck out, as if a tool had removed the isolators alone, gave 314 against
at most 404 on the first bar and 190 against at most 133 on the second, which
compare named as missed.

The close made no Vt swap: both edit lists hold no `swap_master` edit. The
43 hold cells that it kept are RVT, the slowest flavor, and the lockup latch
keeps its Vt by rule. The 22 setup-repair buffers that stayed (18
`rebuffer*`, 4 `wire*`) are LVT and could have been slowed, but on a hop that
closes reorder takes a swap only where it saves a cell, and on none of their
hops did it. The 48 port buffers are never edited. The edit list records the reason
of a swap (it saves a hold cell on its hop) but no count of cells saved.

`flow/disturbance.py` compared the wire of every signal net before and after
each ECO of the third close, on copies of its databases, and timed the
drivers of the disturbed nets in both states (12 sessions, 3.3 minutes on 3
cores):

| ECO | edits | nets changed | named by edits | disturbed | of them clock nets | wire of disturbed nets (um) |
|---|---|---|---|---|---|---|
| eco1 | 4,378 | 2,046 | 2,024 | 22 | 10 | +0.9 |
| eco2 | 534 | 429 | 411 | 18 | 9 | -2.3 |

Neither ECO rerouted a net on purpose beyond its edits (no reroute list, no
DRT-1231 or DRC retry). The disturbed clock nets are `test_clk`, both mux
outputs, the tree roots and the four level-2 nets of the pixel tree, which
the router moved in both ECOs. The worst slack change among the disturbed
signal nets, after less before:

| ECO | functional setup SS | functional hold SS | functional setup FF | functional hold FF | shift setup SS | shift hold FF |
|---|---|---|---|---|---|---|
| eco1 | -6.3 (`net9957`, +36.6 to +30.3) | -5.5 | -3.1 | -1.0 | -6.3 | -1.0 |
| eco2 | -4.4 | -9.2 (`net11872`, +304.0 to +294.8) | -2.9 | -4.1 | -4.4 | -0.3 |

At the clock nets the worst shift hold at FF through `clknet_2_3_0_pix_gclk`
went from +4.5 ps to -2.5 ps in eco1. That is the -2.46 ps hop of round 2's
own snapshot, which eco2 closed again (+1.5 ps). A clock net's driver slack
is that of the worst path clocked through it, so it also carries the edits'
effect on those paths, and the step does not separate the two. Nets driven
by a port (`test_clk`) are not timed.

### Earlier closes

#### First close, stopped

A first close of the same routed branch, with the tool at commit 511b780,
was stopped during its second ECO. After its first ECO the block's
functional setup at SS read -64.6 ps (TNS -571 ps), against -57.6 ps before
close. The worst path started at `u_pixel.g_plane[2].u_lines.window[74]`,
whose clock-to-output had grown to 143.9 ps: round 1 had removed the four
buffers (`rebuffer14428`, `load_slew12334`, `wire12333`, `wire12332`) between
that last element of chain 17 and the port buffer of `scan_out[17]`, and
hung the 122 um wire to the port buffer on the flop's output. The predictor
had taken the new branch as unchanged, because it reached the same load
through a first cell of the same master. Commit a591dc6 prices such a branch
as new, and the guard then kept the isolating buffer. The rerun's first ECO
read -55.1 ps (TNS -286 ps).

#### Second close

The second close, at commit a591dc6, ran two reorder rounds, two ECOs (14.8
and 31.4 minutes, 2,920 and 485 nets) and one repair ECO (12.1 minutes). Its
second ECO left 30 router violations beside the clock root nets, which the
repair ECO's route cleared. Against F4 and the empty-edit ECO on its own
2,396 nets it gave:

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold, SS (ps) | 12.2 | at least 0 | yes |
| shift hold, FF (ps) | -3.7 | at least 0 | no |
| hold cells on scan paths | 93 against 578 | at most 404 | yes |
| functional setup, SS (ps) | -63.5 | at least -61.6 (base -60.7, noise 0.9) | no |
| functional setup, FF (ps) | 217.1 | at least 219.1 (base 219.2, noise 0.1) | no |
| functional hold, SS (ps) | 13.6 | at least 24.8 (base 25.0, noise 0.1) | no |
| functional hold, FF (ps) | -0.1 | at least 0.5 (base 0.5, noise 0.0) | no |
| shift setup, SS (ps) | 162.5 | at least 146.4 (base 146.6, noise 0.3) | yes |
| shift setup, FF (ps) | 337.4 | at least 322.6 (base 323.2, noise 0.6) | yes |
| DRC violations | 0.0 | at most 0.0 (base 0.0, noise 0.0) | yes |
| total wirelength (um) | 182135.5 | at most 187980.2 (base 187944.9, noise 35.3) | yes |
| standard cell area (um2) | 6448.6 | at most 6623.3 (base 6493.5) | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass, within one | yes |
| logic equivalence | pass | pass | yes |

It met 9 of the 14 bars with 93 hold cells on scan paths. The misses had
three causes, and the third close carries a fix for the first two:

- Round 2 hung the SI of `u_pixel.coef[221]` on the output of
  `g_level[2].node[44]`, an adder-tree flop at -54.1 ps. The guard priced
  2.4 ps of clock-to-output there, and the path lost 9.5 ps and became the
  block's worst (-63.5 ps), because the slower output slew also slows the
  gates behind the flop. The guard now multiplies such a cost by
  `guard_slope_factor`, which the block sets to 4 from this case.
- One hop (`ram_wdata[1]` to `ram_wdata[2]`) stayed at -3.7 ps of shift hold
  at FF, because the repair's HB1xp67 mid-hop would have lightened a driver
  whose functional hold into the SRAM stood at -0.1 ps. The repair now
  places its cell nine tenths of the way to the load and may use HB4xp67,
  whose input is heavier than the SI pin.
- Functional hold at SS and FF came from the stock flow on the tool's
  branch. The third close meets it at FF and still misses it at SS.
