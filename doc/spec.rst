miskolc-scan specification
==========================

miskolc-scan stitches the scan chains of an ASAP7 block at placement and
reorders them after routing and extraction. It works on blocks of up to 55,000
standard cells. At placement it cuts the scan flops into chains of balanced
length, crosses clock trees only through lockup latches, and writes the netlist
edits and a SCANDEF. After routing and extraction it reorders the chains within
the freedoms that the SCANDEF gives, removes hold cells that are no longer
needed, may move scan-only cells to a slower Vt, and writes a replayable edit
list for an ECO route.

The Python side holds the data model and makes every decision. Tcl and odb
Python scripts, run inside OpenROAD, read the database and the timer and apply
the edits. The tool uses the timer, database, legalizer and router, but it
decides the chains, the order and the hold cells itself, and it knows no block
by name.

Commands
--------

Every command writes new files into the folder given by ``--out`` and never
writes its input database. Bad or unsupported input stops the command with a
message that starts with ``miskolc-scan: error:`` and a non-zero exit code, and
no output database is written.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - command
     - reads
     - writes
   * - ``stitch``
     - placed database (``--db``), chain spec (``--chain-spec``), shift-mode
       SDC (``--sdc``), Liberty files (``--lib``, repeated), settings
       (``--settings``, optional), ``--remove-stock-chains`` and
       ``--defer-latch-clocks`` (optional)
     - ``stitched.odb``, ``scan.def``, ``stitch_edits.json``,
       ``stitch_report.txt``
   * - ``reorder``
     - routed database, ``scan.def``, chain spec, functional and shift-mode
       SDC, one SPEF per corner (``--spef slow=FILE --spef fast=FILE``),
       Liberty of all three Vt flavors per corner (``--lib slow=FILE``,
       ``--lib fast=FILE``), settings
     - ``snapshot.json``, ``reorder_edits.json``, ``scan.def``,
       ``unfixed.json``, ``unfixed.txt``, ``prediction.txt``,
       ``guard_prediction.json``, ``reorder_report.json``, and in a round
       after the first ``guard_error.json``
   * - ``eco``
     - routed database before extraction, edit list, settings (checked, no
       key used), optionally a list of nets to reroute (``--reroute-nets``)
     - ``eco.odb``, ``slow.spef``, ``fast.spef``, ``eco_report.txt``,
       ``eco_record.json``
   * - ``close``
     - the inputs of ``reorder``
     - ``round1/``, ``eco1/``, ``round2/``, ``eco2/``, ``repair1/``,
       ``final.odb``, ``scan.def``, ``unfixed.json``, ``disturbed.json``,
       ``close_report.txt``
   * - ``replay``
     - new placed database, old ``scan.def``, chain spec, shift-mode SDC,
       Liberty, settings (optional), ``--remove-stock-chains`` and
       ``--defer-latch-clocks`` (optional)
     - ``stitched.odb``, ``scan.def``, ``stitch_edits.json``,
       ``replay_record.json``, ``replay_report.txt``
   * - ``trace``
     - final database or netlist, ``scan.def``, chain spec
     - the scan checks' reports (see Scan checks)

Normal use is ``stitch --remove-stock-chains --defer-latch-clocks`` on the
stock flow's database after detailed placement, the stock flow from the tree
stage to a routed and extracted database, then ``close``, which runs
``reorder``, ``eco`` and the repair rounds described under ECO. The
stitched database replaces the placed one at the flow's split point, and
both branches share everything before it. After a netlist drop, ``replay``
with the same two options and the close's ``scan.def`` takes the place of
``stitch``.

Stitch at the branch point
--------------------------

With ``--remove-stock-chains``, stitch takes the chains of the stock stitch
apart before it cuts its own. The edits come first in the edit list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part of a stock chain
     - edit
   * - SI pin driven, through buffers only, by a scan element, a scan-in port
       or no driver
     - disconnected
   * - scan-out port driven by a scan element, with no buffer of its own
     - disconnected
   * - buffer whose every load is an SI pin, a scan-out port, the input of a
       scan-out port's buffer, or another such buffer
     - disconnected and removed
   * - port buffer: the one buffer that a scan-in port's net feeds, or the one
       buffer that drives a scan-out port's net alone
     - kept, and the new chain starts or ends on it

A chain that holds a latch, or an SI pin driven by other logic, is refused.
No existing cell moves or changes master. When the database is legally
placed (every placed standard cell on a row's site grid), each new cell goes
to the free run of sites nearest its requested centre, within
``site_search_um`` (Manhattan, centre to centre), in the row's orientation,
without overlap with a placed cell or a hard placement blockage, and inside
the core. The sites of removed cells are free. Stitch refuses when a cell
finds no site, and OpenROAD's ``check_placement`` must pass before the
database is written. On a database that is not legally placed, new cells are
placed at their requested centres.

With ``--defer-latch-clocks`` every lockup latch has its CLK pin left open and
a ``defer_clock`` edit, which gives the latch the string property
``lockup_clock:CLK`` holding the name of its launching element. The flow's
tree stage connects the pin to the net on that element's CLK pin after the
tree is built and before the timing repair, so the tree builder sees the
baseline's sinks alone.

Scan elements and clock trees
-----------------------------

A scan element is an instance of a scan flop of the kit: SDFH (rising edge)
and SDFL (falling edge), in any drive strength and Vt. Each has the pins CLK,
D, SE, SI and QN. QN is the scan output, so every element inverts the shifted
bit. DLLx1 (transparent while CLK is low) and DHLx1 (transparent while CLK is
high) serve as lockup latches. The kit description is part of the tool, not of
any block.

The clock tree of an element is found by tracing back from its CLK pin. The
trace passes through buffers, inverters and clock gates (ICG), and stops at the
first cell that is none of these. The tree is named by that cell's output pin
(``INSTANCE/PIN``), or by the clock port when the trace reaches a port. The
kit has no mux cell, so a block builds its clock mux from AO22 and inverter
cells, and the AO22 output roots the tree. A clock gate's enable is not
followed. The trace is made with ``test_mode`` and ``scan_en`` at 1, as in
shift mode.

The edge of an element is its own edge (rising for SDFH, falling for SDFL),
inverted once for every inverter on the traced path. Two elements with the
same tree and edge belong to the same partition and need no lockup latch
between them.

Lockup rules
------------

A hop is the connection from one element's QN (or a lockup latch's Q, or the
scan-in port) to the next element's SI (or the scan-out port), with the cells
between them.

.. list-table::
   :header-rows: 1

   * - driver edge
     - load edge
     - same tree
     - different tree
   * - rising
     - rising
     - direct hop
     - DLLx1 clocked by the driver's clock
   * - falling
     - falling
     - direct hop
     - DHLx1 clocked by the driver's clock
   * - falling
     - rising
     - direct hop
     - direct hop
   * - rising
     - falling
     - never made
     - never made

The latch is clocked from the driver's own CLK net, so its kind follows the
driver's master (DLLx1 after SDFH, DHLx1 after SDFL), whatever the inversions
upstream of that net.

A rising-to-falling hop would pass a bit through two elements in one cycle,
so no command ever makes one. A falling-to-rising hop has half a cycle of
margin on both sides, so it needs no latch, across trees too. A latch on a
falling-to-rising hop across trees would open on the load's capture edge and
race it, so none is placed there. A lockup latch is placed at the midpoint of
its hop and is never used as a hold cell.

Inside a chain, elements are ordered with falling-edge elements first and then
by tree, so the edge changes at most once.

Chain spec
----------

