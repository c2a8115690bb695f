miskolc-scan user guide
=======================

miskolc-scan stitches the scan chains of an ASAP7 block of up to 55,000
standard cells and closes their shift-mode hold after routing. You run it
twice in your flow. After detailed placement, ``stitch`` takes the stock
chains out of your stock-stitched database, cuts the scan flops into chains
of the lengths in your chain spec, crosses clock trees only through lockup
latches, and writes the stitched database with a SCANDEF. After
routing and extraction, ``close`` reorders the chains within the SCANDEF's
freedoms, removes hold cells that the routed timing no longer needs, applies
the edits by ECO routing, and fixes what remains in one local repair ECO
that keeps the order. A functional guard, measured with the timer, prices
the effect of every edit on the functional paths through its driver, and no
new scan branch may break a slew, capacitance or fanout limit. Everything between the two steps is your
stock flow with its own repair steps.

The tool uses OpenROAD's database, timer, legalizer and router, and makes its
own decisions. It knows no block by name, so the image pipeline test block
serves only as the example in this guide. The rules behind each decision are
in the *miskolc-scan specification*.

Your flow with miskolc-scan
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - point in the flow
     - stock flow
     - with miskolc-scan
   * - synthesis to detailed placement
     - stock scan stitch, stock design repair and legalization
     - the same database, shared with the stock flow
   * - after detailed placement
     - nothing
     - ``miskolc-scan stitch --remove-stock-chains --defer-latch-clocks``,
       whose ``stitched.odb`` replaces the placed database
   * - clock tree
     - stock tree and repair
     - the same steps and settings, with the lockup latches joined to the
       tree before the repair
   * - repair, routing, fill
     - stock steps at both corners
     - the same steps and settings
   * - after routing and extraction
     - hold cells patched by hand
     - ``miskolc-scan close``
   * - hand-off
     - final database
     - ``final.odb`` and ``scan.def`` of the close

After a netlist drop, ``replay`` takes the place of ``stitch``, as described
under Replay on a netlist drop.

Every command writes into the folder given by ``--out`` and never writes its
input database. Bad or unsupported input stops a command with a message that
begins with ``miskolc-scan: error:`` and exit code 1, and no output database
is written. The refusals are listed under Refusals.

You need OpenROAD with ``openroad -python`` on ``PATH``, Python 3.11 with
PyYAML and numpy, and OpenROAD-flow-scripts with the asap7 platform in
``$FLOW_HOME`` (default ``/opt/orfs/flow``). The ECO step reads the
platform's extraction rules from
``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, and the scan checks also
need Icarus Verilog. ``make e2e-close`` ends with sign-off's constraint
checks, so it also needs the ``signoff`` command on ``PATH``.

Example block
~~~~~~~~~~~~~

The examples run from the repository root of a clean checkout on the reduced
image pipeline, ``image_pipeline_lite`` (744 scan flops in five chains). Set
up your shell once:

.. code-block:: sh

   export PATH=$PWD/bin:$PATH PYTHONPATH=$PWD/src:$PWD
   export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
   BLOCK=image_pipeline_lite
   FLOWDIR=blocks/image_pipeline/flow
   CONFIG="DESIGN_CONFIG=$PWD/$FLOWDIR/config.mk DESIGN_NAME=$BLOCK"
   SLOW_LIBS=$(make -s --no-print-directory -C $FLOW_HOME $CONFIG print-SLOW_LIB_FILES | cut -d' ' -f2-)
   FAST_LIBS=$(make -s --no-print-directory -C $FLOW_HOME $CONFIG print-FAST_LIB_FILES | cut -d' ' -f2-)
   RESULTS=build/$BLOCK/tool/results/asap7/$BLOCK/base

``SLOW_LIBS`` and ``FAST_LIBS`` are the flow's own Liberty lists: the AO,
INVBUF, OA, SEQ and SIMPLE libraries of LVT, RVT and SLVT at SS and FF, and
the SRAM macro. The two ``make -C $FLOW_HOME`` lines need ``FLOW_HOME``
set in your shell, so the setup gives it its default when it is missing.
Without it, make stops with ``DESIGN_CONFIG=...: No such file or
directory`` and both lists stay empty. The make targets need none of this
setup.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - runs
   * - ``make flow-common BLOCK=image_pipeline_lite FLOW_ARGS="--cores 2"``
     - the baseline from synthesis through detailed placement, where the
       tool branch starts
   * - ``make e2e-flow CORES=2``
     - the baseline through detailed placement, then the tool branch from
       its ``stitch`` stage to the final report beside the baseline's tree
       stage
   * - ``make e2e-branch``
     - the comparison of both branches after the stitch and after the tree,
       and their functional WNS and TNS after both stages
   * - ``make e2e-close CORES=2``
     - ``close`` on the routed tool branch, the scan checks, and sign-off's
       constraint checks
   * - ``make e2e CORES=2``
     - ``e2e-flow`` and then ``e2e-close``
   * - ``make tool-finish BLOCK=image_pipeline_lite FINISH_CORES=2``
     - the final report, GDS and timing report of the closed database, as the
       variant ``tool-final``

The targets take their core count in three ways: ``flow-common`` through
``FLOW_ARGS="--cores N"``, ``tool-finish`` through ``FINISH_CORES=N``, and
the ``e2e`` targets through ``CORES=N`` (4 when it is not given).
``flow-common`` and ``tool-finish`` ignore ``CORES``. ``make e2e-flow`` runs
the baseline's stages of ``flow-common`` itself when they are not up to date.
With two cores, ``make e2e-flow`` takes about 20 minutes from a clean
checkout and the close about 16. With three cores, ``flow-common`` took 3.2
minutes and ``e2e-flow`` after it 13.9 minutes. ``make test`` is the CI run,
which adds the unit tests and the planted faults and runs with 8 cores.

What you provide
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - input
     - read by
     - requirement
   * - placed database
     - ``stitch``, ``replay``
     - detail-placed, every flop already swapped to its scan twin (SDFH for
       a rising-edge flop, SDFL for a falling-edge one), every SI pin tied,
       unconnected or on a stock chain (with ``--remove-stock-chains``); a
       globally placed database is accepted too, and its new cells are left
       for the flow's legalizer
   * - routed database
     - ``close``, ``reorder``, ``eco``
     - routed and filled, written before extraction (the flow's
       ``6_final.odb`` or ``6_1_fill.odb``)
   * - Liberty
     - ``stitch``, ``replay``, ``close``, ``reorder``
     - all three Vt flavors (LVT, RVT, SLVT) of every library the block
       uses, with the macros, at the slow corner (SS) and the fast corner (FF)
   * - functional SDC
     - ``close``, ``reorder``
     - functional mode, ``scan_en`` and ``test_mode`` held at 0 by case
       analysis
   * - shift-mode SDC
     - ``stitch``, ``replay``, ``close``, ``reorder``
     - shift mode, ``scan_en`` and ``test_mode`` held at 1 by case analysis,
       and a ``create_clock`` on the test clock port
   * - SPEF
     - ``close``, ``reorder``
     - one file of its own per corner
   * - chain spec
     - every command but ``eco``
     - see Chain spec
   * - settings
     - every command, optional
     - see Settings

Databases
~~~~~~~~~

Every sequential cell of the placed database must be a scan element of the
kit, an SDFH or SDFL in any drive strength and Vt, with the pins CLK, D, SE,
SI and QN. Its clock must trace back through buffers, inverters and clock
gates to a root cell or a port. The kit has no mux cell, so build your clock
mux from explicit kit cells (an AO22 and an inverter) in the RTL. Its output
then roots the tree. An element that carries the database's dont-touch flag
is stitched into a fixed segment with its neighbours, and no later step
moves it or touches its hops.

The routed database must be the one written before extraction, because
``extract_parasitics`` rewrites wires that a later ``detailed_route`` finds
broken. The ECO refuses a database with parasitics in it. The database's
libraries must hold the fill and decap cells of every Vt flavor that the
block uses after the edits.

Liberty and corners
~~~~~~~~~~~~~~~~~~~

The corners are named ``slow`` and ``fast``, exactly. You give ``close`` and
``reorder`` each Liberty file as ``--lib slow=FILE`` or ``--lib fast=FILE``,
once per file. ``stitch`` and ``replay`` take plain ``--lib FILE`` entries,
and the image pipeline's flow gives them the files of both corners. Every
scan element's master and both lockup latch masters must be defined in a
Liberty file. Lockup latches keep their Vt, and a hold cell can only be
swapped to a Vt whose Liberty is read.

You give the kit's Liberty files as they are. The tool reads every file that
holds a clock-gating cell from a copy that it writes under the command's
``work/`` folder, and your files are never written. The kit's ICG cells have a
falling-only clock arc under the condition ``(ENA) + (!ENA * SE)`` beside an
unconditional rising and falling arc, and the installed OpenSTA drops the
unconditional arc while that condition is 1. With ``scan_en`` held at 1 in
shift mode, no rising edge would then pass the gate, and every register behind
it would be refused for having no shift-mode arrival. The copy drops that one
condition in each clock-gating cell and changes nothing else, so functional
figures stay as they were and the ASAP7 SEQ copies are the same as the ones
that ``signoff run`` reads. A clock gate whose enable pin your SDC holds at 0
while its test pin is held at 1 is refused, because the timer would treat it
as closed. Leave the enable free or hold it at 1 in that mode.

Constraints
~~~~~~~~~~~

The shift-mode SDC must define a clock on the chain spec's ``test_clock``
port, or every command that reads it refuses the run. In shift mode every
scan element and lockup latch needs an arrival from the test clock at both
corners, and every scan hop needs a hold and a setup check. A missing ``create_clock`` would
leave every hop unchecked, so every hold cell would look needless. The
functional SDC needs no exception for the scan paths, because the tool sets
false paths into SI pins, latch D pins and scan-out ports in its own
functional timing. Give the scan ports the input and output delays that your
tester needs in the shift-mode SDC, since they set the timing of the first
and last hop of each chain.

The image pipeline keeps one SDC for the flow and selects the mode from the
environment variable ``SIGNOFF_MODE``. Its ``func.sdc`` and ``shift.sdc`` set
that variable and read the block's constraints, so each file serves one mode.

Parasitics
~~~~~~~~~~

Each corner must have a SPEF of its own, given as ``--spef slow=FILE`` and
``--spef fast=FILE``, and every net with loads must be annotated in both.
A tie cell's net is exempt. The ASAP7 extraction rules hold one RC model, so
the two files can have the same content under two names. The image
pipeline's flow copies its ``6_final.spef`` to ``slow.spef`` and
``fast.spef``.

Chain spec
~~~~~~~~~~

The chain spec is a YAML file that your tester program depends on, so it is
fixed before the block is stitched. Every command but ``eco`` reads it, and
``replay`` refuses a spec that differs from the one the earlier result was
made with.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - key
     - content
   * - ``scan_enable``
     - scan-enable port
   * - ``test_mode``
     - test-mode port, the select of the clock muxes
   * - ``test_clock``
     - test clock port, on which the shift-mode SDC defines a clock
   * - ``chains``
     - non-empty list of chains, each a mapping of the four keys below
   * - ``chains[].name``
     - chain name, a plain identifier (letters, digits and ``_``, not
       starting with a digit), unique in the file
   * - ``chains[].scan_in``
     - scan-in port, a bus bit written as ``scan_in[0]``
   * - ``chains[].scan_out``
     - scan-out port
   * - ``chains[].length``
     - target number of scan elements, a whole number of at least 1

