Release 2.1: the register handshake across a core reset
=======================================================

Release 2.1 is release 2.0 with one RTL change in ``rtl/csr.sv``, laid out
again by the same flow and signed off at both periods. This record covers
the failing cases, the change, the clean run clean-12, an ECO trial on its
routed database, the runs on its build and CI.

Two other runs were stopped. clean-11, ``make signoff`` at ba4e43a (the
RTL change alone), was stopped in detailed routing once the bench section
below had been added, so that the clean run of record would judge it.
clean-13, ``make signoff`` with the first ECO fix below, was stopped in
global placement when the ECO's repair step alone, run on a copy of
clean-12's database, showed that the worst endpoint would still get no
delay cell.

Cause and fix
-------------

Two cases failed on release 2.0's RTL, both with a legal core reset alone
shortly after the core had acknowledged a register command.

* A core reset zeroed ``core_ack`` and ``clear_command`` while
  ``request_seen`` still showed the request of the access that had just
  finished. On the first edge after the reset ``command_taken`` took that
  command again. A retaken clear outlived its request and acknowledged the
  next access, so a SEED write that followed was acknowledged and never
  done, and THRESHOLD then read the old seed.
* ``command_taken`` had no core reset term and ``core_ack`` was zero in
  reset, so the read hold's clock gate opened on every reset edge while
  the request level was up. A counter read whose acknowledge rose just
  before the reset returned the counter's reset value, and the hold could
  change just ahead of the ``csr_clk`` edge that sampled it.

In reset the core now keeps its acknowledge while ``request_seen`` is high
(``core_ack <= core_ack && request_seen``), and ``command_taken`` has
``!core_reset``. The clear command is still forgotten in reset, so a clear
that had not been acknowledged is taken again after the reset and done
once. The model does the same, and the interface specification states it
in the core-domain pseudo-code, in Resets and in Requests that meet.

``reset_core`` gained a last section: ten rounds of a CLEAR write, a core
reset of four cycles 0 to 4 core cycles after the clear's acknowledge
rises, a SEED write with a new value and a THRESHOLD read, then a TRAINED
and a THRESHOLD read each acknowledged just before a core reset. Its
earlier read across a core reset now expects the count taken at the
acknowledge (100 at 1066.6 ps, was 0). Every other case is byte for byte
unchanged (``make cases-check``).

.. list-table:: ``reset_core`` on three versions of ``rtl/csr.sv``
   :header-rows: 1

   * - RTL
     - 1066.6 ps
     - 937.5 ps
   * - release 2.0
     - ``BENCH FAIL run reset_core csr cycle 628: csr_rdata expected 64
       got 0``
     - ``csr cycle 558: csr_rdata expected 69 got 0``
   * - with ``!core_reset`` alone
     - ``csr cycle 920: csr_ack expected 1 got 0`` (the SEED write that a
       replayed clear acknowledged)
     - ``csr cycle 817: csr_ack expected 1 got 0``
   * - release 2.1
     - pass
     - pass

With the acknowledge half alone every run passes at both periods. Once the
acknowledge stays up, ``command_taken`` is already low while a finished
request is up, and where the ``!core_reset`` term still acts (a request up
and not yet acknowledged) the core takes the command again after the
reset, so nothing reaches the ports. The term stands for the rule that the
core takes no command in reset, and no bench run can show it.

Sign-off's mutants on the new bench: 30 of 30 and 20 of 20, coverage
99.13% of lines and 96.97% of branches, as before. The run was folded into
``reset_core`` because sign-off's design check allows twelve bench runs.

clean-12: ``make signoff`` from an empty build folder
------------------------------------------------------

clean-12 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
c6ac32f, with ``build/`` a link to an empty folder and the thread count
pinned at eight, from 02:48 to 04:54 UTC on 2026-12-22.

