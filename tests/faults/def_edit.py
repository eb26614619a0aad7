"""deliberate test bug: damages a DEF for the fault runs of the own checks.

    def_edit.py FILE add MASTER PREFIX COUNT   adds COUNT cells named PREFIX0, PREFIX1 ...
    def_edit.py FILE drop PATTERN              removes the components whose "NAME MASTER" matches

The file is changed in place, and a dropped component leaves its nets too. Added cells are placed
at the die's origin, since only their area and names count.
"""
import re
import sys


def main():
    path, action = sys.argv[1:3]
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    body = lines[start + 1:end]

    # one component may run over several lines, up to its semicolon
    components, current = [], []
    for line in body:
        current.append(line)
        if line.rstrip().endswith(";"):
            components.append(current)
            current = []

    if action == "add":
        master, prefix, count = sys.argv[3], sys.argv[4], int(sys.argv[5])
        components += [[f"    - {prefix}{index} {master} + PLACED ( 0 0 ) N ;"] for index in range(count)]
    elif action == "drop":
        pattern = re.compile(sys.argv[3])
        dropped = {part[0].split()[1] for part in components if pattern.search(" ".join(part[0].split()[1:3]))}
        components = [part for part in components if part[0].split()[1] not in dropped]
        print(f"{path}: {len(dropped)} components dropped")
    else:
        sys.exit(f"unknown action {action}")

    new_body = [line for part in components for line in part]
    rest = "\n".join(lines[end:])
    if action == "drop":
        rest = re.sub(r"\( (\S+) (\S+) \)", lambda found: "" if found.group(1) in dropped else found.group(0), rest)
    text = "\n".join(lines[:start] + [f"COMPONENTS {len(components)} ;"] + new_body) + "\n" + rest
    with open(path, "w") as stream:
        stream.write(text)


main()
