bpu design specification
========================

``bpu`` is the conditional branch direction predictor of the big core. It is
a hashed perceptron. For each 64-byte fetch block it reads one row from each
of its weight tables, adds the weights of every 4-byte position, and
predicts taken where the sum is 0 or more. The chip has four big cores and
each core has its own ``bpu``. The block is hardened flat in ASAP7 and runs
on the core clock, which is the LPDDR5X rate divided by eight so that the
core stays ratioed to the memory fabric. The chip's 7500 MT/s bin gives
937.5 MHz (1,066.67 ps, which the SDC takes as 1,066.6 ps, 0.07 ps
tighter), and its 8533 MT/s bin 1,066.7 MHz (937.5 ps). One block serves
both bins (see Release 2.0).

Fetch sends a block on the request port and gets its sixteen taken and
low-margin bits seven cycles later, with 96 bits of metadata that the core
hands back at retire. Up to two branches of each block go into the global
history, the first branch and, when it is not taken, the second. The
predictions fill the decoupled queue of fetch addresses that in turn feeds
the instruction cache. Both of these follow the front end described in
Exynos M3 microarchitecture (WikiChip), Front end, Branch Predictor.

What is seen at the ports and registers, with every rule that the model and
the testbench need, is in the bpu interface specification and is not
repeated here. Every limit quoted below is the specification's.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ``front``
     - request registers, the address hashes, the local row address, the
       slot choice and ``req_ready``
   * - ``local_history``
     - the local SRAM, the fold of its 128-bit row into the feature 0
       index, a 128-bit hold register for training, and the row update on
       a write token
   * - ``history``
     - global history H (256 bits), path history P (32 bits), the fold
       snapshots Q1 to Q3, the first-two select, the index registers of
       the history features, the redirect registers and the 16-entry
       checkpoint file (``checkpoint_file``) with its restore
   * - ``weight_bank`` (one per feature)
     - one SRAM, its address mux for prediction, training and clear, a
       128-bit hold register and the saturating update of sixteen weights
   * - ``pair_adder``
     - first level of the sixteen adder trees, two neighbouring banks
       added next to their channel
   * - ``sum_tree``
     - the remaining tree levels, the sum registers, the low-margin
       compare, metadata packing and the output registers
   * - ``retire``
     - retire register, the train decision, the adaptive threshold and
       ``ret_ready``
   * - ``trainer``
     - the 8-entry queue and the data of the read and write tokens
   * - ``csr``
     - register port, CTRL and SEED, event counters and the crossings
       between the two clocks
   * - wrappers
     - ``sram_256x128``, ``clock_gate`` (ICG with its test enable on
       ``scan_en``), ``sync_2ff`` and ``reset_sync``

We write ``history`` first because it holds the one-cycle loop and most of
the flops.


Pipeline
--------

Every core cycle has one accept slot, which holds a request, a training
token, a clear token or nothing. A slot moves one stage a cycle and never
stalls. Without training the block takes one block a cycle, and with one
update per eight blocks it takes 8 blocks in 10 cycles, because an update
costs two slots.

The budget below is for the slow corner (SS, 0.63 V, 100 C). Each stage has
1,066.6 ps. We take off the 32 ps setup uncertainty and about 20 ps for the
5% derate on the part of the clock tree that launch and capture do not have
in common, which leaves 1,015 ps. Cell and wire figures are our estimates
with the 5% derate applied. The SRAM's Liberty gives 218 ps clock to output
and 50 ps setup and hold, but it is a typical-only view, so we carry it at
10% more (240 ps and 55 ps). Port paths count the external budget as part
of the path. Every figure in the table is a planned estimate until the
first placed design gives real ones. At the faster bin's 937.5 ps every
room is 129 ps smaller.

.. list-table::
   :header-rows: 1
   :widths: 6 24 44 10 10

   * - stage
     - work
     - worst path
     - estimate (ps)
     - room (ps)
   * - 0
     - handshake, request registers load
     - 480 ps outside, about 90 um across the SRAM row, enable mux
     - 585
     - 430
   * - 1
     - local SRAM reads row ``lrow``
     - request register, XOR of two bytes, address mux, local SRAM setup
     - 218
     - 797
   * - 2
     - indices formed, index registers load
     - local SRAM output, 100 um to the centre, 128-to-8 fold, XOR with
       the address hash
     - 466
     - 549
   * - 3
     - every bank reads its row
     - index register, 140 um to the farthest bank, address mux, SRAM
       setup
     - 244
     - 771
   * - 4
     - banks added in pairs
     - SRAM output, read bus down to the band, 8-bit add, pair register
     - 418
     - 596
   * - 5
     - sums complete
     - pair register, 100 um toward the centre, 10-bit and 11-bit adds
     - 441
     - 574
   * - 6
     - branches selected, history updated, outputs load
     - sum register, ``|sum| < thr``, first low-margin position, output
       register
     - 373
     - 642
   * - 7
     - ``pred_valid`` high
     - output register, 90 um to the north edge, 530 ps outside
     - 666
     - 348

Three paths sit outside the stage rows. The redirect input takes 580 ps
outside and about 120 um from the east edge to the redirect registers next
to the restore mux (669 ps, room 345 ps). The retire input takes 430 ps and
a short path to the retire register (514 ps, room 501 ps). The training
write broadcasts sixteen flag and sixteen direction bits from the trainer to
every bank, up to 220 um, and then applies the saturating update ahead of
the SRAM's write data (412 ps, room 603 ps).

