r08: hold at global routing, detailed routing and the ECO stage
================================================================

The r07 clocked database (the sixth clock stage, commit 58d809d) taken
through global routing, detailed routing, the timing ECO and the final
stage, on the committed flow. The RTL is unchanged (frozen at e56d38d). All
stages ran at 8 threads.

Hold at global routing
----------------------

In r07 the hold repair at global routing was stopped after 51 minutes,
with TNS flat at -162.4 ps and the head of scan chain 0 at -34.6 ps
throughout. This run shows that reading to be wrong. Repair makes one pass
over the endpoints under the margin, one endpoint an iteration, and TNS
counts only the negative ones, so it stays flat while repair works through
the endpoints between 0 and the margin. The worst endpoint is taken last.
Each iteration reroutes the new buffer's nets, about 1.3 to 2.3 s, and
with the 20 ps margin r07 had 3,650 endpoints to visit: over two hours.

Six tries of the stage led to the committed one
(``flow/pbc_top/global_route.tcl``):

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - scan-chain heads padded before routing
     - stopped at once: ``STA-0116``, the buffer cell matched in both corners
   * - 2
     - as 1, fixed
     - stopped: wires estimated after every buffer, 45 s each
   * - 3
     - one estimate a round; flow's repair given ``-max_iterations 500``
     - stopped after 700 iterations: hold repair ignores the cap; worst
       endpoint ``u_block_drain.u_step_unit.stage4_shift[23]`` SI at
       -18.6 ps from iteration 40 on
   * - 4
     - hold repaired on placement parasitics first, 30 ps margin
     - stopped: 16,872 endpoints under the margin
   * - 5
     - as 4, 20 ps margin
     - stopped: 5,678 endpoints, 5,287 buffers (+1.7% area)
   * - 6
     - platform's clock wires replaced by M5 for the padding; no repair
       before routing; 10 ps margin at global routing
     - passed in 37 minutes

Tries 4 and 5 counted so many endpoints because the global-routing session
estimates clock wires with the platform's model, which makes every clock
late. The clock stage had already repaired hold to 20 ps with the tree on
M5 (``set_wire_rc -clock -layer M5``), and with the same model the padding
of try 6 needed 44 buffers on the chain heads instead of 68.

The committed stage does three things before and after the flow's own steps:

- It puts a chain of ``BUFx2`` cells ahead of each chain head's SI pin, at
  the flop, until the path from its ``scan_in`` port clears the hold margin
  by 10 ps on placement parasitics (44 buffers; 0 to 15 a head).
- It runs the flow's setup and hold repair with a hold margin of 10 ps,
  not 20. The clock stage met 20 ps on placement parasitics. The ECO stage
  repairs again on extracted wires, with its own 5 ps margin.
- It pads, after the flow's repair, every endpoint still under the margin
  with buffers at its own pin while its setup slack stays over 100 ps. In
  try 6 the flow's repair left none, so no buffer was added.

Repair at global routing, try 6::

   [INFO RSZ-0046] Found 1861 endpoints with hold violations.
        0 |  ... | -19.052 | -2116.102 | u_block_drain.u_step_unit.stage4_shift[23]$_DFF_P_/SI
     1860 |  ... | -19.052 |  -127.912 | u_block_drain.u_step_unit.stage4_shift[23]$_DFF_P_/SI
     1870 |  ... |  -5.663 |   -35.821 | u_block_drain.u_step_unit.bases[208]$_DFF_P_/SI
    final |  ... |  10.005 |     0.000 | u_cfg_sync.config_word[85]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 1893 hold buffers.
   Took 1489 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   Hold residue: 0 endpoints under the 10 ps margin

After legalization the worst hold slack read +3.6 ps, and setup +0.16 ps
(``u_desc_out.g_queue[0].u_queue_gate.u_icg/ENA``), both with global-routing
parasitics. The first pass had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              643858        310996           48.30%             0 /  0 /  0
   M3             1206205        483694           40.10%             0 /  0 /  0
   M4             1125804        338514           30.07%             0 /  0 /  0
   M5             1136020        154803           13.63%             0 /  0 /  0
   M6             1029655        143703           13.96%             0 /  0 /  0
   M7              702381         39898            5.68%             0 /  0 /  0
   Total          5843923       1471608           25.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1018924 um

The global-routing database holds 14,842 hold buffers, 8.57% of the cell
area, and 6.57% SLVT cells (``scripts/measure_targets.py --only cells``).

Detailed routing
----------------

