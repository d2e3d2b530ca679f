r09: narrower M7 straps, the mixed leaf buffer, and the chain from the floorplan
===============================================================================

The whole chain from the floorplan on, on the committed flow: the power grid
with M7 straps within the kit's width rule, the clock stage's nets named
apart from its buffers, and a clock-stage fix that this run's placement
called for. Synthesis was not run again (its inputs did not change). The RTL
is unchanged (frozen at e56d38d). All stages ran at 8 threads.

The M7 width rule
-----------------

The whole sign-off run of r08 failed drc with 125 markers of ``M7.W.2``:
M7 is at most 0.64 um wide, and the r07 grid's M7 straps were 1.088 um. The
grid (``flow/pbc_top/pdn.tcl``, commit 7ae8268) now has twice as many M7
straps of 0.544 um, at a 2.7 um pitch in place of 5.4 um, so that M7 keeps
the same metal. The other layers, the via spacings and the 30 um M9 feed
pitch are as in r07.

``make grid-trial`` on the r08 placed database, with the instance power of
the r08 sign-off run, builds each grid in place of the database's own and
solves it with the kit's sheet and cut resistances. It is an estimate for
comparing grids; the r08 grid read 0.18 points kinder on VDD than sign-off
did on the routed database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r08: M7 1.088 um at 5.4 um
     - 1.33%
     - 1.78%
   * - r09: M7 0.544 um at 2.7 um
     - 1.62%
     - 1.36%
   * - r08, sign-off on the routed database
     - 1.51%
     - 1.73%

The VDD and VSS straps now alternate every 1.35 um instead of every 2.7 um,
which moves the first VDD strap next to the dedupe SRAMs. pdngen warns
(``PDN-0110``) at 22 points where an M7 strap overlaps the end of an M6
strap by only 24 nm and gets no via; the r08 grid had none. Both rails stay
well within the 3% limit.

The clock stage on the new placement
------------------------------------

The grid change reached the placer: of the 84,081 instances that the r07
and r09 placed databases share, 77,472 stand elsewhere (median move
2.2 um). The first clock stage on the r09 placement, unchanged from r08
but for the net names, left the registers far apart (excerpt)::

   Clock: clk leaves round 0, 47 units from 189.0 to 328.8 ps, reference 300.1 ps, stage 20.0 ps
   Clock: clk drivers round 1, 1258 units from 244.7 to 362.3 ps, reference 317.0 ps, stage 7.8 ps
   Clock: 920 pad buffers below the tree of clk
   Clock: after the taps, clk registers arrive at 317.4 ps mean, 261.5 to 365.0 ps

``make clock-breakdown`` on that database (SS, placement parasitics) gave
the latest register's path::

   cell                            master                  wire_in     cell   arrival
   clkbuf_0_clk_trunk              BUFx16f_ASAP7_75t_SL       26.1     28.9      79.7
   clk_pad_19                      BUFx4f_ASAP7_75t_SL         0.2     24.2     129.9
   clk_pad_50                      BUFx4f_ASAP7_75t_SL         0.2     15.6     145.7
   clk_pad_81                      BUFx4f_ASAP7_75t_SL         0.3     16.2     162.0
   clkbuf_2_1_0_clk_trunk          BUFx16f_ASAP7_75t_SL        8.3     22.0     184.4
   max_length15413                 BUFx16f_ASAP7_75t_SL       36.9     24.6     217.4
   clkbuf_leaf_9_clk_trunk         BUFx16f_ASAP7_75t_SL       20.0     50.8     305.1
   u_stage_buffer.g_cluster[0].u_write_gate.u_icg_copy23   ICGx4_ASAP7_75t_SL   1.1   38.9   363.9

The tree builder had left ``clkbuf_2_1_0`` driving some group drivers
directly, one level early, and, through a buffer that it added on a long
wire (``max_length15413``), the leaf buffer ``clkbuf_leaf_9`` below. The
leaf round measured ``clkbuf_2_1_0`` by its own drivers alone, found it
111 ps early (189.0 ps), and padded its input three times, which delayed
the whole deeper branch by 56 ps: the latest register came to 365.0 ps,
over the 350 ps insertion limit, and the spread to 103.6 ps. In r07 the
long-wire buffer sat on a branch without drivers of its own.

