# Second release run of the entropy coder

`make full BLOCK=entropy_coder` ran in one piece from a clean clone of
commit 968fe11 with build/ empty, beside the image pipeline's run of the
same commit on 15 cores. It took 2 h 14 min and ended with compare's
verdict FAIL (3 of 18 bars missed). The baseline rebuilt to E13's frozen
figures: functional setup at SS -66.4 ps, functional hold +27.7 ps at SS and
+3.0 ps at FF, 98,146 um of wire and 3,205.7 um2.

The tool's branch started from the baseline's database after detailed
placement. The stitch put 16 isolating buffers beside elements whose new
scan wire was over 30 um (15 of them chain tails to the scan-out port
buffers), and the close later removed all 16.

| step | minutes |
|---|---|
| synthesis, floorplan, global placement, stock stitch, detailed placement | 6.4 |
| tree stage, base and tool | 16.5 and 16.7 |
| global route, base and tool | 15.2 and 15.0 |
| detailed route, base and tool | 37.6 and 38.9 |
| close (two rounds, three ECOs) | 26.8 |
| ECO 1, ECO 2, local repair ECO | 8.0, 6.5, 6.3 |
| empty-edit ECO of the baseline | 12.8 |

## Bars (`make compare`)

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 16.9, TNS 0, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.0, TNS 0, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 26.7, TNS 0, 0 violating | at least 27.7 (base) | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS -3.0, TNS -18.3, 12 violating | at least -1.9 (base: TNS -5.2, 7 violating) | no |
| hold cells on scan paths, every added scan-only cell | 55 against 107 | at most 74 | yes |
| hold cells on scan paths, hold repair and tool cells | 15 against 43 | at most 30 | yes |
| functional setup, SS (ps) | WNS -62.7, TNS -78,385, 2,170 violating | at least -66.4 (base: TNS -76,599, 2,161 violating) | yes |
| functional setup, FF (ps) | WNS 248.8, 0 violating | at least 234.4 | yes |
| functional hold, SS (ps) | WNS 26.7, 0 violating | at least 27.7 | no |
| functional hold, FF (ps) | WNS 4.8, 0 violating | at least 3.0 | yes |
| shift setup, SS (ps) | WNS 278.7, 0 violating | at least 219.9 | yes |
| shift setup, FF (ps) | WNS 441.9, 0 violating | at least 348.3 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 96,690 | at most 98,162 | yes |
| standard cell area (um2) | 3,203.0 | at most 3,269.8 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

    [compare] FAIL: 3 of 18 bars missed: shift hold on other shift-mode endpoints, SS (ps), shift hold on other shift-mode endpoints, FF (ps), functional hold, SS (ps)

The noise sample is the baseline's empty-edit ECO, which ended with no
router violation (`noise.json`: `router_violations` 0) and gave an
allowance of 0.0 ps on every timing bar. The hold cells on scan paths fell
by 49% and 65%. Sign-off's test-clock port skew at SS reads 85.1 ps on the
tool's result against 83.9 ps on E13 (limit 81.4 ps), which no bar covers.

## Causes of the misses

- Functional hold at SS (and the same endpoint in shift mode at SS), +26.7
  ps against +27.7 ps, on `u_core.stage_extra[7]` to `u_core.extra_code[0]`.
  The launching QN carries 1.04 fF in the tool's result and 1.23 fF in E13,
  because the tool's SI hop from it is shorter than the stock chain's, so its
  clock-to-output is 1.3 ps faster (55.8 against 57.1 ps). The close read
  +26.4 ps there in its first snapshot, so the loss came with the stitch's
  order and not with a close edit. The guard only holds slacks below 5 ps,
  and no cell is added to a functional path to raise a positive slack.
- Shift hold at FF on other shift-mode endpoints, -3.0 ps against -1.9 ps,
  on the D paths of the status and command crossings in shift mode
  (`u_status_crossing.dst_data[8]` to `u_bus.block_count[8]`). The path is
  the same as on E13 cell for cell, and the loss of 1.1 ps is spread over
  the tree and the launching net's extraction. The close does not judge these
  endpoints unless a route behind them changed, and none of these was
  behind a changed route. The empty-edit ECO does not sample a changed
  route on the tree or on these nets, so the allowance is 0.0 ps.

## Branch point and per-stage timing

After the tree stage no functional sink of 3,543 changed its leaf driver,
no clock cell moved, and both lockup latches hang on the leaf net of their
launching element (`flow/branch_diff.py --stage cts`). 563 functional cells
moved and 55 changed master in the tree stage's repair, which both branches
run on different netlists.

Functional timing per stage (`flow/stage_timing.py`, one corner a session,
setup at SS and hold at FF, ps):

| stage | base setup WNS / TNS | tool setup WNS / TNS | base hold WNS | tool hold WNS |
|---|---|---|---|---|
| place | -116.8 / -175,811 | -110.9 / -163,259 | -13.6 | -13.6 |
| tree | -42.7 / -61,062 | -43.6 / -61,549 | 5.6 | 5.1 |
| global route | -19.0 / -24 | -8.2 / -8 | -25.7 | 6.6 |
| detailed route | -66.4 / -76,599 | -63.0 / -78,143 | 3.0 | 4.3 |
| final (before close) | -66.4 / -76,599 | -63.0 / -78,143 | 3.0 | 4.3 |

The driver's check of the corner modes before the tree stage's hold repair
read -163.2 ps of slow hold into the half-rate clock in the modes and with
the corner alone.

## Close

Reorder made 1,328 edits in round 1 and 255 in round 2, and the local
repair ECO added 6 cells. No Vt swap was tried: 70 hops of round 1 had no
slower flavor in the Liberty and 9 were dont-touch hops, and both lockup
latches had no slower flavor. Each ECO held all 396 clock nets through
detailed routing, with no clock net rerouted and no DRC violation.

| ECO | nets touched | nets whose routing changed | clock nets changed | minutes |
|---|---|---|---|---|
| eco1 | 1,131 | 1,142 | 0 | 8.0 |
| eco2 | 249 | 250 | 0 | 6.5 |
| repair1 | 12 | 12 | 0 | 6.3 |

Behind the changed routes, 3,237 endpoints were timed after the local
repair ECO. 814 lost against the first snapshot, every one a functional
setup loss at SS, which no order-keeping fix mends. The largest was 4.9 ps
(`u_core.u_histogram.literal_count[1587]`, -32.3 against -27.4 ps, after
ECO 2); the block's worst functional setup at SS still rose from -63.0 to
-62.7 ps.

    worst functional setup through scan drivers, slow       -63.0      -62.7
    worst functional hold through scan drivers, slow         26.4       26.7
    worst functional hold through scan drivers, fast          4.3        4.8

## Picture

`r2_tool_placement.png` (from `flow/placement_picture.py`): scan flops blue,
the 55 counted hold cells red, lockup latches green.
