# bpu

`bpu` is the conditional branch direction predictor of the big core, a
hashed perceptron. Fetch sends a 64-byte block on the request port, and
seven cycles later the block gives a taken bit and a low-margin bit for each
of its sixteen 4-byte positions, with 96 bits of metadata that come back on
the retire port to train the weights. Eight weight banks (the local history,
the path history and six global history segments) and the local history
table sit in nine 256 x 128 SRAMs (`fakeram_256x128`). The block runs at
937.5 MHz (1066.6 ps) on `core_clk`, with a register port on its own
250 MHz `csr_clk`, and is built flat in ASAP7 on a die of 234.90 x 156.60 um.

![placed design of the closure run](runs/place_clean2.png)

The picture is the placed block of the closure run (clean-2): the nine
SRAMs in a row along the north edge and the logic band below them.

| document | contents |
|---|---|
| [bpu interface](doc/interface.rst) | ports, registers, protocols cycle by cycle, metadata, hashes and number formats, resets |
| [bpu design specification](doc/plan.rst) | units, pipeline, floorplan, clocking, power grid, scan, verification |
| [bpu design review](doc/design_review.rst) | the review cases, their fixes and the tests that cover them |
| [bpu integration notes](doc/integration.rst) | views, port timing, clocks and resets for the chip |
| [bpu runs](runs/index.rst) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of this machine's image on `PATH`: Yosys (with
`read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, GNU
make, the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME` (by default
`/opt/orfs/flow`), and `signoff`, the sign-off command, which judges every
result below. Nothing is fetched from a registry.

## Running

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL in Verilator |
| `make ci` (`.ci/run`) | the test command: sign-off's lock, design, bench, coverage and mutants checks, the bench's negative run, the flow through global placement, the early sign-off run, and the floorplan check with its spoiled input |
| `make place` | synthesis to placement, one database a stage in `build/flow` |
| `make final` | clock trees, routing, filler and GDS |
| `make views` | the ECO stage on the routed database, then the hand-off views in `build/views` |
| `make checks` | the project's own checks on the final layout |
| `make checks-negative` | each own check on a spoiled copy of its input, which it must fail |
| `make views-check`, `make views-check-negative` | the abstract against the die and the pin plan, and the same check on a spoiled abstract, which it must fail |
| `make top-timing` | a small top that places the block from its LEF and times its ports from its Liberty, at SS for setup and FF for hold |
| `make signoff` | a clean rebuild to the views, `signoff run signoff/bpu.toml`, then the own checks (`SIGNOFF_ARGS=--record` after a change that moves the recorded figures) |

`build/` is where every output goes. A stage reruns when the content of
its inputs or its settings changes.

## Results

The closure run (clean-2, `make signoff` on a fresh clone at commit
b597f7d) routed clean, but its ECO stage had not ended when these figures
were written, so no database of the current layout has had a whole
sign-off run. The table gives the last whole sign-off run of the previous
layout (signoff-final, commit 6f86dab, die 232.74 x 156.60 um) and what
clean-2 reached. Its routed database before the ECO had the sign-off
command's timing and layout groups (preeco); other clean-2 figures are on
estimated parasitics before detailed routing. The runs
are described in [bpu runs](runs/index.rst) and the closure run in
[closure runs](runs/closure.rst). Figures that pass through an SRAM rest
on its typical-only Liberty and are estimates.

