Solvang-RSE integration notes
=============================

Solvang-RSE is delivered as one ASAP7 hard macro, ``rse_top``, of 674.73 by
449.82 um. It holds twelve ``rse_tile`` partitions in two rows at the north,
a logic band below them and a row of sixteen ``fakeram_256x128`` memories.
The chip holds eight instances, and each one serves its own subdomain of up
to 2,048 atoms. The ports and registers are described in the Solvang-RSE
interface description, and the design and its budgets in the specification.

These notes describe release 1.3. Its RTL is that of release 1.2, and the
block was floorplanned again: the tile is narrower and taller at 100.44 by
140.13 um (was 103.518 by 135.81 um), and the logic band under the tile
array is 65.84 um high (was 86.90 um), so the block shrank to 674.73 by
449.82 um (303,507 um2, was 693.36 by 462.24 um and 320,498 um2). The
ports, the registers, the timing budgets and the behaviour at the ports are
those of release 1.2, and every pin stays on its edge and layer. The pins
moved with the smaller outline, and the clock arrivals and so the hand-off
port delays changed. The scan chains were traced again on the new netlists
and have the lengths of release 1.2. Every view was written again from the
new layouts, so take all of them from release 1.3 together. Release 1.2
stays buildable from commit 3f8f79d.

These notes are written for you as the integrator, who works from the
hand-off views alone. Each figure names the run record under runs/ that
made it: layout-r13-1 for the layouts and the views, signoff-r13-1 for
the whole sign-off of each level, and power-r13-1 for the power points.
The release run of release 1.3, ``make signoff SIGNOFF_FLAGS=--release`` as
the first command in a clean clone with an empty build folder
(release-1.3), built both levels again with the same routed layouts, wrote
the views with ``make handoff``, ran the project's checks and gave SIGNOFF
PASS for each level under the release bars.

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
the top's GDS and the tile's own GDS with KLayout and requires 12 tile and
16 memory placements and the same number of shapes on every layer under the
top's ``rse_tile`` cell as in the tile's GDS. The final GDS of the top holds
every standard cell and via that both levels use twice over, because the
merge adds the tile's copy to the top's cell of the same name. The hand-off
GDS replaces each doubled cell with the tile's copy. The check passes on the
hand-off GDS of layout-r13-1, with 16,443,614 shapes on 35 layers under the
top's ``rse_tile`` cell and in the tile's GDS. It was seen to fail on the
final GDS as the layout flow writes it on an earlier build, and a release
run does not repeat that.

Pins
----

Signal pins lie on three edges. The supply pins cover the whole outline.
The positions are those of the abstract of layout-r13-1, and every pin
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
     - y = 86 to 142 um, beside the logic band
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

.. list-table:: Insertion delay from the clock pin, midway readings (layout-r13-1)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink
     - Skew
     - Port registers
   * - ``clk``
     - SS
     - 579.3 ps
     - 633.0 ps
     - 53.7 ps
     - 602.3 to 625.6 ps
   * - ``clk``
     - TT
     - 440.9 ps
     - 486.1 ps
     - 45.2 ps
     - 458.6 to 480.9 ps
   * - ``clk``
     - FF
     - 362.4 ps
     - 406.4 ps
     - 44.0 ps
     - 376.3 to 402.2 ps
   * - ``axi_clk``
     - SS
     - 597.0 ps
     - 624.3 ps
     - 27.3 ps
     - 616.9 to 624.3 ps
   * - ``axi_clk``
     - TT
     - 446.0 ps
     - 465.5 ps
     - 19.5 ps
     - 460.5 to 465.5 ps
   * - ``axi_clk``
     - FF
     - 360.3 ps
     - 375.7 ps
     - 15.4 ps
     - 371.6 to 375.7 ps

The readings lie midway between the early and the late arrival under the 5%
OCV derates, from flat timing of the routed top with the routed tile in all
twelve places. ``clock_latency.txt`` gives each group (top flops, SRAMs,
each tile, port registers) with its minimum, mean and maximum, and the
earliest early and latest late arrival. It also gives the largest skew over
the 5,186 paths between ``clk`` and ``axi_clk``, which is 22.1 ps at SS,
21.0 ps at TT and 32.2 ps at FF in layout-r13-1.

