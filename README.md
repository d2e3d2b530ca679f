# Komarno-PBC

Komarno-PBC is the parameter-buffer vertex compactor of a tile-based mobile
GPU. It takes the tiler's 256-bit vertex stream, removes repeated vertices,
quantizes each block of up to 128 vertices against the block's own ranges,
folds each normal to two octahedral coordinates, and writes the compacted
blocks to the parameter buffer over an AXI4 write port, with a 64-bit
descriptor for each block. A register ring on its own clock programs it. The
block is `pbc_top`, built flat from SystemVerilog to layout on ASAP7 at
1.0 GHz, with 18 SRAM macros.

![Placed pbc_top](runs/pictures/pbc_top_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: the full
RTL passes its testbench and mutants, and the full-size netlist is placed on
its designed floorplan. Clock tree, routing, GDS and the whole sign-off run
are the next stage. The RTL is not frozen yet, so the outline still follows
the synthesized area.

## Targets and results

Each figure names the run that gave it; the runs name their commits.
Run records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | met at placement with ideal clocks, +14.9 ps | r02 |
| Placed setup, func at SS | worst slack no worse than -50 ps at placement | +14.9 ps, TNS 0, hold +1.3 ps | r02 |
| Ring clock | 100 MHz, asynchronous | met at placement | r02 |
| Scan shift | 200 MHz | not timed yet | |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | |
| Port budgets | 400 ps vertex, 450 ps write and descriptor, 5 ns ring | in the SDC, from the mean clock arrival | r02 |
| Clock skew and insertion | at most 80 ps and 350 ps | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| SLVT share | at most 32% of cells | 10.6% at synthesis | r02 |
| Outline | 2:1, long side south, 54% starting utilization | 339.12 x 169.56 um die, 53.9% | r02 |
| Routing layers | signals to M7, M8 and M9 for power | set in the flow | |
| Static IR drop | within 3% per rail | not run yet | |
| Scan | eight chains, full scan, clock gating | eight chains stitched at placement | r02 |
| Throughput | at most 3.25 input cycles per vertex, all unique | 3.14 | bench `workload` on 4cf112b |
| Header deadline | first header beat within 32 cycles of the last input beat | asserted in every bench run | bench |
| Size | about 50,000 cells | 77,136 cells and 18 macros at synthesis | r02 |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (open, see below), 19 of 20 | sign-off function run on 4cf112b |
| Coverage | 90% of lines and branches | passes | sign-off function run on 4cf112b |

## Open items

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
- Not yet run: clock tree, routing, GDS, the whole sign-off run, gate-level
  and scan shift simulation, static IR drop.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make cases`
(regenerates `tests/cases` from the reference model) and `make synth-units`
(cell count of each unit).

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
