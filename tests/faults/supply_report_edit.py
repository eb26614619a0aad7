"""deliberate test bug: damages the sign-off's ir reports for the fault runs of the own checks.

    supply_report_edit.py NET.voltage.csv drop VOLTS     moves every voltage VOLTS away from the supply
    supply_report_edit.py NET.current.csv scale FACTOR   multiplies every current by FACTOR
"""
import csv
import sys


def main():
    path, action, amount = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as stream:
        rows = list(csv.reader(stream))
    header, body = rows[0], rows[1:]
    if action == "drop":
        column = header.index("Voltage")
        ground = all(float(row[column]) < 0.5 for row in body)
        for row in body:
            row[column] = f"{float(row[column]) + (amount if ground else -amount):.6f}"
    elif action == "scale":
        column = header.index("Current")
        for row in body:
            row[column] = f"{float(row[column]) * amount:.4e}"
    else:
        sys.exit(f"unknown action {action}")
    with open(path, "w", newline="") as stream:
        csv.writer(stream).writerows([header] + body)


main()
