"""Engine reference model."""

import rse_arith

SLOTS = 2048
BANKS = 8
CELLS_MAX = 128
CELL_ATOMS_MAX = 32
BATCH_ATOMS = 16
GRID_MIN = 3
GRID_MAX = 8
FORCE_BITS = 40
PARTIAL_BITS = 24

# Register offsets
CTRL = 0x000
STATUS = 0x004
ID = 0x008
TILES = 0x00C
GRID = 0x010
CUTOFF_SQ = 0x014
ALPHA = 0x018
EWALD_K = 0x01C
PAIRS = 0x020
CYCLES = 0x024
LOADED = 0x028
COUNT0 = 0x100
COUNT_WORDS = 32

ID_VALUE = 0x52534501
TILES_VALUE = 12

# Half shell, (dx, dy, dz)
HALF_SHELL = [(1, 0, 0), (-1, 1, 0), (0, 1, 0), (1, 1, 0)]
HALF_SHELL += [(dx, dy, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


class Config:
    """What the core copies at start."""

    def __init__(self, nx, ny, nz, counts, cutoff_sq, alpha, ewald_k):
        self.nx = nx
        self.ny = ny
        self.nz = nz
        self.counts = list(counts) + [0] * (CELLS_MAX - len(counts))
        self.cutoff_sq = cutoff_sq
        self.alpha = alpha
        self.ewald_k = ewald_k

    @property
    def cells(self):
        return self.nx * self.ny * self.nz

    @property
    def atoms(self):
        return sum(self.grid_counts())

    def grid_counts(self):
        return self.counts[:self.cells]

    def arith(self):
        return {"cutoff_sq": self.cutoff_sq, "alpha": self.alpha,
                "ewald_k": self.ewald_k}

    def registers(self):
        """Register writes that set this configuration up, as (offset, value)."""
        writes = [(GRID, grid_word(self.nx, self.ny, self.nz)),
                  (CUTOFF_SQ, self.cutoff_sq),
                  (ALPHA, self.alpha),
                  (EWALD_K, self.ewald_k)]
        for word, value in enumerate(count_words(self.counts)):
            writes.append((COUNT0 + 4 * word, value))
        return writes

    @classmethod
    def from_registers(cls, regs):
        nx, ny, nz = grid_fields(regs.get(GRID, 0))
        words = [regs.get(COUNT0 + 4 * w, 0) for w in range(COUNT_WORDS)]
        return cls(nx, ny, nz, counts_of(words), regs.get(CUTOFF_SQ, 0),
                   regs.get(ALPHA, 0) & 0xFFFF, regs.get(EWALD_K, 0) & 0xFFFF)


# Register fields

def grid_word(nx, ny, nz):
    return (nx & 0xF) | (ny & 0xF) << 8 | (nz & 0xF) << 16


def grid_fields(word):
    return word & 0xF, (word >> 8) & 0xF, (word >> 16) & 0xF


def count_words(counts):
    counts = list(counts) + [0] * (CELLS_MAX - len(counts))
    words = []
    for w in range(COUNT_WORDS):
        value = 0
        for k in range(4):
            value |= (counts[4 * w + k] & 0xFF) << (8 * k)
        words.append(value)
    return words


def counts_of(words):
    return [(words[c // 4] >> (8 * (c % 4))) & 0xFF for c in range(CELLS_MAX)]


def refusal(config, core_ready=True, busy=False):
    """Reason for which a start request is refused, or None when it is taken."""
    if busy:
        return "busy"
    if not core_ready:
        return "core not ready"
    for size in (config.nx, config.ny, config.nz):
        if not GRID_MIN <= size <= GRID_MAX:
            return "grid size outside 3 to 8"
    if config.cells > CELLS_MAX:
        return "more than 128 cells"
    if max(config.grid_counts()) > CELL_ATOMS_MAX:
        return "cell count above 32"
    if config.atoms > SLOTS:
        return "more than 2048 atoms"
    return None


# Records

def pack_atom(x, y, z, q, index=0, flags=1):
    return ((x & 0xFFFFFF) | (y & 0xFFFFFF) << 24 | (z & 0xFFFFFF) << 48
            | (q & 0xFFFF) << 72 | (index & 0xFFFFFF) << 88
            | (flags & 0xFFFF) << 112)


def unpack_atom(record):
    x = record & 0xFFFFFF
    y = (record >> 24) & 0xFFFFFF
    z = (record >> 48) & 0xFFFFFF
    q = rse_arith.wrap_signed(record >> 72, 16)
    return x, y, z, q


def pack_force(force):
    mask = (1 << FORCE_BITS) - 1
    fx, fy, fz = force
    return (fx & mask) | (fy & mask) << 40 | (fz & mask) << 80


def unpack_force(record):
    return [rse_arith.wrap_signed(record >> (40 * k), FORCE_BITS)
            for k in range(3)]


# Cells and pairs

def cell_index(cx, cy, cz, config):
    return cx + config.nx * (cy + config.ny * cz)


def cell_position(cell, config):
    cx = cell % config.nx
    cy = (cell // config.nx) % config.ny
    cz = cell // (config.nx * config.ny)
    return cx, cy, cz


def cell_starts(config):
    starts = []
    total = 0
    for count in config.grid_counts():
        starts.append(total)
        total += count
    return starts


def forward_cells(cell, config):
    cx, cy, cz = cell_position(cell, config)
    cells = []
    for dx, dy, dz in HALF_SHELL:
        cells.append(cell_index((cx + dx) % config.nx, (cy + dy) % config.ny,
                                (cz + dz) % config.nz, config))
    return cells


def batches(cell, config):
    """Home batches of a cell as lists of slots."""
    start = cell_starts(config)[cell]
    count = config.counts[cell]
    slots = list(range(start, start + count))
    return [slots[k:k + BATCH_ATOMS] for k in range(0, count, BATCH_ATOMS)]


def home_work(cell, config):
    """Each batch of a home cell with the neighbor slots streamed past it.

    A neighbor slot comes with the number of batch entries that it pairs
    with, so that the pairs inside a batch are those with i < j.
    """
    starts = cell_starts(config)
    cell_batches = batches(cell, config)
    work = []
    for number, batch in enumerate(cell_batches):
        streamed = [(slot, position) for position, slot in enumerate(batch)]
        for later in cell_batches[number + 1:]:
            streamed += [(slot, len(batch)) for slot in later]
        for neighbor in forward_cells(cell, config):
            first = starts[neighbor]
            streamed += [(slot, len(batch)) for slot in
                         range(first, first + config.counts[neighbor])]
        work.append((batch, streamed))
    return work


def candidate_pairs(config):
    """Every (home slot, neighbor slot) of the run, each pair once."""
    for cell in range(config.cells):
        for batch, streamed in home_work(cell, config):
            for neighbor, entries in streamed:
                for home in batch[:entries]:
                    yield home, neighbor


def pair_count(config):
    counts = config.grid_counts()
    total = 0
    for cell, count in enumerate(counts):
        total += count * (count - 1) // 2
        total += count * sum(counts[n] for n in forward_cells(cell, config))
    return total


def dispatch_order(config):
    """Home cells largest first, ties by index."""
    cells = [c for c in range(config.cells) if config.counts[c]]
    return sorted(cells, key=lambda c: (-config.counts[c], c))


# Forces

def wrap(value, bits):
    return rse_arith.wrap_signed(value, bits)


def run(config, records):
    """Force record per slot and the number of candidate pairs.

    Every pair force is held to the arithmetic's bound, and so is every
    partial force that a tile sums, so that the 24-bit partials cannot wrap.
    """
    atoms = [unpack_atom(r) for r in records]
    if len(atoms) < config.atoms:
        raise ValueError(f"{len(atoms)} atoms loaded for {config.atoms} slots")
    params = config.arith()
    totals = [[0, 0, 0] for _ in range(config.atoms)]
    pairs = 0
    for cell in range(config.cells):
        for batch, streamed in home_work(cell, config):
            partial = {slot: [0, 0, 0] for slot in batch}
            for neighbor, entries in streamed:
                share = [0, 0, 0]
                for home in batch[:entries]:
                    force, _ = rse_arith.pair_force(atoms[home], atoms[neighbor], params)
                    pairs += 1
                    for axis in range(3):
                        partial[home][axis] += force[axis]
                        share[axis] -= force[axis]
                for axis in range(3):
                    totals[neighbor][axis] += check_partial(share[axis])
            for home, force in partial.items():
                for axis in range(3):
                    totals[home][axis] += check_partial(force[axis])
    forces = [[wrap(value, FORCE_BITS) for value in total] for total in totals]
    return forces, pairs


def check_partial(value):
    limit = 1 << (PARTIAL_BITS - 1)
    if not -limit <= value < limit:
        raise rse_arith.BoundError(f"partial force {value} outside 24 bits")
    return value


def force_records(config, records):
    forces, pairs = run(config, records)
    return [pack_force(f) for f in forces], pairs
