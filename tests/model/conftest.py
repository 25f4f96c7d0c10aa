import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from npbmodel.core import CYCLE, Model  # noqa: E402

import reference  # noqa: E402


class Harness:
    """Drives the model through its stimulus calls, with times in microseconds."""

    def __init__(self, variant="4x4", links=None, control_rate=False):
        self.model = Model(variant, links, control_rate=control_rate)
        self.variant = variant
        self.analyzers = len(reference.VARIANTS[variant]["analyzers"])
        self.serial = 0

    @staticmethod
    def cycles(us):
        return int(round(us * reference.CYCLES_PER_US))

    def frame(self, us, tap, data, ident=None, status="good", drop=None):
        if ident is None:
            ident = f"frame{self.serial}"
            self.serial += 1
        self.model.frame(self.cycles(us), tap, bytes(data), ident, status, drop)
        return ident

    def write(self, us, address, value):
        if isinstance(address, str):
            address = reference.register(*address.split(".")) if "." in address else reference.GLOBAL[address]
        self.model.write(self.cycles(us), address, value)

    def weight(self, us, analyzer, weight, enable=1):
        self.write(us, reference.register("analyzer", "CONFIG", analyzer), enable | weight << 4)

    def link(self, us, analyzer, up):
        self.model.link(self.cycles(us), analyzer, up)

    def advance(self, us):
        self.model.advance(self.cycles(us) * CYCLE)

    def finish(self):
        self.model.run_out()

    # results
    def records(self, kind):
        return [record for record in self.model.output if record["type"] == kind]

    def tx(self, analyzer=None):
        return [record for record in self.records("tx") if analyzer is None or record["analyzer"] == analyzer]

    def sent_ids(self, analyzer):
        return [record["id"] for record in self.tx(analyzer)]

    def analyzer_of(self, ident):
        places = {record["analyzer"] for record in self.tx() if record["id"] == ident}
        assert len(places) == 1, f"{ident} sent on {sorted(places)}"
        return places.pop()

    def path_of(self, ident):
        return next(record["path"] for record in self.tx() if record["id"] == ident)

    def decision(self, ident):
        found = [record for record in self.records("decision") if record["id"] == ident]
        assert len(found) == 1, f"{ident} has {len(found)} decisions"
        return found[0]

    def drops(self):
        return self.records("egress_drop")

    def counter(self, group, name, index=0):
        values = self.model.registers()
        return values[f"0x{reference.register(group, name, index):04X}"]

    def counters(self, group, index=0):
        return {name: self.counter(group, name, index) for name in reference.BLOCKS[group][2]
                if name != "CONFIG"}

    # stored state, read the way the formats chapter lays it out
    def word(self, address):
        return self.model.sram.words.get(address, 0)

    def slot(self, bucket, index):
        even, odd = (self.word(address) for address in reference.slot_words(bucket, index))
        assert reference.parity_ok(even) and reference.parity_ok(odd)
        return reference.unpack(reference.SLOT_FIELDS, reference.join_pair(even, odd))

    def stash(self):
        return [entry for entry in self.model.table.stash if entry is not None]

    def session_word(self, handle):
        return self.model.sessions.word(handle)

    def live_sessions(self):
        return [handle for handle in range(reference.RESERVED_SESSIONS, 1 << 16)
                if self.model.sessions.valid[handle]]


@pytest.fixture
def harness():
    return Harness


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: longer model runs")
