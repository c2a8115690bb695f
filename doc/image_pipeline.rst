Image pipeline
==============

The image pipeline is the first test block for miskolc-scan. It filters a
stream of colour pixels with a programmable two-dimensional kernel, one kernel
per colour plane, and is configured over a small register bus. It has two
functional clock domains, a test clock that replaces both in shift mode, and
SRAM line buffers, so a stitcher meets every ordering constraint of a real
block. The top is ``image_pipeline``, and ``image_pipeline_lite`` is a reduced
configuration of the same RTL for CI.

Operation
---------

Pixels arrive on the input stream in raster order, one pixel of all planes per
transfer. For each plane the block keeps the last ``KERNEL - 1`` lines in SRAM
line buffers and a ``KERNEL`` x ``KERNEL`` window in registers. Every accepted
pixel whose window lies fully inside the frame produces one output pixel, so
a frame of ``W`` x ``H`` pixels gives ``(W - KERNEL + 1)`` x
``(H - KERNEL + 1)`` outputs and borders are dropped. Windows that would reach
outside the frame produce nothing.

For output column ``i`` and row ``j`` of plane ``p`` the block computes

.. code-block:: text

   sum = SUM over r, c in 0..KERNEL-1 of coef[p][r][c] * pixel[p][j + r][i + c]
   out = clamp((sum + (SHIFT > 0 ? 2^(SHIFT-1) : 0)) >>> SHIFT, 0, 2^PIXEL_BITS - 1)

where pixels are unsigned, coefficients are two's complement numbers of
``COEF_BITS`` bits and ``>>>`` is an arithmetic shift. Rounding is half up.
Coefficient ``coef[p][r][c]`` sits at register index ``(p * KERNEL + r) *
KERNEL + c``, with row 0 the oldest line and column 0 the leftmost pixel.

Frame geometry comes from the ``WIDTH`` and ``HEIGHT`` registers, not from the
markers. The width must be even, from 2 to ``2 * LINE_WORDS`` pixels, because
each SRAM word holds two neighbouring pixels. The height can be 1 to 1023
lines. A frame narrower or shorter than the kernel produces no output.

The input markers are checked against that geometry. ``in_sof`` must be set on
the first pixel of every frame and ``in_eol`` on the last pixel of every line.
A marker that disagrees sets a sticky flag in ``STATUS``, and the pixel is
still processed by its counted position.

The block accepts one pixel per ``pix_clk`` cycle while ``out_ready`` is high.
The output FIFO holds 16 entries, and ``in_ready`` falls only when every entry
is already promised to the output of a pixel in flight, so a stall on the output side stops
the input side without loss. ``in_ready`` is also low while ``ENABLE`` is 0,
and at a frame start while a new configuration waits for the pipeline to
drain.

Configuration
-------------

You write the configuration registers and then write ``COMMIT``. The bus
domain copies the registers into a held word and passes it to the pixel domain
through a toggle handshake. The pixel domain takes it at the next frame start,
once the pipeline has drained, so a frame never mixes two configurations. A
commit written during a frame takes effect at the following frame.

``COMMIT`` reads 1 while a commit is on its way. Writing ``COMMIT`` again in
that time stalls the bus (``bus_ready`` low) until the earlier one is taken,
which can be as long as the rest of the current frame. All other accesses
complete in one cycle.

The pixel domain sends status back through a second toggle handshake whenever
that handshake is free, which is every few cycles. The bus domain keeps a copy
of the frame count and ORs the event flags into ``STATUS``.

Interfaces
----------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``pix_clk``
     - in
     - 1
     - pixel clock
   * - ``pix_rst_n``
     - in
     - 1
     - pixel domain reset, active low, asynchronous to ``pix_clk``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - input stream handshake
   * - ``in_data``
     - in
     - ``PLANES * PIXEL_BITS``
     - input pixel, plane ``p`` in bits ``p * PIXEL_BITS +: PIXEL_BITS``
   * - ``in_sof``, ``in_eol``
     - in
     - 1
     - start of frame, end of line
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - output stream handshake
   * - ``out_data``
     - out
     - ``PLANES * PIXEL_BITS``
     - output pixel, planes as on the input
   * - ``out_sof``, ``out_eol``
     - out
     - 1
     - first output of a frame, last output of a line
   * - ``bus_clk``
     - in
     - 1
     - register bus clock
   * - ``bus_rst_n``
     - in
     - 1
     - bus domain reset, active low, asynchronous to ``bus_clk``
   * - ``bus_sel``, ``bus_write``
     - in
     - 1
     - access request and direction
   * - ``bus_addr``
     - in
     - 8
     - word address
   * - ``bus_wdata``, ``bus_rdata``
     - in, out
     - 32
     - write and read data
   * - ``bus_ready``
     - out
     - 1
     - access completes at this rising edge
   * - ``test_clk``
     - in
     - 1
     - test clock for shift mode
   * - ``test_mode``
     - in
     - 1
     - selects ``test_clk`` in both clock muxes
   * - ``scan_en``
     - in
     - 1
     - scan enable, unused in the RTL
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - chain ends; ``scan_out`` is tied low until the chains are stitched

