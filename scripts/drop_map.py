#!/usr/bin/env python3
"""Draw sign-off's static drop of one supply net as a picture: worst drop in each 2 um square."""
import csv
import subprocess
import sys

import numpy as np

CELL_UM = 2.0


def main():
    voltage_csv, supply, width_um, height_um, out_png = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    columns, rows = int(width_um / CELL_UM) + 1, int(height_um / CELL_UM) + 1
    drop = np.zeros((rows, columns))
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            value = supply - volts if supply > 0 else volts
            column, line = int(x / CELL_UM), rows - 1 - int(y / CELL_UM)
            drop[line, column] = max(drop[line, column], value)
    worst = drop.max()
    if worst <= 0:
        sys.exit("drop_map: no drop found")

    # Blue for no drop through red for the worst square
    scale = drop / worst
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    image[..., 0] = (255 * scale).astype(np.uint8)
    image[..., 2] = (255 * (1 - scale)).astype(np.uint8)
    image[drop == 0] = 0
    ppm = out_png + ".ppm"
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {columns} {rows} 255\n".encode())
        stream.write(image.tobytes())
    subprocess.run(["convert", ppm, "-scale", "400%", out_png], check=True)
    print(f"drop_map: worst {1000 * worst:.1f} mV, {out_png}")


if __name__ == "__main__":
    main()