The top's constraints hold every clock-path transition to 60 ps in both
modes, as the tile's constraints do. The top's clock tree check reads every
pin of the tree at each corner.

.. list-table:: Worst clock-path transition in the top, both modes (layout-r13-1)
   :header-rows: 1

   * - Corner
     - Worst transition
     - Pin
   * - SS
     - 49.5 ps
     - ``clkbuf_2_3_0_u_core_ctrl__1063_/A``
   * - TT
     - 40.8 ps
     - ``clkbuf_2_3_0_u_core_ctrl__1063_/A``
   * - FF
     - 37.5 ps
     - ``clkbuf_2_3_0_u_core_ctrl__1063_/A``

The tile's own sign-off in signoff-r13-1 reads 37.1 ps as the worst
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

.. list-table:: Clock arrival that the port delays assume (layout-r13-1)
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Early
     - Late
   * - SS
     - ``clk``
     - ``g_column[2].alpha[5]$_DFF_P_``
     - 561.5 ps
     - 641.0 ps
   * - SS
     - ``axi_clk``
     - ``u_axi_regs.count_word[18][15]$_SDFFE_PP0P_``
     - 564.8 ps
     - 644.0 ps
   * - TT
     - ``clk``
     - ``u_interconnect.u_sequencer.g_walker[0].u_walker.request_slot[9]$_DFFE_PP_``
     - 433.8 ps
     - 493.0 ps
   * - TT
     - ``axi_clk``
     - ``u_axi_regs.count_word[17][4]$_SDFFE_PP0P_``
     - 422.1 ps
     - 480.3 ps
   * - FF
     - ``clk``
     - ``g_column[3].ewald_k[5]$_DFF_P_``
     - 363.3 ps
     - 413.3 ps
   * - FF
     - ``axi_clk``
     - ``u_axi_regs.count_word[1][9]$_SDFFE_PP0P_``
     - 341.5 ps
     - 387.2 ps

An input's setup delay is its budget plus the late arrival, and its hold
delay the budget plus the early arrival. An output's setup delay is its
budget less the early arrival, and its hold delay the budget less the late
arrival. The project's timing also gives an output the common clock path
that its launching register shares with the reference register, so each
output number carries that credit of its worst path (up to 78.9 ps at SS,
51.2 ps at TT and 39.7 ps at FF in layout-r13-1), and the header of each
file states it.
Both modes use the same arrivals.

``make handoff`` holds each hand-off file to plain SDC. Every command must
be one of the standard constraint commands, every bracket one of the object
queries, and no line may substitute a variable or name a file. The file is
then read in a timing session that refuses ``source`` and fails if the file
defines a procedure, so no root access or private mount is needed. That
session compares every port's worst setup and hold slack with the slack
under the project's constraints, to 0.01 ps. In layout-r13-1 all 1,148
timed port slacks of the 582 signal ports agree in both modes at SS, TT and
FF, with a largest gap of 0.0010 ps. On every run, ``make handoff`` also
reads a copy of the SS file with one added line that sources a file, and
fails unless both the plain SDC reading and the timing session refuse it.
Regenerate the files whenever the layout changes, because the arrivals come
from it. The files of release 1.2 do not suit the release 1.3 layout.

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
       done shows as ABORTED. The atom banks keep their records, the load
       restarts at slot 0, and the AXI registers keep their values.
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
The chains have the lengths of release 1.2, because the RTL, and with it
the tile's 12,596 flops, did not change.

.. list-table:: Scan chains (layout-r13-1)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops from ``scan_in`` to ``scan_out``
   * - 0 to 95, chain ``c`` of tile ``t`` on bit ``8 t + c``
     - ``clk``
     - 1,576 or 1,577
   * - 96 and 97
     - ``clk``
     - 1,935
   * - 98 to 103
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
floorplan). In layout-r13-1 the 160 VDD sites stand in 16 columns and 10
rows from (7.68, 22.67) um, and the last column is 19.05 um from the east
edge. The 160 VSS sites stand in 16 columns and 10 rows, offset from the
VDD sites by 19.0 um in x and 21.6 um in y, except that the last column
stands on the easternmost VSS strap, 13.6 um east of the last VDD column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Workload power at TT
     - 278.3 mW for the block and 9.77 mW in the tile's own run
     - signoff-r13-1
   * - Current per rail at TT, 0.70 V
     - 0.40 A, the workload power over the supply
     - signoff-r13-1
   * - Static drop share of the block
     - 2% per rail, 0.5% inside a tile and 1.5% in the top
     - specification
   * - Static drop in the block
     - VDD 1.19% and VSS 1.14% in the top, VDD 0.26% and VSS 0.18% in a
       tile
     - signoff-r13-1

