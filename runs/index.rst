bpu runs
========

Each run is named by its stage and the time its report was written
(2026-12-19 to 2026-12-22, UTC). Runs from step-937 on are timed at
937.5 ps unless a period is named. Timing is in ps, at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% OCV and the specification's uncertainty.
Runs before detailed routing use estimated wire parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - GR overflow
     - DRC
     - std cell area (um2)
   * - synth-2257
     - synthesis (first)
     -
     -
     -
     -
     -
     - 6,538.4
   * - synth-0127
     - synthesis
     -
     -
     -
     -
     -
     - 5,905.0
   * - place-0138
     - placement
     - +5.7
     - 0
     - +9.9
     - 0
     -
     - 7,114.7
   * - cts-a
     - clock tree (LVT), repair stopped
     - -1,126.5
     -
     -
     -
     -
     -
   * - cts-b
     - clock tree (LVT), repair stopped
     - -198.0
     - -58,059
     -
     -
     -
     -
   * - place-0157
     - placement
     - +4.5
     - 0
     - +9.9
     - 0
     -
     - 7,046.5
   * - cts-c
     - clock tree (SLVT), repair
     - +10.7
     - 0
     - +7.8
     -
     -
     -
   * - place-0210
     - placement
     - +4.5
     - 0
     - +9.9
     - 0
     -
     - 7,045.3
   * - cts-0214
     - clock tree (SLVT), repair
     - +10.7
     - 0
     - +7.8
     -
     -
     -
   * - grt-0221
     - global route, repair
     - +2.3
     - 0
     - -0.3
     - 0
     -
     -
   * - route-0355
     - detailed route, sign-off run signoff-final6
     - -75.3
     - -380.6
     - +5.8
     - 0
     - 9
     - 7,697.2
   * - place-0432
     - placement
     - +4.5
     - 0
     - +9.9
     - 0
     -
     - 7,045.3
   * - cts-0437
     - clock tree (SLVT), repair
     - +10.7
     - 0
     - +7.8
     -
     -
     -
   * - grt-0443
     - global route, repair
     - +31.6
     - 0
     - +6.6
     - 0
     -
     -
   * - route-0542
     - detailed route, sign-off run signoff-final6b
     - -17.1
     - -44.4
     - +3.7
     - 0
     - 0
     - 7,766.5
   * - eco-0606
     - Vt-swap ECO, sign-off runs signoff-final and signoff-open
     - +29.5
     - 0
     - +3.7
     - 0
     - 0
     - 7,766.5
   * - clean-1
     - closure run at bfb4c88, stopped in detailed route (4,784
       violations after three rounds)
     - +28.1
     - 0
     - +10.4
     - 0
     -
     - 7,789.6 (placement)
   * - clean-2
     - closure run at b597f7d, detailed route clean after eight rounds;
       the ECO stage's route had not ended at the landing
     - +31.1
     - 0
     - +10.7
     - 0
     -
     - 7,155.9 (placement)
   * - clean-3
     - closure run at ff6c7d5, routed clean in seven rounds, ECO of 35
       cells; release 1.0 (SIGNOFF PASS with the release bars)
     - +92.6
     - 0
     - +1.6
     - 0
     - 0
     - 7,666.0
   * - clean-4
     - ``make signoff`` at 0c805d3, the ECO's hold step; through routing
       the same as clean-3; SIGNOFF FAIL on one delay cell's slew
     - +70.1
     - 0
     - +10.2
     - 0
     - 0
     - 7,666.4
   * - rel-11
     - clean-3's routed database, ECO and views of a1c3c3d; release 1.1
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4
   * - clean-5
     - ``make signoff`` at 08b463d from an empty build folder; SIGNOFF
       PASS, the same database as rel-11; release 1.1 (release run at
       7744f7a)
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4

   * - eco12-a
     - release 1.2's metal ECO at 24436d3 on release 1.1's database,
       spares by centroid; 13 pins over the ECO's 300 ps slew target;
       not signed off
     -
     -
     -
     -
     - 0
     - 7,666.4
   * - eco12-b
     - release 1.2's metal ECO at f590bf6, spares by least new wire;
       SIGNOFF FAIL on one pin's slew (323.7 ps at SS)
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4
   * - clean-7
     - ``make signoff`` at aca8ea8 from an empty build folder; release
       1.1 SIGNOFF PASS as clean-5; release 1.2's ECO and views made, its
       sign-off cut by the machine's stop
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4
   * - clean-8
     - ``make signoff`` at 2c39447 from an empty build folder; release
       1.1 SIGNOFF PASS as clean-5; release 1.2 SIGNOFF PASS (release run
       at 1372048)
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4
   * - clean-9
     - ``make signoff`` at 85977f3 from an empty build folder; both
       releases SIGNOFF PASS with clean-8's figures; release 1.2's own
       checks without redoing its ECO
     - +71.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,666.4
   * - step-937
     - release 1.2's routed database (clean-8) timed at 937.5 ps on its
       sign-off parasitics; ten redirect endpoints fail
     - -57.9
     - -223.2
     - +9.9
     -
     - 0
     - 7,666.4
   * - grade-a
     - synthesis to global route at 937.5 ps in a development build
       (placement +6.7, trees +5.0; estimates)
     - +31.9
     - 0
     - -8.1
     - 0
     -
     - 7,104.5 (placed)
   * - clean-10
     - ``make signoff`` at 8b97499 from an empty build folder; release 2.0
       SIGNOFF PASS at 937.5 ps and at 1066.6 ps (setup +171.4 ps there)
     - +42.3
     - 0
     - +10.9
     - 0
     - 0
     - 7,668.6
   * - clean-12
     - ``make signoff`` at c6ac32f from an empty build folder; release 2.1
       (register handshake across a core reset) SIGNOFF PASS at 937.5 ps
       and at 1066.6 ps (setup +156.2 ps there)
     - +27.1
     - 0
     - +5.4
     - 0
     - 0
     - 7,694.3

