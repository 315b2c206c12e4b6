Solvang-RSE integration notes
=============================

Solvang-RSE is delivered as one ASAP7 hard macro, ``rse_top``, of 674.73 by
449.82 um. It holds twelve ``rse_tile`` partitions in two rows at the north,
a logic band below them and a row of sixteen ``fakeram_256x128`` memories.
The chip holds eight instances, and each one serves its own subdomain of up
to 2,048 atoms. The ports and registers are described in the Solvang-RSE
interface description, and the design and its budgets in the specification.

These notes describe release 1.4. Each seed and Horner step of the tile's
reciprocal square root, divide, exponential and erfc polynomial rounds the
exact sum of its constant and product once (specification, section
Arithmetic), so a force can differ by one LSB from release 1.3 where the
erfc step with ``A1`` meets a tie. An atom record taken while the core
reset takes hold is kept in its slot, as the interface description,
section Collisions, gives it. The ports, the registers, the timing budgets,
the floorplan, the die and the tile of 100.44 by 140.13 um are those of
release 1.3, and nothing changes at the pins. The clock arrivals, the
hand-off port delays and the scan chains come from the new layouts, so the
files of release 1.3 do not suit the release 1.4 layouts. Take every view
from release 1.4 together. Release 1.3 stays buildable from commit
efe465d.

These notes are written for you as the integrator, who works from the
hand-off views alone. Each figure names the run record under runs/ that
made it: layout-r14-1 for the layouts and the views, signoff-r14-1 for the
sign-off of each level, release-1.4 for the block's workload power and
the top's drop, and power-r14-1 for the power points with cells as wide as
the cutoff and at the peak.

Hand-off views
--------------

Run ``make handoff`` in a clean checkout. It builds or reuses both routed
levels, writes every view and gathers them in ``build/handoff``, with the
tile's views in ``build/handoff/rse_tile``. The generated ``VIEWS.rst`` in
the same folder gives, for each file, the stage that wrote it, what it was
built from, its corner and its checksum, together with the checksums of the
routed DEF and GDS of both levels and the results of the checks below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``rse_top.gds``
     - layout of the top with the tile's layout under all twelve
       ``rse_tile`` placements. Each ``fakeram_256x128`` is an empty cell,
       because the kit gives the memory as an abstract only.
     - \-
   * - ``rse_top.v``
     - netlist of the routed top, with the tiles and memories as instances
       and without tap, fill and decap cells
     - \-
   * - ``rse_top.spef``
     - parasitics of the routed top, tiles and memories excluded
     - \-
   * - ``rse_top.lef``
     - abstract of the top, with its pins, obstructions and supply straps
     - \-
   * - ``rse_top_SS.lib``, ``rse_top_TT.lib``, ``rse_top_FF.lib``
     - timing models of the top
     - SS (0.63 V, 100 C), TT, FF
   * - ``rse_top_func_SS.sdc`` and the others of each mode and corner
     - constraints of functional mode and scan shift mode, one file for
       each corner, with every port delay as a plain number
     - SS, TT, FF
   * - ``rse_tile/rse_tile.lef``, ``rse_tile.gds``, ``rse_tile_SS.lib``,
       ``rse_tile_TT.lib``, ``rse_tile_FF.lib``
     - abstract, layout and timing models of the tile, as the top uses them
     - SS, TT, FF
   * - ``clock_latency.txt``
     - insertion delay of each clock from its pin to every group of sinks,
       with the skew of each clock at each corner
     - SS, TT, FF
   * - ``port_timing_top.rst``, ``port_timing_tile.rst``
     - each model against the timed layout, interface by interface
     - SS, TT, FF
   * - ``rse_top_SS.offsets.tsv`` and the others
     - the offset set into each arc of each model
     - SS, TT, FF

Every timing model is written from the routed, extracted layout and then
set port by port to the timed layout, as the section Timing models
describes. The memories have a typical timing view only, which serves every
corner, so figures on paths into and out of the SRAMs are estimates.