Latency is 7 cycles against the specification's bound of 8. The room in
stages 3 and 4 is what lets us clock the SRAMs early for hold (see Hold at
the SRAM pins).


History loop
------------

One loop must close in a single cycle. It starts at the sum registers, takes
the sign of each sum through the enable and mask gating and the first-two
select, shifts H and P by zero, one or two places, folds the new state,
picks the fold that the block in stage 2 needs and XORs it with the address
hash into the index registers. The checkpoint restore mux sits in front of
the shift. The specification asks for at least 53 ps of setup slack on it,
which is 5% of 1,066.6 ps, and keeps 53 ps at 937.5 ps. That margin is held
back so that a metal-only ECO after first silicon can add a gate or a detour
to the loop.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - estimate (ps)
   * - sum register clock to output
     - 70
   * - taken = enable, mask and sign, then the first-two select
     - 110
   * - restore mux and the 0, 1 or 2 place shift
     - 60
   * - fold of the new state
     - 90
   * - fold select for the lag
     - 45
   * - XOR with the address hash
     - 25
   * - wire and fanout inside ``history``
     - 60
   * - index register setup
     - 15
   * - total, with the 5% derate
     - 499

That leaves about 515 ps against the 53 ps that we must keep. The restore
path (redirect register, 16-to-1 checkpoint read, corrected insertion,
shift and fold) is about the same length at 509 ps. The loop holds its
margin because all of it lies inside ``history`` in the centre of the logic
band. The index registers sit next to the history registers, and the long
wires from the index registers to the nine address pins belong to stage 3,
not to the loop. If a later run shows the loop short, SLVT cells on it come
first, well inside the specification's 25% SLVT share.

The project's loop script reports the worst setup slack at SS of every path
that ends at an index register or at H, P, Q1, Q2 or Q3. That set also
holds a few paths that are not part of the loop (the local fold into the
feature 0 index, say), which only makes the figure more cautious. The
script times these paths on sign-off's SS parasitics, as the clock check
does. With an extraction of its own it read 487.3 ps on release 1.2's
routed database at 1,066.6 ps, where sign-off's parasitics give 312.7 ps
for the same paths (``has_first`` to ``global_history[231]``). It also
reports the restore path (the redirect registers through the checkpoint
selection into the history) beside the loop, without a limit of its own.
On release 2.1 at 937.5 ps it reads 219.9 ps for the loop and 70.5 ps for
the restore path (clean-12).


Index lag and redirect
----------------------

A block's indices leave out exactly the three prediction blocks accepted
before it and include every older one, whatever tokens or empty slots lie
between them. We do this with the fold snapshots Q1 to Q3 in ``history``.
Each insertion pushes the fold of the old state onto them, and the block in
stage 2 picks its fold by the number of valid prediction blocks in stages 3
to 6. The checkpoints store Q1 and Q2 so that a restore brings the lag back
too. Without the snapshots one update per eight blocks would move the
history of six of the eight blocks by up to two bits, and predictions
would miss the rows that training wrote.

A redirect restores H, P and the snapshots from the checkpoint named by its
tag, inserts the corrected branches and flushes every prediction block in
stages 1 to 6. Training and clear tokens are never flushed. The output
registers still load on the edge that registers the redirect, so the
prediction in the next cycle belongs to the old path and fetch discards it.
The exact rules are in the bpu interface specification, Index lag and
Redirect.

The path bits of a block take its address bits 7:6 and 23:22. The front
loads the stage-2 register ``block_addr_low`` with ``request_addr[1:0] ^
request_addr[17:16]``, and everything downstream carries that value: the
index-stage copies ``addr_low3`` to ``addr_low6``, the checkpoint's stored
bits and the path bits that a redirect inserts. The XOR sits on two
register inputs, well away from the loop.


Training
--------

The core returns each block's metadata with its real outcomes. The block
trains when a branch up to the end of the executed range was mispredicted
or had a low margin. The adaptive threshold moves on mispredicted blocks
and on correct blocks with a low margin. Trained blocks wait in an 8-entry
queue, and ``ret_ready`` counts the block in the retire register as well as
the queue, so a retire taken with seven entries in use still finds room.

An update is two tokens in the accept slot. The read token takes the stored
indices down the pipeline. Every bank keeps its row in its hold register
and also sends it through the adders, so the trainer can see in stage 6
which positions of the re-read sum are wrong or below the threshold. The
write token follows exactly four slots later, and each bank writes its row
back from its own hold register with the flagged weights moved one step
toward the outcome. Only 32 flag and direction bits cross the block, never
the 1,024-bit weight data. The local SRAM works the same way and rewrites
the block's local row with the outcomes shifted in, so local history is
kept only for blocks that train.

A clear is 256 tokens that write zero to every row of every SRAM. One runs
after every core reset and after a clear command. It waits for a running
update to finish, and no read token starts while it runs. The slot order,
the decide rule and the threshold rule are in the bpu interface
specification, Retire and training and Slot order.


Sizing
------

``NUM_FEATURES`` sets the number of weight banks. Sizes 6 to 9 are allowed
and we plan 8: the local history, the path history and six global
history segments. The first synthesis is at 8. If it shows that 8 does not
fit the timing or the outline range below, we go down to 7 or 6, and 9 is
open if there is room. The size is settled before RTL freeze, because the
outline follows it.

