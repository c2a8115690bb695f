Entropy coder
=============

The entropy coder is the second test block for miskolc-scan. It turns a
stream of byte symbols into a packed bit stream: runs of equal symbols are
collapsed, every run is coded with a canonical Huffman code whose table is
held in two SRAMs, and the codes are packed into 32-bit words. The tables are
loaded over a register bus. Beside a coder clock and a register-bus clock, the
block has a half-rate clock divided from the coder clock and a clock gate with
a test enable, so a stitcher meets a divided tree and a gated branch that the
image pipeline lacks. The top is ``entropy_coder``.

Operation
---------

Symbols arrive on the input stream, one byte per transfer, and ``in_last``
marks the last symbol of a block. The coder splits each block into maximal
runs of equal symbols, a run being cut after ``2^RUN_BITS`` symbols. A run of
``n`` copies of symbol ``s`` is coded as follows:

#. The code of literal ``s``.
#. For ``n >= 2``, with ``r = n - 1`` and ``c = floor(log2(r))``, the code of
   run class ``c``, followed by the ``c`` low bits of ``r`` (that is,
   ``r - 2^c``), MSB first.

After the last run of a block comes the code of the end symbol, and the block
is padded with zeros to a whole word. Every block therefore starts a new word.
The stream is written MSB first: the first bit of a block is the top bit of
its first word, and ``out_last`` marks its last word.

The alphabet has ``SYMBOLS = 256 + RUN_BITS + 1`` symbols, indexed as in the
table below. One prefix code covers the whole alphabet, because a decoder
reads literals, run classes and the end symbol from the same bit stream.

.. list-table::
   :header-rows: 1

   * - Index
     - Symbol
     - Table SRAM
   * - 0 to 255
     - literal byte
     - ``u_literal_ram``, address = index
   * - 256 + c, c < ``RUN_BITS``
     - run class ``c`` (``2^c`` to ``2^(c+1) - 1`` repeats)
     - ``u_aux_ram``, address = c
   * - 256 + ``RUN_BITS``
     - end of block
     - ``u_aux_ram``, address = ``RUN_BITS``

The codes are canonical. You load a code length from 0 to ``MAX_CODE_BITS``
for every symbol, and the build command assigns the codes: the first code of
length ``L`` is twice the sum of the first code and the count of length
``L - 1``, starting from 0 at length 1, and the codes of one length go to the
symbols in index order. This is the rule of Deflate. A length of 0 means that
the symbol has no code. If the coder needs such a symbol, it writes no bits
for it and sets ``STATUS`` bit 0, and the block cannot be decoded. If that
symbol is the end symbol and the block's bits end on a word boundary, no word
of the block carries ``out_last``.

The coder accepts one symbol per ``coder_clk`` cycle. The run-length stage
sends one run per cycle to the table lookup, which reads both SRAMs at once
and assembles the codes and extra bits of a run (at most
``2 * MAX_CODE_BITS + RUN_BITS - 1`` bits) three cycles later. The bit packer
takes one run per cycle while it holds less than a word, and sends one word per
cycle into an output FIFO of ``OUTPUT_DEPTH`` words. The output port sends at
most one word every two ``coder_clk`` cycles. ``in_ready`` falls whenever a
stage cannot take more, so no symbol or word is lost.

Each block end costs input cycles. The run-length stage keeps ``in_ready`` low
for two cycles at the end of every block, one for the last run and one for the
end code, so a block of ``k`` symbols takes ``k + 2`` cycles at the input. The
packer takes no run while it sends the padded last words of a block to the
FIFO, one a cycle. Short blocks therefore run slower than the output port
allows. With 15-bit codes and ``out_ready`` high, blocks of one literal give
0.333 words per coder cycle, blocks of two or three literals 0.400, and blocks
of one run of two 0.500.

Tables and commands
-------------------

