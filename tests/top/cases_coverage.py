import ipaddress
import struct

from cases import (PGW_C, PGW_U, SGW_C, SGW_U, attach, create_request, create_response, flow_frame, flows, message,
                   subscriber, uplink)
from stimulus import global_address, gpdu, register_address, udp_frame
from npbmodel import build  # noqa: E402
from npbmodel.hashing import BUCKET_MASK, key_unmix  # noqa: E402

US = 1000

# MDIO register fields
MDIO_START = 1 << 31
MDIO_READ = 1 << 30
MDIO_RIGHT = 1 << 29
MDIO_FIELDS = 0x63FFFFFF

# clause 22 frame of 64 MDC cycles at no more than 2.5 MHz, the SPI
# transfers around it, and the spacing of the frames of a case
MDIO_FRAME_LIMIT_US = 60
MDIO_STEP_US = 70


def phy_register(port, register):
    """Contents of a register of the testbench PHY of a port after power-up."""
    return 0x4000 | port << 8 | register


def phy_address(port):
    return port % 4 + 1


def mdio_word(side, phy, register, data=None):
    word = MDIO_START | (MDIO_RIGHT if side else 0) | phy << 21 | register << 16
    return word | (data if data is not None else MDIO_READ)


def management(case, time, side, phy, register, data=None, registers=None, label=None):
    """One MDIO frame from the register: started, waited for, and read back with its result."""
    address = global_address("MDIO")
    word = mdio_word(side, phy, register, data)
    case.write(time, address, word)
    case.poll(time, address, MDIO_START, 0, MDIO_FRAME_LIMIT_US)
    if data is None:
        port = next((port for port in range(4 * side, 4 * side + 4) if phy_address(port) == phy), None)
        seen = 0xFFFF if port is None else registers.get((port, register), phy_register(port, register))
        case.expect_management(side, "R", phy, register, seen)
        result = (word & MDIO_FIELDS & ~0xFFFF) | seen
    else:
        if registers is not None:
            for port in range(4 * side, 4 * side + 4):
                if phy_address(port) == phy:
                    registers[(port, register)] = data
        case.expect_management(side, "W", phy, register, data)
        result = word & MDIO_FIELDS
    case.read(time, address, label=label or f"mdio_{len(case.management)}", value=result)


# frame builders for the parser's edges
def ipv4_header(payload, source, destination, words=5, protocol=17, total=None):
    options = bytes([1] * (4 * words - 20)) if words > 5 else b""
    length = 4 * max(words, 5) + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | words, 0, length, 0, 0, 64, protocol, 0,
                         build.address(source), build.address(destination)) + options
    return header + payload


def tagged(case, length, tags):
    serial = case.next_serial()
    return udp_frame(case, f"192.168.200.{serial % 250}", "172.20.0.1", 6000 + serial, 7000, length, vlans=tags)


def gtpu_raw(case, flags, message, teid, destination="10.2.0.1", total=None):
    serial = case.next_serial()
    inner = bytes([0x45, 0, 0, 40]) + serial.to_bytes(4, "big") + bytes(32)
    gtp = struct.pack(">BBHI", flags, message, len(inner), teid) + inner
    packet = build.udp(gtp, 2152, 2152)
    return build.sized(build.ethernet(ipv4_header(packet, "10.3.9.1", destination, total=total), 0x0800), 90)


# user keys placed in chosen buckets. The mix of the wanted primary bucket and
# a tag with the wanted alternate step is inverted back to an address and TEID.
# The two upper tag chunks are equal (serial below 64, ten bits in all), so
# they cancel in the step and only tell the tags apart
def placed_key(bucket, alternate, serial):
    step = bucket ^ alternate
    for attempt in range(16):
        value = serial + 64 * attempt
        tag = value << 36 | value << 18 | step
        address, teid = key_unmix(tag << 18 | bucket)
        if address < 0xE0000000 and address >> 24 not in (0, 127) and teid:
            return str(ipaddress.IPv4Address(address)), teid
    raise ValueError(f"no usable address for bucket {bucket}")


def placed_response(s, address, teid):
    return build.gtpc_frame(SGW_C, s["mme"], 33, s["mme_teid"], s["sequence"], build.cause(16),
                            build.fteid(s["sgw_teid"], SGW_C, interface=11),
                            build.fteid(s["pgw_teid"], PGW_C, interface=7, instance=1),
                            build.bearer_context(build.ebi(5), build.fteid(teid, address, interface=1),
                                                 build.fteid(s["s5u_teid"], PGW_U, interface=5, instance=2)))


