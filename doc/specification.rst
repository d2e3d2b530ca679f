Specification
=============

Komarno-PBC (``pbc_top``) is the parameter-buffer vertex compactor of a
tile-based mobile GPU. It sits between the tiler and the parameter-buffer
write port. It removes repeated vertices from the tiler's stream, quantizes
each block of vertices against the block's own ranges, and writes the
compacted blocks over AXI4, with a descriptor for each block. The GPU carries
two identical copies, one per geometry pipeline. The block is built flat on
ASAP7 at 1.0 GHz, with about 50,000 cells and 18 SRAM macros, and is delivered
as a hard macro.

The ports, registers and block format are specified in Interface. Wherever
you find that the two documents differ, Interface wins. Every figure on this
page is a planned estimate until the layout runs give a measured one.

Data flow
---------

A vertex is three 256-bit beats, 24 words of 32 bits (Interface, Vertex
stream). Words 1 to 20 are the 20 quantized components and words 21 to 23 the
normal. Every three consecutive vertices form a triangle.

#. Ingest takes each beat into a register, counts beats within a vertex and
   triangles within a block, and looks the index up in the dedupe table on
   beat 0. ``vtx_ready`` is a register computed from the next state, so it
   falls in the cycle after any beat that may close a block and no beat is
   ever accepted that would have to wait. The plan's two-entry skid buffer
   behind it is therefore left out.
#. The dedupe table has four ways of 32 sets, one 32x46 SRAM per way. The set
   is index bits 4 to 0, and an entry holds the 27-bit tag and the 7-bit local
   slot. The valid bits are flip-flops and are cleared in the cycle a block
   closes. A miss takes the block's next free slot and replaces a way as
   Interface, Blocks describes.
#. Each beat is written into the staged buffer at the block's next free slot
   as it arrives. A hit leaves the slot counter where it was, so the next
   vertex overwrites that slot and no beat waits.
#. The range tracker updates the minimum and maximum of each component on
   every beat, hit or miss, with a one-cycle compare and write.
#. A block closes as Interface, Blocks describes. After the last beat of any
   triangle that may close the block, ingest holds ``vtx_ready`` low for a few
   cycles, until the valid bits are cleared, the slot counter is zeroed and
   the next staged half is selected.
#. Each block takes its limits and widths from the configuration copy that the
   core holds when the block's first beat is accepted. A commit that completes
   before a draw therefore governs all of it. The tracker keeps a closed
   block's ranges until the step unit has read them, and the step unit reads
   them only after the lanes have finished the block before, so one set of
   block parameters is in use at a time.
#. The step unit handles four components a cycle and finishes in about ten
   cycles. It converts both ends of each range to two's complement fixed point
   at a unit one bit below the unit in the last place of the larger magnitude,
   and picks the shift that fits the range into the programmed width. The
   shift can be negative, so the step can be smaller than that unit
   (Interface, Ranges and step).
#. The drain reads one vertex, 768 bits from the three beat macros of one
   bank, every three cycles. Lane *j* of the eight takes component 8\ *k* + *j*
   in cycle *k*, so a vertex takes three cycles. Each lane converts its word
   to the block's fixed-point scale, subtracts the base, shifts right or left
   and clamps to the width.
#. The octahedral unit folds each normal into two coordinates with two
   pipelined restoring dividers of about 16 stages. To match that latency, the
   drain reads the normal ahead of the components, in an idle cycle of the
   beat-2 macro, into a 96-bit normal register of its own. The beat-2 read
   register keeps the words that the lanes still need.
#. The packer merges the header, the bit-packed records and the index list
   into 256-bit beats (Interface, Block format). Widths are fixed for a block,
   so its length is known at close.
#. The writer issues the bursts of Interface, Write port. It takes the newest
   copy's limit, and the base of the newest copy that asks for a restart, only
   between blocks, and a held block counts as not started. A commit therefore
   reaches a held block but never moves a block that is being written. The
   write address returns to the base only for a copy whose commit carried the
   restart bit.
#. The descriptor queue sends each block's descriptor after the block's last
   write response, in block order.

Double buffering gives each block one staged half (six macros) and one index
register file. A half is free once its block's last index beat has left the
packer.

Units
-----

