# Image pipeline baseline F6 with the second release's flow

The second release changed files that F6's manifest froze: the RTL gained
the netlist drop's `DROP` parameter (default 0), `block.yaml` and
`config.mk` gained the drop's configuration, and `flow/driver.py`,
`flow/post_cts.tcl` and `flow/report_timing.tcl` gained the branch point,
the per-corner timing modes and the replay stage. None of them is meant to
act on the image pipeline's baseline, which has no divided clock, no
lockup latch for the tree stage to join and no corner modes in its
configuration. This record shows that F6's results stand.

## Runs

F6 was built twice in one clean build folder, each time with `make
full-base BLOCK=image_pipeline` (flow, sign-off of timing, layout,
crossings, structure and drc, and the scan checks):

1. from commit e2ab97d, release 1.0's flow files, as a rebuild on a new
   machine, 95 minutes for the flow;
2. from commit 67ffe5e, with the second release's changed files, which
   redid every stage because the RTL's content had changed.

## Comparison

| reading | first build | second build |
|---|---|---|
| instances of `6_final.odb` (name, master, location, orientation) | 95,421 | the same, none differs |
| wired nets of `6_final.odb` (wire geometry) | 48,995 | the same, none differs |
| sign-off figures in `report.json` | 77 | the same 77 values |
| flow report, functional setup at SS | -58.9 ps, TNS -371.1 ps | the same |
| flow report, cells and hold cells | 49,251 and 787 | the same |
| scan checks' counts | 585 and 190 | the same |

The two `6_final.odb` files differ in a few bytes outside the instances and
wires, which the comparison does not explain. Sign-off's figures are those
of release 1.0's F6: functional setup at SS -58.9 ps, functional hold at SS
+25.3 ps and at FF +0.7 ps, functional setup at FF +214.5 ps, shift hold at
FF +0.4 ps, 188,035 um of wire and 6,498.7 um2 of cell area. F6 therefore
stands as the image pipeline's baseline. Its manifest was written again at
commit 37e9fa4, whose `flow/driver.py` and `block.yaml` differ from those of
the second build only by the drop's replay stage and its `replay` entry,
which act on the drop's tool branch alone.

## Not run

The empty-edit ECO of F6 was not run again, since it runs on the nets of
the tool's close in the next `make full BLOCK=image_pipeline`.