Each step of the size adds or removes one SRAM (1,404.48 um2, 4 mW), 2,601
um2 of outline at 54%, and one byte in each fold snapshot. At 7 or 9 one
bank is left without a pair and goes at the east end of the row with its
own channel, and at 9 the sums grow to 12 bits.

The cell area is planned at 8,000 um2 for about 50,000 cells. The first
synthesis replaces this estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - planned (um2)
     - basis
   * - about 11,000 scan flops
     - 4,000
     - 0.36 um2 each, with 16 x 418 = 6,688 in the checkpoint file
   * - checkpoint read mux
     - 400
     - 418 bits, 16 to 1
   * - adder trees
     - 500
     - sixteen trees of seven adders
   * - saturating update
     - 350
     - eight banks of 128 bits
   * - hold buffers at the SRAM inputs
     - 100 to 450
     - 1,242 inputs, one to five buffers each
   * - clock tree and clock gates
     - 300
     -
   * - other logic and repeaters
     - 2,000
     -

A checkpoint entry holds H (256), P (32), Q1 and Q2 (56 each), the mask
(16) and the two address bits for the path hash, 418 bits in all.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with its width 1.5 times its height and 54%
utilization counting the SRAMs. With C the cell area of the synthesized
netlist in um2, the area and sides are::

   area   = (C + 9 x 1404.48) / 0.54      (F + 1 SRAMs in general)
   height = sqrt(area / 1.5)
   width  = 1.5 x height

For example, at the planned 8,000 um2 of cells the area is
(8,000 + 12,640) / 0.54 = 38,223 um2, which gives 239.4 x 159.6 um. The
outline is fixed at RTL freeze from the synthesized area then. The table
gives the range that we plan for.

At RTL freeze the netlist has 6,161.8 um2 of standard cells, so the core is
(6,161.8 + 12,640.3) / 0.54 = 34,818.8 um2. Snapped to 564 rows and 4,230
sites it is 228.42 x 152.28 um (54.05%). The die is what chip integration
places, so it is the die whose width is exactly 1.5 times its height. With
a 2.16 um margin north and south the die is 156.60 um high, so it is
234.90 um wide, which leaves 3.24 um east and west (60 sites). The die is
then 234.90 x 156.60 um, or 36,785.3 um2. The pair channels are 17.32 um
wide and the single channel beside the local history SRAM 8.66 um. The
floorplan check holds the die's ratio to the database unit. From release
2.0 on, the outline is given as numbers and no longer follows the netlist
(see Release 2.0).

.. list-table::
   :header-rows: 1

   * - cells (um2)
     - outline (um)
     - logic band height (um)
     - pair channel (um)
     - clock reach (um)
   * - 5,000
     - 221.4 x 147.6
     - 61.6
     - 14.2
     - 283
   * - 8,000
     - 239.4 x 159.6
     - 73.6
     - 18.7
     - 313
   * - 12,000
     - 261.6 x 174.4
     - 88.4
     - 24.3
     - 350

SRAM row
~~~~~~~~

The nine SRAMs stand in one row along the north edge, about 2 um from it,
with their 84 um side vertical. The row is 9 x 16.72 = 150.5 um wide. The
logic band fills the south, below the row. We put the row north because the
clock enters at the southwest corner. With the band in the south the
farthest register is about 313 um of clock wire from the root, and with the
band in the north it would be about 400 um, which our estimate puts at or
over 350 ps even with the trunk on M7 (finding R9).

The SRAM pins are on one long edge on M4. In R0 that is the west edge, with
the read data at the bottom and the clock, enables and address at the top.
We use only MX and R180. MX keeps the pins on the west edge and R180 moves
them to the east, and both put the clock, enables, address and write data
at the bottom of the pin edge, next to the band, with the read data in the
upper half.

From west to east the row is B0 B1, B2 B3, the local SRAM, B4 B5, B6 B7.
The two banks of a pair face one channel, and pairs stand back to back with
their pinless edges together. The local SRAM faces its own channel on its
west side and stands back to back with B4.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - pins face
     - west edge at 239.4 um width (um)
   * - B0
     - R180
     - east
     - 2.0
   * - B1
     - MX
     - west
     - 37.5
   * - B2
     - R180
     - east
     - 54.2
   * - B3
     - MX
     - west
     - 89.6
   * - local
     - MX
     - west
     - 116.4
   * - B4
     - R180
     - east
     - 133.1
   * - B5
     - MX
     - west
     - 168.5
   * - B6
     - R180
     - east
     - 185.3
   * - B7
     - MX
     - west
     - 220.7

Channels
~~~~~~~~

Each SRAM has 267 signal pins (128 read data, 128 write data, 8 address,
three controls and the clock), so a pair channel carries 534. The vertical
layers in a channel are M3, M5 and M7, at 27.8, 20.8 and 15.6 tracks per um.
After the router's 25% layer adjustment and the M5 straps that leaves about
46 usable tracks per um. A 12 um channel would be full with the 534 pins
alone, before any cell uses M3 (finding R11).

The width left for channels is the outline width less the row and a margin
of about 2 um at each end. The local channel takes 10 um (267 pins at 58% of
its tracks), and the four pair channels split the rest::

   pair channel = (width - 150.48 - 4 - 10) / 4

