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

![routed layout of release 1.2](runs/final_rel12.png)

The picture is the routed block of release 1.2 (clean-8), which is
release 1.1's layout with two spare gates rewired: the nine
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
| `make ci` (`.ci/run`) | the test command: sign-off's lock, design, bench, coverage and mutants checks on `signoff/bpu_1067.toml` and its lock, design and bench checks on `signoff/bpu.toml`, beside the flow through global placement at 937.5 ps, the early sign-off run and the floorplan check; then the traces against their generator (`make cases-check`) and the negative runs of the bench, the floorplan check, make signoff's verdict step and the trace comparison |
| `make place` | synthesis to placement, one database a stage in `build/flow` |
| `make final` | clock trees, routing, filler and GDS |
| `make views` | the ECO stage on the routed database, then the hand-off views in `build/views` |
| `make checks` | the project's own checks on the final layout |
| `make checks-negative` | each own check on a spoiled copy of its input, which it must fail |
| `make views-check`, `make views-check-negative` | the abstract against the die and the pin plan, and every delay table of the FF Liberty view below the SS view's (`flow/checks/lib_corners.py`); the same checks on a spoiled abstract and on an FF view with one SS table, which they must fail |
| `make top-timing` | a small top that places the block from its LEF and times its ports from its Liberty, at SS for setup and FF for hold, once at 937.5 ps and once at 1066.6 ps (`build/top/top_timing_937.txt` and `top_timing_1066.txt`; `make top-timing-937` or `top-timing-1066` runs one) |
| `make abstract-compare REFERENCE_LEF=...`, `make abstract-compare-negative` | the abstract against release 1.2's, given as REFERENCE_LEF: size, every pin's direction, use, layer and rectangles, and the blockages (`flow/checks/abstract_compare.py`); the comparison of a copy with one pin moved and the M7 blockage removed, which must fail on both |
| `make signoff` | a clean rebuild to the views, then on that build `signoff run signoff/bpu_1067.toml` (937.5 ps) and `signoff run signoff/bpu.toml` (1066.6 ps), one after the other, and the own checks on the 937.5 ps run's parasitics; the verdicts and the stage times in `build/signoff/results`, judged by `make signoff-verdict` (`SIGNOFF_ARGS=--record` after a change that moves the recorded figures) |
| `make signoff-release` | `signoff run --release` on both configurations, on the build as it stands, into `build/signoff/results` |
| `make signoff-verdict-negative` | the verdict step on results with one verdict spoiled each time, which it must fail, and on an unspoiled set, which it must pass |
| `make netlist-diff-negative` | the metal ECO's netlist comparison (`flow/netlist_diff.py`) on the flow's own synthesis with one output inverter made a buffer, against the final netlist, which it must fail |
| `make power-ss`, `make power-ss-1066`, `make drop-map` | sign-off's power and drop at SS at 937.5 ps and at 1066.6 ps (`signoff/bpu_power_ss.toml`, `signoff/bpu_power_ss_1066.toml`), and a picture of the static drop of the last sign-off run |
| `make port-slack` | the block's worst port slack per port group in the timing of each sign-off configuration's last run, `build/signoff/bpu_1067` at 937.5 ps and `build/signoff/bpu` at 1066.6 ps (`flow/port_slack.py`, into `build/top/port_slack_NAME.txt`), for the integration notes |

`build/` is where every output goes. A stage reruns when the content of
its inputs or its settings changes.


## Results

