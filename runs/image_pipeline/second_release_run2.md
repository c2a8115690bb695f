# Second release run of the image pipeline, commit 31cef77

`make full BLOCK=image_pipeline` ran in one piece from a clean clone of
commit 31cef77 with build/ empty, beside the entropy coder's run of the same
commit on 15 cores, in 3 h 46 min (16:15 to 20:01). It ended with compare's
verdict FAIL (4 of 18 bars missed). The baseline rebuilt to F6's figures:
functional setup at SS -58.9 ps, 188,035 um of wire, 6,498.7 um2, and 585
and 190 hold cells on scan paths.

| step | minutes |
|---|---|
| synthesis, floorplan, global placement, stock stitch, detailed placement | 9.2 |
| stitch | 0.4 |
| tree stage, base and tool | 25.3 and 25.9 |
| global route, base and tool | 17.5 and 20.1 |
| detailed route, base and tool | 33.1 and 31.5 |
| close (two rounds, three ECOs) | 63.7 |
| ECO 1, ECO 2, local repair ECO | 17.9, 18.1, 16.1 |
| empty-edit ECO of the baseline | 40.0 |

## Bars (`make compare`)

| bar | tool result | pass when | met |
|---|---|---|---|
| shift hold on scan paths, SS (ps) | WNS 18.4, 0 violating | at least 0 | yes |
| shift hold on scan paths, FF (ps) | WNS 2.0, 0 violating | at least 0 | yes |
| shift hold, other shift-mode endpoints, SS (ps) | WNS 26.1, 0 violating | at least 26.5 (base) | no |
| shift hold, other shift-mode endpoints, FF (ps) | WNS -0.6, TNS -0.6, 1 violating | at least 0.7 (base: 0 violating) | no |
| hold cells on scan paths, every added scan-only cell | 113 against 585 | at most 409 | yes |
| hold cells on scan paths, hold repair and tool cells | 45 against 190 | at most 133 | yes |
| functional setup, SS (ps) | WNS -62.8, TNS -420.8, 12 violating | at least -59.1 (base: WNS -58.9, TNS -371.1, 12 violating) | no |
| functional setup, FF (ps) | WNS 219.6, 0 violating | at least 214.4 | yes |
| functional hold, SS (ps) | WNS 25.3, 0 violating | at least 24.8 | yes |
| functional hold, FF (ps) | WNS -0.6, TNS -0.6, 1 violating | at least 0.7 | no |
| shift setup, SS (ps) | WNS 161.4, 0 violating | at least 140.8 | yes |
| shift setup, FF (ps) | WNS 344.0, 0 violating | at least 323.9 | yes |
| DRC violations | 0 | at most 0 | yes |
| electrical violations (distinct pins) | 0 | at most 0 | yes |
| total wirelength (um) | 182,735 | at most 188,053 | yes |
| standard cell area (um2) | 6,470.5 | at most 6,628.7 | yes |
| chains trace, flush, length | 24 chains, largest length error 1 | all pass | yes |
| logic equivalence | pass | pass | yes |

    [compare] FAIL: 4 of 18 bars missed: shift hold on other shift-mode endpoints, SS (ps), shift hold on other shift-mode endpoints, FF (ps), functional setup, SS (ps), functional hold, FF (ps)

The three bars that release 1.0 missed on this block (functional hold at
SS, functional setup at FF, shift hold at FF on scan paths) are met. The
hold cells on scan paths fell by 81% and 76%. Sign-off passes the tool's
result on every group it ran except slack, with routing, drc and electrical
passed, where the run of commit 968fe11 failed all three. The baseline's
empty-edit ECO ended with no router violation and no clock net rerouted,
and gave allowances of 0.0 to 0.5 ps and 17.3 um.

## Causes of the misses

- Functional hold at FF, and the same endpoint in the shift-mode row at
  FF, -0.6 ps on `u_pixel.g_plane[2].u_lines.g_line[3].ram_addr[4]` to its
  SRAM's address pin (F6's worst is +0.7 ps on another SRAM address). The
  tool branch's flow left -0.3 ps there before the close
  (`flow/stage_timing.py`: hold at FF after detailed routing -0.3 ps), and
  the close lost a further 0.3 ps by the scan branch of that driver. Its
  guard named the driver after the last reorder ECO (hold at FF -0.6 ps
  against a floor of -0.3 ps) and had no order-keeping fix: an isolating
  buffer lowers the load and so the hold. The endpoint check behind changed
  routes did not take the SRAM pin as a hold loss, and why is not found.
  This is the first miss of this bar; release 1.0 read +1.9 ps.
