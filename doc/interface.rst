Solvang-RSE interface
=====================

Solvang-RSE computes the real-space Ewald forces of one subdomain of up to
2,048 atoms. You load the atom records over one 128-bit stream, configure and
start the run over AXI4-Lite, and take one force record per atom from a second
128-bit stream. This page gives everything that is seen at the ports and in
the registers. How each force value is computed is set out in the
specification, section Arithmetic.

Normal operation
----------------

A run goes through these steps:

1. Release both resets and wait for ``STATUS.READY``. The force banks are
   cleared in the first 256 core cycles after the core reset.
2. Send the atom records on the atom stream, sorted by cell.
3. Write GRID, CUTOFF_SQ, ALPHA, EWALD_K and the cell counts.
4. Write 1 to ``CTRL.START``. ``STATUS.BUSY`` is set when the run is taken.
5. Take the force records from the force stream, one per atom in slot order.
6. After the last record, BUSY clears and DONE is set. Write 1 to
   ``STATUS.DONE`` to clear it.

Steps 2 and 3 can come in either order or overlap. The atom records stay in
the atom banks after the run, so you can start another run on the same atoms
without loading them again.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two, with its rising edges on every other
rising edge of ``clk``. Every path between the two clocks is timed as a
synchronous path, so no port needs a synchronizer for data.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     - \-
     - core clock, 709 ps
   * - ``axi_clk``
     - in
     - \-
     - register clock, 1,418 ps, rising with every other ``clk`` edge
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``axi_rst_n``
     - in
     - async
     - register block reset, active low, synchronized inside

Each reset must be held low for at least 16 cycles of its own clock. Both
resets can be asserted and released in any order. A reset takes hold at most
8 cycles of its own clock after its pin falls, and its logic leaves reset at
most 8 cycles after the pin rises. Transfers can still complete between the
pin falling and the reset taking hold. The effect of each reset is given under
`Resets`_.

Atom stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``atom_in_valid``
     - in
     - 1
     - record present
   * - ``atom_in_ready``
     - out
     - 1
     - record taken on a ``clk`` edge with both high
   * - ``atom_in_data``
     - in
     - 128
     - atom record

.. list-table:: Atom record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - x
     - unsigned box fraction, one LSB is 2^-24 of the box edge
   * - 47:24
     - y
     - as x
   * - 71:48
     - z
     - as x
   * - 87:72
     - charge
     - two's complement, 12 fraction bits (elementary charges)
   * - 111:88
     - atom index
     - stored, not used by the engine
   * - 127:112
     - flags
     - bit 112 is the valid flag, stored, not used by the engine

Record ``n`` taken after the core reset, or after the last start was taken, is
written to slot ``n`` (``n`` counts from 0). LOADED counts the records taken.
The atoms of cell 0 come first, then those of cell 1 and so on, so the first
slot of cell ``c`` is the sum of the counts of cells 0 to ``c - 1``.
Keep ``atom_in_valid`` and ``atom_in_data`` stable until the record is taken.
``atom_in_ready`` comes from a flop, and ``atom_in_valid`` and
``atom_in_data`` go straight into registers beside their pins, so LOADED
counts a record one cycle after the edge on which it is taken.

``atom_in_ready`` is high only while READY is set, no start request is being
handled and fewer than 2,048 records have been taken. It is low while the core
is in reset and during the clear sweep. It falls within 3 ``axi_clk`` cycles of
a START write taking effect and stays low while the core checks the request.
After a refusal it rises again, and the load goes on at the next slot. After a
taken request it stays low until the unload of that run has finished and the
run's completion has reached the AXI side.

The engine does not compare LOADED with the run's atom count. A slot that was
not written since power-up holds an undefined record, so you must load every
slot that a run uses at least once.

Force stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``force_out_valid``
     - out
     - 1
     - record present
   * - ``force_out_ready``
     - in
     - 1
     - record taken on a ``clk`` edge with both high
   * - ``force_out_data``
     - out
     - 128
     - force record

