Closure runs clean-1 and clean-2
================================

The run after these, clean-3, closed what they left open and became
release 1.0; it is recorded in `Closure run clean-3 <clean3.rst>`__.

The first whole sign-off run (signoff-final, on the database of eco-0606)
ended with ir, clocks and electrical failed and the clock skew in doubt.
Every fix that we could justify went into one new layout run from
synthesis on, built by ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone with an empty build folder at the pinned eight threads. Its
placement and global route were judged in the working build first, and the
clean run's placement was identical to it, bit for bit.

The first attempt (clean-1, commit bfb4c88) was stopped in detailed
routing, because its hold margin had filled the scan links with buffers
(see Hold margin below). The second (clean-2, commit b597f7d) routed
clean and went on to the ECO stage, whose detailed route was still running
when this record was written. So the clean rebuild has not reached the
views, the sign-off command or the own checks. To see the new layout's
drop, slew and clocks, the sign-off command's timing and layout groups ran
on clean-2's routed database before the ECO (preeco, see below).

.. list-table::
   :header-rows: 1

   * - stage of clean-2
     - run time (s)
     - result
   * - synthesis
     - 130
     - 26 tie cells, one for each constant bit, where one was shared
   * - floorplan
     - 14
     - die 234.90 x 156.60 um, core 228.42 x 152.28 um, 54.06%
   * - taps and grid
     - 84
     - every shape of VDD and VSS connected
   * - scan swap
     - 5
     - 11,098 flops on scan cells
   * - global placement
     - 399
     - chains stitched by location
   * - placement
     - 258
     - setup +4.8 ps at SS, hold +9.9 ps at FF, history loop 136.3 ps,
       57.3%, no global-route overflow (``place_clean2.png``,
       ``place_congestion_clean2.png``)
   * - clock trees
     - 93
     - 56 leaf buffers moved onto their sinks, 5 register clock pins over
       50 ps of estimated slew at SS (45 in a first tree of the working
       build without the move), worst 71.8 ps
   * - repair after the tree
     - 122
     - setup +1.1 ps at SS, hold +15.0 ps at FF, 1,259 hold buffers
   * - global route and repair
     - 575
     - no overflow, setup +31.1 ps at SS, hold +10.7 ps at FF
   * - detailed route
     - 6,099
     - clean after eight rounds, no antenna violation



Outline
-------

The die was 232.74 x 156.60 um, whose width is 1.486 times its height,
because the same 2.16 um margin went round a core of 1.5. The floorplan
check allowed 1% on the ratio and so passed it. The core stays as frozen
(228.42 x 152.28 um, 54.06%) and the east and west margins grow to
3.24 um, so the die is 234.90 x 156.60 um, exactly 1.5 times its height.
The floorplan check now compares the die's width with 1.5 times its
height in database units, and its negative run plants the old outline::

   FAIL die 232.740 x 156.600 um is not 1.5 x its height (width 232740 dbu against 234900)
   check-floorplan-negative: PASS check_floorplan.py failed the spoiled copy and named all 4 faults

The old outline also moves the east edge off the east pins, so the
negative run lists those pins too.

Static IR drop
--------------

signoff-final read::

   FAIL  ir           drop/VDD: 2.3797 % (at most 2), 16.7 mV at g_bank[4].u_bank.u_ram.u_ram (137.42, 112.536)
                      drop/VSS: 2.3683 % (at most 2), 16.6 mV at g_bank[5].u_bank.u_ram.u_ram (171.46, 112.536)

The drop rose from 1.40% when the M5 to M8 stacks were cut to six rows of
cuts to meet the deck's M6 width rule (M6.W.2), and the worst points are
on the SRAM row, which draws 36 of the 69 mW. The grid is now designed for
six-row stacks. The M8 straps are 0.48 um wide, which a six-row stack
fills, and come every 6.4 um, three times as often as the M9 straps, so
each M5 strap meets an M8 strap of its net every 6.4 um. Over each SRAM
four pairs of M5 straps (every 4.18 um) reach its M4 rails, twice the
earlier count, and each meets the M8 straps with stacks. The grid now has
1,649 stacks from M5 to M8 (V7 vias counted in the database of the grid
stage), about three times as many as before. The drop of this
grid has not been measured, because it needs the routed database and the
workload's power.

Slew
----

signoff-final read::

   FAIL  electrical   slew/func/SS: 11 pins over; worst _63803_/A 0.363 ns (at most 0.32)

