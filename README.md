# Komarno-PBC

Komarno-PBC is the parameter-buffer vertex compactor of a tile-based mobile
GPU. It takes the tiler's 256-bit vertex stream, removes repeated vertices,
quantizes each block of up to 128 vertices against the block's own ranges,
folds each normal to two octahedral coordinates, and writes the compacted
blocks to the parameter buffer over an AXI4 write port, with a 64-bit
descriptor for each block. A register ring on its own clock programs it. The
block is `pbc_top`, built flat from SystemVerilog to layout on ASAP7 at
1.0 GHz, with 18 SRAM macros.

![Routed pbc_top](runs/pictures/pbc_top_routed_r09.png)

The design is **not signed off**. Run r09 rebuilt the chain from the
floorplan on the committed flow, with the power grid's M7 straps within the
kit's width rule and a clock-stage fix, through the ECO stage and the final
stage, and `signoff run` judged whole the database that `make signoff`
builds. Hold, drop, clock, parasitics and the project's own scripts pass.
Setup misses by 8.2 ps at SS on one of 31,364 endpoints and two pins
exceed the 320 ps slew limit at SS, both left by the ECO stage, whose
repair timed the nets it changed with wire-load models instead of their
extracted wire. Each miss is a row in `signoff/pending`. The RTL is frozen
(see below).

## Targets and results

Each figure names the run that gave it; the runs name their commits.
Run records are in [runs/](runs/README.rst). Timing is sign-off's, with
parasitics extracted from the routed database; clock figures are from
`make measure` on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | **missed** by 8.2 ps at SS on 1 of 31,364 endpoints (`u_dedupe.stage3_tag[7]` to `u_vtx_ingest.second_slot[5]`), TNS -8.2 ps (sign-off, func) | r09 |
| Clocked setup and hold | closed at SS and FF | hold met at every corner; setup met but for the endpoint above | r09 |
| Ring clock | 100 MHz, asynchronous | met (sign-off) | r06 |
| Scan shift | 200 MHz | setup and hold met in shift at every corner (sign-off) | r09 |
| Port budgets | 400 ps vertex, 450 ps write and descriptor, 5 ns ring | in the SDC, from the mean clock arrival; sign-off passes sdc and constrained | r06 |
| Clock insertion | at most 350 ps | met: 323.2 ps at SS, 271.2 at TT, 246.7 at FF (`make measure`, extracted) | r09 |
| Clock skew, flops and SRAM pins | at most 80 ps | met: 50.0 ps at SS, 60.9 at TT, 70.9 at FF (`make measure`, extracted) | r09 |
| SRAM clock ahead of the registers | about 40 ps in the plan, now set to 15 ps at SS to keep the skew the flops' own | r09 clock stage (placement parasitics) 12.0 ps at SS, 19.2 at TT, 24.7 at FF | r09 |
| Hold buffers | under 10% of cell area | 8.31% (14,352 cells) on the final database | r09 |
| SLVT share | at most 32% of cells | 6.78% (6,397 of 94,299) on the final database | r09 |
| Outline | 2:1, long side south, 54% starting utilization | 339.12 x 169.56 um die, 336.96 x 167.40 um core, 53.94% | r02, frozen |
| Routing | signals to M7, M8 and M9 for power | routed on M2 to M7 with no violation; sign-off routing, lvs and drc pass | r09 |
| Static IR drop | within 3% per rail | 1.62% on VDD, 1.32% on VSS (sign-off) | r09 |
| Scan | eight chains within 10%, lockup latches, no chain ending on a synchronizer | 7 chains of 1,669 and one of 1,668 with its lockup latch; `make scan-sim` passes on the r09 final netlist | r09 |
| Reset | no control output unknown after reset | `make xprop-sim` passes on the r09 final netlist | r09 |
| Throughput | at most 3.25 input cycles per vertex, all unique | 3.1413 | bench `workload`, sign-off bench run on 76b267b |
| Header deadline | first header beat within 32 cycles of the last input beat | 21 cycles at most | bench `workload` on 76b267b |
| Size | about 50,000 cells | 77,136 cells and 18 macros at synthesis | r02 |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches | sign-off function run on 76b267b |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (open, see below), 19 of 20 | sign-off function run on 76b267b |

