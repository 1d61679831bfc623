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
buffers and two slew buffers (fanouts 19 to 32) into
``u_history.global_history[206]``. The same path on clean-2's global-route
database, with the flow's estimates, read +42.6 ps, and extracted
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
