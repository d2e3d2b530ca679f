r10: the ECO stage on estimated parasitics and the flow's cell list
===================================================================

The ECO stage and the final stage again, on the routed database of r09,
with the fix of ``flow/pbc_top/eco.tcl`` that r09 called for (commit
3bb4a9d). No earlier stage ran again: their inputs did not change, so
``5_3_fillcell.odb``, the router's result that the ECO stage reads, is
r09's. The RTL is unchanged (frozen at e56d38d). All stages ran at 8
threads. One whole ``signoff run --record`` then judged the database that
``make signoff`` builds: SIGNOFF OPEN, with every check passed but mutants,
which stays open as a listed miss.

The cause in r09
----------------

r09 left setup at -8.2 ps at SS on one endpoint and two pins over the
320 ps slew limit, all from the ECO stage's own repair. Reading the r09
final path of that endpoint and the stage's script showed two faults:

- The repair ran with no parasitics source. The stage read the extraction
  from SPEF, and each net that the repair changed lost its parasitics and
  was timed with wire-load models (``EST-0027``), that is, with no wire.
- The repair ran without the flow's cell list. The platform's stage scripts
  each call ``set_dont_use`` themselves; ``load_design``, which the ECO
  script uses, does not. The repair put 13 HB1xp67 and 21 HB4xp67 cells
  into the block, which the list bars (``*xp*``). On the failing path a
  HB1xp67 slew buffer, ``wire30063``, took 102 ps into 8.9 fF::

     1    8.9022    0.1705    0.1022    0.9984 ^ wire30063/Y (HB1xp67_ASAP7_75t_L)

The fix
-------

``flow/pbc_top/eco.tcl`` now:

- sets the flow's cell list (``set_dont_use $::env(DONT_USE_CELLS)``);
- makes the placement estimate first, so that a changed net is timed on its
  Steiner estimate, and reads the extraction over it for every other net.
  Since the estimate replaces every net's parasitics, the stage reads the
  worst slacks from the extraction alone, then from the estimate, then from
  the extraction over the estimate, and stops unless the first and last
  agree::

     ECO: worst slack max / min (ps): extracted -9.4 / -5.1, estimated -28.3 / -77.1, extracted over the estimate -9.4 / -5.1

- repairs setup with a margin of 10 ps (``SETUP_SLACK_MARGIN``), since a
  changed net is timed on its estimate until it is routed;
- reports the worst slacks, the three worst paths and the slew after the
  repair, on the estimate, so that the record can compare them with the
  routed figures.

A first run with the estimate but without the cell list was stopped in its
detailed routing, once the r09 path above showed the HB1xp67 from the
stage's own repair. Its repair had read +13.8 ps as well; that run was not
routed to its end and gives no routed figure.

The ECO stage
-------------

The stage took 83 minutes (11:04 to 12:28), 72 of them in detailed
routing. Its repair, with the flow's figures on the estimate::

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 25 buffers in 18 nets.
   repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO: after repair, changed nets on their placement estimate
   worst slack max 13.8
   worst slack min 5.0
   _103465_/A2                           320.00  255.75   64.25 (MET)
   ECO: 101 nets changed

The 12 setup endpoints are those within the 10 ps margin; the worst of
them read +2.4 ps. Detailed placement moved 47 cells, at most 15.7 um.
Detailed routing of the changed nets converged in four passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
     - Peak memory
   * - 1
     - 36.5
     - 695
     - 42.5 GB
   * - 2
     - 33.1
     - 57
     - 43.1 GB
   * - 3
     - under 1
     - 34
     -
   * - 4
     - 1.2
     - 0
     - 43.1 GB