At 239.4 um that is 18.7 um, where the 534 pins use 62% of the tracks. A
pair channel reaches 16 um above about 6,200 um2 of cells. Below that, and
in every case to keep the channel mouths open, each bank's read bus is
routed on purpose over its own SRAM on M7, which the macro blocks only on
M1 to M4. The macro grid's M5 and M6 straps are kept sparse enough that
the read bus can jog on M6 from the pin edge onto the M7 tracks above the
SRAM. The channel mouths are checked on the global-route congestion map of
the first placed design.

The channels hold only repeaters and the hold buffers of the SRAM inputs.
The pair adder and the slices of both banks of a pair sit in the band
right below their channel.

Logic band
~~~~~~~~~~

The band is laid out so that the weight data converges on the centre in
three steps of 576, 320 and 176 bits (pair sums, level two, level three).

* ``history``, the checkpoint file and the last tree level sit in the
  centre, below the local SRAM.
* Level two of the trees sits between the pairs on each side.
* The request and output registers sit at the top of the band in the
  centre, under the north pins.
* ``retire`` and ``trainer`` sit to the east, ``csr`` to the west.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, centre
     - ``req_*``, ``pred_*``
     - 195
   * - east, within the band
     - ``redir_*``, ``ret_*``
     - 124
   * - west, within the band
     - ``csr_*``, ``scan_*``, ``csr_clk``, ``csr_rst_n``
     - 106
   * - southwest corner
     - ``core_clk``, ``core_rst_n``
     - 2

North pins are on M5 and cross the SRAM row over M5 to M7 to the band, about
90 um. East and west pins are on M4 and stay within the height of the band,
because above it the row's outer edges carry no pins and a wire would have
to cross an SRAM. Signals use M1 to M7, and M8 and M9 carry only power.


Clocking
--------

Core clock
~~~~~~~~~~

``core_clk`` comes in at the southwest corner from the core's spine tap. A
root buffer next to the pin drives a trunk on M6 and M7 to the centre of
the band. A balanced tree goes out from there with one level of clock
gates. The trunk was planned with a double-width rule, but the kit's deck
forbids wires of an even multiple of the minimum width on M4 to M7
(M4.W.3 to M7.W.3), so the trunk has double spacing at the normal width. The kit's default clock wire RC is 51 ohm/um, four times
M7's 12.5 ohm/um, so we set the tree builder's clock RC to M7 to avoid a
tree sized for the wrong wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item (at 8,000 um2 of cells)
     - estimate (ps)
   * - spine driver into the pin, root buffer
     - 30
   * - trunk, 157 um on M7, about 0.40 ps/um
     - 63
   * - tree, 156 um to the farthest sink, about 0.45 ps/um
     - 70
   * - three branch levels with their loads
     - 60
   * - clock gate
     - 40
   * - leaf buffer and clock pins
     - 35
   * - total, with the 5% derate
     - 313

That is 37 ps under the specification's 350 ps insertion limit. For
comparison, repeated LVT wire on M5 costs about 0.57 ps/um, and with it in
place of M7 the same tree would come to about 360 ps. At 12,000 um2 of cells
the reach is 350 um and the estimate about 330 ps. The first tree with LVT
buffers reached 402 ps at placement, because the checkpoint file's sixteen
gated branches of 417 flops each are deep and spread over the history
unit. The tree is therefore built from SLVT buffers (a few hundred cells),
and the 77 clock gates are swapped for ``ICGx2_ASAP7_75t_SL`` before it is
built. Skew must stay at
or under 80 ps. The trunk is common to every sink, so the skew comes only
from the tree below the centre.

Insertion and skew are measured one way throughout. On the parasitics that
the sign-off command extracts from the routed block, at SS with the SDC's
5% late derate and the driving cell at the ``core_clk`` pin, the insertion
delay is the latest arrival at the clock pin of any ``core_clk`` register,
and the skew is that latest arrival minus the earliest. Clock gates are not
registers here, and the SRAM clock pins are listed apart with their offset
from the register mean, because they are hung ahead of the registers on
purpose (see below). Sign-off's own skew and mean arrival use its own
definitions, and the run records compare the two.

Leaf clusters hold at most 12 sinks within 30 um. The tree builder's
default clusters of up to 20 sinks and 50 um left one BUFx12f leaf with 18
flops over 45 x 21 um at 61.9 ps of clock slew at TT, over the kit's 60 ps.
Single clock pins are not buffered after the tree, since such buffers
unbalance the leaves. The builder can also hang an odd register straight on
a branch buffer that drives leaf buffers, and such a register takes its
clock one level early over a long wire (a checkpoint register 90 um from
its ``BUFx16f`` read 76.6 ps of clock slew at TT). Each register on a branch
net therefore gets the leaf level that was skipped: a ``BUFx4`` leaf buffer
of its own at the register, which gives it as many buffers as its
neighbours and leaves the long wire to the branch buffer.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

The SRAM Liberty asks for 50 ps hold at every input. It has one
typical-only table, so the same 50 ps applies at the fast corner, where our
flops are quickest. At FF we need the 55 ps of the derated hold, the 8 ps
hold uncertainty, about 5 ps of clock derate and up to 20 ps of skew when
the SRAM clock lands late, 88 ps in all. The launching flop gives about 30
ps and the local wire 3 ps, so 55 ps must be filled. At about 12 ps per
``BUFx2_ASAP7_75t_L`` at FF that is about five buffers on each of the 1,242
SRAM inputs, or some 6,200 cells.

