Integration notes
=================

Komarno-PBC (``pbc_top``) is delivered as a hard macro, and the GPU places two
identical copies of it, one for each geometry pipeline. This page tells you
what you receive and what the block needs from the GPU top. The ports and
registers are specified in Interface, and the design behind them in
Specification. Each figure here names the run that gave it, and the sign-off
reports of the views replace them.

Deliverables
------------

``make views`` writes the views of the final database into ``build/views/``
and checks each against the database before you receive it.

.. table:: Hand-off views

   ========================================  ==================================================================
   File                                      Content
   ========================================  ==================================================================
   ``pbc_top.gds``                           The complete layout of the block, as sign-off reads it
   ``pbc_top.lef``                           Abstract: outline, every signal pin on its side and layer, the
                                             M9 supply pins, and obstructions over the used layers
   ``pbc_top_SS.lib``, ``_TT``, ``_FF``      Timing models, one corner each, with setup, hold and
                                             clock-to-output of every port against ``clk`` and ``ring_clk``
   ``pbc_top.v``, ``pbc_top_pg.v``           Logical netlist, and the netlist with supply pins for your LVS
   ``pbc_top_SS.spef``, ``_TT``, ``_FF``     Extracted parasitics of the sign-off run, for flat timing
   ``pbc_top_arrivals_SS.tsv``, ...          The block's earliest (``min``) and latest (``max``) arrival at
                                             each output against its clock, with the constraints' derates,
                                             one file a corner
   ``sdc/pbc_top_func_SS.sdc``, ...          The block's constraints of ``func`` and ``shift``, one file a
                                             mode and corner, with every delay a number (see Constraints)
   ``pbc_top_pins.csv``                      Name, direction, side, layer and position of every pin, in the
                                             order of the neighbours' ports along each edge
   ``signoff/``                              The sign-off reports of the run the views come from, with its
                                             verdict line and figures
   ========================================  ==================================================================

Each model is written in a session of its own corner, so the fast model
carries the fast clock-to-output, and the model check holds each clock's
latest insertion to fall from SS to TT to FF. The models carry no derates:
``write_timing_model`` sets the constraints' derates aside. In run r11 the
FF model gives at worst +28.8 ps of hold on the vertex inputs
(``vtx_data[60]``), where the block's own sign-off gives +10.2 ps
(``vtx_data[36]``). Apply your own derate or margin at the ports when you
time the GPU top with the models, or time it flat with the netlist and
SPEF.

The models give each output one clock-to-output arc, taken from the
block's latest path, and a top times the hold of its registers with that
same arc. The valid and ready outputs (``vtx_ready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_bready``, ``desc_valid`` and ``ring_out_valid``) are
each a port register gated by its domain's synchronized reset, so each has
two paths, from the register and from the reset synchronizer through its
wide fanout, and their arrivals lie far apart. ``make views`` sets each
model's arc beside the block's own arrivals, with derates, and in run r11
found:

.. table:: Model clock-to-output against the block's arrivals in run r11 (ps)

   ===================  ======  ======  ======  ======  ======  ======
   Outputs              Model later than the    Model earlier than
                        earliest arrival        the latest arrival
   -------------------  ----------------------  ----------------------
   \                    SS      TT      FF      SS      TT      FF
   ===================  ======  ======  ======  ======  ======  ======
   ``axi_``, ``desc_``  240.9   193.9   168.5   9.0     9.1     9.6
   ``vtx_``             110.9   69.2    44.2    16.9    13.3    11.4
   ``ring_``            83.1    58.1    43.6    5.3     4.1     3.8
   ``scan_``            61.7    46.9    39.3    14.1    11.4    10.1
   ===================  ======  ======  ======  ======  ======  ======

The first three columns are what the models hide from the hold of your
capturing registers, worst at ``axi_wvalid`` and ``vtx_ready``; the last
three what they hide from setup, since the models carry no derates.

So time the hold of your registers that capture the block's outputs with
the ``min`` arrivals of ``pbc_top_arrivals_FF.tsv`` (for example as
``set_min_delay`` budgets, or by timing flat), never with the models alone,
and allow the last three columns in the setup of your capturing registers.

Constraints
-----------

``make views`` writes the block's constraints for each mode and corner, such
as ``sdc/pbc_top_func_SS.sdc`` and ``sdc/pbc_top_shift_FF.sdc``. Each file
stands on its own. It sources no file, calls no procedure of the block's flow,
and gives every delay as a number in ps. The views check reads each file in a
plain OpenSTA session with the corner's libraries, ``pbc_top.v`` and the
corner's SPEF, and fails if the file sources another file, calls a procedure
that OpenSTA lacks or reads with a warning. It then times every port with the file
and requires the slack that the flow's own constraints give on the database,
within 0.05 ps.