``make handoff`` checks its views as it builds them. The GDS check reads
the top's GDS and the tile's own GDS with KLayout. It requires as many tile
placements as ``TILES`` in the RTL package (12), 16 memory placements, and
the same number of shapes on every layer under the top's ``rse_tile`` cell
as in the tile's GDS. The final GDS of the top holds every standard cell
and via that both levels use twice over, because the merge adds the tile's
copy to the top's cell of the same name. The hand-off GDS replaces each
doubled cell with the tile's copy. The check passes on the hand-off GDS of
layout-r14-1, with 16,562,358 shapes on 35 layers under the top's
``rse_tile`` cell and in the tile's GDS. It was seen to fail on the final
GDS as the layout flow writes it on an earlier build, and a release run
does not repeat that.

Pins
----

Signal pins lie on three edges. The supply pins cover the whole outline.
The positions are those of the abstract of layout-r14-1, and every pin
keeps the edge and layer that it had in release 1.0.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Position
   * - West
     - M4
     - ``atom_in_*`` and ``force_out_*``, 260 pins
     - y = 86 to 139 um, beside the logic band
   * - South
     - M5
     - AXI4-Lite, ``irq``, ``clk``, ``axi_clk``, ``rst_n`` and
       ``axi_rst_n``, 111 pins
     - x = 301 to 373 um in the central gap, with ``clk`` at 337.2 um
       and ``axi_clk`` at 337.5 um
   * - North
     - M5
     - ``scan_en``, ``scan_in[105:0]`` and ``scan_out[105:0]``, 213 pins
     - x = 43 to 647 um
   * - Whole outline
     - M9
     - ``VDD`` and ``VSS`` on 124 straps each, 1.6 um wide at a 5.4 um
       pitch per rail
     - \-

Place the unit that feeds the streams to the west of the block, and bring
the register bus and the clock spine in from the south.

Clocks
------

``clk`` runs at 709 ps. ``axi_clk`` must be ``clk`` divided by two in the
chip's clock generator, with its rising edges on every other rising edge of
``clk``. The block times every path between the two clocks as synchronous,
so any phase error between the two clock pins counts against the block's
uncertainty. That is 20 ps for setup on ``clk``, 40 ps for setup on
``axi_clk`` and 10 ps for hold on each. The uncertainty covers the jitter
of your clock source and the phase error between the pins together, so
their sum must stay within 10 ps on hold and within the setup figure of the
capturing clock.

.. list-table:: Insertion delay from the clock pin, midway readings (layout-r14-1)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink
     - Skew
     - Port registers
   * - ``clk``
     - SS
     - 567.0 ps
     - 636.9 ps
     - 69.9 ps
     - 602.9 to 623.1 ps
   * - ``clk``
     - TT
     - 439.8 ps
     - 492.3 ps
     - 52.5 ps
     - 463.0 to 477.1 ps
   * - ``clk``
     - FF
     - 364.5 ps
     - 414.2 ps
     - 49.7 ps
     - 382.8 to 402.3 ps
   * - ``axi_clk``
     - SS
     - 602.4 ps
     - 628.9 ps
     - 26.5 ps
     - 615.7 to 628.9 ps
   * - ``axi_clk``
     - TT
     - 443.9 ps
     - 463.5 ps
     - 19.6 ps
     - 458.2 to 463.5 ps
   * - ``axi_clk``
     - FF
     - 352.5 ps
     - 369.7 ps
     - 17.2 ps
     - 364.4 to 369.7 ps

The readings lie midway between the early and the late arrival under the 5%
OCV derates, from flat timing of the routed top with the routed tile in all
twelve places. ``clock_latency.txt`` gives each group (top flops, SRAMs,
each tile, port registers) with its minimum, mean and maximum, and the
earliest early and latest late arrival. It also gives the largest skew over
the 5,162 paths between ``clk`` and ``axi_clk``, which is 40.4 ps at SS,
25.1 ps at TT and 42.1 ps at FF in layout-r14-1.

The top's constraints hold every clock-path transition to 60 ps in both
modes, as the tile's constraints do. The top's clock tree check reads every
pin of the tree at each corner.

.. list-table:: Worst clock-path transition in the top, both modes (layout-r14-1)
   :header-rows: 1

   * - Corner
     - Worst transition
     - Pin
   * - SS
     - 48.9 ps
     - ``u_interconnect.u_return_network.g_bus[1].u_bus.held_bank[5][4]$_DFFE_PP_/CLK``
   * - TT
     - 37.6 ps
     - ``clkbuf_leaf_422_clk/A``
   * - FF
     - 34.6 ps
     - ``clkbuf_leaf_422_clk/A``

The tile's own sign-off in signoff-r14-1 reads 39.8 ps as the worst
transition on the tile's clock pins at TT, against the same 60 ps.

