#!/usr/bin/env python3
import argparse
import random
import struct

BEAT = 32
ICREQ, TERM, CAPSULE, H2C = 0x00, 0x02, 0x04, 0x06
ERR_FRAMING, ERR_TYPE, ERR_HDGST, ERR_DATAL, ERR_DIGEST = 1, 2, 3, 6, 8


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def le32(value):
    return struct.pack("<I", value & 0xFFFFFFFF)


def common(pdu_type, flags, hlen, pdo, plen):
    return bytes([pdu_type, flags, hlen & 0xFF, pdo & 0xFF]) + le32(plen)


# PDU BUILDERS

def h2c_pdu(rng, hdgst, ddgst, length, pdo_pad=0, bad_hdgst=False, bad_ddgst=False,
            datal=None, hlen=24, pdo=None, plen=None):
    data = bytes(rng.getrandbits(8) for _ in range(length))
    if pdo is None:
        pdo = 24 + 4 * hdgst + pdo_pad
    if plen is None:
        plen = pdo + length + 4 * ddgst
    flags = hdgst | (ddgst << 1) | (rng.getrandbits(1) << 2)
    header = common(H2C, flags, hlen, pdo, plen)
    header += struct.pack("<HHII", rng.getrandbits(16), rng.getrandbits(16),
                          rng.getrandbits(32), length if datal is None else datal)
    header += bytes(4)
    pdu = bytearray(header)
    if hdgst:
        digest = crc32c(header) ^ (1 << rng.randrange(32) if bad_hdgst else 0)
        pdu += le32(digest)
    pdu += bytes(max(0, pdo - len(pdu)))
    pdu += data
    if ddgst:
        digest = crc32c(data) ^ (1 << rng.randrange(32) if bad_ddgst else 0)
        pdu += le32(digest)
    return bytes(pdu)


def capsule_pdu(rng, hdgst, bad_hdgst=False, plen=None, hlen=72):
    if plen is None:
        plen = 72 + 4 * hdgst
    header = common(CAPSULE, hdgst, hlen, 0, plen)
    header += bytes(rng.getrandbits(8) for _ in range(64))
    pdu = bytearray(header)
    if hdgst:
        pdu += le32(crc32c(header) ^ (1 << rng.randrange(32) if bad_hdgst else 0))
    pdu += bytes(rng.getrandbits(8) for _ in range(max(0, plen - len(pdu))))
    return bytes(pdu[:plen]) if plen < len(pdu) else bytes(pdu)


def icreq_pdu(rng, plen=128):
    header = common(ICREQ, 0, 128, 0, plen)
    return header + bytes(rng.getrandbits(8) for _ in range(plen - 8))


def term_pdu(rng, extra):
    plen = 24 + extra
    header = common(TERM, 0, 24, 0, plen)
    return header + bytes(rng.getrandbits(8) for _ in range(plen - 8))


# REFERENCE MODEL