# cases
def mdio_frames(case):
    case.start()
    address = global_address("MDIO")
    registers = {}
    time = 20 * US

    # a read on the left bus, busy while it runs, and a second start that is ignored
    word = mdio_word(0, phy_address(1), 2)
    case.write(time, address, word)
    case.read(time, address, label="mdio_busy", value=word, mask=0xE3FF0000)
    case.write(time, address, mdio_word(1, phy_address(6), 16, 0x1234))
    case.poll(time, address, MDIO_START, 0, MDIO_FRAME_LIMIT_US)
    case.expect_management(0, "R", phy_address(1), 2, phy_register(1, 2))
    case.read(time, address, label="mdio_first_read", value=(word & MDIO_FIELDS & ~0xFFFF) | phy_register(1, 2))

    # a write on the right bus, read back there, with the same register on the
    # left untouched. No PHY at address 31, so the pull-up answers
    steps = [(1, phy_address(6), 17, 0xA5C3, "mdio_right_write"),
             (1, phy_address(6), 17, None, "mdio_right_read"),
             (0, phy_address(2), 17, None, "mdio_left_read"),
             (0, 31, 3, None, "mdio_absent"),
             (0, phy_address(0), 0, 0x0001, "mdio_low_write"),
             (0, phy_address(0), 0, None, "mdio_low_read"),
             (1, phy_address(7), 31, None, "mdio_last_register")]
    for number, (side, phy, register, data, label) in enumerate(steps):
        management(case, time + (number + 1) * MDIO_STEP_US * US, side, phy, register, data, registers, label=label)

    # traffic on every tap while the frames run
    every = flows(case, 12)
    for tap in range(case.taps):
        start = 30 * US + tap * 500
        for number, flow in enumerate(every):
            case.frame(tap, flow_frame(case, flow, 64 + 40 * number), start + number * 20 * US)
    case.finish()


def mdio_timing(case):
    case.start()
    registers = {}
    time = 20 * US
    management(case, time, 0, phy_address(3), 9, 0x5A0E, registers, label="mdio_timing_write")
    management(case, time + MDIO_STEP_US * US, 0, phy_address(3), 9, registers=registers, label="mdio_timing_read")
    for tap in range(case.taps):
        case.frame(tap, flow_frame(case, flows(case, 3)[tap % 3], 64), 40 * US)
    case.finish()