The chain spec is a YAML file that the tester program depends on, so it is
fixed before the block is stitched.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``scan_enable``
     - scan-enable port
   * - ``test_mode``
     - test-mode port (the clock muxes' select)
   * - ``test_clock``
     - test clock port
   * - ``chains``
     - list of chains, each with ``name``, ``scan_in`` and ``scan_out``
       (port names, bus bits as ``scan_in[3]``) and ``length`` (target number
       of scan elements)

Example::

   scan_enable: scan_en
   test_mode: test_mode
   test_clock: test_clk
   chains:
     - {name: chain0, scan_in: "scan_in[0]", scan_out: "scan_out[0]", length: 212}
     - {name: chain1, scan_in: "scan_in[1]", scan_out: "scan_out[1]", length: 211}

Every chain must end within one element of its ``length``. Lockup latches do
not count as elements, because they add no shift cycle.

Settings
--------

The settings file (YAML, optional) holds the tool's own margins and choices.
Missing keys take the defaults below.

.. list-table::
   :header-rows: 1

   * - key
     - default
     - meaning
   * - ``macro_distance_um``
     - 3
     - an element whose centre lies closer than this to a macro's outline is
       macro-adjacent
   * - ``lockup_rise``
     - ``DLLx1_ASAP7_75t_R``
     - latch after a rising-edge driver
   * - ``lockup_fall``
     - ``DHLx1_ASAP7_75t_R``
     - latch after a falling-edge driver
   * - ``hold_cells``
     - ``[HB1xp67_ASAP7_75t_R, BUFx2_ASAP7_75t_R]``
     - cells that the tool may add on a hop, in order of preference
   * - ``hold_margin_ps``
     - 5
     - least hold margin; the margin used is the larger of this and the
       measured prediction error tail
   * - ``setup_margin_ps``
     - 20
     - least shift-mode setup slack that a move may leave on a hop
   * - ``guard_margin_ps``
     - 5
     - functional slack floor for edits, in ps (see Functional guard)
   * - ``guard_trial_ff``
     - 2.0
     - load added to every scan driver in the larger load trial, in fF (see
       Functional guard)
   * - ``max_rounds``
     - 2
     - reorder rounds, the first included
   * - ``trial_pairs``
     - 200
     - new pairs timed on trial connections to measure the prediction error
   * - ``electrical_buffer``
     - ``BUFx2_ASAP7_75t_R``
     - buffer that reorder and close add where a scan net would break a
       slew, capacitance or fanout limit (see Electrical limits)
   * - ``electrical_margin_floor``
     - 0.05
     - least electrical margin, as a fraction of the limit (see Electrical
       limits)

SCANDEF
-------

The SCANDEF is the DEF ``SCANCHAINS`` section in a file of its own, with the
usual DEF header (``VERSION 5.8``, ``DIVIDERCHAR "/"``, ``BUSBITCHARS "[]"``,
``DESIGN``) and ``END DESIGN``. Names are written as the database holds them.
The database already escapes ``[``, ``]`` and ``/`` inside a flat instance
name (``u_win\[3\]``). The writer adds a backslash before ``(``, ``)``,
``;`` and ``#`` and before any ``/``, ``[`` or ``]`` that is not escaped yet,
and the reader removes only the backslashes before ``(``, ``)``, ``;`` and
``#``. A partition name is the tree name with backslashes dropped and ``/``,
``[``, ``]``, ``(``, ``)``, ``;`` and ``#`` turned into ``_``, followed by
``_rise`` or ``_fall``.

Each chain of the chain spec is written as one SCANDEF chain per piece. A
piece is a run of elements with one tree and one edge, so it is exactly one
partition. Pieces are named ``CHAIN_pN``, numbered from 0 at the scan-in end.

.. list-table::
   :header-rows: 1

   * - statement
     - use
   * - ``+ PARTITION NAME MAXBITS N``
     - partition (tree and edge, for example ``u_pix_clk_mux_Y_rise``);
       ``N`` is the piece's element count plus the chain's slack, the target
       length plus one less the chain's element count
   * - ``+ START``
     - ``PIN scan_in[k]`` for the first piece, otherwise the boundary output
       (see below)
   * - ``+ FLOATING``
     - elements that may be reordered, written in their current order, each
       as ``INST ( IN SI ) ( OUT QN )``
   * - ``+ ORDERED``
     - a fixed segment, in its order; one ``ORDERED`` statement per segment
   * - ``+ STOP``
     - ``PIN scan_out[k]`` for the last piece, otherwise the boundary input

Pieces of one chain meet at a boundary of one of two kinds:

* At a lockup latch, the first piece stops at the latch's D pin and the next
  starts at its Q pin. The latch is no element of either piece, so any element
  of the first piece can become its driver.
* At a falling-to-rising change, which has no latch, the first element of the
  rising piece is the junction. Stitch picks the free element of the rising
  piece that lies nearest the end of the falling piece. The falling piece stops at its SI pin and the
  rising piece starts at its QN pin, and the junction is listed in neither
  piece. It keeps its place when the chain is reordered.

The order of the ``START``, ``FLOATING`` and ``ORDERED`` statements and the
element order inside each are the current order of the piece. A reader takes
the statements in file order.

DEF has no field for the kind of a fixed segment, so the writer puts it in a
comment on the line of the segment's ``ORDERED`` statement, for example
``+ ORDERED # segment dont_touch``. The kind is ``synchronizer``,
``dont_touch`` or ``macro``. Other DEF readers skip the comment. The reader
refuses a ``segment`` comment that names any other kind, and ``reorder``
writes the kinds of its input SCANDEF into its own.

A dont-touch segment that took a macro-adjacent run as the neighbour at one
or both of its ends carries the lengths of those runs after its kind, first
end first, for example ``+ ORDERED # segment dont_touch macro_ends 4 0`` for
a segment whose first four members were a run beside one macro and whose
last neighbour was not. A segment with no such run carries no
``macro_ends``. The reader refuses ``macro_ends`` on any other kind, and
lengths that are not two whole numbers or that add up to more than the
segment's members. ``reorder`` and ``replay`` write the record of every
segment that they keep.

Fixed segments
--------------

A fixed segment is a run of elements that keeps its order. It is one node to
the ordering, and a reversal never reverses its inner order.

.. list-table::
   :header-rows: 1

   * - kind
     - members
     - on a netlist drop
   * - synchronizer
     - a flop whose D is driven, through buffers and inverters only, by a port
       that is not a clock or by an element of another tree, followed by the
       flop that its output alone drives through buffers and inverters, in the
       same tree and edge, as long as there is exactly one such next stage;
       at least two stages
     - kept when the new drop has the same synchronizer, else refused (see
       Replay)
   * - dont-touch
     - a dont-touch element with the neighbouring nodes of its piece at stitch
       time, overlapping segments merged
     - kept when the members and a dont-touch element are left and the
       segment would take no further member, else refused (see Replay)
   * - macro-adjacent
     - two or more consecutive free elements, in stitch order, that are
       adjacent to the same macro
     - rebuilt from the new placement

A chain never ends on a synchronizer's first stage, because the segment keeps
the first stage ahead of the next.

A new scan wire on an element output that also has functional loads
(the QN net of an element that is not dont-touch, with pins on it other
than the element's own, the hop's first scan load and the inputs of kept
scan-out port buffers, which their own hops move) goes through a BUFx2
beside the element when the Manhattan distance from the element to the
hop's first scan load (its lockup latch, the next element's SI pin, the
scan-out port's buffer or the port) exceeds ``isolate_scan_wire_um``
(default 30 um). At the branch point no design repair runs between the
stitch and the tree stage, so without it a chain's last element could carry
a wire of a few hundred um to its scan-out port on its functional paths
into the tree stage's timing repair. On the image pipeline's placed
database a 171 um tail took a QN from 7.7 to 35.0 fF (0.16 fF/um), and the
flop's delay at SS from 98 to 222 ps, about 4.5 ps/fF with placement
parasitics. The default of 30 um therefore bounds the loss on a functional
path to about 22 ps before the tree stage's repair, while the buffer's input adds about
0.5 fF. The stitch's own hops are far shorter (a median of 1.4 um there).
A buffer that drives a scan-out port with no port buffer of its own becomes
that port's buffer, which the close keeps. The buffer's name is ``miskolc_iso_``
followed by the element's name with every character other than a letter,
digit or underscore replaced by an underscore (and ``_N`` appended when the
name is taken), and it is a scan-only cell, so both
hold-cell counts take it when the close keeps it (the first count takes the
stock flow's buffers on the baseline's long scan wires alike); the close may
remove it as any other scan-only buffer that does not drive a port.

Stitch gives every dont-touch element a BUFx2 of its own beside it for SE,
and another for SI unless the hop's driver is a dont-touch element or a
lockup latch. That SE buffer's input, and the SE pin of any other element
that is not yet on the scan-enable tree, joins the branch of the nearest
element (Manhattan, centre to centre, in whole nanometres, ties by name)
whose SE net reaches the scan-enable port through buffers and an even number
of inverters only and is not the port's own net. A dont-touch element's own SE buffer that
the database already holds is kept, and its input moves to that branch when
it sits on the port's own net. Only when no element is on such a branch
does a load join the port's net. On the image pipeline's placed database the 12 SE buffers of its
dont-touch synchronizers had hung on the port's own net, up to about 190 um
from its buffer, which slowed every SE pin. Flows hold the nets that feed dont-touch cells, and the resizer
stops (RSZ-3006, ODB-0372) when such a net also carries the scan-enable tree
or functional loads. These buffers are made at stitch time. The hold-cell
count of both branches starts from the baseline's stock-stitched database
before its design repair, because the tool's branch takes that repair with
the baseline's database, so an SI buffer counts when it is scan-only.

Edit list
---------

The edit list is a JSON file. Each edit names what it expects to find (its
precondition) and why it is made. ``eco`` and ``replay`` check every
precondition before any change, and refuse the whole list if one fails.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``format``
     - ``miskolc-scan-edits``
   * - ``version``
     - 1
   * - ``design``
     - top block name
   * - ``step``
     - ``stitch``, ``reorder`` or ``repair``
   * - ``scandef``
     - SCANDEF file that the edits produce
   * - ``edits``
     - list of edits, applied in order

Every edit has ``op``, ``reason`` (text) and, where it belongs to a hop,
``hop`` (``{"chain", "piece", "driver", "load"}``).

.. list-table::
   :header-rows: 1

   * - op
     - fields
     - precondition
   * - ``create_net``
     - ``net``
     - no net of that name
   * - ``connect``
     - ``inst``, ``pin``, ``from_net`` (null when unconnected), ``to_net``
     - the pin is on ``from_net``
   * - ``connect_port``
     - ``port``, ``from_net``, ``to_net``
     - the port is on ``from_net``
   * - ``add_cell``
     - ``inst``, ``master``, ``x_um``, ``y_um`` (the cell's centre)
     - no instance of that name, master exists
   * - ``remove_cell``
     - ``inst``, ``master``
     - instance exists with that master and no pin connected
   * - ``swap_master``
     - ``inst``, ``from_master``, ``to_master``
     - instance has ``from_master``, and both masters have the same pins
   * - ``remove_net``
     - ``net``
     - the net exists and has no connection
   * - ``defer_clock``
     - ``inst``, ``pin``, ``launch``
     - the instance has the pin and it is unconnected, and ``launch`` exists

The edits of ``reorder`` are the difference between the routed netlist's hops
and the final complete order, made once that order is fixed. They are never a
log of search moves, so an order that the search rejected cannot leave part of
itself behind.

Timing snapshot
---------------

``reorder`` times the block in shift mode and in functional mode at the slow
and fast corners, with the SDC's derates and uncertainty, and writes the
result as ``snapshot.json``. Each mode and corner gets an OpenROAD session of
its own, which sets ``::clock_tree_built`` to 1 before it reads the SDC and
propagates every clock after it, because the block's SDC otherwise times
ideal clocks. The functional sessions set false paths into SI pins, latch D
pins and scan-out ports, so the functional figures never include a shift
path. Times are in ps, capacitance in fF and lengths in
um. The first snapshot of a run is the reference for every later guard.

Each session reads every Liberty file that holds a clock-gating cell
(``clock_gating_integrated_cell``) from a copy in its own work folder, and
every other file as given. The kit's ICG cells have a falling-only arc from
CLK to GCLK under ``(ENA) + (!ENA * SE)`` beside an unconditional rising and
falling arc. The installed OpenSTA disables the unconditional arc while that
condition is 1, so with ``scan_en`` held at 1 no rising edge passes the gate
and the registers behind it have no shift-mode clock. The pins' roles are
taken from ``clock_gate_clock_pin``, ``clock_gate_enable_pin``,
``clock_gate_test_pin`` and ``clock_gate_out_pin``. In each clock-gating cell
that has an unconditional rising and falling arc from its clock pin to its
output, the copy drops the ``when`` of every one-edge arc between those pins
whose condition is 1 whenever the enable pin is 1. Nothing else changes, and
``sdf_cond`` stays. For the nine ASAP7 SEQ files this removes 10 lines per
file and gives the same bytes as the copy that ``signoff run`` reads. Because
the copy is read before the SDC, port budgets that the SDC takes from the
mean clock arrival include the gated registers, as they do in sign-off. The
database dump of ``stitch`` and ``replay`` reads the same copies.

After the SDC is read, a session refuses the run when an instance of a
clock-gating cell has its test pin held at 1 and its enable pin held at 0.
This timer treats such a gate as closed even though the test pin opens it,
so its registers would be refused later under a register's name.

.. list-table::
   :header-rows: 1

   * - part
     - content
   * - ``corners``
     - the corner names (``slow``, ``fast``)
   * - ``clock``
     - test clock name and period
   * - ``elements``
     - per element: master, edge, tree, location, dont-touch and
       macro-adjacent flags, clock net, and per corner the clock path as a
       list of nodes (pin, inversion, early and late arrival for rise and
       fall), clock-to-output at the current load with its slopes per fF
       (rising and falling, early and late, from each driver's reduced pi
       model), SI setup and hold requirements, and the output net's load
   * - ``functional``
     - per element and lockup latch: worst functional setup and hold slack at
       both corners of paths through its output (``setup_slow_ps``,
       ``hold_fast_ps``, ``setup_fast_ps``, ``hold_slow_ps``)
   * - ``guard``
     - ``step_ff`` (the ``guard_trial_ff`` used) and, per scan driver and
       corner, the figures of the load trials (see Functional guard)
   * - ``hops``
     - per hop: driver, load, cells between them (instance, master, delay per
       corner), routed length, wire delay, shift hold and setup slack per
       corner from the timer
   * - ``latches``
     - lockup latches with the same timing fields as elements
   * - ``wire_model``
     - per corner, wire delay per um and offset, fitted to the routed hops
   * - ``trials``
     - the new pairs timed on trial connections, with predicted and timed
       slack
   * - ``electrical``
     - per corner: the limit rows (limit and value) of every pin on a scan
       net, the total and wire capacitance and fanout of each scan net, the
       slew at every hop pin and clock pin, and the Liberty transition tables
       and limits of the masters that a hop can use; per mode and corner:
       every pin of the block over a slew, capacitance or fanout limit

Prediction
----------

The hold slack of a hop from element A to element B is predicted as

   slack = early(A) + ckq(A, load) + wire(length) + cells − late(B) − hold(B)
   + credit(A, B)

with arrivals from the snapshot at the corner in question. The credit is the
difference between late and early arrival at the last node that the two clock
paths share, so two elements on one branch get the shared part back and a pair
split at the root gets none. Where launch and capture pass the shared node on
opposite transitions, the smaller of the two differences is taken. The hold
requirement of a load comes from its routed hop, corrected by the median
offset of the master that drives the SI pin, because the SI slew follows the
driver. Setup is predicted the same way with the late and
early sides exchanged and the period added.

The prediction error is measured on the routed hops and on ``trial_pairs``
new pairs that are timed on trial connections. The trials are made all at
once in a session that is never written back: each SI pin is reconnected, its
driver keeps its routed pi model, and the new wire is annotated from the wire
model, so the trials measure the error of the timing terms and not that of
the wire model. The hold margin is the larger
of ``hold_margin_ps`` and the 99th percentile of the prediction being too
high. ``prediction.txt`` gives the error table for each corner.

Functional guard
----------------

Every edit changes the load on some scan driver, and every functional path
through that driver moves with it. The guard measures with the timer how far
each driver's functional slack moves per fF of load, and prices every
candidate of the search with that measurement at both corners.

A scan driver is an element, lockup latch or cell whose output net carries a
scan branch. Its scan branch is the hop's segment that starts at that output.
The branch is made of the first pin it reaches (an SI pin, a latch D pin, a
cell input or a scan-out port) and a share of the net's extracted wire
capacitance. The share is the branch's Manhattan distance from the driver
divided by the sum of those distances to every load of the net, and it is 1
on a net with one load.

Load trials
~~~~~~~~~~~

Each functional session (one per corner, see Timing snapshot) times the block
four times and reads, at the output pin of every scan driver, the worst
setup slack, the worst hold slack (both over rise and fall, of paths through
the pin) and the worst slew. Every scan driver changes at once in each
timing.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - timing
     - load on every scan driver
   * - routed
     - the SPEF as read
   * - base
     - the driver's reduced pi models and the Elmore delays to each of its
       loads, per transition and for min and max, read back from the timer and
       set again
   * - larger
     - the base with ``guard_trial_ff`` added to the far capacitance of every
       pi model
   * - smaller
     - the base with the scan branch's first pin detached from the net, and
       the branch's capacitance (its wire share plus that pin's Liberty
       capacitance) taken off the far capacitance and, where that is used up,
       off the near one

The base is timed because a pi model that is set drops the Elmore delays of
the reduced network until they are set again, so the trials compare like with
like. The smaller load detaches the pin because the timer never takes less
load than the pin capacitances on the net, so a lower pi model alone would
leave the SI pin's capacitance in place. ``set_load`` on a net is not used,
because the timer then takes the set capacitance instead of the parasitics.
Because every driver changes at once, a path through two scan drivers is
charged for both. For setup this errs on the safe side. For hold it does
not: the neighbours' extra load can lift a driver's hold slack in the trial
while the driver's own load lowers it, so the guard never credits a
predicted gain (see below). A branch that reaches a
scan-out port or a cell with functional loads first is not detached, and its
driver gets no figure for a smaller load.

From the trials, each driver gets, per corner and per check (setup, hold):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - figure
     - value
   * - ``setup_ps``, ``hold_ps``
     - slack of the routed timing; none where no functional path passes
   * - ``setup_up``, ``hold_up``
     - (larger − base) / ``guard_trial_ff``, in ps per fF
   * - ``setup_down``, ``hold_down``
     - (smaller − base) / (−removed fF), in ps per fF; none where less than
       0.05 fF could be taken off
   * - ``up_ff``, ``down_ff``
     - the load added and the load taken off, in fF
   * - ``setup_restore_ps``, ``hold_restore_ps``
     - base less routed slack, which shows how well the models set again
       reproduce the SPEF
   * - ``slew_ps``
     - slew at the output in the base, larger and smaller timing

A slack change per fF is normally negative for setup and positive for hold.
The close report gives the distribution of the four figures over every driver
at each corner, the largest restore difference, and the number of drivers
whose slew did not rise with the larger load or fall with the smaller one.

The block's clocks come from ports, and its clock muxes are gates, so it
defines no generated clock. Each corner is timed in a session of its own all
the same, so that a clock latency of one corner can never enter the other.

Pricing a candidate
~~~~~~~~~~~~~~~~~~~

The load change ``d`` of a driver at a corner is the capacitance of its new
scan branch at that corner, less that of its routed branch. The new branch is
the wire model's capacitance per um of that corner times the Manhattan
distance from the driver to the first cell or SI pin, plus that pin's
capacitance. The routed branch is its extracted share of the driver's net. A
branch counts as unchanged (``d`` is 0 at both corners) only when it reaches
the same load through a first cell of the same master at the same distance,
within 1 um, so a first cell of that master placed elsewhere is priced as a
new branch. A first cell swapped to another Vt flavor keeps its footprint and
its wire, so where the branch is otherwise unchanged ``d`` is the new
flavor's input pin capacitance less the old one's. A cell with functional loads on a hop is never removed or moved.
When the hop changes, its driver keeps the branch to that cell, so ``d`` is
the whole new branch, and the cell loses the scan branch behind it, so its
own ``d`` is minus the load that its smaller trial took off.

For each corner and check, the predicted slack is::

   S = S_routed + min(d × s − m, 0)

where ``s`` is the ``_up`` figure for ``d`` > 0 and the ``_down`` figure for
``d`` < 0 (the ``_up`` figure where no ``_down`` figure exists), and ``m`` is
the round's margin for that corner and check (0 in round 1, see below),
charged only where ``d`` is not 0. A predicted gain is not credited, and a
gain larger than the margin leaves the slack where it is. A
candidate is accepted when, at both corners and for both checks, S is at
least the smaller of the first snapshot's slack and ``guard_margin_ps``, or
at least S_routed. Positive slack can be used, and a path that already
misses cannot get worse. A figure with no routed slack is not checked. A
driver with a routed slack but no measured change for the direction of ``d``
refuses the candidate.

For example, a driver at 20 ps of setup and 40 ps of hold at the slow corner,
with ``setup_up`` −8 ps/fF and ``hold_up`` 3 ps/fF, accepts 1.5 fF more
(setup 20 − 12 = 8 ps, above 5 ps, and hold stays at 40 ps because its gain
is not credited) and refuses 2.5 fF more (setup 0 ps, below both 5 ps and
20 ps). At the fast corner the same candidate may carry another ``d``,
because the wire model and the pin capacitances differ by corner, and it is
priced with that corner's figures.

The guard runs on each candidate during the search, before the candidate is
accepted. A cell with functional loads on a routed hop loses the
branch behind it when the hop changes, and that load does not depend on the
new order, so before the search every such hop whose cell would fail the
guard is kept as routed. After the search, the complete order is checked
again, the cells with functional loads that lose a branch included, and any
partition whose check still fails is rebuilt from its routed order before
the edits are written.
Each round writes ``guard_prediction.json`` beside its snapshot: for every
driver whose branch the final order changes, its ``d`` and its predicted
slack change ``d × s`` per corner and check, without the margin.

Guard error after round 1
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO reroutes the net of every edited driver, so the prediction is judged
against extraction. After ECO 1, the block is extracted and timed again, load
trials included. For every driver in round 1's ``guard_prediction.json`` and
every corner and check with a slack in both snapshots, the error is::

   error = min(predicted change, 0) − (slack after ECO 1 − slack in the first snapshot)

The predicted change is taken as the guard priced it, with no gain credited.
A positive error means the guard was optimistic: the slack fell further, or
rose less, than predicted. Round 2 writes ``guard_error.json`` and the close
report gives a table of the error with its count, 1st, 50th and 99th
percentile and maximum, per corner and check, and the margin taken from it.
Where round 2 does not run, close measures the same on the block after ECO 1
and writes it to ``eco1/guard_error.json``.

The margin ``m`` of round 2 and of the local repair is the 99th percentile of
the error, or 0 where that is negative, per corner and check. It is the
under-prediction tail, so it is charged against the predicted slack.

Constraints of round 2
~~~~~~~~~~~~~~~~~~~~~~

A driver is below the guard's rule when a functional slack through it, at
either corner, is more than 0.01 ps below the smaller of its first-snapshot
value and ``guard_margin_ps``. Every driver below the rule after ECO 1 is a
constraint of round 2. A driver below the rule on setup may not take more
load (``d`` > 0 at either corner), and one below the rule on hold may not
take less (``d`` < 0 at either corner), so that round 2 can still move such
a driver in the direction that helps its missed check. Round 2 searches every partition as round
1 does, starting from the order after round 1. As a first move of its search,
each constrained driver gets back its successor from before round 1, where
that hop is allowed, lies in the same partition and keeps every chain within
one element of its target and every piece within its ``MAXBITS``. The
search then goes on from there. Its result is a complete order of every piece,
and round 2 writes it with a new SCANDEF and its edit list as the difference
from the routed netlist. Edits are never undone one by one, because a later
move of a round can reuse the hops of an earlier one: undoing a single SI
edit of a 2-opt can cut a chain, and undoing a whole move can unbalance it.

Local repair ECO
~~~~~~~~~~~~~~~~

After the ECO of the last reorder round, close times the block once more and
makes one local repair ECO, which keeps the order of every chain. It allows
exactly these fixes:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - fix
     - where
     - when
   * - hold cell
     - on the SI net of the hop, nine tenths of the way from the SI net's
       driver to the load
     - the hop's timed shift hold slack is below 0 ps at a corner, and the
       hop has no dont-touch end or cell; the cell is the first buffer or HB
       delay cell of ``hold_cells`` with a known delay at both corners that
       brings the hop's hold slack to at least ``hold_margin_ps`` at both
       corners, keeps shift setup at or above ``setup_margin_ps`` at both
       corners and passes the guard; where none reaches the margin, the
       allowed cell that adds the most hold; where every cell would cut
       shift setup below the margin, none. The guard is checked only where
       the SI net is driven by the hop's element or latch.
   * - isolating buffer
     - a ``BUFx2_ASAP7_75t_R`` at the driver's location, its input on the
       driver's net and the scan branch's first pin moved to its output
     - the driver (an element or latch) is below the guard's rule, its hop
       has no dont-touch cell and does not start at a cell with functional
       loads, the lower load (the buffer's input pin plus 1 um of wire, less
       the routed branch) raises every missed slack by the figures, passes
       the guard with the margin ``m`` and with its gains credited, and the
       hop keeps shift setup at or above ``setup_margin_ps`` at the slow
       corner
   * - slew buffer
     - one ``electrical_buffer`` at the midpoint of the scan net's branch,
       as described under Electrical limits
     - the electrical checks ask for one
   * - endpoint hold cell
     - on the endpoint's pin alone, at the endpoint's cell or port
     - the endpoint lies behind a rerouted net (see below) and has lost hold
       there; the cell is the first buffer or HB delay cell of
       ``hold_cells`` that brings every lost hold slack of the endpoint
       back to its floor, or where none does the one that comes nearest,
       and it must keep the endpoint's setup slack at or above the smaller
       of its value and the mode's floor (``guard_margin_ps`` in functional
       mode, ``setup_margin_ps`` in shift mode) in both modes at both
       corners