class Model:
    def __init__(self):
        self.enables = [(0, 0)] * 256
        self.max_r2tl = 16
        self.events = []       # header events, capsules, errors and budget writes
        self.data = []         # (conn, [(bytes, hex, checked)], last flags) per data PDU
        self.verdicts = []

    def config(self, payload):
        for group in range(len(payload) // 8):
            chunk = payload[group * 8:group * 8 + 8]
            address = chunk[0] | (chunk[1] << 8)
            value = struct.unpack("<I", chunk[4:8])[0]
            if address <= 0xFF:
                self.enables[address] = ((value >> 4) & 1, (value >> 5) & 1)
                self.events.append(("B", address, value & 0xF))
            elif address == 0x100:
                self.max_r2tl = value & 0x3F

    def transfer(self, conn, payload):
        offset = 0
        total = len(payload)
        while offset < total:
            left = total - offset
            if left < 8:
                self.events.append(("P", conn, ERR_FRAMING))
                return
            pdu_type, flags, hlen, pdo = payload[offset:offset + 4]
            plen = struct.unpack("<I", payload[offset + 4:offset + 8])[0]
            hdgst, ddgst = flags & 1, (flags >> 1) & 1
            if pdu_type not in (ICREQ, TERM, CAPSULE, H2C):
                self.events.append(("P", conn, ERR_TYPE))
                return
            if pdu_type == H2C:
                bad = hlen != 24 or plen < 24 + 4 * hdgst or pdo < 24 + 4 * hdgst or pdo > plen
                hext = 24 + 4 * hdgst
            elif pdu_type == CAPSULE:
                bad = hlen != 72 or plen != 72 + 4 * hdgst
                hext = plen
            elif pdu_type == ICREQ:
                bad = hlen != 128 or plen < 128
                hext = 64
            else:
                bad = hlen != 24 or plen < 24
                hext = min(plen, 64)
            if bad and pdu_type == H2C:
                self.events.append(("H", conn, 0, 0, 0, 0, 0, 0, ERR_FRAMING))
                return
            if bad:
                self.events.append(("P", conn, ERR_FRAMING))
                return
            cut = offset + plen > total
            pdu = payload[offset:offset + plen]
            if pdu_type == H2C:
                if cut and left < hext:
                    self.events.append(("P", conn, ERR_FRAMING))
                    return
                fatal = self.h2c(conn, pdu, hdgst, ddgst, pdo, plen, cut)
                if cut and not fatal:
                    self.events.append(("P", conn, ERR_FRAMING))
                if cut or fatal:
                    return
            elif cut:
                self.events.append(("P", conn, ERR_FRAMING))
                return
            elif pdu_type == CAPSULE:
                enable = self.enables[conn][0]
                if hdgst != enable:
                    self.events.append(("P", conn, ERR_DIGEST))
                    return
                if hdgst and crc32c(pdu[:72]) != struct.unpack("<I", pdu[72:76])[0]:
                    self.events.append(("P", conn, ERR_HDGST))
                    return
                self.events.append(("C", 0, conn, pdu[8:72]))
            else:
                entry = pdu[:min(plen, 64)]
                entry += bytes(64 - len(entry))
                self.events.append(("C", 1, conn, entry))
            offset += plen

    def h2c(self, conn, pdu, hdgst, ddgst, pdo, plen, cut):
        cccid, ttag, datao, datal = struct.unpack("<HHII", pdu[8:20])
        last_pdu = (pdu[1] >> 2) & 1
        room = pdo + 4 * ddgst
        has_data = plen > room
        expected = (plen - room) & 0xFFFFFFFF
        if (hdgst, ddgst) != self.enables[conn]:
            err = ERR_DIGEST
        elif hdgst and crc32c(pdu[:24]) != struct.unpack("<I", pdu[24:28])[0]:
            err = ERR_HDGST
        elif datal == 0 or datal != expected:
            err = ERR_DATAL
        else:
            err = 0
        self.events.append(("H", conn, cccid, ttag, datao, datal, last_pdu, int(has_data), err))
        if has_data:
            data_end = plen - 4 * ddgst
            data = pdu[pdo:data_end]
            beats = []
            if len(data) == 0:
                beats.append((0, bytes(32), 0))
            for start in range(0, len(data), BEAT):
                chunk = data[start:start + BEAT]
                beats.append((len(chunk), chunk + bytes(BEAT - len(chunk)), 1))
            self.data.append((conn, beats))
            if cut:
                bad = 1
            elif ddgst:
                bad = int(crc32c(data) != struct.unpack("<I", pdu[data_end:data_end + 4])[0])
            else:
                bad = 0
            self.verdicts.append(bad)
        return err != 0


# SCENARIOS

def config_payload(rng, writes):
    payload = bytearray()
    for address, value in writes:
        payload += struct.pack("<HHI", address, 0, value)
    if rng.random() < 0.5:
        payload += bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 7)))
    return bytes(payload)


