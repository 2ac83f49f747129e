from model import tables
from model import words as w

CBF_OFFSET = (0, 4, 8, 12, 16)
SIG_OFFSET = (0, 15, 29, 44, 47)
LEVEL_OFFSET = (0, 10, 20, 30, 39)

CLASS_INTER = 0
CLASS_SKIP = 1
CLASS_NXN = 2
CLASS_16X16 = 3

NO_MVD_CODE = 1156
MVD_LIMIT = 33

# contexts of the I_16x16 bins after the terminate bin: luma, chroma, chroma 2, two mode bits
I16X16_CONTEXTS = {3: (6, 7, 8, 9, 10), 17: (18, 19, 19, 20, 20)}

SUB_MB_BINS = ((1,), (0, 0), (0, 1, 1), (0, 1, 0))
P_MB_BINS = ((0, 0, 0), (0, 1, 1), (0, 1, 0), (0, 0, 1))


class ArithmeticEncoder:

    def __init__(self):
        self.states = [0] * tables.CONTEXT_COUNT
        self.mps = [0] * tables.CONTEXT_COUNT
        self.low = 0
        self.range = 510
        self.first = True
        self.outstanding = 0
        self.most_outstanding = 0
        self.bits = []

    def start(self, pairs, slice_qp):
        for ctx, (m, n) in enumerate(pairs):
            self.states[ctx], self.mps[ctx] = tables.init_state(m, n, slice_qp)
        self.low = 0
        self.range = 510
        self.first = True
        self.outstanding = 0
        self.bits = []

    def put_bit(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        if self.outstanding:
            self.most_outstanding = max(self.most_outstanding, self.outstanding)
            self.bits.extend([1 - bit] * self.outstanding)
            self.outstanding = 0

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, value):
        state = self.states[ctx]
        lps_range = tables.RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if value != self.mps[ctx]:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                self.mps[ctx] = 1 - self.mps[ctx]
            self.states[ctx] = tables.TRANS_LPS[state]
        else:
            self.states[ctx] = tables.TRANS_MPS[state]
        self.renormalize()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, value):
        self.range -= 2
        if not value:
            self.renormalize()
            return

        # flush: the second bit of the final pair is the rbsp stop bit
        self.low += self.range
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)


def pack_bits(bits):
    bits = bits + [0] * (-len(bits) % 8)
    data = bytearray()
    for start in range(0, len(bits), 8):
        byte = 0
        for bit in bits[start:start + 8]:
            byte = (byte << 1) | bit
        data.append(byte)
    return bytes(data)


def insert_emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


class Macroblock:

    def __init__(self):
        self.mb_class = CLASS_INTER
        self.base_mode = 0
        self.chroma_nonzero = 0
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.cbf_luma = [0] * 16
        self.cbf_dc = 0
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]
        self.mvd = [[0] * 16, [0] * 16]
        self.ref_positive = [0] * 4
        self.qp_delta_nonzero = 0

    def intra(self):
        return self.mb_class in (CLASS_NXN, CLASS_16X16)


def pack_record(mb, right):
    # right selects the right column, for the left registers
    luma = [4 * k + 3 if right else 12 + k for k in range(4)]
    half = [2 * k + 1 if right else 2 + k for k in range(2)]

    record = 0
    if mb.mb_class == CLASS_INTER and not mb.base_mode:
        for k, block in enumerate(luma):
            record |= (34 * mb.mvd[0][block] + mb.mvd[1][block]) << (11 * k)
    else:
        record |= NO_MVD_CODE + (mb.mb_class << 2) + (mb.chroma_nonzero << 1) + mb.base_mode

    for k, block in enumerate(luma):
        record |= mb.cbf_luma[block] << (44 + k)
    record |= mb.cbf_dc << 48
    record |= mb.cbf_chroma_dc[0] << 49
    record |= mb.cbf_chroma_dc[1] << 50
    for k, block in enumerate(half):
        record |= mb.cbf_chroma_ac[0][block] << (51 + k)
        record |= mb.cbf_chroma_ac[1][block] << (53 + k)
        record |= mb.ref_positive[block] << (55 + k)
        record |= ((mb.cbp_luma >> block) & 1) << (57 + k)
    record |= mb.cbp_chroma << 59
    return record


