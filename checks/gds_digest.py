#!/usr/bin/env python3
import hashlib
import sys

BLOCK = 1 << 20
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATES_LENGTH = 28
INT16 = 0x02
LAST_DATA_TYPE = 0x06


class StreamError(Exception):
    pass


def gds_digest(path):
    """The file's SHA-256 and its date-free digest, both as hex; StreamError on a malformed stream."""
    whole = hashlib.sha256()
    content = hashlib.sha256()
    buffer = bytearray()
    offset = 0
    position = 0
    records = 0
    libraries = 0
    ended = False
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise StreamError(f"cannot read it: {error}")
    with handle:
        while True:
            block = handle.read(BLOCK)
            whole.update(block)
            if ended:
                if block.strip(b"\0"):
                    raise StreamError("data after ENDLIB other than zero padding")
                content.update(block)
            else:
                buffer += block

                # WALK RECORDS
                end = len(buffer)
                while position + 4 <= end:
                    length = buffer[position] << 8 | buffer[position + 1]
                    kind = buffer[position + 2]
                    data_type = buffer[position + 3]
                    where = offset + position
                    if records == 0 and kind != HEADER:
                        raise StreamError("the stream does not start with a HEADER record")
                    if records == 1 and kind != BGNLIB:
                        raise StreamError("the HEADER record is not followed by BGNLIB")
                    if length < 4 or length % 2:
                        raise StreamError(f"record at byte {where} has the length {length}")
                    if data_type > LAST_DATA_TYPE:
                        raise StreamError(f"record at byte {where} has the data type {data_type}")
                    if position + length > end:
                        break

                    # The writer stamps the library and every cell with the time of writing, so
                    # their dates are zeroed to let two writes of one layout hash alike.
                    if kind in DATED:
                        if length != DATES_LENGTH or data_type != INT16:
                            raise StreamError(f"{DATED[kind]} at byte {where} is {length} bytes of data type"
                                              f" {data_type}, not {DATES_LENGTH} of 16-bit integers")
                        libraries += kind == BGNLIB
                        buffer[position + 4:position + DATES_LENGTH] = bytes(DATES_LENGTH - 4)
                    records += 1
                    position += length
                    if kind == ENDLIB:
                        ended = True
                        if buffer[position:].strip(b"\0"):
                            raise StreamError("data after ENDLIB other than zero padding")
                        position = end
                        break
                content.update(buffer[:position])
                del buffer[:position]
                offset += position
                position = 0
            if not block:
                break
    if not ended:
        raise StreamError(f"truncated, the stream stops at byte {offset + len(buffer)} without ENDLIB"
                          + (f" inside a record at byte {offset}" if buffer else ""))
    if libraries != 1:
        raise StreamError(f"{libraries} BGNLIB records, not one")
    return whole.hexdigest(), content.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py FILE...", file=sys.stderr)
        return 2
    failed = 0
    for path in sys.argv[1:]:
        try:
            sha256, digest = gds_digest(path)
        except StreamError as error:
            print(f"FAIL gds_digest: {path}: {error}")
            failed += 1
            continue
        print(f"{sha256} {digest} {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
