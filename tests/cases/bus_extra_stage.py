"""Writes a copy of a routed netlist with one more register in front of the D pin of a station register."""

import re
import sys

REGISTER = "u_input.column[0].station_data[5]$_DFF_P_"
FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: bus_extra_stage.py NETLIST OUTPUT [REGISTER]")
    source, output = sys.argv[1:3]
    register = sys.argv[3] if len(sys.argv) == 4 else REGISTER
    text = open(source).read()

    name = text.find(f"\\{register} ")
    if name < 0:
        sys.exit(f"bus_extra_stage: {source} holds no register {register}")
    start = text.rfind("\n", 0, name) + 1
    end = text.index(";", start)
    statement = text[start:end]
    data = re.search(r"\.D\(([^()]+)\)", statement)
    clock = re.search(r"\.CLK\(([^()]+)\)", statement)
    if not data or not clock:
        sys.exit(f"bus_extra_stage: {register} has no D or CLK connection")

    # the added flop has only an inverted output, so an inverter keeps the data's polarity
    rewired = statement[:data.start()] + ".D(bus_extra_stage_d)" + statement[data.end():]
    wires = " wire bus_extra_stage_qn;\n wire bus_extra_stage_d;\n"
    added = (f" {FLOP} bus_extra_stage (.CLK({clock.group(1)}),\n    .D({data.group(1)}),\n    .QN(bus_extra_stage_qn));\n"
             f" {INVERTER} bus_extra_stage_inverter (.A(bus_extra_stage_qn),\n    .Y(bus_extra_stage_d));\n")
    tail = text.rindex("endmodule")
    text = text[:start] + wires + rewired + text[end:tail] + added + text[tail:]
    with open(output, "w") as out:
        out.write(text)
    print(f"bus_extra_stage: {FLOP} bus_extra_stage added between {data.group(1)} and {register}/D in {output}")


if __name__ == "__main__":
    main()
