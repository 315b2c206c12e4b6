signoff-r14-1: sign-off checks of the release 1.4 layouts, with the record
=========================================================================

The layouts of layout-r14-1 were run through the sign-off checks that
give the record's main figures, with ``signoff run signoff/NAME.toml -j 10
--only bench,size,placement,routing,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--record``, the tile from 04:04:51 to 04:38:44 UTC and the top from
04:38:44 to 05:08:14 UTC on 2026-12-27, with the files of commit 8c05d14.
Every check that ran passed at both levels, and each verdict is SIGNOFF
PARTIAL, since the lock, design, coverage, mutant, gate-level,
equivalence, RTL, structure, crossing, antenna, DRC and LVS checks were
left out. ::

    SIGNOFF PARTIAL rse_tile (not signed off): 16 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, antenna, drc, lvs, rebuilt, levels, faults
    SIGNOFF PARTIAL rse_top (not signed off): 16 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, antenna, drc, lvs, rebuilt, levels, faults
    total 9.461 mW on the run test=workload, mode func, corner TT
    total 161.2 mW on the run test=workload, mode func, corner TT
    drop/VDD 0.21 % (at most 0.5), 1.47 mV at clkbuf_2_1__f_clk (50.76, 32.13)
    drop/VSS 0.19571 % (at most 0.5), 1.37 mV at clkbuf_leaf_55_clk (11.772, 35.1)
    port_skew/func/SS/clk 0.029466 ns (at most 0.03545), g_scan_chain[97].scan_port_in_q$_DFF_P_/CLK at 0.6317, mean 0.6023; 0 of 468 port registers over

The top's power of 161.2 mW leaves out the twelve tiles (macro power
111.2 mW, the SRAMs alone): the top counts a tile at the power of the
tile's own whole run, and the tile's run here was partial. A whole run of
the tile with ``--record`` followed, from 05:36:41 to 06:15:38 UTC (SIGNOFF
PASS, 27 checks, the same 14 figures), and then the top's power check
alone with ``--record`` (06:15:38 to 06:24:28), which counts the tiles:
274.76 mW. The record in runs/signoff.csv holds the tile's whole run, the
top's figures of the run above and that power. A first start of the
release run with ``--release --record`` was refused by sign-off, which
compares figures with the record in a release and writes them only in a
run of its own (SIGNOFF ERROR, rc 2, after its CI parts had passed). ::

    SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    total 274.8 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.3
     - Tile, release 1.4
     - Top, release 1.3
     - Top, release 1.4
   * - Synthesized cells (sign-off's count)
     - 54,387
     - 54,528
     - 61,733
     - 61,683
   * - Placed cells
     - 59,573
     - 61,407
     - 91,389
     - 93,829
   * - Standard-cell area
     - 9,884.4 um2
     - 10,018.3 um2
     - 13,117.6 um2
     - 13,134.6 um2
   * - Setup at SS / hold at FF
     - +24.0 / +5.0 ps
     - +23.4 / +5.1 ps
     - +38.2 / +9.1 ps
     - +31.6 / +9.4 ps
   * - Workload power at TT
     - 9.77 mW
     - 9.46 mW
     - 278.3 mW
     - 274.8 mW (161.2 mW without the tiles)
   * - Leakage and clock power at TT
     - 0.27 and 2.89 mW
     - 0.26 and 2.53 mW
     - 2.33 and 16.87 mW
     - 2.34 and 17.23 mW
   * - Static drop, VDD / VSS
     - 0.26% / 0.18%
     - 0.21% / 0.20%
     - 1.19% / 1.14%
     - 1.19% / 1.25%
   * - Port skew at SS
     - 10.9 ps
     - 16.2 ps
     - 23.8 ps
     - 29.5 ps

The tile's workload power falls by 0.31 mW and its clock power by 0.36 mW
with the tree of this layout. The port skew of the top's ``clk`` port
registers rises to 29.5 ps of the 35.45 ps allowed, since the second lift
of the port registers (layout-r14-1) puts the latest of them later. The
power check took 1,951 s of the tile's run, most of it in building and
running the gate-level bench, and the routing check 1,764 s of the top's.