No other key is accepted. A port name consists of letters, digits, ``_``,
``$`` and ``.`` with an optional bit index, and no port may appear twice in
the file. Every chain ends within one element of its ``length``, so the scan
element count of the block must lie between the sum of the lengths less the
chain count and the sum plus the chain count. Lockup latches do not count,
because they add no shift cycle. The reduced image pipeline's spec is:

.. code-block:: yaml

   scan_enable: scan_en
   test_mode: test_mode
   test_clock: test_clk
   chains:
     - {name: chain0, scan_in: "scan_in[0]", scan_out: "scan_out[0]", length: 149}
     - {name: chain1, scan_in: "scan_in[1]", scan_out: "scan_out[1]", length: 149}
     - {name: chain2, scan_in: "scan_in[2]", scan_out: "scan_out[2]", length: 149}
     - {name: chain3, scan_in: "scan_in[3]", scan_out: "scan_out[3]", length: 149}
     - {name: chain4, scan_in: "scan_in[4]", scan_out: "scan_out[4]", length: 148}

The image pipeline's stock stitch, which builds the baseline, further needs
chain ``k`` on ``scan_in[k]`` and ``scan_out[k]``.

Settings
~~~~~~~~

The settings file is YAML and optional. Every command accepts the same keys,
each takes its default when it is missing, and an unknown key is refused.
The table holds every key that the tool accepts, by the stage that reads it.

.. list-table::
   :header-rows: 1
   :widths: 19 8 9 17 15 32

   * - key
     - stage
     - unit
     - default
     - accepted values
     - meaning
   * - ``macro_distance_um``
     - stitch
     - um
     - 3.0
     - number, at least 0
     - An element whose centre lies closer than this to a macro's outline
       is macro-adjacent. Runs of such elements become fixed segments at
       stitch and replay, and reorder marks them in its snapshot.
   * - ``lockup_rise``
     - stitch
     - cell
     - ``DLLx1_ASAP7_75t_R``
     - cell name
     - Lockup latch after a rising-edge driver. It must exist in the
       database and in a Liberty file.
   * - ``lockup_fall``
     - stitch
     - cell
     - ``DHLx1_ASAP7_75t_R``
     - cell name
     - Lockup latch after a falling-edge driver, with the same conditions.
   * - ``site_search_um``
     - stitch
     - um
     - 20.0
     - number, at least 0
     - On a legal placement, every new cell goes to the free site nearest
       its nets' point, at most this far away (Manhattan, centre to
       centre). Stitch refuses when a cell finds none.
   * - ``isolate_scan_wire_um``
     - stitch
     - um
     - 30.0
     - number, at least 0
     - A new scan wire longer than this (Manhattan, from the driving
       element to its latch, SI pin, scan-out port buffer or port) on an
       element output that also has functional loads goes through a BUFx2
       placed beside the element, so that the functional paths do not carry
       the scan wire into the tree stage.
   * - ``hold_cells``
     - reorder, close
     - cells
     - ``[HB1xp67_ASAP7_75t_R, BUFx2_ASAP7_75t_R]``
     - non-empty list of cell names
     - Cells that the tool may add as hold cells, in order of preference.
       Reorder adds the first one with a delay at both corners. The local
       repair tries every buffer and HB delay cell of the list in order.
   * - ``hold_margin_ps``
     - reorder, close
     - ps
     - 5.0
     - number, at least 0
     - Least predicted hold slack of a hop. Reorder uses the larger of this
       and the 99th percentile of its prediction error, and the local repair
       takes the first cell that reaches this value at both corners.
   * - ``setup_margin_ps``
     - reorder, close
     - ps
     - 20.0
     - number, at least 0
     - Least shift-mode setup slack that a new hop or its cells may leave at
       the slow corner, that a repair hold cell may leave at both corners,
       and that an isolating buffer may leave at the slow corner.
   * - ``trial_pairs``
     - reorder
     - pairs
     - 200
     - whole number, at least 1
     - New pairs of elements timed on trial connections in each reorder
       round to measure the prediction error.
   * - ``guard_margin_ps``
     - reorder, close
     - ps
     - 5.0
     - number, at least 0
     - Floor of the functional guard. A change may not bring a functional
       slack through its driver below the smaller of its first-snapshot
       value and this margin, unless the slack gets no worse.
   * - ``guard_trial_ff``
     - reorder, close
     - fF
     - 2.0
     - number above 0
     - Load added to every scan driver in the larger of the guard's load
       trials.
   * - ``electrical_buffer``
     - reorder, close
     - cell
     - ``BUFx2_ASAP7_75t_R``
     - cell name
     - Buffer that reorder keeps or adds, and that the local repair adds as
       a slew buffer, where a scan net would break a slew, capacitance or
       fanout limit. It needs Liberty at both corners.
   * - ``electrical_margin_floor``
     - reorder
     - fraction
     - 0.05
     - number, at least 0
     - Least electrical margin, as a fraction of the limit. The margin used
       is the larger of this and the tail of the wire model's error.
   * - ``max_rounds``
     - close
     - rounds
     - 2
     - whole number, at least 1
     - Reorder rounds of a close, the first included. Reorder refuses a
       ``--round`` above it.

The image pipeline's file, ``blocks/image_pipeline/settings.yaml``, adds
``HB4xp67_ASAP7_75t_R`` as the last hold cell. Its other values are the
defaults.

Stitching at placement
----------------------

``stitch`` reads the placed database, assigns the scan elements to chains by
recursive bisection of the core, orders each chain from its scan-in side to
its scan-out side, and connects it. A chain is cut into pieces at every
change of clock tree or edge. Falling-edge elements come first, so the edge
changes at most once, and a rising-to-falling hop is never made. A change of
tree on one edge gets a lockup latch at the midpoint of its hop, clocked from
the driver's clock net. A falling-to-rising change needs no latch, and its
first rising element is the junction between the two pieces.

Synchronizer stages, dont-touch elements with their neighbours, and runs of
elements beside one macro become fixed segments, which keep their order
through every later step. A chain never ends on a synchronizer's first
stage. Each dont-touch element gets a ``BUFx2`` of its own for SE and, unless
its driver is a dont-touch element or a latch, another for SI, because the
stock resizer stops on a held net that also carries the scan-enable tree or
functional loads.

Where it goes in your flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``stitch`` after detailed placement, on the database that your stock
flow built with its own stitch, design repair and legalization. Your
baseline and your tool branch then share every cell up to that point, and
the tree builder sees the same sinks on both. With
``--remove-stock-chains`` the stitch first takes the stock chains apart. It
disconnects every SI pin that a scan element or a scan-in port drives
through buffers, and every scan-out port that an element drives, and removes
every buffer whose loads are all SI pins, scan-out ports or other such
buffers. The buffer next to each scan port stays as the port's own buffer,
and the new chain starts or ends on it. Functional loads keep their nets,
and no existing cell moves or changes master.

On a legal placement, each new cell (lockup latch, SE or SI buffer) is
placed in the free site nearest its nets' point, on the row's site grid and
in the row's orientation, without overlap with any placed cell or hard
blockage and inside the core. Sites of the buffers that the stitch removes
count as free. OpenROAD's ``check_placement`` runs on the result before it is
written. On a database that is not legally placed yet, such as a global
placement, the new cells stay at their nets' point for your flow's
legalizer, and the report says so.

With ``--defer-latch-clocks`` each lockup latch is left with its CLK pin
open and carries the string property ``lockup_clock:CLK``, whose value is the
element that launches into it. Your tree stage must connect that pin to the
net on the launching element's CLK pin after the tree is built and before
the timing repair, and remove the property. The image pipeline's
``flow/post_cts.tcl`` does this and stops with an error when the element or
its clock net is gone. Without the option, the latch is clocked from the
driver's clock net at once, which suits a flow with no such step.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - option
     - value
   * - ``--db``
     - placed database
   * - ``--chain-spec``
     - chain spec
   * - ``--sdc``
     - shift-mode SDC
   * - ``--lib``
     - Liberty file, repeated for every file
   * - ``--settings``
     - settings file (optional)
   * - ``--out``
     - output folder, created when missing
   * - ``--threads``
     - threads of each OpenROAD session (default 4)
   * - ``--remove-stock-chains``
     - take the stock chains apart first; without it an SI pin that an
       element drives is refused
   * - ``--defer-latch-clocks``
     - leave lockup latch clocks open for your tree stage

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output
     - content
   * - ``stitched.odb``
     - the placed database with the chains connected and the lockup latches
       and isolation buffers placed
   * - ``scan.def``
     - SCANDEF of the chains, which ``close`` and ``replay`` read
   * - ``stitch_edits.json``
     - the edit list that made ``stitched.odb`` from the placed database
   * - ``stitch_report.txt``
     - elements per tree and edge, each chain's target, length, pieces,
       latches and junctions, every lockup latch with its driver's clock net
       and location, every fixed segment, the edit counts, and the refusal if
       there was one
   * - ``work/``
     - the netlist dump, ``check_placement.rpt``, and the OpenROAD logs and
       job files

Run ``stitch`` on the reduced image pipeline's baseline after
``make flow-common BLOCK=image_pipeline_lite``:

.. code-block:: sh

   miskolc-scan stitch --db build/$BLOCK/base/results/asap7/$BLOCK/base/3_place.odb \
       --chain-spec blocks/image_pipeline/chains_lite.yaml --sdc $FLOWDIR/shift.sdc \
       $(printf -- '--lib %s ' $SLOW_LIBS $FAST_LIBS) \
       --settings blocks/image_pipeline/settings.yaml --threads 2 \
       --remove-stock-chains --defer-latch-clocks --out build/$BLOCK/manual/stitch

Give your tree stage ``stitched.odb`` in place of the placed database and
keep ``scan.def`` for the close. Note that the new scan hops exist before the
tree stage's repair runs, so the stock hold repair sees them.

Stitch in the image pipeline's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow driver (``flow/driver.py``) runs the stock flow in stages. The
baseline (branch ``base``) runs them all, from the shared ``synth``,
``floorplan`` and ``place_gp`` stages through its stock ``stitch`` and
``place`` to ``report``. The tool branch starts from the baseline's
``3_place.odb`` and ``3_place.sdc``. Its ``stitch`` stage runs
``miskolc-scan stitch --remove-stock-chains --defer-latch-clocks`` on them
with the configuration's chain spec and settings file, the flow's SDC read
with ``SIGNOFF_MODE=shift``, and the Liberty files of both corners, writes
into ``build/BLOCK/tool/stitch/``, and copies ``stitched.odb`` into the
branch's results as ``3_place.odb``. The ``cts`` stage and every later one
then run the same ORFS targets and settings as the baseline's. A tool run
first brings the baseline through ``place`` up to date, and stops when it
cannot. The stage's stamp covers the baseline's placed database, the tool's
sources, the settings file and the chain spec, so a change to any of them
redoes the stitch and every stage after it. A ``--set`` setting or a
``--chains`` spec given to a tool run never reaches the baseline's stages,
because every tool branch shares the baseline's folder.

