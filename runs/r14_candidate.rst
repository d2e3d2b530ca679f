r14: third release 1.1 candidate, the clock tree's late branch and the skew under extraction
============================================================================================

``make signoff`` from a fresh clone into an empty build folder at 8 threads.
Synthesis, the floorplan and placement ran at commit 923ef62; the clone was
then brought to commit 78a8c70, whose changes to a stage's inputs are the
clock stage's (``flow/lib/clock.tcl``, ``flow/pbc_top/clock.tcl``) and the
ECO stage's (``flow/pbc_top/eco.tcl``), and ``make signoff`` went on from the
clock stage; the content stamps of synthesis, the floorplan and placement
were unchanged, so nothing before the clock stage ran again. The netlist, the
floorplan database and the placed database came out byte for byte those of
run r12 (SHA-1 of ``1_synth.odb``, ``2_floorplan.odb`` and ``3_place.odb``).

The ECO stage's second round stopped on a tool error the first time it
had to repair; after commit 293f177 it was run again by hand, and the final
stage after it (see ECO). ``make measure`` on the ECO's database: clk
insertion is now met at every corner (348.4 ps at SS) and skew at SS
(73.9 ps), but skew misses at TT (81.9 ps) and FF (90.6 ps), now from the
SRAM clock pins, which came out 16 to 38 ps ahead of the register mean.
The session ended before the sign-off step, so this database is not
release 1.1.

Cause
-----

r13 met every 1.1 target but two of release 1.0's clock targets: clk
insertion at SS (356.5 ps, at most 350) and skew over flops and SRAM pins
at every corner (88.4 / 83.5 / 86.9 ps at SS / TT / FF, at most 80). Two
causes, read on r12's clocked database and r13's final database:

* **The late end.** The tree builder's net repair put a long-wire buffer,
  ``max_length15182``, at (58.1, 50.0) um, at the south-east corner of its
  six loads, which spread up the west strip to the range tracker's leaf at
  (30.6, 143.4) um, 93 um north of it. The flops below that leaf were the
  latest of the block, and the clock stage's pads only delay early
  branches. In a one-off session on r12's clocked database (not a committed
  script), moving that buffer to (30, 90) um took the latest register below
  it from 352.6 to 328.8 ps on the clock stage's estimate.
* **The early end under extraction.** ``make clock-leaves`` (new,
  ``scripts/clock_leaves.tcl``) on r13's final database at SS gives each
  leaf buffer's flops on the clock stage's placement estimate and
  extracted. The estimate reads every branch east of the trunk late: the
  leaves below ``clkbuf_2_2_0`` and ``clkbuf_2_3_0`` are 14 to 38 ps
  earlier extracted than estimated, the west ones within about 10 ps. So the
  clock stage, which balances on the estimate, left the east registers the
  earliest once routed (268.0 ps, below ``clkbuf_leaf_30``), 19 ps under the
  estimate's earliest. Excerpt (ps)::

     leaf                      flops  place (um)       estimate: input least mean most   extracted: input least mean most   gap of mean
     clkbuf_leaf_10_clk_trunk   258 ( 30.6, 143.4)   236.1  338.1  344.2  352.6   226.9  319.5  331.7  356.5   -12.4
     clkbuf_leaf_34_clk_trunk   332 (189.4,  51.6)   230.8  308.6  317.0  326.3   229.5  308.6  322.6  336.7    +5.6
     clkbuf_leaf_24_clk_trunk   375 (308.1,   9.4)   209.4  305.9  311.6  324.0   183.9  275.0  283.5  293.0   -28.2
     clkbuf_leaf_30_clk_trunk   375 (211.8,   9.4)   204.1  295.5  306.9  314.0   176.5  268.0  277.5  290.1   -29.5
     clkbuf_leaf_23_clk_trunk   409 (316.6,  21.1)   210.4  308.3  314.8  322.9   178.3  269.2  276.5  283.1   -38.4
     flops 286.9 to 352.6 ps estimated, 268.0 to 356.5 ps extracted; gap of leaf means -38.4 to +8.4 ps

  The routed level-2 net of ``clkbuf_2_2_0`` is 422 um long with 16 loads;
  its wire capacitance reads 69.4 fF on the estimate and 59.1 fF extracted.
  The cause of the rest of the gap, which lies in that net's delay to its far
  loads, was not found here; estimating the clock on M6 in place of M5 moved
  every leaf, not the east ones alone (one-off session).

