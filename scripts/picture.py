import struct
import zlib


def write_png(path, width, height, pixels, text=None):
    """Rows of 8-bit RGB values, top row first; text goes into tEXt chunks."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    if len(raw) != height * (3 * width + 1):
        raise ValueError(f"{path}: pixel rows do not make {width} x {height} RGB")

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, value in (text or {}).items():
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def ramp(value):
    """Blue (0) through green and yellow to red (1)."""
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (20, 30, 90)), (0.35, (30, 150, 80)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return [round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


class Canvas:
    """RGB picture with its origin at the top left; shapes are clipped to it."""

    def __init__(self, width, height, background):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(background) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        """Pixels x0 to x1 and y0 to y1, both ends included."""
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        for y in range(max(0, min(y0, y1)), min(self.height - 1, max(y0, y1)) + 1):
            at = 3 * (y * self.width + x0)
            self.pixels[at:at + 3 * (x1 - x0 + 1)] = bytes(rgb) * (x1 - x0 + 1)

    def outline(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0, rgb)
        self.fill(x0, y1, x1, y1, rgb)
        self.fill(x0, y0, x0, y1, rgb)
        self.fill(x1, y0, x1, y1, rgb)

    def save(self, path, text=None):
        row = 3 * self.width
        write_png(path, self.width, self.height,
                  (self.pixels[at:at + row] for at in range(0, len(self.pixels), row)), text)
