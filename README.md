# Komarno-PBC

Komarno-PBC is the parameter-buffer vertex compactor of a tile-based mobile
GPU. It takes the tiler's 256-bit vertex stream, removes repeated vertices,
quantizes each block of up to 128 vertices against the block's own ranges,
folds each normal to two octahedral coordinates, and writes the compacted
blocks to the parameter buffer over an AXI4 write port, with a 64-bit
descriptor for each block. A register ring on its own clock programs it. The
block is `pbc_top`, built flat from SystemVerilog to layout on ASAP7 at
1.0 GHz, with 18 SRAM macros.

![Routed pbc_top](runs/pictures/pbc_top_routed_r16.png)

The design is **not signed off**. The current design is commit 0604652,
built by run r16 ([runs/r16_mended.rst](runs/r16_mended.rst)) from a fresh
clone into an empty build folder. Its `signoff run
signoff/pbc_top.toml --release` ends **SIGNOFF FAIL**, with 28 checks
passed and mutants failed. Mutants catches 24 of 30 on the default draw
against a bar of 26, and stands as a listed miss in `signoff/pending`, the
list's only row. Without the release bars, sign-off ends SIGNOFF OPEN on
it. Every other sign-off check passes, and so do the project's own checks
and `make measure`'s eleven targets, among them clk skew within 80 ps at
every corner (69.3, 69.9 and 72.1 ps at SS, TT and FF) and hold buffers at
2.99% of the cell area. `runs/signoff.csv` holds r16's figures, from its
`signoff run --record`.

Run r16 is the first build of the RTL at commit 588ae65, which mends three
faults that showed at the ports with legal input (see RTL freeze). It also
carries the changes that runs r12 to r15 built towards a release 1.1 with
less area and power: each SRAM clock pin behind a clock gate on its
macro's enable, the scan chains stitched again by clock group after the
tree, a hold margin set from the measured gap between the flow's estimate
and extraction, hold repair with the kit's HB hold buffers, an ECO stage in
two rounds, and clock fixes against the skew under extraction. Against
release 1.0 its power is 120.0 mW (169.4) and its cell area 11,859 um2
(12,605). The last candidate before the RTL mend, run r15
([runs/r15_candidate.rst](runs/r15_candidate.rst)), missed skew at FF by
0.5 ps and the 4% hold-buffer share, which r16 meets. No release 1.1 has
been cut.

Release 1.0 is commit 7781475. Its release run (run r11) ended SIGNOFF FAIL
on mutants alone, with every other check passing, and its RTL carries the
three faults that commit 588ae65 mends.

## Release 1.0

| | |
|---|---|
| Commit | 7781475. Run r11 built and judged its database at f986249 and wrote its views at 90b60c3. 90b60c3 changes only the views step and its documentation, and 7781475 only records and notes |
| Run | r11: `make signoff` from a fresh clone into an empty build folder, at 8 threads; record [runs/r11_release.rst](runs/r11_release.rst) |
| Verdict, `signoff run --release` | SIGNOFF FAIL pbc_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults |
| Verdict, sign-off step of `make signoff` | SIGNOFF OPEN: 27 passed, open: mutants (lock not compared in that folder; the release run compared it and passed) |
| Rows in `signoff/pending` | `pbc_top:mutants:all`: 24 of 30 caught against 26; the six survivors, each traced in the RTL to logic that no legal port sequence reaches, are named there with their reasons |
| Own checks | `scan-sim`, `xprop-sim`, `measure`, `views` and their `test-` targets pass |
| Views | `make views` at 90b60c3 on the r11 database: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, SDC, pin file, output arrivals and the sign-off reports, all checks passing |

The build ran from commit 3bb4a9d to the final database; its runs stopped
once there, and `make signoff` went on in the same folder at f986249 and
built nothing again, since no stage's inputs had changed. The views ran
again at 90b60c3, whose only change is the views step. The final DEF and
netlist are byte for byte those of run r10.

## Targets and results

