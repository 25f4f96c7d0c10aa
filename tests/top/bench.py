import fcntl
import hashlib
import os
import shutil
import subprocess
import time
from pathlib import Path

from stimulus import ROOT

BUILD = Path(os.environ.get("NPB_TOP_BUILD", ROOT / "build" / "top"))
PACKAGES = ["rtl/pkg/npb_pkg.sv", "rtl/pkg/gtp_pkg.sv", "rtl/shell/shell_crc_pkg.sv"]
BENCH = ["sim/sram/sram_model.sv", "sim/top/rgmii_phy.sv", "sim/top/spi_master.sv", "sim/top/tb_top.sv"]
ANALYZERS = {"4x4": 4, "2x6": 6}

# engine acceptance and lane ingress drops, seen through the hierarchy of npb_top
DEFINES = {
    "ACCEPT_PATH": "dut.core.engine",
    "LANE_PATH": "dut.core.lanes",
    "FLUSH_PATH": "dut.core.engine",
    "MAP_PATH": "dut.core.engine.map",
}


class BenchError(Exception):
    pass


def sources():
    rtl = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv"))
    packages = PACKAGES + [path for path in rtl if path.endswith("_pkg.sv") and path not in PACKAGES]
    modules = [path for path in rtl if not path.endswith("_pkg.sv")]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "ecp5").glob("*.sv"))
    return packages + modules + models + BENCH


def command(variant, directory):
    flags = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-ZERODLY", "--top-module", "tb_top", f"-GANALYZERS={ANALYZERS[variant]}", "-Mdir", str(directory)]
    flags += [f"+define+{name}={value}" for name, value in DEFINES.items()]
    return flags + sources()


def digest(variant):
    text = hashlib.sha256()
    for part in command(variant, "build"):
        text.update(part.encode() + b"\0")
    for path in sources():
        text.update((ROOT / path).read_bytes())
    return text.hexdigest()


def binary(variant):
    """Build the top-level testbench once per content of its inputs."""
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not installed")
    directory = BUILD / variant / "obj"
    stamp = BUILD / variant / "inputs.sha256"
    executable = directory / "Vtb_top"
    wanted = digest(variant)
    (BUILD / variant).mkdir(parents=True, exist_ok=True)
    with open(BUILD / variant / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if executable.exists() and stamp.exists() and stamp.read_text().strip() == wanted:
            return executable
        shutil.rmtree(directory, ignore_errors=True)
        started = time.time()
        with open(BUILD / variant / "verilator.log", "w") as log:
            result = subprocess.run(command(variant, directory), cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not executable.exists():
            raise BenchError(f"verilator build of {variant} failed, see {BUILD / variant / 'verilator.log'}")
        stamp.write_text(wanted + "\n")
        (BUILD / variant / "build-seconds.txt").write_text(f"{time.time() - started:.1f}\n")
        return executable


def simulate(variant, stimulus, log, limit_seconds, fast_flush):
    executable = binary(variant)
    arguments = [str(executable), f"+case={stimulus}", f"+log={log}"]
    if fast_flush:
        arguments.append("+fast_flush")
    started = time.time()
    with open(Path(log).with_suffix(".out"), "w") as output:
        try:
            result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=limit_seconds)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - started
