r12: release 1.1 candidate, SRAM clock gates and scan chains by clock group
===========================================================================

``make signoff`` from a fresh clone, in a folder of its own, into an empty
build folder, at 8 threads: the run meant for release 1.1. It met the
area, power and hold-buffer targets of 1.1, and its sign-off failed
electrical on slew at 16 pins, so it is not the release. The clone was made at
commit 49871c9, which built synthesis, the floorplan and placement. The
first clock stage (below) missed the skew target at FF on its own estimate
and was stopped in global routing; commit 8723851 aims the SRAM taps later,
and the clock stage and everything after it ran again from it. Before
detailed routing the clone was brought to commit f460cc7, whose changes
after 8723851 touch no stage's inputs (the content stamps' file lists in the
Makefile), and ``make signoff`` ran on from there.

Cause and fix
-------------

The breakdown of release 1.0 (record r11 breakdown) found two causes:

* 84% of the 14,353 hold buffers sat on scan links. The placement stage
  stitches the chains by location, before the clock groups exist, so most
  neighbours hung from different local clock drivers some 30 ps apart at
  FF, and the clock stage's 20 ps hold margin put a buffer even on links
  under one driver.
* The 20 SRAM clock pins took 53.9 mW, since the kit's models charge each
  clock edge whatever the enable does, and the enables are high on 2 to 25%
  of the workload's cycles.

The fixes, each reviewed before this run (review findings T1 to T6):

* Each SRAM clock pin is driven by an ICGx2 in its wrapper, enabled by the
  macro's own enable (``rtl/pbc_sram_clock_gate.sv``). The clock stage hangs
  the gates on the SRAM taps and tunes each tap to the SRAM pins behind
  them.
* After the tree and the taps are built, the clock stage stitches the
  chains again group by group (``flow/pbc_top/scan_order.tcl``): same
  lengths, same strips, same lockup latch and synchronizer rule.
* The clock stage's hold margin is 15 ps, the 99th percentile of the
  estimate's gap to extraction measured on r11 at FF; the ECO stage's setup
  margin is 15 ps, 5 ps over the 9.6 ps error of r10 and r11.

Clock stage
-----------

The first clock stage aimed the SRAM taps 15 ps ahead of the register mean
at SS, as in 1.0. With the gates in the taps the SRAM pins came 16.4 ps
ahead at SS but 32.4 ps at FF, since a gate's delay shrinks less from SS to
FF than the tree's buffers, and the skew over flops and SRAM pins at FF was
77.3 ps on the stage's estimate, against 68.9 ps at that point in r11 (70.9
ps once extracted) and the 80 ps target. Commit 8723851 aims the taps 8 ps
ahead at SS instead. The second clock stage, with ``make measure`` on its
database (placement parasitics, clock wires on M5), beside r11's at the same
point:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - r11
     - r12, first
     - r12
   * - Links between different clock drivers
     - 7,975 of 13,343
     - 1,616
     - 1,616
   * - Hold buffers
     - 13,181
     - 4,099
     - 4,696
   * - Hold buffers, share of cell area
     - 7.71% (960.9 of 12,465 um2)
     - 2.53% (298.8 of 11,823 um2)
     - 2.88% (342.3 of 11,867 um2)
   * - Insertion at SS / TT / FF (ps)
     - 334.8 / 277.4 / 249.3
     - 352.6 / 293.3 / 265.3
     - 352.6 / 293.3 / 265.3
   * - Skew at SS / TT / FF (ps)
     - 57.0 / 62.9 / 68.9
     - 65.6 / 68.3 / 77.3
     - 65.6 / 64.1 / 69.7
   * - SRAM pins against the flop mean at SS / FF (ps)
     - -12.0 / -24.7
     - -16.4 / -32.4
     - -3.8 / -24.4
   * - Setup and hold at SS, flow's estimate (ps)
     - -50.4 and -32.9
     - -0.4 and +22.6
     - -0.4 and +22.6

The timing rows are ``scripts/report_timing.tcl`` with propagated clocks. In r11
the clock stage left clock-gate enables of the step unit 50 ps short of setup
and the scan heads 33 ps short of hold, which global routing then mended.
The re-stitch removed 4 buffers that had served only the old links and left
1,616 links between different drivers, one in about eight. The hold repair
found 3,213 endpoints under its margin and inserted 4,696 buffers, against
13,181 in r11. The tree itself came out later than r11's: its latest leaf
reached 345.9 ps at SS before padding, against 328.8 ps, and the latest
register 352.6 ps on the estimate, which the extraction of r11 read 11.6 ps
lower at SS.

Global routing
--------------

No overflow on any layer, 1,023,334 um of wire (r11: 1,022,324 um). The
repair fixed setup to +0.1 ps and found 231 hold endpoints under its 10 ps
margin, against 848 in r11, with 268 buffers (r11: 1,112). The scan heads
took 7 buffers (r11: 38).

Detailed routing and ECO
------------------------

Detailed routing took 111 minutes, against 96.5 in r11, and converged to no
violation in five passes (29,834, 2,511, 1,127, 53, 0). Its passes ran 40 to
44 minutes at 36 to 41 GB.

