#!/usr/bin/env python3
import random
import sys


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 300
    assert crc32c(b"123456789") == 0xE3069283
    rng = random.Random(seed)
    messages = [b"123456789", bytes(32), bytes(range(1, 33))]
    for length in list(range(1, 70)) + [rng.randint(1, 4096) for _ in range(count)]:
        messages.append(bytes(rng.getrandbits(8) for _ in range(length)))
    with open(path, "w") as out:
        for message in messages:
            for corrupt in (False, True):
                digest = crc32c(message)
                if corrupt:
                    digest ^= 1 << rng.randrange(32)
                out.write(f"{len(message)} {digest:08x} {0 if corrupt else 1}\n")
                out.write(" ".join(f"{b:02x}" for b in message) + "\n")
    print(f"{len(messages) * 2} messages in {path}")


if __name__ == "__main__":
    main()