The tables live in the coder domain, and the bus domain reaches them through
commands. You write ``INDEX`` and ``LENGTH`` and then the opcode to
``COMMAND``. The command word (opcode, index and length) is taken at that
write and passed to the coder domain through a four-phase handshake. While
``ENABLE`` is 1, the coder runs a command only between blocks, with its
pipeline empty, so a command written during a block waits for the block's
end, and at that point ``in_ready`` stays low until the command has finished.
``COMMAND`` reads 1 while a command is on its way or running. Writing
``COMMAND`` in that time stalls the bus (``bus_ready`` low) until the earlier
command completes. ``RESULT`` holds the answer of the last completed command.

A command written while a block is open and ``ENABLE`` is 0 runs inside the
block, once every run closed before it has passed the table lookup and the
bit packer has taken it. The run still open is looked up, and counted, when
it closes, with the tables as the commands left them. The packer needs room in
the output FIFO, so with the output stalled the command waits inside the block
until ``out_ready`` lets words leave. From the command's arrival until it has
finished, ``in_ready`` stays low, even if you set ``ENABLE`` again in that
time, and the block then goes on with the tables as the commands left them.

The coder keeps the order of the ``COMMAND`` write and a later ``CONTROL``
write that sets ``ENABLE`` when the two writes are more than two ``coder_clk``
periods apart, which any two bus writes are at the design file's clocks. If
the coder sees ``ENABLE`` at 1 before the command arrives, the command waits
for the block's end. With a faster ``bus_clk``, leave more than two
``coder_clk`` periods between the two writes.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Coder cycles
     - ``RESULT``
   * - 1
     - ``WRITE_LENGTH``: sets the length of symbol ``INDEX`` to ``LENGTH`` and
       clears its code
     - 2
     - 0
   * - 2
     - ``READ_ENTRY``: reads the table entry of symbol ``INDEX``
     - 4
     - length in bits 19:16, code in bits 15:0
   * - 3
     - ``BUILD``: assigns the canonical codes of all symbols
     - about ``5 * SYMBOLS``
     - 1 if the lengths form no prefix code, else 0
   * - 4
     - ``READ_COUNT``: reads the histogram count of symbol ``INDEX``
     - 2
     - count
   * - 5
     - ``CLEAR_COUNTS``: clears the histogram
     - 2
     - 0

Other opcodes complete without effect and give ``RESULT`` 0. A build whose
lengths oversubscribe the code space (their Kraft sum exceeds 1) sets
``STATUS`` bit 1, and the codes it writes are then unusable. A build with an incomplete code is
accepted.

While ``CONTROL`` bit 1 is set, the histogram counts every code that the
coder looks up, per symbol: a literal for every run, a run class for every run
of two or more, and the end symbol for every block. Counts stop at
``2^COUNT_BITS - 1``.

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
   * - ``coder_clk``
     - in
     - 1
     - coder clock
   * - ``coder_rst_n``
     - in
     - 1
     - coder domain reset, active low, asynchronous to ``coder_clk``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - symbol stream handshake
   * - ``in_data``
     - in
     - 8
     - symbol
   * - ``in_last``
     - in
     - 1
     - last symbol of a block
   * - ``out_phase``
     - out
     - 1
     - high in the ``coder_clk`` cycle that ends with a rising edge of the
       half-rate clock
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - word stream handshake, on the half-rate clock
   * - ``out_data``
     - out
     - ``WORD_BITS``
     - code word, first bit in the MSB
   * - ``out_last``
     - out
     - 1
     - last word of a block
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
     - selects ``test_clk`` in the three clock muxes
   * - ``scan_en``
     - in
     - 1
     - scan enable, and the test enable of the clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - chain ends; ``scan_out`` is tied low until the chains are stitched