To avoid most of them we hang the SRAM clock pins on the register tree
about 25 ps ahead of the registers that feed them. The flow hangs each
SRAM on the nearest net of the ungated tree that arrives 20 to 60 ps ahead
of the registers' mean and adds a buffer at the clock pin. That turns 20 ps of
unfavourable skew into 25 ps of help and leaves about one buffer an input.
Stage 3 gives up 25 ps of its 771 ps room and stage 4 gains the same. The
clock check lists the SRAM pins apart from the registers, with their offset
from the register mean.

Register port clock
~~~~~~~~~~~~~~~~~~~

``csr_clk`` (250 MHz) enters on the west edge and has its own small tree in
the west, over ``csr`` and scan chain 15. It is asynchronous to
``core_clk``. Every crossing goes through ``sync_2ff``, and every path
between the two clocks is bounded by ``set_max_delay`` at 900 ps rather than
cut. That is under one core period even at 937.5 ps, so the eight seed bits
reach their synchronizers within one sample of each other. A mixed value can
then last at most two samples, and ``seed_stable`` takes only a value that
three samples in a row agree on. The command and the read hold are held
steady through their handshake and cross as qualified data.

Resets
~~~~~~

``core_rst_n`` and ``csr_rst_n`` are asynchronous at their pins and pass
``reset_sync`` (two flops and a third) in their own domain. After that the
reset is synchronous, because the kit's scan flops have no clear pin. The
reset is also part of the enable of every clock gate whose registers have a
reset value, so gated groups reset too.
What each reset does alone is in the bpu interface specification, Resets.


Power
-----

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps that
also cross the SRAMs and land on their M4 supply stripes, and an M8 and M9
mesh. The M9 straps (1.6 um every 19.2 um) are the block's supply pins. A
stack from an M5 strap to M8 can hold at most six rows of cuts, because a
taller stack leaves M6 and M7 pads wider than the deck's 640 nm maximum
(M6.W.2). The M8 straps are therefore 0.48 um wide, a width that a
six-row stack fills, and come every 6.4 um, three times as often as the
M9 straps. Each M5 strap then meets an M8 strap of its net every 6.4 um
with a full stack. With 1.6 um M8 straps every 19.2 um the stacks were cut
to six rows and the drop rose from 1.40% to 2.38%.

The SRAM row draws about half of the power. Each 16.72 um SRAM gets four
pairs of M5 straps (every 4.18 um) onto its M4 rails, twice the count of
the first grid, and each of them meets the dense M8 straps with stacks.
The M6 straps over the SRAMs stay sparse, which leaves M6 and M7 there to
the read bus.

The static drop must stay within 2% on each rail. At 0.63 V that is
12.6 mV. The analysis takes the workload run's power plus 4 mW for each
SRAM, 36 mW for the nine. Until the workload run gives the logic's power,
we size the grid for logic equal to the SRAMs, 72 mW in all or about
115 mA. We split the 12.6 mV as 3 mV in the M8 and M9 mesh, 5 mV in the
M5 and M6 straps and their vias, and 4.6 mV in the rails. The 2% is the
block's own share, measured from its M9 pins. The chip's drop from the
bumps to those pins adds on top and comes out of the chip's own budget.


Scan and clock gating
---------------------

Every flop is on a scan chain. Chains 0 to 14 hold the ``core_clk`` flops,
balanced and stitched in placement order, and chain 15 holds the
``csr_clk`` flops, so no chain crosses clocks. With about 11,000 core flops
the core chains are planned at about 730 flops each, a load of 7.3 us at
the 100 MHz shift clock. Resets act through the data input, so the reset
synchronizers shift like any other flop. The kit's default settings keep
the SDF scan flops and the ICG cells out of mapping, so the flow allows the
SDF cells for scan insertion and keeps the ICG cells that ``clock_gate``
places.

Clock gates are ``clock_gate`` instances on every register group with a
common enable: pipeline stages, checkpoint entries, queue entries, hold
registers, the history and the counters. Their test enable is
``scan_en``, so every flop shifts.

In the shift mode both clocks run at 100 MHz with ``scan_en`` high. The
port budgets in that mode are ours to choose. We give half of the 10 ns
period to the chip on each side, 5 ns for ``scan_in`` and ``scan_en`` and
5 ns for ``scan_out``, and keep 5 ns inside. Inside, the longest path is the
``scan_en`` tree to some 11,000 scan flops and 77 clock gates, about 0.4 ns
at SS, and a chain head or tail can be 300 um from the west pins, about
0.2 ns. So the block needs well under a tenth of its share, and the chip's
scan pipeline registers at the core's edge meet the other half easily.

The SDFH cell checks SI whatever ``scan_en`` is, so the functional mode
times the scan ports too. There they get half of their own clock's period,
given as a share of the period so that one rule serves both bins: 468.75 ps
on ``core_clk`` at 937.5 ps (533.3 ps at 1,066.6 ps) for chains 0 to 14, and
2 ns on ``csr_clk`` for chain 15.

Chains are first stitched by location after global placement. Once the
clock trees are built, a link between two flops on different leaf nets
sees the skew between those leaves as hold time at SI, and hold repair on
more than 9,000 such links had run out of buffers in an earlier trial. So
the chains are stitched again after the trees, leaf net by leaf net: the
core flops are cut into fifteen strips of equal length by the height of
their leaf's centre, and each chain runs east through the lower leaves of
its strip and back west through the upper ones.


