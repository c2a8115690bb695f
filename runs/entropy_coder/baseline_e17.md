# Entropy coder baseline E17

E17 is E16's stock flow, with the same RTL, settings and repair, at a coder
period of 830 ps (test clock 1,660 ps), frozen at commit 7f21af4. E16 read
functional setup at SS of -87.6 ps at 814 ps, 10.8% of the period and
outside the window of 5 to 10% that a baseline must meet.

## Period

The synthesis stage gives E16's netlist at 830 ps: the same 22,339 standard
cells with 3,511 rising and 32 falling flops, and a byte-identical database
(`1_synth.odb`). The move of the period is therefore the only change that
reaches placement.

To first order a longer period adds its difference to the slack. E16's
reach, the period plus its miss, was 901.6 ps. The earlier attempts on one
RTL read reaches of 866, 863 and 904 ps at 840, 822 and 806 ps (record
"Entropy coder baseline attempts"), so the reach moves by about 20 ps
either way between periods. With a reach between 870 and 910 ps, 830 ps
gives a miss of 40 to 80 ps, inside or near the window's 41.5 to 83.0 ps.
840 ps would have left a reach below 882 ps under the window, and 822 ps
one above 904 ps over it.

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit 7f21af4, before
any stage of E17 ran, and `make test` checks it.

## Run

`make full BLOCK=entropy_coder` started at 23:08 from a clean clone of
commit 7f21af4 with build/ empty. The netlist drop's `make full` ran beside
it from its own clone of the same commit, at lower priority.

| step | base | tool |
|---|---|---|
| synthesis, floorplan and global placement (minutes) | 3.5, 2.6, 4.5, shared | |
| stitch (minutes) | 0.9 | 0.6 |
| resize and detailed placement (minutes) | 3.2 | |
| tree stage (minutes) | 140.6 | 71.1 |
| tree stage's setup repair | 8,096 s, 844 iterations, ended at -27.2 ps | 3,915 s, 495 iterations, ended at -61.5 ps |
| failing setup endpoints before the repair | 2,893, worst -239.3 ps | 2,896, worst -240.9 ps |
| hold buffers of the tree stage | 257 | 294 |
| global route (minutes) | 81.5 | 84.4 |
| global route's setup repair | 4,403 s, ended at -40.7 ps | 4,672 s, ended at -60.0 ps |
| detailed route (minutes) | 49.8 | 56.1 |
| fill, final report, GDS and report (minutes) | 0.9, 6.4, 0.2, 2.2 | 1.0, 7.5, 0.2, 2.5 |

The tool branch's close ran 49.5 minutes: two reorder rounds (1,530 and 33
edits) and two ECOs (1,277 and 34 nets rerouted, none retried, no router
violation), with all 399 clock nets held and no hop left below its shift
hold margin. No Vt swap was taken (97 and 20 hops tried, 83 and 10 with no
slower flavor in the Liberty).

## Figures

Sign-off's figures (`make baseline-signoff` and `make tool-signoff`), read
with `flow/baseline_figures.py`. Each cell gives WNS in ps, TNS in ns and
the number of violating endpoints.

Baseline E17:

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -54.1 / -74.47 / 2107 | +151.4 / 0.00 / 0 | +250.8 / 0.00 / 0 |
| functional hold | +25.1 / 0.00 / 0 | +13.4 / 0.00 / 0 | +7.9 / 0.00 / 0 |
| shift setup | +227.7 / 0.00 / 0 | +312.6 / 0.00 / 0 | +359.3 / 0.00 / 0 |
| shift hold | +17.6 / 0.00 / 0 | +8.2 / 0.00 / 0 | +2.7 / 0.00 / 0 |

Tool result on E17:

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -76.3 / -125.26 / 2407 | +141.9 / 0.00 / 0 | +247.5 / 0.00 / 0 |
| functional hold | +30.2 / 0.00 / 0 | +16.9 / 0.00 / 0 | +6.7 / 0.00 / 0 |
| shift setup | +306.7 / 0.00 / 0 | +433.8 / 0.00 / 0 | +440.7 / 0.00 / 0 |
| shift hold | +16.7 / 0.00 / 0 | +9.0 / 0.00 / 0 | +1.5 / 0.00 / 0 |