A hop that gets both a hold cell and an isolating buffer on one net has the
hold cell connected behind the buffer.

Endpoints behind rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router can move nets that no edit names, so close judges every endpoint
that a changed route can reach, in both modes. Before the repair ECO it takes
every net whose routing changed in the ECOs so far (from each ECO's record,
edited or not) and collects the endpoints behind it. A data input of a
register or macro and an output port end a path, and so does the enable of a
clock gate. A clock pin reached on a clock net makes every data input of that
register an endpoint, for its capture, and the trace goes on from its outputs,
for its launch. Every other cell passes the trace from each input to each
output. The load pin of a hop that the close made (a new driver, or other
cells between driver and load) is left out, because its first slack belongs
to another path and the hop rules judge it. The other endpoints are timed in
one session per mode and corner on the close's input database and on the
state after the last reorder ECO, and each gets its worst setup and hold
slack.

An endpoint has lost a check when its slack after the ECOs is more than
0.01 ps below the smaller of its slack in the close's input and
``guard_margin_ps``, the rule of the functional guard. A hold loss gets an
endpoint hold cell in the repair ECO. A setup loss gets no fix, because none
of the fixes above mends one, and neither does an endpoint on a dont-touch
cell, a clock-gate enable, or a pin whose net another fix of the same ECO
changes. After the repair ECO the check runs again on the nets of every ECO,
and each loss that is left is listed in ``close_report.txt`` and in
``disturbed.json`` with its reason, including a loss whose endpoint took a
hold cell. An endpoint with no slack in the close's input (a pin that an
edit made) is counted in the report and not judged. After the repair ECO the block is
extracted and timed whole, and that result is the one judged. No further ECO
runs. Every hop that still misses shift hold is listed in ``unfixed.json``,
with the reason found before the repair or ``after_final_eco``. Every driver
below the guard's rule is listed in the close report with its fix, or with
the reason that no order-keeping fix applies (a hold miss, for example, would
need more load, which none of these fixes adds).

