bpu integration notes
=====================

``bpu`` is delivered as one flat hard block with nine SRAMs. The die is
234.90 x 156.60 um (36,785.3 um2), exactly 1.5 times as wide as it is
high, with a core of 228.42 x 152.28 um inside it (3.24 um margins east and
west, 2.16 um north and south). Every input is registered on its first
edge inside the block and every output comes straight from a register,
except ``pred_meta[71:64]`` and ``pred_meta[95:94]``, which are tied low.
So the chip sees only register-to-pin and pin-to-register paths.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um from the die's south or west corner)
     - pins
   * - north
     - M5
     - 60.64 to 174.25
     - ``req_*`` and ``pred_*`` (195)
   * - east
     - M4
     - 17.58 to 67.16
     - ``redir_*`` and ``ret_*`` (124)
   * - west
     - M4
     - 17.63 to 67.12
     - ``csr_clk``, ``csr_rst_n``, ``csr_*`` and ``scan_*`` (106)
   * - south
     - M5
     - 4.76 and 5.72
     - ``core_clk`` and ``core_rst_n``

Within a group the pins are spread evenly in the order of their names and
bits. ``VDD`` and ``VSS`` are the M9 straps (1.6 um every 19.2 um across
the core), and signal wires inside the block stop at M7.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - view
     - made by
     - notes
   * - GDS
     - ``make gds``
     - the routed block, merged with the kit's cell layouts
   * - LEF
     - ``make views``
     - abstract with the pins, the M9 supply straps and the blockages
   * - Liberty, SS and FF
     - ``make views``
     - timing models of the routed block with its extracted parasitics,
       each corner written in a session of its own, and from the SDC
       without the clock ports' driving cell; ``make views-check`` fails
       if any delay table of the FF model is not below the SS model's
   * - netlist
     - ``make views``
     - final Verilog netlist, with the scan chains
   * - SPEF
     - ``make views``
     - parasitics of the routed block
   * - SDC
     - ``make views``
     - the block's constraints as timed here, ``bpu.sdc`` for the
       functional mode at the flow's period (937.5 ps from release 2.0),
       ``bpu_1066.sdc`` for the functional mode at 1066.6 ps and
       ``bpu_shift.sdc`` for the shift mode
   * - scan chains
     - ``make views``
     - each chain's flops in order from ``scan_in`` to ``scan_out``, with
       the inversion at each flop's QN (every stage inverts)

The views are written under ``build/`` and are not committed. One set of
views serves both speed grades: the layout, the netlist, the parasitics and
the Liberty models do not depend on the period, and only the functional
SDC comes in two, ``bpu.sdc`` at 937.5 ps and ``bpu_1066.sdc`` at 1066.6
ps. Release 2.1 keeps release 1.2's outline, pins, pin order, layers and
supply straps (``make views-check`` holds the abstract to the die and the
pin plan), so its abstract takes the slot of releases 1.2 and 2.0. Its
layout, netlist and timing models are new, because the register port's
RTL changed. ``make signoff`` rebuilds release 2.1 from a clean checkout
to GDS, makes its views, runs the sign-off command at both periods and the
project's own checks. It takes about two hours. Earlier releases rebuild
from their release commits (README, Rebuilding earlier releases).

The kit has no layout for ``fakeram_256x128``, so the GDS holds each SRAM
as an empty cell of that name, and the real SRAM layout must be merged in
at the chip. The SRAM's Liberty is a typical-only view, so every timing
figure inside the block that passes through an SRAM is an estimate. No
port path passes through an SRAM.


Port timing
-----------

