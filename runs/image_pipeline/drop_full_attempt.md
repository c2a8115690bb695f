# Netlist drop, first full run

`make full BLOCK=image_pipeline_drop` ran from a clean clone of commit
7f21af4 with build/ empty, beside the entropy coder's `make full` of the
same commit and at lower priority. It ended after 5 h 1 min with an error,
because the replay of the full top's close SCANDEF onto the drop refused.

## What ran

| step | D1 (drop, base) | full top, tool branch |
|---|---|---|
| synthesis, floorplan, global placement (minutes) | 3.7, 3.1, 6.6 | 3.2, 2.9, 7.8 |
| stitch, resize and detailed placement (minutes) | 1.1, 4.2 | 1.5 and 1.0, 6.6 |
| tree stage (minutes) | 42.2 | 48.8 |
| global route (minutes) | 34.2 | 37.7 |
| detailed route (minutes) | 59.1 | 63.3 |
| fill, final report, GDS, report (minutes) | 1.2, 10.0, 0.4, 4.5 | 1.0, 8.2, 0.3, 3.9 |

D1 came back to its frozen flow report:

    func slow: setup WNS -54.6 ps, TNS -139.6 ps; hold WNS 25.7 ps, TNS 0.0 ps
    func fast: setup WNS 242.5 ps, TNS 0.0 ps; hold WNS -2.4 ps, TNS -2.4 ps
    cells 49604 (hold cells 822, on scan paths only 176), utilization 71.3%

Its sign-off (timing, layout, crossings, structure and drc) failed only the
slack group, which holds the intended setup miss. The full top's tool branch
read -65.3 ps of functional setup at SS after routing, and its close ran
89.5 minutes: two reorder rounds (3,370 and 478 edits), their ECOs (2,063
and 426 nets) and one local repair ECO (6 nets), with no router session
retried and no hop left missing shift hold.

## The refusal

    error: stitch was refused after 0.5 min: miskolc-scan: error: dont-touch segment of u_config_handshake.dst_data\[125\]$_DFFE_PP_ to u_bus.frame_count\[13\]$_SDFFE_PN0P_ (8 members) has lost member u_config_handshake.dst_data\[125\]$_DFFE_PP_, which no dont-touch element of the new drop holds

`u_config_handshake.dst_data[125]` is still in the drop. The close's SCANDEF
holds it in one dont-touch segment with seven flops up to
`u_bus.frame_count[13]`, and the drop's own grouping of dont-touch nodes no
longer joins it to that segment's dont-touch element. The drop narrows
`FRAME_COUNT` from 32 to 24 bits, which changes the bus flops around the
segment. The replay has no rule for a member that the new drop groups apart,
so it refuses, as it is written to. Whether it should split the segment or
keep the old grouping has not been decided.

## Not run

The drop's tool branch, its close, the finish, their sign-off, D1's
empty-edit ECO and `make compare` did not run. The full top's baseline was
not built, because the drop run needs only its tool branch.
