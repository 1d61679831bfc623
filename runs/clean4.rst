Closure run clean-4 and the release 1.1 build
=============================================

Release 1.0 (run clean-3) holds +1.6 ps of hold slack at FF in sign-off,
where the closure plan asked for about +10 ps, the margin that a chip's
flat timing needs over the block alone (`Closure run clean-3
<clean3.rst>`__, ECO stage). The ECO stage gained a step that puts a delay
cell at every hold endpoint under the margin on the extraction before any
other edit (commit 8cd6d2f). Run clean-4 is ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit 0c805d3, which carries
that step, with an empty build folder (``build/`` a link to an empty folder
under ``/var/cache``), at the pinned eight threads, started at 19:00 UTC on
2026-12-20.

Stages of clean-4
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - synthesis
     - 120
     - 39,190 cells
   * - floorplan
     - 18
     -
   * - taps and grid
     - 83
     -
   * - scan swap
     - 4
     -
   * - global placement
     - 382
     -
   * - placement
     - 196
     - setup +125.2 ps at SS, hold +10.7 ps at FF
   * - clock trees
     - 97
     -
   * - repair after the tree
     - 102
     - setup +60.4 ps, hold +14.9 ps
   * - global route and repair
     - 469
     - no overflow, setup +54.9 ps at SS, hold +15.0 ps at FF
   * - detailed route
     - 4,586
     - clean after seven rounds (19,564, 2,261, 1,619, 41, 6, 6, 0)
   * - filler and GDS
     - 30
     -
   * - ECO extraction
     - 87
     - setup +95.2 ps at SS, hold -0.0 ps at FF
   * - ECO repair
     - 169
     - 38 delay cells at hold endpoints, nothing else
   * - ECO detailed route
     - 2,072
     - one try, clean after four rounds (532, 9, 5, 0), 1,945 s in the
       router
   * - ECO filler and GDS
     - 26
     -
   * - views
     - 84, 40 and 40
     - abstract and the rest, Liberty at SS, Liberty at FF
   * - sign-off command (``--record``)
     - about 920
     - SIGNOFF FAIL on one pin, see below
   * - own checks
     - about 230
     - all six pass

From the start to the end of the own checks took 9,804 s (2 h 43 min),
against 10,878 s for clean-3 (its detailed route and ECO route each took
longer, with other work on the machine).

Through the filler and GDS, clean-4 repeated clean-3 exactly: the
synthesis statistics and the reports of the floorplan, the tree, the
repair after the tree, global routing and the hold repair at placement are
byte for byte the same, the placement report differs only in its date
line, and the detailed route went through the same seven rounds with the
same counts. No input of those stages changed between ff6c7d5 and
0c805d3, and the flow repeats itself at a fixed thread count. The ECO
extraction read the same figures as clean-3's, and the ECO's report
matched the scratch trial of the step on clean-3's routed database line
for line except its run time.

ECO stage
---------

The stage's report (``build/flow/7_eco.rpt``), in short::

   before the ECO (extracted)
   ss setup wns 95.2 tns 0.0, hold wns 5.0 tns 0.0
   ff setup wns 269.2 tns 0.0, hold wns -0.0 tns -0.0
   slew violations 0, capacitance violations 0 (slew limit 300 ps)
   38 hold endpoints under 12 ps at FF on the extraction
   hold endpoint u_history.redirect_tag[1]$_DFF_P_/D at -0.0 ps on the extraction: HB4xp67_ASAP7_75t_R ecohold_0 added
   ...
   hold endpoint g_bank[3].u_bank.u_ram.u_ram/addr_in[0] at 10.5 ps on the extraction: HB4xp67_ASAP7_75t_R ecohold_23 added
   ...
   edits: 38 cells added, 0 resized, 0 swapped for a Vt twin, 0 removed; 76 nets to reroute (0 had wires)

   route try: 0 pins without access from earlier tries (DRT-1231), 0 more nets unrouted
   router violations after the ECO route: 0
   detailed route time: 1945 s

   after the ECO (extracted)
   ss setup wns 72.9 tns 0.0, hold wns 29.0 tns 0.0
   ff setup wns 261.8 tns 0.0, hold wns 10.5 tns 0.0
   slew violations 2, capacitance violations 0 (slew limit 300 ps)

Of the 38 endpoints, 13 are register inputs (``redirect_tag``,
``redirect_select``, ``request_addr``, ``request_mask``, ``retire_index``)
and 25 are SRAM data and address pins.
After the delay cells, ``repair_timing -hold`` found nothing left to do.

Sign-off of clean-4
-------------------