The budgets are the specification's and stand in the locked limits, except
for the shift mode, where the figures are the project's choice (see the
bpu design specification, Scan and clock gating). An input
budget is the time that the chip uses before the data reaches the pin, and
an output budget is the time that the chip needs after the pin. Both count
from the mean clock arrival at the block's port registers. The minimum
external delay is 0 for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - budget
   * - ``req_valid``, ``req_addr``, ``req_mask``
     - in
     - ``core_clk``
     - 480 ps
   * - ``req_ready``
     - out
     - ``core_clk``
     - 530 ps
   * - ``pred_valid``, ``pred_taken``, ``pred_low``, ``pred_meta``
     - out
     - ``core_clk``
     - 530 ps
   * - ``redir_valid``, ``redir_tag``, ``redir_pos``, ``redir_taken``
     - in
     - ``core_clk``
     - 580 ps
   * - ``ret_valid``, ``ret_meta``, ``ret_outcome``
     - in
     - ``core_clk``
     - 430 ps
   * - ``ret_ready``
     - out
     - ``core_clk``
     - 430 ps
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - ``csr_clk``
     - 1.6 ns
   * - ``csr_ack``, ``csr_rdata``
     - out
     - ``csr_clk``
     - 1.6 ns
   * - ``scan_en``, ``scan_in``
     - in
     - both, shift mode
     - 5.0 ns
   * - ``scan_out``
     - out
     - both, shift mode
     - 5.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``core_clk``, functional mode
     - half the period (468.75 ps at 937.5 ps, 533.3 ps at 1066.6 ps)
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``csr_clk``, functional mode
     - 2.0 ns

The block is timed at SS (0.63 V, 100 C) with 5% OCV and extracted
parasitics, and for hold also at FF. Setup uncertainty is 32 ps and hold
uncertainty 8 ps. Inputs are driven by ``BUFx2_ASAP7_75t_L``, the clocks by
``BUFx8_ASAP7_75t_L``, and every output drives 4 fF. ``core_rst_n`` and
``csr_rst_n`` are asynchronous and have no budget.

What each budget leaves the chip is the budget itself: the block meets
its share of the cycle with the slack below to spare, which the chip may
not use unless the budgets are renegotiated.

.. list-table:: Worst port slack of release 2.1 (clean-12), functional mode,
   the block's own timing in sign-off and the placed test top (ps)
   :header-rows: 1

   * - ports
     - block, setup at SS, 937.5 ps
     - test top, setup at SS, 937.5 ps
     - block, setup at SS, 1066.6 ps
     - test top, setup at SS, 1066.6 ps
     - block, hold at FF
     - test top, hold at FF
   * - ``req_*`` (in and ``req_ready``)
     - +27.1
     - +80.5
     - +156.2
     - +209.6
     - +14.1
     - +62.3
   * - ``pred_*`` (out)
     - +33.8
     - +86.2
     - +162.9
     - +215.3
     - +81.5
     - +111.5
   * - ``redir_*`` (in)
     - +71.9
     - +147.1
     - +201.0
     - +276.2
     - +5.4
     - +54.3
   * - ``ret_*`` (in and ``ret_ready``)
     - +129.9
     - +203.5
     - +259.0
     - +332.6
     - +36.8
     - +84.8
   * - ``csr_*`` (data, without the reset)
     - +1,976.6
     - +2,011.1
     - +1,976.6
     - +2,011.1
     - +17.6
     - +33.2
   * - ``scan_*``
     - +111.0
     - +191.4
     - +175.6
     - +255.9
     - +18.0
     - +51.2

The block's figures are the worst sign-off slack of a path that starts or
ends at a port of the group, as ``make port-slack`` reads them from each
sign-off run's timing (``build/signoff/bpu_1067/timing/func`` at 937.5 ps
and ``build/signoff/bpu/timing/func`` at 1066.6 ps); the
test top's come from ``make top-timing`` on the release views, with a flop
of the kit at each port, the budgets as its clock-to-output or setup
time, ideal clocks, and the block's Liberty at SS and at FF, each read in
a session of its own, once with the core clock at 937.5 ps and once at
1066.6 ps. Hold does not depend on the period. The top reads 35 to 80 ps
more setup slack and 16 to 49 ps more hold slack than the block. The cause is how each side places the block's
clock. The block's own constraints count a port from the clock at a
reference register at the mean arrival, take that clock early and the
capturing register's clock late, each with the 5% derate, so the spread
of the tree between the two is charged to the port. The Liberty model
folds the whole tree into one delay, and with the top's ideal clock every
block register then sees the edge at once, without derate. The worst
hold port of release 1.0 (clean-3, before its path got a delay cell in
release 1.1) shows it. In sign-off at FF, ``redir_tag[1]`` is launched from
the reference register's early arrival (163.1 ps), reaches
``u_history.redirect_tag[1]`` 34.0 ps later, and is captured on that
register's late arrival (187.1 ps) plus 8 ps of uncertainty and a 0.4 ps
hold time, which leaves +1.6 ps. In the model the required time is 8 ps
of uncertainty minus a 204.8 ps clock tree delay plus a 144.0 ps hold
arc, -52.9 ps, which leaves +53.0 ps for a top flop launching at the
edge. So the chip should keep the block's budgets as they stand rather
than take this slack, apply its own derate to the models, and clock the
block at its mean register arrival. The worst hold port group of release
2.1, ``redir_*`` at +5.4 ps at FF with ``req_*`` next at +14.1 ps, has the
least room: the chip must not let an input change before the clock
reaches the block's port registers (the minimum delay of 0).

