Integration notes
=================

Komarno-PBC (``pbc_top``) is delivered as a hard macro, and the GPU places two
identical copies of it, one for each geometry pipeline. This page tells you
what you receive and what the block needs from the GPU top. The ports and
registers are specified in Interface, and the design behind them in
Specification. The figures here are planned estimates, and the sign-off
reports replace them with measured ones.

Deliverables
------------

.. table:: Hand-off views

   ===================  =============================================================
   View                 Content
   ===================  =============================================================
   GDS                  The complete layout of the block
   LEF abstract         Outline, pins with their layers, blockages and the M9 straps
   Liberty model        Timing arcs of the ports, for timing the GPU top
   Netlist              The final gate-level netlist, for simulation and equivalence
   SPEF                 Extracted parasitics, for flat timing of the GPU top
   SDC                  The block's constraints by mode
   Pin file             Side, position and layer of every pin
   ===================  =============================================================

The sign-off reports come with the views. The Liberty model carries the
block's clock insertion, about 320 ps planned and at most 350 ps, in its arcs.
Its SRAM paths rest on typical views with a 10% derate and are estimates.

Pins
----

The wide ports are on the south edge in the order of your neighbours' ports.
From the west, the inputs come first and then the outputs, each group in the
order of Interface, Ports. Every bus has bit 0 at its west end and ascends
eastward. The 675 south pins have an average pitch of about 0.47 um over the
319 um edge. Route the tiler's and the fabric hub's buses in the same order,
so that no bus crosses itself.

The north edge carries the clocks, the resets, the ring ports and the scan
ports, 119 pins in all, with the ring pins at its east end. The pin file gives
the exact positions and wins over any figure here.

Power
-----

VDD and VSS are the M9 straps of the block. You must feed them from the GPU
top at points 30 um apart or closer along every strap. The block routes its
signals up to M7 and uses M8 and M9 for its grid. Its macros are estimated at
84 mW in all (6 mW for each of the twelve 64x256 macros, 2 mW for each of the
other six).

Static IR drop adds across the levels, so the limit of 3% per rail at the
typical corner is shared out between them.

.. table:: IR budget at the typical corner (0.7 V)

   ==================================================  =======  ========
   Level                                               Share    Drop
   ==================================================  =======  ========
   Block grid, from the M9 feed points to the cells    1.8%     12.6 mV
   GPU top, from the bumps to the M9 feed points       1.2%     8.4 mV
   Total                                               3%       21 mV
   ==================================================  =======  ========

The block's share is the estimate for the macro band with a 30 um feed pitch.
A 40 um pitch would take the block alone to about 3.2%, which leaves the top
nothing. The block's own sign-off allows it the full 3%, so if its measured
drop is above 1.8%, your share shrinks by the difference.

Port timing
-----------

The block's budgets are what your side of each interface must meet in
``func``. Each budget counts from the mean clock arrival at the block's port
registers. Your inputs to the block must settle within the input budget after
the clock edge, and your logic gets the output budget between the block's
output pin and your register, setup included. The least delay on every port
is 0. The block covers the hold of its own inputs, and its outputs change no
earlier than the clock edge, so your registers cover their hold from the
pin.

.. table:: Budgets your side must meet

   ==================================  ==========  ==========  ========
   Interface                           Into block  Out of it   Load
   ==================================  ==========  ==========  ========
   Tiler (``vtx_``)                    400 ps      400 ps      5 fF
   Fabric hub (``axi_``, ``desc_``)    450 ps      450 ps      10 fF
   Register ring (``ring_``)           5 ns        5 ns        5 fF
   Every port in ``shift``             2.0 ns      2.0 ns      as above
   ==================================  ==========  ==========  ========

Drive every input with at least the strength of BUFx2_ASAP7_75t_L. Note that
``axi_awready``, ``axi_wready`` and ``desc_ready`` are not registered. Each
enables its channel's output register directly and must arrive within its
450 ps like any other input. ``vtx_ready`` comes from a register.

Resets
------

Reset the tiler and the fabric hub's port with ``rst_n``. Both resets assert
at once, without a clock, and are synchronized inside the block, so you can
release them at any time.

.. table:: Minimum reset lengths

   ================  ==========================================
   Reset             Hold it low for at least
   ================  ==========================================
   ``rst_n``         40 ``clk`` cycles, with ``ring_clk`` running
   ``ring_rst_n``    8 ``ring_clk`` cycles, with ``clk`` running
   ================  ==========================================

The 40 ``clk`` cycles are four ``ring_clk`` cycles at 100 MHz. If you run the
ring clock slower, hold ``rst_n`` low for four of its cycles. After
``rst_n`` releases, ``vtx_ready`` stays low until the core has received the
committed configuration from the ring, so the ring must be out of reset and
its clock running.

Scan
----

The block has eight scan chains with ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Shift runs at 200 MHz on both clocks, with 2.0 ns in and
out on every port. Each capture must pulse one clock only, ``clk`` or
``ring_clk``, so paths between the two clocks are never captured in test.
The four reset synchronizer flops are not on the chains, so hold both resets
high through shift and capture, released for at least two cycles of each
clock before the first shift.

Two copies on the ring
----------------------

Both copies are the same GDS, with no strap. A ring master addresses them by
hop count alone. Connect ``ring_out_valid`` and ``ring_out_data`` of the first
copy to ``ring_in_valid`` and ``ring_in_data`` of the second. The first copy
on the ring takes requests with hop count 0 and the second those with hop
count 1, and each node adds one ``ring_clk`` cycle. Each copy has its own
tiler, write port and descriptor stream.

Clocks
------

``clk`` enters at the middle of the north edge, where the block's trunk
begins. Deliver it there balanced against the block's insertion, which the
Liberty model gives. ``ring_clk`` runs at 100 MHz and is asynchronous to
``clk``, so you need no phase relation between the two.
