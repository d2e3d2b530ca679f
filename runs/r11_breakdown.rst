r11 breakdown: where the area and power of release 1.0 go
==========================================================

The release 1.0 database (run r11, commit 7781475) taken apart with ``make
breakdown`` (``scripts/breakdown_hold.py`` on the final netlist,
``scripts/breakdown_power.py`` on the release sign-off run's power folder)
and ``make hold-estimate`` (``scripts/hold_estimate.tcl``) on the release
sign-off run's extracted parasitics. No stage ran. Every total below equals
the sign-off report's: 14,353 hold buffers of 1,046.33 um2 in 12,604.51 um2
of standard cells (8.30%), and 169.373 mW.

Hold buffers
------------

A buffer's class is the first of the table that fits, found by following its
chain through hold buffers and combinational cells to the registers, macros
and ports it reaches.

=================================  ======  ========  ========  ========
Class                              Count   um2       Of holds  Of cells
=================================  ======  ========  ========  ========
Scan inputs in shift               11,985  873.71    83.5%     6.93%
\  scan inputs only                8,830   643.71    61.5%     5.11%
\  scan inputs and function logic  3,155   230.00    22.0%     1.82%
Input ports                        289     21.07     2.0%      0.17%
SRAM inputs                        1,165   84.93     8.1%      0.67%
\  stage buffer, beat 0            502     36.60     3.5%      0.29%
\  stage buffer, beat 1            299     21.80     2.1%      0.17%
\  stage buffer, beat 2            162     11.81     1.1%      0.09%
\  index register files            111     8.09      0.8%      0.06%
\  dedupe tag RAMs                 91      6.63      0.6%      0.05%
Output ports                       0       0         0         0
Register to register, function     914     66.63     6.4%      0.53%
=================================  ======  ========  ========  ========

The scan links carry almost all of it. Of the 13,343 links from flop to flop,
7,975 join flops below different local clock drivers (gate copies or group
buffers) and carry 8,881 buffers; the 5,368 links under one driver carry
3,058. The worst shift hold path at FF shows why (sign-off, shift, FF)::

   clk_group_50/Y (BUFx4f_ASAP7_75t_SL)        0.1775 ^  launch
   u_dedupe.read_q[2][32]$_DFF_P_/QN           0.2063 v
   hold17537/Y (BUFx2_ASAP7_75t_L)             0.2193 v
   u_dedupe.read_q[2][31]$_DFF_P_/SI           0.2194 v
   clk_group_48/Y ... /CLK                     0.2085 ^  capture, 31 ps later
   clock uncertainty 8.0, library hold time 4.6  slack 5.5 ps (MET)

The placement stage stitches the chains by location, before the groups
exist, so most neighbours hang from different drivers some 30 ps apart at
FF. And where two flops share a driver, 29 ps of clock to output less 4.6 ps
of SI hold and 8 ps of uncertainty leaves about 16 ps, under the clock
stage's 20 ps margin, so those links got a buffer too.

The margin was set from r06, before the ECO stage existed. Timed both ways on
the same r11 netlist, the flow's placement estimate (clock wires on M5) was
kinder than the extraction by these amounts over the endpoints within 40 ps
of a hold miss:

======  =========  =======  ===============  ===============  =======
Corner  Endpoints  Mean ps  99th pct, ps     99.9th pct, ps   Max ps
======  =========  =======  ===============  ===============  =======
FF      21,231     0.8      15.2             28.1             32.4
SS      351        4.0      22.8             27.7             29.2
======  =========  =======  ===============  ===============  =======

Over the 13,350 SI pins alone at FF the gap was 0.6 ps on average and 12.2 ps
at the 99th percentile. Global routing (10 ps) and the ECO stage (5 ps, on
extracted parasitics) repair again behind the clock stage.

Power
-----

=========================  ======
Sign-off group             mW
=========================  ======
Macros                     140.31
Combinational              11.84
Clock network              9.58
Sequential                 7.64
All                        169.37
=========================  ======

The macro figure holds 84.0 mW of the limits' estimates (6 mW for each of the
12 64x256 and 2 mW for each of the other six) and 56.31 mW of the macros' own
Liberty power, 53.9 mW of it on the 20 SRAM clock pins. The kit's models
charge 1.345 pJ on each edge of the clock pin whatever the enable does, and
no SRAM clock was gated. On the workload the enables were high on 10 to 15%
of cycles at each 64x256, 25% at each tag RAM, and 1.7% (read) and 3.4%
(write) at each register file.

