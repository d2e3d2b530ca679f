r05: placement spread over the whole core
=========================================

The frozen RTL on the flow of commit 97d60b6, from synthesis, at 8
threads. Three changes from r03 and r04, each from a report of those runs:

- ``PLACE_DENSITY`` 0.40 in place of 0.62. The cells fill about 30% of the
  core outside the macros, and at 0.62 the placer had packed them into the
  middle and left the west and east edges empty, where r04's detailed
  routing then met 39,769 violations in its first pass.
- A root buffer each for the trunk and the spine. In r04 the spine's wire to
  the three channels was on the trunk's net and gave the foot a 167 ps
  input slew at SS.
- The SRAM taps are sized against the registers' arrival measured again in
  every round, since in r03 the chains moved the registers by about 40 ps.

Placement
---------

.. image:: pictures/pbc_top_placed_r05.png
   :width: 100%

The logic now covers the whole core, the west and east edges too. Timing
at SS, function mode, ideal clocks, placement parasitics
(``scripts/report_timing.tcl``)::

   worst slack max -1.1
   tns max -1.1
   worst slack min -0.2
      -1.1  u_block_drain.phase[0]$_SDFFE_PN0N_/QN   u_block_drain.g_lane[2].u_lane.stage3_difference[25]$_DFF_P_/D
       3.5  u_block_drain.phase[0]$_SDFFE_PN0N_/QN   u_block_drain.g_lane[5].u_lane.stage1_operand[23]$_SDFF_PP0_/D

against +14.9 ps in r02 at 0.62. The spread cost 16 ps on the lane control
paths from the drain's phase register, which fan out to all eight lanes.

Clock tree
----------

Below the foot the spread tree reaches the registers later::

   Clock: clk registers arrive at 530.9 ps mean, 472.4 to 571.6 ps

against 441.8 ps, 402.0 to 486.8 ps on r03's placement, both at SS with
placement parasitics and before the SRAM taps. The sinks now span the full
width of the core, so the tree's wires are longer. The spread of 99 ps is
close to r03's 85 ps. Spreading the logic therefore trades about 90 ps of
insertion for routability, which the clock target cannot afford with this
tree. A tree with fewer, stronger levels is needed either way.

The tap sizing, which now measures all 12,693 register clock pins in
every round, had not finished after 25 minutes, where r03's sizing took
about 5. The run was stopped there with the working session, so r05 has
no tap figures, no timing after the tree and no global routing. Measuring
the registers of each SRAM group's own channel, rather than all of them,
would keep the rounds short.

Not run: the SRAM taps to the end, timing repair after the tree, global
and detailed routing, and everything after.
