# Full-size image pipeline, tool branch against F4

The tool's branch was split from F4's global placement, stitched by
`miskolc-scan stitch`, taken through the same stock flow to GDS, closed by
`miskolc-scan close`, finished through the flow's final report and GDS
(`make tool-finish`), and judged by sign-off and the scan checks against F4
and its noise runs (`make compare`). Every step ran from the committed files
on this machine, beside F4. The routed branch was closed three times, and
the third close, at commit 1c3720d, is the result. The first two are under
Earlier closes, with the faults that they showed and the fixes that
followed.

| step | commit of the tool | command | minutes |
|---|---|---|---|
| stitch and flow to GDS, from the split | 3ecfca9 | `make tool-flow BLOCK=image_pipeline FLOW_ARGS="--cores 7"` | 73 |
| close and scan checks | 1c3720d | `make tool-close-full BLOCK=image_pipeline FINISH_CORES=8` | 27 + 5 |
| final report, GDS | 1c3720d | `make tool-finish BLOCK=image_pipeline FINISH_CORES=8` | 5 |
| sign-off | | `make tool-signoff BLOCK=image_pipeline SIGNOFF_CORES=8` | 4 |
| OR_SEED reruns of F4 | | `flow/noise.py --runs seeds` on 6 cores | 36 + 36 |
| empty-edit ECO of F4 and its sign-off | 1c3720d | `flow/noise.py --runs eco --cores 8`, then sign-off | 11 + 4 + 9 |
| comparison | 1c3720d | `make compare BLOCK=image_pipeline` | 0.1 |

## Starting figures after stitching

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

## Routed branches before close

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

## Close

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

## Bars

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

## Second hold-cell count, Vt swaps and ECO disturbance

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

## Earlier closes

### First close, stopped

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

### Second close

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
