Runs
====

Each row is a run of the flow on the full-size ``pbc_top``. Timing is in
function mode at the SS corner (``scripts/report_timing.tcl``), with ideal
clocks until a tree is built and propagated clocks after, with parasitics
estimated from placement, or from global routing in r04. Hold is at SS until
r03, which gives it at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - r01
     - e911121
     - global placement
     - -249.2
     - -2562.8
     - 1.2
     - not routed
     - not routed
     - about 10,900
     - `r01_trial_placement.rst <r01_trial_placement.rst>`_
   * - r02
     - 56323b6
     - detailed placement
     - +14.9
     - 0.0
     - 1.3
     - not routed
     - not routed
     - 10,919 at floorplan
     - `r02_placement.rst <r02_placement.rst>`_
   * - r03
     - 7d63e4a
     - clock tree and repair
     - +1.9
     - 0.0
     - +4.4 at FF
     - not routed
     - not routed
     - 12,112 (cells with hold buffers)
     - `r03_clock_tree.rst <r03_clock_tree.rst>`_
   * - r04
     - 7d63e4a
     - global route; detailed route stopped in its second pass
     - +0.68
     - 0.0
     - +10.0 (flow margin)
     - 0
     - 39,769 after the first pass
     - 12,152
     - `r04_routing.rst <r04_routing.rst>`_
   * - r05
     - 97d60b6
     - placement at density 0.40; stopped in the clock stage
     - -1.1
     - -1.1
     - -0.2
     - not routed
     - not routed
     - about 10,900 at floorplan
     - `r05_spread_placement.rst <r05_spread_placement.rst>`_
   * - r06
     - c538230, 03ba4e1
     - routed, final stage, whole sign-off run (timing from sign-off, extracted)
     - +4.8
     - 0.0
     - -3.1 at FF
     - 0
     - 0 after 8 passes
     - 12,252
     - `r06_routed.rst <r06_routed.rst>`_
   * - r07
     - 661c2d6 to 58d809d
     - clock stage; global routing stopped in its hold repair
     - +0.33 (global routing)
     - 0.0
     - -50.5 at FF (scan chain 0 head, placement parasitics)
     - 0
     - not routed
     - 12,396 at the clock stage
     - `r07_closure.rst <r07_closure.rst>`_
   * - r08
     - 5dbf33a
     - detailed route; ECO stopped in its second routing pass; final stage
       on the routed database
     - +9.3 (sign-off, routed)
     - 0.0
     - -4.5 at FF (sign-off, routed, before the ECO)
     - 0
     - 0 after 7 passes
     - 14,842 hold buffers, 8.57% of cell area, at global routing
     - `r08_routed.rst <r08_routed.rst>`_
   * - r09
     - 7ae8268, 0da1517
     - from the floorplan: grid within the M7 width rule, clock-stage fix,
       routed, ECO stage, final stage, whole sign-off run (recorded)
     - -8.2 at SS on 1 endpoint (sign-off)
     - -8.2
     - +5.0 at FF (sign-off)
     - 0
     - 0 after 5 passes; ECO 0 after 4
     - 12,602; 14,352 hold buffers, 8.31% of cell area
     - `r09_closure.rst <r09_closure.rst>`_
   * - r10
     - 3bb4a9d
     - ECO stage and final stage on the r09 routed database, whole sign-off
       run (recorded): SIGNOFF OPEN, only mutants open
     - +4.2 at SS (sign-off)
     - 0.0
     - +5.5 at FF (sign-off)
     - 0 (r09 global routing)
     - ECO 0 after 4 passes
     - 12,605; 14,353 hold buffers, 8.30% of cell area
     - `r10_eco.rst <r10_eco.rst>`_
   * - r11
     - 3bb4a9d, f986249, 90b60c3
     - release 1.0 (commit 7781475): ``make signoff`` from a clean checkout, every stage to
       the final database (the same DEF and netlist as r10), own checks and
       views; ``signoff run --release``: SIGNOFF FAIL, only mutants failed
     - +4.2 at SS (sign-off)
     - 0.0
     - +5.5 at FF (sign-off)
     - 0
     - 0 after 5 passes; ECO 0 after 4
     - 12,605; 14,353 hold buffers, 8.30% of cell area
     - `r11_release.rst <r11_release.rst>`_
   * - r12
     - 49871c9, 8723851, f460cc7
     - release 1.1 candidate: ``make signoff`` from a clean checkout with the
       SRAM clock gates and the chains stitched by clock group; sign-off
       stopped early, electrical failed on slew at 16 pins
     - +15.1 at SS (flow, extracted); met at every corner (sign-off slack)
     - 0.0
     - +2.3 at FF (flow, extracted)
     - 0
     - 0 after 5 passes; ECO 0 after 4
     - 11,943; 5,053 hold buffers, 3.08% of cell area
     - `r12_candidate.rst <r12_candidate.rst>`_
   * - r13
     - 0247dbf on r12's folder; 420a7a8 for the record
     - second release 1.1 candidate: ``make signoff`` on r12's build folder
       with the two-round ECO, which reran the ECO and final stages;
       ``--record`` and ``--release`` runs. Slew met; ``make measure`` fails
       clk insertion at SS (356.5 ps) and skew (83.5 to 88.4 ps)
     - +15.0 at SS (sign-off)
     - 0.0
     - +2.3 at FF (sign-off)
     - 0
     - 0 after 5 passes (r12); ECO 0 after 6
     - 11,944; 5,053 hold buffers, 3.08% of cell area
     - `r13_candidate.rst <r13_candidate.rst>`_
   * - r14
     - 923ef62 to placement, 78a8c70 on; ECO round 2 and the final stage by hand at 293f177
     - third release 1.1 candidate: ``make signoff`` from a fresh clone into
       an empty folder, long-wire buffers moved at the clock stage, clock
       pads in the ECO; the ECO's second round failed on EST-0104 and ran
       again after a fix. ``make measure`` on the ECO database: insertion met
       (348.4 ps at SS), skew 73.9 / 81.9 / 90.6 ps at SS / TT / FF (misses
       at TT and FF, from the SRAM pins); no sign-off run
     - +16.6 at WC (flow, extracted)
     - 0.0
     - +5.1 at BC (flow, extracted)
     - 0
     - 0 after 7 passes; ECO 0 after 4 and 4
     - 11,939; 5,405 hold buffers, 3.30% of cell area
     - `r14_candidate.rst <r14_candidate.rst>`_
   * - r15
     - edd48ee; from the ECO stage on f811131
     - fourth release 1.1 candidate: ``make signoff`` from a fresh clone
       into an empty folder, SRAM taps 15 ps behind the registers' mean,
       late clock gates split in the ECO; the ECO's first start stopped on
       two overlaps of resized cells and ran again after a fix.
       ``--record`` and ``--release`` runs. Every sign-off check but
       mutants passes; 120.8 mW, 12,052 um2; ``make measure``: insertion met,
       skew 73.6 / 76.0 / 80.5 ps (FF missed by 0.5 ps); hold buffers
       4.24% of cell area (target 4%, missed)
     - +10.3 at SS (sign-off)
     - 0.0
     - +0.3 at FF (sign-off)
     - 0
     - 0 after 8 passes; ECO 0 after 4 (1,237, 84, 44, 0)
     - 12,052; 7,010 hold buffers, 4.24% of cell area
     - `r15_candidate.rst <r15_candidate.rst>`_
   * - r16
     - 0554278; ECO from 0604652
     - first build of the RTL with the write-address and STATUS mends, and
       of hold repair with the HB cells: ``make final`` from a fresh clone
       into an empty folder; the ECO stopped three times on GRT-0703 and ran
       again after each fix. ``--record`` and ``--release`` runs. Every
       sign-off check but mutants passes; 120.0 mW, 11,859 um2, drop 1.02%
       against 1.8%; ``make measure``: all 11 targets met, skew 69.3 / 69.9 /
       72.1 ps, hold buffers 2.99% of cell area
     - +20.7 at SS (sign-off)
     - 0.0
     - +0.7 at FF (sign-off)
     - 0
     - 0 after 6 passes; ECO 0 after 4 (614, 43, 25, 0)
     - 11,859; 3,519 hold buffers, 2.99% of cell area
     - `r16_mended.rst <r16_mended.rst>`_
