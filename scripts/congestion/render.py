import numpy as np, zlib, struct, json
d = np.load("gcells.npz")
G = 570
over = {l: np.maximum(d[l + "_use"] - d[l + "_cap"], 0) for l in ["M2", "M3", "M4", "M5", "M6", "M7"]}
panels = [sum(over[l] for l in ("M2", "M4", "M6")), sum(over[l] for l in ("M3", "M5", "M7"))]
ny, nx = panels[0].shape
scale, gap = 1, 12
head = 44
W, H = 2 * nx + gap, ny + head
img = np.full((H, W, 3), 255, np.uint8)

def colour(v):
    # white for none, then yellow to red to dark red
    t = np.clip(v / 12.0, 0, 1)
    r = np.where(v > 0, 255 - 90 * np.clip(t * 2 - 1, 0, 1), 235)
    g = np.where(v > 0, 220 * (1 - np.clip(t * 2, 0, 1)), 235)
    b = np.where(v > 0, 0, 235)
    return np.stack([r, g, b], -1).astype(np.uint8)

boxes = json.load(open("boxes.json"))
for p, data in enumerate(panels):
    x0 = p * (nx + gap)
    tile = colour(data[::-1, :])
    for name, bx0, by0, bx1, by1 in boxes:
        i0, i1 = bx0 // G, min(bx1 // G, nx - 1)
        j0, j1 = ny - 1 - min(by1 // G, ny - 1), ny - 1 - by0 // G
        c = (40, 40, 160) if name.startswith("u_part") else (0, 120, 0) if name != "keep-out" else (120, 0, 120)
        tile[j0:j1 + 1, i0] = c; tile[j0:j1 + 1, i1] = c
        tile[j0, i0:i1 + 1] = c; tile[j1, i0:i1 + 1] = c
    img[head:, x0:x0 + nx] = tile

def png(path, a):
    h, w, _ = a.shape
    raw = b"".join(b"\x00" + a[y].tobytes() for y in range(h))
    def chunk(t, data):
        return struct.pack(">I", len(data)) + t + data + struct.pack(">I", zlib.crc32(t + data) & 0xffffffff)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
from font import text
text(img, 4, 4, "HORIZONTAL M2 M4 M6")
text(img, nx + gap + 4, 4, "VERTICAL M3 M5 M7")
x = text(img, 4, 24, "OVERFLOW 1 ", scale=2)
ramp = colour(np.linspace(0.5, 12, 120)[None, :])[0]
img[24:38, x:x + 120] = ramp
x = text(img, x + 126, 24, "12+", scale=2)
x0 = nx + gap + 4
img[24:38, x0:x0 + 14] = (40, 40, 160); x0 = text(img, x0 + 18, 24, "PART") + 10
img[24:38, x0:x0 + 14] = (0, 120, 0); x0 = text(img, x0 + 18, 24, "SRAM") + 10
img[24:38, x0:x0 + 14] = (120, 0, 120); text(img, x0 + 18, 24, "KEEP-OUT")
png("congestion.png", img)
print(W, H, panels[0].sum(), panels[1].sum(), panels[0].max(), panels[1].max())