Parasitic estimates
-------------------

Placement, the tree and the repairs before routing judge timing on wire
estimates, and the kit's layer values were correlated on other designs. On
the first routed closure layout the global-route estimates read setup at
SS 89 ps better than the extraction of the same wiring (+14.0 against
-74.8 ps), with the long, buffered select nets of the history unit 20 to
30% slower once extracted and wire capacitance 4.5% over the estimate in
total. The flow therefore scales the kit's layer and via resistance by 1.5
and its capacitance by 1.05 (``WIRE_R_SCALE``, ``WIRE_C_SCALE``), which
made the same estimates read -87.9 ps, with -1,607 ps of total negative
slack against the extraction's -1,523 ps. Repair before routing then sees
the wiring about as it will be extracted, and the routing margin covers
what remains.

Metal ECOs
----------

Spare gates
~~~~~~~~~~~

The 53 ps kept on the history loop is there for a metal-only ECO after
first silicon, and such an ECO needs cells to wire in. The loop is built
from XORs (the fold and the hash), AND-OR muxes (the restore mux and the
fold select), NAND and NOR select logic, and buffers on its wider nets. A
fix that adds a term to the fold, a mux leg or a gate on the select, or
that splits a load, takes one or two of each kind. So one spare set is
one each of ``XOR2x2``, ``XNOR2x2``, ``AO22x2``, ``AOI22x1``, ``NAND2x2``,
``NOR2x2``, ``INVx2`` and ``BUFx4``, all SLVT, because a spare on the loop
must be at least as fast as the cells around it.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - sets
     - gates
   * - ``index``
     - centre of the index registers
     - 2
     - 16
   * - ``history``
     - centre of the global history registers
     - 2
     - 16
   * - ``band0`` to ``band3``
     - middle of the logic band, at 1/8, 3/8, 5/8 and 7/8 of its width
     - 1 each
     - 32

That is 64 spare gates, about 0.2% of the cells. Each gate has its own
tie cell, which holds every input low, and its output is open. The flow
places them after global placement, before repair, so legalization makes
room for them, and marks gates, ties and tie nets do-not-touch.

A metal ECO on the loop goes as follows. The changed logic is synthesized
and compared with the netlist to find the gates to add. Each is taken from
the nearest group (the ``index`` group for the fold and hash, the
``history`` group for the shift and restore), its tie net is cut, and its
inputs and output are wired to the loop's nets on M2 to M7. Only the
wires of the touched nets are destroyed and routed again, as in the ECO
stage below, so every base layer and every other wire stays as it was.

Timing ECO
~~~~~~~~~~

The last misses of a layout run are fixed on the routed database. The ECO
stage reads the sign-off-style extraction of that database, repairs slew,
setup and hold with buffers, sizing and Vt swaps, and legalizes the new and
resized cells with every other cell locked. It then destroys the wires of
every net whose pins changed or moved, and routes those nets alone by
incremental global routing and detailed routing. Nets beside the edits keep
their wires. A new cell can take the access points of a pin next to it, and
the router then stops on that pin (DRT-1231); the stage destroys that pin's
net's wires as well and routes again from the same global route, up to four
times. Taking in every net of the cells within 1 um of an edit instead made
4,059 of 4,280 nets new for the router on the first closure run. Hold
endpoints that read under the margin on the extraction, and have 100 ps of
setup slack at SS to spare, get a delay cell at their pin before the
resizer's hold repair, because that repair judges a net that it inspects on
a placement estimate and can report an endpoint mended without an edit
(clean-3). The cell is placed at the pin itself: placed at its instance's
centre, a cell for an SRAM pin was legalised into the channel on the far
side of the macro and broke the slew limit (clean-4). A Vt twin keeps every
pin where it was, so a swap needs no new wire. The same stage serves a
metal-only ECO after release, with the spare gates in place of new cells.

Metal ECO stage
~~~~~~~~~~~~~~~

A change of function after release is made on the routed database with the
spare gates. The gates to add are found by synthesizing the changed RTL and
comparing it with the released netlist (``flow/netlist_diff.py``). Both
netlists are simulated on the same random register, input and SRAM output
values, and every register's next state, every output and every SRAM and
clock gate input is compared. Registers whose next state differs get their
support and truth table from the new netlist, and the released netlist
gives the nets that carry each support signal, true or inverted.

The ECO (``flow/metal_eco.tcl``) then tries for each register every spare
kind and input polarity that makes its table from those nets, and takes the
unused spare that needs the least new wire (the scan flops give only QN, so
an XNOR on one inverted net may serve where an XOR was planned). An input
leg over 50 um gets a non-default rule of twice the layer spacing, against
the coupling that a long leg from an x1 flop picks up. The ECO clears the
do-not-touch mark on that spare and its tie net, moves the spare's inputs
off the tie net, wires the spare between the support nets and the
register's ``D``, and destroys the wires of the touched nets alone before
an incremental global route. The timing ECO's route and finish scripts then
run unchanged in a flow folder of the ECO's own, so the base release's
files stay as they were built. If no spare kind or no unused spare fits,
the ECO stops before its first edit.

