# Roslyn-EQ

Roslyn-EQ is a chip-level MMSE multiuser equalizer with decision-directed
interference cancellation for the HSUPA 2 ms users of one WCDMA sector,
received on two antennas. It estimates the antenna correlation, solves for
every user's weights with a conjugate-gradient solver, filters and despreads
each user's DPCCH and up to four E-DPDCH codes, and subtracts each user's
rebuilt signal from a 4,096-chip buffer in order of power. The block,
`roslyn_eq`, is built for sky130hd at 80 MHz with nine SRAM macros: eight
chip-buffer banks in a ring and the user-state memory at its centre.

![routed layout](runs/r10_routed.png)

Routed layout of run r10 (macros grey, lanes red, lane array orange, CG solver
purple, correlation dark blue, sequencer light blue, despreader green, chip
buffer yellow, pass-through stages black at the west and east edges).

## Targets and results

The block is routed and streamed to GDS, and it is not signed off. The
latest route is run r16b: the RTL of commit 8a9b56b with the flow of the
commit that records it. The last sign-off run to end, DRC and LVS
included, is r10b, on run r10's database (commit a2bd037, with the stream
fixed in commit 602bbfb). `runs/signoff.csv` holds r10b's figures. Each
figure names the run that made it. The function figures come from CI runs,
named by commit. The RTL was frozen at commit 87bbbe9. One change since
then, to the carry-save registers (commit 8a9b56b), has its reason in the
runs table. Every check that fails in sign-off stands in `signoff/pending`
with its figure.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | CI, 05d40d1; sign-off, r10 |
| slot of three users, six lanes | at most 46,000 cycles | 45,614 | workload run, CI, 05d40d1 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI, 05d40d1 |
| coverage | 90% of lines and branches | passes in sign-off | CI, 05d40d1; sign-off, r10 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, a2bd037 |
| scan chains | 16, shift through every chain | 16 chains, 17,171 flops, shift passes (`make scan-sim`) | CI, a2bd037 |
| standard cells | about 40,000 placed | 107,246 synthesised, 128,612 routed (fill, decap and taps aside) | r10 |
| starting utilisation | 45% | 25% of the free core, because routing failed at 45% and 40% (runs r07, r08) | r09, r10 |
| outline aspect | about 1.5 | 1.50 (core 3,056.7 x 2,037.3 um) | r09, r10 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -0.86 ns, TNS -25.19 ns | r09 |
| core_clk after the clock tree | met | WNS -1.13 ns, TNS -70.3 ns, hold met at each corner alone | r10 |
| clock arrival spread (`make check-clock`) | within the setup uncertainty | core_clk 355 ps, every group and branch within its limit | r10 |
| stage margins (`make check-margins`) | at most 10% of the period; no endpoint that met it after the tree fails after routing | synthesis 40%, placement 0, clock tree 2%; 817 endpoints lost after routing | r10 |
| layer RC (`make fit-rc`) | every layer within 5% of OpenRCX, 500 worst paths within 5% | with the fitted values the flow now uses, every layer is within 5%, and 40 of 500 paths are off by more than 5% (worst 11%) | r10 |
| global routing | no overflow before detailed routing | 5,569 tracks of overflow, mostly over bank 3 and the user-state memory, where no layer has capacity left (r10: 2,337) | r16b |
| detailed routing | clean | 10,093 violations after eight rounds (r10: 5,379) | r16b |
| antennas | none | 1,343 nets break a rule; repair on the global routes did not end in 65 minutes (r13) | sign-off, r16b |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passes; 255 of 52,425 points rest on 20,000 random cycles | `--only rtl`, r16 stitched netlist |
| utilisation by region (`make check-regions`) | centre at most 55% | centre 41.3%; core 36.4% against its 35% limit, channels up to 38% against 30% | r09 (placement) |
| pass-through bus (`make check-pt-bus`) | same latency on all bits, at most 3 cycles | 2 registers on all 136 bits, 3 cycles | r09 (placement) |
| bank read path (half cycle, derated SRAM) | met | +2.06 ns, an estimate on the typical-only SRAM view | r04, 87bbbe9 |
| pin edges, macro orientation, scan flops, layers | as planned | held by `make check-placed` | CI, a2bd037 |
| constraints before routing | sign-off's early checks | placement, sdc, constrained, exceptions pass | `signoff run --early`, CI, a2bd037 |
| full sign-off, both modes (`signoff run`) | SIGNOFF PASS | not signed off; pass: lock, design, size, bench, coverage, mutants, gatesim, equiv, placement, macros, grid, power, IR drop, corners, parasitics, sdc, constrained, exceptions; fail: slack, electrical, clocks, antenna, routing, lvs, rtl, and structure and crossings until they were listed; the DRC deck did not finish in the run and was stopped | sign-off, r10 |
| setup and hold, ss 1.60 V 100 C, extracted | met | setup -2.37 ns (1,459 endpoints); hold -0.16 ns in func, -2.63 ns in shift | sign-off, r10 |
| static IR drop | 3% per rail | passes, an estimate since the SRAM power is the 5 mW per macro of the specification | sign-off, r10 |
| hand-off views (`make views`) | GDS, LEF, Liberty, netlist, SPEF, SDC | written, Liberty and SPEF for three corners, one session a corner | r10 |
| clock-domain crossings, port structure | every crossing and constant port listed | fail in the full run; pass with the entries added after it (`--only crossings`, `--only structure`) | sign-off, r10 |