Both streams transfer a word at the rising edge where valid and ready are
both high. Outside a reset, ``out_valid`` and the output word hold until they
transfer, and ``in_valid`` may fall before a transfer. A bus access completes at the rising edge of ``bus_clk`` where
``bus_sel`` and ``bus_ready`` are both high. Write data is taken at that edge.
Read data is launched on the falling edge inside the access, so ``bus_addr``
must settle in the first half of the cycle and ``bus_rdata`` is valid at the
completing edge.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``ENABLE``: the pixel domain accepts pixels
   * - 0x01
     - ``WIDTH``
     - 9:1
     - RW
     - 0
     - frame width in pixels, bit 0 reads 0
   * - 0x02
     - ``HEIGHT``
     - 9:0
     - RW
     - 0
     - frame height in lines
   * - 0x03
     - ``SHIFT``
     - 4:0
     - RW
     - 0
     - right shift after the sum
   * - 0x04
     - ``COMMIT``
     - 0
     - W, R
     - 0
     - a write sends the configuration; reads 1 while one is on its way
   * - 0x05
     - ``STATUS``
     - 2:0
     - R, W1C
     - 0
     - bit 0 start-of-frame error, bit 1 end-of-line error, bit 2 pixel
       domain restart
   * - 0x06
     - ``FRAME_COUNT``
     - 31:0
     - R
     - 0
     - frames fully received since the last pixel domain reset
   * - 0x07
     - ``INFO``
     - 31:0
     - R
     - constant
     - ``COEF_BITS``, ``PIXEL_BITS``, ``KERNEL``, ``PLANES`` from bit 31
       down, a byte each
   * - 0x80 + n
     - ``COEF[n]``
     - ``COEF_BITS-1``:0
     - RW
     - 0
     - coefficient n, reads back sign-extended to 32 bits

Other addresses read 0 and ignore writes. The configuration registers, ``CONTROL``
included, have no effect until the next commit is taken.

Clocks and modes
----------------

Each functional clock passes through a clock mux built from kit cells in the
RTL, an ``INVx1_ASAP7_75t_R`` and an ``AO22x2_ASAP7_75t_R`` that computes
``clk & ~test_mode | test_clk & test_mode``. The mux output is the root of its
tree, and every register and SRAM of the domain is clocked from it. The
instances are named so that the flow can keep them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mux
     - Select inverter
   * - pixel
     - ``u_pix_clk_mux``
     - ``u_pix_clk_mux_inv``
   * - bus
     - ``u_bus_clk_mux``
     - ``u_bus_clk_mux_inv``

In ``image_pipeline_lite`` the same names sit under ``u_core``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - pixel tree on ``pix_clk``, bus tree on ``bus_clk``
   * - shift
     - 1
     - 1
     - both trees on ``test_clk``, at half the frequency of ``pix_clk``

The design files give ``pix_clk`` a period of 0.78 ns (0.65 ns for the reduced
top), ``bus_clk`` 2.0 ns and ``test_clk`` twice the pixel period. The two
functional clocks are unrelated, and every signal between them crosses through
one of the two handshakes.

Paths into SI
~~~~~~~~~~~~~

In functional mode the constraints give every path into an SI pin a bound of
one test period and no hold check, and in the flow's own mode they do the
same for paths that ``pix_clk`` or ``bus_clk`` time. These paths are not
functional. The next state of an SDFH or SDFL is ``!(SE ? SI : D)`` by its
Liberty function, and SE comes only from ``scan_en``. In functional mode
``scan_en`` is held at 0 by case analysis, so SI never reaches the state. In
the flow's mode ``scan_en`` rises only in shift mode, where ``test_mode`` is 1
and both clock muxes pass ``test_clk``, so neither functional clock clocks a
scan element while SI is selected. The ``test_clk`` checks of the shift
paths, hold among them, stay as they are. Without this the timer priced a
lockup latch between the trees as a ``bus_clk`` to ``pix_clk`` crossing, and
after the latch borrowed time the stock repair chased a 240 ps setup miss on
an SI pin of the full-size tool branch.

