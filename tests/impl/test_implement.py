import json
import os
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build")).resolve()
SEED = os.environ.get("IMPL_SEED", "1")
LIMIT_S = int(os.environ.get("IMPL_LIMIT_S", "4200"))
STALL_S = int(os.environ.get("IMPL_STALL_S", "900"))
VARIANTS = ["4x4", "2x6"]

# open items of the implementation, each in the known issues of the README
TIMING_MISS = "core_clk does not close at 90 MHz inside the core"
STALL_MISS = "on this netlist the placement refinement stalls after HeAP in both variants"


class Build:
    """Synthesis, then place and route, of one variant in a process of its own."""

    def __init__(self, variant):
        self.variant = variant
        self.folder = BUILD / "shell" / variant / f"seed{SEED}"
        self.log = BUILD / f"ci-implement-{variant}.log"
        self.log.parent.mkdir(parents=True, exist_ok=True)
        command = (f"make -s synth VARIANT={variant} BUILD={BUILD} && echo SYNTH-DONE && "
                   f"make -s pnr VARIANT={variant} SEED={SEED} BUILD={BUILD}")
        self.process = subprocess.Popen(["bash", "-c", command], cwd=ROOT, stdout=self.log.open("w"),
                                        stderr=subprocess.STDOUT, start_new_session=True)
        self.started = time.monotonic()
        self.started_wall = time.time()
        self.timed_out = False
        self.stalled = False

    def silent_for(self):
        log = self.folder / "nextpnr.log"
        latest = max(log.stat().st_mtime, self.started_wall) if log.exists() else self.started_wall
        return time.time() - latest

    def wait(self):
        # nextpnr logs every few seconds while it works, so a long silence is a stall
        while self.process.poll() is None:
            if time.monotonic() - self.started > LIMIT_S:
                self.timed_out = True
            elif self.silent_for() > STALL_S:
                self.stalled = True
            if self.timed_out or self.stalled:
                os.killpg(self.process.pid, 9)
                self.process.wait()
                break
            time.sleep(10)
        return self

    def finished(self):
        assert not self.timed_out, f"place and route of {self.variant} passed its {LIMIT_S} s limit"
        assert not self.stalled, f"place and route of {self.variant} wrote no log line for {STALL_S} s"

    def text(self):
        return self.log.read_text(errors="replace")


@pytest.fixture(scope="module")
def builds():
    started = {variant: Build(variant) for variant in VARIANTS}
    yield started
    for build in started.values():
        if build.process.returncode is None:
            os.killpg(build.process.pid, 9)


# not strict: a placer outcome, so an unexpected pass is reported as XPASS
# rather than failing the run
def known(variant, reason):
    return pytest.param(variant, marks=pytest.mark.xfail(strict=False, reason=reason))


@pytest.mark.parametrize("variant", VARIANTS)
def test_synthesis(builds, variant):
    build = builds[variant]
    while "SYNTH-DONE" not in build.text() and build.process.poll() is None:
        time.sleep(5)
    assert "SYNTH-DONE" in build.text(), build.text()[-3000:]
    statistics = (build.folder.parent / "synth_stat.txt").read_text()
    assert "DP16KD" in statistics and "LUT4" in statistics


@pytest.mark.parametrize("variant", [known("4x4", STALL_MISS), known("2x6", STALL_MISS)])
def test_routes_and_packs(builds, variant, tmp_path):
    build = builds[variant].wait()
    build.finished()
    config = build.folder / "npb_top.config"
    assert config.exists(), build.text()[-3000:]
    assert "Program finished normally" in (build.folder / "nextpnr.log").read_text(errors="replace")
    packed = subprocess.run(["ecppack", "--compress", str(config), str(tmp_path / "npb_top.bit")],
                            capture_output=True, text=True, timeout=900)
    assert packed.returncode == 0, packed.stderr
    assert (tmp_path / "npb_top.bit").stat().st_size > 100_000


@pytest.mark.parametrize("variant", [known("4x4", STALL_MISS), known("2x6", TIMING_MISS)])
def test_every_clock_met(builds, variant):
    build = builds[variant].wait()
    build.finished()
    report = next((path for path in (build.folder / "report.json", build.folder / "report.tmp.json")
                   if path.exists()), None)
    assert report is not None, "no timing report"
    fmax = json.loads(report.read_text())["fmax"]
    assert fmax, "empty fmax section"
    print({clock: round(entry["achieved"], 2) for clock, entry in fmax.items()})
    failing = {clock: round(entry["achieved"], 2) for clock, entry in fmax.items()
               if entry["achieved"] < entry["constraint"]}
    assert not failing, f"clocks below their constraint: {failing}"
    assert build.process.returncode == 0, build.text()[-3000:]