Cell areas leave out taps and the SRAMs (12,640.3 um2). The TNS column is
in ps. From route-0355 on, timing is sign-off's, on its own extraction, and
the DRC column counts the router's violations and the area is sign-off's cell area.

Records
-------

- `Synthesis runs synth-2257 and synth-0127 <synthesis.rst>`__
- `Placement runs place-0138, place-0157 and place-0210 <placement.rst>`__
- `Clock tree runs cts-a to cts-0437 <clock_tree.rst>`__
- `Routing and ECO runs <routing.rst>`__
- `RTL check run rtl-0130 <rtl_checks.rst>`__
- `Sign-off run signoff-final <signoff.rst>`__
- `Own checks on spoiled inputs <own_checks.rst>`__
- `Closure runs clean-1 and clean-2 <closure.rst>`__
- `Closure run clean-3 <clean3.rst>`__
- `Closure run clean-4 and the release 1.1 build <clean4.rst>`__
- `Closure run clean-5 <clean5.rst>`__
- `Releases 1.0 to 1.2 <release.rst>`__
- `Release 1.2: ECO runs eco12-a and eco12-b, clean runs clean-7 to clean-9 <rel12.rst>`__
- `First timing step of the 937.5 ps grade <grade_first_timing.rst>`__
- `Release 2.0: grade-a and clean-10 <release20.rst>`__
- `Release 2.1: the register handshake across a core reset, clean-12 <release21.rst>`__

RTL freeze
----------

The RTL is frozen as it stands since commit 0421333, because no report, review case or
failing test calls for a change: placed, clock-tree and global-route
timing are met with margin at SS, the history loop has 176.2 ps of slack
(limit 53), and the bench, coverage and mutants pass. A later RTL change
needs a reason from a report, a review or a failing test, written here.

Release 1.2's change of function (the path bits take address bits 23:22)
is the reason for the one RTL change since the freeze. Release 1.2 made
it as a patch applied to a copy, so that make still rebuilt release 1.1.
Release 2.0 folds it into ``rtl/front.sv`` (``block_addr_low`` takes
``request_addr[1:0] ^ request_addr[17:16]``), with the model, the bench
and the traces. The 937.5 ps grade needed no RTL change: the first timing
step found its only misses in the redirect port paths, caused by hold
delay cells that the flow had put in, while the restore path and the loop
kept +63.2 and +183.6 ps (`first timing step <grade_first_timing.rst>`__).

Release 2.1 changes ``rtl/csr.sv`` for two failing cases of the register
handshake across a core reset. A core reset cleared the core's acknowledge
while the synchronized request level still showed the access that had just
finished, so the core took that command again after the reset, and a
retaken clear then acknowledged the next access (a SEED write that was
never done). The core also took commands in reset, so the read hold
reloaded under a read whose acknowledge had just risen, and the read
returned the counter's reset value. Both fail in ``reset_core`` on the RTL
before the change (`release 2.1 <release21.rst>`__).

The outline that 54% utilization gives for the frozen netlist, counting
its 6,161.8 um2 of standard cells as placed and the nine SRAMs of 1,404.48
um2 each, is a core of 228.42 x 152.28 um (34,783.8 um2). With the 2.16 um
margin on each side, the die was 232.74 x 156.60 um, 36,447.1 um2, whose
width is only 1.486 times its height. The die is what chip integration
places, so for the closure run the east and west margins grew to 3.24 um
and the die became 234.90 x 156.60 um (36,785.3 um2), width exactly 1.5
times height, around the same core. The locked limits hold that die area
as a goal on ``die_area_um2`` (at most 36,786 um2).
