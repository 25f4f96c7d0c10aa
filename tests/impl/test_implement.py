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
VARIANTS = ["4x4", "2x6"]

# open items of the implementation, each in the known issues of the README
TIMING_MISS = "core_clk does not close at 90 MHz inside the core"
ROUTE_MISS = "the 4x4 core region is about 81% full and the router does not finish within the limit"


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
        self.timed_out = False

    def wait(self):
        if self.process.returncode is None:
            try:
                self.process.wait(timeout=max(1, LIMIT_S - (time.monotonic() - self.started)))
            except subprocess.TimeoutExpired:
                os.killpg(self.process.pid, 9)
                self.process.wait()
                self.timed_out = True
        return self

    def text(self):
        return self.log.read_text(errors="replace")


@pytest.fixture(scope="module")
def builds():
    started = {variant: Build(variant) for variant in VARIANTS}
    yield started
    for build in started.values():
        if build.process.returncode is None:
            os.killpg(build.process.pid, 9)


def known(variant, reasons):
    reason = reasons.get(variant)
    return pytest.param(variant, marks=pytest.mark.xfail(strict=True, reason=reason)) if reason else variant


@pytest.mark.parametrize("variant", VARIANTS)
def test_synthesis(builds, variant):
    build = builds[variant]
    while "SYNTH-DONE" not in build.text() and build.process.poll() is None:
        time.sleep(5)
    assert "SYNTH-DONE" in build.text(), build.text()[-3000:]
    statistics = (build.folder.parent / "synth_stat.txt").read_text()
    assert "DP16KD" in statistics and "LUT4" in statistics


@pytest.mark.parametrize("variant", [known("4x4", {"4x4": ROUTE_MISS}), "2x6"])
def test_routes_and_packs(builds, variant, tmp_path):
    build = builds[variant].wait()
    assert not build.timed_out, f"place and route of {variant} passed its {LIMIT_S} s limit"
    config = build.folder / "npb_top.config"
    assert config.exists(), build.text()[-3000:]
    assert "Program finished normally" in (build.folder / "nextpnr.log").read_text(errors="replace")
    packed = subprocess.run(["ecppack", "--compress", str(config), str(tmp_path / "npb_top.bit")],
                            capture_output=True, text=True, timeout=900)
    assert packed.returncode == 0, packed.stderr
    assert (tmp_path / "npb_top.bit").stat().st_size > 100_000


@pytest.mark.parametrize("variant", [known("4x4", {"4x4": ROUTE_MISS}), known("2x6", {"2x6": TIMING_MISS})])
def test_every_clock_met(builds, variant):
    build = builds[variant].wait()
    assert not build.timed_out, f"place and route of {variant} passed its {LIMIT_S} s limit"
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