=========================  ========  ===========  ========  ======
Macro                      Count     Liberty mW   Estimate  All mW
=========================  ========  ===========  ========  ======
fakeram7_64x256            12        33.99        72.0      105.99
fakeram_32x46              4         11.30        8.0       19.30
fakeregfile_128x64         2         11.02        4.0       15.02
=========================  ========  ===========  ========  ======

By unit, with each macro and its estimate in its unit (the seven smaller units
are u_vtx_ingest, u_axi_writer, u_range_tracker, u_cfg_sync, u_desc_out,
u_ring_node and the reset synchronizers):

=======================================  =======  ======
Unit                                     Cells    mW
=======================================  =======  ======
u_stage_buffer                           1,692    107.11
u_dedupe                                 594      20.02
u_index_store                            141      15.09
Synthesized cells without a unit name    58,516   7.45
Clock network without a unit name        1,059    6.91
u_block_drain                            8,333    6.25
Repair buffers and clones                5,018    3.09
Hold buffers                             14,353   0.94
Seven smaller units                      3,881    2.15
Port buffers                             732      0.37
=======================================  =======  ======

The clock network by level, from sign-off's clock group (9.58 mW), with the
register clock pins beside it:

==================================================  ======  ======
Level                                               Cells   mW
==================================================  ======  ======
Root buffers (trunk and spine)                      2       0.06
Spine and trunk: tree buffers, taps, dummy loads    159     2.95
Clock gate copies                                   1,126   2.67
Leaf: pad buffers ``clk_pad_*``                     720     2.84
Leaf: group buffers ``clk_group_*`` and one split   178     1.06
Register clock pins (estimate, in sequential)       13,356  5.19
==================================================  ======  ======

Sign-off gives each register's internal power as one figure, so the clock
pins' part is estimated from the Liberty clock-pin tables, weighed by the
workload's pin probabilities and the clock pin's toggle density. On the 844
registers whose other pins never toggle, where sign-off's figure is the
clock pin's alone, the estimate lies within 0.2 to 2.7% of it.

1,521 of the 13,356 registers (11.4%) hang from group buffers with no clock
gate above them; their clock pins take about 1.85 mW against 3.30 mW for the
gated ones. By unit: u_dedupe 542 (all of it), u_axi_writer 280 (52%),
u_block_drain 264 (3.5%), u_cfg_sync 238 (50%, the transfer words, kept off
the gates by review finding S4), u_vtx_ingest 84 (18%), u_index_store 53
(all), u_desc_out 40 (9.5%), u_stage_buffer 18, the core reset synchronizer
2. Another 291 registers, on ``ring_clk``, hang from its tree buffers.

What follows for 1.1
--------------------

* The SRAM clock pins are the largest single item, and gating each with its
  own enable removes about 47 mW at the workload's duties.
* The scan links hold 84% of the hold buffers: the chains are stitched again
  after the tree, by clock group, and the clock stage's hold margin goes to
  15 ps from the gap measured above.
* The SRAM inputs hold 1,165 buffers (0.67% of the cell area), and the
  register-to-register class 914. Neither needs an architectural change to
  meet 4%.
* The clock pad buffers (720 cells, 2.84 mW) and the ungated registers
  (about 1.85 mW at their clock pins) are smaller items, left as they are.
