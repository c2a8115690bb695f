# Entropy coder, tool's run on E17

`make full BLOCK=entropy_coder` ran from a clean clone of commit 7f21af4,
the commit that froze the baseline E17 (record "Entropy coder baseline
E17"). It built E17 and its sign-off, the tool's branch with its close,
finish and sign-off, and the baseline's empty-edit ECO. The run was stopped
while the empty-edit ECO's finish ran, and the rest was completed in the
same clone with the same commit: the finish of that ECO, the baseline's
sign-off again, the ECO's sign-off (`make noise-signoff`) and `make
compare`.

## Result

The tool met 12 of the 18 bars. Hold cells on scan paths fell from 122 to
56 on the specification's count (54% fewer) and from 68 to 10 on the
second count (85% fewer), and shift hold on scan paths closes at both
corners. Every missed bar was already missed by the routed tool branch
before the close, and the close moved each of them a little toward the
baseline.

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 16.7, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 4.4, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 30.2, 0 violating | at least 34.2 | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS 1.5, 0 violating | at least 2.7 | no |
| hold cells on scan paths, every added scan-only cell | 56 against 122 | at most 85 | yes |
| hold cells on scan paths, hold repair and tool cells | 10 against 68 | at most 47 | yes |
| functional setup, SS (ps) | WNS -76.3, TNS -125,260, 2,407 violating | at least -54.3 (E17: TNS -74,468, 2,107 violating) | no |
| functional setup, FF (ps) | WNS 247.5, 0 violating | at least 250.7 | no |
| functional hold, SS (ps) | WNS 30.2, 0 violating | at least 23.9 | yes |
| functional hold, FF (ps) | WNS 6.7, 0 violating | at least 7.6 | no |
| shift setup, SS (ps) | WNS 306.7, 0 violating | at least 227.3 | yes |
| shift setup, FF (ps) | WNS 440.7, 0 violating | at least 359.2 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 49 | at most 0 | no |
| total wirelength (um) | 107,321 | at most 109,042 | yes |
| standard cell area (um2) | 3,165.5 | at most 3,243.9 | yes |
| chains trace, flush, length | 18 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

The allowances come from the baseline's empty-edit ECO, which rerouted the
1,203 nets of the close's two ECOs and ended with no router violation and
no clock net changed (918 nets changed their routing). Its sign-off moved
functional hold at SS by 1.2 ps and every other timing figure by 0.4 ps or
less.

## Where the misses come from

Sign-off's timing and electrical groups were run on the routed tool branch
before its close (`signoff run signoff/entropy_coder_tool.toml --only
timing -D branch=tool`, in a folder of its own outside build/). Its shift
hold was split by endpoint with compare's own split and the tool result's
chain trace, which holds the same scan endpoints, since the close changes
the order and not the set of scan flops.

| bar | E17 | tool branch before close | tool result |
|---|---|---|---|
| shift hold, other shift-mode endpoints, SS (ps) | 34.2 | 29.7 | 30.2 |
| shift hold, other shift-mode endpoints, FF (ps) | 2.7 | 1.1 | 1.5 |
| functional setup, SS (ps) | -54.1 | -77.7 | -76.3 |
| functional setup, FF (ps) | 250.8 | 246.9 | 247.5 |
| functional hold, FF (ps) | 7.9 | 6.6 | 6.7 |
| slew violations at FF (pins) | 0 | 49 | 49 |
| shift hold on scan paths, FF (ps) | 2.7 | 4.3 | 4.4 |

The stock stages of the tool branch, after the tool's stitch, set all six
misses. The largest, functional setup at SS, follows the tree stage's
repair on the worst endpoint, which ended at -27.2 ps on the baseline and at
-61.5 ps on the tool branch, from 2,893 and 2,896 failing endpoints. The
slew violations hang on `net4119`, the placement's `BUFx24` buffer
`place4120` with 113 loads, which neither reorder ECO touched. A probe that
ran each branch's global route and design repair again from its tree-stage
database estimated the net's slew at 0.234 ns on the baseline and 0.214 ns
on the tool branch, on either side of the 0.224 ns target of the second
design repair in `flow/post_grt.tcl`, so only the baseline's net was
buffered. The routed net then reaches the loads near its driver through
3.35 kOhm against about 1.15 kOhm in the global-route estimate. The close
does not repair functional paths that its edits did not disturb, so it
leaves these figures where the stock stages put them.

## Close

The close ran 49.5 minutes: two reorder rounds (1,530 and 33 edits), two
ECOs (1,277 and 34 nets, none retried after DRT-1231, no router violation),
all 399 clock nets held, and no hop left below its shift hold margin. It
took no Vt swap. Of the 97 hops that round 1 looked at, 83 had no slower
flavor in the Liberty, 9 were dont-touch, and the 5 swaps tried saved no
cell. Round 2 gives 10, 9 and 1 of 20 hops.

When `make full` was run again in the kept clone to finish the remaining
steps, it started the close afresh, which removes the close's results
before its first round. The run was stopped within two minutes. The close's
`final.odb` was restored from the last ECO's `eco.odb`, whose SHA-256
(548fee1e...) is the one that the finish recorded for the database it read,
and `scan.def` from round 2. The close's report, `unfixed.json` and
`disturbed.json` were lost, so the close's figures above come from the
run's log. Nothing downstream of the close was run again.

## Not run

The seed reruns of the baseline (`make noise-seeds`) were not run, so the
noise is that of the empty-edit ECO alone. Sign-off's lock, bench,
coverage, mutants, gate simulation and the other groups outside
`SIGNOFF_ONLY` did not run on either branch.
