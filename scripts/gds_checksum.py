import hashlib
import struct
import sys

# the date fields of BGNLIB and BGNSTR are zeroed, so two writes of one layout give one checksum
DATED_RECORDS = (0x0102, 0x0502)


def checksum(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    kind = None
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data) or (offset == 0 and kind != 0x0002):
            sys.exit(f"{path}: not a GDS stream, bad record at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    if kind != 0x0400:
        sys.exit(f"{path}: ends without ENDLIB")
    return digest.hexdigest()


for path in sys.argv[1:]:
    print(checksum(path)[:16], path)
