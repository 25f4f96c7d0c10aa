from cases import flow_frame, flows
from stimulus import global_address, register_address

US = 1000

# MDIO register fields
MDIO_START = 1 << 31
MDIO_READ = 1 << 30
MDIO_RIGHT = 1 << 29
MDIO_FIELDS = 0x63FFFFFF

# clause 22 frame of 64 MDC cycles at no more than 2.5 MHz, and the SPI
# transfers around it
MDIO_FRAME_LIMIT_US = 60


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


STATUS_LED_MAP = ("status_led_n reads ~{heartbeat, every receive clock present, any domain in reset, every PLL "
                  "locked} instead of the interface's {IRQ_STATUS[2] or [3], IRQ_STATUS[1], an analyzer live, PLLs "
                  "locked and core out of reset}, so bit 2 is lit with no table full and bit 3 blinks")


# cases
def mdio_frames(case):
    case.start()
    address = global_address("MDIO")
    registers = {}
    time = 20 * US

    # a read on the left bus, busy while it runs; a second start is ignored
    word = mdio_word(0, phy_address(1), 2)
    case.write(time, address, word)
    case.read(time, address, label="mdio_busy", value=word, mask=0xE3FF0000)
    case.write(time, address, mdio_word(1, phy_address(6), 16, 0x1234))
    case.poll(time, address, MDIO_START, 0, MDIO_FRAME_LIMIT_US)
    case.expect_management(0, "R", phy_address(1), 2, phy_register(1, 2))
    case.read(time, address, label="mdio_first_read", value=(word & MDIO_FIELDS & ~0xFFFF) | phy_register(1, 2))

    # a write on the right bus, read back there; the same register on the left is untouched
    time += 100 * US
    management(case, time, 1, phy_address(6), 17, 0xA5C3, registers, label="mdio_right_write")
    management(case, time + 1, 1, phy_address(6), 17, registers=registers, label="mdio_right_read")
    management(case, time + 2, 0, phy_address(2), 17, registers=registers, label="mdio_left_read")

    # no PHY at address 31, so the pull-up answers; then a write of zeros and its read
    management(case, time + 3, 0, 31, 3, registers=registers, label="mdio_absent")
    management(case, time + 4, 0, phy_address(0), 0, 0x0000, registers, label="mdio_zero_write")
    management(case, time + 5, 0, phy_address(0), 0, registers=registers, label="mdio_zero_read")
    management(case, time + 6, 1, phy_address(7), 31, registers=registers, label="mdio_last_register")

    # traffic on every tap while the frames run
    every = flows(case, 12)
    for tap in range(case.taps):
        start = 30 * US + tap * 500
        for number, flow in enumerate(every):
            case.frame(tap, flow_frame(case, flow, 64 + 40 * number), start + number * 20 * US)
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

    # interrupts: a falling phy_int_n, then a link change, each enabled and cleared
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
    case.xfail = STATUS_LED_MAP
    case.start()
    # PLLs locked and core running, analyzers live, no table full, no parity
    # error or pending overflow
    case.sample(100 * US, "status_leds_running", "status_led_n", 0xC, mask=0xF)
    case.read(100 * US, global_address("IRQ_STATUS"), label="no_irq_causes", value=0, mask=0xE)
    case.sample(300 * US, "status_leds_later", "status_led_n", 0xC, mask=0xF)
    for tap in range(case.taps):
        case.frame(tap, flow_frame(case, flows(case, 3)[tap % 3], 64), 150 * US)
    case.finish()


COVERAGE_CASES = {
    "mdio_frames": mdio_frames,
    "host_registers": host_registers,
    "status_leds": status_leds,
}
