# Entropy coder baseline E16

E16 is the entropy coder's frozen baseline from commit c5aa059 on. It is
E14's stock flow, with the same period (814 ps), settings and repair, on the
coder's RTL after one more fix. E14 was laid out from the RTL before it, so
it no longer describes the block.

## Why E14 was replaced

A command written inside a block while `ENABLE` is 0 must run inside the
block, and the block must go on with the tables as the command left them.
`coder_core.sv` let such a command start only in a cycle where the coder saw
`ENABLE` at 0 with no run in flight. A run counts as in flight until the bit
packer takes it, and the packer takes nothing while the output FIFO is full.
With `out_ready` low at the pause, the command could not start, and once
`ENABLE` came back it fell under the rule for an open block with `ENABLE` at
1. It then ran after the block's end, and the rest of the block was coded
with the old tables.

A flop (`paused_command`) now holds a command that the coder has seen inside
an open block with `ENABLE` at 0, from that cycle until the command starts
or is withdrawn. While it is set the input stays closed, and the command
starts once the packer has taken every closed run, whatever `ENABLE` does.
The flop is set only while the engine is idle, so it does not stay set
across the command that it let start.

The bench's new run `stalled_pause` clears a literal's code inside a block
with the output stalled, and sets `ENABLE` again 0, 3 and 40 bus cycles
later. On the RTL before the fix it fails in Verilator and Icarus, at all
three delays:

    FAIL at 11075.4 ns: WRITE_LENGTH still pending 200 cycles after the output moved
    FAIL at 11105.0 ns: word 15 is last 0 data cfeefbf6, expected last 0 data cf803bf6

With the fix it passes, and so do the 13 earlier runs in both simulators.

The new flop makes 3,543 scan flops against the chain spec's 3,541, which
the 18 chains take within one flop each. `blocks/entropy_coder/flow/block.yaml`
gives the count. The flow's synthesis counts 22,341 cells with 3,511 rising
and 32 falling flops (E14: 23,330 cells, 3,542 flops).

The flop sits on the path to `in_ready`. On the synthesized netlist, at the
slow corner with ideal clocks and no wires, the worst path from it ends at
+348.4 ps (into the run-length stage's token register), the worst path to
`in_ready` starts at `u_core.u_tables.state[1]` and ends at +322.6 ps, and
the worst coder-clock endpoint of the block reads +126.1 ps
(`blocks/entropy_coder/tb/synth_timing.sh`).

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit c5aa059, before
any stage of E16 ran, and `make test` checks it.

## Run

`make full BLOCK=entropy_coder` started at 16:40 from a clean clone of
commit c5aa059 with build/ empty. The test command ran beside it for its
first 53 minutes, at low priority.

| step | base | tool |
|---|---|---|
| synthesis, floorplan and global placement (minutes) | 3.3, 2.6, 4.1, shared | |
| stitch (minutes) | 1.1 | 0.7 |
| resize and detailed placement (minutes) | 4.0 | |
| tree stage (minutes) | 160.6 | 143.6 |
| tree stage's setup repair | 9,155 s, 781 iterations, ended at -54.9 ps | 8,136 s, 774 iterations, ended at -55.9 ps |
| failing setup endpoints before the repair | 2,877, worst -221.6 ps | 2,880, worst -230.7 ps |
| hold buffers of the tree stage | 266 | 296 |

Both branches then entered global route, whose timing repair again works
one iteration at a time on the worst endpoint (base at iteration 120 and
-75.0 ps, tool at iteration 190 and -72.8 ps, 40 minutes in).
