r07: grid, clock structure, routing capacity and the ECO stage
===============================================================

The r06 misses taken class by class to their cause, with every justified fix
in one new run from the floorplan: the power grid, the clock structure below
the trunk, the hold and slew margins, global-routing capacity on M2 and M3,
cell padding, and the timing ECO stage in the chain of ``make final``. The RTL
is unchanged (frozen at e56d38d). All stages ran at 8 threads.

Static drop
-----------

The drop of r06 was read from its sign-off drop map and re-solved on the r06
routed database, with the r06 sign-off run's instance power and the
specification's macro estimates (``make grid-trial``, ``scripts/grid_trial.tcl``).
The solve matches sign-off's figure exactly (64.6 mV, 9.23% on VDD), so the
trials below compare grids on the same currents.

The SRAMs draw about 140 of the 171 mW. The four dedupe SRAMs (6.08 x
11.2 um each) abut in a 12 x 22 um block at the west edge and draw 28 mA
together. Each is crossed by one M5 strap of each rail (0.12 um at a 5.4 um
pitch), the M7 straps that link M6 to M8 stood 21.6 um apart, and M8 30 um.
Setting one layer's resistance near zero at a time showed where the 64.6 mV
accrued:

.. list-table:: VDD drop of the r06 grid with one layer's resistance at 1%
   :header-rows: 1

   * - Layer
     - Worst drop (mV)
     - Share removed (mV)
   * - none
     - 64.6
     -
   * - M5
     - 33.1
     - 31.5
   * - M6
     - 35.2
     - 29.4
   * - M7
     - 52.0
     - 12.6
   * - M9
     - 55.7
     - 8.9
   * - M4 (macro pins)
     - 55.9
     - 8.7
   * - M8
     - 58.5
     - 6.1
   * - V4
     - 59.8
     - 4.8
   * - V5, V6, V7, V8
     - 63.2 to 64.3
     - under 1.5 each

So the drop was in the lateral spread of the current on the thin M5 and M6
straps between sparse M7 straps, not in the vias or the macro connection.
The grid trials, each on the same database and power:

.. list-table:: Grid trials (worst drop, VDD and VSS)
   :header-rows: 1

   * - Trial
     - Change against r06
     - VDD
     - VSS
   * - r06
     - none
     - 9.23%
     - 11.08% (sign-off)
   * - A
     - M7 at 10.8 um, M8 2.0 um at 15 um, M9 3.2 um wide
     - 5.06%
     - 5.32%
   * - D
     - M5 straps at 1.08 um over the macros only
     - 9.17%
     - 10.94%
   * - B
     - A and D
     - 3.03%
     - 3.84%
   * - C
     - B and M6 straps at 2.7 um over the macros
     - 4.05%
     -
   * - E
     - C, M7 at 5.4 um, core M5 and M6 doubled
     - 3.62%
     - 3.18%
   * - F
     - E with M7 1.088 um wide and M8 2.0 um at 6 um
     - 1.35%
     - 1.78%
   * - F2
     - F with M7 0.544 um wide
     - 1.85%
     -
   * - F3
     - F with the core M5 and M6 of r06
     - 1.46%
     - 1.79%
   * - H
     - F3 without the dense M6 over the macros
     - 1.48%
     - 1.71%

F3 is the committed grid (``flow/pbc_top/pdn.tcl``): M5 straps of 0.216 um at
1.08 um over every SRAM, dense M6 over them, M7 of 1.088 um at 5.4 um and M8
of 2.0 um at 6 um over the core, and M9 3.2 um wide at the 30 um feed pitch
of the integration notes. M8 and M9 carry no signals. M7 had 3% of its
capacity in demand at r06's global routing. pdngen drops 472 pairs of M4-M5
vias at the macro edges for VSS (PDN-0195), as in the trial.

Clock insertion and skew
------------------------

The r06 insertion at SS, by segment, on its extracted parasitics
(``make clock-breakdown``, ``scripts/clock_breakdown.tcl``), mean over the
12,673 flops::

   segment         cell     wire    total
   port             0.0     14.3     14.3
   root            28.9      1.0     29.9
   foot            29.4      5.1     34.5
   tree           234.6     24.5    259.2
   gate            16.9      0.6     17.5
   below_gate      40.4      2.7     43.1
   mean                             398.4
   gated 9 to 12 levels below the foot: 11,152 flops; ungated 12 levels: 1,521