.. table:: Units and planned size

   ============================  ==================================================================  ======
   Unit                          Function                                                            Cells
   ============================  ==================================================================  ======
   ``vtx_ingest``                Skid register, beat and triangle counters, close decision           2,000
   ``dedupe``                    Tag lookup, valid bits, replacement, slot counter                   2,500
   ``stage_buffer``              12 wrappers, write steering, read mux and register per cluster      4,500
   ``range_tracker``             40 FP32 registers with compare and write                            7,000
   ``step_unit``                 Range to base, exponent and shift, block parameters                 4,000
   ``quant_lane`` (8)            Align, subtract, shift, clamp                                       7,200
   ``oct_encode``                L1 norm, two dividers, fold                                         6,000
   ``packer``                    Field compaction tree, 256-bit accumulator, header and index list   9,000
   ``index_store``               Triangle words in the two register files                            800
   ``axi_writer``, ``desc_out``  Bursts, outstanding count, descriptor queue                         2,500
   ``ring_node``, ``cfg_sync``   Ring decode, registers, handshakes to the core                      3,000
   Clock gates, synchronizers                                                                        500
   Total                                                                                             49,000
   ============================  ==================================================================  ======

``LANES`` is 8. The drain schedule is written for eight lanes.

Memories
--------

.. table:: Memories

   =====================  ===============================  =====  ====================================  ============
   Use                    Macro                            Count  Organisation                          Size (um)
   =====================  ===============================  =====  ====================================  ============
   Staged vertices        ``fakeram7_64x256``              12     Two halves x two banks x three beats  33.25 x 46.8
   Dedupe tags and slots  ``fakeram_32x46``                4      One way each, 32 sets                 6.08 x 11.2
   Triangle indices       ``fakeregfile_128x64`` (1R1W)    2      One per half, two triangles a word    8.36 x 33.6
   =====================  ===============================  =====  ====================================  ============

A bank holds slots 0 to 63 or 64 to 127 of one half, in three macros of one
beat each. An index word holds two triangles in 42 of its 64 bits, and the
128 words hold 256 triangles. A dedupe entry uses 34 of its 46 bits.

Every macro has all its signal and clock pins on its west edge, on M4. The
clock pins sit near the north end of that edge, on the 64x256 within 0.2 um
of the corner. On the 64x256 the read data takes the south 12.3 um of the
edge and the write data lies above it, from 19.5 to 31.8 um. VDD and VSS are
M4 straps across each macro.

The kit's Liberty views give all three macros a clock-to-output of 218 ps and
a setup and hold of 50 ps. They are typical views only, so every check applies
a 10% derate to them, and the figures that rest on them are estimates. Every
macro sits behind a wrapper module. The kit has no usable simulation model for
the 64x256 or the register file, so the project writes its own behavioural
models.

Clocks, resets and modes
------------------------

.. table:: Modes

   ===========  ============  ====================  =============================  ===================================
   Mode         ``scan_en``   ``clk``               ``ring_clk``                   Ports
   ===========  ============  ====================  =============================  ===================================
   ``func``     low           1.0 ns                10.0 ns, asynchronous          The interface budgets (see Budgets)
   ``shift``    high          5.0 ns                5.0 ns                         2.0 ns in and out on every port
   capture      low           one pulse, or none    one pulse, or none             Timed by ``func``
   ===========  ============  ====================  =============================  ===================================

Each domain has an active-low reset (``rst_n``, ``ring_rst_n``), synchronized
by two DFFASRHQNx1 flip-flops with asynchronous clear. The synchronizer output
asserts at once and releases on the clock. It also forces the handshake
outputs low, so they fall with the reset pin, with or without a clock. Every
other register has a synchronous reset from that output. Interface, Resets
gives what each reset clears and its minimum length. The 40 ``clk`` cycles of
``rst_n`` are four ``ring_clk`` cycles at 100 MHz, long enough for the ring's
synchronizer to see a status request fall before a new one can rise.

Configuration crosses from the ring as a four-phase request and acknowledge
handshake with the data held stable. The ring holds the committed copy, and
the core takes a fresh copy after its own reset and after each commit. The
core applies a copy from the next block whose first beat it accepts. Status
crosses back by a second handshake of the same kind. Either side may reset in
mid-transfer, and the level handshake recovers where a toggle would not.
After its reset a side waits for the acknowledge to fall before its first
request.