class Neighbour:
    # lists are indexed along the common edge

    def __init__(self, record, available):
        self.available = available
        first = record & 0x7FF
        if first >= NO_MVD_CODE:
            code = first - NO_MVD_CODE
            self.mb_class = code >> 2
            self.chroma_nonzero = (code >> 1) & 1
            self.base_mode = code & 1
            self.mvd = [[0] * 4, [0] * 4]
        else:
            self.mb_class = CLASS_INTER
            self.chroma_nonzero = 0
            self.base_mode = 0
            pairs = [(record >> (11 * k)) & 0x7FF for k in range(4)]
            self.mvd = [[pair // 34 for pair in pairs], [pair % 34 for pair in pairs]]
        self.cbf_luma = [(record >> (44 + k)) & 1 for k in range(4)]
        self.cbf_dc = (record >> 48) & 1
        self.cbf_chroma_dc = [(record >> 49) & 1, (record >> 50) & 1]
        self.cbf_chroma_ac = [[(record >> (51 + k)) & 1 for k in range(2)],
                              [(record >> (53 + k)) & 1 for k in range(2)]]
        self.ref_positive = [(record >> (55 + k)) & 1 for k in range(2)]
        self.cbp_luma = [(record >> (57 + k)) & 1 for k in range(2)]
        self.cbp_chroma = (record >> 59) & 3


class Lane:

    def __init__(self, epb=True):
        self.epb = epb
        self.pairs = [tables.init_pairs(table_set) for table_set in range(tables.SET_COUNT)]
        self.coder = ArithmeticEncoder()
        self.line = [0] * 256
        self.left_record = 0
        self.bins = []
        self.slices = []
        self.intra_slice = True
        self.width = 1
        self.column = 0
        self.index = -1
        self.mb = Macroblock()
        self.left = Neighbour(0, False)
        self.above = Neighbour(0, False)
        self.previous_qp_delta_nonzero = 0
        self.equal_one = 0
        self.greater_one = 0
        self.handlers = {
            w.SLICE: self.start_slice,
            w.MB: self.start_macroblock,
            w.END: self.end_slice,
            w.SKIP: self.skip_flag,
            w.MB_TYPE: self.mb_type,
            w.SUB_MB_TYPE: self.sub_mb_type,
            w.REF_IDX: self.ref_idx,
            w.MVD: self.mvd,
            w.QP_DELTA: self.qp_delta,
            w.INTRA_PRED: self.intra_pred,
            w.CHROMA_PRED: self.chroma_pred,
            w.CBP: self.coded_block_pattern,
            w.CBF: self.coded_block_flag,
            w.SIG: self.significance,
            w.LEVEL: self.level,
            w.BASE_MODE: self.base_mode_flag,
            w.MOTION_PRED: self.motion_prediction_flag,
            w.RESIDUAL_PRED: self.residual_prediction_flag,
        }

    def regular(self, ctx, value):
        self.coder.decision(ctx, value)
        self.bins.append((w.BIN_REGULAR, value, ctx))

    def bypass(self, value):
        self.coder.bypass(value)
        self.bins.append((w.BIN_BYPASS, value, 0))

    def terminate(self, value):
        self.coder.terminate(value)
        self.bins.append((w.BIN_TERMINATE, value, w.TERMINATE_CTX))

    def encode(self, stream):
        for packed in stream:
            self.code_word(packed)
        return self.slices, self.bins

    def code_word(self, packed):
        kind, aux, value = w.fields(packed)
        handler = self.handlers.get(kind)
        if handler is not None:
            handler(aux, value)

    def start_slice(self, aux, value):
        header = w.slice_fields(value)
        table_set = 0 if header["intra"] else 1 + header["init_idc"]
        self.coder.start(self.pairs[table_set], header["qp"])
        self.bins.append((w.BIN_START, 0, 0))
        self.intra_slice = bool(header["intra"])
        self.width = header["width"]
        self.column = header["first_column"]
        self.index = -1
        self.previous_qp_delta_nonzero = 0

    def finish_macroblock(self):
        self.line[self.column] = pack_record(self.mb, right=False)
        self.left_record = pack_record(self.mb, right=True)
        self.previous_qp_delta_nonzero = self.mb.qp_delta_nonzero

    def start_macroblock(self, aux, value):
        if self.index >= 0:
            self.finish_macroblock()
            self.terminate(0)
            self.column = (self.column + 1) % self.width
        self.index += 1
        left_available = self.column != 0 and self.index >= 1
        above_available = self.index >= self.width
        self.left = Neighbour(self.left_record, left_available)
        self.above = Neighbour(self.line[self.column], above_available)
        self.mb = Macroblock()

    def end_slice(self, aux, value):
        if self.index >= 0:
            self.finish_macroblock()
        self.terminate(1)
        data = pack_bits(self.coder.bits)
        if self.epb:
            data = insert_emulation_prevention(data)
        self.slices.append(data)

    # macroblock-level neighbour terms

    def skip_flag(self, aux, value):
        flag = value & 1
        ctx = 11
        for neighbour in (self.left, self.above):
            if neighbour.available and neighbour.mb_class != CLASS_SKIP:
                ctx += 1
        self.regular(ctx, flag)
        if flag:
            self.mb.mb_class = CLASS_SKIP

    def base_mode_flag(self, aux, value):
        # a term is 1 unless the neighbour is available and coded base_mode_flag = 1
        flag = value & 1
        ctx = 460
        for neighbour in (self.left, self.above):
            if not (neighbour.available and neighbour.base_mode):
                ctx += 1
        self.regular(ctx, flag)
        self.mb.base_mode = flag

    def motion_prediction_flag(self, aux, value):
        self.regular(463, value & 1)

    def residual_prediction_flag(self, aux, value):
        self.regular(465 - self.mb.base_mode, value & 1)

    def mb_type(self, aux, value):
        mb_type = value & 0x3F
        if self.intra_slice:
            first_ctx = 3
            for neighbour in (self.left, self.above):
                if neighbour.available and neighbour.mb_class == CLASS_16X16:
                    first_ctx += 1
            self.intra_mb_type(mb_type, 3, first_ctx)
            return

        if mb_type < 5:
            first, second, third = P_MB_BINS[mb_type]
            self.regular(14, first)
            self.regular(15, second)
            self.regular(17 if second else 16, third)
            self.mb.mb_class = CLASS_INTER
            return

        self.regular(14, 1)
        self.intra_mb_type(mb_type - 5, 17, 17)

    def intra_mb_type(self, mb_type, offset, first_ctx):
        if mb_type == 0:
            self.regular(first_ctx, 0)
            self.mb.mb_class = CLASS_NXN
            return

        luma_ctx, chroma_ctx, chroma2_ctx, mode_high_ctx, mode_low_ctx = I16X16_CONTEXTS[offset]
        code = mb_type - 1
        chroma = (code // 4) % 3
        luma = 1 if code >= 12 else 0
        self.regular(first_ctx, 1)
        self.terminate(0)
        self.regular(luma_ctx, luma)
        self.regular(chroma_ctx, 1 if chroma else 0)
        if chroma:
            self.regular(chroma2_ctx, 1 if chroma == 2 else 0)
        self.regular(mode_high_ctx, (code >> 1) & 1)
        self.regular(mode_low_ctx, code & 1)
        self.mb.mb_class = CLASS_16X16
        self.mb.cbp_luma = 15 if luma else 0
        self.mb.cbp_chroma = chroma

    def sub_mb_type(self, aux, value):
        for ctx, bin_value in zip((21, 22, 23), SUB_MB_BINS[value & 3]):
            self.regular(ctx, bin_value)

    def chroma_pred(self, aux, value):
        mode = value & 3
        ctx = 64
        for neighbour in (self.left, self.above):
            if neighbour.available and neighbour.chroma_nonzero:
                ctx += 1
        for index in range(3):
            bin_value = 1 if index < mode else 0
            self.regular(ctx if index == 0 else 67, bin_value)
            if not bin_value:
                break
        self.mb.chroma_nonzero = 1 if mode else 0

    def qp_delta(self, aux, value):
        delta = w.signed(value, 7)
        mapped = 2 * delta - 1 if delta > 0 else -2 * delta
        for index in range(mapped + 1):
            ctx = 60 + self.previous_qp_delta_nonzero if index == 0 else (62 if index == 1 else 63)
            self.regular(ctx, 1 if index < mapped else 0)
        self.mb.qp_delta_nonzero = 1 if delta else 0

    def intra_pred(self, aux, value):
        flag = (value >> 3) & 1
        self.regular(68, flag)
        if not flag:
            for bit in range(3):
                self.regular(69, (value >> bit) & 1)

    # block-level neighbour terms

    def block8_terms(self, block):
        # source and index of the 8x8 blocks left of and above block
        x, y = block & 1, block >> 1
        left = ("current", block - 1) if x else ("left", y)
        above = ("current", block - 2) if y else ("above", x)
        return left, above

    def coded_block_pattern(self, aux, value):
        luma = value & 15
        chroma = (value >> 4) & 3
        for block in range(4):
            ctx = 73
            for weight, (source, index) in zip((1, 2), self.block8_terms(block)):
                if source == "current":
                    ctx += weight * (1 - ((luma >> index) & 1))
                else:
                    neighbour = self.left if source == "left" else self.above
                    if neighbour.available and not neighbour.cbp_luma[index]:
                        ctx += weight
            self.regular(ctx, (luma >> block) & 1)

        ctx = 77
        for weight, neighbour in ((1, self.left), (2, self.above)):
            if neighbour.available and neighbour.cbp_chroma != 0:
                ctx += weight
        self.regular(ctx, 1 if chroma else 0)
        if chroma:
            ctx = 81
            for weight, neighbour in ((1, self.left), (2, self.above)):
                if neighbour.available and neighbour.cbp_chroma == 2:
                    ctx += weight
            self.regular(ctx, 1 if chroma == 2 else 0)
        self.mb.cbp_luma = luma
        self.mb.cbp_chroma = chroma

    def ref_idx(self, aux, value):
        top_left = aux & 3
        width = ((aux >> 2) & 3) + 1
        height = ((aux >> 4) & 3) + 1
        ref = value & 0x1F

        ctx = 54
        for weight, (source, index) in zip((1, 2), self.block8_terms(top_left)):
            if source == "current":
                positive = self.mb.ref_positive[index]
            else:
                neighbour = self.left if source == "left" else self.above
                positive = neighbour.available and neighbour.ref_positive[index]
            if positive:
                ctx += weight
        for index in range(ref + 1):
            self.regular(ctx if index == 0 else (58 if index == 1 else 59), 1 if index < ref else 0)

        x0, y0 = top_left & 1, top_left >> 1
        for y in range(y0, y0 + height):
            for x in range(x0, x0 + width):
                self.mb.ref_positive[2 * y + x] = 1 if ref else 0

    def mvd(self, aux, value):
        top_left = aux & 15
        width = ((aux >> 4) & 3) + 1
        height = ((aux >> 6) & 3) + 1
        component = (aux >> 8) & 1
        mvd = w.signed(value, 16)

        x0, y0 = top_left & 3, top_left >> 2
        total = 0
        if x0:
            total += self.mb.mvd[component][top_left - 1]
        elif self.left.available:
            total += self.left.mvd[component][y0]
        if y0:
            total += self.mb.mvd[component][top_left - 4]
        elif self.above.available:
            total += self.above.mvd[component][x0]
        base = 47 if component else 40
        first_ctx = base + (0 if total < 3 else (1 if total <= 32 else 2))

        magnitude = abs(mvd)
        prefix = min(magnitude, 9)
        for index in range(min(prefix + 1, 9)):
            ctx = first_ctx if index == 0 else base + min(index + 2, 6)
            self.regular(ctx, 1 if index < prefix else 0)
        if magnitude >= 9:
            self.exp_golomb(magnitude - 9, 3)
        if magnitude:
            self.bypass(1 if mvd < 0 else 0)

        saturated = min(magnitude, MVD_LIMIT)
        for y in range(y0, y0 + height):
            for x in range(x0, x0 + width):
                self.mb.mvd[component][4 * y + x] = saturated

    def exp_golomb(self, value, order):
        while value >= (1 << order):
            self.bypass(1)
            value -= 1 << order
            order += 1
        self.bypass(0)
        while order:
            order -= 1
            self.bypass((value >> order) & 1)

    def coded_block_flag(self, aux, value):
        category = aux & 7
        block = (aux >> 3) & 15
        chroma = (aux >> 7) & 1
        flag = value & 1
        missing = 1 if self.mb.intra() else 0

        terms = []
        if category in (0, 3):
            for neighbour in (self.left, self.above):
                if not neighbour.available:
                    terms.append(missing)
                elif category == 0:
                    terms.append(neighbour.cbf_dc)
                else:
                    terms.append(neighbour.cbf_chroma_dc[chroma])
        elif category in (1, 2):
            x, y = block & 3, block >> 2
            terms.append(self.mb.cbf_luma[block - 1] if x else
                         (self.left.cbf_luma[y] if self.left.available else missing))
            terms.append(self.mb.cbf_luma[block - 4] if y else
                         (self.above.cbf_luma[x] if self.above.available else missing))
        else:
            block &= 3
            x, y = block & 1, block >> 1
            own = self.mb.cbf_chroma_ac[chroma]
            terms.append(own[block - 1] if x else
                         (self.left.cbf_chroma_ac[chroma][y] if self.left.available else missing))
            terms.append(own[block - 2] if y else
                         (self.above.cbf_chroma_ac[chroma][x] if self.above.available else missing))

        self.regular(85 + CBF_OFFSET[category] + terms[0] + 2 * terms[1], flag)

        if category == 0:
            self.mb.cbf_dc = flag
        elif category in (1, 2):
            self.mb.cbf_luma[block] = flag
        elif category == 3:
            self.mb.cbf_chroma_dc[chroma] = flag
        else:
            self.mb.cbf_chroma_ac[chroma][block] = flag

    def significance(self, aux, value):
        category = aux & 7
        position = (aux >> 3) & 15
        significant = value & 1
        self.regular(105 + SIG_OFFSET[category] + position, significant)
        if significant:
            self.regular(166 + SIG_OFFSET[category] + position, (value >> 1) & 1)
        self.equal_one = 0
        self.greater_one = 0

    def level(self, aux, value):
        category = aux & 7
        level = w.signed(value, 16)
        magnitude = abs(level) - 1
        base = 227 + LEVEL_OFFSET[category]

        prefix = min(magnitude, 14)
        for index in range(min(prefix + 1, 14)):
            if index == 0:
                ctx = base + (0 if self.greater_one else min(4, 1 + self.equal_one))
            else:
                ctx = base + 5 + min(4 - (category == 3), self.greater_one)
            self.regular(ctx, 1 if index < prefix else 0)
        if magnitude >= 14:
            self.exp_golomb(magnitude - 14, 0)
        self.bypass(1 if level < 0 else 0)

        if magnitude == 0:
            self.equal_one += 1
        else:
            self.greater_one += 1


def encode(stream, epb=True):
    return Lane(epb).encode(stream)
