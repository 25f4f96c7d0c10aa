import hashlib
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from npbmodel import build  # noqa: E402
from npbmodel.layout import NPB, VARIANTS, register_address  # noqa: E402
from npbmodel.sram import Sram  # noqa: E402
from npbmodel.stimulus import run as run_model  # noqa: E402
from npbmodel.table import pack_slot  # noqa: E402

PPM_LIMIT = 100.0
BYTE_NS = 8
PREAMBLE = 8
FCS = 4
GAP = 12
MIN_GOOD = 60
MAX_GOOD = 1514
CROSS_TAP_WINDOW_NS = 20000

STATUS_NAMES = {0: "good", 1: "fcs", 2: "length", 3: "overrun"}

# every table slot and stash entry of a full table holds a fallback slot of this
# tag, which no key of the cases has
FILL_TAG = 0x2AAAAAAAAAAA
TABLE_FILL = {"tag": FILL_TAG, "stash_mix": FILL_TAG << NPB.BUCKET_BITS}


def fill_words():
    sram = Sram()
    sram.write_pair(0, pack_slot({"tag": FILL_TAG, "handle": 0, "generation": 0, "state": NPB.SLOT_BOUND,
                                  "alternate": 0, "overflow": 0}))
    return sram.words[0], sram.words[1]

def global_address(name):
    return register_address("global", name)


def wire_ns(length):
    return (PREAMBLE + length + FCS + GAP) * BYTE_NS


def model_registers(variant):
    output = run_model([json.dumps({"type": "config", "variant": variant}), json.dumps({"type": "end", "time": 1})])
    for record in output:
        if record["type"] == "registers":
            return sorted(int(address, 16) for address in record["values"])
    raise RuntimeError("model gave no registers record")


