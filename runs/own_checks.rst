Own checks on spoiled inputs
============================

The bpu layout is held to its floorplan, scan and timing targets by our own checks, ``flow/check_floorplan.py`` and the six scripts in ``flow/checks/``. A check is only trusted once it has been seen to fail on a spoiled design, so every check gets a copy of its input with planted faults, and the copy must be failed for them. The limits of the checks are never loosened for this.

The spoiled copies and the logs are written to ``build/checks_negative/``. The runs are started with these targets of ``flow/checks.mk``:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Time
   * - ``check-floorplan-negative``
     - ``build/flow/3_2_gpl.odb``
     - about 3 s
   * - ``checks-negative``
     - ``3_2_gpl.odb`` and ``2_1_floorplan.odb``
     - about 3 min, mostly the scan shift simulation
   * - ``checks-negative-routed``
     - ``build/flow/7_eco.odb``
     - about 6 min, mostly the two extractions

Each negative target passes only if the check writes its own FAIL line and that line reports the planted fault. A check that stops with an error, or fails for some other reason, makes the negative target fail.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Spoiled copy
     - Made by
   * - check_floorplan.py
     - die of the old outline (232.74 x 156.60 um), SRAM ``g_bank[0].u_bank.u_ram.u_ram`` turned to R0 on its own footprint, pin ``req_addr[0]`` moved to the south edge, SI of the 100th flop of chain 3 taken from the first flop of chain 15 (csr_clk)
     - ``spoil_floorplan.py``
   * - vt_share
     - every third logic cell swapped to its ``_SL`` twin (11922 of 37943 cells)
     - ``spoil.py slvt``
   * - utilization
     - floorplan with the core's top edge lowered by a tenth and the rows above it removed
     - ``spoil.py core``
   * - scan_shift
     - SI links of the 10th and 20th flops of chain 5 swapped, so ten flops shift in a ring of their own
     - ``spoil.py scan``, then ``write_netlist.tcl``
   * - reset_x
     - the ``req_ready`` register takes its own output through an inverter, so reset never reaches it
     - ``spoil.py reset``, then ``write_netlist.tcl``
   * - clock_tree
     - eight ``HB1xp67`` cells in front of the clock pin of one core_clk register
     - ``spoil_timing.tcl``
   * - history_loop
     - forty ``HB1xp67`` cells in front of the D pin of the worst loop endpoint
     - ``spoil_timing.tcl``

The netlists for scan_shift and reset_x are written from the database with ``write_verilog``, leaving out cells that have supply pins only, in the same way as ``flow/finish.tcl`` writes ``6_final.v``.

Results
-------

The good input is the unspoiled source of the copy. These are the lines printed by the checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Spoiled copy
   * - check_floorplan.py
     - ``check_floorplan: 0 failures, utilization 54.05%, 9 SRAMs B0 B1 B2 B3 local B4 B5 B6 B7, 16 chains of 735 to 736 flops + 65 on csr_clk``
     - see below, negative PASS
   * - vt_share
     - ``vt_share: PASS SLVT 5.7% of 37943 cells (limit 25%), LVT 35.3%, RVT 58.9%``
     - ``vt_share: FAIL SLVT 37.2% of 37943 cells (limit 25%), LVT 23.5%, RVT 39.3%``
   * - utilization
     - ``utilization: PASS 54.05% of the core at the floorplan (target 54% within 0.5), outline 232.74 x 156.60 um, width 1.486 times height (target 1.5 within 1%)``
     - ``utilization: FAIL 60.06% of the core at the floorplan (target 54% within 0.5), ...``
   * - scan_shift
     - ``scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain`` (after the stitch fix below)
     - ``scan_shift: FAIL chain 5 38 of 66 bits wrong``
   * - reset_x
     - ``reset_x: PASS req_ready, pred_valid, ret_ready, csr_ack known from edge 8 of core_clk and 6 of csr_clk through 739 core cycles, data inputs unknown``
     - ``reset_x: FAIL req_ready unknown at 731 edges``
   * - clock_tree
     - ``clock_tree: PASS core_clk insertion 260 ps, skew 78 ps; csr_clk insertion 88 ps, skew 3 ps (limits 350.0 and 80.0 ps at SS)``
     - ``clock_tree: FAIL core_clk insertion 387 ps, skew 205 ps; csr_clk insertion 88 ps, skew 3 ps (limits 350.0 and 80.0 ps at SS)``
   * - history_loop
     - ``history_loop: PASS worst setup slack 444.0 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks``
     - ``history_loop: FAIL worst setup slack -408.7 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks``

The floorplan check named all three planted faults and exited with status 1:

::

   FAIL g_bank[0].u_bank.u_ram.u_ram is R0, not MX or R180
   FAIL B0 faces a channel of 0.00 um, under 16.0
   FAIL pin req_addr[0] is on the south edge, not north
   FAIL chain 3: SI of u_history.u_checkpoints.g_entry[1].data[73]$_DFF_P_ is not driven by u_history.u_checkpoints.g_entry[13].data[18]$_DFF_P_
   check_floorplan: 4 failures, utilization 54.05%, 9 SRAMs B0 B1 B2 B3 local B4 B5 B6 B7, 16 chains of 735 to 736 flops + 65 on csr_clk
   check-floorplan-negative: PASS check_floorplan.py failed the spoiled copy and named all 3 faults

The B0 channel line follows from the turn, because an SRAM that is not R180 is taken to have its pins on the west side.

Scan outputs driven twice
-------------------------

On the good netlist from ``3_2_gpl.odb``, scan_shift failed every chain, and every wrong bit was unknown (the scan outputs only ever showed 0 or x). The cause is in the netlist, not in the check. The RTL ties ``scan_out`` to zero, so synthesis drives each ``scan_out[k]`` from a tie cell through a buffer. ``flow/scan_stitch.tcl`` connects the port to the last flop of the chain on a new net, but the old net keeps its name ``scan_out[k]`` and its buffer. ``write_verilog`` then writes both drivers onto the port:

::

   BUFx2_ASAP7_75t_L _63778_ (.A(_35810_),
      .Y(scan_out[0]));
   ...
   assign scan_out[0] = _08535_;

The fix is in ``flow/scan_stitch.tcl``, which now deletes the old port net
together with the buffer and every cell that drove only it when it moves
the port. With the fixed stitch, the good netlist written from
``3_2_gpl.odb`` passes and the spoiled one fails on chain 5 alone, so
``negative-scan_shift`` passes:

::

   scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain
   scan_shift: FAIL chain 5 38 of 66 bits wrong
   negative-scan_shift: PASS

Before the fix, and to see that the check itself was sound, the 16 stale
nets had been renamed in a copy of ``3_2_gpl.odb``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - scan_shift
   * - from ``3_2_gpl.odb`` before the fix
     - ``scan_shift: FAIL chain 0 35 of 65 bits wrong (35 unknown), ..., chain 15 391 of 736 bits wrong (391 unknown)`` (all 16 chains)
   * - stale nets renamed
     - ``scan_shift: PASS 16 chains, 11098 flops, 65 pattern bits out of each chain``
   * - stale nets renamed, chain 5 spoiled
     - ``scan_shift: FAIL chain 5 38 of 66 bits wrong``

The count of unknown bits was added to scan_shift for this, so that a
second driver on a scan output can be told apart from a wrong chain order.

Routed checks
-------------

clock_tree and history_loop need a routed and extracted database. On the
final database (``7_eco.odb``, run checks-final) both pass, and
``checks-negative-routed`` fails both on their spoiled copies, with the
lines in the table above. The spoiled copies add unrouted cells, so the
register's old clock or data wire still ends at its pin, and the
extraction accepted that. Before a routed database existed, the spoil
script had been tried on ``3_3_place.odb`` without parasitics:

::

   clock arrival at clear_stage1$_SDFF_PP0_/CLK: 289.0 ps before, 495.9 ps after
   worst loop slack at u_history.global_index[46]$_DFF_P_/D: 316.2 ps before, -498.0 ps after

Twelve delay cells had left 75.3 ps of loop slack on the placed design,
above the 53 ps limit, so the loop copy gets forty.

The history loop check starts at the loop's registered sum signs and
first-two select state and ends at the index, history and snapshot
registers, as the specification defines the loop. Paths that start at the
history registers themselves and end at the index registers are tighter:
at placement the worst of them had 176.2 ps (place-0432).

Closure layout
--------------

On the closure layout (clean-2, whose global placement the working build
reproduced bit for bit) the floorplan check and its negative run pass, and
``checks-negative`` failed every spoiled copy for its planted fault::

   FAIL die 232.740 x 156.600 um is not 1.5 x its height (width 232740 dbu against 234900)
   check-floorplan-negative: PASS check_floorplan.py failed the spoiled copy and named all 4 faults
   vt_share: FAIL SLVT 37.2% of 37958 cells (limit 25%), LVT 23.5%, RVT 39.3%
   utilization: FAIL 60.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   scan_shift: FAIL chain 5 38 of 66 bits wrong
   reset_x: FAIL req_ready unknown at 731 edges

The utilization check held the die's ratio within 1% as the floorplan
check did, and now holds it to the database unit too. The clock tree check
now reads sign-off's parasitics, so it and ``checks-negative-routed`` wait
for a sign-off run of a routed database of this layout, and have not run
on it.

Release 1.0
-----------

