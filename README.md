# bpu

`bpu` is the conditional branch direction predictor of the big core, a
hashed perceptron. Fetch sends a 64-byte block on the request port, and
seven cycles later the block gives a taken bit and a low-margin bit for each
of its sixteen 4-byte positions, with 96 bits of metadata that come back on
the retire port to train the weights. Eight weight banks (the local history,
the path history and six global history segments) and the local history
table sit in nine 256 x 128 SRAMs (`fakeram_256x128`). The register port
runs on its own 250 MHz `csr_clk`, and the block is built flat in ASAP7 on a
die of 234.90 x 156.60 um.

Release 2.1 is one hard macro for both speed bins of the chip: `core_clk`
at 937.5 ps (1,066.7 MHz, LPDDR5X 8533 MT/s divided by eight) and at
1066.6 ps (937.5 MHz, LPDDR5X 7500 MT/s divided by eight). It has release
2.0's function with the register handshake mended across a core reset,
release 1.2's outline, pins and abstract, and one build is signed off at
both periods.

![routed layout of release 2.1](runs/final_r21.png)

The picture is the routed block of release 2.1 (clean-12): the nine SRAMs
in a row along the north edge, the logic band below them, and the M5 to M7
signal wiring (supplies hidden).

| document | contents |
|---|---|
| [bpu interface](doc/interface.rst) | ports, registers, protocols cycle by cycle, metadata, hashes and number formats, resets |
| [bpu design specification](doc/plan.rst) | units, pipeline, floorplan, clocking, power grid, scan, verification, the two speed grades |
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