Reorder rules
-------------

Reorder searches each partition by 2-opt, Or-opt and moves between pieces of
the partition that keep every chain within one element of its target and every
piece within its ``MAXBITS``. It refuses a move that makes a rising-to-falling
hop or an unlatched tree change, gives a lockup latch a new driver that is not
on the latch's own clock net, breaks a fixed segment, touches a dont-touch
cell or its hops, or leaves shift setup below ``setup_margin_ps`` at the slow
corner. These are rules of the search, not refusals of the run. The routed hop
into a latch stays allowed whatever its clock nets, because clock tree
synthesis can put the latch and its routed driver on different leaf nets of
one tree. The cost is, in order: scan-only cells needed (hold cells and
electrical buffers, counted as described under Electrical limits), change in
wirelength, number of changed hops.

The guard's price is part of each hop's cost during the search. A check of
the complete order that fails rebuilds the whole partition from its routed
order.

After the order is fixed, every scan-only hold cell whose hop keeps the hold
margin without it is removed. A scan-only cell next to a fixed piece end (a
port, a latch or a junction) stays there, and any other travels with its
load. Buffers on a port's net and inverters are never removed, and a hop
keeps any removable cells past its first four. A scan-only cell is one whose every load path
ends at an SI pin or a scan-out port. Remaining scan-only cells (hold cells and
lockup latches) are swapped to a slower Vt (SLVT to LVT to RVT) where that
saves a cell. A hold cell is added only on a hop that no order closes, and is
placed next to the load, where its delay is least disturbed by the wire.
Lockup latches keep their Vt. The snapshot times each latch in its own
master only, and no trial times a latch of another flavor, so the tool has no
delay to predict a swapped latch with.

