# Entropy coder baseline attempts

These runs choose the coder clock period of the entropy coder's baseline: the
stock flow with the stock stitch, the stock hold repair and the design repair
after global-route timing repair (`flow/post_grt.tcl`). Each was made by the
stage driver, `python3 flow/driver.py --block entropy_coder --branch base`,
with the settings of `blocks/entropy_coder/flow/config.mk`. A finished run is
read from the driver's report stage and from sign-off. Neither run below got
that far, so their figures come from the flow's own logs and from OpenSTA
sessions on the placed database.

## E1, 700 ps, stopped in the tree stage

E1 took the first estimate of the design file, 700 ps. Synthesis gave 22,783
standard cells, 3,509 rising-edge and 32 falling-edge flops and one clock gate,
as the specification's Size section states.

The stock stitch left 39 scan flops off its chains besides the 18 dont-touch
ones. These are the half-rate registers of the output FIFO's read side and the
word port:

    [WARNING DFT-0005] Cell 'u_output.read_pointer\[0\]$_SDFFE_PP0P_' doesn't have a valid clock connected. Can't create a scan cell

The stitch holds `test_mode` at 0, so the half-rate mux passes the divider,
and the constraints defined `half_clk` only once the tree was built. No clock
reached those flops in the stitch session, and the stock stitcher skips a flop
without a clock. The driver's check still passed, because it counts every
unstitched flop as dont-touch. The constraints now create `half_clk` in the
stitch session too (it alone sets `STITCH_OUT`), and the half-rate registers
get a chain of their own:

| stitch | chains (tree, edge: flops) | unstitched | longest chain |
|---|---|---|---|
| before | coder rising 16 x 202 to 211, bus rising 85, bus falling 32 | 57 | 211 |
| after | coder rising 15 x 217 to 225, bus rising 85, bus falling 32, half-rate rising 39 | 18 | 225 |

The stock stitcher keeps each tree and edge apart, so four trees and edges on
18 ports need chains of up to 225 flops against the chain spec's 197.

After placement, with ideal clocks and placement parasitics, the worst
functional path missed by 224.1 ps at SS. It runs from the build engine's
state through the histogram's shared read select, the read mux and the
saturating increment into a count, 875 ps of arrival through buffers with
fanouts of 14 to 51. The synthesized netlist had missed by 8.7 ps on the same
paths without wires, so wires and fanout cost this block about 215 ps, against
the image pipeline's 37.

The tree stage spent several minutes reading the constraints again in
`POST_CTS_TCL` before its repair began. A stack sample (gdb) showed OpenSTA
writing path tags under the port budgets' clock arrival search, each tag
spelling out the 3,500 SI pins of the bound on paths into SI. That bound now
follows the port budgets in the constraints, which changes no constraint, and
the tree stage of E2 reached its repair five minutes after it started.

After the tree, 2,972 endpoints failed setup and the worst path missed by
301.9 ps. The stock repair brought the worst slack to -199.2 ps in 100
iterations, at about 1.5 ps for every further 10, and E1 was stopped there:

    [INFO RSZ-0094] Found 2972 endpoints with setup violations.
           0* |  ... | -301.851 |   -17155.6 |  -586634.4 |   2972 | u_core.block_count\[15\]$_SDFFE_PN0P_/D
         100* |  ... | -199.248 |   -16203.6 |  -463556.7 |   2972 | u_core.u_histogram.literal_count\[751\]$_SDFFE_PP0P_/D

A miss of about 200 ps at 700 ps is 28% of the period, far outside the window
of 5 to 10%, and the repair was still running on nearly 3,000 endpoints, so a
finished E1 would have left no time for a second run.

### Period arithmetic

E1 puts the stock flow's reach near 700 + 199 = 899 ps, still falling slowly.
On the image pipeline the reach moved out by about a quarter of the period's
relaxation (835 ps at 740, 844 ps at 780), which adds about 30 ps here for a
period near 840 ps. A reach of 880 to 925 ps therefore seemed likely. For a
period P the window needs a reach between 1.05 P and 1.10 P, and its middle
(7.5%) is at 905 / 1.075 = 842 ps. The period was changed once, to 840 ps
(test clock 1,680 ps), in the constraints, the design file and the sign-off
limits. The synthesis stage at 840 ps gave a netlist identical to E1's, so
the synthesis target plays no part in the reading.

