"""deliberate test bug: damages a Verilog netlist for the fault runs of the own checks.

    netlist_edit.py FILE delay INSTANCE PIN COUNT   puts COUNT delay cells in front of PIN
    netlist_edit.py FILE tie INSTANCE PIN VALUE     ties PIN to 1'b0 or 1'b1

INSTANCE is a regular expression on the instance's master and name, as in "MASTER NAME"; the
first instance that matches is changed, in place.
"""
import re
import sys

DELAY_CELL = "sg13g2_dlygate4sd3_1"


def main():
    path, action, pattern, pin, argument = sys.argv[1:6]
    with open(path) as stream:
        text = stream.read()

    # instances: MASTER NAME ( ... ); with escaped names ending in a space
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    wanted = re.compile(pattern)
    for found in statement.finditer(text):
        master, name = found.group(1), found.group(2).strip()
        if master in ("module", "input", "output", "wire", "assign") or not wanted.search(f"{master} {name}"):
            continue
        ports = found.group(3)
        connection = re.search(r"\.%s\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)" % re.escape(pin), ports, re.S)
        if not connection:
            continue
        net = connection.group(1)
        if action == "tie":
            replacement = argument
            extra = ""
        else:
            count = int(argument)
            nets = [net] + [f"fault_delay_{index}" for index in range(count)]
            extra = "".join(f"  wire fault_delay_{index};\n" for index in range(count))
            extra += "".join(f"  {DELAY_CELL} fault_delay_cell_{index} (.A({nets[index]}), .X({nets[index + 1]}));\n"
                             for index in range(count))
            replacement = nets[-1]
        start = found.start(3) + connection.start(1)
        end = found.start(3) + connection.end(1)
        text = text[:start] + replacement + text[end:]
        if extra:
            module_end = text.find("endmodule", start)
            text = text[:module_end] + extra + text[module_end:]
        with open(path, "w") as stream:
            stream.write(text)
        print(f"{path}: {action} on {master} {name} pin {pin} (was {net})")
        return
    sys.exit(f"{path}: no instance matching {pattern} with pin {pin}")


main()
