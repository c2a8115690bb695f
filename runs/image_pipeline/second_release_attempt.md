# Second release run of the image pipeline (not finished)

`make full BLOCK=image_pipeline` started from a clean clone of commit 968fe11
with build/ empty, beside the entropy coder's run of the same commit. It did
not run through, and its result is not a judged one, for two reasons.

- The out-of-memory killer stopped the baseline's detailed route after 18.5
  min (14 GB) while both blocks' flows and the test command shared the
  machine's 47 GB. `make full` then finished the tool's close and stopped.
  The baseline was run on from its routing stage with `make baseline`,
  `make baseline-signoff` and `make base-checks`, and the tool's result with
  `make tool-finish`, `make tool-signoff` and `make compare NOISE_RUNS=`, all
  in the same clone. The empty-edit ECO (the noise run) was not run.
- Every ECO of the close met DRT-1231 on one pin, and its retry in the same
  OpenROAD session broke the routing (below). The result ends with 3,950
  router violations.

| step | minutes |
|---|---|
| synthesis, floorplan, global placement, stock stitch, detailed placement | 9.2 |
| stitch | 0.4 |
| tree stage, base and tool | 18.7 and 21.2 |
| global route, base and tool | 15.4 and 13.8 |
| detailed route, tool; base after the restart | 34.3; 20.8 |
| close (two rounds, three ECOs) | 187.4 |
| ECO 1, ECO 2, local repair ECO | 55.0, 61.0, 62.4 |

## Stitch and branch point

The stitch put 27 isolating buffers beside elements whose new scan wire was
over 30 um, 23 of them on chain tails of 36 to 231 um. After the tree
stage, 8 of 4,943 functional sinks had another leaf driver than in the
baseline and one clock cell had moved, as in the trial of the branch point,
and the lockup latch hung on its launching element's leaf net
(`flow/branch_diff.py --stage cts`).

Functional timing per stage (`flow/stage_timing.py`, one corner a session,
setup at SS and hold at FF, ps):

| stage | base setup WNS / TNS | tool setup WNS / TNS | base hold WNS | tool hold WNS |
|---|---|---|---|---|
| place | -173.6 / -12,927 | -173.6 / -7,642 | -14.3 | -14.3 |
| tree | -73.1 / -471 | -75.6 / -2,365 | 4.8 | 5.1 |
| global route | -26.1 / -227 | -30.1 / -280 | -25.0 | 7.6 |

The buffers took the placed database's setup WNS at SS to the baseline's,
but the tree stage's repair still ended with five times the baseline's TNS.
Its setup repair started from 2,035 violating endpoints against 1,832 and
ran about half as many passes before it stopped (the stock repair's own
rule). The worst endpoint at its start was an SE pin at -1041.4 ps against
-957.9 ps: the stitch had hung the 12 SE buffers of the dont-touch
synchronizers on the scan-enable port's own net, 150 to 190 um from the
port buffer at the die corner, where the baseline's port net had one load.
The stitch now joins such loads to the nearest branch of the enable tree;
that fix has not run at full size.

## Close

    step           folder     edits  touched  rerouted  retried   DRC  minutes
    reorder 1      round1      3294        -         -        -     -      1.5
    ECO            eco1        3294     2057      2057        1    17     55.0
    reorder 2      round2       427        -         -        -     -      1.4
    ECO            eco2         427      380       380        1  3776     61.0
    ECO            repair1       35       14        14        2  3950     62.4

In ECO 1 the router stopped with DRT-1231 on one pin in its third pass. The
retry destroyed that net's wire and routed again in the same session, which
began from 11,421 violations, rerouted 31,903 nets and ended with 17. ECO 2
read 4,241 violations after its first pass, before any retry, and ended with
3,776, of which 3,727 are beside a held clock net (2,663 shorts); two rounds
of routing the 2,302 signal nets that they name again left the count
unchanged. Every ECO held all 563 clock nets, so the clock wires themselves
did not change. The cause in the router is not found; the retry is to move
to a fresh session.

Reorder tried a Vt swap on 255 hops in round 1 and 17 in round 2 and took
none, because no swap saved a cell (184 hops had no slower flavor). The
scan checks passed (24 chains traced and flushed at their depth) and counted
117 and 51 hold cells on scan paths against the baseline's 585 and 190; 4
of the stitch's isolating buffers are among them.

    figure (ps)                                             first      final
    worst shift hold, slow                                   22.5       17.6
    worst shift hold, fast                                   -0.3        3.4
    worst functional setup through scan drivers, slow       -68.5      -63.1
    worst functional hold through scan drivers, slow         26.9       27.3
    worst functional hold through scan drivers, fast          0.5        0.4

## Sign-off

The baseline, rebuilt from its routing stage, gave F6's figures again:
functional setup at SS -58.9 ps, 188,040 um of wire, 585 and 190 hold cells
on scan paths, and sign-off failed setup alone. The tool's finished result
failed sign-off on four groups. No noise run exists, so `make compare`
refused (`--noise-runs names no run`), and the figures below are sign-off's
alone.

| figure | baseline (F6) | tool's result |
|---|---|---|
| functional setup, SS (ps) | -58.9, 12 endpoints | -63.1, 15 endpoints |
| worst hold over all modes and corners (ps) | +0.4 | +0.4 |
| total wirelength (um) | 188,040 | 181,660 |
| standard cell area (um2) | 6,498.7 | 6,457.2 |
| router's rule check | pass | 27 of 29 items fail, beside clock nets |
| drc deck (36 of 169 windows) | pass | 4 rules fail (M2.S.6, M3.S.6, M4.S.2, V4.S.1-2-3) |
| electrical | pass | slew over 0.32 ns on 55 SE pins (worst `u_pixel.u_fifo.entry[158]`, 0.398 ns at SS) |

    FAIL  slack        35 of 36 items passed, 203 s
            fail setup/func/SS: -0.063051 ns (at least 0), u_pixel.g_plane[1].u_filter.g_level[2].node[39]$_DFF_P_/QN to u_pixel.g_plane[1].u_filter.g_level[4].node[17]$_DFF_P_/D; 15 of 10175 endpoints miss

Functional setup at SS misses by 4.2 ps on the same endpoint as F6, which
the tree stage's repair left at -70.7 ps on the tool's branch against
-69.4 ps on F6. The slew misses on the SE pins have not been traced to
the scan-enable port net's extra loads or to the rerouting; both are open.

## Picture

`r2_tool_placement.png` (from `flow/placement_picture.py`): scan flops blue,
the 117 counted hold cells red, the lockup latch green.
