# ============================================================================
# mlseg_model.py : bit-exact reference model of mlseg
# ============================================================================

from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

STAGES          = 5
REVISION_BASE   = 1
REVISION_FINAL  = 2
STEPPING_FIRST  = 0
STEPPING_METAL  = 1
REGIONS         = 135
REGION_COLUMNS  = 15
REGION_SIZE     = 32
MIN_ROWS        = 48
MAX_ROWS        = 270
MAX_ROW_BLOCKS  = 480
RUN_LIMIT       = 15
SPAN_LIMIT      = 1023

CODE_BACKGROUND  = 0
CODE_FOREGROUND  = 1
CODE_UNLABELLED  = 2
CODE_UNRELIABLE  = 2
CLASS_UNRELIABLE = 2

ADDR_ID               = 0x00
ADDR_WEIGHT           = 0x04
ADDR_MIN_RUN          = 0x08
ADDR_THRESHOLD        = 0x0C
ADDR_STATUS           = 0x10
ADDR_FIELD_COUNT      = 0x14
ADDR_DISTANCE_LIMIT   = 0x18
ADDR_UNRELIABLE_COUNT = 0x1C
MAPPED_ADDRESSES = (ADDR_ID, ADDR_WEIGHT, ADDR_MIN_RUN, ADDR_THRESHOLD,
                    ADDR_STATUS, ADDR_FIELD_COUNT)
FINAL_ADDRESSES  = MAPPED_ADDRESSES + (ADDR_DISTANCE_LIMIT, ADDR_UNRELIABLE_COUNT)

RESET_WEIGHT    = 0x10
RESET_MIN_RUN   = 0x2
METAL_MIN_RUN   = 0x3
RESET_CONF_MIN  = 0x1
RESET_DIST_MAX  = 0xFFF

RESP_OKAY   = 0
RESP_SLVERR = 2

# v0x, v0y, v1x, v1y, depth
INITIAL_ENTRY = (0, 0, 32, 0, 0)

PAYLOAD_MASK = (1 << 29) - 1
LABEL_EOF    = 1 << 47


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def signed11(value):
    value &= 0x7FF
    return value - 0x800 if value & 0x400 else value


def pack_beat(x, y, conf, occl=0, sof=0, eor=0, eof=0):
    return ((x & 0x7FF) | (y & 0x7FF) << 11 | (conf & 0x3F) << 22
            | (occl & 1) << 28 | (sof & 1) << 29 | (eor & 1) << 30
            | (eof & 1) << 31)


def unpack_label(label):
    return {
        "class": label & 0x3,
        "depth": (label >> 2) & 1,
        "v0x": signed11(label >> 3),
        "v0y": signed11(label >> 14),
        "v1x": signed11(label >> 25),
        "v1y": signed11(label >> 36),
        "eof": (label >> 47) & 1,
    }