## Open items

- Size: the design synthesises to 107,246 cells against about 40,000. The lane
  count cannot close the gap (a lane is 4% of the total); the CG solver, the
  lane array's windows and selects, the despreader and the correlation unit are
  over their budgets. At the specified 45% starting utilisation global routing
  demanded 90% of the met1 to met4 tracks (run r08), so the flow places on a
  25% outline, which departs from the specification. Reducing the design is an
  architecture change and needs its own review.
- Routing: 5,569 tracks of global overflow and 10,093 detailed routing
  violations remain (run r16b). Every overflowing edge over bank 3 and the
  user-state memory has no capacity on any layer. The cause is placement:
  40 lane nets cross bank 3, because the lanes lie on both sides of it, and
  80 nets cross the memory, among them its write data (runs/r11_to_r16.rst).
  These routes are the wires that LVS finds over the SRAMs' inner metal.
  Turning the memory to R0, aligning the macro edges to the routing grid,
  and 40 rip-up rounds were tried; none removed the overflow (runs r12, r15,
  r13).
- Antennas (1,343 nets, r16b) are not repaired. On the global routes the
  repair's incremental route did not end in 65 minutes (r13).
- ECO (`make eco`, a trial outside the chain): on r16b it repaired setup
  from -3.60 to -3.02 ns (TNS -1,659 to -821 ns) and hold to +0.02 ns, and
  cut slew misses from 2,883 to 1,219. Every incremental detailed route
  then stopped with DRT-1231, a pin without an access point, on four tries
  in a row, and the fifth was stopped at the end of the session. No ECO
  database exists.
- DRC and LVS: figures of r10b, the last sign-off run that ended. The deck
  finds 12 of 15 rule groups broken, most at the router's shorts. LVS finds
  wires over the SRAMs and 136 shorts.
- Timing: the flow now estimates wires with the fitted layer values, so
  placement sees the delay that used to appear only after routing. Setup is
  -4.31 ns at global route (r16b), worst into the lanes' operand registers
  from the chip buffer.
- Stage margins: synthesis maps with a 7.5 ns target, a 40% margin against the
  10% allowed; a 90% target missed placed timing by 2.3 ns (run r05).
- The clock tree stage leaves hold into axi_clk out of its repair, because a
  session with both corners gives axi_clk the other corner's latency (run
  r10). Each corner alone met it there, and sign-off times it.
- Utilisation by region: repair and tap cells put the placed core 1.4 points
  over its limit and the channels up to 8 points over the placer's density.
- CI took 33 minutes on commit a2bd037 with two detailed routing runs beside
  it, against an aim of 20 (22 minutes on 295fdaf alone).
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
