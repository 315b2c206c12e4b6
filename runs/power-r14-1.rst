power-r14-1: release 1.4 at the three power points
==================================================

The release 1.4 layouts of layout-r14-1 were measured at the wide and peak
points with the steps of ``make power-points``, each a sign-off run of its
own on 4 cores: the tile's ``wide`` point (power) and ``peak`` point
(power and drop) side by side from 04:40 to 05:24 UTC, then the top's
``wide`` point (power) and ``peak`` point (power and drop) side by side
from 05:25 to 05:57, with each tile counted at the tile's own power on the
same case (11.909 and 31.860 mW, written by ``scripts/power_points.py
macro``). The workload point is the tile's whole run and the top's power
check after it (signoff-r14-1). Sign-off runs of signoff-r14-1 and a
refused first start of the release run shared the machine.
``scripts/power_points.py summary`` gives::

    tile workload power     9.46 mW, clock   2.53 mW, drop VDD 0.21%, VSS 0.20%
    tile wide     power    11.91 mW, clock   2.71 mW
    tile peak     power    31.86 mW, clock   4.09 mW, drop VDD 0.24%, VSS 0.24%
    top  workload power   274.76 mW, clock  17.23 mW, tiles and SRAMs  224.74 mW, block clock  47.64 mW
    top  wide     power   303.48 mW, clock  17.23 mW, tiles and SRAMs  254.07 mW, block clock  49.78 mW
    top  peak     power   543.51 mW, clock  17.23 mW, tiles and SRAMs  493.49 mW, block clock  66.26 mW, drop VDD 1.21%, VSS 1.26%
    block workload   274.76 mW: tiles  113.54, SRAMs by their view  63.20 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  50.02
    block wide       303.48 mW: tiles  142.91, SRAMs by their view  63.16 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  49.41
    block peak       543.51 mW: tiles  382.32, SRAMs by their view  63.16 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  50.02

.. list-table:: Power at TT, release 1.3 (power-r13-1) and release 1.4
   :header-rows: 1

   * - Point
     - Pairs inside
     - Tile, 1.3
     - Tile, 1.4
     - Block, 1.3
     - Block, 1.4
   * - workload
     - 3.84%
     - 9.77 mW
     - 9.46 mW (-3.2%)
     - 278.3 mW
     - 274.8 mW (-1.3%)
   * - wide
     - 15.40%
     - 12.14 mW
     - 11.91 mW (-1.9%)
     - 306.1 mW
     - 303.5 mW (-0.9%)
   * - peak
     - 100%
     - 31.51 mW
     - 31.86 mW (+1.1%)
     - 539.2 mW
     - 543.5 mW (+0.8%)

The tile's clock power falls from 2.89 to 2.53 mW on the workload with the
tree of this layout. At the peak the tile draws 0.35 mW more than in release 1.3; the
run does not split that change further. The top's own clock rises by 0.36
mW (16.87 to 17.23 mW), and its own logic draws about 50 mW at every
point.

The top's drop on the workload was left to the release run, whose top
follows a whole tile run (release-1.4). The drops at the peak stay within
0.5% in the tile (0.24% and 0.24%) and 1.5% in the top (1.21% and 1.26%,
with each tile at 31.86 mW), on the 160 VDD and 160 VSS bump sites, so the
power grid stays.
