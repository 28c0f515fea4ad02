#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np
import pandas

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir report: FAIL, {message}")
    sys.exit(1)


def read_file(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.MULTILINE)
    if not match:
        fail(f"no '{label}' line in {path}")
    return float(match.group(1))


def tcl_list(text, name, path):
    match = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        fail(f"no {name} list in {path}")
    return [item.replace("\\", "") for item in re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))]


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    table = pandas.read_csv(path)
    wanted = ["Instance", "X location", "Y location", "Voltage"]
    if any(column not in table.columns for column in wanted) or len(table) == 0:
        fail(f"{path} has no nodes with the columns {', '.join(wanted)}")
    return (table["Instance"].str.replace("\\", "").to_numpy(str), table["X location"].to_numpy(float), table["Y location"].to_numpy(float),
            table["Voltage"].to_numpy(float))


# drop map
# a 5x7 pixel font for the few labels of the picture
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}

# dark blue through green and yellow to red
COLOURS = np.array([[48, 18, 59], [40, 120, 240], [30, 200, 150], [170, 230, 50], [250, 180, 40], [200, 30, 20]], float)


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(fraction.astype(int), len(COLOURS) - 2)
    weight = (fraction - low)[..., None]
    return ((1 - weight) * COLOURS[low] + weight * COLOURS[low + 1]).astype(np.uint8)


def draw_text(image, text, left, top, scale=2, ink=(0, 0, 0)):
    for index, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = ink


def write_png(path, image, texts):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in texts.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(data)