.. list-table:: Force record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 39:0
     - fx
     - two's complement sum of pair-force components, wrapping at 40 bits
   * - 79:40
     - fy
     - as fx
   * - 119:80
     - fz
     - as fx
   * - 127:120
     - zero
     -

When the last force of a run has been added into the force banks (the end of
compute), the engine sends one record for every slot from 0 to ``N - 1`` in
slot order, where ``N`` is the sum of the run's cell counts. A run with
``N = 0`` sends no record. ``force_out_valid`` stays high with the same data
until the record is taken, and ``force_out_ready`` can be held low for any
length of time. Each slot is cleared to zero as it is read, so the force banks
are clear for the next run.

The force stream is driven from a skid buffer of two records beside the pins.
``force_out_valid`` and ``force_out_data`` come from its output register,
and ``force_out_ready`` goes into that buffer only. The buffer adds one cycle
before the first record of a run.

Pairs and forces
----------------

The engine computes every pair of atoms in one cell and every pair of atoms
in two neighboring cells, once each. Cells are neighbors when their indices
differ by at most one on each axis, with periodic wrap of the grid. A pair in
cells further apart is never computed, even when it lies inside the cutoff,
so the cutoff should not exceed the cell edge.

Each pair has a home atom ``a`` and a partner ``b``. In one cell, ``a`` is the
atom with the lower slot. Across cells, ``a`` lies in cell ``c`` and ``b`` in
cell ``c + (dx, dy, dz)`` for one of these 13 offsets: (1, 0, 0), (-1, 1, 0),
(0, 1, 0), (1, 1, 0) and the nine offsets (dx, dy, 1) with dx and dy from -1
to 1. The pair force ``F(a, b)`` of the specification is added to the force of
``a`` and ``-F(a, b)`` to that of ``b``. ``F(b, a)`` equals ``-F(a, b)`` except
where a displacement component is exactly half the box, so the orientation
matters only there.

A pair counts when ``r2[47:16] < CUTOFF_SQ``, where ``r2`` is the sum of the
squared 24-bit minimum-image displacements. A pair outside the cutoff adds
zero. Every component of a pair force lies within +-18,766, so neither the
24-bit partial sums inside the engine nor the 40-bit sums wrap, and each force
record is the exact sum of its pair forces.

The count of candidate pairs of a run, which PAIRS reports, is

.. math::

   \sum_c \left( \frac{N_c (N_c - 1)}{2} + N_c \sum_{o} N_{c + o} \right)

over every cell ``c`` of the grid and the 13 offsets ``o`` above, where
``N_c`` is the count of cell ``c``. Pairs outside the cutoff are counted.

Force unit
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - One LSB
   * - coordinate
     - 2^-24 L
   * - charge
     - 2^-12 e
   * - CUTOFF_SQ
     - 2^-32 L^2
   * - ALPHA
     - 2^-11 / L
   * - EWALD_K
     - 2^-10 / L
   * - force component
     - 32 e^2 / L^2

``L`` is the box edge and ``e`` the elementary charge. The force omits the
Coulomb constant, so multiply by ``1 / (4 pi epsilon_0)`` to get SI units.
The engine does not derive EWALD_K from ALPHA. For the Ewald force, write
EWALD_K as ``2 alpha / sqrt(pi)`` in its own format.

AXI4-Lite
---------

The slave follows AXI4-Lite with a 12-bit byte address and 32-bit data, on
``axi_clk`` and ``axi_rst_n``. ``s_axi_awprot`` and ``s_axi_arprot`` are not
implemented.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``irq``
     - out
     - 1

The slave handles one write and one read at a time. A write address and its
data can arrive in either order or together. A write takes effect on the
``axi_clk`` edge on which ``s_axi_bvalid`` rises, one edge after the later of
the address and data handshakes. ``s_axi_rvalid`` rises on the ``axi_clk``
edge after the read address handshake.

A read whose address handshake is on or after the edge of the last handshake
of a write (address or data) returns the new value, and one whose address
handshake is on an earlier edge returns the old value. When the read address
handshake and the last write handshake fall on the same edge, the read is
held for one cycle so that the write goes first, and ``s_axi_rvalid`` rises
one cycle later than usual.

