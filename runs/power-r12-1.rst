power-r12-1: release 1.2 at the three power points
==================================================

The release 1.2 layouts of layout-r12-1 were measured at the two new power
points with the steps of ``make power-points``, each a sign-off run of its
own: the tile's ``wide`` point (power) and ``peak`` point (power and drop)
from 03:06 to 03:37 UTC, then the top's peak (power and drop) and wide
(power) points from 03:40 to 04:04 UTC, with each tile counted at the
tile's own power on the same case (31.693 and 12.066 mW, written by
``scripts/power_points.py macro``). The workload point is signoff-r12-1.
``scripts/power_points.py summary`` gives::

    tile workload power     9.66 mW, clock   2.78 mW, drop VDD 0.17%, VSS 0.18%
    tile wide     power    12.07 mW, clock   2.97 mW
    tile peak     power    31.69 mW, clock   4.37 mW, drop VDD 0.19%, VSS 0.21%
    top  workload power   275.84 mW, clock  16.26 mW, tiles and SRAMs  227.19 mW, block clock  49.68 mW, drop VDD 1.26%, VSS 1.11%
    top  wide     power   304.09 mW, clock  16.26 mW, tiles and SRAMs  256.00 mW, block clock  51.86 mW
    top  peak     power   540.17 mW, clock  16.26 mW, tiles and SRAMs  491.52 mW, block clock  68.65 mW, drop VDD 1.27%, VSS 1.11%

.. list-table:: Power at TT, release 1.1 (power-r11-1) and release 1.2
   :header-rows: 1

   * - Point
     - Pairs inside
     - Tile, 1.1
     - Tile, 1.2
     - Block, 1.1
     - Block, 1.2
   * - workload
     - 3.84%
     - 33.85 mW
     - 9.66 mW (-71.5%)
     - 566.1 mW
     - 275.8 mW (-51.3%)
   * - wide
     - 15.40%
     - 33.25 mW
     - 12.07 mW (-63.7%)
     - 558.3 mW
     - 304.1 mW (-45.5%)
   * - peak
     - 100%
     - 36.10 mW
     - 31.69 mW (-12.2%)
     - 593.0 mW
     - 540.2 mW (-8.9%)

The peak is the run in which the gates save least, since every pair loads
every register. The tile still falls by 4.4 mW there, and its pair pipeline
from 24.64 to 21.27 mW. Every pair is live in this run, so the saving comes
from cycles in which a stage holds no pair, where release 1.1's full-rate
registers still load on every edge and release 1.2's stay gated; that is a
reading of the design, and the run does not split it further. The
drops at the peak stay within 0.5% in the tile and 1.5% in the top, so the
power grid stays as in release 1.1. The top's drop moved from VSS to VDD as
its worst rail: the east VDD bump column of release 1.1 no longer fits on
the smaller die.

The pair pipeline's share of the tile's workload power falls from 68.5% to
38.9% (``scripts/power_by_unit.py`` on sign-off's instance list):

.. list-table:: Pair pipeline on the workload at TT, by unit
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``rse_force_scale``
     - 3.882 mW
     - 0.354 mW
   * - ``rse_rsqrt``
     - 3.634 mW
     - 0.298 mW
   * - ``rse_divide``
     - 3.163 mW
     - 0.146 mW
   * - ``rse_exp``
     - 2.995 mW
     - 0.143 mW
   * - ``rse_erfc``
     - 2.784 mW
     - 0.105 mW
   * - ``rse_distance`` (ungated, ahead of the cutoff test)
     - 1.856 mW
     - 1.851 mW
   * - ``rse_scaled_distance``
     - 1.165 mW
     - 0.068 mW
   * - the pipeline's own lines and gates
     - 3.629 mW
     - 0.701 mW
   * - pair tag
     - 0.094 mW
     - 0.095 mW
   * - pair pipeline
     - 23.202 mW, 68.5% of the tile
     - 3.761 mW, 38.9% of the tile

The wide and peak points run the engine bench's ``+test=stalls`` on their
cases, which take about 95 us with loading and unloading, against 44 us for
the workload run; the three points are therefore not equally loaded, and a
run with no idle time would draw more at the peak.
