# Image pipeline baseline attempts

These runs choose the pixel clock period and the hold-cell set of the
baseline: the stock flow with the stock stitch and the stock hold repair.
Each was made by the stage driver (`make baseline`, or `flow/driver.py` with
`--set` for a trial setting), and its figures come from the driver's report
stage. That stage times the final database in a fresh OpenROAD session, with
the extracted parasitics read once for each corner, in the functional and
the shift mode. A hold cell counts as scan-only there when every path from
it, through further buffers, ends at an SI pin or a scan output. The reduced
block was run first, because it is what CI builds.

## Reduced block

The reduced block closes at 650 ps with margin to spare, which keeps its CI
run short. Its stock stitch needs a maximum length of 180 to fit the five
scan ports that the RTL declares, against the spec's 149, because the stock
stitcher keeps each tree and edge apart and the bus tree's 32 falling-edge
flops take a chain of their own.

| run | settings | setup WNS / TNS at SS (ps) | hold WNS at FF (ps) | cells | hold buffers (CTS + GRT) | scan-only hold cells |
|---|---|---|---|---|---|---|
| L1 | 650 ps, 4 chains, HOLD_SLACK_MARGIN 5 | +13.6 / 0 | +4.1 | 4,394 | 144 + 5 | 2 |
| L2 | as L1, ports buffered and ties split after stitching | +14.1 / 0 | +3.9 | 4,410 | 159 + 13 | 5 |
| L3 | as L2, 5 chains, dont-touch restored by name | +16.1 / 0 | +3.5 | 4,409 | 164 + 6 | 5 |
| L4 | as L3, HB freed, SLEW_MARGIN 20, SI paths bounded in the SDC | +14.7 / 0 | +5.4 | 4,322 | 61 + 3 | 2 |

L4 has the committed settings. Its shift hold at FF is +5.4 ps and shift
setup at SS +137 ps. Its sign-off (`make baseline-signoff`: timing, layout,
crossings, structure and drc) passed all 17 checks that it ran, with a setup
slack of +14.7 ps and a hold slack of +5.4 ps. L3 took 8 minutes 36 seconds
from the committed files on 8 cores, the report stage included, and L4 took
10 minutes 31 seconds on 4 cores of a busy machine:

| stage | synth | floorplan | global place | stitch | resize, detailed place | CTS | GRT | detailed route | fill | final | GDS | report |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| L3, 8 cores (s) | 24 | 48 | 44 | 6 | 34 | 37 | 46 | 173 | 24 | 29 | 4 | 28 |

