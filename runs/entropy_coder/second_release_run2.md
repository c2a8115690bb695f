# Second release run of the entropy coder, commit 31cef77

`make full BLOCK=entropy_coder` started from a clean clone of commit 31cef77
with build/ empty, beside the image pipeline's run of the same commit on 15
cores. The run did not go through in one piece, for two reasons of the flow
and not of the tool, and was resumed in the same clone.

- The tool branch's global route stopped after 0.2 min with FLW-0954: the
  check that both corner modes hold the same constraints compared
  `write_sdc`'s header, whose time stamps fell one second apart (16:41:25
  and 16:41:26). `make full-tool-finish` was started again in the same
  clone; its stamps kept the tree stage, and global route passed.
- Four detailed routes then ran at once (both blocks, both branches) with
  9 GB of the machine's 47 GB left, so the tool branch's detailed route
  was stopped by hand and started again once the image pipeline's two
  routes had ended. The baseline's own `make full` ran on through its
  sign-off and scan checks.
- Once the close had ended, `make noise`, `make noise-signoff` and `make
  compare` were run in the same clone, as `make full` runs them.

The check now leaves comment lines out (known issue 36). No input of any
stage changed between the stop and the restart.

| step | minutes |
|---|---|
| synthesis, floorplan, global placement, stock stitch, detailed placement | 6.5 |
| stitch | 0.3 |
| tree stage, base and tool | 18.2 and 18.1 |
| global route, base and tool | 17.2 and 21.9 |
| detailed route, base and tool | 33.7 and 26.5 |
| close (two rounds, three ECOs) | 39.2 |
| ECO 1, ECO 2, local repair ECO | 11.1, 10.2, 9.1 |
| empty-edit ECO of the baseline | 19.7 |

## Bars (`make compare`)

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 18.2, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.4, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 27.6, 0 violating | at least 27.7 (base) | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS -2.0, TNS -8.5, 8 violating | at least -1.9 (base: TNS -5.2, 7 violating) | no |
| hold cells on scan paths, every added scan-only cell | 55 against 107 | at most 74 | yes |
| hold cells on scan paths, hold repair and tool cells | 16 against 43 | at most 30 | yes |
| functional setup, SS (ps) | WNS -54.7, TNS -70,312, 2,164 violating | at least -66.5 (base: WNS -66.4, TNS -76,599, 2,161 violating) | yes |
| functional setup, FF (ps) | WNS 257.0, 0 violating | at least 234.3 | yes |
| functional hold, SS (ps) | WNS 27.6, 0 violating | at least 27.7 | no |
| functional hold, FF (ps) | WNS 4.6, 0 violating | at least 3.0 | yes |
| shift setup, SS (ps) | WNS 276.1, 0 violating | at least 220.0 | yes |
| shift setup, FF (ps) | WNS 443.1, 0 violating | at least 348.3 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 96,587 | at most 98,166 | yes |
| standard cell area (um2) | 3,205.8 | at most 3,269.8 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

    [compare] FAIL: 3 of 18 bars missed: shift hold on other shift-mode endpoints, SS (ps), shift hold on other shift-mode endpoints, FF (ps), functional hold, SS (ps)

The baseline rebuilt to E13's frozen figures. Its empty-edit ECO ended with
no router violation and no clock net rerouted, and gave allowances of 0.0
to 0.1 ps on the timing bars and 20.6 um on wirelength. The hold cells on
scan paths fell by 49% and 63%. Sign-off's tool result fails its slack
group (the functional setup miss that the baseline has by design, and the
two hold rows above) and its clocks group (test-clock port skew at SS, as
on E13).

## Causes of the misses

The three misses are 0.1 ps each, against about 1 ps in the run of commit
968fe11. Each is the second attempt at its bar.

- Functional hold at SS (and the same endpoint in shift mode at SS), +27.6
  ps against +27.7 ps. Sign-off's worst path is `u_core.stage_extra[7]` to
  `u_core.extra_code[0]` in the tool's result (+27.6 ps) and
  `u_core.stage_extra[11]` to `u_core.extra_code[4]` in E13 (+27.7 ps),
  where the tool's result reads +29.0 ps. The first path reads +28.9 ps in
  E13, so it lost 1.3 ps, the same loss from a lighter SI load on its
  launching QN that the run of commit 968fe11 showed. The guard only holds
  slacks below 5 ps, and no cell is added to a functional path to raise a
  positive slack.
- Shift hold at FF on other shift-mode endpoints, -2.0 ps (8 endpoints)
  against -1.9 ps (7), on the functional D paths of the crossings in shift
  mode. The tool's worst is `u_command_crossing.response[28]` to
  `u_command_crossing.src_response[28]`, E13's `u_status_crossing.dst_data[8]`
  to `u_bus.block_count[8]`. No changed route of the close lies behind
  them, and the noise run gives no allowance for them.

## Branch point and per-stage timing

After the tree stage no functional sink of 3,543 changed its leaf driver, no
clock cell moved, and both lockup latches hang on the leaf net of their
launching element (`flow/branch_diff.py --stage cts`).

Functional timing per stage (`flow/stage_timing.py`, one corner a session,
setup at SS and hold at FF, ps):

| stage | base setup WNS / TNS | tool setup WNS / TNS | base hold WNS | tool hold WNS |
|---|---|---|---|---|
| place | -116.8 / -175,811 | -110.9 / -163,259 | -13.6 | -13.6 |
| tree | -42.7 / -61,062 | -43.6 / -61,549 | 5.6 | 5.1 |
| global route | -19.0 / -24 | -8.2 / -8 | -25.7 | 6.6 |
| detailed route | -66.4 / -76,599 | -55.0 / -69,961 | 3.0 | 4.6 |

## Stitch and close

The stitch put 16 isolating buffers beside elements with functional loads
and long new scan wires, and 18 SE buffers beside the dont-touch
synchronizers, which now hang on the enable tree's branches instead of the
port's own net. The close removed all 16 isolating buffers and added one
of its own in the local repair ECO, for `u_core.u_run_length.token_symbol[3]`
(setup at SS -6.5 ps against a floor of -3.5 ps).

Reorder made 1,219 edits in round 1 and 198 in round 2, and the local
repair ECO 35. No Vt swap was tried: 70 hops of round 1 and 9 of round 2
had no slower flavor in the Liberty, 9 were dont-touch hops, and both
lockup latches had no slower flavor.

| ECO | nets touched | nets whose routing changed | clock nets changed | router violations | DRT-1231 attempts | minutes |
|---|---|---|---|---|---|---|
| eco1 | 1,022 | 1,032 | 0 of 396 | 0 | 0 | 11.1 |
| eco2 | 192 | 192 | 0 of 396 | 0 | 0 | 10.2 |
| repair1 | 14 | 14 | 0 of 396 | 0 | 0 | 9.1 |

No ECO met DRT-1231, so the new session after such a stop did not run here.
The disturbance record found 13 nets changed without an edit in ECO 1 (10
with new shapes, +0.7 um) and none in the other two; their worst change was
-0.75 ps of setup and -2.15 ps of hold at SS, on nets with 341 ps of hold.
Behind the changed routes, 3,431 endpoints were timed after the local repair
ECO, and 1,395 were below the smaller of their first value and 5 ps, every
one a functional setup loss at SS, which no order-keeping fix mends; the
block's worst functional setup at SS still rose from -55.0 to -54.7 ps.

## Picture

`r3_tool_placement.png` (from `flow/placement_picture.py`): scan flops blue,
the 55 counted hold cells red, lockup latches green.
