Release 1.2: the path-bits change as a metal-only ECO
=====================================================

Release 1.2 adds address bits 23:22 to the path bits (the bpu interface,
Release 1.2) by rewiring two spare gates on release 1.1's routed database,
with every cell where it was. The method is in the bpu design
specification (Release 1.2). This record covers the patch and its bench,
the netlist comparison, the three ECO attempts that the slew limit took,
and the clean ``make signoff`` that built both releases and judged them.

Patch and bench
---------------

``eco/rel12/design.patch`` changes one RTL line in the front
(``block_addr_low <= request_addr[1:0] ^ request_addr[17:16]``), the
model's ``address_fields``, the bench (case folder from ``+cases``) and the
generator. ``eco/rel12/cases.patch`` holds the 20 regenerated case files,
written twice by ``eco/rel12/make_cases_patch.sh`` with the same result.
The redirect run gained four blocks whose address bits 7:6 agree and whose
bits 23:22 are 0 to 3, with a taken branch at position 8, and forced
redirects into three of them (taken at 8, not taken at 4 and at 12). Two
other runs rested on release 1.1's path bits (design review E6): the
saturation run's probe address now clears bits 23:22, and the threshold
run waits for the hold at 255 up to 1,500 cycles.

The patched redirect run on release 1.1's RTL, with the patched bench:

.. code-block:: text

   BENCH FAIL run redirect core cycle 321: pred_meta expected 21057900412594cc67311a8c got 21057900412594cc6731198c

The byte that differs is the feature 1 (path) index. The older traffic
already moves it, because its bits 23:22 are random. With those bits
cleared in a scratch generation, the first failure came from the new
section, just after the first repair:

.. code-block:: text

   BENCH FAIL run redirect core cycle 1793: pred_meta expected 8872300de95c32745afa436 got 8872300de95c32745afa136

On the patched copy, ``signoff run signoff/bpu_rel12.toml --only
lock,design,bench,coverage,mutants`` passed at release 1.1's bars: lines
99.13% and branches 96.97% (the same six points uncovered), mutants 30 of
30 and 20 of 20. The patched bench on release 1.1's RTL with the default
folder passed all twelve runs, and ``tests/model_check.py`` passed in the
copy. The redirect run grew from 1,883 to 2,148 cycles, the threshold run
from 3,394 to 3,804.

Netlist comparison
------------------

``flow/netlist_diff.py`` compared the patched synthesis with release
1.1's final netlist on 256 random vectors, with scan_en low (39 s):

.. code-block:: text

   unnamed registers paired in order: _63619_ as _63799_, _63620_ as _63800_, _63621_ as _63801_
   34854 points compared on 256 random vectors with scan_en low, 2 differ (scan outputs, which the RTL ties low, left out)
   register u_front.block_addr_low[0]$_DFF_P_: next state changed, support u_front.request_addr[0]$_DFF_P_ u_front.request_addr[16]$_DFF_P_, truth table 0110
   register u_front.block_addr_low[1]$_DFF_P_: next state changed, support u_front.request_addr[17]$_DFF_P_ u_front.request_addr[1]$_DFF_P_, truth table 0110
   support u_front.request_addr[16]$_DFF_P_: true on no net, inverted on _11120_
   support u_front.request_addr[17]$_DFF_P_: true on no net, inverted on _11119_

Release 1.1's own synthesis against the same netlist gave no difference.
On release 1.1's synthesis with the inverter on ``pred_taken[3]`` made a
buffer, the script failed with ``FAIL output pred_taken[3]: differs``
(``make rel12-diff-negative``). The comparison is random simulation, not
a proof; sign-off's equivalence check is the proof.

Placement that decided the ECO
------------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
   * - ``u_front.block_addr_low[0]``, ``[1]``
     - (91.4, 28.6), (90.8, 35.4), logic band
   * - ``u_front.request_addr[0]``, ``[1]``
     - (65.8, 35.4), (66.0, 51.6), logic band
   * - ``u_front.request_addr[16]``, ``[17]``
     - (72.8, 148.0), (73.5, 134.7), in the SRAM channel by the north pins
   * - spare groups
     - band0 to band3 at y 35.6, history at y 21.9, index at y 46 to 48

