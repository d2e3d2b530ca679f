r13: second release 1.1 candidate, the ECO in two rounds
========================================================

``make signoff`` on run r12's build folder, after commit 0247dbf made the ECO
stage a two-round stage: only the ECO and final stages ran again, then the
sign-off step, the own checks and the views, with ``signoff run --record``
beside them and ``signoff run --release`` once the record was committed, on
the same database. Every sign-off check passes but mutants, the pending row, and
slew is now met; but ``make measure`` finds the clock tree over two of
release 1.0's targets, insertion at SS and skew at every corner, so this
database is not release 1.1 either.

How the database was built
--------------------------

Run r12 built this folder with ``make signoff`` from a fresh clone into an
empty build folder: synthesis, the floorplan and placement at commit
49871c9, the clock stage and global routing at 8723851, detailed routing
and fill at f460cc7 (record r12). The clone was brought to commit 0247dbf,
whose only change to a stage's inputs is ``flow/pbc_top/eco.tcl``, and
``make signoff`` ran the ECO and final stages again, since the content
stamps of every earlier stage were unchanged. Everything up to detailed
routing is therefore r12's, built from an empty folder; the ECO stage and
everything after it are this run's, at 8 threads.

Cause and fix
-------------

r12's sign-off failed electrical on slew at 12 to 16 scan-enable pins of
``u_block_drain.u_step_unit.u_pipe_gate.u_icg`` and its copies, up to
358.6 ps against 320 ps. Before the ECO the net's driver fed 52 of those
pins, the farthest 94 um away. Its ECO
repaired it on the placement estimate (255 ps with the 20% slew margin),
routed it, and never looked at it again. ``make slew-estimate`` on r12's
routed database before the ECO (its extraction against two placement
estimates at SS) found the platform's signal estimate kind wherever the
slew is large:

=======================  ======  =====================  =====================
Extracted slew at SS     Pins    Extracted / platform   Extracted / M2
                                 median, 90th pct.      median, 90th pct.
=======================  ======  =====================  =====================
over 150 ps              24,358  1.07, 1.38             1.02, 1.25
over 200 ps              2,417   1.35, 1.74             1.18, 1.54
over 250 ps              168     1.57, 2.34             1.35, 2.17
=======================  ======  =====================  =====================

On the failing net the platform's estimate gave 227 ps, M2's 328 ps and the
extraction 342 ps. Commit 0247dbf:

* estimates the nets that the ECO changes with M2's resistance and
  capacitance, the most resistive routing layer, in place of the platform's
  average; nets that it does not change keep their extraction;
* splits the stage into two rounds, each in a session of its own. The
  second reads the first round's routed result and its extraction, and
  repairs again, and routes again, only if that extraction still breaks a
  slew or capacitance limit or misses setup or hold; otherwise it writes
  the database unchanged.

ECO
---

Round 1 read the routed database at setup +12.9 ps and hold -9.8 ps (flow,
extracted), as r12 did. Its repair::

   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 18 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   ECO: after repair, changed nets on their placement estimate
   worst slack max 15.5
   worst slack min 5.0
   ECO: 211 nets changed

The slew repair put 25 buffers in the 18 nets, against 21 in r12. Routing
the 211 changed nets converged in six passes (728, 53, 31, 2, 2, 0). The
round's extraction then read setup +15.0 ps, hold +2.3 ps and a worst slew
of 266.4 ps, at the same scan-enable pin (358.6 ps in r12)::

   ECO round 1: the result breaks no limit

Round 2 read that database and its extraction, found no limit broken, and
wrote it unchanged. The estimate of the changed nets was 0.5 ps kinder than
their routing on the worst setup path (15.5 against 15.0 ps), against 7.3 ps
in r12, so the 15 ps setup margin covers the error by 14.5 ps.

Sign-off
--------

Three sign-off runs read the final database:

* the sign-off step of ``make signoff``: 27 passed, failed record (cell
  area 11,944 against a recorded 12,604 um2, power 121.4 against 169.37 mW,
  the figures of release 1.0), open mutants: SIGNOFF FAIL, as expected
  before a record run;
* ``signoff run --record -j 6 --out build/signoff/record``: SIGNOFF OPEN,
  27 passed, open mutants, record not applicable. It wrote
  ``runs/signoff.csv``, committed as 420a7a8;
* ``signoff run --release -j 8 --out build/signoff/release``::

     SIGNOFF FAIL pbc_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

  the verdict of release 1.0, with record now passing on the new figures
  (18 of 18).

