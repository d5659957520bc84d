# ------------------------------------------------------------------
# lbp_model.py    Bit-exact reference model of the LBP tracker
# ------------------------------------------------------------------
"""Reference model of lbp_tracker.

The frame update follows section 2 of the block specification bit for bit.
Frames are lists of rows of 8-bit pixels, indexed frame[y][x]. A region is
40 rows of 40 pixels, region[r][c]. Codes and classes of the code area are
36 x 36 lists indexed [j][i] (row, column). Histograms are lists of 59 bins.

The specification leaves the following points open. The model decides them
as stated here, and the testbench must not depend on anything else.

* Position after a disabled bundle. An applied bundle without acquisition
  clamps the position to its frame size. When the bundle has ENABLE 0 and a
  width or height below 40 the range is empty, so the position is kept as it
  was. POSITION is not defined by the documents in that case.
* Acquire bit. The acquire bit of every applied bundle, enabled or not, is
  the one that the next bundle is compared with. A refused bundle leaves it.
  It is 0 after a core reset.
* Capture. Rows are counted by line starts, and a beat without a line start
  continues the current row, so a missing line start merges two lines and
  shifts the rows below. The region is complete when the beat that holds
  region column 39 of region row 39 arrives. Region pixels that the stream
  never delivered are None, and the result of such a frame is not predicted.
* Increment order. increment_schedule() assumes that each code word read
  takes one cycle before its four codes, and that a code increments its
  candidates in ascending order of k. Only the coverage figures of the case
  generator depend on this.
* State after a core reset: disabled, frame size, initial position and
  position 0, step 1, reference histograms zero.
"""

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

REGION = 40
CODE_AREA = 36
WINDOW = 32
REGION_BORDER = 4
CLASSES = 59
NONUNIFORM = 58
PROCESSORS = 8
CANDIDATES = 9
CENTRE = 4
CANDIDATE_CODES = 128
MINIMUM_SIZE = 40
REGION_WORDS = REGION // 4
SLOT_WORDS = 15

SAD_ORDER = (4, 0, 1, 2, 3, 5, 6, 7, 8)

# (dx, dy) of bits 0 to 7, clockwise from the top left
NEIGHBOURS = ((-1, -1), (0, -1), (1, -1), (1, 0),
              (1, 1), (0, 1), (-1, 1), (-1, 0))


