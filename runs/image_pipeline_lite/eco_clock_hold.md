# Reduced image pipeline, clock nets through an ECO route

The question was how to keep the router off the clock nets during an ECO. The
runs below used the routed tool branch of the reduced block at commit e2ab97d (`make e2e-flow
CORES=4`, 6_final.odb, 81 clock nets, 4,271 routed signal nets) on 4
threads, beside full-size runs of other work on the same machine. Each one
destroyed the wires of the 744 nets that load an SI pin and rerouted them as
the empty-edit ECO does, then compared every net's wire shapes with the
input. The three mechanisms were driven by a scratch script outside the
repository, and the one kept is the one that `eco` now runs.

## What was tried

| hold of the clock nets | clock nets changed | other non-scan nets changed | router violations | detailed route (s) |
|---|---|---|---|---|
| none (the ECO as it was) | 6 | 12 | 0 | 353 |
| special wiring (SWire copy of each wire, net made special) | crashed | | | |
| FIXED first path | 0 | 4 | 0 | 258 |

Without a hold the router moved the tree roots and the clock mux nets:
`clknet_0_test_clk`, `clknet_0_u_core.bus_gclk`, `clknet_0_u_core.pix_gclk`,
`test_clk`, `u_core.bus_gclk` and `u_core.pix_gclk`. No edit named any of
them.

Special wiring, the way that sign-off's ECO notes describe for a scratch
session from the DEF, fails in a session from the .odb. The held nets kept
their route guides, so the router stopped on each of them:

```
[ERROR DRT-0218] Guide is not connected to design for net clknet_4_9_0_u_core.bus_gclk
```

With the guides taken off, routing ended, but writing the result back
failed and the process died:

```
[ERROR DRT-0300] Preferred access point is not found
malloc_consolidate(): unaligned fastbin chunk detected
```

The router also destroys the wire of every net whose first path is not
FIXED when it writes back, so the special copy would not have kept the
net's own wire either. It reads a wire's type from the first path alone, and
skips such a net when it writes back. The kept mechanism therefore puts a
one-point FIXED path in front of each clock wire (dbWire append, which
renumbers the junctions) and attaches an exact copy of the wire again after
routing. The copy compared equal to the input opcode for opcode on all 81
nets.

## Checks of the result

Both the run without a hold and the FIXED run read 0 violations from the
router's own report. A bare `drt::check_drc` in a fresh session gave 60
markers on each, the same 60 on both, 39 of them also among the 42 that it
gives on the input, which the router had left clean. These are the tile-edge
markers that sign-off's routing check leaves out; that check was not run on
either result.

The directed test (`make eco-clock`) puts an HB1xp67 on a free site under
`clknet_leaf_27_u_core.pix_gclk` on the SI net of
`u_core.u_pixel.shift[2]`. Of the free sites for that cell, 1,131 have a
signal pin under clock metal on M1 or M2. The ECO moved the cell one site to
the left, rerouted the 2 edited nets with 0 violations (103 s with extraction), and left
all 81 clock nets unchanged. With the step that moves new cells taken out of
a copy of the tool, the test failed as it should:

```
[clock hold] cell at [34506, 35910], target site (34506, 35910)
FAILED tests/eco/test_clock_hold.py::test_the_new_cell_goes_to_a_site_clear_of_clock_wires
```

The clock nets stayed unchanged in that run too, so the test shows the
placement rule failing but not the hold: an ECO of 2 nets does not move a
clock net here even without the hold. Only the 744-net runs above show the
hold at work.

## The close with the hold

`make e2e-close CORES=4` at commit d4c28eb took 17.5 minutes under a load of
about 25 on 15 cores. Its three ECOs changed the routing of 174, 27 and 2
nets, no clock net among them, and each ended with 0 router violations. The
scan checks passed with 10 hold cells on scan paths (9 port buffers), and
sign-off's constraint checks passed. The endpoint check timed 694 endpoints
behind the changed routes and took one for a loss: the SI pin of a hop that
round 1 had given a new driver, timed at 5.0 ps against 42.7 ps on its old
one. It added a hold cell there. Commit 407446b leaves such hops to the hop
rules, and the close has not been run again since.

## Not run

No full-size ECO has run with the hold, so known issues 1 and 25 are not
yet re-measured. Sign-off's routing check and its drc group were not run on
these results.
