#!/usr/bin/env python3
import glob
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

# H.264 Table G-12 (base_mode_flag, ctxIdx 1024 to 1026) and Table G-13
# (motion_prediction_flag_l0 1027, residual_prediction_flag 1029 and 1030),
# as (m, n). The EP and EB columns are equal for cabac_init_idc 0, 1 and 2.
EI = {1024: (-14, 138), 1025: (-22, 140), 1026: (-11, 99)}
EP = {1024: (0, 75), 1025: (2, 65), 1026: (2, 59), 1027: (-6, 67), 1029: (-23, 104), 1030: (-35, 106)}

# context store entries of the Annex G contexts
LANE_CTX = {1024: 460, 1025: 461, 1026: 462, 1027: 463, 1029: 464, 1030: 465}

QPS = (0, 26, 51)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def state(m, n, slice_qp):
    # H.264 9.3.1.1
    pre = clip3(1, 126, ((m * clip3(0, 51, slice_qp)) >> 4) + n)
    if pre <= 63:
        return 63 - pre, 0
    return pre - 64, 1


def image_pair(image, table_set, ctx):
    # four pairs a 64-bit word, as two 32-bit lines, pair k in bits 16k+15:16k,
    # m the signed upper byte, n - 16 the signed lower byte
    word, slot = divmod(ctx, 4)
    line = image[512 * table_set + 2 * word + slot // 2]
    pair = (line >> (16 * (slot % 2))) & 0xFFFF
    high, low = pair >> 8, pair & 0xFF
    m = high - 256 if high & 0x80 else high
    n = (low - 256 if low & 0x80 else low) + 16
    return m, n


def expected_pair(table_set, annex_ctx):
    if table_set:
        return EP[annex_ctx]
    # motion and residual prediction flags are never coded in EI slices, so
    # their I-set entries hold (0, 0) like every other entry that the set does not use
    return EI.get(annex_ctx, (0, 0))


def check(path):
    with open(path) as handle:
        image = [int(line, 16) for line in handle.read().split()]
    if len(image) != 2048:
        return ["%s has %d lines, 2048 expected" % (path, len(image))]
    errors = []
    for table_set in range(4):
        for annex_ctx, ctx in sorted(LANE_CTX.items()):
            m, n = expected_pair(table_set, annex_ctx)
            got_m, got_n = image_pair(image, table_set, ctx)
            for slice_qp in QPS:
                want = state(m, n, slice_qp)
                got = state(got_m, got_n, slice_qp)
                if got != want:
                    errors.append("set %d ctxIdx %d (%d) QP %d: pStateIdx %d valMPS %d, expected %d %d" % (
                        table_set, ctx, annex_ctx, slice_qp, got[0], got[1], want[0], want[1]))
    return errors


def main(argv):
    paths = argv or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "init.hex")))
    if not paths:
        print("FAIL no init.hex found")
        return 1
    failed = 0
    for path in paths:
        errors = check(path)
        name = os.path.relpath(path, ROOT)
        if errors:
            failed += 1
            print("FAIL %s: %d mismatches" % (name, len(errors)))
            for line in errors[:6]:
                print("  " + line)
        else:
            print("PASS %s: 24 entries at QP %s" % (name, ", ".join(str(qp) for qp in QPS)))
    print("%d passed, %d failed" % (len(paths) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
