# Komarno-PBC

Komarno-PBC is the parameter-buffer vertex compactor of a tile-based mobile
GPU. It takes the tiler's 256-bit vertex stream, removes repeated vertices,
quantizes each block of up to 128 vertices against the block's own ranges,
folds each normal to two octahedral coordinates, and writes the compacted
blocks to the parameter buffer over an AXI4 write port, with a 64-bit
descriptor for each block. A register ring on its own clock programs it. The
block is `pbc_top`, built flat from SystemVerilog to layout on ASAP7 at
1.0 GHz, with 18 SRAM macros.

![Routed pbc_top](runs/pictures/pbc_top_routed_r10.png)

The design is **not signed off**. Release 1.0 is commit 7781475, with its figures from its release run (run r11), `make signoff` from a clean checkout into an empty
build folder, ends `signoff run signoff/pbc_top.toml --release` with
**SIGNOFF FAIL**, 28 checks passed and mutants failed. Mutants catches 24
of 30 on the default draw against a bar of 26, and stands as a listed miss
in `signoff/pending`, the list's only row; `make signoff`'s own sign-off
step, without the release bars, ends SIGNOFF OPEN on it. Timing, slew,
clock, drop, drc, lvs, the project's own scripts and the hand-off views'
checks pass on the database that `make signoff` builds. The RTL is frozen
(see below).

Release 1.1, which recovers the area and power that hold repair and the
clock network take, is not made yet. Its changes are in: each SRAM clock
pin behind a clock gate on its macro's enable, the scan chains stitched
again by clock group after the tree, a hold margin set from the measured
gap between the flow's estimate and extraction, an ECO stage in two rounds
whose second repairs whatever the first round's extraction still breaks,
and clock fixes against the skew under extraction. Four candidates have
been built, each from the RTL; the latest is run r15
([runs/r15_candidate.rst](runs/r15_candidate.rst)), `make signoff` from a
fresh clone at commits edd48ee and f811131. On its database every sign-off
check passes but mutants, the pending row, as in 1.0 (its `--release`
run: SIGNOFF FAIL, 28 passed, mutants failed); power is 120.8 mW
(target 140), the cell area 12,052 um2 (12,100), the drop 0.96% and
0.78%, setup +10.3 ps and hold +0.3 ps, and the ECO's setup margin covers
its estimate error by 15.1 ps (5). `make measure` on it meets clk
insertion at every corner (346.4 / 292.0 / 267.0 ps at SS / TT / FF) and
skew at SS and TT (73.6 and 76.0 ps), with the SRAM pins now inside the
flops' spread at every corner. It misses two targets. Skew at FF is
80.5 ps against 80, over the flops alone: the latest register hangs from a
clock gate that the ECO split in two, whose kept half came out later once
routed. And hold buffers take 4.24% of the cell area against 4%: the later
SRAM clocks need about four BUFx2 on each SRAM write-data bit. The
candidates before it are [r12](runs/r12_candidate.rst) (slew miss),
[r13](runs/r13_candidate.rst) (insertion and skew misses) and
[r14](runs/r14_candidate.rst) (skew misses at TT and FF); the breakdown of
release 1.0 that led to these changes is
[runs/r11_breakdown.rst](runs/r11_breakdown.rst). `runs/signoff.csv`
holds r15's figures, from its `signoff run --record`.

The flow at the head of main differs from r15's in one change, commit
1a6c8f7: hold repair places the kit's HB hold buffers
(`flow/lib/hold.tcl`). Tried on r15's placed database through global
routing, it cut the hold buffers there from 4.20% to 2.97% of the cell
area; detailed routing, the ECO and sign-off have not run on it.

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
release 1.0 is commit 7781475 (run r11), the 1.1 candidate r15 was built at
commits edd48ee and f811131 (see its record). Run records are in
[runs/](runs/README.rst). Timing is sign-off's, with parasitics extracted
from the routed database; clock figures are from `make measure` on the
same database. The rows marked 1.1 are the targets of release 1.1 alone.