Two tries on the same placement, in a build folder of their own, led to
the fix (``flow/lib/clock.tcl``, commit 0da1517):

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - pad such a buffer below itself, on its own drivers' inputs
     - stopped: one ``BUFx4f`` driving its drivers across the cluster added
       47 ps a stage, and the latest unit came to 366.2 ps in round 1
   * - 2
     - leave such buffers out of the leaf round
     - stopped: the tree builder's dummy loads counted as deeper branches,
       so 31 of 47 leaf buffers were left out; with that corrected, the
       early drivers started at 186.8 ps and the two drivers' rounds
       reached only 216.8 ps
   * - 3
     - give such a buffer's own drivers a buffer of the same master at
       their centre, the level that the tree builder left out; leave out
       of the leaf round any buffer that still feeds a deeper branch
     - kept

The kept clock stage (20 minutes), excerpt::

   Clock: 1 tree buffers split from the deeper branches they feed
   Clock: 47 leaf buffers to balance, 0 left out for the deeper branches they feed
   Clock: clk leaves round 0, 47 units from 208.3 to 328.8 ps, reference 300.2 ps, stage 20.0 ps
   Clock: clk drivers round 1, 1258 units from 264.7 to 332.6 ps, reference 310.5 ps, stage 9.3 ps
   Clock: 720 pad buffers below the tree of clk
   Clock: clk registers arrive at 297.3 ps mean, 267.5 to 333.8 ps
   Clock: after the taps, clk registers arrive at 309.3 ps mean, 277.9 to 334.8 ps

It ran in a build folder of its own while the chain's first clocked
database went on to routing; that routing was stopped, and the kept
stage's database was copied into the chain, with the stamp of the clock
stage's inputs written first so that ``make`` takes it as built from
them. ``make measure`` on it (``PARASITICS=placement``, clock wires
estimated on M5) passes all 11 of its targets:

.. list-table:: Clock targets of the r09 clock stage (ps, placement parasitics)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, flops and SRAM pins
     - SRAM pins against the flop mean
   * - SS
     - 334.8
     - 57.0
     - -12.0
   * - TT
     - 277.4
     - 62.9
     - -19.2
   * - FF
     - 249.3
     - 68.9
     - -24.7

The r07 sixth clock stage, for comparison: 339.9, 283.1 and 254.8 ps of
insertion and 61.9, 68.3 and 74.2 ps of skew. The stage has 13,181 hold
buffers (7.71% of cell area) and 6.80% SLVT cells.

Global routing
--------------

Global routing with its repairs took 30 minutes (r08: 37), with no
overflow. The scan-chain heads took 38 buffers (r08: 44). Hold repair at
the 10 ps margin found 848 endpoints (r08: 1,861) and took 944 seconds::

   [INFO RSZ-0046] Found 848 endpoints with hold violations.
       final |       0 |    1112 |            0 |    +0.3% |  10.003 |   0.000 | u_block_drain.u_packer.g_bank[0].g_slot[3].slot[39]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1112 hold buffers.
   Hold residue: 0 endpoints under the 10 ps margin

Setup repair before it ended at +0.13 ps. After legalization the flow's
report reads +0.15 ps of setup and +9.2 ps of hold, on global-routing
parasitics. Usage by layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              643881        311238           48.34%             0 /  0 /  0
   M3             1206205        488626           40.51%             0 /  0 /  0
   M4             1125804        339430           30.15%             0 /  0 /  0
   M5             1136020        156077           13.74%             0 /  0 /  0
   M6             1029237        147161           14.30%             0 /  0 /  0
   M7              669837         33823            5.05%             0 /  0 /  0
   Total          5810984       1476355           25.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1022324 um