The block's flow counts each port budget from the clock arrival at a
reference register, the one whose arrival is nearest the mean arrival of the
block's registers (see Port timing). In the delivered files every port delay
counts from the clock edge at the block's clock port instead, with the
block's clock tree propagated. Each input delay is the budget plus the
reference register's arrival, and each output delay is the budget less that
arrival. The ``-max`` delays take the register's late arrival and the ``-min``
delays its early one, as OpenSTA does with a reference pin. At SS, for
example, the 400 ps budget of ``vtx_valid`` becomes a ``-max`` input delay of
696.75 ps, and that of ``vtx_ready`` a ``-max`` output delay of 103.25 ps.

The arrivals differ by up to 84 ps between SS and FF, so each corner has a
file of its own. Read the file of the corner that you time. Each file gives
its arrivals and reference registers in its header.

.. table:: Clock arrivals in the ``func`` port delays in run r11 (ps)

   ============  ============  ========  ========  ========
   Clock         Arrival       SS        TT        FF
   ============  ============  ========  ========  ========
   ``clk``       Mean          274.81    223.50    197.33
   \             Early, -min   252.86    205.60    181.64
   \             Late, -max    296.75    241.40    213.02
   ``ring_clk``  Mean          199.55    150.59    125.53
   \             Early, -min   186.42    140.02    116.77
   \             Late, -max    212.65    161.15    134.30
   ============  ============  ========  ========  ========

The ``shift`` files hold the arrivals with ``scan_en`` held high, which lie
within 5 ps of these. If you time the block flat with a file, ``pbc_top.v``
and the SPEF of the same corner, you time its ports as the flow's own
constraints do on the database. The budgets of your own side are those of
Port timing, which count from the mean arrival.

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

VDD and VSS are the M9 straps of the block, 3.2 um wide and 30 um apart for
each rail. Feed them from the GPU top at points 30 um apart or closer along
every strap, as ``signoff/pbc_top.toml`` lists them. The block routes its
signals up to M7 and uses M8 and M9 for its grid only. Sign-off's power
check gives 169.4 mW for the block at the typical corner on its workload,
140.3 mW of it in the macros, from their Liberty views and the
specification's estimate for each macro (6 mW for each of the twelve 64x256
macros, 2 mW for each of the other six), in run r11.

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

The block's sign-off drop in run r11 is 1.62% on VDD (11.3 mV, at a dedupe
SRAM on the west edge) and 1.32% on VSS (9.2 mV), with ideal supplies at the
66 feed points of each rail: within its 1.8% share. Your share is what the
feed points may drop below the bumps. The macros' power is an estimate (see
Macro models), and so is the drop.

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

Either reset may be asserted alone, while the other domain runs:

- ``rst_n`` alone clears every core pipeline, the dedupe valid bits, the
  staged blocks, the write state and the descriptor queue. Blocks in flight
  are lost without a descriptor, so your fabric hub must not wait for their
  write responses. ``vtx_ready``, ``axi_awvalid``, ``axi_wvalid``,
  ``axi_bready`` and ``desc_valid`` fall in the same cycle as ``rst_n``. The
  core then asks the ring for the committed configuration, and its status
  counts restart from zero.
- ``ring_rst_n`` alone returns every ring register, the committed copy and the
  commit sequence to their reset values. The core keeps running on the copy
  it holds, and takes a new one only at the next commit or when it asks. A
  copy on its way may or may not reach the core.
  ``ring_out_valid`` falls in the same cycle as ``ring_rst_n``. A flit that
  arrives in the first three ``ring_clk`` cycles after the release may be
  dropped, so the ring master must wait three cycles before it sends.

Interface, Resets gives the same table from the block's side.

Scan
----

The block has eight scan chains with ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Shift runs at 200 MHz on both clocks, with 2.0 ns in and
out on every port. Each capture must pulse one clock only, ``clk`` or
``ring_clk``, so paths between the two clocks are never captured in test.
The four reset synchronizer flops are not on the chains, so hold both resets
high through shift and capture, released for at least two cycles of each
clock before the first shift.

Seven chains hold 1,669 flops and chain 7 holds 1,668. Chain 7 passes from
the ``ring_clk`` flops to the ``clk`` flops through a lockup latch, so shift
both clocks from the same tester edge. A chain may invert its data, so take
each chain's polarity from the netlist, as the block's own shift simulation
does (``make scan-sim``).

Two copies on the ring
----------------------