Fixes
-----

Commit 203f624 (clock stage): ``place_long_wire_buffers`` moves each of the
tree's long-wire buffers (``max_length*``, ``wire*``) along the line from
where it stands to the centre of its loads' bounding box, in fifths, skipping
points on a macro, to the point that reaches the latest group driver below
its input net earliest, at SS on the stage's estimate. From the clock stage's
log::

   Clock: max_length15182 at (58.8, 50.1): latest of 273 group drivers below clknet_2_1_0_clk_trunk at 315.5 ps
   Clock: max_length15182 at (32.4, 88.4): latest of 273 group drivers below clknet_2_1_0_clk_trunk at 291.8 ps
   Clock: max_length15182 placed at (32.4, 88.4), 80% of the way to its loads' centre (25.8, 98.0)
   Clock: wire15183 at (271.7, 69.3): latest of 175 group drivers below clknet_2_3_0_clk_trunk at 289.9 ps
   Clock: wire15183 placed at (303.9, 101.2), 80% of the way to its loads' centre (312.0, 109.2)
   Clock: max_length15184 placed at (253.5, 62.0), 0% of the way to its loads' centre (201.4, 86.4)

Commit 78a8c70 (ECO stage, round 1, before the timing repair):
``pad_early_drivers`` reads every register and SRAM clock pin of clk on the
extraction, and puts up to two BUFx4f buffers between each group driver and
its registers where the driver's earliest register lies more than 70 ps
below the latest, as long as the driver's own latest register stays 3 ps
below the latest. The buffers go in through the resizer, so the nets they
change are timed on the M5 estimate until they are routed with the
others. Tried in a one-off session on r13's routed database and its
extraction before the ECO, at SS: 203 buffers took the spread from 88.7 to
70.0 ps, in 35 s, with a measured 15.1 ps a buffer.

Neither change adds a clock, a gate, an offset or a chain, or moves the
SRAM taps: they place and pad the tree that the clock architecture already
has, as the clock stage's pads do.

Clock stage
-----------

The tree builder's tree is the same as r12's (the same placed database and
the same tree arguments). Against r12, on the stage's estimate:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - r12
     - r14
   * - Leaf units before the pads
     - 214.5 to 345.9 ps, reference 309.3
     - 222.7 to 323.4 ps, reference 300.8
   * - Pad buffers below the tree
     - 627
     - 328
   * - Registers before the SRAM taps
     - 303.1 mean, 271.2 to 351.6 ps
     - 295.2 mean, 268.3 to 328.3 ps
   * - Registers after the taps
     - 314.9 mean, 286.9 to 352.6 ps
     - 305.9 mean, 287.7 to 329.3 ps
   * - Hold buffers from the stage's repair
     - 4,696
     - 4,844
   * - ``make measure`` on ``4_cts.odb``: clk insertion SS / TT / FF
     - 352.6 / 293.3 / 265.3 ps
     - 329.3 / 275.5 / 249.1 ps (latest ``u_desc_out.desc_data[38]``)
   * - ``make measure`` on ``4_cts.odb``: skew SS / TT / FF
     - 65.6 / 64.1 / 69.7 ps
     - 41.6 / 50.4 / 61.1 ps

The clock stage was first run on r12's placed database in a folder of its
own, where ``make measure`` gave the figures above; r14's clock stage then
wrote the same database (the first 20 hex digits of its SHA-1,
ac6343d938d37f56cb20, in both logs).

Carrying r13's leaf-by-leaf gaps between estimate and extraction over to
this clock stage, flop by flop, gives about 77 ps of skew at SS once
extracted (one-off script): under the limit with little room, which is why
the ECO stage's pads were added.

A second trial on the same placed database, the same change with the pads'
reference raised from the 75th to the 90th percentile of the units'
arrivals, was stopped after its SRAM taps: 826 pads in place of 328, and
the registers 293.1 to 336.0 ps after the taps, a later insertion and no
narrower spread. It is not kept.

Global routing
--------------

No overflow on any layer (M2 49.2% used, M3 41.3%, M4 30.1%), 1,021,600 um
of wire. Timing repair on the global routes started from 125 setup
violators at -77.1 ps (r12: 180 at -99.0 ps) and ended at +0.1 ps, with the
stage's zero setup margin; hold repair put in 512 buffers to the 10 ps
margin and left no endpoint for the residue pass. The worst hold slack
after legalization read +7.1 ps on the global routes.

Detailed routing
----------------