The drops are counted from the bump sites, so any drop in the chip's grid
above the block adds to them. The top's analysis feeds each tile's current
in at the middle of its pins.

The block's power counts each SRAM twice over. Sign-off times the SRAM by
its own typical view, which draws about 3.95 mW an instance on the
workload, 3.80 mW of it the clock pin's energy on every edge whether the
SRAM is enabled or not, and then adds the 3 mW that its configuration sets
for each SRAM in the drop analysis. Of the block's 278.3 mW on the
workload, the twelve tiles draw 117.3 mW, the 16 SRAMs 63.2 mW by their
view and 48.0 mW more by the added figure, and the top's own logic 49.8 mW
(signoff-r13-1). The SRAMs so count about 111 mW, not 3 mW each. For
the chip's budget take the SRAMs at their view's 63.2 mW: the block's
figure holds 48.0 mW more than the design draws.

A tile's power depends on the share of candidate pairs inside the cutoff,
because the pair pipeline's registers load only for those pairs. About 4%
of the pairs of the sign-off workload lie inside, and about 15% would with
cells as wide as the cutoff, so a workload with a larger share draws more
than the table gives. ``make power-points`` gives the power and drop of both
levels on the workload, with cells as wide as the cutoff and at the peak
(power-r13-1):

.. list-table::
   :header-rows: 1

   * - Point
     - Pairs inside
     - Tile
     - Block
     - Drop, top, VDD and VSS
   * - workload
     - 3.84%
     - 9.77 mW
     - 278.3 mW
     - 1.19% and 1.14%
   * - cells as wide as the cutoff
     - 15.40%
     - 12.14 mW
     - 306.1 mW
     - \-
   * - peak, every pair inside, no zero exponential
     - 100%
     - 31.51 mW
     - 539.2 mW
     - 1.19% and 1.15%

Plan the chip's grid for the peak. The block counts each tile at its own
power on the same case, and the tile's own drop at the peak is 0.26% (VDD)
and 0.18% (VSS).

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
15.8 ps into the wire. In layout-r13-1 this makes the extracted model's hold
optimistic by up to 8.0 ps at SS on the stream inputs and 6.7 ps on the AXI
inputs. The reset pins are bounded by a maximum delay that ignores the clock
latency, which the model's setup arcs include. The tile's pins show the same
shielding inside the top, up to 15.2 ps on the configuration inputs. Two
effects that made release 1.0's comparison look worse are not model errors.
Your STA applies the constraints' early and late derate to the model's
clock-to-output arcs, and adds each output pin's own capacitance (up to
22.1 fF in layout-r13-1) to your load, so the tables must be read with
both. Together they account for the 41 to 112 ps of release 1.0's notes.

