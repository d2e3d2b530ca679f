r06: SLVT clock path, routing, GDS and a whole sign-off run
============================================================

The placed database of r05 (placement density 0.40, RTL of commit e56d38d)
through the clock stage, global routing, detailed routing, the timing ECO
stage and the final stage, at 8 threads, then ``make signoff``. Flow of
commits c538230 (clock) and 7d2b28d (ECO stage).

Changes from r05
----------------

Each comes from a report of r05 or of a trial on its placement:

- The spine's root buffer is added after the tree. With both root buffers
  on ``clk``, the tree builder saw two loads, put a buffer of its own on
  ``clk`` and left the spine root's input unclocked. The first try of the
  clock stage stopped there::

     Error: cts.tcl, 90 Clock: no rising clock arrival at u_dedupe.g_way[0].u_ram.u_macro/clk

  With one load, the builder skips ``clk`` as before
  (``CTS-0041 Net "clk" has 1 sinks``), and the registers were reached at
  487.0 ps mean at SS, not 530.9 ps.
- The whole clock path is SLVT: the two roots, the foot, the 499 clock
  gates, the tree's BUFx12 and the SRAM taps. A trial tree on the same
  placement, stopped after the tree builder, gave::

     LVT:  Clock: clk registers arrive at 487.0 ps mean, 428.5 to 527.6 ps
     SLVT: TRIAL: clk registers arrive at 414.5 ps mean, 370.5 to 451.3 ps

- The tap rounds measure every 16th register (793 of 12,693) and offset
  that sample's mean by the whole mean measured once (0.3 ps apart). The
  rounds took about four minutes in place of more than 25.

Clock stage
-----------

The clock stage took 16 minutes::

   Clock: 137 clock gates resized to ICGx4
   Clock: 362 clock gate copies added
   Clock: root at (169.6, 167.5), foot at (169.6, 73.8), 1987 sinks below the foot
   Clock: clk registers arrive at 414.5 ps mean, 370.5 to 451.3 ps
   Clock: tap dedupe  12 stages, 4 SRAM clock pins at 378.9 ps (target 384.3)
   Clock: tap index   13 stages, 4 SRAM clock pins at 386.7 ps (target 384.3)
   Clock: tap stage0  14 stages, 4 SRAM clock pins at 379.5 ps (target 384.3)
   Clock: tap stage1  15 stages, 4 SRAM clock pins at 379.8 ps (target 384.3)
   Clock: tap stage2  14 stages, 4 SRAM clock pins at 379.2 ps (target 384.3)
   Clock: after the taps, clk registers arrive at 424.4 ps mean, 376.1 to 461.3 ps

Repair after the tree met setup (+0.05 ps at its last iteration) and
inserted 6,052 hold buffers, nearly all at scan inputs, since the flow
leaves ``scan_en`` free.

``make measure`` on the clocked database (``PARASITICS=placement``, clock
wires estimated on M5), against r03:

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (LVT)
     - r06 (SLVT)
     - Target
   * - clk insertion SS / TT / FF (ps)
     - 530 / 406 / 334
     - 461.3 / 370.9 / 321.8
     - 350
   * - clk skew SS / TT / FF (ps)
     - 140 / 115 / 100
     - 85.3 / 83.6 / 82.7
     - 80
   * - SRAM clock against the flop mean, SS (ps)
     - -72
     - -38.9
     - about -40
   * - ring_clk insertion and skew, SS (ps)
     - 337 and not given
     - 283.5 and 25.5
     - report only
   * - hold buffers (share of cell area)
     - 3.64%
     - 3.62% (6,052 cells)
     - under 10%
   * - SLVT share of cells
     - not measured
     - 8.41% (7,330 of 87,182)
     - at most 32%

The latest register is ``u_dedupe.victim[19][1]`` at every corner. The
insertion target is met at FF and missed by 21 ps at TT and 111 ps at SS;
the skew target is missed by 3 to 5 ps.

Global routing
--------------

Global routing took 27 minutes with its repairs, and left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              971522        394976           40.66%             0 /  0 /  0
   M3             1308393        492039           37.61%             0 /  0 /  0
   M4             1010021        265980           26.33%             0 /  0 /  0
   M5             1174297        147792           12.59%             0 /  0 /  0
   M6              936101        133606           14.27%             0 /  0 /  0
   M7              999720         28052            2.81%             0 /  0 /  0
   Total          6400054       1462445           22.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 996648 um

