Solvang-RSE design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Findings DR-1
to DR-15 come from that review, and DR-16 to DR-20 from a second review of the
corrected plan. DR-21 and DR-22 are changes that the RTL made to the
architecture, reviewed in the same way. DR-23 and DR-24 record the register
stages that the first placement of the top called for. The specification
includes every fix below.

A top-level bench run is named by its plusarg (``+test=NAME``), and a unit
bench case by its own name. These unit benches have run and pass:

* the tile cases ``random``, ``home_16_12_16``, ``home_3_2_2``,
  ``home_3_2_3``, ``backpressure_single``, ``backpressure_full``,
  ``two_runs`` and ``throughput``,
* the pair pipeline's test of 102,803 vectors against the model,
* the sequencer's ``seq_pairs``, ``seq_edges``, ``seq_stalls``,
  ``seq_reset``, ``seq_sustained`` and ``seq_six_tiles``, with a behavioural
  tile,
* the register block's and the force bank's benches.

The top-level bench at commit cb28f8f runs ``arith``, ``stalls`` (random and
sparse), ``sizes``, ``tail``, ``hotspot``, ``resets``, ``crossing``, ``axi``,
``collisions`` and ``workload``, and all 11 runs pass, every force record bit
for bit with the model. In the status column, done means that every covering
run or check has passed, partly means that some have passed and the rest
wait for a layout stage that has not run or still miss, and planned means
that nothing covering has run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - No.
     - Failing case or reason
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - With one-atom home cells every pair ends a neighbor atom, so up to 27
       returns are committed after issue stops, and a home-cell switch can
       produce two in one cycle. Stalling issue on ``force_ready`` alone loses
       them.
     - high
     - Return FIFO of 32 entries plus its output register (33 credits) per
       tile, and issue only when free credits cover every return that the
       pairs in flight and the new pair can produce.
     - ``backpressure_single``, ``backpressure_full`` of the tile's unit
       bench. The engine's ports cannot stall a tile's returns, so the
       top-level bench does not reach this case.
     - done
   * - DR-2
     - Home cells of 16, 12 and 16 atoms on one tile. Entry 13 is drained in
       the second cell but keeps generation 0, and the third cell adds onto
       the first cell's partial. At reset every entry looks valid for slot 0.
     - high
     - Valid bit per entry, cleared by reset and by the drain. Later replaced
       by the owner compare of DR-17.
     - ``home_16_12_16``, ``+test=tail`` (batches 16, 12, 16),
       ``+test=resets``
     - done
   * - DR-3
     - Each tile's last home cell has no successor, so about 168 atoms of a
       128-cell run unload without their home share, and done can rise with
       pairs still in flight.
     - medium
     - FLUSH record to every tile at the end of the run, and done only after
       the end of compute (see DR-18).
     - ``seq_pairs`` (a FLUSH to every tile), every bench run compares all
       force records with the model, ``+test=tail``
     - done
   * - DR-4
     - Returns to slot 40 from two tiles in cycles c and c+1 need a read and
       a write of one single-port SRAM in the same cycle.
     - medium
     - One return every other cycle per bank, forwarding from the pending
       write, back-pressure to the return network.
     - force bank bench (back-to-back returns), ``+test=hotspot``, assertion
       that no SRAM sees two requests in one cycle
     - done
   * - DR-5
     - 500 random fills of 128 cells, dispatched in index order, lost 6.9% at
       worst to the tail against 3% budgeted. With a drain gap at each switch
       12 fills fell below 5.4 pairs per cycle.
     - medium
     - Largest-first dispatch, next home batch given before the tile goes
       idle, no drain gap at the switch.
     - ``+test=workload``, 5.762 pairs per cycle at commit cb28f8f against
       at least 5.4, ``seq_sustained`` (5.732 with a behavioural tile)
     - done
   * - DR-6
     - Tile flops near 650 ps and a separate ``axi_clk`` tree near 150 ps
       leave a core-to-AXI path about 70 ps for its wire and need about
       500 ps of hold buffering on every AXI-to-core bit.
     - high
     - Placed delay trunk for ``axi_clk`` sized to the ``clk`` arrival, both
       sides of every crossing within 120 ps.
     - flat timing of both clocks (``make hier-check``) on the routed top of
       top-route-3, 5,646 paths between ``clk`` and ``axi_clk`` with at most
       19.2 ps of skew at SS, and the ``axi_clk`` registers at 601 to 616 ps
     - done
   * - DR-7
     - A home partial of 223 terms wraps after 65 terms of 2^17 - 1, and two
       atoms one LSB apart give an unbounded force. The model wraps the same
       way, so the bench cannot see it.
     - high
     - ``r^2`` clamped to 2^36, pair force binary point set so that every
       partial stays in 24 bits, bound asserted by the model (re-derived for
       447 terms in DR-16).
     - pair pipeline test, ``+test=arith`` (dense cluster at the clamp),
       model assertion on every pair
     - done
   * - DR-8
     - Both resets end together, and a start at AXI cycle 10 reaches the core
       during its 256-cycle clear sweep. The run reads undefined banks or the
       start is lost, and the host waits forever. A core reset in mid-run
       hangs it the same way.
     - medium
     - Core ready level, start as a level handshake refused with ERROR while
       not ready, ABORTED after a core reset, configuration copied at start,
       minimum reset lengths.
     - register block bench (start during the sweep, each reset during a
       run, a start pending across a core reset), ``+test=resets``,
       ``+test=crossing``
     - done
   * - DR-9
     - Tiles issue every other core cycle and the AXI domain samples even
       core edges only, so a tile issuing on odd edges is never counted.
     - medium
     - PAIRS and CYCLES counted in the core domain, held at the end of
       compute, read over AXI.
     - every bench run compares both registers with the bench's count, and
       the bench checks PAIRS read during a run
     - done
   * - DR-10
     - A divided ``axi_clk`` in the shift SDC is 20 ns against the 10 ns
       shift clock, and its setup uncertainty was 20 ps instead of 40 ps.
     - low
     - Shift SDC creates ``axi_clk`` on its port at 10 ns, limits give it
       40 ps.
     - sign-off SDC check in both modes, which passes in the top's whole
       sign-off run (top-signoff-1)
     - done
   * - DR-11
     - The plan's arithmetic needs about 38 products per pair, 2,928
       register-file flops and about 2,700 flops in flight, so a tile is
       35,000 to 45,000 cells against 26,000 planned.
     - high
     - Tile count set at the first synthesis to the value from 12 to 16
       nearest 337,000 cells, never below 12. Growth goes into the tile's
       area and the outline, which the floorplan runs set. The plan's 560 by
       373 um outline and 85 by 112 um tile are superseded estimates.
     - first synthesis (SS, 709 ps, before scan), which gives 67,807 cells and
       10,310 um2 a tile and 49,357 cells in the top's own logic, about
       863,000 with 12 tiles, so ``TILES`` stays 12. tile-route-1 gives
       78,317 cells in a 116.424 x 152.82 um tile, and top-place-1 an outline
       of 771.12 x 514.08 um.
     - done
   * - DR-12
     - Full crossbars put about 2,280 wires across a 36 um band that has
       about 1,580 horizontal tracks.
     - medium
     - Two atom buses and two return buses, one of each per half of the array
       (about 800 wires), band at least 50 um high.
     - global route of top-place-1, 5 to 22 tracks of overflow once the bus
       multiplexers are held in the band. In top-route-3, 10 gcell edges are
       one track over after the clock tree, each beside free tracks, and the
       detailed router ends with no violation.
     - done
   * - DR-13
     - Pair (j, 15) issues 30 cycles after atom j arrives and reaches the
       update stage at about 85 cycles, over the cap of 80.
     - low
     - Latency counted from issue. The tile takes 50 cycles from issue to the
       partial-force write.
     - RTL assertions of the cap and of the 50-cycle spacing, checked in
       every tile case and bench run
     - done
   * - DR-14
     - At about 2 W/mm2 the top's 1.5% drop needs feed points of each rail
       about 45 um apart, and feeding every strap hides the drop.
     - low
     - Modelled bump sites no more than about 45 um apart as the top's
       sources.
     - sign-off IR check of the top with bump sites 43.2 um apart and each
       tile at its workload power. top-signoff-1 read 1.77% and 1.79%
       inside the tiles. With M7 straps every 5.4 um over the tiles the
       check reads 1.24% on VDD and 1.40% on VSS (top-route-3).
     - done
   * - DR-15
     - The bench's run time was not known, and every run together must stay
       under 40 seconds in Verilator.
     - open
     - Measure it at the first bench run, and set a smaller grid that
       divides evenly among the tiles if the sustained run does not fit.
     - run time of the whole bench, 23.0 s for 11 runs in the sign-off
       command's build at commit cb28f8f, so the sustained grid stays
       8 x 4 x 4
     - done
   * - DR-16
     - A full subdomain of 2,048 atoms does not fit in 128 cells when a cell
       holds at most 16 atoms.
     - high
     - Cell counts up to 32, cells dispatched as home batches of up to 16
       with the pairs between batches, bound re-derived for 447 terms
       (PAIR_FORCE_MAX = 18,766).
     - ``+test=sizes`` (full subdomain, cells of 0 to 32), model assertion
       on every pair
     - done
   * - DR-17
     - Home cells of 3, 2 and 2 atoms on one tile. Entry 2 is not updated by
       the middle cell, so with a one-bit generation the third cell's first
       update matches and adds one atom's force onto another's.
     - high
     - Each entry holds the slot that owns its partial, and an update starts
       afresh unless the entry is valid and its owner equals the pair's home
       slot.
     - ``home_3_2_2``, ``home_3_2_3``, the ``owner`` case of
       ``+test=tail`` (home cells of 3, 2 and 2 on one tile)
     - done
   * - DR-18
     - A tile's ``idle`` does not show that its returns have reached the
       banks, so the unload can start with forces still in a network or bank
       queue.
     - high
     - End of compute needs every tile flushed and idle with no valid entry,
       both networks and every bank queue empty, and no pending bank write.
     - sequencer bench checks ``net_empty`` in every cycle, every bench run
       compares all force records with the model, ``+test=tail`` (slot 0
       returned at the final flush)
     - done
   * - DR-19
     - Clock latency was only capped, while the neighboring units are
       balanced to 650 ps. A tree at 480 ps fails hold at the ``force_out``
       port by about 120 ps.
     - high
     - Port registers balanced between 600 and 650 ps at SS, with the lower
       limit held by the project's clock latency check.
     - clock latency checks of the top flow and of the flat timing. In
       top-route-3 both put the port registers at 601.3 to 626.8 ps at SS,
       read midway between the early and the late arrival, and sign-off's
       port skew is 28.2 ps against 35.45 ps.
     - done
   * - DR-20
     - The plan shares each multiplier between the two cycles of a pair. A
       multiplier used in both cycles needs an operand multiplexer and a
       multiply with its rounding in one cycle, which does not fit 709 ps at
       SS.
     - medium
     - Every product gets its own pipelined multiplier (41 a pair), and the
       area goes into the tile outline.
     - first synthesis (pair pipeline 53,287 of the tile's 67,807 cells),
       pair pipeline test, tile-route-1 (setup +25.7 ps at sign-off)
     - done
   * - DR-21
     - An update that emits an old home force and ends a neighbor atom makes
       two returns in one cycle. The plan writes both into the return FIFO,
       which then needs a second write port on 32 entries of 83 bits. With
       one write a cycle, the second return must still leave before the next
       update makes two more.
     - low
     - The update stage holds the home and the neighbor return in two
       registers and writes the home return first. Updates come at least two
       cycles apart and the drain starts after the last update, so neither
       register is overwritten (asserted). The 33 credits are unchanged.
     - ``backpressure_single``, ``backpressure_full``, ``random``,
       ``two_runs``, RTL assertions on the return registers in every bench
       run
     - done
   * - DR-22
     - The plan puts the Read B multiplexer over 16 entries, the owner
       compare, the 24-bit adds and a bypass multiplexer from the previous
       write in one cycle ahead of Write A. A Read B registered a cycle early
       misses the previous write when two updates of one entry come in
       consecutive cycles.
     - medium
     - Read B registered one cycle early from the pair FIFO head, with no
       bypass path. Issue every other cycle and a fixed 50-cycle latency keep
       Write A out of consecutive cycles (asserted), and the add and the
       write complete in the update cycle. Write A shows -16 ps in synthesis
       before repair.
     - ``home_3_2_2``, ``home_3_2_3``, ``throughput``, ``random``, RTL
       assertion on the Write A spacing, tile-route-1 (setup +25.7 ps at
       sign-off)
     - done
   * - DR-23
     - The top's scan chains end at the scan ports on the north edge, about
       400 um from the band, and functional mode times those ports with the
       streams' 284 ps. top-place-1 fails on them by up to 314 ps.
     - medium
     - One register for each chain beside its ``scan_in`` pin and one beside
       its ``scan_out`` pin, on the clock of the chain, with the stitched
       flops between them. Every chain is two flops longer.
     - top-place-2 (WNS +47.8 ps), the gate-level shift through all 106
       chains of the routed top (``make scan-top``), each two flops longer
       than its stitched flops
     - done
   * - DR-24
     - top-place-1 fails on wires of 300 to 750 um: the load data to bank 7
       (-210 ps), far atom SRAMs to the bus (-156 ps), the configuration to
       all tiles (-133 ps), the return queue handshake (-138 ps), the force
       bank's read-add-write loop and the force port.
     - high
     - Register stages on the load path and in the band over each half of
       the SRAM row, atom read request and data in each bank slice, the
       configuration under each tile column, registered queue full flags in
       the return buses, registered read data and a split add in the force
       banks, a skid buffer on the force stream and registered end-of-compute
       flags. Results are unchanged, and the latencies move as the
       specification gives under Register stages.
     - top-place-2 (WNS +47.8 ps against -199.6 ps before, same flow), every
       bench run, ``+test=workload`` (5.762 pairs per cycle),
       ``seq_sustained`` (5.732), the routed top of top-route-3 (setup
       +45.8 ps and hold +5.4 ps at sign-off)
     - done
