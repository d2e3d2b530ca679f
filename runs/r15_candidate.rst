r15: fourth release 1.1 candidate, the SRAM taps behind the registers and late clock gates split
================================================================================================

``make signoff`` from a fresh clone into an empty build folder at 8
threads, at commit edd48ee; after the ECO stage stopped on a placement
check, at commit f811131 from the ECO stage on (see ECO). Then
``signoff run --record`` and ``signoff run --release`` on the same database,
from a second clone at f811131 with the lock beside it.

Every sign-off check passes but mutants, the pending row, as in release
1.0; setup +10.3 ps and hold +0.3 ps (sign-off); power 120.8 mW, cell area
12,052 um2, drop 0.96% and 0.78%, and the ECO's setup margin covers its
estimate error by 15.1 ps. ``make measure`` meets clk insertion at every
corner and skew at SS and TT, with the SRAM pins now inside the flops'
spread. Two targets are missed: skew at FF, 80.5 ps against 80, set by the
flops alone, whose latest register hangs from a clock gate that the ECO
split; and hold buffers, 4.24% of the cell area against 4%, since the later
SRAM clocks need about four delay cells on each write-data bit. So this
database is not release 1.1.

The resized placement came out byte for byte r14's (SHA-1 of
``3_4_place_resized.odb`` beginning 7d7e4bce26ed9324725b in both); the
other databases before the clock stage were not compared.

Changes against r14
-------------------

r14 met clk insertion at every corner and skew at SS, but missed skew at
TT (81.9 ps) and FF (90.6 ps): its SRAM clock pins came out 16.0, 28.3 and
37.8 ps ahead of the flops' mean at SS, TT and FF, extracted, and the
earliest of them 10.7 ps below the 80 ps window under the latest flop at
FF. Its latest register stood 1.6 ps inside the 350 ps insertion limit,
below the range tracker's first minimum gate, whose 16 registers spread
over 19 um. The changes, reviewed before this run (review table, SRAM tap
target and gate splitting of release 1.1, U1 to U10):

* Clock stage, commit edd48ee (first tried as 2293f45 at 20 ps): the SRAM
  taps aim 15 ps behind the registers' mean at SS on the stage's estimate,
  in place of 8 ps ahead. On r14's routed database the hold slack that the
  repair's 15 ps margin would need at the 3,552 timed SRAM input pins at FF
  grows from 101 ps in all at r14's target to 5,040 ps 15 ps behind and to
  8,072 ps 20 ps behind; a trial of the clock stage aiming 20 ps behind, on
  r14's placed database, gave 6,419 hold buffers (3.91% of the cell area
  before routing) against r14's 4,844, so the lesser offset was taken.
* ECO stage, round 1, commit e62b0eb: each clock gate whose latest register
  lies above 335 ps at SS on the extraction is split in two by location
  before the pads, the copy placed at its half's centre.
* ECO stage, commit 4451f3c: the pads below early group drivers are
  decided in one pass, and each round prints the spread of clk over
  registers and SRAM pins on the extraction that it reads, so that round 2
  reads round 1's pads and splits routed.
* Commit 292e667 moves the ECO's clock procedures to
  ``flow/lib/clock_eco.tcl`` and stamps the ECO stage on the flow library
  that it uses.
* Commit f811131, during this run (see ECO): the ECO legalizes the cells
  that its repair resized, and checks the placement before routing.

Clock stage
-----------

The tree, its pads and the registers' arrivals before the taps are r14's
(the same placed database and tree). The taps change by whole stages, and
a chain stops once its gap to the target is under half its measured stage
delay, so they came out from 2.4 ps before to 7.0 ps after the 319.7 ps
target, with 5 to 9 stages (r14: 4 to 7)::

   Clock: tap dedupe   5 stages, 4 SRAM clock pins at 317.3 ps (target 319.7)
   Clock: tap index    6 stages, 4 SRAM clock pins at 326.7 ps (target 319.7)
   Clock: tap stage0   8 stages, 4 SRAM clock pins at 326.1 ps (target 319.7)
   Clock: tap stage1   9 stages, 4 SRAM clock pins at 326.4 ps (target 319.7)
   Clock: tap stage2   8 stages, 4 SRAM clock pins at 325.8 ps (target 319.7)