The symbol stream transfers at the rising edge of ``coder_clk`` where
``in_valid`` and ``in_ready`` are both high. Outside a reset, ``out_valid``
and the output word hold until they transfer, and ``in_valid`` may fall
before a transfer. The word stream runs on the half-rate clock, and ``out_phase`` carries its phase to the boundary, so that
a receiver on ``coder_clk`` can take it. A word transfers at the rising edge
of ``coder_clk`` that ends a cycle in which ``out_phase``, ``out_valid`` and
``out_ready`` are all high, and ``out_ready`` is sampled only at those edges.
A bus access completes at the rising edge of ``bus_clk`` where ``bus_sel``
and ``bus_ready`` are both high. Write data is taken at that edge. Read data
is launched on the falling edge inside the access, so ``bus_addr`` must settle
in the first half of the cycle.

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
     - 1:0
     - RW
     - 0
     - bit 0 ``ENABLE``: the coder accepts symbols; bit 1 ``COUNT``: the
       histogram counts
   * - 0x01
     - ``COMMAND``
     - 2:0
     - W, R
     - 0
     - a write starts the command of that opcode; reads 1 while a command is
       on its way or running
   * - 0x02
     - ``INDEX``
     - 8:0
     - RW
     - 0
     - symbol index of the next command. An ``INDEX`` of ``SYMBOLS`` or more
       changes no symbol, and the ``RESULT`` of a command there is free.
   * - 0x03
     - ``LENGTH``
     - 3:0
     - RW
     - 0
     - code length of the next ``WRITE_LENGTH``
   * - 0x04
     - ``RESULT``
     - 31:0
     - R
     - 0
     - answer of the last completed command
   * - 0x05
     - ``STATUS``
     - 2:0
     - R, W1C
     - 0
     - bit 0 a symbol without a code was needed, bit 1 a build found no
       prefix code, bit 2 coder domain restart
   * - 0x06
     - ``BLOCK_COUNT``
     - 15:0
     - R
     - 0
     - blocks whose word with ``out_last`` has been written to the output
       FIFO since the last coder domain reset
   * - 0x07
     - ``INFO``
     - 31:0
     - R
     - constant
     - ``MAX_CODE_BITS``, ``RUN_BITS``, ``COUNT_BITS`` and 8 (symbol bits),
       from bit 31 down, a byte each

Other addresses read 0 and ignore writes. ``CONTROL`` reaches the coder
domain through two synchronizer stages per bit, so a change takes effect
about three ``coder_clk`` cycles after the write. The coder domain sends its
status whenever the status handshake is free, which is every few cycles, and
the bus domain keeps a copy of the block count and ORs the event flags into
``STATUS``.

Clocks and modes
----------------

Each of the three trees is rooted at a clock mux built from kit cells in the
RTL, an ``INVx1_ASAP7_75t_R`` and an ``AO22x2_ASAP7_75t_R`` that computes
``clk & ~test_mode | test_clk & test_mode``. The instances are named so that
the flow can keep them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional clock
     - Mux
     - Select inverter
   * - coder
     - ``coder_clk``
     - ``u_coder_clk_mux``
     - ``u_coder_clk_mux_inv``
   * - bus
     - ``bus_clk``
     - ``u_bus_clk_mux``
     - ``u_bus_clk_mux_inv``
   * - half-rate
     - ``half_divider``, a flop on the coder tree
     - ``u_half_clk_mux``
     - ``u_half_clk_mux_inv``

The half-rate clock comes from a divide-by-two flop, ``half_divider``, on
the coder tree. A second flop, ``half_divider_copy``, holds the same value
and feeds the logic and ``out_phase``, so the divider drives the mux alone.
The divider has no reset: it runs through a coder reset, so that the
half-rate registers see that reset, and its phase after power-up is
arbitrary. The half-rate tree clocks the read side of the output FIFO and
the word port registers. The write side publishes its pointer and the
coder reset to them only at coder edges where the half-rate clock falls, so
a half-rate register never samples a coder register that changes at its own
edge.

The 413 registers that count code lengths during a build
(``u_core.u_tables.tally``, ``next_code``, ``code`` and ``sum_length``) are
clocked through ``u_core.u_tables.u_build_clk_gate``, an
``ICGx1_ASAP7_75t_R`` on the coder tree. Its enable is high only while a
command starts and while a build runs, and its test enable is ``scan_en``, so
it passes every clock edge in shift mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - coder tree on ``coder_clk``, bus tree on ``bus_clk``, half-rate tree
       on the divider, the gated branch on its enable
   * - shift
     - 1
     - 1
     - all three trees and the gated branch on ``test_clk``, at half the
       frequency of ``coder_clk``