Release 2.1 comes from run clean-12: `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit c6ac32f with an empty build folder, at the
pinned eight threads. It ran synthesis to GDS, the ECO stage and the views
in 5,515 s, then `signoff run signoff/bpu_1067.toml` (937.5 ps) and
`signoff run signoff/bpu.toml` (1066.6 ps) on that build and the six own
checks, 2 h 6 min in all. Both configurations ended SIGNOFF PASS (28
passed each; frozen, antenna, rebuilt, levels, faults and record not
applicable), and every own check passed. `make signoff-release` on clean-12's build at a9f1c97, which runs each
configuration with `--release`, gave SIGNOFF PASS with the release bars on
both (29 passed each, `record` 19 of 19 against clean-12's recorded
figures), with `signoff/pending` empty. The record is
[release 2.1](runs/release21.rst). Timing is sign-off's, on its own
extraction, at SS (0.63 V, 100 C) for setup and FF for hold unless a corner
is named. Figures that pass through an SRAM rest on its typical-only
Liberty and are estimates.

| target | specification | 2.1 at 937.5 ps (clean-12, `bpu_1067.toml`) | 2.1 at 1066.6 ps (clean-12, `bpu.toml`) | release 2.0 at 937.5 ps (0ea2bec, clean-10) | source |
|---|---|---|---|---|---|
| core clock, setup | slack at least 0 at the period | +27.1 ps at SS (TT +119.4, FF +172.2) | +156.2 ps at SS (TT +248.5, FF +301.3) | +42.3 ps at SS | sign-off |
| hold | slack at least 0 | +5.4 ps at FF (SS +21.9, TT +15.2), both modes | the same | +10.9 ps at FF | sign-off |
| register port clock, scan shift clock | 4 ns, 10 ns | met in both modes at SS, TT and FF (shift setup +284.0 ps at SS) | the same | met (shift setup +284.6 ps) | sign-off |
| port registers from the mean clock arrival | 5% of the period | 21.6 ps (limit 46.9) | 21.6 ps (limit 53.3) | 17.9 ps | sign-off |
| latency, no training pending | at most 8 cycles | 7 | 7 | 7 | bench, in sign-off |
| blocks per 1,000 cycles, no training | at least 1000 | 1000 | 1000 | 1000 | bench, in sign-off |
| blocks per 1,000 cycles, one update per eight blocks | at least 800 | 800 | 800 | 800 | bench, in sign-off |
| clock insertion delay at SS | at most 350 ps | 315 ps latest register arrival (sign-off's mean 267.0 ps) | the same network | 304 ps (mean 265.1 ps) | own `clock_tree` check on sign-off's SPEF |
| clock skew at SS | at most 80 ps | 58 ps (sign-off 54.1 ps) | the same | 38 ps (sign-off 35.3 ps) | own `clock_tree` check |
| clock slew at TT | at most 60 ps | 42.7 ps | 42.7 ps | 34.8 ps | sign-off |
| history loop setup slack at SS | at least 53 ps at 937.5 ps | 219.9 ps; restore path 70.5 ps | not run at this period | 216.1 ps; restore path 69.7 ps | own `history_loop` check |
| SLVT share of cells | at most 25% | 9.5% | the same cells | 9.5% | own `vt_share` check |
| starting utilization | at most 57% | 54.03% | the same | 54.02% | own `utilization` check |
| outline and pins | release 1.2's | 234.90 x 156.60 um, width 1.500 x height; abstract on the die with the 427 signal pins on their planned edges and layers | the same | 234.90 x 156.60 um, abstract equal to release 1.2's | own checks, `make views-check`, sign-off goal |
| static IR drop | at most 2% a rail | 0.756% VDD, 0.709% VSS at TT (SRAMs 4.55 mW each); 0.933% and 0.876% at SS | 0.667% VDD, 0.626% VSS at TT (SRAMs 4 mW each); 0.823% and 0.773% at SS | 0.756%, 0.709% at TT | sign-off, `make power-ss`, `make power-ss-1066` |
| slew | Liberty's and 320 ps | 256.0 ps worst at SS, no pin over | the same | 247.1 ps | sign-off |
| cells | about 50,000 planned | 39,272 synthesized, 43,179 after routing (taps and fillers aside) | the same build | 39,099 and 42,888 | sign-off |
| SRAMs | nine 256 x 128 | nine `fakeram_256x128` | the same | the same | |
| line and branch coverage | at least 90% | 99.13% and 96.97% | 99.13% and 96.97% | 99.13% and 96.97% | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| power on the workload | | 77.68 mW at TT, 68.81 mW of it the SRAMs (estimate); 77.36 mW at SS | 68.62 mW at TT, 60.71 mW of it the SRAMs; 68.44 mW at SS | 77.59 mW at TT | sign-off (TT), `make power-ss`, `make power-ss-1066` (SS) |
| DRC, LVS, routing | clean | clean (the deck on 77 of 384 windows, as sign-off samples; 36,654 markers in 16 rules that stock blocks break too are not judged) | the same | clean | sign-off |

The history loop check runs at the flow's period, 937.5 ps, where its
limit stands.

## Release 2.1

Release 2.0 could take a register command twice across a core reset. A
core reset cleared the core's acknowledge while its synchronized request
level still showed the access that had just finished, so the core took
that command again after the reset, and a retaken clear then acknowledged
the next access (a SEED write that was never done). The core also took
commands in reset, so a counter read acknowledged just before a core reset
could return the counter's reset value, and the read hold could change
under the register side's sampling edge. In `rtl/csr.sv` the core now
keeps its acknowledge in reset while the request level is up and takes no
command in reset. The model, the interface specification (Register port,
Resets, Requests that meet) and the `reset_core` run follow, and
`reset_core` fails on release 2.0's RTL at both periods.

The block was laid out again by release 2.0's flow. Against release 2.0,
setup at 937.5 ps fell from +42.3 to +27.1 ps (now at the `req_ready`
output), hold at FF from +10.9 to +5.4 ps (the redirect port into
`u_history.redirect_select[11]`), and the clock skew rose from 38 to
58 ps. The figures and the stage-by-stage comparison are in the
[release 2.1 record](runs/release21.rst); release 2.0's grade work is in
[release 2.0](runs/release20.rst).

## Rebuilding earlier releases

Release 2.0 is rebuilt by `make signoff` at commit 0ea2bec, in a clone
beside the current lock folder. At 0ea2bec, `signoff run --only lock` on
both configurations passes with the current lock:

```
PASS  lock         3 of 3 items passed, 0 s
```

Releases 1.1 and 1.2 are rebuilt from commit f3eec3c, whose `make signoff`
builds release 1.1 and then release 1.2's metal ECO on it
(`flow/metal_eco.tcl` and `flow/netlist_diff.py`, which stay in the tree
for the next metal ECO and are not part of the current build). Clone the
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

and this with the current lock (run again for release 2.1):

```
        fail files: 20 of 29 locked files are missing or changed: signoff/bpu_1067.limits.toml, tb/bpu_tb.sv, tests/cases/clear.core, tests/cases/clear.csr, tests/cases/enable.core and 15 more