def round_up_row(blocks):
    return min(-(-blocks // REGION_SIZE) * REGION_SIZE, MAX_ROW_BLOCKS)


def initial_table():
    return np.tile(np.array(INITIAL_ENTRY, dtype=np.int64), (REGIONS, 1))


def region_map(height, length):
    rows = np.arange(height)[:, None] // REGION_SIZE
    columns = np.arange(length)[None, :] // REGION_SIZE
    return rows * REGION_COLUMNS + columns


def decode_payload(payload):
    payload = np.asarray(payload, dtype=np.int64)
    x = payload & 0x7FF
    y = (payload >> 11) & 0x7FF
    x = np.where(x >= 0x400, x - 0x800, x)
    y = np.where(y >= 0x400, y - 0x800, y)
    conf = (payload >> 22) & 0x3F
    occl = (payload >> 28) & 1
    return x, y, conf, occl


# ----------------------------------------------------------------------------
# Relabel stage
# ----------------------------------------------------------------------------

def weighted_distances(x, y, conf, table, region):
    entry = table[region]
    depth = entry[..., 4]
    distance = []
    for layer in (0, 1):
        vx = entry[..., 2 * layer]
        vy = entry[..., 2 * layer + 1]
        span = np.minimum(np.abs(x - vx) + np.abs(y - vy), SPAN_LIMIT)
        distance.append((span * conf) >> 4)
    background = np.where(depth == 0, distance[0], distance[1])
    foreground = np.where(depth == 0, distance[1], distance[0])
    return background, foreground, depth


def neighbour_counts_below(incoming):
    # right, below-left, below and below-right come from the previous stage
    height, length = incoming.shape
    counts = []
    for plane in (CODE_BACKGROUND, CODE_FOREGROUND):
        hit = (incoming == plane).astype(np.int64)
        total = np.zeros((height, length), dtype=np.int64)
        total[:, :-1] += hit[:, 1:]
        total[:-1, :] += hit[1:, :]
        total[:-1, 1:] += hit[1:, :-1]
        total[:-1, :-1] += hit[1:, 1:]
        counts.append(total)
    return counts


def neighbour_counts_above(decided_row):
    counts = []
    for plane in (CODE_BACKGROUND, CODE_FOREGROUND):
        hit = (decided_row == plane).astype(np.int64)
        total = hit.copy()
        total[1:] += hit[:-1]
        total[:-1] += hit[1:]
        counts.append(total)
    return counts


def relabel_stage(incoming, cost_background, cost_foreground, weight, min_run, unreliable=None):
    """One stage over a whole field; incoming holds the previous stage's codes."""
    height, length = incoming.shape
    if unreliable is None:
        unreliable = np.zeros((height, length), dtype=bool)
    below_background, below_foreground = neighbour_counts_below(incoming)
    base_background = cost_background + weight * below_foreground
    base_foreground = cost_foreground + weight * below_background
    planes = np.empty((height, length), dtype=np.int64)
    above_background = np.zeros(length, dtype=np.int64)
    above_foreground = np.zeros(length, dtype=np.int64)

    for row in range(height):
        row_background = (base_background[row] + weight * above_foreground).tolist()
        row_foreground = (base_foreground[row] + weight * above_background).tolist()
        skipped = unreliable[row].tolist()
        decided = [0] * length

        # left is None where the row starts or an unreliable block stands
        left = None
        run = 0
        for column in range(length):
            if skipped[column]:
                decided[column] = CODE_UNRELIABLE
                left = None
                continue
            cost_bg = row_background[column]
            cost_fg = row_foreground[column]
            if left is None:
                plane = 1 if cost_fg < cost_bg else 0
                run = 1
            else:
                if left:
                    cost_bg += weight
                else:
                    cost_fg += weight
                pick = 1 if cost_fg < cost_bg else 0
                if pick != left and run < min_run:
                    plane = left
                else:
                    plane = pick
                if plane == left:
                    run = run + 1 if run < RUN_LIMIT else RUN_LIMIT
                else:
                    run = 1
            decided[column] = plane
            left = plane

        planes[row] = decided
        above_background, above_foreground = neighbour_counts_above(planes[row])
    return planes


def cascade(x, y, conf, table, weight, min_run, stages=STAGES, dist_max=None):
    """Planes after the last stage; dist_max None is the base revision."""
    height, length = x.shape
    region = region_map(height, length)
    cost_background, cost_foreground, depth = weighted_distances(x, y, conf, table, region)
    unreliable = None
    if dist_max is not None:
        unreliable = (cost_background > dist_max) & (cost_foreground > dist_max)
    planes = np.full((height, length), CODE_UNLABELLED, dtype=np.int64)
    for _ in range(stages):
        planes = relabel_stage(planes, cost_background, cost_foreground, weight, min_run, unreliable)
    return planes, depth, region


# ----------------------------------------------------------------------------
# Labels, statistics and table update
# ----------------------------------------------------------------------------

def form_labels(layer, table, region):
    entry = table[region]
    labels = (layer | entry[..., 4] << 2
              | (entry[..., 0] & 0x7FF) << 3 | (entry[..., 1] & 0x7FF) << 14
              | (entry[..., 2] & 0x7FF) << 25 | (entry[..., 3] & 0x7FF) << 36)
    return labels.reshape(-1).tolist()


def field_statistics(x, y, conf, occl, layer, region, conf_min):
    """Per region and layer: sx, sy, count, hits as an array (2, REGIONS, 4)."""
    # unreliable labels (class 2) fall in neither layer's mask
    counted = (conf >= 1) & (conf >= conf_min)
    statistics = np.zeros((2, REGIONS, 4), dtype=np.int64)
    for index in (0, 1):
        mask = counted & (layer == index)
        where = region[mask]
        for column, values in enumerate((x[mask], y[mask], np.ones_like(where), occl[mask])):
            statistics[index, :, column] = np.bincount(where, weights=values, minlength=REGIONS).round().astype(np.int64)
    return statistics


def divide_toward_zero(dividend, divisor):
    quotient = np.abs(dividend) // np.maximum(divisor, 1)
    return np.where(dividend < 0, -quotient, quotient)


def update_table(table, statistics):
    updated = table.copy()
    for layer in (0, 1):
        sx, sy, count, _ = (statistics[layer, :, k] for k in range(4))
        seen = count > 0
        updated[:, 2 * layer] = np.where(seen, divide_toward_zero(sx, count), table[:, 2 * layer])
        updated[:, 2 * layer + 1] = np.where(seen, divide_toward_zero(sy, count), table[:, 2 * layer + 1])
    hits0 = statistics[0, :, 3]
    hits1 = statistics[1, :, 3]
    updated[:, 4] = np.where(hits0 > hits1, 0, np.where(hits1 > hits0, 1, table[:, 4]))
    return updated


@dataclass
class FieldResult:
    field_bit: int
    height: int
    length: int
    config: tuple
    labels: list
    planes: np.ndarray
    layer: np.ndarray
    statistics: np.ndarray
    closed_by_error: bool
    dist_max: int | None = None
    unreliable: int = 0


def segment_field(payload, table, config, stages=STAGES, dist_max=None):
    """Labels, planes, layers and statistics of one complete field (H x L payload words)."""
    weight, min_run, conf_min = config
    x, y, conf, occl = decode_payload(payload)
    planes, depth, region = cascade(x, y, conf, table, weight, min_run, stages, dist_max)
    layer = np.where(planes == CODE_UNRELIABLE, CLASS_UNRELIABLE, planes ^ depth)
    labels = form_labels(layer, table, region)
    statistics = field_statistics(x, y, conf, occl, layer, region, conf_min)
    return labels, planes, layer, statistics


# ----------------------------------------------------------------------------
# Core and register file
# ----------------------------------------------------------------------------

class MlsegModel:
    def __init__(self, stages=STAGES, revision=REVISION_BASE, stepping=STEPPING_FIRST):
        if revision not in (REVISION_BASE, REVISION_FINAL):
            raise ValueError(f"no revision {revision}")
        # The metal fix exists for revision 1 alone. Revision 2 keeps its RTL
        # until it is respun.
        steppings = (STEPPING_FIRST, STEPPING_METAL) if revision == REVISION_BASE else (STEPPING_FIRST,)
        if stepping not in steppings:
            raise ValueError(f"no stepping {stepping} of revision {revision}")
        self.stages = stages
        self.revision = revision
        self.stepping = stepping
        self.final = revision == REVISION_FINAL
        self.mapped = FINAL_ADDRESSES if self.final else MAPPED_ADDRESSES
        self.labels = []
        self.fields = []
        self.field_open = False
        self.register_file_reset()
        self.core_reset()

    # resets

    def register_file_reset(self):
        self.weight = RESET_WEIGHT
        self.min_run = METAL_MIN_RUN if self.stepping == STEPPING_METAL else RESET_MIN_RUN
        self.conf_min = RESET_CONF_MIN
        self.dist_max = RESET_DIST_MAX

    def core_reset(self):
        """Reset the core; returns the label index at which checking resumes."""
        if self.field_open:
            self._flush_open_field()
        self.tables = [initial_table(), initial_table()]
        self.row_blocks = 0
        self.field_bit = 1
        self.field_open = False
        self.protocol_error = 0
        self.field_count = 0
        self.unreliable_count = 0
        self.rows = []
        self.row = []
        return len(self.labels)

    # register file

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == ADDR_WEIGHT:
            self.weight = (self.weight & ~mask | data & mask) & 0xFF
        elif address == ADDR_MIN_RUN:
            self.min_run = (self.min_run & ~mask | data & mask) & 0xF
        elif address == ADDR_THRESHOLD:
            self.conf_min = (self.conf_min & ~mask | data & mask) & 0x3F
        elif address == ADDR_STATUS and data & mask & 1:
            self.protocol_error = 0
        elif address == ADDR_DISTANCE_LIMIT and self.final:
            self.dist_max = (self.dist_max & ~mask | data & mask) & 0xFFF
        return RESP_OKAY if address in self.mapped else RESP_SLVERR

    def read_register(self, address):
        address &= 0xFC
        if address == ADDR_ID:
            data = 0x4D4C0000 | self.stepping << 12 | self.revision << 8 | self.stages
        elif address == ADDR_WEIGHT:
            data = self.weight
        elif address == ADDR_MIN_RUN:
            data = self.min_run
        elif address == ADDR_THRESHOLD:
            data = self.conf_min
        elif address == ADDR_STATUS:
            # INIT_DONE reads 1 because the model has no notion of time.
            # Status reads must come after initialization has finished.
            # LABEL_STALL of the metal stepping depends on lbl_ready timing,
            # so it reads 0 here and the testbench adds its own.
            data = self.protocol_error | 1 << 1 | self.row_blocks << 16
        elif address == ADDR_FIELD_COUNT:
            data = self.field_count & 0xFFFF
        elif address == ADDR_DISTANCE_LIMIT and self.final:
            data = self.dist_max
        elif address == ADDR_UNRELIABLE_COUNT and self.final:
            data = self.unreliable_count
        else:
            return 0, RESP_SLVERR
        return data, RESP_OKAY

    # input port

    def accept_beat(self, word):
        sof = word >> 29 & 1
        eor = word >> 30 & 1
        eof = word >> 31 & 1
        if not self.field_open:
            if not sof:
                self.protocol_error = 1
                return
            self._open_field()
        elif sof:
            # Closing at a row boundary adds nothing, and the eof then goes
            # on the label of the last block already sent.
            self._error()
            self._close_field()
            self._open_field()
        self._place(word & PAYLOAD_MASK, eor, eof)

    def current_row(self):
        return len(self.rows) if self.field_open else None

    def _open_field(self):
        self.field_open = True
        self.field_bit ^= 1
        self.field_config = (self.weight, self.min_run, self.conf_min)
        self.field_dist_max = self.dist_max if self.final else None
        self.field_error = False
        self.rows = []
        self.row = []

    def _error(self):
        self.protocol_error = 1
        self.field_error = True

    def _place(self, payload, eor, eof):
        column = len(self.row)
        self.row.append(payload)
        if self.row_blocks == 0:
            # an eof without eor ends the first row as an eor would
            if eor or eof:
                self.row_blocks = round_up_row(column + 1)
            elif column == MAX_ROW_BLOCKS - 1:
                self.row_blocks = MAX_ROW_BLOCKS
            else:
                return
        last = self.row_blocks - 1
        if eof:
            if not (eor and column == last and len(self.rows) >= MIN_ROWS - 1):
                self._error()
            self._close_field()
        elif eor or column == last:
            if not (eor and column == last):
                self._error()
            self._end_row()

    def _end_row(self):
        self.row.extend([0] * (self.row_blocks - len(self.row)))
        self.rows.append(self.row)
        self.row = []
        if len(self.rows) == MAX_ROWS:
            self._error()
            self._close_field()

    def _complete_rows(self):
        if self.row_blocks == 0:
            # A field closed inside the first row before any eor fixes L
            # from the blocks placed so far.
            self.row_blocks = round_up_row(len(self.row))
        rows = list(self.rows)
        if self.row:
            rows.append(self.row + [0] * (self.row_blocks - len(self.row)))
        while len(rows) < MIN_ROWS:
            rows.append([0] * self.row_blocks)
        return np.array(rows, dtype=np.int64)

    def _close_field(self):
        payload = self._complete_rows()
        table = self.tables[self.field_bit]
        labels, planes, layer, statistics = segment_field(payload, table, self.field_config, self.stages,
                                                          self.field_dist_max)
        labels[-1] |= LABEL_EOF
        self.labels.extend(labels)
        self.tables[self.field_bit ^ 1] = update_table(table, statistics)
        unreliable = int((layer == CLASS_UNRELIABLE).sum())
        self.fields.append(FieldResult(self.field_bit, payload.shape[0], payload.shape[1],
                                       self.field_config, labels, planes, layer, statistics,
                                       self.field_error, self.field_dist_max, unreliable))
        self.field_count += 1
        if self.final:
            self.unreliable_count = unreliable
        self.field_open = False
        self.rows = []
        self.row = []

    def _flush_open_field(self):
        # Only labels of blocks already placed can leave before the reset, and
        # only once every block that decides them has entered, so completing
        # the field with filler does not change them.  None of them carries
        # eof, because the field never closed.
        placed = sum(len(row) for row in self.rows) + len(self.row)
        payload = self._complete_rows()
        labels, _, _, _ = segment_field(payload, self.tables[self.field_bit], self.field_config, self.stages,
                                        self.field_dist_max)
        self.labels.extend(label & ~LABEL_EOF for label in labels[:placed])
        self.field_open = False