The design file gives ``coder_clk`` a period of 830 ps, ``bus_clk`` 2.0 ns
and ``test_clk`` twice the coder period (1,660 ps). The coder and bus clocks
are unrelated, and every signal between them crosses through one of the two
handshakes or a control bit's two synchronizer stages. The half-rate clock is
synchronous to the coder clock, and paths between the two are timed as
ordinary single-cycle paths of the coder period, with no exception.

Constraints
~~~~~~~~~~~

The constraints in ``blocks/entropy_coder/flow/entropy_coder.sdc`` follow the
image pipeline's, with these differences:

- ``half_clk`` is a clock generated from ``coder_clk`` with a division of 2,
  defined on the output of ``u_half_clk_mux`` with ``-add`` beside
  ``test_clk``. It is defined in functional mode, and in the flow's own mode
  only once the clock tree is built, because a second clock on a mux output
  stops the tree builder (CTS-0114) and one on the divider's own output stops
  it too. Before the tree, the flow times the half-rate registers with
  ``test_clk`` alone. The stock stitch's own session builds no tree and gets
  ``half_clk`` too, because the stock stitcher leaves out of its chains
  every flop that no clock reaches (``STITCH_OUT`` marks that session).
- The word port is budgeted against ``coder_clk``, whose phase it carries,
  with the same 20% of the coder period on both sides as the symbol port.
- Apart from the hold checks into SI pins, no multicycle path and no false
  path lies inside one clock.

With both corners in one timing mode, OpenSTA takes a generated clock's
source path from the first corner alone, so a divided clock gets the slow
corner's latency up to its divider at the fast corner too. On E10, the
baseline before this change, the flow's hold repair therefore padded the
paths from the coder tree into the half-rate tree, and its report read
functional hold at FF of -215.1 ps where sign-off read -8.0 ps.

The flow therefore times the tree stage, the routing stage and the report
stage with a mode for each corner (``corner_modes`` in
``blocks/entropy_coder/flow/block.yaml``). The flow driver loads those
stages without ``define_corners`` and with both corners' Liberty in
``LIB_FILES``, and ``flow/corner_modes.tcl``, sourced at the start of each
session, reads every constraint file into a mode of each corner and defines
one scene for each. The repair then sees both corners at once, so a hold cell
added at FF must still leave setup at SS met, and each corner times the
divided clock as a session of that corner alone does. The report stage loads
one corner a session instead.

Once the scenes exist, ``set_mode`` and ``read_sdc -mode`` both act on the
mode of the last scene defined, so ``corner_modes.tcl`` switches the command
scene (``sta::set_cmd_scene``) before it reads a file into a mode. After each
read it writes every mode's constraints and stops the flow (FLW-0954) unless
they are the same, and it stops the flow (FLW-0952) when a mode times no path
into a generated clock. Before the tree stage's repair, the hook prints each
corner's worst hold into ``half_clk`` and writes the database as
``4_1_cts_before_repair.odb``. The flow driver then times that database with
each corner loaded alone (``flow/corner_check.tcl``), writes both readings
to ``corner_check.json`` in the branch's reports, and stops when they differ
by more than 2 ps. The modes link every cell to its slow Liberty, which drops
the few arcs that only the fast one has (STA-1111), and this is the reason
for the tolerance. The directed test ``tests/unit/test_corner_modes.py``
shows, on a three-flop case, that the modes read each corner as a session of
that corner alone does, that ``define_corners`` does not, and that a hold
repair in the modes adds fewer cells.

Note that placement's timing-driven weights and the stock final report are
still timed with both corners in one mode. Neither repairs timing, and the
block's own figures come from the report stage and from sign-off. The
stock metrics report is skipped in the stages with corner modes, because its
power report names no scene, which OpenSTA refuses with several scenes.

