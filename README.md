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

![placed layout](runs/r67_placed.png)

Placed layout of run r67 on the edge-ring floorplan (macros grey, lanes red,
lane array orange, CG solver purple, correlation dark blue, sequencer light
blue, despreader green, register file pink, antenna FIFO brown, chip buffer
yellow, pass-through stages black at the west and east edges; the white
upper pockets are soft-blocked).

## Targets and results

The block is not signed off. The figures below are run r67's unless a
row names another run; run r67 is described after run r55, an earlier
clean-checkout run, and runs r68 and r69 after both. Run r69 is the
present flow; its layout was not signed off in full. Run r55 is `make signoff`
from a clean checkout of commit 1a3201b (the RTL of commit a252e65), its fill, GDS,
views and sign-off at commit dd8406c and its own checks at 83179cc, with
every stage before them unchanged by its input hash
(`runs/r55_clean_checkout_signoff.rst`). It rebuilds the block to GDS in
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
87bbbe9; five changes since then (commits 8a9b56b, fe5936f, daf74df with
a252e65, 8957d20 and 17257c5) have their reasons in the runs table. Every miss
stands in `signoff/pending` with its figure.

Run r67 lays out the RTL of commit 17257c5 from an empty build folder, with
the flow of commit ebc0a62 (`runs/r67_overlapping_fifo_resets.rst`). That
RTL mends the antenna FIFO for overlapping resets: with both resets
released together the write side filled the FIFO before the read side
could drain it and dropped the first sos, and with the antenna reset
released first it took a sample while the core was in reset and emptied
it uncounted. The write side now opens only once the core side is up and
ready to read, and the core side is up only once it has seen the write
side held. The bench's reset run covers both cases at several release
phases and fails on the RTL before it. The RTL of run r66 (commit 8957d20,
`runs/r66_taps_overrun_fifo_repairs.rst`) mended the taps in use, the
overrun rule during the solve and the FIFO's reset into the running core,
and run r67 keeps those mends. Run r67 places with WNS -0.74 ns, -0.98 ns
after the tree, and its global route overflows by 17,945 tracks (run r66:
19,049; run r55's placement with the same straps: 11,617, run r60). The
repair on the global routes takes setup from -4.51 to -1.56 ns and hold to
+0.050 ns or more at every corner in both modes. The detailed route, on
12 threads, falls from 125,510 violations after round 0 to 38,765 after
round 4 and 24,163 after round 8, where the flow stops it (173 minutes;
run r66: 40,560, run r55: 14,123). Its sign-off ran at commit f981587,
with the same flow inputs, and records its figures in `runs/signoff.csv`;
the own checks ran beside it. Sign-off ends in SIGNOFF OPEN: 20 checks pass, and routing,
antennas, DRC, LVS, slack, clocks, electrical and goals are open, each in
`signoff/pending` with its figure. Setup misses by 0.88 ns on
register paths at the slow corner (128 endpoints, 24.5 ns in all), led by
the CG solver's tail and 103 endpoints in the lane array; the path from
the tap receiver's `new_taps` to the sequencer's overrun comparison misses
by 0.45 ns, and the `axi_phase` output by 0.30 ns. Hold misses by
0.019 ns at the fast corner (2 endpoints). The router leaves 17,788 violations and
the kit's deck 5,154 markers in 12 rules, none of them npc.2. Static IR drop is
0.21% on the 217.12 um straps, and power 171 mW. `make
check-sram-slew` passes; `check-clock` on the tree stage's database
(502 ps against 375, a new miss: run r66 read 358 ps), `check-clock-routed`
(959 ps), `fit-rc` and `check-margins` (59 endpoints) fail, and every other
own check passes.

The flow changed between runs r55 and r66
(`runs/r58_to_r65_strap_pitch_and_repair_on_global_routes.rst`):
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
markers).
`make check-clock-routed` reads run r55's routed tree at 918 ps of spread
against 375, once its extraction reaches the timer (commit 475eb44).

Run r68 (`runs/r68_antenna_repair_and_cuts_in_srams.rst`, the flow of
commit 4e7864b) repaired antennas on the global routes, with diodes and
jumpers at a 30% ratio margin: 2,090 nets over the rule fell to 1 there
(4,811 diodes, 1,165 jumpers), but the detailed route then stood at
195,403 violations after round 0 and 80,157 after round 4, against run
r67's 125,510 and 38,765, and the run was stopped during round 5. It also
traced the via faults of the kit's rules via.1a and via3.1 that a layout
of run r67's flow showed: all lie inside the SRAMs' outlines, where the
global route sends nets over their obstructions and the detailed router
leaves its cuts on the SRAMs' own. Sign-off's DRC reads none of an SRAM's
cuts, so it cannot see them; `make check-cuts` reads the whole GDS and
stands in.