The two transfer words, configuration and status, are not reset, so a capture
in flight on the other side still reads a stable word. They are ungated
registers with an enable multiplexer and are kept off the clock gates. The
gate wrapper opens every gate while its domain is in reset, and a transfer
word behind such a gate would be overwritten while the other side reads it.

Test
----

The design has eight scan chains of mux-D flip-flops (SDFH), balanced within
10%, with ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The SDFH
output is QN, so the data inverts along a chain. The four reset synchronizer
flops are the only flops off the chains.

Clock gates are ICGx1 cells behind a wrapper, with their test enable on
``scan_en``. The clock stage of the flow resizes them to ICGx4 and copies
each gate for every local group of up to 32 registers, so that each gated
branch has the same shape. The ECO on the routed database then splits any
gate whose latest register arrives after 335 ps at SS, extracted, in two by
location, with a copy on the same enable and test enable. The wrapper also opens the gate while its domain is in reset, so
that synchronous resets act behind it, and valid bits are never gated.

Each SRAM clock pin has a gate of its own in the SRAM wrapper, an ICGx2
enabled by the macro's chip enable, or for a register file by its read or
write enable. The macros are not on the chains, so these gates have their
test enable tied low and stay shut in shift unless the function enables them.
The clock stage neither resizes nor copies them. The macro's own enable pins
stay connected, so a gated edge reaches a macro exactly when it would have
acted on a free clock.

Each capture pulses one clock only, so paths between ``clk`` and ``ring_clk``
are never captured in test, and ``func`` covers the timing of capture. A
lockup latch sits wherever a chain passes from one clock to the other.

Floorplan
---------

The outline is a 2:1 rectangle with its long side south. It is sized for 54%
starting utilization, cells and macros over the core, from the synthesized
area, and is fixed at RTL freeze.

.. table:: Floorplan sizes

   ===============  ========================================================  ==================
   Quantity         Derivation                                                Value
   ===============  ========================================================  ==================
   Macro area       12 x 33.25 x 46.8 + 4 x 6.08 x 11.2 + 2 x 8.36 x 33.6     19,507 um2
   Cell area        About 49,000 cells                                        About 7,900 um2
   Core area        (19,507 + 7,900) / 0.54                                   About 50,750 um2
   Core             Twice as wide as high                                     About 319 x 159 um
   Cluster          2 x 33.25 + 20 wide, 2 x 46.8 deep                        86.5 x 93.6 um
   North band       Three clusters side by side                               About 260 x 94 um
   South band       159 - 94                                                  About 65 um deep
   South pins       264 inputs and 411 outputs                                675
   South pitch      319 / 675, about ten M5 tracks of 0.048 um                0.47 um
   ===============  ========================================================  ==================

The twelve staged macros take the north part of the core in three clusters,
one per beat position, with beat 0 in the west and beat 2 in the east. Each
cluster is two rows of two macros. The west column is flipped east to west
(MY) so that both columns face a shared vertical channel of about 20 um,
which holds the cluster's write register, its 4:1 read mux and its read
register. The top row is flipped north to south (MX), so the four clock pins
of a cluster meet within 0.2 um of the row boundary, beside the channel. The
macros sit flush with the north core edge. The beat-1 channel lies under the middle of the north edge, where
``clk`` enters, which leaves about 30 um of the north band at each side of
the clusters.

Logic follows the data from west to east along the south band:

#. ingest and the four dedupe macros under the vertex input pins,
#. the range tracker and the step unit,
#. the lanes and the octahedral unit under the clusters,
#. the packer, the index register files, the writer and the descriptor queue
   under the output pins.

The ring node and the configuration registers sit in the north-east corner
beside the ring pins. The small macros abut the band or the core edge, so that
no row is cut shorter than the tap rule allows.

The wide ports sit on the south edge in the neighbours' order, first the
inputs and then the outputs, each group in the order of Interface, Ports.
Every bus has bit 0 at its west end and ascends eastward. The north edge
carries the other 119 pins: the clocks and resets, the ring ports and the scan
ports.

Clock and power
---------------

