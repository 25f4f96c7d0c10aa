import builders as b

MME = b.ip4("10.2.0.1")
SGW = b.ip4("10.2.0.2")
PGW = b.ip4("10.2.0.3")
ENB = b.ip4("10.4.0.1")
SGW_USER = b.ip4("10.5.0.2")
PGW_USER = b.ip4("10.5.0.3")


def fteid(key, interface=10, instance=0):
    return b.fteid_element(key[1], key[0], interface=interface, instance=instance)


def bearer(ebi, *keys):
    return b.bearer_context_element(b.ebi_element(ebi), *(fteid(key, interface=1) for key in keys))


def create_request(sequence, sender=None, bearers=(), imsi=None, node=SGW, teid=0, source=MME, extra=()):
    elements = []
    if imsi:
        elements.append(b.imsi_element(imsi))
    if sender is not None:
        elements.append(fteid(sender))
    elements += list(extra)
    elements += [bearer(ebi, *keys) for ebi, *keys in bearers]
    return b.control_frame(source, node, b.CREATE_SESSION_REQUEST, teid, sequence, elements)


def create_response(sequence, teid, sender=None, bearers=(), cause=16, node=MME, source=SGW):
    elements = [b.cause_element(cause)]
    if sender is not None:
        elements.append(fteid(sender, interface=11))
    elements += [bearer(ebi, *keys) for ebi, *keys in bearers]
    return b.control_frame(source, node, b.CREATE_SESSION_RESPONSE, teid, sequence, elements)


def message(kind, sequence, teid, node, source, elements=()):
    return b.control_frame(source, node, kind, teid, sequence, list(elements))


def delete_request(sequence, teid, ebi, node=SGW, source=MME):
    return b.control_frame(source, node, b.DELETE_SESSION_REQUEST, teid, sequence, [b.ebi_element(ebi)])


def delete_response(sequence, teid, cause=16, node=MME, source=SGW):
    return b.control_frame(source, node, b.DELETE_SESSION_RESPONSE, teid, sequence, [b.cause_element(cause)])


def sender_only(key, sequence=1, node=SGW):
    """A create session request that opens a session and binds exactly one key."""
    return create_request(sequence, sender=key, node=node)


def user(key, length=64, source="10.200.0.1", message=b.G_PDU):
    return b.user_frame(key[0], key[1], source=source, length=length, message=message)


class Subscriber:
    """One subscriber on S11 and S1-U, with the TEIDs numbered from ``number``."""

    def __init__(self, number, imsi=None):
        self.number = number
        self.imsi = imsi or f"00101{number:010d}"
        self.mme_control = (MME, 0x100000 + number)
        self.sgw_control = (SGW, 0x200000 + number)
        self.sgw_user = (SGW_USER, 0x300000 + number)
        self.enb_user = (ENB, 0x400000 + number)
        self.sequence = 16 * number

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    def create(self, ebi=5):
        return create_request(self.next_sequence(), self.mme_control, [(ebi, self.sgw_user)], imsi=self.imsi)

    def created(self, ebi=5, cause=16):
        return create_response(self.sequence, self.mme_control[1], self.sgw_control, [(ebi, self.sgw_user)],
                               cause=cause)

    def uplink(self, length=64):
        return user(self.sgw_user, length)

    def downlink(self, length=64):
        return user(self.enb_user, length)