29,242 violations after the first pass, then 2,461, 1,156, 35, 1, 1 and 0:
clean after seven passes, in 101.6 minutes at 8 threads, with a peak of
40.2 GB (r12: 29,834 to 0 in five passes, 111.6 minutes).

ECO
---

Round 1 (commit 78a8c70's ``eco.tcl``) read the routed database at setup
+10.9 ps and hold -11.6 ps (flow, extracted, corners WC and BC). Its clock
pads first::

   Clock: clk drivers round 0, registers and SRAM pins 272.0 to 347.6 ps (75.6 ps), bound 277.6 ps, stage 15.0 ps
   Clock: clk drivers round 1, registers and SRAM pins 260.9 to 347.6 ps (86.7 ps), bound 277.6 ps, stage 8.7 ps
   ECO: 24 clock pads below early group drivers

So extraction read the spread at 75.6 ps before the pads, the latest
register at 347.6 ps, 18.3 ps later than the clock stage's estimate of
329.3 ps. The second line is not a measurement of the pads: the nets that
the pads change are timed on the M5 estimate until they are routed, and a
pad that takes a gate copy's 16 registers off its output also unloads the
gate, so on that estimate one padded driver read earlier than before. The
stage's second round of pads therefore judged nothing, and the first
round's 24 pads were kept. Weakness: the pad step decides on the
extraction but checks itself on an estimate.

The repair then put 28 slew buffers in 20 nets, mended 8 setup endpoints
(one cell to another threshold) and put in 34 hold buffers, reading setup
+16.7 ps and hold +5.0 ps with the changed nets on their estimate; 160 nets
changed, and routing them converged in four passes (892, 45, 41, 0). The
round's extraction read setup +16.7 ps and hold -8.1 ps, at a ``ring_clk``
register of the ring node (``u_ring_node.g_register[2].register_q[9]``, at
BC), so round 2 had to repair.

Round 2 stopped at its first repair::

   ECO round 2: the extracted database breaks hold slack -8.1 ps
   Perform buffer insertion and gate resizing...
   repair_design -verbose -slew_margin 20
   [ERROR EST-0104] inconsistent parasitics state

This was the first time that a second round repaired: r13's found nothing
to repair. The parasitics estimator refuses to start an incremental repair
while nets edited since its last estimate wait for one; round 1 had begun
its repair on the database from detailed routing, round 2 on the one that
round 1 wrote. Commit 293f177 estimates and reads the extraction again
right after the fillers are removed. Tried in a session of its own on round
1's output (a copy of ``eco.tcl`` stopped after the first repair), the
repair ran. Round 2 was then run again by hand in the same folder with
293f177's ``eco.tcl``, through the flow's run target with the Makefile's own
arguments for round 2, and the final stage after it, also by hand, since
``make`` would have run the whole ECO stage again for the new script. It
put 2 slew buffers in 1 net (the slew repair's 20% margin; no limit was
broken), found no setup endpoint, put in 8 hold buffers for 8 hold
endpoints, and changed 19 nets, which routed clean in four passes (38, 15,
15, 0). Its extraction read setup +16.6 ps and hold +5.1 ps (flow, WC and
BC)::

   ECO round 2: the result breaks no limit

The estimate of the changed nets was 0.1 ps kinder than their routing on
the worst setup path in round 2 (16.7 against 16.6 ps) and exact in round 1
(16.7 and 16.7), so the 15 ps setup margin covers the estimate error by
14.9 ps (the target asks at least 5).

Measurement
-----------

.. image:: pictures/pbc_top_routed_r14.png

The final database (``6_final.odb``), drawn by ``scripts/save_image.tcl``.

``make measure ODB=build/flow/results/asap7/pbc_top/base/5_4_eco.odb`` on
the ECO's result, with the measurement's own extraction, while the final
stage ran beside it; ``6_final.odb`` was not measured, and no sign-off run
read this database::

   Hold buffers                      under 10 % of cell area    3.30 % (5405 cells, 394.0 of 11939 um2)                                pass
   SLVT share                        at most 32 % of cells      6.65 % (5676 of 85383 cells)                                           pass
   clk insertion, SS                 at most 350 ps             348.4 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, SS                      at most 80 ps              73.9 ps (274.5 to 348.4 over 12673 flops and 20 SRAM pins, extracted)  pass
   SRAM clock against flop mean, SS  report, plan about -40 ps  -16.0 ps (SRAM 274.5 to 294.1, flops 278.8 to 348.4, mean 302.4)       report
   clk insertion, FF                 at most 350 ps             265.0 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, FF                      at most 80 ps              90.6 ps (174.3 to 265.0 over 12673 flops and 20 SRAM pins, extracted)  FAIL
   SRAM clock against flop mean, FF  report, plan about -40 ps  -37.8 ps (SRAM 174.3 to 191.5, flops 191.4 to 265.0, mean 220.9)       report
   clk insertion, TT                 at most 350 ps             291.9 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK       pass
   clk skew, TT                      at most 80 ps              81.9 ps (210.0 to 291.9 over 12673 flops and 20 SRAM pins, extracted)  FAIL
   SRAM clock against flop mean, TT  report, plan about -40 ps  -28.3 ps (SRAM 210.0 to 227.6, flops 221.1 to 291.9, mean 248.1)       report
   MEASURE FAIL: 9 targets met, 2 failed

After the measurement, ``make image-5_4_eco`` was started in the same
folder. Its rule depends on the ECO's result, whose content stamp had
changed with 293f177, so it began the ECO stage again and deleted the ECO's
databases and extractions (``5_4_eco.odb``, ``5_4_eco_1.odb`` and their
SPEF files) before it was stopped a minute later. ``5_route.odb``, the copy
of round 2's result that the measurement read (the same size, 186,942,597
bytes), and the final stage's ``6_final.odb``, ``6_final.v`` and
``6_final.spef`` remain. This folder cannot serve a release run.

