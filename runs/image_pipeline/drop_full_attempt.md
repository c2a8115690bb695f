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
segment. The replay had no rule for a member that the new drop groups apart,
so it refused.

## Cause of the refusal

A probe outside the flow read the close's SCANDEF, the full top's and the
drop's stitch-point netlists, and both placements. All eight members are in
the drop, with the same dont-touch flags (`*sync_stage*`) and the same
synchronizer (`req_sync_stage[0]`, `req_sync_stage[1]`, `acknowledge`).

| member | dont-touch | beside the SRAM, full top | beside the SRAM, drop |
|---|---|---|---|
| `dst_data[125]`, `[149]`, `[146]` | no | yes | yes |
| `dst_data[145]` | no | yes, 2.37 um | no, 3.12 um |
| `req_sync_stage[0]`, `[1]` | yes | no | no |
| `acknowledge`, `frame_count[13]` | no | no | no |

The drop's placement moved `dst_data[145]` past the 3.0 um adjacency limit,
so the four-flop macro run that the segment took at stitch split, and the
stitch's grouping joins only the node beside the synchronizer. Nothing was
lost, so the refusal was false. The stitch and reorder now record the macro
runs that a dont-touch segment takes (`macro_ends` in the SCANDEF), and the
replay keeps such a segment whole in its old order when the record holds
what the new grouping leaves out (`doc/spec.rst`, sections SCANDEF and
Replay), with unit and specification tests. The SCANDEF of this run has no
record, so it still refuses. The same probe, with the record
`macro_ends 4 0` added by hand to that segment, replays the full top's
SCANDEF onto the full top's own netlist (30 kept segments, none removed or
added), and on the drop refuses on a genuine case:

    dont-touch segment of u_bus.frame_count\[31\]$_SDFFE_PN0P_, u_bus_reset.sync_stage\[0\]$_DFF_P_, u_bus_reset.sync_stage\[1\]$_DFF_P_ and u_bus.frame_count\[28\]$_SDFFE_PN0P_ has lost member u_bus.frame_count\[31\]$_SDFFE_PN0P_

The drop narrows the frame counters from 32 to 24 bits, which removes
`frame_count[24]` to `[31]`, and the close put two of them beside the bus
reset synchronizer. The replay's rules refuse a drop that removes a member
of a dont-touch segment, so the frozen drop cannot replay at full size. A drop that the replay can take must leave every member
of the close's dont-touch and synchronizer segments in place.

## Not run

The drop's tool branch, its close, the finish, their sign-off, D1's
empty-edit ECO and `make compare` did not run. The full top's baseline was
not built, because the drop run needs only its tool branch.
