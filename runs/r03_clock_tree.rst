r03: clock structure and tree
=============================

The placed database of r02 (same RTL and floorplan, commit 5ffe414 and
after) through the clock stage. ``flow/pbc_top/clock_tree.tcl`` builds the
root buffer under the ``clk`` pin, the spine, the trunk down the beat 1
channel and the foot buffer under the staged band, and takes the 20 SRAM
clock pins off the net. The tree builder then balances every register and
clock gate below the foot with BUFx12. ``flow/pbc_top/clock.tcl`` hangs the
SRAM groups on buffer chains from the spine and repairs timing against the
propagated tree.

Trial trees
-----------

Six trial trees were built from the same placed database, each in a run of
its own with only a report after the tree. The figures are the rising-edge
arrivals at the 12,673 register clock pins of ``clk``, at SS with
placement parasitics and the clock wires estimated on M5, before the SRAM
taps and before timing repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Delay buffers
   * - a
     - stock tree below the foot, ICGx1 gates
     - 532
     - 466
     - 639
     - 173
     - 105
   * - b
     - a with ``-no_insertion_delay``
     - 488
     - 298
     - 638
     - 340
     - 0
   * - c
     - gates resized to ICGx4
     - 446
     - 390
     - 526
     - 136
     - 68
   * - d
     - c with BUFx12, BUFx16f and BUFx24, clusters of 30 within 60 um
     - 450
     - 376
     - 531
     - 155
     - 62
   * - e
     - c with ``-balance_levels``
     - 446
     - 390
     - 526
     - 136
     - 68
   * - f
     - c with each gate copied per local group of at most 32 registers
     - 442
     - 402
     - 487
     - 85
     - 55

In trial a the latest register sat behind the step unit's pipeline gate,
which serves about 400 registers::

   clk_trunk_foot/Y (BUFx24)                                   91.6
   clkbuf_leaf_157_clk_trunk/Y (BUFx12)                       328.9
   u_block_drain.u_step_unit.u_pipe_gate.u_icg/GCLK (ICGx1)   420.2
   clkbuf_leaf_4_u_block_drain.u_step_unit.pipe_clk/Y         635.1
   u_block_drain.u_step_unit.stage1_significand_min[19]/CLK   637.8

The ICGx1 takes 91 ps into the root buffer of its branch, and a branch of
400 registers takes four more levels. The tree builder's latency balancing
then delayed every other branch towards that one, with 95 delay buffers, so
that the whole tree moved to a mean of 532 ps. Without the balancing (b)
the spread doubled. Stronger gates (c) took 90 ps off the deep branches,
and copies of each gate for local groups (f) gave every gated branch the
same shape, which halved the spread. Wider buffers and larger clusters (d)
and level balancing (e) changed nothing that mattered. Trial f is the
structure that the flow now builds.

Trial f's latest and earliest registers::

   clk_trunk_foot/Y (BUFx24)                                               92.8
   clkbuf_leaf_44_clk_trunk/Y (BUFx12), after four delay buffers          407.4
   u_block_drain.u_oct_encode.g_entry[1].u_entry_gate.u_icg/GCLK (ICGx4)  431.7
   u_block_drain.u_oct_encode.g_entry[1].entry_value[23]/CLK              486.8

   clkbuf_leaf_75_clk_trunk/Y (BUFx12)                                    301.2
   u_block_drain.g_lane[4].u_lane.u_gate.u_icg_copy3/GCLK (ICGx4)         329.3
   u_block_drain.g_lane[4].u_lane.field[7]/CLK                            402.0

The foot is reached at 93 ps, and each BUFx12 level costs 30 to 40 ps at
SS. Six levels of the main tree, a gate and two levels of its branch put
the registers near 440 ps, so the insertion target of 350 ps is out of
reach of this structure at SS. A tree of fewer, stronger levels, or gates
placed higher in the tree, would be needed.

The first build of the SRAM taps read the falling edge's arrival at the
register pins (500 ps later) and set out to build chains of some 45
stages. The run was stopped, and ``clock_arrival_ps`` now takes the rising
edge alone.

The built tree
--------------

The clock stage of commit 7d63e4a on the r02 placement, at 8 threads,
took 17 minutes. It resized the 137 gates, added 362 gate copies, and
sized the SRAM taps at 10 to 13 stages::

   Clock: clk registers arrive at 441.8 ps mean, 402.0 to 486.8 ps
   Clock: tap dedupe  10 stages, 4 SRAM clock pins at 410.4 ps (target 401.8)
   Clock: tap index   10 stages, 4 SRAM clock pins at 402.8 ps (target 401.8)
   Clock: tap stage0  12 stages, 4 SRAM clock pins at 408.7 ps (target 401.8)
   Clock: tap stage1  13 stages, 4 SRAM clock pins at 410.4 ps (target 401.8)
   Clock: tap stage2  12 stages, 4 SRAM clock pins at 408.1 ps (target 401.8)
   Clock: after the taps, clk registers arrive at 484.8 ps mean, 390.1 to 529.8 ps

The chain heads load the spine with wire to all three channels, which
slowed the root and moved every register about 40 ps later. The taps were
sized against the registers' arrivals from before the chains, so the
SRAMs are clocked about 75 ps ahead of the registers' mean at SS, not the
planned 40. The fix is to measure the registers again in each round of the
tap sizing. It was not applied to this run.

The first attempt at this stage also timed the setup of ``scan_en`` at the
function period, since the flow leaves it free for hold repair, and found
9,750 failing endpoints on its fanout. That run was stopped.
``flow/pbc_top/repair.sdc`` now drops that one setup check in the flow.
Shift mode signs it off at its own period.

Timing repair after the tree then met setup with 7 buffers and 33
resized cells, and inserted 6,056 hold buffers for 4,020 endpoints (1.4%
of the design area), most of them on scan shift paths.

Clock arrivals of ``clk`` at each corner on the clocked database, with
placement parasitics, in sessions of one corner each. The registers here
include the SRAM clock pins, which OpenSTA counts among them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ps)
     - Register range (ps)
     - SRAM pins (ps)
     - Insertion (ps)
     - Spread (ps)
     - ``ring_clk`` range (ps)
   * - SS
     - 485
     - 390 to 530
     - 390 to 423
     - 530
     - 140
     - 287 to 337
   * - TT
     - 373
     - 290 to 406
     - 290 to 317
     - 406
     - 115
     - 209 to 256
   * - FF
     - 308
     - 234 to 334
     - 234 to 258
     - 334
     - 100
     - 165 to 211

The targets (350 ps of insertion and 80 ps of skew over registers and SRAM
pins) are missed at every corner but for insertion at FF. Timing at the
clocked stage, from ``scripts/report_timing.tcl`` with placement
parasitics::

   SS  worst setup slack  +1.9 ps, TNS 0, worst hold slack +3.5 ps
   FF  worst setup slack +209.3 ps, TNS 0, worst hold slack +4.4 ps
