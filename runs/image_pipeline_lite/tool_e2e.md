# Reduced image pipeline, tool branch end to end

## Latest run

The CI run of commit 1c3720d, from a clean clone with an empty HOME (`bash
.ci/run`), passed in 15 minutes while a full-size close used 8 of the
machine's cores. `make test` now runs the 468 unit, specification and check
tests (7.1 minutes) beside the reduced block's flow on 8 cores (about 7
minutes to GDS), and then close (4.9 minutes) beside the four planted faults,
which were all caught. The run of commit 3e1d35a, before the guard's slope
factor and the repair changes, took 14 minutes with the same hold-cell count.

| figure | first snapshot | after close |
|---|---|---|
| hold cells on scan paths (scan checks' count) | | 10 |
| worst shift hold, SS (ps) | 22.1 | 18.4 |
| worst shift hold, FF (ps) | 4.7 | 4.7 |
| worst shift setup, SS (ps) | 279.9 | 279.8 |
| worst functional setup through scan drivers, SS (ps) | 17.2 | 17.6 |
| worst functional hold through scan drivers, FF (ps) | 7.3 | 7.9 |

| step | edits | nets rerouted | DRC | minutes |
|---|---|---|---|---|
| reorder round 1 | 229 | | | 0.2 |
| ECO 1 | 229 | 215 | 0 | 2.7 |
| reorder round 2 | 11 | | | 0.2 |
| ECO 2 | 11 | 8 | 0 | 1.7 |

No hop was left below zero shift hold, no functional slack through a scan
driver ended below its floor, and the trace, flush and count passed. Nine of
the ten counted cells are port buffers of the scan ports, and one is the
HB1xp67 that round 2 added.

## Run of commit 9cf10ca

This is the CI run of commit 9cf10ca, made from a clean clone with an empty
HOME (`bash .ci/run`). It took 23 minutes on this machine: the unit,
specification and check tests (360 tests, 7.2 minutes) ran beside the stock
flow of the tool branch, which took 12 minutes from RTL to GDS on 4 cores;
`close` took 7.3 minutes, the scan checks 0.2, sign-off's constraint checks
0.5 and the four planted faults about 2.5 minutes on 3 jobs.

## Stitch

The stitch put the 744 scan elements into five chains of 148 and 149 (targets
149 and 148). Chain 1 crosses from the pixel tree to the bus tree through one
DLLx1 and holds the 32 falling-edge flops of the bus tree ahead of its rising
ones, with a junction element at the change of edge.

    u_core.u_bus_clk_mux/Y                   fall      32
    u_core.u_bus_clk_mux/Y                   rise     167
    u_core.u_pix_clk_mux/Y                   rise     545

## Close

| step | edits | nets rerouted | DRC | minutes |
|---|---|---|---|---|
| reorder round 1 | 159 | | | 0.2 |
| ECO 1 | 159 | 144 | 0 | 3.3 |
| reorder round 2 | 9 | | | 0.3 |
| ECO 2 | 9 | 9 | 0 | 3.1 |

Round 1 removed three BUFx2 hold cells and added two HB1xp67 cells, one of
them on the hop whose BUFx2 it removed. One hop was left below the hold
margin, at +0.9 ps, because it joins two dont-touch synchronizer stages.

| figure (ps) | routed | after close |
|---|---|---|
| worst shift hold, SS | 16.6 | 24.8 |
| worst shift hold, FF | 0.5 | 0.7 |
| worst shift setup, SS | 279.6 | 280.4 |
| worst functional setup through scan drivers, SS | 14.6 | 14.4 |
| worst functional hold through scan drivers, FF | 1.2 | 1.3 |
| hold cells on scan paths (scan checks' count) | 13 | 12 |

The figures in the first column are the tool's own timing of the routed
block, and those of the second its timing after the last ECO. The hold-cell
count is the scan checks' count against the stitched database. Three
functional slacks through scan drivers ended below the smaller of their first
value and the 5 ps guard margin, all still positive, because the guard prices
the load change at the driver and not the wire that the router lays.

## Checks

    scanchecks trace: PASS: 5 chains, 744 elements, SCANDEF matches .../close/scan.def
    scanchecks flush: PASS: 5 chains shift through at their traced depth (310 cycles)
    scanchecks count: PASS: 12 hold cells on scan paths (10 buffers, 2 delay cells, ...)
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    faults: 4 caught, 0 missed

Sign-off's timing, layout and deck groups were not run on this result, and
`eco` writes no GDS for them.

## Run of 89eb52f, with the measured guard and the electrical checks

`.ci/run` on a clean clone of commit 89eb52f, with an empty HOME and beside
full-size runs on the same machine, passed in 25 minutes: 577 unit,
specification and check tests in 9.9 minutes, the reduced block's flow, its
close, ECO disturbance and scan checks, sign-off's constraint checks, and 4
of 4 planted faults caught. The close made two reorder rounds (167 and 8
edits) and their ECOs (152 and 5 nets, 4.2 and 3.4 minutes, no router
violation), left no hop missing shift hold, read no electrical violation at
any state, and needed no repair ECO.

| figure (close's own timing, ps) | first snapshot | after close |
|---|---|---|
| worst shift hold, SS / FF | 22.1 / 4.7 | 18.4 / 4.8 |
| worst shift setup, SS | 279.9 | 279.8 |
| worst functional setup through scan drivers, SS | 17.2 | 17.1 |
| worst functional hold through scan drivers, FF | 7.3 | 7.9 |

    scanchecks count: PASS: 10 hold cells on scan paths (9 buffers, 1 delay cells, ...); second count 1 (0 stock hold repair, 1 tool cells, 0 same tree latches)
    scanchecks all: PASS: trace pass, flush pass, count pass
    faults: 4 caught, 0 missed

## Earlier run

A run of the same branch at 15:54, before dont-touch elements got their own
scan-enable buffers, counted 18 hold cells on scan paths after the flow and
10 after close, with worst functional setup through scan drivers going from
14.4 to 12.0 ps. Its trial connections had first stopped with ODB-0373 on a
synchronizer's dont-touch net; the trial session now lifts dont-touch, since
it is never written back.

The lite block's counts are too small to judge the 30% bar by; the bar is
judged at full size.