The sign-off command on clean-4's database::

   FAIL  electrical   11 of 13 items passed, 240 s
           fail slew/func/SS: 1 pins over; worst ecohold_236571/Y 0.3268 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst ecohold_236571/Y 0.3268 ns (at most 0.32)
   SIGNOFF FAIL bpu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed.

.. list-table::
   :header-rows: 1

   * - item (sign-off, clean-4)
     - SS
     - TT
     - FF
   * - setup slack, functional mode (ps)
     - +70.1
     - +195.1
     - +261.8
   * - hold slack, functional mode (ps)
     - +35.0
     - +22.8
     - +10.2
   * - worst slew, 320 ps limit (ps)
     - 326.8
     - 204.7
     - 209.2

Hold at FF came to +10.2 ps (``g_bank[1].u_bank.hold[76]`` into the SRAM's
``wd_in[76]``, an endpoint that read over the margin before the ECO), and
the port that had +1.6 ps in release 1.0, ``redir_tag[1]``, read +22.5 ps.
The delay cells cost setup at SS: +92.6 ps in release 1.0, +70.1 ps here,
on ``redir_tag[3]`` into ``u_history.redirect_select[15]``, an endpoint
that got a delay cell. The own checks passed as on clean-3 (insertion 307
ps, skew 44 ps, SLVT 9.1% of 42,789 cells, history loop 487.3 ps).

Cause of the slew failure
~~~~~~~~~~~~~~~~~~~~~~~~~

``ecohold_23`` (``ecohold_236571`` in the database) was inserted for
``g_bank[3].u_bank.u_ram.u_ram/addr_in[0]``. The step placed each delay
cell at the centre of its endpoint's instance. For a register that is
next to the pin. For an SRAM it is the middle of the macro, 8 um from
its pin edge and up to 38 um above or below the pin, and the legaliser
put the cell in the nearest free row, here in the channel on the far side
of the SRAM from its pins: the cell stood at (105.95, 112.32) um, the pin
at (88.05, 76.04) um on the SRAM's west edge, 18 um across and 36 um
down. All 25 SRAM delay cells were placed from the macro's middle so, 2.4
to 54.2 um (x plus y) from their pins, on whichever side the nearest free
row lay. ``ecohold_23`` drove 13.9 fF through that wire, with 326.8 ps of
slew at SS in sign-off; the ECO's own extraction read 2 pins over its 300
ps target, but the stage does not repair after its route.

Fix (commit a1c3c3d): the delay cell goes to its endpoint's pin. In the
release 1.1 build below, the 25 SRAM delay cells stand 1.2 to 1.7 um (x
plus y) from their pins, in the channel beside the pins, and the 13 at
registers 0.1 to 1.0 um.

A build folder lost
~~~~~~~~~~~~~~~~~~~

``make signoff`` starts from an empty ``build/flow`` by design. Started
again in clean-4's folder after the fix, in order to redo only the ECO, it
removed clean-4's databases before it was stopped in synthesis. The
logs, the ECO report and the sign-off folder of clean-4 had been kept,
and the figures above come from them. A second clean run from nothing
takes 2 h 43 min and did not fit in the time left after the fix, so release
1.1 was built as below.

Release 1.1 build (run rel-11)
------------------------------

A fresh clone of a1c3c3d got a build folder under ``/var/cache`` holding a
copy of clean-3's ``build/flow``, and ``make views`` ran in it. The flow's
stamps hold the content of each stage's inputs and settings; every stamp
through the filler and GDS matched, so make ran nothing before the ECO
stage, and the ECO stage and the views ran from clean-3's routed database,
which clean-4 had rebuilt from nothing with the same reports and router
rounds. Then ``signoff run
signoff/bpu.toml --record`` and ``make checks`` ran on that build.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - ECO extraction
     - 74
     - setup +95.2 ps at SS, hold -0.0 ps at FF (as on clean-3 and clean-4)
   * - ECO repair
     - 138
     - 38 delay cells at the same 38 endpoints, at their pins, nothing
       else; 76 nets to route
   * - ECO detailed route
     - 2,182
     - one try, clean after four rounds (367, 8, 3, 0), 2,040 s in the
       router
   * - ECO filler and GDS
     - 41
     -
   * - views
     - 100, 55 and 58
     - abstract and the rest, Liberty at SS, Liberty at FF
   * - sign-off command (``--record``)
     - about 1,180
     - SIGNOFF PASS, 28 passed
   * - own checks
     - about 240
     - all six pass

The ECO's report after its route::

   after the ECO (extracted)
   ss setup wns 73.6 tns 0.0, hold wns 28.9 tns 0.0
   ff setup wns 262.2 tns 0.0, hold wns 10.1 tns 0.0
   slew violations 0, capacitance violations 0 (slew limit 300 ps)