``clk`` enters at the middle of the north edge, above the beat-1 channel. A
spine on M6 runs over the macros at the height of the SRAM clock pins, about
47 um below the north edge, and feeds the three channels. A trunk with
reserved tracks descends the beat-1 channel to a balanced tree over the south
band. The tree targets at most 350 ps of insertion and 80 ps of skew over
flip-flops and SRAM clock pins together. The estimated insertion to the
farthest flop is about 320 ps, so the trunk leaves little room and must be
built with care. ``ring_clk`` has its own small tree in the north-east corner.

The flow builds this structure as buffers. A BUFx24 root under the pin drives
the spine, which reaches a BUFx24 foot at the bottom of the beat-1 channel
and the head of each SRAM tap. The tree below the foot is BUFx12 throughout.
Each SRAM group (the three staged clusters, the dedupe ways and the index
register files) hangs from the spine by a chain of BUFx4f stages that drives
the group's SRAM clock gates. The chain's length is set from the registers'
measured arrival, so that the SRAM clock pins, behind their gates, arrive
15 ps behind the registers' mean at SS on the placement estimate. The taps
and gates gain on the register tree towards FF, since their delay is mostly
cells: from SS to FF the SRAM pins' arrival shrinks by a factor of about
0.64 and the registers' by 0.73 to 0.76. A target behind the mean at SS
therefore puts the SRAM pins ahead of it at FF, and inside the flops' own
spread at every corner.

The SRAM clock pins draw the same energy on every edge, whether the macro is
enabled or not, so they are gated. A gate's enable must settle before the
gate's own clock edge less the gate's setup, which at SS is about 115 ps
ahead of the macro's edge against 55 ps for the macro's derated enable setup.

Hold binds at the SRAM inputs, not at their outputs. The plan clocked the SRAM
pins about 40 ps ahead of their channel's registers, inside the skew target,
with delay cells on each write-register bit, ahead of its fanout to the four
macros, to cover the rest. As built, the SRAM clocks are aimed behind the
register mean at SS and run ahead of it at FF, which keeps the skew over
flops and SRAM pins at the flops' own, and hold repair covers the SRAM
inputs with delay cells at the pins. Hold repair at the clock stage, at
global routing and in the ECO places the kit's HB hold buffers, which the
platform otherwise keeps out of use (``flow/lib/hold.tcl``); setup repair
keeps the platform's list.

The grid uses these layers:

* M1 and M2 rails,
* M5 and M6 straps, where M5 also crosses the macros' M4 supply straps,
* sparse M7 straps that link M6 to M8, since both run horizontally,
* M8 and M9 straps.

The VDD and VSS pins are the M9 straps. Signals route up to M7. The static
drop, with 6 mW for each 64x256 and 2 mW for each other macro, must stay
within 1.8% per rail at the typical corner, the block's share of the 3%
(Integration notes, Power). The grid is fed at points on the M9 straps at a
pitch of 30 um, a condition that Integration notes passes to the GPU top.

Cells are LVT, with SLVT on critical paths for at most 32% of the cells. Hold
buffers must stay under 10% of the cell area.

Budgets
-------

Throughput
~~~~~~~~~~

The figure is input cycles per vertex at full input rate, with the write port
and the descriptor stream never stalling. With all-unique input a block closes
after 42 triangles, at 126 vertices, since the next triangle could take it
past 128. It fills in 378 cycles and drains in 378 cycles at eight lanes,
overlapped with the next fill. Its half is free about 20 cycles after the
drain would otherwise end, for the close, the step unit and the packer's last
records and four index beats. A block therefore takes about 398 cycles, and
the throughput is about 3.16 cycles per vertex against the specification's
limit of 3.25, which allows about 410 cycles a block.

On a mesh most vertices are hits, and the drain handles unique vertices only,
so the input sets the pace at three cycles per vertex, about 3.0 with the
close stalls.

Header deadline
~~~~~~~~~~~~~~~

A block's first header beat must leave within 32 cycles of its last input
beat, unless the write port stalls (a channel held back, or two earlier blocks
still awaiting their write responses) or an earlier block is still packing.

.. table:: Header deadline

   =======================================================  ===========
   Step                                                     Cycles
   =======================================================  ===========
   Close decision                                           About 3
   Step unit, 20 components at four a cycle, pipelined      About 10
   Packer and the write-data register                       About 4
   Total, of 32                                             About 17
   =======================================================  ===========