At 937.5 ps release 1.2's layout missed the redirect ports by 57.9 ps in
sign-off, while its test top still read +11.9 ps for them. So the test top
alone can't clear a port for the faster bin, and the block's own figures
above are the ones to budget with.

The scan flops check ``scan_in`` whatever ``scan_en`` is, so the
functional mode times the scan ports too, at half of their chain's clock
period on each side.


Clocks
------

``core_clk`` enters at the southwest corner and should come from the
core's spine tap there. Its insertion delay inside the block is at most
350 ps and its skew at most 80 ps at SS, both the specification's limits.
Because the port budgets count from the clock at the block's registers,
the chip times its side of every port with the spine tap plus that
insertion delay.

.. list-table:: Clock arrival at the block's registers, release 2.1
   (clean-12)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``core_clk`` mean arrival at the registers (ps)
     - 267.0
     - 207.9
     - 176.7
     - sign-off, ``clocks``
   * - ``core_clk`` latest arrival, insertion by the plan's measure (ps)
     - 315
     -
     -
     - own ``clock_tree`` check, late arrivals with the 5% derate
   * - ``core_clk`` skew (ps)
     - 58 (own), 54.1 (sign-off)
     -
     -
     - own check, sign-off
   * - ``core_clk`` port register skew from the mean (ps)
     - 21.6
     - 19.1
     - 18.0
     - sign-off, 335 port registers (limit 46.9 at 937.5 ps, 53.3 at
       1066.6 ps)
   * - ``csr_clk`` mean arrival (ps)
     - 97.4
     - 75.4
     - 64.3
     - sign-off
   * - ``csr_clk`` latest arrival and skew (ps)
     - 110 and 11
     -
     -
     - own check
   * - worst register clock slew (ps)
     -
     - 42.7
     -
     - sign-off, limit 60 at TT

The chip should balance its tree to the block's mean register arrival
(267.0 ps at SS for ``core_clk``), which is what the budgets count from:
sign-off times the ports from a register whose clock arrives at that
mean, and the 335 port registers lie within 21.6 ps of it. The tree is the
same at both periods. The flow hangs the SRAM clock pins on tree nets that its
estimates put 51 to 54 ps ahead of the register mean (see the design
specification, Hold at the SRAM pins); on sign-off's parasitics they land
from 0.0 to 13.1 ps behind the mean (own check, release 2.1), so the hold
buffers at the SRAM inputs carry that margin. No port path passes through
an SRAM.

``csr_clk`` (250 MHz) enters on the west edge and is asynchronous to
``core_clk``. ``csr_clk`` may stop between register accesses. The block
makes no clock of its own, so each port is timed to the clock that enters
at its pin. In the shift mode both clocks run at
100 MHz.


Resets
------

Both resets are active low, asynchronous at their pins and synchronized in
their own domain, after which they act synchronously. Each clock must run
while its reset is low, and each reset must stay low for at least four
edges of its own clock.

