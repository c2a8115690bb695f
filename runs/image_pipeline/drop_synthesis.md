# Netlist drop, synthesis with DROP at 0 and 1

The drop's RTL must leave the frozen baseline's netlist as it is when `DROP`
is 0. Each netlist below is the flow's own synthesis (`flow/driver.py --block
CONFIGURATION --branch base --until synth --cores 4`, 2.1 to 2.7 minutes for
the full top). The first release's sources were taken with `git archive` of
commit e2ab97d into a folder under `build/`, and synthesized there.

## First attempt

The first version of the drop added a parity bit to each line-buffer word,
with a check, a parity test bit in `CONTROL` and a fourth `STATUS` flag. That
needed three new ports on `line_window` and a few expressions that the
frontend left in the netlist as cells with a constant input. With `DROP` at 0
its netlist had the same 4,943 flop and SRAM instances, under the same names
and masters, and a Yosys equivalence check proved it equal to the first
release's, but the mapped logic differed:

```
cells: 44935 and 44162, masters 131 and 126
sequential and macro instances: 4943 and 4943, only in first 0, only in second 0
instances with the same name, master and connections: 614
```

Synthesizing the first release's sources from a second folder, and again with
three blank lines added to four files, gave its netlist line for line, so
neither the path nor the line numbers move the result. Removing the extra
cells alone still left 44,344 cells. The canonical RTLIL then held the same
cells and differed only by new wires and their connections (the three ports
of `line_window` and one wire of `pixel_pipeline`), and that was enough to
change ABC's mapping. The parity feature was therefore replaced by changes that need no
new port, and the drop's own logic now sits in generate blocks or in
conditions that the frontend folds.

## Result

| netlist | instances, flops and SRAMs included | rising flops | falling flops | SRAMs |
|---|---|---|---|---|
| first release, `image_pipeline` | 44,935 | 4,899 | 32 | 12 |
| this RTL, `DROP` 0, `image_pipeline` | 44,935 | 4,899 | 32 | 12 |
| this RTL, `DROP` 1, `image_pipeline_drop` | 44,712 | 4,895 | 32 | 12 |
| first release, `image_pipeline_lite` | 4,120 | 712 | 32 | 2 |
| this RTL, `DROP` 0, `image_pipeline_lite` | 4,120 | 712 | 32 | 2 |

With `DROP` at 0 both tops' `1_2_yosys.v` equal the first release's once the
`src` attributes (paths and line numbers) are stripped: every instance has the
same name, master and connections. `1_synth.odb`, which floorplanning reads,
and `1_synth.sdc` are the first release's byte for byte (the full top's
`1_synth.odb` has SHA-256 `09763b94360994549de3...` in both, the reduced
top's `9efa538d3280480e1c09...`). A
Yosys equivalence check of the two full-size netlists, with the kit's Liberty
functions, the numbered wires hidden so that only flops, SRAM pins and ports
are matched, proved all 21,084 `$equiv` cells in 7 minutes. The same check
on a copy in which one `NAND2x1_ASAP7_75t_R` was made an `AND2x2_ASAP7_75t_R`
left 30 cells unproven.

With `DROP` at 1 the flop instances differ from the first release's by 47
added and 51 removed:

| flops | removed | added |
|---|---|---|
| `u_bus.g_drop.scratch[31:0]` | | 32 |
| `u_bus.frame_count[31:24]` | 8 | |
| `u_pixel.frame_count[31:24]` | 8 | |
| `u_status_handshake.dst_data[34:24]`, then `[26:24]` | 11 | 3 |
| `u_pixel.g_plane[p].u_lines.even_pixel[7:0]` | 24 | |
| `u_pixel.g_plane[p].u_lines.g_line[l].g_local_capture.read_capture` | | 12 |

The 4,927 scan flops lie within the 4,907 to 4,955 that the chain spec's 24
targets can take within one flop each.

## Frozen files

`make freeze-check` fails on this branch. For `image_pipeline` it reports
the four changed RTL files (`bus_registers.sv`, `image_pipeline.sv`,
`line_window.sv`, `pixel_pipeline.sv`), `flow/block.yaml`, `flow/config.mk`
and `flow/driver.py` as changed, and `design_drop.json` and
`signoff/image_pipeline_drop.toml` as new. For `entropy_coder` it reports
`flow/driver.py`. The driver passes `DESIGN_NICKNAME` beside `DESIGN_NAME`,
which for every earlier configuration is the value that `config.mk` gave it,
and it reads a scan flop count only where `block.yaml` gives one. The
manifests have not been written again. The driver's stamps of an existing
baseline also go out of date, because the synthesis stage now records
`VERILOG_TOP_PARAMS` (empty for every earlier configuration) and later stages
record the bytes of `1_2_yosys.v`, so a later run of the baseline stages
repeats them from the same `1_synth.odb`.

## Not run

The drop has not been taken past synthesis: no floorplan, placement, stitch,
routing or sign-off, and no replay of release 1.0's SCANDEF onto it. The
entropy coder's synthesis was not repeated with the new driver.