.. list-table:: Stage times of clean-12 (s)
   :header-rows: 1

   * - stage
     - time
     - stage
     - time
   * - synthesis
     - 65
     - detailed route (7 rounds: 20,084 / 2,575 / 1,684 / 42 / 1 / 1 / 0)
     - 2,037
   * - floorplan, grid, scan
     - 8, 44, 2
     - filler and GDS
     - 23
   * - global placement
     - 238
     - ECO extraction, repair
     - 49, 88
   * - placement and repair
     - 125
     - ECO route (three tries, the last 383 / 19 / 14 / 1 / 1 / 0)
     - 2,298
   * - trees, repair
     - 71, 71
     - ECO filler and GDS
     - 20
   * - global route and repair
     - 234
     - views (abstract, 1066.6 ps SDC, FF, SS)
     - 63, 18, 32, 29

The layout stages took 5,515 s, and both sign-off runs and the own checks
about 40 min more.

.. list-table:: Stage timing of clean-12 against clean-10 (ps; estimates
   before routing, the ECO's own extraction after it)
   :header-rows: 1

   * - stage
     - setup at SS, clean-10
     - setup at SS, clean-12
     - hold at FF, clean-10
     - hold at FF, clean-12
   * - trees and repair
     - +5.0 (grade-a)
     - +3.7
     - +5.3 (grade-a)
     - +6.1
   * - global route, after repair
     - +28.3
     - +31.7
     - -2.3
     - +14.3
   * - routed, before the ECO
     - +37.3
     - +16.3
     - -11.0
     - -0.1
   * - after the ECO's route
     - +36.1
     - +26.2
     - +11.7
     - +7.8
   * - sign-off
     - +42.3
     - +27.1
     - +10.9
     - +5.4

Synthesis gave 39,272 cells (release 2.0: 39,099), and global route had no
overflow (M3 35.4% used, the most). The ECO stage found 48 hold endpoints
under its 12 ps margin on its own extraction and put an ``HB4xp67`` delay
cell at each: 39 SRAM write-data pins, the four
``u_history.redirect_tag`` registers, ``redirect_select[15]``, two
``request_mask`` registers and two scan inputs in ``g_bank[5]``. It also
swapped one cell for its faster twin on the path into
``u_history.global_index[48]``. Its route stopped twice on a pin without
access (DRT-1231), on the scan-enable pins of
``u_history.u_checkpoints.g_entry[7].data[259]`` and ``pred_meta[45]``,
and the third try routed clean.

Sign-off
~~~~~~~~

.. code-block:: text

   bpu_1067: SIGNOFF PASS bpu_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bpu: SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bpu_1067 own checks: PASS
   make signoff: bpu_1067 and bpu SIGNOFF PASS, own checks PASS

.. code-block:: text

   output_setup/func/SS : 0.027148 ns (at least 0), req_ready$_SDFF_PP0_/QN to req_ready
   setup/func/SS : 0.029366 ns (at least 0), u_history.global_history[199]$_SDFFE_PP0P_/QN to u_history.global_index[48]$_DFF_P_/D
   hold/func/FF : 0.005433 ns (at least 0), redir_tag[1] to u_history.redirect_select[11]$_SDFF_PN0_/D
   port_skew/func/SS/core_clk : 0.021649 ns (at most 0.046875), u_front.request_mask[14]$_DFF_P_/CLK at 0.2453, mean 0.267; 0 of 335 port registers over
   slew/func/TT : 42.671 ps (at most 60), u_front.u_block_gate.enable$_SDFF_PP0_/CLK; 0 of 11098 pins over
   drop/VDD : 0.75557 % (at most 2), 5.29 mV at g_bank[6].u_bank.u_ram.u_ram (189.26, 112.536)
   power total : 77.68 mW on the run test=workload,cases=, mode func, corner TT

.. code-block:: text

   clock_tree: PASS core_clk insertion 315 ps, skew 58 ps; csr_clk insertion 110 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   vt_share: PASS SLVT 9.5% of 43179 cells (limit 25%), LVT 32.9%, RVT 57.6%
   utilization: PASS 54.03% of the core at the floorplan (at most 57%), outline 234.900 x 156.600 um (release 1.2 234.900 x 156.600 um), width 1.500 times height (1.5 to the database unit)
   history_loop: PASS worst setup slack 219.9 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks; restore path 70.5 ps
   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown

We timed the worst hold path at FF alone, one corner a session, on three
sets of parasitics:

.. list-table:: ``redir_tag[1]`` to ``u_history.redirect_select[11]``, hold
   at FF (ps)
   :header-rows: 1

   * - database and parasitics
     - ``input4707`` net (fF, slew ps)
     - ``_54092_`` (AND3) delay
     - slack
   * - before the ECO, the ECO's extraction
     - 13.8, 26.5
     - 32.9
     - +11.1
   * - after the ECO's route, its extraction
     - 12.1, 23.7
     - 27.6
     - +6.4
   * - after the ECO's route, sign-off's FF parasitics
     -
     -
     - +5.4

The port buffer ``input4707`` drives both this AND gate and
``u_history.redirect_tag[1]``, which got a delay cell. The delay cell's
pin and the rerouted wire leave the buffer's net 1.7 fF lighter, its slew
2.8 ps sharper, and the AND gate 5.3 ps faster, so the sibling endpoint
lost the margin that the ECO had judged it by.

The ECO had also judged it kinder than sign-off does. The port budgets
count from a reference register that the SDC picks, with sign-off's
``at_mean_arrival``, as the register nearest the mean clock arrival when the
SDC is read. ``flow/eco.tcl`` reads the SDC before the extracted
parasitics, so it picked ``g_bank[0].u_bank.hold[40]`` on unextracted clock
latencies, where a session that reads the parasitics first picks
``u_history.u_checkpoints.g_entry[0].data[125]``. Against the first the
endpoint read +14.7 ps before the ECO, over its 12 ps margin, and against
the second +10.9 ps, under it. The next layout's ECO should read the SDC
after the parasitics and time again the endpoints that share a net with a
new delay cell. A trial of the first fix is below.

The layout is a new run, so its margins moved against release 2.0's.
Setup fell from +42.3 to +27.1 ps and now ends at the ``req_ready``
output (530 ps budget), with the loop path into
``u_history.global_index[48]`` next at +29.4 ps. Hold at FF fell from +10.9
to +5.4 ps, on the redirect port path into ``redirect_select[11]``, which
read over the ECO's 12 ps margin on its own extraction and so got no delay
cell. The core clock's skew rose from 38 to 58 ps (own check; sign-off
35.3 to 54.1 ps), between the early hold registers of ``g_bank[7]``
(256.9 ps) and the late ``u_history`` index registers (314.6 ps). Every
figure is within its limit.