Release 1.1 comes from run clean-5: `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit 08b463d with an empty build folder, at the
pinned eight threads, synthesis to GDS, the ECO stage, the views, the
sign-off command and the six own checks in 10,407 s (2 h 53 min). It ended
SIGNOFF PASS (28 passed) with every own check passing, and
`signoff run signoff/bpu.toml --release` on its build at 7744f7a, which
adds only the Liberty corner check of `make views-check`, gave SIGNOFF
PASS with the release bars (29 passed; frozen, antenna, rebuilt, levels
and faults not applicable). Through routing clean-5 repeated clean-3 and
clean-4 report for report and round for round; its ECO, views and
sign-off figures are those of build rel-11, where release 1.1 was first
judged (clean-3's routed database with the ECO of a1c3c3d, after clean-4
had failed on one delay cell's slew). The records are [closure run
clean-5](runs/clean5.rst), [releases 1.0 to 1.2](runs/release.rst) and
[closure run clean-4 and the release 1.1 build](runs/clean4.rst);
release 1.0 and clean-3 are in [closure run clean-3](runs/clean3.rst),
and all runs are listed in [bpu runs](runs/index.rst). Timing is
sign-off's, on its own extraction, at SS (0.63 V, 100 C) for setup and FF
for hold unless a corner is named. Figures that pass through an SRAM
rest on its typical-only Liberty and are estimates.

| target | specification | release 1.1 (clean-5 at 08b463d, the same in rel-11 and clean-8) | release 1.2 (clean-8 at 2c39447, release run at 1372048) | source |
|---|---|---|---|---|
| core clock, setup | 1066.6 ps, slack at least 0 | +71.2 ps at SS (TT +195.6, FF +262.4) | +71.2 ps at SS (TT +196.1, FF +262.4) | sign-off |
| hold | slack at least 0 | +9.9 ps at FF (SS +34.7, TT +22.8) | +9.9 ps at FF (SS +35.0, TT +22.8) | sign-off |
| register port clock, scan shift clock | 4 ns, 10 ns | met in both modes at SS, TT and FF (shift setup +480.7 ps at SS) | met in both modes at SS, TT and FF (shift setup +480.7 ps at SS) | sign-off |
| latency, no training pending | at most 8 cycles | 7 | 7 | bench, in sign-off |
| blocks per 1,000 cycles, no training | at least 1000 | 1000 | 1000 | bench, in sign-off |
| blocks per 1,000 cycles, one update per eight blocks | at least 800 | 800 | 800 | bench, in sign-off |
| clock insertion delay at SS | at most 350 ps | 307 ps latest register arrival (sign-off's mean 264.2 ps) | 307 ps latest register arrival (sign-off's mean 264.2 ps) | own `clock_tree` check on sign-off's SPEF |
| clock skew at SS | at most 80 ps | 44 ps (sign-off 39.9 ps) | 44 ps (sign-off 39.9 ps) | own `clock_tree` check |
| clock slew at TT | at most 60 ps | 40.8 ps | 40.8 ps | sign-off |
| history loop setup slack at SS | at least 53 ps | 487.3 ps | 487.3 ps | own `history_loop` check |
| SLVT share of cells | at most 25% | 9.1% | 9.1% | own `vt_share` check |
| utilization at the floorplan | 54% | 54.06% | 54.06% (release 1.1's floorplan) | own `utilization` check |
| outline | width 1.5 times height | 234.90 x 156.60 um, 1.500, 36,785 um2 (goal at most 36,786) | the same | own check, sign-off goal |
| static IR drop | at most 2% a rail | 0.667% VDD, 0.626% VSS at TT; 0.823% and 0.773% at SS (estimates, SRAMs at 4 mW each) | 0.667% VDD, 0.626% VSS at TT (estimates; SS not run) | sign-off, `make power-ss` |
| slew | Liberty's and 320 ps | 276.2 ps worst at SS, no pin over | 276.2 ps worst at SS, no pin over | sign-off |
| cells | about 50,000 planned | 39,190 synthesized, 42,789 after routing (taps and fillers aside) | 39,099 synthesized, 42,789 after routing, 0 added, removed, resized or moved | sign-off, own `vt_share` check |
| SRAMs | nine 256 x 128 | nine `fakeram_256x128` | the same | |
| line and branch coverage | at least 90% | 99.13% and 96.97% (RTL unchanged since the freeze) | 99.13% and 96.97% on the patched copy | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (RTL unchanged) | 30 of 30, 20 of 20 on the patched copy | sign-off |
| power on the workload | | 68.56 mW at TT, 68.37 mW at SS, 60.74 mW of it the SRAMs (estimate) | 68.54 mW at TT (SS not run) | sign-off (TT), `make power-ss` (SS) |
| DRC, LVS, routing | clean | clean (the deck on 77 of 384 windows, as sign-off samples; 36,240 markers in 16 rules that stock blocks break too are not judged) | clean (the same sample) | sign-off |

Release 1.0 (clean-3) differed in the ECO only: setup +92.6 ps at SS,
hold +1.6 ps at FF, 35 cells in its ECO.

## Release 1.2

Release 1.2 adds address bits 23:22 to the path bits as a metal-only ECO
on release 1.1's routed database (the bpu interface and the bpu design
specification, Release 1.2): two spare gates of group band1 are wired in,
and no cell is added, removed, moved or resized. Its patch is in
`eco/rel12/`, its ECO in `flow/metal_eco.tcl` and `flow/rel12.mk`, and
its sign-off configuration is `signoff/bpu_rel12.toml`, with release
1.1's locked limits, a `[frozen]` table started from release 1.1's final
database and goals of no cell added, removed, resized or moved. The
record is [release 1.2](runs/rel12.rst).

It took three attempts. The first took the spare nearest the registers'
centroid and left 13 pins over the ECO's own 300 ps slew target; the
second took the spares with the least new wire and passed every sign-off
check but one pin's slew, 323.7 ps against 320 ps at the end of a 113 um
leg from `request_addr[16]`; the third routes such legs at twice the
layer spacing. Run clean-8, `make signoff SIGNOFF_ARGS=--record` on a
fresh clone of 2c39447 with an empty build folder, built release 1.1
again as clean-5 had (SIGNOFF PASS, 28 passed, the same figures and own
checks), then release 1.2's patched copy, synthesis, netlist comparison,
metal ECO and views, and `signoff run signoff/bpu_rel12.toml` gave
SIGNOFF PASS with 29 passed (frozen 9 of 9; 0 cells added, removed,
resized or moved; 15 nets rerouted). The
release run, `signoff run signoff/bpu_rel12.toml --release` on clean-8's
build at 1372048, gave SIGNOFF PASS with the release bars (30 passed;
`record` 19 of 19 against clean-8's recorded figures). Release 1.2 is
the release; its views are those of `make rel12-views` in
`build/rel12/views`. Release 1.1's worst slack stands (+71.2 ps setup at
SS, +9.9 ps hold at FF), and the touched paths keep 577 ps of setup or
more.

## Rebuilding releases 1.1 and 1.2

Releases 1.1 and 1.2 are rebuilt from commit f3eec3c, whose `make signoff`
builds release 1.1 and then release 1.2's metal ECO on it. Clone the
repository and check out f3eec3c. The lock of those releases was
`signoff/bpu.limits.toml` alone, so the lock folder that the sign-off
command reads beside the checkout must hold only that file, at the same
path (the current lock's copy is that file). Then run `make signoff` in
the checkout.

With the current lock in that folder, the lock check fails on the files
that release 2.0 added or changed. At f3eec3c,
`signoff run signoff/bpu_rel12.toml --only lock` gave this with the lone
limits file:

```
PASS  lock         1 of 1 items passed, 0 s
```

and this with the current lock:

```
        fail files: 22 of 31 locked files are missing or changed: signoff/bpu_1067.limits.toml, tb/bpu_tb.sv, tests/cases/clear.core, tests/cases/clear.csr, tests/cases/enable.core and 17 more
