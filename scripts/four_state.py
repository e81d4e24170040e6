#!/usr/bin/env python3
# Four-state check after reset

import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def fail(text):
    print(f"FOUR STATE FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulate rex_top in Icarus through both resets and check that no output is X or Z.")
    parser.add_argument("sources", nargs="*", help="design files in place of rtl/*.v and rtl/ihp/*.v")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "four_state"), help="work folder")
    args = parser.parse_args()

    # Collect the design, the bench and the kit's SRAM models
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, so the SRAM models cannot be found")
    sram_folder = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = args.sources or sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v"))) + sorted(glob.glob(os.path.join(ROOT, "rtl", "ihp", "*.v")))
    sources = [os.path.abspath(source) for source in sources]
    models = [os.path.join(sram_folder, name) for name in SRAM_MODELS]
    bench = [os.path.join(ROOT, "tb", "four_state_tb.v"), os.path.join(ROOT, "tb", "clock_gate_model.v")]
    for path in sources + models + bench:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)
    print(f"four_state: {len(sources)} design files, {len(models)} SRAM models read from {sram_folder}", flush=True)

    # Compile with the SRAM models' functional view
    program = os.path.join(args.out, "four_state.vvp")
    folders = list(dict.fromkeys([os.path.dirname(source) for source in sources] + [os.path.join(ROOT, "rtl")]))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", program]
    command += [f"-I{folder}" for folder in folders] + bench + sources + models
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0:
        fail(f"iverilog failed with exit code {result.returncode}")
    print(f"four_state: compiled in {time.time() - start:.1f} s", flush=True)

    # Run and pass the bench's lines through as they come
    start = time.time()
    verdict = None
    with subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            print(line, end="", flush=True)
            if line.startswith("FOUR STATE "):
                verdict = line.strip()
    print(f"four_state: simulated in {time.time() - start:.1f} s")
    if run.returncode != 0:
        fail(f"vvp failed with exit code {run.returncode}")
    if verdict is None:
        fail("the bench ended without a verdict")
    if verdict != "FOUR STATE PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