The result is judged with the base release's locked limits. A ``[frozen]``
table in its sign-off configuration starts from the base release's final
database and keeps the ports, clock tree, placement, base layers, pins and
their order, outline, and the supply layers M8 and M9, and its goals allow
no cell added, removed, resized or moved. Both tools stay for the next
metal ECO on release 2.0.

Release 1.2 was made this way. It added address bits 23:22 to the path bits
on release 1.1's routed database with two spare gates of group ``band1``,
and no cell was added, removed, moved or resized. Release 2.0 carries the
change in its RTL (see Index lag and redirect).


Verification
------------

The Python reference model comes before the RTL and is cycle-accurate at
the ports. The self-checking testbench is written from the bpu interface
specification by someone other than the RTL's author. It replays stimulus
and compares every output with the model's trace, both from the case
folder given by ``+cases``, because sign-off runs it from the project's
root. It also asserts the fifteen-tag rule.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - covers
   * - ``workload``
     - sustained traffic with and without one update per eight blocks,
       which measures latency and throughput and gives the activity for
       power
   * - ``redirect``
     - redirects against every stage and every token, a request in the
       redirect's own cycle and in the next, the discarded prediction, the
       oldest safe tag, consecutive redirects, and blocks whose address
       bits 7:6 agree and whose bits 23:22 differ
   * - ``reset_core``
     - core reset alone in mid-traffic after an odd and an even number of
       register commands, an access in the first cycle after it, the clear
       that follows, core resets 0 to 4 cycles after a clear's acknowledge
       with a seed write and a threshold read after each, and reads
       acknowledged just before a core reset
   * - ``reset_csr``
     - register reset alone in mid-traffic, likewise
   * - ``queue_full``
     - the queue filled, also during a clear, with every retire checked
   * - ``saturation``
     - every weight driven to +127 and to -127 at the chosen size
   * - ``threshold``
     - threshold moves up and down and holds at 0 and 255
   * - ``enable``
     - enable low, with predictions not taken, retires dropped and only
       PREDICTIONS and REDIRECTS counting
   * - ``clear``
     - clear in traffic, a clear command between an update's tokens, a
       clear during a clear
   * - ``index_lag``
     - indices with bubbles and tokens between blocks, and after a restore
   * - ``seed_reset``
     - seed writes across a core reset exit, including 0x7F to 0x80
   * - ``training``
     - updates with bubbles and back-to-back requests between their tokens

The model also checks the sums at every size from 6 to 9. The sign-off
command runs the bench on the RTL and both netlists, coverage and mutants.
Our own scripts cover the rest:

* a scan shift simulation through every chain
* a four-state reset simulation in Icarus, in which no control output is
  unknown after reset. It needs a corrected SRAM model, because the kit's
  model ORs a write into the old row
* clock insertion and skew on the routed design
* the SLVT share of cells
* utilization and the floorplan rules (keep-outs, pin edges, SRAM
  orientation, chains, routing layers)
* the history-loop slack


Release 2.0
-----------

Release 2.0 is release 1.2's function closed at the faster speed grade,
937.5 ps, and one hard macro serves both bins. It keeps release 1.2's outline, pins
and pin order, so the abstract is the same, and one build is signed off at
937.5 ps (``signoff/bpu_1067.toml``, with its own locked limits) and at
1,066.6 ps (``signoff/bpu.toml``).

Limits
~~~~~~

Most limits stay as they were: ``csr_clk`` at 4 ns and the shift clocks at
10 ns, 32 ps of setup and 8 ps of hold uncertainty, latency at most 8
cycles (it stays 7), 1000 and 800 blocks per 1,000 cycles, clock insertion
at most 350 ps and skew at most 80 ps, 60 ps of clock slew, an SLVT share
of at most 25%, a static drop of at most 2% a rail, and at least 53 ps of
setup slack on the history loop. These move with the period:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - at 1,066.6 ps
     - at 937.5 ps
   * - ``core_clk`` in the functional mode
     - 1,066.6 ps
     - 937.5 ps
   * - scan port budget on ``core_clk`` in the functional mode (half the
       period)
     - 533.3 ps
     - 468.75 ps
   * - sign-off's window for the port registers (5% of the period)
     - 53.3 ps
     - 46.9 ps
   * - SRAM power in the drop analysis
     - 4 mW each
     - 4.55 mW each

The SRAM figure is the specification's 4 mW scaled with the clock,
4 x 1,066.7 / 937.5 = 4.55 mW, and is an estimate like the 4 mW.

The port budgets stay the same in ps (the bpu interface, Release 2.0),
because they are flight time across the core and the neighbours'
clock-to-output. The block's side of each port path therefore loses the
whole 129 ps. For the redirect port, 937.5 - 580 - 32 = 325.5 ps is left
from the mean clock arrival for the wire, the decode and the register's
setup, against 454.6 ps at 1,066.6 ps.

Constraints and traces
~~~~~~~~~~~~~~~~~~~~~~

``constraints/bpu_func.sdc`` is at 937.5 ps and serves synthesis, the flow,
the own checks, the views and ``signoff/bpu_1067.toml``.
``constraints/bpu_func_1066.sdc`` is at 1,066.6 ps and serves
``signoff/bpu.toml`` alone. Both set the periods and source
``constraints/bpu_common.sdc``, which holds every budget. The scan budgets
there, and in both sign-off configurations (``input_pct`` and
``output_pct`` of 50%), are half of the period, because a figure in ns is
right at one period only. The crossing bound is 900 ps (see Register port
clock), down from 1000 ps, which is over one core period at 937.5 ps.