L1 and L2 found three faults of the flow, each mended before L3. Global
connection skipped the dont-touch cells, so their supply pins were on no net
(sign-off's grid check). The reset and scan ports met logic with no buffer,
because the stock port buffering ran before stitching and skips dont-touch
loads (electrical check). Restoring dont-touch by name pattern after the tree
also caught the tie cells named after the synchronizers.

## Full block

The first full runs used a copy of the RTL taken while it was still
changing, so that each run saw one netlist. Their chain spec had 16 chains
against the 24 scan ports of the RTL, which the stitch did not yet check.
Neither affects the period reading, and the check was added before F3.

F1 at 600 ps was stopped in the tree stage. After the tree, 4,423 endpoints
failed setup and the worst functional path missed by 230 ps:

    [INFO RSZ-0094] Found 4423 endpoints with setup violations.
         140* |  ... | -234.580 | -225260.6 | -262565.3 | 4423 | u_pixel.g_plane\[2\].u_filter.g_level\[4\].node\[15\]$_DFF_P_/D

F2 at 740 ps ran to GDS on 6 cores in 84 minutes. The worst path is one
stage of the adder tree, from `g_level[2]` to `g_level[4]`, with 22 cells of
logic and 30 ps of launch skew from a loaded leaf buffer:

    Startpoint: u_pixel.g_plane[1].u_filter.g_level[2].node[57]$_DFF_P_
    Endpoint: u_pixel.g_plane[1].u_filter.g_level[4].node[17]$_DFF_P_
    ...
            -94.9   slack (VIOLATED)

A 95 ps miss at 740 ps puts the stock flow's reach near 835 ps. A period of
780 ps then gives about -55 ps, or 7% of the period, inside the window of 5
to 10%, with about 20 ps to spare on either side for a netlist that the
looser synthesis target changes. F3 takes 780 ps from the committed files.

| run | period (ps) | setup WNS / TNS at SS (ps) | WNS / period | hold WNS at FF, func / shift (ps) | cells | hold buffers (CTS + GRT) | scan-only hold cells | utilization |
|---|---|---|---|---|---|---|---|---|
| F1 | 600 | stopped: -230 after the tree | -38% | | | | | |
| F2 | 740 | -94.9 / -1,054 | -12.8% | +0.4 / +0.4 | 52,791 | 1,539 + 48 | 223 | 72.9% |
| F3 | 780 | -64.1 / -643 | -8.2% | +0.6 / +0.6 | 50,118 | 1,593 + 47 | 222 | 71.4% |
| F4 | 780, hb set, SLEW_MARGIN 20 | -60.7 / -380 | -7.8% | +0.5 / +0.5 | 49,229 | 752 + 35 | 190 | 71.1% |

F3 lands inside the window, so 780 ps is the baseline's pixel period.
Sign-off (`make baseline-signoff`) read the same setup figure, 13 of 10,162
endpoints missing by 458 ps in all, and a hold slack of +0.6 ps. It passed
placement, grid, routing, macros, drc, structure, crossings, parasitics,
corners, clocks, constrained and exceptions. Apart from the intended setup
miss it failed three checks. Two come from the design file, which still
states a 600 ps pixel period, so the sdc target check and the workload's
period for power and IR do not match the constraints. The third is slew: a
net with 98 loads (`net10094`) reached 330 ps at SS against Liberty's 320 ps
limit after extraction, on 24 pins, although the flow's repair had met it on
estimated wires. Its
worst path is the same adder stage, and the bus read path from `bus_addr` to
the falling-edge `bus_rdata` flops misses by 10.7 ps as well. Shift setup at
SS is +110.5 ps. F3 ran to GDS on 6 cores in 65 minutes: synthesis 1.7,
floorplan 1.5, global placement 3.1, stitch 0.4, resize and detailed
placement 2.5, tree 8.4, global route 12.3, detailed route 31.1, fill 0.6,
final report 3.5, GDS 0.1.

F2 stage times on 6 cores, in minutes: synthesis 2.1, floorplan 2.9, global
placement 3.9, stitch 0.5, resize and detailed placement 3.1, tree 8.3,
global route 28.4 (20 of them in timing repair), detailed route 31.1, fill
0.5, final report 3.2, GDS 0.1.

## Hold-cell set

All hold buffers that the stock repair chose were BUFx2_ASAP7_75t_R, the
slowest buffer it may use while the platform bars every `*xp*` cell, HB delay
cells among them. Four sets were compared on F3's placed database, each
through the tree stage with its hold repair, which inserts nearly all hold
buffers of a run (1,539 of 1,587 in F2). HB freed means that the tree stage
lifts the bar from HB1xp67 to HB4xp67; global routing sets the platform's
list again, as the flow reads it at every stage.

| set | HOLD_SLACK_MARGIN (ps) | HB delay cells | hold cells after the tree | scan-only | cell used | setup WNS after the tree (ps) | hold WNS after the tree (ps) |
|---|---|---|---|---|---|---|---|
| F3 | 5 | barred | 1,593 | 189 | BUFx2_ASAP7_75t_R | -71.2 | +5.0 |
| m0 | 0 | barred | 1,279 | 85 | BUFx2_ASAP7_75t_R | -71.2 | +0.0 |
| hb | 5 | freed | 719 | 157 | HB4xp67_ASAP7_75t_R | -74.3 | +5.0 |
| hbm0 | 0 | freed | 537 | 68 | HB4xp67_ASAP7_75t_R | -74.3 | +0.0 |

HOLD_BUF_CELL is set by the platform but read by no stage of this ORFS
release, and repair_timing picks its hold buffer itself among the cells that
are not barred, so the set is steered by the bar and the margin alone.

hbm0, the set with the fewest scan-only hold cells, was taken on to GDS. Its
routing stage was cut short by the driver, because the block's SDC changed
while it ran (the bound on paths into SI in the functional and flow modes),
so its fill, final report and report stages were run by hand on the routed
database, and F3 was reported again under the same SDC for comparison:

| set | setup WNS / TNS at SS (ps) | hold WNS / TNS at FF, shift (ps) | cells | hold cells | scan-only |
|---|---|---|---|---|---|
| F3 | -64.1 / -643 | +0.6 / 0 | 50,118 | 1,640 | 222 |
| hbm0 | -66.3 / -433 | -4.8 / -28 | 49,325 | 554 | 75 |

With no margin, the hold of the SRAM pins fails after routing, on the chip
enable and address inputs of one line buffer:

    Startpoint: u_pixel.g_plane[2].u_lines.g_line[0].ram_ce$_DFF_P_
    Endpoint: u_pixel.g_plane[2].u_lines.g_line[0].u_ram
    ...
             -4.8   slack (VIOLATED)

The baseline must close hold, so hbm0 is out. m0 was not routed, but it
repairs those pins with the same zero margin and is left out too. hb keeps the 5 ps margin that F3 closed with, and takes the scan-only
hold cells after the tree from 189 to 157 and all hold cells from 1,593 to
719. It is the chosen set, committed together with a slew margin of 20% for the
slew that F3 missed after extraction. Both ran on the reduced block first (L4), and
F4 is the full-size run with them.

## F4, the first frozen baseline

F4 is the baseline that the tool is judged against. It was built by `make
baseline BLOCK=image_pipeline FLOW_ARGS="--cores 7"` from commit 3ecfca9,
from synthesis on, in 69 minutes beside the tool's branch: synthesis 1.7,
floorplan 1.5, global placement 3.1, stitch 0.4, resize and detailed
placement 2.5, tree 21.3, global route 13.3, detailed route 26.3, fill 0.6,
final report 4.1, GDS 0.2 and the report stage 1.6. The manifest
`blocks/image_pipeline/freeze.json` (commit 22d69da) holds the content hash
of each of the 36 files that it read, and `make test` compares them.

The driver's report stage gives a setup WNS of -60.7 ps at SS (7.8% of the
period, inside the window), functional and shift hold of +0.5 ps at FF, shift
setup of +146.6 ps at SS, 49,229 standard cells in 6,493 um2 and 787 hold
buffers, 190 of them scan-only by the flow's own rule. The scan checks'
count (`make base-checks`), which counts every buffer and delay cell added
after the stitch on a scan-only path, gives 578:

