import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dfe_model as dfe

KINDS = {"inv": 1, "nand2": 2, "nor2": 2, "xor2": 2, "mux2": 3, "flop": 1}
GATES = ("inv", "nand2", "nor2", "xor2", "mux2")


# CELL LIST

def read_cells(path):
    cells = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, output, inputs = words[0], words[1], words[2:]
        if kind not in KINDS:
            raise ValueError(f"line {number}: {kind} is not a spare kind")
        if len(inputs) != KINDS[kind]:
            raise ValueError(f"line {number}: {kind} takes {KINDS[kind]} inputs, not {len(inputs)}")
        cells.append((kind, output, inputs, number))
    return cells


def evaluate(cells, nets, required):
    """Evaluates the list on arrays of cases. A flop whose Q is given holds state and is left
    as it is; any other flop passes its D to Q, since it is registered with the word it
    belongs to."""
    nets = dict(nets)
    nets["tie0"] = np.zeros_like(next(iter(nets.values())))
    outputs = [output for _, output, _, _ in cells]
    for kind, output, _, _ in cells:
        if outputs.count(output) > 1:
            raise ValueError(f"{output} is driven twice")
        if output in nets and kind != "flop":
            raise ValueError(f"{output} drives a net of stepping A")
    pending = [cell for cell in cells if cell[1] not in nets]
    while pending:
        waiting = []
        for kind, output, inputs, number in pending:
            if any(name not in nets for name in inputs):
                waiting.append((kind, output, inputs, number))
                continue
            a = [nets[name] for name in inputs]
            if kind == "inv":
                nets[output] = ~a[0]
            elif kind == "nand2":
                nets[output] = ~(a[0] & a[1])
            elif kind == "nor2":
                nets[output] = ~(a[0] | a[1])
            elif kind == "xor2":
                nets[output] = a[0] ^ a[1]
            elif kind == "mux2":
                nets[output] = np.where(a[2], a[1], a[0])
            else:
                nets[output] = a[0]
        if len(waiting) == len(pending):
            names = sorted({name for _, _, inputs, _ in waiting for name in inputs if name not in nets})
            raise ValueError("undriven or looped inputs: " + " ".join(names[:8]))
        pending = waiting
    read = {name for _, _, inputs, _ in cells for name in inputs}
    unused = [output for output in outputs if output not in read and output not in required]
    if unused:
        raise ValueError("cells whose output nothing reads: " + " ".join(unused))
    missing = [name for name in required if name not in nets]
    if missing:
        raise ValueError("outputs the list does not make: " + " ".join(missing))
    return nets


def bit(values, position):
    return ((values >> position) & 1).astype(bool)


# ROUNDING
# Every KP_T, every timing error and both states of srst, against the reference model.

def check_rounding(cells):
    index = np.arange(1 << 19, dtype=np.int64)
    error = (index & 0x3FFF) - ((index & 0x2000) << 1)
    shift = (index >> 14) & 15
    srst = bit(index, 18)

    # stepping A: the KP_T shift ahead of the error register, and its decodes
    scaled = error << 10
    word_pt = np.where((shift == 15) | srst, 0, scaled >> np.minimum(shift, 14))
    nets = {"srst": srst, "srst_n": ~srst}
    for b in range(4):
        nets[f"kp[{b}]"] = bit(shift, b)
    for step in range(4):
        nets[f"kp_fine[{step}]"] = (shift & 3) == step
        nets[f"kp_coarse[{step}]"] = ((shift >> 2) == step) & (shift != 15)
    for b in range(14):
        nets[f"err_timing[{b}]"] = bit(error, b)
    for b in range(24):
        nets[f"word_pt[{b}]"] = bit(word_pt, b)

    required = [f"pt_rounded[{b}]" for b in range(24)]
    nets = evaluate(cells, nets, required)
    result = np.zeros_like(index)
    for b in range(24):
        result |= nets[f"pt_rounded[{b}]"].astype(np.int64) << b
    result = np.where(result & (1 << 23), result - (1 << 24), result)

    loop = dfe.LoopFilter("B")
    expected = np.zeros_like(index)
    for k in range(16):
        loop.kp_t = k
        terms = np.array([loop.proportional_timing(value << 10) for value in range(-8192, 8192)], dtype=np.int64)
        cases = np.nonzero(shift == k)[0]
        expected[cases] = terms[error[cases] + 8192]
    expected = np.where(srst, 0, expected)

    wrong = np.nonzero(result != expected)[0]
    for case in wrong[:5]:
        print(f"FAIL rounding: KP_T {shift[case]}, error {error[case]}, srst {int(srst[case])}: "
              f"PT {result[case]}, model {expected[case]}")
    return len(wrong) == 0, f"{len(index)} cases, {len(wrong)} wrong"


# LOCK LOSS
# Random cases, the rare inputs made likely; each lane's next flag and read bit against the
# rule of the interface note, and a sample of them against the register model.

