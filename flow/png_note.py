"""Layout picture note"""

import struct
import sys
import zlib

# Add a text chunk to a PNG that says how it was made
path, note = sys.argv[1], sys.argv[2]
with open(path, "rb") as handle:
    data = handle.read()
signature = b"\x89PNG\r\n\x1a\n"
if not data.startswith(signature):
    sys.exit(f"png_note: {path} is no PNG")
body = b"Comment\x00" + note.encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
with open(path, "wb") as handle:
    handle.write(data[:8 + 25] + chunk + data[8 + 25:])
print(f"png_note: {path}: {note}")