The generated clock is not made ``-combinational`` on the mux output, as it
would be where a clock enable register sits beside the clock at a gate: the
mux's other inputs are ``test_clk`` and the ``test_mode`` port, so the timer's
latency of ``half_clk`` can only follow the divider. In this OpenSTA, a
generated clock on the output of the ICG cell, combinational or divided by 1,
kept ``report_checks`` from finishing on a three-cell netlist (the
combinational one was stopped after 30 minutes), so the gated branch has no
clock of its own.

Note that OpenSTA passes no rising edge through an ICG cell whose ENA or SE is
held at 1, because the Liberty's conditional arcs then disable its default
arc. In the shift mode of sign-off and of the flow's report stage, ``scan_en``
is 1 by case analysis, so the registers behind ``u_build_clk_gate`` have no
clock arrival in an OpenSTA session there. The flow's own mode leaves
``scan_en`` free and times them, and sign-off times them in its own timer.

Paths into SI
~~~~~~~~~~~~~

The constraints treat paths into SI pins as the image pipeline's do: in
functional mode every path into an SI pin gets a bound of one test period and
no hold check, and in the flow's own mode the same holds for paths that a
functional clock times. The reason is the same. SE comes only from
``scan_en``, and ``scan_en`` rises only in shift mode, where every tree is on
``test_clk``.

Registers that matter to a stitcher:

- ``bus_rdata`` of ``u_bus`` is the only falling-edge register (32 flops).
- Synchronizer stages carry ``sync_stage`` in their names: two in each reset
  synchronizer (``u_coder_reset``, ``u_bus_reset``), two per bit of
  ``control_sync_stage``, and two on each side of each handshake
  (``req_sync_stage``, ``ack_sync_stage``).
- The SRAM pins are registered beside the macros: ``ram_ce``, ``ram_we``,
  ``ram_addr``, ``ram_wdata`` and the read captures ``literal_entry`` and
  ``aux_entry`` in ``u_core.u_tables``.
- ``half_divider`` and ``half_divider_copy`` are kept apart and are
  dont-touch, like the synchronizer stages.

Resets
------

Each reset input is sampled by its own two-stage synchronizer, and every
register uses a synchronous reset. A domain enters reset two cycles of its
clock after its reset input falls and leaves it two cycles after the input
rises. The half-rate registers belong to the coder domain and take its reset
a few coder cycles later, but the word port closes first: no word
transfers at any half-rate edge after the coder domain has entered reset. In
reset, ``in_ready`` and ``out_valid`` (coder domain) or ``bus_ready`` (bus
domain) are low.

At power-up, hold both reset inputs low together. Hold any reset input low for
at least 8 cycles of the slower of ``coder_clk`` and ``bus_clk``, so that a
handshake in flight settles before the domain leaves reset. The synchronizer
stages of the handshakes and the control bits keep running in reset.
``STATUS`` bit 2 may be set after power-up.

Coder domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

- Cleared: the run-length stage, the lookup pipeline, the bit packer, both
  sides of the output FIFO, the histogram, the command engine, the block
  count and the event flags. The block in progress and every word not yet
  transferred are lost.
- Kept: both table SRAMs. A build that the reset cut short leaves a table
  with some codes of the new build.
- A command that the bus domain has not yet seen complete runs again from
  its start after the reset, because its request is still raised. Every
  command but ``READ_COUNT`` gives the same result when it runs twice. A
  ``READ_COUNT`` that runs again reads the histogram that the reset cleared.
- After the reset, the coder domain sends a status word with the restart
  flag, and the bus domain sets ``STATUS`` bit 2. ``BLOCK_COUNT`` restarts
  from 0.
- The bus domain's registers are unchanged. ``CONTROL`` still holds, so the
  coder accepts symbols again as soon as it leaves reset.

Bus domain reset alone
~~~~~~~~~~~~~~~~~~~~~~

- Cleared: every register, ``STATUS``, ``RESULT`` and the copy of
  ``BLOCK_COUNT``. ``bus_rdata`` reads 0.
- ``ENABLE`` and ``COUNT`` are cleared with ``CONTROL``, so a few cycles
  after the bus domain enters reset the coder stops accepting symbols and
  counting. A block in
  progress stays open, and it continues when you write ``ENABLE`` again.