| kind of cell (instance name) | count |
|---|---|
| setup repair's rebuffering of a scan driver's SI branch (`rebuffer*`) | 264 |
| hold repair (`hold*`) | 190 |
| long-wire repair (`wire*`) | 71 |
| scan port buffers (`port_buffer_*`) | 48 |
| slew repair (`load_slew*`) | 5 |
| total | 578 |

The hold-cell bar is therefore at most 404 cells (70% of 578, in integers).
The trace fails on the baseline, as expected, because the stock stitch leaves
the 12 dont-touch synchronizer flops off its chains; the flush passes.

Sign-off (`make baseline-signoff`, timing, layout, crossings, structure and
drc, 11 minutes on 4 cores) passed 15 checks and failed two. Slack fails on
the intended setup miss (-60.7 ps, 14 of 10,162 endpoints, 380 ps in all)
with a hold slack of +0.48 ps. Electrical fails on slew at 236 SE pins of
the pixel FIFO's flops (up to 920 ps against Liberty's 320 ps), on a 153-load
branch of the scan-enable net:

    fail slew/func/SS: 236 pins over; worst u_pixel.u_fifo.entry[274]$_DFFE_PP_/SE 0.9203 ns (at most 0.32)

The flow's own reports show the slew misses appear during global routing's
repair and are never repaired afterwards: none after detailed placement, one
after the tree, 175 after global routing and 236 at the final report. The
tool's branch, built with the same settings, ends with none. The stock flow
has no design repair after its global-route timing repair, so this is left
as a known issue of the baseline and no bar reads it. Wirelength is 187,940
um, and drc found no violation.

`runs/image_pipeline/f4_base_placement.png` is F4's placement, drawn by
`flow/placement_picture.py` with the scan flops in blue and the 578 counted
cells in red.

## F5, the frozen baseline