The delay was in cells, not wires: 10 to 12 BUFx12 between the foot and the
clock gate at about 25 ps each, then two more below each gate copy. The tree
builder had built those two levels below every gate copy and delayed the
ungated branches to match (``delaybuf_*``). The latest flop, at 457.8 ps,
passed 14 buffers.

The new structure puts every flop one level below a local group driver: a
clock-gate copy, or a BUFx4f for ungated flops, each over at most 32 flops
within 20 um. The tree builder builds on the trunk and on ``ring_clk`` only
(``-clk_nets``), so the group drivers' nets keep no buffers, and its clusters
of up to 30 sinks within 60 um, with buffers 100 um apart, give three to six
levels. The tree's leaves and the group drivers are then padded with BUFx4f
up to the third quartile of the drivers' arrivals. Trials on the r06
placement, clock stage stopped after the tree, SS, placement parasitics:

.. list-table:: Clock trials on the r06 placement (SS, ps)
   :header-rows: 1

   * - Trial
     - Structure
     - Mean
     - Flop spread
   * - r06 (extracted)
     - stock tree with subtrees below the gates
     - 398.4
     - 91.2 with the SRAMs
   * - cA
     - group drivers, 32 flops, no extent limit, stock clustering
     - 353.8
     - not measured; latest flop 423.3, behind a group 52 ps of wire wide
   * - cC
     - cA with groups within 20 um
     - 345.5
     - 79.6
   * - cD
     - cC with clusters of 30 within 60 um, buffers 100 um apart
     - 319.5
     - 83.6
   * - cC, padded
     - 397 pads
     - 363.0
     - 59.1
   * - cD, padded
     - 228 pads
     - 335.7
     - 39.2

cD with the pads is the basis of the committed structure. Four clock
stages on the r07 placement then showed what the trials on the r06
placement had not:

.. list-table:: Clock stage on the r07 placement (SS, placement parasitics, ps)
   :header-rows: 1

   * - Try
     - Change
     - Flops before the taps
     - Flops after the taps
     - Found
   * - 1
     - cD, no foot, 32 flops a group
     - 343.4 mean, 317.1 to 387.3
     - 367.5 mean, 320.7 to 396.0
     - The tree builder moves the driver of the net it builds on to the
       sinks' centre: the root stood 85 um below the clk pin, and the port's
       BUFx2 driver took 66.6 ps to reach it.
   * - 2
     - Root put back under the pin after the tree, 16 flops a group
     - 313.3 mean, 287.7 to 358.2
     - stopped
     - Clock gates with 32 flops took 52 to 55 ps, with 4 to 17 flops 31 to
       39 ps.
   * - 3
     - Tree buffers upsized to BUFx16f, SRAMs 25 ps ahead of the mean
     - stopped
     - stopped
     - The leaf search took the tree's buffers by master and found none
       after the upsizing; fixed to take them by name.
   * - 4
     - as 3
     - 295.8 mean, 270.2 to 339.0
     - stopped; the taps' target rose from 270.8 to 291.7 ps
     - The spine's root on the clk port beside the trunk's root slowed the
       port's driver, and every register with it, by 21 ps.
   * - 5
     - Spine root fed from the trunk
     - see below
     - see below
     -

On the first tree of r07, upsizing the tree builder's 39 BUFx12 to BUFx16f
brought the latest flop from 355.1 to 336.4 ps and the mean from 326.7 to
304.1 ps; BUFx24 gave 341.6 and 310.9. The SRAMs now go 25 ps ahead of the
registers' mean, near the earliest registers, so that the skew over flops
and SRAM pins is the flops' own spread; hold repair covers the SRAM inputs
(review finding R11).

