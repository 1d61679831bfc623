Closure run clean-5
===================

Releases 1.0 and 1.1 each got their SIGNOFF PASS from a later run on a
build whose clean ``make signoff`` had failed: clean-3 on stale pending
rows, clean-4 on one delay cell's slew, fixed at its cause in commit
a1c3c3d (`Closure run clean-4 and the release 1.1 build <clean4.rst>`__).
Run clean-5 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 08b463d, which carries a1c3c3d and the release 1.1 records, with an
empty build folder (``build/`` a link to an empty folder under
``/var/cache``), at the pinned eight threads, started at 23:55 UTC on
2026-12-20. Nothing else ran on the machine during its layout stages.

Stages of clean-5
-----------------

Run times are those that each stage wrote to its log.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - synthesis
     - 135
     - 39,190 cells
   * - floorplan
     - 19
     -
   * - taps and grid
     - 84
     -
   * - scan swap
     - 6
     -
   * - global placement
     - 351
     -
   * - placement
     - 170
     - setup +125.2 ps at SS, hold +10.7 ps at FF
   * - clock trees
     - 143
     -
   * - repair after the tree
     - 108
     - setup +60.4 ps, hold +14.9 ps
   * - global route and repair
     - 521
     - no overflow, setup +54.9 ps at SS, hold +15.0 ps at FF
   * - detailed route
     - 4,619
     - clean after seven rounds (19,564, 2,261, 1,619, 41, 6, 6, 0)
   * - filler and GDS
     - 29
     -
   * - ECO extraction
     - 82
     - setup +95.2 ps at SS, hold -0.0 ps at FF
   * - ECO repair
     - 130
     - 38 delay cells at hold endpoints, at their pins, nothing else; 76
       nets to route
   * - ECO detailed route
     - 2,227
     - one try, clean after four rounds (367, 8, 3, 0), 2,104 s in the
       router
   * - ECO filler and GDS
     - 34
     -
   * - views
     - 109, 55 and 56
     - abstract and the rest, Liberty at SS, Liberty at FF
   * - sign-off command (``--record``)
     - about 1,230
     - SIGNOFF PASS, 28 passed
   * - own checks
     - about 240
     - all six pass

From the start to the end of the own checks took 10,407 s (2 h 53 min).

The verdict::

   PASS  electrical   13 of 13 items passed, 422 s
   PASS  slack        36 of 36 items passed, 430 s
   ...
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  rtl          6 of 6 items passed, 1172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=7 bench_blocks_per_kcycle=1000 bench_blocks_per_kcycle_training=800 bench_cycles=3254 synth_cells=39190 die_area_um2=36785 core_area_um2=34784 cell_area_um2=7666.4 wire_length_um=4.9441e+05 power_mw=68.557 period_ns=1.0666 setup_slack_ns=0.07115 hold_slack_ns=0.009922 timed_endpoints=47370 exceptions=11 excepted_endpoints=392 max_delays_ns=1
   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   clock_tree: PASS core_clk insertion 307 ps, skew 44 ps; csr_clk insertion 111 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   vt_share: PASS SLVT 9.1% of 42789 cells (limit 25%), LVT 33.3%, RVT 57.7%
   utilization: PASS 54.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   history_loop: PASS worst setup slack 487.3 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks
   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown

``runs/signoff.csv``, which the ``--record`` run writes, came out byte for
byte as committed from the rel-11 build, so the clone's tree stayed clean.

The same block as release 1.1
-----------------------------

clean-5 rebuilt from nothing the database that release 1.1 was judged
on. Compared file by file with the rel-11 build:

- through the filler and GDS, the same as clean-3 and clean-4: the
  synthesis statistics and the reports of the floorplan, placement (but
  its date line), spares, hold repair, the tree, the repair after the
  tree, global routing and its antenna check, and the detailed route
  (its summary, its antenna check and the marker file of each of its
  rounds) are byte for byte clean-3's;
- the ECO stage's report is rel-11's line for line but its two run-time
  lines, with the same 38 cells at the same endpoints and the same four
  router rounds;
- the views are the same files (LEF, netlist, Liberty at SS and FF, SDC of
  both modes, scan chain order), but the SPEF's date line, and the GDS
  has the same records once its 173 date stamps are left out (a record
  by record comparison of the two streams);
- sign-off's report has the same items with the same texts in every
  check but the folder names in three of them, and the same figures but
  the bench's simulation time (0.652 against 0.643 s).

So each release 1.1 figure in the README's table is also clean-5's. The
figures, for the record: setup +71.2 ps at SS (TT +195.6, FF +262.4),
hold +9.9 ps at FF (SS +34.7, TT +22.8), in both modes; worst slew 276.2
ps; clock slew 40.8 ps at TT; skew 39.9 ps and mean register arrival
264.2 ps at SS; static drop 0.667% on VDD and 0.626% on VSS at TT; power
68.56 mW at TT, 60.74 mW of it in the SRAMs (estimate); 42,789 cells after
routing.

Runs on the clean-5 build
-------------------------

After the record run, the sign-off folder was kept as
``build/signoff/bpu_clean5_record`` and the clone was brought to 7744f7a,
which adds only the Liberty corner check to ``make views-check`` and its
negative run (no input of any flow stage changed). The targets below ran
with ``make -o`` on the views and the final database, so that make could
rebuild nothing.

- ``make views-check``: ``views_check: PASS bpu.lef is 234.900 x 156.600
  um, the die of 7_eco.odb, 427 signal pins on their planned edges and
  layers, VDD 12 and VSS 12 M9 straps from y 2.151 to 154.560 um`` and
  ``lib_corners: PASS 348 delay tables on 429 pins, fast at most 0.701 of
  slow``.
- ``make views-check-negative``: both checks failed their spoiled copies
  on every planted fault (3 in the abstract, 1 slow arc in the FF view).
- ``make top-timing``: every port group meets setup and hold, with the
  same slack as on release 1.1; ``flow/port_slack.py`` on the record run's
  timing gives release 1.1's port table again (``redir_*`` +71.2 ps setup,
  ``req_*`` +16.6 ps hold).
- ``signoff run signoff/bpu.toml --release`` at 7744f7a: SIGNOFF PASS,
  29 passed (frozen, antenna, rebuilt, levels and faults not applicable),
  ``record`` 19 of 19 items passed against the committed figures, in
  1,152 s.
- ``make power-ss``: 68.37 mW at SS, static drop 0.823% on VDD and 0.773%
  on VSS at ``g_bank[6]``, both passing, as on release 1.1.
- ``make checks-negative checks-negative-routed`` (with sign-off's
  parasitics of the release run): each of the six own checks failed its
  spoiled copy with the same lines as on releases 1.0 and 1.1 (`Own checks
  on spoiled inputs <own_checks.rst>`__); make rebuilt no stage.

What clean-5 settles
--------------------

A single ``make signoff`` from an empty build folder, at the commit
named above, ends with SIGNOFF PASS and all six own checks passing, and
its layout, views and sign-off figures are those of release 1.1. The
flow repeats itself at the pinned thread count: clean-3, clean-4 and
clean-5 gave the same routed database (by its reports and router
rounds), and rel-11 and clean-5 the same ECO and views. The difference
that the closure plan asked to look for, between the clean run and the
database built stage by stage, is none here.

CI
--

``.ci/run`` on a fresh clone of 313308f (the clean-5 records) with an
empty HOME passed in 1,125 s, within the 20-minute aim but 300 s more
than on a8cdbe4 (825 s); its global placement took 493 s, where clean-5's
took 351 s on the same inputs, and nothing else ran on the machine.