For each final hop, reorder prices every subset of its first four removable
cells, with each kept cell in its own flavor and in every slower flavor
whose delay the snapshot holds, and adds hold cells where the kept ones fall
short. A swapped cell keeps its measured delay, moved by the difference
between the two masters' fitted delays at its load. A slower flavor that no
cell of the block uses gets its delay from a trial cell. Of the choices that
close the hop, reorder takes the fewest cells, then the fewest new cells,
then the fewest swaps. A routed cell is therefore swapped rather than
replaced by a new cell of the preferred master, which would need an added
cell, a new net and a reroute for the same count. A hop that no choice
closes takes the choice with the most hold slack, a swap included.

Vt swap record
~~~~~~~~~~~~~~

Each round writes ``reorder_report.json`` (format
``miskolc-scan-reorder-report``, version 1). Its field ``hold_cells`` holds
the round's removable cells before and after and its removed, added,
electrical and swapped counts. Its field ``vt_swaps`` says what the slower
flavors did. ``close`` reads the field of every round and prints it in the
section Vt swaps of ``close_report.txt``: a table with one row per round
(hops, tried, taken, swaps, cells saved, lockup latches), then for each round
the hops without a swap by reason, the latches by reason and every swap with
its cells. A run record can quote either. A close whose reorder report is
missing or has no ``vt_swaps`` field stops with an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - key
     - content
   * - ``hops``
     - final hops that hold a removable scan-only cell
   * - ``tried``
     - hops on which at least one choice with a swap was priced
   * - ``taken``, ``swaps``
     - hops that got a swap, and the swap edits
   * - ``cells_saved``
     - over the hops whose swap closes them, the cells of the best closing
       choice without a swap less the cells taken
   * - ``not_taken``
     - the other counted hops, by reason (see below)
   * - ``lockup_latches``
     - ``count`` and ``not_swapped``, the latches by reason
       (``no_slower_flavor`` or ``lockup_latch``)
   * - ``made``
     - per hop with a swap: its chain, piece, driver and load, each swap
       (``inst``, ``from_master``, ``to_master``), its cells and new cells,
       whether it closes, and ``without_swap``, the cells and new cells of
       the best closing choice without a swap (null when none closes)

A hop without a swap gets exactly one reason. Only a swap that keeps fewer
routed cells than the hop ends with, or any swap on a hop that no choice
closes, could have saved a cell, so the refusals of those swaps decide it,
and the refusal that stopped most of them is the reason.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reason
     - meaning
   * - ``no_slower_flavor``
     - every removable cell is of the slowest flavor, or the Liberty read
       holds no slower flavor of it
   * - ``master_uninstanced``
     - a slower flavor is in the Liberty, but no cell of the block and no
       trial cell gives its delay
   * - ``no_cell_saved``
     - swaps were priced, and none that could save a cell was refused
   * - ``functional_guard``
     - the functional guard refused the swaps
   * - ``electrical_limit``
     - a slew, capacitance or fanout limit refused them
   * - ``shift_setup``
     - they left shift setup at the slow corner below ``setup_margin_ps``
   * - ``dont_touch``
     - the hop touches a dont-touch cell, so its cells stay as routed

