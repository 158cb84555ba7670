#!/usr/bin/env python3
"""Merge the top's SPEF and each partition instance's SPEF into one SPEF of the flat design."""
import argparse
import re
import sys

TOKEN = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


def parse(path):
    """Header lines, name map, port lines and nets (name token, total cap, connections, caps, resistors)."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unreadable D_NET line")
                net = {"name": words[1], "cap": float(words[2]), "conn": [], "caps": [], "res": []}
                section = "conn"
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] == "*CAP":
                section = "caps"
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: END outside a net")
                nets.append(net)
                net = None
                section = "between"
            elif section == "header":
                header.append(line)
            elif section == "names":
                if len(words) != 2 or not TOKEN.fullmatch(words[0]):
                    raise SpefError(f"{path}:{number}: unreadable name map line")
                names[words[0]] = words[1]
            elif section == "ports":
                ports.append(line)
            elif section in ("conn", "caps", "res") and net is not None:
                net[section].append(words)
            else:
                raise SpefError(f"{path}:{number}: unexpected line in {section}")
    if net is not None:
        raise SpefError(f"{path}: the last net has no END")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return header, names, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("partition", nargs="+", help="INSTANCE=SPEF for each partition instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    header, names, ports, top_nets = parse(arguments.top)
    instance_tokens = {name: token for token, name in names.items()}
    offset = max(int(token[1:]) for token in names) + 1
    merged_names = dict(names)
    extra_nets = []
    top_by_name = {net["name"]: net for net in top_nets}

    # top nodes on partition pins become internal nodes of the top net
    partition_tokens = set()
    for item in arguments.partition:
        instance = item.split("=", 1)[0]
        if instance not in instance_tokens:
            raise SpefError(f"{arguments.top} has no instance {instance}")
        partition_tokens.add(instance_tokens[instance])
    pin_nodes = {}
    for net in top_nets:
        kept = []
        for words in net["conn"]:
            if words[0] == "*I" and words[1].partition(":")[0] in partition_tokens:
                pin_nodes[words[1]] = f"{net['name']}:{900000 + len(pin_nodes)}"
                continue
            kept.append(words)
        net["conn"] = kept

    def rename_top(token):
        return pin_nodes.get(token, token)

    for net in top_nets:
        for words in net["caps"]:
            words[1:-1] = [rename_top(token) for token in words[1:-1]]
        for words in net["res"]:
            words[1:3] = [rename_top(token) for token in words[1:3]]

    # each partition's nets under its instance, joined to the top net at each pin
    for item in arguments.partition:
        instance, _, path = item.partition("=")
        instance_token = instance_tokens[instance]
        _, part_names, _, part_nets = parse(path)

        def shift(token):
            match = re.fullmatch(r"\*(\d+)(.*)", token)
            if not match:
                raise SpefError(f"{path}: unreadable node {token}")
            return f"*{int(match.group(1)) + offset}{match.group(2)}"

        port_nodes = {}
        for net in part_nets:
            for words in net["conn"]:
                if words[0] == "*P":
                    port_nodes[words[1]] = pin_nodes.get(f"{instance_token}:{words[1]}", f"{shift(net['name'])}:800000")

        def rename(token):
            if token.startswith("*"):
                return shift(token)
            if token not in port_nodes:
                raise SpefError(f"{path}: node {token} is neither mapped nor a port")
            return port_nodes[token]

        for token, name in part_names.items():
            merged_names[f"*{int(token[1:]) + offset}"] = f"{instance}/{name}"

        for net in part_nets:
            port = next((words[1] for words in net["conn"] if words[0] == "*P"), None)
            conn = [[words[0], rename(words[1])] + words[2:] for words in net["conn"] if words[0] != "*P"]
            caps = [[words[0]] + [rename(token) for token in words[1:-1]] + [words[-1]] for words in net["caps"]]
            res = [[words[0], rename(words[1]), rename(words[2])] + words[3:] for words in net["res"]]
            node = port_nodes.get(port) if port else None
            if node and node in pin_nodes.values():
                top_net = top_by_name[node.rsplit(":", 1)[0]]
                top_net["cap"] += net["cap"]
                top_net["conn"] += conn
                top_net["caps"] += caps
                top_net["res"] += res
            else:
                extra_nets.append({"name": shift(net["name"]), "cap": net["cap"], "conn": conn, "caps": caps,
                                   "res": res})
        offset = max(int(token[1:]) for token in merged_names) + 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(header) + "\n\n*NAME_MAP\n")
        for token in sorted(merged_names, key=lambda token: int(token[1:])):
            output.write(f"{token} {merged_names[token]}\n")
        output.write("\n*PORTS\n" + "\n".join(ports) + "\n")
        for net in top_nets + extra_nets:
            output.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
            for words in net["conn"]:
                output.write(" ".join(words) + "\n")
            output.write("*CAP\n")
            for index, words in enumerate(net["caps"], 1):
                output.write(" ".join([str(index)] + words[1:]) + "\n")
            output.write("*RES\n")
            for index, words in enumerate(net["res"], 1):
                output.write(" ".join([str(index)] + words[1:]) + "\n")
            output.write("*END\n")
    print(f"{arguments.output}: {len(top_nets)} top nets, {len(extra_nets)} partition nets, "
          f"{len(pin_nodes)} partition pins joined")


if __name__ == "__main__":
    try:
        main()
    except (OSError, SpefError, ValueError, KeyError) as error:
        print(f"FAIL flat SPEF: {error}", file=sys.stderr)
        sys.exit(1)
