#!/usr/bin/env python3
import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from npbmodel.hashing import alternate_step, key_mix, split_mix  # noqa: E402
from npbmodel.layout import COSTS, NPB, root  # noqa: E402

BENCH = """module hash_check;
  import npb_pkg::*;
  key_t key;
  logic [63:0] mix;
  initial begin
{lines}
    for (int weight = 0; weight < 16; weight++)
      $display("cost %0d %0d", weight, weight_cost(weight[3:0]));
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="compare the model's key_mix and costs with npb_pkg under Icarus")
    parser.add_argument("--keys", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/model-py/hash", help="folder for the bench and its binary")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"check_hash_rtl: {tool} not found", file=sys.stderr)
            return 1
    generator = random.Random(args.seed)
    keys = [(0, 0), (0xFFFFFFFF, 0xFFFFFFFF), (0x0A000001, 0x12345678)]
    keys += [(generator.getrandbits(32), generator.getrandbits(32)) for _ in range(args.keys)]
    lines = []
    for address, teid in keys:
        lines.append(f"    key.address = 32'h{address:08x}; key.teid = 32'h{teid:08x}; mix = key_mix(key);")
        lines.append('    $display("mix %h %h", mix, alternate_step(mix[63:18]));')

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "hash_check.sv").write_text(BENCH.format(lines="\n".join(lines)))
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(work / "hash_check"),
                                  str(root / "rtl/pkg/npb_pkg.sv"), str(work / "hash_check.sv")],
                                 capture_output=True, text=True)
    if compile_run.returncode:
        print(f"check_hash_rtl: iverilog failed\n{compile_run.stderr}", file=sys.stderr)
        return 1
    result = subprocess.run(["vvp", "-n", str(work / "hash_check")], capture_output=True, text=True, timeout=300)
    if result.returncode:
        print(f"check_hash_rtl: vvp failed\n{result.stderr}", file=sys.stderr)
        return 1

    mixes = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("mix ")]
    costs = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("cost ")]
    if len(mixes) != len(keys) or len(costs) != 16:
        print(f"check_hash_rtl: expected {len(keys)} mixes and 16 costs, got {len(mixes)} and {len(costs)}",
              file=sys.stderr)
        return 1
    errors = 0
    for (address, teid), (mix_text, step_text) in zip(keys, mixes):
        mix = key_mix(address, teid)
        step = alternate_step(split_mix(mix)[1])
        if int(mix_text, 16) != mix or int(step_text, 16) != step:
            errors += 1
            if errors <= 5:
                print(f"key {address:08x}:{teid:08x}: rtl {mix_text} {step_text}, model {mix:016x} {step:05x}")
    for weight_text, cost_text in costs:
        if COSTS.get(int(weight_text), 0) != int(cost_text):
            errors += 1
            print(f"weight {weight_text}: rtl cost {cost_text}, model {COSTS.get(int(weight_text), 0)}")
    print(f"{len(keys)} keys and 16 weights compared with {NPB.name}, {errors} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
