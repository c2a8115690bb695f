# Entropy coder baseline E10

E10 is the entropy coder's frozen baseline: the stock flow at 65% core
utilization, LVT, RVT and SLVT, corners SS and FF, with the stock stitch, the
stock hold repair, the stock setup repair on the worst endpoint
(`TNS_END_PERCENT = 0`) and the design repair after global route at a 30%
slew margin. The coder clock's period is 814 ps (test clock 1,628 ps). The
period reading and its arithmetic are in `attempts.md` (E1 to E11).

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit ddf607d, before the
run, and holds the content hash of each of the 35 files that the baseline
reads; `make test` compares them (`FREEZE_BLOCKS` now names both blocks).
Commit 22be521 brings the frozen settings to the main line.

## Run

`make -k full BLOCK=entropy_coder FLOW_ARGS="--cores 4"` from a clone at
ddf607d, with `src/` as at release 1.0 (3a583a3), beside other attempts on
the same 15 cores. It was stopped once in detailed routing and taken up
again by the same command (`attempts.md`, E10); the driver went on from the
stages whose stamps were up to date. Stage times in minutes: synthesis 1.5,
floorplan 1.0, global placement 1.8, stitch 0.3, resize and detailed
placement 1.4, tree 16.4, global route 25.5, detailed route 25.1 (the second
start), fill 0.4, final report 2.8, GDS 0.1.

## Figures

Timing and physical figures are sign-off's (`make baseline-signoff`:
timing, layout, crossings, structure and drc), in ps unless stated:

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup WNS | -48.7 | +155.0 | +255.1 |
| functional hold WNS | -3.4 | -3.6 | -8.0 |
| shift setup WNS | +219.1 | +301.9 | +347.5 |
| shift hold WNS | +20.0 | +10.4 | -3.1 |

| figure | value |
|---|---|
| functional setup at SS: failing endpoints, TNS | 2,182 of 7,123, -60.25 ns |
| functional hold: failing endpoints | 1 of 3,592 at each corner |
| shift hold at FF: failing endpoints, TNS | 15 of 7,121, -21.8 ps |
| placed standard cells | 22,860 |
| standard cell area (um2) | 3,240.1 |
| utilization (sign-off) | 73.9% |
| total wirelength (um) | 100,364 |
| DRC violations (sign-off's decks), router violations | 0, 0 |
| electrical check | 13 of 13 items passed |
| scan checks' count, every added scan-only cell | 107 (71 buffers, 36 delay cells) |
| scan checks' second count, hold repair's own cells | 43 |

The setup WNS at SS is 6.0% of 814 ps, inside the window of 5 to 10%, so the
period stays. The hold-cell bars are therefore at most 74 cells (70% of 107,
in integers) on the specification's count and at most 30 on the second.

The flow's own report stage reads with both corners in one session. It gave
the same setup WNS at SS (-48.7 ps, TNS -60.3 ns), but hold WNS of -27.6 ps
at SS and -215.1 ps at FF in functional mode, and 22,860 cells with 586 hold
cells, 43 of them on scan paths only. Its hold figures come from the
divided clock's latency in a two-corner session (`attempts.md`, E7 and E8),
so sign-off's single-corner figures above stand.

## What sign-off failed

Sign-off failed two groups, slack and clocks:

- Functional setup at SS, the intended miss: -48.7 ps, from
  `u_core.u_tables.state[2]` to `u_core.u_histogram.literal_count[396]`.
- Functional hold at every corner on one path of the half-rate domain, from
  `u_output.published_pointer[2]` (coder clock) to `u_output.held` (half-rate
  clock): -3.4 ps at SS, -3.6 ps at TT and -8.0 ps at FF. The stock hold
  repair spent itself on the two-corner session's false misses of the
  half-rate registers (up to -310 ps) and left this one.
- Shift hold at FF on 15 functional D paths timed in shift mode, from the
  status and command crossings' destination registers into `u_bus` and
  `u_command_crossing` registers, worst -3.1 ps
  (`u_status_crossing.dst_data[4]` to `u_bus.block_count[4]`). No scan hop
  misses hold.
- Port skew of the test clock in shift mode at SS: 84.6 ps against the limit
  of 81.4 ps, at 2 of 36 port registers (`u_bus.bus_rdata[26]` and one
  other).

Every other group that ran passed: electrical, parasitics, corners, power,
ir, routing, macros, placement, grid, structure, crossings, constrained,
exceptions and sdc. drc found no violation.

The scan checks' trace fails, as on the image pipeline's baselines, because
the stock stitch keeps each tree and edge apart on 18 ports and makes chains
of 39 to 225 flops against the chain spec's 197, and leaves the 18
dont-touch flops off its chains. The flush passes.

## Picture

`e10_base_placement.png`, drawn by `flow/placement_picture.py`: scan flops
blue, the 107 counted cells red, the two SRAMs grey in the middle.
