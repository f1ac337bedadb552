
N = 8
BEAT_BYTES = 32
MAX_M = 128
MAX_K = 256
KB_MAX = MAX_K // N


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def act_beats(k):
    return (k + BEAT_BYTES - 1) // BEAT_BYTES


def wgt_beats(k):
    return (k * N + BEAT_BYTES - 1) // BEAT_BYTES


def k_blocks(k):
    return (k + N - 1) // N


def load_activation_row(beats, k):
    """Bytes of one activation row as the load path delivers them: zero beyond K."""
    row = b"".join(beats)
    return [signed8(row[i]) if i < k else 0 for i in range(len(row))]


def load_weights(beats, k):
    """Weight matrix W[k][c] from the contiguous weight beats; rows at or beyond K are never used."""
    data = b"".join(beats)
    return [[signed8(data[N * row + col]) for col in range(N)] for row in range(k)]


def tile_result(act_rows, weights, m, k):
    """C[m][c] = sum of A[m][k] * W[k][c] over k < K, INT8 x INT8 into INT32 with wrap-around."""
    result = []
    for row in range(m):
        activations = act_rows[row]
        sums = []
        for col in range(N):
            total = 0
            for index in range(k):
                total += activations[index] * weights[index][col]
            sums.append(wrap32(total))
        result.append(sums)
    return result


def output_beat(sums):
    return b"".join((value & 0xFFFFFFFF).to_bytes(4, "little") for value in sums)


def fault_resume_block(k, first_bad_act_byte=None, first_bad_wgt_row=None):
    """Latest legal resume point: the first k-block whose activations or weights are incomplete."""
    limit = k_blocks(k)
    if first_bad_act_byte is not None:
        limit = min(limit, first_bad_act_byte // N)
    if first_bad_wgt_row is not None:
        limit = min(limit, first_bad_wgt_row // N)
    return limit


RESUME_COMPLETE = KB_MAX
ACTION_REISSUE = 1
ACTION_ABORT = 2
KIND_LOAD = 0
KIND_STORE = 1


class Slot:
    def __init__(self):
        self.full = False
        self.kind = KIND_LOAD
        self.resume = 0
        self.seq = 0
        self.epoch = 0
        self.tag = 0

    def status(self):
        if not self.full:
            return self.seq << 8 | self.epoch << 16
        return (1 | self.kind << 1 | self.resume << 2 | self.seq << 8
                | self.epoch << 16 | self.tag << 24)


class FaultProtocol:
    """Save slots, sequence numbers and engine epochs at transaction level.

    The engine picks the slot of a fault. The model is told which one it picked, and it then
    decides every outcome that the registers show and every command verdict.
    """

    def __init__(self):
        self.epoch = 0
        self.slots = [Slot(), Slot()]
        self.fills = [0, 0]
        self.rst_seen = False
        self.cmd_err = False
        self.in_reset = False
        self.tiles = {}

    def engine_reset(self):
        self.epoch = (self.epoch + 1) & 0xFF
        self.rst_seen = True
        self.fills = [0, 0]
        self.slots = [Slot(), Slot()]
        for tile in self.tiles.values():
            if tile["state"] not in ("stored", "aborted"):
                tile["state"] = "dropped"

    def host_reset(self):
        self.epoch = 0
        self.rst_seen = False
        self.cmd_err = False

    def queue(self, tag):
        self.tiles[tag] = {"state": "queued", "writes": 0}

    def fault(self, slot, tag, kind, resume):
        if self.slots[slot].full:
            raise ValueError("fault into a full slot")
        if kind == KIND_STORE:
            resume = RESUME_COMPLETE
        self.fills[slot] = (self.fills[slot] + 1) & 0xFF
        entry = self.slots[slot]
        entry.full = True
        entry.kind = kind
        entry.resume = resume
        entry.seq = self.fills[slot]
        entry.epoch = self.epoch
        entry.tag = tag
        self.tiles[tag]["state"] = "saved"

    def command(self, slot, action, seq, epoch):
        entry = self.slots[slot]
        if (self.in_reset or epoch != self.epoch or not entry.full or seq != entry.seq
                or action not in (ACTION_REISSUE, ACTION_ABORT)):
            self.cmd_err = True
            return False
        entry.full = False
        tile = self.tiles[entry.tag]
        tile["state"] = "queued" if action == ACTION_REISSUE else "aborted"
        return True

    def store(self, tag):
        tile = self.tiles[tag]
        if tile["state"] in ("aborted", "dropped", "saved"):
            raise ValueError("store of tile %d in state %s" % (tag, tile["state"]))
        tile["state"] = "stored"

    def irq(self, irq_enable):
        causes = (int(self.slots[0].full) | int(self.slots[1].full) << 1
                  | int(self.cmd_err) << 2 | int(self.rst_seen) << 3)
        return (causes & irq_enable) != 0