At power-up, assert both resets. CTRL and SEED must have their reset
values in the core before the core leaves reset, so keep ``core_rst_n`` low
until at least eight ``core_clk`` edges after ``csr_rst_n`` has been low
for four ``csr_clk`` edges. The threshold then starts from the reset seed.

After a core reset the block clears its tables with 256 clear tokens.
``ret_ready`` rises as soon as the domain leaves reset, but ``req_ready``
stays low for the 256 cycles of the clear, so fetch sees the first
``req_ready`` a few cycles after that. A register access made during a core
reset is held and completes after the core leaves reset. An access that
the core acknowledged just before a core reset completes once, and a read
returns the value that the core took at its acknowledge.

A reset of one domain alone is allowed at any time. What it keeps and what
it drops is in the bpu interface specification, Resets.


Fetch side
----------

* The prediction port has no ready. Fetch must reserve a place in its
  fetch address queue for every block that the block has accepted and not
  yet predicted. Latency is 7 cycles, so up to seven blocks are in flight.
* The blocks that a redirect flushes never give a prediction, so their
  reservations are released by the redirect.
* The output registers also load on the edge that registers a redirect.
  Fetch must discard the prediction in the cycle after each redirect,
  because it belongs to the old path.
* A redirect driven in cycle c must name one of the fifteen most recent
  tags delivered with ``pred_valid`` high in cycles up to and including c,
  counting the blocks of a path that a later redirect abandoned and leaving
  out only the prediction in the cycle after each redirect. So the core
  must keep fetch from running more than fifteen predicted blocks ahead of
  the oldest block that can still be redirected. A redirect with an empty
  window, such as one before the first prediction after a reset, is not
  allowed.
* The metadata must come back on the retire port exactly as it was
  delivered.

The bpu interface specification, Redirect and Requests that meet, gives the
rules cycle by cycle.


Register port
-------------

