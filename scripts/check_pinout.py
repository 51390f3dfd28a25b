#!/usr/bin/env python3
# Courser-CSD pinout check

import argparse
import csv
import sys

COLUMNS = ["position", "side", "signal", "direction", "pad_cell", "pad", "bond_pad_x", "bond_pad_y"]
TABLE_HEADER = ["Side", "Centre (um)", "Pin", "Dir", "Pad cell"]
TOLERANCE_UM = 0.005


def fail(message):
    print(f"check_pinout: {message}")
    print("PINOUT FAIL")
    sys.exit(1)


def read_pinout(path):
    try:
        with open(path, newline="") as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with {','.join(COLUMNS)}")
    body = rows[1:]
    for number, row in enumerate(body, start=1):
        if len(row) != len(COLUMNS):
            fail(f"{path} row {number} has {len(row)} fields")
        try:
            float(row[6])
            float(row[7])
        except ValueError:
            fail(f"{path} row {number} has no number for its bond pad centre")
    return [dict(zip(COLUMNS, row)) for row in body]


def read_table(path):
    """Return the rows of the first table under the heading Pins."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Find the section and its table's borders
    try:
        start = next(index for index in range(len(lines) - 1)
                     if lines[index] == "Pins" and set(lines[index + 1]) == {"-"})
    except StopIteration:
        fail(f"{path} has no section Pins")
    borders = []
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if line and set(line) <= {"=", " "} and "=" in line:
            borders.append(index)
            if len(borders) == 3:
                break
        elif index + 1 < len(lines) and set(lines[index + 1] or "x") == {"-"} and line:
            break
    if len(borders) != 3:
        fail(f"{path} section Pins holds no complete table")

    # Cut each line at the columns of the top border
    spans = []
    column_start = None
    border = lines[borders[0]]
    for position, character in enumerate(border + " "):
        if character == "=" and column_start is None:
            column_start = position
        elif character != "=" and column_start is not None:
            spans.append((column_start, position))
            column_start = None

    def cells(line):
        cut = [line[begin:spans[number + 1][0]] if number + 1 < len(spans) else line[begin:]
               for number, (begin, _) in enumerate(spans)]
        return [cell.strip() for cell in cut]

    header = cells(lines[borders[0] + 1])
    if header != TABLE_HEADER:
        fail(f"{path} pin table has the columns {header}, not {TABLE_HEADER}")
    rows = []
    for index in range(borders[1] + 1, borders[2]):
        row = cells(lines[index])
        if not any(row):
            continue
        try:
            x_text, y_text = row[1].split(",")
            row[1] = (float(x_text), float(y_text))
        except ValueError:
            fail(f"{path} line {index + 1}: no centre in '{row[1]}'")
        rows.append((index + 1, row))
    return rows


def compare_pinouts(layout, committed, layout_path, committed_path):
    errors = []
    if len(layout) != len(committed):
        errors.append(f"{layout_path} has {len(layout)} pads, {committed_path} {len(committed)}")
    for found, wanted in zip(layout, committed):
        for column in COLUMNS:
            if column in ("bond_pad_x", "bond_pad_y"):
                same = abs(float(found[column]) - float(wanted[column])) <= TOLERANCE_UM
            else:
                same = found[column] == wanted[column]
            if not same:
                errors.append(f"position {wanted['position']} ({wanted['signal']}): {column} is "
                              f"{found[column]} in the layout, {wanted[column]} in {committed_path}")
    return errors


def compare_table(table, committed, table_path):
    errors = []
    if len(table) != len(committed):
        errors.append(f"{table_path} lists {len(table)} pads, the pinout {len(committed)}")
    for (line, row), wanted in zip(table, committed):
        side, centre, pin, direction, cell = row
        expected = [wanted["side"], (float(wanted["bond_pad_x"]), float(wanted["bond_pad_y"])),
                    wanted["signal"], wanted["direction"], wanted["pad_cell"]]
        names = ["side", "centre", "pin", "direction", "pad cell"]
        for name, found, value in zip(names, row, expected):
            if name == "centre":
                same = all(abs(a - b) <= TOLERANCE_UM for a, b in zip(found, value))
                found = f"{found[0]:g}, {found[1]:g}"
                value = f"{value[0]:g}, {value[1]:g}"
            else:
                same = found == value
            if not same:
                errors.append(f"{table_path} line {line} (position {wanted['position']}): {name} "
                              f"is {found}, the pinout has {value}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="pinout read from the routed layout")
    parser.add_argument("--pinout", required=True, help="committed pinout")
    parser.add_argument("--table", required=True, help="integration notes with the pin table")
    options = parser.parse_args()

    # Compare the committed pinout with the layout
    layout = read_pinout(options.layout)
    committed = read_pinout(options.pinout)
    print(f"check_pinout: {len(layout)} pads in the layout, {len(committed)} in {options.pinout}")
    errors = compare_pinouts(layout, committed, options.layout, options.pinout)

    # Compare the pin table with the committed pinout
    table = read_table(options.table)
    print(f"check_pinout: {len(table)} rows in the pin table of {options.table}")
    errors += compare_table(table, committed, options.table)

    for error in errors[:20]:
        print(f"check_pinout: {error}")
    if len(errors) > 20:
        print(f"check_pinout: {len(errors) - 20} more differences")
    if errors:
        print(f"check_pinout: {len(errors)} differences")
        print("PINOUT FAIL")
        sys.exit(1)
    print("PINOUT PASS")


if __name__ == "__main__":
    main()