def drop_map(rails, feed_points, limit_v, die, png, source):
    bin_um = 1.0
    zoom = 3
    margin = 30
    columns = int(np.ceil(die[0] / bin_um))
    rows = int(np.ceil(die[1] / bin_um))
    panel_width = columns * zoom
    panel_height = rows * zoom
    width = 2 * panel_width + 3 * margin
    height = panel_height + 4 * margin
    image = np.full((height, width, 3), 255, np.uint8)

    for index, rail in enumerate(RAILS):
        x, y, drop = rails[rail]
        column = np.clip((x / bin_um).astype(int), 0, columns - 1)
        row = np.clip(((die[1] - y) / bin_um).astype(int), 0, rows - 1)
        flat = np.full(rows * columns, -np.inf)
        np.maximum.at(flat, row * columns + column, drop)
        worst = flat.reshape(rows, columns)
        panel = colour(worst / limit_v)
        panel[np.isinf(worst)] = (200, 200, 200)
        panel = panel.repeat(zoom, 0).repeat(zoom, 1)
        left = margin + index * (panel_width + margin)
        image[margin:margin + panel_height, left:left + panel_width] = panel
        for point_x, point_y in feed_points[rail]:
            centre_x = left + int(point_x / bin_um * zoom)
            centre_y = margin + int((die[1] - point_y) / bin_um * zoom)
            image[centre_y - 1:centre_y + 2, centre_x - 4:centre_x + 5] = 255
            image[centre_y - 4:centre_y + 5, centre_x - 1:centre_x + 2] = 255
        draw_text(image, rail, left, margin - 20)

    # scale from no drop to the limit
    bar_top = margin + panel_height + margin
    bar_width = 2 * panel_width + margin
    image[bar_top:bar_top + 12, margin:margin + bar_width] = colour(np.linspace(0, 1, bar_width))[None, :, :]
    draw_text(image, "0 mV", margin, bar_top + 18)
    label = f"{limit_v * 1000:.0f} mV"
    draw_text(image, label, margin + bar_width - len(label) * 12, bar_top + 18)

    write_png(png, image, {
        "Title": "static IR drop per rail, worst node per 1 um bin, scale 0 to the limit, white crosses at feed points",
        "Source": f"generated by {source}",
    })


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("sources", type=Path)
    parser.add_argument("limits", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--run", help="name of the flow run, for the report's first line")
    args = parser.parse_args()
    ir_dir = args.signoff_dir / "ir"

    limits = tomllib.loads(read_file(args.limits))
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"no limits.ir_drop_pct in {args.limits}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    sources = tomllib.loads(read_file(args.sources)).get("power", {}).get("sources", {})

    # supply and instance power as the drop analysis used them
    script_path = ir_dir / "VDD.tcl"
    script = read_file(script_path)
    match = re.search(r'^set ::so::volts "([\d.]+)"$', script, re.MULTILINE)
    if not match:
        fail(f"no supply voltage in {script_path}")
    volts = float(match.group(1))
    watts = tcl_list(script, "watts", script_path)
    power = dict(zip(watts[0::2], map(float, watts[1::2])))
    limit_v = volts * limit_pct / 100.0

    report_path = args.signoff_dir / "report.json"
    report = json.loads(read_file(report_path))
    odb_hash = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")), "unknown")

    made_by = f"scripts/ir_report.py from {ir_dir}" + (f", run {args.run}" if args.run else "")
    print(f"generated by {made_by}")
    print(f"final database sha256 {odb_hash[:16]}, supply {volts:.3f} V, limit {limit_pct:.1f} % ({limit_v * 1000:.1f} mV)")
    print("Every figure below rests on SRAM power from their typical-only views, so each is an estimate (est.).")
    print()

    # worst drop per rail
    rails = {}
    failed = False
    print(f"{'rail':<5} {'nodes':>8} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'margin mV':>10}  worst node")
    for rail in RAILS:
        voltage_path = ir_dir / f"{rail}.voltage.csv"
        names, x, y, voltage = read_voltages(voltage_path)
        drop = volts - voltage if rail == "VDD" else voltage
        worst = int(np.argmax(drop))
        log_path = ir_dir / f"{rail}.log"
        logged = log_value(read_file(log_path), "Worstcase IR drop", log_path)
        if abs(logged - drop[worst]) > 5e-5:
            fail(f"{rail}: the worst drop of {voltage_path} ({drop[worst]:.6f} V) differs from {log_path} ({logged} V)")
        rails[rail] = (x, y, drop)
        percent = 100.0 * drop[worst] / volts
        failed |= percent > limit_pct
        print(f"{rail:<5} {len(drop):>8} {drop[worst] * 1000:>9.2f} {percent:>8.3f} {drop.mean() * 1000:>8.2f}"
              f" {(limit_v - drop[worst]) * 1000:>10.2f}  {names[worst]} ({x[worst]:.2f}, {y[worst]:.2f})  est.")
    print()

    # feed points
    feed_points = {}
    print(f"{'rail':<5} {'points':>7} {'straps':>7}  layers")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{args.sources} has no sources.{rail}")
        feed_points[rail] = [(float(point[1]), float(point[2])) for point in points]
        straps = len({point[1] for point in points})
        layers = ", ".join(sorted({point[0] for point in points}))
        print(f"{rail:<5} {len(points):>7} {straps:>7}  {layers}")
    for rail in RAILS:
        x, y, drop = rails[rail]
        worst = int(np.argmax(drop))
        nearest = min(np.hypot(px - x[worst], py - y[worst]) for px, py in feed_points[rail])
        print(f"{rail} worst node is {nearest:.1f} um from its nearest feed point")
    print()

    # sram power
    instances_path = args.signoff_dir / "power" / "instances.tsv"
    sram_cells = {}
    liberty_w = {}
    for line in read_file(instances_path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 6 and fields[1] in macro_mw:
            sram_cells[fields[0]] = fields[1]
            liberty_w[fields[0]] = float(fields[5])
    if not sram_cells:
        fail(f"no SRAM of {', '.join(macro_mw)} in {instances_path}")
    print(f"{'sram':<36} {'cell':<16} {'liberty mW':>10} {'added mW':>9} {'used mW':>8}")
    total = 0.0
    for name in sorted(sram_cells):
        if name not in power:
            fail(f"{name} has no power in {script_path}")
        total += power[name]
        print(f"{name:<36} {sram_cells[name]:<16} {liberty_w[name] * 1000:>10.3f} {macro_mw[sram_cells[name]]:>9.3f}"
              f" {power[name] * 1000:>8.3f}  est.")
    print(f"{len(sram_cells)} SRAMs draw {total * 1000:.2f} mW of {sum(power.values()) * 1000:.2f} mW in the analysis  est.")
    print()

    figures = report.get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        fail(f"no die size in {report_path}")
    die = (figures["die_width_um"], figures["die_height_um"])
    drop_map(rails, feed_points, limit_v, die, args.png, made_by)
    print(f"drop map: {args.png}")

    if failed:
        print(f"ir report: FAIL, a rail drops more than {limit_pct} %")
        sys.exit(1)
    print(f"ir report: PASS, every rail drops at most {limit_pct} %")


if __name__ == "__main__":
    main()