You compare the two branches with ``flow/branch_diff.py --block BLOCK --stage
STAGE`` (``stitch``, ``cts``, ``grt``, ``route`` or ``final``). It lists
every cell of the baseline, apart from those that the tool's stitch added or
removed, whose master, origin or orientation differs in the tool branch, and
every register and macro clock pin whose driving leaf cell differs by name or
location, with the clock cells of both trees and whether each lockup latch
sits on its launching element's leaf net. It prints the counts and writes
``build/BLOCK/branch_diff/STAGE.json``. ``flow/stage_timing.py --block
BLOCK`` gives both branches' functional setup WNS and TNS at SS and hold WNS
and TNS at FF after ``place``, ``cts``, ``grt``, ``route`` and ``final``,
with placement parasitics through ``cts``, global-route parasitics from
``route.guide`` at ``grt``, extracted ones at ``route`` and the flow's SPEF
at ``final``. It stops with an error when a stage's database is missing.
``make e2e-branch`` checks on the reduced block that the stitch moves no
functional cell and that both trees are the same.

Closing after extraction
------------------------

``close`` takes the routed and filled database with its extracted
parasitics and hands back a database whose scan paths keep shift hold at
both corners. It runs these steps in order:

1. Reorder round 1 times the routed block in shift and functional mode at
   both corners, with the functional guard's load trials, and writes the
   first timing snapshot, to which every later guard refers. It then
   searches a new order within the SCANDEF's freedoms, removes needless
   hold cells, swaps the remaining scan-only cells to a slower Vt where that
   saves a cell, adds hold cells only where no order closes a hop, keeps or
   adds electrical buffers where a scan net would break a limit, and writes
   the edit list (``round1/``).
2. The ECO applies that edit list, reroutes, and extracts the result
   (``eco1/``).
3. Reorder round 2 runs whenever round 1 made an edit. It times the ECO's
   result, measures the guard's error on the drivers that round 1 changed,
   and searches again from the order after round 1 with that error as its
   margin and the drivers below the guard's rule as constraints (see
   Functional guard). Its edits get their own ECO (``round2/``,
   ``eco2/``). A round that makes no edit ends the rounds, and at most
   ``max_rounds`` rounds run. Note that round 2 runs even when no hop
   misses after ECO 1, because it is the round that prices with the
   guard's measured error and moves the drivers that ECO 1 left below the
   guard's rule.
4. Close times the state after the last reorder ECO and makes exactly one
   local repair ECO (``repair1/``), which keeps the order of every chain.
   It adds a hold cell on the SI net of every hop whose timed shift hold
   slack is below 0 ps at a corner, an isolating buffer at every driver
   below the guard's rule where that helps, and a slew buffer on every scan
   net with a new electrical violation. When nothing needs a fix, no repair
   ECO runs. The state after this step is timed again and is the one
   judged. No further ECO runs.
5. The judged state's database and SCANDEF are copied to ``final.odb`` and
   ``scan.def``, and ``close_report.txt`` and ``unfixed.json`` are written.

Close counts the pins over a slew, capacitance or fanout limit on every
state that it times, in shift and functional mode at both corners.

The fixes of the local repair ECO are chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - fix
     - choice and place
   * - hold cell
     - The first buffer or HB delay cell of ``hold_cells`` with a known
       delay at both corners that brings the hop to ``hold_margin_ps`` at
       both corners, leaves shift setup at least ``setup_margin_ps`` at both
       corners, and passes the functional guard. Where none reaches
       ``hold_margin_ps``, the allowed cell that adds the most hold is
       taken. Where every cell would cut shift setup below the margin, no
       cell is added. The guard is checked only where the SI net is driven
       by the hop's element or latch itself. The cell is placed nine tenths of the way from
       the SI net's driver to the load, so the driver keeps nearly its
       routed wire.
   * - isolating buffer
     - A ``BUFx2_ASAP7_75t_R`` at the location of a driver below the guard's
       rule, which takes the scan branch off the driver's net. It is placed
       only where the lower load raises every missed slack, passes the guard
       with its gain credited, and the hop keeps ``setup_margin_ps`` of
       shift setup at the slow corner. A hop that also takes a hold cell has
       the hold cell connected behind the buffer.
   * - slew buffer
     - One ``electrical_buffer`` at the midpoint between a scan net's driver
       and the next pin of the hop, which moves to the buffer's output. It
       is placed for a pin that the first snapshot did not have over the
       same limit, where the buffer is predicted to clear both nets that it
       leaves. A net whose load takes a hold cell, or whose driver takes an
       isolating buffer, in the same ECO gets no slew buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - option
     - value
   * - ``--db``
     - routed database, written before extraction
   * - ``--scandef``
     - SCANDEF of the stitch, or of the close that the database came from
   * - ``--chain-spec``
     - chain spec
   * - ``--func-sdc``
     - functional-mode SDC
   * - ``--shift-sdc``
     - shift-mode SDC
   * - ``--spef``
     - ``slow=FILE`` and ``fast=FILE``, exactly one each
   * - ``--lib``
     - ``slow=FILE`` or ``fast=FILE``, repeated for every file
   * - ``--settings``
     - settings file (optional)
   * - ``--out``
     - output folder
   * - ``--threads``
     - threads and parallel timing sessions (default 4)

On the reduced image pipeline, after ``make e2e-flow``:

.. code-block:: sh

   mkdir -p build/$BLOCK/manual
   cp $RESULTS/6_final.spef build/$BLOCK/manual/slow.spef
   cp $RESULTS/6_final.spef build/$BLOCK/manual/fast.spef
   miskolc-scan close --db $RESULTS/6_final.odb --scandef build/$BLOCK/tool/stitch/scan.def \
       --chain-spec blocks/image_pipeline/chains_lite.yaml \
       --func-sdc $FLOWDIR/func.sdc --shift-sdc $FLOWDIR/shift.sdc \
       --spef slow=build/$BLOCK/manual/slow.spef --spef fast=build/$BLOCK/manual/fast.spef \
       $(printf -- '--lib slow=%s ' $SLOW_LIBS) $(printf -- '--lib fast=%s ' $FAST_LIBS) \
       --settings blocks/image_pipeline/settings.yaml --threads 2 --out build/$BLOCK/manual/close

``make e2e-close`` runs the same command through ``flow/post_route.py``,
which writes into ``build/BLOCK/tool/close/`` with its log in
``build/BLOCK/tool/close.log``. It then writes the ECO disturbance report
(the nets whose wires each ECO changed although no edit named them, and the
worst slack change on them) into ``build/BLOCK/tool/disturbance/``, and runs
the scan checks on ``final.odb`` into ``build/BLOCK/tool/checks/``. Last,
sign-off runs only its ``sdc``, ``constrained`` and ``exceptions`` checks
into ``build/BLOCK/signoff/tool_constraints/``, so it ends with ``SIGNOFF
PARTIAL ... (not signed off)`` and a list of the checks not run. That line
is expected, and the three checks must each show ``PASS``. With three cores
the target took 14.6 minutes, of which the close took 12.9. ``make
tool-close-full BLOCK=image_pipeline`` does the same at full size.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output of close
     - content
   * - ``roundN/``
     - the outputs of reorder round N (see Reorder by hand)
   * - ``ecoN/``
     - the outputs of the ECO of round N (see ECO routing). When round 2
       does not run, ``eco1/`` also holds ``guard_error.json``.
   * - ``repair1/``
     - the outputs of the local repair ECO and its edit list
       ``repair_edits.json``
   * - ``snapshot.json``
     - in the folder of each state that close times itself, its timing
   * - ``final.odb``
     - copy of the judged state's database, or of the input when no edit
       was made
   * - ``scan.def``
     - SCANDEF of the final order
   * - ``unfixed.json``
     - every hop left missing shift hold and every scan-net pin left over an
       electrical limit after the final ECO, with its reason
   * - ``disturbed.json``
     - every endpoint behind a rerouted net whose slack is still below its
       rule after the final ECO, with its slacks and the reason it was left
   * - ``close_report.txt``
     - steps, edits, Vt swaps, ECO times, the local repair, the guard's
       trials and error, electrical violations, endpoints behind changed
       routes and timing (see Close report)
   * - ``work/``
     - the close's own scratch folder, empty after a run without error

``final.odb`` is written before extraction, so it can go through a further
ECO. Its parasitics are the judged ECO's ``slow.spef`` and ``fast.spef``,
which the last line of ``close_report.txt`` names. ``make tool-finish``
gives ``build/BLOCK/tool/close/final.odb``, the one of ``make e2e-close``,
to the stock flow's final report as the variant ``tool-final``, with the
constraints and settings of the tool's branch, and writes into
``build/BLOCK/tool-final/``. A close that you run by hand into another
folder is not read. On the reduced image
pipeline it took 1.6 minutes with three cores.

Functional guard
~~~~~~~~~~~~~~~~

Every edit changes the load on the output of some scan driver, and the
functional paths launched by that element or passing through that buffer
move with it. The guard measures with the timer how far each driver's
functional setup and hold slack move per fF of load, at each corner, and
prices every candidate of the search with that measurement.

Each functional timing session (one per corner) times the block with the
routed loads, with ``guard_trial_ff`` added to every scan driver, and with
the first pin of every scan branch taken off its net, and reads the worst
setup and hold slack at the output of every scan driver. A driver whose
branch reaches a scan-out port or a cell with functional loads first keeps
that pin, so it gets no figure for a smaller load. The close report gives
the distribution of the figures.

A candidate's load change ``d`` at a corner is the capacitance of the new
scan branch less that of the routed branch. Its predicted slack for each
check is ``S_routed + min(d × s − m, 0)``, where ``s`` is the measured
change per fF for a larger or a smaller load as ``d`` says (that of a
larger load where a smaller one has no figure) and ``m`` is the round's
margin (0 in round 1), so a predicted gain is never credited. The candidate
passes when every slack is at least the smaller of its first-snapshot value
and ``guard_margin_ps``, or no lower than its routed value. A driver is
below the guard's rule when a functional slack through it, at either
corner, is more than 0.01 ps below that floor.

Before the search, reorder keeps every routed hop whose cell with
functional loads the guard refuses to unload, because that cell loses the
scan branch behind it whatever the new order. After the search, the
complete order is checked again, and a partition whose check fails keeps
its routed order.

After ECO 1, the guard's error is measured on every driver that round 1
changed, as the predicted change less the extracted one. Round 2 measures
it, or close on the state after ECO 1 when round 2 does not run. The 99th
percentile of that error, or 0 where it is negative, is the margin ``m`` of
round 2 and of the local repair, per corner and check. Every driver below
the guard's rule after ECO 1 is a constraint of round 2. One below the rule on
setup may not take more load, one below the rule on hold may not take less,
and each gets back its successor from before round 1 where that hop is
allowed and keeps the chains balanced. Round 2 writes a complete new order
with its own SCANDEF, so no edit is ever undone on its own. Drivers still
below the rule after the last reorder ECO get an isolating buffer where one
helps, and the close report lists each with its fix or the reason that none
applies.

Reorder by hand
~~~~~~~~~~~~~~~

You can run one reorder round without the rest of the close. Reorder takes
the options of ``close`` and two more.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - option
     - value
   * - ``--round``
     - round number, 1 by default, at most ``max_rounds``
   * - ``--reference``
     - ``snapshot.json`` of round 1, needed from round 2 on, with round 1's
       ``guard_prediction.json`` in the same folder