The bar is the specification's: at every port or pin, arc, corner and mode,
a hand-off model may be optimistic against the timed layout by at most
1 ps, and pessimistic by at most 5% of the arc or 20 ps, whichever is
larger. ``make handoff`` fails where one arc misses, and it shows on every
run that a copy of the SS top model with one arc shortened by 5 ps fails.
``port_timing_top.rst`` and ``port_timing_tile.rst`` give the figures of
each interface and corner. Their worst cases were these
(layout-r13-1):

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Extracted, worst optimism
     - Hand-off, worst optimism
     - Hand-off, worst pessimism
   * - top
     - SS
     - 577.1 ps (resets), 8.0 ps (stream hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - TT
     - 441.5 ps (resets), 5.8 ps (stream hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - FF
     - 370.7 ps (resets), 5.0 ps (stream hold)
     - 0.0 ps
     - 0.1 ps (AXI setup)
   * - tile
     - SS
     - 15.2 ps (configuration hold)
     - 0.0 ps
     - 13.7 ps (configuration hold and setup)
   * - tile
     - TT
     - 13.1 ps (configuration hold)
     - 0.0 ps
     - 14.8 ps (configuration setup)
   * - tile
     - FF
     - 10.8 ps (configuration hold)
     - 0.0 ps
     - 12.6 ps (configuration setup)

Interface by interface, the gaps are these. Each cell gives the worst
optimism and the worst pessimism over the ports or pins of the interface
and both modes, in ps, and 0.0 means that no arc of that side was found.
The extracted columns show the models before their arcs were set. The
tables come from the slack tables of layout-r13-1, read by
``scripts/handoff/port_timing.py``.

.. list-table:: The top (layout-r13-1), worst optimism / pessimism in ps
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
     - 8.0 / 0.0
     - 0.0 / 0.0
     - 5.8 / 0.0
     - 0.0 / 0.0
     - 5.0 / 0.0
     - 0.0 / 0.0
   * - Stream inputs
     - setup
     - 0.0 / 8.7
     - 0.0 / 0.0
     - 0.0 / 6.9
     - 0.0 / 0.0
     - 0.0 / 5.6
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
     - 0.0 / 0.9
     - 0.0 / 0.0
     - 0.0 / 0.6
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - AXI inputs
     - hold
     - 6.7 / 0.0
     - 0.0 / 0.0
     - 5.6 / 0.0
     - 0.0 / 0.0
     - 4.7 / 0.0
     - 0.0 / 0.0
   * - AXI inputs
     - setup
     - 0.0 / 7.5
     - 0.0 / 0.0
     - 0.0 / 6.2
     - 0.0 / 0.0
     - 0.0 / 5.3
     - 0.0 / 0.1
   * - AXI outputs
     - earliest clock to output
     - 0.0 / 0.9
     - 0.0 / 0.0
     - 0.0 / 0.6
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - AXI outputs
     - latest clock to output
     - 0.6 / 0.4
     - 0.0 / 0.0
     - 0.5 / 0.2
     - 0.0 / 0.0
     - 0.2 / 0.4
     - 0.0 / 0.0
   * - Scan inputs
     - hold
     - 0.3 / 0.0
     - 0.0 / 0.0
     - 0.3 / 0.0
     - 0.0 / 0.0
     - 0.3 / 0.0
     - 0.0 / 0.0
   * - Scan inputs
     - setup
     - 0.0 / 0.4
     - 0.0 / 0.0
     - 0.0 / 0.4
     - 0.0 / 0.0
     - 0.0 / 0.3
     - 0.0 / 0.0
   * - Scan outputs
     - earliest clock to output
     - 0.0 / 0.9
     - 0.0 / 0.0
     - 0.0 / 0.7
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
   * - Scan outputs
     - latest clock to output
     - 0.0 / 0.8
     - 0.0 / 0.0
     - 0.0 / 0.5
     - 0.0 / 0.0
     - 0.0 / 0.4
     - 0.0 / 0.0
   * - Reset inputs
     - setup
     - 577.1 / 0.0
     - 0.0 / 0.0
     - 441.5 / 0.0
     - 0.0 / 0.0
     - 370.7 / 0.0
     - 0.0 / 0.0

.. list-table:: The tile, at its pins in all twelve instances (layout-r13-1), worst optimism / pessimism in ps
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
     - 0.6 / 3.0
     - 0.0 / 3.0
     - 0.5 / 3.0
     - 0.0 / 2.9
     - 1.0 / 2.4
     - 0.0 / 3.1
   * - Atom record inputs
     - setup
     - 2.6 / 0.2
     - 0.0 / 2.6
     - 2.7 / 0.8
     - 0.0 / 3.0
     - 2.2 / 1.4
     - 0.0 / 3.2
   * - Configuration inputs
     - hold
     - 15.2 / 2.5
     - 0.0 / 13.7
     - 13.1 / 2.7
     - 0.0 / 13.5
     - 10.8 / 2.4
     - 0.0 / 11.5
   * - Configuration inputs
     - setup
     - 2.5 / 16.4
     - 0.0 / 13.7
     - 2.5 / 14.8
     - 0.0 / 14.8
     - 2.2 / 11.8
     - 0.0 / 12.6
   * - Force return inputs
     - hold
     - 0.0 / 2.6
     - 0.0 / 1.2
     - 0.0 / 2.7
     - 0.0 / 1.7
     - 0.0 / 2.2
     - 0.0 / 1.7
   * - Force return inputs
     - setup
     - 2.3 / 0.0
     - 0.0 / 1.6
     - 2.3 / 0.0
     - 0.0 / 2.0
     - 1.9 / 0.0
     - 0.0 / 1.9
   * - Force return outputs
     - earliest clock to output
     - 3.3 / 0.0
     - 0.0 / 1.8
     - 3.3 / 0.5
     - 0.0 / 3.0
     - 2.8 / 1.3
     - 0.0 / 3.3
   * - Force return outputs
     - latest clock to output
     - 0.0 / 4.4
     - 0.0 / 2.3
     - 0.4 / 4.3
     - 0.0 / 3.4
     - 1.3 / 3.2
     - 0.0 / 3.7
   * - Handshake outputs
     - earliest clock to output
     - 3.1 / 0.0
     - 0.0 / 1.2
     - 3.3 / 0.0
     - 0.0 / 1.7
     - 2.6 / 0.0
     - 0.0 / 1.7
   * - Handshake outputs
     - latest clock to output
     - 0.0 / 3.9
     - 0.0 / 1.5
     - 0.0 / 4.0
     - 0.0 / 1.9
     - 0.0 / 2.9
     - 0.0 / 1.7
   * - Scan inputs
     - hold
     - 0.0 / 2.5
     - 0.0 / 1.2
     - 0.0 / 2.6
     - 0.0 / 2.1
     - 0.0 / 2.3
     - 0.0 / 2.2
   * - Scan inputs
     - setup
     - 2.2 / 0.0
     - 0.0 / 0.8
     - 2.3 / 0.1
     - 0.0 / 2.1
     - 2.1 / 0.1
     - 0.0 / 2.2
   * - Scan outputs
     - earliest clock to output
     - 3.0 / 0.0
     - 0.0 / 1.2
     - 2.7 / 0.0
     - 0.0 / 1.5
     - 2.4 / 0.0
     - 0.0 / 1.5
   * - Scan outputs
     - latest clock to output
     - 0.0 / 3.7
     - 0.0 / 1.4
     - 0.0 / 3.7
     - 0.0 / 1.9
     - 0.0 / 2.7
     - 0.0 / 1.6
   * - Reset inputs
     - hold
     - 0.0 / 2.0
     - 0.0 / 0.8
     - 0.0 / 2.4
     - 0.0 / 2.0
     - 0.0 / 2.1
     - 0.0 / 2.0
   * - Reset inputs
     - setup
     - 1.7 / 0.0
     - 0.0 / 1.2
     - 2.0 / 0.0
     - 0.0 / 1.3
     - 1.9 / 0.0
     - 0.0 / 1.8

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
  3,060 in each run. The draw of signoff-r13-1 and a second draw of each
  level (``--seed 7``) have checked 72 tile and 1,224 top windows of the
  release 1.3 layouts.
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

The whole sign-off of the release 1.3 layouts (signoff-r13-1) gives
SIGNOFF PASS at the tile, with 27 checks passed and the other 7 not
applicable, and at the top, with 29 checks passed and the other 5 not
applicable. Each run covers both modes, and the top's run times each tile
by the hand-off tile model. Both runs of signoff-r13-1 were made without
the release bars, so they wrote the main figures to the record instead of
comparing them with it.

The views of release 1.3 were written in layout-r13-1 from the routed
layouts that signoff-r13-1 reads. The tile's sign-off report lists the
routed DEF whose checksum ``VIEWS.rst`` gives (67bb219dabbfc983), and the
top's report lists the same checksum for the top's routed DEF, whose
checksum in ``VIEWS.rst`` is 6989e094245bcc14. If you rebuild the views,
compare these checksums again before you take them, because the views are
only as signed off as the layout that they were written from.