The narrower M7 straps took 4.6% of M7's routing resource (669,837 against
702,381 in r08), and M7 carries 5.05% of it. The global-routing database
holds 14,331 hold buffers, 8.29% of the cell area, and 6.78% SLVT cells
(``scripts/measure_targets.py --only cells``).

Detailed routing
----------------

Detailed routing took 1 hour 45 minutes at 8 threads (12.8 CPU hours, peak
41.6 GB) and ended with no violation, as in r08. Violations after the first
pass, by kind and layer::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    305      0    295      0    229      0     92      0
   EOL                  0      0   1159      0    121      0     94      0     35      0     14      0      1
   Metal Spacing      139      0    486      0   1027      0    512      0    131      0     76      0     14
   Recheck             24      0   5592      0   2764      0   1498      0    161      0     62      0      9
   Short                0      1   1680     40    509     35   1251     68    657     78    209      6     65
   eolKeepOut           0      0   7515      0    568      0   1519      0   1175      0    190      0      9

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes (r09)
     - Violations after it (r09)
     - Minutes (r08)
     - Violations after it (r08)
   * - 1
     - 38
     - 30,415
     - 38
     - 29,932
   * - 2
     - 43
     - 2,607
     - 43
     - 2,504
   * - 3
     - 16
     - 1,127
     - 13
     - 1,194
   * - 4
     - 5
     - 20
     - 4
     - 24
   * - later
     - under 1
     - 0
     - under 1
     - 4, 1, 0

Total wire length 853,106 um (r08: 853,088), 936,867 vias. M7 carries
19,144 um of signal wire.

.. image:: pictures/pbc_top_routed_r09.png
   :width: 100%

The routed block before the ECO stage (``scripts/save_image.tcl`` on
``5_3_fillcell.odb``).

The ECO stage
-------------

