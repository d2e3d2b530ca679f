r04: routing, GDS and the first whole sign-off run
===================================================

The clocked database of r03 (flow of commit 7d63e4a, RTL of commit
e56d38d) through global routing with repair, detailed routing, filler
cells and the final stage, at 8 threads, then ``signoff run`` whole.

Global routing
--------------

Global routing on M2 to M7, with the platform's capacity adjustment of
0.25, left no overflow and took 22 minutes with its repairs::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              970807        306181           31.54%             0 /  0 /  0
   M3             1308393        415422           31.75%             0 /  0 /  0
   M4             1010021        224798           22.26%             0 /  0 /  0
   M5             1174297        137328           11.69%             0 /  0 /  0
   M6              936101        112983           12.07%             0 /  0 /  0
   M7              999720         25608            2.56%             0 /  0 /  0
   Total          6399339       1222320           19.10%             0 /  0 /  0

Repair at global route found 100 setup endpoints and resized 47 cells,
and inserted 301 hold buffers for 300 endpoints. The flow's report then
gave +0.68 ps of setup slack at SS, no TNS, and +10.0 ps of hold slack
(its margin). Design area 31,847 um2, 56% of the core with the macros.

The flow's worst report path shows the spine: the foot buffer's input
slew is 167 ps at SS, because the root drives the wire to the foot and to
the three channels' tap heads on one net::

   clk_spine_root/Y (BUFx24)     fanout 6, 55.4 fF     39.4 ps
   clk_trunk_foot/A              slew 167.5 ps         94.0 ps
   clk_trunk_foot/Y (BUFx24)                          148.1 ps

A buffer for each branch of the spine at the root would take about 50 ps
off every register's insertion. It was not tried in this pass.

Checks on the globally routed database
--------------------------------------

``signoff run --early`` on ``5_1_grt.odb`` passed lock, placement (taps
for all 86,904 cells), exceptions, constrained (19 items) and sdc (21
items), over 62,326 timed endpoints. ``make measure`` on the same database
gave 3.81% of the cell area in hold buffers (6,357 cells) and 5.23% of the
cells in SLVT.

Detailed routing
----------------

Detailed routing started at 00:13 with 8 threads. Its first pass took 63
minutes and 28 GB and left 39,769 violations, spread over every layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    509      0    390      0    226      0     23      0
   EOL                  0   1560      0    284      0    169      0     45      0      2      0      0
   Metal Spacing      108    675      0   1748      0    744      0    209      0     16      0      1
   Recheck             22   6768      0   4013      0   1869      0    148      0     31      0      1
   Short                0   2701     96   1095     36   1483     64    698     82    195      7     13
   eolKeepOut           0   8808      0   1141      0   1914      0   1623      0    237      0     15

   Total wire length = 708181 um, 933,935 vias

The second pass had reached 10% after 16 minutes, the same pace, so the
run could not end, with the final stage and GDS after it, within the
working session. It was stopped there to free the machine for r05. No
routed database, GDS or whole sign-off run exists from it.

The M2 end-of-line and keep-out markers dominate, which points at pin
access in dense rows. The placed picture shows why the rows are dense: at a
placement density of 0.62 the placer packed the logic towards the middle
of the core and left the west and east edges, about 35 um each, nearly
empty. The next run (r05) lowers the density to 0.40 so that the logic uses the
whole core, and is judged at global routing before detailed routing
starts.

Whole sign-off run on the clocked database
------------------------------------------

With no routed database, ``signoff run signoff/pbc_top.toml -j 6
-D final=4_cts`` ran every check on the clocked database of r03, to find
the configuration's faults before the routed one exists. It took under ten
minutes. The checks that read the netlist and the placed layout passed::

   PASS  lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, goals
   OPEN  mutants      24 of 30 caught (in signoff/pending)
   N/A   frozen, antenna, rebuilt, levels, faults

Every check that needs routed wires failed or could not run, as it must on
this database: parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and corners ("extraction found no routed net"), power and ir
(the same), routing (every signal net open), and drc and lvs (no GDS).
record needs ``runs/signoff.csv``, which a first recorded run on the routed
database will write. These results are no sign-off of the layout.

Not run: detailed routing to the end, filler, the final stage, GDS, the
whole sign-off run on a routed database, and the scan and reset
simulations on the final netlist.