The registers on port paths are held between 600 and 650 ps at SS. That
window assumes that the units beside the block, the network interface on the
streams and the unit on the register bus, have their own registers balanced
to 650 ps on the chip's clock spine. A neighbor on a much earlier tree
launches too soon for the block's hold checks, and one on a much later tree
eats into the setup budget of the port. Balance the neighbors' port
registers to the block's window, and time the ports with the hand-off
constraints or with the Liberty models, which both include the block's
latency.

In scan shift mode, drive both clock pins with the same 10 ns tester clock.

Constraints
-----------

The project's own constraints place each port budget against the clock
arrival at the port register nearest the mean, which they measure on the
built tree with Tcl procedures of the sign-off command. You do not have
those, so the hand-off constraints carry every port delay as a plain number
from the clock edge at the block's pin. They are written for each corner,
because the arrival differs between corners. The budgets are 284 ps outside
the block for the streams and the scan ports, 710 ps for AXI4-Lite and
``irq``, and 2.0 ns for every port in shift mode.

.. list-table:: Clock arrival that the port delays assume (layout-r14-1)
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Early
     - Late
   * - SS
     - ``clk``
     - ``u_interconnect.u_return_network.g_bus[0].u_bus.bus_force[71]$_DFF_P_``
     - 556.2 ps
     - 634.2 ps
   * - SS
     - ``axi_clk``
     - ``u_axi_regs.count_word[18][15]$_SDFFE_PP0P_``
     - 568.8 ps
     - 648.2 ps
   * - TT
     - ``clk``
     - ``u_interconnect.u_atom_network.g_tile[9].u_queue.storage[0][94]$_DFFE_PP_``
     - 429.4 ps
     - 489.9 ps
   * - TT
     - ``axi_clk``
     - ``u_axi_regs.count_word[11][24]$_SDFFE_PP0P_``
     - 419.9 ps
     - 477.3 ps
   * - FF
     - ``clk``
     - ``u_interconnect.u_sequencer.u_scan.pair_first[84]$_DFFE_PP_``
     - 361.0 ps
     - 411.2 ps
   * - FF
     - ``axi_clk``
     - ``u_axi_regs.count_word[19][16]$_SDFFE_PP0P_``
     - 334.5 ps
     - 378.2 ps

An input's setup delay is its budget plus the late arrival, and its hold
delay the budget plus the early arrival. An output's setup delay is its
budget less the early arrival, and its hold delay the budget less the late
arrival. The project's timing also gives an output the common clock path
that its launching register shares with the reference register, so each
output number carries that credit of its worst path (up to 72.4 ps at SS,
46.1 ps at TT and 43.4 ps at FF in layout-r14-1), and the header of each
file states it.
Both modes use the same arrivals.

``make handoff`` holds each hand-off file to plain SDC. Every command must
be one of the standard constraint commands, every bracket one of the object
queries, and no line may substitute a variable or name a file. The file is
then read in a timing session that refuses ``source`` and fails if the file
defines a procedure, so no root access or private mount is needed. That
session compares every port's worst setup and hold slack with the slack
under the project's constraints, to 0.01 ps. In layout-r14-1 all 1,148
timed port slacks of the 582 signal ports agree in both modes at SS, TT and
FF, with a largest gap of 0.0005 ps. On every run, ``make handoff`` also
reads a copy of the SS file with one added line that sources a file, and
fails unless both the plain SDC reading and the timing session refuse it.
Regenerate the files whenever the layout changes, because the arrivals come
from it.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register block. Both are
active low and may be driven asynchronously, because each passes through a
two-flop synchronizer in its own domain. Every flop resets synchronously,
so the clocks must run while a reset is low.

Hold each reset low for at least 16 cycles of its own clock. A reset takes
hold at most 8 cycles of its own clock after its pin falls, and its logic
leaves reset at most 8 cycles after the pin rises. The two resets can be
asserted and released in any order. After ``rst_n`` is released, the core
clears its force banks for 256 cycles. Wait for ``STATUS.READY`` before you
load atoms or start a run.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_n``
     - The core stops and the transfers in flight are lost. A run not yet
       done shows as ABORTED. The atom banks keep every record taken before
       the reset takes hold, the load restarts at slot 0, and the AXI
       registers keep their values.
   * - ``axi_rst_n``
     - Every register and W1C bit returns to its reset value and a pending
       start is dropped. A run already taken goes on and unloads, and
       reports neither DONE nor ABORTED.