## E2, 840 ps

E2 was started by `python3 flow/driver.py --block entropy_coder --branch base
--cores 5` from synthesis on, with the stitch and constraint fixes above. The
stock stitch gave the chains of the table above (18 chains, 3,523 flops, the
18 dont-touch flops left out). Synthesis to placement took 9.5 minutes on 5
cores of a shared machine: synthesis 1.9, floorplan 1.5, global placement 2.7,
stitch 0.5, resize and detailed placement 2.2.

In the tree stage, reading the constraints again took under two minutes, against
more than six in E1. After the tree, 2,466 endpoints failed setup at SS, and
the stock repair took the worst slack from -216.0 ps to -31.5 ps within 220
iterations (15 minutes):

    [INFO RSZ-0094] Found 2466 endpoints with setup violations.
           0* |  ... | -216.023 |   -13426.5 |  -185843.3 |   2466 | u_output.entry\[116\]$_DFFE_PP_/D
         220* |  ... |  -31.566 |   -12267.1 |   -41386.6 |   2466 | u_core.u_histogram.literal_count\[1807\]$_SDFFE_PP0P_/D
         900* |  ... |  -28.938 |   -12093.8 |   -16380.6 |   2466 | u_core.u_tables.tally\[158\]$_SDFFE_PP0P_/D

From there it worked through the remaining endpoints, trying moves, losing
slack and going back to its best state every 50 or so iterations, at 10 to 20
iterations a minute. After 900 iterations and an hour in the stage, the total
negative slack of the endpoints had fallen from -185.8 ns to -16.4 ns and the
best worst slack stood at -28.9 ps, on a build register behind the clock
gate. At 05:03, 98 minutes into the stage and after 1,510 iterations, the
repair had not ended. Its worst slack was then -26.2 ps, with 1,647 endpoints
still failing, and E2 had not reached global routing:

        1510+ |  ... |  -26.164 |   -12098.5 |   -11987.1 |   1647 | u_core.u_histogram.literal_count\[1807\]$_SDFFE_PP0P_/D

The F-runs of the image pipeline spent 8 to 21 minutes in this stage.

E2 therefore has no routed database, no report stage, no sign-off and no
scan checks in this record. Its driver was left running, and it ended with
the session that had started it, still in the tree stage.

| figure | E1, 700 ps | E2, 840 ps |
|---|---|---|
| standard cells after synthesis | 22,783 | 22,783 (same netlist) |
| setup WNS at SS after placement, ideal clocks (ps) | -224.1 | not read |
| endpoints failing setup after the tree | 2,972 | 2,466 |
| setup WNS at SS after the tree, before repair (ps) | -301.9 | -216.0 |
| best setup WNS at SS during the tree's repair (ps) | -199.2 (100 iterations, stopped) | -26.2 (1,510 iterations, still running) |
| same, as a share of the period | 28% | 3.1% |
| routed figures, sign-off, scan checks | not run | not run yet |

### Period reading

No routed reading exists, so the period is not frozen and no manifest was
written. The tree stage's repair is the only reading. E2's -26.2 ps is 3.1%
of 840 ps, below the window. On the image pipeline the routed WNS was 7 ps
better than after the tree's repair (F3: -71.2 and -64.1), so E2 would most
likely end below the window as well. Its reach is then about 840 + 26 =
866 ps, and the middle of the window would be at 866 / 1.075 = 806 ps (5% at
825 ps, 10% at 787 ps). E1 and E2 show that the reach moves with the period
here, from 899 ps at 700 ps (stopped early) to 866 ps at 840 ps, so a run at
about 805 ps would need to be read before the period is frozen. Note that a
shorter period also lengthens the tree stage's repair, which at 840 ps
already took most of the time of a whole run. The period
has been changed once in this attempt and is left at 840 ps.

### Shift mode behind the clock gate

