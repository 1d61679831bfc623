Release 2.0: the 937.5 ps grade
================================

Release 2.0 is release 1.2's function closed at 937.5 ps, the core clock
of the chip's faster bin, as one hard macro that also serves the 1066.6 ps
bin. The plan is in the bpu design specification, Release 2.0, and the
first timing step on release 1.2's database in `First timing step of the
937.5 ps grade <grade_first_timing.rst>`__. This record covers the
development run grade-a, the clean ``make signoff`` clean-10, the release
runs and CI.

grade-a: synthesis to global route at 937.5 ps
------------------------------------------------

grade-a ran ``make place`` and ``make grt`` in a development build with
the 937.5 ps constraints, synthesis at 937.5 ps, the outline as numbers
and placement's hold repair kept off the input ports. It stopped at global
route, where we judged it, and clean-10 then ran the same flow from an
empty build folder with one change (the spare set beside the request
registers).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - synthesis
     -
     -
     - 6,149.4 um2 of standard cells (release 1.2: 6,162.9), 54.02% at the
       floorplan
   * - placement
     - +6.7
     - +0.3
     - 39,280 cells, 7,104.5 um2, 57.2% with taps; 6.4% SLVT
   * - trees and repair
     - +5.0
     - +5.3
     - 13 hold buffers after the tree
   * - global route, after repair
     - +31.9
     - -8.1
     - no overflow (M3 35.2% used, the most); the hold miss is
       ``u_history.redirect_tag[3]``, which repair could not mend

The estimates before routing use the kit's wire RC scaled to the sign-off
extraction, and on release 1.1 they read setup 40 ps worse than the
extraction after routing. The one hold endpoint left at global route is
the direct path from ``redir_tag[3]`` into ``u_history.redirect_tag[3]``,
whose register now takes its clock about 28 ps after the reference
register at FF. It has 168 ps of setup slack, so the ECO stage gives it a
delay cell at its pin.

clean-10: ``make signoff`` from an empty build folder
------------------------------------------------------

clean-10 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
8b97499, with ``build/`` a link to an empty folder and the thread count
pinned at eight, from 17:25 to 19:44 UTC. It was the first layout of the
grade past global route.

.. list-table:: Stage times of clean-10 (s)
   :header-rows: 1

   * - stage
     - time
     - stage
     - time
   * - synthesis
     - 104
     - detailed route (7 rounds: 19,790 / 2,612 / 1,878 / 60 / 3 / 3 / 0)
     - 3,020
   * - floorplan, grid, scan
     - 17, 82, 4
     - filler and GDS
     - 22
   * - global placement
     - 368
     - ECO extraction, repair
     - 52, 94
   * - placement and repair
     - 171
     - ECO route (two tries, 283 / 11 / 12 / 0)
     - 1,536
   * - trees, repair
     - 88, 103
     - ECO filler and GDS
     - 17
   * - global route and repair
     - 367
     - views (abstract, SS, FF)
     - 61, 29, 30

The layout stages took 6,165 s. ``signoff/bpu_1067.toml`` took about
20 min, ``signoff/bpu.toml`` about 20 min, and the own checks about 6 min.

Global route read setup +28.3 ps at SS after repair and -2.3 ps of hold at
FF, with no overflow. After detailed routing the ECO stage's own
extraction read setup +37.3 ps and hold -11.0 ps (29 endpoints under its
12 ps margin). It put an ``HB4xp67`` delay cell at each of them, all with
100 ps of setup to spare: the four ``u_history.redirect_tag`` registers,
``redirect_select[15]``, two request registers, a register-port output
and 20 SRAM write-data pins. It resized, swapped and removed nothing.
After its route it read setup +36.1 ps and hold +11.7 ps. The first route
try stopped on a pin without access (DRT-1231) at
``u_history.u_checkpoints.g_entry[5].data[292]``, and the second routed
clean.

Sign-off
~~~~~~~~

.. code-block:: text

   bpu_1067: SIGNOFF PASS bpu_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bpu: SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: bpu_1067 and bpu SIGNOFF PASS, own checks PASS

.. code-block:: text

   setup/func/SS : 0.04225 ns (at least 0), u_trainer.train_flag[12]$_DFF_P_/QN to g_bank[0].u_bank.u_ram.u_ram/wd_in[103]
   hold/func/FF : 0.010936 ns (at least 0), g_bank[6].u_bank.hold[52]$_DFF_P_/QN to g_bank[6].u_bank.u_ram.u_ram/wd_in[52]
   port_skew/func/SS/core_clk : 0.017894 ns (at most 0.046875), u_retire.retire_index[60]$_DFF_P_/CLK at 0.2472, mean 0.2651; 0 of 335 port registers over
   slew/func/SS : 0 pins over; worst _37103_/B 0.2471 ns (at most 0.32)
   drop/VDD : 0.75571 % (at most 2), 5.29 mV at g_bank[6].u_bank.u_ram.u_ram (189.26, 112.536)
   total : 77.59 mW on the run test=workload,cases=, mode func, corner TT

.. code-block:: text

   clock_tree: PASS core_clk insertion 304 ps, skew 38 ps; csr_clk insertion 112 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   vt_share: PASS SLVT 9.5% of 42888 cells (limit 25%), LVT 33.1%, RVT 57.4%
   utilization: PASS 54.02% of the core at the floorplan (at most 57%), outline 234.900 x 156.600 um (release 1.2 234.900 x 156.600 um), width 1.500 times height (1.5 to the database unit)
   history_loop: PASS worst setup slack 216.1 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks; restore path 69.7 ps
   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown

The 937.5 ps setup path ends at an SRAM's write data, so it rests on the
SRAM's typical-only Liberty. The worst register-to-register and port
paths keep more: the request port +47.3 ps, the redirect port +46.5 ps.

Release 2.0 against release 1.2 at 937.5 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both timed with ``flow/timing_classes.tcl`` on their own sign-off
parasitics and the 937.5 ps constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (clean-8)
     - release 2.0 (clean-10)
   * - failing setup endpoints at SS
     - 10, all ``redir_tag`` to ``redirect_select``
     - 0
   * - worst redirect port path, setup at SS
     - -57.9 ps
     - +46.5 ps
   * - worst restore path, setup at SS
     - +63.2 ps
     - +69.7 ps
   * - worst loop path, setup at SS
     - +183.6 ps
     - +216.1 ps
   * - failing hold endpoints at FF
     - 0
     - 0
   * - worst restore path, hold at FF
     - +16.0 ps
     - +17.6 ps
   * - worst redirect port path, hold at FF
     - +22.5 ps
     - +22.4 ps

The redirect select registers now get their hold from the tree and one
ECO delay cell at ``redirect_select[15]`` (8.8 ps on the ECO's
extraction), where setup had 100 ps to spare, instead of two cells put in
before the tree.

Runs on clean-10's build
------------------------

These ran on clean-10's build after its ``make signoff``, at ae32d2d, with
``make -o`` on the final database so that no stage was redone.

* ``make views`` wrote the views again, because ``flow/views.tcl`` had
  gained ``bpu_1066.sdc`` after 8b97499. Every other view equals clean-10's
  but for the SPEF date line.
* ``make signoff-release``: ``bpu_1067`` SIGNOFF PASS, 29 passed, ``record``
  19 of 19, in 891 s; ``bpu`` SIGNOFF PASS, 29 passed,
  ``record`` 19 of 19, in 923 s.
* ``make views-check``: ``views_check: PASS bpu.lef is 234.900 x 156.600
  um, the die of 7_eco.odb, 427 signal pins on their planned edges and
  layers`` and ``lib_corners: PASS 348 delay tables on 429 pins, fast at
  most 0.688 of slow``; its negative run failed the spoiled abstract on all
  three faults and the spoiled fast view on its slow arc.
* ``make abstract-compare`` with release 1.2's LEF (from clean-8's build)
  as the reference: ``abstract_compare: PASS bpu 234.900 x 156.600 um, 429
  pins and 15 obstruction layers (15 rectangles)``; its negative run named
  both planted faults.
* ``make top-timing``: every port group meets setup and hold at 937.5 ps
  and at 1066.6 ps (the table is in the bpu integration notes, Port
  timing).
* ``make power-ss`` and ``make power-ss-1066``: 77.27 mW and 68.35 mW at
  SS, drop 0.933% and 0.823% on VDD (integration notes, Power).
* ``make checks-negative checks-negative-routed`` on the sign-off
  parasitics of clean-10: every own check failed its spoiled copy
  (``history_loop: FAIL worst setup slack -619.8 ps``, ``clock_tree: FAIL
  core_clk insertion 436 ps, skew 170 ps``, ``vt_share: FAIL SLVT 37.5%``,
  ``utilization: FAIL 60.02%``, ``scan_shift: FAIL chain 5 38 of 66 bits
  wrong``, ``reset_x: FAIL req_ready unknown at 731 edges``).
* ``make netlist-diff-negative``: the comparison failed the netlist with
  ``pred_taken[3]``'s inverter made a buffer.

CI
--

``.ci/run`` on a fresh clone of 8b97499 with an empty HOME passed in 708 s,
beside clean-10's first stages: ``bpu_1067`` lock, design, bench, coverage
and mutants and ``bpu`` lock, design and bench SIGNOFF PARTIAL as
expected, the flow through global placement (379 s) with the early
sign-off run and the floorplan check (``check_floorplan: 0 failures,
starting utilization 54.02% (at most 57%)``), ``make cases-check``, and the
negative runs of the bench, the floorplan check, the verdict step and the
trace comparison. On a fresh clone of 5df40e0, the records commit of
this release, ``.ci/run`` with an empty HOME passed again in 499 s on an
otherwise idle machine, against the 20-minute aim.

Not run
-------

The sign-off command's deck on the windows that its sample leaves out, the
history loop check at 1066.6 ps, where it has no limit, and a ``make
signoff`` at the release commit itself. The commits after 8b97499 change
the views (one more SDC), the test top, the power targets, the documents
and the records, and no stage before the views.
