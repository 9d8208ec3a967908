from .words import CLUSTER_TYPES, IDLE, NUM_LINKS, decode_word

# Word classes, coded as in the readout control word
CLUSTER = 0
IDLE_CLASS = 1
MASKED = 2
FLAGGED = 3

ENABLE_BIT = 14
CELL_MASK = 0x3FFF
ENERGY_FULL_SCALE = 255
SUM_FULL_SCALE = 4095


class AddressTable:
    """256 x 36-bit table of one link; power-on contents are zero, so every cell is masked."""

    def __init__(self):
        self.entries = [0] * 256

    def write(self, address, entry):
        if not 0 <= entry < (1 << 36):
            raise ValueError("table entries are 36 bits")
        self.entries[address] = entry

    def write_register(self, offset, value, staged):
        """Register view: word 2e stages the low word, 2e + 1 commits the whole entry."""
        entry, half = divmod(offset, 2)
        if half == 0:
            staged[entry] = value & 0xFFFFFFFF
            return
        low = staged.get(entry, 0)
        self.write(entry, low | ((value & 0xF) << 32))

    def lookup(self, address):
        entry = self.entries[address]
        return bool((entry >> ENABLE_BIT) & 1), entry & CELL_MASK


def table_entry(cell, enable=True, neighbours=0):
    return (neighbours << 15) | (int(enable) << ENABLE_BIT) | (cell & CELL_MASK)


def classify(word, flagged, table):
    """Class and candidate of one link's word for one crossing."""
    if flagged:
        return FLAGGED, None
    fields = decode_word(word)
    if fields["type"] == IDLE:
        return IDLE_CLASS, None
    enabled, cell = table.lookup(fields["address"])
    if not enabled:
        return MASKED, None
    return CLUSTER, {"type": fields["type"], "energy": fields["energy"], "cell": cell, "spd": fields["spd"]}


def tree(energies_and_cells):
    """Pairwise reduction by energy, level by level; on equal energy the lower link wins."""
    level = list(energies_and_cells)
    while len(level) > 1:
        reduced = []
        for i in range(0, len(level) - 1, 2):
            left, right = level[i], level[i + 1]
            reduced.append(right if right[0] > left[0] else left)
        if len(level) % 2:
            reduced.append(level[-1])
        level = reduced
    return level[0]


def select(classes):
    """Trees, energy sum, SPD count and lost count from the 14 (class, candidate) pairs."""
    if len(classes) != NUM_LINKS:
        raise ValueError("selection takes exactly 14 links")
    result = {}
    for name, kind in zip(("electron", "photon", "pi0"), CLUSTER_TYPES):
        entries = []
        for word_class, candidate in classes:
            if word_class == CLUSTER and candidate["type"] == kind:
                entries.append((candidate["energy"], candidate["cell"]))
            else:
                entries.append((0, 0))
        energy, cell = tree(entries)
        result[name] = (energy, cell) if energy else (0, 0)
    clusters = [candidate for word_class, candidate in classes if word_class == CLUSTER]
    if any(candidate["energy"] == ENERGY_FULL_SCALE for candidate in clusters):
        result["energy_sum"] = SUM_FULL_SCALE
    else:
        result["energy_sum"] = sum(candidate["energy"] for candidate in clusters)
    result["spd_count"] = sum(candidate["spd"] for candidate in clusters)
    result["lost_count"] = sum(1 for word_class, _ in classes if word_class == FLAGGED)
    return result