The spread placement has 20% more demand than r04's at 0.62. Repair
inserted 70 buffers for 28 slew violations, met setup again (186 endpoints
at -59.5 ps at first, +0.10 ps at the end) and added 781 hold buffers. No
antenna violation. ``signoff run --early`` on this database passed lock,
placement, constrained, exceptions and sdc.

Detailed routing
----------------

Detailed routing started at 05:42 with 8 threads, 28 to 36 GB. The spread
placement did not shorten it: its first pass took 59 minutes against r04's
63, and left 35,316 violations against 39,769, again mostly end-of-line
keep-out and rechecks on M2, which point at pin access in the rows::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    431      0    392      0    249      0     30      0
   EOL                  0      0   1659      0    175      0    132      0     42      0      5      0      2
   Metal Spacing      112      0    671      0   1357      0    733      0    240      0     28      0      5
   Recheck             20      0   5235      0   2870      0   1582      0    105      0     13      0      2
   Short                0      1   2778     71    849     36   1331     74    697     64    170      3      4
   eolKeepOut           0      0   8880      0    853      0   1731      0   1477      0    195      0     12

The passes then went as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - 1
     - 59
     - 35,316
   * - 2
     - 78
     - 3,432
   * - 3
     - 49
     - 1,899
   * - 4
     - 19
     - 45
   * - 5 to 8
     - 4
     - 3, 2, 2, 0

The whole detailed routing step took 3 hours 30 minutes (26.6 CPU hours),
with a peak of 35.8 GB, and ended with no violation. Total wire length
843,776 um. The flow's antenna check found no violation. Filler cells took
22 seconds.

Final stage
-----------

The final stage took 11 minutes. Its own report, with the SPEF read once
for both corners, gave +4.80 ps of setup slack at SS, no TNS, and -4.73 ps
of hold at BC on ``vtx_data[30]``. Design area 31,947 um2, 57% of the
core with the macros.

.. image:: pictures/pbc_top_routed_r06.png
   :width: 100%

The routed block (``make image-6_final``): the staged SRAM columns in the
north, with their channels, the dedupe and index SRAMs at the west and
east edges, and the logic over the south band.

Whole sign-off run
------------------

``signoff run signoff/pbc_top.toml -j 10 --record`` on the final database,
from 09:31 to 10:00 (29 minutes). Its verdict::

   SIGNOFF FAIL pbc_top (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- pass: lock, size, placement, structure, design, bench, grid, coverage,
  equiv, crossings, parasitics, corners, lvs, power, macros, gatesim,
  exceptions, constrained, sdc, routing, rtl, drc and goals. drc ran the
  deck on 116 of the die's 578 windows and did not judge 48,311 markers in
  16 rules that stock blocks break too (its own notes). lvs traced metal
  and vias to the cells' pins, since the kit has no LVS deck.
- N/A: frozen, rebuilt, antenna (the kit has no antenna rules), levels,
  faults, and record, which wrote its 16 figures to ``runs/signoff.csv``
  for later runs to be compared with.
- fail, each a row in ``signoff/pending``::

     FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 10 pins over; worst place13333/A 0.3933 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place13333/A 0.3251 ns (at most 0.32)
     FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003123 ns (at least 0), vtx_data[30] to u_vtx_ingest.beat_data[30]$_DFF_P_/D; 5 of 30736 endpoints miss
     FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.2291 % (at most 3), 64.6 mV at u_dedupe.g_way[1].u_ram.u_macro (59.475, 69.024)
           fail drop/VSS: 11.082 % (at most 3), 77.6 mV at u_dedupe.g_way[2].u_ram.u_macro (53.395, 57.792)
     FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.372 ps (at most 60), u_block_drain.g_lane[4].u_lane.field[1]$_SDFF_PP0_/CLK; 4 of 13356 pins over

  The shift mode fails the same items as func.
- open: mutants, 24 of 30 as before, already in ``signoff/pending``.

Sign-off figures: power 170 mW, wire length 843,780 um, cell area
12,252 um2.

The worst path of each report that sign-off wrote
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; the files hold the
worst paths of each group, so a mode's setup line can be a max-delay
path)::

   func  SS setup     +4.8 ps  u_block_drain.phase[0]$_SDFFE_PN0N_ -> u_block_drain.g_lane[3].u_lane.stage1_operand[23]$_SDFF_PP0_
   func  SS hold     +15.4 ps  u_cfg_sync.config_word[80]$_DFFE_PP_ -> u_ring_node.committed_config[67]$_SDFF_PN1_
   func  TT setup   +144.2 ps  axi_bvalid -> u_desc_out.g_queue[0].u_queue_gate.u_icg
   func  TT hold      +6.6 ps  vtx_data[30] -> u_vtx_ingest.beat_data[30]$_DFF_P_
   func  FF setup   +203.4 ps  axi_bvalid -> u_desc_out.g_queue[0].u_queue_gate.u_icg
   func  FF hold      -3.1 ps  vtx_data[30] -> u_vtx_ingest.beat_data[30]$_DFF_P_
   shift SS setup   +483.2 ps  rst_n -> u_core_reset_sync.u_stage2
   shift SS hold     +15.4 ps  u_cfg_sync.config_word[80]$_DFFE_PP_ -> u_ring_node.committed_config[67]$_SDFF_PN1_
   shift TT setup   +601.0 ps  rst_n -> u_core_reset_sync.u_stage2
   shift TT hold      +6.6 ps  vtx_data[30] -> u_vtx_ingest.beat_data[30]$_DFF_P_
   shift FF setup   +665.8 ps  rst_n -> u_core_reset_sync.u_stage2
   shift FF hold      -3.1 ps  vtx_data[30] -> u_vtx_ingest.beat_data[30]$_DFF_P_