The ECO stage read the routed database at setup +12.9 ps and hold -9.8 ps
(flow's figures, extracted), so the clock stage's smaller margin left a few
hold endpoints for it, as planned. Its repair, on the estimate for changed
nets::

   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   ECO: after repair, changed nets on their placement estimate
   worst slack max 22.4
   worst slack min 5.0
   ECO: 207 nets changed

Routing the 207 changed nets again converged in four passes (797, 51, 31,
0). The stage's own extraction after routing then read setup +15.1 ps and
hold +2.3 ps (``u_index_store.g_half[1].u_rf.u_macro/wdata_in[13]`` at FF).
The estimate was 7.3 ps kinder than the routing on the changed nets, against
9.6 ps in r10 and r11, so the 15 ps margin covered it by 7.7 ps.

Time by stage
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r12, minutes
     - r11, minutes
   * - Synthesis
     - 4.1
     - 4.7
   * - Floorplan
     - 2.0
     - 3.2
   * - Placement
     - 31.1
     - 38.2
   * - Clock stage
     - 20.1 (19.1 more in the first, stopped attempt)
     - 24.1
   * - Global routing
     - 20.5 (about 10 more in the first attempt, stopped)
     - 30.8
   * - Detailed routing and fill
     - 111.6
     - 96.5
   * - ECO with its extraction
     - 84
     - 85
   * - Final stage
     - 16
     - 15

Sign-off
--------

``make signoff`` reached its sign-off step at 05:16. The run was stopped
before that step finished and before the own checks and views ran, since a
new ECO stage and a release run could not finish in the time left. The
checks that had reported by then, on the final database:

* pass: lock, size, placement, structure, bench, design, grid, coverage,
  equiv, crossings, macros, gatesim, parasitics, slack (42 of 42 items,
  setup and hold met in ``func`` and ``shift`` at SS, TT and FF), corners,
  lvs, power, rtl, ir;
* open: mutants, 24 of 30 on the default draw, the pending row;
* **fail: electrical**, on slew at the scan-enable pins of the step unit's
  pipeline clock gate and its copies::

     fail slew/func/FF: 16 pins over; worst u_block_drain.u_step_unit.u_pipe_gate.u_icg/SE
       0.3586 ns (at most 0.32)
     fail slew/func/SS: 12 pins over; worst ... u_pipe_gate.u_icg/SE 0.3434 ns (at most 0.32)

  The same pins fail in ``shift``. The ECO stage saw this net at 354.3 ps
  on the routed database, buffered it on its placement estimate (18 slew
  nets, 21 buffers, worst 255.4 ps on the estimate), and read 358.6 ps
  again once the net was routed. Its slew repair is judged on the estimate
  only, which this net's route beat by about 100 ps. The repair of this
  miss is the next step: the ECO stage must extract again after routing and
  repair the slew that remains, or route the scan-enable tree to the step
  unit's gates before the ECO.
* not reported when the run stopped: drc, routing, clocks, sdc,
  constrained, exceptions, goals, record. ``make measure``, ``scan-sim``,
  ``xprop-sim`` and the views did not run on this database.

Figures of the final database, beside release 1.0's. Power is the sum of
sign-off's ``power/instances.tsv`` and the limits' 84.0 mW of macro
estimates, since the run's report was not written; drop is sign-off's
``ir`` logs; hold buffers and cell area are ``scripts/breakdown_hold.py``
on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 target
     - r11 (release 1.0)
     - r12
   * - Hold buffers, share of cell area
     - at most 4%
     - 8.30% (14,353, 1,046.3 um2)
     - 3.08% (5,053, 368.4 um2)
   * - Cell area
     - at most 12,100 um2
     - 12,604.5 um2
     - 11,943.3 um2
   * - Power on the workload
     - at most 140 mW
     - 169.4 mW
     - 121.4 mW
   * - Macros' own Liberty power
     -
     - 56.3 mW
     - 9.3 mW
   * - Cells' power (clock, sequential, combinational)
     -
     - 29.1 mW
     - 28.1 mW
   * - Static drop, VDD and VSS
     - within 3%
     - 1.62% and 1.32%
     - 0.96% and 0.78%
   * - ECO setup margin over the estimate error
     - at least 5 ps
     - 0.4 ps (10 against 9.6)
     - 7.7 ps (15 against 7.3)
   * - Setup and hold, every corner and mode
     - met
     - met
     - met (sign-off slack)
   * - Slew
     - met
     - met
     - **16 pins over** (electrical)

Hold buffers by class, against release 1.0:

=================================  ======  ======  =========  =========
Class                              r11     r12     r11 um2    r12 um2
=================================  ======  ======  =========  =========
Scan inputs in shift               11,985  1,589   873.7      115.8
Input ports                        289     379     21.1       27.6
SRAM inputs                        1,165   1,738   84.9       126.7
Register to register, function     914     1,347   66.6       98.2
All                                14,353  5,053   1,046.3    368.4
=================================  ======  ======  =========  =========

Of the 13,343 scan links, 11,727 now join flops under one clock driver and
carry 98 buffers; the 1,616 others carry 1,446. The SRAM inputs took 573
more buffers, since their clocks now run about 8 ps later against the
registers at every corner, and register-to-register paths 433 more.

What failed or went unchecked
-----------------------------

* Electrical: slew at 12 to 16 scan-enable pins of one clock gate's copies,
  up to 358.6 ps against 320 ps. The release bars fail on it, so this
  database is not release 1.1.
* The sign-off step did not finish, and the own checks, ``make measure``
  and the views did not run on this database: clock insertion and skew on
  extracted parasitics, drc, routing and the record are not measured here.
  The clock stage's estimate put the latest register at 352.6 ps at SS,
  which r11's extraction read 11.6 ps lower.
* ``runs/signoff.csv`` still holds release 1.0's figures. The release run
  must follow a ``--record`` run on the final database, since power, area
  and drop moved by more than 2%.