.. code-block:: sh

   miskolc-scan reorder --db $RESULTS/6_final.odb --scandef build/$BLOCK/tool/stitch/scan.def \
       --chain-spec blocks/image_pipeline/chains_lite.yaml \
       --func-sdc $FLOWDIR/func.sdc --shift-sdc $FLOWDIR/shift.sdc \
       --spef slow=build/$BLOCK/manual/slow.spef --spef fast=build/$BLOCK/manual/fast.spef \
       $(printf -- '--lib slow=%s ' $SLOW_LIBS) $(printf -- '--lib fast=%s ' $FAST_LIBS) \
       --settings blocks/image_pipeline/settings.yaml --threads 2 --out build/$BLOCK/manual/reorder

Round 2 works on the result of the ECO of round 1 (see ECO routing), with
the SCANDEF of round 1 and the ECO's own SPEF files:

.. code-block:: sh

   miskolc-scan reorder --db build/$BLOCK/manual/eco/eco.odb --scandef build/$BLOCK/manual/reorder/scan.def \
       --chain-spec blocks/image_pipeline/chains_lite.yaml \
       --func-sdc $FLOWDIR/func.sdc --shift-sdc $FLOWDIR/shift.sdc \
       --spef slow=build/$BLOCK/manual/eco/slow.spef --spef fast=build/$BLOCK/manual/eco/fast.spef \
       $(printf -- '--lib slow=%s ' $SLOW_LIBS) $(printf -- '--lib fast=%s ' $FAST_LIBS) \
       --settings blocks/image_pipeline/settings.yaml --threads 2 --round 2 \
       --reference build/$BLOCK/manual/reorder/snapshot.json --out build/$BLOCK/manual/reorder2

On the reduced image pipeline each round by hand took about 35 seconds with
three threads, and these two rounds gave the same edit lists as rounds 1
and 2 of the close.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output of reorder
     - content
   * - ``snapshot.json``
     - the timing snapshot: per element and latch its clock path, clock to
       output and slopes, SI requirements and load at each corner, the
       worst functional slacks through it, every hop's timed slacks, the
       wire model, the trial pairs, the figures of the guard's load trials,
       and the electrical limits and violations
   * - ``reorder_edits.json``
     - the edit list from the routed netlist to the new order
   * - ``scan.def``
     - SCANDEF of the new order
   * - ``unfixed.json``, ``unfixed.txt``
     - every hop still predicted below the hold margin, with its reason
   * - ``prediction.txt``
     - the prediction error per corner on the routed hops and the trials,
       the hold margin used, the electrical error and margins, and the wire
       model
   * - ``guard_prediction.json``
     - every driver whose branch the new order changes, with its load change
       and predicted slack change per corner and check, which the next round
       measures
   * - ``guard_error.json``
     - from round 2 on, the guard's error table, its margins, the drivers
       below the guard's rule, and one row per driver, corner and check
   * - ``reorder_report.json``
     - the round's hold-cell counts and its Vt swap record: swaps tried,
       made and refused by reason, and the cells they saved
   * - ``work/``
     - netlist dump, timing sessions and OpenROAD logs

Reading the outputs
-------------------

SCANDEF
~~~~~~~

The SCANDEF is the DEF ``SCANCHAINS`` section in a file of its own, with the
header ``VERSION 5.8``, ``DIVIDERCHAR "/"``, ``BUSBITCHARS "[]"`` and
``DESIGN``, and ``END DESIGN``. The tool writes one SCANDEF chain for each
piece of a chain, named ``CHAIN_pN`` and numbered from 0 at the scan-in end.
A piece holds one tree and one edge, so it is exactly one partition.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - statement
     - use
   * - ``+ PARTITION NAME MAXBITS N``
     - the tree's pin name with ``/``, ``[``, ``]``, ``(``, ``)``, ``;`` and
       ``#`` turned into ``_`` and backslashes dropped, then ``_rise`` or
       ``_fall``. ``N`` is the piece's element count plus the target length
       plus one less the chain's element count.
   * - ``+ START``
     - ``PIN scan_in[k]`` on the first piece, else the boundary's output
   * - ``+ FLOATING``
     - elements that may be reordered, each as ``INST ( IN SI ) ( OUT QN )``
   * - ``+ ORDERED``
     - one fixed segment, in its order
   * - ``+ STOP``
     - ``PIN scan_out[k]`` on the last piece, else the boundary's input

A piece lists its elements in their present shift order from START to
STOP, so ``FLOATING`` and ``ORDERED`` statements alternate and ``FLOATING``
appears once for every run of free elements (28 times in the seven pieces of
the reduced image pipeline). Each ``ORDERED`` statement carries a comment
with the kind of its segment (``# segment dont_touch``, ``synchronizer`` or
``macro``). Note that the DEF syntax gives one ``FLOATING`` list per
chain, so check that any other tool that reads this SCANDEF accepts the
repeated statements.

Two pieces meet at a lockup latch (the first stops at its D pin and the next
starts at its Q pin) or at a junction (the first stops at the junction's SI
pin and the next starts at its QN pin). The latch and the junction belong to
neither piece. Chain 1 of the reduced image pipeline has both:

.. code-block:: text

   - chain1_p0
     + PARTITION u_core.u_bus_clk_mux_Y_fall MAXBITS 34
     + START PIN scan_in[1]
     ...
     + STOP u_core.u_bus.frame_count\[25\]$_SDFFE_PN0P_ SI ;
   - chain1_p1
     + PARTITION u_core.u_bus_clk_mux_Y_rise MAXBITS 19
     + START u_core.u_bus.frame_count\[25\]$_SDFFE_PN0P_ QN
     ...
     + STOP chain1_lockup1 D ;
   - chain1_p2
     + PARTITION u_core.u_pix_clk_mux_Y_rise MAXBITS 100
     + START chain1_lockup1 Q
     ...
     + STOP PIN scan_out[1] ;

The reader accepts this subset and ``+ COMMONSCANPINS``, and refuses any
other statement, element pins other than SI and QN, piece names not of the
form ``CHAIN_pN``, gaps in the piece numbers, and pieces that meet other than
at a latch or a junction. Names are written as the database holds them, with
a backslash added before ``(``, ``)``, ``;``, ``#`` and any ``/``, ``[`` or
``]`` that is not escaped yet.

Edit list
~~~~~~~~~

Each edit list is a JSON object. Every edit names the state it expects (its
precondition) and the reason it is made. ``eco`` checks every precondition in
order before it changes anything, and refuses the whole list if one fails.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - key
     - content
   * - ``format``
     - ``miskolc-scan-edits``
   * - ``version``
     - 1
   * - ``design``
     - top block name, which must match the database
   * - ``step``
     - ``stitch``, ``reorder`` or ``repair``
   * - ``scandef``
     - SCANDEF file that the edits produce, or null
   * - ``edits``
     - the edits, applied in order