F4 failed sign-off's electrical check at 236 scan-enable pins, so both
branches now run the stock design repair again after the global-route timing
repair (`flow/post_grt.tcl`, named by `POST_GLOBAL_ROUTE_TCL` in the routing
section of `config.mk`). The hook calls the flow's own `repair_design_helper`
with the block's `SLEW_MARGIN` of 20, legalizes, and routes the changed nets
again. The report stage now also reads the SPEF before the SDC, because the
port budgets take their reference pin from the routed tree's mean clock
arrival (see the tool's record for the effect on input hold).

F5 was built by `make baseline BLOCK=image_pipeline FLOW_ARGS="--cores 7"`
from commit a09bf19, beside the tool's branch. Synthesis to the tree had not
changed, so the driver reran global routing onwards: global route 16.7
minutes, detailed route 50.7 (slowed by other work on the machine; F4 took
26.3), fill 0.6, final report 4.7, GDS 0.2 and the report stage 1.9. The
hook's log lines:

    [INFO FLW-0931] post_grt: before design repair, 175 slew, 0 capacitance and 0 fanout violations
    [INFO FLW-0932] post_grt: after design repair, 2 slew, 0 capacitance and 0 fanout violations

The flow's final report then counts no slew violation. `freeze.json`
(written at a09bf19 and again at 7360eef for the report stage) holds the 37
files that the baseline reads.

| figure (sign-off) | F4 | F5 |
|---|---|---|
| functional setup WNS at SS (ps) | -60.7 | -61.9 |
| functional hold at SS / FF (ps) | +25.0 / +0.5 | +24.7 / +0.0 |
| functional setup at FF (ps) | +219.2 | +213.3 |
| shift setup at SS / FF (ps) | +146.6 / +323.2 | +146.7 / +324.9 |
| shift hold at SS / FF (ps) | +21.2 / +0.5 | +21.2 / +0.0 |
| standard cells (report stage) | 49,229 | 49,232 |
| cell area (um2) | 6,493.5 | 6,494.7 |
| wirelength (um) | 187,945 | 187,968 |
| DRC violations | 0 | 0 |
| electrical: pins over a limit, summed over modes and corners | 1,416 | 30 |
| scan checks' count, every added scan-only cell | 578 | 578 |
| scan checks' second count, hold repair and tool cells | 190 | 190 |

The setup WNS at SS is 7.9% of the 780 ps period, inside the window of 5 to
10%, so the period stays. The hold-cell bars are therefore at most 404 and
133 cells.

The stock flow's own commands did not end F5 electrically clean. Sign-off's
electrical check still fails at 15 scan-enable pins of the pixel FIFO at FF,
in both modes, by up to 7.8 ps:

    fail slew/func/FF: 15 pins over; worst u_pixel.u_fifo.entry[321]$_DFFE_PP_/SE 0.3278 ns (at most 0.32)

The same pins read 0.308 ns at SS and 0.312 ns at TT. The design repair works
on global-route parasitics, and the routed scan-enable branch is more
resistive than that estimate, so a 20% slew margin at global route was not
enough at FF. A second attempt, with the hook's design repair at a slew
margin of 30% (variant `base-m30`, otherwise unchanged), was started to see
whether the stock commands can end clean; its result is below. The tool's
fourth close is judged against F5, whose 15 pins are the electrical bar's
figure.

Sign-off of F5 (`make baseline-signoff`, 4 cores) passed 15 checks and failed
slack (the intended setup miss, 18 of 10,162 endpoints, 388 ps in all) and
electrical. The scan checks (`make base-checks`) count 578 cells on the
specification's reading and 190 on the second, and the trace fails as on F4
because the stock stitch leaves the 12 dont-touch synchronizer flops off its
chains. `runs/image_pipeline/f5_base_placement.png` is F5's placement, drawn
by `flow/placement_picture.py`.

## Base-m30, the electrically clean candidate

The variant `base-m30` is F5's flow with the global-route design repair run
at a slew margin of 30% instead of the block's 20, built by
`flow/driver.py --branch base --variant m30` with a copy of the hook that set
the margin, from F5's tree-stage database on (global route 19.8 minutes,
detailed route 37.8, final report 5.1, on 5 cores beside other work). The
hook's counts were the same as F5's (175 slew violations before, 2 after, at
global route), and the flow's final report counts none.

| figure (sign-off) | F5 | base-m30 |
|---|---|---|
| functional setup WNS at SS (ps) | -61.9 | -58.9 |
| functional hold at SS / FF (ps) | +24.7 / +0.0 | +25.3 / +0.7 |
| functional setup at FF (ps) | +213.3 | +214.5 |
| shift setup at SS / FF (ps) | +146.7 / +324.9 | +140.8 / +324.1 |
| shift hold at SS / FF (ps) | +21.2 / +0.0 | +19.6 / +0.4 |
| standard cells (report stage) | 49,232 | 49,251 |
| electrical: pins over a limit | 15 | 0 |

Sign-off's timing group passed every check but the intended setup miss (12
of 10,162 endpoints), and electrical passed at every mode and corner, the
worst slew being 0.296 ns at `u_bus_clk_mux/A2` at SS. The setup WNS is 7.5%
of the period, so 780 ps stays. The committed hook now takes its margin from
`POST_GRT_SLEW_MARGIN`, which `config.mk` sets to 30 (commit 5307c53), and
the manifest was written again, so `make baseline` from a clean checkout
builds this candidate as the next frozen baseline, F6. The tool's branch was
rebuilt the same way (variant `tool-m30`), and its close had started when
this record was written; the tool has not yet been judged against F6.