The whole `signoff run` of r09 (33 minutes at 8 cores, with `--record`),
on the database that `make signoff` builds, passes lock, size, structure,
bench, design, placement, coverage, grid, crossings, equiv, lvs,
parasitics, corners, power, macros, ir, gatesim, constrained, exceptions,
clocks, sdc, rtl, routing and goals, and drc on every judged rule. Hold is
+5.0 ps at FF, the drop 1.62% on VDD and 1.32% on VSS, clock slew 39.6 ps,
sign-off's clock skew 53.2 ps and mean clk arrival 274.8 ps at SS. It
fails setup (-8.2 ps at SS on one endpoint) and slew (two pins over 320 ps
at SS), and mutants stays open. Its drc and slack checks also failed on the
two pending rows (the M7 width and FF hold) that no longer had anything to
fail; those rows are removed and the setup and slew rows added since, so
the pending list now matches the run but has not been judged by a run of
its own. The run wrote its figures to `runs/signoff.csv`.

## RTL freeze

The RTL is frozen at commit e56d38d. The runs of the first full pass called
for no RTL change: their misses are in the clock structure and the flow. The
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

- Setup and slew after the ECO stage (r09): -8.2 ps at SS on
  `u_dedupe.stage3_tag[7]` to `u_vtx_ingest.second_slot[5]`, and two pins
  over 320 ps at SS (332 ps worst). The ECO stage reads its parasitics from
  SPEF, and a net whose driver it changes then loses them and is timed with
  wire-load models (`EST-0027`), so it took the setup endpoint as fixed by a
  Vt swap and the slew pins as fixed by sizing. `flow/pbc_top/eco.tcl` needs
  estimated parasitics for the changed nets and a setup margin, and another
  ECO run of about 75 minutes.
- The hand-off views (`make views`) were built and checked only on the r06
  database. Their timing models carry no derates, which hides the FF hold
  miss at the vertex inputs (+27.0 ps in the model against -3.1 ps at
  sign-off in r06); the integration notes say so. No release run has been
  made.
- Mutants: the default draw catches 24 of 30 against a bar of 26, and stands
  in `signoff/pending`. The six survivors were each worked through from the
  ports, and no legal port sequence reaches them: four are logic that the
  block's own invariants never exercise (the quantizer clamp and the sign of
  the base difference, because every stored value lies inside its block's
  range, and bit 7 of the packer's index word count, because a block has at
  most 128 index words), and two are timing terms that a reset of legal
  length hides. Draws with `--seed 1` and `--seed 2` catch 27 and 28 of 30.
- Size: synthesis gives 77,136 cells against the planned 50,000. The area is
  nearer the plan (10,919 um2 of cells against about 7,900), because the
  count is of small mapped cells. The excess is mainly in the step unit, the
  packer and the octahedral unit. `LANES` stays at 8: six lanes would be
  nearest in cells but give four cycles a vertex, and the drain schedule is
  written for eight.
- `vtx_ready` is a register computed from the next state, with no skid buffer
  behind it: it falls in the cycle after any beat that may close a block, so
  no beat needs to be held.
- `make measure` and `make test-measure` on the r09 final database pass
  (11 targets met).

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

`make views` writes the block's hand-off views of the final database into
`build/views/`: the GDS, an abstract LEF, a Liberty model at SS, TT and FF,
the logical netlist and the one with supplies, the sign-off SPEF and SDC, the
pin file, and the sign-off reports with a summary. It then checks the
abstract, the models and the netlists against the database, the pin file and
the port budgets; `make test-views` shows each check failing on a broken
view. `VIEWS_ODB`, `VIEWS_GDS`, `VIEWS_SPEF_DIR`, `VIEWS_REPORT`,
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
