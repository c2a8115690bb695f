# Entropy coder baseline E16

E16 is E14's stock flow, with the same period (814 ps), settings and repair,
on the coder's RTL after one more fix, frozen at commit c5aa059. E14 was
laid out from the RTL before that fix, so it no longer describes the block.
E16's functional setup at SS reads 10.8% of the period, outside the window
that a baseline must meet, so the period has to move before the tool is
judged on this RTL.

## Why E14 was replaced

A command written inside a block while `ENABLE` is 0 must run inside the
block, and the block must go on with the tables as the command left them.
`coder_core.sv` let such a command start only in a cycle where the coder saw
`ENABLE` at 0 with no run in flight. A run counts as in flight until the bit
packer takes it, and the packer takes nothing while the output FIFO is full.
With `out_ready` low at the pause, the command could not start, and once
`ENABLE` came back it fell under the rule for an open block with `ENABLE` at
1. It then ran after the block's end, and the rest of the block was coded
with the old tables.

A flop (`paused_command`) now holds a command that the coder has seen inside
an open block with `ENABLE` at 0, from that cycle until the command starts
or is withdrawn. While it is set the input stays closed, and the command
starts once the packer has taken every closed run, whatever `ENABLE` does.
The flop is set only while the engine is idle, so it does not stay set
across the command that it let start.

The bench's new run `stalled_pause` clears a literal's code inside a block
with the output stalled, and sets `ENABLE` again 0, 3 and 40 bus cycles
later. On the RTL before the fix it fails in Verilator and Icarus, at all
three delays:

    FAIL at 11075.4 ns: WRITE_LENGTH still pending 200 cycles after the output moved
    FAIL at 11105.0 ns: word 15 is last 0 data cfeefbf6, expected last 0 data cf803bf6

With the fix it passes, and so do the 13 earlier runs in both simulators.

The new flop makes 3,543 scan flops against the chain spec's 3,541, which
the 18 chains take within one flop each. `blocks/entropy_coder/flow/block.yaml`
gives the count. The flow's synthesis counts 22,341 cells with 3,511 rising
and 32 falling flops (E14: 23,330 cells, 3,542 flops).

The flop sits on the path to `in_ready`. On the synthesized netlist, at the
slow corner with ideal clocks and no wires, the worst path from it ends at
+348.4 ps (into the run-length stage's token register), the worst path to
`in_ready` starts at `u_core.u_tables.state[1]` and ends at +322.6 ps, and
the worst coder-clock endpoint of the block reads +126.1 ps
(`blocks/entropy_coder/tb/synth_timing.sh`).

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit c5aa059, before
any stage of E16 ran, and `make test` checks it.

## Run

`make full BLOCK=entropy_coder` started at 16:40 from a clean clone of
commit c5aa059 with build/ empty. The test command ran beside it for its
first 53 minutes, at low priority.

| step | base | tool |
|---|---|---|
| synthesis, floorplan and global placement (minutes) | 3.3, 2.6, 4.1, shared | |
| stitch (minutes) | 1.1 | 0.7 |
| resize and detailed placement (minutes) | 4.0 | |
| tree stage (minutes) | 160.6 | 143.6 |
| tree stage's setup repair | 9,155 s, 781 iterations, ended at -54.9 ps | 8,136 s, 774 iterations, ended at -55.9 ps |
| failing setup endpoints before the repair | 2,877, worst -221.6 ps | 2,880, worst -230.7 ps |
| hold buffers of the tree stage | 266 | 296 |
| global route (minutes) | 56.2 | stopped after 152 minutes, in its repair's iteration 510 |
| detailed route (minutes) | 46.7 | |
| fill, final report, GDS and report (minutes) | 1.0, 6.6, 0.2, 2.5 | |

The baseline's global-route repair ended after 159 iterations at -67.9 ps.
The tool's was at iteration 510 (-60.1 ps, having read -57.3 ps at
iteration 480) when the run was stopped by hand, because E16's reading
below puts it outside the period window, so no bar could be judged
against it.

## Figures

Sign-off's figures (`make baseline-signoff`: timing, layout, crossings,
structure and drc), read with `flow/baseline_figures.py`. Each cell gives
WNS in ps, TNS in ns and the number of violating endpoints.

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -87.6 / -141.29 / 2544 | +119.7 / 0.00 / 0 | +221.4 / 0.00 / 0 |
| functional hold | +30.6 / 0.00 / 0 | +18.6 / 0.00 / 0 | +4.2 / 0.00 / 0 |
| shift setup | +229.3 / 0.00 / 0 | +311.9 / 0.00 / 0 | +356.6 / 0.00 / 0 |
| shift hold | +13.3 / 0.00 / 0 | +4.7 / 0.00 / 0 | -0.1 / -0.00 / 1 |

| figure | E16 | E14 |
|---|---|---|
| functional setup at SS, WNS / TNS / violating | -87.6 ps / -141.3 ns / 2,544 | -49.9 ps / -62.3 ns / 2,305 |
| functional hold, SS / TT / FF | +30.6 / +18.6 / +4.2 ps | +37.1 / +23.6 / +9.7 ps |
| shift hold at FF, WNS / violating | -0.1 ps / 1 | +0.6 ps / 0 |
| placed standard cells | 22,949 | 22,560 |
| standard cell area (um2) | 3,170.0 | 3,244.5 |
| total wirelength (um) | 109,095 | 97,419 |
| DRC violations | 0 | 0 |
| electrical check | 13 of 13 items passed | 13 of 13 items passed |
| test clock port skew in shift mode at SS (limit 81.4 ps) | 70.6 ps | 77.3 ps |
| scan checks' count, every added scan-only cell | 147 | 93 |
| scan checks' second count, hold repair's own cells | 91 | 44 |

## Outside the period window

The setup WNS at SS is 10.8% of 814 ps, outside the window of 5 to 10% that
a baseline must meet, so E16 does not serve as the block's baseline and the
period has to move. To first order a longer period adds its difference to
the slack, which would put this netlist near -61.6 ps at 840 ps (7.3%).
The repair's result moves by 15 to 40 ps between nearly equal netlists at
one period, though (E13 -66.4 ps, E14 -49.9 ps and E16 -87.6 ps, all at
814 ps), so a new period is frozen only with the run that reads it.

## What sign-off failed

    fail setup/func/SS: -0.087603 ns (at least 0), u_core.u_tables.state[0]$_SDFFE_PN0P_/QN to u_core.u_histogram.literal_count[790]$_SDFFE_PP0P_/D; 2544 of 7127 endpoints miss, by 141.3 ns in all
    fail hold/shift/FF: -0.000136 ns (at least 0), u_status_crossing.dst_data[15]$_DFFE_PP_/QN to u_bus.block_count[15]$_SDFFE_PN0P_/D; 1 of 7125 endpoints miss, by 0.000136 ns in all

The setup miss at SS runs from the table state into the histogram's counters,
as on E13 and E14. The shift-hold miss at FF is on a D path of the status
crossing in shift mode, as on E10 and E13, and the stock flow left it. Every
other group that ran passed. The scan checks' trace fails, as on every
baseline, because the stock stitch keeps each tree and edge apart and
leaves the dont-touch flops off its chains; the flush and the count pass.

## Not run

No tool bar was judged on E16, and the baseline's empty-edit ECO did not
run. No placement picture was drawn, because E16 is not a judged result.
