# Entropy coder baseline E14

E14 is the entropy coder's frozen baseline from commit bb45e72 on. It is
E13's stock flow, with the same period (814 ps), settings and repair, on the
coder's RTL after two fixes. E13 was laid out from the RTL before them, so
it no longer describes the block.

## Why E13 was replaced

Two faults of the RTL were found against the block's specification.

- A second `COMMAND` write behind a command written inside a block while
  `ENABLE` is 0 stalled the bus for good. The first command waited for the
  block's end, the second write waited for the first command, and only a
  `CONTROL` write could let the block end. `coder_core.sv` started a command
  only with no open run and an empty packer. A command written inside a
  block while `ENABLE` is 0 now runs once every symbol already taken has
  passed the lookup (no token waiting, none in flight, and no block end
  being sent), and a running command keeps the input closed, inside a block
  too.
- With every run one symbol long, the coder took 3,000 symbols in 3,749
  cycles (0.800 a cycle). The lookup issued a run only while fewer than
  `TOKEN_DEPTH` runs were in flight, and a run held its credit until the
  edge after the packer took it, so the fifth lookup in a row waited a
  cycle although the packer freed an entry at that very edge.

The bench's runs `paused_block` and `short_runs` fail on the RTL before the
fixes (`bus stalled: write of register 01 with bus_ready low for 8342.0 ns`,
and `3000 symbols in 3749 cycles` at every code length from 2 to 15 bits)
and pass after them (`3000 symbols in 3000 cycles`), in Verilator and
Icarus, with the nine earlier runs.

## The credit and its timing

The first fix of the rate let the lookup count the entry that the packer
frees at the same edge (`in_flight < TOKEN_DEPTH` or the packer's take).
That take waits on the output FIFO's room, which compares the write pointer
with the read pointer of the half-rate clock. Before the tree stage's
repair, the worst setup path at SS then ran from `u_output.read_pointer[1]`
through the room, the packer's take and the lookup's issue into the
histogram's write enables, -263.3 ps on 2,697 failing endpoints, against
-123.1 ps on 2,375 for the RTL before the fixes. The run was stopped there.

The fix that stays counts the packer's take only where registers make it
certain: the packer holds less than a word, or less than two words while
the output FIFO had room for two more words at the last edge
(`room_ahead`, one flop). The packer and the FIFO still push and take as
before. Before the repair, its worst path ran from the read pointer through
the room into the packer's accumulator, -233.2 ps on 2,759 endpoints, and
the repair brought it to -110.6 ps within 10 iterations. A third variant,
which registered the room of the last cycle in the packer, started at
-202.7 ps on 2,475 endpoints and stood at -114.3 ps after 40 iterations,
where the kept fix stood at -93.1 ps, so it was dropped.

Synthesis counts of the variants show how far ABC moves between nearly
equal netlists:

| RTL | standard cells | flops |
|---|---|---|
| before the fixes (E13) | 22,783 | 3,541 |
| the command fix alone | 22,602 | 3,541 |
| the credit fix alone, with `room_ahead` | 22,058 | 3,542 |
| both fixes (E14) | 23,328 | 3,542 |
| both fixes, with the room of the last cycle | 22,309 | 3,542 |

The extra flop makes 3,542 scan flops against the chain spec's 3,541, which
the 18 chains take within one flop each. `blocks/entropy_coder/flow/block.yaml`
gives the count, and the driver's stock stitch check compares with it.

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit bb45e72, before
any stage of E14 ran, and `make test` checks it. Later commits touch
documents and records only.

## Run

`make full BLOCK=entropy_coder` started from a clean clone of commit
b34f3ff with build/ empty. After 14.6 minutes the driver's stock stitch
check stopped it (`the chain spec holds 3541 flops, the block 3542 scan
flops`). The clone was brought to bb45e72, which gives the count in
`block.yaml`, and `make full` started again there, keeping synthesis to
detailed placement, whose inputs had not changed. It ran beside E15 for its
first hour and beside the test command. The session stopped while the
baseline was in detailed route, and the next one resumed the baseline in the
same build folder with `make full-base`, which redid only the detailed route
and the stages after it.

| step | base | tool |
|---|---|---|
| synthesis to detailed placement (minutes) | about 14, shared | |
| stitch (minutes) | 0.5 | 0.7 |
| tree stage (minutes) | 198.0 | 132.0 |
| tree stage's setup repair | 11,412 s, ended at -34.5 ps | 7,467 s, 519 iterations, ended at -39.4 ps |
| hold buffers of the tree stage | 220 | 227 |
| global route (minutes) | 64.3 | 40.7 |
| detailed route (minutes) | 39.2 | 44.1 |
| fill, final report, GDS and report (minutes) | 0.9, 8.3, 0.2, 2.8 | |

The tree stage's setup repair, on the worst endpoint alone, took 2 to 3
hours here against about 15 minutes on E13, with both branches, the test
command and E15 sharing the 15 cores for most of it. Its per-iteration
time, not its iteration count, grew; why is not known.

## Figures

Sign-off's figures (`make baseline-signoff`: timing, layout, crossings,
structure and drc), read with `flow/baseline_figures.py`. Each cell gives
WNS in ps, TNS in ns and the number of violating endpoints.

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -49.9 / -62.30 / 2305 | +161.2 / 0.00 / 0 | +269.5 / 0.00 / 0 |
| functional hold | +37.1 / 0.00 / 0 | +23.6 / 0.00 / 0 | +9.7 / 0.00 / 0 |
| shift setup | +224.3 / 0.00 / 0 | +308.2 / 0.00 / 0 | +354.3 / 0.00 / 0 |
| shift hold | +18.0 / 0.00 / 0 | +7.7 / 0.00 / 0 | +0.6 / 0.00 / 0 |

| figure | E14 | E13 |
|---|---|---|
| functional setup at SS, WNS / TNS / violating | -49.9 ps / -62.3 ns / 2,305 | -66.4 ps / -76.6 ns / 2,161 |
| functional hold, SS / TT / FF | +37.1 / +23.6 / +9.7 ps | +27.7 / +16.8 / +3.0 ps |
| shift hold at FF, WNS / violating | +0.6 ps / 0 | -1.9 ps / 7 |
| placed standard cells | 22,560 | 22,517 |
| standard cell area (um2) | 3,244.5 | 3,205.7 |
| total wirelength (um) | 97,419 | 98,146 |
| DRC violations | 0 | 0 |
| electrical check | 13 of 13 items passed | 13 of 13 items passed |
| test clock port skew in shift mode at SS (limit 81.4 ps) | 77.3 ps | 83.9 ps |
| scan checks' count, every added scan-only cell | 93 | 107 |
| scan checks' second count, hold repair's own cells | 44 | 43 |

The setup WNS at SS is 6.1% of 814 ps, inside the window of 5 to 10%, so the
period stays. The hold-cell bars become at most 65 cells on the
specification's count (53 buffers and 40 delay cells on scan paths) and at
most 30 on the second.

## What sign-off failed

    fail setup/func/SS: -0.049881 ns (at least 0), u_core.u_tables.state[1]$_SDFFE_PN0P_/QN to u_core.u_histogram.literal_count[1927]$_SDFFE_PP0P_/D; 2305 of 7125 endpoints miss, by 62.3 ns in all

The setup miss at SS is the intended one, from the table state into the
histogram's counters as on E13. Every other group that ran passed, the port
skew of the test clock among them. The scan checks' trace fails, as on
every baseline, because the stock stitch keeps each tree and edge apart and
leaves the dont-touch flops off its chains; the flush and the count pass.
