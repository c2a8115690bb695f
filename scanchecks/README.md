# Scan checks

The scan checks judge the scan chains of a finished ASAP7 block from its OpenROAD database alone. They run in a fresh process, use no part of miskolc-scan, and judge the stock baseline and the tool's result by the same rules. Each check reads the database through a short odb script under `openroad -python` and does the rest in plain Python.

You run them from the repository root:

```
python3 -m scanchecks trace --db FINAL.odb --chain-spec CHAINS.yaml [--scandef scan.def] --out DIR
python3 -m scanchecks flush --db FINAL.odb --trace DIR/trace.json --model SRAM.v --out DIR
python3 -m scanchecks count --db FINAL.odb --stitched STITCHED.odb --chain-spec CHAINS.yaml --out DIR
python3 -m scanchecks all --db FINAL.odb --chain-spec CHAINS.yaml [--scandef scan.def] \
    --stitched STITCHED.odb --model SRAM.v --out DIR
```

Every command prints its progress and ends with one verdict line.

| exit code | verdict | meaning |
|---|---|---|
| 0 | PASS | the check ran and found nothing wrong |
| 1 | FAIL | the check ran and found at least one failure |
| 2 | ERROR | the check could not run (missing file, tool crash, unreadable input, time-out) |

An ERROR is never a pass. The count has no bar of its own, so it passes whenever it runs, and its verdict line gives both counts.

## Chain trace

The trace starts at each chain's scan-in port and follows the bit forward through buffers, delay cells, inverters and lockup latches (DLL, DHL) to the next SI pin, then from that element's QN, until it reaches an output port. Functional loads and output ports that are no chain's scan-out are left behind. The tree of every element and latch is traced back from its CLK pin through buffers, inverters and clock gates to the first other cell's output pin (`u_pix_clk_mux/Y`) or to a port. The edge is the element's own edge, inverted once for each inverter on that path.

A chain fails when:

* it does not reach its own scan-out port, branches, or loops
* its length is not within one of its target
* a hop is rising to falling
* a hop changes tree between elements of one edge without exactly one lockup latch
* a latch is of the wrong kind (a DLL must follow a rising driver, a DHL a falling one), is clocked from another tree than its driver, sits on a falling-to-rising hop or on a port hop, or shares its hop with a second latch
* an element's clock cannot be traced.

The design fails when a scan element is on no chain or on two.

With `--scandef`, each chain is cut into pieces at every latch (STOP at its D pin, START at its Q pin) and at every falling-to-rising junction (STOP at the junction's SI pin, START at its QN pin, junction in neither piece). Each SCANDEF piece `CHAIN_pN` must then have the same START, STOP and members as the traced piece, no more elements than its MAXBITS, and every ORDERED segment traced in its order and consecutively. One partition name must stand for one tree and edge. Names are compared without their backslashes. A FLOATING group may be traced in any order. Without `--scandef` the comparison is reported as not applicable.

The trace writes `trace.json` (used by the flush) and `trace.txt`.

## Flush simulation

The flush writes the final netlist with `write_verilog`, leaving out every master that has only supply pins (taps, fillers, decaps). It simulates the netlist in Icarus with the kit's cell models and the SRAM models that you pass with `--model`. The kit ships RVT models only, so copies for the L and SL flavours are generated under `DIR/models` at run time.

The copies put 0.1 ns on the output of every flop and latch. With zero delay, a flop whose clock passes more buffers than its driver's captures the new bit on the same edge, and a correct chain would then fail.

The testbench holds `scan_en` and `test_mode` at 1, holds every other input at 0, and runs the test clock with a 20 ns period. Each scan-in gets its own phase of a PRBS7 sequence, which has both transitions and runs of up to seven equal bits. Scan-in changes a quarter period after the rising edge and scan-out is sampled a quarter period after the falling edge, so a chain of N elements shows its input after N cycles, or N − 1 when its first element captures on the falling edge. The expected output is inverted when the traced inversion count is odd. A chain fails when any sample in its compare window (at least 160 cycles) differs or is unknown. When the output fits another depth, the message gives that depth, so a chain that passes a bit through two elements in one cycle, or adds a stage, is named as such. A chain that the trace did not follow to its scan-out is not simulated and fails.

A generated case of about 45,000 cells and 6,000 flops took about a minute.

## Hold-cell count

The count reads the final and the stitched databases. A hold cell on a scan path is:

* a buffer, delay cell or inverter that is not in the stitched database (by instance name) and is scan-only, so every load path from its output ends at an SI pin or a scan-out port through buffers, delay cells, inverters and latches
* a lockup latch whose driver element and load element are on one tree, whenever it was added.

Inverters are paired along each hop, nearest the SI pin first, and a pair counts as one cell. An inverter left over on a hop also counts as one cell, under `odd_inverters`. The count gives the total, the count per category (buffers, delay cells, inverter pairs, odd inverters, same-tree latches) and every instance in `count.json` and `count.txt`. Cells added after stitching on a scan path that are not scan-only are listed as not counted.

The same run makes a second count, `second_count` in `count.json` and its own section of `count.txt`. It recognizes cells by the instance names that the stock flow and miskolc-scan give them:

| rule | cells |
|---|---|
| `stock_hold_repair` | cells of the first count named `hold` and digits (`hold13466`) |
| `tool_cells` | cells that are not in the stitched database and whose name begins with `miskolc_`, scan-only or not |
| `same_tree_latches` | the same-tree latches of the first count |

The stock setup repair's isolating buffers (`rebuffer*`), long-wire buffers (`wire*`), slew buffers (`load_slew*`) and the port buffers (`port_buffer_*`) stay out of the second count. Each entry says whether the cell is scan-only. Neither count has a bar in the scan checks. `flow/compare.py` judges each against the baseline's.

## Tests

`python3 -m pytest tests/checks` builds each small netlist of `tests/cases/checks` into a database under `build/checks/tests` and shows every check passing on the good case and failing on a bad one. `tests/checks/large_case.py --out build/checks/large` writes a generated case of about 45,000 cells for timing the checks.
