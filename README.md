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

![routed layout of release 1.0](runs/final_clean3.png)

The picture is the routed block of release 1.0 (run clean-3): the nine
SRAMs in a row along the north edge, the logic band below them, and the
M5 to M7 signal wiring (supplies hidden).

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
| `make power-ss`, `make drop-map` | sign-off's power and drop at SS (`signoff/bpu_power_ss.toml`), and a picture of the static drop of the last sign-off run |

`build/` is where every output goes. A stage reruns when the content of
its inputs or its settings changes.


## Results

Release 1.0 is the database of run clean-3: `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit ff6c7d5 with an empty
build folder, at the pinned eight threads, 3 h 1 min end to end. Its
sign-off run passed every check of the design and failed only on three
pending rows left from the run before, under which nothing failed any
more. With the rows removed (commit ad31dda, which changes no input of the
layout), `signoff run signoff/bpu.toml --release` judged the same database:
SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and faults not applicable). The record is [release 1.0](runs/release.rst), the run
[closure run clean-3](runs/clean3.rst), and all runs are listed in
[bpu runs](runs/index.rst). Timing is sign-off's, on its own extraction,
at SS (0.63 V, 100 C) for setup and FF for hold unless a corner is named.
Figures that pass through an SRAM rest on its typical-only Liberty and
are estimates.

| target | specification | release 1.0 (clean-3) | source |
|---|---|---|---|
| core clock, setup | 1066.6 ps, slack at least 0 | +92.6 ps at SS (TT +203.9, FF +263.6) | sign-off |
| hold | slack at least 0 | +1.6 ps at FF (SS +9.3, TT +6.4) | sign-off |
| register port clock, scan shift clock | 4 ns, 10 ns | met in both modes at SS, TT and FF (shift setup +480.7 ps at SS) | sign-off |
| latency, no training pending | at most 8 cycles | 7 | bench, in sign-off |
| blocks per 1,000 cycles, no training | at least 1000 | 1000 | bench, in sign-off |
| blocks per 1,000 cycles, one update per eight blocks | at least 800 | 800 | bench, in sign-off |
| clock insertion delay at SS | at most 350 ps | 307 ps latest register arrival (sign-off's mean 264.0 ps) | own `clock_tree` check on sign-off's SPEF |
| clock skew at SS | at most 80 ps | 44 ps (sign-off 40.0 ps) | own `clock_tree` check |
| clock slew at TT | at most 60 ps | 40.7 ps | sign-off |
| history loop setup slack at SS | at least 53 ps | 487.3 ps | own `history_loop` check |
| SLVT share of cells | at most 25% | 9.1% | own `vt_share` check |
| utilization at the floorplan | 54% | 54.06% | own `utilization` check |
| outline | width 1.5 times height | 234.90 x 156.60 um, 1.500, 36,785 um2 (goal at most 36,786) | own check, sign-off goal |
| static IR drop | at most 2% a rail | 0.667% VDD, 0.626% VSS at TT; 0.823% and 0.773% at SS (estimates, SRAMs at 4 mW each) | sign-off, `make power-ss` |
| slew | Liberty's and 320 ps | 276.2 ps worst at SS, no pin over | sign-off |
| cells | about 50,000 planned | 39,190 synthesized, 42,786 after routing (taps and fillers aside) | sign-off, own `vt_share` check |
| SRAMs | nine 256 x 128 | nine `fakeram_256x128` | |
| line and branch coverage | at least 90% | 99.13% and 96.97% (RTL unchanged since the freeze) | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (RTL unchanged) | sign-off |
| power on the workload | | 68.55 mW at TT, 68.37 mW at SS, 60.73 mW of it the SRAMs (estimate) | sign-off (TT), `make power-ss` (SS) |
| DRC, LVS, routing | clean | clean (the deck on 77 of 384 windows, as sign-off samples; 36,205 markers in 16 rules that stock blocks break too are not judged) | sign-off |

## Status

The block is signed off: release 1.0, the database of clean-3, has
SIGNOFF PASS from the sign-off command with its release bars, with an
empty `signoff/pending`, and the six own checks pass on it. Every class
that the last sign-off of the previous layout left open (drop, slew, clock
slew, clock skew) is closed at its cause; the closure records say how
([closure runs clean-1 and clean-2](runs/closure.rst), [closure run
clean-3](runs/clean3.rst)).

What was run for release 1.0: the whole `make signoff` (synthesis,
floorplan, grid, scan, placement, trees, routing, the ECO stage, the
views, the sign-off command and the six own checks), then the release
run of the sign-off command, the views check and its negative run, the
test top's port timing at SS and FF, the SS power run, the own checks'
negative runs, and CI (`.ci/run` on a fresh clone of 8816c47 with an
empty HOME: passed in 902 s, against the 20-minute aim). What was not run: a second
`make signoff` on a fresh clone of the commit that emptied the pending
list, and a layout run with the changed ECO stage.

Open:
- Hold at FF is +1.6 ps, where the closure plan aimed at about +10 ps
  for the 4 to 6 ps that a chip's flat timing reads worse than the block
  alone. The ECO's hold repair judged one net on an estimate that the
  scaled wire values make slow, and a second round of the same repair
  made no edit (see the clean-3 record). The ECO stage now puts a delay
  cell at each hold endpoint under the margin on the extraction first; a
  scratch run of it on clean-3's routed database read +10.5 ps at FF and
  +72.9 ps at SS on the flow's extraction, but release 1.0 does not carry
  it and sign-off has not judged it. The chip should time the block's
  inputs with that in mind.
- The scaled wire values make the estimates before routing pessimistic
  for setup (global route +54.9 ps, extracted +95.2 ps on clean-3) and
  optimistic for hold (+15.0 against -0.0 ps at FF).
- The locked limits file says cells = 100000 is "the ceiling at twice"
  the planned ~50,000, while the sign-off command reads cells as the
  planned size; it is left as it is.
- The Liberty models carry no OCV derate and give the block's port
  timing from the clock at its registers: the placed test top reads 34 to
  70 ps more setup slack and 15 to 53 ps more hold slack than the block's
  own port timing (see the integration notes).
- The SRAM clock pins were hung on tree nets estimated 48 to 59 ps ahead
  of the register mean, to save hold buffers at their inputs; on
  sign-off's parasitics they land from 0.9 ps ahead to 12.0 ps behind it.
  Hold there is met by buffers all the same.

Known weaknesses:
- The plan's double-width clock trunk breaks the deck's rule against even
  multiples of the minimum width, so the trunk has double spacing only.
- The SRAM model is typical only, so every path through an SRAM and the
  SRAMs' share of the power and drop figures are estimates.
- A detailed route takes about 21 to 23 GB, so two layout runs can't
  route side by side on this 48 GB machine.
- The views of release 1.0 were rebuilt by every later target that
  needs them, because copied views kept their source's time. views.tcl
  now stamps the copies (commit c6a70d5, after the release run); on the
  release build a `make views` after that rebuild ran no tool.