Figures, sign-off's unless named, beside release 1.0 (r11) and r12:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r11 (release 1.0)
     - r12
     - r13
   * - Setup at SS
     - met
     - +4.2 ps
     - met
     - +15.0 ps (``u_block_drain.u_step_unit.group[1]`` to ``stage1_exponent[10]``)
   * - Hold at SS / TT / FF
     - met
     - +11.6 / +8.6 / +5.5 ps
     - met
     - +16.7 / +11.4 / +2.3 ps (FF: ``u_index_store.write_data_q[13]`` to
       the second index register file's ``wdata_in[13]``)
   * - Worst slew
     - at most 320 ps
     - 255.8 ps
     - **358.6 ps**
     - 266.4 ps at FF (``u_pipe_gate.u_icg/SE``)
   * - Clock slew
     - at most 60 ps
     - 39.6 ps
     - not reported
     - 44.5 ps
   * - Hold buffers, share of cell area
     - at most 4%
     - 8.30% (14,353)
     - 3.08% (5,053)
     - 3.08% (5,053, 368.4 um2)
   * - Cell area
     - at most 12,100 um2
     - 12,604.5 um2
     - 11,943.3 um2
     - 11,943.8 um2
   * - Power on the workload
     - at most 140 mW
     - 169.4 mW
     - 121.4 mW (summed)
     - 121.4 mW
   * - Static drop, VDD and VSS
     - within 3%
     - 1.62% and 1.32%
     - 0.96% and 0.78%
     - 0.96% and 0.78%
   * - SLVT share of cells (``make measure``)
     - at most 32%
     - 6.78%
     - not measured
     - 7.03%
   * - clk insertion at SS / TT / FF (``make measure``, extracted)
     - at most 350 ps
     - 323.2 / 271.2 / 246.6 ps
     - not measured
     - **356.5** / 300.8 / 274.6 ps
   * - clk skew over flops and SRAM pins at SS / TT / FF (``make measure``)
     - at most 80 ps
     - 50.0 / 60.9 / 70.9 ps
     - not measured
     - **88.4 / 83.5 / 86.9 ps**
   * - ECO setup margin over the estimate error
     - at least 5 ps
     - 0.4 ps
     - 7.7 ps
     - 14.5 ps (15 against 0.5)

Power by sign-off's groups (``make breakdown``): macros 93.28 mW (their
Liberty 9.28 mW and the limits' 84.0 mW of estimates), clock network 9.01,
sequential 7.71 and combinational 11.39 mW; leakage 2.52 mW. The hold
buffers by class are r12's: 1,589 at scan inputs, 379 at input ports, 1,738
at SRAM inputs and 1,347 register to register, since both runs' ECO added
43.

Own checks
----------

``scan-sim`` (the eight chains, stitched again by clock group, shift as
traced from the final netlist), ``xprop-sim`` and their ``test-`` targets
pass. ``test-measure`` passes (11 cases). ``make views`` wrote the views
of this database and its checks pass, the six self-contained constraint
files each timing the 1,584 port slacks as the flow's constraints do within
0.05 ps; ``test-views`` shows each check failing on its broken view. The
views' copy of the sign-off reports is the ``make signoff`` step's, whose
verdict is the record FAIL above.

``make measure`` fails four of its eleven targets::

   clk insertion, SS     at most 350 ps   356.5 ps at u_range_tracker.g_component[0].min_q[31]$_DFF_P_/CLK  FAIL
   clk skew, SS          at most 80 ps    88.4 ps (268.0 to 356.5 over 12673 flops and 20 SRAM pins)    FAIL
   clk skew, FF          at most 80 ps    86.9 ps (187.7 to 274.6 over 12673 flops and 20 SRAM pins)    FAIL
   clk skew, TT          at most 80 ps    83.5 ps (217.3 to 300.8 over 12673 flops and 20 SRAM pins)    FAIL

The clock misses
----------------

``make clock-breakdown`` at SS on the final database, extracted, against the
same on release 1.0's and on this database's placement estimate:

=====================================  ==========  ===========  ==========
At SS (ps)                             r11,        r13,         r13,
                                       extracted   estimate     extracted
=====================================  ==========  ===========  ==========
Mean over the flops                    290.8       306.5        297.3
Earliest flop                          275.9       286.9        268.0
Latest flop                            323.2       352.6        356.5
Spread over the flops                  47.4        65.6         88.4
=====================================  ==========  ===========  ==========

The latest flops in both views are the ``u_range_tracker.g_component[0]``
registers behind ``u_min_gate.u_icg``, on one branch of the trunk:
``clkbuf_2_1_0_clk_trunk`` at 149.0 ps, a long-wire repair buffer
``max_length15182`` (43.4 ps of wire before it), ``clkbuf_leaf_10_clk_trunk``
(30.6 ps of wire, 47.4 ps of cell) at 274.2 ps, and the gate's 43.7 ps. The
latest path of r11 reached its leaf at 247.9 ps. So the branch was already
over the insertion target on the clock stage's own estimate (352.6 ps, as
record r12 noted), and extraction widened the spread from the early end as
well: the earliest flop, in the packer, moved from 286.9 ps on the estimate
to 268.0 ps, and at FF an SRAM pin is the earliest (187.7 ps against 191.0
for the flops).