| target | specification | signoff-final (previous layout) | clean-2 before detailed routing |
|---|---|---|---|
| core clock, setup at SS | 1066.6 ps, slack at least 0 | +29.5 ps (TT +179.6, FF +244.7) | -74.8 ps before the ECO (preeco), +20.1 ps on the ECO's estimate |
| hold at FF (and SS, TT) | slack at least 0 | +3.7 ps (SS +20.0, TT +11.5) | +8.8 ps before the ECO (preeco) |
| register port clock, scan shift clock | 4 ns, 10 ns | met in both modes | not run |
| latency, no training pending | at most 8 cycles | 7 (bench) | RTL unchanged |
| blocks per 1,000 cycles, no training | at least 1000 | 1000 (bench) | RTL unchanged |
| blocks per 1,000 cycles, one update per eight blocks | at least 800 | 800 (bench) | RTL unchanged |
| clock insertion delay at SS | at most 350 ps | 307 ps mean arrival (sign-off) | 315.2 ps latest, estimated at the tree |
| clock skew at SS | at most 80 ps | 94 ps (sign-off), open | 68.4 ps, estimated at the tree |
| clock slew at TT | at most 60 ps | 61.9 ps, 7 pins over, open | 76.6 ps, 1 pin over (preeco), open |
| history loop setup slack at SS | at least 53 ps | 444 ps (own check) | 136.3 ps at placement |
| SLVT share of cells | at most 25% | 10.4% | 6.0% at placement |
| utilization at the floorplan | 54% | 54.05% | 54.06% |
| outline | width 1.5 times height | 232.74 x 156.60 um, 1.486, open | 234.90 x 156.60 um, 1.5 |
| static IR drop | at most 2% a rail | 2.38% VDD, 2.37% VSS, open | 0.67% VDD, 0.63% VSS (preeco) |
| slew | Liberty's and 320 ps | 11 pins over, open | 59 pins over before the ECO (preeco) |
| cells | about 50,000 planned | 39,174 synthesized, 43,248 placed | 39,454 placed, with taps 44,235 |
| SRAMs | nine 256 x 128 | nine `fakeram_256x128` | nine |
| line and branch coverage | at least 90% | 99.13% and 96.97% | RTL unchanged |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | RTL unchanged |
| power at TT on the workload (estimate) | | 69.3 mW, 60.8 mW of it the SRAMs | 69.3 mW (preeco) |

## Status

The block is not signed off. The last whole sign-off run (signoff-open,
the previous layout) ended in SIGNOFF OPEN with ir, clocks and electrical
open. The closure run puts a fix for each into one new layout, and it has
not reached sign-off.

Closed on the previous layout:
- The full-size block (nine SRAMs, `NUM_FEATURES` = 8) routed to GDS at
  1066.6 ps with no router violation, setup and hold met at SS, TT and FF
  in both modes, the kit's DRC deck and sign-off's LVS clean.
- The bench, coverage, mutants, gate-level simulation of both netlists,
  equivalence, the RTL match, structure, crossings, placement, grid,
  routing, power, constraints and goals passed in sign-off. The RTL is
  frozen (see the runs).

In the layout flow now, shown at placement and global route only:
- The die is 234.90 x 156.60 um, width exactly 1.5 times height, and the
  floorplan check holds the ratio to the database unit (it fails on the
  old outline).
- The power grid takes full six-row M5 to M8 stacks on 0.48 um M8 straps
  every 6.4 um, with twice the M5 straps over the SRAMs.
- Every constant output has its own tie cell, and placement repairs slew
  20% under the limits.
- The clock tree uses leaf clusters of 12 sinks within 30 um and moves
  leaf buffers onto their sinks, with no buffers at single clock pins.
- 64 spare gates of the history loop's kinds sit beside the index
  registers, the global history and along the logic band.
- The ECO stage inserts and sizes cells and routes only the touched nets.
- The own clock check measures on sign-off's parasitics with late
  arrivals at SS.
- Views add the shift-mode SDC. An abstract check (`make views-check`,
  seen failing on a spoiled LEF) and a placed test top (`make
  top-timing`) were run on scratch views made from a placed and a
  globally routed database, not yet on the real ones.

Open:
- Detailed routing of the new layout took 96 minutes (clean after eight
  rounds, the first three of about 30 minutes each), against 55 on the
  previous layout, and the ECO stage's own route of 4,280 nets had not
  ended when these figures were written. The router now writes its
  markers after every round.
- The new grid meets the drop with margin (0.67%, preeco), so ir is
  closed on the routed layout, though not yet in a whole sign-off run.
  Clock slew (one pin at 76.6 ps on checkpoint entry 13's branch), slew
  and setup before the ECO are in `signoff/pending`.
- The clean rebuild (`make signoff` end to end) has not finished.
- The Liberty models carry no OCV derate, and a top that times them with
  ideal clocks reads 20 to 90 ps more slack than the block's own port
  timing (scratch views, see the integration notes).

Known weaknesses:
- The plan's double-width clock trunk breaks the deck's rule against even
  multiples of the minimum width, so the trunk has double spacing only.
- The SRAM model is typical only, so every path through an SRAM and the
  SRAMs' share of the power and IR figures are estimates.
- A detailed route takes about 23 GB, so two layout runs can't route side
  by side on this 48 GB machine.