``design.json`` is at 1,066.6 ps for ``signoff/bpu.toml``, and
``design_1067.json`` at 937.5 ps for ``signoff/bpu_1067.toml``, whose bench
runs read ``tests/cases_1067/`` through ``+cases``. Register reads in
traffic land on other core cycles at the faster period (the bpu interface,
Release 2.0), so the case generator ``tests/gen_cases.py`` takes a period
and writes ``tests/cases_1067/`` at 937.5 ps. At 1,066.6 ps it must
reproduce the locked cases in ``tests/cases/`` byte for byte. ``make cases-check``
in CI regenerates both folders and compares them, and its negative run
spoils one case, which it must find.

Floorplan
~~~~~~~~~

The outline is given as numbers. ``CORE_SITES`` (4230) and ``CORE_ROWS``
(564) in ``flow/config.mk`` give a core of 228.420 x 152.280 um at (3.240,
2.160) in the 234.90 x 156.60 um die, as in release 1.2. The 937.5 ps
netlist has 6,149.4 um2 of standard cells (release 1.2: 6,162.9), so it
starts at (6,149.4 + 12,640.3) / 34,783.8 = 54.02%. We allow at most 57%, a
utilization at which release 1.1's placement after repair routed without
overflow.

The floorplan check (``flow/check_floorplan.py``) holds the die, the core
and every signal pin to release 1.2's pin table (``flow/pins_rel12.txt``,
427 pins, written by ``flow/pin_table.py`` from release 1.2's abstract),
and the starting utilization to at most 57%. Its negative run plants ten
faults, and the check must name every one.

First timing step
~~~~~~~~~~~~~~~~~

As a first step we timed release 1.2's routed database and its sign-off
parasitics with the 937.5 ps constraints, with the failing endpoints
sorted by class (``flow/timing_classes.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - class, worst path
     - setup at SS
     - hold at FF
   * - redirect port, ``redir_tag`` to ``u_history.redirect_select[15]``
     - -57.9 ps, 10 endpoints fail
     - +22.5 ps
   * - restore, ``u_history.redirect_select[13]`` to
       ``u_history.global_history[169]``
     - +63.2 ps
     - +16.0 ps
   * - history loop, ``u_history.has_first`` to
       ``u_history.global_history[231]``
     - +183.6 ps
     - passes
   * - SRAM outputs, clock trees, training
     - pass
     - pass

Every failing endpoint is a redirect port path into a
``redirect_select`` register. The worst one at SS:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ps
   * - mean clock arrival at the registers
     - 283.7
   * - input delay outside the block
     - 580
   * - ``HB4xp67`` hold delay cell at the input, put in at placement
     - 101.9
   * - port buffer ``BUFx2``
     - 46.8
   * - select fanout buffer
     - 44.3
   * - ``AND4`` decode
     - 18.2
   * - ``HB4xp67`` at the register's ``D``, put in by the ECO stage
     - 106.7
   * - data path inside the block, in all
     - 320.6
   * - clock at the capturing register, behind the redirect gate and four
       delay buffers of the tree
     - 243.7

Of the 320.6 ps inside the block, 208.6 ps are hold delay cells, and the
register takes its clock 40 ps ahead of the mean, which costs 40 ps of the
325.5 ps derived above. Without the cells the path inside the block is
112.0 ps, and they are not needed for hold: ``redirect_select[3]``, which
has none, keeps +24.9 ps of hold at FF. So the miss is not in the RTL, and we fix it in the flow. Placement used to
repair hold on paths from the data input ports too. It times them against
an ideal clock, before the tree, and a delay cell put in then stays after
the tree clocks the register early. Placement now leaves those paths
alone, and their hold is repaired once the tree is built, where
``repair_timing`` keeps setup. The ECO stage gives a delay cell only to an
endpoint with 100 ps of setup to spare.

No RTL change was made for the grade, because no report called for one.
The restore path and the loop keep their margins at 937.5 ps. The select
bits of the redirect also drive the checkpoint file's 16-to-1 selection of
418 bits, so a fix on the redirect port could move its wire into the
restore path. ``flow/timing_classes.tcl`` therefore reports the restore
path as its own class beside the loop in every run.

Sign-off
~~~~~~~~

``make signoff`` builds release 2.0 from an empty build folder and runs
``signoff/bpu_1067.toml`` and then ``signoff/bpu.toml`` on the same build,
followed by the own checks at 937.5 ps on the parasitics of the first run.
It passes when both configurations give SIGNOFF PASS and every own check
passes. Release 2.0 is rebuilt by ``make signoff`` at 0ea2bec, and
releases 1.1 and 1.2 from their release commit f3eec3c with that commit's
``make signoff``.


Release 2.1
-----------

Release 2.1 changes the core side of the register handshake in ``csr``
(the bpu interface, Register port and Resets). In a core reset the core
keeps its acknowledge while the request level is up and takes no command,
so a command that it finished just before the reset is not taken again,
and the read hold keeps the value taken at the acknowledge until the
request level falls. The 900 ps bound and the hold false path on
``u_csr.read_hold`` in ``constraints/bpu_common.sdc`` rest on that hold
being steady, which now also holds across a core reset. The flow, the
constraints, the outline and the pins are release 2.0's, and the block is
laid out again from the new RTL and signed off at both periods.
