r16: the mended write address and STATUS, built from the RTL
=============================================================

``make final`` from a fresh clone into an empty build folder at 8
threads. The clone was taken at commit 6207c01 with ``design.json`` as
commit 0554278 has it, and moved to 0554278 during placement; the commits
between change only documents and bench cases, so every stage's inputs
are 0554278's. The ECO stage ran again at 67d316f and at 0604652 after it
stopped (see ECO); every stage before it stood. Then ``signoff run
--record`` and ``signoff run --release`` on the final database, from a
second clone at 0604652 with the lock beside it, and the project's own
checks (``scan-sim``, ``xprop-sim``, ``measure``, ``views`` and their
``test-`` targets) in the run's clone. ``make signoff``'s own sign-off
step did not run, since the record run is the same whole sign-off.

Every sign-off check passes but mutants, the pending row, as in release
1.0 and r15: setup +20.7 ps and hold +0.7 ps (sign-off), power 120.0 mW,
cell area 11,859 um2, drop 1.02% and 0.78% against the block's 1.8%.
``make measure`` meets all eleven of its targets: clk insertion 347.9 ps
at SS, skew 69.3, 69.9 and 72.1 ps at SS, TT and FF, and hold buffers
2.99% of the cell area. The ECO stopped three times before it ran, and its
setup repair now only resizes and swaps thresholds (see ECO).

Changes against r15
-------------------

* RTL, commit 588ae65: three faults that show at the ports with legal
  input are mended in ``axi_writer`` and ``cfg_sync`` (see the commit
  message for each fault's cause). A block that takes a restart moves the
  write address, so that a held block keeps its place; the write address
  carries bit 35 of the beat address, so that a block placed at 2^40 bytes
  is held; and STATUS shows sequence 0 after a ring reset until a status
  word loaded after the arrival of a copy sent since comes back. The
  reference model and the case generator follow; the new run ``address``
  and the last section of ``resets`` fail on the RTL before the mend
  (commit 0554278).
* Flow, commit 1a6c8f7: hold repair at the clock stage, global routing and
  the ECO may use the kit's HB hold buffers (``flow/lib/hold.tcl``). r15
  tried it only through global routing on its own placed database.
* Limits, commit 6207c01: the static drop limit is the block's 1.8% share
  of the 3% per rail (``ir_drop_pct = 1.8``).
* ECO, commits 67d316f and 0604652, during this run (see ECO): no clock
  gate is split, and setup repair only resizes and swaps thresholds.

Synthesis to global routing
---------------------------

Synthesis gives 77,324 cells and 18 macros (r15: 77,546). Placement is not
comparable with r15's, since the netlist changed. The clock stage built the
tree as in r15, with its SRAM taps 5 to 8 stages long and 4.9 ps before to
5.3 ps after their 320.2 ps target::

   Clock: tap dedupe   5 stages, 4 SRAM clock pins at 317.1 ps (target 320.2)
   Clock: tap index    5 stages, 4 SRAM clock pins at 315.1 ps (target 320.2)
   Clock: tap stage0   8 stages, 4 SRAM clock pins at 325.5 ps (target 320.2)
   Clock: tap stage1   8 stages, 4 SRAM clock pins at 318.4 ps (target 320.2)
   Clock: tap stage2   8 stages, 4 SRAM clock pins at 324.8 ps (target 320.2)

Its hold repair, with the HB hold buffers in use, put in 3,172 hold buffers
(r15: 6,378 BUFx2), close to the 3,245 of the trial on r15's placed
database. Global routing had no overflow (M2 48.3% used, M3 41.5%, M4
29.7%; 1,015,535 um). Its setup repair started from 219 endpoints at
-66.1 ps and ended at +0.2 ps; hold repair put in 9 buffers.

Detailed routing
----------------

30,750 violations after the first pass, then 2,430, 1,083, 25, 2 and 0:
clean after six passes, in 59.7 minutes at 8 threads with a peak of
40.7 GB; 855,623 um of wire and 892,665 vias.

ECO
---

The routed database read setup +1.7 ps and hold -1.4 ps (flow, extracted,
corners WC and BC), and the clock's spread extracted was 270.0 to 347.3 ps
at SS (77.2 ps). The ECO's first start split eleven late clock gates as
r15's had split three, and its setup repair stopped at its first move::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The second start, with no gate split (commit 67d316f: r15 had shown the
kept half of a split gate later once routed than the whole gate), stopped
at the same place, just after the repair had cloned a gate on the path to
``u_vtx_ingest.beat_data[89]``; the third, with gate cloning off, stopped
just after a buffer on that path. A move that splits a routed net under
incremental global routing needs the net's route to end at each of its
pins, and this net's did not. r15's ECO had repaired setup by sizing
alone, so commit 0604652 limits the ECO's setup repair to resizing and
threshold swaps. Each start repeated the extraction and the ECO from the
router's database; nothing before the ECO ran again.