def candidate_offset(k):
    return (k % 3) - 1, (k // 3) - 1


def margin_origin(p):
    """Code-area column and row of the top-left code of processor p's margin window."""
    return 8 * (p % 4), 16 * (p // 4)


def candidate_bounds(k, step):
    """Local (lx0, lx1, ly0, ly1) of candidate k, bounds inclusive."""
    dx, dy = candidate_offset(k)
    return 2 + step * dx, 9 + step * dx, 2 + step * dy, 17 + step * dy


def candidates_of(lx, ly, step):
    """Candidates, in ascending order, that contain local code (lx, ly)."""
    hits = []
    for k in range(CANDIDATES):
        lx0, lx1, ly0, ly1 = candidate_bounds(k, step)
        if lx0 <= lx <= lx1 and ly0 <= ly <= ly1:
            hits.append(k)
    return hits


# ------------------------------------------------------------------
# Uniform classes
# ------------------------------------------------------------------

def transitions(code):
    return sum(((code >> b) & 1) != ((code >> ((b + 1) % 8)) & 1) for b in range(8))


def _class_table():
    table = []
    next_class = 0
    for code in range(256):
        if transitions(code) <= 2:
            table.append(next_class)
            next_class += 1
        else:
            table.append(NONUNIFORM)
    assert next_class == 58
    return tuple(table)


CLASS_OF = _class_table()


# ------------------------------------------------------------------
# Position
# ------------------------------------------------------------------

def position_range(width, height):
    """(x_low, x_high, y_low, y_high) of the window position, inclusive."""
    return REGION_BORDER, width - 36, REGION_BORDER, height - 36


def clamp(value, low, high):
    if low > high:
        raise ValueError(f"empty range {low}..{high}")
    return min(max(value, low), high)


def clamp_position(x, y, width, height):
    x_low, x_high, y_low, y_high = position_range(width, height)
    return clamp(x, x_low, x_high), clamp(y, y_low, y_high)


def region_origin(x, y):
    return x - REGION_BORDER, y - REGION_BORDER


def move(x, y, winner, step, width, height):
    dx, dy = candidate_offset(winner)
    return clamp_position(x + step * dx, y + step * dy, width, height)


def result_data(x, y, sad):
    """res_data = {sad[11:0], y[10:0], x[10:0]}."""
    return ((sad & 0xFFF) << 22) | ((y & 0x7FF) << 11) | (x & 0x7FF)


def split_result(data):
    """The two case-file words of a result: {30'b0, res_data[33:32]}, res_data[31:0]."""
    return (data >> 32) & 0x3, data & 0xFFFFFFFF


# ------------------------------------------------------------------
# Stream and capture
# ------------------------------------------------------------------

def frame_beats(frame):
    """Beat words of a frame in stream order, pix_data[7:0] the leftmost pixel.

    Every row must already be padded to a multiple of 4 pixels. The pixels
    past the frame width are carried as they are.
    """
    words = []
    for row in frame:
        if len(row) % 4:
            raise ValueError("row length is not a multiple of 4")
        for b in range(0, len(row), 4):
            words.append(row[b] | (row[b + 1] << 8) | (row[b + 2] << 16) | (row[b + 3] << 24))
    return words


def stream_of(frame):
    """(frame_start, line_start, data) beats of a whole frame."""
    beats = []
    per_row = len(frame[0]) // 4
    for index, word in enumerate(frame_beats(frame)):
        row, beat = divmod(index, per_row)
        beats.append((row == 0 and beat == 0, row > 0 and beat == 0, word))
    return beats


def extract_region(frame, x, y):
    ox, oy = region_origin(x, y)
    if ox < 0 or oy < 0:
        raise ValueError("region origin outside the frame")
    return [list(frame[oy + r][ox:ox + REGION]) for r in range(REGION)]


def capture_region(beats, x, y):
    """Region of the window at (x, y) as the capture sees a beat stream.

    beats holds (frame_start, line_start, data) from the frame's start beat
    on. Returns the region once the beat holding region column 39 of row 39
    has arrived, or None when the stream ends or the next frame starts first
    (the capture is then abandoned, or dropped when disabled).
    """
    ox, oy = region_origin(x, y)
    region = [[None] * REGION for _ in range(REGION)]
    row = None
    beat = 0
    for frame_start, line_start, data in beats:
        if frame_start:
            if row is not None:
                return None
            row, beat = 0, 0
        elif row is None:
            continue
        elif line_start:
            row, beat = row + 1, 0

        for k in range(4):
            column = 4 * beat + k
            if oy <= row < oy + REGION and ox <= column < ox + REGION:
                region[row - oy][column - ox] = (data >> (8 * k)) & 0xFF
        if row == oy + REGION - 1 and 4 * beat + 3 >= ox + REGION - 1:
            return region
        beat += 1
    return None


def region_words(region):
    """Region words [r][w]: word w of row r holds columns 4w to 4w + 3, byte k column 4w + k."""
    return [[sum(region[r][4 * w + k] << (8 * k) for k in range(4)) for w in range(REGION_WORDS)]
            for r in range(REGION)]


def bank_address(r, w):
    """(bank, address) of region word w of region row r."""
    return r % 2, (r // 2) * REGION_WORDS + w


# ------------------------------------------------------------------
# Codes and classes
# ------------------------------------------------------------------

def lbp_code(region, c, r):
    """Code centred on region pixel (c, r). A bit is 1 when its neighbour >= the centre."""
    centre = region[r][c]
    code = 0
    for bit, (dx, dy) in enumerate(NEIGHBOURS):
        if region[r + dy][c + dx] >= centre:
            code |= 1 << bit
    return code


def code_area(region):
    """Codes [j][i] of the code area, code (i, j) centred on region pixel (i + 2, j + 2)."""
    for row in region:
        if None in row:
            raise ValueError("region has pixels that were never captured")
    return [[lbp_code(region, i + 2, j + 2) for i in range(CODE_AREA)] for j in range(CODE_AREA)]


def class_map(codes):
    return [[CLASS_OF[code] for code in row] for row in codes]


def group_codes(codes, row, group):
    """Array group word: byte k holds code-area column 4 group + k of the row."""
    return sum(codes[row][4 * group + k] << (8 * k) for k in range(4))


# ------------------------------------------------------------------
# Histograms and SAD
# ------------------------------------------------------------------

def margin_classes(classes, p):
    """Classes [ly][lx] of processor p's 12 x 20 margin window."""
    column, row = margin_origin(p)
    return [classes[row + ly][column:column + 12] for ly in range(20)]


def candidate_histogram(classes, p, k, step):
    margin = margin_classes(classes, p)
    lx0, lx1, ly0, ly1 = candidate_bounds(k, step)
    histogram = [0] * CLASSES
    for ly in range(ly0, ly1 + 1):
        for lx in range(lx0, lx1 + 1):
            histogram[margin[ly][lx]] += 1
    return histogram


def candidate_histograms(classes, step):
    """Histograms [p][k] of every candidate of every processor."""
    return [[candidate_histogram(classes, p, k, step) for k in range(CANDIDATES)]
            for p in range(PROCESSORS)]


def partial_sad(candidate, reference):
    return sum(abs(a - b) for a, b in zip(candidate, reference))


def partial_sads(histograms, reference):
    """Partial SADs [p][k], each at most 256 (9 bits)."""
    return [[partial_sad(histograms[p][k], reference[p]) for k in range(CANDIDATES)]
            for p in range(PROCESSORS)]


def total_sads(partials):
    """SAD of each candidate, at most 2,048 (12 bits)."""
    return [sum(partials[p][k] for p in range(PROCESSORS)) for k in range(CANDIDATES)]


def select_winner(sads):
    """Smallest SAD. On a tie the centre wins, otherwise the first in row-major order."""
    winner = SAD_ORDER[0]
    for k in SAD_ORDER[1:]:
        if sads[k] < sads[winner]:
            winner = k
    return winner


def empty_reference():
    return [[0] * CLASSES for _ in range(PROCESSORS)]


# ------------------------------------------------------------------
# Patch SRAM view
# ------------------------------------------------------------------

def candidate_slot(k, reference_slot):
    """Slot of candidate k: k below the reference slot, k + 1 from it on."""
    return k if k < reference_slot else k + 1


def patch_code_words(classes, p):
    """Words 0 to 59 of processor p: address 3 ly + word, byte k class of lx = 4 word + k."""
    margin = margin_classes(classes, p)
    return [sum(margin[ly][4 * word + k] << (8 * k) for k in range(4))
            for ly in range(20) for word in range(3)]


def histogram_words(histogram):
    """15 words of a slot: bin 4i + k in byte k of word i, bin 59 always 0."""
    bins = list(histogram) + [0] * (4 * SLOT_WORDS - len(histogram))
    return [sum(bins[4 * i + k] << (8 * k) for k in range(4)) for i in range(SLOT_WORDS)]


def increment_schedule(classes, p, step):
    """Histogram phase of processor p, one entry a cycle.

    An entry is None for a code word read or a code outside every candidate,
    and (candidate, histogram word) for an increment.
    """
    margin = margin_classes(classes, p)
    cycles = []
    for ly in range(20):
        for word in range(3):
            cycles.append(None)
            for k4 in range(4):
                lx = 4 * word + k4
                hits = candidates_of(lx, ly, step)
                if not hits:
                    cycles.append(None)
                for k in hits:
                    cycles.append((k, margin[ly][lx] // 4))
    return cycles


def same_word_distances(cycles, limit=4):
    """Count of increments whose previous increment of the same word lies 1 to limit cycles back."""
    counts = {d: 0 for d in range(1, limit + 1)}
    for index, entry in enumerate(cycles):
        if entry is None:
            continue
        for distance in range(1, limit + 1):
            if index - distance >= 0 and cycles[index - distance] == entry:
                counts[distance] += 1
                break
    return counts


# ------------------------------------------------------------------
# Frame update
# ------------------------------------------------------------------

class FrameUpdate:
    """One frame update with its intermediate results."""

    def __init__(self, region, x, y, reference, step, width, height, first):
        if step not in (1, 2):
            raise ValueError("step must be 1 or 2")
        self.region = region
        self.origin = region_origin(x, y)
        self.codes = code_area(region)
        self.classes = class_map(self.codes)
        self.histograms = candidate_histograms(self.classes, step)
        if first:
            self.partials = None
            self.sads = None
            self.winner = CENTRE
            self.sad = 0
            self.position = (x, y)
        else:
            self.partials = partial_sads(self.histograms, reference)
            self.sads = total_sads(self.partials)
            self.winner = select_winner(self.sads)
            self.sad = self.sads[self.winner]
            self.position = move(x, y, self.winner, step, width, height)
        self.reference = [list(self.histograms[p][self.winner]) for p in range(PROCESSORS)]

    @property
    def data(self):
        return result_data(self.position[0], self.position[1], self.sad)


def update_frame(frame, x, y, reference, step, width, height, first=False):
    return FrameUpdate(extract_region(frame, x, y), x, y, reference, step, width, height, first)


def run_segment(frames, width, height, initial_x, initial_y, step):
    """Acquisition, then every frame tracked. Returns the FrameUpdate of each frame."""
    x, y = clamp_position(initial_x, initial_y, width, height)
    reference = empty_reference()
    updates = []
    for index, frame in enumerate(frames):
        update = update_frame(frame, x, y, reference, step, width, height, first=(index == 0))
        updates.append(update)
        x, y = update.position
        reference = update.reference
    return updates


# ------------------------------------------------------------------
# Frame control
# ------------------------------------------------------------------

class Bundle:
    """Configuration bundle as the register file sends it."""

    def __init__(self, width, height, initial_x, initial_y, step2=False, enable=True, acquire=0):
        self.width = width & 0x7FF
        self.height = height & 0x7FF
        self.initial_x = initial_x & 0x7FF
        self.initial_y = initial_y & 0x7FF
        self.step2 = bool(step2)
        self.enable = bool(enable)
        self.acquire = acquire & 1


def bundle_refused(bundle):
    """Refused when ENABLE is 1 and the width or height is below 40."""
    return bundle.enable and (bundle.width < MINIMUM_SIZE or bundle.height < MINIMUM_SIZE)


def frame_decision(enabled, update_running, capture_open):
    """Outcome of a frame start after the bundle decision (section 2.7).

    Returns (outcome, abandoned): outcome is 'ignored', 'skipped' or
    'tracked'. abandoned is True when a capture in progress is abandoned and
    counted. A capture dropped while disabled is not counted.
    """
    if not enabled:
        return "ignored", False
    if update_running:
        return "skipped", False
    return "tracked", capture_open


# Counters of revision 1.2. FRAMES_TRACKED wraps, since software takes
# differences of it, and the others stop at the limit until a core reset.
COUNTER_LIMIT = 0xFFFF
WRAPPING_COUNTERS = ("tracked",)


class Tracker:
    """The core at frame level: configuration, position, reference, counters, result port.

    The caller states what is running at each frame start, because the model
    has no notion of cycles. Typical use: send(bundle), frame_start(...),
    then update(region) once the region of a tracked frame is complete.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.enabled = False
        self.width = 0
        self.height = 0
        self.initial_x = 0
        self.initial_y = 0
        self.step = 1
        self.acquire = 0
        self.x = 0
        self.y = 0
        self.reference = empty_reference()
        self.first = False
        self.refused = False
        self.pending = None
        self.latched = None
        self.counters = {name: 0 for name in
                         ("tracked", "skipped", "abandoned", "dropped", "refused")}
        self.result_valid = False
        self.result = 0
        self.sad = 0

    def _count(self, name):
        if name in WRAPPING_COUNTERS:
            self.counters[name] = (self.counters[name] + 1) & COUNTER_LIMIT
        else:
            self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)

    def send(self, bundle):
        """A bundle transfer arrives. A newer one replaces one still waiting."""
        self.pending = bundle

    def decide_bundle(self, bundle):
        """Apply or refuse a bundle. Returns 'applied' or 'refused'."""
        if bundle_refused(bundle):
            self.refused = True
            self._count("refused")
            return "refused"

        acquisition = bundle.enable and (not self.enabled or bundle.acquire != self.acquire)
        self.enabled = bundle.enable
        self.width = bundle.width
        self.height = bundle.height
        self.initial_x = bundle.initial_x
        self.initial_y = bundle.initial_y
        self.step = 2 if bundle.step2 else 1
        self.acquire = bundle.acquire
        self.refused = False

        if acquisition:
            self.x, self.y = clamp_position(self.initial_x, self.initial_y, self.width, self.height)
            self.reference = empty_reference()
            self.first = True
        elif self.width >= MINIMUM_SIZE and self.height >= MINIMUM_SIZE:
            self.x, self.y = clamp_position(self.x, self.y, self.width, self.height)
        return "applied"

    def frame_start(self, update_running=False, clear_running=False, capture_open=False):
        """Decide a frame at its start beat. Returns 'ignored', 'skipped' or 'tracked'."""
        if self.pending is not None and not update_running and not clear_running:
            self.decide_bundle(self.pending)
            self.pending = None

        outcome, abandoned = frame_decision(self.enabled, update_running, capture_open)
        if outcome == "ignored":
            self.latched = None
        if outcome == "skipped":
            self._count("skipped")
        if abandoned:
            self._count("abandoned")
        if outcome == "tracked":
            self.latched = (self.x, self.y, self.step, self.width, self.height)
        return outcome

    def region_origin(self):
        """Origin of the region that the next tracked frame captures."""
        return region_origin(self.x, self.y)

    def update(self, region):
        """Update of the last tracked frame from its complete region."""
        if self.latched is None:
            raise RuntimeError("no tracked frame")
        x, y, step, width, height = self.latched
        self.latched = None
        update = FrameUpdate(region, x, y, self.reference, step, width, height, self.first)
        self.first = False
        self.reference = update.reference
        self.x, self.y = update.position
        self.sad = update.sad
        self._count("tracked")
        self.publish(update.data)
        return update

    def publish(self, data):
        """Load the result port. Returns False when the result is dropped."""
        if self.result_valid:
            self._count("dropped")
            return False
        self.result_valid = True
        self.result = data
        return True

    def take(self):
        """Transfer the waiting result (res_valid and res_ready). Returns it or None."""
        if not self.result_valid:
            return None
        self.result_valid = False
        return self.result