Registers that matter to a stitcher:

- ``bus_rdata`` of ``u_bus`` is the only falling-edge register (32 flops).
- Synchronizer stages carry ``sync_stage`` in their names: two in each reset
  synchronizer (``u_pix_reset``, ``u_bus_reset``) and two on each side of
  each handshake (``req_sync_stage``, ``ack_sync_stage``).
- The pins of every SRAM are registered beside it: ``ram_ce``, ``ram_we``,
  ``ram_addr``, ``ram_wdata`` and ``read_data`` in
  ``u_pixel.g_plane[p].u_lines.g_line[l]``. The ``ram_ce``, ``ram_we`` and
  ``ram_addr`` registers are kept apart per SRAM, although their values are
  equal across planes.

Resets
------

Each reset input is sampled by its own two-stage synchronizer, and every
register uses a synchronous reset. A domain enters reset two cycles of its
clock after its reset input falls and leaves it two cycles after the input
rises. In reset, ``in_ready`` and ``out_valid`` (pixel domain) or
``bus_ready`` (bus domain) are low.

At power-up, hold both reset inputs low together. Hold any reset input low for
at least 8 cycles of the slower of ``pix_clk`` and ``bus_clk``, so that a
handshake in flight settles before the domain leaves reset. The synchronizer
stages of both handshakes keep running in reset. ``STATUS`` bit 2 may be set
after power-up. A held word keeps its value through a reset of its own domain,
apart from the status event flags. Those are cleared even while their word is
in flight, so the bus domain can read those bits while they change, and their
events can be lost.

Pixel domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

- Cleared: the position counters, the pipeline's valid bits, the output FIFO,
  ``ENABLE`` in the pixel domain, the frame counter and the marker error
  flags. The frame in progress and every output not yet transferred are lost.
- Kept: the line buffers, the window and the pixel domain's coefficients. They
  are overwritten before they are used again.
- A configuration that was waiting in the pixel domain is acknowledged without
  effect.
- After the reset, the pixel domain sends a status word with the restart flag.
  The bus domain sets ``STATUS`` bit 2 and, if a commit has been written since
  its own last reset, sends the last committed configuration again without a
  register write. The pixel domain takes it at once, because it is at a frame
  start with an empty pipeline, and ``in_ready`` rises a few cycles later. If
  no commit has been written, the pixel domain stays disabled.
- The bus domain sees ``FRAME_COUNT`` restart from 0 and ``COMMIT`` read 1
  while the configuration is resent. Its registers are unchanged.

Bus domain reset alone
~~~~~~~~~~~~~~~~~~~~~~

- Cleared: every register, ``STATUS``, the copy of ``FRAME_COUNT``, and the
  record that a commit was written. ``bus_rdata`` reads 0.
- Kept: the held configuration word of the last commit.
- The pixel domain keeps filtering with its configuration. It can take the
  held word once more, which changes nothing. Until it has taken or dropped
  that word, ``COMMIT`` can read 1 and a ``COMMIT`` write waits. A commit that was still waiting
  for a frame start is either taken at that frame start or dropped, and the
  pixel domain never takes a partial word.
- A status word in flight is dropped. The next one restores ``FRAME_COUNT``
  within a few cycles. Event flags raised before the reset are lost.
- Until you write ``COMMIT`` again, a later pixel domain reset leaves the
  pixel domain disabled.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``image_pipeline``
     - ``image_pipeline_lite``
     - Meaning
   * - ``PLANES``
     - 3
     - 1
     - colour planes
   * - ``KERNEL``
     - 5
     - 3
     - kernel size, so ``PLANES * (KERNEL - 1)`` SRAMs
   * - ``PIXEL_BITS``
     - 8
     - 4
     - bits per pixel and plane, at most 16
   * - ``COEF_BITS``
     - 6
     - 4
     - coefficient bits
   * - ``LINE_WORDS``
     - 256
     - 256
     - words per line buffer (one ``fakeram7_256x32`` each)
   * - ``SCAN_CHAINS``
     - 24
     - 5
     - scan ports, about 205 and 149 flops a chain
   * - ``DROP``
     - 0
     - 0
     - 1 selects the netlist drop (see Netlist drop), default from the macro
       ``IMAGE_PIPELINE_DROP``