The worked cases of Design review put the delay at 17 to 23 cycles, which
leaves at least 9 cycles in hand. The step unit's wait for the lanes to finish
the block before falls under the exception for an earlier block still packing.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the port registers,
and 30 ps of setup uncertainty comes off the cycle. Outputs are driven from
registers next to their pins.

.. table:: Port budgets in func

   ==============================  ========  ========  =============================================================
   Ports                           Outside   Inside    Used for
   ==============================  ========  ========  =============================================================
   ``vtx_`` inputs                 400 ps    570 ps    Route to the first register and its setup of about 25 ps
   ``vtx_ready``                   400 ps    570 ps    Clock to output of its register and the route to the pin
   ``axi_`` and ``desc_`` inputs   450 ps    520 ps    Route to the first register, or an incoming ready's fanout
   ``axi_`` and ``desc_`` outputs  450 ps    520 ps    Clock to output into 10 fF and the route to the pin
   ``ring_`` ports                 5 ns      4.97 ns   Route and register, at a period of 10 ns
   ==============================  ========  ========  =============================================================

An incoming ready (``axi_awready``, ``axi_wready``, ``desc_ready``) enables
its channel's output register directly. After the register's setup, that
leaves about 500 ps for the buffer tree to the enable multiplexers, about 260
of them on the write-data channel. In ``shift`` every port has 2.0 ns of the
5.0 ns period outside, which leaves 2.97 ns inside.

SRAM paths
~~~~~~~~~~

The read path runs from an SRAM clock pin into the channel, through the 4:1
read mux and into the read register.

.. table:: SRAM read path at the slow corner

   =================================================  ==========
   Item                                               ps
   =================================================  ==========
   Clock to output, 218 ps with the 10% derate        240
   Read register setup (SDFHx1)                       About 25
   Setup uncertainty                                  30
   Left for the route and the mux, of 1,000           About 705
   =================================================  ==========

The path is estimated at about 400 ps in all, so about 570 ps are spare. An
SRAM clock later than the read register's, as at SS, takes its lateness from
this spare and adds it to the write path. From the write register to an SRAM
input, 1,000 ps less 30 ps of uncertainty and 55 ps of derated setup leave
915 ps for the register, the hold delay cells and the route, less the SRAM
clock's lead where it runs ahead of the write register.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM input needs 63 ps at the fast corner, the 50 ps hold derated to
55 ps plus 8 ps of uncertainty. A scan flop's clock to output is about 27 ps
there (SDFHx1), so with equal clocks each input is 36 ps short, and skew in
the wrong direction makes it worse. The plan's 40 ps early SRAM clock would
have brought the path to about 67 ps, a margin of 4 ps that on-chip
variation on the clock paths can take away. As built the SRAM clock leads
the registers' mean by less at FF and trails it at SS, so the delay cells
fill a larger gap at each input.

Fixed at every pin, the hold repair would take about 18,000 cells for about
3,670 SRAM input pins, about 1,050 um2 of HB1xp67 cells or 13% of the cell
area, over the 10% limit. Placed on each write-register bit ahead of its
fanout, about five cells serve all four macros of a cluster. That is about
1,300 cells for the 264 bits of a channel and 3,900 in all, about 230 um2 or
3% of the cell area. The six small macros in the south band are outside the
channels. Their 500 input pins would need up to about 2,500 more cells, which
brings the total to about 5% of the cell area.

IR drop
~~~~~~~

The twelve staged macros draw 72 mW over the north band of about 0.024 mm2,
about 3 W/mm2. At that density a feed pitch of 40 um on the M9 straps gives a
drop of about 3.2% there. The drop scales with the square of the feed pitch,
so the 30 um pitch brings it to about 1.8% of the 0.7 V typical supply,
against the limit of 1.8% (12.6 mV). All 18 macros draw 84 mW. The cells'
share of the power is not estimated here, so the measured drop at the typical
corner replaces this estimate.

Cell count
~~~~~~~~~~

The units sum to about 49,000 cells. Layout adds about 3,900 hold cells in the
channels and up to about 2,500 at the small macros, about 55,000 cells in all.
That is well under the specification's ceiling of 100,000 cells. The SLVT
limit of 32% then allows about 17,600 SLVT cells.
