from cases import PGW_C, PGW_U, SGW_C, SGW_U, create_request, create_response, flow_frame, flows, subscriber, \
    uplink
from cases_review import last_byte
from stimulus import global_address, register_address
from npbmodel import build  # noqa: E402

US = 1000

# a write of RESET[0] puts the core in reset 2.61 us after the host starts it
SPI_WRITE_NS = 2610

# core resets, then board resets, each timed from the last byte of the message
# that it interrupts. The fourth F-TEID is bound for only eight clocks, from
# about 1,330 to 1,400 ns after that byte, so the resets are swept across it in
# steps of 30 ns
BIND_RESETS = [(kind, offset) for kind in ("core", "board") for offset in range(1255, 1470, 30)]


def four_fteid_request(s):
    return build.gtpc_frame(s["mme"], SGW_C, 32, 0, s["sequence"], build.imsi(s["imsi"]),
                            build.fteid(s["mme_teid"], s["mme"], interface=10),
                            build.fteid(s["pgw_teid"], PGW_C, interface=7, instance=1),
                            build.bearer_context(build.ebi(5),
                                                 build.fteid(s["s1u_teid"], SGW_U, interface=1),
                                                 build.fteid(s["s5u_teid"], PGW_U, interface=5, instance=2)))


def reset_during_bind(case):
    case.start()
    inserts = register_address("table", "INSERTS")
    lookups = register_address("table", "LOOKUPS")
    allocated = register_address("table", "SESSIONS_ALLOCATED")
    time = 20 * US
    boards = 0
    for number, (kind, offset) in enumerate(BIND_RESETS):
        interrupted = subscriber(900 + number)
        reset = last_byte(case, case.frame(0, four_fteid_request(interrupted), time)) + offset
        if kind == "core":
            case.mark(reset - SPI_WRITE_NS, "core")
            case.write(reset - SPI_WRITE_NS, global_address("RESET"), 0x1)
        else:
            case.mark(reset, "core")
            case.board_reset(reset, 0)
            case.board_reset(reset + 5 * US, 1)
            boards += 1
        case.wait_release(reset + 6 * US, "core")
        case.poll(reset + 10 * US, global_address("CONTROL"), 1, 0, 1000)

        # one exchange after the flush, read between request and response
        s = subscriber(1000 + number)
        start = reset + 30 * US
        mine = [case.frame(0, create_request(s), start)]
        case.read(start + 6 * US, inserts, label=f"inserts_{number}", value=3)
        case.read(start + 6 * US, lookups, label=f"lookups_{number}", value=5)
        mine.append(case.frame(0, create_response(s), start + 15 * US))
        case.read(start + 25 * US, allocated, label=f"allocated_{number}", value=1)
        time = start + 40 * US

    # the checker applies this to the last segment only
    case.require.append("same:" + ",".join(mine))

    case.allow_loss("core", 40 * US, 5 * US)
    case.allow_cut("core", 2 * US)
    if boards:
        case.allow_loss("base", 40 * US, 20 * US)
        case.allow_cut("base", 2 * US)
        case.allow_truncated = "base"
    case.meta_resets = {"core": len(BIND_RESETS), **({"base": boards} if boards else {})}
    case.finish()


def link_loss_after_flush(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 40)

    # queues that time out and drain to their reserved sessions, with the
    # board reset in the middle of the drains
    people = [subscriber(1100 + number) for number in range(32)]
    for number, s in enumerate(people):
        case.frame(number % case.taps, uplink(case, s, 500), 30 * US + number * 300)
        case.frame(number % case.taps, uplink(case, s, 500))
    reset = case.last_time() + 2 * US
    case.mark(reset, "core")
    case.board_reset(reset, 0)
    case.board_reset(reset + 5 * US, 1)
    case.wait_release(reset + 6 * US, "core")
    case.poll(reset + 10 * US, global_address("CONTROL"), 1, 0, 1000)

    loss = reset + 100 * US
    case.link(loss, 0, False)
    moved = loss + 1000 * US
    case.read(moved, register_address("table", "REBIND_MOVES"), label="rebind_moves", value=0)
    case.read(moved, register_address("table", "SESSIONS_ALLOCATED"), label="allocated", value=0)
    for analyzer in range(case.analyzers):
        case.read(moved, register_address("analyzer", "SESSIONS", analyzer), label=f"sessions_{analyzer}", value=0)
    # a frame after the loss, so that the model runs past the link filter
    case.frame(1, flow_frame(case, flows(case, 1)[0], 64), moved + 20 * US)

    # records still in the log at the reset are lost with it
    case.allow_loss("core", 200 * US, 5 * US)
    case.allow_cut("core", 2 * US)
    case.allow_loss("base", 200 * US, 20 * US)
    case.allow_cut("base", 2 * US)
    case.allow_truncated = "base"
    case.meta_resets = {"core": 1, "base": 1}
    case.finish()


def random_sram_power_up(case):
    # the real flush, because the fast one clears the table before the scrubber's first read
    case.fast_flush = False
    case.before.append(f"SRAM 0 {case.seed}")
    case.start(poll=False)
    parity = global_address("PARITY_ERRORS")
    status = global_address("IRQ_STATUS")
    for time in (100 * US, 4000 * US, 8100 * US):
        case.read(time, parity, label=f"parity_errors_{time // US}", value=0)
        case.read(time, status, label=f"irq_status_{time // US}", value=0, mask=0x4)
        case.sample(time, f"parity_led_{time // US}", "status_led_n", 0x8, mask=0x8)
    case.poll(8150 * US, global_address("CONTROL"), 1, 0, 1000)
    after = 8600 * US
    case.read(after, parity, label="parity_errors_after", value=0)
    case.read(after, status, label="irq_status_after", value=0, mask=0x4)
    case.sample(after, "parity_led_after", "status_led_n", 0x8, mask=0x8)
    case.finish()


RESET_CASES = {
    "reset_during_bind": reset_during_bind,
    "link_loss_after_flush": link_loss_after_flush,
    "random_sram_power_up": random_sram_power_up,
}
