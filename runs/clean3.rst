Closure run clean-3
===================

clean-2 (commit b597f7d, see `Closure runs clean-1 and clean-2
<closure.rst>`__) routed clean but lost about 106 ps of setup in detailed
routing, kept one clock pin over the slew limit, and its ECO stage's route
was as slow as a full one. Three changes, each from a reading of clean-2's
databases, went into one more layout run from synthesis on: the flow's
wire estimates scaled to the extraction, a leaf buffer for each register on
a branch net of the tree, and an ECO route of the touched nets only. The
run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
ff6c7d5 with an empty build folder (``build/`` a link to an empty folder
under ``/var/cache``), at the pinned eight threads, started at 13:42 UTC.

Findings on clean-2 that led to the changes
-------------------------------------------

Wire estimates
~~~~~~~~~~~~~~

The worst setup path of the extracted clean-2 layout runs from
``u_history.redirect_select[11]`` through a chain of four placement
buffers and two slew buffers (fanouts 10 to 32) into
``u_history.global_history[206]``. The same path on clean-2's global-route
database, with the kit's wire values, read +42.6 ps, and extracted
-74.8 ps. Stage by stage, the extraction made the buffered select nets 16
to 18% more capacitive and their stages 12 to 27% slower::

   stage                          estimate (ps)   extracted (ps)
   place2774/Y  BUFx3  fanout 23      101.1           113.1
   place2773/Y  BUFx5  fanout 32      127.1           150.0
   place2772/Y  BUFx5  fanout 13      116.1           147.4
   _55979_/Y    OA22x2                 87.0           106.2
   data arrival at the register      1225.1          1339.1

Over every seventh net of the block (6,251 nets) the extracted wire
capacitance was 4.5% above the estimate in total: nets under 0.5 fF came
out at 0.62 of their estimate, nets of 0.5 to 1 fF at 0.87, nets of 1 to
30 fF at 1.05 to 1.09 and the 13 nets over 30 fF at 1.14. Resistance made
up the rest. With the kit's layer and via
resistance scaled by 1.5 and capacitance by 1.05, the global-route
estimates of the same database read:

.. list-table::
   :header-rows: 1

   * - wire RC
     - setup WNS at SS (ps)
     - setup TNS (ps)
   * - kit's values
     - +14.0
     - 0
   * - resistance x1.5, capacitance x1.05
     - -87.9
     - -1,607
   * - resistance x2.0, capacitance x1.05
     - -211.7
     - -8,009
   * - extraction of the routed wiring
     - -74.8
     - -1,523

The flow now takes the kit's values with those factors
(``flow/wire_rc.tcl``, ``WIRE_R_SCALE`` 1.5, ``WIRE_C_SCALE`` 1.05) in
every stage that estimates wires.

Clock pin on a branch net
~~~~~~~~~~~~~~~~~~~~~~~~~

The pin that failed sign-off's clock slew on clean-2 (76.6 ps at TT),
``u_history.u_checkpoints.g_entry[13].data[186]``, hung straight on the
``BUFx16f`` branch buffer of checkpoint entry 13, together with seven leaf
buffers, 90 um away. Clean-2's tree had four such registers, one on each
of four checkpoint branch nets. The tree stage now gives each register on
a branch net a ``BUFx4`` leaf buffer at the register. On clean-2's placed
database that added four buffers (41, 53, 60 and 90 um from their branch
buffers) and took the worst estimated register clock slew at SS from 71.8
to 62.9 ps, with 3 pins over 50 ps instead of 5.

The own clock check, run for the first time on sign-off's parasitics
(clean-2 before its ECO, ``build/signoff/preeco/parasitics``), read::

   clock_tree: PASS core_clk insertion 332 ps, skew 74 ps; csr_clk insertion 181 ps, skew 18 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)

Its two earliest registers (257.8 and 261.4 ps) were two of the four
registers on branch nets.

ECO route
~~~~~~~~~