Ten of the pins were the inputs of the buffers behind the ten constant
``pred_meta`` outputs, which one tie cell drove across up to 100 um,
because synthesis mapped constants with ``hilomap -singleton``. Synthesis
now gives every constant bit its own tie cell (26 in all), which global
placement puts next to its load at the pin. The eleventh was a select of
the checkpoint read mux at 322 ps. Placement now repairs slew and
capacitance 20% and 10% under Liberty's limits, which buffered 360 nets
(941 buffers), and global route repairs with the same 20% as before.

Clock slew, insertion and skew
------------------------------

signoff-final read::

   FAIL  clocks       slew/func/TT: 61.87 ps (at most 60), u_csr.u_register_levels.q[4]$_DFF_P_/CLK; 7 of 11098 pins over

and 94 ps of skew with a mean arrival of 307 ps at SS, where the project's
own check read 78 ps and a latest arrival of 260 ps. The failing pin is on
the ungated ``core_clk`` tree. Its leaf buffer (a ``BUFx12f``) sat at its
branch point, up to 50 um from its 14 flops, together with a second leaf
buffer on the same spot, and the last run's buffers at single slow clock
pins had then unbalanced the leaves. The tree now uses leaf clusters of at
most 12 sinks within 30 um, every leaf buffer that drives registers alone
moves to the centre of its sinks when it is more than 10 um away, and no
clock pin gets a buffer of its own. At the tree stage of clean-2, 5
register clock pins read over 50 ps of estimated slew at SS, against 45
without the move, and the worst is 71.8 ps. The estimated register
arrivals at SS spread from 246.8 to 315.2 ps (68.4 ps).

The own check took each register's arrival midway between early and late
on its own extraction, so its latest arrival lay below sign-off's mean.
It now reads the SPEF that the sign-off command extracts, at SS, and takes
late arrivals with the SDC's 5% derate and the driving cell at the
``core_clk`` pin: insertion is the latest arrival at a ``core_clk``
register and skew the latest minus the earliest, with the SRAM clock pins
listed apart. The plan states the definition. It has not run yet, because
it needs the sign-off run's parasitics, and its negative run has not been
repeated either.

ECO that moves wires
--------------------