With `scan_en` held at 1 in shift mode, OpenSTA passes no rising edge through
`u_core.u_tables.u_build_clk_gate`. On E2's placed database, in shift mode
with both of the block's constraint files, `check_setup` reports 428
unconstrained endpoints: the SI pins of 424 of the registers behind the gate, two
scan outputs whose chains end there, and the D pins of the two reset
synchronizers' first stages. The gate drives 426 flops (`tally` 150,
`next_code` 256, `code` 16, `sum_length` 4), not the 413 that the
specification states. The flow's own mode leaves `scan_en` free, so the
tree stage's hold repair sees these shift paths. What sign-off says about
them could not be read, because sign-off did not run.

## E3, 806 ps

E3 took the period of the reading above, 806 ps (test clock 1,612 ps), at
commit c84a4e7. Two stock settings were added for the tree stage's run time
and for the release's ending. `TNS_END_PERCENT = 10` makes the repair work on
the worst tenth of the failing endpoints, and `POST_GRT_SLEW_MARGIN = 30` is
the image pipeline's electrically clean ending. It ran on 4 cores beside the
image pipeline's release run, and the tool's branch was started beside it
once the shared stages were done.

After the tree, 2,569 endpoints failed setup at SS. The worst slack was
-167.6 ps, better than E2's -216.0 ps at a longer period, so the tree's
start does not follow the period closely here. The repair reached -98.5 ps
at iteration 256 and held that as its best for the next 350 iterations,
while its trials swung between -100 and -180 ps:

    [INFO RSZ-0094] Found 2569 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 256 out of 2569 (10.00%) violating endpoints...
           0* |  ... | -167.553 |   -13916.2 |  -240399.8 |   2569 | u_output.entry\[250\]$_DFFE_PP_/D
         256* |  ... |  -98.484 |   -13182.8 |  -177022.9 |   2569 | u_core.u_histogram.literal_count\[1562\]$_SDFFE_PP0P_/D
         600* |  ... | -175.723 |   -14252.5 |  -180433.1 |   2569 | u_core.u_histogram.literal_count\[1539\]$_SDFFE_PP0P_/D

A best of -98.5 ps is 12.2% of 806 ps, above the window. E2 gained 2.6 ps
in its last 1,200 iterations of that phase, so E3 was not expected to reach
the window's edge at 80.6 ps, and it was stopped after 34 minutes in the tree
stage. The killed stage removed its own log; the lines above are from the
driver's copy of it.

### Period reading after E3

Between E3 (806 ps, best -98.5 ps) and E2 (840 ps, best -26.2 ps) the best
slack moves by about 2.0 ps for each ps of period. With a straight line
between the two, WNS(P) = -98.5 + 2.0 (P - 806), and the window's middle,
WNS = -0.075 P, falls at P = 822 ps, where the line gives -66 ps (8.0%).
The two runs differ in `TNS_END_PERCENT`, so the line is a rough guide. The
next attempt, E4, runs at 822 ps (test clock 1,644 ps) and also skips the
repair's last-gasp phase (`SKIP_LAST_GASP = 1`), which had moved E2's worst
slack by 2.7 ps when E2 was stopped with that phase still running.

| figure | E1, 700 ps | E2, 840 ps | E3, 806 ps |
|---|---|---|---|
| endpoints failing setup after the tree | 2,972 | 2,466 | 2,569 |
| setup WNS at SS after the tree, before repair (ps) | -301.9 | -216.0 | -167.6 |
| best setup WNS at SS during the tree's repair (ps) | -199.2 | -26.2 | -98.5 |
| same, as a share of the period | 28% | 3.1% | 12.2% |
| repaired endpoints | all | all | worst 10% |
| ended | stopped | stopped with its session | stopped, above the window |

## E4, 822 ps

E4 ran at commit 4af692f with the period of the reading above and
`SKIP_LAST_GASP = 1`, on 2 cores at the lowest priority beside the image
pipeline's release run. After about three hours and 1,100 iterations of the
tree stage's setup repair, its best worst slack was -41.3 ps (5.0% of 822
ps), and the repair was still running when the session that had started it
ended, which ended the run as well. The machine was replaced afterwards, so
its logs and databases are gone; the figures here are the ones written down
while it ran.

## E5 and E6, 812 and 820 ps, with a bound on the setup repair

