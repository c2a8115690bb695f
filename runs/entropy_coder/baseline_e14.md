# Entropy coder baseline E14

E14 is the entropy coder's frozen baseline from commit bb45e72 on. It is
E13's stock flow, with the same period (814 ps), settings and repair, on the
coder's RTL after two fixes. E13 was laid out from the RTL before them, so
it no longer describes the block.

## Why E13 was replaced

Two faults of the RTL were found against the block's specification.

- A second `COMMAND` write behind a command written inside a block while
  `ENABLE` is 0 stalled the bus for good. The first command waited for the
  block's end, the second write waited for the first command, and only a
  `CONTROL` write could let the block end. `coder_core.sv` started a command
  only with no open run and an empty packer. A command written inside a
  block while `ENABLE` is 0 now runs once every symbol already taken has
  passed the lookup (no token waiting, none in flight, and no block end
  being sent), and a running command keeps the input closed, inside a block
  too.
- With every run one symbol long, the coder took 3,000 symbols in 3,749
  cycles (0.800 a cycle). The lookup issued a run only while fewer than
  `TOKEN_DEPTH` runs were in flight, and a run held its credit until the
  edge after the packer took it, so the fifth lookup in a row waited a
  cycle although the packer freed an entry at that very edge.

The bench's runs `paused_block` and `short_runs` fail on the RTL before the
fixes (`bus stalled: write of register 01 with bus_ready low for 8342.0 ns`,
and `3000 symbols in 3749 cycles` at every code length from 2 to 15 bits)
and pass after them (`3000 symbols in 3000 cycles`), in Verilator and
Icarus, with the nine earlier runs.

## The credit and its timing

The first fix of the rate let the lookup count the entry that the packer
frees at the same edge (`in_flight < TOKEN_DEPTH` or the packer's take).
That take waits on the output FIFO's room, which compares the write pointer
with the read pointer of the half-rate clock. Before the tree stage's
repair, the worst setup path at SS then ran from `u_output.read_pointer[1]`
through the room, the packer's take and the lookup's issue into the
histogram's write enables, -263.3 ps on 2,697 failing endpoints, against
-123.1 ps on 2,375 for the RTL before the fixes. The run was stopped there.

The fix that stays counts the packer's take only where registers make it
certain: the packer holds less than a word, or less than two words while
the output FIFO had room for two more words at the last edge
(`room_ahead`, one flop). The packer and the FIFO still push and take as
before. Before the repair, its worst path ran from the read pointer through
the room into the packer's accumulator, -233.2 ps on 2,759 endpoints, and
the repair brought it to -110.6 ps within 10 iterations. A third variant,
which registered the room of the last cycle in the packer, started at
-202.7 ps on 2,475 endpoints and stood at -114.3 ps after 40 iterations,
where the kept fix stood at -93.1 ps, so it was dropped.

Synthesis counts of the variants show how far ABC moves between nearly
equal netlists:

| RTL | standard cells | flops |
|---|---|---|
| before the fixes (E13) | 22,783 | 3,541 |
| the command fix alone | 22,602 | 3,541 |
| the credit fix alone, with `room_ahead` | 22,058 | 3,542 |
| both fixes (E14) | 23,328 | 3,542 |
| both fixes, with the room of the last cycle | 22,309 | 3,542 |

The extra flop makes 3,542 scan flops against the chain spec's 3,541, which
the 18 chains take within one flop each. `blocks/entropy_coder/flow/block.yaml`
gives the count, and the driver's stock stitch check compares with it.

## Freeze

`blocks/entropy_coder/freeze.json` was written at commit bb45e72, before
any stage of E14 ran, and `make test` checks it. Later commits touch
documents and records only.

## Run so far

`make full BLOCK=entropy_coder` started from a clean clone of commit
b34f3ff with build/ empty. After 14.6 minutes the driver's stock stitch
check stopped it (`the chain spec holds 3541 flops, the block 3542 scan
flops`). The clone was brought to bb45e72, which gives the count in
`block.yaml`, and `make full` started again there, keeping synthesis to
detailed placement, whose inputs had not changed. It ran beside E15 for its
first hour and beside the test command.
It had not ended when the session had to stop, so E14 has no sign-off
figures yet, and the tool's bars on it are not judged.

| step | base | tool |
|---|---|---|
| synthesis to detailed placement (minutes) | about 14, shared | |
| stitch (minutes) | 0.5 | 0.7 |
| tree stage (minutes) | 198.0 | 132.0 |
| tree stage's setup repair | 11,412 s, ended at -34.5 ps | 7,467 s, 519 iterations, ended at -39.4 ps |
| hold buffers of the tree stage | 220 | 227 |
| global route (minutes) | 64.3 | 40.7 |
| detailed route (minutes) | running at the stop | 44.1 |
| close | | in ECO 1's detailed route at the stop (round 1: 1,268 edits, no unfixed hop) |

The tree stage's setup repair, on the worst endpoint alone, took 2 to 3
hours here against about 15 minutes on E13, with both branches, the test
command and E15 sharing the 15 cores for most of it. Its per-iteration
time, not its iteration count, grew; why is not known.

The tool's routed branch, before its close, reads in the flow's own report
(one corner a session): functional setup at SS -63.0 ps (7.7% of 814 ps,
TNS -91.7 ns), functional hold +39.8 ps at SS and +9.5 ps at FF, shift hold
+23.2 ps at SS, 22,550 standard cells, 3,242.6 um2, no router violation.
The stitch ended every chain within one flop of its target (196 to 197
against 196 and 197), with two lockup latches.

## Not run

The baseline's detailed route and the stages after it, its sign-off and scan checks, the
tool's close, finish and sign-off, the empty-edit ECO and `make compare`.
`make full BLOCK=entropy_coder` redoes only the stages whose inputs changed,
so a build folder that kept these stages resumes from them.
