# Reduced image pipeline, tool branch from the baseline's placed database

The tool branch of commit d0c0e4a starts from the baseline's `3_place.odb`,
with the stock stitch, stock design repair and legalization done, instead of
running its own repair, legalization and tree from global placement. It was
run in the worktree with `make e2e-flow e2e-close CORES=4`, then `make
e2e-branch`, while full-size runs and this branch's unit tests shared the
machine's 15 cores (load average 15 to 20).

## Stitch

The stitch took the stock chains apart and kept the ten port buffers of the
scan ports:

```
stock chains: 732 SI pins, 0 scan-out ports and 0 scan-only buffers to take away, 10 port buffers kept
19 new cells placed in free sites, 1.35 um from their nets' point at most
check_placement found no violation after the edits
```

The baseline's design repair had put no buffer on a stock scan hop of this
block, so no buffer was removed. The 19 new cells are one lockup latch and
the SE and SI buffers of the dont-touch elements. `post_cts.tcl` joined the
latch to its launching element's leaf net (`FLW-0919 ... 1 lockup latch
clock pins joined`) and joined none on the baseline.

## Tree

`flow/branch_diff.py` compared both branches after the stitch and after the
tree stage (`tests/flow/test_branch_point_lite.py`, 4 of 4 passed).

| figure | after stitch | after tree |
|---|---|---|
| functional cells compared | 4,808 | 5,006 |
| moved, new master, missing | 0, 0, 0 | 69, 3, 42 |
| functional sinks | 746 | 746 |
| sinks whose leaf driver differs | 0 | 0 |
| clock cells, base and tool | 0, 0 | 69, 69 |
| clock cells moved or in one branch only | 0 | 0 |
| lockup latches on their launching leaf net | 0 of 1 | 1 of 1 |

The tree is the baseline's. The differences after the tree stage come from
its timing repair, which sees the restitched scan nets: hold cells of other
numbers and places (`hold577` and on in the baseline, `hold513` and on in
the tool branch), three resized buffers and 69 cells that the following
detailed placement moved.

## Functional timing per stage

From `flow/stage_timing.py --stages place,cts`, setup at SS and hold at FF,
in ps:

| branch | stage | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|---|
| base | place | 12.2 | 0.0 | -12.8 | -384.4 |
| base | cts | 3.2 | 0.0 | 5.1 | 0.0 |
| tool | place | -12.3 | -12.3 | -13.7 | -372.0 |
| tool | cts | 5.7 | 0.0 | 5.1 | 0.0 |

At the branch point the tool's order loses 24.5 ps of setup on
`u_pixel.width[3]` to `u_pixel.y[9]`, because that flop's QN net now also
carries a longer SI hop (6.0 fF). No design repair runs between the stitch
and the tree stage's timing repair, which recovers it. The later stages of
the baseline were not run, so grt, route and final are not compared.

## Close

| figure | value |
|---|---|
| close | 10.2 min, 2 ECOs, DRC 0 after each |
| hops missing shift hold after the close | 0 |
| worst shift hold, SS and FF (ps) | 20.5, 0.2 |
| electrical violations on scan nets | 0 |
| hold cells on scan paths (scan checks' count) | 17 |
| second count | 1 |
| trace, flush, count | pass |
| sign-off constraint checks | pass |

The count now starts from the baseline's stock-stitched `3_3_place_gp.odb`
on both branches, so the 10 port buffers, the stock hold repair's `hold570`
and the 6 SI buffers of the dont-touch elements count. Counted from the
tool's own stitched database as before, the SI buffers would not count (11).

## Time

| run | flow to the report | route stage |
|---|---|---|
| tool branch from global placement (commit e2ab97d) | 15.4 min | 6.4 min |
| baseline through placement, then tool branch beside the baseline's tree | 20.5 min | 11.6 min |

Both runs did the same stages in series, and the baseline's tree stage
(1.1 min) ran beside the tool's. The router's CPU time grew from 1,223 s to
1,437 s, and the rest of the difference comes from the load. The planted
faults and a clean-clone `.ci/run` were not run.