Size
----

The counts below are from Yosys synthesis in the ORFS asap7 flow (RVT, LVT
and SLVT, ``ABC_AREA = 1``, no adder map, DFFHQx4 and DFFLQx4 not used),
before scan insertion. Placement and routing add buffers, so the routed
counts are higher. The standard cell count excludes the SRAMs.

.. list-table::
   :header-rows: 1

   * - Top
     - Standard cells
     - Rising-edge flops
     - Falling-edge flops
     - SRAMs
   * - ``image_pipeline``
     - 39,990
     - 4,899
     - 32
     - 12
   * - ``image_pipeline_lite``
     - 4,183
     - 712
     - 32
     - 2

You can repeat the count from the repository root with
``blocks/image_pipeline/tb/size.sh``, which uses 4 cores and writes under
``build/rtl/size/``.

Netlist drop
------------

The netlist drop is a later version of the full top, of the kind that a block
owner receives after the chains of the first release have been stitched and
closed. You build it with the top parameter ``DROP`` at 1. The parameter's
default comes from the macro ``IMAGE_PIPELINE_DROP`` (0 unless defined), so
that a bench or a sign-off run can select the drop through a define instead
of a parameter override. With ``DROP`` at 0 the RTL is the first release's.

Such a drop is routine late in a project. Software asks for a register of
its own, a counter turns out wider than any use needs, and a timing fix adds
registers beside the macros and folds away another. None of it touches the
chain spec, because the tester program is fixed, but the chains must take
the new register count, and flops beside the SRAMs change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Flops
     - Tree
   * - ``u_bus``
     - ``SCRATCH`` register at 0x08 (``g_drop.scratch``)
     - +32
     - bus
   * - ``u_bus``, ``u_pixel``, ``u_status_handshake``
     - frame counter, its copy in the bus domain and the status word narrowed
       from 32 to 24 bits, so the three status flags of the held word move
       from ``dst_data[34:32]`` to ``dst_data[26:24]``
     - -8, -8, -11 and +3
     - bus, pixel, pixel
   * - ``u_pixel.g_plane[p].u_lines``
     - each line buffer takes its read capture enable from its own pin
       registers (``g_line[l].g_local_capture.read_capture``) instead of the
       shared ``read_done``
     - +12, beside the SRAMs
     - pixel
   * - ``u_pixel.g_plane[p].u_lines``
     - the even pixel of a pair is loaded straight into the low half of
       ``ram_wdata``, and ``even_pixel`` is removed
     - -24, beside the SRAMs
     - pixel

In the drop ``FRAME_COUNT`` holds bits 23:0, and ``SCRATCH`` (RW, reset 0) is
read and written as a whole word. Every other register, port and timing is the
first release's.

The flow's synthesis of the drop gives 4,927 scan flops (4,895 rising and 32
falling): 47 added and 51 removed against the first release's 4,931. The
drop keeps the full top's chain spec, 11 chains of 206 and 13 of 205 flops,
which counts every scan flop, synchronizer stages included. Every chain must
end within one flop of its target, so the spec takes 4,907 to 4,955 flops, and
the drop lies 4 below its targets' sum. A replay of the first release's
SCANDEF must move elements between chains, because the bus tree gains 24
flops and the pixel tree loses 28.

The flow configuration ``image_pipeline_drop`` in
``blocks/image_pipeline/flow/block.yaml`` names ``image_pipeline`` as its top,
so the driver synthesizes that top under the configuration's name and
``config.mk`` sets ``VERILOG_TOP_PARAMS`` to ``DROP 1``. The drop keeps the
full top's instance names, SDC and period (780 ps), and gives its scan flop
count in ``block.yaml`` for the stock stitch's count check. Its design file is
``design_drop.json`` and its sign-off configurations are
``signoff/image_pipeline_drop.toml`` and, for the tool's result,
``signoff/image_pipeline_drop_tool.toml``. Its entry also names
``replay: image_pipeline``, so its tool branch replays the SCANDEF of the
full top's close onto the drop's placed baseline instead of stitching afresh
(see the *miskolc-scan user guide*, section Replay on a netlist drop). You
run the baseline as any configuration, and the whole evaluation with one
target, which first closes the full top's tool branch when ``build/`` lacks
that close:

.. code-block:: sh

   python3 flow/driver.py --block image_pipeline_drop --branch base --cores 4
   make full BLOCK=image_pipeline_drop

So far only its synthesis has been run (2.7 minutes on 4 cores). Floorplan,
placement, the replay, routing and sign-off of the drop have not been run.

Testbench
---------

``blocks/image_pipeline/tb/run.sh`` (``make image-smoke``, part of ``make
test``) builds the bench of each design file (``design.json``,
``design_lite.json`` and ``design_drop.json``, the last with its define) in
Verilator and Icarus and runs every run that the file lists, printing one line
a run and exiting non-zero on any failure. The drop's file lists the nine runs
of the full top and ``scratch``. The bench programs a random
configuration over the bus, sends frames of 12 to 20 by 4 to 8 pixels and
compares every output pixel and marker with a reference model inside the
bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - frames back to back without stalls, prints ``FIGURE cycles``
   * - ``stalls``
     - random stalls on both streams, with the bus clock faster or slower
   * - ``config``
     - a new configuration and frame size committed during every frame
   * - ``errors``
     - marker errors raise ``STATUS`` bits 0 and 1, which clear on write
   * - ``pixel_reset``
     - pixel domain reset in mid-frame, then in the first cycle after it a
       pixel offered, ``out_ready`` high and a bus read and write, and later
       the restart flag and the frame count
   * - ``bus_reset``
     - bus domain reset during register traffic, then in the first cycle after
       it a bus write and reads and both pixel ports in use, while frames keep
       streaming
   * - ``scratch``
     - netlist drop only: ``SCRATCH`` reads 0 after power-up, holds random
       words, and reads 0 in the first cycle after a bus reset in mid-traffic

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails any
run that has not finished after 200 us of simulated time.

Frozen baseline
---------------

The baseline of this block is the stock flow with the stock stitch, as
``make baseline BLOCK=image_pipeline`` builds it. Its sources and settings are
fixed before the tool is tuned on it, and ``blocks/image_pipeline/freeze.json``
holds the path and SHA-256 of each file, sorted by path. The manifest is
generated by ``flow/freeze.py`` and is never edited by hand.

The files are chosen by the following rule, which the manifest also stores.
Paths are taken relative to the repository root.

1. Every file under ``blocks/image_pipeline/flow/``.
2. The ``design`` and ``chains`` files of each configuration in
   ``blocks/image_pipeline/flow/block.yaml``.
3. In each of those design files, every path under ``files`` and ``inc`` (a
   folder gives every file under it), ``flow.config`` and every path under
   ``flow.sdc``.
4. In the settings file that ``block.yaml`` names as ``config``, as make
   evaluates it with ``DESIGN_NAME`` set to each configuration, every word of
   every variable set in that file that is an absolute path inside the
   repository and not a folder. This gives the RTL and the flow hooks.
5. ``flow/driver.py``, and every string constant in it that is the name of a
   file in ``flow/``. This gives the stock stitch, the Liberty test-cell
   generator and the report script.
6. ``signoff/CONFIGURATION.toml`` for each configuration, the files that it
   includes, and every string in them that contains a slash and no space,
   ``$`` or wildcard. This gives the limits files and the memory model.

A path under ``build/`` or ``src/``, and ``blocks/image_pipeline/settings.yaml``,
is never selected, because the tool and its settings are what gets tuned.
The testbench and this document are not selected either, since the baseline
does not read them. The rule selects 41 files, the global-route hook
``flow/post_grt.tcl`` among them. The kit, the installed tools
and the sign-off tool's own SDC procedures are outside the repository and
outside the manifest.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``make freeze-write``
     - runs ``python3 flow/freeze.py write --block image_pipeline`` and
       writes the manifest
   * - ``make freeze-check``
     - runs ``python3 flow/freeze.py check --block image_pipeline``
   * - ``python3 flow/freeze.py check --block image_pipeline --manifest PATH --root DIR``
     - checks the tree at ``DIR`` (default the repository) against the
       manifest at ``PATH`` (default ``blocks/image_pipeline/freeze.json``
       under ``DIR``)

The check applies the rule to the tree again and prints one line for each
finding, then a verdict line that begins with ``[freeze] PASS`` or
``[freeze] FAIL``.

