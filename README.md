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

![placed layout](runs/r55_placed.png)

Placed layout of run r55 on the edge-ring floorplan (macros grey, lanes red,
lane array orange, CG solver purple, correlation dark blue, sequencer light
blue, despreader green, register file pink, antenna FIFO brown, chip buffer
yellow, pass-through stages black at the west and east edges; the white
upper pockets are soft-blocked).

## Targets and results

The block is not signed off. Run r55 is `make signoff` from a clean
checkout of commit 1a3201b (the RTL of commit a252e65), its fill, GDS,
views and sign-off at commit dd8406c and its own checks at 83179cc, with
every stage before them unchanged by its input hash
(`runs/r55_clean_checkout_signoff.rst`); its figures are the sign-off
figures below unless a row names another run. It rebuilds the block to GDS in
about three hours and a quarter, and to the end of sign-off in four. The
floorplan is the edge ring of the specification: every bank flush with the
core edge, 62.1 um pin channels, the macro edges that
face the logic near the global router's tile boundaries, the inner parts
of the upper pockets and two turning corners soft-blocked, met4 straps at
54.28 um, and the outline derived from 42% of the placeable core, a listed
miss against the specification's 45%. Its global route, with met1 at 40%
of its tracks, overflows by 17,329 tracks, since the horizontal layers are
full (met1 74.9%, met3 75.7%) while met4 is at 37.8%. The detailed route
falls from 148,278 violations in its first round to 14,123 after round 8,
where the flow stops it. Sign-off passes the bench on the netlists,
equivalence, the netlist against the RTL, crossings, the grid, power
(172 mW) and static IR drop (0.06%), and fails on the route's violations,
antennas, setup (-2.09 ns at the slow corner), hold (-0.21 ns), slew and
capacitance, since no repair runs after routing: the ECO stage repairs
hold, slew and most setup on a routed ring but cannot route its changes
while the route is unfinished (run r57). The RTL was frozen at commit
87bbbe9; three changes since then (commits 8a9b56b, fe5936f, and daf74df
with a252e65) have their reasons in the runs table. Every miss stands in
`signoff/pending` with its figure.