def mixed(rng, count):
    transfers = []
    conns = list(range(256))
    enables = {}
    writes = []
    for conn in rng.sample(conns, 24):
        value = rng.randint(1, 15) | (rng.getrandbits(2) << 4)
        enables[conn] = ((value >> 4) & 1, (value >> 5) & 1)
        writes.append((conn, value))
    writes.append((0x100, rng.randint(0, 63)))
    writes.append((0x1F0, 7))
    for start in range(0, len(writes), 8):
        transfers.append((rng.randrange(256), 1, config_payload(rng, writes[start:start + 8])))
    active = list(enables)
    for _ in range(count):
        if rng.random() < 0.05:
            conn = rng.choice(active)
            value = rng.randint(0, 15) | (rng.getrandbits(2) << 4)
            enables[conn] = ((value >> 4) & 1, (value >> 5) & 1)
            transfers.append((rng.randrange(256), 1, config_payload(rng, [(conn, value)])))
            continue
        conn = rng.choice(active) if rng.random() < 0.9 else rng.randrange(256)
        hdgst, ddgst = enables.get(conn, (0, 0))
        payload = bytearray()
        for _ in range(rng.choice([1, 1, 2, 3, 4, 6])):
            payload += random_pdu(rng, hdgst, ddgst)
        if rng.random() < 0.05:
            payload = payload[:rng.randrange(1, len(payload))]
        transfers.append((conn, 0, bytes(payload)))
    return transfers


def random_pdu(rng, hdgst, ddgst):
    pick = rng.random()
    if rng.random() < 0.04:
        hdgst ^= 1
    if rng.random() < 0.04:
        ddgst ^= 1
    if pick < 0.45:
        length = rng.choice([rng.randint(1, 40), rng.randint(1, 300), rng.randint(256, 1200)])
        kind = rng.random()
        if kind < 0.03:
            return h2c_pdu(rng, hdgst, ddgst, length, bad_hdgst=True)
        if kind < 0.06:
            return h2c_pdu(rng, hdgst, ddgst, length, bad_ddgst=True)
        if kind < 0.09:
            return h2c_pdu(rng, hdgst, ddgst, length, datal=length + rng.choice([-1, 1, 5]))
        if kind < 0.11:
            return h2c_pdu(rng, hdgst, ddgst, length, datal=0)
        if kind < 0.13:
            return h2c_pdu(rng, hdgst, ddgst, length, hlen=28)
        if kind < 0.15:
            return h2c_pdu(rng, hdgst, ddgst, length, pdo=20)
        if kind < 0.17:
            return h2c_pdu(rng, hdgst, ddgst, length, plen=20)
        if kind < 0.25:
            return h2c_pdu(rng, hdgst, ddgst, length, pdo_pad=rng.choice([4, 8, 36, 100]))
        return h2c_pdu(rng, hdgst, ddgst, length)
    if pick < 0.75:
        kind = rng.random()
        if kind < 0.04:
            return capsule_pdu(rng, hdgst, bad_hdgst=True)
        if kind < 0.06:
            return capsule_pdu(rng, hdgst, plen=80)
        if kind < 0.08:
            return capsule_pdu(rng, hdgst, hlen=64)
        return capsule_pdu(rng, hdgst)
    if pick < 0.85:
        return icreq_pdu(rng, rng.choice([128, 128, 160]))
    if pick < 0.97:
        return term_pdu(rng, rng.choice([0, 4, 40, 100]))
    return bytes([rng.choice([0x01, 0x05, 0x07, 0x40])]) + bytes(7) + bytes(rng.getrandbits(8) for _ in range(40))


def enable_all(rng, conns, hdgst, ddgst):
    writes = [(conn, 15 | (hdgst << 4) | (ddgst << 5)) for conn in conns]
    return [(0, 1, config_payload(rng, writes[start:start + 4])) for start in range(0, len(writes), 4)]


def rate_large(rng, count):
    conns = list(range(16))
    transfers = enable_all(rng, conns, 1, 1)
    for index in range(count):
        conn = conns[index % len(conns)]
        transfers.append((conn, 0, h2c_pdu(rng, 1, 1, 4096)))
    return transfers