The register port is a four-phase request and acknowledge on ``csr_clk``.
Software sees an enable, the threshold seed, a table clear, five event
counters and the current threshold. The register map, reset values and
access rules are in the bpu interface specification, Register port.


Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the ``core_clk`` flops
and chain 15 holds the ``csr_clk`` flops, on ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` high for shift. Shift runs at 100 MHz
on both clocks. Every clock gate takes ``scan_en`` as its test enable, so
every flop shifts. ``scan_en`` must be low in functional mode. In releases
1.0 to 2.1 chains 0 to 14 hold 735 or 736 flops each (eight of 736, seven of
735) and chain 15 holds 65, 11,098 flops in all
(``build/views/bpu_scan_chains.txt``). Every stage inverts, so the
parity at each flop is in the chain file; the own ``scan_shift`` check
shifted a pattern through all 16 chains of the final netlist.


Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9 mesh, and
the chip's grid connects to them. Signals inside the block stop at M7.

.. list-table:: Power and static drop of release 2.1 (clean-12) on the
   workload
   :header-rows: 1

   * - figure
     - 937.5 ps, TT (0.7 V)
     - 937.5 ps, SS (0.63 V)
     - 1066.6 ps, TT
     - 1066.6 ps, SS
   * - total power (mW)
     - 77.68
     - 77.36
     - 68.62
     - 68.44
   * - of it the nine SRAMs (mW, estimate)
     - 68.81
     - 68.80
     - 60.71
     - 60.70
   * - internal, switching, leakage (mW)
     - 31.44, 3.98, 1.32
     - 30.79, 3.29, 2.33
     - 27.69, 3.62, 1.32
     - 27.11, 3.00, 2.33
   * - clock network (mW)
     - 3.92
     - 4.04
     - 3.42
     - 3.59
   * - static drop, VDD and VSS (share of the supply)
     - 0.756%, 0.709%
     - 0.933%, 0.876%
     - 0.667%, 0.626%
     - 0.823%, 0.773%
   * - worst point
     - ``g_bank[6]`` SRAM
     - ``g_bank[6]`` SRAM
     - ``g_bank[6]`` SRAM
     - ``g_bank[6]`` SRAM

TT is the sign-off run of each configuration (``signoff/bpu_1067.toml``
with the workload of ``tests/cases_1067/`` at 937.5 ps, ``signoff/bpu.toml``
with ``tests/cases/`` at 1066.6 ps); SS is ``make power-ss`` and ``make
power-ss-1066``, the same command's power and drop on the same database
with ``[power] corner = "SS"``. The SRAMs' power is the specification's
estimate for each (4.55 mW at 937.5 ps, 4 mW at 1066.6 ps) plus what their
typical-only Liberty states, so it does not change with the corner and
every figure above that includes it is an estimate. The drop is static,
from the M9 pins with ideal supplies; the map of the 937.5 ps run at TT is
``runs/ir_drop_r21.png`` (``make drop-map``).

The static drop inside the block is at most 2% on each rail, measured from
the M9 pins at the workload's power plus the specification's estimate for
each SRAM (4.55 mW at 937.5 ps, 4 mW at 1066.6 ps). That 2% is the block's share. The
chip's drop from the bumps to the block's pins adds on top and must come out
of the chip's own budget.


Spare gates and metal ECOs
--------------------------

The layout holds 64 spare gates for a metal-only ECO, each with every
input tied low by a tie cell of its own and its output open. A set is one
each of ``XOR2x2``, ``XNOR2x2``, ``AO22x2``, ``AOI22x1``, ``NAND2x2``,
``NOR2x2``, ``INVx2`` and ``BUFx4`` (SLVT). Their names are
``spare_GROUP_SET_KIND`` with ``_tie`` for the tie cell. The 53 ps of setup
slack that the specification keeps on the history loop is there for such
an ECO.

.. list-table:: Spare groups of release 2.1 (clean-12)
   :header-rows: 1

   * - group
     - sets
     - centre (um)
     - beside
   * - ``index``
     - 2
     - (156.0, 48.8)
     - the index registers, where the history loop ends
   * - ``history``
     - 2
     - (82.2, 23.3)
     - the global history
   * - ``request``
     - 1
     - (76.7, 55.3)
     - the request registers
   * - ``band0``, ``band1``, ``band2``
     - 1 each
     - (41.3, 36.3), (117.5, 36.3), (193.6, 36.3)
     - the middle of the logic band

Release 1.2 was the first metal ECO made on the block: address bits 23:22
joined the path bits through two spares of release 1.1's group ``band1``,
wired between the request registers and the two ``block_addr_low``
registers, with no cell added, removed, moved or resized. Every spare group
then lay in the middle of the band, so a register far from them drove a
leg of about 100 um from its own x1 flop, which read 323.7 ps of slew in
one attempt, over the 320 ps limit. The ECO stage now routes input legs
over 50 um at twice the layer spacing, and from release 2.0 one set stands
beside the request registers, in place of release 1.1's fourth band group.
The path-bits change is in the RTL since release 2.0, so all 64 spares are
free.

The metal ECO stage (``flow/metal_eco.tcl``) and its netlist comparison
(``flow/netlist_diff.py``) stay for the next ECO. ``make
netlist-diff-negative`` shows the comparison failing a netlist with one
output inverter made a buffer.


What the views leave out
------------------------

* The GDS holds each SRAM as an empty cell of its name. The SRAM layout
  must be merged in at the chip.
* The Liberty models are timing models of the ports. They carry no power
  and no noise data, and the internal paths are not in them.
* The kit has one set of extraction rules, so the SS and FF SPEF files
  hold the same network.
* The LEF abstract covers M1 to M7 with obstructions over the whole block
  and shows the M9 straps as the supply pins. It has no antenna data,
  because the kit has no antenna rules.
* The SRAM's Liberty is typical only, so every figure that passes through
  an SRAM, including the SRAMs' share of the power, is an estimate.
* The Liberty models carry no OCV derate, and they give the clock tree as
  a minimum and maximum path. On the release views the placed test top
  read 35 to 80 ps more setup slack and 16 to 49 ps more hold slack than
  the block's own port timing (table under Port timing). The chip should
  apply its own 5% derate to the models and clock the block at its mean
  arrival.


Status
------

What has been run, the measured figures against the targets, and whether
the block is signed off are kept in the README, with any open items in
``signoff/pending``.
