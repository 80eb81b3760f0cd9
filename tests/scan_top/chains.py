import sys


class ChainError(Exception):
    pass


def read_chains(path, single):
    chains = []
    chain = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                chain = {"ports": words[1:], "length": None, "inverted": None, "elements": [], "where": where}
                chains.append(chain)
            elif chain is None:
                raise ChainError(f"{where}: line before the first chain")
            elif words[0] in ("length", "inverted") and len(words) == 2 and words[1].isdigit():
                if chain["elements"] or chain[words[0]] is not None:
                    raise ChainError(f"{where}: {words[0]} out of place")
                chain[words[0]] = int(words[1])
            elif len(words) in (3, 5) and words[0].isdigit() and words[1] in ("0", "1"):
                element = {"index": int(words[0]), "parity": int(words[1]), "name": words[2], "tile": None}
                if len(words) == 5:
                    if single or words[3] != "tile" or not words[4].isdigit():
                        raise ChainError(f"{where}: cannot parse '{line.strip()}'")
                    element["tile"] = int(words[4])
                chain["elements"].append(element)
            else:
                raise ChainError(f"{where}: cannot parse '{line.strip()}'")

    for chain in chains:
        if chain["length"] is None or chain["inverted"] not in (0, 1):
            raise ChainError(f"{chain['where']}: chain without length or inversion")
        position = 0
        for element in chain["elements"]:
            position += element["tile"] or 1
            if element["index"] != position:
                raise ChainError(f"{chain['where']}: element {element['name']} at {element['index']}, expected {position}")
        if position != chain["length"]:
            raise ChainError(f"{chain['where']}: elements cover {position} positions, length is {chain['length']}")
    if single and len(chains) != 1:
        raise ChainError(f"{path}: {len(chains)} chains, expected one")
    return chains


def escaped(name):
    return "\\" + name + " "


def main():
    top_path, lane_path, count, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    try:
        chains = read_chains(top_path, False)
        lane = read_chains(lane_path, True)[0]
        if len(chains) != count:
            raise ChainError(f"{top_path}: {len(chains)} chains, the top has {count} scan inputs")
        for number, chain in enumerate(chains):
            if chain["ports"] != [f"scan_in[{number}]", f"scan_out[{number}]"]:
                raise ChainError(f"{chain['where']}: chain {number} runs {' to '.join(chain['ports'])}")
    except (ChainError, OSError) as error:
        print(error, file=sys.stderr)
        return 1

    lines = ["task automatic load_chains;"]
    for number, chain in enumerate(chains):
        lines.append(f"  length[{number}] = {chain['length']};")
        lines.append(f"  inverted[{number}] = {chain['inverted']};")
    lines += ["endtask", "", "task automatic check_flops;"]

    for number, chain in enumerate(chains):
        for element in chain["elements"]:
            name = element["name"]
            if element["tile"] is None:
                path = f"dut.{escaped(name)}.QN"
                lines.append(f'  check_flop({number}, {element["index"]}, {element["parity"]}, {path}, "{name}");')
                continue
            if element["tile"] != lane["length"]:
                print(f"{chain['where']}: {name} holds {element['tile']} flops, the tile's chain {lane['length']}",
                      file=sys.stderr)
                return 1
            start = element["index"] - element["tile"]
            parity_in = element["parity"] ^ lane["inverted"]
            for flop in lane["elements"]:
                path = f"dut.{escaped(name)}.{escaped(flop['name'])}.QN"
                lines.append(f'  check_flop({number}, {start + flop["index"]}, {parity_in ^ flop["parity"]}, {path}, '
                             f'"{name}.{flop["name"]}");')
    lines.append("endtask")

    with open(output, "w") as header:
        header.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