Place each copy with its south edge against its own tiler and the fabric
hub's port: the south pins follow those neighbours' port order, so their
buses run straight across the abutment without crossing. Both copies are
placed unmirrored, since a mirrored copy would reverse that order. The
north edge then faces the clock and reset distribution and the ring. The
ring wires between the copies run from the first copy's ``ring_out_`` pins
to the second copy's ``ring_in_`` pins, both at the east end of a north
edge, so leave a channel along the north edges for them.

Both copies are the same GDS, with no strap. A ring master addresses them by
hop count alone. Connect ``ring_out_valid`` and ``ring_out_data`` of the first
copy to ``ring_in_valid`` and ``ring_in_data`` of the second. The first copy
on the ring takes requests with hop count 0 and the second those with hop
count 1, and each node adds one ``ring_clk`` cycle. Each copy has its own
tiler, write port and descriptor stream.

Clocks
------

``clk`` enters at the middle of the north edge, where the block's clock root
stands. Deliver it there balanced against the block's insertion, which the
timing models give as their clock tree path arcs, without derates. The
block's own figures of run r11, routed and extracted:

.. table:: ``clk`` insertion in run r11

   ==============================================  ========  ========  ========
   Figure                                          SS        TT        FF
   ==============================================  ========  ========  ========
   Earliest to latest sink, timing model (ps)      236-295   190-250   160-229
   Latest sink, with the SDC's derates (ps)        323.2     271.2     246.6
   Skew over flops and SRAM pins (ps)              50.0      60.9      70.9
   Mean arrival over the registers (ps)            274.8     223.5     197.3
   ==============================================  ========  ========  ========

The port budgets count from the mean clock arrival over the block's
registers, so balance your launching and capturing registers to that
figure. The 701 port registers on ``clk`` lie within 15.1 ps of it at SS
(sign-off). The
first two rows are ``make views`` and ``make measure``; the last two are
sign-off's. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``, so
you need no phase relation between the two.

Inside the block, setup closes with +4.2 ps at SS and hold with +11.6,
+8.6 and +5.5 ps at SS, TT and FF (sign-off, run r11), timed with the
clock port driven by BUFx2_ASAP7_75t_L and the SDC's derates. Those
margins are small: if you time the two copies flat in the GPU top, with
your own clock transition at ``clk``, check the block's internal paths
there too, and not only its ports.

Macro models
------------

The SRAM macros have typical Liberty views only. The block derates their
arcs by a further 10% each way at every corner, and their power is the
estimate above. The block's SRAM path timing at SS and FF, its power and its
drop rest on those views and are estimates, and sign-off says so in its
notes.

Open items
----------

The block is not signed off. Release 1.0 (run r11, ``make signoff`` from a
clean checkout) fails the release bars on mutants alone, and passes every
other check: the testbench's error injection catches 24 of 30 mutants on
the default draw against a bar of 26. The survivors, each traced in the
RTL to logic that no legal port sequence exercises, are listed with their
reasons in ``signoff/pending`` and the README. This is a miss of the
block's verification, not of its timing or layout: the views and figures
above come from a database that passes every other check.

The models' output arcs are not fit to time the hold of your capturing
registers (see Deliverables): use the output arrivals or flat timing.

The current design is commit 0604652, built and signed off as run r16 with
the same verdict as release 1.0: every check passes but mutants. Its RTL
mends three faults of release 1.0 at the ports: a held block could be
written at the end of the previous block, or after a core reset at an
address that no copy carried, instead of at the restart base that it took;
a block after one that ended at the top of the 40-bit space was written at
address 0; and after a ring reset STATUS could match the sequence of a new
commit before its copy had arrived. Integrate the current design rather
than release 1.0. Its figures beside release 1.0's, from sign-off and
``make measure`` on its final database:

.. table:: Release 1.0 (run r11) and the current design (run r16)

   ==============================================  ===================  ===================
   Figure                                          1.0, r11             current, r16
   ==============================================  ===================  ===================
   Power at the typical corner, workload (mW)      169.4                120.0
   Of it in the macros (mW)                        140.3                93.3
   Static drop, VDD / VSS                          1.62% / 1.32%        1.02% / 0.78%
   ``clk`` latest sink, SS / TT / FF (ps)          323.2/271.2/246.6    347.9/290.7/262.0
   Skew over flops and SRAM pins, SS / TT / FF     50.0/60.9/70.9       69.3/69.9/72.1
   Mean ``clk`` arrival over the registers, SS     274.8                279.8
   Port registers on ``clk`` from that mean, SS    within 15.1          within 33.4
   ==============================================  ===================  ===================

The macros' power falls because each SRAM clock now stops while its macro
is neither read nor written; 84.0 mW of both figures is the
specification's estimate for the macros. The later insertion and wider
skew count in your clock balancing and in the hold of paths into the
block's port registers.