.. list-table::
   :header-rows: 1

   * - Clock stage (placement estimate)
     - r14
     - r15
   * - Registers after the taps
     - 305.9 mean, 287.7 to 329.3 ps
     - 306.0 mean, 287.7 to 329.3 ps
   * - Hold buffers from the stage's repair
     - 4,844
     - 6,378 (465.1 um2, 3.89% of 11,956 um2)
   * - ``make measure`` on ``4_cts.odb``: clk insertion SS / TT / FF
     - 329.3 / 275.5 / 249.1 ps
     - 329.3 / 275.5 / 249.1 ps
   * - skew SS / TT / FF
     - 41.6 / 50.4 / 61.1 ps
     - 41.6 / 45.8 / 50.3 ps
   * - SRAM pins against the flops' mean, SS / TT / FF
     - not recorded
     - +19.3 / +1.9 / -10.1 ps

The hold buffers of the clocked database by class (``scripts/breakdown_hold.py``
on a netlist written from ``4_cts.odb`` by ``scripts/gatesim_netlist.tcl``)::

   class                   count   area um2
   scan inputs in shift    1,524   111.1
   input ports               319    23.3
   SRAM inputs             3,045   222.1   stage buffer beats 0, 1, 2: 1,101, 887, 663;
                                           index register files 217; dedupe tag RAMs 177
   register to register    1,490   108.6
   all                     6,378   465.1   3.89% of the cell area

The SRAM inputs took 3,045 buffers here (3,057 on the final database),
where r12's final database had 1,738.
Each write-data bit of the stage buffer drives the four macros of its
cluster, and the repair put its buffers in series ahead of that fanout,
shared by the four: 4.25, 3.59 and 2.61 buffers a bit on average in
clusters 0, 1 and 2 (traced in the same netlist by a one-off script). The delay goes where the
plan put it, so the count is the gap itself, about four BUFx2 stages of
about 14 ps at FF.

Global routing
--------------

No overflow on any layer (M2 49.3% used, M3 41.4%, M4 30.4%), 1,029,682 um
of wire. Timing repair started from 136 setup violators at -75.3 ps
(r14: 125 at -77.1) and ended at +0.3 ps; hold repair put in 546 buffers
to the 10 ps margin (r14: 512) and left no endpoint for the residue pass.
The worst hold slack after legalization read +5.8 ps. ``make measure`` at
SS on ``5_1_grt.odb`` (one-off, ``scripts/measure_targets.py`` into a
file of its own): hold buffers 4.20% of the cell area (6,931 cells, 505.4
of 12,040 um2).

Detailed routing
----------------

30,072 violations after the first pass, then 2,501, 1,057, 31, 6, 2, 2
and 0: clean after eight passes, in 57.0 minutes at 8 threads with a peak
of 39.2 GB (r14: seven passes, 101.6 minutes on another machine of the
same kind); 866,547 um of wire and 916,992 vias.

ECO
---

The first start, at edd48ee, read the routed database at setup +3.1 ps and
hold -14.9 ps (flow, extracted, corners WC and BC), and the clock's spread
extracted::

   ECO round 1: clk registers and SRAM pins 272.6 to 343.2 ps extracted (70.6 ps)
   Clock: u_range_tracker.g_component\[0\].u_min_gate.u_icg, 16 registers, latest at 343.2 ps
   Clock: u_range_tracker.g_component\[8\].u_max_gate.u_icg, 16 registers, latest at 335.5 ps
   Clock: u_stage_buffer.g_cluster\[0\].u_write_gate.u_icg_copy5, 16 registers, latest at 340.6 ps
   ECO: 3 late clock gates split
   Clock: clk drivers round 0, registers and SRAM pins 270.7 to 332.6 ps (62.0 ps), bound 262.6 ps, stage 15.0 ps
   ECO: 0 clock pads below early group drivers

