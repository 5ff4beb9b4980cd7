import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


# The SPEF's *DATE line and the time stamps of the GDS library and its
# structures change with every write, so they are left out of the digest.
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    stamps = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length == 0:
            # the stream may be padded with zeros after ENDLIB
            if any(data[position:]):
                raise SystemExit(f"{path}: zero-length record at byte {position}")
            break
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"{path}: time stamp record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            stamps += 1
        digest.update(record)
        position += length
    if not stamps:
        raise SystemExit(f"{path}: no BGNLIB record, not a GDS stream")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for path in sys.argv[1:]:
    if path.endswith(".spef"):
        value = spef_digest(path)
    elif path.endswith(".gds"):
        value = gds_digest(path)
    else:
        value = file_digest(path)
    print(value, path)
