# ============================================================================
# rld_model.py    Bit-exact reference model of rld_top
# ============================================================================

USERS = 4
SLOT_CHIPS = 2048
SPREAD_LIMIT = 240
ID_VALUE = 0x524C4401

ACK_DEPTH = 8
RESULT_DEPTH = 8
EVENT_DEPTH = 4

OP_ARM = 1
OP_STREAM = 2

LONG_CODE_TAPS = (0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21, 22, 25, 26,
                  27, 31, 33, 35)


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, limit):
    return max(-limit, min(limit, value))


def walsh(index, length, chip):
    return -1 if bin(index & (chip % length)).count("1") & 1 else 1


def parity(value):
    return bin(value).count("1") & 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def byte_of(word, index):
    return signed(word >> (8 * index), 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def sample_parts(word):
    """Return ((ant0_I, ant0_Q), (ant1_I, ant1_Q)) of one sample word."""
    return ((byte_of(word, 0), byte_of(word, 1)),
            (byte_of(word, 2), byte_of(word, 3)))


# ----------------------------------------------------------------------------
# Code generators
# ----------------------------------------------------------------------------

# Bit k of a short PN state is the chip of k chips ago, bit 0 the current
# chip. The feedback is inverted when bits 13:0 are zero, so a zero follows
# the run of 14 zeros and every 15-bit state lies on the 2^15-chip sequence.
PN_I_TAPS = (1, 5, 6, 7, 9, 14)
PN_Q_TAPS = (2, 3, 4, 8, 9, 10, 11, 14)


def pn_step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    if state & 0x3FFF == 0:
        feedback ^= 1
    return ((state << 1) & 0x7FFF) | feedback


def pn_i_step(state):
    return pn_step(state, PN_I_TAPS)


def pn_q_step(state):
    return pn_step(state, PN_Q_TAPS)


def long_code_step(state):
    feedback = 0
    for tap in LONG_CODE_TAPS:
        feedback ^= (state >> (41 - tap)) & 1
    return ((state << 1) & ((1 << 42) - 1)) | feedback


class CodeGenerator:
    """Short PN and long code of one user, one step per user chip."""

    def __init__(self, pn_i, pn_q, long_code, mask_i, mask_q):
        self.pn_i = pn_i
        self.pn_q = pn_q
        self.long_code = long_code
        self.mask_i = mask_i
        self.mask_q = mask_q

    def bits(self):
        bit_i = (self.pn_i & 1) ^ parity(self.long_code & self.mask_i)
        bit_q = (self.pn_q & 1) ^ parity(self.long_code & self.mask_q)
        return bit_i, bit_q

    def step(self):
        self.pn_i = pn_i_step(self.pn_i)
        self.pn_q = pn_q_step(self.pn_q)
        self.long_code = long_code_step(self.long_code)


def despread(sample_i, sample_q, bit_i, bit_q):
    code_i = 1 - 2 * bit_i
    code_q = 1 - 2 * bit_q
    return (sample_i * code_i + sample_q * code_q,
            sample_q * code_i - sample_i * code_q)


def weigh(y_i, y_q, est_i, est_q):
    real = y_i * est_i + y_q * est_q
    imag = y_q * est_i - y_i * est_q
    return rsh(real, 8), rsh(imag, 8)


# ----------------------------------------------------------------------------
# Decoder arithmetic
# ----------------------------------------------------------------------------

def decode_rri(bins):
    best_value = 0
    best_metric = None
    for value in range(16):
        metric = sum(walsh(value, 16, index) * bins[index]
                     for index in range(16))
        if best_metric is None or metric > best_metric:
            best_value = value
            best_metric = metric
    return best_value, best_metric


def decode_drc(bins):
    best = None
    for cover in range(8):
        cover_sums = [sum(walsh(cover, 8, q) * bins[p][q] for q in range(8))
                      for p in range(8)]
        for value in range(8):
            metric = sum(walsh(value, 8, p) * cover_sums[p] for p in range(8))
            if best is None or abs(metric) > abs(best[2]):
                best = (cover, value, metric)
    cover, value, metric = best
    return value + (8 if metric < 0 else 0), cover, abs(metric)


def ack_word(user, half, bit, total):
    return (0 << 30) | (user << 28) | (half << 27) | (bit << 26) \
        | (total & 0x3FFFFFF)


def rri_word(user, interlace, value, metric):
    return (1 << 30) | (user << 28) | (interlace << 26) | (value << 22) \
        | (metric & 0xFFFF)


def drc_word(user, interlace, value, cover, metric):
    return (2 << 30) | (user << 28) | (interlace << 26) | (value << 22) \
        | (cover << 19) | (metric & 0xFFFF)


def event_word(user, interlace, aborted, count):
    return (3 << 30) | (user << 28) | (interlace << 26) | (aborted << 25) \
        | (count & 0x3FF)


def command_word(opcode, user, interlace, argument, length=1):
    return (opcode << 28) | (user << 26) | (interlace << 24) \
        | (((length - 1) & 3) << 1) | (argument & 1)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x00
REG_STATUS = 0x01
REG_TAP_COUNT = 0x02
REG_SAMPLE_COUNT = 0x03
REG_ACK_THRESHOLD = 0x04
REG_TRACK = 0x05
REG_USER_ACTIVE = 0x06
REG_CONTEXT_POS = 0x80

USER_CTRL = 0x0
START_SAMPLE = 0x1
PN_STATE = 0x2
LC_STATE_LO = 0x3
LC_STATE_HI = 0x4
MASK_I_LO = 0x5
MASK_I_HI = 0x6
MASK_Q_LO = 0x7
MASK_Q_HI = 0x8
SLOT_POS = 0x9
SCALE = 0xA
CONTEXT_ENABLE = 0xB
OFFSET = 0xC


def user_register(user, offset):
    return 0x10 + 0x10 * user + offset


# ----------------------------------------------------------------------------
# Per-user and per-region state
# ----------------------------------------------------------------------------

class UserShadow:
    def __init__(self, per_user):
        self.start_sample = 0
        self.pn_i = 0
        self.pn_q = 0
        self.long_code = 0
        self.mask_i = 0
        self.mask_q = 0
        self.chip = 0
        self.interlace = 0
        self.data_shift = 0
        self.sym_shift = 0
        self.enable = 0
        self.offsets = [0] * per_user
        self.armed = False


class UserState:
    def __init__(self, per_user):
        self.active = False
        self.stopped = False
        self.codes = None
        self.previous_bits = (0, 0)
        self.chip = 0
        self.interlace = 0
        self.first_group = True
        self.pos = [0] * per_user
        self.previous_pos = [0] * per_user
        self.sum_i = [0] * per_user
        self.sum_q = [0] * per_user
        self.est_i = [0] * per_user
        self.est_q = [0] * per_user
        self.track = [0] * per_user
        self.data_i = 0
        self.data_q = 0
        self.rri = 0
        self.drc = 0
        self.ack = 0
        self.rri_bins = [0] * 16
        self.drc_bins = [[0] * 8 for _ in range(8)]
        self.combine = None
        self.word_bytes = [0] * 8
        self.load_sample = 0
        self.serial = 0


class Region:
    def __init__(self):
        self.words = {}
        self.filled = 0
        self.pending = None
        self.active = None
        self.writes = []


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class RldModel:
    """Timing-free model. Events at sample n act before sample n is written,
    after every group made ready by earlier samples has completed."""

    def __init__(self, contexts=32):
        assert contexts in (32, 40, 48)
        self.contexts = contexts
        self.per_user = contexts // USERS
        self.fingers = contexts // 8
        self.shadow = [UserShadow(self.per_user) for _ in range(USERS)]
        self.users = [UserState(self.per_user) for _ in range(USERS)]
        self.regions = [Region() for _ in range(12)]
        self.samples = {}
        self.sample_count = 0
        self.tap_count = 0
        self.status = 0
        self.ack_threshold = 0
        self.track_log2 = 4
        self.track_threshold = 0

        self.acks = []
        self.results = []
        self.events = []
        self.streams = []
        self.reads = {}
        self.slips = []
        self.symbols = []
        self.combines = []

    # register access ------------------------------------------------------

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            self.status &= ~data & 0xFF
        elif address == REG_TAP_COUNT:
            self.tap_count = 0
        elif address == REG_ACK_THRESHOLD:
            self.ack_threshold = signed(data, 26)
        elif address == REG_TRACK:
            self.track_log2 = min(11, max(4, data & 0xF))
            self.track_threshold = data >> 16
        elif 0x10 <= address < 0x50:
            self.write_user((address >> 4) - 1, address & 0xF, data)

    def write_user(self, user, offset, data):
        shadow = self.shadow[user]
        if offset == USER_CTRL:
            if data & 2:
                self.users[user].active = False
                self.users[user].combine = None
                self.users[user].stopped = True
                shadow.armed = False
            if data & 1:
                shadow.armed = True
        elif offset == START_SAMPLE:
            shadow.start_sample = data
        elif offset == PN_STATE:
            shadow.pn_i = data & 0x7FFF
            shadow.pn_q = (data >> 16) & 0x7FFF
        elif offset == LC_STATE_LO:
            shadow.long_code = (shadow.long_code & ~0xFFFFFFFF) | data
        elif offset == LC_STATE_HI:
            shadow.long_code = (shadow.long_code & 0xFFFFFFFF) \
                | ((data & 0x3FF) << 32)
        elif offset == MASK_I_LO:
            shadow.mask_i = (shadow.mask_i & ~0xFFFFFFFF) | data
        elif offset == MASK_I_HI:
            shadow.mask_i = (shadow.mask_i & 0xFFFFFFFF) | ((data & 0x3FF) << 32)
        elif offset == MASK_Q_LO:
            shadow.mask_q = (shadow.mask_q & ~0xFFFFFFFF) | data
        elif offset == MASK_Q_HI:
            shadow.mask_q = (shadow.mask_q & 0xFFFFFFFF) | ((data & 0x3FF) << 32)
        elif offset == SLOT_POS:
            shadow.chip = data & 0x7FF
            interlace = (data >> 16) & 3
            shadow.interlace = 0 if interlace == 3 else interlace
        elif offset == SCALE:
            shadow.data_shift = data & 0xF
            shadow.sym_shift = (data >> 8) & 0xF
        elif offset == CONTEXT_ENABLE:
            shadow.enable = data & ((1 << self.per_user) - 1)
        elif OFFSET <= offset <= OFFSET + 2:
            for byte in range(4):
                local = 4 * (offset - OFFSET) + byte
                if local < self.per_user:
                    shadow.offsets[local] = (data >> (8 * byte)) & 0xFF
        codes = self.users[user].codes
        if codes is not None:
            codes.mask_i = shadow.mask_i
            codes.mask_q = shadow.mask_q

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status
        if address == REG_TAP_COUNT:
            return self.tap_count & 0xFFFFFFFF
        if address == REG_SAMPLE_COUNT:
            return self.sample_count & 0xFFFFFFFF
        if address == REG_ACK_THRESHOLD:
            return self.ack_threshold & 0x3FFFFFF
        if address == REG_TRACK:
            return self.track_log2 | (self.track_threshold << 16)
        if address == REG_USER_ACTIVE:
            return sum(1 << u for u in range(USERS) if self.users[u].active)
        if REG_CONTEXT_POS <= address < REG_CONTEXT_POS + self.contexts:
            context = address - REG_CONTEXT_POS
            user, local = divmod(context, self.per_user)
            # A stop can end the position pass part way, so the positions of
            # a stopped user are not defined until its next load
            if self.users[user].stopped:
                raise ValueError(f"CONTEXT_POS of context {context} read "
                                 f"while user {user} is stopped")
            return self.users[user].pos[local] & 0xFFFF
        if 0x10 <= address < 0x50:
            user = (address >> 4) - 1
            offset = address & 0xF
            shadow = self.shadow[user]
            if offset == USER_CTRL:
                return int(shadow.armed) | (int(self.users[user].active) << 1)
            if offset == START_SAMPLE:
                return shadow.start_sample
            if offset == PN_STATE:
                return shadow.pn_i | (shadow.pn_q << 16)
            if offset == LC_STATE_LO:
                return shadow.long_code & 0xFFFFFFFF
            if offset == LC_STATE_HI:
                return shadow.long_code >> 32
            if offset == MASK_I_LO:
                return shadow.mask_i & 0xFFFFFFFF
            if offset == MASK_I_HI:
                return shadow.mask_i >> 32
            if offset == MASK_Q_LO:
                return shadow.mask_q & 0xFFFFFFFF
            if offset == MASK_Q_HI:
                return shadow.mask_q >> 32
            if offset == SLOT_POS:
                return shadow.chip | (shadow.interlace << 16)
            if offset == SCALE:
                return shadow.data_shift | (shadow.sym_shift << 8)
            if offset == CONTEXT_ENABLE:
                return shadow.enable
            if OFFSET <= offset <= OFFSET + 2:
                value = 0
                for byte in range(4):
                    local = 4 * (offset - OFFSET) + byte
                    if local < self.per_user:
                        value |= shadow.offsets[local] << (8 * byte)
                return value
        return 0

    # commands ---------------------------------------------------------------

    def command(self, word, when):
        opcode = (word >> 28) & 0xF
        user = (word >> 26) & 3
        interlace = (word >> 24) & 3
        argument = word & 1
        length = ((word >> 1) & 3) + 1
        if opcode not in (OP_ARM, OP_STREAM) or interlace == 3:
            self.status |= 1 << 7
            return
        region = self.regions[3 * user + interlace]
        if opcode == OP_ARM:
            region.pending = (length, argument)
            return
        count = 128 * region.filled if argument else 64 * region.filled
        words = []
        for index in range(count):
            if argument:
                words.append(region.words.get(index))
            else:
                first = region.words.get(2 * index)
                second = region.words.get(2 * index + 1)
                if first is None or second is None:
                    words.append(None)
                    continue
                values = [byte_of(first, b) for b in (0, 2, 4, 6)] \
                    + [byte_of(second, b) for b in (0, 2, 4, 6)]
                words.append(pack_bytes(values))
        assert None not in words, "stream of a word never written"
        self.streams.append({"user": user, "interlace": interlace,
                             "words": words, "sample": when,
                             "format": argument})
        self.events.append({"word": event_word(user, interlace, 0, count),
                            "sample": when, "user": user,
                            "interlace": interlace, "count": count})

    # sample processing ------------------------------------------------------

    def push_sample(self, index, word):
        self.samples[index] = word
        self.sample_count = index + 1
        for user in range(USERS):
            shadow = self.shadow[user]
            if shadow.armed and shadow.start_sample == index:
                self.load_user(user, index)
        for user in range(USERS):
            state = self.users[user]
            while state.active and max(state.pos) <= index:
                self.process_group(user)

    def load_user(self, user, index):
        shadow = self.shadow[user]
        state = UserState(self.per_user)
        state.active = True
        state.codes = CodeGenerator(shadow.pn_i, shadow.pn_q,
                                    shadow.long_code, shadow.mask_i,
                                    shadow.mask_q)
        state.chip = shadow.chip
        state.interlace = shadow.interlace
        state.pos = [index + offset for offset in shadow.offsets]
        state.previous_pos = list(state.pos)
        state.load_sample = index
        self.users[user] = state
        shadow.armed = False

    def tap_sample(self, index, antenna, zero):
        if zero:
            return 0, 0
        return sample_parts(self.samples[index])[antenna]

    def process_group(self, user):
        state = self.users[user]
        ready = max(state.pos)
        shadow = self.shadow[user]
        chip = state.chip
        bits = state.codes.bits()
        spread = max(state.pos) - min(state.pos)
        zero = spread > SPREAD_LIMIT
        if zero:
            self.status |= 1 << user

        chip_real = [0] * self.per_user
        chip_imag = [0] * self.per_user

        # on-time taps
        for local in range(self.per_user):
            if not shadow.enable >> local & 1:
                continue
            self.tap_count += 1
            antenna = local // self.fingers
            sample_i, sample_q = self.tap_sample(state.pos[local], antenna,
                                                 zero)
            y_i, y_q = despread(sample_i, sample_q, *bits)
            new_sum_i = sat(state.sum_i[local] + rsh(y_i, 3), 511)
            new_sum_q = sat(state.sum_q[local] + rsh(y_q, 3), 511)
            if chip % 16 == 15:
                state.est_i[local] = sat(state.est_i[local]
                                         + rsh(new_sum_i - state.est_i[local], 2), 511)
                state.est_q[local] = sat(state.est_q[local]
                                         + rsh(new_sum_q - state.est_q[local], 2), 511)
                new_sum_i = 0
                new_sum_q = 0
            state.sum_i[local] = new_sum_i
            state.sum_q[local] = new_sum_q
            chip_real[local], chip_imag[local] = weigh(
                y_i, y_q, state.est_i[local], state.est_q[local])

        # early and late pairs of the previous chip
        slips = [0] * self.per_user
        if not state.first_group:
            previous_chip = (chip - 1) % SLOT_CHIPS
            period = 1 << self.track_log2
            for local in range(self.per_user):
                if not shadow.enable >> local & 1:
                    continue
                self.tap_count += 2
                antenna = local // self.fingers
                centre = state.previous_pos[local]
                taps = []
                for index in (centre - 1, centre + 1):
                    sample_i, sample_q = self.tap_sample(index, antenna, zero)
                    y_i, y_q = despread(sample_i, sample_q,
                                        *state.previous_bits)
                    taps.append(weigh(y_i, y_q, state.est_i[local],
                                      state.est_q[local])[0])
                state.track[local] += taps[0] - taps[1]
                if previous_chip % period == period - 1:
                    if state.track[local] > self.track_threshold:
                        slips[local] = -1
                    elif state.track[local] < -self.track_threshold:
                        slips[local] = 1
                    state.track[local] = 0
                    if slips[local]:
                        self.slips.append({"sample": ready, "user": user,
                                           "local": local,
                                           "slip": slips[local],
                                           "chip": previous_chip})

        # per-user sums of this chip
        real = sum(chip_real)
        imag = sum(chip_imag)
        state.data_i += walsh(2, 4, chip) * real
        state.data_q += walsh(2, 4, chip) * imag
        state.rri += walsh(4, 16, chip) * real
        state.drc += walsh(8, 16, chip) * imag
        state.ack += walsh(12, 16, chip) * real

        if chip == 0:
            self.begin_slot(user, ready)
        if chip % 4 == 3:
            self.data_symbol(user, chip, ready)
            state.data_i = 0
            state.data_q = 0
        if chip % 16 == 15:
            symbol = chip // 16
            rri_symbol = sat(rsh(state.rri, shadow.sym_shift), 127)
            drc_symbol = sat(rsh(state.drc, shadow.sym_shift), 127)
            state.rri_bins[symbol % 16] += rri_symbol
            state.drc_bins[(symbol // 8) % 8][symbol % 8] += drc_symbol
            state.rri = 0
            state.drc = 0
        if chip % 1024 == 1023:
            total = state.ack
            bit = int(total >= self.ack_threshold)
            self.acks.append({"word": ack_word(user, chip // 1024, bit, total),
                              "sample": ready, "user": user,
                              "load": state.load_sample, "serial": state.serial,
                              "half": chip // 1024, "bit": bit,
                              "interlace": state.interlace, "sum": total})
            state.ack = 0
        if chip == SLOT_CHIPS - 1:
            self.end_slot(user, ready)

        # advance to the next chip
        state.previous_bits = bits
        state.codes.step()
        state.previous_pos = list(state.pos)
        state.pos = [state.pos[local] + 2 + slips[local]
                     for local in range(self.per_user)]
        state.first_group = False
        state.serial += 1
        state.chip = (chip + 1) % SLOT_CHIPS
        if state.chip == 0:
            state.interlace = (state.interlace + 1) % 3

    # H-ARQ ------------------------------------------------------------------

    def begin_slot(self, user, ready):
        state = self.users[user]
        number = 3 * user + state.interlace
        region = self.regions[number]
        state.combine = None
        if region.pending is not None:
            length, first = region.pending
            region.pending = None
            region.active = [length, 0]
            if first:
                region.filled = 0
        if region.active is not None:
            state.combine = (number, region.active[1], region.filled)
            self.combines.append({"sample": ready, "user": user,
                                  "region": number, "js": region.active[1],
                                  "read": region.active[1] < region.filled})

    def data_symbol(self, user, chip, ready):
        state = self.users[user]
        shadow = self.shadow[user]
        symbol_i = sat(rsh(state.data_i, shadow.data_shift), 127)
        symbol_q = sat(rsh(state.data_q, shadow.data_shift), 127)
        index = (chip // 4) % 512
        self.symbols.append({"user": user, "load": state.load_sample,
                             "serial": state.serial, "i": symbol_i,
                             "q": symbol_q})
        if state.combine is None:
            return
        number, position, filled = state.combine
        state.word_bytes[2 * (index % 4)] = symbol_i
        state.word_bytes[2 * (index % 4) + 1] = symbol_q
        if index % 4 != 3:
            return
        region = self.regions[number]
        address = 128 * position + index // 4
        if position >= filled:
            values = list(state.word_bytes)
        else:
            old = region.words[address]
            values = [sat(byte_of(old, b) + state.word_bytes[b], 127)
                      for b in range(8)]
        region.words[address] = pack_bytes(values)
        region.writes.append(ready)

    def end_slot(self, user, ready):
        state = self.users[user]
        shadow = self.shadow[user]
        if state.combine is not None:
            number, position, _ = state.combine
            region = self.regions[number]
            region.filled = max(region.filled, position + 1)
            region.active[1] += 1
            if region.active[1] >= region.active[0]:
                region.active = None
            state.combine = None

        rri_value, rri_metric = decode_rri(state.rri_bins)
        drc_value, drc_cover, drc_metric = decode_drc(state.drc_bins)
        entry = {"sample": ready, "user": user, "interlace": state.interlace,
                 "load": state.load_sample, "serial": state.serial}
        self.results.append(dict(entry, kind="rri", value=rri_value,
                                 word=rri_word(user, state.interlace,
                                               rri_value, rri_metric)))
        self.results.append(dict(entry, kind="drc", value=drc_value,
                                 cover=drc_cover,
                                 word=drc_word(user, state.interlace,
                                               drc_value, drc_cover,
                                               drc_metric)))
        state.rri_bins = [0] * 16
        state.drc_bins = [[0] * 8 for _ in range(8)]

    # driver ------------------------------------------------------------------

    def run(self, samples, events):
        """samples: list of 32-bit words; events: list of (sample, kind, ...)
        with kind 'write' (address, data), 'read' (address, tag) or
        'command' (word)."""
        by_sample = {}
        for event in events:
            by_sample.setdefault(event[0], []).append(event)
        last = max([len(samples)] + [e[0] + 1 for e in events])
        for index in range(last):
            for event in by_sample.get(index, []):
                self.apply(event)
            if index < len(samples):
                self.push_sample(index, samples[index])
        return self

    def apply(self, event):
        when, kind = event[0], event[1]
        if kind == "write":
            self.write(event[2], event[3])
        elif kind == "read":
            self.reads[event[3]] = self.read(event[2])
        elif kind == "command":
            self.command(event[2], when)
        else:
            raise ValueError(kind)