def check_lock_loss(cells, count=1 << 20, seed=1):
    rng = np.random.default_rng(seed)

    def draw(probability=0.5):
        return rng.random(count) < probability

    nets = {}
    for chan in range(12):
        nets[f"enable_q[{chan}]"] = draw(0.8)
        nets[f"lock_held_q[{chan}]"] = draw(0.8)
        nets[f"lock_sync[{chan}]"] = draw(0.9)
    for name in ("register_write_q", "index_q[0]", "index_q[1]", "hwdata[16]", "hwdata[17]", "loss_q[0]",
                 "loss_q[1]", "hrdata_d[16]", "hrdata_d[17]", "haddr[0]", "haddr[1]", "haddr[2]", "haddr[3]",
                 "hsize[0]", "hsize[1]"):
        nets[name] = draw()
    nets["hsize[2]"] = draw(0.2)
    size = nets["hsize[0]"].astype(int) + 2 * nets["hsize[1]"] + 4 * nets["hsize[2]"]
    offset = nets["haddr[0]"].astype(int) + 2 * nets["haddr[1]"]
    state = rng.integers(0, 5, count)
    nets["state_idle"] = state == 0
    nets["state_error_first"] = state == 1
    nets["state_error_last"] = state == 2
    nets["state_settings_wait"] = state == 3
    take = draw(0.8)
    page = draw(0.7)
    status = nets["haddr[3]"] & ~nets["haddr[2]"]
    nets["take_n"] = ~take
    nets["page"] = page
    nets["status_n"] = ~status

    # stepping A: the byte lane of bit 16 for the write in its data phase
    size_q = rng.integers(0, 4, count)
    offset_q = rng.integers(0, 4, count)
    nets["strobe[2]"] = np.where(size_q == 0, offset_q == 2, np.where(size_q == 1, offset_q >= 2, True))

    required = ["loss_next[0]", "loss_next[1]", "hrdata_next[16]", "hrdata_next[17]", "loss_q[0]", "loss_q[1]"]
    nets = evaluate(cells, nets, required)

    aligned = (size == 0) | ((size == 1) & ~nets["haddr[0]"]) | ((size == 2) & (offset == 0))
    status_read = (nets["state_idle"] | nets["state_error_last"]) & take & aligned & page & status
    status_write = nets["register_write_q"] & nets["index_q[1]"] & ~nets["index_q[0]"] & nets["strobe[2]"]
    failures = 0
    for lane in (0, 1):
        fall = np.zeros(count, dtype=bool)
        for chan in range(6 * lane, 6 * lane + 6):
            fall |= nets[f"enable_q[{chan}]"] & nets[f"lock_held_q[{chan}]"] & ~nets[f"lock_sync[{chan}]"]
        kept = nets[f"loss_q[{lane}]"] & ~(status_write & nets[f"hwdata[{16 + lane}]"])
        rules = (
            ("flag", nets[f"loss_next[{lane}]"], kept | fall),
            ("read", nets[f"hrdata_next[{16 + lane}]"], np.where(status_read, kept, nets[f"hrdata_d[{16 + lane}]"])),
        )
        for name, made, wanted in rules:
            wrong = np.nonzero(made != wanted)[0]
            failures += len(wrong)
            for case in wrong[:3]:
                print(f"FAIL lock loss: lane {lane} {name} case {case}: list {int(made[case])}, rule {int(wanted[case])}")

        # The register model takes one hclk cycle per update_lock call.
        for case in range(0, count, count // 2000):
            registers = dfe.RegisterFile("B")
            enables = sum(int(nets[f"enable_q[{6 * lane + c}]"][case]) << c for c in range(6))
            registers.control = enables << (8 * lane)
            registers.lock_held[lane] = sum(int(nets[f"lock_held_q[{6 * lane + c}]"][case]) << c for c in range(6))
            registers.loss[lane] = int(nets[f"loss_q[{lane}]"][case])
            synchronized = sum(int(nets[f"lock_sync[{6 * lane + c}]"][case]) << c for c in range(6))
            clearing = bool(status_write[case] and nets[f"hwdata[{16 + lane}]"][case])
            registers.update_lock(lane, synchronized, clearing)
            if registers.loss[lane] != int(nets[f"loss_next[{lane}]"][case]):
                failures += 1
                if failures > 3:
                    continue
                print(f"FAIL lock loss: lane {lane} case {case}: list {int(nets[f'loss_next[{lane}]'][case])}, "
                      f"model {registers.loss[lane]}")
    covered = int(np.sum(status_read)), int(np.sum(status_write))
    return failures == 0, f"{count} cases ({covered[0]} STATUS reads, {covered[1]} STATUS writes), {failures} wrong"


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Checks a spare-cell list of a stepping B change against the model.")
    parser.add_argument("change", choices=("rounding", "lock_loss"))
    parser.add_argument("cells")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        check = check_rounding if arguments.change == "rounding" else check_lock_loss
        passed, summary = check(cells)
    except ValueError as error:
        print(f"FAIL list: {error}")
        print("ECO CELLS FAIL")
        return 1

    counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in KINDS}
    print(f"{arguments.change}: {summary}")
    print("cells: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
          + f"; {sum(counts[kind] for kind in GATES)} gates")
    print("ECO CELLS PASS" if passed else "ECO CELLS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