On the build of clean-3 (release 1.0), after its sign-off runs, both
negative targets failed every spoiled copy for its planted fault; the
routed ones read sign-off's parasitics of the release run
(``build/signoff/bpu/parasitics``)::

   clock arrival at clear_stage1$_SDFF_PP0_/CLK: 219.8 ps before, 380.3 ps after
   clock_tree: FAIL core_clk insertion 431 ps, skew 167 ps; csr_clk insertion 111 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   negative-clock_tree: PASS
   worst loop slack at u_history.global_index[4]$_DFF_P_/D: 487.3 ps before, -349.9 ps after
   history_loop: FAIL worst setup slack -349.9 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks
   negative-history_loop: PASS
   vt_share: FAIL SLVT 37.2% of 38329 cells (limit 25%), LVT 24.0%, RVT 38.9%
   utilization: FAIL 60.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   scan_shift: FAIL chain 5 38 of 66 bits wrong
   reset_x: FAIL req_ready unknown at 731 edges

The same checks pass on the release database itself (see the clean-3
record). The floorplan check's negative run passed in CI on a fresh clone
of 9d614eb, whose flow is that of the release (``check-floorplan-negative:
PASS check_floorplan.py failed the spoiled copy and named all 4 faults``).
The views check failed its spoiled abstract on the release views::

   views_check: FAIL pin VDD is on M8, not M9
   views_check: FAIL pin VDD has no M9 strap
   views_check: FAIL 5 failures
   views-check-negative: PASS views_check.py failed the spoiled abstract and named all 3 faults

and passed the real one::

   views_check: PASS bpu.lef is 234.900 x 156.600 um, the die of 7_eco.odb, 427 signal pins on their planned edges and layers, VDD 12 and VSS 12 M9 straps from y 2.151 to 154.560 um

Release 1.1
-----------

On the rel-11 build (release 1.1), after its release run, both negative
targets failed every spoiled copy for its planted fault, the routed ones
on the release run's parasitics, with the same lines as on release 1.0::

   clock arrival at clear_stage1$_SDFF_PP0_/CLK: 219.8 ps before, 380.3 ps after
   clock_tree: FAIL core_clk insertion 431 ps, skew 167 ps; csr_clk insertion 111 ps, skew 11 ps (limits 350.0 and 80.0 ps, late arrivals at SS on sign-off's parasitics)
   negative-clock_tree: PASS
   worst loop slack at u_history.global_index[4]$_DFF_P_/D: 487.3 ps before, -349.9 ps after
   history_loop: FAIL worst setup slack -349.9 ps over 344 endpoints at SS (limit 53 ps), 184 sources, 512 sinks
   negative-history_loop: PASS
   vt_share: FAIL SLVT 37.2% of 38329 cells (limit 25%), LVT 24.0%, RVT 38.9%
   negative-vt_share: PASS
   utilization: FAIL 60.06% of the core at the floorplan (target 54% within 0.5), outline 234.90 x 156.60 um, width 1.500 times height (target 1.5 to the database unit)
   negative-utilization: PASS
   scan_shift: FAIL chain 5 38 of 66 bits wrong
   negative-scan_shift: PASS
   reset_x: FAIL req_ready unknown at 731 edges
   negative-reset_x: PASS

The views check passed the release 1.1 abstract and failed its spoiled
copy::

   views_check: PASS bpu.lef is 234.900 x 156.600 um, the die of 7_eco.odb, 427 signal pins on their planned edges and layers, VDD 12 and VSS 12 M9 straps from y 2.151 to 154.560 um
   views_check: FAIL 5 failures
   views-check-negative: PASS views_check.py failed the spoiled abstract and named all 3 faults

The own checks themselves pass on the release 1.1 database (see the
record of clean-4 and the release 1.1 build).

Liberty corner check
--------------------

``make views-check`` also runs ``flow/checks/lib_corners.py``: with both
corners loaded in one session, a timing model writer can give the fast
view the slow corner's clock-to-output, which hides hold misses at a top
(``signoff help closing``, asap7 at 20,000 cells and more). The views are
written one corner a session; the check reads them back and fails where
any delay table of the FF view is not below the same table of the SS
view, or where the views' pins, arcs or indices differ. On the release
1.1 views (build rel-11, with ``make -o`` on the views and databases so
that nothing was rebuilt)::

   lib_corners: PASS 348 delay tables on 429 pins, fast at most 0.701 of slow

``make views-check-negative`` gives it an FF view whose ``req_ready``
clock-to-output rise table is the SS view's, and it fails on that arc::

   planted: req_ready cell_rise from core_clk (rising_edge) carries the slow view's table
   lib_corners: FAIL req_ready cell_rise from core_clk (rising_edge): fast 580.0 ps not below slow 580.0 ps
   lib_corners: FAIL 1 failures
   views-check-negative: PASS lib_corners.py failed the spoiled fast view and named its slow arc