The fourth start put 13 clock pads below early group drivers, 16 slew
buffers in 12 nets, resized 26 cells (2 up, 24 to another threshold) and
put in 8 hold buffers for 24 hold endpoints; 170 nets changed and routed
clean in four passes (614, 43, 25, 0 violations). On the placement
estimate of the changed nets the worst setup path read -22.8 ps
(``u_dedupe.stage3_tag[1]`` to ``u_dedupe.forward_entry[4]``); on the
extraction of their routing no path reads under +15.8 ps
(``u_vtx_ingest.accept_triangles[5]``)::

   ECO: after repair, changed nets on their placement estimate
   worst slack max -22.8
   worst slack min 5.3
   ...
   worst slack max 15.8
   worst slack min 0.7
   ECO round 1: the result breaks no limit

   ECO round 2: clk registers and SRAM pins 278.6 to 347.9 ps extracted (69.3 ps)
   ECO round 2: the extracted database breaks no limit, and is written unchanged

The estimate was at least 38.6 ps harsher than routing on its worst path,
so the ECO's 15 ps setup margin was not drawn on. Sizing alone could not
reach the margin on that estimate (``Unable to repair all setup
violations``), which costs nothing once routed but leaves the repair
without buffering as a tool.

Sign-off
--------

``signoff run --record -j 8`` (26.5 minutes) and then ``signoff run
--release -j 8`` ran from a second clone at 0604652 whose ``build`` links
to this run's build folder, with the lock beside it, the release run into
a folder of its own. The record run ended SIGNOFF OPEN, 27 passed, with
lock passed and mutants open, and wrote ``runs/signoff.csv``. The release
run, with that file in place::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1417 s
   FAIL  mutants      1 of 2 items passed, 1466 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pbc_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

the verdict of release 1.0 and r15, on mutants alone, with the same six
survivors (24.6 minutes).

============================  ========================================================================
Figure (sign-off)             r16
============================  ========================================================================
Setup, SS / TT / FF           +20.7 / +161.3 / +229.7 ps; at SS ``u_block_drain.phase[0]`` to
                              ``u_block_drain.g_lane[3].u_lane.stage1_distance[0]``
Hold, SS / TT / FF            +22.6 / +13.3 / +0.7 ps; at FF ``u_vtx_ingest.beat_data[66]`` to
                              ``u_range_tracker.g_component[1].max_q[2]/D``; the same in shift
Slew, worst                   254.2 ps at SS (320), capacitance 17.3 fF at FF (23.04)
Clock slew                    40.7 ps (60); sign-off's clock skew 65.2 ps
Port registers, clk           within 33.4 ps of the mean at SS (50)
Static drop                   1.02% on VDD (7.16 mV), 0.78% on VSS (5.49 mV), limit 1.8%
Power                         120.04 mW: macros 93.28, clock 7.81, sequential 7.70,
                              combinational 11.24; leakage 2.51
Cell area                     11,859 um2
Coverage                      99.85% of lines, 99.65% of branches
Mutants                       24 of 30 (bar 26), 19 of 20 in control, the same six survivors
Wire                          855,647 um; drc 0
============================  ========================================================================

Static drop against the block's share
-------------------------------------

The limits now hold the static drop to 1.8% per rail, the block's share of
the 3% (commit 6207c01). The ``ir`` check passes on this database with
1.02% on VDD and 0.78% on VSS, both worst at ``clkbuf_leaf_14_clk_trunk``
(302.1, 95.9), and ``lock`` passes with the new limits file. Run r15's
database, the newest before this one, could not be read again here, since
its build folder did not survive the machine it ran on; its sign-off
figures (0.96% and 0.78%) and r11's (1.62% and 1.32%) lie inside 1.8%.

Own checks
----------

