# Entropy coder bench against a planted fault

import os
import shutil
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
RTL = REPO / "blocks" / "entropy_coder" / "rtl"


def test_the_bench_fails_on_a_wrong_bit_packer(tmp_path):
    # Shift every token one bit too far, so that each output word is wrong.
    rtl = tmp_path / "rtl"
    shutil.copytree(RTL, rtl)
    packer = rtl / "bit_packer.sv"
    text = packer.read_text()
    line = "assign shifted = {token_bits, (ACCUMULATOR_BITS-TOKEN_BITS)'(0)} >> base;"
    assert line in text
    packer.write_text(text.replace(line, line.replace(">> base", ">> (base + 1)")))

    env = dict(os.environ, SIMULATORS="icarus", BENCH_RTL=str(rtl), BENCH_OUT=str(tmp_path / "out"))
    print("running the bench on a bit packer that shifts one bit too far")
    result = subprocess.run([str(REPO / "blocks" / "entropy_coder" / "tb" / "run.sh")],
                            env=env, capture_output=True, text=True, timeout=900)
    print(result.stdout)
    assert result.returncode == 1
    assert "entropy coder bench runs FAILED" in result.stdout
    assert "BENCH PASS" not in result.stdout
