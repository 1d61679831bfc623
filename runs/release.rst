Releases 1.0 to 2.0
===================

Release 2.0
-----------

Release 2.0 of ``bpu`` is release 1.2's function closed at 937.5 ps as a
new layout with release 1.2's outline, pins and abstract, signed off on one
build at 937.5 ps (``signoff/bpu_1067.toml``) and at 1066.6 ps
(``signoff/bpu.toml``). It comes from run clean-10 (`Release 2.0
<release20.rst>`__).

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - run time
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
       empty build folder, eight threads (run clean-10): synthesis to the
       views, both configurations and the own checks
     - 8b97499
     - 17:25:36 to 19:44:51 UTC
     - ``bpu_1067`` SIGNOFF PASS, 28 passed; ``bpu`` SIGNOFF PASS, 28
       passed; own checks PASS; ``make signoff: bpu_1067 and bpu SIGNOFF
       PASS, own checks PASS``
   * - ``make views`` on clean-10's database (adds ``bpu_1066.sdc``; the
       other views equal clean-10's but for the SPEF date line)
     - ae32d2d
     - 2 min
     - built
   * - ``make signoff-release``: ``signoff run signoff/bpu_1067.toml
       --release`` on clean-10's build
     - ae32d2d
     - 891 s
     - SIGNOFF PASS, 29 passed, ``record`` 19 of 19; pending list empty
   * - ``signoff run signoff/bpu.toml --release`` on clean-10's build, in
       the same make
     - ae32d2d
     - 923 s
     - SIGNOFF PASS, 29 passed, ``record`` 19 of 19; pending list empty; ``make signoff-release: bpu_1067 and bpu SIGNOFF PASS with the release bars``

The release views are those of ``make views`` in ``build/views`` on
clean-10's database: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS
and FF, ``bpu.sdc`` at 937.5 ps, ``bpu_1066.sdc`` at 1066.6 ps,
``bpu_shift.sdc`` and the scan chain order.

Release 1.2
-----------

Release 1.2 of ``bpu`` is release 1.1's routed database with the
path-bits change made in metal alone: two spare gates of group band1
rewired, no cell added, removed, moved or resized (`Release 1.2 <rel12.rst>`__).
It comes from run clean-8 and was judged with ``signoff/bpu_rel12.toml``.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - run time
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
       empty build folder, eight threads (run clean-8): release 1.1 again,
       then release 1.2's patch, metal ECO, views, sign-off and own checks
     - 2c39447
     - 11:16:49 to 14:18:34 UTC
     - release 1.1 SIGNOFF PASS, 28 passed, own checks pass; release 1.2
       SIGNOFF PASS, 29 passed, own checks pass; the make itself ended in
       error at its verdict step (fixed in 1372048)
   * - ``signoff run signoff/bpu_rel12.toml --release`` on clean-8's build
     - 1372048
     - 1,263 s
     - SIGNOFF PASS, 30 passed, ``record`` 19 of 19; pending list empty

The release run's verdict::

   PASS  frozen       9 of 9 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_latency_cycles=7 bench_blocks_per_kcycle=1000 bench_blocks_per_kcycle_training=800 bench_cycles=3194 synth_cells=39099 die_area_um2=36785 core_area_um2=34784 cell_area_um2=7666.4 wire_length_um=4.9466e+05 power_mw=68.538 period_ns=1.0666 setup_slack_ns=0.071218 hold_slack_ns=0.009922 timed_endpoints=47370 exceptions=11 excepted_endpoints=392 max_delays_ns=1
   SIGNOFF PASS bpu_rel12: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views of release 1.2 are those of ``make rel12-views`` on the clean-8
build, in ``build/rel12/views`` (same names as release 1.1's); the views
check and the test top pass on them.

Release 1.1
-----------

Release 1.1 of ``bpu`` is the database that run clean-5 built from an
empty build folder at 08b463d, judged by the sign-off command with its
release bars; it was first built and judged as build rel-11, whose
database clean-5 repeated file for file but for date stamps (`Closure run
clean-5 <clean5.rst>`__). It differs from release 1.0 in the ECO stage
only: 38 delay cells at the hold endpoints that read under
12 ps at FF on the ECO's extraction, each at its endpoint's pin, in place
of release 1.0's 35 cells of ``repair_timing -hold``.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - run time
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
       empty build folder, eight threads (run clean-4)
     - 0c805d3
     - 9,804 s
     - SIGNOFF FAIL, 27 passed; electrical failed on one pin (the delay
       cell ``ecohold_23``, 326.8 ps of slew at SS); the six own checks
       passed
   * - ``make views`` on a copy of clean-3's ``build/flow`` (stamps
       matched through the filler and GDS, so only the ECO stage and the
       views ran), then ``signoff run signoff/bpu.toml --record`` and
       ``make checks`` (build rel-11)
     - a1c3c3d
     - 2,650 s to the views, about 1,180 s sign-off, about 240 s checks
     - SIGNOFF PASS, 28 passed; the six own checks passed
   * - ``signoff run signoff/bpu.toml --release`` on the rel-11 build
     - 3eac9b3
     - about 1,100 s
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
       empty build folder, eight threads (run clean-5)
     - 08b463d
     - 10,407 s
     - SIGNOFF PASS, 28 passed; the six own checks passed; the recorded
       figures equal the committed ones
   * - ``signoff run signoff/bpu.toml --release`` on the clean-5 build
     - 7744f7a
     - 1,152 s
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults

Between a1c3c3d and 3eac9b3 only ``flow/port_slack.py`` with its make
target (a report that no stage of ``make signoff`` uses) and
``runs/signoff.csv`` (the figures that the ``--record`` run wrote)
changed, so the release run judged exactly what the rel-11 build holds.
The rel-11 build is not a ``make signoff`` from an empty folder: its
stages through the filler and GDS are clean-3's, which clean-4 had just
repeated from nothing with the same reports and the same router rounds
(`Closure run clean-4 and the release 1.1 build <clean4.rst>`__). Run
clean-5 then made the whole block from an empty folder at 08b463d, which
carries a1c3c3d: the same reports, router rounds, ECO, views and sign-off
figures, and SIGNOFF PASS on its own. Between 08b463d and 7744f7a only
the Liberty corner check of ``make views-check`` was added, so the second
release run judged exactly what the clean-5 build holds.

The release run's summary on the rel-11 build follows. The release run
on the clean-5 build printed the same lines, notes and figures but for
the order in which the checks finished and their times (1,152 s in all).

The release run's summary::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  placement    4 of 4 items passed, 287 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  corners      11 of 11 items passed, 289 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  macros       7 of 7 items passed, 347 s
   PASS  crossings    6 of 6 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  constrained  19 of 19 items passed, 677 s
   PASS  clocks       16 of 16 items passed, 677 s
   PASS  sdc          21 of 21 items passed, 678 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  routing      6 of 6 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  rtl          6 of 6 items passed, 1083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_latency_cycles=7 bench_blocks_per_kcycle=1000 bench_blocks_per_kcycle_training=800 bench_cycles=3254 synth_cells=39190 die_area_um2=36785 core_area_um2=34784 cell_area_um2=7666.4 wire_length_um=4.9441e+05 power_mw=68.557 period_ns=1.0666 setup_slack_ns=0.07115 hold_slack_ns=0.009922 timed_endpoints=47370 exceptions=11 excepted_endpoints=392 max_delays_ns=1
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes that the run printed are those of release 1.0 below, with
36,240 stock markers in place of 36,205.

The views of release 1.1 are those of ``make views`` on the rel-11 build:
LEF abstract, GDS, netlist, SPEF at SS and FF, SDC of both modes, the
model SDC, Liberty at SS and FF, each in a session of its own, and the
scan chain order. They are built, not committed. On them ``make
views-check`` passed, ``make views-check-negative`` failed the spoiled
abstract on its three faults as it must, and ``make top-timing`` met every
port group (see the integration notes).

CI (``.ci/run`` on a fresh clone of a8cdbe4, which adds the release 1.1
records, with an empty HOME) passed in 825 s.

Release 1.0
-----------

Release 1.0 of ``bpu`` is the database of run clean-3, judged by the
sign-off command with its release bars.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - run time
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
       empty build folder, eight threads (run clean-3)
     - ff6c7d5
     - 10,878 s from the start to the end of the own checks, of which
       about 1,120 s the sign-off command
     - SIGNOFF FAIL, 25 passed; slack, clocks and electrical failed only
       on their pending rows, under which nothing failed any more; the
       six own checks passed
   * - ``signoff run signoff/bpu.toml --release`` on the same build
     - ad31dda
     - 1,130 s
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults

Between the two commits only ``signoff/pending`` (emptied, because the
sign-off command asks for a row that no longer covers a failure to be
removed), ``runs/signoff.csv`` (the figures that clean-3 recorded), a
first draft of ``runs/clean3.rst``, ``doc/plan.rst``,
``doc/design_review.rst`` and two make targets that no stage of ``make
signoff`` uses (``power-ss`` and ``drop-map`` in ``flow/views.mk``, with
``signoff/bpu_power_ss.toml`` and ``flow/drop_map.py``) changed
(``git diff --stat ff6c7d5 ad31dda``). No input of synthesis, layout, the ECO or
the views changed, so the release run judged exactly what ``make
signoff`` had built at ff6c7d5. A second ``make signoff`` on a fresh
clone of ad31dda was not run (it takes three hours).

The release run's summary::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  placement    4 of 4 items passed, 299 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  crossings    6 of 6 items passed, 340 s
   PASS  macros       7 of 7 items passed, 358 s
   PASS  gatesim      24 of 24 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 713 s
   PASS  constrained  19 of 19 items passed, 714 s
   PASS  clocks       16 of 16 items passed, 714 s
   PASS  sdc          21 of 21 items passed, 715 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  rtl          6 of 6 items passed, 1115 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_latency_cycles=7 bench_blocks_per_kcycle=1000 bench_blocks_per_kcycle_training=800 bench_cycles=3254 synth_cells=39190 die_area_um2=36785 core_area_um2=34784 cell_area_um2=7666 wire_length_um=4.9443e+05 power_mw=68.555 period_ns=1.0666 setup_slack_ns=0.092556 hold_slack_ns=0.001624 timed_endpoints=47370 exceptions=11 excepted_endpoints=392 max_delays_ns=1
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes that the run printed, in short: the SRAM's Liberty is typical
only, so paths through it, its power and the drop are estimates; the kit
has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins; the DRC deck ran on 77 of the die's 384 windows and 36,205 markers
in 16 rules that stock blocks break too were not judged; the RTL match
and equivalence compared with ``scan_en`` = 0; activity comes from a run
without cell delays.

The figures of the release are in the README's table of targets and in
`Closure run clean-3 <clean3.rst>`__; ``runs/signoff.csv`` holds the
recorded ones, which the release run compared (record, 19 of 19).

The views of the release are those of ``make views`` on clean-3's final
database (``build/views``; the later targets rebuilt them from the same
database with the same script, see the README's known weaknesses): LEF abstract, GDS, netlist, SPEF at SS and FF,
SDC of both modes, the model SDC, Liberty at SS and FF, each in a session
of its own, and the scan chain order. They are built, not committed.