def rate_packed(rng, count):
    conns = list(range(8))
    transfers = enable_all(rng, conns[:4], 1, 1) + enable_all(rng, conns[4:], 0, 0)
    for index in range(count):
        conn = conns[index % len(conns)]
        digests = 1 if conn < 4 else 0
        payload = bytearray()
        for _ in range(rng.randint(1, 5)):
            payload += h2c_pdu(rng, digests, digests, rng.randint(256, 700))
        transfers.append((conn, 0, bytes(payload)))
    return transfers


def rate_single(rng, count):
    conns = list(range(8))
    transfers = enable_all(rng, conns, 1, 1)
    for index in range(count):
        transfers.append((conns[index % len(conns)], 0, h2c_pdu(rng, 1, 1, 256)))
    return transfers


def engine_reset(rng, count):
    # The first transfer is cut by an engine reset after a few of its beats; the rest of it must
    # be dropped, and the engine starts again with its configuration cleared.
    payload = bytearray()
    while len(payload) < 200:
        payload += random_pdu(rng, 0, 0)
    cut_beats = rng.randint(1, (len(payload) + BEAT - 1) // BEAT - 1)
    return [("reset", cut_beats, bytes(payload))] + mixed(rng, count)


def capsules(rng, count):
    transfers = enable_all(rng, [3], 1, 0)
    payload = bytearray()
    for _ in range(count):
        payload += capsule_pdu(rng, 1)
    transfers.append((3, 0, bytes(payload)))
    return transfers


def capsules_packed(rng, count):
    conns = list(range(8))
    transfers = enable_all(rng, conns[:4], 1, 0) + enable_all(rng, conns[4:], 0, 0)
    left = count
    while left > 0:
        conn = rng.choice(conns)
        pieces = min(left, rng.randint(1, 8))
        payload = b"".join(capsule_pdu(rng, int(conn < 4)) for _ in range(pieces))
        transfers.append((conn, 0, payload))
        left -= pieces
    return transfers


def capsule_errors(rng, count):
    # Short transfers of capsules, many of them failing their header digest or digest flag, so
    # that a capsule starts while the error of the one ahead is still on offer.
    conns = list(range(4))
    transfers = enable_all(rng, conns[:2], 1, 0) + enable_all(rng, conns[2:], 0, 0)
    for _ in range(count):
        conn = rng.choice(conns)
        hdgst = int(conn < 2)
        payload = bytearray()
        for _ in range(rng.choice([1, 1, 2, 3])):
            pick = rng.random()
            if pick < 0.25:
                payload += capsule_pdu(rng, hdgst, bad_hdgst=hdgst == 1)
            elif pick < 0.4:
                payload += capsule_pdu(rng, hdgst ^ 1)
            elif pick < 0.5:
                payload += h2c_pdu(rng, hdgst, 0, rng.randint(1, 100))
            elif pick < 0.55:
                payload += term_pdu(rng, rng.choice([0, 40]))
            else:
                payload += capsule_pdu(rng, hdgst)
        transfers.append((conn, 0, bytes(payload)))
    return transfers


def cut_pdus(rng, count, padding):
    # H2CData PDUs whose transfer ends after a complete header, behind other PDUs that start
    # the transfer at any lane. Without padding the cut lies at the data offset or a few bytes
    # into the data, so the header ends in the last beat. With it the cut lies in the padding.
    digests = [(0, 0), (1, 0), (0, 1), (1, 1)]
    transfers = []
    for conn, (hdgst, ddgst) in enumerate(digests):
        transfers += enable_all(rng, [conn], hdgst, ddgst)
    for _ in range(count):
        conn = rng.randrange(len(digests))
        hdgst, ddgst = digests[conn]
        payload = bytearray()
        for _ in range(rng.choice([0, 0, 1, 2])):
            if rng.random() < 0.5:
                payload += h2c_pdu(rng, hdgst, ddgst, rng.randint(1, 80))
            else:
                payload += capsule_pdu(rng, hdgst)
        length = rng.randint(1, 200)
        pad = rng.choice([4, 12, 40, 100]) if padding else 0
        pdu = h2c_pdu(rng, hdgst, ddgst, length, pdo_pad=pad)
        pdo = pdu[3]
        if padding:
            keep = rng.randint(pdo - pad, pdo - 1)
        elif rng.random() < 0.7:
            keep = pdo
        else:
            keep = pdo + rng.randint(1, min(length, 8))
        payload += pdu[:keep]
        transfers.append((conn, 0, bytes(payload)))
        transfers.append((conn, 0, h2c_pdu(rng, hdgst, ddgst, rng.randint(1, 100))))
    return transfers


def cut_offset(rng, count):
    return cut_pdus(rng, count, False)


def cut_padding(rng, count):
    return cut_pdus(rng, count, True)


def config_capsule(rng, count):
    # Each configuration transfer ends with a CONN_CTRL write that flips the header digest
    # enable of the connection whose capsule follows at once, so the capsule header waits in
    # the header register while that write is done.
    conns = list(range(4))
    enables = {conn: 0 for conn in conns}
    transfers = enable_all(rng, conns, 0, 0)
    for _ in range(count):
        conn = rng.choice(conns)
        enables[conn] ^= 1
        writes = [(other, 15 | (enables[other] << 4)) for other in rng.sample(conns, rng.randint(0, 3))
                  if other != conn]
        writes.append((conn, 15 | (enables[conn] << 4)))
        transfers.append((rng.randrange(256), 1, config_payload(rng, writes)))
        transfers.append((conn, 0, capsule_pdu(rng, enables[conn])))
    return transfers


SCENARIOS = {
    "mixed": mixed,
    "config_capsule": config_capsule,
    "rate_large": rate_large,
    "rate_packed": rate_packed,
    "rate_single": rate_single,
    "capsules": capsules,
    "capsules_packed": capsules_packed,
    "capsule_errors": capsule_errors,
    "engine_reset": engine_reset,
    "cut_offset": cut_offset,
    "cut_padding": cut_padding,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    transfers = SCENARIOS[args.scenario](rng, args.count)

    model = Model()
    with open(args.prefix + ".stim", "w") as stim:
        for conn, config, payload in transfers:
            cut = conn == "reset"
            if cut:
                stim.write(f"R {config} 0 0 0\n")
                conn, config = rng.randrange(256), 0
            beats = (len(payload) + BEAT - 1) // BEAT
            stim.write(f"X {conn} {config} {len(payload)} {beats}\n")
            for start in range(0, len(payload), BEAT):
                chunk = payload[start:start + BEAT]
                stim.write("%064x\n" % int.from_bytes(chunk + bytes(BEAT - len(chunk)), "little"))
            if cut:
                continue
            if config:
                model.config(payload)
            else:
                model.transfer(conn, payload)

    with open(args.prefix + ".expect", "w") as expect:
        for event in model.events:
            if event[0] == "H":
                expect.write("H " + " ".join(str(field) for field in event[1:]) + "\n")
            elif event[0] == "P":
                expect.write(f"P {event[1]} {event[2]}\n")
            elif event[0] == "B":
                expect.write(f"B {event[1]} {event[2]}\n")
            else:
                expect.write(f"C {event[1]} {event[2]} %0128x\n" % int.from_bytes(event[3], "little"))
        for conn, beats in model.data:
            expect.write(f"D {conn} {len(beats)}\n")
            for size, chunk, checked in beats:
                expect.write(f"{size} {checked} %064x\n" % int.from_bytes(chunk, "little"))
        for bad in model.verdicts:
            expect.write(f"V {bad}\n")
        expect.write(f"M {model.max_r2tl}\n")
    kinds = {}
    for event in model.events:
        kinds[event[0]] = kinds.get(event[0], 0) + 1
    print(f"{len(transfers)} transfers, events {kinds}, data PDUs {len(model.data)}")


if __name__ == "__main__":
    main()
