top-signoff-1: whole sign-off run of the engine top
===================================================

The whole sign-off run of the routed top of top-route-2, in both modes, at
commit d165d02 with the RTL of b7b562b, on the tile's views and its whole
run of tile-signoff-2. A first attempt at -j 8 was stopped by the machine's
memory limit while a clean-clone CI run shared the machine, so this run
started alone at 20:41 UTC on 6 cores.

Lines from the report::

   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
           note: each rse_tile counts with the 40.51 mW of its own run
   FAIL  gatesim      11 of 22 items passed
           fail final/test=tail: fails from seed2: %Error: rse_pair_issue.sv:217: Assertion failed in rse_tb.dut.u_g_tile[10].u_tile.u_pair_issue
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.768 % (at most 1.5), 12.4 mV at g_tile[5].u_tile (322.404, 431.844)
           fail drop/VSS: 1.7887 % (at most 1.5), 12.5 mV at g_tile[11].u_tile (701.556, 431.46)

Mutants (2 of 2 items), routing (6 of 6), DRC (3 of 3, 812 sampled windows,
8,016 s), levels and goals passed later in the same run, which ended with
``SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: gatesim, ir``
and wrote its figures to runs/signoff.csv.

The gate-level runs on the synthesized top all pass, and every run on the
routed top fails from the second random start. A tile's assertion fired two
cycles into the run: the random power-up state of the reset synchronizer
and the tile's reset register pulsed the tile's reset low for one cycle,
which set the guard of commit b7b562b, and the next cycle checked a tile
whose state had been cleared too little. The guard now needs the reset low
for eight cycles in a row (commit f2a2a86), which leaves the synthesized tile
netlist unchanged. With it, ``signoff run --only gatesim`` passes all 22
items on the same top in 352 s.

The drop check alone had read 1.11% and 1.26% in top-route-2. In the whole
run each tile draws its own workload power of 40.51 mW, and the worst points
move into the upper tile row. The tiles are fed from M7 straps onto their
M6 pins every 5.4 um, and the top's share of 1.5% is missed by 0.29 points.
