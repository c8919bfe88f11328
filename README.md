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

![placed layout](runs/r35_placed.png)

Placed layout of run r35 on the edge-ring floorplan (macros grey, lanes red,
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
listed miss against the specification's 45%. Run r35, the latest, is the
RTL of commit fe5936f with the flow of commit c13be6f. Its global route
still overflows by 1,078 tracks, and its detailed route did not converge.
Figures of DRC, LVS and sign-off come from runs r10, r10b and r16b on the
former bank grid, which no longer exists in the flow, and are marked so.
Each figure names its run. The RTL was frozen at commit 87bbbe9; three
changes since then (commits 8a9b56b, fe5936f, and daf74df with a252e65)
have their reasons in the runs table. No layout run has the third yet.
Every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| bench runs against the model | all pass | 12 of 12 pass | `make function`, a252e65 |
| steady-state slot of three users, six lanes | at most 46,000 cycles | 45,925 (the first slot after reset: 45,635) | workload run, `make function`, a252e65 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make function`, a252e65 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | `make function`, a252e65 |
| control outputs known after reset | no X | known for 400 cycles (`make four-state`) | CI, ebc7fb6 |
| scan chains | 16, shift through every chain | 16 chains, 17,224 flops, shift passes (`make scan-sim`) | CI, ebc7fb6 (global placement) |
| standard cells | about 40,000 placed | 107,841 synthesised, 918,756 um2 after scan replacement | r34, r35 |
| starting utilization | 45% of the placeable core | 41.7%, a listed miss: every global route at 45% overflowed (19,137 tracks with the present floorplan, r33) | r35 |
| die area | at most 4,900,000 um2 | 5,390,170 um2 (2,760.00 x 1,952.96 um), a listed miss; 4,857,158 um2 at 45% | r35; r33 |
| die aspect | 1.4 to 1.6 | 1.413 | r35 |
| core_clk at ss 1.60 V 100 C, placed | WNS within about -0.6 ns | WNS -1.62 ns, TNS -72 ns | r35 |
| core_clk after the clock tree | met | WNS -1.85 ns, TNS -109 ns before hold repair | r35 |
| global routing | no overflow before detailed routing | 1,078 tracks, 52.7% of the met1 to met4 tracks used; WNS -2.40 ns, TNS -560 ns there | r35 |
| utilization by region (`make check-regions`) | every region at most 65% after repair | passes: centre 52.3%, upper pockets' strips 51.0% and 63.3%, lower pockets 47 to 52%, south opening 48.7% | r35 |
| floorplan and scan (`make check-placed`) | ring roles, flush edges, no port 0 pin on the core edge, tied port 1, channels, pocket blockages, pins, layers, scan, outline | passes, with the die area printed as the listed miss; each item seen to fail on a faulty database | CI, ebc7fb6; r35 |
| constraints before routing | sign-off's early checks | pass on the global placement | `signoff run --early`, CI, ebc7fb6 |
| hold after the tree, fast corner alone | met in both modes | +0.047 ns in func and +0.05 ns in shift after 1,389 hold buffers | r35 |
| stage margins (`make check-margins`) | at most 10% of the period | synthesis 40%; at 10% (a 90% target) placed WNS is -4.33 ns | r19 |
| detailed routing | clean | does not converge: 148,795 violations after the first round, 112,967 after the second, 107,739 after the third, when the session stopped it (r35); 125,787 after two rounds with 81,456 met1 shorts (r31) | r35; r31 |
| antennas | none | not run on the ring; 1,343 nets on the former grid | sign-off, r16b |
| final netlist against the RTL (sign-off's rtl check) | proved or matched | passed on the RTL before commit fe5936f; 255 of 52,425 points rested on 20,000 random cycles; not run since | `--only rtl`, r16 |
| setup and hold, extracted | met | not run on the ring; setup -2.37 ns, hold -2.63 ns in shift on the former grid | sign-off, r10 |
| DRC, LVS | clean | not run on the ring; 12 of 15 rule groups and wires over the SRAMs on the former grid | sign-off, r10b |
| static IR drop | 3% per rail | not run on the ring or on the 54.28 um met4 straps; passed on the former grid as an estimate | sign-off, r10 |
| full sign-off, both modes | SIGNOFF PASS | not signed off | sign-off, r10b |

## Open items

- Detailed routing does not converge on the ring. With 1,081 tracks of
  global overflow (run r31) the violations went from 164,225 to 125,787 in
  two rounds and then stalled; met1 shorts did not fall at all (82,881 and
  81,456). They are 0.14 um via landings on met1 in the CG solver's block
  and where the lane array meets the chip buffer's read mux and the
  sequencer; the lanes route almost clean. The detailed route of r35 (1,078 tracks of global overflow) fell from 148,795 to 112,967 and 107,739 violations in its first three rounds, with the same spatial pattern, and was stopped there by the end of the session; its log went with the machine, so the figures stand as read during the run.
- Global routing after the clock tree overflows by 1,078 tracks (run r35),
  beside the west bank, where the read mux and the sequencer meet the lane
  array, and along the south row's top edges. Of the RTL cures named in the
  plan, the register stage at the read mux's merge point nearest the lanes
  is made, with a read queue in the sequencer (commits daf74df and
  a252e65), but has not been through a layout run; the lane array's window
  and select logic is not changed.
- Starting utilization 42% and a die of 5,390,170 um2 are listed misses
  against 45% and 4,900,000 um2 (`signoff/pending`). The aspect goal of at
  least 1.4 bounds how far the outline can grow.
- Size: the design is 107,841 cells against about 40,000 planned.
- Timing: placed WNS -1.62 ns against the 0.6 ns the plan allows; at global
  route -2.40 ns (r35), led by the CG solver's vector update adders, the
  lane array's chip request counters fed by the chip buffer's issue signal,
  and the CG solver's `sig` registers; since commit a252e65 those counters
  count reads into the sequencer's read queue and no longer see the grant.
  The clock tree's insertion delay is 6.4 to 7.3 ns at the slow corner.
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
- CI: `.ci/run` passed on a fresh clone of ebc7fb6 with an empty HOME in 1,224 s (about 20 minutes, beside a detailed route on the same machine).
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
| `make stitch`, `make tree`, `make cts`, `make grt`, `make drt`, `make finish`, `make gds`, `make views`, `make eco` | the later stages: scan chains, clock tree with setup repair, hold repair at the fast corner in both modes, global and detailed routing, metal fill, GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC) under `build/views` |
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