.. list-table::
   :header-rows: 1

   * - Finding
     - Meaning
   * - ``changed``
     - a listed file that is still selected has a different SHA-256
   * - ``missing``
     - a listed or selected path is not a file
   * - ``new``
     - a selected file is not listed
   * - ``dropped``
     - a listed file exists but the rule no longer selects it
   * - ``rule``
     - the stored rule differs from the rule of ``flow/freeze.py``
   * - ``block``
     - the manifest was written for another block
   * - ``scope``
     - the manifest was written for another configuration, or for every
       configuration where the check names one (or the other way round)

.. list-table::
   :header-rows: 1

   * - Exit code
     - ``check``
     - ``write``
   * - 0
     - no finding
     - manifest written
   * - 1
     - at least one finding
     - not used
   * - 2
     - the check cannot run: the manifest is missing, is not JSON, has no
       file list or an entry without ``path`` and ``sha256``, or the rule
       cannot be applied (no ``block.yaml``, a line of it that is not a plain
       mapping, an unreadable design or sign-off file, or make failing on
       the settings file), a file cannot be read, or the command line is
       wrong
     - nothing written: a selected file does not exist, the rule cannot be
       applied, or the manifest cannot be written

A change to any listed file changes the baseline, so the baseline must be
built again before the manifest is rewritten.

The netlist drop's baseline D1 has a manifest of its own,
``blocks/image_pipeline/freeze_image_pipeline_drop.json``, which
``python3 flow/freeze.py write --block image_pipeline --configuration
image_pipeline_drop`` writes. With ``--configuration NAME`` the rule above is
applied to the configuration ``NAME`` of ``block.yaml`` alone (its design and
chains files, ``config.mk`` evaluated with ``DESIGN_NAME`` set to ``NAME``, and
``signoff/NAME.toml``), the default manifest is
``blocks/BLOCK/freeze_NAME.json``, and the manifest stores a ``scope`` line
that names the configuration. A check with or without ``--configuration``
against a manifest written the other way, or for another configuration,
gives the finding ``scope``; a configuration that ``block.yaml`` does not name
makes the check exit with 2. ``make freeze-check`` checks every manifest of
``FREEZE_BLOCKS`` and every ``BLOCK:CONFIGURATION`` of
``FREEZE_CONFIGURATIONS`` (default ``image_pipeline:image_pipeline_drop``),
and ``make test`` runs it first. The full top's manifest still covers the
drop's files too, since its configurations include the drop.

Finished result and noise runs
------------------------------

The close of the tool's branch writes its ECO'ed database to
``build/BLOCK/tool/close/final.odb``, which the flow has not seen.
``make tool-finish BLOCK=BLOCK`` gives that database to the flow as the
result after fill of the variant ``tool-final``, together with the
constraints of the tool's branch, and runs the final report, the GDS and the
timing report there with the settings that the branch was built with. Sign-off
then reads the tool's result in the same way as a branch. A stage is run again
only when the content of its inputs or settings has changed.

The noise allowance of each bar figure comes from runs of the baseline that
make no edit, each in a work home of its own beside the baseline, which is
only read. A run refuses to start while the baseline's stages from detailed
routing on are out of date, because it would then measure other settings.
``flow/noise.py --baseline-as-built`` takes a frozen baseline as it was built
after a later flow change has left its stages out of date, names those
stages, and goes on. The empty-edit ECO of F5 was run so, after the
global-route design repair took its own slew margin, a setting that the
ECO, the final report and the GDS do not read.

.. list-table::
   :header-rows: 1

   * - Work home
     - Target
     - Run
   * - ``base-eco0``
     - ``make noise``, part of ``make full``
     - the baseline's ``6_final.odb`` through ``miskolc-scan eco`` with an
       empty edit list and the nets that the ECOs of the tool's close
       rerouted, then finished as ``tool-final`` is
   * - ``base-seed1``, ``base-seed2``
     - ``make noise-seeds``, by hand
     - the baseline's results up to global routing, then detailed routing
       with ``OR_SEED`` 1 or 2 (``NOISE_SEEDS``), fill, final report, GDS and
       timing report, and the sign-off of each

The empty-edit ECO reroutes one baseline net for every net that an ECO of the
tool's close rerouted. These are the ECOs of the reorder rounds (``eco1``,
``eco2``) and the local repair ECOs (``repair1`` and on), and the nets are the
union over all of them, without the nets that the edits removed. The ECOs are
found by walking back from the one whose ``eco.odb`` is copied to
``final.odb``, through the database that each ECO read, so that a folder left
by an earlier close in the same place is never read. The run names any such
folder that it leaves out. A net is taken by name when the baseline's net of
that name has the same driver pin. A net without such a twin, such as the
new output net of a repair's hold cell, is replaced by the baseline's net into
the SI pin of the same scan element, and any shortfall is made up with other
SI nets in name order. ``base-eco0/eco/reroute_nets.txt`` starts with the
ECOs that it read and the count of each rule. The last full-size close ran no
repair ECO, so its selection, 2,152 nets from ``eco1`` and ``eco2``, is the
same under this rule.