The fifth clock stage, the one of this run's database (commit 2bcc182),
took 19.5 minutes (excerpt)::

   Clock: 137 clock gates resized to ICGx4_ASAP7_75t_SL
   Clock: 999 clock gate copies added
   Clock: 164 group buffers for the ungated registers of clk
   Clock: root at (169.6, 167.5), 1256 sinks on the trunk
   Clock: clk leaves round 0, 46 units from 233.6 to 327.3 ps, reference 304.4 ps, stage 20.0 ps
   Clock: clk drivers round 1, 1255 units from 272.5 to 337.3 ps, reference 308.8 ps, stage 7.7 ps
   Clock: 586 pad buffers below the tree of clk
   Clock: clk registers arrive at 295.8 ps mean, 270.2 to 339.0 ps
   Clock: tap stage0   6 stages, 4 SRAM clock pins at 281.0 ps (target 282.9)
   Clock: after the taps, clk registers arrive at 308.1 ps mean, 264.0 to 339.9 ps

``make measure`` on that database (``PARASITICS=placement``, clock wires
estimated on M5), against r06 on its extracted parasitics:

.. list-table:: Clock and cell targets
   :header-rows: 1

   * - Figure
     - r06 (extracted)
     - r07 clock stage (placement)
     - Limit
   * - clk insertion, SS / TT / FF (ps)
     - 457.8 / 362.5 / 315.6
     - 339.9 / 283.1 / 254.8
     - 350
   * - clk skew, SS / TT / FF (ps)
     - 91.2 / 84.3 / 85.8
     - 76.0 / 78.9 / **82.9**
     - 80
   * - SRAM pins against the flop mean, SS / TT / FF (ps)
     - -37.8 / -38.1 / -38.1
     - -25.5 / -30.8 / -35.4
     - report
   * - ring_clk insertion and skew, SS (ps)
     - 259 / not recorded
     - 261.3 / 64.9
     - report
   * - Hold buffers
     - 4.07% (6,833)
     - 7.27% (12,365)
     - under 10% of cell area
   * - SLVT share
     - 8.41%
     - 6.70% (6,162 of 91,975)
     - at most 32%

Insertion now meets its limit at every corner, with 10 ps to spare at SS.
Skew missed by 2.9 ps at FF: the tap chains, BUFx4f with little wire, gain
on the tree towards FF, so the SRAMs that stood 25.5 ps ahead of the mean at
SS stood 35.4 ps ahead at FF and set the early end. A sixth clock stage
(commit 58d809d) set the SRAM target 15 ps ahead of the mean, within 5 ps::

   Clock: tap stage0   7 stages, 4 SRAM clock pins at 295.5 ps (target 292.9)
   Clock: after the taps, clk registers arrive at 308.1 ps mean, 278.1 to 339.9 ps

and ``make measure`` on it (placement parasitics) passes every target:

.. list-table:: Clock targets of the sixth clock stage (ps)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, flops and SRAM pins
     - SRAM pins against the flop mean
   * - SS
     - 339.9
     - 61.9
     - -10.8
   * - TT
     - 283.1
     - 68.3
     - -19.7
   * - FF
     - 254.8
     - 74.2
     - -26.3

It inserted 12,905 hold buffers (7.56% of cell area) and left the same
scan-chain head below. ``make test-measure`` on that database passed all 11
of its cases: each measurement failed on its bad input. Global routing and the later stages ran only on the
fifth clock stage's database.

The breakdown of the new tree at SS (placement parasitics), mean over the
flops::

   segment         cell     wire    total
   port             0.0     15.0     15.0
   root            26.8     31.9     58.7
   tree           116.0     37.7    153.7
   pad             36.2      7.1     43.3
   gate            28.5      0.5     29.0
   mean                             299.7

Hold and setup after the tree
-----------------------------

The repair after the tree met setup but for 19 clock-gate enables
(-45.3 ps at ``u_vtx_ingest.u_beat_gate.u_icg_copy13/ENA``, TNS -509.5 ps),
which global routing's repair then closed (+0.33 ps). Hold repair with the
20 ps margin inserted 12,365 buffers and stopped at -50.5 ps
(``RSZ-0064``) on the head of scan chain 0. The path runs from the port
``scan_in[0]``, whose input delay counts from the reference register at the
registers' mean, to ``u_range_tracker.g_component[8].min_q[29]`` SI, whose
clock arrives 50 ps after that register at FF: its leaf buffer
``clkbuf_leaf_10_clk_trunk`` takes 76 ps behind a ``max_length`` buffer
(FF, placement parasitics)::

   -49.6   slack (VIOLATED)   scan_in[0] -> u_range_tracker.g_component[8].min_q[29]$_DFF_P_/SI

