# Roslyn-EQ

Roslyn-EQ is a chip-level MMSE multiuser equalizer with decision-directed
interference cancellation for the HSUPA 2 ms users of one WCDMA sector,
received on two antennas. It estimates the antenna correlation, solves for
every user's weights with a conjugate-gradient solver, filters and despreads
each user's DPCCH and up to four E-DPDCH codes, and subtracts each user's
rebuilt signal from a 4,096-chip buffer in order of power. The block,
`roslyn_eq`, is built for sky130hd at 80 MHz with nine SRAM macros: eight
chip-buffer banks in a ring and the user-state memory at its centre.

![placed layout](runs/r04_placed.png)

Placed layout of run r04 (macros grey, lanes red, lane array orange, CG solver
purple, correlation dark blue, sequencer light blue, despreader green, chip
buffer yellow, pass-through stages black at the west and east edges).

## Targets and results

Figures name the run and commit that made them. Run r04 is the CI run of
commit 87bbbe9 on a fresh clone; the function figures come from the CI run of
commit 05d40d1. The clock tree is built (run r06). Global routing has not
finished on any outline tried (runs r07 and r08), and the block is not signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | CI, 05d40d1 |
| slot of three users, six lanes | at most 46,000 cycles | 45,614 | workload run, CI, 05d40d1 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI, 05d40d1 |
| coverage | 90% of lines and branches | passes in sign-off | CI, 05d40d1 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, 05d40d1 |
| scan chains | 16, shift through every chain | 16 chains, 17,171 flops, shift passes (`make scan-sim`) | CI, 05d40d1 |
| standard cells | about 40,000 placed | 107,246 synthesised, 119,137 placed | r04, 87bbbe9 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -0.29 ns, TNS -2.82 ns | r04, 87bbbe9 |
| core_clk after the clock tree | met | WNS -1.21 ns, hold -3.00 ns, no repair | r06 (trial e) |
| clock arrival spread (`make check-clock`) | within the setup uncertainty | core_clk 1.60 ns, ant_clk 0.87 ns, axi_clk 0.18 ns | r06 (trial e) |
| stage margins | at most 10% of the period | synthesis 40%, placement 0, clock tree 0 | r05, r06 |
| utilisation by region (`make check-regions`) | centre at most 55% | centre 83.1%, core 63.1% after the tree | r06 |
| pass-through bus | same latency on all bits, at most 3 cycles | 2 registers on all 136 bits, 3 cycles | `make check-pt-bus`, r06 |
| bank read path (half cycle, derated SRAM) | met | +2.06 ns, an estimate on the typical-only SRAM view | r04, 87bbbe9 |
| starting utilisation | 45% | 45.1% of the free core at floorplan | r04 |
| outline aspect | about 1.5 | 1.50 (core 2,628.0 x 1,751.7 um) | r04 |
| pin edges, macro orientation, scan flops, layers | as planned | held by `make check-placed` | r04 |
| constraints before routing | sign-off's early checks | placement, sdc, constrained, exceptions pass | `signoff run --early`, CI, 05d40d1 |
| global routing demand on met1 to met4 | routes without overflow | 90% of the tracks demanded, 190,011 tracks of overflow (40% starting utilisation) | r08 b, 1add61d |
| global routing, best outline tried | routes without overflow | 5,412 tracks of overflow at 25% starting utilisation, density 0.30 and low layer adjustments; setup after the tree -5.27 ns | r08 d2, 1add61d |
| routing, GDS, hand-off views, layer RC, IR drop, full sign-off | as specified | not reached | r07, r08 |

## Open items

- Routing: global routing did not finish on the committed outline (run r07)
  nor with the cells spread out of the centre (run r08). With the centre at
  64% the router still demanded 90% of all met1 to met4 tracks, and the
  overflow covers every region that holds cells, so the cause is the design's
  size, not its placement. At 25% starting utilisation on a 3,057 by
  2,037 um core, with the cells spread to 30% and lower layer adjustments,
  5,412 tracks still overflow and setup after the tree falls to -5.27 ns.
  No routed database, GDS, hand-off view, layer RC
  fit or full `signoff run` exists yet, so `signoff/pending` lists nothing
  and most sign-off checks have never run.
- Size: the design synthesises to 107,246 cells against about 40,000. The lane
  count cannot close the gap (a lane is 4% of the total); the CG solver, the
  lane array's windows and selects, the despreader and the correlation unit are
  over their budgets. `N_LANES` stays at 6, where the throughput target is
  defined, which departs from the rule of choosing the lane count nearest
  40,000 cells.
- Clock tree: 97 clock gates, many nested, leave 1.6 ns of arrival spread on
  core_clk. Setup repair after the tree did not finish a pass, and hold repair
  needed more buffers than the channels hold, so the tree stage runs no timing
  repair (run r06).
- Stage margins: synthesis maps with a 7.5 ns target, a 40% margin against the
  10% allowed; a 90% target missed placed timing by 2.3 ns (run r05).
- Scan hold: hold on the chains' hops between branches of different latency is
  not repaired.
- CI took 22 minutes on commit 0a4d4bb, against an aim of 20.
- The RTL is not frozen, because the size reduction that routing needs is an
  RTL change (run r08).
- The SRAM macros have typical-corner timing only; the flow scales them to the
  slow and fast corners by the kit's standard-cell delay ratios (1.709 and
  0.654) on top of the 10% that sign-off asks for, so every figure that rests
  on them is an estimate.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD,
Verilator, Python 3, KLayout, the sky130A kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, the flow through placement and scan stitching with its checks, `signoff run --early`, and the four-state and scan shift simulations |
| `make bench` | the twelve bench runs against the model's cases |
| `make place` | synthesis, scan replacement, floorplan, grid and placement under `build/flow` |
| `make stitch`, `make cts`, `make grt`, `make drt`, `make gds`, `make views` | the later stages: scan chains, clock tree, global and detailed routing, GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC) under `build/views` |
| `make signoff` | the full `signoff run` in both modes on the routed block, then every own check |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make check-regions`, `check-clock`, `check-pt-bus`, `fit-rc`, `check-margins` | own checks of utilisation by region, clock arrival spread, the pass-through bus, layer RC against extraction and stage margins; each has a `-fault` twin |
| `make four-state`, `make scan-sim` | the four-state simulation after reset and the scan shift simulation |
| `make report-placed` | the 20 worst paths of each clock after placement |
| `make picture` | draws the placed design to `build/flow/placed.png` |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the model |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | technology set-up and one script per flow stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table, run records and layout pictures |