The ECO stage (``make final``, which runs it first) took about 75 minutes:
extraction, repair, and detailed routing of the changed nets. Its own
extraction of the routed database, read at each corner, gave (flow's
figures, before and after)::

   before: worst slack max -9.4   worst slack min -5.1   tns max -9.4   tns min -6.9
   u_vtx_ingest.second_slot[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1204.2 1213.6   -9.4 (VIOLATED)

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 18 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
       final | ... |    2.441 | ... | u_dedupe.forward_entry\[22\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO: 95 nets changed

   after:  worst slack max -8.2   worst slack min 5.0    tns max -8.2   tns min 0.0
   u_vtx_ingest.second_slot[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1204.5 1212.7   -8.2 (VIOLATED)

Its detailed routing converged this time, in two full passes and two
short ones:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
     - Peak memory
   * - 1
     - 31
     - 668
     - 42.7 GB
   * - 2
     - 29
     - 48
     - 43.1 GB
   * - 3
     - under 1
     - 22
     -
   * - 4
     - under 1
     - 0
     -

Hold was repaired (worst -5.1 ps to +5.0 ps), but the one setup endpoint
was not: the repair read it as fixed by one Vt swap (+2.4 ps worst after
it), and extraction after routing gave -8.2 ps. The repair session reads
the extracted parasitics from SPEF and warned twice
``EST-0027 no estimated parasitics. Using wire load models``: a net whose
driver the repair changes loses its extracted parasitics and is then timed
with wire-load models, which here are far kinder than the routed wire. The
repair therefore judges its own setup moves on the wrong wires. The fix
belongs in ``flow/pbc_top/eco.tcl``: estimate parasitics for the changed
nets (placement or global-routing estimate) before the repair, and repair
setup with a margin that covers the gap. That needs another ECO run of
about 75 minutes and was not made in this run.

Final stage and whole sign-off
------------------------------

The final stage took 11 minutes and renamed no net: the clock stage's
names no longer clash. ``signoff run signoff/pbc_top.toml --record -j 8``
then judged the database that ``make signoff`` builds (33 minutes; the
same run as the first step of ``make signoff``, with ``--record``). The
project's own checks of ``make signoff`` ran beside it and after it::

   SIGNOFF FAIL pbc_top (not signed off): 24 passed; failed: drc, slack, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst place13233/A 0.332 ns (at most 0.32), wire30085/Y 0.3218 ns (at most 0.32)
   FAIL  slack        41 of 43 items passed
        fail setup/func/SS: -0.008186 ns (at least 0), u_dedupe.stage3_tag[7]$_DFF_P_/QN to u_vtx_ingest.second_slot[5]$_DFFE_PP_/D; 1 of 31364 endpoints miss
        fail pending/hold/*/FF: nothing fails under the pending row pbc_top:slack:hold/*/FF: remove the row
   FAIL  drc          3 of 4 items passed
        fail pending/rule/M7.W.2: nothing fails under the pending row pbc_top:drc:rule/M7.W.2: remove the row
   PASS  ir           2 of 2 items passed

drc now fails only on its stale pending row: the narrower M7 straps broke
no judged rule. The two stale rows are removed from ``signoff/pending``
and rows for the setup and slew misses added; no run has judged the list
since.

.. list-table:: Sign-off figures (sign-off's own, extracted)
   :header-rows: 1

   * - Figure
     - r08 (before the ECO, not recorded)
     - r09
   * - Setup, SS / TT / FF (ps)
     - +7.8 at SS
     - **-8.2** / +134.4 / +193.4
   * - Hold, SS / TT / FF (ps)
     - -5.2 at FF
     - +11.6 / +8.6 / +5.0
   * - Slew over 320 ps at SS
     - none
     - **2 pins** (332.0 and 321.8 ps)
   * - Clock slew (ps)
     - 42.3
     - 39.6
   * - Clock skew, sign-off's figure (ps)
     - 59.9
     - 53.2
   * - Mean clk arrival at the port registers, SS (ps)
     - 271.8
     - 274.8
   * - Static drop, VDD / VSS
     - 1.51% / 1.73%
     - 1.62% / 1.32%
   * - drc
     - 125 markers of M7.W.2
     - no judged marker
   * - Power (mW)
     - 169.1
     - 169.4
   * - Cell area (um2)
     - 12,622
     - 12,602
   * - Wire length (um)
     - 853,088
     - 852,999

The project's own checks on the final netlist and database:

.. list-table::
   :header-rows: 1

   * - Target
     - Outcome
   * - ``make scan-sim``, ``test-scan-sim``
     - pass, and the check fails on both broken netlists
   * - ``make xprop-sim``, ``test-xprop-sim``
     - pass, and the check fails on the unreset flop
   * - ``make measure``
     - MEASURE PASS, 11 targets met (below)
   * - ``make test-measure``
     - pass

``make measure`` on ``6_final.odb``, with its own extraction::

   Hold buffers                      under 10 % of cell area    8.31 % (14352 cells, 1046.9 of 12602 um2)                              pass
   SLVT share                        at most 32 % of cells      6.78 % (6397 of 94299 cells)                                           pass
   clk insertion, SS                 at most 350 ps             323.2 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, SS                      at most 80 ps              50.0 ps (273.3 to 323.2 over 12673 flops and 20 SRAM pins, extracted)  pass
   clk insertion, TT                 at most 350 ps             271.2 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, TT                      at most 80 ps              60.9 ps (210.3 to 271.2 over 12673 flops and 20 SRAM pins, extracted)  pass
   clk insertion, FF                 at most 350 ps             246.7 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, FF                      at most 80 ps              70.9 ps (175.7 to 246.7 over 12673 flops and 20 SRAM pins, extracted)  pass
   ring_clk insertion and skew, SS   report only                227.4 ps and 57.0 ps over 682 flops                                    report

Clock insertion and skew meet their limits at every corner on the routed
and extracted database for the first time (r06: 457.8 ps and 91.2 ps at
SS). ``make views`` and ``make test-views`` were started after the sign-off
run; their outcome is not part of this record.

Open after r09
--------------

- Setup at SS on one endpoint and slew on two pins, both left by the ECO
  stage's repair on wire-load parasitics (see the ECO stage above).
- The pending list after the row changes has not been judged by a run.
- Mutants: 24 of 30, as before.