class Case:
    """One top-level case: the testbench stimulus and what the checker needs to judge it."""

    def __init__(self, name, variant, fast_flush=True):
        self.name = name
        self.variant = variant
        geometry = VARIANTS[variant]
        self.tap_ports = list(geometry["tap_ports"])
        self.analyzer_ports = list(geometry["analyzer_ports"])
        self.taps = len(self.tap_ports)
        self.analyzers = len(self.analyzer_ports)
        self.seed = int.from_bytes(hashlib.sha256(f"{name}/{variant}".encode()).digest()[:4], "big")
        self.rng = random.Random(self.seed)
        self.fast_flush = fast_flush
        self.before = []
        self.commands = []
        self.frames = {}
        self.port_order = {port: [] for port in range(8)}
        self.now_frames = {port: [] for port in range(8)}
        self.data_seen = {}
        self.free_at = {port: 0 for port in range(8)}
        self.serial = 0
        self.expect = []
        self.latency = []
        self.loss = []
        self.cuts = []
        self.exact = []
        self.loose = []
        self.partial_ports = []
        self.require = []
        self.placement = []
        self.free_analyzer = {}
        self.xfail = None
        self.meta_resets = {}
        self.allow_truncated = None
        self.full_drops = False
        # tap intervals in which the engine is stalled, exempt from the cross-tap window
        self.order_stalls = []
        self.ppm = {}
        self.started = False
        self.netlist = False
        self.management = []
        self.pins = []
        self.mdc_timing = True

    # start-up
    def start(self, flush_limit_us=3000, poll=True):
        self.ppm["ref"] = round(self.rng.uniform(-PPM_LIMIT, PPM_LIMIT), 2)
        self.before.append(f"D 0 -1 {self.ppm['ref']}")
        for port in range(8):
            self.ppm[port] = round(self.rng.uniform(-PPM_LIMIT, PPM_LIMIT), 2)
            self.before.append(f"D 0 {port} {self.ppm[port]}")
        self.before.append("Z 1000 1")
        # the netlist runs its flush in full, and only flow-hash traffic is steered the same during it
        if self.netlist:
            self.before.append(f"P 20000 {global_address('ID'):04x} ffffffff 4e504231 {flush_limit_us * 1000}")
        elif poll:
            self.before.append(f"P 20000 {global_address('CONTROL'):04x} 1 0 {flush_limit_us * 1000}")
        self.before.append("G 0")
        self.started = True

    # frames
    def unique(self, data):
        if data in self.data_seen:
            raise ValueError(f"{self.name}: two frames with the same contents")
        self.data_seen[data] = True

    def next_serial(self):
        self.serial += 1
        return self.serial

    def frame(self, tap, data, time=None, status="good", ident=None, port=None):
        """Queue a frame on a tap (or on any port), back to back after the port's last frame by default."""
        port = self.tap_ports[tap] if port is None else port
        start = self.free_at[port] if time is None else max(time, self.free_at[port])
        if status == "good" and not MIN_GOOD <= len(data) <= MAX_GOOD:
            status = "length"
        ident = ident or f"{self.name}.{port}.{len(self.port_order[port])}"
        self.unique(data)
        self.frames[ident] = {"port": port, "tap": self.tap_ports.index(port) if port in self.tap_ports else None,
                              "data": data.hex(), "status": status, "time": start}
        self.port_order[port].append(ident)
        self.free_at[port] = start + wire_ns(len(data))
        kind = "B" if status == "fcs" else "F"
        self.commands.append((start, len(self.commands), f"{kind} {start} {port} {data.hex()}", True))
        return ident

    def frame_now(self, time, tap, data, ident=None):
        """A frame sent as soon as the commands before it have run, for the first cycle after a reset."""
        port = self.tap_ports[tap]
        ident = ident or f"{self.name}.{port}.now{len(self.now_frames[port])}"
        self.unique(data)
        self.frames[ident] = {"port": port, "tap": tap, "data": data.hex(), "status": "good", "time": time}
        self.now_frames[port].append(ident)
        self.command(time, f"N {time} {port} {data.hex()}")
        return ident

    def command(self, time, text):
        self.commands.append((time, len(self.commands), text, False))

    # host accesses
    def write(self, time, address, data):
        self.command(time, f"W {time} {address:04x} {data:08x}")

    def read(self, time, address, label=None, value=None, mask=0xFFFFFFFF):
        if label:
            self.command(time, f"M {time} {label}")
            self.expect.append({"label": label, "address": address, "value": value, "mask": mask})
        self.command(time, f"R {time} {address:04x}")

    def poll(self, time, address, mask, value, limit_us):
        self.command(time, f"P {time} {address:04x} {mask:x} {value:x} {(time // 1000 + limit_us) * 1000}")

    def link(self, time, analyzer, up):
        self.command(time, f"L {time} {self.analyzer_ports[analyzer]} {int(up)}")

    def clock(self, time, port, running):
        self.command(time, f"C {time} {port} {int(running)}")

    def board_reset(self, time, level):
        self.command(time, f"Z {time} {level}")

    def mark(self, time, domain):
        self.command(time, f"O {time} {domain}")

    def wait_release(self, time, domain, limit_us=10000):
        self.command(time, f"Y {time} {domain} {time + limit_us * 1000}")

    def fill_table(self, time):
        even, odd = fill_words()
        self.command(time, f"K {time} {even:09x} {odd:09x} {TABLE_FILL['stash_mix']:016x}")

    def held(self, time, domain, kind, address, data=0, label=None, value=None, mask=0xFFFFFFFF):
        if label:
            self.command(time, f"M {time} {label}")
            self.expect.append({"label": label, "address": address, "value": value, "mask": mask})
        self.command(time, f"H {time} {domain} {kind} {address:04x} {data:08x}")

    def stall(self, time, tap, duration_ns):
        """Hold a tap's stream between its receive FIFO and its lane, as a lane that stops reading would."""
        self.command(time, f"STALL {time} {tap} {duration_ns}")

    def interrupt(self, time, port, level):
        self.command(time, f"INT {time} {port} {int(level)}")

    def sample(self, time, label, pin, value, mask=0xFF):
        """Sample an output pin (host_irq_n, phy_reset_n, mdc, status_led_n or port_led_n) and expect a value."""
        self.command(time, f"J {time} {label} {pin}")
        self.pins.append({"label": label, "pin": pin, "value": value, "mask": mask})

    def expect_management(self, side, kind, phy, register, data):
        """An MDIO frame that must be seen on the left (0) or right (1) bus, in this order on its side."""
        self.management.append({"side": side, "kind": kind, "phy": phy, "register": register, "data": data})

    # judging
    def allow_loss(self, domain, before_ns, after_ns):
        self.loss.append({"domain": domain, "before": before_ns, "after": after_ns})

    def allow_cut(self, domain, after_ns):
        self.cuts.append({"domain": domain, "after": after_ns})

    def within(self, ident, limit_ns):
        self.latency.append({"id": ident, "limit": limit_ns})

    def together(self, idents, ordered=False):
        """Frames that must all leave one analyzer port, and in the order given when ordered."""
        self.placement.append({"ids": list(idents), "ordered": ordered})

    def either_analyzer(self, ident, analyzers):
        """A frame that may leave any of the given analyzers, whichever the model chose."""
        self.free_analyzer[ident] = list(analyzers)

    def last_time(self):
        times = [self.free_at[port] for port in range(8)] + [time for time, _, _, _ in self.commands]
        return max(times)

    def finish(self, quiet_us=40, limit_us=None):
        time = self.last_time() + 1000
        limit = time + (limit_us or 2000) * 1000
        self.command(time, f"I {time} {quiet_us * 1000} {limit}")
        self.command(time, f"M {time} dump")
        for address in model_registers(self.variant):
            self.command(time, f"R {time} {address:04x}")
        self.command(time, f"E {time}")

    # output
    def stimulus(self):
        lines = [f"# generated by tests/top/cases.py: case {self.name}, variant {self.variant}, seed {self.seed}"]
        lines += self.before
        ordered = sorted(self.commands, key=lambda item: (item[0], item[1]))
        frames = [text for _, _, text, is_frame in ordered if is_frame]
        lines += frames
        lines += [text for _, _, text, is_frame in ordered if not is_frame]
        return "\n".join(lines) + "\n"

    def meta(self):
        return {
            "name": self.name, "variant": self.variant, "seed": self.seed, "ppm": self.ppm,
            "fast_flush": self.fast_flush, "netlist": self.netlist, "frames": self.frames,
            "expect": self.expect, "latency": self.latency, "loss": self.loss, "cuts": self.cuts,
            "exact": self.exact, "loose": self.loose, "partial_ports": self.partial_ports, "require": self.require,
            "resets": self.meta_resets, "truncated": self.allow_truncated,
            "full_drops": self.full_drops,
            "order_stalls": self.order_stalls,
            "xfail": self.xfail,
            "management": self.management,
            "pins": self.pins,
            "mdc_timing": self.mdc_timing,
            "placement": self.placement,
            "free_analyzer": self.free_analyzer,
        }