Against r13 (final database): insertion 356.5 / 300.8 / 274.6 ps at SS /
TT / FF is now 348.4 / 291.9 / 265.0 ps, met at every corner, but only
1.6 ps inside the limit at SS. Over the flops alone the spread is now 69.6,
70.8 and 73.6 ps (r13: 88.5, 83.5 and 83.6). What misses is the SRAM clock:
its earliest pin, the write clock of the first index register file
(``u_index_store.g_half[0].u_rf.u_macro/wclk``), arrives 4.3, 11.1 and
17.1 ps before the earliest flop at SS, TT and FF, where r13's SRAM pins sat
2.3 ps behind the flop mean at SS. The taps aim 8 ps ahead of the
registers' mean at SS on the clock stage's estimate; with the lower mean of
this tree they have one stage fewer each (4 to 7 in place of 4 to 8), and
extraction puts them a further 8 ps ahead at SS, and the gates gain on the
tree towards FF. The ECO's pads delay register drivers only, and decide at
SS only.

``make clock-leaves`` with the ECO's own extraction of the same database
(``5_4_eco_after.spef``; sign-off's was not made) reads the flops 287.7 to
329.4 ps on the clock stage's estimate and 278.8 to 348.4 ps extracted, and
the latest leaf, the range tracker's, 306.4 to 348.4 ps extracted against
314.8 to 329.2 ps estimated: the moved long-wire buffer shortened the wire
above the leaf, but the spread below it, over its 25 gate copies across
80 um, is 42 ps once extracted. The gap of leaf means is now -14.9 to
+8.7 ps (r13: -38.4 to +8.4).

Other figures of the measurement: hold buffers 3.30% of cell area (5,405
cells, 394.0 um2; target at most 4%), cell area 11,939 um2 (target at most
12,100), SLVT 6.65% of cells. Power, drop, slew and the sign-off checks
were not run.

Next
----

* Bring the SRAM pins inside the flops' spread at every corner: the ECO's
  pads should delay the SRAM gates too, and decide at every corner, not at
  SS alone; or the taps should aim at the registers' mean in place of 8 ps
  ahead.
* The pad step should judge its second round on the routed result, not on
  the estimate of the nets it changed.
* The range tracker's leaf: 42 ps of spread across its gate copies once
  extracted, and the latest register 1.6 ps inside the insertion limit.

Time by stage
-------------

At 8 threads, from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - r14, minutes
     - r12, minutes
   * - Synthesis
     - 3.6
     - 4.1
   * - Floorplan
     - 2.4
     - 2.0
   * - Placement
     - 29.7
     - 31.1
   * - Clock stage
     - 21.8
     - 20.1
   * - Global routing
     - 18.7
     - 20.5
   * - Detailed routing and fill
     - 102.0
     - 111.6
   * - ECO: extraction, round 1
     - 1.5, 67.5
     - 84 in one round
   * - ECO: round 2 (failed, then run again)
     - 4, then 71
     - none