The interface description, sections Resets and Collisions, gives the full
outcome of each reset and of requests that meet one.

Scan
----

The block has 106 chains on ``scan_in[105:0]`` and ``scan_out[105:0]``.
Each chain is clocked by one clock only and has a register beside each of
its two pins, so it is two flops longer than the flops stitched into it.

.. list-table:: Scan chains (layout-r14-1)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops from ``scan_in`` to ``scan_out``
   * - 0 to 95, chain ``c`` of tile ``t`` on bit ``8 t + c``
     - ``clk``
     - 1,576 or 1,577
   * - 96 to 99
     - ``clk``
     - 1,935
   * - 100 to 103
     - ``clk``
     - 1,934
   * - 104
     - ``axi_clk``
     - 616
   * - 105
     - ``axi_clk``
     - 615

To shift, hold ``scan_en`` high and drive both clock pins with the same
10 ns tester clock. Shift for the longest chain, 1,935 cycles, to load or
unload every chain. ``scan_en`` is also the test enable of every clock gate,
so all gated clocks run during shift, and it is buffered inside the block. A
chain may invert from ``scan_in`` to ``scan_out``, because the scan flops give
only an inverted output. The trace of ``make scan-top`` gives each chain's
polarity. Hold ``scan_en`` low in functional mode, where ``scan_out`` has no
meaning. Only the shift itself is timed in shift mode.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the M9 straps of the top, above
its M8 mesh. Connect each rail at bump sites no more than 45 um apart. The
block's IR analysis feeds each rail at modelled sites on the M9 straps,
43.2 um apart (flow/top/bump_sites.py writes them from the placed
floorplan). In layout-r14-1 the 160 VDD sites stand in 16 columns and 10
rows from (7.68, 22.67) um, and the last column is 19.05 um from the east
edge. The 160 VSS sites stand in 16 columns and 10 rows, offset from the
VDD sites by 19.0 um in x and 21.6 um in y, except that the last column
stands on the easternmost VSS strap, 13.6 um east of the last VDD column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Workload power of the block at TT
     - 274.8 mW
     - release-1.4
   * - Workload power of a tile at TT
     - 9.46 mW in the tile's own run
     - signoff-r14-1
   * - Current per rail at TT, 0.70 V
     - 0.39 A, the block's workload power over the supply
     - release-1.4
   * - Static drop share of the block
     - 2% per rail, 0.5% inside a tile and 1.5% in the top
     - specification
   * - Static drop in the top
     - VDD 1.19% and VSS 1.25%
     - release-1.4
   * - Static drop in a tile
     - VDD 0.21% and VSS 0.20%
     - signoff-r14-1

The drops are counted from the bump sites, so any drop in the chip's grid
above the block adds to them. The top's analysis feeds each tile's current
in at the middle of its pins.

The block's power counts each SRAM twice over. Sign-off times the SRAM by
its own typical view, which draws about 3.95 mW an instance on the
workload, 3.80 mW of it the clock pin's energy on every edge whether the
SRAM is enabled or not, and then adds the 3 mW that its configuration sets
for each SRAM in the drop analysis. Of the block's 274.8 mW on the
workload, the twelve tiles draw 113.5 mW, the 16 SRAMs 63.2 mW by their
view and 48.0 mW more by the added figure, and the top's own logic 50.0 mW
(power-r14-1). The SRAMs so count about 111 mW, not 3 mW each. For
the chip's budget take the SRAMs at their view's 63.2 mW: the block's
figure holds 48.0 mW more than the design draws.

A tile's power depends on the share of candidate pairs inside the cutoff,
because the pair pipeline's registers load only for those pairs. About 4%
of the pairs of the sign-off workload lie inside, and about 15% would with
cells as wide as the cutoff, so a workload with a larger share draws more
than the table gives. ``make power-points`` gives the power and drop of both
levels on the workload, with cells as wide as the cutoff and at the peak.
The figures on the workload come from release-1.4, and the other two
points from power-r14-1:

.. list-table::
   :header-rows: 1

   * - Point
     - Pairs inside
     - Tile
     - Block
     - Drop, top, VDD and VSS
   * - workload
     - 3.84%
     - 9.46 mW
     - 274.8 mW
     - 1.19% and 1.25%
   * - cells as wide as the cutoff
     - 15.40%
     - 11.91 mW
     - 303.5 mW
     - \-
   * - peak, every pair inside, no zero exponential
     - 100%
     - 31.86 mW
     - 543.5 mW
     - 1.21% and 1.26%

Plan the chip's grid for the peak. The block counts each tile at its own
power on the same case, and the tile's own drop at the peak is 0.24% (VDD)
and 0.24% (VSS).

Timing models
-------------

The Liberty models come in two steps. The layout tool extracts a model of
each level from the routed, extracted layout, one corner in a session of its
own, from the functional constraints without the driving cell. Each model is
then timed as you will time it, under the hand-off constraints of each mode
and corner, and compared port by port with the layout timed flat: the
top's model in a shell netlist against the routed top with the routed tile
linked under it, and the tile's model inside the routed top against the
same flat session at each of the twelve instances. Each setup, hold and
clock-to-output arc of the hand-off model is then offset by its gap, the
worst over both modes and all instances, and the file's header says so.
The offsets of every pin are listed beside each model
(``rse_top_SS.offsets.tsv`` and the others).

The extracted models cannot carry three things. An NLDM pin gives its wire
as a lumped capacitance, so the driver outside sees more load than the
routed wire's resistance lets it see. On release 1.0's layout, the hand-off
driving cell took 23.5 ps into the model's pin at ``s_axi_wdata[0]`` and
15.8 ps into the wire. In layout-r14-1 this makes the extracted model's hold
optimistic by up to 9.1 ps at SS on the stream inputs and 8.0 ps on the AXI
inputs. The reset pins are bounded by a maximum delay that ignores the clock
latency, which the model's setup arcs include. The tile's pins show the same
shielding inside the top, up to 11.5 ps on the configuration inputs. Two
effects that made release 1.0's comparison look worse are not model errors.
Your STA applies the constraints' early and late derate to the model's
clock-to-output arcs, and adds each output pin's own capacitance (up to
32.0 fF in layout-r14-1) to your load, so the tables must be read with
both. Together they account for the 41 to 112 ps of release 1.0's notes.

