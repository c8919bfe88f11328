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

![placed layout](runs/r46_placed.png)

Placed layout of run r46 on the edge-ring floorplan (macros grey, lanes red,
lane array orange, CG solver purple, correlation dark blue, sequencer light
blue, despreader green, register file pink, antenna FIFO brown, chip buffer
yellow, pass-through stages black at the west and east edges; the white
upper pockets are soft-blocked).

## Targets and results

The block is not signed off. The floorplan is the edge ring of the
specification: every bank flush with the core edge, 62.1 um pin channels,
the macro edges that face the logic near the global router's tile
boundaries, the inner parts of the upper pockets soft-blocked, met4 straps
at 54.28 um, and the outline derived from 42% of the placeable core, a
listed miss against the specification's 45%. Run r46 is the RTL of commit
a252e65 with the flow of commit 329a698; the present flow differs by the
padding of `and2_0` and a detailed route that stops after round 8, and
routes alike to round 4 (run r53). Global
placement keeps out of the pockets' edge strips (commit 962862b) and 40 um
from the two macro corners where the ring's wires turn. Its global route,
with met1 at 40% of its tracks (commit cbc358e), overflows by 16,605
tracks against 18,857 without the corners (run r44a) and 19,406 before
both (run r41); at 70% of met1 run r39 overflowed by 708. The detailed
route converges, but slowly: with the pocket strips blocked the violations
fall from 152,984 in the first round to 17,704 after round 8 (run r44a),
each round 6% to 11% below the same round without them (run r42), and the
routed database's extracted setup is -4.52 ns (TNS -170 ns) before any
repair after routing. The first full sign-off on the ring (run r50, on
run r44a's routed database) passes the bench on the netlists,
equivalence, the netlist against the RTL, crossings, the grid, power
(172 mW) and static IR drop (0.06%); it fails on the route's violations
(3,778 shorts, 4,832 DRC markers), antennas, setup, hold, slew and
capacitance, since no repair runs after routing yet. Each figure names
its run. The RTL was frozen at commit 87bbbe9; three changes since then
(commits 8a9b56b, fe5936f, and daf74df with a252e65) have their reasons in
the runs table. Every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | `make function`, a252e65 |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,925 (the first slot after reset: 45,635) | workload run, `make function`, a252e65 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make function`, a252e65 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | `make function`, a252e65 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, c7c0e3c |
| scan chains | 16, shift through every chain | 16 chains, 17,285 flops, shift passes (`make scan-sim`) | CI, c7c0e3c (global placement) |
| standard cells | about 40,000 placed | 107,796 synthesised, 920,220 um2 after scan replacement | r39 |
| starting utilization | 45% of the placeable core | 41.8%, a listed miss: every global route at 45% overflowed (19,137 tracks with the floorplan of r33) | r39; r46 |
| die area | at most 4,900,000 um2 | 5,390,170 um2 (2,760.00 x 1,952.96 um), a listed miss; 4,857,158 um2 at 45% | r39 and r46; r33 |
| die aspect | 1.4 to 1.6 | 1.413 | r39 and r46 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -1.44 ns at the `axi_phase` output, whose budget counts the clock latency before the tree; -1.29 ns on register paths (the CG solver's `sig_im`); TNS -202 ns | r46 |
| core_clk after the clock tree | met | WNS -1.66 ns, TNS -203 ns before hold repair | r46 |
| global routing | no overflow before detailed routing | 16,605 tracks with met1 at 40% of its tracks, 64.4% of the tracks used (met1 76.7%, met3 74.8%, met4 38.3%); WNS -2.64 ns, TNS -1,013 ns there; 708 tracks with met1 at 70% | r46; r39 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | passes after the tree and hold repair: centre 57.5%, upper pockets 45.2% and 47.0%, lower pockets 58.1% and 52.0%, south opening 54.6% | r46 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pocket and corner blockages, pins, layers, scan, outline | passes, with the die area printed as the listed miss; each item seen to fail on a faulty database | CI, c7c0e3c; r46 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, c7c0e3c |
| hold after the tree, fast corner alone | met in both modes | +0.05 ns in func and in shift after 1,426 and 7 hold buffers | r46 |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -4.33 ns | r19 |
| endpoints that met the tree's margin and fail after routing (`make check-margins`) | none | 153, worst -1.34 ns (lane clock gates and lanes 2 and 3) | r44a's routed database |
| layer RC against OpenRCX (`make fit-rc`) | every layer within 5%, and the 500 worst setup paths | layers within 5%; 174 of 500 paths differ by more than 5%, worst -31.7% | r44a's routed database |
| detailed routing | clean | converges too slowly to finish: with met1 at 40% in the global route and the pocket strips blocked, 152,984, 85,079 and 75,990 violations in the first three rounds and 17,704 after round 8 (6,587 met1 shorts), 11 to 28 minutes a round on 8 threads; 3,087 markers stay at the south bank's top east corner | r44a |
| antennas | none | 1,517 nets, worst ratio 1,304 against 400 (no repair after routing) | sign-off, r50 |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passes: 212 of 212 outputs and 17,240 of 17,483 registers proved, 243 of 52,800 points matched over 64 random runs of 20,000 cycles | sign-off, r50 |
| setup and hold, extracted | met | setup -4.52 ns at the slow corner (385 endpoints; typical +0.31, fast +0.90 ns); hold -0.29 ns on 96 scan-data hops at the typical corner, -0.037 ns on pass-through outputs at the fast corner; no repair after routing | sign-off, r50 |
| slew, capacitance | within Liberty and the SDC | 1,320 pins over the slew limit and 270 over capacitance at the slow corner | sign-off, r50 |
| DRC, LVS | clean | 4,832 markers in 20 rules of the kit's deck; the GDS holds every shape, but 3,778 shorts and 12,811 wires touching the SRAMs' inner met1 | sign-off, r50 |
| static IR drop | 3% per rail | 0.050% on VPWR, 0.059% on VGND (0.94 mV), an estimate on the SRAMs' stated power | sign-off, r50 |
| full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing, antenna, drc, lvs, slack, clocks, electrical and goals open | sign-off, r50 |

## Open items

- Detailed routing converges on the ring, but too slowly to finish. The
  flow's detailed route stops after round 8 on 8 threads (`flow/drt.tcl`),
  since the router's 64 rounds would take about 15 hours; the violations
  left are a listed miss. With the pockets' edge strips blocked in global
  placement (commit 962862b) the route stands at 17,704 violations after
  round 8 (run r44a). Its markers gather at the top east corner of the
  south row's middle bank (3,087), below the west bank (1,538) and at the
  bottom west corner of the east bank (873), where the nets turn around
  the macros and the router also runs wires across them
  (`runs/r44a_drt_markers.png`). Soft blockages at the first two corners
  (commit 329a698, run r46) cut the global overflow from 18,857 to 16,605
  tracks, and after round 4 of its detailed route (26,751 violations, 7%
  below r44a's) the markers at the south bank's corner are halved (1,214
  against 2,518). The flow as it stands (commit a42006e, run r53) routes
  like r46, 27,056 violations after round 4. The global route leaves 820
  guide boxes of 178 nets more than 10 um inside the macros, mostly at
  those three corners and across the user-state memory, as overflow that
  the detailed router cannot resolve. Five attempts at them failed (runs
  r47 to r54: a third corner blockage, tighter guides on met2 to met4,
  padding by pin density, more rip-up rounds, the CUGR global router). The
  nets at the south bank's corner are mostly the despreader's and the
  register file's, which global placement puts in the lower west pocket
  although their pins are in the south opening
  (`runs/r48_to_r54_guides_padding_and_macro_crossings.rst`).
- A routed database can be resumed for more rounds only after the wires
  around each pin that the router then finds no access to (DRT-1231) are
  removed (runs r44 and r45). The flow has no such resumable stage yet.
- The global route overflows by 16,605 tracks with met1 at 40% of its
  tracks (run r46) and by 708 at 70% (run r39). Moving the despreader and
  the register file to the south opening, as the specification's floorplan
  has them, by fixed loads at their pins during global placement made it
  worse, 29,825 tracks (run r44b).
- Starting utilization 42% and a die of 5,390,170 um2 are listed misses
  against 45% and 4,900,000 um2 (`signoff/pending`). The aspect goal of at
  least 1.4 bounds how far the outline can grow.
- Size: the design is 107,796 cells against about 40,000 planned.
- Timing: at global route WNS is -2.64 ns (r46), led by the CG solver's
  `sig_im` and the lane array's window registers. On run r44a's routed
  database, extracted, the despreader's `chip_ready` (-4.52 ns, through a
  decision store that the placer put 400 um away from the others) and
  lane 2's clock gate enable (-3.85 ns) lead; the rest lie within -1.6 ns.
  The clock tree's insertion delay is 6.4 to 7.3 ns at the slow corner
  (r27).
- Stage margins: synthesis maps at 60% of the period. At 90% the CG unit's
  tail, the sequencer's skipped count and the divider missed by up to
  4.33 ns (run r19, before the retiming of commit fe5936f).
- Hold is repaired at the fast corner alone, in both modes, before routing.
  The global-route stage loads both corners and reports setup only. On run
  r44a's routed database sign-off finds hold misses of up to 0.29 ns at
  every corner on scan-data hops of the CG solver's registers and 0.037 ns
  on the pass-through outputs at the fast corner (run r50); core_clk's port
  registers spread 0.63 ns around their mean at the slow corner against
  0.5.
- Antennas are repaired on the global routes only when the route leaves no
  overflow, which has not happened yet.
- Electrical, setup, hold and antenna repair after routing (the ECO
  stage) and the views wait for a clean route of the ring. `fit-rc` and
  `check-margins` ran on run r44a's routed database and fail: 174 of the
  500 worst paths are estimated more than 5% off extraction, and 153
  endpoints that met the tree's margin fail after routing. DRC, LVS and IR drop
  ran on the ring in run r50's sign-off: the DRC and LVS misses are the
  route's violations, except 14 npc.2 markers at the left edge of
  `and2_0` cells, which the flow now pads (commit a42006e, not yet run).
- CI: `.ci/run` passed on a fresh clone of fa14e90 with an empty HOME in
  1,071 s (18 minutes).
- The timing views were written and checked on run r44a's routed and
  filled database as a test (`runs/views_check.rst`): every arc of the
  three corners' models, the register interface's included, lies within
  2 ps of flat timing. The models carry the register interface against
  `core_clk` with two-cycle paths, which `doc/integration.rst` describes.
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