- A command in flight is withdrawn. If the coder has not started it, it is
  dropped. If it is running, it finishes but is not acknowledged. A new
  ``COMMAND`` write completes at once, and its command runs in the coder
  domain once the withdrawn one has finished. ``COMMAND`` reads 1 until the
  new command completes, and ``RESULT`` then holds its own answer.
- A status word in flight is dropped. The next one restores ``BLOCK_COUNT``
  within a few cycles. Event flags raised before the reset are lost.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``entropy_coder``
     - Meaning
   * - ``RUN_BITS``
     - 8
     - longest run ``2^RUN_BITS`` symbols, ``RUN_BITS`` run classes
   * - ``MAX_CODE_BITS``
     - 15
     - longest code, at most 16
   * - ``COUNT_BITS``
     - 8
     - bits of each histogram count
   * - ``WORD_BITS``
     - 32
     - output word, a power of two and at least ``MAX_CODE_BITS``
   * - ``TOKEN_DEPTH``
     - 4
     - runs between the lookup and the packer
   * - ``OUTPUT_DEPTH``
     - 8
     - words in the output FIFO, a power of two
   * - ``SCAN_CHAINS``
     - 18
     - scan ports, 196 or 197 flops a chain in the chain spec

The symbol is 8 bits wide, because each table SRAM (``fakeram7_256x32``)
holds 256 entries. The histogram is the largest part of the block: it holds
``SYMBOLS * COUNT_BITS`` flops (2,120 of the 3,543), each with its write
enable and a leaf of a 265-way read mux, which the increments and the bus
share, because the bus reads only while no lookup runs.

Size
----

The counts below are from the flow's own synthesis stage
(``flow/driver.py --until synth``, with the settings of
``blocks/entropy_coder/flow/config.mk``: RVT, LVT and SLVT, no adder map, the
coder period as the synthesis target, DFFHQx4 and DFFLQx4 not used),
before scan insertion. Periods of 0.7 and 0.84 ns gave the same netlist. The
standard cell count excludes the SRAMs. On the
image pipeline, the routed baseline had 9.6% more standard cells than this
stage, which puts the entropy coder near 24,500 routed cells.

.. list-table::
   :header-rows: 1

   * - Top
     - Standard cells
     - Rising-edge flops
     - Falling-edge flops
     - Clock gates
     - SRAMs
   * - ``entropy_coder``
     - 22,339
     - 3,511
     - 32
     - 1
     - 2

You can repeat the count from the repository root with ``make entropy-size``
(``blocks/entropy_coder/tb/size.sh``), which runs the synthesis stage on 3
cores into ``build/entropy_coder/common`` and prints the counts.

Coder period
~~~~~~~~~~~~

The baseline's period must put its functional setup WNS at the slow corner
between 5% and 10% of the period below zero. The first estimate, 700 ps, is
described below. The stock flow missed it by far more than the estimate
allowed, and the period was moved to 840 ps from that reading and then, over
the later attempts, to 814 ps, where E10 read 6.0% and E13, with each corner
timed in a mode of its own, 8.2%. E14, the same flow on the RTL after two
fixes, read 6.1% (-49.9 ps). E16, on the current RTL, read 10.8% (-87.6 ps),
outside the window, so the period was moved to 830 ps, where E17, the
baseline, read 6.5% (-54.1 ps). The records "Entropy coder baseline
attempts", "Entropy coder baseline E16" and "Entropy coder baseline E17"
give every run and the arithmetic.

The first estimate came from timing the synthesized netlist in OpenSTA with ideal
clocks and no wires at the slow corner, in the functional mode of the block's
constraints, and from the same measurement on the image pipeline's netlist
from its own synthesis stage. ``blocks/entropy_coder/tb/synth_timing.sh
[BLOCK [NETLIST]]`` repeats the measurement. The routed figures of the image
pipeline are those of its runs F3 and F4 in the record "Image pipeline
baseline attempts", section Full block.

