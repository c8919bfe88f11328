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

![placed layout](runs/r39_placed.png)

Placed layout of run r39 on the edge-ring floorplan (macros grey, lanes red,
lane array orange, CG solver purple, correlation dark blue, sequencer light
blue, despreader green, chip buffer yellow, pass-through stages black at the
west and east edges; the white inner parts of the upper pockets are
soft-blocked).

## Targets and results

The block is not signed off. The floorplan is the edge ring of the
specification: every bank flush with the core edge, 62.1 um pin channels,
the macro edges that face the logic near the global router's tile
boundaries, the inner parts of the upper pockets soft-blocked, met4 straps
at 54.28 um, and the outline derived from 42% of the placeable core, a
listed miss against the specification's 45%. Run r39 is the RTL of commit
a252e65 with the flow of commit 04856f3. Its global route overflows by 708
tracks, the least so far. Run r41 routes r39's tree database with the
global route of commit cbc358e, the flow's present setting. Its detailed
route converges, but slowly: 81,230 violations after three rounds, 21,127
after seven (run r42, the flow of commit 36bb55d) and 17,303 after nine in
a resumed route (run r43), whose extracted setup is -4.16 ns before any
repair after routing. Figures of DRC, LVS and
sign-off come from runs r10, r10b and r16b on the former bank grid, which
no longer exists in the flow, and are marked so. Each figure names its
run. The RTL was frozen at commit 87bbbe9; three changes since then
(commits 8a9b56b, fe5936f, and daf74df with a252e65) have their reasons in
the runs table. Every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | `make function`, a252e65 |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,925 (the first slot after reset: 45,635) | workload run, `make function`, a252e65 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make function`, a252e65 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | `make function`, a252e65 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, 04856f3 |
| scan chains | 16, shift through every chain | 16 chains, 17,285 flops, shift passes (`make scan-sim`) | CI, 04856f3 (global placement) |
| standard cells | about 40,000 placed | 107,796 synthesised, 920,220 um2 after scan replacement | r39 |
| starting utilization | 45% of the placeable core | 41.8%, a listed miss: every global route at 45% overflowed (19,137 tracks with the present floorplan, r33) | r39 |
| die area | at most 4,900,000 um2 | 5,390,170 um2 (2,760.00 x 1,952.96 um), a listed miss; 4,857,158 um2 at 45% | r39; r33 |
| die aspect | 1.4 to 1.6 | 1.413 | r39 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -1.75 ns at the `axi_phase` output, whose budget counts the clock latency before the tree; -0.88 ns on register paths; TNS -133 ns | r39 |
| core_clk after the clock tree | met | WNS -1.40 ns, TNS -204 ns before hold repair | r39 |
| global routing | no overflow before detailed routing | 708 tracks, 52.0% of the met1 to met4 tracks used (met1 58.9%, met3 60.3%, met4 29.3%); WNS -2.25 ns, TNS -643 ns there | r39 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | passes after the tree and hold repair: centre 57.1%, upper pockets 59.9% and 62.1%, lower pockets 57.8% and 51.1%, south opening 53.7% | r39 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pocket blockages, pins, layers, scan, outline | passes, with the die area printed as the listed miss; each item seen to fail on a faulty database | CI, 04856f3; r39 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, 04856f3 |
| hold after the tree, fast corner alone | met in both modes | +0.048 ns in func and +0.05 ns in shift after 1,159 hold buffers | r39 |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -4.33 ns | r19 |
| detailed routing | clean | converges too slowly to finish: with met1 at 40% in the global route 163,399, 94,051 and 81,230 violations in the first three rounds and 21,127 after round 7 (r42), 17,303 after round 9 (7,280 met1 shorts) in a resumed route (r43), about 13 minutes a round | r42; r43 |
| setup after routing, ss 1.60 V 100 C, extracted | met | WNS -4.16 ns, TNS -538 ns, 1,571 pins over the slew limit, with the route's violations in place and no repair after routing | scratch session, r43 |
| antennas | none | not run on the ring; 1,343 nets on the former grid | sign-off, r16b |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passed on the RTL before commit fe5936f; 255 of 52,425 points rested on 20,000 random cycles; not run since | `--only rtl`, r16 |
| setup and hold, extracted | met | not run on the ring; setup -2.37 ns, hold -2.63 ns in shift on the former grid | sign-off, r10 |
| DRC, LVS | clean | not run on the ring; 12 of 15 rule groups and wires over the SRAMs on the former grid | sign-off, r10b |
| static IR drop | 3% per rail | not run on the ring or on the 54.28 um met4 straps; passed on the former grid as an estimate | sign-off, r10 |
| full sign-off, both modes | SIGNOFF PASS | not signed off | sign-off, r10b |

## Open items

- Detailed routing converges on the ring, but too slowly to finish. Runs
  up to r41 were stopped after three rounds, where the count had nearly
  stopped falling; the fourth round halves it (run r42), and the flow now
  runs the router's 64 rounds (commit 36bb55d). From the fifth round each
  round takes about 13 minutes and removes 10% to 17% of what is left, so a
  full route would take most of a day. A resumed route stood at 17,303
  violations after round 9 (run r43). Ten squares of 100 um hold 59% of
  its markers (`runs/r43_drt_markers.png`): the top edge of the south
  row's middle bank, where the correlation unit, the lane array's outputs
  and the nets to the south pins cross; the CG solver's cells in the upper
  east pocket beside the east pass-through stage; and the east side of the
  west bank, where the read mux leaves toward the lane array. There the
  router also runs wires across the macros. More room or another
  arrangement at these three places is the next step.
- The global overflow left (708 tracks, run r39) lies beside the west
  bank, where the read mux, the sequencer and the lane array meet, and at
  the middle of the south row's top edge. The register stage at the read
  mux's merge point nearest the lanes is made, with a read queue in the
  sequencer (commits daf74df and a252e65); the lane array's window and
  select logic is not changed.
- Starting utilization 42% and a die of 5,390,170 um2 are listed misses
  against 45% and 4,900,000 um2 (`signoff/pending`). The aspect goal of at
  least 1.4 bounds how far the outline can grow.
- Size: the design is 107,796 cells against about 40,000 planned.
- Timing: at global route WNS is -2.25 ns (r39), led by the CG solver's
  `b_exp_main` and `sig_im` registers, the lanes' carry-save accumulators
  (with slews of 4.2 ns on lane 1's nets) and the lane array's window
  registers. The clock tree's insertion delay is 6.4 to 7.3 ns at the slow
  corner (r27).
- Stage margins: synthesis maps at 60% of the period. At 90% the CG unit's
  tail, the sequencer's skipped count and the divider missed by up to
  4.33 ns (run r19, before the retiming of commit fe5936f).
- Hold is repaired at the fast corner alone, in both modes. The global-route
  stage loads both corners and reports setup only.
- Antennas are repaired on the global routes only when the route leaves no
  overflow, which has not happened yet.
- Electrical repair after routing, the ECO stage, DRC, LVS, IR drop, views
  and the correlation records (`fit-rc`, `check-margins` on a routed run)
  wait for a clean route of the ring.
- CI: `.ci/run` passed on a fresh clone of ec79f6f with an empty HOME in
  933 s (16 minutes).
- The timing views were written and checked only on run r41's routed
  database as a test (`runs/views_check.rst`): the register interface has
  no arcs in the models, and clock-to-output arcs read up to 84 ps later
  than flat timing.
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
| `make stitch`, `make tree`, `make cts`, `make grt`, `make drt`, `make finish`, `make gds`, `make views`, `make eco` | the later stages: scan chains, clock tree with setup repair, hold repair at the fast corner in both modes, global and detailed routing, metal fill, GDS, and the hand-off views (LEF, netlist, Liberty and SPEF per corner, SDC per mode) under `build/views` |
| `make signoff` | the full `signoff run` in both modes on the routed block, then every own check; `FLOW=` names another flow folder |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make check-regions`, `check-clock`, `check-pt-bus`, `fit-rc`, `check-margins` | own checks of utilisation by region, clock arrival spread, the pass-through bus, layer RC against extraction and stage margins; each has a `-fault` twin |
| `make check-views`, `make check-views-fault` | each corner's timing model against flat timing of the routed block on the same SPEF, within 30 ps an arc, with the table in `build/views/check_views_CORNER.txt`; the twin hands it a slow model with one setup arc 50 ps late |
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