The reason of a ``swap_master`` edit gives the same comparison: the cells
saved against the best choice without a swap, or that the swap keeps a
routed cell where that choice needs a new one, or that no choice without a
swap closes the hop, or that the swap only raises the hold slack of a hop
that no choice closes.

Electrical limits
-----------------

A new or changed scan branch must not break the slew, capacitance or fanout
limit of any net that it touches. A hop counts as changed when its driver,
its load, its list of cells or a master of those cells differs from the
routed hop. For every changed hop, reorder checks these nets at the slow and
the fast corner before it accepts the hop:

* the driver's output net, with its functional loads, and
* the output net of every cell on the hop, kept or added.

A hop that is the same as its routed hop is not checked, because the timer
has already measured its nets.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - limit
     - checked at
     - predicted value
   * - max transition
     - the net's driver pin, the next pin of the hop on that net, and every
       other pin of the driver's net
     - driver pin: s\ :sub:`d`, the Liberty transition table of the driving
       master (the larger of rise and fall, worst arc) at its input slew and
       the net's total capacitance; next pin:
       sqrt(s\ :sub:`d`\ :sup:`2` + (k · d · (c · d / 2 + C\ :sub:`pin`))\ :sup:`2`);
       any other pin: its timed slew plus the change of s\ :sub:`d`
   * - max capacitance
     - the net's driver pin
     - C\ :sub:`other` + c · d + C\ :sub:`pin`
   * - max fanout
     - the net's driver pin
     - the other loads of the routed net plus one

Here d is the Manhattan distance of the branch in um, c the wire model's
capacitance per um, C\ :sub:`pin` the input capacitance of the next pin,
C\ :sub:`other` the extracted capacitance of the driver's net less its routed
scan branch (zero for a cell's own net), and k the slew degradation per fF·um,
fitted at each corner on the routed scan nets with one load by least squares
through the origin. The input slew of an element or latch driver is the
timer's slew at its clock pin, and that of a cell is the predicted slew at
its input. A scan-in port keeps its timed slew.

The limit of a pin is the one that the timer reports for it in the routed
block, which is the tighter of Liberty's (the pin's own or the library
default) and any SDC limit. A pin of a new cell takes the least limit that the
timer reports for a pin of the same name on a cell of the same master among
the scan nets, or Liberty's when there is none.

A figure passes when the predicted value is at most the limit less the
margin. The margin is the larger of ``electrical_margin_floor`` times the
limit and the tail of the prediction error at that corner. The error is the
measured less the predicted value, of the slew at the next pin and of the
net's capacitance, over every net of every routed scan hop, predicted with the
same formulas from the Manhattan distance. The tail is the 99th percentile of
the errors when there are at least 100 of them, else the largest, and never
below zero. Fanout is counted exactly and has no margin. A pin of the driver's
net other than the next pin of the hop that already sits above its bound
passes as long as its slew does not grow, and the driver's own pin passes
whenever the net's total capacitance does not grow.

Where a net would fail, the hop keeps its existing cells or gets new
``electrical_buffer`` cells. For each choice of kept cells, and again after
hold cells are added, the first failing net is split at its midpoint by one
new buffer and the check is repeated, up to eight buffers a hop. A choice
that still fails, or whose failing net is shorter than 2 um, is dropped.
Among the choices that pass, a hop that closes hold takes the fewest cells,
and kept cells, hold cells and electrical buffers count alike.

The first key of the search cost counts every scan-only cell that a direct
hop needs: the electrical buffers that it takes, plus the hold cells still
needed with those buffers in place, since a buffer delays the hop too. A
routed hop without cells is not checked. A hop that no number of buffers
brings within its limits is priced as unfixable. So a hop that closes hold
with one hold cell and another that closes hold by a long wire but needs one
buffer both cost one cell, and wirelength then decides.

``close`` reads, after every ECO, every pin of the block over a slew,
capacitance or fanout limit from the timer on the extracted parasitics, in
shift and functional mode at both corners, and gives the counts of each timed
state in ``close_report.txt``. In the local repair ECO, a violation gets one
``electrical_buffer`` when its pin lies on a scan net (a net that a scan hop
runs through), the same pin was not over the same kind of limit in the first
snapshot or is further over now, the formulas above, taken against the
limits themselves without the margin, predict that the buffer clears both
nets that it leaves, the functional guard accepts the driver's new load where
the buffer goes on the driver's own net, and the hop's shift hold and setup,
as measured and moved by the buffer's predicted change, stay at least the
smaller of their present value and ``hold_margin_ps`` or ``setup_margin_ps``
at both corners. The
buffer is placed at the midpoint between the net's scan driver and the next
pin of the hop, and that pin moves to the buffer's output. This keeps the
order. A buffer on the scan branch cannot help a net that its functional loads
make slow, so such a violation is left. A net whose hop load takes a hold
cell, or whose driver takes an isolating buffer, in the same ECO gets no
buffer, and its violation is left, because no ECO follows. Violations on scan
nets that remain after the final ECO are listed in ``unfixed.json`` with the
reason ``electrical``. Violations on other nets are counted only.

Unfixed report
--------------

Two commands write the unfixed report, each by its own rule.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - command
     - files
     - lists
   * - ``reorder``
     - ``unfixed.json``, and ``unfixed.txt`` as a table
     - every hop of the round's final order whose predicted hold slack is
       below the round's hold margin at a corner, one record a hop
   * - ``close``
     - ``unfixed.json``
     - every hop whose timed shift hold slack after the final ECO is below
       0 ps at a corner, one record a hop, and every pin on a scan net over a
       slew, capacitance or fanout limit after the final ECO, one record a
       pin and kind of limit, at its worst mode and corner

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``chain``, ``piece``
     - where the hop is
   * - ``driver``, ``load``
     - the hop's ends
   * - ``corner``
     - corner of the worst slack
   * - ``slack_ps``
     - predicted hold slack (reorder), timed hold slack (close), or for
       ``electrical`` the limit less the value
   * - ``reason``
     - ``fixed_segment``, ``dont_touch``, ``skew_beyond_setup``,
       ``port_boundary``, ``functional_guard`` (every closing edit would
       break the functional guard), ``after_final_eco`` or ``electrical``
       (a scan net over a limit after the final ECO)
   * - ``detail``
     - a sentence with the figures behind the reason
   * - ``hold_slow_ps``, ``hold_fast_ps``, ``setup_slow_ps``,
       ``setup_fast_ps``
     - close only, on every record: the hop's timed shift hold and setup
       slack after the final ECO at each corner, or null where the timer
       gives none

Reorder gives ``fixed_segment``, ``dont_touch``, ``skew_beyond_setup``,
``port_boundary`` and ``functional_guard``. Close gives ``dont_touch``,
``functional_guard``, ``after_final_eco`` and ``electrical``. A hop is
listed as ``after_final_eco`` only when the last reorder round has run and a
hold cell on that SI net could not be placed, would cut shift setup below
its margin, or was placed by the local repair ECO and the hop still misses,
or when the miss appeared in that ECO.

ECO
---