Each figure names the run that gave it; the runs name their commits:
release 1.0 is commit 7781475 (run r11), and the current design, run r16,
was built at commits 0554278 to 0604652 (see its record). Run records are in
[runs/](runs/README.rst). Timing is sign-off's, with parasitics extracted
from the routed database; clock figures are from `make measure` on the
same database. The rows marked 1.1 are the targets that the changes after
release 1.0 set themselves.

| Target | Specification | Release 1.0 | Run | Current design, run r16 |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | met: +4.2 ps at SS (`u_dedupe.stage3_tag[7]` to `u_dedupe.forward_entry[8]`), +135.5 at TT, +194.4 at FF (sign-off, func) | r11 | met: +20.7 ps at SS (`u_block_drain.phase[0]` to `u_block_drain.g_lane[3].u_lane.stage1_distance[0]`), +161.3 at TT, +229.7 at FF (sign-off, func) |
| Clocked setup and hold | closed at SS and FF | met at every corner in func and shift; hold +11.6 / +8.6 / +5.5 ps at SS / TT / FF (sign-off) | r11 | met at every corner in func and shift; hold +22.6 / +13.3 / +0.7 ps at SS / TT / FF (sign-off) |
| Ring clock | 100 MHz, asynchronous | met (sign-off) | r11 | met (sign-off) |
| Scan shift | 200 MHz | setup and hold met in shift at every corner (sign-off) | r11 | setup and hold met in shift at every corner (sign-off) |
| Port budgets | 400 ps vertex, 450 ps write and descriptor, 5 ns ring | in the SDC, from the mean clock arrival; sign-off passes sdc and constrained | r11 | as in 1.0; sign-off passes sdc and constrained; port registers within 33.4 ps of the mean at SS (50) |
| Clock insertion | at most 350 ps | met: 323.2 ps at SS, 271.2 at TT, 246.6 at FF (`make measure`, extracted) | r11 | met: 347.9 ps at SS, 290.7 at TT, 262.0 at FF (`make measure`, extracted) |
| Clock skew, flops and SRAM pins | at most 80 ps | met: 50.0 ps at SS, 60.9 at TT, 70.9 at FF (`make measure`, extracted); clock slew 39.6 ps against 60 (sign-off) | r11 | met: 69.3 ps at SS, 69.9 at TT, 72.1 at FF (`make measure`, extracted); clock slew 40.7 ps (sign-off) |
| SRAM clock ahead of the registers | about 40 ps in the plan, set to keep the skew the flops' own | r09 clock stage (placement parasitics) 12.0 ps at SS, 19.2 at TT, 24.7 at FF | r09 | taps aim 15 ps behind at SS; extracted, SRAM pins +13.6 / -6.7 / -20.6 ps against the flops' mean at SS / TT / FF (`make measure`) |
| Hold buffers | under 10% of cell area | 8.30% (14,353 cells) on the final database | r11 | 2.99% (3,519 cells, 354.3 of 11,859 um2; `make measure`); 1.1 target 4%: met |
| SLVT share | at most 32% of cells | 6.78% (6,394 of 94,301) on the final database | r11 | 6.72% (5,583 of 83,135) (`make measure`) |
| Outline | 2:1, long side south, 54% starting utilization | 339.12 x 169.56 um die, 336.96 x 167.40 um core, 53.94% | r02, frozen | unchanged |
| Routing | signals to M7, M8 and M9 for power | routed on M2 to M7 with no violation; sign-off routing, lvs and drc pass | r11 | routed on M2 to M7 with no violation; sign-off routing, lvs and drc pass |
| Static IR drop | within 1.8% per rail, the block's share of 3% | 1.62% on VDD, 1.32% on VSS (sign-off) | r11 | 1.02% on VDD, 0.78% on VSS (sign-off) |
| Scan | eight chains within 10%, lockup latches, no chain ending on a synchronizer | 7 chains of 1,669 and one of 1,668 with its lockup latch; `make scan-sim` passes on the r11 final netlist | r11 | 3 chains of 1,670 and 5 of 1,669, one with its lockup latch; `make scan-sim` passes on the r16 final netlist |
| Reset | no control output unknown after reset | `make xprop-sim` passes on the r11 final netlist | r11 | `make xprop-sim` passes on the r16 final netlist |
| Throughput | at most 3.25 input cycles per vertex, all unique | 3.1413 | bench `workload`, sign-off bench run on 76b267b | 3.1413 (sign-off bench) |
| Header deadline | first header beat within 32 cycles of the last input beat | 21 cycles at most | bench `workload` on 76b267b | 21 cycles at most (sign-off bench) |
| Size | about 50,000 cells | 77,136 cells and 18 macros at synthesis | r02 | 77,306 cells and 18 macros at synthesis (sign-off) |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches | sign-off function run on 76b267b | 99.85% of lines, 99.65% of branches (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | **missed**: 24 of 30 (open, see below); 19 of 20 in control | r11 release run | **missed**: 24 of 30, as in 1.0; 19 of 20 in control (sign-off) |
| Cell area (1.1) | at most 12,100 um2 | 12,605 um2 | r11 | 11,859 um2 (sign-off) |
| Power (1.1) | at most 140 mW on the sign-off workload | 169.4 mW | r11 | 120.04 mW: macros 93.28 (84.0 of it the specification's estimate), clock 7.81, sequential 7.70, combinational 11.24; leakage 2.51 (sign-off) |
| ECO setup margin (1.1) | covers the estimate error by at least 5 ps | 10 ps margin against a 9.6 ps error | r11 | 15 ps margin, not drawn on: the estimate read the worst repaired path at least 38.6 ps harsher than routing |

Release 1.0's `signoff run --release` (35 minutes at 8 cores, run
r11), on the database that `make signoff` built from an empty folder,
passes lock, size, structure, bench, design, placement, coverage, grid,
crossings, equiv, lvs, parasitics, electrical, corners, slack, power,
gatesim, rtl, ir, macros, exceptions, constrained, clocks, sdc, routing,
drc, goals and record (28 checks), and fails mutants: SIGNOFF FAIL. Setup
is +4.2 ps at SS, hold +5.5 ps at FF, the worst slew 255.8 ps at SS, the
drop 1.62% on VDD and 1.32% on VSS, clock slew 39.6 ps, sign-off's clock
skew 53.2 ps and the mean clk arrival over the registers 274.8 ps at
SS. These equal run r10's, whose whole run wrote `runs/signoff.csv`, and
the record check found all 18 recorded figures unchanged.

## RTL freeze

The RTL was frozen at commit e56d38d. The runs of the first full pass called
for no RTL change: their misses are in the clock structure and the flow.
It has changed twice since. Commit 5c7c1e3 puts each SRAM clock behind a
gate on its macro's enable, with its reason from the breakdown of release
1.0 and the review findings T1 to T6. Commit 588ae65 mends three faults
that show at the ports with legal input, each with a bench case that fails
without the mend: a held block now keeps the restart base that it took, a
block after one that ends at the top of the 40-bit space is held instead of
written at address 0, and after a ring reset STATUS shows sequence 0 until
a copy committed since has reached the core. The
outline is computed from the frozen netlist, 10,919 um2 of cells and
19,507 um2 of macros at 54% of the core, as a 2:1 rectangle with its long
side south, and is fixed in `flow/pbc_top/config.mk` (`PBC_DIE_WIDTH`):

| | Size | Area |
|---|---|---|
| Die | 339.12 x 169.56 um | 57,501 um2 |
| Core | 336.96 x 167.40 um | 56,407 um2 |
| Starting utilization | | 53.94% |

From now on an RTL change needs a reason from a report, a review finding
or a failing test.

## Open items

- Mutants: the default draw catches 24 of 30 against a bar of 26, and stands
  in `signoff/pending`; under the release bars it fails, so neither
  release 1.0 nor run r16 is signed off. The six survivors were each worked through from the
  RTL, and the row in `signoff/pending` gives the reason for each: the sign
  of the quantizer's base difference and its upper clamp (every stored
  value lies inside its own block's range), bit 7 of the packer's index
  word count (a block has at most 128 index words), the dedupe table write
  queued during reset (into a way the reset left not valid), the reset of
  one synchronizer stage (a reset-timing term that a reset of legal length
  hides) and the read enable of the second index register file held on
  (the packer masks the read data with the delayed read enable). Draws with
  `--seed 1` and `--seed 2` catch 27 and 28 of 30.
- The bench cannot show the hazard behind the STATUS rule after a ring
  reset. In the bench's timing the copy of a commit always reaches the core
  before the next STATUS poll can read it, so a driver that trusted an early
  match would still draw with the new setting. The bench case for that rule
  checks that STATUS reads sequence 0 for the kept copy, before and in the
  ring cycle after the one commit that repeats its sequence.
- The ECO's setup repair only resizes cells and swaps thresholds. Moves
  that insert or clone cells on a routed net stopped the repair on GRT-0703
  in r16, so the ECO cannot buffer for setup. In r16 it did not need to:
  its routed result reads +15.8 ps at SS against a 15 ps margin.
- The ECO stage estimates the nets it changes on M2's resistance and
  capacitance, since the platform's average read 1.35 times kind on slews
  over 200 ps (`make slew-estimate` on r12), and its second round repairs
  only what the first round's extraction still breaks. In r13 the first
  round left nothing, and the scan-enable net that failed in r12 (358.6 ps)
  read 266.4 ps.
- Detailed routing took 57 to 112 minutes at 8 threads from r12 to r16
  (59.7 in r16), and each ECO round that repairs 40 to 90, most of it
  whole-die routing passes for 170 to 260 changed nets. In r16 the
  stages up to the final database took 3 hours 48 minutes, of which
  about 50 minutes went to three ECO starts that stopped (see its record),
  and the record and release runs after them about an hour.
- The hand-off views' timing models carry no derates and one
  clock-to-output arc a port, from the latest path. In r11 they show hold
  at the vertex inputs kinder than sign-off (+28.8 against +10.2 ps at FF)
  and the outputs up to 240.9 ps later than their earliest change at SS
  (168.5 ps at FF, `axi_wvalid`). The views add each output's earliest and
  latest arrival, and the integration notes tell the top to time its hold
  from them.
- Size: synthesis gives 77,136 cells against the planned 50,000. The area is
  nearer the plan (10,919 um2 of cells against about 7,900), because the
  count is of small mapped cells. The excess is mainly in the step unit, the
  packer and the octahedral unit. `LANES` is 8, and the drain schedule is
  written for eight lanes.
- `vtx_ready` is a register computed from the next state, with no skid buffer
  behind it: it falls in the cycle after any beat that may close a block, so
  no beat needs to be held.

## Using the repository

You need the machine's `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3. `signoff` is the project's sign-off and is required; only its
verdict SIGNOFF PASS signs the design off.

The test command, which CI runs, is:

```
make ci
```

It checks that the committed test cases equal freshly generated ones, runs
`signoff run signoff/pbc_top.toml --only lock,design,bench,coverage,mutants`,
takes the design through synthesis, floorplan and placement, checks the placed
database for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, runs `signoff run --early` on it, and holds it to the
floorplan and scan targets with `scripts/check_placed.py`, which is shown to
fail on a database with two south pins swapped. Last, it checks that the
transfer words of the clock crossing are clocked straight from their ports
(`scripts/check_transfer_words.py`), which is shown to fail on a netlist with
one of those flops moved behind a clock gate. The closing line counts the
steps that passed and failed.

The flow runs stage by stage: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make eco` (the timing ECO on the routed
database) and `make final`. Each stage runs again
only when the content of its own inputs changes (`scripts/stamp.sh`), so a
fresh checkout over an old build folder does not rerun the flow, while a
clean build folder rebuilds every result from the committed files.
`flow/pbc_top/clock_split.tcl` holds the ECO's split of late clock gates,
which the flow no longer sources and CI does not run. It ran inside
`flow/pbc_top/eco.tcl` from commit e62b0eb to commit f811131, the ECO of
run r15.

`make signoff` builds every stage from the RTL, runs
`signoff run signoff/pbc_top.toml` whole, and then the project's own checks
on the final netlist and database, each of which is shown to fail on a bad
input by its `test-` target:

| Target | Check |
|---|---|
| `scan-sim`, `test-scan-sim` | Shifts a random sequence through all eight chains in Icarus, against each chain's length and polarity traced from the netlist |
| `xprop-sim`, `test-xprop-sim` | Four-state reset simulation in Icarus: no control output is unknown after the resets |
| `measure`, `test-measure` | Starting utilization and outline, clock insertion and skew over flops and SRAM clock pins at each corner, hold-buffer share, SLVT share and the header deadline |

Each runs whatever the others give, and the target fails if any failed.
Other targets: `make cases` (regenerates `tests/cases` from the reference
model), `make synth-units` (cell count of each unit), `make timing-place`
(`scripts/report_timing.tcl` at any corner, with `PBC_CORNER` and
`PBC_PROPAGATED`), `make power-sources` (the M9 feed points that
`signoff/pbc_top.toml` lists), `make image-STAGE` (a picture of a
stage's database), `make grid-trial` (the static drop of a trial grid on a
database with a sign-off run's power, an estimate for sizing the grid) and
`make clock-breakdown` (the clk insertion split by segment at each corner).
`make breakdown` takes a final database apart: the hold buffers by the class
of endpoint whose hold they fix, with the buffers on each scan link, and
sign-off's power by group, unit, clock level and macro, each total held to
the sign-off report (`make test-breakdown` shows both scripts failing on
bad inputs). `make hold-estimate` times every endpoint of a database on the
flow's placement estimate and on its extracted parasitics, at FF and SS, and
summarizes the gap, from which the clock stage's hold margin is set.
`make slew-estimate` sets the slew of every signal input pin at SS on a
routed database's extraction beside two placement estimates (the
platform's and M2's), from which the ECO stage's wire estimate is chosen.
`make clock-leaves` gives, for each leaf buffer of the clk tree, its place
and the arrival at its input and over its flops at one corner, on the clock
stage's placement estimate and on a sign-off extraction, with the gap
between them; it fails on a missing extraction.

`make views` writes the block's hand-off views of the final database into
`build/views/`: the GDS, an abstract LEF, a Liberty model at SS, TT and FF,
the logical netlist and the one with supplies, the sign-off SPEF, constraints
for each mode and corner that stand on their own, the
pin file, the block's earliest and latest arrival at each output at each
corner, and the sign-off reports with a summary. It then checks the
abstract, the models and the netlists against the database, the pin file and
the port budgets, sets each model's clock-to-output beside the block's
own earliest and latest output arrivals, and reads each constraints file in
a plain OpenSTA session, where it must time every port as the flow's own
constraints do on the database; `make test-views` shows each check failing
on a broken view. `VIEWS_ODB`, `VIEWS_GDS`, `VIEWS_SPEF_DIR`, `VIEWS_REPORT`,
`VIEWS_TIMING_DIR` and `VIEWS_OUT` name other inputs, which must be the ones
a sign-off run judged. The models carry no derates, since
`write_timing_model` sets them aside.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `macros/` | Behavioural models of the three SRAM macros |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Case generator, model tests, and the generated cases in `tests/cases/` |
| `flow/` | Flow library (`flow/lib/`) and the block's settings, floorplan, pins, grid, scan and clock scripts and SDC (`flow/pbc_top/`) |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `scripts/` | The project's own checks and report scripts |
| `doc/` | Specification, interface, integration notes and the review table |
| `runs/` | Table of runs and a record of each run that decided something |

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst).
