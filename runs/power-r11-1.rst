power-r11-1: release 1.1 at the three power points
==================================================

Release 1.1's layouts (a clean clone of commit bff8de4 with the release
build of release-1.1) were measured at the two new power points with the
cases and sign-off configurations of release 1.2 copied in: ``wide``, the
workload's builder on cells as wide as the cutoff (15.40% of the candidate
pairs inside), and ``peak``, the workload's atoms with CUTOFF_SQ at all ones
and ALPHA 4 (every pair inside, a r at most 2.81). Each ran as ``signoff run
CONFIG --only power`` (and ``ir`` at the peak) with its own output folder,
the top with each tile counted at the tile's own power on the same case.
The workload point is release-1.1's whole run. ::

    tile workload power    33.85 mW, clock   4.51 mW, drop VDD 0.29%, VSS 0.30%
    tile wide     power    33.25 mW, clock   4.47 mW
    tile peak     power    36.10 mW, clock   4.47 mW, drop VDD 0.29%, VSS 0.30%
    top  workload power   566.11 mW, clock  16.29 mW, tiles and SRAMs  517.47 mW, block clock  70.38 mW, drop VDD 1.19%, VSS 1.28%
    top  wide     power   558.26 mW, clock  16.29 mW, tiles and SRAMs  510.19 mW, block clock  69.96 mW
    top  peak     power   593.02 mW, clock  16.29 mW, tiles and SRAMs  544.38 mW, block clock  69.92 mW, drop VDD 1.19%, VSS 1.29%

Release 1.1 runs every pair through the whole pipeline, so its tile power
hardly depends on the share inside: 33.25 to 36.10 mW. The pair pipeline
takes 22.78 mW at the wide point and 24.64 mW (68.3% of the tile) at the
peak, where the force scale rises to 5.48 mW. A first run of the top's wide
point counted the tiles at their workload power (565.49 mW); the figure
above counts them at their wide power. The wide and peak points run the
engine bench's ``+test=stalls`` on the case, over about 95 us against 44 us
for the workload run, so part of their window is load and unload.