# frame builders, each frame unique through its serial number
def udp_frame(case, source, destination, source_port, destination_port, length=MIN_GOOD, vlans=(), payload=None):
    serial = case.next_serial()
    body = payload if payload is not None else serial.to_bytes(4, "big") + bytes(16)
    packet = build.udp(body, source_port, destination_port)
    if ":" in destination:
        frame = build.ethernet(build.ipv6(packet, source, destination), 0x86DD, vlans=vlans)
    else:
        frame = build.ethernet(build.ipv4(packet, source, destination, identification=serial & 0xFFFF),
                               0x0800, vlans=vlans)
    return build.sized(frame, length)


def tcp_frame(case, source, destination, source_port, destination_port, length=MIN_GOOD):
    serial = case.next_serial()
    segment = (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") + serial.to_bytes(4, "big")
               + bytes(4) + bytes([0x50, 0x10]) + bytes(6))
    frame = build.ethernet(build.ipv4(segment, source, destination, protocol=6, identification=serial & 0xFFFF), 0x0800)
    return build.sized(frame, length)


def raw_frame(case, ethertype=0x88B5, length=MIN_GOOD, source="02:00:00:00:10:01", destination="02:00:00:00:20:02"):
    serial = case.next_serial()
    frame = build.ethernet(serial.to_bytes(4, "big"), ethertype, destination=destination, source=source)
    return build.sized(frame, length)


def gpdu(case, source, destination, teid, length=MIN_GOOD, message=None):
    serial = case.next_serial()
    inner = bytes([0x45, 0, 0, 40]) + serial.to_bytes(4, "big") + bytes(32)
    frame = build.gtpu_frame(source, destination, teid, payload=inner, message=message)
    return build.sized(frame, length)
