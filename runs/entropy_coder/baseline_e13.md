# Entropy coder baseline E13

E13 is the entropy coder's frozen baseline from the second release on. It
is E10's stock flow with one change: the tree stage, the routing stage and
the report stage time each corner in a timing mode of its own, so that the
half-rate clock is timed at each corner as sign-off, one corner a session,
times it (`doc/entropy_coder.rst`, Constraints). The period stays at 814 ps,
and the setup repair stays on the worst endpoint without its last-gasp
phase, because the stock repair on every endpoint had not ended after an
hour in the tree stage (E12 in `attempts.md`).

## Why E10 was replaced

In E10's flow both corners shared one mode, in which OpenSTA takes a
generated clock's source path from the first corner alone, so the fast
corner got the slow corner's latency up to the divider. The stock hold
repair then worked on hold figures far from sign-off's: the flow's report
read functional hold at FF of -215.1 ps where sign-off read -8.0 ps, 480
cells went onto paths into the half-rate group, and E10 still failed
functional hold at every corner. A baseline repaired against wrong timing
is not the best that the stock flow gives, so the block's bars are judged
against E13 from now on, and E10's record stays in `baseline.md`.

## Freeze

`blocks/entropy_coder/freeze.json` is written again at the commit that adds
this record, and `make test` checks it. E13 was built from a clone whose
frozen files equal that manifest in every file but `flow/driver.py`, which
the clone held as it was before the netlist drop's configuration and the
replay stage were added (a top name of its own, `DESIGN_NICKNAME` on make's
command line, and the replay branch). Neither change acts on this block's
base branch; the check of that clone against the new manifest lists
`flow/driver.py` alone.

## Run

The driver ran the base branch from a clean build folder, with synthesis,
floorplan, global placement, the stock stitch and detailed placement from
E10's settings, beside E12 and other runs on the same 15 cores. Stage times
in minutes: stitch 0.5, resize and detailed placement 1.9, tree 19.9
(repair included), global route 20.4, detailed route 45.3, fill 0.5, final
report 4.2, GDS 0.1, report 1.7. Then `make baseline-signoff` and `make
base-checks`.

Before the tree stage's repair, the corner modes and a session of each
corner alone read the same hold into the half-rate clock on the same
database (`corner_check.json`):

    fast hold into half_clk before the repair: -87.2 ps in the corner modes, -87.2 ps with the corner alone
    slow hold into half_clk before the repair: -156.1 ps in the corner modes, -156.1 ps with the corner alone

The tree stage's repair ended at -41.2 ps of setup at SS and inserted 244
hold buffers, and the routing stage 11 more, against E10's 586 hold cells in
all.

## Figures

Sign-off's figures (`make baseline-signoff`: timing, layout, crossings,
structure and drc), read with `flow/baseline_figures.py`. Each cell gives
WNS in ps, TNS in ns and the number of violating endpoints.

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -66.4 / -76.60 / 2161 | +135.0 / 0.00 / 0 | +234.4 / 0.00 / 0 |
| functional hold | +27.7 / 0.00 / 0 | +16.8 / 0.00 / 0 | +3.0 / 0.00 / 0 |
| shift setup | +220.0 / 0.00 / 0 | +303.2 / 0.00 / 0 | +348.3 / 0.00 / 0 |
| shift hold | +19.9 / 0.00 / 0 | +10.8 / 0.00 / 0 | -1.9 / -0.01 / 7 |

| figure | E13 | E10 |
|---|---|---|
| functional setup at SS, WNS / TNS / violating | -66.4 ps / -76.6 ns / 2,161 | -48.7 ps / -60.25 ns / 2,182 |
| functional hold, SS / TT / FF | +27.7 / +16.8 / +3.0 ps | -3.4 / -3.6 / -8.0 ps |
| shift hold at FF, WNS / violating | -1.9 ps / 7 | -3.1 ps / 15 |
| placed standard cells | 22,517 | 22,860 |
| standard cell area (um2) | 3,205.7 | 3,240.1 |
| total wirelength (um) | 98,146 | 100,364 |
| DRC violations | 0 | 0 |
| electrical check | 13 of 13 items passed | 13 of 13 items passed |
| test clock port skew in shift mode at SS (limit 81.4 ps) | 83.9 ps | 84.6 ps |
| scan checks' count, every added scan-only cell | 107 | 107 |
| scan checks' second count, hold repair's own cells | 43 | 43 |

The setup WNS at SS is 8.2% of 814 ps, inside the window of 5 to 10%, so the
period stays. The hold-cell bars stay at most 74 cells on the specification's
count and at most 30 on the second.

The flow's own report stage, now one corner a session, read functional
setup at SS of -66.4 ps and functional hold of +27.7 ps at SS and +3.0 ps at
FF, as sign-off does.

## What sign-off failed

    fail setup/func/SS: -0.066378 ns (at least 0), u_core.u_tables.state[2]$_SDFFE_PN0P_/QN to u_core.u_histogram.literal_count[1233]$_SDFFE_PP0P_/D; 2161 of 7123 endpoints miss, by 76.6 ns in all
    fail hold/shift/FF: -0.001866 ns (at least 0), u_status_crossing.dst_data[8]$_DFFE_PP_/QN to u_bus.block_count[8]$_SDFFE_PN0P_/D; 7 of 7121 endpoints miss, by 0.005213 ns in all
    fail port_skew/shift/SS/test_clk: 0.083901 ns (at most 0.0814), u_bus.bus_rdata[26]$_SDFFE_NN0P_/CLK at 0.3696, mean 0.2857; 2 of 36 port registers over

The setup miss at SS is the intended one. The shift hold miss lies on
functional D pins of the status crossing timed in shift mode, which compare
now reads in a row of its own, apart from the scan paths. The port skew of
the test clock is E10's within 1 ps. Functional hold, which E10 failed at
every corner, now passes. Every other group that ran passed. The scan
checks' trace fails, as on every baseline, because the stock stitch keeps
each tree and edge apart and leaves the dont-touch flops off its chains; the
flush and the count pass.

## Not run

The empty-edit ECO that gives this baseline's noise runs on the nets of the
tool's close, so it runs with the next `make full BLOCK=entropy_coder`.

## Picture

`e13_base_placement.png`, drawn by `flow/placement_picture.py`: scan flops
blue, the 107 counted cells red, the two SRAMs grey in the middle.