def host_registers(case):
    case.start()
    time = 20 * US

    def check(address, value, label, mask=0xFFFFFFFF):
        case.read(time, address, label=label, value=value, mask=mask)

    # values after power-up, and the PHY resets still held
    tap_port = case.tap_ports[0]
    check(global_address("STATUS"), 0x00FFFF07, "status_idle", mask=0x01FFFF07)
    check(global_address("CONTROL"), 0x2, "control_reset")
    check(global_address("RESET"), 0, "reset_reset")
    check(global_address("PENDING_TIMEOUT"), 30000, "timeout_reset", mask=0x7FFF)
    check(global_address("AGE_LIMIT"), 4, "age_limit_reset", mask=0xF)
    check(global_address("HOLD_TIME"), 2000, "hold_time_reset", mask=0xFFFF)
    check(global_address("AGE_PERIOD"), 60, "age_period_reset", mask=0xFFFF)
    check(global_address("IRQ_ENABLE"), 0, "irq_enable_reset", mask=0xF)
    check(register_address("analyzer", "CONFIG", 0), 0x11, "config_reset", mask=0xF1)
    case.sample(time, "phy_reset_held", "phy_reset_n", 0, mask=0x3)
    case.sample(time, "tap_led_lit", "port_led_n", 0, mask=1 << tap_port)

    # writes that are clamped or read back as written
    time += 1
    case.write(time, global_address("PENDING_TIMEOUT"), 31000)
    check(global_address("PENDING_TIMEOUT"), 30000, "timeout_clamped", mask=0x7FFF)
    case.write(time, global_address("PENDING_TIMEOUT"), 40000)
    check(global_address("PENDING_TIMEOUT"), 30000, "timeout_clamped_wide", mask=0x7FFF)
    case.write(time, global_address("HOLD_TIME"), 500)
    check(global_address("HOLD_TIME"), 500, "hold_time_short", mask=0xFFFF)
    case.write(time, global_address("AGE_LIMIT"), 9)
    check(global_address("AGE_LIMIT"), 9, "age_limit_written", mask=0xF)
    case.write(time, global_address("AGE_PERIOD"), 0)
    check(global_address("AGE_PERIOD"), 0, "age_period_stopped", mask=0xFFFF)
    case.write(time, global_address("CONTROL"), 0)
    check(global_address("CONTROL"), 0, "scrubber_off", mask=0x3)
    case.write(time, global_address("CONTROL"), 2)
    check(global_address("CONTROL"), 2, "scrubber_on", mask=0x3)
    case.write(time, global_address("RESET"), 1 << (8 + tap_port))
    check(global_address("RESET"), 1 << (8 + tap_port), "reset_held", mask=0xFFFF)
    case.write(time, global_address("RESET"), 0)
    check(global_address("RESET"), 0, "reset_cleared", mask=0xFFFF)

    # a weight outside the allowed set leaves the weight and takes the enable
    config = register_address("analyzer", "CONFIG", case.analyzers - 1)
    case.write(time, config, 0x50)
    check(config, 0x10, "config_bad_weight", mask=0xF1)
    case.write(time, config, 0x31)
    check(config, 0x31, "config_weight_3", mask=0xF1)

    # read-only and unmapped addresses
    case.write(time, global_address("ID"), 0x12345678)
    check(global_address("ID"), 0x4E504231, "id_kept")
    case.write(time, 0x0600, 0xFFFFFFFF)
    unmapped = [0x000D, 0x00FF, 0x0109, 0x0100 + 16 * case.analyzers, 0x0208, 0x0300 + 16 * case.taps, 0x0308,
                0x0410, 0x0508, 0x0600, 0xFFFF]
    for number, address in enumerate(unmapped):
        check(address, 0, f"unmapped_{number}")

    # interrupts from a falling phy_int_n and a link change, each enabled and cleared
    time += 1
    irq_status = global_address("IRQ_STATUS")
    irq_enable = global_address("IRQ_ENABLE")
    case.write(time, irq_status, 0xF)
    check(irq_status, 0, "irq_clear", mask=0xF)
    case.write(time, irq_enable, 0x1)
    check(irq_enable, 0x1, "irq_enable_written", mask=0xF)
    case.sample(time, "irq_idle", "host_irq_n", 1, mask=1)
    case.interrupt(time, 3, 0)
    check(irq_status, 0x1, "irq_interrupt", mask=0xF)
    case.sample(time, "irq_asserted", "host_irq_n", 0, mask=1)
    case.write(time, irq_status, 0x1)
    check(irq_status, 0, "irq_cleared_while_low", mask=0xF)
    case.sample(time, "irq_released", "host_irq_n", 1, mask=1)
    case.interrupt(time, 3, 1)
    check(irq_status, 0, "irq_rising_ignored", mask=0xF)

    time = 200 * US
    case.write(time, irq_enable, 0)
    case.command(time, f"L {time} {tap_port} 0")
    time += 30 * US
    check(irq_status, 0x1, "irq_link_down", mask=0xF)
    check(global_address("STATUS"), 0, "status_link_down", mask=1 << (16 + tap_port))
    case.sample(time, "irq_masked", "host_irq_n", 1, mask=1)
    case.sample(time, "tap_led_dark", "port_led_n", 1 << tap_port, mask=1 << tap_port)
    case.write(time, irq_enable, 0x1)
    case.sample(time, "irq_enabled_late", "host_irq_n", 0, mask=1)
    case.write(time, irq_status, 0x1)
    case.sample(time, "irq_cleared", "host_irq_n", 1, mask=1)
    case.command(time, f"L {time} {tap_port} 1")
    time += 30 * US
    check(irq_status, 0x1, "irq_link_up", mask=0xF)
    check(global_address("STATUS"), 1 << (16 + tap_port), "status_link_up", mask=1 << (16 + tap_port))

    # traffic once the registers are back at their defaults
    case.write(time, global_address("HOLD_TIME"), 2000)
    case.write(time, global_address("AGE_LIMIT"), 4)
    case.write(time, global_address("AGE_PERIOD"), 60)
    every = flows(case, 8)
    for tap in range(case.taps):
        for number, flow in enumerate(every):
            case.frame(tap, flow_frame(case, flow, 70 + number), time + 20 * US + number * 3 * US)
    case.finish()