``request_addr[16]`` and ``[17]`` sit in the SRAM channel next to their
pins, and every spare group lies in the logic band, so either input leg
from them runs about 100 um down the channel, driven by the SDFHx1's QN.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - spares and rule
     - route
     - slew at SS
     - verdict
   * - eco12-a (24436d3)
     - nearest spare by the centroid of the register and its drivers,
       XOR2 kinds first: ``spare_band1_0_xor2x2`` on bit 0,
       ``spare_index_1_xor2x2`` on bit 1 (75.5 um off)
     - 2,803 s, clean after four rounds
     - 13 pins over 300 ps on the ECO's extraction
     - not signed off; the database was lost to a rebuild of the stage
   * - eco12-b (f590bf6)
     - least new wire over every kind and polarity: band1's XOR2 (both
       inputs on QN nets) and XNOR2 (``_11119_`` and the true
       ``request_addr[1]``)
     - 2,518 s (router 2,352 s), clean after four rounds (126, 6, 6, 0)
     - 4 pins over 300 ps on the ECO's extraction; sign-off 323.7 ps at
       ``spare_band1_0_xor2x2/B`` (limit 320)
     - SIGNOFF FAIL, electrical alone (28 passed)
   * - clean-7 (aca8ea8)
     - as eco12-b, with input legs over 50 um routed at twice the layer
       spacing (``_11119_``, ``_11120_``)
     - 2,676 s (router 2,533 s), clean after four rounds (147, 7, 7, 0)
     - no pin over 300 ps on the ECO's extraction
     - none: the machine stopped while its sign-off ran
   * - clean-8 (2c39447, the flow of aca8ea8)
     - the same two spares and rule as clean-7
     - 1,760 s (router 1,654 s) on the replacement machine, clean after
       four rounds (147, 7, 7, 0)
     - no pin over 300 ps on the ECO's extraction; sign-off's worst pin
       is release 1.1's, 276.2 ps at ``_36877_/A``
     - SIGNOFF PASS, 29 passed

eco12-b's sign-off passed every other check: equivalence with the patched
synthesis, the RTL comparison, bench on RTL and both netlists, coverage,
mutants (30 of 30, 20 of 20), frozen (9 of 9; 0 cells added, removed,
resized or moved, 14 nets rerouted), slack (setup +71.2 ps at SS, hold
+9.9 ps at FF, as release 1.1), clocks, DRC, LVS, IR and power. The slew
line:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 445 s
           fail slew/func/SS: 1 pins over; worst spare_band1_0_xor2x2/B 0.3237 ns (at most 0.32)

On the ECO's extraction, ``_11120_`` read 306.9 ps at its driver and 328.1
ps at the spare's pin, and ``_11119_`` 221.9 ps and 230.9 ps. A repeater
would need a spare in the channel, and there is none, so the third attempt
cuts the leg's coupling with a non-default rule of twice the spacing.

Clean run clean-7
-----------------

Clean-7 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
aca8ea8 with an empty build folder, at the pinned eight threads, started
at 07:30 UTC on 2026-12-21. Release 1.1's branch finished: every report
through the timing ECO equals clean-5's but its date and run-time lines,
its views equal clean-5's file for file (LEF, Liberty at SS and FF,
netlist, SDC, scan chains), ``signoff run signoff/bpu.toml`` gave SIGNOFF
PASS with 28 passed and all 100 figures equal to clean-5's, and the own
checks passed. Release 1.2's branch made the metal ECO (the report that
clean-8 repeats line for line below but its run-time lines) and its
views, and ``make rel12-views-check`` passed on them. The machine stopped
while ``signoff run signoff/bpu_rel12.toml`` ran, and the build was lost
with the machine, so clean-7 has no release 1.2 verdict.

Clean run clean-8
-----------------

