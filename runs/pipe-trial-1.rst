pipe-trial-1: the shared pair pipeline at synthesis and placement
=================================================================

The pair pipeline with twelve shared multipliers and half-rate delay lines
(commit b38955e) was synthesized and placed as a whole tile with the tile's
own flow, at SS and 709 ps, with scan flops swapped in, its 145 clock gates,
5% OCV and 20 ps of setup uncertainty. The placement used release 1.0's tile
outline, so it sits at 56.2% utilization in place of the specification's
68%. The clocks are ideal at placement, so the insertion delay of the new
gates is not in these figures. Release 1.0's tile was synthesized again with
the same settings and gave its recorded figures exactly.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Synthesis at SS, 709 ps, before scan
     - Release 1.0
     - Shared pipeline
     - Change
   * - Tile cells
     - 67,807
     - 55,211
     - -18.6%
   * - Tile standard-cell area
     - 10,310.1 um2
     - 8,374.9 um2
     - -18.8%
   * - Pair pipeline cells
     - 53,287
     - 40,688
     - -23.6%
   * - Tile flops
     - 16,310
     - 12,574
     - -3,736
   * - Clock gates
     - 88
     - 145
     - +57

Placement
---------

``make tile-place`` gives setup WNS +19.3 ps and TNS 0 at SS, against +18.8
ps for release 1.0 (tile-place-1), with 57,156 cells and 9,606 um2 placed
(11,819 um2 in release 1.0). The scan stitch puts 12,574 flops on 8 chains of
1,571 or 1,572 flops. A timing session on the placed database, with the
placement's parasitic estimate, reads the worst path into each shared
product register:

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Kind
     - Worst setup slack
   * - M7, stages 36 and 37
     - independent operands
     - +31.5 ps
   * - M12, stages 45 and 46
     - operand from the previous product, with its row
     - +28.4 ps
   * - M1 to M6
     - independent operands
     - +20.2 to +44.8 ps
   * - M8 to M11
     - operand from the previous product
     - +19.3 to +22.0 ps

M7's worst path starts at the select, ``valid_stage[34]``, which reaches
its operand multiplexers through two buffers::

    0.0    u_pair_pipe.valid_stage[34]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    142.3  remap4180/Y (OA22x2_ASAP7_75t_SL)            fanout 10
    199.1  u_pair_pipe.u_erfc._5762_/Y (AO22x1_ASAP7_75t_SL)
    633.8  u_pair_pipe.u_erfc.h2_he_product[33]$_DFF_P_/D
           slack +31.5 ps

Both trials pass, so all twelve multipliers stay shared, and the release's
targets are set from the synthesis (specification, section Pair pipeline,
release 1.1). Not run: the clock tree, routing and sign-off of this tile, and
a floorplan at 68%, which the release's layout brings.