.. list-table::
   :header-rows: 1

   * - Block
     - Period (ps)
     - WNS after synthesis (ps)
     - WNS of the routed baseline (ps)
   * - image pipeline
     - 780
     - -25.0
     - -60.7 to -64.1
   * - entropy coder
     - 700
     - -8.7
     - about -200 after the tree's repair (E1, stopped)

On the image pipeline, placement, the tree and routing cost about 37 ps on
top of the synthesized figure. The same loss gives the entropy coder about
-46 ps at 700 ps, or 6.6% of the period. The window of 5% to 10% holds at 700
ps for a loss between 26 and 61 ps. The worst paths after synthesis lie in
the build engine, from its state through the entry's length and the
next-code select and increment into ``next_code`` and ``overflow``
(-8.7 ps), and in the histogram, through the shared read select, the read mux
and the saturating increment into a count (-4.6 ps). The packer and the code
assembly keep about 40 ps. The histogram's high fanout may lose more to wires
than the image pipeline's adder trees do, which is why the estimate leaves
more room for a larger loss than for a smaller one.

The loss was larger still. After placement the histogram path missed by
224 ps at 700 ps, because its shared read select reaches the 2,120 count
flops through buffers with fanouts of 14 to 51. Wires and fanout cost this
block about 215 ps before the tree, against the image pipeline's 37.

Testbench
---------

``blocks/entropy_coder/tb/run.sh`` (``make entropy-smoke``) builds the bench
in Verilator and Icarus and runs every run listed in the design file at the
design file's coder period, printing one line a run and exiting non-zero on
any failure. It is not part of ``make test``. The bench draws random code
lengths that form a prefix code (12 to 256 literals and every run class),
loads them, builds the table, and sends blocks of 1 to about 450 symbols with
runs across the 256-symbol limit. A reference model inside the bench computes
the canonical codes and the words of every block, and every word and
``out_last`` is compared with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - twelve blocks back to back without stalls, prints ``FIGURE cycles``
   * - ``stalls``
     - random stalls on both streams, with the bus clock faster or slower
   * - ``tables``
     - every entry read back after the build, reads that wait for a block
       boundary, an oversubscribed set of lengths (``RESULT`` 1 and
       ``STATUS`` bit 1), then a new table, read back and used
   * - ``counts``
     - the histogram against the model, its clear, and no counting with
       ``COUNT`` off
   * - ``coder_reset``
     - coder domain reset in mid-block, then in the first cycle after it a
       symbol offered, ``out_ready`` high and a bus read and write, and later
       the restart flag, the block count and table entries
   * - ``bus_reset``
     - bus domain reset during command traffic, then in the first cycle after
       it a bus write and reads and both stream ports in use, and a command
       whose result must be its own; with an odd seed the reset lands while a
       build runs in the coder domain
   * - ``paused_block``
     - ``ENABLE`` cleared inside a block, two ``COMMAND`` writes there, the
       second while the first is still running, each ``RESULT`` its own,
       no symbol taken until ``ENABLE`` is set again, and the block closed
   * - ``stalled_pause``
     - ``ENABLE`` cleared inside a block while the output is stalled, a
       ``WRITE_LENGTH`` that clears a literal's code, and ``ENABLE`` set again
       0, 3 or 40 bus cycles later, before the output moves; the command must
       complete inside the block, no symbol may be taken until it has, and
       the words after the pause must use the new code
   * - ``short_runs``
     - 3,000 one-symbol runs with ``in_valid`` and ``out_ready`` high, at
       code lengths of 2, 4, 8, 12 and 15 bits, taking one cycle a symbol

Throughout every run, the bench fails if ``in_ready`` or ``out_valid`` is not
low at any ``coder_clk`` edge from the third after ``coder_rst_n`` falls,
which is the first edge at which the coder domain is in reset, and likewise
for ``bus_ready`` and ``bus_rst_n``. A bus access or a wait for the coder
that makes no progress for about 8 us fails the run and names what stalled.
Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog fails any
run that has not finished after 600 us of simulated time.