``eco`` applies an edit list to the routed database. It checks a settings file
as every command does, but no key of it changes the ECO, so that a flow can
give every command the same file. The database must be the one written before
extraction (the flow's ``6_final.odb`` or ``6_1_fill.odb``), because
extraction rewrites wires that ``detailed_route`` then finds broken, so a
database with parasitics in it is refused. New cells are placed at their given
location, and ``detailed_placement`` runs with unchanged cells locked. Every
net whose pins changed gets ``dbWire_destroy``, and the round closes with
incremental global routing, ``detailed_route``, fill and ``global_connect``.
The fill and decap cells of every Vt flavor present are offered to the filler.
A net that stops the router with DRT-1231 gets its wires destroyed too, and
the whole ECO runs again from the database before it, in a new OpenROAD
session, three times in all at most, since each attempt is a whole detailed
route. The session in which the router stopped is not used again: a second
``detailed_route`` in it rerouted most of the block and left thousands of
violations beside the held clock nets. A stop with DRT-1231 while the
violation nets are routed again starts the ECO again the same way. A pin
whose nets the stopped attempt had rerouted already ends the ECO at once,
because a new attempt with the same inputs would stop on the same pin. A
pin of a macro brings every signal net of that macro into the next attempt,
apart from the clock nets that the ECO holds. The router stops on a macro
pin whose old wire ends on the pin's shape in a routing window that holds
none of its access points, and with one net rerouted per attempt it stopped
on the next pin of the same macro edge each time. The nets of pins on new
cells are looked up once the edits have made them. Violations that the router leaves are handled the same
way: the wires of every signal net that the router's DRC report names as a
source (``srcs: net:NAME``) are destroyed and routed again, up to two times,
and the count that remains is reported. The block is then extracted with the
platform's rules and written as one SPEF per corner, and timed whole, because
the router can move nets that the edits never named (see Clock nets and
changed routes below). The second reorder round
runs whenever the first made an edit, on the new parasitics, with the guard's
measured error and its constraints (see Functional guard). It runs even when
no hop misses after ECO 1, because it is the round that prices with the
measured error and moves the drivers that ECO 1 left below the guard's rule. A
round that makes no edit ends the rounds, and at most ``max_rounds`` rounds
run, each with its own ECO. After the last round's ECO, ``close`` makes the
one local repair ECO described under Functional guard, extracts and times the
block, and reports that result. A hold cell of the repair is placed nine
tenths of the way from the SI net's driver to the load, so that the driver
keeps nearly its routed wire.

Clock nets and changed routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ECO keeps the routing of the block's clock nets. A clock net is found
in the database: every net on the way from a sink's clock pin (an LEF pin of
use CLOCK) back through buffers, inverters and clock gates to the root of
its tree, the nets into that root (the clock mux), and every net that the
database types CLOCK. During detailed routing, each clock net that no edit
names gets a one-point path of wire type FIXED in front of its own wire, and
its own wire back afterwards. The router reads the wire type of a wire's
first path only, takes such a net as fixed metal and writes no new wire for
it, so it routes the other nets around the clock wires. A clock net with a
pin that DRT-1231 names is rerouted in the next attempt like any other net
of such a pin, and the record lists it as changed with no edit naming it, and the violation retries reroute
only the other nets of a violation.

A new cell must not sit on a clock wire. After ``detailed_placement``, a new
cell whose signal pins overlap a clock net's metal, on the pin's own layer or
on the routing layer above it where the pin's vias land, is moved to the
nearest free site in a row, within 30 um, where none of them does. A cell
for which no such site exists stays where the legalizer put it and is named
in the report.

After routing, eco compares the wire shapes (segments and vias, in any order
of storage) of every signal net with those it had before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``eco_report.txt``
     - the router's violation count, the count of nets whose routing
       changed, and under Clock nets the clock nets found and fixed, and
       every clock net whose routing changed, marked where no edit names it
   * - ``eco_record.json``
     - ``drc_violations``, ``clock`` (``clock_nets``, ``held``, ``edited``,
       ``changed``, ``changed_count``, ``changed_unedited``),
       ``changed_nets`` (each with ``rerouted``, ``routed``, ``unrouted``,
       ``new`` or ``removed``), ``new_cells_moved`` and
       ``new_cells_on_clock_wires``

The empty-edit ECO of the baseline writes its violation count into the noise
run's ``noise.json``, and compare takes a noise run that ended with router
violations as no noise sample (see Bars).

Replay
------

``replay`` carries an earlier result over to a new netlist drop at the stitch
point. Chain membership and order carry over. The tree and edge of every
surviving element are computed again, and an element whose partition has
changed is handled as removed from its old piece and added anew. Removed
elements are dropped and their neighbours joined. Added elements go into the
cheapest position of a piece of their partition, a new tree or edge gets a
piece in the cheapest chain (with a lockup latch where the lockup rules need
one), and elements at piece boundaries then move between pieces of a partition
until every chain is within one element of its target. Macro-adjacent
segments are rebuilt from the new placement. Reorder runs afresh after the new
routing, because hold cells and placement are new.

``--remove-stock-chains`` and ``--defer-latch-clocks`` act as for ``stitch``
(see Stitch at the branch point). The stock chains of the new database are
taken apart first, every new cell goes to a free site on a legal placement
with no existing cell moved, ``check_placement`` must pass, and every lockup
latch gets a ``defer_clock`` edit.

``replay_record.json`` puts every element of the new chains in exactly one
class, and ``replay_report.txt`` gives the same figures as text.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - class
     - element
   * - added
     - not in the old SCANDEF
   * - placed anew
     - in the old SCANDEF, but handled as added because its partition
       changed or it joined a synchronizer of the new drop
   * - moved
     - neither of the above, and in another chain than before
   * - kept in place
     - in the same chain, and in the longest subsequence of that chain's
       remaining elements that keeps the old order
   * - reordered
     - in the same chain, outside that subsequence

The record also counts the removed elements, the fixed segments kept and the
macro-adjacent segments of the new chains. Lockup latches are matched per
chain by the partitions before and after them: a pair in both the old and the
new chain is a latch kept, one only in the new chain a latch added, and one
only in the old chain a latch removed. For every chain it gives the target,
the length before and after and their difference from the target, and the
per-chain counts of each class, of moves in and out, of removed elements and
of latches.

Every fixed segment of the old SCANDEF is checked against the new drop before
any element is placed. Its kind is the one that the SCANDEF records. Without a
record, the kind is taken from the new drop: dont-touch when a member is still
dont-touch, synchronizer when a member is a synchronizer stage, and
macro-adjacent when every member left lies beside one macro. Any other
segment without a record is refused, because a dont-touch segment that lost
its dont-touch element or flag, or a synchronizer whose stages stopped being
stages, looks the same. A segment is refused when the new drop changes its
members in one of the following ways. The message names the segment by its
members and the member lost or gained.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - segment
     - refused when
   * - synchronizer
     - a member is removed or has moved to another partition, a member is no
       stage of a synchronizer of the new drop, or the new drop's synchronizer
       has a stage that the segment lacks
   * - dont-touch
     - a member is removed or has moved to another partition, no member is
       dont-touch any more, a member is no longer held by a dont-touch node
       and lies outside the segment's ``macro_ends`` runs (for example a stage
       that stopped being one), it splits a synchronizer
       of the new drop, a dont-touch element in the node at either end has a
       neighbour in its piece (also when that element sits inside a
       synchronizer), or an element next to the segment is dont-touch in the
       new drop
   * - no recorded kind, no member dont-touch or a synchronizer stage
     - the members left are not all beside one macro in the new placement

The last two dont-touch cases are gains: at a fresh stitch the segment would
take that neighbour as well. Replay itself places no added or balancing
element next to a kept segment where it would join the segment, or at the
dont-touch end of a kept dont-touch segment. A macro-adjacent segment is
rebuilt whatever it has lost or gained.

A dont-touch segment is checked as a stitch of the new drop would build it.
Its members are grouped into nodes, each synchronizer of the new drop whole
and each run of members beside one macro in the new placement joined, and the
neighbours of every node that holds a dont-touch element are joined to it.
The segment is kept when this gives one node of exactly its members, and
no node at either end holds a dont-touch element that has a neighbour in the
piece.

A segment that took a macro-adjacent run at stitch can come out of this
grouping in more than one node when the new placement moves part of that run
away from its macro (the adjacency limit is ``macro_distance_um``). Such a
segment is kept whole, in its old order, when its ``macro_ends`` record
holds every member outside the dont-touch node, the dont-touch node still
holds the rest of each run that it split, and no member of the recorded
runs is dont-touch or a synchronizer stage in the new drop. Without
the record, or with a member outside the recorded runs, the segment is
refused.

Refusals
--------