No attempt so far got past the tree stage, because the stock setup repair
there runs for hours on this block: more than 98 minutes at 840 ps, more than
three hours at 822 ps. In every attempt the worst slack came close to its
best within the first 220 to 260 iterations (E2: -31.5 ps at 220 and -28.9
ps at 900; E3: its best at 256, none better up to 600). From E5 on, a block
hook (`blocks/entropy_coder/flow/repair_bound.tcl`) runs the flow's setup
repair with the stock command's own bound, `repair_timing -max_iterations`,
at `REPAIR_SETUP_MAX_ITERATIONS = 400`, in the tree stage and again in the
global route stage, and then the hold repair without a bound. The rest of the
flow is E4's.

### Period arithmetic

The reach, the period plus the miss, was 866 ps in E2 (840 ps, -26.2 ps),
863 ps in E4 (822 ps, -41.3 ps) and 904 ps in E3 (806 ps, -98.5 ps, stopped
early), each read in the tree stage. On the image pipeline the routed miss
was 7 ps smaller than the tree stage's (F3), and the bound leaves the tree
stage fewer iterations than E4 had, so a routed reach of about 858 to 900 ps
is expected. The window for a period P needs a reach between 1.05 P and
1.10 P: at 812 ps that is 853 to 893 ps, at 820 ps 861 to 902 ps. One
attempt at the window's middle would not fit a second try in the session if
it missed, since each run to sign-off takes hours, so the two periods ran
side by side from separate clones, each frozen before its run (commits
5da8f43 at 812 ps and 66805bd at 820 ps, on top of a14ff71, which adds the
bound). Each ran `make full BLOCK=entropy_coder` with the tool of release
1.0 (`src/` as at 3a583a3), so that the attempt that lands in the window also
holds the tool's first run.

The bound works as meant, though the repair checks it only between
endpoints: one branch printed iteration 452 before it stopped. On the free
machine the tree stage's repair ran about 35 iterations a minute, against 6
to 15 in the earlier attempts. After 19 minutes in the tree stage, the
repair's best worst slack read:

| attempt | period (ps) | branch | endpoints failing after the tree | iteration | best WNS (ps) | share of the period |
|---|---|---|---|---|---|---|
| E5 | 812 | base | 2,502 | 340 | -42.2 | 5.2% |
| E5 | 812 | tool | 2,543 | 360 | -37.5 | 4.6% |
| E6 | 820 | base | 2,432 | 320 | -43.2 | 5.3% |
| E6 | 820 | tool | 2,537 | 452 | -48.1 | 5.9% |

Both were stopped there. Their baselines stood at the window's lower edge
with the repair nearly spent, and the global route stage's repair and the
detailed route only improve on the tree stage's figure (7 ps on the image
pipeline's F3; 20 to 45 ps from global to detailed route on other ASAP7
blocks), so both would most likely have ended below the window. E6, at the
longer period with the same miss, could not end above E5. Stopping them
ended their drivers as well, and the killed stages removed their logs; the
figures above were read from those logs while the stages ran.

### Period arithmetic after E5 and E6

The tree-stage reach was 854 ps at 812 ps and 863 ps at 820 ps. Taking a
routed reach about 10 ps below that, and the reach moving by a quarter of
any further shortening of the period (as on the image pipeline), the reach
R(P) is about 845 + 0.25 (812 - P) ps. The window's middle, R = 1.075 P,
then falls at 791 ps, its lower edge (5%) at 806 ps and its upper edge (10%)
at 776 ps. E3 showed that the repair's path scatters by tens of ps (-98.5 ps
at 806 ps, against E5's -42.2 ps at 812 ps), so two attempts again ran side
by side, E7 at 796 ps and E8 at 786 ps, which between them take a routed
reach from 825 to 876 ps into the window. They are frozen at e21fd59 and
75c9341, and each runs `make full BLOCK=entropy_coder` with the tool of
release 1.0.

## E7 and E8, 796 and 786 ps: the bound goes wrong

E7 and E8 ran as planned, both branches side by side. The tree stage's
repair of each branch ran past iteration 400 and ended between 21 and 24
minutes in:

| attempt | branch | best WNS before iteration 400 (ps) | WNS at the stage's end (ps) | after global route's repair (ps) |
|---|---|---|---|---|
| E7, 796 ps | base | -91.3 | -87.5 | -212.4 at iteration 587, still running |
| E7, 796 ps | tool | -91.6 | -93.2 | -126.8 |
| E8, 786 ps | base | -73.2 | -89.9 | -111.9 at iteration 485, still running |
| E8, 786 ps | tool | -64.0 | -92.2 | -115.7 |