The sign-off command::

   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        36 of 36 items passed, 324 s
   ...
   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item (sign-off, rel-11)
     - SS
     - TT
     - FF
   * - setup slack, functional mode (ps)
     - +71.2
     - +195.6
     - +262.4
   * - hold slack, functional mode (ps)
     - +34.7
     - +22.8
     - +9.9
   * - setup slack, shift mode (ps)
     - +480.7
     - +642.5
     - +724.8
   * - hold slack, shift mode (ps)
     - +34.7
     - +22.8
     - +9.9
   * - worst slew, 320 ps limit (ps)
     - 276.2
     - 204.4
     - 209.2
   * - ``core_clk`` mean register arrival (ps)
     - 264.2
     - 206.1
     - 175.5

Worst setup at SS is ``redir_tag[3]`` into
``u_history.redirect_select[15]`` (+71.2 ps), an endpoint with a delay
cell. Worst hold at FF is ``g_bank[1].u_bank.hold[76]`` into the SRAM's
``wd_in[76]`` (+9.9 ps), an endpoint that read 12 ps or more on the ECO's
extraction and got no cell; the port ``redir_tag[1]``, +1.6 ps in release
1.0, reads +22.5 ps. Clock slew is 40.8 ps at TT, clock skew 39.9 ps, port
skew 19.0 ps at SS, the static drop 0.667% on VDD and 0.626% on VSS at
``g_bank[6]`` (the same as release 1.0; map ``ir_drop_rel11.png``), power 68.56 mW at TT with 60.74 mW in the SRAMs (estimate), cell
area 7,666.4 um2 and 42,789 cells after routing.

The own checks on the same build::

   clock_tree: PASS core_clk insertion 307 ps, skew 44 ps; csr_clk insertion 111 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   vt_share: PASS SLVT 9.1% of 42789 cells (limit 25%), LVT 33.3%, RVT 57.7%
   utilization: PASS 54.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   history_loop: PASS worst setup slack 487.3 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks
   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown

The nine SRAM clock pins land from 1.1 ps ahead to 12.8 ps behind the
register mean of 283.8 ps by the own check's late arrivals (0.9 ps ahead
to 12.0 ps behind on clean-3).

Hold and what it cost
~~~~~~~~~~~~~~~~~~~~~

Hold at FF went from +1.6 ps (release 1.0) to +9.9 ps, against the
closure plan's "about +10 ps". It cost 38 delay cells (``HB4xp67``) in
the ECO where release 1.0's ECO added 35 cells, so 1,989 hold cells in
all (111 at placement, 1,720 after the tree, 120 at global route, 38 in
the ECO), and 21.4 ps of setup slack at SS (+92.6 to +71.2 ps): the worst
setup endpoint is now one that got a delay cell, which the step allows
only where an endpoint has 100 ps or more of setup slack at SS before it.
The history loop keeps 487.3 ps.

The ECO's hold margin is 12 ps on its own extraction. Sign-off's worst
hold endpoint at FF read 12 ps or more on that extraction before the
edits and got no cell; after the ECO's route the flow's extraction reads
+10.1 ps at worst and sign-off +9.9 ps. A larger margin would leave more,
at the cost of more cells and setup; it has not been run.

Views and port timing
---------------------

``make views-check``, ``make views-check-negative`` and ``make
top-timing`` ran on the release 1.1 views, ``make port-slack`` on the
``--record`` run's timing (the release run's is the same)::

   port-slack (block, sign-off)              top-timing (test top)
   ports     setup SS (ps)   hold FF (ps)    setup SS (ps)   hold FF (ps)
   req_*             155.3           16.6            202.3           69.8
   pred_*            209.0           85.1            254.6          107.1
   redir_*            71.2           22.5            141.0           75.1
   ret_*             290.3           17.1            359.0           68.4
   csr_*            1986.4           18.1           2020.1           33.3
   scan_*            191.7           21.7            260.4           53.1
   top-timing: every port group meets setup and hold

The test top reads 34 to 70 ps more setup slack and 15 to 53 ps more hold
slack than the block's own port timing, the same ranges as on release
1.0, for the reasons given in the integration notes (Port timing). On
release 1.0's sign-off run ``make port-slack`` gives the block's figures
of that release again (``redir_*`` +92.6 and +1.6 ps).

SS power run
------------

``make power-ss`` on the rel-11 build: 68.37 mW at SS (leakage 2.31 mW),
static drop 0.823% on VDD and 0.773% on VSS at ``g_bank[6]``, both
passing; the same figures as on release 1.0.

CI
--

``.ci/run`` on a fresh clone of a8cdbe4 (the release 1.1 records) with an
empty HOME passed in 825 s, within the 20-minute aim.