The repair put 30 slew buffers in 22 nets, sized 28 cells (11 up, 17 to
another threshold), and put in 79 hold buffers for 87 hold endpoints; 262
nets changed. They routed clean, but filler placement's check then failed::

   [WARNING DPL-0005] Overlap check failed (2).
    u_block_drain.g_lane\[7\].u_lane.stage3_difference\[6\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps place12956 (BUFx12f_ASAP7_75t_SL)
    u_block_drain.u_step_unit.group\[0\]$_SDFFE_PP0P_ (SDFHx4_ASAP7_75t_SL) overlaps _108654_ (NOR2x1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The stage held every placed cell in place while it legalized the new ones,
the resized cells among them, and two cells sized up had grown into a
neighbouring flop. No earlier ECO had sized a cell up next to a neighbour
with no room. Commit f811131 holds the placed cells by name and master, so
that a resized or removed cell is legalized with the new ones, and checks
the placement right after legalization, before routing. ``make signoff``
went on in the same folder from the ECO stage, whose content stamp had
changed; every earlier stage stood.

The second start repeated the first up to the legalization, which now
reports the cells it held::

   ECO: 86841 placed cells held, 20 resized or removed

and passed its check; 262 nets changed, as before, and routed clean in
four passes (1,237, 84, 44, 0 violations), in 34.5 minutes with a peak of
43.5 GB. Its extraction::

   ECO: after repair, changed nets on their placement estimate
   worst slack max 15.2
   worst slack min 5.1
   ...
   worst slack max 15.3
   worst slack min 0.3
   ECO round 1: the result breaks no limit

Round 2 read that extraction and wrote the database unchanged::

   ECO round 2: clk registers and SRAM pins 272.8 to 346.4 ps extracted (73.6 ps)
   ECO round 2: the extracted database breaks no limit, and is written unchanged

The estimate of the changed nets was 0.1 ps harsher than their routing on
the worst setup path (15.2 against 15.3 ps), so the 15 ps setup margin
covers the estimate error by 15.1 ps (the target asks at least 5).

The gate split did not hold once routed: the estimate put the latest
register at 332.6 ps after the split, the extraction of the routed result
at 346.4 ps, 3.2 ps later than before the split. A one-off session on the
final database with sign-off's extraction read the three split gates at SS
(arrival at the gate's clock input, and over its registers)::

   u_range_tracker.g_component[0].u_min_gate.u_icg              at (12.6, 129.3) CLK 299.6 ps, 8 registers 339.7 to 346.4 ps
   u_range_tracker.g_component[0].u_min_gate.u_icg_split        at (8.3, 133.1) CLK 298.8 ps, 8 registers 333.7 to 334.4 ps
   u_range_tracker.g_component[8].u_max_gate.u_icg              at (13.2, 129.6) CLK 299.6 ps, 8 registers 335.3 to 337.1 ps
   u_range_tracker.g_component[8].u_max_gate.u_icg_split        at (10.9, 134.5) CLK 299.1 ps, 8 registers 333.0 to 333.7 ps
   u_stage_buffer.g_cluster[0].u_write_gate.u_icg_copy5         at (78.8, 74.0) CLK 288.3 ps, 8 registers 324.8 to 326.2 ps
   u_stage_buffer.g_cluster[0].u_write_gate.u_icg_copy5_split   at (73.9, 72.1) CLK 287.1 ps, 8 registers 322.4 to 323.0 ps

The copies met their aim, but the first gate's kept half, 8 registers left
on the gate where it stood, spread 6.7 ps and reach 346.4 ps, 40 to 47 ps
after the gate's input, against 343.2 ps for all 16 before the split. Its
new net routes on M2 to M4 like the block's other leaf nets (110, 94 and 18
segments on M2, M3 and M4). The cause of its delay, whether the kept half's
shape or its routing, was not found here. The split moves a gate's
registers but not the gate itself, and judges its result on an estimate
that the routing did not bear out for the kept half: a weakness, as review
finding U5 foresaw for the copies.

Sign-off
--------

``make signoff``'s own sign-off step (22 minutes, its default cores; no
lock beside that clone)::

   SIGNOFF OPEN pbc_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check passed all 18 figures against r13's ``runs/signoff.csv``.

============================  ========================================================================
Figure (sign-off)             r15
============================  ========================================================================
Setup, SS                     +10.3 ps, ``axi_wready`` to ``u_axi_writer.u_data_gate.u_icg_copy1/ENA``
Hold, SS / TT / FF            +24.3 / +14.4 / +0.3 ps; at FF ``u_block_drain.u_packer.position[2]``
                              to ``rotate_data[136]/D``; the same in shift
Slew, worst                   255.6 ps at SS (320), capacitance 17.6 fF at FF (23.04)
Clock slew                    40.6 ps (60); sign-off's clock skew 70.9 ps
Port registers, clk           within 31.3 ps of the mean at FF (50)
Static drop                   0.96% on VDD, 0.78% on VSS (3%)
Power                         120.75 mW: macros 93.28, clock 8.25, sequential 7.71,
                              combinational 11.50; leakage 2.52
Cell area                     12,052 um2, 86,974 placed cells
Wire                          866,590 um, 918,843 vias; drc 0
============================  ========================================================================

``signoff run --record -j 8`` (28.2 minutes) and then ``signoff run
--release -j 8`` (30.5 minutes, beside ``make signoff``'s views) ran from
a second clone at f811131 whose ``build`` links to this run's build
folder, with the lock beside it, each into a folder of its own. The record
run ended SIGNOFF OPEN with lock passed and mutants open, and wrote
``runs/signoff.csv``. The release run, with that file in place::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1740 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pbc_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

the verdict of release 1.0, on mutants alone, with the same six survivors.

Own checks
----------

After the sign-off step, ``make signoff`` ran its own checks on the final
netlist and database:

* ``scan-sim``: 8 chains shift as traced, seven of 1,669 flops and one of
  1,668 with its lockup latch; ``test-scan-sim``: both broken chains fail.
* ``xprop-sim``: 7 control and 3 constant outputs known after the resets;
  ``test-xprop-sim``: the unreset ``vtx_ready`` flop fails.
* ``measure``: MEASURE FAIL, 10 targets met, skew at FF failed (see
  Measurement); ``test-measure``: each of the 11 bad inputs fails.
* ``views``: abstract, models, both netlists and the six constraint files
  pass their checks, each constraint file timing the 1,584 port slacks as
  the flow's constraints do within 0.05 ps; ``test-views``: each broken
  view fails.

``make signoff`` ended with status 2 at 01:33, on the measure failure
alone, 2 hours 6 minutes after it went on from the ECO stage, with a peak
resident memory of 44.6 GB.

Measurement
-----------

.. image:: pictures/pbc_top_routed_r15.png

The final database (``6_final.odb``), drawn by ``scripts/save_image.tcl``.

``make measure`` on the final database, in ``make signoff``, with the
measurement's own extraction (rows of ``ring_clk`` left out)::

   Hold buffers                      under 10 % of cell area    4.24 % (7010 cells, 511.1 of 12052 um2)                                pass
   SLVT share                        at most 32 % of cells      6.53 % (5680 of 86974 cells)                                           pass
   clk insertion, SS                 at most 350 ps             346.4 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, SS                      at most 80 ps              73.6 ps (272.8 to 346.4 over 12673 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, SS  report, plan about -40 ps  +20.3 ps (SRAM 309.5 to 327.8, flops 272.8 to 346.4, mean 299.5)       report
   clk insertion, FF                 at most 350 ps             267.0 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, FF                      at most 80 ps              80.5 ps (186.4 to 267.0 over 12673 flops and 20 SRAM pins, extracted)  FAIL
   SRAM clock against flop mean, FF  report, plan about -40 ps  -12.7 ps (SRAM 197.7 to 209.8, flops 186.4 to 267.0, mean 218.2)       report
   clk insertion, TT                 at most 350 ps             292.0 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, TT                      at most 80 ps              76.0 ps (216.0 to 292.0 over 12673 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, TT  report, plan about -40 ps  +0.7 ps (SRAM 237.6 to 250.7, flops 216.0 to 292.0, mean 245.3)        report
   Header deadline                   at most 32 cycles          21 cycles (1 block timed)                                              pass
   MEASURE FAIL: 10 targets met, 1 failed

Against r14 (ECO database): insertion 348.4 / 291.9 / 265.0 ps is now
346.4 / 292.0 / 267.0 ps, and skew 73.9 / 81.9 / 90.6 ps is now 73.6 /
76.0 / 80.5 ps. The SRAM pins moved from 16.0, 28.3 and 37.8 ps ahead of
the flops' mean to 20.3 ps behind, 0.7 behind and 12.7 ahead, inside the
flops' spread at every corner, so the skew is the flops' own: 73.6, 76.0
and 80.5 ps (r14: 69.6, 70.8 and 73.6). The flops spread wider than in
r14 at both ends at FF, 186.4 to 267.0 ps against 191.4 to 265.0, and
the latest is the split gate's kept half (see ECO).


Breakdown
---------

``make breakdown`` on the final netlist and the sign-off step's power::

   class                   count   area um2   of cells
   scan inputs in shift    1,670   121.7      1.01%
   input ports               536    39.1      0.32%    vtx_data 473
   SRAM inputs             3,057   223.0      1.85%    stage buffer 2,663, index files 217, tag RAMs 177
   register to register    1,747   127.4      1.06%
   all                     7,010   511.1      4.24%    of 12,052 um2

Against release 1.0 (r11: 14,353 cells, 1,046.3 um2, 8.30%) the scan class
fell from 11,985 to 1,670 buffers, and the SRAM inputs rose from 1,165 to
3,057. Power by sign-off's groups, against r11's 169.4 mW: macros 93.28 mW
(140.3), of which 84.0 mW is the specification's estimate and 9.28 mW the
macros' own Liberty power (56.3), since the SRAM clocks are gated; clock
network 8.25 (9.6), sequential 7.71 (7.6), combinational 11.50 (11.8),
leakage 2.52 (2.5). The clock network by level: root 0.06 mW, spine,
trunk and taps 2.88, gate copies 2.94 (1,134), group and pad buffers 2.38
(486); the registers' clock pins about 5.19 mW inside the sequential
group.

A trial for the next candidate: the kit's hold buffers
------------------------------------------------------

The platform keeps the HB hold buffers out of use with every cell of
fractional strength, for pin access. HB4xp67 gives about 31 ps at FF for
0.102 um2, BUFx2 about 14 ps for 0.073 um2 (the kit's LVT tables at the
first slew and load points). Commit 1a6c8f7 (``flow/lib/hold.tcl``) lets
hold repair alone use HB1xp67 to HB4xp67, at the clock stage, global
routing and the ECO. Tried on this run's placed database in a folder of its
own, the clock stage and global routing at 4 threads (this run's were at
8, so the figures are not bit-comparable):

.. list-table::
   :header-rows: 1

   * - Same placed database
     - r15 (BUFx2)
     - Trial (HB cells in hold repair)
   * - Clock stage: hold buffers, area
     - 6,378, 465.1 um2 (3.89%)
     - 3,245 (3,100 HB4xp67), 327.0 um2 (2.77% of 11,818 um2)
   * - Clock stage: clk insertion, skew, SRAM against the mean (``make measure``)
     - identical
     - identical: the taps and the tree are the same
   * - Global routing: setup start and end
     - 136 at -75.3 ps, ended +0.3
     - 148 at -89.2 ps, ended -0.06 ps at one endpoint
   * - Global routing: hold buffers
     - 546
     - 19
   * - ``make measure`` at SS on ``5_1_grt.odb``: hold buffers
     - 4.20% (6,931 cells, 505.4 of 12,040 um2)
     - 2.97% (3,513 cells, 352.5 of 11,888 um2)
   * - Pin access of every placed cell (``pin_access``, M2 to M7)
     - not run
     - 0 pins without an access point of 298,930

The trial's clock stage wrote the same database from the committed script
as from the one-off edit first tried (SHA-1 bb9c33920d187e64cc42 in
both). Detailed routing, the ECO and sign-off did not run on it: whether
the HB cells route as cleanly as the rest, and how the 40 to 56 ps that
each HB4xp67 takes at SS weighs on setup, are open.

Next
----

* Hold share: build the next candidate with commit 1a6c8f7's hold
  buffers, from the clock stage on, and judge its setup at SS, its
  routing and its ECO; the trial above stops at global routing.
* Skew at FF: the split of a late gate must leave both halves earlier
  once routed. Either move the gate itself to its kept half's centre, or
  split where the estimate is trusted only after the halves are routed
  (round 2 reads them extracted, but repairs only what breaks a limit).
* The taps move by whole stages of about 10 to 15 ps; a finer last step
  would let them aim between r14's and r15's offsets, where the SRAM
  inputs need fewer delay cells.

Time by stage
-------------

At 8 threads, from the flow's logs and the logs' dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15, minutes
     - r14, minutes
   * - Synthesis
     - 3.0
     - 3.6
   * - Floorplan
     - 1.9
     - 2.4
   * - Placement
     - 22.8
     - 29.7
   * - Clock stage
     - 16.3
     - 21.8
   * - Global routing
     - 17.5
     - 18.7
   * - Detailed routing and fill
     - 57.3
     - 102.0
   * - ECO, first start (stopped at its placement check)
     - 42
     - none
   * - ECO: extraction, round 1, round 2
     - 1.0, 43.4, 3.8
     - 1.5, 67.5, then 71 (second start)
   * - Final stage
     - 11.2
     - about 16
   * - ``make signoff``'s sign-off step
     - 22
     - not run
   * - Own checks (scan, reset, measure, views and their tests)
     - 44
     - not run
   * - ``signoff run --record``, beside the own checks
     - 28.2
     - not run
   * - ``signoff run --release``
     - 30.5
     - not run
