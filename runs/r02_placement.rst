r02: placement of the full RTL on the designed floorplan
========================================================

The RTL of commit e56d38d with the writer fix of r01, on the flow of commit
56323b6, through detailed placement at 8 threads. Synthesis gave 77,136
standard cells and 18 macros (28,944 um2 with the macros), 10.6% of the
cells SLVT. 13,351 flops were swapped for scan twins and stitched into eight
chains of 1,668 to 1,669 flops.

Floorplan, as ``scripts/check_placed.py`` read it::

   die 339.12 x 169.56 um, core 336.96 x 167.40 um, utilization 53.94%
   18 macros, clock pins of 3 clusters at their channels
   675 south and 119 north pins
   CHECK PASS

After detailed placement the design area was 30,681 um2 with the macros.
Placement took about 27 minutes of the run.

Timing at SS in function mode, ideal clocks, parasitics from placement::

   worst slack max 14.9
   tns max 0.0
   worst slack min 1.3
     slack  startpoint                                      endpoint
      14.9  u_dedupe.stage3_tag[10]$_DFF_P_/QN              u_stage_buffer.g_cluster[0].write_select_q[0]$_SDFF_PP0_/D
      15.3  u_block_drain.u_step_unit.group[2]$_SDFFE_PP0P_/QN  u_block_drain.u_step_unit.stage1_distance_min[5]$_SDFF_PN0_/D

The worst path is the dedupe hit decision (tag compare, OR tree over the
ways) steering the staged write select, 24 cells deep, with three placement
buffers on its fanout. The next group is the step unit's first stage, the
range group mux into the exponent distance.

The flow's own report of this run gave -53.9 ps. That report times the SDC
with ``scan_en`` left free, so it also times the shift paths at the function
period. The function-mode figure above holds ``scan_en`` at 0, as sign-off
does.

``signoff run --early`` on this database passed lock, placement (taps),
constrained, exceptions and sdc in both modes.

Not run: clock tree, routing, hold repair, the shift mode at its own
period, and everything after placement. The figures rest on typical-only
SRAM Liberty views with a 10% derate and are estimates.

Cells per unit, from a hierarchical synthesis of the same RTL
(``make synth-units``). Hierarchy keeps logic that the flat run merges, so
the total is above the flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``packer``
     - 14,768
     - 9,000
   * - ``step_unit``
     - 14,749
     - 4,000
   * - ``range_tracker``
     - 12,396
     - 7,000
   * - ``stage_buffer``
     - 10,131
     - 4,500
   * - ``oct_encode``
     - 8,561
     - 6,000
   * - ``quant_lane`` (x8)
     - 8,232
     - 7,200
   * - ``block_drain`` (sequencer)
     - 4,342
     - not planned apart
   * - ``axi_writer`` and ``desc_out``
     - 3,545
     - 2,500
   * - ``dedupe``
     - 2,280
     - 2,500
   * - ``ring_node`` and ``cfg_sync``
     - 3,546
     - 3,000
   * - ``vtx_ingest``
     - 1,964
     - 2,000
   * - ``index_store``
     - 304
     - 800
   * - Clock gates and synchronizers
     - 304
     - 500
   * - Total
     - 85,150
     - 49,000

The step unit holds the lane and header parameters of a block in 1,720
flops, and the packer keeps the index list in four 252-bit banks, which
explains most of the excess. ``LANES`` stays at 8, because six lanes would
give four cycles a vertex and the drain is scheduled for eight.

Known weaknesses of this run: the channel blockages are soft, and whether
global placement honours their density was not measured; the shift-mode
check of the flow holds the clock gates' SE at 0 instead of holding
``scan_en`` at 1 as sign-off does; and the fast-corner SRAM arcs seen by the
flow were not checked (STA-1140 on the second read of each macro library).