Read from the final database, the branch is long by construction. The
level-2 buffer ``clkbuf_2_1_0_clk_trunk`` stands at (83.8, 61.3) um and
drives the long-wire buffer ``max_length15182`` at (58.1, 50.0), which
drives five leaf buffers spread from y = 52 to 143 um. The leaf
``clkbuf_leaf_10_clk_trunk`` stands at (30.6, 143.4), 93 um north of its
driver, and drives 25 loads spread over 80 um in x (3.7 to 82.9 um): gate
copies of the range tracker and of the first staged cluster's write gate.

The clock stage sets no bar on its own insertion and skew, so the run went
on to routing with a tree already 2.6 ps over the insertion target at SS,
and 65.6 to 69.7 ps of skew against 80 at the three corners, on its
estimate. What the next attempt
needs, at the clock stage, judged on its estimate with the gap to
extraction that this run measured (about 4 ps later at the latest flop and
19 ps earlier at the earliest, at SS):

* the late branch to the range tracker shortened: its leaf arrives 125 ps
  after the level-2 buffer, through about 160 um of wire (Manhattan,
  buffer to buffer), and halving the leaf's load does not help (below);
* the early end padded toward the mean, the SRAM taps among it;
* a stop in the clock stage when its estimate leaves less than that gap to
  either target.

A trial at the clock stage
--------------------------

One fix was tried on the clock stage alone, from r12's placed database at 8
threads: after the tree, each leaf buffer later than the 90th percentile of
the leaves at SS whose group drivers spread over more than 40 um had its
drivers halved by location, with a second buffer of its master on its input
net for the far half, each buffer at its half's centre. Only
``clkbuf_leaf_10_clk_trunk`` qualified (24 drivers over 79.2 um, 345.9 ps
against a reference of 320.3 ps), and it was split 12 and 12. The latest
leaf unit then read 346.4 ps on the stage's estimate, against 345.9 ps
without the split, and 343.3 ps after the first padding round, against
342.8 ps: no gain. The half load saves nothing while both halves hang from
the same 93 um of wire below the long-wire buffer, so the lateness lies in
the branch above the leaf, not in the leaf. The stage was stopped there and
the change was not kept.

What failed or went unchecked
-----------------------------

* ``make measure``: clk insertion at SS (356.5 ps against 350) and skew at
  every corner (83.5 to 88.4 ps against 80). Sign-off's own clock checks
  (port skew, clock slew, the tree) pass; these two targets are the
  specification's and only ``make measure`` judges them. So this database
  is not release 1.1.
* Mutants: 24 of 30 on the default draw, the pending row, as in release
  1.0.
* Hold at FF is +2.3 ps at an index register file's write data, against
  +5.5 ps in release 1.0.
* Stages up to detailed routing were not built again in this run; they are
  r12's, from an empty folder, as above.

Time by stage
-------------

======================================  =========  =========
Stage                                   r13, min   r12, min
======================================  =========  =========
Extraction before the ECO               1.5        included below
ECO round 1 (repair, routing, extract)  88.1       84
ECO round 2 (no repair)                 5.7        none
Final stage                             11.5       16
Sign-off step of ``make signoff``       28.0       stopped
Own checks and views                    47         not run
``signoff run --record``, 6 cores       48.6       not run
``signoff run --release``, 8 cores      32.6       not run
======================================  =========  =========

The record run ran side by side with the sign-off step and the own checks,
and the release run with the views.

With r12's stages before it (synthesis 4.1, floorplan 2.0, placement 31.1,
clock stage 20.1, global routing 20.5, detailed routing and fill 111.6
minutes), the flow from RTL to the final database takes about 296 minutes
at 8 threads.