Detailed routing took 1 hour 38 minutes at 8 threads (12.2 CPU hours, peak
40.3 GB), against 3 hours 30 minutes in r06, and ended with no violation.
The first pass took 38 minutes (r06: 59) and left 29,932 violations (r06:
35,316). M2 still holds most of them, so pin access in the rows is still
the main cost, but the later passes converged much faster::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    295      0    307      0    244      0     55      0
   EOL                  0   1166      0    113      0    123      0     24      0      8      0      4
   Metal Spacing      108    493      0    967      0    472      0     94      0     68      0     14
   Recheck             20   5603      0   2925      0   1632      0    160      0     38      0      2
   Short                0   1659     43    435     23   1186     54    585     77    228     12     33
   eolKeepOut           0   7449      0    478      0   1463      0   1024      0    212      0     36

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes (r08)
     - Violations after it (r08)
     - Minutes (r06)
     - Violations after it (r06)
   * - 1
     - 38
     - 29,932
     - 59
     - 35,316
   * - 2
     - 43
     - 2,504
     - 78
     - 3,432
   * - 3
     - 13
     - 1,194
     - 49
     - 1,899
   * - 4
     - 4
     - 24
     - 19
     - 45
   * - 5 to 7
     - under 1
     - 4, 1, 0
     - 4
     - 3, 2, 2, 0

Total wire length 853,088 um (r06: 843,776), 951,765 vias. Filler cells
took 18 seconds.

.. image:: pictures/pbc_top_routed_r08.png
   :width: 100%

The routed block before the ECO stage (``scripts/save_image.tcl`` on
``5_3_fillcell.odb``).

Sign-off checks on the routed database, before the ECO stage
------------------------------------------------------------

