# Release 1.0 run of the full-size image pipeline

`make full BLOCK=image_pipeline` ran in one piece from a clean clone of
commit 3a583a3 with build/ empty, on 15 cores shared with the entropy
coder's baseline attempts. It took 3 h 47 min (wall clock from `/usr/bin/time`).
The baseline F6 (stock flow with `POST_GRT_SLEW_MARGIN = 30`) and the tool's
branch ran side by side after the shared stages.

| step | minutes |
|---|---|
| tree stage, base and tool | 29.5 and 31.6 |
| global route, base and tool | 18.3 and 23.1 |
| detailed route, base | 40.5 |
| close (two rounds, three ECOs) | 49.5 |
| ECO 1, ECO 2, local repair ECO | 15.1, 14.2, 13.6 |
| empty-edit ECO of F6 | 44.5 |

## Bars (`make compare`)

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

    [compare] FAIL: 3 of 16 bars missed: shift hold, FF (ps), functional setup, FF (ps), functional hold, SS (ps)

F6 passed sign-off's electrical check (13 of 13 items) with setup WNS at SS
of -58.9 ps (7.6% of 780 ps), so the period stays. The close made no Vt swap.

## Causes of the misses

- Shift hold at FF, -0.16 ps on `u_config_handshake.dst_data[212]` to
  `u_pixel.coef[212]/D`, a functional D path timed in shift mode. No edit
  named it. The ECO disturbance record shows the clock net `bus_gclk`
  rerouted by the local repair ECO, which took the worst hold through that
  tree from +0.10 to -0.16 ps at FF. Close judges scan hops, not D paths in
  shift mode, and does not repair a disturbed clock net.
- Functional setup at FF, 208.0 ps against 214.5 ps, on the input path from
  `bus_addr[0]` to `u_bus.bus_rdata[3]`. The flow's report read 208.9 ps on
  the tool's routed branch before close, so the stock tree and the port
  budget on that branch set it, as for hold at SS.
- Functional hold at SS, 13.8 ps against 25.3 ps on `in_data[0]` to
  `u_pixel.stage_pixel[0]`, the cause recorded for the fourth close (the
  capture leaf's place in the stock tree against the port budget's
  mean-arrival reference).

## Pictures

`r1_base_placement.png` and `r1_tool_placement.png`: scan flops blue, hold
cells on scan paths red, lockup latch green.
