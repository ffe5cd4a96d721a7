#!/usr/bin/env python3
# Stage input stamp

import hashlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [--text WORDS ...]")
    stamp = sys.argv[1]
    files = []
    texts = []
    words = sys.argv[2:]
    if "--text" in words:
        at = words.index("--text")
        files, texts = words[:at], words[at + 1:]
    else:
        files = words

    # Hash what each input holds, not when it was written
    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that make redoes only that stage
    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
