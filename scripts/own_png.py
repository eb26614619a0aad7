import math
import struct
import zlib


class Canvas:
    def __init__(self, box, pixels=1000, background=(255, 255, 255)):
        self.x0, self.y0, x1, y1 = box
        self.scale = pixels / max(x1 - self.x0, y1 - self.y0)
        self.width = max(1, round((x1 - self.x0) * self.scale))
        self.height = max(1, round((y1 - self.y0) * self.scale))
        self.rows = [bytearray(bytes(background) * self.width) for _ in range(self.height)]

    def pixel(self, x, y):
        column = int((x - self.x0) * self.scale)
        row = self.height - 1 - int((y - self.y0) * self.scale)
        return min(max(column, 0), self.width - 1), min(max(row, 0), self.height - 1)

    def put(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            self.rows[row][3 * column:3 * column + 3] = bytes(colour)

    def rectangle(self, box, colour, filled=True):
        left, top = self.pixel(box[0], box[3])
        right, bottom = self.pixel(box[2], box[1])
        for row in range(top, bottom + 1):
            if filled or row in (top, bottom):
                for column in range(left, right + 1):
                    self.put(column, row, colour)
            else:
                self.put(left, row, colour)
                self.put(right, row, colour)

    def dot(self, x, y, colour, radius=1):
        column, row = self.pixel(x, y)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                self.put(column + dx, row + dy, colour)

    def circle(self, x, y, radius_um, colour):
        column, row = self.pixel(x, y)
        radius = radius_um * self.scale
        steps = max(16, int(8 * radius))
        for step in range(steps):
            angle = 6.283185307 * step / steps
            self.put(int(column + radius * math.cos(angle)), int(row + radius * math.sin(angle)), colour)

    def line(self, x0, y0, x1, y1, colour):
        c0, r0 = self.pixel(x0, y0)
        c1, r1 = self.pixel(x1, y1)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        for step in range(steps + 1):
            self.put(c0 + (c1 - c0) * step // steps, r0 + (r1 - r0) * step // steps, colour)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                         + chunk(b"IEND", b""))


def heat(share):
    """Blue through green and yellow to red, for a share from 0 to 1; past 1 is magenta."""
    if share > 1.0:
        return (200, 0, 200)
    share = max(0.0, share)
    stops = [(0.0, (40, 40, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]