On the final netlist and database, in the run's own clone:

* ``scan-sim``: 8 chains shift as traced, three of 1,670 flops and five of
  1,669, one with its lockup latch; ``test-scan-sim``: both broken chains
  fail.
* ``xprop-sim``: 7 control and 3 constant outputs known after the resets;
  ``test-xprop-sim``: the unreset ``vtx_ready`` flop fails.
* ``measure``: MEASURE PASS, 11 targets met; ``test-measure``: each of the
  11 bad inputs fails.
* ``views`` and ``test-views``: abstract, models, both netlists and the six
  constraint files pass their checks, each constraint file timing the 1,584
  port slacks as the flow's constraints do within 0.05 ps; each broken view
  fails.

Measurement
-----------

.. image:: pictures/pbc_top_routed_r16.png

The final database (``6_final.odb``), drawn by ``scripts/save_image.tcl``.

``make measure`` on the final database, with the measurement's own
extraction (rows of ``ring_clk`` left out)::

   Hold buffers                      under 10 % of cell area    2.99 % (3519 cells, 354.3 of 11859 um2)                                pass
   SLVT share                        at most 32 % of cells      6.72 % (5583 of 83135 cells)                                           pass
   clk insertion, SS                 at most 350 ps             347.9 ps at u_range_tracker.g_component[1].max_q[15]$_DFF_P_/CLK       pass
   clk skew, SS                      at most 80 ps              69.3 ps (278.6 to 347.9 over 12675 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, SS  report, plan about -40 ps  +13.6 ps (SRAM 302.2 to 332.6, flops 278.6 to 347.9, mean 304.4)       report
   clk insertion, FF                 at most 350 ps             262.0 ps at u_range_tracker.g_component[1].max_q[15]$_DFF_P_/CLK       pass
   clk skew, FF                      at most 80 ps              72.1 ps (189.9 to 262.0 over 12675 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, FF  report, plan about -40 ps  -20.6 ps (SRAM 192.7 to 215.7, flops 189.9 to 262.0, mean 225.4)       report
   clk insertion, TT                 at most 350 ps             290.7 ps at u_range_tracker.g_component[1].max_q[15]$_DFF_P_/CLK       pass
   clk skew, TT                      at most 80 ps              69.9 ps (220.7 to 290.7 over 12675 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, TT  report, plan about -40 ps  -6.7 ps (SRAM 231.7 to 257.4, flops 220.7 to 290.7, mean 251.6)        report
   Header deadline                   at most 32 cycles          21 cycles (1 block timed)                                              pass
   MEASURE PASS: 11 targets met, 0 failed

.. list-table::
   :header-rows: 1

   * - Final database
     - r15
     - r16
   * - clk insertion SS / TT / FF (ps)
     - 346.4 / 292.0 / 267.0
     - 347.9 / 290.7 / 262.0
   * - skew SS / TT / FF (ps)
     - 73.6 / 76.0 / 80.5
     - 69.3 / 69.9 / 72.1
   * - Earliest flop at FF (ps)
     - 186.4
     - 189.9
   * - Hold buffers
     - 7,010 cells, 511.1 um2, 4.24%
     - 3,519 cells, 354.3 um2, 2.99%
   * - Cell area, power (sign-off)
     - 12,052 um2, 120.75 mW
     - 11,859 um2, 120.04 mW

The skew came in at every corner, but the run changed the RTL, the hold
buffers, the gate split and the ECO's repair at once, so this run does not
tell which of them moved it. The latest register still stands 2.1 ps
inside the 350 ps insertion limit at SS.

Time by stage
-------------

At 8 threads, from the flow's logs and the logs' dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 3.9
   * - Floorplan
     - 2.8
   * - Placement
     - 21.7
   * - Clock stage
     - 14.9
   * - Global routing
     - 15.1
   * - Detailed routing and fill
     - 60.6
   * - ECO, three starts that stopped
     - 18.8 of run time (7.2, 5.7 and 5.9), 53 minutes of wall time with the fixes
   * - ECO, the fourth start: extraction, round 1, round 2
     - 46.2 (peak 43.8 GB)
   * - Final stage and GDS
     - 9.9
   * - ``signoff run --record``
     - 26.5
   * - ``signoff run --release``
     - 24.6
   * - Own checks (scan, reset, measure and their tests; views and their tests)
     - 20.2; 18.3