The flow has changed since run r55, and no routed database of the present
flow has been signed off (`runs/r58_to_r65_strap_pitch_and_repair_on_global_routes.rst`):
the met4 straps stand at 217.12 um, which takes the global route's
overflow from 17,329 to 11,617 tracks after the same placement (run r60)
and the detailed route's first five rounds from 148,278, 82,548, 75,007,
41,422 and 27,056 to 115,672, 68,141, 62,935, 31,162 and 19,168 violations
(run r64); a new stage repairs the
electrical limits, setup and hold on the global routes, one mode and
corner a session, which on run r61's global routes took setup from -2.59
to -1.95 ns, the slow corner's slew and capacitance misses from 1,868 and
351 to 261 and 2, and hold to +0.050 ns or more at every corner in both
modes (runs r61, r65); stitching buffers every `scan_in` port; the fill
keeps a `fill_1` left of every `and2_0` (the cause of the ten npc.2
markers). Run r61 (`make signoff` with those changes and an antenna round
on the global routes) was stopped after round 3 of its detailed route at
75,866 violations against run r55's 41,422: the antenna round's diodes and
jumpers caused it (runs r64, r65), and the flow now repairs no antennas.
`make check-clock-routed` reads run r55's routed tree at 918 ps of spread
against 375, once its extraction reaches the timer (commit 475eb44).

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | `make function`, a252e65 |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,925 (the first slot after reset: 45,635) | workload run, `make function`, a252e65 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make function`, a252e65 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | `make function`, a252e65 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, c7c0e3c |
| scan chains | 16, shift through every chain | 16 chains, 17,285 flops, shift passes (`make scan-sim`) | CI, c7c0e3c (global placement) |
| standard cells | about 40,000 placed | 107,796 synthesised, 920,220 um2 after scan replacement; 122,094 placed with taps, repair, tree and hold buffers | r55 |
| starting utilization | 45% of the placeable core | 41.8%, a listed miss: every global route at 45% overflowed (19,137 tracks with the floorplan of r33) | r55; r33 |
| die area | at most 4,900,000 um2 | 5,390,170 um2 (2,760.00 x 1,952.96 um), a listed miss; 4,857,158 um2 at 45% | r55; r33 |
| die aspect | 1.4 to 1.6 | 1.413 | r55 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -1.44 ns at the `axi_phase` output, whose budget counts the clock latency before the tree; -0.84 ns on register paths (the lane array's window registers); TNS -173 ns | r55 |
| core_clk after the clock tree | met | WNS -1.66 ns, TNS -163 ns | r55 |
| global routing | no overflow before detailed routing | 11,663 tracks with met1 at 40% of its tracks and the straps at 217.12 um (met1 73.0%, met2 60.6%, met3 74.8%, met4 34.8% used); WNS -2.59 ns there, -1.95 ns after the repair on the global routes; 17,329 tracks at 54.28 um; 708 tracks with met1 at 70% | r61; r55; r39 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | passes after the tree and hold repair: centre 57.5%, upper pockets 45.1% and 46.4%, lower pockets 58.1% and 52.0%, south opening 54.6% | r55 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pocket and corner blockages, pins, layers, scan, outline | passes, with the die area printed as the listed miss; each item seen to fail on a faulty database | CI, c7c0e3c; r46 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, c7c0e3c |
| hold after the tree, fast corner alone | met in both modes | +0.05 ns in func and in shift after 1,409 and 7 hold buffers | r55 |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -1.74 ns, -2.33 ns after the tree and -5.50 ns at the global route | r59 |
| endpoints that met the tree's margin and fail after routing (`make check-margins`) | none | 128, worst -2.09 ns (the despreader's `channel_gain`, the lanes' operand registers and clock gates) | r55 |
| layer RC against OpenRCX (`make fit-rc`) | every layer within 5%, and the 500 worst setup paths | layers within 5%; 144 of 500 paths differ by more than 5%, worst -36.5% | r55 |
| timing views (`make check-views`) | each arc within 30 ps of flat timing | within 27 ps at every corner, 1,502 arcs a corner | r55 |
| clock arrival spread on the routed tree (`make check-clock-routed`) | within the setup uncertainty (375 ps for core_clk) | 918 ps for core_clk's registers (374 ps on the tree stage's database) | r55, commit 475eb44 |
| detailed routing | clean | converges too slowly to finish: 148,278, 82,548 and 75,007 violations in the first three rounds and 14,123 after round 8, where the flow stops (11 to 22 minutes a round on 8 threads, 2 h 32 min in all); sign-off counts 13,618, 5,428 of them met1 shorts. With the straps at 217.12 um rounds 0 to 4 read 115,672, 68,141, 62,935, 31,162 and 19,168 (7 threads, four rounds); with the present flow's repairs as well, 123,801, 79,734, 72,788, 38,174 and 23,619 in rounds 0 to 4 | r55; r64; r65 |
| antennas | none | 1,564 nets, worst ratio 9,030 against 2,956 on met4 at the user-state memory's `addr0[0]` (no repair); a repair on the global routes left none there, but the detailed route then stood at 75,866 violations after round 3 against 41,422 (r61) | sign-off, r55; r61 |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passes: 212 of 212 outputs and 17,245 of 17,483 registers proved, no difference in 64 random runs of 20,000 cycles | sign-off, r55 |
| setup and hold, extracted | met | setup -2.09 ns at the slow corner (620 endpoints, TNS -234 ns; typical +0.42, fast +0.96 ns), `axi_phase` output -0.92 ns; hold -0.21 ns at the slow corner and -0.13 ns at the typical and fast ones on scan-data inputs, in both modes; no repair after routing | sign-off, r55 |
| slew, capacitance | within Liberty and the SDC | 1,453 pins over the slew limit and 286 over capacitance at the slow corner; five `scan_in` ports without a port buffer (every port buffered since commit f68d63f, not signed off); on the global routes of the present flow 261 and 2 after repair | sign-off, r55; r61 |
| DRC, LVS | clean | 4,426 markers in 16 rules of the kit's deck; the GDS holds every shape, but 290 shorts and 9,585 wires touching the SRAMs' inner met1; the ten npc.2 markers each at an `and2_0` beside a `decap_12`, which the fill now avoids (commit 0a8087f, not run through the deck) | sign-off, r55 |
| static IR drop | 3% per rail | 0.057% (0.91 mV), an estimate on the SRAMs' stated power, with the straps at 54.28 um; the grid at 217.12 um has not been analysed | sign-off, r55 |
| full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing, antenna, drc, lvs, slack, clocks, electrical and goals open, and record until run r55's setup slack was recorded | sign-off, r55 |

## Open items

- Detailed routing converges on the ring, but too slowly to finish. The
  flow's detailed route stops after round 8 on 8 threads (`flow/drt.tcl`),
  since the router's 64 rounds would take about 15 hours; the violations
  left are a listed miss. In run r55 it stands at 14,123 violations after
  round 8. The global route before it overflows by 17,329 tracks: with
  met1 at 40% of its tracks the horizontal layers are full (met1 74.9%,
  met3 75.7%) while met4 is at 37.8%, and 820 guide boxes of 185 nets lie
  more than 10 um inside the macros. The markers gather where those nets
  turn around or cross the macros: the top east corner of the south row's
  middle bank, below the west bank, beside the east bank, and across the
  user-state memory (`runs/r55_drt_markers.png`). Blocked pocket strips
  and turning corners helped (runs r44a and r46); a third corner, tighter
  guides on met2 to met4, padding by pin density, more rip-up rounds, the
  CUGR global router (runs r47 to r54) and moving the south opening west
  of the middle south bank (run r56, 20,749 tracks of overflow) did not.
  The met4 straps at 217.12 um take a third off the overflow and 29% off
  the detailed route's round 4 (19,168 against 27,056; runs r60, r64); the
  present flow, with its repairs on the global routes, stood at 23,619
  after round 4 against run r55's 27,056 (run r65), and no route of it has
  run further.
- A routed database can be resumed for more rounds only after the wires
  around each pin that the router then finds no access to (DRT-1231) are
  removed (runs r44 and r45). The flow has no such resumable stage yet.
- The ECO stage (`make eco`, not in the chain) repairs one mode at one
  corner a session on extracted parasitics. On run r44a's routed database
  its readings agree with sign-off within 20 ps, and it cleared hold at
  every corner in both modes with 387 buffers, took the slow corner's slew
  misses from 1,320 to 363 and setup from -4.52 to about -2.0 ns, but its
  incremental route stopped in round 0 on DRT-1231 in four tries (run
  r57). Until the route closes, no repair runs after routing.
- Starting utilization 42% and a die of 5,390,170 um2 are listed misses
  against 45% and 4,900,000 um2 (`signoff/pending`). The aspect goal of at
  least 1.4 bounds how far the outline can grow. At 45% with the new
  straps the die is 5,217,504 um2, still over the goal, and the global
  route overflows by 23,758 tracks (run r62).
- Size: the design is 107,796 cells against about 40,000 planned.
- Timing: on run r55's routed database, extracted, setup is -2.09 ns at
  the slow corner (620 endpoints), led by the despreader's `channel_gain`
  registers and the lanes' operand registers; the `axi_phase` output
  misses by 0.92 ns. Hold misses by up to 0.21 ns on scan-data inputs of
  the lane array and the CG solver at every corner. core_clk's port
  registers spread 0.507 ns around their mean at the slow corner against
  0.5, and 34 clock pins are over 150 ps at the typical corner.
- Stage margins: synthesis maps at 60% of the period. At 90% the lane
  array's staging slot (`feed_used` into the window registers) and the CG
  solver's tail miss by 1.74 ns placed and 2.33 ns after the tree, and the
  global route overflows by 24,133 tracks (run r59); those paths need
  pipelining first.
- Antennas are not repaired: 1,564 nets break the rule in run r55. A
  repair on the global routes with a 30% ratio margin left none there,
  but its 5,555 diodes and jumpers on 762 nets slowed the detailed route
  to 75,866 violations after round 3 against 41,422 (run r61), so it is
  not in the flow.
- Hold, setup and the electrical limits are now repaired on the global
  routes (`make grt_repair`); no routed database of that flow has been
  signed off, so the sign-off figures above are run r55's.
- `make check-clock-routed` fails on run r55's routed database: core_clk's
  registers spread 918 ps against 375 ps, where the tree stage left
  374 ps; the unfinished route detours the tree. Until commit 475eb44 the
  check's extraction did not reach the timer and it read a 3.0 ns mean
  arrival where sign-off reads 6.19 ns.
- `fit-rc` and `check-margins` ran on run r55's routed database and fail:
  every layer lies within 5% of OpenRCX, but 144 of the 500 worst paths
  are estimated more than 5% off extraction (worst -36.5%), and 128
  endpoints that met the tree's margin fail after routing (worst -2.09 ns).
  DRC and LVS misses are the route's violations. The ten npc.2 markers lie
  each between an `and2_0` and a `decap_12` that the filler placement put
  over its padded site; the fill now puts a `fill_1` there (commit
  0a8087f), which the kit's deck has not yet checked.
- Release 1.0 (tag `v1.0`) hands over the block as run r55 built it, from
  the best routed database: not signed off, with every miss in
  `signoff/pending` and the figures above. The ECO is not part of
  `make signoff`, because its route cannot run on the unfinished route
  (run r57). `signoff run --release` was not run, since its bars allow no
  open item.
- CI: `.ci/run` passed on a fresh clone of d4d3273 with an empty HOME in
  1,007 s (17 minutes), beside two detailed routes on 7 threads each; the
  commits after it change only documents and run records.
- The hand-off views of run r55 (GDS, LEF, netlist, Liberty and SPEF for
  each corner, SDC for each mode, under `build/views`) follow flat timing
  of the routed block: every arc of the three corners' models lies within
  30 ps (worst -0.027 ns at the slow corner), the register interface
  included, which the models carry against `core_clk` with two-cycle paths
  (`doc/integration.rst`, `runs/views_check.rst`).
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
| `make stitch`, `make tree`, `make cts`, `make grt`, `make grt_repair`, `make drt`, `make finish`, `make gds`, `make views`, `make eco` | the later stages: scan chains and scan_in port buffers, clock tree with setup repair, hold repair at the fast corner in both modes, global routing, repair of the electrical limits, setup and hold on the global routes (one mode and corner a session), decap and fill, detailed routing, GDS, and the hand-off views (LEF, netlist, Liberty and SPEF per corner, SDC per mode) under `build/views` |
| `make signoff` | the full `signoff run` in both modes on the routed block, then every own check; `FLOW=` names another flow folder |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make check-regions`, `check-clock`, `check-pt-bus`, `fit-rc`, `check-margins` | own checks of utilisation by region, clock arrival spread, the pass-through bus, layer RC against extraction and stage margins; each has a `-fault` twin; `check-clock-routed` and `check-pt-bus-routed` run the two on the routed database |
| `make check-views`, `make check-views-fault` | each corner's timing model against flat timing of the routed block on the same SPEF, within 30 ps an arc, with the table in `build/views/check_views_CORNER.txt`; the twin hands it a slow model with the setup arcs of `tap_valid` and `axi_wvalid` 50 ps late |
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
