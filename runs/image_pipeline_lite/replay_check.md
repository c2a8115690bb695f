# Reduced image pipeline, replay of its own close at the branch point

Replay had only run at global placement, on a database without stock
chains, so it could not take the place of the stitch in a tool branch that
starts from the baseline's `3_place.odb`. It now takes the options
`--remove-stock-chains` and `--defer-latch-clocks` and handles the placed
database as the stitch does. To try the path before the full-size netlist
drop, the reduced block's tool branch was built and closed in the worktree
(`flow/driver.py --block image_pipeline_lite --branch tool --cores 3`, then
`flow/post_route.py`, 18.0 minutes for the close on 3 cores beside
full-size runs), and `make e2e-replay` replayed the close's `scan.def` onto
the baseline's `3_place.odb`.

## Result

```
record: {'kept_in_place': 744, 'reordered': 0, 'moved': 0, 'added': 0, 'placed_anew': 0, 'removed': 0, 'total': 744}
chain orders: 5 chains, 0 differ from scan.def
changed pins: 0
trace: scanchecks trace: PASS: 5 chains, 744 elements, SCANDEF matches .../replay_check/replay/scan.def
PASS: 744 elements kept in place, 1642 edits, only scan connections changed
```

| figure | value |
|---|---|
| elements kept in place | 744 of 744 |
| lockup latches kept, added, removed | 1, 0, 0 |
| stock chains taken apart | 732 SI pins, 10 port buffers kept |
| cells moved, new master, missing | 0, 0, 0 |
| cells removed | 24 tie cells, on the SI and SE pins of the 12 dont-touch elements |
| new cells | 19 (one lockup latch and the SE and SI buffers of the dont-touch elements) |
| input pins with another driver, other than SI and SE | 0 |
| macro-adjacent segments, close and replay | 22 and 22, holding 84 and 85 elements |
| time of the check | 26 s |

The first run of the check flagged the 24 tie cells as removed cells that
were no buffers. Once a removed tie cell was allowed when it fed scan pins
alone, 12 were still flagged, because they tied the SE pins of the
dont-touch elements, which the stitch gives SE buffers of their own. The
check now counts SE pins of scan elements as scan ends too.

The close had reordered the chains (its `scan.def` differs from the
stitch's from line 70 on), and the replay took the close's order. The
replay's `scan.def` differs from the close's in one place: the close had
put `u_fifo.entry[89]` next to a macro-adjacent segment beside the same
SRAM, and replay, which rebuilds those segments from the placement, joined
it to the segment. The element order is the same, but that segment is one
member longer and the next reorder may not move the element.

With a connection edit planted in the stitch's edit list that disconnects
one functional D pin, the check failed as it should
(`changed pins: 1, such as u_core.u_bus.bus_rdata\[0\]$_SDFFE_NN0P_/D:
driven by _6423_/Y, now by None`). The plant was not committed.

## Driver stage

The driver's replay stage was run once on the reduced block, with
`replay: image_pipeline_lite` added to its entry in `block.yaml` for the run
alone (`flow/driver.py --block image_pipeline_lite --branch tool --until
stitch --cores 3`, 0.3 minutes). It printed the record and copied it beside
the branch's reports:

```
[flow]   744 elements kept in place, 0 reordered, 0 moved to balance, 0 removed, 0 placed anew, 0 added
[flow]   22 macro-adjacent segments rebuilt; lockup latches 1 kept, 0 added, 0 removed
[flow]   5 chains, largest difference from a target 1
```

With a chain spec whose first two targets were moved by one (`--chains`),
the stage stopped with replay's message:

```
[flow] error: stitch was refused after 0.3 min: miskolc-scan: error: the chain spec has changed: chain chain0 had a target of 149 and now has 150 (log .../tool/stamps/stitch.log)
```

## Not run

The replayed database was not taken through the tree stage, routing or a
close, and no register was added or removed, so balancing, new pieces and
refusals ran only in the unit and specification tests. The full-size drop
(`make full BLOCK=image_pipeline_drop`) has not been run.