Every register is a 32-bit word, so the two lowest address bits are
ignored. Byte strobes apply to every read-write register, and a W1C bit is cleared
only when its byte strobe is set. Addresses outside the map read as zero and
ignore writes, and writes to read-only registers are ignored, both with OKAY.
A write of a configuration register (GRID, CUTOFF_SQ, ALPHA, EWALD_K or a
COUNT register) while BUSY is set, or while a start is pending, is ignored and
answered with SLVERR, so the running configuration never changes. Every other
write response and every read response is OKAY.

``irq`` is a level, high while ``CTRL.IRQ_EN`` is set and any of DONE, ERROR
or ABORTED is set. It comes from the registers of those bits without a
further stage, so it rises on the ``axi_clk`` edge on which a bit is set.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] START, [1] IRQ_EN
   * - 0x004
     - STATUS
     - RO, W1C
     - 0
     - [0] READY, [1] BUSY, [2] DONE (W1C), [3] ERROR (W1C), [4] ABORTED (W1C)
   * - 0x008
     - ID
     - RO
     - 0x52534501
     - identification
   * - 0x00C
     - TILES
     - RO
     - ``TILES`` (12 as delivered)
     - number of pair tiles
   * - 0x010
     - GRID
     - RW
     - 0
     - [3:0] nx, [11:8] ny, [19:16] nz
   * - 0x014
     - CUTOFF_SQ
     - RW
     - 0
     - square of the cutoff, unsigned, one LSB is 2^-32 of the box edge squared
   * - 0x018
     - ALPHA
     - RW
     - 0
     - [15:0] Ewald coefficient times box edge, unsigned, 11 fraction bits
   * - 0x01C
     - EWALD_K
     - RW
     - 0
     - [15:0] 2 alpha / sqrt(pi) times box edge, unsigned, 10 fraction bits
   * - 0x020
     - PAIRS
     - RO
     - 0
     - candidate pairs of the last run
   * - 0x024
     - CYCLES
     - RO
     - 0
     - core cycles from the start of the last run to its end of compute
   * - 0x028
     - LOADED
     - RO
     - 0
     - [11:0] atom records taken on the stream since the core reset or since
       the last start was taken
   * - 0x100 to 0x17C
     - COUNT0 to COUNT31
     - RW
     - 0
     - byte ``k`` of COUNTw is the atom count of cell ``4w + k``, 0 to 32
       (eight bits, read back as written)

Unused bits read as zero. Cell ``c`` of the grid is at ``(cx, cy, cz)`` with
``c = cx + nx (cy + ny cz)``. Counts of cells beyond ``nx ny nz`` are ignored.

.. list-table:: CTRL and STATUS fields
   :header-rows: 1

   * - Field
     - Meaning
   * - START
     - Write 1 to request a run. Reads 1 until the request is taken or
       refused. Writing 0 has no effect.
   * - IRQ_EN
     - enables ``irq``
   * - READY
     - The core is out of reset, its clear sweep has finished, and no run,
       unload or completion is in progress.
   * - BUSY
     - set from the start being taken until the unload of that run finishes
   * - DONE
     - set when the unload of a run finishes
   * - ERROR
     - set when a start request is refused
   * - ABORTED
     - set when a core reset ends a run before its DONE is set

DONE, ERROR and ABORTED are cleared only by a W1C write or the AXI reset. A
start does not clear them. READY, BUSY, PAIRS, CYCLES and LOADED show state
held in the core domain, which the AXI reset does not touch, and their reset
value is that of the core reset. A read returns them as they stood after one
of the three ``clk`` edges before the edge on which ``s_axi_rvalid`` rises.

PAIRS and CYCLES are cleared when a start is taken, count during the run and
hold their values from the end of compute until the next start is taken.
PAIRS ends at the count given under `Pairs and forces`_. A read of either
during a run returns the running count. PAIRS shows only counts that the run
has really reached, at most four core cycles behind the engine's own count, so
successive reads never decrease.

