r01: first placement of the full RTL
====================================

The first placement of the full-size netlist (commit e911121, LANES = 8) on
the designed floorplan, with scan twins, clock gates, 5% derates, 10% on the
SRAMs and 30 ps of setup uncertainty. Synthesis gave 78,811 cells with the
18 macros. Timing was read at global placement.

What the tool reported::

   worst slack max -249.2
   tns max -2562.8
   worst slack min 1.2
     slack  startpoint    endpoint
    -249.2  axi_awready   u_axi_writer.burst_address[34]$_DFFE_PP_/D
    -248.8  axi_awready   u_axi_writer.burst_address[33]$_DFFE_PP_/D
    -233.3  axi_awready   u_axi_writer.burst_address[32]$_DFFE_PP_/D

Between registers only one endpoint failed, by 1.9 ps (a lane operand behind
the drain's phase counter). Nineteen endpoints failed, all from
``axi_awready``. The path ran from the port through a chain of seventeen OR3
cells into the burst address register::

        450.0  450.0 ^ input external delay
     1  109.0  559.0 ^ axi_awready (in)
     2   54.5  613.5 ^ input196/Y (BUFx2_ASAP7_75t_L)
     2   35.9  662.1 v _112753_/Y (OR3x2_ASAP7_75t_SL)
       ... 16 more OR3 stages of about 30 ps ...
     1   18.8 1190.5 ^ _128736_/Y (AO21x2_ASAP7_75t_SL)
              -249.2   slack (VIOLATED)

Diagnosis. The writer advanced its burst address by one 512-byte step when
``!awvalid || axi_awready``. Synthesis folded that enable into the carry input
of the 31-bit increment, so the ready, which arrives 450 ps into the cycle,
rippled through the whole carry chain.

Fix (commit 1c0a873). A burst now loads only into an empty address register,
and ``axi_awready`` only clears the valid bit. The ready no longer reaches any
adder. A burst carries up to 16 beats, so the idle address cycle between
bursts costs no write bandwidth, and the bench's workload figure stayed at
3.14 cycles per vertex.

The detailed placement of this run stopped with DPL-0036, and the flow's
placement scripts were changed before r02. That failure was not diagnosed
further here.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Worst setup slack (ps)
     - -249.2
     - +14.9
   * - Failing endpoints
     - 20
     - 0