``signoff run signoff/pbc_top.toml -D final=r08_routed --only
slack,clocks,electrical,parasitics,corners,power,ir,routing -j 4`` ran on a
copy of the routed database (``5_route.odb``), 28 minutes. It is a partial
run and no sign-off::

   SIGNOFF FAIL pbc_top (not signed off): 2 passed; failed: power, ir, parasitics, clocks, electrical; open: slack; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (sign-off)
     - r08 routed, before the ECO
   * - Setup, SS
     - +4.8 ps
     - +9.3 ps
   * - Hold, FF
     - -3.1 ps on 5 endpoints
     - -4.5 ps on 7 endpoints (``stage3_exponent[29]`` to
       ``stage4_exponent[29]`` D in ``u_block_drain.u_step_unit``)
   * - Slew over 320 ps
     - 10 pins at SS, 1 at TT
     - none (worst 300.7 ps at SS)
   * - Clock slew, TT
     - 60.4 ps
     - 42.3 ps
   * - Mean clk arrival at the port registers, SS
     - not recorded
     - 271.8 ps
   * - Clock skew (sign-off's figure)
     - not recorded
     - 59.9 ps
   * - Routing
     - pass
     - pass (0 opens, shorts or rule violations)

The slew rows of ``signoff/pending`` and the clock-slew row have nothing
left to fail, which the check reports as a failure of its own until the
rows go.

Power, drop and parasitics failed on a fault of the netlist, not of the
layout. The clock stage names each group buffer ``clk_group_N`` and gives
the net that it drives the same name. Verilog holds nets and instances in
one name space, so sign-off's netlist reader stops::

   ERROR: Cannot add cell `\clk_group_0' because a signal with the same name was already created

and 722 of the 98,079 loaded nets, all of them these leaf clock nets, went
without parasitics. The timing and clock figures above therefore lack the
wires of the last clock level, and are not final. The final stage now
renames every net that has an instance's name before it writes the
database and the netlist (``flow/pbc_top/final.tcl``), 750 nets on this
database. The clock stage keeps its names, since changing it would send
the whole chain from the tree onward round again.

The ECO stage
-------------

``make eco`` ran on the routed database. The first try was killed by the
kernel's out-of-memory handler (``make`` error 137, 34 GB resident) while
the partial sign-off run above shared the machine; the ECO must run alone.
The second try, at 8 threads:

- Extraction in its own session, then the ECO session read it for both
  corners. Before repair it read setup +9.3 ps and hold -4.5 ps at BC
  (TNS -9.1 ps), the same worst hold endpoint and slack as sign-off.
- ``repair_design`` found 19 slew violations under the 20% margin and
  inserted 20 buffers in 18 nets; ``repair_timing`` found no setup
  violation and 72 hold endpoints under the 5 ps margin, and inserted 67
  hold buffers (worst hold then +5.3 ps). 169 nets changed.
- Detailed routing of the changed nets: the first pass took 27 minutes
  (peak 42.7 GB) and left 635 violations::

     [INFO DRT-0199]   Number of violations = 635.
     [INFO DRT-0267] cpu time = 03:25:07, elapsed time = 00:27:27, memory = 40508.68 (MB), peak = 42681.24 (MB)

  The second pass walked the whole design again (20% after 5.5 minutes),
  as the router's first passes do whatever the number of markers. The try
  was stopped there, so that the routed database could be judged whole in
  the time left. The ECO's routing is therefore still not shown to
  converge, and at two or three full passes it costs about as much as the
  main detailed routing.

Final stage and whole sign-off run on the routed database
---------------------------------------------------------

With the ECO stopped, the flow's final steps (``do-finish``, ``do-gds``)
ran on the routed database before the ECO, with the net renaming in place
(750 nets). ``signoff run signoff/pbc_top.toml -j 12`` then ran whole on
that final database and GDS. This is not the database that ``make
signoff`` builds, since that one passes through the ECO stage, so the run
was not recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (sign-off)
     - r08, final database before the ECO (sign-off)
   * - Setup, SS
     - +4.8 ps
     - +7.8 ps
   * - Power (workload, TT)
     - 161.1 mW
     - 169.1 mW
   * - Hold, FF
     - -3.1 ps on 5 endpoints
     - -5.2 ps on 10 of 31,373 endpoints (``stage3_exponent[29]`` to
       ``stage4_exponent[29]`` D in ``u_block_drain.u_step_unit``)
   * - Slew over 320 ps
     - 10 pins at SS, 1 at TT
     - none
   * - Clock slew, TT
     - 60.4 ps on 4 pins over 60
     - none over 60
   * - Static drop, VDD
     - 9.23%
     - 1.51% (10.6 mV)
   * - Static drop, VSS
     - 11.08%
     - 1.73% (12.1 mV)
   * - Parasitics
     - pass
     - pass (722 nets failed before the renaming)

The drop agrees with the grid trial's estimate (1.33% and 1.79% on the
clocked r07 database), so the grid of the r07 record closes row R14 of the
design review. The slew, clock-slew and drop rows are gone from
``signoff/pending``, since nothing fails under them. The hold row stays
with the r08 figure: the hold endpoints are those that the ECO stage
repaired before its routing was stopped.

``make scan-sim`` (eight chains shift as traced, 703 s) and ``make
xprop-sim`` (7 control and 3 constant outputs known after the resets)
passed on this final netlist, so the 44 chain-head buffers keep every chain
whole. ``make measure``, ``test-measure`` and ``views`` did not run on it.

The verdict, after 25 minutes::

   SIGNOFF FAIL pbc_top (not signed off): 22 passed; failed: ir, drc, clocks, electrical, record; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults

ir, clocks and electrical failed only on the pending rows that nothing
fails under any more (now removed). record failed because the cell area
(12,622 against 12,252 um2) and the timed endpoints (63,600 against
62,326) moved more than 2% from r06's recorded figures; the next deciding
run writes them again with ``--record``.

drc found a real fault of the new grid::

   fail rule/M7.W.2: 125 of 'Max. horizontal width of M7 : 640nm' at (250.48, 83.08) in pbc_top, (255.88, 83.08) in pbc_top, (253.18, 84.96) in pbc_top and 122 more; stock blocks have none

The M7 straps of the r07 grid are 1.088 um wide, and the kit allows M7
wires of at most 0.64 um. The grid trials judged only the drop, and the
r07 clocked database was not checked by the deck. The fix belongs in
``flow/pbc_top/pdn.tcl``: M7 straps of at most 0.64 um, at a pitch that
keeps the same metal (for example two straps of 0.544 um where there was
one), tried with ``make grid-trial`` before the floorplan is run again.
That sends the whole chain round again, so it is left for the next run.

Run times
---------

At 8 threads: global routing 37 minutes (25 of them hold repair), detailed
routing 1 hour 38 minutes, filler 18 seconds, the ECO try 45 minutes until
stopped, final steps 10 minutes; the whole sign-off run 25 minutes at 12
cores.

Left open by this run
---------------------

- The M7 strap width of the grid (drc, ``M7.W.2``).
- The ECO stage's detailed routing, not yet shown to converge, and its
  cost of about one full routing pass or more.
- Hold at FF (-5.2 ps on 10 endpoints), which the ECO stage repairs.
- ``make measure``, ``test-measure`` and ``views`` on a routed r08
  database.
