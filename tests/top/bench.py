import atexit
import errno
import fcntl
import hashlib
import os
import shutil
import subprocess
import time
from pathlib import Path

from stimulus import ROOT

BUILD = Path(os.environ.get("NPB_TOP_BUILD", ROOT / "build" / "top"))

# line coverage, for make coverage only: the binaries then write coverage.dat
# into each case directory, and must be kept apart from the CI binaries
COVERAGE = os.environ.get("NPB_TOP_COVERAGE", "") == "1"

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
    # the simulation runs about a fifth faster with -O2 than with the default -Os
    flags = ["verilator", "--binary", "--timing", "-O3", "-MAKEFLAGS", "OPT_FAST=-O2", "--x-assign", "fast",
             "--x-initial", "fast", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-ZERODLY", "--top-module", "tb_top", f"-GANALYZERS={ANALYZERS[variant]}", "-Mdir", str(directory)]
    flags += [f"+define+{name}={value}" for name, value in DEFINES.items()]
    if COVERAGE:
        flags.append("--coverage-line")
    return flags + sources()


def sources_digest():
    text = hashlib.sha256()
    for path in sources():
        text.update(path.encode() + b"\0" + (ROOT / path).read_bytes())
    return text.hexdigest()


def digest(variant):
    text = hashlib.sha256()
    for part in command(variant, "build"):
        text.update(part.encode() + b"\0")
    for path in sources():
        text.update((ROOT / path).read_bytes())
    return text.hexdigest()


# one binary a variant for the whole session, so that a source edited during a
# run neither mixes two designs in one result nor rebuilds between cases
BUILT = {}


def binary(variant):
    """Build the top-level testbench once per content of its inputs."""
    if variant in BUILT:
        return BUILT[variant]
    executable = build(variant)
    # a private copy, because another session may rebuild the shared one
    private = BUILD / variant / f"session-{os.getpid()}"
    private.mkdir(exist_ok=True)
    staged = private / "Vtb_top.part"
    shutil.copy2(executable, staged)
    with open(staged, "rb") as handle:
        os.fsync(handle.fileno())
    os.replace(staged, private / "Vtb_top")
    atexit.register(shutil.rmtree, private, True)
    BUILT[variant] = private / "Vtb_top"
    return BUILT[variant]


def build(variant):
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not installed")
    if COVERAGE and BUILD.resolve() == (ROOT / "build" / "top").resolve():
        raise BenchError("NPB_TOP_COVERAGE needs its own NPB_TOP_BUILD")
    directory = BUILD / variant / "obj"
    stamp = BUILD / variant / "inputs.sha256"
    executable = directory / "Vtb_top"
    wanted = digest(variant)
    (BUILD / variant).mkdir(parents=True, exist_ok=True)
    with open(BUILD / variant / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if executable.exists() and stamp.exists() and stamp.read_text().strip() == wanted \
                and (BUILD / variant / "sources.sha256").exists():
            return executable
        shutil.rmtree(directory, ignore_errors=True)
        started = time.time()
        # the sources alone, so that builds of the two variants can be shown to match
        sources_text = sources_digest()
        with open(BUILD / variant / "verilator.log", "w") as log:
            result = subprocess.run(command(variant, directory), cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not executable.exists():
            raise BenchError(f"verilator build of {variant} failed, see {BUILD / variant / 'verilator.log'}")
        if COVERAGE and sources_digest() != sources_text:
            raise BenchError(f"a source changed during the verilator build of {variant}")
        (BUILD / variant / "sources.sha256").write_text(sources_text + "\n")
        stamp.write_text(wanted + "\n")
        (BUILD / variant / "build-seconds.txt").write_text(f"{time.time() - started:.1f}\n")
        return executable


def netlist_sources(variant):
    """The mapped netlist, the cell models where yosys installs them, the project's models and the bench."""
    netlist = BUILD / "netlist" / variant / "npb_top_netlist.v"
    if not netlist.exists():
        raise BenchError(f"no netlist at {netlist}, run make top-netlist VARIANT={variant}")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        raise BenchError("yosys-config is not installed")
    cells = Path(datdir.stdout.strip()) / "ecp5"
    if not (cells / "cells_sim.v").exists():
        raise BenchError(f"no ECP5 cell models in {cells}")
    models = sorted(str(ROOT / path) for path in (ROOT / "sim" / "ecp5").glob("*.sv"))
    packages = [str(ROOT / path) for path in PACKAGES]
    # the pad tristates stay $_TBUF_ cells, whose model is in the generic cell library
    library = ["-v", str(cells.parent / "simcells.v"), "-v", str(cells / "cells_sim.v")]
    return cells, [str(netlist)] + library + models + packages + [str(ROOT / path) for path in BENCH]


def netlist_binary(variant):
    """Build the testbench around the synthesized netlist, once per content of its inputs."""
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not installed")
    cells, files = netlist_sources(variant)
    directory = BUILD / "netlist" / variant / "obj"
    executable = directory / "Vtb_top"
    # the netlist gives some 160 large C++ files, so they are compiled lightly
    flags = ["verilator", "--binary", "--timing", "-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_FAST=-O1",
             "--x-assign", "fast", "--x-initial", "fast", "-j", "3",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "--top-module", "tb_top",
             f"-GANALYZERS={ANALYZERS[variant]}", "+define+NETLIST", f"-I{cells}", "-Mdir", str(directory)] + files
    text = hashlib.sha256()
    for part in flags:
        text.update(part.encode() + b"\0")
    for path in files:
        if path != "-v":
            text.update(Path(path).read_bytes())
    wanted = text.hexdigest()
    stamp = BUILD / "netlist" / variant / "inputs.sha256"
    if executable.exists() and stamp.exists() and stamp.read_text().strip() == wanted:
        return executable
    shutil.rmtree(directory, ignore_errors=True)
    started = time.time()
    with open(BUILD / "netlist" / variant / "verilator.log", "w") as log:
        result = subprocess.run(flags, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not executable.exists():
        raise BenchError(f"verilator build of the {variant} netlist failed, see "
                         f"{BUILD / 'netlist' / variant / 'verilator.log'}")
    stamp.write_text(wanted + "\n")
    (BUILD / "netlist" / variant / "build-seconds.txt").write_text(f"{time.time() - started:.1f}\n")
    return executable


def simulate(variant, stimulus, log, limit_seconds, fast_flush, netlist=False):
    executable = netlist_binary(variant) if netlist else binary(variant)
    arguments = [str(executable), f"+case={stimulus}", f"+log={log}"]
    if fast_flush:
        arguments.append("+fast_flush_once" if fast_flush == "reset" else "+fast_flush")
    if COVERAGE and not netlist:
        coverage = Path(log).parent / "coverage.dat"
        if coverage.exists():
            coverage.unlink()
        arguments.append(f"+verilator+coverage+file+{coverage}")
    started = time.time()
    with open(Path(log).with_suffix(".out"), "w") as output:
        # the CI host once refused to start a freshly copied binary with EFAULT,
        # so a launch that fails before the process exists is tried twice more
        for attempt in range(3):
            try:
                result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=limit_seconds)
                status = result.returncode
                break
            except subprocess.TimeoutExpired:
                status = "timeout"
                break
            except OSError as error:
                if error.errno not in (errno.EFAULT, errno.ETXTBSY) or attempt == 2:
                    raise
                output.write(f"launch failed ({error}), trying again\n")
                output.flush()
                time.sleep(2)
    return status, time.time() - started