- Shift hold at SS on other shift-mode endpoints, +26.1 ps against +26.5
  ps, on functional D paths in shift mode. No changed route of the close
  is found behind it, and the noise run gives no allowance (0.0 ps).
- Functional setup at SS, -62.8 ps against -58.9 ps, on
  `u_pixel.g_plane[1].u_filter.g_level[2].node[58]` to `g_level[4].node[17]`
  (F6: `node[39]` to the same endpoint). Both branches read the same after
  the tree stage and global route, and the tool's branch lost 6.4 ps at
  detailed routing (-65.3 against -58.9 ps), which the close mended to
  -62.8 ps. This is the third attempt on the tool's branch from the
  baseline's placed database (the trial of commit c1dd17a read -66.5 ps
  before its close, the run of commit 968fe11 -63.1 ps after it), so the
  bar stays in the known issues with -62.8 ps as its best figure.

## Branch point and per-stage timing

After the tree stage, 1 of 4,943 functional sinks hung on another leaf
buffer than in the baseline (`u_pixel` sink from `clkbuf_leaf_268_pix_gclk`
to `clkbuf_leaf_266_pix_gclk`), and 19 more hung on the same leaf buffer as
in the baseline, which legalization had moved by 0.5 um (12 sinks) and
1.8 um (7 sinks) beside the stitch's new cells. `flow/branch_diff.py
--stage cts` counts all 20 as changed leaf drivers. The lockup latch hangs
on its launching element's leaf net.

Functional timing per stage (`flow/stage_timing.py`, one corner a session,
setup at SS and hold at FF, ps):

| stage | base setup WNS / TNS | tool setup WNS / TNS | base hold WNS | tool hold WNS |
|---|---|---|---|---|
| place | -173.6 / -12,927 | -173.6 / -7,642 | -14.3 | -14.3 |
| tree | -73.1 / -471 | -75.3 / -447 | 4.8 | 5.1 |
| global route | -26.1 / -227 | -26.3 / -234 | -25.0 | 7.7 |
| detailed route | -58.9 / -371 | -65.3 / -431 | 0.7 | -0.3 |

The tree stage now ends with the baseline's TNS (-447 against -471 ps),
where the run of commit 968fe11 ended at -2,365 ps. The stitch hung the 12
SE buffers of the dont-touch synchronizers on the enable tree's branches,
and sign-off reads no slew violation on an SE pin.

## Stitch and close

The stitch put 27 isolating buffers beside elements with functional loads
and long new scan wires; the final result keeps 5 of them. Reorder made
3,370 edits in round 1 and 478 in round 2, and the local repair ECO 15 (3
hold cells at endpoints behind changed routes). Reorder tried a Vt swap on
266 hops in round 1 and 16 in round 2 and took none, because no swap saved
a cell; 188 and 46 hops had no slower flavor, and 6 were dont-touch hops.

| ECO | nets touched | nets whose routing changed | clock nets changed | router violations | DRT-1231 attempts | minutes |
|---|---|---|---|---|---|---|
| eco1 | 2,063 | 2,075 | 0 of 563 | 0 | 0 | 17.9 |
| eco2 | 426 | 427 | 0 of 563 | 0 | 0 | 18.1 |
| repair1 | 6 | 6 | 0 of 563 | 0 | 0 | 16.1 |

No ECO met DRT-1231 in this run, so the new session after such a stop did
not run at full size. The disturbance record found 12 nets changed without
an edit in ECO 1 and 3 in ECO 2; the worst change on them was -5.6 ps of
setup at SS on `net9068`, at 169 ps of slack. Behind the changed routes,
4,153 endpoints were timed after the local repair ECO and 16 were below the
smaller of their first value and 5 ps, all functional setup at SS, which
no order-keeping fix mends.

    worst functional setup through scan drivers, slow       -65.3      -62.8
    worst functional hold through scan drivers, fast         -0.3       -0.6

## Picture

`r3_tool_placement.png` (from `flow/placement_picture.py`): scan flops blue,
the 113 counted hold cells red, the lockup latch green, SRAMs grey.