The flow leaves ``scan_en`` free, so this path is timed in function mode
too. Why hold repair stops on it with one buffer in place is not yet found.

Global routing
--------------

The first pass of global routing, with the new capacities, had no overflow.
M2 demand fell from 394,976 to 309,062 against r06, and M4 to M7 took the
rest; the wire grew 2% (996,648 to 1,015,689 um)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              643858        309062           48.00%             0 /  0 /  0
   M3             1206205        482434           40.00%             0 /  0 /  0
   M4             1125804        338859           30.10%             0 /  0 /  0
   M5             1136020        153455           13.51%             0 /  0 /  0
   M6             1029655        143073           13.90%             0 /  0 /  0
   M7              702381         40291            5.74%             0 /  0 /  0

The repair after it closed setup (+0.33 ps) and found 3,650 hold endpoints.
Its hold repair was stopped after 51 minutes: TNS had fallen from -2,745.8
to -162.4 ps over 820 iterations and 1,706 buffers, and then stayed there,
with the scan chain head above at -34.6 ps throughout. The r08 record
corrects this reading: the repair was still working through endpoints
between 0 and the margin, which TNS does not count, and takes the worst
endpoint last. No detailed routing
ran in r07, so the first-pass violations of the new capacities and padding
are not yet measured.

Static drop on the r07 database
-------------------------------

``make grid-trial`` on the clocked r07 database with its own grid, and the
r06 sign-off run's instance power (161.1 mW of it matched by name, with the
macro estimates): 1.33% on VDD and 1.79% on VSS. This is an estimate; no
sign-off ir has run on an r07 database.

The ECO stage on the routed r06 database
----------------------------------------

``flow/pbc_top/eco.tcl`` ran on the routed r06 database in a flow variant of
its own, at 4 threads. Its steps before detailed routing worked: extraction
read setup +4.8 ps and hold -8.5 ps at BC, repair fixed 31 slew violations
with 38 buffers and 2 resizes and inserted 71 hold buffers, and 216 nets
changed. Its detailed routing did not work: after 36 minutes the first pass
stood at 30% with 1,337,507 violations and 40 GB, and was stopped before it
could starve the main run::

   Completing 30% with 1337507 violations.
   elapsed time = 00:35:47, memory = 40426.68 (MB).

Every routed net still had its guides (90,668 of 90,890 nets with guides
and wires). The likely cause is the extraction at the start of the same
session, which drops the router's patches from the wires. Extraction now
runs in a session of its own (``flow/pbc_top/extract.tcl``), and the ECO
session reads its SPEF and extracts again only after writing its database.
Run again that way on the same database, at 4 threads, the extraction
reproduced the figures before the repair (+4.8 and -8.5 ps), the repair made
the same 38 slew buffers and 71 hold buffers, and the router's first pass
reported::

   Completing 10% with 0 violations.
   elapsed time = 00:12:03, memory = 17177.25 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:25:10, memory = 28265.87 (MB).

The session ended there. The failed run's first report after 10% came at
30%, so the two are not yet comparable, and the fix is not shown. Note also
that even a clean first pass walks the whole design: about two hours at 4
threads here, for 216 changed nets.

Run times
---------

At 8 threads: floorplan 3 minutes, global placement 29, resizing 5,
detailed placement 7, clock stage 19 to 20 when it ran whole (tries 1
and 5), global routing 51 minutes until stopped.

Left open by this run
---------------------

- No detailed routing, ECO, final stage or sign-off run on an r07 database:
  the closing figures of r06 still stand in ``signoff/pending``.
- The clock targets are met only with placement parasitics (sixth clock
  stage); the routed figures are to come.
- Hold repair does not converge on the head of scan chain 0 (corrected in
  the r08 record: it had not finished).
- The ECO stage's detailed routing.
- Detailed-routing time: the new capacities and padding are untried at that
  stage.
