# Netlist drop baseline D1

D1 is the baseline of the image pipeline's netlist drop (`DROP=1`,
configuration `image_pipeline_drop`): the stock flow with F6's settings at
the image pipeline's period of 780 ps, with the stock stitch, the stock hold
repair and mixed Vt. The drop adds 47 scan flops and removes 51, for 4,927
(`doc/image_pipeline.rst`, Netlist drop).

## Run

`make full-base BLOCK=image_pipeline_drop FLOW_ARGS="--cores 4"` from a
clone at commit debf218 with an empty build folder, beside other full-size
runs on the same 15 cores. Stage times in minutes: synthesis 2.0, floorplan
1.9, global placement 4.5, stitch 0.5, resize and detailed placement 2.8,
tree 29.8, global route 21.5, detailed route 46.6, fill 0.6, final report
4.8, GDS 0.2, report 2.0. Then sign-off of timing, layout, crossings,
structure and drc, and the scan checks.

The image pipeline's manifest, written again at commit 37e9fa4, covers the
drop's configuration files. Against it, the clone that built D1 differs in
`block.yaml` and `flow/driver.py` only, by the drop's `replay` entry and the
replay stage that reads it, both of which act on the drop's tool branch
alone. D1 was then frozen in a manifest of its own,
`blocks/image_pipeline/freeze_image_pipeline_drop.json` (35 files, written
at commit d27432f with `flow/freeze.py write --block image_pipeline
--configuration image_pipeline_drop`). With the clone brought to that
commit, the driver found every stage of D1 up to date except the report
stage, which it ran again in 1.6 min without error. D1's noise run is the
empty-edit ECO on the nets of the drop's close, which `make full
BLOCK=image_pipeline_drop` makes and which has not run yet.

## Figures

Sign-off's figures, read with `flow/baseline_figures.py`. Each cell gives
WNS in ps, TNS in ns and the number of violating endpoints.

| figure | SS | TT | FF |
|---|---|---|---|
| functional setup | -54.6 / -0.14 / 6 | +160.7 / 0.00 / 0 | +242.0 / 0.00 / 0 |
| functional hold | +25.7 / 0.00 / 0 | +11.2 / 0.00 / 0 | -2.4 / -0.00 / 2 |
| shift setup | +128.1 / 0.00 / 0 | +273.0 / 0.00 / 0 | +320.5 / 0.00 / 0 |
| shift hold | +14.0 / 0.00 / 0 | +3.9 / 0.00 / 0 | -2.4 / -0.00 / 3 |

| figure | D1 | F6 |
|---|---|---|
| placed standard cells | 49,604 | 49,251 |
| standard cell area (um2) | 6,516.3 | 6,498.7 |
| total wirelength (um) | 190,690 | 188,035 |
| DRC violations | 0 | 0 |
| electrical check | 13 of 13 items passed | 13 of 13 items passed |
| port skew (ps) | 29.4 | 30.6 |
| scan checks' count, every added scan-only cell | 650 | 585 |
| scan checks' second count, hold repair's own cells | 176 | 190 |

The setup WNS at SS is 7.0% of 780 ps, inside the window of 5 to 10%, so the
period stays. The drop's hold-cell bars are therefore at most 455 cells
(70% of 650) on the specification's count and at most 123 on the second.

## What sign-off failed

    fail setup/func/SS: -0.054646 ns (at least 0), u_pixel.g_plane[1].u_filter.g_level[2].node[57]$_DFF_P_/QN to u_pixel.g_plane[1].u_filter.g_level[4].node[17]$_DFF_P_/D; 6 of 10154 endpoints miss, by 0.1396 ns in all
    fail hold/func/FF: -0.002394 ns (at least 0), u_pixel.g_plane[0].u_lines.g_line[1].ram_wdata[0]$_DFFE_PP_/QN to u_pixel.g_plane[0].u_lines.g_line[1].u_ram/wd_in[0]; 2 of 5233 endpoints miss, by 0.002417 ns in all
    fail hold/shift/FF: -0.002394 ns (at least 0), u_pixel.g_plane[0].u_lines.g_line[1].ram_wdata[0]$_DFFE_PP_/QN to u_pixel.g_plane[0].u_lines.g_line[1].u_ram/wd_in[0]; 3 of 10128 endpoints miss, by 0.003685 ns in all

The setup miss at SS is the intended one. The hold miss at FF lies on a
write data pin of a line buffer's SRAM (`ram_wdata[0]` to `wd_in[0]`), in
both modes. In shift mode it is an endpoint outside the scan paths,
which compare judges in a row of its own. Every other group that ran
passed. The scan checks' trace fails, as on every baseline, because the
stock stitch keeps each tree and edge apart and leaves the dont-touch flops
off its chains; the flush and the count pass.

## Not run

The empty-edit ECO, which gives the noise, runs on the nets of the tool's
close, so it comes with `make full BLOCK=image_pipeline_drop`. The replay of
the full top's SCANDEF onto D1 has not been run.

## Picture

`d1_base_placement.png`, drawn by `flow/placement_picture.py`: scan flops
blue, the 650 counted cells red, the 12 SRAMs grey.