def status_leds(case):
    case.start()
    # PLLs locked and core running, analyzers live, no table full, no parity
    # error or pending overflow
    case.sample(100 * US, "status_leds_running", "status_led_n", 0xC, mask=0xF)
    case.read(100 * US, global_address("IRQ_STATUS"), label="no_irq_causes", value=0, mask=0xE)
    case.sample(300 * US, "status_leds_later", "status_led_n", 0xC, mask=0xF)
    for tap in range(case.taps):
        case.frame(tap, flow_frame(case, flows(case, 3)[tap % 3], 64), 150 * US)
    case.finish()


def parser_edges(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    people = [subscriber(900 + number) for number in range(case.analyzers)]
    time = attach(case, 0, 5 * US, people, modify=False) + 20 * US
    last = case.taps - 1

    def send(frame, tap=None):
        nonlocal time
        ident = case.frame(last if tap is None else tap, frame, time)
        time += 3 * US
        return ident

    # a third tag is taken as the EtherType, and an IPv4 header of four words is
    # not IP, so both go by the MAC hash
    send(tagged(case, 90, ((0x88A8, 10), (0x8100, 20), (0x8100, 30))))
    send(tagged(case, 96, ((0x8100, 21), (0x88A8, 31))))
    short = bytearray(udp_frame(case, "192.168.201.1", "172.20.0.2", 5000, 5001, 80))
    short[14] = 0x44
    send(bytes(short))

    # IPv4 options and IPv6 extension headers in front of G-PDUs of bound keys
    for number, s in enumerate(people):
        serial = case.next_serial()
        inner = bytes([0x45, 0, 0, 40]) + serial.to_bytes(4, "big") + bytes(32)
        packet = build.udp(build.gtpu(s["s1u_teid"], inner), 2152, 2152)
        send(build.ethernet(ipv4_header(packet, s["enb"], SGW_U, words=6 + number % 3), 0x0800), tap=number % case.taps)
    hop_by_hop = bytes([17, 0, 1, 4, 0, 0, 0, 0])
    serial = case.next_serial()
    packet = build.udp(build.gtpu(people[0]["s1u_teid"], serial.to_bytes(4, "big") + bytes(36)), 2152, 2152)
    send(build.ethernet(build.ipv6(hop_by_hop + packet, "2001:db8:3::7", "2001:db8:2::1", next_header=0), 0x86DD))

    # GTP-U headers that are not G-PDUs (version 2, PT clear, echo request, error
    # indication, a header cut by the IP length) and a reserved key address
    bound = people[0]["s1u_teid"]
    send(gtpu_raw(case, 0x50, 255, bound))
    send(gtpu_raw(case, 0x20, 255, bound))
    send(gtpu_raw(case, 0x32, 1, 0))
    send(gtpu_raw(case, 0x30, 26, bound))
    send(gtpu_raw(case, 0x30, 255, bound, total=20 + 8 + 4))
    send(gtpu_raw(case, 0x30, 255, 0x1234, destination="240.0.0.5"))
    send(gtpu_raw(case, 0x30, 255, 0x1235, destination="224.0.0.9"))

    # GTP on port 2123 that is not GTPv2-C, a GTPv2-C header cut by the IP
    # length, and a message from port 2123 to another port
    serial = case.next_serial()
    version_one = struct.pack(">BBHIHBB", 0x32, 16, 8, 0x777, serial & 0xFFFF, 0, 0) + bytes(20)
    send(build.ethernet(build.ipv4(build.udp(version_one, 2123, 2123), "10.0.9.1", SGW_C), 0x0800))
    serial = case.next_serial()
    cut = build.gtpc(34, people[1]["sgw_teid"], 0x7000 + serial, build.cause(16))
    send(build.sized(build.ethernet(ipv4_header(build.udp(cut, 2123, 2123), people[1]["mme"], SGW_C,
                                                total=20 + 8 + 6), 0x0800), 80))
    serial = case.next_serial()
    reply = build.gtpc(35, people[1]["mme_teid"], 0x7100 + serial, build.cause(16))
    send(build.ethernet(build.ipv4(build.udp(reply, 2123, 33000), SGW_C, people[1]["mme"]), 0x0800))

    # control messages with more than four F-TEIDs, a multicast sender, a short
    # IMSI, and a create session response that is not accepted
    crowded = subscriber(950)
    elements = [build.imsi(crowded["imsi"]), build.fteid(crowded["mme_teid"], crowded["mme"], interface=10),
                build.fteid(crowded["pgw_teid"], "10.4.0.1", interface=7, instance=1)]
    elements += [build.bearer_context(build.ebi(5 + number),
                                      build.fteid(crowded["s1u_teid"] + number, SGW_U, interface=1))
                 for number in range(3)]
    send(build.gtpc_frame(crowded["mme"], SGW_C, 32, 0, crowded["sequence"], *elements), tap=0)
    multicast = subscriber(951)
    send(build.gtpc_frame(multicast["mme"], SGW_C, 32, 0, multicast["sequence"], build.imsi(multicast["imsi"]),
                          build.fteid(multicast["mme_teid"], "224.1.2.3", interface=10),
                          build.bearer_context(build.ebi(5))), tap=0)
    short_imsi = subscriber(952)
    send(build.gtpc_frame(short_imsi["mme"], SGW_C, 32, 0, short_imsi["sequence"], build.imsi("00101"),
                          build.fteid(short_imsi["mme_teid"], short_imsi["mme"], interface=10),
                          build.bearer_context(build.ebi(5))), tap=0)
    send(create_response(short_imsi), tap=0)
    refused = subscriber(953)
    send(create_request(refused), tap=0)
    send(build.gtpc_frame(SGW_C, refused["mme"], 33, refused["mme_teid"], refused["sequence"], build.cause(64)),
         tap=0)
    time += 20 * US

    # user frames of every key above, where the refused one waits for its timeout
    for s in people + [short_imsi, refused]:
        send(uplink(case, s, 100), tap=1 % case.taps)
    for number in range(3):
        send(gpdu_of(case, crowded["mme"], SGW_U, crowded["s1u_teid"] + number), tap=1 % case.taps)
    case.require.append("nonzero:lane:FTEID_OVERFLOW")
    case.require.append("path:timeout")
    # the refused key's frame leaves at its timeout, after the traffic has ended
    case.finish(quiet_us=150, limit_us=3000)


def gpdu_of(case, source, destination, teid):
    serial = case.next_serial()
    inner = bytes([0x45, 0, 0, 40]) + serial.to_bytes(4, "big") + bytes(32)
    return build.sized(build.gtpu_frame(source, destination, teid, payload=inner), 100)


def placed_attach(case, keys, first, time):
    """Create session exchanges that bind each named user key; returns the subscribers and the end time."""
    people = {name: subscriber(first + number) for number, name in enumerate(keys)}
    for name, (address, teid) in keys.items():
        s = people[name]
        case.frame(0, create_request(s), time)
        case.frame(0, placed_response(s, address, teid), time + 4 * US)
        time += 12 * US
    return people, time


def placed_uplink(case, people, keys, name, length, time):
    address, teid = keys[name]
    return case.frame(1 % case.taps, gpdu(case, people[name]["enb"], address, teid, length), time)


def bucket_overflow(case):
    case.start()
    # buckets the scrubber reaches only after the end of the run
    primary, crowded, spare = 200000, 200200, 210000
    full = [200100, 200300, 200400]
    keys = {}

    def place(name, bucket, alternate):
        keys[name] = placed_key(bucket, alternate, len(keys) + 1)

    # residents whose alternates are full, so that they cannot move
    for number, bucket in enumerate(full):
        for slot in range(2):
            place(f"fill{number}{slot}", bucket, spare + 2 * number + slot)
    place("stay0", crowded, full[1])
    place("stay1", crowded, full[2])
    place("mover", primary, spare + 8)
    place("blocked", primary, full[0])
    # a new key relocates the mover, and the next one needs two relocations
    place("relocating", primary, crowded)
    place("stashed", primary, crowded)
    # relocation out of the alternate bucket, since both residents of the
    # primary are stuck and one of the alternate's can move
    place("stuck0", 201000, full[0])
    place("stuck1", 201000, full[1])
    place("loose", 202000, spare + 10)
    place("loose_mate", 202000, full[2])
    place("far", 201000, 202000)
    # a third key of a full primary bucket goes to its alternate
    place("home0", 203000, full[2])
    place("home1", 203000, full[2] + 1)
    place("visitor", 203000, spare + 12)

    people, time = placed_attach(case, keys, 1100, 5 * US)
    case.read(time + 10 * US, register_address("table", "RELOCATIONS"), label="relocations", value=4)
    case.read(time + 10 * US, register_address("table", "STASH"), label="stash_used", value=0)

    # every key twice, from primaries and alternates; stash_return covers the stash
    time += 30 * US
    for round_number in range(2):
        for name in keys:
            placed_uplink(case, people, keys, name, 90 + round_number, time)
            time += 2 * US
    case.require.append("nonzero:table:RELOCATIONS")
    case.require.append("nonzero:table:ALTERNATE_READS")
    case.finish()


def overflow_count(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    # two residents fill the primary bucket, and three more keys of it go to
    # their alternate buckets, which takes its overflow count through 1, 2 and 3
    primary = 204000
    keys = {}
    for number, (name, alternate) in enumerate((("home0", 200100), ("home1", 200101), ("away1", 205001),
                                                 ("away2", 205002), ("away3", 205003))):
        keys[name] = placed_key(primary, alternate, number + 1)
    people, time = placed_attach(case, keys, 1300, 5 * US)
    time += 20 * US
    for round_number in range(3):
        for name in keys:
            placed_uplink(case, people, keys, name, 90 + round_number, time)
            time += 2 * US
        time += 10 * US
    case.read(time + 10 * US, register_address("table", "ALTERNATE_READS"), label="alternate_reads", value=11)
    case.finish(limit_us=3000)


def register_flush(case):
    case.start()
    people = [subscriber(1400 + number) for number in range(case.analyzers)]
    waiting = [subscriber(1450 + number) for number in range(case.analyzers)]
    time = attach(case, 0, 5 * US, people, modify=False) + 20 * US
    for number, s in enumerate(people):
        case.frame(number % case.taps, uplink(case, s, 100), time + number * 2 * US)
    # keys never bound wait in their queues until the flush times them out
    time += 20 * US
    for number, s in enumerate(waiting):
        for round_number in range(2):
            case.frame(1 % case.taps, uplink(case, s, 110 + round_number), time)
            time += 2 * US

    # the table flush is cut short by the testbench (fast flush), so only the
    # queue walk of the pending manager takes its full time
    time += 20 * US
    control = global_address("CONTROL")
    case.write(time, control, 0x3)
    case.poll(time, control, 0x1, 0, 3000)
    case.read(time, control, label="flush_done", value=0x2, mask=0x3)
    for number in range(case.analyzers):
        case.read(time, register_address("analyzer", "SESSIONS", number), label=f"sessions_flushed_{number}", value=0)
        case.read(time, register_address("analyzer", "VIRTUAL_LOAD", number), label=f"load_flushed_{number}",
                  value=0)
    case.poll(time, register_address("pending", "QUEUES"), 0xFFFFFFFF, 0, 1000)
    time += 100 * US

    # flow-hash traffic only from here, which a flush leaves alone
    every = flows(case, 10)
    for tap in range(case.taps):
        for number, flow in enumerate(every):
            case.frame(tap, flow_frame(case, flow, 64 + 10 * number), time + number * 3 * US)
    case.require.append("path:timeout")
    case.finish(limit_us=5000)


def rx_overrun(case):
    case.start()
    every = flows(case, 6)
    time = 20 * US
    cut_tap, port = 1 % case.taps, case.tap_ports[1 % case.taps]

    # a stall of 1.8 us is absorbed by the 256-byte receive FIFO
    case.frame(0, flow_frame(case, every[0], 1514), time)
    case.stall(time + 2 * US, 0, 1800)
    case.frame(0, flow_frame(case, every[1], 200))

    # a stall of 5 us cuts the frame on the line, which ends as overrun, and
    # the frame after it, which starts once the stall is over, is whole
    time += 40 * US
    case.frame(cut_tap, flow_frame(case, every[2], 1514), time, status="overrun")
    case.stall(time + 2 * US, cut_tap, 5000)
    case.frame(cut_tap, flow_frame(case, every[3], 300))
    case.frame(cut_tap, flow_frame(case, every[4], 64))
    time += 40 * US
    case.read(time, register_address("port", "RX_OVERRUNS", port), label="rx_overruns", value=1)
    case.read(time, register_address("lane", "BAD", cut_tap), label="lane_bad", value=1)
    case.read(time, register_address("port", "RX_FRAMES", port), label="rx_frames", value=2)
    case.finish()


def hold_sram(case, people, time, hold_us, length):
    """Hold the SRAM domain in reset while every tap sends frames of its own key, so the lane buffers fill."""
    reset = register_address("global", "RESET")
    case.write(time + 5 * US, reset, 0x2)
    case.write(time + (5 + hold_us) * US, reset, 0x0)
    for tap in range(case.taps):
        start = time
        while start < time + hold_us * US:
            case.frame(tap, uplink(case, people[tap % len(people)], length), start)
            start = case.free_at[case.tap_ports[tap]]


def traffic_after(case, people, time):
    every = flows(case, 4)
    for tap in range(case.taps):
        for number, s in enumerate(people):
            case.frame(tap, uplink(case, s, 100 + number), time + number * 3 * US)
            case.frame(tap, flow_frame(case, every[number % 4], 70 + number), time + number * 3 * US + US)


def lane_buffer_full(case):
    case.start()
    people = [subscriber(1500 + number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    case.full_drops = True
    # lookups stop while the SRAM domain is held. Five maximum frames fill a
    # lane's 8 KB, so the sixth finds no room part way through. Each tap has
    # its own key, since frames held this long keep no order across taps
    hold_sram(case, people, time, 90, 1514)
    traffic_after(case, people, time + 200 * US)
    case.require.append("nonzero:lane:FULL")
    case.finish()


def sram_hold_twice(case):
    case.start()
    people = [subscriber(1550 + number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    case.full_drops = True
    hold_sram(case, people, time, 35, 64)
    hold_sram(case, people, time + 200 * US, 35, 64)
    traffic_after(case, people, time + 400 * US)
    case.finish()


def no_analyzer(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 200)
    people = [subscriber(1600 + number) for number in range(case.analyzers)]
    newcomer = subscriber(1650)
    time = attach(case, 0, 5 * US, people, modify=False) + 20 * US
    every = flows(case, 4)

    def traffic(start, round_number):
        for number, s in enumerate(people):
            case.frame(number % case.taps, uplink(case, s, 100 + round_number), start + number * 2 * US)
            case.frame(number % case.taps, flow_frame(case, every[number % 4], 80 + 10 * round_number + number),
                       start + number * 2 * US + US)

    # every analyzer lost, so frames are discarded and a new subscriber finds no analyzer
    traffic(time, 0)
    loss = time + 30 * US
    for analyzer in range(case.analyzers):
        case.link(loss, analyzer, False)
    traffic(loss + 40 * US, 1)
    case.frame(0, create_request(newcomer), loss + 60 * US)
    case.frame(0, create_response(newcomer), loss + 65 * US)
    case.frame(1 % case.taps, uplink(case, newcomer, 120), loss + 80 * US)
    case.read(loss + 100 * US, register_address("analyzer", "STATE", 0), label="state_lost", value=0x0, mask=0xF)

    # one analyzer back, in service after its hold time, takes every session
    back = loss + 150 * US
    case.link(back, 0, True)
    case.read(back + 100 * US, register_address("analyzer", "STATE", 0), label="state_held", value=0x5, mask=0xF)
    case.read(back + 1100 * US, register_address("analyzer", "STATE", 0), label="state_back", value=0xB,
              mask=0xF)
    traffic(back + 1120 * US, 2)
    case.frame(1 % case.taps, uplink(case, newcomer, 121), back + 1150 * US)
    case.require.append("nonzero:table:NO_ANALYZER")
    # the newcomer's last frame leaves at its timeout, after the traffic has ended
    case.finish(quiet_us=300)


def response_elements(s, bearers=None):
    first = [build.cause(16), build.fteid(s["sgw_teid"], SGW_C, interface=11),
             build.fteid(s["pgw_teid"], PGW_C, interface=7, instance=1)]
    if bearers is None:
        bearers = [build.bearer_context(build.ebi(5), build.fteid(s["s1u_teid"], SGW_U, interface=1))]
    return first, bearers


def response_frame(s, body, gtp_length=None, ip_total=None):
    """A create session response over the given elements, with its GTP length or IP length cut short."""
    message = bytearray(build.gtpc(33, s["mme_teid"], s["sequence"], *body))
    if gtp_length is not None:
        message[2:4] = gtp_length.to_bytes(2, "big")
    frame = bytearray(build.ethernet(build.ipv4(build.udp(bytes(message), 2123, 2123), SGW_C, s["mme"]), 0x0800))
    if ip_total is not None:
        frame[16:18] = ip_total.to_bytes(2, "big")
    return bytes(frame)


def gtpc_truncated(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    people = {name: subscriber(1700 + number) for number, name in
              enumerate(("short_length", "broken_bearer", "broken_last", "cut_bearer", "plain"))}
    time = 5 * US
    for name, s in people.items():
        case.frame(0, create_request(s), time)
        first, bearers = response_elements(s)
        if name == "short_length":
            # the GTP length ends after the control F-TEIDs, so the bearer context is not read
            body = first + bearers
            response = response_frame(s, body, gtp_length=8 + sum(len(element) for element in first))
        elif name == "broken_bearer":
            # an element that overruns its bearer context ends that context only
            broken = bytearray(build.ebi(7))
            broken[1:3] = (40).to_bytes(2, "big")
            bearers = [build.bearer_context(build.ebi(5), bytes(broken)),
                       build.bearer_context(build.ebi(6), build.fteid(s["s1u_teid"], SGW_U, interface=1))]
            response = response_frame(s, first + bearers)
        elif name == "broken_last":
            # a last element that overruns the message leaves the ones before it
            broken = bytearray(build.element(3, bytes(4)))
            broken[1:3] = (200).to_bytes(2, "big")
            response = response_frame(s, first + bearers + [bytes(broken)])
        elif name == "cut_bearer":
            # the IP length ends inside the bearer context, whose F-TEID is then lost
            body = first + bearers
            header = 20 + 8 + 12
            response = response_frame(s, body, ip_total=header + sum(len(element) for element in first) + 10)
        else:
            response = response_frame(s, first + bearers)
        case.frame(0, response, time + 4 * US)
        time += 12 * US

    # user frames of every key, where an unbound one waits for its timeout
    time += 20 * US
    for round_number in range(2):
        for number, s in enumerate(people.values()):
            case.frame(1 % case.taps, uplink(case, s, 100 + round_number), time)
            time += 2 * US
    case.require.append("path:timeout")
    case.finish(quiet_us=200)


def scrubber_return(case):
    case.start()
    # the scrubber reads bucket b at b/262,144 of the second after reset, so the
    # visitor's alternate bucket is reached some 600 us into the run
    primary, back = 200000, 160
    keys = {}
    for number, (name, alternate) in enumerate((("home0", 200100), ("home1", 200101), ("visitor", back))):
        keys[name] = placed_key(primary, alternate, number + 1)
    people, time = placed_attach(case, keys, 1200, 5 * US)
    time += 20 * US
    for name in keys:
        placed_uplink(case, people, keys, name, 90, time)
        time += 2 * US

    # home1's session is deleted, so its slot is free before the scrubber
    # reaches the visitor, which then returns to its primary bucket
    s = people["home1"]
    case.frame(0, message(s, 36, True, build.ebi(5), sequence=3), time)
    case.frame(0, message(s, 37, False, build.cause(16), sequence=3), time + 5 * US)
    alternate_reads = register_address("table", "ALTERNATE_READS")
    case.read(time + 20 * US, alternate_reads, label="alternate_reads_before", value=1)
    visit = back * 1000000 // (BUCKET_MASK + 1) * US
    assert time + 40 * US < visit - 100 * US
    time = visit + 60 * US
    for round_number in range(2):
        placed_uplink(case, people, keys, "visitor", 100 + round_number, time)
        time += 2 * US
    case.read(time + 10 * US, alternate_reads, label="alternate_reads_after", value=1)
    case.finish()


COVERAGE_CASES = {
    "mdio_frames": mdio_frames,
    "mdio_timing": mdio_timing,
    "host_registers": host_registers,
    "status_leds": status_leds,
    "parser_edges": parser_edges,
    "bucket_overflow": bucket_overflow,
    "scrubber_return": scrubber_return,
    "overflow_count": overflow_count,
    "register_flush": register_flush,
    "rx_overrun": rx_overrun,
    "lane_buffer_full": lane_buffer_full,
    "sram_hold_twice": sram_hold_twice,
    "no_analyzer": no_analyzer,
    "gtpc_truncated": gtpc_truncated,
}
