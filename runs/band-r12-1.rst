band-r12-1: the logic band of the release 1.2 top, counted
==========================================================

The band count (``flow/top/band_count.py``, the script behind ``make
top-band-count``) read the routed release 1.2 top of layout-r12-1 (its
``6_final.def``, with the tile's LEF of that layout) with the macro halo of
1.08 um, the placement density of 0.45, the router's 0.75 of each layer's
tracks and a use of 0.85, in 3 min 44 s. Its report, trimmed::

    band y 86.18 to 173.06 um: 86.88 um high
    central gap x 311.76 to 381.60 um
    unit               cells     total          band bank channels   central gap
    bank 0              2492     401.1         151.8         245.0           0.0
    buses               2395     435.7         435.7           0.0           0.0
    clock tree          1110     193.9         116.6          27.0          14.7
    column 0            1639     287.4         287.4           0.0           0.0
    hold buffers       10561     878.2         588.4         158.8          49.2
    other logic        22664    3855.8        3737.3           0.1           0.7
    registers           5733     886.1           0.0           0.0         886.0
    repair buffers     16880    1512.1         854.8         183.9          74.4
    unload              1120     172.5         172.5           0.0           0.0
    all                90269   12875.8        8682.8        2502.7        1025.1
      band              60048.7 um2 of room,    8829.5 um2 of cells, fill 0.147
      bank channels      8628.5 um2 of room,    2647.8 um2 of cells, fill 0.307
      central gap        5866.6 um2 of room,    1052.3 um2 of cells, fill 0.179
    busiest cut of the band: x = 266.1 um, 2087 nets on 3674 planned tracks (0.568)
    busiest cut of the SRAM row: x = 486.1 um, 491 nets on 835 planned tracks (0.588)
      x =  266.1 um: 2488 nets, 835 planned tracks in the SRAM row, 42.3 per um of band
      M2 in the band at the centre: 2252 tracks, 1931 free of supply shapes
      M4 in the band at the centre: 1810 tracks, 1810 free of supply shapes
      M6 in the band at the centre: 1357 tracks, 1157 free of supply shapes
    stream pins: 260 on the west edge from y 86.22 to 147.08 um (60.86 um), layers M4 260
    clock tree buffers by where they stand: SRAM row, blocked 43, band 642,
      bank channels 142, central gap 96, tile array 187

The busiest cut lies 45 um west of the central gap, over the atom SRAM of
slice 3, where the SRAM row offers M6 alone. The band's free tracks are
4,898 over 86.88 um, 56.4 per um, or 42.29 per um at the router's 0.75. At
75% of those the cut's 2,087 band nets need 65.8 um of band, which became
the band's minimum after the trials of trial-r13-1 showed the pooled count
(band and SRAM row together, 58.7 um at 0.75) too low. The M2 and M6
tracks that the count takes off lie under the followpin rails on M2 and
the core grid's M6 straps.

Not counted: vertical demand, pin access at the tiles' pins and the SRAM
pins, and the placement of the units along the band, which decides where
the busiest cut falls. The trial route judges those.