The repair's bound does not stop it cleanly. At iteration 400 E8's base
branch stood at -73.2 ps as its best and -121.9 ps in the trial in hand; the
repair kept that trial and went on to take one more iteration on each of the
remaining endpoints of its 10%, keeping each move whether it helped or not.
In E7's base branch the global route stage's repair went from a best of
-110.2 ps down to -212.4 ps in this way. Both attempts were stopped at 16:03,
their base branches in that repair and their tool branches in detailed
routing, because the base and tool branches no longer ran the same repair
and neither baseline could land in the window.

The tree stage's hold repair met another fault of the stock flow on this
block. With both corners loaded in one session it found 157 (E7 base) to 207
(E7 tool) endpoints failing hold, up to -310 ps, on the half-rate registers
of the output FIFO (`u_output.half_rst`, `u_output.out_data`), and could not
repair them (RSZ-0064). On E7's tree-stage database, the path into
`u_output.half_rst` read -93.7 ps at FF with both corners loaded and +125.1
ps with the fast corner alone: the divided clock takes the slow corner's
latency up to its divider at the fast corner too, as the flow's notes on
ASAP7 say. The fast corner alone still showed real misses of up to -36.7 ps
on `u_output.out_data` there, before global routing's repair. This is the
stock flow's behaviour on both branches, and sign-off, which times one
corner at a time, is the judge.

## E9 and E10, 800 and 814 ps, repairing the worst endpoint

From E9 on, the bound is gone and `TNS_END_PERCENT = 0`: the stock repair
works on the worst endpoint alone and follows the worst path from pass to
pass until it stops improving, which is the phase in which E2 to E8 gained
nearly all their worst slack. It ends by itself.

The readings so far put the tree stage's reach between 854 ps (E5) and about
885 ps (E7, E8), and the routed figure near the tree stage's (global route
reads 15 to 35 ps worse, and detailed routing gives that back and more on
ASAP7). A period of 800 ps puts a reach of 840 to 880 ps in the window, one
of 814 ps a reach of 855 to 895 ps, so the two attempts ran side by side
again (frozen at dc57989 and ddf607d, on top of the commit that sets the
repair), each with `make full BLOCK=entropy_coder` and the tool of release
1.0.

### E9 to E11

With the worst endpoint alone, the tree stage's setup repair ended by itself
in 9 to 32 minutes. The figures, each the stock flow's own at its stage
(functional setup WNS at SS, in ps):

| attempt | period (ps) | branch | after the tree's repair | after global route | routed |
|---|---|---|---|---|---|
| E9 | 800 | base | -44.1 | -72.4 | -82.5 (sign-off) |
| E9 | 800 | tool | -66.0 | -85.2 | -104.1 (flow report) |
| E10 | 814 | base | -41.2 | -52.0 | -48.7 (sign-off) |
| E10 | 814 | tool | -19.3 | -110.6 (-28.7 at the end of the repair, before the repaired nets were routed again) | -95.0 (flow report; sign-off of the closed result reads -41.5, `tool_first_run.md`) |
| E11 | 784 | base | -102.5 | -133.4 | stopped |
| E11 | 784 | tool | -96.3 | -132.4 | stopped |

E9 ran to sign-off. Its functional setup WNS at SS is -82.5 ps in sign-off's
report, 10.3% of 800 ps, just above the window, so E9 is not the baseline.
Detailed routing lost 10 ps against global route on E9 instead of giving some
back, as it had on other ASAP7 blocks, which is why the reading came out
high. Sign-off of E9's baseline had passed every check group that had ended
except slack (34 of 36 items) when it was stopped; electrical passed 13 of 13
items, and drc had not ended.

E10 and E11 were stopped at 17:23, in detailed routing, on the expectation
that routing would improve on global route; E9's routed figure, read 20
minutes later, showed the opposite, and put E10 at about -62 ps (7.6%) and
E11 far above the window. E10 was taken up again at 17:49 by the same `make
full` command: the driver found its stamps up to date and went on from the
base branch's detailed route and the tool branch's global route. E11 stays
stopped.

