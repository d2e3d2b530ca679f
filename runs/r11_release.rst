r11: make signoff from a clean checkout, the release 1.0 run
============================================================

``make signoff`` from a fresh clone of commit 3bb4a9d, in a folder of its
own, into an empty build folder, at 8 threads: the run of release 1.0. Its
runs stopped once, after the final stage. The clone was then brought to
commit f986249 and ``make signoff`` went on in the same folder: the commits
after 3bb4a9d change the views check and the records only, none of a
stage's inputs (the content stamps' file lists in the Makefile), so no
stage ran again and the sign-off step, the own checks and the views ran on
the database built from the empty folder. ``signoff run --release`` then
judged that database at f986249, and ``make views`` and ``make test-views``
ran once more at 90b60c3, whose views step adds the output arrivals.

Verdict: **SIGNOFF FAIL** under the release bars, 28 checks passed and
mutants failed (24 of 30 caught against 26), which is the one row of
``signoff/pending``. Without the release bars, ``make signoff``'s own
sign-off step ends SIGNOFF OPEN with the same single open item. The design
is not signed off.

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
extracted parasitics as the r10 database. Its ``6_final.odb`` differs from
r10's only in the stored order noted above, with the same size.

The sign-off step and after
---------------------------

Resumed at 17:40 at commit f986249, in the same folder. ``make signoff``
found every stage's stamp unchanged and went to its sign-off step:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ``signoff run signoff/pbc_top.toml`` (its default cores)
     - 24.8 (17:40 to 18:05)
     - SIGNOFF OPEN, 27 passed, mutants open under its pending row; lock
       N/A, since the clone's folder had no lock beside it
   * - ``scan-sim``, ``test-scan-sim``
     - about 13 (to 18:18)
     - 8 chains shift as traced; both broken chains fail
   * - ``xprop-sim``, ``test-xprop-sim``
     - about 4
     - 7 control and 3 constant outputs known after the resets; the
       unreset ``vtx_ready`` flop fails
   * - ``measure``, ``test-measure``
     - about 5
     - MEASURE PASS, 11 targets met; each of the 11 broken inputs fails
   * - ``views``, ``test-views``
     - about 9 (to 18:36)
     - abstract, models and both netlists pass; each broken view fails
   * - ``signoff run --release -j 8``, own folder, lock in place
     - 35.2 (18:05 to 18:40)
     - SIGNOFF FAIL: 28 passed, mutants failed
   * - ``views``, ``test-views`` at 90b60c3
     - 7.4 and 1.1 (18:37 to 18:46)
     - pass, with the output arrivals; each broken view fails, the new
       arrivals case too

The own checks and the first views ran beside the release run. Their
minutes are read from the dates of their logs, so they are approximate.
``make signoff`` ended with status 0 at 18:36.

The verdict lines of the release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 544 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  routing      6 of 6 items passed, 1721 s
   FAIL  mutants      1 of 2 items passed, 1995 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
           equivalent); see build/signoff/release/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.004243 hold_slack_ns=0.005492
            timed_endpoints=63580 exceptions=14 excepted_endpoints=952
   SIGNOFF FAIL pbc_top (not signed off): 28 passed; failed: mutants;
            not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which run r10 wrote, and all 18 agree. Of the 97 figures of the sign-off
step's report, all but the RTL simulation time (4.6 s against 4.0 s) equal
r10's. The worst setup path at SS is r10's, from
``u_dedupe.stage3_tag[7]`` to ``u_dedupe.forward_entry[8]``, +4.2 ps; hold
is +5.5 ps at FF, the drop 1.62% on VDD.

``make measure`` gave r10's figures: insertion 323.2 / 271.2 / 246.6 ps and
skew 50.0 / 60.9 / 70.9 ps at SS / TT / FF, hold buffers 8.30% of cell
area, SLVT 6.78% of cells, 53.94% starting utilization, a 21-cycle header
deadline.

The views
---------

At 90b60c3 the three timing models, the abstract, both netlists and the
pin file are byte for byte those of the f986249 views and of the r10 views;
the GDS equals r10's record for record but for the dates of its library and
structures. The model check at 90b60c3 also sets each model's
clock-to-output beside the block's own arrivals. The models lie later than
the block's earliest output arrival by up to 240.9 ps at SS and 168.5 ps at
FF (``axi_wvalid``, a port register gated by the synchronized reset), and
earlier than its latest by up to 16.9 ps at SS (``vtx_ready``), since they
carry no derates; the integration notes give the table. The worst input
hold in the FF model is +28.8 ps (``vtx_data[60]``).

Open
----

- Mutants: 24 of 30 against a bar of 26. The release bars admit no open
  item, so release 1.0 is not signed off.
- The sign-off step inside ``make signoff`` read no lock, since the clone's
  folder had none beside it; the ``--release`` run did, and passed it.
