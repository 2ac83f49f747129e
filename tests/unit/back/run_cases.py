import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import encoder, tables  # noqa: E402
from model.gen import CASES as MODEL_CASES  # noqa: E402

# gap percent, ready percent, stall cycles and their period, live slice-count
# pops, be_hold seen a cycle late, reset in mid-traffic at this cycle
SETTINGS = (
    (0, 100, 0, 1024, 1, 0, 0),
    (25, 60, 0, 1024, 1, 0, 0),
    (0, 30, 0, 1024, 0, 0, 0),
    (10, 90, 900, 1024, 1, 0, 0),
    (0, 100, 7000, 8192, 1, 1, 0),
    (0, 8, 0, 1024, 1, 1, 0),
    (0, 1, 0, 1024, 1, 0, 0),
    (15, 70, 0, 1024, 1, 0, 2500),
)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))


def context_image(table, table_set, slice_qp):
    """The 256 context-store words the initialization engine writes."""
    words = []
    for word in range(256):
        value = 0
        for slot in range(4):
            half = table[512 * table_set + 2 * word + slot // 2]
            pair = (half >> (16 * (slot % 2))) & 0xFFFF
            m = (pair >> 8) - 256 * (pair >> 15)
            n = (pair & 0xFF) - 256 * ((pair >> 7) & 1) + 16
            pstate, mps = tables.init_state(m, n, slice_qp)
            value |= (mps << 6 | pstate) << (8 * slot)
        words.append(value)
    return words


def model_lane(name, lane, out):
    """Turns one lane of a model case into the bench's case layout."""
    source = os.path.join(ROOT, "tests", "cases", name)
    words_path = os.path.join(source, f"syn{lane}.hex")
    trace = os.path.join(ROOT, "build", "trace", name, f"bins{lane}.hex")
    epb = 1 if MODEL_CASES[name][1] else 0
    syntax = read_hex(words_path)

    # the model's trace, written again when it is missing or older than the words
    if not os.path.isfile(trace) or os.path.getmtime(trace) < os.path.getmtime(words_path):
        _, coded = encoder.Lane().encode(syntax)
        os.makedirs(os.path.dirname(trace), exist_ok=True)
        write_hex(trace, [kind << 11 | value << 10 | ctx for kind, value, ctx in coded], 4)

    table = read_hex(os.path.join(source, "init.hex"))
    words = []
    for packed in syntax:
        if packed >> 43 == 0x01:
            value = packed & 0xFFFFFFFF
            table_set = 0 if value >> 8 & 1 else 1 + (value >> 6 & 3)
            words.extend(context_image(table, table_set, value & 0x3F))
    folder = os.path.join(out, f"{name}_lane{lane}")
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "bins.hex"), read_hex(trace), 4)
    write_hex(os.path.join(folder, "ctx.hex"), words, 8)
    write_hex(os.path.join(folder, f"bytes_epb{epb}.hex"), read_hex(os.path.join(source, f"bs{lane}.hex")), 2)
    write_hex(os.path.join(folder, f"slices_epb{epb}.hex"), read_hex(os.path.join(source, f"slices{lane}.hex")), 6)
    return folder, epb


def run(binary, folder, epb, seed, setting):
    gap, ready, stall, period, pop, late, reset_at = setting
    command = [binary, f"+case={folder}", f"+epb={epb}", f"+seed={seed}", f"+gap={gap}",
               f"+ready={ready}", f"+stall={stall}", f"+period={period}", f"+pop={pop}",
               f"+late={late}", f"+reset_at={reset_at}"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "ERROR"))]
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
    return passed, lines or [f"FAIL {' '.join(command)}: exit {result.returncode}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    binary = os.path.join(args.build, "Vtb_back")
    cases = os.path.join(args.build, "cases")

    subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", cases], check=True)
    runs = []
    for name in sorted(os.listdir(cases)):
        for epb in (0, 1):
            runs.append((os.path.join(cases, name), epb))

    # every lane of every model case; a case that cannot be read fails
    model_cases = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(model_cases)):
        if not os.path.isdir(os.path.join(model_cases, name)):
            continue
        for lane in range(3):
            try:
                runs.append(model_lane(name, lane, os.path.join(args.build, "model")))
            except (OSError, KeyError, ValueError) as error:
                runs.append((None, f"FAIL model case {name} lane {lane}: {error!r}"))

    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for folder, epb in runs:
            if folder is None:
                jobs.append(None)
                print(epb)
                continue
            for seed in range(1, args.seeds + 1):
                for setting in SETTINGS:
                    jobs.append(pool.submit(run, binary, folder, epb, seed, setting))
        passed = 0
        failed = 0
        for job in jobs:
            if job is None:
                failed += 1
                continue
            ok, lines = job.result()
            for line in lines:
                print(line)
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