Setup closes at every corner in both modes, with +4.8 ps at SS on the
drain's phase register into the lanes, the path that r05 named. Hold
misses by 3.1 ps at FF on five vertex inputs: the flow's final report read
the same path at -4.7 ps, so the flow's repair at global routing, which
read it within its 10 ps margin, was optimistic there.

Own checks on the final netlist and database
--------------------------------------------

Run beside the sign-off command, with the same targets that
``make signoff`` runs:

- ``scan-sim``: all eight chains shift as traced (1,669 flops each, 1,668
  with one lockup latch on chain 7); ``test-scan-sim`` failed on both bad
  netlists, as it must.
- ``xprop-sim``: 7 control and 3 constant outputs known after the resets;
  ``test-xprop-sim`` failed on the unreset ``vtx_ready`` flop, as it must.
- ``measure`` (parasitics extracted from the routing): 6 targets met, 5
  failed. ``test-measure`` was not run in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - clk insertion (ps)
     - 457.8
     - 362.5
     - 315.6
     - 350
   * - clk skew over flops and SRAM pins (ps)
     - 91.2
     - 84.3
     - 85.8
     - 80
   * - SRAM clock against the flop mean (ps)
     - -37.8
     - -38.1
     - -38.1
     - about -40
   * - ring_clk insertion and skew (ps)
     - 259.4 and 34.3
     - 197.3 and 27.0
     - 166.6 and 24.0
     - report only

Hold buffers 4.07% of cell area (6,833 cells), SLVT 8.41% of cells (7,405
of 88,043), starting utilization 53.94%, header deadline 21 cycles.

Diagnosis and next steps
------------------------

- IR drop is the largest miss, at three to four times the limit, with its
  worst points at the dedupe SRAMs at the west edge. The drop map has not
  been read yet; the grid over and beside the west SRAMs, and the feed
  points there, are the first things to check.
- The hold and slew misses are few and small: the ECO stage
  (``make eco``) repairs them against extracted parasitics, then the final
  stage and sign-off run again.
- The clock is 8 to 108 ps over its insertion target at TT and SS and 4 to
  11 ps over its skew target. The registers behind clock gates sit two
  buffer levels below each gate copy, and the tree builder delays the
  other branches to match. Driving each gate copy's registers without a
  tree below it is the next structural change.
- Detailed routing took 3.5 hours, mostly in its first three passes on M2
  pin access. The spread placement did not shorten it.
