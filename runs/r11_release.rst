r11: make signoff from a clean checkout (release run, not finished)
===================================================================

``make signoff`` from a fresh clone of commit 3bb4a9d, in a folder of its
own, into an empty build folder, at 8 threads: the run that release 1.0
needs. This record gives the run as far as it went before its runs stopped. It
was not finished: its sign-off step, the own checks, ``make views`` and
``signoff run --release`` remain. The commits after 3bb4a9d change the
views check and the records only, none of a stage's inputs (the stamps'
file lists in the Makefile).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory
     - Against r09 and r10
   * - Synthesis
     - 4.7
     - 0.7 GB
     - ``1_synth.odb`` has the same SHA-1
   * - Floorplan, macros, taps, grid
     - 3.2
     - 1.0 GB
     - ``2_floorplan.odb`` has the same SHA-1
   * - Placement
     - 38.2
     - 1.9 GB
     - ``3_place.odb`` has the same SHA-1
   * - Clock stage
     - 24.1
     - 2.0 GB
     - ``4_cts.odb`` has the same SHA-1
   * - Global routing
     - 30.8
     - 3.4 GB
     - log equal but for times; the database differs in the order of one
       internal list of ids (below)
   * - Detailed routing
     - 96.5 (second start)
     - 41.8 GB
     - violations after each pass, wire length (853,106 um) and vias
       (936,867) equal
   * - ECO stage
     - 85 (15:01 to 16:25)
     - 43.6 GB
     - log equal to r10's but for times; the extraction after it equal to
       r10's but for its date line: setup +4.2 ps, hold +5.0 ps (flow)
   * - Final stage
     - 15 (16:25 to 16:41)
     - 4.1 GB
     - ``6_final.def`` and ``6_final.v`` byte for byte r10's, ``6_final.spef``
       but for its date line

Global placement took 29 minutes here against 20 in r09, with the r10 ECO
stage's detailed routing beside it. The first start of detailed routing was
ended after 10 minutes by the kernel's out-of-memory killer (at 32 GB),
while the r10 sign-off run ran beside it; the run was given the highest
out-of-memory score so that the killer would take it first. ``make
signoff`` was started again in the same folder and went on from detailed
routing, since every earlier result was in place.

From global routing on, the databases are not byte for byte r09's: at one
point of ``5_1_grt.odb`` a list of fourteen ids (0x6480 to 0x648d) is
stored in groups of six and eight in r09 and of eight and six here, the
file 8 bytes shorter. The global-routing log, the detailed router's
violations after every pass, its wire length and its vias are equal, and so
are the first 700 lines of the ECO stage's log: its extraction, its slacks
and its repair, with the same 101 changed nets.

So the database of this clean build has the same DEF, netlist and
extracted parasitics as the r10 database, which the whole r10 sign-off run
judged (SIGNOFF OPEN, only mutants open). Its ``6_final.odb`` differs from
r10's only in the stored order noted above, with the same size. The
sign-off step of ``make signoff`` had started on it when the
runs ended.

Open
----

- The sign-off step of ``make signoff``, the own checks after it,
  ``make views`` and ``signoff run signoff/pbc_top.toml --release`` have
  not run on this build. The build folder is kept, so that ``make signoff``
  there goes on from where it stopped.
