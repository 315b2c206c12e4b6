Solvang-RSE integration notes
=============================

Solvang-RSE is delivered as one ASAP7 hard macro, ``rse_top``, with twelve
``rse_tile`` partitions and sixteen ``fakeram_256x128`` memories inside. The
chip holds eight instances, and each one serves its own subdomain of up to
2,048 atoms. The ports and registers are described in the Solvang-RSE
interface description, and the design and its budgets in the specification.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and gathers them
in ``build/handoff``, with the tile's views in ``build/handoff/rse_tile``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - merged layout of the top, the tiles and the memories
   * - Netlist
     - Verilog of the top after routing, with the tiles and memories as
       instances
   * - LEF
     - abstract of the top, and the tile abstract used inside it
   * - Liberty
     - timing models of the macro at SS (0.63 V, 100 C) and at FF
   * - SPEF
     - parasitics of the routed top
   * - SDC
     - ``constraints/rse_top_func.sdc`` for functional mode and
       ``constraints/rse_top_shift.sdc`` for scan shift
   * - Clock latency report
     - ``clock_latency.txt``: insertion delay of each clock from its pin to
       the top's flops, its SRAMs, each tile's flops and the port registers,
       at SS, TT and FF, from flat timing of the routed top with the routed
       tile in all twelve places

Every Liberty model is written from the routed, extracted layout, one
corner in a session of its own, from constraints without the driving cell.

The memories have a typical timing view only. Figures on paths into and out
of the SRAMs are therefore estimates, derated as the sign-off rules require
for a typical-only model.

Pins
----

The streams (``atom_in_*`` and ``force_out_*``) sit on the west edge, beside
the logic band. AXI4-Lite, ``irq``, both clocks and both resets sit in the
middle of the south edge, and the scan pins on the north edge. Place the
unit that feeds the streams to the west of the block, and bring the register
bus and the clock spine in from the south.

Clocks
------

``clk`` runs at 709 ps. ``axi_clk`` must be ``clk`` divided by two, from the
chip's clock generator, with its rising edges on every other rising edge of
``clk``. The block times every path between the two clocks as synchronous, so
any phase error between them counts against the block's uncertainty of 20 ps
on ``clk`` and 40 ps on ``axi_clk``.

Inside the block, the insertion delay from each clock pin to every flop and
SRAM is at most 650 ps, and the registers on port paths lie between 600 and
650 ps at SS. That window assumes that the network interface and the
long-range unit beside the block are balanced to 650 ps on the chip's spine.
The clock latency report gives the measured values, and the port timing of
the Liberty models includes them.

In scan shift mode, drive both clock pins with the same 10 ns tester clock.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register block. Both are
active low and may be driven asynchronously, because each passes through a
synchronizer inside. Every flop resets synchronously, so the clocks must run
while a reset is low. Hold each reset low for at least 16 cycles of its own
clock. The two resets can be released in any order.

After ``rst_n`` is released, the core clears its force banks for 256 cycles.
Wait for ``STATUS.READY`` before you load atoms or start a run. What a reset
of one domain alone does is given in the interface description, section
Resets.

Scan
----

The block has 106 chains on ``scan_in[105:0]`` and ``scan_out[105:0]``,
numbered as in the interface description, section Scan, which also gives
their lengths. Each chain is clocked by one clock only (96 tile chains and 8
top chains on ``clk``, 2 top chains on ``axi_clk``) and has a register beside
each of its two pins. The order of the top's chains comes from its layout.
Hold ``scan_en`` low in functional mode. ``scan_en`` is also the test enable
of every clock gate, so all gated clocks run during shift. It is buffered
inside the block.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on the M8 and M9 mesh of the top.
Connect each rail at bump sites no more than about 45 um apart, as the
block's IR analysis assumes. The block uses 2% static drop per rail (0.5%
inside a tile and 1.5% in the top), counted from those sites, with each SRAM
at 3 mW. Any drop in the chip's grid above the block adds to that.

Sign-off state
--------------

Both levels give SIGNOFF PASS in their whole runs, from ``make signoff`` at
commit 8b1625b. The tile (tile-signoff-3) has setup +23.7 ps at SS, hold
+5.7 ps at FF and a static drop of 0.26% and 0.21% against its 0.5% share.
The top (top-signoff-2) has setup +45.8 ps at SS and hold +5.4 ps at FF on
the tile's views, a static drop of 1.24% on VDD and 1.40% on VSS against
its 1.5% share, and 644.8 mW in the workload at TT. The flat timing of the
whole block passes in both modes, every flop and SRAM lies within 635.2 ps
of its clock pin at SS, and the port registers lie at 601.3 to 626.8 ps.
The run records in runs/ give the checks that sign-off samples or leaves
out, such as the DRC windows and the SRAMs, which have no layout.
