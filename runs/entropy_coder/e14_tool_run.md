# Entropy coder: the tool on baseline E14

`make full BLOCK=entropy_coder` on E14 (frozen at commit bb45e72) ran the
baseline and the tool's branch through detailed route at bb45e72. The
close from there on ran at commit 93461fa, whose only change to the tool
is the ECO's retry after DRT-1231 below. The tool's stitch stage hashes
every tool source, so the clone ran the close, finish, sign-off, the
empty-edit ECO and `make compare` as separate targets on the routed
branch instead of `make full`, which would have stitched again. The test
command on commit 1c45edf passed in 52 min 23 s beside the close (966
tests passed and 2 expected failures, 4 of 4 planted faults caught, 16 ECO
tests passed).

## The close stopped on a macro edge

At bb45e72 the close's first ECO stopped three times with DRT-1231 on pins
of `u_core.u_tables.u_aux_ram`, each time on the next pins of its left edge
(`rd_out[0]`, `rd_out[10]` and `wd_in[6]`, then `rd_out[14]` and `wd_in[8]`,
then `rd_out[16]` and `wd_in[10]`), always in the router's first
optimization iteration:

    [ERROR DRT-1231] Pin u_core.u_tables.u_aux_ram/rd_out[16] does not have access point
    miskolc-scan: error: detailed_route still found pins without access point after 3 attempts

Pin access found an access point on every macro pin (`#macroNoAp = 0`). The
router's worker takes a pin whose wire ends on the pin's shape inside its
window, and stops when none of that pin's access points lies in the same
window. The SRAM's pins are 24 nm squares on its left edge, which lies on a
global-routing cell boundary (x = 30.780 um, 54 cells of 570 nm).

A retry after a macro pin now destroys every signal net of that macro
except the held clock nets (`doc/spec.rst`, section ECO round,
`tests/eco/test_retry_nets.py`). Each of the three ECOs of the close then
stopped once on the same edge and ended in its second session:

| step | edits | touched | rerouted | retried | DRC | minutes |
|---|---|---|---|---|---|---|
| reorder 1 | 1,268 | | | | | 2.2 |
| ECO 1 | 1,268 | 1,096 | 1,170 | 74 | 0 | 27.4 |
| reorder 2 | 57 | | | | | 2.2 |
| ECO 2 | 57 | 57 | 131 | 74 | 0 | 29.4 |
| local repair ECO | 10 | 4 | 78 | 74 | 0 | 28.0 |

The close took 99.2 minutes, held all 398 clock nets, and left no hop
missing shift hold. The nets that the session reroutes itself still stop
the next session on the same pins, so every ECO pays one more session.
The baseline's empty-edit ECO rerouted the 1,133 nets of the close in 1,420 s
in one session, with no router violation and no clock net changed.

## Bars

`make compare`, 14 of 18 bars met:

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 17.7, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.8, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 32.0, 0 violating | at least 32.9 | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS 0.8, 0 violating | at least 0.5 | yes |
| hold cells on scan paths, every added scan-only cell | 53 against 93 | at most 65 | yes |
| hold cells on scan paths, hold repair and tool cells | 10 against 44 | at most 30 | yes |
| functional setup, SS (ps) | WNS -63.2, TNS -92,406, 2,341 violating | at least -50.0 (E14: TNS -62,297, 2,305 violating) | no |
| functional setup, FF (ps) | WNS 261.8, 0 violating | at least 269.5 | no |
| functional hold, SS (ps) | WNS 40.4, 0 violating | at least 37.0 | yes |
| functional hold, FF (ps) | WNS 9.4, 0 violating | at least 9.7 | no |
| shift setup, SS (ps) | WNS 428.6, 0 violating | at least 223.2 | yes |
| shift setup, FF (ps) | WNS 435.0, 0 violating | at least 353.7 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 95,789 | at most 97,426 | yes |
| standard cell area (um2) | 3,237.4 | at most 3,309.3 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The hold cells on scan paths fell by 43% and 77%. No Vt swap was taken:
round 1 tried two hops and saved no cell, and the other hops have no
slower flavor or are dont-touch.

Functional setup at SS was set before the close. The tool's routed branch
read -63.0 ps in the flow's own report before it, and the close ended at
-63.2 ps in sign-off, on the same path from `u_core.u_tables.state[1]` into
the histogram's counters that sets E14's -49.9 ps. The tool's tree stage
repair, on the worst endpoint alone like the baseline's, ended at -39.4 ps
against the baseline's -34.5 ps. The other three misses (setup at FF by
7.7 ps, hold at FF by 0.3 ps and shift hold on other endpoints at SS by
0.9 ps) were not traced to a stage in this run.

    fail setup/func/SS: -0.063192 ns (at least 0), u_core.u_tables.state[1]$_SDFFE_PN0P_/QN to u_core.u_histogram.literal_count[617]$_SDFFE_PP0P_/D; 2341 of 7145 endpoints miss, by 92.41 ns in all

Every other sign-off group that ran on the tool's result passed, logic
equivalence among them.

## Picture

`e14_tool_placement.png`, drawn by `flow/placement_picture.py` from the
finished tool result: scan flops blue, the 53 counted cells red, the two
lockup latches and the two SRAMs marked.