```

## Status

Releases 1.1 and 1.2 are signed off, and release 1.2 is the current
release. For release 1.1, one `make signoff` from an empty build folder
(clean-5) ended with SIGNOFF PASS and the six own checks passing, and the
sign-off command's release run on that build passed its release bars,
with an empty `signoff/pending`. Every class that an earlier sign-off
left open (drop, slew, clock slew, clock skew, hold margin) is closed at
its cause; the closure records say how ([closure runs clean-1 and
clean-2](runs/closure.rst), [closure run clean-3](runs/clean3.rst),
[closure run clean-4 and the release 1.1 build](runs/clean4.rst),
[closure run clean-5](runs/clean5.rst)). For release 1.2, clean-8's
`make signoff` gave SIGNOFF PASS on both configurations with all own
checks passing, and the release run on its build at 1372048
passed the release bars (30 passed, `record` 19 of 19), with
`signoff/pending` empty ([release 1.2](runs/rel12.rst)).

What was run for release 1.2: clean-8, the whole `make signoff` on a
fresh clone of 2c39447 with an empty build folder (release 1.1 again, then
release 1.2's patched copy, synthesis, netlist comparison, metal ECO,
views, sign-off with `--record` and own checks); on its build at
1372048, the release 1.2 views check, the test top and the port slack on
its views, the layout picture and the release run; CI (`.ci/run` on a
fresh clone of 2c39447 with an empty HOME, 552 s, and of 5cc2269, with
the verdict step's negative run, 716 s); and clean-9, a `make signoff` on a fresh clone of 85977f3 (both
verdicts SIGNOFF PASS and both own checks passing again, the same
figures, and release 1.2's own checks run without redoing its ECO). Not
run on release 1.2: the SS power run and the drop map, and the negative
runs of the own checks and of the views check (their scripts are release
1.1's and were run on its build).

What was run for release 1.1: the whole `make signoff` on a fresh clone
of 08b463d with an empty build folder (clean-5: synthesis, floorplan,
grid, scan, placement, trees, routing, the ECO stage, the views, the
sign-off command with `--record` and the six own checks); on its build,
the release run of the sign-off command at 7744f7a, the views check and
its negative run (abstract and Liberty corners), the test top's port
timing at SS and FF, the block's port slack, the SS power run and the own
checks' negative runs; and CI (`.ci/run` on a fresh clone with an empty
HOME, see [closure run clean-5](runs/clean5.rst)). The same figures came
first from the rel-11 build (clean-3's routed database, the ECO and views
of a1c3c3d), which the clean run rebuilt file for file but for date
stamps. What was not run: the sign-off command's deck on the windows
that its sample leaves out (it draws 77 of 384; `--seed` draws others).

Open:
- Hold at FF is +9.9 ps in sign-off, against the closure plan's "about
  +10 ps" for the 4 to 6 ps that a chip's flat timing reads worse than the
  block alone. The ECO's margin is 12 ps on its own extraction, which
  reads about 2 ps kinder than sign-off at the worst endpoint; a larger
  margin has not been run.
- The scaled wire values make the estimates before routing pessimistic
  for setup (global route +54.9 ps, extracted +95.2 ps on clean-3,
  clean-4 and clean-5) and optimistic for hold (+15.0 against -0.0 ps at FF).
- The Liberty models carry no OCV derate and give the block's port
  timing from the clock at its registers: the placed test top reads 34 to
  70 ps more setup slack and 15 to 53 ps more hold slack than the block's
  own port timing (release 1.1; see the integration notes).
- The SRAM clock pins were hung on tree nets estimated 48 to 59 ps ahead
  of the register mean, to save hold buffers at their inputs; on
  sign-off's parasitics they land from 1.1 ps ahead to 12.8 ps behind it
  in release 1.1 (own check). Hold there is met by buffers all the same.
- No `make signoff` has run end to end at the commit that carries both
  fixes to its make rules: clean-8 (2c39447) redid the metal ECO in its
  own-checks step, because the ECO recipe deleted its own stamp (fixed in
  85977f3), and ended in error at its verdict step, which missed the
  sign-off command's PASS line (fixed in 1372048). Clean-9 (85977f3) carries the first fix only: its
  own checks ran alone, and it too ended in error at the old verdict
  step, which `make signoff-verdict` of 1372048 passes on its results.
- Release 1.2's own checks in clean-8 judged the redone database, whose
  ECO report equals the first's, with the parasitics of the sign-off run
  on the first; its views check, test top and release run read the redone
  database.
- Band1 has no XOR2 or XNOR2 spare left, and no spare lies in the SRAM
  channels: a later ECO on the request registers there has long legs
  again (integration notes, Spare gates and metal ECOs).

Known weaknesses:
- The plan's double-width clock trunk breaks the deck's rule against even
  multiples of the minimum width, so the trunk has double spacing only.
- The SRAM model is typical only, so every path through an SRAM and the
  SRAMs' share of the power and drop figures are estimates.
- A detailed route takes about 21 to 23 GB, so two layout runs can't
  route side by side on this 48 GB machine.
- The views of release 1.0 were rebuilt by every later target that
  needs them, because copied views kept their source's time. views.tcl
  now stamps the copies (commit c6a70d5); the release 1.1 views were
  built once.
- `make signoff` empties `build/flow` before it starts, as a clean run
  must; started again in a build folder, it discards that folder's
  databases (clean-4's were lost so).
