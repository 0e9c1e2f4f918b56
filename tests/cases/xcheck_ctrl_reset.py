#!/usr/bin/env python3
"""Copies the top's file list with the reset of the CTRL stop bits taken out of
control_regs.v. The stop bits then stay unknown, and so do the gates behind them."""

import os
import sys

PATCHED = "rtl/top/control_regs.v"
RESET = "ctrl <= 4'd0;"


def main():
    file_list, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)

    with open(PATCHED) as source:
        text = source.read()
    if text.count(RESET) != 1:
        sys.exit(f"{PATCHED}: expected one '{RESET}', found {text.count(RESET)}")
    patched = os.path.join(folder, os.path.basename(PATCHED))
    with open(patched, "w") as copy:
        copy.write(text.replace(RESET, "", 1))

    with open(file_list) as files, open(os.path.join(folder, "fal_top.f"), "w") as copy:
        for line in files:
            copy.write(patched + "\n" if line.strip() == PATCHED else line)
    print(f"{PATCHED}: reset of ctrl removed in {patched}")


if __name__ == "__main__":
    main()
