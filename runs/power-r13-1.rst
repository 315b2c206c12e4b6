power-r13-1: release 1.3 at the three power points
==================================================

The release 1.3 layouts of layout-r13-1 were measured at the wide and peak
points with the steps of ``make power-points``, each a sign-off run of its
own on 4 cores: the tile's ``wide`` point (power) from 09:25 to 09:53 UTC
and ``peak`` point (power and drop) from 09:53 to 10:24, then the top's
peak (power and drop) from 10:25 to 10:45 and wide (power) from 10:45 to
10:52, with each tile counted at the tile's own power on the same case
(31.514 and 12.143 mW, written by ``scripts/power_points.py macro``). The
workload point is signoff-r13-1. The top's whole sign-off and the release
run shared the machine. ``scripts/power_points.py summary`` gives::

    tile workload power     9.77 mW, clock   2.89 mW, drop VDD 0.26%, VSS 0.18%
    tile wide     power    12.14 mW, clock   3.07 mW
    tile peak     power    31.51 mW, clock   4.48 mW, drop VDD 0.26%, VSS 0.18%
    top  workload power   278.32 mW, clock  16.87 mW, tiles and SRAMs  228.49 mW, block clock  51.57 mW, drop VDD 1.19%, VSS 1.14%
    top  wide     power   306.09 mW, clock  16.87 mW, tiles and SRAMs  256.88 mW, block clock  53.77 mW
    top  peak     power   539.16 mW, clock  16.87 mW, tiles and SRAMs  489.34 mW, block clock  70.61 mW, drop VDD 1.19%, VSS 1.15%
    block workload   278.32 mW: tiles  117.28, SRAMs by their view  63.21 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  49.83
    block wide       306.09 mW: tiles  145.71, SRAMs by their view  63.17 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  49.21
    block peak       539.16 mW: tiles  378.17, SRAMs by their view  63.17 (16 at 3.95), added for the drop  48.00 (16 at 3.00), top logic  49.82

.. list-table:: Power at TT, release 1.2 (power-r12-1) and release 1.3
   :header-rows: 1

   * - Point
     - Pairs inside
     - Tile, 1.2
     - Tile, 1.3
     - Block, 1.2
     - Block, 1.3
   * - workload
     - 3.84%
     - 9.66 mW
     - 9.77 mW (+1.1%)
     - 275.8 mW
     - 278.3 mW (+0.9%)
   * - wide
     - 15.40%
     - 12.07 mW
     - 12.14 mW (+0.6%)
     - 304.1 mW
     - 306.1 mW (+0.7%)
   * - peak
     - 100%
     - 31.69 mW
     - 31.51 mW (-0.6%)
     - 540.2 mW
     - 539.2 mW (-0.2%)

The RTL is release 1.2's, so the power moves only with the layout. The
tile's clock power rises by 0.11 mW on the workload (2.78 to 2.89 mW),
with a tree that climbs a taller core, and the top's own clock by 0.61 mW
(16.26 to 16.87 mW). At the peak the tile draws a little less than in
release 1.2; the run does not split that change further.

The block's power counts each SRAM twice over: 63.2 mW for the 16 SRAMs by
their own typical view, of which the clock pin's energy on every edge is
most, and 48.0 mW that sign-off adds at 3 mW an SRAM for the drop. The
top's own logic draws about 49.8 mW at every point, since it carries the
same traffic.

The drops stay within 0.5% in the tile (0.26% and 0.18% at the workload and
the peak) and 1.5% in the top (1.19% and 1.15% at the peak, with each tile
at 31.51 mW), on the 160 VDD and 160 VSS bump sites of the smaller die, so
the power grid stays as in release 1.2.