The bar is the specification's: at every port or pin, arc, corner and mode,
a hand-off model may be optimistic against the timed layout by at most
1 ps, and pessimistic by at most 5% of the arc or 20 ps, whichever is
larger. ``make handoff`` fails where one arc misses, and it shows on every
run that a copy of the SS top model with one arc shortened by 5 ps fails.
``port_timing_top.rst`` and ``port_timing_tile.rst`` give the figures of
each interface and corner. Their worst cases are these
(layout-r14-1):

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Extracted, worst optimism
     - Hand-off, worst optimism
     - Hand-off, worst pessimism
   * - top
     - SS
     - 581.4 ps (resets), 9.1 ps (stream hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - TT
     - 442.5 ps (resets), 6.7 ps (stream hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - FF
     - 371.5 ps (resets), 5.6 ps (stream hold)
     - 0.0 ps
     - 0.1 ps (stream hold, AXI setup)
   * - tile
     - SS
     - 11.5 ps (configuration hold)
     - 0.0 ps
     - 12.2 ps (configuration hold)
   * - tile
     - TT
     - 10.1 ps (configuration hold)
     - 0.0 ps
     - 12.7 ps (configuration setup)
   * - tile
     - FF
     - 8.6 ps (configuration hold)
     - 0.0 ps
     - 11.6 ps (configuration setup)

Interface by interface, the gaps are these. Each cell gives the worst
optimism and the worst pessimism over the ports or pins of the interface
and both modes, in ps, and 0.0 means that no arc of that side was found.
The extracted columns show the models before their arcs were set. The
tables come from the slack tables of layout-r14-1, read by
``scripts/handoff/port_timing.py``.

.. list-table:: The top (layout-r14-1), worst optimism / pessimism in ps
   :header-rows: 1

   * - Interface
     - Arc
     - SS, extracted
     - SS, hand-off
     - TT, extracted
     - TT, hand-off
     - FF, extracted
     - FF, hand-off
   * - Stream inputs
     - hold
     - 9.1 / 0.0
     - 0.0 / 0.0
     - 6.7 / 0.0
     - 0.0 / 0.0
     - 5.6 / 0.1
     - 0.0 / 0.1
   * - Stream inputs
     - setup
     - 0.0 / 9.8
     - 0.0 / 0.0
     - 0.0 / 7.8
     - 0.0 / 0.0
     - 0.0 / 6.3
     - 0.0 / 0.0
   * - Stream outputs
     - earliest clock to output
     - 0.0 / 1.0
     - 0.0 / 0.0
     - 0.0 / 0.8
     - 0.0 / 0.0
     - 0.0 / 0.6
     - 0.0 / 0.0
   * - Stream outputs
     - latest clock to output
     - 0.0 / 1.0
     - 0.0 / 0.0
     - 0.1 / 0.6
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - AXI inputs
     - hold
     - 8.0 / 0.0
     - 0.0 / 0.0
     - 6.2 / 0.0
     - 0.0 / 0.0
     - 5.2 / 0.0
     - 0.0 / 0.0
   * - AXI inputs
     - setup
     - 0.0 / 9.3
     - 0.0 / 0.0
     - 0.0 / 6.9
     - 0.0 / 0.0
     - 0.0 / 5.7
     - 0.0 / 0.1
   * - AXI outputs
     - earliest clock to output
     - 0.0 / 1.0
     - 0.0 / 0.0
     - 0.0 / 0.7
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - AXI outputs
     - latest clock to output
     - 0.4 / 0.5
     - 0.0 / 0.0
     - 0.2 / 0.5
     - 0.0 / 0.0
     - 0.0 / 0.2
     - 0.0 / 0.0
   * - Scan inputs
     - hold
     - 0.8 / 0.0
     - 0.0 / 0.0
     - 0.7 / 0.0
     - 0.0 / 0.0
     - 0.7 / 0.0
     - 0.0 / 0.0
   * - Scan inputs
     - setup
     - 0.0 / 0.7
     - 0.0 / 0.0
     - 0.0 / 0.6
     - 0.0 / 0.0
     - 0.0 / 0.8
     - 0.0 / 0.0
   * - Scan outputs
     - earliest clock to output
     - 0.0 / 0.9
     - 0.0 / 0.0
     - 0.0 / 0.6
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - Scan outputs
     - latest clock to output
     - 0.0 / 0.8
     - 0.0 / 0.0
     - 0.0 / 0.4
     - 0.0 / 0.0
     - 0.0 / 0.4
     - 0.0 / 0.0
   * - Reset inputs
     - setup
     - 581.4 / 0.0
     - 0.0 / 0.0
     - 442.5 / 0.0
     - 0.0 / 0.0
     - 371.5 / 0.0
     - 0.0 / 0.0

.. list-table:: The tile, at its pins in all twelve instances (layout-r14-1), worst optimism / pessimism in ps
   :header-rows: 1

   * - Interface
     - Arc
     - SS, extracted
     - SS, hand-off
     - TT, extracted
     - TT, hand-off
     - FF, extracted
     - FF, hand-off
   * - Atom record inputs
     - hold
     - 0.4 / 3.1
     - 0.0 / 2.7
     - 0.8 / 2.9
     - 0.0 / 3.2
     - 1.2 / 2.7
     - 0.0 / 3.7
   * - Atom record inputs
     - setup
     - 2.6 / 0.1
     - 0.0 / 2.4
     - 2.6 / 0.7
     - 0.0 / 3.0
     - 2.4 / 1.2
     - 0.0 / 3.5
   * - Configuration inputs
     - hold
     - 11.5 / 2.9
     - 0.0 / 12.2
     - 10.1 / 2.7
     - 0.0 / 11.3
     - 8.6 / 2.8
     - 0.0 / 10.4
   * - Configuration inputs
     - setup
     - 2.7 / 12.9
     - 0.0 / 12.0
     - 2.5 / 11.9
     - 0.0 / 12.7
     - 2.6 / 10.2
     - 0.0 / 11.6
   * - Force return inputs
     - hold
     - 0.0 / 2.8
     - 0.0 / 1.1
     - 0.0 / 2.6
     - 0.0 / 1.3
     - 0.0 / 2.4
     - 0.0 / 1.3
   * - Force return inputs
     - setup
     - 2.2 / 0.0
     - 0.0 / 0.6
     - 2.2 / 0.0
     - 0.0 / 1.1
     - 2.0 / 0.0
     - 0.0 / 1.2
   * - Force return outputs
     - earliest clock to output
     - 3.5 / 0.0
     - 0.0 / 1.6
     - 3.5 / 0.0
     - 0.0 / 1.9
     - 3.2 / 0.7
     - 0.0 / 2.7
   * - Force return outputs
     - latest clock to output
     - 0.0 / 5.5
     - 0.0 / 3.1
     - 0.0 / 4.3
     - 0.0 / 2.4
     - 0.7 / 3.8
     - 0.0 / 3.1
   * - Handshake outputs
     - earliest clock to output
     - 3.6 / 0.0
     - 0.0 / 1.4
     - 3.0 / 0.0
     - 0.0 / 1.7
     - 2.4 / 0.0
     - 0.0 / 1.5
   * - Handshake outputs
     - latest clock to output
     - 0.0 / 4.3
     - 0.0 / 1.6
     - 0.0 / 3.8
     - 0.0 / 1.5
     - 0.0 / 2.7
     - 0.0 / 1.3
   * - Scan inputs
     - hold
     - 0.0 / 2.8
     - 0.0 / 1.3
     - 0.0 / 2.6
     - 0.0 / 1.5
     - 0.0 / 2.4
     - 0.0 / 1.5
   * - Scan inputs
     - setup
     - 2.3 / 0.0
     - 0.0 / 0.8
     - 2.3 / 0.0
     - 0.0 / 1.5
     - 2.1 / 0.0
     - 0.0 / 1.4
   * - Scan outputs
     - earliest clock to output
     - 3.1 / 0.0
     - 0.0 / 1.5
     - 2.7 / 0.0
     - 0.0 / 1.5
     - 2.3 / 0.0
     - 0.0 / 1.4
   * - Scan outputs
     - latest clock to output
     - 0.0 / 4.2
     - 0.0 / 1.7
     - 0.0 / 4.2
     - 0.0 / 2.2
     - 0.0 / 3.0
     - 0.0 / 1.8
   * - Reset inputs
     - hold
     - 0.0 / 2.5
     - 0.0 / 1.0
     - 0.0 / 2.5
     - 0.0 / 1.4
     - 0.0 / 2.3
     - 0.0 / 1.4
   * - Reset inputs
     - setup
     - 2.2 / 0.0
     - 0.0 / 0.7
     - 2.1 / 0.0
     - 0.0 / 1.0
     - 2.0 / 0.0
     - 0.0 / 1.0

The offsets hold for the hand-off constraints' driving cell (BUFx4) and
5 fF load. A driver that shields differently moves the input arcs by a few
picoseconds, so keep your own margin there or time the block's netlist and
SPEF. The reset pins' setup arcs suit the latency-free maximum delay of the
hand-off constraints only. The paths into and out of the SRAMs rest on the
memory's typical view, which every corner uses with a derate of 0.90 and
1.10 in place of 0.95 and 1.05, and are estimates.

What sign-off did not check
---------------------------

* DRC runs on sampled windows, 36 of the tile's 165 and 612 of the top's
  3,060 in each run.
* The SRAMs have no layout. They enter DRC and LVS as their LEF pins, and
  their timing and power rest on a typical view.
* The top's LVS traces the tiles to their pins, and leaves their insides to
  the tile's own run.
* The drop analysis feeds each tile's current in at the middle of its pins.
* Sign-off reads the hand-off GDS, in which each standard cell and via that
  both levels use stands once. The final GDS of the layout flow, which holds
  them twice, is not delivered.
* The hand-off constraints and the timing models were checked at the ports
  and tile pins only, as above, by the project's own scripts. The clock
  latency report comes from the project's flat timing, not from sign-off.

Sign-off state
--------------

The whole sign-off of the release 1.4 layouts in the release run
(release-1.4) gives SIGNOFF PASS for the tile (28 checks) and for the top
(30 checks) under the release bars, with every main figure within 2% of
the record. Each run covers both modes, and the top's run times each tile
by the hand-off tile model.

The views of release 1.4 were written in layout-r14-1 from the routed
layouts that release-1.4 signs off. The tile's sign-off report lists the
routed DEF whose checksum ``VIEWS.rst`` gives (8032205563574878), and the
top's report lists the same checksum for the top's routed DEF, whose
checksum in ``VIEWS.rst`` is 15e68c0f56823848. If you rebuild the views,
compare these checksums again before you take them, because the views are
only as signed off as the layout that they were written from.