``OR_SEED`` is read only by detailed routing, so the seed reruns keep it out
of the stamps of every earlier stage. The baseline itself routes without the
setting. The installed router has given the same database whatever the seed,
as the table shows, so the reruns add nothing to the allowance and ``make
full`` leaves them out, which saves about 72 minutes of detailed routing at
full size. Each rerun writes the SHA-256 of its ``5_2_route.odb`` to
``base-seedN/noise.json`` and prints a warning when it equals the baseline's.

.. list-table::
   :header-rows: 1

   * - Baseline
     - Runs
     - ``5_2_route.odb`` SHA-256 of the runs and of the baseline
   * - ``image_pipeline`` (F4)
     - ``base-seed1``, ``base-seed2``
     - ``658ce47a134566fec73b551e06106338301b5c63d34e2abd8a5aaa5806cb37f5``
   * - ``image_pipeline_lite``
     - ``base-seed1``, ``base-seed2``
     - ``8d71353b012cc3ec3cb41e88b410d7c9b4baa6104ac68f5b28c83d2d876d2121``

For F4 the reruns' ``6_final.odb`` equals the baseline's as well (SHA-256
``c05da80f865c430440096f167d930d3a7edddd56787d503735b00df0472d7dcc``), and
all 77 figures of their sign-off reports equal the baseline's. Each
full-size rerun took 36 minutes on 6 cores. These hashes are of F4 as it was
before the baseline was frozen again with the global-route design repair, and
the reruns have not been repeated on the new baseline. Run ``make
noise-seeds`` after a change of the router or of the detailed-route settings.
If a hash then differs, the seed reruns do add noise, and you give them to
the comparison with ``NOISE_RUNS="base-eco0 base-seed1 base-seed2"``.

``make tool-signoff`` and ``make noise-signoff`` run sign-off on these results,
each in its own folder under ``build/BLOCK/signoff/``. ``make noise-signoff``
signs off the runs in ``NOISE_RUNS`` (``base-eco0`` unless you set it). The
tool's configuration (``signoff/BLOCK_tool.toml``) is the baseline's with the
lockup latches added to the allowed latches. You choose the result with
``-D branch=NAME``.

``make compare`` (``flow/compare.py``) then judges the bars of the
specification's Bars section. It reads ``report.json`` of the sign-off runs
``base``, ``tool-final`` and the noise runs in ``NOISE_RUNS`` (its option
``--noise-runs``) under ``build/BLOCK/signoff/``, the baseline's
``count.json`` and ``trace.json`` under ``build/BLOCK/base/checks/``, the
tool's ``count.json``, ``trace.json`` and ``flush.json`` under
``build/BLOCK/tool/checks/``, and the edit lists of the close
(``round*/reorder_edits.json`` and ``repair*/repair_edits.json`` under
``build/BLOCK/tool/close/``). The hold-cell bar is judged twice, once on each
count of ``count.json``, and each count must be at most 70% of the
baseline's own figure for that count, rounded down. The shift hold bar
reads the hold records of sign-off's shift-mode sessions at SS and FF
(``timing/shift/CORNER/sta.tsv``) and splits the endpoints as the
specification's Bars section says, with the SI pins, lockup latches and
scan-out ports taken from each branch's ``trace.json``. The noise runs are
split by the baseline's trace, because they keep its netlist. The scan-path
row makes no exception for hops listed as unfixable. The row of the other
shift-mode endpoints takes its noise allowance from the same runs as the
functional rows. The noise allowance of a figure is its largest value less its
smallest over ``base`` and the noise runs. Slacks are compared in ps, and a
slack bar is met when the tool's figure is at least the baseline's less the
allowance. DRC violations and wirelength are met when the tool's figure is at
most the baseline's plus the allowance. Beside the router's DRC count, the row
``electrical violations (distinct pins)`` counts the pins marked VIOLATED in
sign-off's limit reports (``timing/MODE/CORNER/max_slew.rpt``,
``max_capacitance.rpt`` and ``max_fanout.rpt``), each pin once however many
modes and corners it fails in, and names the tool's pins that the baseline
does not have. It is met when the tool's number is at most the baseline's,
with no noise allowance, because a rerun without edits moves no limit. An
electrical check whose items count pins over while its limit reports name
none stops the comparison. The table goes to
``build/BLOCK/compare/bars.md`` and ``bars.json``.