```

## Status

Release 2.1 is signed off for both bins. clean-12's `make signoff` on a
fresh clone of c6ac32f from an empty build folder ended with SIGNOFF PASS
on `signoff/bpu_1067.toml` (937.5 ps) and on `signoff/bpu.toml`
(1066.6 ps), and with the six own checks passing. The release runs of
both configurations on its build at a9f1c97 passed the release bars (29
passed each, `record` 19 of 19), and
`signoff/pending` is empty. Release 2.1 replaces release 2.0, which
rebuilds at 0ea2bec, and releases 1.1 and 1.2 rebuild at f3eec3c (see
above).

What was run for release 2.1: the bench at both periods on the mended RTL,
on release 2.0's RTL and on each half of the mend; sign-off's lock,
design, bench, coverage and mutants checks on the new bench; clean-12, the
whole `make signoff` at c6ac32f (synthesis, floorplan, grid, scan,
placement, trees, routing, the ECO stage, the views, both sign-off runs
with `--record` and the own checks); on clean-12's build, `make signoff-release` (both configurations with
`--release`), `make views-check` and its negative run, `make top-timing`
at both periods, `make port-slack`, `make power-ss` and `make
power-ss-1066`, `make drop-map`, `make checks-negative` and `make
checks-negative-routed` (every spoiled copy failed), `make
netlist-diff-negative`, `flow/timing_classes.tcl` at SS and FF, and the
layout picture; and
CI (`.ci/run` on a fresh clone with an empty HOME: 435 s at c6ac32f, 480 s at ba9da17, 357 s at d5214d4). What
was not run: the sign-off command's deck on the windows that its sample
leaves out (it draws 77 of 384; `--seed` draws others), the history loop
check at 1066.6 ps (its limit stands at 937.5 ps), and `make
abstract-compare`, because release 2.0's LEF is not on this machine (the
abstract is held to the die and the pin plan by `make views-check`).

Open:
- Hold at FF is +5.4 ps in sign-off, against the closure plan's "about
  +10 ps" for the 4 to 6 ps that a chip's flat timing reads worse than the
  block alone. The path is `redir_tag[1]` into
  `u_history.redirect_select[11]`. The ECO stage gave a delay cell to
  `u_history.redirect_tag[1]`, a sibling load of the same port buffer,
  which made the buffer's net lighter and this path 5.3 ps faster, after
  the ECO had judged it over its 12 ps margin. It judged it at +14.7 ps
  because `flow/eco.tcl` reads the SDC before the extracted parasitics, so
  the port budgets' reference register is picked on unextracted clock
  latencies; read after them, the endpoint is at +10.9 ps. A trial of the
  ECO stage on clean-12's routed database with the SDC read after the
  parasitics and shorter delay cells for endpoints with less setup to spare
  (`runs/eco_trial.patch`, not in the build) gave +6.4 ps, the worst moving
  to `redirect_select[3]`, another load of the same port buffer. The
  port net needs one delay at its input buffer rather than cells at single
  endpoints ([release 2.1 record](runs/release21.rst)).
- The worst setup path at 937.5 ps (+27.1 ps) is the `req_ready` output.
  The worst register-to-register path, +29.4 ps into
  `u_history.global_index[48]`, is on the history loop.
- The `!core_reset` term of `command_taken` changes nothing at the ports:
  with the acknowledge kept in reset, a finished command is no longer
  taken, and an unfinished one is taken again after the reset anyway. It
  stands for the rule that the core takes no command in reset, and no
  bench run can show it.
- The ECO's route stopped twice on a pin without access (DRT-1231) before
  it routed clean. `flow/eco_route.sh` allows four tries.
- The Liberty models carry no OCV derate and give the block's port
  timing from the clock at its registers, so the placed test top reads
  more slack than the block's own port timing (integration notes, Port
  timing).
- The restore path is reported by the own history loop check and by
  `flow/timing_classes.tcl`, not by the stage reports of placement, the
  trees or global route.
- The estimates before routing read setup +31.7 ps and hold +14.3 ps at
  global route, where the ECO's extraction of the routed block then read
  +16.3 and -0.1 ps, so they were optimistic for both in clean-12 (in
  clean-10 they were pessimistic for setup).
- Sign-off's routing check held the nets with a non-default rule (the
  clock trunk) to the LEF spacing, not to their rule's (its note).

Known weaknesses:
- The plan's double-width clock trunk breaks the deck's rule against even
  multiples of the minimum width, so the trunk has double spacing only.
- The SRAM model is typical only, so every path through an SRAM and the
  SRAMs' share of the power and drop figures are estimates.
- A detailed route takes about 21 to 23 GB, so two layout runs can't
  route side by side on this 48 GB machine.
- `make signoff` empties `build/flow` before it starts, as a clean run
  must; started again in a build folder, it discards that folder's
  databases.
