# Roslyn-EQ

Roslyn-EQ is a chip-level MMSE multiuser equalizer with decision-directed
interference cancellation for the HSUPA 2 ms users of one WCDMA sector,
received on two antennas. It estimates the antenna correlation, solves for
every user's weights with a conjugate-gradient solver, filters and despreads
each user's DPCCH and up to four E-DPDCH codes, and subtracts each user's
rebuilt signal from a 4,096-chip buffer in order of power. The block,
`roslyn_eq`, is built for sky130hd at 80 MHz with nine SRAM macros: eight
chip-buffer banks flush with the core edge and the user-state memory below
the north edge.

![placed layout](runs/r21_placed.png)

Placed layout of run r21 on the edge-ring floorplan (macros grey, lanes red,
lane array orange, CG solver purple, correlation dark blue, sequencer light
blue, despreader green, chip buffer yellow, pass-through stages black at the
west and east edges).

## Targets and results

The block is not signed off. The floorplan is now the edge ring of the
specification (commit eea6a37): every bank flush with the core edge, the
outline derived from 45% of the placeable core. Runs r18, r20 and r21 on
it reach global routing, which still overflows, and no detailed route has
run on it. Run r21, the latest, is the RTL of commit 8a9b56b with the flow
of commit 10bf9ae. Figures of routing, DRC, LVS and sign-off come from runs r10,
r10b and r16b on the former bank grid, which no longer exists in the flow,
and are marked so. Each figure names its run. The RTL was frozen at commit
87bbbe9; one change since then (commit 8a9b56b) has its reason in the runs
table. Every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | CI, 10bf9ae |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,904 (the first slot after reset: 45,614) | workload run, CI, 10bf9ae |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI, 10bf9ae |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | CI, 10bf9ae |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, 10bf9ae |
| scan chains | 16, shift through every chain | 16 chains, 17,171 flops, shift passes (`make scan-sim`) | CI, 10bf9ae (global placement) |
| standard cells | about 40,000 placed | 106,832 synthesised, 913,343 um2 after scan replacement | r18, r20 |
| starting utilization | 45% of the placeable core | 44.9% | r18, r20 |
| die area | at most 4,900,000 um2 | 4,759,221 um2 (2,679.50 x 1,776.16 um) | r18, r20 |
| die aspect | 1.4 to 1.6 | 1.509 | r18, r20 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -1.45 ns, TNS -98 ns, worst in the CG unit's main datapath | r21 |
| core_clk after the clock tree | met | WNS -3.54 ns, TNS -248 ns | r21 |
| global routing | no overflow before detailed routing | 49,724 tracks, 72% of the met1 to met4 tracks used; WNS -4.54 ns there | r21 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | centre 66.4%, pockets 52 to 56%, south opening 44% | r21 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pins, layers, scan | passes; each item seen to fail on a faulty database | CI, 10bf9ae; r21 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, 10bf9ae |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -4.33 ns | r19 |
| detailed routing | clean | not run on the ring; 10,093 violations on the former grid | r16b |
| antennas | none | not run on the ring; 1,343 nets on the former grid | sign-off, r16b |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passes; 255 of 52,425 points rest on 20,000 random cycles | `--only rtl`, r16 |
| setup and hold, extracted | met | not run on the ring; setup -2.37 ns, hold -2.63 ns in shift on the former grid | sign-off, r10 |
| DRC, LVS | clean | not run on the ring; 12 of 15 rule groups and wires over the SRAMs on the former grid | sign-off, r10b |
| static IR drop | 3% per rail | not run on the ring; passed on the former grid as an estimate | sign-off, r10 |
| full sign-off, both modes | SIGNOFF PASS | not signed off | sign-off, r10b |

## Open items

- Global routing on the edge ring overflows by 49,724 tracks (run r21),
  from 5,569 on the former grid (r16b). The overflow is now in the logic:
  the west side beside the west bank (correlation unit and sequencer), the
  lane array's east side, and the CG solver's band under the north row.
  Where the logic is full the router also takes wires over the macros. Three
  attempts at 45% have run (r18 at a bin density of 0.65, r20 at 0.55, r21
  with a coarser placement bin grid); none changed the wiring of those
  units, which is the next step.
- Size: the design is 106,832 cells against about 40,000 planned, and repair
  adds 2.5 m of wire to the 7.4 m of the global placement. At 45% the routed
  layers are 73% used after the clock tree.
- Timing: placed WNS -1.45 ns (r21) against the 0.6 ns the plan allows, in
  the CG unit's main datapath and the divider. The tree stage's setup repair
  reaches -1.91 ns and its 2,817 hold buffers take it to -3.54 ns; at global
  route -4.54 ns. The lanes' operand select led in r20; the plan's remedy, a
  register stage at the read mux merge point, is an RTL change after the
  freeze that has not been made.
- Stage margins: synthesis maps at 60% of the period. At 90% the CG unit's
  tail, the sequencer's skipped count and the divider miss by up to 4.33 ns
  (run r19); they need pipelining first.
- Hold: the tree stage repairs hold in a two-corner session, whose axi_clk
  latency artefact shows hold misses of -2.7 ns on scan inputs in the
  register file that each corner alone does not have. The SRAM Liberty is
  read once, so the fast corner sees typical SRAM data with the slow derate.
- Electrical repair after routing, antenna repair, the ECO stage, DRC, LVS,
  IR drop, views and the correlation records (`fit-rc`, `check-margins` on a
  routed run) wait for a route of the ring.
- CI took 19 minutes on commit 10bf9ae (global placement only), with a
  placement run beside it, against an aim of 20.
- The SRAM macros have typical-corner timing only; the flow scales them to
  the slow and fast corners by the kit's standard-cell delay ratios (1.709
  and 0.654) on top of the 10% that sign-off asks for, so every figure that
  rests on them is an estimate.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD,
Verilator, Python 3, KLayout, the sky130A kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, the flow through global placement in `build/ci` with scan stitching and its checks, `signoff run --early`, and the four-state and scan shift simulations |
| `make bench` | the twelve bench runs against the model's cases |
| `make gpl`, `make place` | synthesis, scan replacement, floorplan, grid and global placement, then repair, under `build/flow` |
| `make stitch`, `make cts`, `make grt`, `make drt`, `make finish`, `make gds`, `make views`, `make eco` | the later stages: scan chains, clock tree, global and detailed routing, metal fill, GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC) under `build/views` |
| `make signoff` | the full `signoff run` in both modes on the routed block, then every own check; `FLOW=` names another flow folder |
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