| Target | Specification | Release 1.0 | Run | 1.1 candidate, run r15 |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | met: +4.2 ps at SS (`u_dedupe.stage3_tag[7]` to `u_dedupe.forward_entry[8]`), +135.5 at TT, +194.4 at FF (sign-off, func) | r11 | met: +10.3 ps at SS (`axi_wready` to `u_axi_writer.u_data_gate.u_icg_copy1/ENA`), +122.3 at TT, +179.8 at FF (sign-off, func) |
| Clocked setup and hold | closed at SS and FF | met at every corner in func and shift; hold +11.6 / +8.6 / +5.5 ps at SS / TT / FF (sign-off) | r11 | met at every corner in func and shift; hold +24.3 / +14.4 / +0.3 ps at SS / TT / FF (sign-off) |
| Ring clock | 100 MHz, asynchronous | met (sign-off) | r11 | met (sign-off) |
| Scan shift | 200 MHz | setup and hold met in shift at every corner (sign-off) | r11 | setup and hold met in shift at every corner (sign-off) |
| Port budgets | 400 ps vertex, 450 ps write and descriptor, 5 ns ring | in the SDC, from the mean clock arrival; sign-off passes sdc and constrained | r11 | as in 1.0; sign-off passes sdc and constrained; port registers within 31.3 ps of the mean at FF (50) |
| Clock insertion | at most 350 ps | met: 323.2 ps at SS, 271.2 at TT, 246.6 at FF (`make measure`, extracted) | r11 | met: 346.4 ps at SS, 292.0 at TT, 267.0 at FF (`make measure`, extracted) |
| Clock skew, flops and SRAM pins | at most 80 ps | met: 50.0 ps at SS, 60.9 at TT, 70.9 at FF (`make measure`, extracted); clock slew 39.6 ps against 60 (sign-off) | r11 | 73.6 ps at SS, 76.0 at TT, **80.5 at FF, missed** by 0.5 ps (`make measure`, extracted, the flops alone); clock slew 40.6 ps (sign-off) |
| SRAM clock ahead of the registers | about 40 ps in the plan, set to keep the skew the flops' own | r09 clock stage (placement parasitics) 12.0 ps at SS, 19.2 at TT, 24.7 at FF | r09 | taps aim 15 ps behind at SS; extracted, SRAM pins +20.3 / +0.7 / -12.7 ps against the flops' mean at SS / TT / FF (`make measure`) |
| Hold buffers | under 10% of cell area | 8.30% (14,353 cells) on the final database | r11 | 4.24% (7,010 cells, 511.1 of 12,052 um2; `make breakdown`); 1.1 target 4%: **missed** |
| SLVT share | at most 32% of cells | 6.78% (6,394 of 94,301) on the final database | r11 | 6.53% (5,680 of 86,974) (`make measure`) |
| Outline | 2:1, long side south, 54% starting utilization | 339.12 x 169.56 um die, 336.96 x 167.40 um core, 53.94% | r02, frozen | unchanged |
| Routing | signals to M7, M8 and M9 for power | routed on M2 to M7 with no violation; sign-off routing, lvs and drc pass | r11 | routed on M2 to M7 with no violation; sign-off routing, lvs and drc pass |
| Static IR drop | within 3% per rail | 1.62% on VDD, 1.32% on VSS (sign-off) | r11 | 0.96% on VDD, 0.78% on VSS (sign-off) |
| Scan | eight chains within 10%, lockup latches, no chain ending on a synchronizer | 7 chains of 1,669 and one of 1,668 with its lockup latch; `make scan-sim` passes on the r11 final netlist | r11 | 7 chains of 1,669 and one of 1,668 with its lockup latch; `make scan-sim` passes on the r15 final netlist |
| Reset | no control output unknown after reset | `make xprop-sim` passes on the r11 final netlist | r11 | `make xprop-sim` passes on the r15 final netlist |
| Throughput | at most 3.25 input cycles per vertex, all unique | 3.1413 | bench `workload`, sign-off bench run on 76b267b | 3.1413 (sign-off bench) |
| Header deadline | first header beat within 32 cycles of the last input beat | 21 cycles at most | bench `workload` on 76b267b | 21 cycles at most (sign-off bench) |
| Size | about 50,000 cells | 77,136 cells and 18 macros at synthesis | r02 | 77,546 cells and 18 macros at synthesis (sign-off) |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches | sign-off function run on 76b267b | 99.85% of lines, 99.64% of branches (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | **missed**: 24 of 30 (open, see below); 19 of 20 in control | r11 release run | **missed**: 24 of 30, as in 1.0; 19 of 20 in control (sign-off) |
| Cell area (1.1) | at most 12,100 um2 | 12,605 um2 | r11 | 12,052 um2 (sign-off) |
| Power (1.1) | at most 140 mW on the sign-off workload | 169.4 mW | r11 | 120.75 mW: macros 93.28 (84.0 of it the specification's estimate), clock 8.25, sequential 7.71, combinational 11.50 (sign-off; `make breakdown`) |
| ECO setup margin (1.1) | covers the estimate error by at least 5 ps | 10 ps margin against a 9.6 ps error | r11 | 15 ps margin; the estimate 0.1 ps harsher than routing on the worst path: covered by 15.1 ps |

The release run's `signoff run --release` (35 minutes at 8 cores, run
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
Release 1.1 changes it once, at commit 5c7c1e3, to put each SRAM clock
behind a gate on its macro's enable, with its reason from the breakdown of
release 1.0 and the review findings T1 to T6. The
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
  in `signoff/pending`; under the release bars it fails, so release 1.0 is
  not signed off. The six survivors were each worked through from the
  RTL, and the row in `signoff/pending` gives the reason for each: the sign
  of the quantizer's base difference and its upper clamp (every stored
  value lies inside its own block's range), bit 7 of the packer's index
  word count (a block has at most 128 index words), the dedupe table write
  queued during reset (into a way the reset left not valid), the reset of
  one synchronizer stage (a reset-timing term that a reset of legal length
  hides) and the read enable of the second index register file held on
  (the packer masks the read data with the delayed read enable). Draws with
  `--seed 1` and `--seed 2` catch 27 and 28 of 30.
- Release 1.1's clock skew at FF, a 1.0 target that three well-founded
  attempts have missed: 80.5 ps against 80 in run r15, 73.6 and 76.0 ps at
  SS and TT, all of it the flops' own spread (186.4 to 267.0 ps at FF).
  The attempts: the late leaf halved (r13, 86.9 ps at FF), the tree's
  long-wire buffers moved towards their loads with the ECO's clock pads
  (r14, 90.6 ps, the SRAM pins up to 17 ps before the earliest flop), and
  the SRAM taps 15 ps behind the registers' mean with the ECO's split of
  late clock gates (r15: the SRAM pins now inside the flops' spread at
  every corner). What limits it: the latest register, at 346.4 ps at SS,
  hangs from the kept half of a gate that the ECO split; the split's
  estimate put it at 332.6 ps and the routed half came out later than the
  whole gate had been (343.2 ps). `signoff/pending` takes only rows that
  name one of the sign-off command's checks, and this target is
  `make measure`'s, so it stands here.
- Release 1.1's hold buffers: 4.24% of the cell area in r15 against 4%
  (r13: 3.08%, r14: 3.30%). The later SRAM taps that took the SRAM pins
  inside the skew window cost about 1,300 more buffers at the SRAM write
  inputs, about four BUFx2 in series on each write-data bit ahead of its
  fanout to four macros. Commit 1a6c8f7 lets hold repair use the kit's HB
  hold buffers, which give about twice the delay of BUFx2 at FF for 1.4
  times the area; tried on r15's placed database it took the share at
  global routing from 4.20% to 2.97%, with every cell pin reachable by
  the router's pin access. It has not been routed.
- The ECO stage estimates the nets it changes on M2's resistance and
  capacitance, since the platform's average read 1.35 times kind on slews
  over 200 ps (`make slew-estimate` on r12), and its second round repairs
  only what the first round's extraction still breaks. In r13 the first
  round left nothing, and the scan-enable net that failed in r12 (358.6 ps)
  read 266.4 ps.
- Detailed routing took 97 to 112 minutes at 8 threads up to r14 and 57
  in r15, on another machine of the same kind, and each ECO round that
  repairs 43 to 88, most of it whole-die routing passes for 20 to 260
  changed nets; a clean `make signoff` took 4 hours 53 minutes in r15
  with its sign-off step and own checks, 42 minutes of it an ECO start
  that stopped, and the record and release runs after it about an hour.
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