Every edit has ``op`` and a non-empty ``reason``. An edit that belongs to a
hop also has ``hop``, a mapping of exactly ``chain``, ``piece``, ``driver``
and ``load``. No other key is accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - op
     - fields
     - precondition
   * - ``create_net``
     - ``net``
     - no net of that name
   * - ``connect``
     - ``inst``, ``pin``, ``from_net``, ``to_net`` (either may be null)
     - the pin exists and is on ``from_net``, and ``to_net`` exists
   * - ``connect_port``
     - ``port``, ``from_net``, ``to_net``
     - the port is on ``from_net``
   * - ``add_cell``
     - ``inst``, ``master``, ``x_um``, ``y_um`` (the cell's centre)
     - no instance of that name, and the master exists
   * - ``remove_cell``
     - ``inst``, ``master``
     - the instance has that master and no pin connected
   * - ``swap_master``
     - ``inst``, ``from_master``, ``to_master``
     - the instance has ``from_master``, and both masters have the same pins
   * - ``remove_net``
     - ``net``
     - the net exists and has no connection

The edits of a reorder round are the difference between the routed netlist
and the final order, never a log of the search, so an order that the search
rejected leaves no trace. A typical edit reads:

.. code-block:: json

   {
    "op": "connect",
    "inst": "u_core.u_pixel.frame_count\\[13\\]$_SDFFE_PN0P_",
    "pin": "SI",
    "from_net": "_0149_",
    "to_net": "_0076_",
    "reason": "scan order: u_core.u_pixel.frame_count\\[13\\]$_SDFFE_PN0P_ now follows u_core.u_pixel.x\\[2\\]$_SDFFE_PN0P_",
    "hop": {"chain": "chain0", "piece": "chain0_p0",
            "driver": "u_core.u_pixel.x\\[2\\]$_SDFFE_PN0P_",
            "load": "u_core.u_pixel.frame_count\\[13\\]$_SDFFE_PN0P_"}
   }

The tool names the cells that it adds as follows. The output net of every
``miskolc_`` cell is its instance name followed by ``_y``, and ``M`` counts
from 0, skipping any name that the database already holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - instance
     - added by
   * - ``CHAIN_lockupN``
     - stitch, lockup latch
   * - ``INST_se_buf``, ``INST_si_buf``
     - stitch, SE and SI buffers of a dont-touch element, driving the nets
       ``INST_se`` and ``INST_si``. INST is the element's name with its
       escaping backslashes dropped and every other character but letters,
       digits and ``_`` turned into ``_`` (``u_core_u_bus_reset_sync_stage_0___DFF_P__se_buf``
       for ``u_core.u_bus_reset.sync_stage\[0\]$_DFF_P_``)
   * - ``miskolc_rN_hold_M``, ``miskolc_rN_elec_M``
     - reorder round N, hold cell and electrical buffer, with one count for
       both
   * - ``miskolc_repair1_hold_M``
     - local repair ECO, hold cell
   * - ``miskolc_repair1_iso_M``
     - local repair ECO, isolating buffer
   * - ``miskolc_repair1_elec_M``
     - local repair ECO, slew buffer

No other cell has a name that begins with ``miskolc_``, because the scan
checks' second hold-cell count finds the tool's cells by it.

Close report
~~~~~~~~~~~~

``close_report.txt`` has these sections, in this order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - section
     - content
   * - Steps
     - each reorder round and ECO with its folder, edit count, nets touched,
       rerouted and retried, router DRC violations and minutes, and the count
       of hops that each round predicted below its hold margin
   * - Edits per round
     - the count of each op in each round's and the repair's edit list
   * - Vt swaps
     - per round, the hops with removable scan-only cells, those on which a
       swap was tried, the swaps made and the cells they saved, the count
       of hops without a swap by reason, the lockup latches kept, and each
       swap with its cells against the best choice without one (see the
       specification, Vt swap record)
   * - ECO time against nets touched
     - each ECO's nets, minutes and seconds per rerouted net
   * - Local repair ECO
     - for the state after the last reorder ECO and after the repair, its
       hops missing shift hold, those that cannot take a cell, the hold
       cells, isolating buffers, drivers below the guard's rule and slew
       buffers, then every driver below the guard's rule with its worst
       missed slack, its floor and its fix or the reason for none
   * - Functional load trials
     - per corner, the count, least, 1st, 50th and 99th percentile and
       largest of the measured slack change per fF (``setup_up``,
       ``setup_down``, ``hold_up``, ``hold_down``) over the scan drivers,
       the largest slack change from setting the routed models back, and the
       count of driver slews that did not move with the trial load
   * - Guard error after round 1
     - per corner and check, the count, 1st, 50th and 99th percentile and
       largest error, and the margin taken from it, then the count of
       drivers that ECO 1 left below the guard's rule
   * - Electrical violations
     - for every timed state, the pins over a slew, capacitance and fanout
       limit in shift and functional mode at both corners
   * - Endpoints behind changed routes
     - before and after the repair ECO, the nets whose routing changed, the
       endpoints behind them, their losses against the close's input, the
       endpoint hold cells, and every loss left with its reason
   * - Timing against the first snapshot
     - worst shift hold at both corners, worst shift setup at slow, worst
       functional setup and hold at both corners through scan drivers, and
       the hops missing shift hold, in the first snapshot and after the
       close, followed by the count of scan drivers below the guard's rule
   * - Unfixed hops
     - every record of ``unfixed.json`` with its reason and detail
   * - Time per step (minutes)
     - minutes of each step and the total

The last line names the database that ``final.odb`` copies and its SPEF
files. The figures are the tool's own timing. A result is judged by
sign-off and the scan checks in a fresh process, never by this report. The
close example above, run on the reduced image pipeline at commit a09bf19
with two threads, before the timer-measured guard and the electrical
checks, began with these steps:

.. code-block:: text

   step           folder     edits  touched  rerouted  retried   DRC  minutes
   --------------------------------------------------------------------------
   reorder 1      round1       192        -         -        -     -      0.5
   ECO            eco1         192      173       173        0     0      7.1
   reorder 2      round2        30        -         -        -     -      0.4
   ECO            eco2          30       30        30        0     0      7.0

Unfixed report
~~~~~~~~~~~~~~

A reorder round writes ``unfixed.json`` and ``unfixed.txt`` in its folder,
with every hop that its final order still predicts below the round's hold
margin. Close writes ``unfixed.json`` after the judged timing, with every hop
whose timed shift hold slack is below 0 ps at a corner and every pin on a
scan net still over an electrical limit. An electrical record is one pin and
kind of limit at its worst mode and corner. Every other record is one hop.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - field
     - content
   * - ``chain``, ``piece``
     - where the hop is
   * - ``driver``, ``load``
     - the hop's ends (an element, a latch or a port)
   * - ``corner``
     - corner of the worst hold slack, or of the worst electrical violation
   * - ``slack_ps``
     - worst hold slack, predicted in a round and timed in the close, or
       for ``electrical`` the limit less the value (ps, fF or a count)
   * - ``reason``
     - one of the codes below
   * - ``detail``
     - a sentence with the figures behind the reason
   * - ``hold_slow_ps``, ``hold_fast_ps``, ``setup_slow_ps``, ``setup_fast_ps``
     - the hop's timed shift slacks after the final ECO, in the close's file
       only

.. list-table::
   :header-rows: 1
   :widths: 20 12 36 32

   * - reason
     - given by
     - cause
     - what you can do
   * - ``fixed_segment``
     - reorder
     - The hop lies inside a fixed segment, so no order changes it, and the
       hold cells it needs would cut shift setup at slow below
       ``setup_margin_ps``.
     - Check the segment's members in ``stitch_report.txt``. The local
       repair may still add a cell after the final ECO.
   * - ``skew_beyond_setup``
     - reorder
     - The clock skew between the two ends needs more hold cells than the
       shift setup margin allows, and the search found no order that avoids
       the hop.
     - Look at the two clock paths in ``snapshot.json``. The skew is a
       clock tree matter.
   * - ``port_boundary``
     - reorder
     - The hop starts at a scan-in port or ends at a scan-out port. Its
       timing is set by the port's input or output delay, and more cells
       would cut shift setup below its margin.
     - Check the scan ports' delays in the shift-mode SDC against your
       tester.
   * - ``dont_touch``
     - reorder, close
     - The hop's driver, load or a cell on it is dont-touch, so it is left as
       routed and no cell is added.
     - Fix the hop by hand, or lift the dont-touch flag before the stitch.
   * - ``functional_guard``
     - reorder, close
     - Every choice of cells for the hop would bring a functional slack
       through the driver below its floor, or would change the load of a
       driver that round 2 may not load that way. The close's detail gives
       the slack before and after and the floor.
     - Improve the functional path behind the driver, or accept the miss.
   * - ``after_final_eco``
     - close
     - The hop misses after the judged timing. Either no cell of
       ``hold_cells`` is a buffer or delay cell with a known delay, every
       cell would cut shift setup below ``setup_margin_ps``, the repair ECO
       gave the hop a cell and it still misses, or the miss appeared in the
       repair ECO.
     - Read the detail. Add a delay cell to ``hold_cells``, or fix the hop
       by hand.
   * - ``electrical``
     - close
     - A pin on a scan net is over a slew, capacitance or fanout limit after
       the final ECO. Either the first snapshot had it over the same limit
       already, a buffer on the scan branch is not predicted to clear it,
       its hop took a hold cell or an isolating buffer in the repair ECO,
       the slew buffer did not clear it, or it appeared in that ECO.
     - Read the detail and the close report's electrical table. Fix the net
       by hand or by the stock design repair.

ECO routing
-----------

``eco`` applies one edit list to a routed database, reroutes what changed,
and extracts the result. ``close`` runs it for every reorder round and for
the local repair, and you can run it alone. A full-size ECO of the image pipeline took 11 to 31 minutes
whatever the number of nets it touched. One on the reduced block takes
about 7 minutes with two threads, and took 5 to 6.4 minutes with three.

The step works as follows:

1. It refuses the database when the edit list is for another design, when
   no net is routed, or when ``extract_parasitics`` has marked a net. It then
   checks every precondition, the nets of ``--reroute-nets``, and that the
   libraries hold fill cells of every Vt flavor that the block uses after
   the edits.
2. It removes the fill cells, sets the routing layers (signal M2 to M7, clock
   M4 to M7, adjustment 0.25), and opens an incremental global route.
3. It applies the edits. New cells are placed at their given location and
   legalized by ``detailed_placement`` with every other cell locked.
4. It destroys the wires of every net whose pins changed and of every listed
   net, closes the incremental global route, and runs ``detailed_route``.
5. When the router stops with DRT-1231 on a pin, eco starts again from
   step 1 in a new OpenROAD session, with the wire of that pin's net
   destroyed as well, three times in all at most. The log of each stopped
   attempt is kept as ``work/openroad_eco_attemptN.log``. When
   the router leaves violations, the signal nets that its DRC report names
   as sources (``srcs: net:NAME``) are destroyed and routed again, up to two
   times, and the count that remains is reported.
6. It places fill of every flavor present, runs ``global_connect``, writes
   ``eco.odb``, extracts it with the platform's rules, and writes
   ``slow.spef`` and ``fast.spef``. A SPEF whose net count differs from the
   routed nets is refused.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - option
     - value
   * - ``--db``
     - routed database, written before extraction
   * - ``--edits``
     - edit list
   * - ``--settings``
     - settings file, checked like every command's, though no key of it
       changes the ECO
   * - ``--reroute-nets``
     - file of further net names to destroy and reroute, one a line, lines
       starting with ``#`` skipped
   * - ``--out``
     - output folder
   * - ``--threads``
     - threads of the router (default 4)

.. code-block:: sh

   miskolc-scan eco --db $RESULTS/6_final.odb --edits build/$BLOCK/manual/reorder/reorder_edits.json \
       --threads 2 --out build/$BLOCK/manual/eco

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output of eco
     - content
   * - ``eco.odb``
     - the edited and rerouted database, not extracted
   * - ``slow.spef``, ``fast.spef``
     - its parasitics, one model under two names
   * - ``eco_report.txt``
     - edits per op, nets touched, rerouted, taken from the list, wires
       destroyed, nets retried for DRT-1231 and for DRC, the router's DRC
       count, the nets whose routing changed, the clock nets (found, fixed,
       changed, and changed without an edit, each named), the new cells
       moved off clock wires, time per step, and the SPEF files
   * - ``eco_record.json``
     - the router's DRC count, the clock nets that changed, every net whose
       routing changed and how, and the new cells moved or left on a clock
       wire
   * - ``work/``
     - ``eco_summary.json``, the router's ``eco_drc.rpt`` and the OpenROAD
       logs

An edit list without edits is accepted only with ``--reroute-nets``, which
is how the image pipeline's noise run reroutes the baseline's nets with no
edit. After an ECO the block must be timed whole again, because the router
can move nets that no edit named. ``close`` does this after every ECO.

``eco`` writes no SCANDEF. The SCANDEF of ``eco.odb`` is the one that the
edit list names in ``scandef``, found beside the edit list (in the example,
``build/$BLOCK/manual/reorder/scan.def``), so give that file with
``eco.odb`` to a later ``reorder``, ``close`` or ``trace``. The ECO's
``slow.spef`` and ``fast.spef`` are its own files and can be given to
``--spef`` as they are.

Replay on a netlist drop
------------------------

A netlist drop is a later version of your block's netlist that arrives after
its chains were stitched and closed. The tester program still holds your
chain spec, so the drop keeps it, and ``replay`` carries the earlier result's
chains over to the drop in place of a fresh stitch. The chains of the drop
then keep as much of the old order as its registers allow. Your flow after a
drop changes in one step:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - point in the flow
     - after a netlist drop
   * - synthesis to detailed placement
     - your stock flow on the drop, with its own stitch, design repair and
       legalization, shared with the drop's baseline
   * - after detailed placement
     - ``miskolc-scan replay --remove-stock-chains --defer-latch-clocks``
       with the ``scan.def`` that ``close`` wrote on your earlier result,
       in place of ``stitch``, whose ``stitched.odb`` replaces the drop's
       placed database
   * - clock tree to hand-off
     - as without a drop: your tree stage joins the latches, the stock flow
       routes, and ``close`` runs afresh on the new routing

Replay carries only chain membership and order. No hold cell carries over
and the lockup latches are placed again, because placement and hold timing
are new. Elements that still exist keep their chain and their order. Removed
elements are dropped and their neighbours joined. An element whose tree or
edge has changed is placed anew as if it were added. Added elements go into
the cheapest position of a piece of their partition, and a new tree or edge
gets a piece of its own in the cheapest chain. Elements at piece ends then
move between pieces of one partition until every chain is within one
element of its target. Lockup latches are placed again by the lockup rules,
and macro-adjacent segments are rebuilt from the drop's placement.
Synchronizer and dont-touch segments must keep exactly their members.

With ``--remove-stock-chains`` and ``--defer-latch-clocks``, replay treats
the drop's placed database exactly as ``stitch`` does at the branch point
(see Where it goes in your flow). It takes the stock chains apart, places
every new cell in a free site without moving an existing cell, runs
``check_placement``, and leaves each lockup latch clock for your tree stage.
The other options are those of ``stitch``, with ``--scandef`` for the old
SCANDEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output
     - content
   * - ``stitched.odb``, ``scan.def``, ``stitch_edits.json``
     - as from ``stitch``
   * - ``replay_record.json``
     - the figures of the table below, for the whole block and for each
       chain, with the elements removed, placed anew, added and moved by
       name, the latches added and removed by chain and partition, the new
       pieces, the stock chains taken apart, and the counts of new and
       removed cells
   * - ``replay_report.txt``
     - the same figures as text, a row a chain, followed by the stitch
       report of the new chains, or the refusal
   * - ``work/``
     - the netlist dump, ``check_placement.rpt``, and the OpenROAD logs

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - kept in place
     - in the same chain as before, and in the old order relative to the
       other elements kept there
   * - reordered in chain
     - in the same chain, out of that order (for example a chain end moved
       off a synchronizer's first stage)
   * - moved to balance
     - an old element that the balance moved to another chain
   * - placed anew
     - in the old SCANDEF, but its tree, edge or synchronizer changed
   * - added
     - new in the drop (an added element that the balance moved counts here)
   * - removed
     - in the old SCANDEF and gone from the drop
   * - macro-adjacent segments rebuilt
     - macro-adjacent segments of the new chains
   * - lockup latches kept, added, removed
     - the latches of each chain matched by the two partitions that they
       join, so a kept latch is a new cell at the old crossing
   * - per chain
     - target, length before and after, and the counts above

Every element of the new chains counts in exactly one of kept in place,
reordered, moved, placed anew and added. The report's last line of the chain
table gives the largest difference of a chain from its target, which must be
at most one.

You can try it on the reduced image pipeline once ``make e2e-flow
e2e-close`` has closed its tool branch:

.. code-block:: sh

   miskolc-scan replay --db build/$BLOCK/base/results/asap7/$BLOCK/base/3_place.odb \
       --scandef build/$BLOCK/tool/close/scan.def \
       --chain-spec blocks/image_pipeline/chains_lite.yaml --sdc $FLOWDIR/shift.sdc \
       $(printf -- '--lib %s ' $SLOW_LIBS $FAST_LIBS) \
       --settings blocks/image_pipeline/settings.yaml --threads 2 \
       --remove-stock-chains --defer-latch-clocks --out build/$BLOCK/manual/replay

The example replays the close's SCANDEF onto the placed database that the
close's branch started from, so every element is kept in place and the
chains take the close's order. ``make e2e-replay``, part of ``make test``,
runs the same replay through ``flow/replay_check.py`` and fails unless every
element is kept in place with every latch, the new SCANDEF gives the old
chain orders, the replayed database differs from the placed one in scan
connections alone, and its chains trace against the new SCANDEF with the
latch clocks joined as the tree stage joins them. Scan connections here are
the SI and SE pins of scan elements, the scan-out ports and the input of a
scan-out port's buffer, and the only cells that may go are buffers and tie
cells whose every load is such a pin. The check takes under a minute on the
reduced block. A replay that is refused still writes
``replay_report.txt`` with the refusal, but no database.

Netlist drop in the image pipeline's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image pipeline's netlist drop is configuration ``image_pipeline_drop``
(described in *Image pipeline test block*, section Netlist drop). Its entry in
``blocks/image_pipeline/flow/block.yaml`` names ``replay: image_pipeline``,
so the driver's ``stitch`` stage of its tool branch runs ``miskolc-scan
replay --remove-stock-chains --defer-latch-clocks`` on the drop baseline's
``3_place.odb`` with ``build/image_pipeline/tool/close/scan.def``, the
SCANDEF of the full top's close, in place of ``stitch``. Replay writes into
``build/image_pipeline_drop/tool/stitch/``, and the driver copies
``replay_record.json`` and ``replay_report.txt`` beside the branch's reports
(``build/image_pipeline_drop/tool/reports/asap7/image_pipeline_drop/base/``)
and prints the main figures. The stage's stamp also covers that SCANDEF, so
a new close of the full top redoes the drop's tool branch. A refusal stops
the stage with replay's message, and its report is copied all the same.

You run the whole drop at full size with

.. code-block:: sh

   make full BLOCK=image_pipeline_drop

as for the other blocks: the drop's baseline with its sign-off and scan
checks, the tool branch from the replay with its close, finish and sign-off
(``signoff/image_pipeline_drop_tool.toml``, which allows the lockup
latches), the baseline's empty-edit ECO on the nets of that close with its
sign-off, and ``make compare``. No SCANDEF of a result is committed, so when
``build/image_pipeline/tool/close/scan.def`` is missing, the target first
runs ``make full-tool-closed BLOCK=image_pipeline`` (the full top's baseline
through ``place`` and its tool branch through the close) beside the drop's
baseline, and the drop's tool branch waits for it. When the file exists it
is taken as it is, whatever the state of the full top's stages.

Checking the result
-------------------

``miskolc-scan trace`` runs the project's scan checks, which share no code
with the tool. ``trace`` follows each chain in the final database from its
scan-in port and compares it with the SCANDEF, ``flush`` shifts a pattern
through every chain in gate-level simulation, ``count`` counts the hold cells
on scan paths, and ``all`` runs the three. Each check takes only its own
options, and an option of another check is refused as an unrecognized
argument.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - options
   * - ``trace``
     - ``--db`` final database, ``--chain-spec``, ``--scandef`` (optional,
       the SCANDEF to compare with), ``--out``
   * - ``flush``
     - ``--db`` final database, ``--trace`` (the ``trace.json`` that
       ``trace`` wrote), ``--model`` SRAM model (optional), ``--out``
   * - ``count``
     - ``--db`` final database, ``--stitched`` (the stock-stitched database
       before the design repair, the baseline's ``3_3_place_gp.odb``, for
       both branches), ``--chain-spec``, ``--out``
   * - ``all``
     - the options of ``trace`` and ``count``, and ``--model``

.. code-block:: sh

   miskolc-scan trace all --db build/$BLOCK/manual/close/final.odb \
       --stitched build/$BLOCK/base/results/asap7/$BLOCK/base/3_3_place_gp.odb \
       --chain-spec blocks/image_pipeline/chains_lite.yaml \
       --scandef build/$BLOCK/manual/close/scan.def \
       --model blocks/image_pipeline/model/fakeram7_256x32.v --out build/$BLOCK/manual/checks

Each check ends with a verdict line and exits with 0 (PASS), 1 (FAIL) or 2
(ERROR, the check could not run). A command line that the checks cannot
parse also exits with 2. On the reduced image pipeline ``trace all`` takes
a few seconds and ends with ``scanchecks all: PASS: trace pass, flush pass,
count pass``.

At full size, ``make compare BLOCK=image_pipeline`` judges the bars of the
specification against the baseline and its noise runs, from sign-off and
the scan checks (see *Image pipeline test block*). Beside the router's DRC
count, its electrical bar sums the pins over a slew, capacitance or fanout
limit in sign-off's electrical check over every mode and corner, and is met
when the tool's sum is at most the baseline's, with no noise allowance.

Refusals
--------

A refusal prints ``miskolc-scan: error:`` and the message, exits with code
1, and writes no database. When ``stitch`` or ``replay`` refuses what it
found in the database, it also writes the refusal into its report. Reorder
times the block in a scratch folder under the system's temporary folder
(``/tmp/miskolc-reorder-*``) and moves its files to ``work/`` of the output
folder when it ends. A reorder refusal of its inputs deletes the scratch
folder, and any other reorder error names the scratch folder that it keeps.
A refusal inside a close round is prefixed with ``reorder round N:``.
``miskolc-scan trace`` is the exception, because the scan checks report
``scanchecks CHECK: ERROR: MESSAGE`` and exit with 2 (see Checking the
result). In the messages below, capitals stand for the names that the
message gives.

Command line and files
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message
     - cause
     - what to do
   * - ``unknown command 'X' (commands: ...)``
     - the first word is no command
     - use ``stitch``, ``reorder``, ``eco``, ``close``, ``replay`` or
       ``trace``
   * - ``the following arguments are required: ...``, ``unrecognized
       arguments: ...``
     - an option is missing or unknown
     - compare with ``miskolc-scan COMMAND --help``
   * - ``KIND PATH does not exist``
     - an input file (database, SCANDEF, chain spec, SDC, Liberty file,
       SPEF, settings, reference snapshot) is missing
     - fix the path
   * - ``output PATH would overwrite an input``
     - the output folder holds the input database
     - choose another ``--out``
   * - ``openroad is not on PATH``
     - OpenROAD is not installed or not found
     - put ``openroad`` on ``PATH``
   * - ``STEP failed: DETAIL (log in PATH)``
     - an OpenROAD step (``dump``, ``apply``, ``eco``, ``extract``,
       ``snapshot_sta``) stopped, with DETAIL its last error
     - read DETAIL and the log, and see the tables below
   * - ``STEP failed: clock-gating cell C in PATH has no unconditional rise
       and fall arc from P to Q, so the Liberty copy cannot keep its rising
       clock edge in the timer (log in PATH)``
     - no arc from the cell's clock pin P to its output Q has both edges
       without a ``when``
     - use a clock gate of the kit, whose Liberty has that arc
   * - ``STEP failed: Liberty file PATH cannot be parsed for the groups of
       cell C: REASON (log in PATH)``, ``STEP failed: clock-gating cell C in
       PATH has N pins marked clock_gate_ROLE_pin, not one (log in PATH)``,
       ``STEP failed: clock-gating cell C in PATH: condition 'X' ... (log in
       PATH)``
     - a clock-gating cell's braces, conditions or pin roles cannot be read
     - give the kit's Liberty file unedited
   * - ``interrupted``
     - the command was stopped from the keyboard
     - run it again
   * - ``cannot read netlist dump PATH: ...``, ``netlist dump PATH is
       malformed: ...``
     - the database dump in ``work/`` is missing or cut short
     - read the dump step's log in ``work/``
   * - ``internal: ...``, ``internal edit ...``
     - the tool's own edits fail their preconditions
     - report it with the inputs

The OpenROAD steps give these DETAIL messages of their own:
``database PATH does not exist``, ``database PATH holds no block``,
``database PATH holds no instances``, ``Liberty file PATH does not exist``,
``SDC file PATH does not exist``, and ``COMMAND: MESSAGE`` when a Tcl command
fails. Each names the input or command to fix.

Settings file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause and what to do
   * - ``cannot read settings PATH: REASON``
     - the file cannot be opened
   * - ``settings PATH is no valid YAML: ...``
     - fix the YAML syntax
   * - ``PATH: expected a mapping of keys to values``
     - the file holds a list or a scalar. Give ``key: value`` lines.
   * - ``PATH: unknown key 'KEY'``
     - the key is none of those under Settings. Check its spelling.
   * - ``PATH: 'KEY' must be a number of at least 0``
     - a margin, distance or fraction is negative or no number
   * - ``PATH: 'guard_trial_ff' must be a number above 0``
     - give a trial load above 0 fF
   * - ``PATH: 'KEY' must be a whole number of at least 1``
     - ``max_rounds`` or ``trial_pairs`` is not a positive whole number
   * - ``PATH: 'KEY' must be a cell name``
     - ``lockup_rise``, ``lockup_fall`` or ``electrical_buffer`` is empty or
       no text
   * - ``PATH: 'hold_cells' must be a non-empty list of cell names``
     - give a YAML list of masters

Chain spec
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause and what to do
   * - ``cannot read chain spec PATH: REASON``, ``chain spec PATH is no valid
       YAML: ...``
     - the file cannot be opened or parsed
   * - ``PATH: expected a mapping with scan_enable, test_mode, test_clock and
       chains``
     - the top level is no mapping
   * - ``PATH: unknown key 'KEY'``, ``PATH: chains[i]: unknown key 'KEY'``
     - remove the key
   * - ``WHERE: missing key 'KEY'``
     - a port key is missing
   * - ``WHERE: 'KEY' must be a port name such as scan_in[0], not VALUE``
     - the port name has characters outside the allowed set
   * - ``PATH: 'chains' must be a non-empty list``
     - list at least one chain
   * - ``PATH: chains[i]: expected a mapping with name, scan_in, scan_out and
       length``
     - write the chain as a mapping
   * - ``PATH: chains[i]: 'name' must be a plain identifier, not VALUE``
     - rename the chain
   * - ``PATH: chains[i]: chain name 'NAME' is used twice``
     - give every chain its own name
   * - ``PATH: chains[i]: 'length' must be a whole number of at least 1, not
       VALUE``
     - fix the length
   * - ``PATH: chains[i]: port 'PORT' of 'KEY' is used twice in the chain
       spec``
     - give each chain two ports of its own, apart from the mode ports

SCANDEF
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause and what to do
   * - ``cannot read SCANDEF PATH: REASON``
     - the file cannot be opened
   * - ``PATH:LINE: unterminated string``, ``unexpected end of file``,
       ``expected 'X', found 'Y'``, ``expected a whole number, found 'X'``,
       ``unexpected 'X'``
     - the file is no DEF at that line
   * - ``PATH:LINE: DIVIDERCHAR must be "/"``, ``BUSBITCHARS must be "[]"``
     - write the file with these characters
   * - ``PATH:LINE: unsupported SCANCHAINS statement '+ X'``
     - the statement is outside the subset under SCANDEF
   * - ``PATH:LINE: START or STOP of an instance needs a pin name``,
       ``expected IN or OUT, found 'X'``, ``element NAME uses pins A and B;
       only SI and QN are supported``
     - an endpoint or element is incomplete or uses other pins
   * - ``PATH:LINE: chain NAME needs both START and STOP``, ``chain NAME has
       no PARTITION``, ``SCANCHAINS announces N chains but holds M``
     - a piece or the section is incomplete
   * - ``PATH: no DESIGN statement``, ``PATH: no SCANCHAINS section``,
       ``PATH: chain NAME appears twice``
     - the file is incomplete or repeats a piece
   * - ``SCANDEF chain 'NAME' is not named CHAIN_pN``, ``SCANDEF chain C has
       pieces ...; expected p0 to pN``
     - the pieces are not those that the tool writes
   * - ``SCANDEF piece P must start at a scan-in PIN``, ``SCANDEF piece P
       must stop at a scan-out PIN``
     - the first or last piece does not end at a port
   * - ``SCANDEF pieces A and B do not meet at one instance``, ``SCANDEF
       pieces A and B meet at INST pins X and Y, which is neither a latch (D,
       Q) nor a junction (SI, QN)``
     - two pieces do not share a boundary
   * - ``SCANDEF chain C is not in the chain spec``
     - the SCANDEF and the chain spec belong to different blocks or versions

Edit list
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - cause and what to do
   * - ``cannot read edit list PATH: REASON``, ``edit list PATH is no valid
       JSON: ...``
     - the file cannot be opened or parsed
   * - ``PATH: expected a JSON object``, ``PATH: missing key 'KEY'``,
       ``PATH: unknown key 'KEY'``
     - the top level is not the format under Edit list
   * - ``PATH: format X is not supported (expected 'miskolc-scan-edits')``,
       ``PATH: version X is not supported (expected 1)``
     - the file is no edit list of this tool version
   * - ``PATH: 'design' must be the top block name``, ``PATH: 'step' must be
       one of stitch, reorder, repair, not X``, ``PATH: 'scandef' must be a
       file name``, ``PATH: 'edits' must be a list``
     - a top-level value has the wrong type
   * - ``PATH: edits[N]: an edit must be a mapping``, ``unknown op X``,
       ``op 'X' needs key 'K'``, ``'K' must be a number``, ``'K' must not be
       null``, ``'K' must be a name``, ``op 'X' has no key 'K'``, ``key
       'reason' must be a non-empty text``, ``'hop' must have exactly the keys
       chain, piece, driver, load``
     - edit N breaks the table of ops
   * - ``edit N (OP): precondition fails: REASON``
     - the database is not in the state that the edit expects. REASON is one
       of ``net X already exists``, ``net X does not exist``, ``net X still
       has N connections``, ``instance X does not exist``, ``instance X (M)
       has no pin P``, ``pin X/P is on net A, not on net B``, ``port X does
       not exist``, ``port X is on net A, not on net B``, ``instance X already
       exists``, ``master M is unknown``, ``instance X is a M, not a N``,
       ``instance X still has pin P connected``, ``masters A and B have
       different pins``. Give the edit list the database it was made for.
   * - ``edit list is for design X, the database holds Y``
     - use the edit list of this block

stitch
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message
     - cause
     - what to do
   * - ``the shift-mode SDC S defines no clock on test clock port P``
     - no ``create_clock`` reaches the chain spec's test clock port
     - add it to the shift-mode SDC
   * - ``port P of the chain spec is missing from the database``
     - a mode port or chain port does not exist
     - add the port in the RTL or fix the chain spec
   * - ``scan-in port P of chain C is an output``, ``scan-out port P of chain
       C is an input``
     - the port has the wrong direction
     - swap or fix the ports
   * - ``NAME (MASTER) is a sequential cell but no scan element of the kit``
     - a flop was not swapped to its scan twin
     - swap every flop before the stitch
   * - ``scan element NAME has master M, which no Liberty file defines``
     - a Liberty file is missing
     - give every Vt flavor's SEQ library
   * - ``the database holds no scan element``
     - no SDFH or SDFL in the block
     - check the scan swap
   * - ``SI pin of X is already driven by Y (M), so the database is stitched;
       --remove-stock-chains takes the chains of the stock stitch apart``
     - the database was stitched already
     - give ``--remove-stock-chains`` when the stock stitch made the chains
   * - ``SI pin of X is driven by latch Y (M); the stock stitch adds no
       lockup latch, so this database holds chains of another stitch``,
       ``scan-out port P is driven by latch Y; ...``
     - with ``--remove-stock-chains``, a chain holds a latch
     - stitch the stock flow's database, not a stitched result
   * - ``SI pin of X is driven by Y (M); a scan element, a scan-in port, a
       tie or no connection is expected``
     - with ``--remove-stock-chains``, SI is driven by logic
     - tie SI low or leave it open
   * - ``no free site for X (M) within D um of (X, Y); the database is left
       as it was``
     - on a legal placement, no free run of sites near a new cell's nets
     - free space near the chain's hop or raise ``site_search_um``
   * - ``apply failed: ... DPL-0033 ...``
     - ``check_placement`` found a violation after the edits
     - read ``work/check_placement.rpt``
   * - ``SI pin of X is driven by Y (M); a tie or no connection is
       expected``
     - SI is driven by logic
     - tie SI low or leave it open
   * - ``instance X does not exist``, ``X (M) is no scan flop of the kit``,
       ``clock pin X/CLK is unconnected, so its tree cannot be traced``
     - an element's clock cannot be traced
     - connect the clock
   * - ``clock of X cannot be traced to a tree: a net above Y has no
       driver``, ``clock of X cannot be traced to a tree: it comes from Y
       (M)``
     - the clock ends at an undriven net, a tie cell or a flop
     - drive the clock from a port or a root cell
   * - ``lockup latch master M is unknown to the database``, ``lockup latch
       master M is in no Liberty file``
     - ``lockup_rise`` or ``lockup_fall`` names a missing cell
     - fix the setting or read its LEF and Liberty
   * - ``N scan elements cannot give K chains of target lengths S in total a
       length within one of each target (L to H elements fit)``
     - the chain spec does not fit the block's element count
     - change the chain lengths
   * - ``no balance of chain lengths exists``, ``no balance of chain lengths
       matches the chain spec``, ``fixed segments of partition P cannot be
       shared out to chains of the planned lengths``, ``chain C came out
       with N elements against a target of T``
     - the trees, edges and fixed segments leave no legal split
     - change the chain lengths, or the count of chains
   * - ``chain C would need a rising-to-falling hop``, ``chain C holds two
       neighbouring pieces of partition P``
     - the chain's pieces cannot be ordered by the lockup rules
     - report the block, since the ordering should prevent this
   * - ``chain C would end on synchronizer first stage X``
     - no free element can end the chain
     - change the chain lengths
   * - ``piece of partition P in chain C holds only fixed segments and
       dont-touch elements, so none can be its junction``
     - a falling-to-rising boundary has no free element
     - free an element of that tree or change the lengths

reorder and close
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message
     - cause
     - what to do
   * - ``--spef takes CORNER=FILE with a corner of slow, fast, not 'V'``
       (also ``--lib``)
     - the corner is not ``slow`` or ``fast``
     - write ``slow=FILE`` or ``fast=FILE``
   * - ``corner C has no SPEF (give --spef C=FILE)``, ``corner C has no
       Liberty files (give --lib C=FILE)``
     - a corner has no SPEF or Liberty
     - give both corners
   * - ``corner C has N SPEF files; give exactly one``
     - a corner has two SPEF files
     - give one per corner
   * - ``corners slow and fast name the same SPEF PATH; each corner needs its
       own``
     - one file for both corners
     - give each corner its own file, a copy if need be
   * - ``--round must be 1 or more`` (reorder), ``--threads must be 1 or
       more`` (close)
     - a count is below 1
     - fix the option
   * - ``round N is past max_rounds (M) of the settings``
     - ``--round`` is above ``max_rounds``
     - lower ``--round`` or raise the setting
   * - ``round N needs --reference, the snapshot of the first round``
     - a later round without the first snapshot
     - give round 1's ``snapshot.json``
   * - ``cannot read snapshot PATH: ...``, ``snapshot PATH is no valid JSON:
       ...``, ``PATH is no miskolc-scan snapshot of version N``
     - the reference is no snapshot of this tool version
     - give round 1's ``snapshot.json``
   * - ``the reference snapshot PATH is of block X, not Y``
     - the reference is of another block
     - give this block's first snapshot
   * - ``the database holds block X but the SCANDEF is for Y``
     - the SCANDEF belongs to another block
     - give this block's SCANDEF
   * - ``the database does not match the SCANDEF: ...`` (an element, latch
       or port missing, an element that is no scan flop, a latch that is no
       latch, a pin unconnected or without driver, an SI pin driven by
       another element than the SCANDEF says, an element on another tree or
       edge than its piece's partition)
     - the SCANDEF is not the one of this database
     - give the SCANDEF of the stitch or close that made the database
   * - ``the SCANDEF lists element X twice (again in P)``
     - an element is in two pieces
     - give the tool's own SCANDEF
   * - ``net N (driven by D) has loads but no parasitics in the SPEF of
       corner C (PATH)``
     - the SPEF is of another database or incomplete
     - extract the routed database again
   * - ``the shift-mode SDC S defines no clock on test clock port P``
     - no test clock in the shift-mode SDC
     - add the ``create_clock``
   * - ``snapshot_sta failed: clock gate G (M) has T held at 1 and E held at
       0 in MODE mode. The timer treats such a gate as closed and leaves the
       registers behind it without a clock (log in PATH)``
     - the SDC holds the gate's test pin T at 1 and its enable pin E at 0
     - leave the enable free or hold it at 1 in that mode
   * - ``element X has no shift-mode arrival from test clock P at corner C``
       (also ``latch X``)
     - the clock mux does not pass the test clock, or a case analysis is
       missing
     - set ``test_mode`` and ``scan_en`` to 1 in the shift-mode SDC
   * - ``scan hop A -> B (P) has no hold check in shift mode at corner C``,
       ``... has no setup check ...``
     - an exception of the shift-mode SDC removes the check
     - remove the false path or clock group that covers the hop
   * - ``the guard's prediction PATH of the reference round cannot be read:
       REASON``, ``the guard's prediction PATH is no valid JSON: ...``
     - the folder of ``--reference`` holds no readable
       ``guard_prediction.json`` of round 1
     - give round 1's ``snapshot.json`` in the folder that round 1 wrote
   * - ``the snapshot has no functional load trials, so the guard cannot
       price an edit``, ``the snapshot has no electrical part, so the slew,
       capacitance and fanout of new branches cannot be checked; take the
       snapshot again``, ``the snapshot of X has no electrical part``
     - a snapshot was written by an older tool version
     - run round 1 again with this version
   * - ``no hold cell of the settings (...) could be characterized at both
       corners``
     - no ``hold_cells`` entry has Liberty at both corners
     - add a buffer or HB cell that the Liberty defines
   * - ``electrical buffer B has no transition table in the Liberty of
       corner C``, ``electrical buffer B has no characterized delay at both
       corners``
     - ``electrical_buffer`` names a cell without Liberty at a corner
     - fix the setting or give that cell's Liberty at both corners
   * - ``the timer reports no slew or capacitance limit on any pin
       (PATH)``, ``cannot read the timer's limit report line: LINE``
     - the Liberty holds no limits, or the timer's limit report has a form
       that the tool does not read
     - give the kit's Liberty, and report the line with the OpenROAD
       version
   * - ``corner C has no routed single-load scan net of 1 um or more, so the
       slew degradation of a wire cannot be fitted``
     - no routed scan hop gives the electrical check a wire to fit
     - report the block, since every routed block has such hops
   * - ``no output slew can be predicted for X (M) at corner C, so the
       electrical margin cannot be measured``, ``no output slew can be
       predicted for X at corner C``
     - the Liberty of master M has no transition table for that output
     - give the Liberty of every master on the scan hops
   * - ``reorder is not available in this installation: ...``
     - the package is incomplete
     - reinstall it

The OpenROAD timing step can also stop with ``report_parasitic_annotation
gave no summary line``, ``report_parasitic_annotation names driver X, which
the timer cannot find``, ``trial N names X or Y, which the database lacks``,
``trial cell master M is not in the database's libraries``, ``the timer
cannot find scan driver X`` or ``scan branch pin P of driver D is not in
the database``. Each means that the SPEF or the Liberty does not belong to
the database.

eco
~~~

A refusal that the OpenROAD session finds comes as ``eco failed: MESSAGE
(log in PATH)``, with PATH the session's log in ``work/``. Most of those
below are of that kind, the preconditions of the edit list included (for
example ``eco failed: edit 0 (add_cell): precondition fails: instance X
already exists (log in PATH)``). ``net list PATH does not exist`` and the
empty list are found before the session starts.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message
     - cause
     - what to do
   * - ``net list PATH does not exist``, ``net N of the reroute list does not
       exist``
     - the reroute list is missing or names a net of another database
     - fix the list
   * - ``the edit list is empty and no nets are given to reroute``
     - nothing to do
     - give edits or ``--reroute-nets``
   * - ``database PATH holds no routed net; eco works on a routed database``
     - the database is placed only
     - give the routed database
   * - ``database PATH has been through extract_parasitics (net N carries its
       RC data or reordered wire), ...``
     - the database was written after extraction
     - give the routed database written before extraction
   * - ``the database's libraries hold no fill cell of FLAVOR, which the block
       uses after the edits; read that flavor's LEF into the database``
     - a Vt flavor has no fill cell in the database
     - read that flavor's LEF in the flow
   * - ``detailed_route failed: MESSAGE``, ``detailed_route failed while
       routing DRC nets again: MESSAGE``
     - the router stopped for a reason other than pin access
     - read the router's message in the log
   * - ``detailed_route found no access point for PIN, and its net has been
       rerouted already or is a supply net``, ``detailed_route still found pins without access
       point after 3 attempts (first PIN)``
     - a pin stays without access after its net was rerouted
     - move the cell or the edit near that pin
   * - ``the router wrote no DRC report, so the DRC count is unknown``
     - the router's report is missing, and ``eco.odb`` is deleted
     - read the log
   * - ``extraction rules PATH do not exist``, ``write_spef left no file
       PATH``, ``PATH holds N nets, but the database has M routed nets``
     - extraction failed
     - check ``$FLOW_HOME`` and the log
   * - ``X vanished during the edits``, ``swap of X to M was refused by the
       database``
     - the database refused an edit that passed its precondition
     - report it with the inputs

replay
~~~~~~

``replay`` gives every refusal of ``stitch`` and these of its own, checked in
this order: the SCANDEF and the chain spec, the ports and cells, each fixed
segment of the old SCANDEF in chain and piece order, and the balance. The
message names the first case found, so a drop with several changes is refused
for the first of them.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message
     - cause
     - what to do
   * - ``SCANDEF is for design X, the database holds Y``
     - the old SCANDEF belongs to another block
     - give this block's SCANDEF
   * - ``the shift-mode SDC S defines no clock on test clock port P``
     - no test clock in the shift-mode SDC
     - add the ``create_clock``
   * - ``the chain spec has changed: chain C is in only one of the SCANDEF
       and the chain spec``, ``... chain C ran from A to B and now from X to
       Y``, ``... chain C had a target of N and now has M``
     - the chain spec differs from the old result's
     - keep the chain spec, or stitch afresh
   * - ``port P of the chain spec is missing from the database`` (a refusal
       of ``stitch``)
     - the drop renamed or removed a scan port
     - keep the ports, which the tester program depends on
   * - ``lockup latch master M is unknown to the database``
     - the new database lacks the latch cell of the settings
     - read the kit's LEF of that flavor in the flow
   * - ``synchronizer segment of X has lost member Y``, ``dont-touch segment
       of X has lost member Y``
     - the drop removed a member of a fixed segment
     - stitch afresh
   * - ``dont-touch segment of X has lost member Y, and no member left is
       dont-touch``
     - the drop removed the segment's dont-touch element
     - stitch afresh
   * - ``KIND segment of X no longer lies in one partition``
     - a member of a fixed segment moved to another tree or edge
     - stitch afresh
   * - ``synchronizer segment of X has lost member Y, which is no
       synchronizer stage in the new drop``, ``synchronizer segment of X is
       the synchronizer of Z in the new drop``
     - a stage stopped being one, or the drop regrouped the stages
     - stitch afresh
   * - ``synchronizer segment of X has gained member Y``
     - the drop added a stage to a synchronizer
     - stitch afresh
   * - ``dont-touch segment of X holds no dont-touch element in the new
       drop``
     - the drop cleared the dont-touch flag of the segment's element
     - stitch afresh
   * - ``dont-touch segment of X has lost member Y, which no dont-touch
       element of the new drop holds``
     - Y sits beside no dont-touch node any more, for example because the
       synchronizer that joined it to one lost a stage. A macro run that the
       new placement split does not give this refusal when the SCANDEF
       records it in the segment's ``macro_ends``
     - stitch afresh
   * - ``dont-touch segment of X splits synchronizer Z of the new drop``
     - the drop made a synchronizer of elements that the segment keeps apart
     - stitch afresh
   * - ``dont-touch segment of X has gained member Y beside dont-touch element
       Z``
     - Z, in the node at one end of the segment, is dont-touch in the new
       drop and has the neighbour Y in its piece
     - stitch afresh
   * - ``KIND segment of X has gained member Y`` (or ``members Y, ...``)
     - an element next to the segment is dont-touch in the new drop
     - stitch afresh
   * - ``fixed segment of X has lost member Y, and the SCANDEF records no kind
       for it, so it may be a dont-touch segment``, ``fixed segment of X has
       no kind in the SCANDEF and, in the new drop, neither a dont-touch
       element, a synchronizer stage nor every member beside one macro, so it
       may be a dont-touch or synchronizer segment that the drop changed``
     - the SCANDEF was written without segment kinds, and the new drop does
       not show the segment's kind
     - give the SCANDEF that this version's ``stitch`` or ``close`` wrote
   * - ``no legal balance exists: N scan elements for chain targets that hold
       L to H``
     - the drop's register count is outside what the fixed lengths can take
       within one element each
     - change the drop's register count, or the chain spec and the tester
       program
   * - ``no legal balance exists: chain C has N elements against a target of
       T and no chain that shares a partition with it can take one`` (or
       ``give one``), ``no legal balance exists: chain C came out with N
       elements against T``, ``no legal balance exists: balancing did not
       settle``
     - the count fits, but the partitions do not let elements move to where
       they are needed
     - stitch afresh
   * - ``internal: KIND segment of X came out of assembly as ...``
     - a fault of the tool
     - report it with the inputs

Limits
------

These are the tool's known limits at this release. The README lists the
known issues with the figures of each run.

* No full-size close with the timer-measured guard and the electrical
  checks is recorded yet. The full-size figures in this guide come from the
  third full-size close, which priced a load change with the driver's own
  slope.
* Close repairs no functional path. On the full-size image pipeline its
  functional hold at SS ended at +14.6 ps against the baseline's +25.0 ps,
  on an input path that is no scan path.
* The load trials change every scan driver at once, so a path through two
  scan drivers is charged for both. For setup that errs on the safe side.
  For hold it need not, so the guard never credits a predicted gain.
* The guard's error is measured once, after ECO 1. The local repair ECO is
  priced with that margin, and its result is timed but not repaired again.
* The electrical checks predict a new branch from the wire model and the
  Manhattan distance, while the router can make it longer. Close repairs
  new violations on scan nets in the local repair ECO only, and a violation
  that the first snapshot had already is listed, not repaired.
* A hop that reorder leaves below the hold margin because every choice of
  cells broke an electrical limit is listed under a hold reason
  (``fixed_segment``, ``skew_beyond_setup``, ``port_boundary`` or
  ``dont_touch``), not as ``electrical``.
* The ASAP7 extraction rules hold one RC model, so the two SPEF files have
  the same content, and the per-corner SPEF check only sees that two files
  were named.
* The router can move nets that no edit named, so close times the whole
  block after every ECO. An ECO took 11 to 31 minutes at full size whatever
  the nets touched.
* Lockup latches are never swapped to another Vt, because no trial times a
  latch of another flavor, so reorder has no delay to predict one with. The
  close report's Vt swaps section counts them.
* The synchronizer rule also takes a registered input pipeline (a port
  feeding a flop that alone feeds the next) as a synchronizer, which fixes
  more of the order than needed.
* Replay is tested on synthetic drops, on small placed netlists, and on the
  reduced image pipeline's own close replayed onto its placed baseline,
  which changes no register. ``make full BLOCK=image_pipeline_drop`` has not
  been run, so replay has not met the image pipeline's netlist drop. A
  SCANDEF without segment kinds is read by the rules under Replay of the
  specification, which refuse a segment whose kind the new drop does not
  show.
* The flush simulation gives every flop and latch 0.1 ns of clock to output
  and no clock skew, so it cannot show a hold or lockup race. Timing and
  the trace's rules judge those.
* Only SDFH and SDFL elements with SI and QN, DLL and DHL lockup latches,
  the corners ``slow`` and ``fast``, and the ASAP7 kit are supported, in
  blocks of up to 55,000 standard cells.