.. list-table::
   :header-rows: 1

   * - command
     - refused when
   * - ``stitch``
     - the scan element count cannot give every chain a length within one of
       its target; a sequential cell is no scan element of the kit; a port of
       the chain spec is missing or has the wrong direction; the shift-mode
       SDC defines no clock on the test clock port; a scan element's master
       or a lockup latch master is in no Liberty file, or a lockup latch
       master is unknown to the database; the database holds no scan
       element; an element's clock cannot be traced to a tree; an SI pin is
       already driven by an element (the database is stitched) without
       ``--remove-stock-chains``, or is driven by a cell other than a tie
       cell; with ``--remove-stock-chains``, a latch drives an SI pin or a
       scan-out port; on a legal placement, a new cell finds no free site
       within ``site_search_um``, or ``check_placement`` fails after the
       edits; a clock-gating cell of a Liberty file
       has no unconditional rising and falling arc from its clock pin to its
       output, or its groups cannot be parsed
   * - ``reorder``
     - a corner has no SPEF of its own (two ``--spef`` entries naming distinct
       files are needed; the ASAP7 rules hold one RC model, so both files can
       have the same content); a loaded net other than a tie cell's has no
       parasitics; ``--round`` is above ``max_rounds`` or has no
       ``--reference``; the ``guard_prediction.json`` beside the reference
       snapshot cannot be read; an element has no shift-mode arrival from the test clock at a corner; a
       hop has no hold or no setup check; the database does not match the
       SCANDEF; a clock-gating cell of a Liberty file cannot be copied, as
       for ``stitch``; a clock gate has its test pin held at 1 and its enable
       pin held at 0 in either mode
   * - ``eco``
     - the edit list's format or version is not supported; a precondition
       fails; a master is unknown; the database holds parasitics; a Vt flavor
       that the edits use has no fill cell
   * - ``replay``
     - the chain spec or a port has changed; a synchronizer or dont-touch
       segment has lost or gained a member, as listed under Replay; a segment
       without a recorded kind may be a dont-touch or synchronizer segment;
       the scan element count cannot give every chain a length within one of
       its target, or no legal balance exists; the SCANDEF is for another
       design; as for ``stitch``, the database holds no scan element, an
       element's clock cannot be traced to a tree, a sequential cell is no
       scan element of the kit, the shift-mode SDC defines no clock on the test clock port, a
       scan element's master or a lockup latch master is in no Liberty file
       or a lockup latch master is unknown to the database, an SI pin is
       already driven by an element without ``--remove-stock-chains``, with
       it a latch drives an SI pin or a scan-out port, on a legal placement a
       new cell finds no free site within ``site_search_um`` or
       ``check_placement`` fails after the edits, or a clock-gating cell of a
       Liberty file cannot be copied

The message names the first failing case. In every case no database is
written.

Scan checks
-----------

The scan checks judge any result, the baseline included, in a fresh process,
and use no part of the tool.

* The chain trace follows each chain in the final netlist from its scan-in
  port through buffers, inverters and latches to the scan-out port, and
  compares it with the SCANDEF where one exists (same elements per piece,
  fixed segments in order, junctions and latches at the boundaries).
* The flush simulation shifts a known pattern through every chain of the
  final netlist in shift mode with the cells' Verilog models, and counts the
  inversions of the QN outputs. The shift depth must equal the traced element
  count exactly, so a chain that passes a bit through two elements in one
  cycle fails. The inputs change a quarter period after the rising edge, so
  a chain whose first element is falling-edge takes the bit half a cycle
  early and its depth is one less than its element count.
* The hold-cell count counts, in the final netlist, every buffer, inverter
  pair or delay cell that was added after scan stitching and is scan-only,
  plus every lockup latch whose driver and load sit on one tree.
* The second hold-cell count is made by the same script on the same two
  databases. It takes the cells of the first count whose instance name is
  ``hold`` followed by decimal digits only (the names that the stock hold
  repair gives), every lockup latch of the first count, and every cell that
  is not in the stitched database and whose instance name begins with
  ``miskolc_``, whether it is scan-only or not. Cells with supply pins only
  are left out. An inverter pair counts once when either inverter has such a
  name. The stock setup repair's isolating buffers (``rebufferN``), long-wire
  buffers (``wireN``), slew buffers (``load_slewN``) and the port buffers
  (``port_buffer_N``) are therefore outside the second count, while every
  cell of the tool is inside it. Both counts are judged, because a result
  could meet the first by removing the setup repair's buffers alone.

Every cell that ``reorder``, the repair ECOs or any later step of ``close``
adds (hold cells, electrical and slew buffers, isolating buffers) has an
instance name that begins with ``miskolc_``, for example
``miskolc_r1_hold_0`` or ``miskolc_repair1_hold_0``. No other cell may have
such a name, because the second count finds the tool's cells by it.

Bars
----

All figures are measured on the whole block after extraction, at the FF and
SS corners with a 5% derate, by ``signoff run`` and the scan checks in a fresh
process. The tool's own predictions never count as results.

.. list-table::
   :header-rows: 1

   * - bar
     - pass when
   * - shift hold on scan paths
     - no violation at either corner on an SI pin, a lockup latch's D pin or a
       scan-out port, apart from listed hops shown to be unfixable
   * - shift hold on other shift-mode endpoints
     - worst slack at each corner no worse than the baseline's by more than
       its noise allowance
   * - hold cells on scan paths, every added scan-only cell
     - first count at most ``floor(0.7 × baseline's first count)``
   * - hold cells on scan paths, hold repair and tool cells
     - second count at most ``floor(0.7 × baseline's second count)``
   * - functional setup and hold at both corners, shift setup, DRC, total
       wirelength
     - no worse than the baseline by more than the figure's noise allowance
   * - electrical violations (part of DRC)
     - the distinct pins over a slew, capacitance or fanout limit in any
       mode and corner of sign-off's limit reports, each pin counted once,
       at most the baseline's number, with no noise allowance; the pins that
       were not over in the baseline are named
   * - area
     - at most 1.02 × the baseline's standard cell area
   * - chains
     - every chain passes the trace and the flush, and has a length within one
       of its target
   * - logic
     - the final netlist is proved equal to the synthesized one in functional
       mode

Shift-mode hold is read per endpoint from sign-off's slack records. An
endpoint is on a scan path when it is the SI pin of a scan element, the D pin
of a latch that the chain trace of the branch's final database finds on a
hop, or a chain's scan-out port. Every other shift-mode endpoint is judged in
the second row. Most of them are functional D pins of scan flops, because
the kit keeps an unconditioned hold check on D beside those conditioned on SE
low, and case analysis leaves it in. An endpoint that fits neither row, a
record that cannot be read, or a session whose worst slack is not sign-off's
figure stops the comparison. Every timing row gives the worst slack, the
total negative slack and the number of violating endpoints of both the tool's
result and the baseline.

The baseline is the stock stitch followed by the stock flow with its hold
repair on, in a mixed-Vt result. Its functional clock is chosen so that the
setup WNS at the slow corner is negative and between 5% and 10% of the period
in size: for a 400 ps period, between −40 ps and −20 ps.

The noise allowance of a figure is the largest spread among runs that make no
edit: the baseline, the baseline put through the ECO step with an empty edit
list that destroys and reroutes the same nets as the tool's round, and the
baseline's detailed routing rerun with two other values of ``OR_SEED``. A
rerun whose routed database is bit for bit the baseline's adds nothing to the
spread, so the full-size run leaves such reruns out (see *Image pipeline test
block*, Finished result and noise runs). A rerun that ended with router
violations is no sample of the noise either, because its spread would
include a layout that sign-off fails. Each rerun records its router's
violation count in its own ``noise.json``, compare names every rerun that it
leaves out, and a rerun without that count cannot be judged. The tool's
result differs from the baseline from the stitch on, and that difference is
judged, never allowed for.

Test blocks
-----------

The image pipeline and its reduced configuration are described in *Image
pipeline test block*. Its modes are:

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - functional
     - 0
     - 0
     - pix_clk and bus_clk through the clock muxes
   * - shift
     - 1
     - 1
     - test_clk through both muxes, at half the pixel clock's frequency

The image pipeline's flow runs ``stitch`` without a settings file, so its
stitch takes the defaults. The block's settings file holds the same values
for ``macro_distance_um``, ``lockup_rise`` and ``lockup_fall``, and its close
reads that file.
