#!/usr/bin/env python3
# Merges the top's SPEF and a block's SPEF for each of its instances into one flat file.

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
MAPPED = re.compile(r"^\*(\d+)(.*)$")


def fail(message):
    print(f"merge_spef: {message}")
    sys.exit(1)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_sections(path):
    """Header lines, name map, port names and the D_NET text of one SPEF."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, names, ports, body = [], {}, {}, []
    section = "header"
    with stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = word
                continue
            if word == "*D_NET":
                section = "body"
            if section == "header":
                header.append(line)
            elif section == "*NAME_MAP" and word.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[int(index[1:])] = name.strip()
            elif section == "*PORTS" and word:
                ports[word] = line
            elif section == "body":
                body.append(line)
    if not body:
        fail(f"{path} holds no D_NET")
    units = {line.split()[0]: line.split()[1:] for line in header if line.split() and line.split()[0] in UNITS}
    return header, names, ports, body, units


class Renamer:
    def __init__(self, instance, names, ports, offset):
        self.prefix = escape(instance) + "/"
        self.instance = escape(instance)
        self.names = names
        self.offset = offset
        self.ports = {names.get(int(port[1:]), port) if MAPPED.match(port) else port for port in ports}

    def name(self, token):
        """A net, an instance pin or a node, as seen from the top."""
        match = MAPPED.match(token)
        if match:
            index, rest = int(match.group(1)), match.group(2)
            if not rest and self.names.get(index) in self.ports:
                return f"{self.instance}:{self.names[index]}"
            return f"*{index + self.offset}{rest}"
        if ":" not in token and token in self.ports:
            return f"{self.instance}:{token}"
        return self.prefix + token

    def net(self, token):
        match = MAPPED.match(token)
        if match and self.names.get(int(match.group(1))) in self.ports:
            return self.prefix + self.names[int(match.group(1))]
        if match:
            return f"*{int(match.group(1)) + self.offset}"
        return self.prefix + token

    def line(self, line):
        fields = line.split()
        if not fields:
            return line
        key = fields[0]
        if key == "*D_NET":
            fields[1] = self.net(fields[1])
        elif key == "*P":
            fields[0] = "*I"
            port = self.names.get(int(fields[1][1:]), fields[1]) if MAPPED.match(fields[1]) else fields[1]
            fields[1] = f"{self.instance}:{port}"
        elif key == "*I":
            fields[1] = self.name(fields[1])
        elif key == "*N":
            fields[1] = self.name(fields[1])
        elif key[0].isdigit():
            # id node value, or id node node value for coupling and resistance
            for position in range(1, len(fields) - 1):
                fields[position] = self.name(fields[position])
        return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Merge a top SPEF with its block instances' SPEF.")
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("output")
    parser.add_argument("instances", nargs="+")
    arguments = parser.parse_args()

    top_header, top_names, top_ports, top_body, top_units = read_sections(arguments.top)
    _, block_names, block_ports, block_body, block_units = read_sections(arguments.block)
    if top_units != block_units:
        fail(f"units differ: {top_units} against {block_units}")

    with open(arguments.output, "w") as out:
        out.writelines(top_header)
        offset = max(top_names, default=0)
        step = max(block_names, default=0)
        renamers = []
        for instance in arguments.instances:
            renamers.append(Renamer(instance, block_names, block_ports, offset))
            offset += step
        if top_names or block_names:
            out.write("*NAME_MAP\n")
            for index, name in sorted(top_names.items()):
                out.write(f"*{index} {name}\n")
            for renamer in renamers:
                for index, name in sorted(block_names.items()):
                    if name not in renamer.ports:
                        out.write(f"*{index + renamer.offset} {renamer.prefix}{name}\n")
            out.write("\n")
        out.write("*PORTS\n")
        out.writelines(top_ports.values())
        out.write("\n")
        out.writelines(top_body)
        for renamer in renamers:
            for line in block_body:
                out.write(renamer.line(line))
    print(f"merge_spef: {len(arguments.instances)} instances into {arguments.output}")


main()
