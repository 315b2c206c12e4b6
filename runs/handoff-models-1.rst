handoff-models-1: the timing models against the timed layout
=============================================================

The release 1.0 integration notes compared the top's Liberty models with
the timed layout by reading each table at 10 ps and 5 fF and setting the
result beside each port's timed arc. They showed the latest output up to
61.6 ps early on the streams and 111.8 ps early on AXI4-Lite at SS, part
of it not traced. This run traced the gap on the release 1.0 layout
(commit 4e0f44c's layouts, unchanged) with the scripts of commit bc53d1c,
in sessions of one corner and one mode each, and set the hand-off models
from it (``make models``).

Tracing
-------

For ``s_axi_rdata[31]``, the worst AXI output in release 1.0's table, the
latest path was read twice under the hand-off constraints at SS: once in
the routed top, and once with the extracted model in a shell netlist,
which is how a chip team's STA reads it. The two agree::

    timed layout   1.28 ^ axi_clk (in) ... 662.58 ^ u_axi_regs.s_axi_rdata[31]$_DFFE_PP_/CLK
                   19.63 fF  852.28 ^ s_axi_rdata[31] (out)
    model          1.28 ^ axi_clk (in)   19.63 fF  851.03  852.31 ^ u_model/s_axi_rdata[31] (rse_top)

The STA applies the constraints' 1.05 late derate to the model's arc,
which the model writes underated, and the port carries 19.63 fF: the 5 fF
load plus the output pin's own 14.6 fF, which stands for the wire to the
output buffer. Release 1.0's reading took neither. Port by port at SS
(``func`` mode), release 1.0's figures split as follows:

.. list-table::
   :header-rows: 1

   * - Interface, arc
     - Release 1.0 reading
     - Pin capacitance not read
     - Derate not applied
     - Extracted model in the STA session
   * - Stream outputs, latest
     - 41.0 to 61.6 ps early
     - 0.8 to 17.9 ps
     - 38.7 to 45.3 ps
     - 0.1 to 0.9 ps late
   * - AXI outputs, latest
     - 59.2 to 111.8 ps early
     - 15.8 to 67.0 ps
     - 40.0 to 45.5 ps
     - 0.3 ps early to 0.3 ps late
   * - Stream outputs, earliest
     - 24.5 to 39.5 ps late
     - 0.8 to 14.5 ps (other sign)
     - 37.1 to 42.9 ps
     - within 1.3 ps
   * - AXI outputs, earliest
     - 14.9 ps early to 24.4 ps late
     - 12.4 to 54.4 ps (other sign)
     - 38.0 to 41.7 ps
     - within 1.0 ps

The AXI outputs have the longest wires to their output buffers, so their
pins carry the most capacitance, which is the part of the gap that release
1.0 left untraced. ``axi_clk`` adds nothing: it is a generated clock whose
pin has no path from ``clk`` inside the block (STA-1062 in both sessions),
so its source latency is zero in the model and in the layout. The clock
pin's transition is 11.6 ps against the 10 ps read, worth under 0.5 ps.
The inputs' release 1.0 figures came from reading the constraint tables at
a 10 ps data transition, where the hand-off driving cell gives 50 to 60 ps.

Read in the STA session, the extracted models still miss in three places.

* Input wires. A model gives each input pin's wire as a lumped capacitance.
  The hand-off driving cell (BUFx4) into 19.75 fF takes 23.49 ps at
  ``s_axi_wdata[0]``, where the routed wire's resistance shields part of
  it and the layout gives 15.75 ps. Data reach the model's pin late, so its
  hold is optimistic by up to 9.0 ps (SS), 7.1 ps (TT) and 5.8 ps (FF), and
  its setup pessimistic by up to 10.5 ps.
* Reset pins. ``rst_n`` and ``axi_rst_n`` are bounded by a ``set_max_delay
  -ignore_clock_latency``, while the model folds the clock latency into
  their setup arc, so the model shows 581.1 ps (SS), 454.5 ps (TT) and
  386.2 ps (FF) more slack than the layout.
* Tile pins. The same shielding at the tile's pins inside the top leaves
  the extracted tile model up to 17.4 ps optimistic for hold at SS on
  ``cfg_ewald_k``, and up to 2.6 ps on the earliest outputs.

Fix
---

The models are still written one corner a session from constraints
without the driving cell. Because an NLDM pin has only a capacitance,
``scripts/handoff/bound_model.py`` then offsets each arc by its gap in
the STA session, the worst over both modes and, for the tile, over the
twelve instances, and says so in the file's header. Cell delays are offset
before the derates. ``scripts/handoff/port_timing.py`` holds every arc to
the specification's bar and fails ``make handoff`` on a miss.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Extracted, worst optimism
     - Hand-off, worst optimism
     - Hand-off, worst pessimism
   * - top
     - SS
     - 581.1 ps (resets), 9.0 ps (AXI hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - TT
     - 454.5 ps (resets), 7.1 ps (AXI hold)
     - 0.0 ps
     - 0.0 ps
   * - top
     - FF
     - 386.2 ps (resets), 5.8 ps (AXI hold)
     - 0.0 ps
     - 0.2 ps
   * - tile
     - SS
     - 17.4 ps (configuration hold)
     - 0.0 ps
     - 17.4 ps (configuration setup)
   * - tile
     - TT
     - 14.3 ps (configuration hold)
     - 0.0 ps
     - 16.6 ps
   * - tile
     - FF
     - 11.5 ps (configuration hold)
     - 0.0 ps
     - 14.7 ps

Every one of 6,888 top arcs and 40,320 tile pin arcs (twelve instances)
lies within the bar. The tile model's pessimism is the spread between
instances, since one model serves all twelve. A copy of the SS top model
with the latest arc of ``s_axi_rdata[31]`` shortened by 5 ps fails the
check::

    port timing top: func SS s_axi_rdata[31] latest clock to output optimistic by 5.25 ps
    port timing top: FAIL, 1 of 1148 arcs outside the bar

The worst hold slack at any tile pin is 20.07 ps at FF with the hand-off
tile model and 20.08 ps flat, so the top's sign-off loses no hold margin
by reading it. Not covered: the offsets hold at the hand-off constraints'
driving cell and load; a chip team's driver that shields differently
moves the input arcs by a few ps, and the reset pins' setup arcs suit only
the latency-free bound.