ECO trial on clean-12's routed database
---------------------------------------

We tried the two fixes on a copy of clean-12's ``6_final.odb``, rerunning
only the ECO stage (extraction, repair, route, filler) and then sign-off's
parasitics and slack checks (``signoff run signoff/bpu_1067.toml --only
parasitics,slack``). The trial's change is ``runs/eco_trial.patch``,
which is not part of the build: ``flow/eco.tcl`` reads the SDC after the
extraction, and each hold endpoint gets the longest delay cell that its
setup slack covers (``HB4xp67`` at 100 ps down to ``HB1xp67`` at 55 ps,
each cell's SS delay with the derate and 25 ps of setup margin) in place
of an ``HB4xp67`` or nothing.

.. list-table:: ECO trial against clean-12 (ps)
   :header-rows: 1

   * - figure
     - clean-12
     - trial
   * - hold endpoints under 12 ps before the ECO, delay cells added
     - 48, 48
     - 52, 52 (six of them ``HB2xp67`` or ``HB3xp67``)
   * - ``redirect_select[11]`` before the ECO, its delay cell
     - over 12 (+14.7), none
     - +10.9, ``HB2xp67``
   * - after the ECO's route, its extraction: setup at SS, hold at FF
     - +26.2, +7.8
     - +25.8, +7.7
   * - sign-off: setup at SS, hold at FF
     - +27.1, +5.4
     - +26.6, +6.4
   * - worst hold endpoint in sign-off
     - ``redirect_select[11]``
     - ``redirect_select[3]``

The worst hold moved to another load of the same ``redir_tag[1]`` port
buffer, ``redirect_select[3]``, which had read over the margin before the
ECO and then lost it to the lighter net, so the trial gained only 1.0 ps.
Delay cells at single endpoints can't hold this net. The next layout
should delay the port net once, at the input buffer, ahead of the
``redirect_select`` decode, or time again the loads that share a net with
a new delay cell. Its route stopped twice on DRT-1231, on the same two pins
as clean-12's, and the third try routed clean.

Runs on clean-12's build
------------------------

These ran on clean-12's build after its ``make signoff``, with ``make -o``
on the final database so that no stage was redone.

* ``make signoff-release`` at a9f1c97, the commit that records clean-12's
  figures: ``bpu_1067`` SIGNOFF PASS, 29 passed,
  ``record`` 19 of 19, in about 765 s; ``bpu`` SIGNOFF PASS, 29 passed,
  ``record`` 19 of 19, in about 745 s.
* ``make port-slack``: at 937.5 ps setup +27.1 ps (request), +33.8
  (prediction), +71.9 (redirect), +129.9 (retire), and hold at FF +5.4 ps
  (redirect), +14.1 (request) at worst (integration notes, Port timing).
* ``make top-timing``: every port group meets setup and hold at 937.5 ps
  and at 1066.6 ps, 35 to 80 ps more setup and 16 to 49 ps more hold than
  the block's own port timing.
* ``make power-ss`` and ``make power-ss-1066``: 77.36 mW and 68.44 mW at
  SS, drop 0.933% and 0.823% on VDD (integration notes, Power). ``make
  drop-map`` drew ``ir_drop_r21.png`` from the 937.5 ps run at TT.
* ``make views-check``: ``views_check: PASS bpu.lef is 234.900 x 156.600
  um, the die of 7_eco.odb, 427 signal pins on their planned edges and
  layers, VDD 12 and VSS 12 M9 straps from y 2.151 to 154.560 um`` and
  ``lib_corners: PASS 348 delay tables on 429 pins, fast at most 0.684 of
  slow``; its negative run failed the spoiled abstract on all three faults
  and the spoiled fast view on its slow arc.
* ``make checks-negative checks-negative-routed``: every own check failed
  its spoiled copy (``history_loop: FAIL worst setup slack -559.9 ps``,
  ``clock_tree: FAIL core_clk insertion 433 ps, skew 176 ps``,
  ``vt_share: FAIL SLVT 37.3%``, ``utilization: FAIL 60.03%``,
  ``scan_shift: FAIL chain 5 38 of 66 bits wrong``, ``reset_x: FAIL
  req_ready unknown at 731 edges``).
* ``make netlist-diff-negative``: the comparison failed the netlist with
  ``pred_taken[3]``'s inverter made a buffer.
* ``flow/timing_classes.tcl`` at SS and FF on sign-off's parasitics: no
  failing endpoint; restore path +70.5 ps setup and +15.7 ps hold, loop
  +219.9 and +84.0 ps, redirect port +71.9 and +5.4 ps.
* ``make picture``: ``final_r21.png``.

CI
--

``.ci/run`` on a fresh clone with an empty HOME passed in 435 s at c6ac32f,
beside clean-12's first stages, and in 480 s at ba9da17, the records
commit, beside the release runs, and in 357 s at d5214d4, the ECO trial's records commit, on an otherwise idle machine.

Not run
-------

The sign-off command's deck on the windows that its sample leaves out, and
the history loop check at 1066.6 ps, where it has no limit. ``make
abstract-compare`` was not run: release 2.0's LEF is not on this machine,
and rebuilding it takes a whole ``make signoff`` at 0ea2bec. The pins, die
and supply straps of the new abstract are held by ``make views-check``
against the pin plan instead.