The ECO stage now repairs slew, setup and hold on the routed database with
buffers, sizing and Vt swaps, from an extraction made in a session of its
own (extraction drops the router's patch wires). It legalizes the new and
resized cells with every other cell locked, destroys the wires of every
net whose pins changed, of every net of a new or resized cell, and of every
net of a cell within 1 um of one (a new cell can take a neighbour's access
points, which stops the router with DRT-1231), and routes those nets by
incremental global routing and detailed routing. The report gives cells
added, nets rerouted, run time and slack before and after.

On clean-2 the stage's own extraction read, before the ECO::

   ss setup wns -74.8 tns -1523.2, hold wns 12.6 tns 0.0
   ff setup wns 240.9 tns 0.0, hold wns 6.6 tns 0.0
   slew violations 253, capacitance violations 0 (slew limit 300 ps)

Global route had read +31.1 ps at SS, so detailed routing cost about
106 ps on the worst paths (55 endpoints missed). The repair took the
estimate to +20.1 ps of setup and +12.4 ps of hold with few cells::

   edits: 44 cells added, 36 resized, 37 swapped for a Vt twin, 0 removed; 4280 nets to reroute, 4059 of them beside moved cells (4236 had wires)

The 44 cells are 29 slew buffers, 2 timing buffers, 2 clones and 11 hold
buffers. The 1 um neighbourhood brought in 4,059 of the 4,280 nets, and
the stage's detailed route treats each of them as a new net: its first
round ended at 23,693 violations after about 30 minutes, and the second
round was running when this record was written. The neighbourhood should be narrowed
to the cells that touch a new cell's row and site span, or the nets taken
in only after a DRT-1231 names them.

Spare gates
-----------

A flow step in placement (``flow/spares.tcl``) places 64 spare gates after
global placement and before repair, as derived in the plan (Metal ECOs)::

   spare group index           16 gates at (121.4, 44.4) um
   spare group history         16 gates at (93.9, 24.1) um
   spare group band0            8 gates at (31.8, 36.3) um
   spare group band1            8 gates at (88.9, 36.3) um
   spare group band2            8 gates at (146.0, 36.3) um
   spare group band3            8 gates at (203.1, 36.3) um
   64 spare gates, each with its own tie cell

Gates, ties and tie nets are do-not-touch. Two steps of the flow had to
learn about them: global connection skips do-not-touch cells, so the
spares are connected to the supplies before they are marked, and the scan
restitching after the tree removed buffers without a load, which would
have taken the spare ``BUFx4`` cells (ODB-0362), so it now leaves
do-not-touch cells alone.

Hold margin
-----------

The first attempt at this run (clean-1, commit bfb4c88) repaired hold to
20 ps in every session. With ideal clocks at placement that put a hold
buffer on 6,267 endpoints, nearly all of them scan links, and the repair
after the tree added 5,609 more. Placement reached 59.1%, and the detailed
router stood at 4,784 violations after three rounds of 25 minutes each,
so the run was stopped. The margins are now 10 ps before the tree and
15 ps after it, which took 58 and 1,259 hold buffers:

.. list-table::
   :header-rows: 1

   * - run
     - hold margin (ps)
     - hold buffers, placement and tree
     - placement utilization
     - hold at FF after global route (ps)
   * - clean-1
     - 20, 20
     - 6,267 and 5,609
     - 59.1%
     - +10.4
   * - clean-2
     - 10, 15
     - 58 and 1,259
     - 57.3%
     - +10.7

Detailed routing
----------------

Detailed routing of clean-2 took 96 minutes and ended clean after eight
rounds, where the previous layout took 55 minutes and seven rounds::

   27973. 5404. 4915. 165. 4. 5. 5. 0.

The first three rounds took about 30 minutes each, three to four times as
long as on the previous layout, and the third round is where the markers
fell. A detailed route takes about 23 GB here, so two layout runs can't
route side by side on this machine (a second route in the working build
was stopped for that). The router now writes its markers after every
round (``-drc_report_iter_step 1``), so a slow round can be located.

Sign-off on the routed database before the ECO
-----------------------------------------------

To see the new layout's drop, slew and clocks before the clean run could
give them, ``signoff run signoff/bpu.toml --only timing,layout`` ran on
clean-2's ``6_final.odb`` and GDS, copied as the files that the
configuration names into a checkout of b597f7d (preeco,
``build/signoff/preeco``). This database has not had the ECO, so its
setup and slew misses are the ones that the ECO stage repairs::

   PASS  placement    4 of 4 items passed, 98 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  macros       7 of 7 items passed, 383 s
   PASS  power        4 of 4 items passed, 488 s
   FAIL  electrical   9 of 13 items passed, 547 s
           fail slew/func/SS: 59 pins over; worst place2150/A 0.3518 ns (at most 0.32), _55717_/C 0.35 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _55912_/A1 0.323 ns (at most 0.32), _55004_/A1 0.3202 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  corners      11 of 11 items passed, 555 s
   FAIL  slack        35 of 36 items passed, 556 s
           fail setup/func/SS: -0.074834 ns (at least 0), u_history.redirect_select[11]$_SDFF_PN0_/QN to u_history.global_history[206]$_SDFFE_PP0P_/D; 45 of 23515 endpoints miss, by 1.523 ns in all
   PASS  ir           2 of 2 items passed, 736 s

The static drop is now 0.67% on VDD (4.68 mV) and 0.63% on VSS
(4.39 mV), against 2.38% and 2.37% on the previous grid, with the margin
under 2% that the grid was designed for (``ir/VDD.log``). Sign-off's
setup figure equals the ECO stage's own extraction (-74.8 ps) to the
tenth of a picosecond. None of the ten constant outputs' buffers is
among the slew misses. The clocks check passed every item but clock slew
at TT::

   FAIL  clocks       14 of 16 items passed, 961 s
           fail slew/func/TT: 76.556 ps (at most 60), u_history.u_checkpoints.g_entry[13].data[186]$_DFF_P_/CLK; 1 of 11098 pins over

One pin is over, against seven before, but by more. It is the far flop
of checkpoint entry 13, whose ``BUFx16f`` branch buffer (71.5 ps
estimated at SS at the tree stage) drives other buffers as well as flops,
so the leaf-buffer move does not reach it. Hold at FF is +8.8 ps before
the ECO, and routing (the router's checker, opens, shorts) passes.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-final (previous layout, after its ECO)
     - preeco (new layout, before its ECO)
   * - static drop, VDD and VSS
     - 2.38%, 2.37%
     - 0.67%, 0.63%
   * - slew over 320 ps at SS
     - 11 pins
     - 59 pins (the ECO's work)
   * - setup at SS
     - +29.5 ps
     - -74.8 ps (the ECO's work)
   * - hold at FF
     - +3.7 ps
     - +8.8 ps
   * - clock slew at TT
     - 61.9 ps, 7 pins over
     - 76.6 ps, 1 pin over
   * - power at TT (estimate)
     - 69.3 mW
     - 69.3 mW

Not run or not measured
-----------------------

The end of the ECO stage's route, the views, a whole sign-off run and the
own checks on the new layout (so the own clock check on sign-off's
parasitics and its negative run), the views check and the test top on
real views, and the clean rebuild's verdict. The preeco run left out the
function, logic, decks and project groups.