Below the bars, ``bars.md`` gives the worst slack, the total negative slack
and the number of violating endpoints of the baseline and of the tool's
result, for each mode, check and corner, from the slack records of each
sign-off session (``timing/MODE/CORNER/sta.tsv``), with each endpoint taken
once at its worst slack and shift hold given in two rows. ``timing.json``
holds the same figures. A missing session file, one without slack records,
an unparsed slack record or a worst slack that differs from sign-off's figure
stops the comparison with exit 2.

``bars.md`` also gives the Vt swaps of the close, which no bar
judges: for each edit list, the ``swap_master`` edits between two flavors of
one footprint (``HB1xp67_ASAP7_75t_SL`` to ``HB1xp67_ASAP7_75t_R``), the
other master swaps and the hops that they are on. ``vt_swaps.json`` holds the
same figures. An edit list gives every swap the reason that it saves a hold
cell on its hop, but records no count of the cells saved.

.. list-table::
   :header-rows: 1

   * - Exit code
     - Meaning
   * - 0
     - every bar is met
   * - 1
     - at least one bar is missed, and each is named
   * - 2
     - a report, a figure, either hold-cell count, the close's edit lists,
       the tool's equivalence check, or the electrical check of the baseline
       or the tool (or a pin count in one of its items) is missing, so no bar
       is judged

``make full BLOCK=image_pipeline`` runs the baseline through detailed
placement, where the tool's branch starts, and then two lines side by side:
the rest of the baseline with its sign-off and scan checks, and the tool's
branch with its
close (on ``CLOSE_CORES`` threads, 8 by default), finish and sign-off. The
empty-edit ECO and its sign-off wait for the baseline and the close, and run
beside the finish. The comparison comes last. It runs no seed rerun. A
failing sign-off verdict does not stop it, because the baseline misses setup
by design.

ECO disturbance
~~~~~~~~~~~~~~~

The router can move nets that no edit named, so the close of the tool's
branch is followed by ``flow/disturbance.py``, which ``flow/post_route.py``
runs between the close and the scan checks. For every ECO that the Steps
table of ``close_report.txt`` lists (``eco1``, ``eco2``, then ``repair1`` and
on), it reads the wires of every signal net in the ECO's input and output
databases under ``openroad -python`` and compares each net's wire encoding.
A changed net is sorted into one of three groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
   * - named
     - named by an edit of the ECO (``net``, ``from_net``, ``to_net``), or on
       a pin of a cell that the ECO adds or swaps
   * - rerouted by the step
     - not named, but on the ECO's reroute list (``work/job_eco.json``)
   * - disturbed
     - every other net whose wire changed, the nets rerouted after a
       DRT-1231 or DRC retry included (``work/eco_summary.json``), because no
       edit names them

Nets that exist in only one of the two databases are counted apart. For
each disturbed net the report also says whether its segments and vias
changed (``new shapes``) or only their stored order, and sums the change of
its wire length.

The close's own snapshots time scan hops and scan drivers only, so the step
times every disturbed net itself. Each state of the close (the routed input
and the result of each ECO) is timed in functional and shift mode at the
slow and fast corners with the state's own SPEF, the block's SDCs and
propagated clocks, with the functional sessions set false into SI pins,
latch D pins and scan-out ports. The worst setup and hold slack at the
driver pin of each disturbed net is read before and after its ECO, and the
report gives the worst change (after less before) for each mode, corner and
check, with its net and the number of nets that lost more than 1 ps. It
gives the same over signal nets alone, because at a clock net the driver's
slack is that of the worst path clocked through it, which the edits on those
paths move too. A net driven by a port has no driver pin and is not timed.

You can run the step on its own:

.. code-block:: text

   python3 flow/post_route.py --block image_pipeline --steps disturbance

It writes ``build/BLOCK/tool/disturbance/disturbance.json`` and
``disturbance.txt``. A close that ran no ECO gives a report that says so. A
missing close report, database, SPEF, edit list or ECO summary, an ECO that
does not start from the result of the one before it, or a timing session
that fails, ends the step with exit code 2 and no report, and
``post_route.py`` then fails after the scan checks have run.