CYCLES counts the ``clk`` cycles from the first cycle after the core takes the
start to the cycle in which it detects the end of compute, both included.
When the core is ready at the START write, CYCLES is 40 to 50 less than the
number of ``clk`` cycles from the START write taking effect to the first
record offered on the force stream. The bench at commit cb28f8f measures 47
in every run.

Start
-----

A write of 1 to ``CTRL.START`` requests a run. The request is taken when READY
is set, BUSY is clear and the configuration is valid. The configuration is
valid when nx, ny and nz each lie from 3 to 8, ``nx ny nz`` is at most 128,
every cell count of the grid is at most 32, and the counts add up to at most
2,048. A taken request clears START and sets BUSY, and the core copies the
configuration. A request made while READY is clear or BUSY is set, or with an
invalid configuration, is refused. ERROR is then set on the ``axi_clk`` edge
on which START clears. A load that the request held off goes on at the next
slot.

A START write that takes effect on the edge on which the previous request is
taken or refused is a new request. START then stays 1, so after a refusal
START can read 1 while ERROR is already set.

A request is taken or refused within 24 ``axi_clk`` cycles of the START write
taking effect (at most 20 in the register block's unit bench). A ready core
first checks the configuration for 36 ``clk`` cycles, while a core that is
not ready refuses within 8 ``axi_clk`` cycles. A request that is pending
while the core is in reset stays pending, with START reading 1, and is
refused with ERROR within 8 ``axi_clk`` cycles after the core leaves reset.
BUSY clears and DONE is set on the same ``axi_clk`` edge, within 8 ``axi_clk``
cycles of the last force record being taken, and READY is set on the next
``axi_clk`` edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - The core stops. Pairs, returns and force records in flight are
       lost, ``atom_in_ready`` and ``force_out_valid`` go low, and the force
       banks are cleared by a sweep of 256 cycles after the reset ends. A run
       whose DONE is not yet set, including one in its unload, shows as BUSY
       clear and ABORTED set. ABORTED is set on the first ``axi_clk`` edge
       after the reset takes hold. A START still pending stays pending through the
       reset and is refused with ERROR afterwards, as given under `Start`_.
       Atom records already loaded are kept in the atom banks,
       but the load restarts at slot 0. The registers of the AXI domain keep
       their values.
   * - ``axi_rst_n`` low
     - Every read-write register and every W1C bit returns to its reset
       value, and a pending start is dropped, also while the core checks it.
       A run already taken continues with its copied configuration and
       unloads as usual. After the reset, BUSY shows the state of the core,
       and neither DONE nor ABORTED is set for a run that was taken before
       the reset.
   * - both low
     - Both of the above. After both have ended, no run is in progress and
       every register reads its reset value.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset ends can come in the first cycle after the reset's
pin rises. It is held off until the logic leaves reset, and is then handled as
in any later cycle.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read of a register whose address handshake falls on the edge of
       the last handshake of a write to it
     - The write goes first, and the read returns the new value, as given
       under `AXI4-Lite`_.
   * - Write of START and write of a configuration register together
     - They cannot take effect on the same edge, because the slave handles
       one write at a time. A configuration write that takes effect before
       the START write is used by the run. One that takes effect while START
       reads 1 or BUSY is set is ignored with SLVERR.
   * - START while atoms are loading
     - The request is handled as usual. ``atom_in_ready`` falls within 3
       ``axi_clk`` cycles of the START write taking effect, and a taken run
       uses every record taken before that. A record still waiting is taken
       after the unload, into slot 0. After a refusal the load goes on at the
       next slot. Finish the load before you write START.
   * - START while a run or its unload is in progress
     - Refused, ERROR set. The run is not affected.
   * - START that takes effect on the ``axi_clk`` edge on which DONE is set
     - Handled as with READY set, although READY is set one edge later. A
       START that takes effect on an earlier edge is refused.
   * - START during the clear sweep
     - Refused, ERROR set.
   * - START in the first cycle after ``axi_rst_n`` ends (alone or with
       ``rst_n``)
     - Refused, ERROR set, because GRID holds its reset value.
   * - START in the first cycle after ``rst_n`` alone ends
     - Refused, ERROR set, because the core is in its clear sweep.
   * - START pending when ``rst_n`` takes hold, or written during the core
       reset
     - If the AXI side has already seen it taken, BUSY is set and then
       ABORTED. Otherwise START stays 1 through the reset, and the request is
       refused with ERROR within 8 ``axi_clk`` cycles after the core leaves
       reset. Exactly one of ERROR and ABORTED is set.
   * - START pending when ``axi_rst_n`` takes hold
     - Dropped, unless the core had already taken it. In that case the run
       goes on, BUSY shows it, and it sets neither DONE nor ABORTED.
   * - Write of 1 to START while START reads 1
     - No further effect. The pending request stands.
   * - Write of 1 to START that takes effect on the edge on which the
       previous request is taken or refused
     - A new request. START stays 1, and the new request is handled as usual
       (refused with ERROR if the previous one was taken).
   * - W1C write of STATUS that takes effect on the ``axi_clk`` edge on which
       DONE, ERROR or ABORTED is set
     - The set wins, and the bit stays set. A W1C that takes effect on a
       later edge clears it. With IRQ_EN set, ``irq`` rises on the edge on
       which the bit is set.
   * - Two returns to one slot back to back, from one tile or two
     - Both are added. The force bank forwards its pending write to the
       second return.
   * - Atom record offered during a run or its unload
     - Held off with ``atom_in_ready`` low. Nothing is lost.
   * - Atom record offered after 2,048 records
     - Held off until the next start has been taken and its unload has
       finished, or until a core reset.
   * - ``rst_n`` during the load
     - Records taken before the reset takes hold are in the atom banks. The
       load restarts at slot 0 after the clear sweep.
   * - ``rst_n`` during the unload
     - The unload stops. Records already taken stand, the rest are lost.
       BUSY clears and ABORTED is set.
   * - ``rst_n`` after the last force record is taken, before DONE is set
     - ABORTED is set and DONE is not, although every record was sent.
   * - ``axi_rst_n`` during a run
     - The run completes and unloads as usual. DONE is not set for it.
   * - Configuration write during the core reset or the clear sweep
     - Accepted as usual, because the registers live in the AXI domain.
   * - Read of PAIRS or CYCLES during a run
     - Returns the running count, as given under `Registers`_.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 106
     - chain inputs: bits ``8 t + c`` are chain ``c`` of tile ``t``, bits
       96 to 103 the top's ``clk`` chains, bits 104 and 105 its ``axi_clk``
       chains
   * - ``scan_out``
     - out
     - 106
     - chain outputs, numbered as ``scan_in``

``scan_en`` is held low in functional mode, where ``scan_out`` has no meaning.
In shift mode both clock pins are driven by the tester's 10 ns clock. The
width of both scan buses is ``8 TILES + 10``.

Every chain has one register beside its ``scan_in`` pin and one beside its
``scan_out`` pin, on the clock of the chain, so each chain is two flops longer
than the flops stitched into it.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Clock
     - Stitched flops
     - Flops from ``scan_in`` to ``scan_out``
   * - 0 to 95, in the tiles
     - ``clk``
     - 1,574 or 1,575 (1,571 or 1,572 in release 1.1)
     - 1,576 or 1,577 (1,573 or 1,574 in release 1.1)
   * - 96 and 97
     - ``clk``
     - 1,933
     - 1,935
   * - 98 to 103
     - ``clk``
     - 1,932
     - 1,934
   * - 104
     - ``axi_clk``
     - 614
     - 616
   * - 105
     - ``axi_clk``
     - 613
     - 615

The tile chains are fixed by the tile's layout. The top's chains are stitched
after its placement, and the lengths above are those of the routed top of
top-route-3, traced and shifted through by ``make scan-top``. A chain may
invert from ``scan_in`` to ``scan_out``, because the scan flops give only an
inverted output, and the trace written by ``make scan-top``
(``build/scan/top/chains.txt``) gives each chain's polarity.
