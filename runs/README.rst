Runs
====

Each row is a run of the flow on the full-size ``pbc_top``. Timing is in
function mode at the SS corner with ideal clocks and parasitics estimated
from placement (``scripts/report_timing.tcl``), until a tree is built.
Overflow and DRC counts come from routing, which no run has reached yet.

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