Clean-8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
2c39447 with an empty build folder, at the pinned eight threads, started
at 11:16:49 UTC on 2026-12-21 on the replacement machine (15 cores, 47
GB). 2c39447 differs from aca8ea8 in records and docs alone. Its stage
times are those that each stage wrote to its log; this machine ran each
stage in about 0.6 of clean-5's time, so they are not comparable with
earlier runs'.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - synthesis (release 1.1)
     - 67
     - 39,190 cells
   * - floorplan, grid, scan swap
     - 12, 58, 3
     -
   * - global placement, placement
     - 268, 157
     -
   * - clock trees, repair after the tree
     - 88, 87
     -
   * - global route and repair
     - 305
     -
   * - detailed route
     - 2,696
     - clean after seven rounds (19,564, 2,261, 1,619, 41, 6, 6, 0)
   * - filler and GDS
     - 26
     -
   * - ECO extraction, repair
     - 55, 98
     - setup +95.2 ps at SS, hold -0.0 ps at FF before; 38 delay cells,
       76 nets
   * - ECO route
     - 1,374
     - one try, clean after four rounds (367, 8, 3, 0), 1,282 s in the
       router; after it +73.6 ps SS, +10.1 ps FF on its extraction
   * - ECO filler and GDS
     - 21
     -
   * - views
     - 76, 35, 33
     - abstract and the rest, Liberty at SS, Liberty at FF
   * - ``signoff run signoff/bpu.toml --record``
     - 1,250
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 339
     - all six pass
   * - synthesis (release 1.2's patched copy)
     - 70
     - 39,099 cells
   * - netlist comparison
     - 15
     - the two registers of ``block_addr_low`` changed, as above
   * - metal ECO edit
     - 79
     - 2 spares wired in, 9 nets touched (7 had wires)
   * - ECO route
     - 1,760
     - one try, clean after four rounds (147, 7, 7, 0), 1,654 s in the
       router
   * - ECO report, filler and GDS
     - 89, 27
     - no pin over 300 ps on the ECO's extraction
   * - views
     - 86, 43, 44
     -
   * - ``signoff run signoff/bpu_rel12.toml --record``
     - 1,288
     - SIGNOFF PASS, 29 passed
   * - own checks
     - 2,184
     - all six pass; 1,882 s of it redid the metal ECO (below)

Release 1.1's branch came out as clean-5: the sign-off verdict and
figures line are clean-5's character for character, the own checks'
six lines are clean-5's, the ECO report has the same 38 delay cells at
the same endpoints and the same before and after slack, the router rounds
are clean-5's, and ``--record`` left release 1.1's rows of
``runs/signoff.csv`` as committed. The verdicts:

.. code-block:: text

   bpu: SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bpu own checks: PASS
   bpu_rel12: SIGNOFF PASS bpu_rel12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   bpu_rel12 own checks: PASS

The release 1.2 sign-off in full (run times are the command's):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 407 s
   PASS  slack        36 of 36 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  rtl          6 of 6 items passed, 1288 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_latency_cycles=7 bench_blocks_per_kcycle=1000 bench_blocks_per_kcycle_training=800 bench_cycles=3194 synth_cells=39099 die_area_um2=36785 core_area_um2=34784 cell_area_um2=7666.4 wire_length_um=4.9466e+05 power_mw=68.538 period_ns=1.0666 setup_slack_ns=0.071218 hold_slack_ns=0.009922 timed_endpoints=47370 exceptions=11 excepted_endpoints=392 max_delays_ns=1
   SIGNOFF PASS bpu_rel12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A defect of the make rules showed in the last step. The release 1.2 ECO
recipe began with ``rm -f build/rel12/flow/7_*``, which also removed its
own stamp, ``7_eco.md5``. Within the one make that built the ECO this went
unseen; the own checks run in a make of their own, which found the stamp
missing, wrote it again and so redid the netlist comparison, the edit and
the route before the checks (19 + 90 + 1,644 + 99 + 30 s; the redone ECO report equals the first but for its run times, and the router took the same four rounds). The sign-off verdict above
judged the first database; the own checks judged the second. 85977f3
keeps the stamp, and clean-9 is the clean run with that fix.

A second defect ended the make itself. Its last step looked for ``SIGNOFF
PASS`` at the end of each result line, but the sign-off command's line
goes on with its counts, so ``make signoff`` printed ``make signoff: bpu
did not pass`` and exited 1 with all four results passing. 1372048 makes
that step a target of its own, ``make signoff-verdict``, which takes each
configuration's ``SIGNOFF PASS`` line and each branch's own checks; on
clean-8's results it printed ``make signoff: bpu and bpu_rel12 SIGNOFF
PASS, own checks PASS``, and ``make signoff-verdict-negative`` (now in CI)
passes an unspoiled set and fails a set with a failed sign-off, one with
failed own checks and one with a result missing.

Release 1.2 against release 1.1
-------------------------------

Both columns are clean-8's: release 1.1 from ``signoff/bpu.toml`` and
release 1.2 from ``signoff/bpu_rel12.toml``, each on its own extraction,
and the own checks of each branch.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, func and shift
     - +71.2 ps (+71.150), shift +480.7 ps
     - +71.2 ps (+71.218), shift +480.7 ps
   * - setup at TT and FF
     - +195.6, +262.4 ps
     - +196.1, +262.4 ps
   * - hold at FF, both modes
     - +9.9 ps (+9.922)
     - +9.9 ps (+9.922)
   * - hold at SS and TT
     - +34.7, +22.8 ps
     - +35.0, +22.8 ps
   * - history loop setup at SS (own check, at least 53 ps)
     - 487.3 ps
     - 487.3 ps
   * - clock insertion and skew at SS (own check)
     - 307 ps, 44 ps
     - 307 ps, 44 ps
   * - mean register arrival and skew at SS (sign-off)
     - 264.19 ps, 39.87 ps
     - 264.19 ps, 39.90 ps
   * - clock slew at TT
     - 40.755 ps
     - 40.755 ps
   * - worst slew at SS (limit 320 ps)
     - 276.2 ps at ``_36877_/A``
     - 276.2 ps at ``_36877_/A``
   * - static drop at TT
     - 0.667% VDD, 0.626% VSS
     - 0.667% VDD, 0.626% VSS
   * - power at TT (SRAMs estimated)
     - 68.557 mW
     - 68.538 mW
   * - DRC, LVS, routing
     - clean
     - clean (0 shorts, 0 of 43,839 nets open)
   * - wire length, vias
     - 494,413 um, 537,116
     - 494,656 um, 537,180
   * - cells placed
     - 42,789
     - 42,789 (0 added, removed, resized or moved)

Setup at SS moves by 0.07 ps and hold at FF not at all: the touched paths
have 577 ps or more of setup slack and 35.8 ps or more of hold. The
router moved wires beside the touched nets, clock wires among them, so
the mean arrival and port skew shift by under 0.02 ps. The power falls by
0.02 mW with the bench's new traffic (3,194 against 3,254 cycles of
workload).

The ECO
-------

The ECO report (``build/rel12/flow/7_eco.rpt``), the same in clean-7 and
clean-8 but for run times:

- spares used: ``spare_band1_0_xor2x2`` (``block_addr_low[0]``, inputs
  ``_11136_`` and ``_11120_``, the QN nets of ``request_addr[0]`` and
  ``[16]``) and ``spare_band1_0_xnor2x2`` (``block_addr_low[1]``, inputs
  ``_11119_``, the QN net of ``request_addr[17]``, and the true
  ``request_addr[1]``); about 129.1 and 115.4 um of new wire; their tie
  nets cut, each tie cell kept with its output on its net;
- nets: 9 touched, 7 of them with wires before; ``_11119_`` and
  ``_11120_`` routed at twice the layer spacing; sign-off's frozen check
  counts 15 nets rerouted, the touched ones and those whose wires the
  router moved;
- spares left: history 16, index 16, band0 8, band2 8, band3 8, band1 6
  (no XOR2 or XNOR2 left there), 62 of 64;
- no cell added, removed, moved or resized (sign-off's goals and frozen
  check: placement, clock tree, base layers, pins, pin order, outline,
  ports, M8 and M9 unchanged).

Slack of the touched paths on the flow's extraction, before (release 1.1)
and after:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS before, after (ps)
     - hold at FF before, after (ps)
   * - from ``request_addr[0]``
     - 653.5, 645.7
     - 24.5, 35.8
   * - from ``request_addr[16]``
     - 674.4, 577.0
     - 22.6, 47.0
   * - from ``request_addr[17]``
     - 687.2, 591.3
     - 21.0, 48.2
   * - from ``request_addr[1]``
     - 634.4, 634.4
     - 55.2, 55.2
   * - to ``block_addr_low[0]``
     - 864.3, 774.1
     - 24.5, 35.8
   * - to ``block_addr_low[1]``
     - 783.6, 735.7
     - 55.9, 51.7

Runs on the clean-8 build
-------------------------

After clean-8's make ended, its clone was brought to 1372048 (the
records and the two fixes to the make rules; no input of a flow stage
changed), and these ran with ``make -o`` on both final databases:

- ``make rel12-views-check``: the views were written again from the
  redone database (70, 36 and 34 s), which was newer than them;
  ``views_check: PASS bpu.lef is 234.900 x 156.600 um, the die of
  7_eco.odb, 427 signal pins on their planned edges and layers, VDD 12 and
  VSS 12 M9 straps from y 2.151 to 154.560 um`` and ``lib_corners: PASS
  348 delay tables on 429 pins, fast at most 0.701 of slow``. Before that,
  the views from the first database were compared with release 1.1's:
  LEF, SDC of both modes, the model SDC and the scan chain order are the
  same files; the Liberty values differ by at most 0.72 ps at SS and 0.46
  ps at FF, as in clean-7.
- ``make rel12-top-timing``: every port group meets setup and hold. The
  test top and ``flow/port_slack.py`` (on the first sign-off run's timing)
  give release 1.1's port table within 0.1 ps: ``req_*`` +155.3 and
  +202.3 ps setup, +16.6 and +69.8 ps hold; ``redir_*`` +71.2 and +141.0,
  +22.5 and +75.1; ``pred_*`` +209.0 and +254.7, +85.0 and +107.1;
  ``ret_*`` +290.4 and +359.0, +17.2 and +68.4; ``csr_*`` +1,986.4 and
  +2,020.1, +18.1 and +33.3; ``scan_*`` +191.8 and +260.4, +21.7 and
  +53.1 (block and test top).
- ``make rel12-picture``: ``runs/final_rel12.png``, byte for byte the
  picture of clean-7's release 1.2.
- ``signoff run signoff/bpu_rel12.toml --release`` at 1372048 on the
  redone database: SIGNOFF PASS with the release bars, 30 passed
  (antenna, rebuilt, levels and faults not applicable), ``record`` 19 of
  19 against the figures that clean-8 recorded (c3adfc3), in 1,263 s. Its
  105 figures equal the first run's but the bench's simulation time, and
  the DEF and netlist that it exported equal the first run's but for the
  DEF's date line: the redone database is the first one again.
  ``signoff/pending`` is empty. Its notes are release 1.1's and one more:
  the routing check held the nets with a non-default rule (the clock
  trunk and the two spaced legs) to the LEF's spacing, not to their
  rule's.

Clean run clean-9
-----------------

Clean-9 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
85977f3, which keeps the ECO's stamp, with an empty build folder, at the
pinned eight threads, started at 13:50:49 UTC on 2026-12-21. It ran
beside clean-8's release run and CI, so its times are longer than
clean-8's.

- Stage times (s), release 1.1: synthesis 83, floorplan 14, grid 64,
  scan 2, global placement 282, placement 144, tree 102, repair 99,
  global route 340, detailed route 3,054 (the same seven rounds), final
  32, ECO extraction 77, ECO 136, ECO route 1,498 (router 1,387), finish
  26, views 74, 42 and 43, sign-off 1,253, own checks 294. Release 1.2:
  synthesis 87, netlist comparison 16, edit 80, route 1,688 (router
  1,579; 147, 7, 7, 0), report 72, finish 21, views 103, 50 and 49,
  sign-off 1,049, own checks 325.
- Verdicts: ``bpu: SIGNOFF PASS bpu: 28 passed``, ``bpu own checks:
  PASS``, ``bpu_rel12: SIGNOFF PASS bpu_rel12: 29 passed``, ``bpu_rel12
  own checks: PASS``. Both figures lines equal clean-8's, the own check
  lines of each branch equal clean-8's, the release 1.2 ECO report equals
  clean-8's but for run times, and ``--record`` left ``runs/signoff.csv``
  as committed.
- The own checks of release 1.2 ran alone, in 325 s, with no stage of the
  ECO redone: the stamp fix holds.
- The make ended as clean-8's did, with ``make signoff: bpu did not
  pass``, since 85977f3 carries the old verdict step. ``make
  signoff-verdict`` of 1372048 on clean-9's results printed ``make
  signoff: bpu and bpu_rel12 SIGNOFF PASS, own checks PASS``.

So no single ``make signoff`` has yet run with both fixes and ended
without error; each of its steps has run on the same inputs in clean-8
and clean-9.

CI
--

``.ci/run`` on a fresh clone of 2c39447 with an empty HOME passed in 552 s
(run ci-13), beside clean-8's detailed route: sign-off's lock, design and
bench on release 1.1 and lock, design, bench, coverage and mutants on
release 1.2's copy (SIGNOFF PARTIAL, 3 and 5 passed), the flow through
global placement (308 s) with its early run and floorplan check, then the
negative runs. The two sign-off calls ran beside the flow's synthesis and
global placement (review E3); the whole took 552 s of the 20-minute aim.
``.ci/run`` on a fresh clone of 5cc2269, which adds the verdict step's
negative run, passed in 716 s with an empty HOME (run ci-14), beside
clean-9's layout stages (its global placement took 373 s).