| figure | E17 | tool on E17 | E16 |
|---|---|---|---|
| functional setup at SS, WNS / TNS / violating | -54.1 ps / -74.5 ns / 2,107 | -76.3 ps / -125.3 ns / 2,407 | -87.6 ps / -141.3 ns / 2,544 |
| placed standard cells | 22,959 | 22,869 | 22,949 |
| standard cell area (um2) | 3,180.3 | 3,165.5 | 3,170.0 |
| total wirelength (um) | 109,038 | 107,321 | 109,095 |
| DRC violations | 0 | 0 | 0 |
| electrical check | 13 of 13 items passed | 7 of 13 items passed | 13 of 13 items passed |
| test clock port skew in shift mode at SS (limit 83.0 ps) | 69.1 ps | 69.4 ps | 70.6 ps |
| scan checks' count, every added scan-only cell | 122 | 56 | 147 |
| scan checks' second count, hold repair's own cells | 68 | 10 | 91 |

E17's setup WNS at SS is 6.5% of 830 ps, inside the window, so E17 is the
block's baseline. Its hold-cell bars are 85 and 47 (70% of 122 and of 68).

## What sign-off failed

    fail setup/func/SS: -0.054131 ns (at least 0), u_core.u_tables.state[3]$_SDFFE_PN0P_/QN to u_core.u_histogram.literal_count[358]$_SDFFE_PP0P_/D; 2107 of 7127 endpoints miss, by 74.47 ns in all

On E17 this intended miss is the only failing slack item. Shift hold at FF
(+2.7 ps) and the port skew pass. The scan checks' trace fails, as on every
baseline, because the stock stitch keeps each tree and edge apart and
leaves the dont-touch flops off its chains.

The tool result fails the same setup item, at -76.3 ps, and the slew limit:

    fail slew/func/SS: 32 pins over; worst _38438_/A1 0.3489 ns (at most 0.32), _38434_/B 0.3489 ns (at most 0.32)
    fail slew/func/FF: 49 pins over; worst _38438_/A1 0.3839 ns (at most 0.32), _38434_/B 0.3839 ns (at most 0.32)

Both worst pins hang on `net4119`, which the placement's `BUFx24` buffer
`place4120` drives into 113 loads. Neither reorder ECO touched that net,
so it was routed by the tool branch's own stock stages after the tree.
Sign-off's electrical check of the routed tool branch before its close
(`signoff run signoff/entropy_coder_tool.toml --only electrical -D
branch=tool`) fails on the same pins:

    fail slew/shift/FF: 49 pins over; worst _38438_/A1 0.3831 ns (at most 0.32), _38434_/B 0.3831 ns (at most 0.32)

The stock stages of the tool branch left the violation, and the close
added 0.8 ps of slew to it. The baseline's stages did not leave it.

## Setup on the tool branch

The two branches leave the stitch with nearly the same failing endpoints
(2,893 and 2,896), but the tree stage's repair on the worst endpoint ends
at -27.2 ps on the baseline and at -61.5 ps on the tool branch, after 844
and 495 iterations. The global-route repair ends at -40.7 and -60.0 ps,
and the routed branches read -54.1 and -77.7 ps in the flow's report. The
close then moved the tool branch to -76.3 ps. The setup gap was set by the
stock repair before the close.

## Comparison

The baseline's empty-edit ECO on the close's nets ended with no router
violation and no clock net rerouted, with 918 nets whose routing changed.
Its finish and sign-off and `make compare` are in the record "Entropy
coder, tool's run on E17". The tool result's placement is in
`e17_tool_placement.png` (`flow/placement_picture.py`, scan flops, the 56
hold cells on scan paths and the two lockup latches marked).
