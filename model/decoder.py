from model import tables
from model import words as w


class DecodeError(Exception):
    pass


def remove_emulation_prevention(data):
    out = bytearray()
    zeros = 0
    index = 0
    while index < len(data):
        byte = data[index]
        if zeros >= 2 and byte == 3:
            zeros = 0
            index += 1
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
        index += 1
    return bytes(out)


def pairs_from_image(image, table_set):
    # m is the signed upper byte, and the signed lower byte is n - 16
    pairs = []
    for word in range(256):
        for half in range(2):
            value = image[512 * table_set + 2 * word + half]
            for shift in (0, 16):
                pair = (value >> shift) & 0xFFFF
                m = (pair >> 8) - 256 if pair >> 15 else pair >> 8
                n = (pair & 0xFF) - 256 if pair & 0x80 else pair & 0xFF
                pairs.append((m, n + 16))
    return pairs


class BitReader:

    def __init__(self, data):
        self.data = data
        self.position = 0

    def bit(self):
        byte = self.position >> 3
        if byte >= len(self.data):
            raise DecodeError("read past the end of the slice data")
        value = (self.data[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return value


class ArithmeticDecoder:
    def __init__(self, data, pairs, slice_qp):
        self.reader = BitReader(data)
        qp = max(0, min(51, slice_qp))
        self.state = []
        self.mps = []
        for m, n in pairs:
            pre = max(1, min(126, ((m * qp) >> 4) + n))
            self.state.append(pre - 64 if pre > 63 else 63 - pre)
            self.mps.append(1 if pre > 63 else 0)
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.reader.bit()
        self.bins = []

    def renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.bit()

    def decision(self, ctx):
        state = self.state[ctx]
        lps_range = tables.RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - self.mps[ctx]
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                self.mps[ctx] = 1 - self.mps[ctx]
            self.state[ctx] = tables.TRANS_LPS[state]
        else:
            value = self.mps[ctx]
            self.state[ctx] = tables.TRANS_MPS[state]
        self.renormalize()
        self.bins.append((w.BIN_REGULAR, value, ctx))
        return value

    def bypass(self):
        self.offset = (self.offset << 1) | self.reader.bit()
        value = 0
        if self.offset >= self.range:
            value = 1
            self.offset -= self.range
        self.bins.append((w.BIN_BYPASS, value, 0))
        return value

    def terminate(self):
        self.range -= 2
        value = 0
        if self.offset >= self.range:
            value = 1
        else:
            self.renormalize()
        self.bins.append((w.BIN_TERMINATE, value, w.TERMINATE_CTX))
        return value


class MacroblockData:

    def __init__(self, address):
        self.address = address
        self.kind = "inter"
        self.mb_type = None
        self.base_mode = 0
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.chroma_pred_mode = 0
        self.qp_delta = 0
        self.motion = [None] * 16
        self.ref = [None] * 4
        self.flags = {}

    def intra(self):
        return self.kind in ("nxn", "i16x16")


# partitions as (top-left 4x4 block, width, height) in 4x4 blocks
MB_PARTITIONS = {0: [(0, 4, 4)], 1: [(0, 4, 2), (8, 4, 2)], 2: [(0, 2, 4), (2, 2, 4)]}
SUB_PARTITIONS = {0: [(0, 0, 2, 2)], 1: [(0, 0, 2, 1), (0, 1, 2, 1)],
                  2: [(0, 0, 1, 2), (1, 0, 1, 2)], 3: [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)]}
SIG_OFFSET = {0: 0, 1: 15, 2: 29, 3: 44, 4: 47}
LEVEL_OFFSET = {0: 0, 1: 10, 2: 20, 3: 30, 4: 39}
CBF_OFFSET = {0: 0, 1: 4, 2: 8, 3: 12, 4: 16}
MAX_COEFF = {0: 16, 1: 15, 2: 16, 3: 4, 4: 15}


def block_raster(index):
    x = 2 * ((index >> 2) & 1) + (index & 1)
    y = 2 * (index >> 3) + ((index >> 1) & 1)
    return 4 * y + x


class SliceDecoder:

    def __init__(self, data, slice_word, pairs_by_set, enhancement, base_records):
        _, self.slice_aux, value = w.fields(slice_word)
        header = w.slice_fields(value)
        self.slice_word = slice_word
        self.intra_slice = bool(header["intra"])
        self.width = header["width"]
        self.first_address = header["first_column"]
        table_set = 0 if self.intra_slice else 1 + header["init_idc"]
        self.engine = ArithmeticDecoder(data, pairs_by_set[table_set], header["qp"])
        self.data = data
        self.enhancement = enhancement
        self.base_records = base_records
        self.macroblocks = {}
        self.words = []
        self.current = None
        self.previous = None

    def emit(self, kind, aux, value):
        self.words.append(w.word(kind, aux, value))

    # neighbour derivation, H.264 6.4.8 and 6.4.12

    def macroblock_at(self, address):
        if address < self.first_address or address > self.current.address:
            return None
        return self.macroblocks.get(address)

    def neighbour_a(self):
        address = self.current.address
        if address % self.width == 0:
            return None
        return self.macroblock_at(address - 1)

    def neighbour_b(self):
        return self.macroblock_at(self.current.address - self.width)

    def locate(self, x, y, size):
        # macroblock and position of sample (x, y) of a size x size plane
        if x < 0 and 0 <= y < size:
            return self.neighbour_a(), x + size, y
        if y < 0 and 0 <= x < size:
            return self.neighbour_b(), x, y + size
        return self.current, x, y

    # slice

    def run(self):
        self.words.append(self.slice_word)
        address = self.first_address
        index = 0
        while True:
            self.previous = self.current
            self.current = MacroblockData(address)
            self.macroblocks[address] = self.current
            self.emit(w.MB, 0, 0)
            if self.enhancement:
                if index >= len(self.base_records):
                    raise DecodeError("no base-layer record for macroblock %d" % index)
                for value in self.base_records[index]:
                    self.emit(w.BASE, 0, value)
            self.macroblock()
            if self.engine.terminate():
                break
            address += 1
            index += 1
        self.emit(w.END, 0, 0)
        self.check_tail()
        return self.words

    def check_tail(self):
        reader = self.engine.reader
        last = reader.position - 1
        if (self.data[last >> 3] >> (7 - (last & 7))) & 1 != 1:
            raise DecodeError("the last bit read is not the stop bit")
        while reader.position & 7:
            if reader.bit():
                raise DecodeError("alignment bit is not zero")
        if reader.position != 8 * len(self.data):
            raise DecodeError("%d bytes after the end of the slice" % (len(self.data) - reader.position // 8))

    # macroblock layer

    def macroblock(self):
        engine = self.engine
        mb = self.current
        if not self.intra_slice:
            ctx = 11
            for neighbour in (self.neighbour_a(), self.neighbour_b()):
                if neighbour is not None and neighbour.kind != "skip":
                    ctx += 1
            skip = engine.decision(ctx)
            self.emit(w.SKIP, 0, skip)
            if skip:
                mb.kind = "skip"
                return

        if self.enhancement:
            mb.base_mode = engine.decision(460 + self.base_mode_increment())
            self.emit(w.BASE_MODE, 0, mb.base_mode)

        if mb.base_mode:
            mb.kind = "base"
        else:
            self.mb_type()
            self.prediction()

        if self.enhancement and not self.intra_slice and not mb.intra():
            self.emit(w.RESIDUAL_PRED, 0, engine.decision(464 + self.residual_prediction_increment()))

        if mb.kind != "i16x16":
            self.coded_block_pattern()
        if mb.cbp_luma or mb.cbp_chroma or mb.kind == "i16x16":
            self.qp_delta()
            self.residual()

    # Annex G flags, ctxIdx 1024 to 1030 kept at 460 to 465

    def base_mode_increment(self):
        # H.264 G.9.3.3.2.1: condTermFlagN is 0 only for an available mbAddrN with base_mode_flag 1
        increment = 0
        for neighbour in (self.neighbour_a(), self.neighbour_b()):
            available = neighbour is not None
            if not (available and neighbour.base_mode == 1):
                increment += 1
        return increment

    def residual_prediction_increment(self):
        # H.264 G.9.3.3.2.2: from the current macroblock's own base_mode_flag
        return 0 if self.current.base_mode == 1 else 1

    def mb_type(self):
        engine = self.engine
        mb = self.current
        if self.intra_slice:
            ctx = 3
            for neighbour in (self.neighbour_a(), self.neighbour_b()):
                if neighbour is not None and neighbour.kind == "i16x16":
                    ctx += 1
            mb.mb_type = self.intra_type(ctx, (6, 7, 8, 9, 10))
        elif engine.decision(14) == 0:
            if engine.decision(15) == 0:
                mb.mb_type = 3 if engine.decision(16) else 0
            else:
                mb.mb_type = 1 if engine.decision(17) else 2
        else:
            mb.mb_type = 5 + self.intra_type(17, (18, 19, 19, 20, 20))
        self.emit(w.MB_TYPE, 0, mb.mb_type)

    def intra_type(self, first_ctx, contexts):
        engine = self.engine
        mb = self.current
        if engine.decision(first_ctx) == 0:
            mb.kind = "nxn"
            return 0
        if engine.terminate():
            raise DecodeError("I_PCM is not supported")
        luma_ctx, chroma_ctx, chroma2_ctx, mode_high_ctx, mode_low_ctx = contexts
        luma = engine.decision(luma_ctx)
        chroma = engine.decision(chroma_ctx)
        if chroma:
            chroma += engine.decision(chroma2_ctx)
        mode = 2 * engine.decision(mode_high_ctx)
        mode += engine.decision(mode_low_ctx)
        mb.kind = "i16x16"
        mb.cbp_luma = 15 if luma else 0
        mb.cbp_chroma = chroma
        return 1 + mode + 4 * chroma + 12 * luma

    def prediction(self):
        mb = self.current
        engine = self.engine
        if mb.kind == "nxn":
            for index in range(16):
                flag = engine.decision(68)
                value = flag << 3
                if not flag:
                    for bit in range(3):
                        value |= engine.decision(69) << bit
                self.emit(w.INTRA_PRED, 0, value)
        if mb.intra():
            self.chroma_prediction()
            return

        if mb.mb_type == 3:
            sub_types = []
            for part in range(4):
                sub_type = self.sub_mb_type()
                sub_types.append(sub_type)
                self.emit(w.SUB_MB_TYPE, part, sub_type)
            partitions = []
            for part in range(4):
                x8, y8 = part & 1, part >> 1
                blocks = [(4 * (2 * y8 + y) + 2 * x8 + x, width, height)
                          for x, y, width, height in SUB_PARTITIONS[sub_types[part]]]
                partitions.append((part, 1, 1, blocks))
        else:
            partitions = []
            for part, (top_left, width, height) in enumerate(MB_PARTITIONS[mb.mb_type]):
                block8 = 2 * ((top_left >> 2) >> 1) + ((top_left & 3) >> 1)
                partitions.append((block8, width // 2, height // 2, [(top_left, width, height)]))

        predicted = []
        for part in range(len(partitions)):
            flag = 0
            if self.enhancement:
                flag = engine.decision(463)
                self.emit(w.MOTION_PRED, part, flag)
            predicted.append(flag)
        for part, (block8, width8, height8, _) in enumerate(partitions):
            if not predicted[part]:
                self.ref_idx(block8, width8, height8)
        for _, _, _, blocks in partitions:
            for top_left, width, height in blocks:
                self.motion_vector(top_left, width, height)

    def sub_mb_type(self):
        engine = self.engine
        if engine.decision(21):
            return 0
        if not engine.decision(22):
            return 1
        return 2 if engine.decision(23) else 3

    def chroma_prediction(self):
        engine = self.engine
        ctx = 64
        for neighbour in (self.neighbour_a(), self.neighbour_b()):
            if neighbour is not None and neighbour.intra() and neighbour.chroma_pred_mode != 0:
                ctx += 1
        mode = 0
        while mode < 3 and engine.decision(ctx if mode == 0 else 67):
            mode += 1
        self.current.chroma_pred_mode = mode
        self.emit(w.CHROMA_PRED, 0, mode)

    def ref_idx(self, block8, width8, height8):
        engine = self.engine
        x, y = 8 * (block8 & 1), 8 * (block8 >> 1)
        ctx = 54
        for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
            neighbour, xn, yn = self.locate(x + dx, y + dy, 16)
            if neighbour is None or neighbour.kind in ("skip", "nxn", "i16x16", "base"):
                continue
            ref = neighbour.ref[2 * (yn >> 3) + (xn >> 3)]
            if ref is not None and ref > 0:
                ctx += weight
        ref = 0
        while engine.decision(ctx if ref == 0 else (58 if ref == 1 else 59)):
            ref += 1
            if ref > 31:
                raise DecodeError("ref_idx_l0 out of range")
        for row in range(height8):
            for column in range(width8):
                self.current.ref[block8 + 2 * row + column] = ref
        self.emit(w.REF_IDX, block8 | ((width8 - 1) << 2) | ((height8 - 1) << 4), ref)

    def motion_vector(self, top_left, width, height):
        engine = self.engine
        x, y = 4 * (top_left & 3), 4 * (top_left >> 2)
        vector = []
        for component in range(2):
            total = 0
            for dx, dy in ((-1, 0), (0, -1)):
                neighbour, xn, yn = self.locate(x + dx, y + dy, 16)
                if neighbour is None or neighbour.kind in ("skip", "nxn", "i16x16", "base"):
                    continue
                total += abs(neighbour.motion[4 * (yn >> 2) + (xn >> 2)][component])
            if total < 3:
                increment = 0
            elif total > 32:
                increment = 2
            else:
                increment = 1
            base = 47 if component else 40

            value = 0
            ctx = base + increment
            while value < 9 and engine.decision(ctx):
                value += 1
                ctx = base + min(value + 2, 6)
            if value == 9:
                order = 3
                while engine.bypass():
                    value += 1 << order
                    order += 1
                while order:
                    order -= 1
                    value += engine.bypass() << order
            if value and engine.bypass():
                value = -value
            vector.append(value)
            aux = top_left | ((width - 1) << 4) | ((height - 1) << 6) | (component << 8)
            self.emit(w.MVD, aux, value & 0xFFFF)
        for row in range(height):
            for column in range(width):
                self.current.motion[top_left + 4 * row + column] = tuple(vector)

    def coded_block_pattern(self):
        engine = self.engine
        mb = self.current
        luma = 0
        for block8 in range(4):
            x, y = 8 * (block8 & 1), 8 * (block8 >> 1)
            ctx = 73
            for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
                neighbour, xn, yn = self.locate(x + dx, y + dy, 16)
                neighbour_block = 2 * (yn >> 3) + (xn >> 3)
                if neighbour is None:
                    term = 0
                elif neighbour is mb:
                    term = 0 if (luma >> neighbour_block) & 1 else 1
                elif neighbour.kind != "skip" and (neighbour.cbp_luma >> neighbour_block) & 1:
                    term = 0
                else:
                    term = 1
                ctx += weight * term
            luma |= engine.decision(ctx) << block8

        chroma_terms = []
        for neighbour in (self.neighbour_a(), self.neighbour_b()):
            if neighbour is None or neighbour.kind == "skip":
                chroma_terms.append(0)
            else:
                chroma_terms.append(neighbour.cbp_chroma)
        ctx = 77 + (1 if chroma_terms[0] else 0) + (2 if chroma_terms[1] else 0)
        chroma = engine.decision(ctx)
        if chroma:
            ctx = 81 + (1 if chroma_terms[0] == 2 else 0) + (2 if chroma_terms[1] == 2 else 0)
            chroma += engine.decision(ctx)
        mb.cbp_luma = luma
        mb.cbp_chroma = chroma
        self.emit(w.CBP, 0, luma | (chroma << 4))

    def qp_delta(self):
        engine = self.engine
        previous = self.previous
        ctx = 60
        if (previous is not None and previous.kind != "skip"
                and (previous.kind == "i16x16" or previous.cbp_luma or previous.cbp_chroma)
                and previous.qp_delta != 0):
            ctx = 61
        mapped = 0
        while engine.decision(ctx):
            mapped += 1
            ctx = 62 if mapped == 1 else 63
            if mapped > 52:
                raise DecodeError("mb_qp_delta out of range")
        delta = (mapped + 1) // 2 if mapped & 1 else -(mapped // 2)
        self.current.qp_delta = delta
        self.emit(w.QP_DELTA, 0, delta & 0x7F)

    # residual, H.264 7.3.5.3 and 9.3.3.1.1.9

    def residual(self):
        mb = self.current
        if mb.kind == "i16x16":
            self.residual_block(0, ("dc",), 0)
        for index in range(16):
            block = block_raster(index)
            block8 = 2 * (block >> 3) + ((block & 3) >> 1)
            if (mb.cbp_luma >> block8) & 1:
                category = 1 if mb.kind == "i16x16" else 2
                self.residual_block(category, ("luma", block), block << 3)
        if mb.cbp_chroma:
            for chroma in range(2):
                self.residual_block(3, ("chroma_dc", chroma), chroma << 7)
        if mb.cbp_chroma == 2:
            for chroma in range(2):
                for block in range(4):
                    self.residual_block(4, ("chroma_ac", chroma, block), (block << 3) | (chroma << 7))

    def transform_block_flag(self, neighbour, key):
        # none when the neighbour's block is not available
        if neighbour.kind == "skip":
            return None
        if key[0] == "dc":
            return neighbour.flags[key] if neighbour.kind == "i16x16" else None
        if key[0] == "luma":
            block = key[1]
            block8 = 2 * (block >> 3) + ((block & 3) >> 1)
            return neighbour.flags[key] if (neighbour.cbp_luma >> block8) & 1 else None
        if key[0] == "chroma_dc":
            return neighbour.flags[key] if neighbour.cbp_chroma != 0 else None
        return neighbour.flags[key] if neighbour.cbp_chroma == 2 else None

    def coded_block_flag_context(self, category, key):
        mb = self.current
        terms = []
        for dx, dy in ((-1, 0), (0, -1)):
            if key[0] in ("dc", "chroma_dc"):
                neighbour = self.neighbour_a() if dx else self.neighbour_b()
                neighbour_key = key
            elif key[0] == "luma":
                block = key[1]
                neighbour, xn, yn = self.locate(4 * (block & 3) + dx, 4 * (block >> 2) + dy, 16)
                neighbour_key = ("luma", 4 * (yn >> 2) + (xn >> 2))
            else:
                block = key[2]
                neighbour, xn, yn = self.locate(4 * (block & 1) + dx, 4 * (block >> 1) + dy, 8)
                neighbour_key = ("chroma_ac", key[1], 2 * (yn >> 2) + (xn >> 2))
            if neighbour is None:
                terms.append(1 if mb.intra() else 0)
                continue
            flag = self.transform_block_flag(neighbour, neighbour_key)
            terms.append(0 if flag is None else flag)
        return 85 + CBF_OFFSET[category] + terms[0] + 2 * terms[1]

    def residual_block(self, category, key, aux):
        engine = self.engine
        flag = engine.decision(self.coded_block_flag_context(category, key))
        self.current.flags[key] = flag
        self.emit(w.CBF, category | aux, flag)
        if not flag:
            return

        count = MAX_COEFF[category]
        significant = []
        last_seen = False
        for position in range(count - 1):
            increment = min(position, 2) if category == 3 else position
            if engine.decision(105 + SIG_OFFSET[category] + increment):
                last = engine.decision(166 + SIG_OFFSET[category] + increment)
                significant.append(position)
                self.emit(w.SIG, category | (position << 3), 1 | (last << 1))
                if last:
                    last_seen = True
                    break
            else:
                self.emit(w.SIG, category | (position << 3), 0)
        if not last_seen:
            significant.append(count - 1)

        ones = 0
        larger = 0
        base = 227 + LEVEL_OFFSET[category]
        for _ in reversed(significant):
            ctx = base + (0 if larger else min(4, 1 + ones))
            magnitude = 0
            while magnitude < 14 and engine.decision(ctx):
                magnitude += 1
                ctx = base + 5 + min(4 - (1 if category == 3 else 0), larger)
            if magnitude == 14:
                order = 0
                while engine.bypass():
                    magnitude += 1 << order
                    order += 1
                    if order > 20:
                        raise DecodeError("coefficient level out of range")
                while order:
                    order -= 1
                    magnitude += engine.bypass() << order
            level = magnitude + 1
            if engine.bypass():
                level = -level
            if magnitude:
                larger += 1
            else:
                ones += 1
            self.emit(w.LEVEL, category, level & 0xFFFF)


def decode_slice(data, slice_word, pairs_by_set, enhancement=False, base_records=()):
    decoder = SliceDecoder(data, slice_word, pairs_by_set, enhancement, list(base_records))
    words = decoder.run()
    return words, decoder.engine.bins