The two long passes took 5 to 6 minutes more than r09's, with the clean
run's placement and clock stage (below) beside them. The stage's own
extraction after routing, read at each corner (flow's figures)::

   worst slack max 4.2
   worst slack min 5.0
   tns max 0.0
   tns min 0.0
   _103465_/A2                           320.00  255.81   64.19 (MET)

The repair read +13.8 ps on the estimate and the routed block gave
+4.2 ps: the estimate was 9.6 ps kinder than the routing on the changed
nets, and the 10 ps margin just covered it. That margin is thin, and is
listed below as a weakness. The final netlist holds no HB cell.

Final stage and whole sign-off
------------------------------

The final stage took 13 minutes. ``signoff run signoff/pbc_top.toml
--record -j 8`` then judged the database that ``make signoff`` builds, with
the setup and slew rows taken out of ``signoff/pending`` before it started
(35 minutes)::

   PASS  electrical   13 of 13 items passed, 674 s
   PASS  slack        42 of 42 items passed, 678 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  clocks       16 of 16 items passed, 1476 s
   PASS  routing      6 of 6 items passed, 1762 s
   OPEN  mutants      1 of 2 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 2211 s
   SIGNOFF OPEN pbc_top (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (sign-off's own, extracted)
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup, SS / TT / FF (ps)
     - -8.2 / +134.4 / +193.4
     - +4.2 / +135.5 / +194.4
   * - Hold, SS / TT / FF (ps)
     - +11.6 / +8.6 / +5.0
     - +11.6 / +8.6 / +5.5
   * - Worst slew at SS (ps, at most 320)
     - 332.0, 2 pins over
     - 255.8
   * - Clock slew (ps, at most 60)
     - 39.6
     - 39.6
   * - Clock skew, sign-off's figure (ps)
     - 53.2
     - 53.2
   * - Mean clk arrival at the port registers, SS / TT / FF (ps)
     - 274.8 at SS
     - 274.8 / 223.5 / 197.3
   * - Port register skew, clk, SS (ps, at most 50)
     - not in the r09 record
     - 15.1
   * - Static drop, VDD / VSS
     - 1.62% / 1.32%
     - 1.62% / 1.32%
   * - drc
     - only the stale M7 pending row
     - pass, no judged marker
   * - Power (mW)
     - 169.4
     - 169.4
   * - Cell area (um2)
     - 12,602
     - 12,605
   * - Wire length (um)
     - 852,999
     - 852,958

The endpoint that missed in r09, ``u_vtx_ingest.second_slot[5]``, now has
+48.1 ps at SS. The worst paths at each corner (sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +4.2 ps, ``u_dedupe.stage3_tag[7]`` to ``u_dedupe.forward_entry[8]``
     - +11.6 ps, ``u_block_drain.block_info_length[6]`` to the scan input of
       ``u_block_drain.u_packer.accumulator[125]``
   * - TT
     - +135.5 ps, ``axi_wready`` to the enable of
       ``u_axi_writer.u_data_gate.u_icg_copy1``
     - +8.6 ps, the same scan path as at SS
   * - FF
     - +194.4 ps, the same path as at TT
     - +5.5 ps, ``u_dedupe.read_q[2][32]`` to the scan input of
       ``u_dedupe.read_q[2][31]``

The SS setup path runs from the dedupe tag compare through a reduction of
OR gates into a net of 31 loads (``place10817``), 1,200.5 ps of arrival
against 1,204.7 ps required::

     2   25.3639    0.0603    0.0387    0.7439 ^ place10840/Y (BUFx6f_ASAP7_75t_L)
     4   30.6249    0.0884    0.0520    0.7959 ^ place10839/Y (BUFx5_ASAP7_75t_L)
     3    2.8459    0.0605    0.0931    0.8890 v _106023_/Y (NOR2x1_ASAP7_75t_L)
     1   29.5156    0.0681    0.0528    0.9418 v place10820/Y (BUFx5_ASAP7_75t_L)
    11   14.4384    0.0755    0.1051    1.0469 v place10819/Y (BUFx2_ASAP7_75t_L)
    31   31.8568    0.0951    0.0731    1.1200 v place10817/Y (BUFx3_ASAP7_75t_SL)
     1    0.6704    0.0352    0.0529    1.1729 ^ _106969_/Y (NAND2x1_ASAP7_75t_L)
     1    0.6625    0.0161    0.0276    1.2004 ^ _106970_/Y (OA21x2_ASAP7_75t_L)
                                        1.2005   data arrival time
                                        0.0042   slack (MET)

The project's own checks on the final netlist and database, beside and
after the sign-off run:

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
   * - ``make views``, ``make test-views``
     - pass: the abstract, the models at SS, TT and FF and both netlists
       against the database, and each check fails on its broken view

``make measure`` on ``6_final.odb``, with its own extraction::

   Starting utilization              53 to 55 %                 53.94 % (10919 + 19507 um2 of 56407)                                   pass
   Hold buffers                      under 10 % of cell area    8.30 % (14353 cells, 1046.3 of 12605 um2)                              pass
   SLVT share                        at most 32 % of cells      6.78 % (6394 of 94301 cells)                                           pass
   clk insertion, SS                 at most 350 ps             323.2 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, SS                      at most 80 ps              50.0 ps (273.3 to 323.2 over 12673 flops and 20 SRAM pins, extracted)  pass
   clk insertion, TT                 at most 350 ps             271.2 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, TT                      at most 80 ps              60.9 ps (210.3 to 271.2 over 12673 flops and 20 SRAM pins, extracted)  pass
   clk insertion, FF                 at most 350 ps             246.6 ps at u_block_drain.u_oct_encode.next_triple[64]$_DFFE_PP_/CLK   pass
   clk skew, FF                      at most 80 ps              70.9 ps (175.7 to 246.6 over 12673 flops and 20 SRAM pins, extracted)  pass
   Header deadline                   at most 32 cycles          21 cycles (1 block timed)                                              pass

.. image:: pictures/pbc_top_routed_r10.png
   :alt: The final r10 database

The final database (``make image-6_final``). Global routing did not run
again, so its congestion is r09's: no overflow.

A release run from a clean checkout
-----------------------------------

Beside the ECO stage, ``make signoff`` started from a fresh clone of
commit 3bb4a9d into an empty build folder. Its synthesis, floorplan, pin
placement, placement and clock stage gave databases with the same SHA-1 as
r09's (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``), so the chain repeats exactly at 8 threads from the committed
files. Its detailed routing was ended by the kernel's out-of-memory killer
at 32 GB, while this record's sign-off run ran beside it; it was started
again after the sign-off run. Its outcome is given in its own record.

Open after r10
--------------

- Mutants: 24 of 30 on the default draw, the only row in
  ``signoff/pending``; the row now names each survivor.
- The ECO stage's setup margin of 10 ps covered an estimate 9.6 ps kinder
  than the routing by only 0.4 ps. A later change that moves more nets in
  the ECO may need a wider margin, or a second round of repair on the
  routed extraction.
- The ECO stage's detailed routing takes two whole-die passes of about 30
  minutes for about 100 changed nets, and 43 GB.
