class ModelError(Exception):
    """The trace leaves what the specification covers."""


MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF

# Descriptor
FIN = 0x01
RST = 0x04

# Partial record causes
CAPACITY = 0
AGING = 1
SATURATION = 2
FLUSH = 3

# Slice record limits
PACKETS_LIMIT = 4095
BYTES_LIMIT = 983_040
FIRST_SEEN_LIMIT = 1 << 15

# Off-chip line
OWNED = 1 << 232
EXPORT_FOREIGN = 0
EXPORT_READ_ERROR = 1


def widen(now, stamp):
    return (now - ((now - stamp) & MASK16)) & MASK32


def earlier(a, b):
    """True when 32-bit stamp a lies before b, judged by the sign of a - b."""
    return ((a - b) & MASK32) >= 0x8000_0000


def pack_line(fingerprint, packets, byte_count, first, last, flags, cause=0):
    return (fingerprint
            | (packets & ((1 << 40) - 1)) << 64
            | (byte_count & ((1 << 56) - 1)) << 104
            | (first & MASK32) << 160
            | (last & MASK32) << 192
            | (flags & 0xFF) << 224
            | OWNED
            | (cause & 3) << 233)


def unpack_line(line):
    return (line & ((1 << 64) - 1),
            (line >> 64) & ((1 << 40) - 1),
            (line >> 104) & ((1 << 56) - 1),
            (line >> 160) & MASK32,
            (line >> 192) & MASK32,
            (line >> 224) & 0xFF,
            bool(line & OWNED))