Run r69 (`runs/r69_antenna_repair_on_the_detailed_route.rst`) is the
present flow, commit 29604eb, with the RTL of 17257c5, in run r68's build
folder (the stages up to the global route unchanged by their input
hashes). A probe with jumpers alone on run r68's global routes showed that
the diodes, not the jumpers, had cost its route (143,527 violations after
round 0 against 195,403), and that jumpers alone leave two thirds of the
nets over the rule. The flow therefore repairs antennas after the detailed
route, on its wires (`make antenna`). The repair on the global routes and
the detailed route repeat run r67's: setup -1.56 ns and hold +0.050 ns or
more on the global routes, and 24,163 violations after round 8 with 1,400
nets over the antenna rule. The antenna stage then places 5,621 diodes at
a 30% margin and routes their connections in three incremental rounds:
43 nets stay over the rule (worst 2,005.88 on met3 against 400), and the
route stands at 52,128 violations, more than twice the 24,163 before it.
`make check-cuts` fails on its GDS with five merged via cuts that are not
rectangles, four of them the places reported on run r67's flow, all inside
the SRAMs.
Sign-off's antenna and routing checks, run alone on its final database
(SIGNOFF PARTIAL), find the same 43 nets and 24,744 violations, with 618
shorts between nets and no open (run r67: 17,788); its DRC check, run
alone, finds 7,156 markers of the kit's deck in 17 rules, none of them
npc.2 (run r67: 5,154 in 12). The rest of sign-off, the views and the
other own checks were not run on it, so every other routed figure below is run r67's, whose route run r69
repeats up to the antenna stage.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | `make function`, RTL 17257c5, bench 6bbd646 |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,925 (the first slot after reset: 45,635) | workload run, `make function`, 8957d20 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make function`, 17257c5 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.3% of branches | `make function`, 17257c5 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, f981587 |
| scan chains | 16, shift through every chain | 16 chains, 17,318 flops, shift passes (`make scan-sim`) | CI, f981587 (global placement); r67 |
| standard cells | about 40,000 placed | 107,965 synthesised, 922,697 um2 after scan replacement; 116,430 after placement with repair, 119,190 after the tree and hold repair, and 1,332 more from the repair on the global routes | r67 |
| starting utilization | 45% of the placeable core | 41.9%, a listed miss: every global route at 45% overflowed (19,137 tracks with the floorplan of r33) | r67; r33 |
| die area | at most 4,900,000 um2 | 5,390,170 um2 (2,760.00 x 1,952.96 um), a listed miss; 4,857,158 um2 at 45% | r67; r33 |
| die aspect | 1.4 to 1.6 | 1.413 | r67 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -0.74 ns, TNS -7.0 ns | r67 |
| core_clk after the clock tree | met | WNS -0.98 ns, TNS -84.6 ns | r67 |
| global routing | no overflow before detailed routing | 17,945 tracks (met1 7,711, met2 3,104, met3 6,521, met4 609) with the straps at 217.12 um; WNS -4.51 ns there, -1.56 ns after the repair on the global routes; 11,617 tracks after run r55's placement with the same straps | r67; r60 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | passes: centre 52.8%, pockets 35.6% to 52.2%, south opening 49.7%, core 52.1% | r67 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pocket and corner blockages, pins, layers, scan, outline | passes, with the die area printed as the listed miss; each item seen to fail on a faulty database | CI, c7c0e3c; r46 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, c7c0e3c |
| hold after the tree, fast corner alone | met in both modes | +0.049 ns in func and +0.050 ns in shift after 1,136 and 8 hold buffers | r67 |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -1.74 ns, -2.33 ns after the tree and -5.50 ns at the global route | r59 |
| endpoints that met the tree's margin and fail after routing (`make check-margins`) | none | 59, all in the lane array, worst lane 2's clock gate enable at -0.519 ns | r67 |
| layer RC against OpenRCX (`make fit-rc`) | every layer within 5%, and the 500 worst setup paths | layers within 5% (met2 capacitance -4.3%); 116 of 500 paths differ by more than 5%, worst +18.18% at `axi_phase` | r67 |
| timing views (`make check-views`) | each arc within 30 ps of flat timing | within 2 ps at every corner, 1,502 arcs a corner | r67 |
| clock arrival spread after the tree and on the routed tree (`make check-clock`, `make check-clock-routed`) | within the setup uncertainty (375 ps for core_clk) | 502 ps for core_clk's registers on the tree stage's database (run r66: 358 ps), 959 ps on the routed tree | r67 |
| detailed routing | clean | converges too slowly to finish: 125,510 violations after round 0, 38,765 after round 4 and 24,163 after round 8, where the flow stops (173 minutes on 12 threads); sign-off counts 17,788, 8,320 of them met1 shorts; run r55 stood at 14,123 after round 8; with the antenna repair on the global routes 195,403 after round 0 and 80,157 after round 4, where the run was stopped (231 minutes); the present flow repeats run r67's route to 24,163 after round 8, and its antenna stage's diodes take it to 52,128 after three incremental rounds, where sign-off counts 24,744 (10,072 met1, 3,484 met2, 1,722 met3 and 446 met4 shorts; 618 shorts between nets, no open) | r67; r55; r68; r69 |
| antennas | none | 43 nets after the repair on the routed wires (5,621 diodes; 1,400 before it, as in run r67), worst `u_cbuf/g_bank[1].u_bank/_277_/A2` at 2,005.88 on met3 against 400 (the flow's `check_antennas`); sign-off's antenna check, run with its routing check alone on the final database, finds the same 43 | r69 |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passes (7 of 7 items) | sign-off, r67 |
| setup and hold, extracted | met | setup -0.88 ns on register paths at the slow corner (128 endpoints, 24.5 ns in all), from the CG solver's `tail_valid` to `sig_im[21]`, 103 of the endpoints in the lane array; `new_taps` to the sequencer's `overrun_seen` -0.45 ns; `axi_phase` output -0.30 ns; hold -0.019 ns at the fast corner (2 endpoints), in both modes; no repair after routing | sign-off, r67 |
| slew, capacitance | within Liberty and the SDC | 341 pins over the slew limit and 41 over capacitance at the slow corner, 78 and 25 slew misses at the typical and fast ones | sign-off, r67 |
| slew at the SRAM address and mask pins (`make check-sram-slew`) | at most 0.75 ns, both modes, every corner | worst 0.589 ns (slow corner) on 88 live pins; sign-off holds them to 1.5 ns under a listed exception | r67 |
| DRC, LVS | clean | 5,154 markers in 12 rules of the kit's deck, none of them npc.2; the GDS holds every shape, but 266 shorts and 11,680 wires touching the SRAMs' inner met1 | sign-off, r67 |
| via cuts, the SRAMs' own included (`make check-cuts`) | every merged cut a rectangle (the kit's via.1a to via4.1) | fails on the routed GDS: 5 merged cuts that are not rectangles of 16.4 million (4 via, 1 via3), all inside the SRAMs (banks 3 and 7 and the user-state memory), four of them at the places reported on a layout of run r67's flow; passes on the grid stage's GDS (11.1 million cuts) | r69; r68 (grid stage) |
| static IR drop | 3% per rail | 0.21% (3.3 mV) with the straps at 217.12 um, an estimate on the SRAMs' stated power | sign-off, r67 |
| full sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: 20 checks pass; routing, antenna, drc, lvs, slack, clocks, electrical and goals open, each in `signoff/pending` | sign-off, r67 |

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
  after round 4 against run r55's 27,056 (run r65). Run r67, the present
  flow with the RTL of 17257c5 and its own placement, overflows by 17,945
  tracks and reads 38,765 after round 4 and 24,163 after round 8, in
  173 minutes on 12 threads (run r66: 19,049 tracks, 40,560).
- A routed database can be resumed for more rounds only after the wires
  around each pin that the router then finds no access to (DRT-1231) are
  removed (runs r44 and r45). The flow has no such resumable stage yet.
- The ECO stage (`make eco`, not in the chain) ran at commit 0fc708f on
  run r44a's routed database (run r57), and no later layout uses it. It
  repairs one mode at one corner a session on extracted parasitics. On run r44a's routed database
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
- Size: the design is 107,965 cells against about 40,000 planned.
- Timing: on run r67's routed database, extracted, setup misses by
  0.88 ns on register paths at the slow corner (128 endpoints), led by the
  CG solver's tail (`tail_valid` to `sig_im[21]`), with 103 of the
  endpoints in the lane array. The path from the tap receiver's
  `new_taps` to the sequencer's `overrun_seen`, which the overrun rule of
  commit 8957d20 added (the users with taps, their lowest offset and the
  comparison with W - S in one cycle), misses by 0.45 ns. The `axi_phase`
  output misses by 0.30 ns, and hold by 0.019 ns at the fast corner
  (2 endpoints, the correlation's store into the despreader queue's scan
  input). 38 clock pins are over 150 ps at the typical corner (173 ps at
  the register file's `user_code`).
- Stage margins: synthesis maps at 60% of the period. At 90% the lane
  array's staging slot (`feed_used` into the window registers) and the CG
  solver's tail miss by 1.74 ns placed and 2.33 ns after the tree, and the
  global route overflows by 24,133 tracks (run r59); those paths need
  pipelining first.
- Antennas: the flow repairs them after the detailed route, on its wires
  (`make antenna`, run r69): 1,400 nets over the rule fell to 43 (worst
  2,005.88 on met3 against 400) with 5,621 diodes, but the diodes'
  connections take the route from 24,163 to 52,128 violations in three
  incremental rounds (24,744 in sign-off's routing check, against run
  r67's 17,788); more rounds were not run. A repair with jumpers alone
  on the global routes took a third of the nets off the rule and cost the
  detailed route's first round 3% (run r69's probe; later rounds were not
  run); it is not in the flow. The SRAMs' input
  pins carry a gate area of 0.06 um2 in run-time copies of their LEFs, and
  every input pin of the cell library has its own; the metal inside the
  SRAMs and cells, which `check_antennas` does not see, is counted by no
  check of the project. On run r69's routed wires `check_antennas` reads
  43.28 on met1 at `u_engine/u_corr/store_im[29][16]_reg/CLK`, where a
  measurement on the GDS with the cells' own metal was reported at 615;
  the difference was not traced.
- Via cuts inside the SRAMs: the global route sends 81 nets on met1 and
  107 on met2 more than 30 um into the SRAMs, over their obstructions
  (runs r67 to r69), and where the detailed router leaves a cut on one of
  an SRAM's own cuts the merged shape breaks the kit's via.1a or via3.1.
  Sign-off's DRC reads no SRAM cut, so `make check-cuts` stands in (listed
  in `signoff/pending` with a reason that starts with 'tool:'). On run
  r69's routed GDS it finds five such cuts (four via, one via3) inside
  banks 3 and 7 and the user-state memory, four of them the reported ones.
  Nothing keeps the global route off the SRAMs: 50 rip-up rounds in place
  of 8 raised the overflow to 49,395 tracks and the nets deep inside the
  SRAMs to 310 on met1 and 330 on met2 (run r69's probe).
- Hold, setup and the electrical limits are repaired on the global routes
  (`make grt_repair`) and antennas after the detailed route
  (`make antenna`); nothing else is repaired after routing.
- `make check-clock` fails on run r67's tree stage: core_clk's registers
  spread 502 ps against 375 ps (run r66's tree: 358 ps). The cause was not
  traced. `make check-clock-routed` reads 959 ps on the routed tree, and
  576 ps on the ungated branch; the unfinished route detours the tree.
- `fit-rc` and `check-margins` fail on run r67's routed database: every
  layer lies within 5% of OpenRCX, but 116 of the 500 worst paths are
  estimated more than 5% off extraction (worst +18.18% at `axi_phase`;
  run r66: 15 paths, -8.04%), and 59 endpoints that met the tree's margin
  fail after routing (worst -0.519 ns at lane 2's clock gate). DRC and LVS
  misses are the route's violations; no npc.2 marker is left.
- Release 1.0 (tag `v1.0`) hands over the block as run r55 built it, from
  the best routed database: not signed off, with every miss in
  `signoff/pending` and the figures above. The ECO is not part of
  `make signoff`, because its route cannot run on the unfinished route
  (run r57). `signoff run --release` was not run, since its bars allow no
  open item.
- CI: `.ci/run` passed on a fresh clone of f8f1f62 with an empty HOME in
  1,069 s; the commits after it change only documents and run records.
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
| `make stitch`, `make tree`, `make cts`, `make grt`, `make grt_repair`, `make drt`, `make antenna`, `make finish`, `make gds`, `make views`, `make eco` | the later stages: scan chains and scan_in port buffers, clock tree with setup repair, hold repair at the fast corner in both modes, global routing, repair of the electrical limits, setup and hold on the global routes (one mode and corner a session), decap and fill, detailed routing, antenna diodes on the routed wires with an incremental route and the fill again, metal fill, GDS, and the hand-off views (LEF, netlist, Liberty and SPEF per corner, SDC per mode) under `build/views` |
| `make signoff` | the full `signoff run` in both modes on the routed block, then every own check; `FLOW=` names another flow folder |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make check-regions`, `check-clock`, `check-pt-bus`, `fit-rc`, `check-margins` | own checks of utilisation by region, clock arrival spread, the pass-through bus, layer RC against extraction and stage margins; each has a `-fault` twin; `check-clock-routed` and `check-pt-bus-routed` run the two on the routed database |
| `make check-sram-slew`, `make check-sram-slew-fault` | the slew at every live SRAM address and mask pin on the routed database, both modes, every corner, against the flow's 0.75 ns; the twin puts 1 pF on one `addr0` net |
| `make check-cuts`, `make check-cuts-fault` | every via cut of the GDS, the SRAMs' own included, a rectangle once merged, against the kit's via rules that sign-off's DRC cannot apply to cuts over an SRAM's; the twin adds a cut over one of a bank's via cuts |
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