E10's baseline ended at -48.7 ps in sign-off's report, 6.0% of 814 ps,
inside the window. Here detailed routing gave 3 ps back against global
route. E10 is the frozen baseline; its figures are in `baseline.md`.

### The release's tool on E9

The tool's branch of E9 reached close with the tool of release 1.0, which
refused within a minute, in the first reorder round:

    miskolc-scan: error: reorder round 1: element u_core.u_tables.tally\[129\]$_SDFFE_PP0P_ has no shift-mode arrival from test clock test_clk at corner slow

This is the general fault already found on this block before the run: the
kit's ICG model loses its rising CLK to GCLK arc in OpenSTA when its test
enable is held at 1, so the 426 registers behind the clock gate get no shift
arrival. The tool after release 1.0 reads a Liberty copy that keeps the arc
(directed tests in `tests/unit/test_dev_clock_gate.py`).

## E12 and E13, 814 ps, the divided clock timed at each corner

The flow's repair sessions now give each corner a timing mode of its own,
so that the half-rate clock is timed at each corner as a session of that
corner alone times it (`doc/entropy_coder.rst`, Constraints). Synthesis,
floorplan, global placement, the stock stitch and detailed placement are
those of E10, rebuilt on a clean machine from the same settings. Before the
tree stage's repair, the modes read hold into `half_clk` of -156.1 ps at SS
and -87.2 ps at FF (`u_output.half_rst`), and a session of each corner alone
read the same figures on the same database.

E12 ran the stock repair as the image pipeline runs it, on every endpoint
and with its last-gasp phase. The tree stage's setup repair started at a
worst slack of -123.1 ps on 2,375 failing endpoints and was at iteration 810
and -43.0 ps after 61 minutes, with every endpoint still on its list, so E12
was stopped there: the repair had not ended in about an hour.

E13 ran beside it with the repair of E9 and E10, on the worst endpoint and
without the last-gasp phase. Its tree stage took 19.9 minutes, and the
repair ended at -41.2 ps with 244 hold buffers. E13 is the baseline; its
figures are in `baseline_e13.md`.

## E14 and E15, 814 ps, the fixed RTL

The coder's RTL changed after E13 in two places (record "Entropy coder
baseline E14"), so the baseline was built again at 814 ps. E14 keeps E13's
repair on the worst endpoint without the last-gasp phase. E15 ran beside it,
at the lowest priority, from the same netlist and placed database with the
stock repair on every endpoint and its last-gasp phase.

Both tree stages started at a worst slack of -233.2 ps on 2,759 failing
endpoints. E15 was paused for 15 minutes while a netlist variant was placed
beside it, and it was stopped by hand after 62 minutes, at iteration 160 and
-73.8 ps with every endpoint still on its list, to give its cores to E14's
run. E14's repair was at iteration 260 and -62.4 ps at the same time.

E14's sign-off read functional setup at SS of -49.9 ps, 6.1% of 814 ps and
inside the window, so the period stays (record "Entropy coder baseline
E14").

    [INFO RSZ-0099] Repairing 2759 out of 2759 (100.00%) violating endpoints...
         160* |       0 |     132 |       22 |      2 |    12 |    +0.1% |  -73.772 |   -13091.2 |  -138023.2 |   2759 | u_core.u_histogram.literal_count\[638\]$_SDFFE_PP0P_/D

## Problems

- E2 did not finish: the tree stage's setup repair ran for more than 98
  minutes on 2,466 failing endpoints, and the run ended with its session.
- E1 was stopped in the tree stage, and its period reading is from the
  repair there, not from a routed database.
- The driver's stitch check printed every unstitched flop as dont-touch
  (`57 flops left out of the chains (dont-touch)` in E1), so the 39
  half-rate flops without a clock went through it. It now fails on any
  unstitched flop that `DONT_TOUCH_INSTANCES` does not name (E4 and later).
- The stock stitch lengthens chains to 225 flops, against the chain spec's
  197, because it keeps four trees and edges apart on 18 ports.
- `flow/post_route.py` passed the image pipeline's SRAM model and settings
  file to the scan checks and the close for every block. Each configuration
  now names its own in its `block.yaml`.
