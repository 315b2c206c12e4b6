Solvang-RSE design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Findings DR-1
to DR-15 come from that review, and DR-16 to DR-20 from a second review of the
corrected plan. The specification includes every fix below. A bench run is
named by its plusarg (``+test=NAME``). Status is planned until the covering
run or check has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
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
     - Return FIFO of 32 entries per tile, and issue only when free entries
       cover every return that the pairs in flight and the new pair can
       produce.
     - ``+test=stalls``, with one-atom and 16-atom home cells
     - planned
   * - DR-2
     - Home cells of 16, 12 and 16 atoms on one tile: entry 13 is drained in
       the second cell but keeps generation 0, and the third cell adds onto
       the first cell's partial. At reset every entry looks valid for slot 0.
     - high
     - Valid bit per entry, cleared by reset and by the drain. Later replaced
       by the owner compare of DR-17.
     - ``+test=home_switch``, ``+test=reset_start``
     - planned
   * - DR-3
     - Each tile's last home cell has no successor, so about 168 atoms of a
       128-cell run unload without their home share, and done can rise with
       pairs still in flight.
     - medium
     - FLUSH record to every tile at the end of the run, and done only after
       the end of compute (see DR-18).
     - every run compares all force records with the model,
       ``+test=flush_tail``
     - planned
   * - DR-4
     - Returns to slot 40 from two tiles in cycles c and c+1 need a read and
       a write of one single-port SRAM in the same cycle.
     - medium
     - One return every other cycle per bank, forwarding from the pending
       write, back-pressure to the return network.
     - ``+test=same_slot``, assertion that no SRAM reads and writes in one
       cycle
     - planned
   * - DR-5
     - 500 random fills of 128 cells, dispatched in index order, lost 6.9% at
       worst to the tail against 3% budgeted. With a drain gap at each switch
       12 fills fell below 5.4 pairs per cycle.
     - medium
     - Largest-first dispatch, next home batch given before the tile goes
       idle, no drain gap at the switch.
     - ``+test=sustained``, ``FIGURE pairs_per_cycle`` at least 5.4
     - planned
   * - DR-6
     - Tile flops near 650 ps and a separate ``axi_clk`` tree near 150 ps
       leave a core-to-AXI path about 70 ps for its wire and need about
       500 ps of hold buffering on every AXI-to-core bit.
     - high
     - Placed delay trunk for ``axi_clk`` sized to the ``clk`` arrival, both
       sides of every crossing within 120 ps.
     - clock latency check of the top, flat timing of both clocks
     - planned
   * - DR-7
     - A home partial of 223 terms wraps after 65 terms of 2^17 - 1, and two
       atoms one LSB apart give an unbounded force. The model wraps the same
       way, so the bench cannot see it.
     - high
     - ``r^2`` clamped to 2^36, pair force binary point set so that every
       partial stays in 24 bits, bound asserted by the model (re-derived for
       447 terms in DR-16).
     - ``+test=dense_cluster``, model assertion on every pair
     - planned
   * - DR-8
     - Both resets end together, and a start at AXI cycle 10 reaches the core
       during its 256-cycle clear sweep. The run reads undefined banks or the
       start is lost, and the host waits forever. A core reset in mid-run
       hangs it the same way.
     - medium
     - Core ready level, start as a level handshake refused with ERROR while
       not ready, ABORTED after a core reset, configuration copied at start,
       minimum reset lengths.
     - ``+test=resets``
     - planned
   * - DR-9
     - Tiles issue every other core cycle and the AXI domain samples even
       core edges only, so a tile issuing on odd edges is never counted.
     - medium
     - PAIRS and CYCLES counted in the core domain, held at the end of
       compute, read over AXI.
     - every run compares both registers with the bench's count
     - planned
   * - DR-10
     - A divided ``axi_clk`` in the shift SDC is 20 ns against the 10 ns
       shift clock, and its setup uncertainty was 20 ps instead of 40 ps.
     - low
     - Shift SDC creates ``axi_clk`` on its port at 10 ns, limits give it
       40 ps.
     - sign-off SDC check in shift mode
     - planned
   * - DR-11
     - The plan's arithmetic needs about 38 products per pair, 2,928
       register-file flops and about 2,700 flops in flight, so a tile is
       35,000 to 45,000 cells against 26,000 planned.
     - high
     - Tile count kept at 12, growth goes into the tile's area and the
       outline (about 560 by 373 um, tile about 85 by 112 um).
     - cell counts of the first synthesis
     - planned
   * - DR-12
     - Full crossbars put about 2,280 wires across a 36 um band that has
       about 1,580 horizontal tracks.
     - medium
     - Two atom buses and two return buses, one of each per half of the array
       (about 800 wires), band at least 50 um high.
     - global-route overflow of the top at the first placement
     - planned
   * - DR-13
     - Pair (j, 15) issues 30 cycles after atom j arrives and reaches the
       update stage at about 85 cycles, over the cap of 80.
     - low
     - Latency counted from issue, at most 64 cycles to the partial-force
       write.
     - bench assertion on every pair
     - planned
   * - DR-14
     - At about 2 W/mm2 the top's 1.5% drop needs feed points of each rail
       about 45 um apart, and feeding every strap hides the drop.
     - low
     - Modelled bump sites no more than about 45 um apart as the top's
       sources.
     - sign-off IR check of the top
     - planned
   * - DR-15
     - The bench's run time was not known, and every run together must stay
       under 40 seconds in Verilator.
     - open
     - Measure it at the first bench run, and set a smaller grid that
       divides evenly among the tiles if the sustained run does not fit.
     - run time of the whole bench
     - planned
   * - DR-16
     - A full subdomain of 2,048 atoms does not fit in 128 cells when a cell
       holds at most 16 atoms.
     - high
     - Cell counts up to 32, cells dispatched as home batches of up to 16
       with the pairs between batches, bound re-derived for 447 terms
       (PAIR_FORCE_MAX = 18,766).
     - ``+test=full_load``, model assertion on every pair
     - planned
   * - DR-17
     - Home cells of 3, 2 and 2 atoms on one tile: entry 2 is not updated by
       the middle cell, so with a one-bit generation the third cell's first
       update matches and adds one atom's force onto another's.
     - high
     - Each entry holds the slot that owns its partial, and an update starts
       afresh unless the entry is valid and its owner equals the pair's home
       slot.
     - ``+test=owner_alias``
     - planned
   * - DR-18
     - A tile's ``idle`` does not show that its returns have reached the
       banks, so the unload can start with forces still in a network or bank
       queue.
     - high
     - End of compute needs every tile flushed and idle with no valid entry,
       both networks and every bank queue empty, and no pending bank write.
     - every run compares all force records with the model,
       ``+test=flush_tail``
     - planned
   * - DR-19
     - Clock latency was only capped, while the neighboring units are
       balanced to 650 ps. A tree at 480 ps fails hold at the ``force_out``
       port by about 120 ps.
     - high
     - Port registers balanced between 600 and 650 ps at SS, with the lower
       limit held by the project's clock latency check.
     - clock latency check of the top (written with the clock tree stage)
     - planned
   * - DR-20
     - The plan shares each multiplier between the two cycles of a pair. A
       multiplier used in both cycles needs an operand multiplexer and a multiply with
       its rounding in one cycle, which does not fit 709 ps at SS.
     - medium
     - Every product gets its own pipelined multiplier, and the area goes
       into the tile outline.
     - cell count of the first synthesis, placed timing of the tile
     - planned