The ECO's rule of routing every net of the cells within 1 um of an edit
took in 4,059 untouched nets for 80 edited cells. With only the touched
nets (221 on clean-2's ECO), a scratch trial of the new route step on
clean-2's routed database ended its first try at a pin without access
(DRT-1231 on ``u_history.u_checkpoints.g_entry[11].data[308]/D``, a net
that the ECO had not touched, three rows from the nearest edited cell)
after about 15 minutes, and its second try, with that net's wires
destroyed too, had passed 2,140 violations in its first round when it was
stopped to leave the memory to clean-3's detailed route. So the retry was
seen to work once; the trial did not finish.

Stages of clean-3
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - synthesis
     - 126
     - 18,546.4 um2 with the SRAMs
   * - floorplan
     - 15
     - die 234.90 x 156.60 um, core 228.42 x 152.28 um, 54.06%
   * - taps and grid
     - 76
     -
   * - scan swap
     - 4
     -
   * - global placement
     - 385
     -
   * - placement
     - 177
     - setup +125.2 ps at SS, hold +10.7 ps at FF, history loop 265.6 ps,
       57.2%, 5.9% SLVT, no global-route overflow, 111 hold buffers
   * - clock trees
     - 160
     - 16 leaf buffers moved, no register on a branch net, 4 register
       clock pins over 50 ps of estimated slew at SS, worst 55.3 ps
   * - repair after the tree
     - 137
     - setup +60.4 ps at SS, hold +14.9 ps at FF, 1,720 hold buffers
   * - global route and repair
     - 550
     - no overflow, setup +54.9 ps at SS, hold +15.0 ps at FF, 120 hold
       buffers
   * - detailed route
     - 4,625
     - clean after seven rounds (19,564, 2,261, 1,619, 41, 6, 6, 0)
   * - filler and GDS
     - 43
     -
   * - ECO extraction
     - 105
     - setup +95.2 ps at SS, hold -0.0 ps at FF, no slew over 300 ps
   * - ECO repair
     - 165
     - 35 cells added (32 hold buffers ``HB4xp67``, 3 ``BUFx2``), none
       resized or swapped, 70 nets to route
   * - ECO detailed route
     - 2,468
     - one try, no pin without access; clean after four rounds (237, 3,
       3, 0), 2,309 s in the router
   * - ECO filler and GDS
     - 46
     -
   * - views
     - 134, then the two Liberty sessions
     - abstract, netlist, SPEF, SDC of both modes, GDS, scan order,
       Liberty at SS and FF
   * - sign-off command (``--record``)
     - about 1,120
     - SIGNOFF FAIL, see below
   * - own checks
     - about 240
     - all six pass

From the start of ``make signoff`` to the end of the own checks took
10,878 s (3 h 1 min). The detailed route took 77 minutes where clean-2's
took 102, in seven rounds where clean-2 needed eight.

ECO stage
---------

The stage's report (``build/flow/7_eco.rpt``)::

   before the ECO (extracted)
   ss setup wns 95.2 tns 0.0, hold wns 5.0 tns 0.0
   ff setup wns 269.2 tns 0.0, hold wns -0.0 tns -0.0
   slew violations 0, capacitance violations 0 (slew limit 300 ps)

   edits: 35 cells added, 0 resized, 0 swapped for a Vt twin, 0 removed; 70 nets to reroute (0 had wires)
   ECO run time, repair to global route: 46 s

   route try: 0 pins without access from earlier tries (DRT-1231), 0 more nets unrouted
   router violations after the ECO route: 0
   detailed route time: 2309 s

   after the ECO (extracted)
   ss setup wns 95.1 tns 0.0, hold wns 4.3 tns 0.0
   ff setup wns 263.0 tns 0.0, hold wns -1.0 tns -1.0
   slew violations 0, capacitance violations 0 (slew limit 300 ps)

With the wire estimates scaled, detailed routing no longer cost setup:
the extraction read +95.2 ps at SS where global route had estimated
+54.9 ps. What it cost was hold: +15.0 ps at FF estimated at global route,
-0.0 ps extracted. So the ECO had only hold to repair. Its repair reached
+12.0 ps on its own estimate with 32 hold buffers and 3 buffers at inputs,
and 70 nets were routed again in one try. None of the 70 nets still had a
wire when the stage came to destroy them (the count of 0). Pin access and
the router's first round, which sweeps the whole die, took about 20
minutes, and the three later rounds about 18.

The worst hold endpoint after the ECO, ``redir_tag[1]`` into
``u_history.redirect_tag[1]``, read -0.04 ps before the ECO and -1.0 ps
after it, although the ECO had left its net alone. In the repair session
that net (``net3907``, 62 um from the input buffer at the east edge to
the register, nine loads) read 20.1 fF and 43.7 ps of wire delay, where
the extraction reads 13.7 fF and 18.7 ps: a move of the resizer had
touched the net and been undone, which replaced the net's extracted
parasitics with a placement estimate, and with the scaled resistance that
estimate is slow, which is optimistic for hold. So the repair saw the
endpoint at +23.5 ps and left it. The same scaling made the global-route
estimate of hold 15 ps optimistic. A second ECO round on the ECO's own
extraction, or hold repair on the kit's unscaled wire values, would
correct it; neither has been run.

Sign-off
--------

The sign-off command on the clean run's database
(``build/signoff/bpu``, kept as ``build/signoff/bpu_clean3``)::

   FAIL  electrical   13 of 14 items passed, 327 s
           fail pending/slew/*: nothing fails under the pending row bpu:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 337 s
           fail pending/setup/*: nothing fails under the pending row bpu:slack:setup/*: remove the row
   FAIL  clocks       16 of 17 items passed, 700 s
           fail pending/slew/*: nothing fails under the pending row bpu:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 806 s
   PASS  drc          3 of 3 items passed, 1060 s
   SIGNOFF FAIL bpu (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of the design passed. The three failures are the pending rows
that clean-2 had left (setup, clock slew and slew before its ECO), under
which nothing failed any more, and the sign-off command asks for such a
row to be removed. The rows were removed (commit ad31dda), and the
release run below judged the same database with an empty pending list.

.. list-table::
   :header-rows: 1

   * - item (sign-off, clean-3)
     - SS
     - TT
     - FF
   * - setup slack, functional mode (ps)
     - +92.6
     - +203.9
     - +263.6
   * - hold slack, functional mode (ps)
     - +9.3
     - +6.4
     - +1.6
   * - setup slack, shift mode (ps)
     - +480.7
     - +642.5
     - +724.8
   * - hold slack, shift mode (ps)
     - +9.3
     - +6.4
     - +1.6
   * - worst slew, 320 ps limit (ps)
     - 276.2
     - 204.4
     - 209.2
   * - ``core_clk`` mean register arrival (ps)
     - 264.0
     - 205.9
     - 175.3

Worst setup at SS is ``redir_tag[3]`` into ``u_history.redirect_select[7]``,
worst hold at every corner ``redir_tag[1]`` into
``u_history.redirect_tag[1]`` (above). Clock slew is 40.7 ps at TT at
worst (limit 60, ``u_history.u_checkpoints.g_entry[8].data[203]``), clock
skew 40.0 ps and port skew 18.4 ps at SS (limit 53.3). The static drop is
0.667% on VDD and 0.626% on VSS, both at ``g_bank[6]``. Power at TT on
the workload is 68.55 mW, 60.73 mW of it in the SRAMs (an estimate from
their typical-only model and the specification's 4 mW each). The drop
map is ``ir_drop_clean3.png`` (``make drop-map``, flow/drop_map.py):
VDD left, VSS right, from dark blue at 0 to red at 2% of 0.7 V; the worst
square is 0.67%, so the map is blue throughout, lightest in the middle of
the logic band. Each SRAM's supply pins are listed at its centre, so the
nine SRAMs along the north show as black areas with one point each,
between the blue channels of filler and logic.

Hold buffers and spare gates
----------------------------

Hold was repaired to 10 ps at FF at placement, 15 ps after the tree and
at global route, and 12 ps in the ECO, on the flow's estimates. That took
111, 1,720, 120 and 35 hold buffers, 1,986 in all (clean-2 took 58 and
1,259 before routing). Sign-off reads +1.6 ps at FF, not the +10 ps that
the margins aimed at, for the reason given under ECO stage.

The 64 spare gates with their 64 tie cells are in the released layout,
and no sign-off check objected to them (structure, equivalence, the RTL
match, gate-level simulation, power and LVS all passed).

Own checks
----------

``make checks`` on the clean run's database, after sign-off::

   clock_tree: PASS core_clk insertion 307 ps, skew 44 ps; csr_clk insertion 111 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   vt_share: PASS SLVT 9.1% of 42786 cells (limit 25%), LVT 33.3%, RVT 57.7%
   utilization: PASS 54.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   history_loop: PASS worst setup slack 487.3 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks
   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown

Insertion and skew by the plan's measure (latest late arrival at a
``core_clk`` register at SS on sign-off's SPEF, skew the latest minus the
earliest) are 307 and 44 ps. Sign-off reads a mean arrival of 264.0 ps and
40.0 ps of skew. The mean lies 43 ps under the latest arrival, which is
about the spread of the arrivals (44 ps), and sign-off's skew does not
take the 5% late derate on both ends as the own check does, which accounts
for the 4 ps between the two skews. On clean-2's routed database the own
check read 332 and 74 ps.

The SRAM clock pins were hung on tree nets that the tree stage's
estimates put 48 to 59 ps ahead of the register mean. On sign-off's SPEF
the own check reads them from 0.9 ps ahead to 12.0 ps behind the mean
(283.6 ps by its late arrivals), so the intended early clock did not survive
routing. Hold at the SRAM inputs is met all the same (their hold buffers
were placed for it), but the plan's saving of hold buffers there is not
shown by this layout.

Clean rebuild against a stage-by-stage build
--------------------------------------------

No stage-by-stage build of commit ff6c7d5 exists: the tree rule was tried
on clean-2's placed database, the ECO route on clean-2's routed database
and the wire scaling on clean-2's global-route database, each as a
scratch run, and clean-3 is the only build of the flow as committed. So
there is no difference to explain. Clean-2's placement was identical bit
for bit to the working build's (see the closure record).

A hold fix tried after the release
----------------------------------

Fed with the ECO's own output (``7_2_eco_route.odb`` and its extraction),
the same repair found the -1.0 ps endpoint and reported it mended at
+12.0 ps with no edit at all: judging the net, it had replaced the net's
extracted parasitics with an estimate. So a second round of the same
repair cannot help. The ECO stage now first puts a delay cell
(``ECO_HOLD_CELL``, ``HB4xp67_ASAP7_75t_R``) at the pin of every hold
endpoint that reads under the margin on the extraction before any edit,
where the endpoint has 100 ps of setup slack at SS to spare, and only then
runs ``repair_timing -hold`` for the rest (``flow/eco.tcl``, committed
after the release). A scratch run of that stage on clean-3's routed
database (the committed scripts with the settings that ``make`` passes,
run by hand on copies of clean-3's ``6_final.odb`` and
``7_eco_before.spef``; not signed off) read::

   38 hold endpoints under 12 ps at FF on the extraction
   edits: 38 cells added, 0 resized, 0 swapped for a Vt twin, 0 removed; 76 nets to reroute (0 had wires)
   router violations after the ECO route: 0
   detailed route time: 2243 s
   after the ECO (extracted)
   ss setup wns 72.9, hold wns 29.0
   ff setup wns 261.8, hold wns 10.5 tns 0.0

against -1.0 ps of hold at FF after clean-3's own ECO, both on the
flow's extraction (sign-off read +1.6 ps there). The delay cells took
22 ps of the setup slack at SS (+95.1 to +72.9 ps), and two pins read
over the stage's own 300 ps slew target (sign-off's limit is 320 ps),
which sign-off would judge. Release 1.0 does not carry this change; the next
clean run will, and sign-off has not run on it.

CI
--

``.ci/run`` on a fresh clone of 8816c47 (the release plus records) with
an empty HOME passed in 902 s, within the 20-minute aim. On a fresh clone
of 9d614eb, run at low priority while clean-3's detailed route held eight
cores, it passed in 925 s.

